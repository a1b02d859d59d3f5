module bsu_attitude (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         test_mode,
  input  logic         imu_valid,
  output logic         imu_ready,
  input  logic [95:0]  imu_dq,
  input  logic         mp_valid,
  input  logic [31:0]  mp_err,
  input  logic         track_beam,
  input  logic [143:0] los,
  input  logic [23:0]  par_dt,
  input  logic [23:0]  par_q_att,
  input  logic [23:0]  par_q_bias,
  input  logic [23:0]  par_r_meas,
  input  logic [23:0]  par_delay_scale,
  output logic         sol_valid,
  output logic         sol_meas,
  output logic [63:0]  sol_vec,
  output logic [15:0]  mp_held_count
);

  logic        engine_clk;
  logic        increment_pending;
  logic        transfer;
  logic        inertial_end;
  logic        program_start;
  logic        measurement_start;
  logic        measurement_next;
  logic        solution_commit;
  logic        solution_measurement;
  logic        sequencer_busy;
  logic        mac_busy;
  logic        engine_busy;

  // inertial port register, held until its program fetches the commit
  logic        increment_clk;
  logic [95:0] increment;

  assign transfer = imu_valid && imu_ready;

  bsu_clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (test_mode),
    .gated_clk   (increment_clk)
  );

  // The port data and latched operand registers have no reset, because only a program started by
  // their reset qualifier reads them, and only after they have loaded.
  always_ff @(posedge increment_clk) begin
    increment <= imu_dq;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_pending <= 1'b0;
    end else begin
      increment_pending <= (increment_pending && !inertial_end) || transfer;
    end
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      imu_ready <= 1'b0;
    end else begin
      imu_ready <= !((increment_pending && !inertial_end) || transfer);
    end
  end

  // monopulse port register and one-deep hold
  logic        sample_valid;
  logic [31:0] sample_error;
  logic        sample_beam;
  logic        hold_valid;
  logic        hold_clk;
  logic [31:0] hold_error;
  logic        hold_beam;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_beam <= 1'b0;
    end else begin
      sample_valid <= mp_valid;
      sample_beam <= track_beam;
    end
  end

  always_ff @(posedge clk) begin
    sample_error <= mp_err;
  end

  bsu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_beam <= 1'b0;
    end else begin
      hold_beam <= sample_beam;
    end
  end

  always_ff @(posedge hold_clk) begin
    hold_error <= sample_error;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      mp_held_count <= '0;
    end else begin
      hold_valid <= (hold_valid && !measurement_start) || sample_valid;
      if (sample_valid && ((hold_valid && !measurement_start) || measurement_next)
          && (mp_held_count != 16'hFFFF)) begin
        mp_held_count <= mp_held_count + 16'd1;
      end
    end
  end

  // sample latched for the measurement program
  logic        measure_clk;
  logic [15:0] azimuth;
  logic [15:0] elevation;
  logic        measured_beam;

  bsu_clock_gate u_measure_gate (
    .clk         (clk),
    .enable      (measurement_start),
    .test_enable (test_mode),
    .gated_clk   (measure_clk)
  );

  always_ff @(posedge measure_clk or negedge rst_n) begin
    if (!rst_n) begin
      measured_beam <= 1'b0;
    end else begin
      measured_beam <= hold_beam;
    end
  end

  always_ff @(posedge measure_clk) begin
    azimuth <= hold_error[31:16];
    elevation <= hold_error[15:0];
  end

  // lines of sight and parameters latched at every program start
  logic         parameter_clk;
  logic [263:0] parameters;

  bsu_clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (program_start),
    .test_enable (test_mode),
    .gated_clk   (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    parameters <= {par_delay_scale, par_r_meas, par_q_bias, par_q_att, par_dt, los};
  end

  // engine clock, stopped between programs
  assign engine_busy = sequencer_busy || mac_busy || increment_pending || hold_valid
                       || sample_valid;

  bsu_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_busy),
    .test_enable (test_mode),
    .gated_clk   (engine_clk)
  );

  // program ROM, constants and seed tables
  logic [8:0]   rom_address;
  logic [37:0]  rom_instruction;
  logic [4:0]   rcp_index;
  logic [22:0]  rcp_seed;
  logic [4:0]   rsq_index;
  logic [23:0]  rsq_seed;
  logic [359:0] constants;
  logic [8:0]   start_inertial;
  logic [8:0]   start_propagation;
  logic [8:0]   start_measurement;

  bsu_program_rom u_rom (
    .address           (rom_address),
    .instruction       (rom_instruction),
    .rcp_index         (rcp_index),
    .rcp_seed          (rcp_seed),
    .rsq_index         (rsq_index),
    .rsq_seed          (rsq_seed),
    .constants         (constants),
    .start_inertial    (start_inertial),
    .start_propagation (start_propagation),
    .start_measurement (start_measurement)
  );

  // sequencer
  logic         issue_valid;
  logic [1:0]   issue_op;
  logic [6:0]   issue_a;
  logic [6:0]   issue_b;
  logic [6:0]   issue_d;
  logic [5:0]   issue_shift;
  logic         issue_clear;
  logic         issue_negate;
  logic         issue_write;
  logic         issue_exponent;
  logic         issue_dither;
  logic [1:0]   issue_commit;
  logic         issue_solution;
  logic [1:0]   commit;

  bsu_sequencer u_sequencer (
    .clk                  (engine_clk),
    .rst_n                (rst_n),
    .hold_valid           (hold_valid),
    .increment_pending    (increment_pending),
    .track_beam           (measured_beam),
    .commit               (commit),
    .rom_address          (rom_address),
    .rom_instruction      (rom_instruction),
    .start_inertial       (start_inertial),
    .start_propagation    (start_propagation),
    .start_measurement    (start_measurement),
    .program_start        (program_start),
    .measurement_start    (measurement_start),
    .inertial_end         (inertial_end),
    .measurement_next     (measurement_next),
    .solution_commit      (solution_commit),
    .solution_measurement (solution_measurement),
    .issue_valid          (issue_valid),
    .issue_op             (issue_op),
    .issue_a              (issue_a),
    .issue_b              (issue_b),
    .issue_d              (issue_d),
    .issue_shift          (issue_shift),
    .issue_clear          (issue_clear),
    .issue_negate         (issue_negate),
    .issue_write          (issue_write),
    .issue_exponent       (issue_exponent),
    .issue_dither         (issue_dither),
    .issue_commit         (issue_commit),
    .issue_solution       (issue_solution),
    .busy                 (sequencer_busy)
  );

  // register file with the read-only operands from 0x60
  logic [767:0] read_only;
  logic [23:0]  read_a;
  logic [23:0]  read_b;
  logic         write_enable;
  logic [6:0]   write_address;
  logic [23:0]  write_data;

  assign read_only = {constants,
                      increment[23:0], increment[47:24], increment[71:48], increment[95:72],
                      {{8{elevation[15]}}, elevation}, {{8{azimuth[15]}}, azimuth},
                      parameters};

  bsu_regfile u_regfile (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_address_a (issue_a),
    .read_address_b (issue_b),
    .read_data_a    (read_a),
    .read_data_b    (read_b),
    .read_only      (read_only)
  );

  // multiply-accumulate pipeline
  logic         solution_enable;
  logic [1:0]   solution_index;
  logic [15:0]  solution_data;

  bsu_mac u_mac (
    .clk             (engine_clk),
    .rst_n           (rst_n),
    .issue_valid     (issue_valid),
    .issue_op        (issue_op),
    .issue_a         (issue_a),
    .issue_b         (issue_b),
    .issue_d         (issue_d),
    .issue_shift     (issue_shift),
    .issue_clear     (issue_clear),
    .issue_negate    (issue_negate),
    .issue_write     (issue_write),
    .issue_exponent  (issue_exponent),
    .issue_dither    (issue_dither),
    .issue_commit    (issue_commit),
    .issue_solution  (issue_solution),
    .read_a          (read_a),
    .read_b          (read_b),
    .rcp_index       (rcp_index),
    .rcp_seed        (rcp_seed),
    .rsq_index       (rsq_index),
    .rsq_seed        (rsq_seed),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .solution_enable (solution_enable),
    .solution_index  (solution_index),
    .solution_data   (solution_data),
    .commit          (commit),
    .busy            (mac_busy)
  );

  // pending pointing vectors and the committed solution
  logic [63:0] pending;

  for (genvar field = 0; field < 4; field++) begin : gen_pending
    logic        pending_clk;
    logic [15:0] component;

    bsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (solution_enable && (solution_index == 2'(field))),
      .test_enable (test_mode),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
      if (!rst_n) begin
        component <= '0;
      end else begin
        component <= solution_data;
      end
    end

    assign pending[field * 16 +: 16] = component;
  end

  logic solution_clk;

  bsu_clock_gate u_solution_gate (
    .clk         (clk),
    .enable      (solution_commit),
    .test_enable (test_mode),
    .gated_clk   (solution_clk)
  );

  always_ff @(posedge solution_clk or negedge rst_n) begin
    if (!rst_n) begin
      sol_vec <= '0;
      sol_meas <= 1'b0;
    end else begin
      sol_vec <= pending;
      sol_meas <= solution_measurement;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sol_valid <= 1'b0;
    end else begin
      sol_valid <= solution_commit;
    end
  end

endmodule
