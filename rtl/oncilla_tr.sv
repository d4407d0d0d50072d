// Timing-recovery error detector and loop filter, sixteen tiles and the top loop.
module oncilla_tr (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,
  input  logic          eq_valid,
  input  logic [4095:0] eq_data,
  output logic [9:0]    phase_code,
  input  logic          cfg_req_valid,
  output logic          cfg_req_ready,
  input  logic [31:0]   cfg_req_data,
  output logic          cfg_rsp_valid,
  input  logic          cfg_rsp_ready,
  output logic [31:0]   cfg_rsp_data,
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [67:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [67:0]   scan_out
);

  // RESETS
  logic reset;                         // compute, distribution flop
  logic cfg_reset;

  tr_reset_compute u_reset_compute (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .reset_q  (reset)
  );

  tr_reset_fabric u_reset_fabric (
    .cfg_clk  (cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .cfg_reset(cfg_reset)
  );

  // CONTROL
  logic        err_valid;
  logic [22:0] err;
  logic [31:0] integ;
  logic [31:0] phase;
  logic        hold;
  logic        load_integ;
  logic        load_phase;
  logic [31:0] integ_load_value;
  logic [31:0] phase_load_value;
  logic [4:0]  kp;
  logic [4:0]  ki;
  logic [7:0]  coef1;
  logic [7:0]  coef2;
  logic [15:0] threshold1;
  logic [15:0] threshold2;
  logic [15:0] radius0;
  logic [15:0] radius1;
  logic [15:0] radius2;

  tr_control u_control (
    .clk             (clk),
    .reset           (reset),
    .cfg_clk         (cfg_clk),
    .cfg_reset       (cfg_reset),
    .scan_en         (scan_en),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_data    (cfg_req_data),
    .cfg_req_ready   (cfg_req_ready),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_data    (cfg_rsp_data),
    .cfg_rsp_ready   (cfg_rsp_ready),
    .err_valid       (err_valid),
    .err             (err),
    .integ           (integ),
    .phase           (phase),
    .hold            (hold),
    .load_integ      (load_integ),
    .load_phase      (load_phase),
    .integ_load_value(integ_load_value),
    .phase_load_value(phase_load_value),
    .kp              (kp),
    .ki              (ki),
    .coef1           (coef1),
    .coef2           (coef2),
    .threshold1      (threshold1),
    .threshold2      (threshold2),
    .radius0         (radius0),
    .radius1         (radius1),
    .radius2         (radius2)
  );

  // CONFIGURATION BROADCAST
  logic [7:0]  tile_coef1;
  logic [7:0]  tile_coef2;
  logic [15:0] tile_threshold1;
  logic [15:0] tile_threshold2;
  logic [15:0] tile_radius0;
  logic [15:0] tile_radius1;
  logic [15:0] tile_radius2;

  tr_broadcast u_broadcast (
    .clk         (clk),
    .coef1       (coef1),
    .coef2       (coef2),
    .threshold1  (threshold1),
    .threshold2  (threshold2),
    .radius0     (radius0),
    .radius1     (radius1),
    .radius2     (radius2),
    .coef1_q     (tile_coef1),
    .coef2_q     (tile_coef2),
    .threshold1_q(tile_threshold1),
    .threshold2_q(tile_threshold2),
    .radius0_q   (tile_radius0),
    .radius1_q   (tile_radius1),
    .radius2_q   (tile_radius2)
  );

  // TILES
  logic [15:0]       tile_valid;
  logic [15:0][18:0] tile_result;

  for (genvar t = 0; t < 16; t++) begin : gen_tile
    tr_tile u_tile (
      .clk         (clk),
      .reset       (reset),
      .eq_valid    (eq_valid),
      .eq_data     (eq_data[256*t +: 256]),
      .coef1       (tile_coef1),
      .coef2       (tile_coef2),
      .threshold1  (tile_threshold1),
      .threshold2  (tile_threshold2),
      .radius0     (tile_radius0),
      .radius1     (tile_radius1),
      .radius2     (tile_radius2),
      .result_valid(tile_valid[t]),
      .result      (tile_result[t]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[4*t +: 4]),
      .scan_out    (scan_out[4*t +: 4])
    );
  end

  // Top chains are stitched after synthesis
  assign scan_out[67:64] = '0;

  // ADDER TREE
  logic [31:0] prop_in;
  logic [31:0] int_in;

  tr_adder_tree u_adder_tree (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .tile_valid (tile_valid),
    .tile_result(tile_result),
    .kp         (kp),
    .ki         (ki),
    .err_valid  (err_valid),
    .err        (err),
    .prop_in    (prop_in),
    .int_in     (int_in)
  );

  // LOOP FILTER
  tr_loop_filter u_loop_filter (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .err_valid       (err_valid),
    .prop_in         (prop_in),
    .int_in          (int_in),
    .hold            (hold),
    .load_integ      (load_integ),
    .load_phase      (load_phase),
    .integ_load_value(integ_load_value),
    .phase_load_value(phase_load_value),
    .integ           (integ),
    .phase           (phase),
    .phase_code      (phase_code)
  );

endmodule
