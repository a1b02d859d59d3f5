module bsu_band_load_check #(
  parameter int LANES = 4
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   start,
  input logic                   token_valid,
  input logic                   token_first,
  input logic                   token_parity,
  input logic                   reg_write,
  input logic [5:0]             reg_addr,
  input logic [31:0]            reg_wdata,
  input logic [1:0]             beam_band,
  input logic [15:0]            scale_tx,
  input logic [15:0]            scale_rx,
  input logic [LANES-1:0][33:0] even_bank,
  input logic [LANES-1:0][33:0] odd_bank
);

  typedef struct packed {
    logic [1:0]  band;
    logic [15:0] scale_tx;
    logic [15:0] scale_rx;
  } settings_t;

  // word addresses of CTRL, SCALE_TX and SCALE_RX
  localparam logic [5:0] CTRL_WORD = 6'h00;
  localparam logic [5:0] SCALE_TX_WORD = 6'h03;
  localparam logic [5:0] SCALE_RX_WORD = 6'h04;
  localparam int MESSAGES = 20;

  longint cycle = 0;
  settings_t written = '0;
  settings_t previous_written;
  settings_t held;
  settings_t changed;
  string lanes;
  settings_t now_bank [2][LANES];
  settings_t last_bank [2][LANES];
  longint write_cycle = -10;
  logic reset_seen = 1'b0;
  logic last_parity;
  logic last_parity_known = 1'b0;

  // frame starts one and two cycles back
  logic      started [1:2] = '{1'b0, 1'b0};
  longint    start_cycle [1:2];
  logic      cut [1:2];
  logic      parity [1:2];
  settings_t expected [1:2];

  int frame_starts = 0;
  int loads_checked = 0;
  int loads_changed = 0;
  int landed_in_start [2] = '{0, 0};
  int landed_after_start [2] = '{0, 0};
  int starts_cut = 0;
  int errors = 0;

  function automatic string show(settings_t value);
    return $sformatf("BEAM_BAND %b SCALE_TX %0d SCALE_RX %0d", value.band, $signed(value.scale_tx),
                     $signed(value.scale_rx));
  endfunction

  function automatic void report(string message);
    errors++;
    if (errors <= MESSAGES)
      $error("band load check: cycle %0d: %s", cycle, message);
    else if (errors == MESSAGES + 1)
      $error("band load check: further errors are counted, not printed");
  endfunction

  initial begin
    if (LANES != 4)
      $fatal(1, "band load check: written for 4 lanes, the design has %0d", LANES);
  end

  // a reset can be asserted between two edges
  always @(negedge rst_n)
    reset_seen = 1'b1;

  // Every read below takes the value held in the cycle that ends at this edge, because the design's
  // registers change only in the NBA region of the same edge.
  always @(posedge clk) begin
    logic in_reset;
    in_reset = !rst_n || reset_seen;
    reset_seen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      now_bank[0][lane] = even_bank[lane];
      now_bank[1][lane] = odd_bank[lane];
    end

    // registers against the writes landed up to the cycle before
    if (!in_reset && {beam_band, scale_tx, scale_rx} !== written)
      report($sformatf("the registers hold %s, the writes landed up to cycle %0d give %s",
                       show({beam_band, scale_tx, scale_rx}), cycle - 1, show(written)));

    // cycle s + 1: first token in the token register, load from the writes up to cycle s
    if (started[1]) begin
      cut[1] = in_reset;
      parity[1] = token_parity;
      expected[1] = written;
      if (!in_reset) begin
        if (token_valid !== 1'b1 || token_first !== 1'b1)
          report($sformatf("no first token in the cycle after the frame start at cycle %0d", start_cycle[1]));
        if (last_parity_known && token_parity === last_parity)
          report($sformatf("the frame started at cycle %0d has the parity %b of the frame before it",
                           start_cycle[1], token_parity));
        last_parity = token_parity;
        last_parity_known = 1'b1;
        if (write_cycle == start_cycle[1])
          landed_in_start[token_parity]++;
      end
    end

    // cycle s + 2: the new frame's bank holds the settings written up to cycle s
    if (started[2]) begin
      if (cut[2]) begin
        starts_cut++;
      end else begin
        if (write_cycle == start_cycle[2] + 1)
          landed_after_start[parity[2]]++;
        lanes = "";
        for (int lane = 0; lane < LANES; lane++) begin
          loads_checked++;
          if (!$isunknown(last_bank[parity[2]][lane]) && now_bank[parity[2]][lane] !== last_bank[parity[2]][lane])
            loads_changed++;
          if (now_bank[parity[2]][lane] !== expected[2]) begin
            if (lanes == "")
              held = now_bank[parity[2]][lane];
            lanes = {lanes, $sformatf(" %0d", lane)};
          end
        end
        if (lanes != "")
          report($sformatf("lanes%s: the %s bank after the frame start in cycle %0d holds %s, the writes landed up to cycle %0d give %s",
                           lanes, parity[2] ? "odd" : "even", start_cycle[2], show(held), start_cycle[2],
                           show(expected[2])));
      end
    end

    // either bank changes only at the end of cycle s + 1 of a start of its parity
    for (int bank = 0; bank < 2; bank++) begin
      lanes = "";
      for (int lane = 0; lane < LANES; lane++) begin
        if (now_bank[bank][lane] !== last_bank[bank][lane] && !(started[2] && parity[2] === 1'(bank))) begin
          if (lanes == "") begin
            held = last_bank[bank][lane];
            changed = now_bank[bank][lane];
          end
          lanes = {lanes, $sformatf(" %0d", lane)};
        end
        last_bank[bank][lane] = now_bank[bank][lane];
      end
      if (lanes != "")
        report($sformatf("lanes%s: the %s bank changed at the end of cycle %0d from %s to %s, with no frame start of its parity in cycle %0d",
                         lanes, bank ? "odd" : "even", cycle - 1, show(held), show(changed), cycle - 2));
    end

    // writes landing in this cycle
    previous_written = written;
    if (!rst_n) begin
      written = '0;
      last_parity_known = 1'b0;
    end else if (reg_write === 1'b1) begin
      case (reg_addr)
        CTRL_WORD: written.band = reg_wdata[3:2];
        SCALE_TX_WORD: written.scale_tx = reg_wdata[15:0];
        SCALE_RX_WORD: written.scale_rx = reg_wdata[15:0];
        default: ;
      endcase
    end
    if (rst_n && written !== previous_written)
      write_cycle = cycle;

    // cycle s
    started[2] = started[1];
    start_cycle[2] = start_cycle[1];
    cut[2] = cut[1];
    parity[2] = parity[1];
    expected[2] = expected[1];
    started[1] = start === 1'b1 && !in_reset;
    start_cycle[1] = cycle;
    if (started[1])
      frame_starts++;
    cycle++;
  end

  final begin
    $display("band load check: %0d frame starts, %0d bank loads checked in %0d lanes, %0d of them changed a known bank",
             frame_starts, loads_checked, LANES, loads_changed);
    $display("band load check: a band write landed in the start cycle of %0d even and %0d odd frames, in the cycle after the start of %0d even and %0d odd frames",
             landed_in_start[0], landed_in_start[1], landed_after_start[0], landed_after_start[1]);
    $display("band load check: %0d starts cut by a core reset", starts_cut);
    if (loads_checked == 0)
      report("no bank load was checked");
    if (errors == 0)
      $display("band load check: PASS");
    else
      $display("band load check: FAIL (%0d errors)", errors);
  end

endmodule

bind bsu bsu_band_load_check #(
  .LANES (LANES)
) u_band_load_check (
  .clk          (clk),
  .rst_n        (core_rst_n),
  .start        (u_sweep.start),
  .token_valid  (token_valid),
  .token_first  (token_first),
  .token_parity (token_parity),
  .reg_write    (reg_write),
  .reg_addr     (reg_addr),
  .reg_wdata    (reg_wdata),
  .beam_band    (beam_band),
  .scale_tx     (scale_tx),
  .scale_rx     (scale_rx),
  .even_bank    ({gen_lane[3].region_beam_band, gen_lane[3].region_scale_tx, gen_lane[3].region_scale_rx,
                  gen_lane[2].region_beam_band, gen_lane[2].region_scale_tx, gen_lane[2].region_scale_rx,
                  gen_lane[1].region_beam_band, gen_lane[1].region_scale_tx, gen_lane[1].region_scale_rx,
                  gen_lane[0].region_beam_band, gen_lane[0].region_scale_tx, gen_lane[0].region_scale_rx}),
  .odd_bank     ({gen_lane[3].region_beam_band_odd, gen_lane[3].region_scale_tx_odd, gen_lane[3].region_scale_rx_odd,
                  gen_lane[2].region_beam_band_odd, gen_lane[2].region_scale_tx_odd, gen_lane[2].region_scale_rx_odd,
                  gen_lane[1].region_beam_band_odd, gen_lane[1].region_scale_tx_odd, gen_lane[1].region_scale_rx_odd,
                  gen_lane[0].region_beam_band_odd, gen_lane[0].region_scale_tx_odd, gen_lane[0].region_scale_rx_odd})
);
