module bsu_mac (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         issue_valid,
  input  logic [1:0]   issue_op,
  input  logic [6:0]   issue_a,
  input  logic [6:0]   issue_b,
  input  logic [6:0]   issue_d,
  input  logic [5:0]   issue_shift,
  input  logic         issue_clear,
  input  logic         issue_negate,
  input  logic         issue_write,
  input  logic         issue_exponent,
  input  logic         issue_dither,
  input  logic [1:0]   issue_commit,
  input  logic         issue_solution,

  input  logic [23:0]  read_a,
  input  logic [23:0]  read_b,

  output logic [4:0]   rcp_index,
  input  logic [22:0]  rcp_seed,
  output logic [4:0]   rsq_index,
  input  logic [23:0]  rsq_seed,

  output logic         write_enable,
  output logic [6:0]   write_address,
  output logic [23:0]  write_data,
  output logic         solution_enable,
  output logic [1:0]   solution_index,
  output logic [15:0]  solution_data,
  output logic [1:0]   commit,
  output logic         busy
);

  localparam logic [1:0] OP_NOP = 2'd0;
  localparam logic [1:0] OP_MAC = 2'd1;
  localparam logic [1:0] OP_RCP = 2'd2;
  localparam logic [1:0] OP_RSQ = 2'd3;
  localparam logic [31:0] LFSR_SEED = 32'h5EED1234;
  localparam logic [31:0] LFSR_TAPS = 32'h80200003;

  typedef struct packed {
    logic [1:0] op;
    logic [6:0] d;
    logic [5:0] shift;
    logic       clear;
    logic       negate;
    logic       write;
    logic       exponent;
    logic       dither;
    logic [1:0] commit;
    logic       solution;
  } control_t;

  // stage registers
  logic          valid1;
  control_t      control1;
  logic [23:0]   operand_a;
  logic [23:0]   operand_b;

  logic          valid2;
  control_t      control2;
  logic [35:0]   partial_high;
  logic [36:0]   partial_low;
  logic [4:0]    seed_index;
  logic [4:0]    seed_exponent;
  logic          seed_invalid;

  logic          valid3;
  control_t      control3;
  logic [5:0]    shift3;
  logic [47:0]   product;

  logic          valid4;
  control_t      control4;
  logic [5:0]    shift4;
  logic [55:0]   accumulator;

  logic [4:0]    exponent;
  logic [31:0]   lfsr;

  // write-back, stage W
  logic [55:0]   shifted;
  logic [23:0]   result;
  logic          overflow;

  assign shifted = $signed(accumulator) >>> shift4;
  assign overflow = (shifted[55:23] != {33{1'b0}}) && (shifted[55:23] != {33{1'b1}});

  always_comb begin
    if (!overflow) begin
      result = shifted[23:0];
    end else if (shifted[55]) begin
      result = 24'h800000;
    end else begin
      result = 24'h7FFFFF;
    end
  end

  assign write_enable = valid4 && control4.write && (control4.op != OP_NOP) && !control4.solution;
  assign write_address = control4.d;
  assign write_data = result;
  assign solution_enable = valid4 && control4.write && (control4.op != OP_NOP) && control4.solution;
  assign solution_index = control4.d[1:0];
  assign solution_data = result[23:8];
  assign commit = valid4 ? control4.commit : 2'd0;

  // operand read with the write-back bypass, stage R
  logic [23:0] bypass_a;
  logic [23:0] bypass_b;

  assign bypass_a = (write_enable && (write_address == issue_a)) ? write_data : read_a;
  assign bypass_b = (write_enable && (write_address == issue_b)) ? write_data : read_b;

  control_t issue_control;

  always_comb begin
    issue_control.op = issue_op;
    issue_control.d = issue_d;
    issue_control.shift = issue_shift;
    issue_control.clear = issue_clear;
    issue_control.negate = issue_negate;
    issue_control.write = issue_write;
    issue_control.exponent = issue_exponent;
    issue_control.dither = issue_dither;
    issue_control.commit = issue_commit;
    issue_control.solution = issue_solution;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      control1 <= '0;
    end else begin
      valid1 <= issue_valid;
      control1 <= issue_control;
    end
  end

  // The datapath stages have no reset. Each is used only under its stage's valid bit, which is
  // reset, and the accumulator only after the clearing first word of a chain.
  always_ff @(posedge clk) begin
    operand_a <= bypass_a;
    operand_b <= bypass_b;
  end

  // seed lookup index and exponent, stage M1
  logic [4:0]  leading_zeros;
  logic [22:0] normalized;
  logic [24:0] rounded_square;
  logic [6:0]  square_bin;
  logic [4:0]  square_index;

  always_comb begin
    leading_zeros = 5'd22;
    for (int bit_index = 0; bit_index <= 22; bit_index++) begin
      if (operand_a[bit_index]) begin
        leading_zeros = 5'(22 - bit_index);
      end
    end
  end

  assign normalized = operand_a[22:0] << leading_zeros;
  assign rounded_square = {operand_a[23], operand_a} + 25'h020000;
  assign square_bin = rounded_square[24:18];

  always_comb begin
    if (square_bin[6] || (square_bin < 7'd8)) begin
      square_index = 5'd0;
    end else if (square_bin > 7'd32) begin
      square_index = 5'd24;
    end else begin
      square_index = 5'(square_bin - 7'd8);
    end
  end

  // partial products, stage M1
  logic signed [35:0] high_product;
  logic signed [36:0] low_product;

  assign high_product = $signed(operand_a) * $signed(operand_b[23:12]);
  assign low_product = $signed(operand_a) * $signed({1'b0, operand_b[11:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      control2 <= '0;
    end else begin
      valid2 <= valid1;
      control2 <= control1;
    end
  end

  always_ff @(posedge clk) begin
    partial_high <= high_product;
    partial_low <= low_product;
    seed_index <= (control1.op == OP_RSQ) ? square_index : normalized[21:17];
    seed_exponent <= leading_zeros;
    seed_invalid <= operand_a[23] || (operand_a == 24'd0);
  end

  // product and seed, stage M2
  logic [47:0] product_sum;
  logic [47:0] seed_value;
  logic [5:0]  effective_shift;
  logic [5:0]  exponent_shift;

  assign product_sum = {partial_high, 12'd0} + {{11{partial_low[36]}}, partial_low};
  assign rcp_index = seed_index;
  assign rsq_index = seed_index;

  always_comb begin
    if (control2.op == OP_RSQ) begin
      seed_value = {2'd0, rsq_seed, 22'd0};
    end else if (seed_invalid) begin
      seed_value = {2'd0, 24'h7FFFFF, 22'd0};
    end else begin
      seed_value = {3'd0, rcp_seed, 22'd0};
    end
  end

  assign exponent_shift = control2.exponent ? {1'b0, exponent} : 6'd0;
  assign effective_shift = (exponent_shift > control2.shift) ? 6'd0 : control2.shift - exponent_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      control3 <= '0;
      shift3 <= '0;
      exponent <= '0;
    end else begin
      valid3 <= valid2;
      control3 <= control2;
      shift3 <= effective_shift;
      if (valid2 && (control2.op == OP_RCP)) begin
        exponent <= seed_invalid ? 5'd0 : seed_exponent;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (control2.op == OP_MAC) begin
      product <= product_sum;
    end else begin
      product <= seed_value;
    end
  end

  // accumulate, stage A
  logic [6:0]  round_position;
  logic [55:0] round_mask;
  logic [55:0] round_value;
  logic [55:0] accumulator_base;
  logic [55:0] product_extended;
  logic        accumulate;
  logic [31:0] lfsr_next;

  assign round_position = {1'b0, shift3} + (control3.solution ? 7'd8 : 7'd0);
  assign round_mask = (56'd1 << round_position) - 56'd1;
  assign accumulate = valid3 && (control3.op != OP_NOP);

  always_comb begin
    if (control3.dither) begin
      round_value = {24'd0, lfsr} & round_mask;
    end else if (round_position == 7'd0) begin
      round_value = 56'd0;
    end else begin
      round_value = 56'd1 << (round_position - 7'd1);
    end
  end

  assign accumulator_base = control3.clear ? round_value : accumulator;
  assign product_extended = {{8{product[47]}}, product};

  always_comb begin
    lfsr_next = lfsr;
    for (int step = 0; step < 16; step++) begin
      lfsr_next = lfsr_next[0] ? ((lfsr_next >> 1) ^ LFSR_TAPS) : (lfsr_next >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      control4 <= '0;
      shift4 <= '0;
      lfsr <= LFSR_SEED;
    end else begin
      valid4 <= valid3;
      control4 <= control3;
      shift4 <= shift3;
      if (accumulate && control3.clear && control3.dither) begin
        lfsr <= lfsr_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      if (control3.negate) begin
        accumulator <= accumulator_base - product_extended;
      end else begin
        accumulator <= accumulator_base + product_extended;
      end
    end
  end

  assign busy = valid1 || valid2 || valid3 || valid4;

endmodule
