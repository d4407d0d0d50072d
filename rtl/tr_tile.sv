// Timing-error tile for one 256-bit slice of the equalizer bus.
module tr_tile #(
  parameter int POSITIONS = 2
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                eq_valid,
  input  logic [255:0]        eq_data,
  input  logic signed [7:0]   coef1,
  input  logic signed [7:0]   coef2,
  input  logic [15:0]         threshold1,
  input  logic [15:0]         threshold2,
  input  logic [15:0]         radius0,
  input  logic [15:0]         radius1,
  input  logic [15:0]         radius2,
  output logic                result_valid,
  output logic signed [18:0]  result,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  localparam int DETECTORS = 2 * POSITIONS;

  function automatic int center_symbol(int index);
    if (POSITIONS == 1) begin
      return 4;
    end else if (POSITIONS == 2) begin
      return (index == 0) ? 2 : 5;
    end else begin
      return (index == 0) ? 2 : (index == 1) ? 3 : 5;
    end
  endfunction

  // RESET AND CONFIGURATION
  logic               tile_reset;
  logic               config_clk;
  logic               config_enable;
  logic signed [7:0]  coef1_q;
  logic signed [7:0]  coef2_q;
  logic [15:0]        threshold1_q;
  logic [15:0]        threshold2_q;
  logic [15:0]        radius0_q;
  logic [15:0]        radius1_q;
  logic [15:0]        radius2_q;

  always_ff @(posedge clk) begin
    tile_reset <= reset;
  end

  // Clock the configuration flops only after the broadcast differs from them,
  // to keep them quiet in idle. The compare is registered so that the spine run
  // does not reach the gate enable; the new value then loads one edge later.
  logic config_change;

  always_ff @(posedge clk) begin
    config_change <= {coef1, coef2, threshold1, threshold2, radius0, radius1, radius2} !=
                     {coef1_q, coef2_q, threshold1_q, threshold2_q, radius0_q, radius1_q, radius2_q};
  end

  assign config_enable = config_change | tile_reset;

  tr_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_enable),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    coef1_q <= coef1;
    coef2_q <= coef2;
    threshold1_q <= threshold1;
    threshold2_q <= threshold2;
    radius0_q <= radius0;
    radius1_q <= radius1;
    radius2_q <= radius2;
  end

  // VALID PIPELINE
  logic [6:1] stage_valid;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], eq_valid};
    end
  end

  assign result_valid = stage_valid[6];

  // CLOCK GATES
  logic       input_clk;
  logic       root_clk;
  logic       root_enable;
  logic [6:2] stage_clk;

  tr_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (eq_valid | tile_reset),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  assign root_enable = (|stage_valid[5:1]) | tile_reset;

  tr_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_enable),
    .test_enable(scan_en),
    .gated_clk  (root_clk)
  );

  for (genvar stage = 2; stage <= 6; stage++) begin : gen_stage_gate
    tr_clock_gate u_gate (
      .clk        (root_clk),
      .enable     (stage_valid[stage-1] | tile_reset),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );
  end

  // INPUT REGISTER
  logic [255:0] input_data;

  always_ff @(posedge input_clk) begin
    input_data <= eq_data;
  end

  // DETECTORS
  logic [DETECTORS-1:0][15:0] products;

  for (genvar index = 0; index < POSITIONS; index++) begin : gen_position
    localparam int CENTER = center_symbol(index);

    for (genvar polarization = 0; polarization < 2; polarization++) begin : gen_polarization
      logic [4:0][7:0] in_phase;
      logic [4:0][7:0] quadrature;

      for (genvar tap = 0; tap < 5; tap++) begin : gen_tap
        assign in_phase[tap] = input_data[32 * (CENTER - 2 + tap) + 16 * polarization +: 8];
        assign quadrature[tap] = input_data[32 * (CENTER - 2 + tap) + 16 * polarization + 8 +: 8];
      end

      tr_tile_detector u_detector (
        .stage2_clk (stage_clk[2]),
        .stage3_clk (stage_clk[3]),
        .stage4_clk (stage_clk[4]),
        .stage5_clk (stage_clk[5]),
        .in_phase   (in_phase),
        .quadrature (quadrature),
        .coef1      (coef1_q),
        .coef2      (coef2_q),
        .threshold1 (threshold1_q),
        .threshold2 (threshold2_q),
        .radius0    (radius0_q),
        .radius1    (radius1_q),
        .radius2    (radius2_q),
        .product    (products[2 * index + polarization])
      );
    end
  end

  // TILE SUM
  logic signed [18:0] product_total;

  always_comb begin
    product_total = '0;
    for (int k = 0; k < DETECTORS; k++) begin
      product_total = product_total + 19'($signed(products[k]));
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    result <= product_total;
  end

  // SCAN
  // The chains are stitched in layout, so the RTL leaves them open.
  assign scan_out = '0;

  // ASSERTIONS
`ifndef SYNTHESIS
  // Registers start in any state at power-up, so the check waits for the first reset.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // The root gate must close by the sixth cycle of eq_valid low.
  root_gate_closes: assert property (@(posedge clk) disable iff (tile_reset || !reset_seen)
    !root_enable || eq_valid || $past(eq_valid, 1) || $past(eq_valid, 2) || $past(eq_valid, 3) || $past(eq_valid, 4) || $past(eq_valid, 5));
`endif

endmodule
