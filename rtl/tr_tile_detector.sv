// Radius-directed timing error at one symbol position of one polarization.
module tr_tile_detector (
  input  logic                stage2_clk,
  input  logic                stage3_clk,
  input  logic                stage4_clk,
  input  logic                stage5_clk,
  input  logic [4:0][7:0]     in_phase,     // symbols n-2 to n+2
  input  logic [4:0][7:0]     quadrature,   // symbols n-2 to n+2
  input  logic signed [7:0]   coef1,
  input  logic signed [7:0]   coef2,
  input  logic [15:0]         threshold1,
  input  logic [15:0]         threshold2,
  input  logic [15:0]         radius0,
  input  logic [15:0]         radius1,
  input  logic [15:0]         radius2,
  output logic signed [15:0]  product
);

  // STAGE 2: DIFFERENCES AND POWER
  logic signed [7:0]  sample_i_2;
  logic signed [7:0]  sample_q_2;
  logic signed [8:0]  difference1_i_2;
  logic signed [8:0]  difference2_i_2;
  logic signed [8:0]  difference1_q_2;
  logic signed [8:0]  difference2_q_2;
  logic [15:0]        power_2;

  always_ff @(posedge stage2_clk) begin
    sample_i_2 <= in_phase[2];
    sample_q_2 <= quadrature[2];
    difference1_i_2 <= $signed(in_phase[3]) - $signed(in_phase[1]);
    difference2_i_2 <= $signed(in_phase[4]) - $signed(in_phase[0]);
    difference1_q_2 <= $signed(quadrature[3]) - $signed(quadrature[1]);
    difference2_q_2 <= $signed(quadrature[4]) - $signed(quadrature[0]);
    power_2 <= $signed(in_phase[2]) * $signed(in_phase[2]) + $signed(quadrature[2]) * $signed(quadrature[2]);
  end

  // STAGE 3: DERIVATIVE AND RADIUS ERROR
  // Every rounding constant is added inside its multiplier tree, so no
  // carry chain follows a product within a stage.
  logic [15:0]        ring_radius;
  logic signed [16:0] derivative_sum_i;
  logic signed [16:0] derivative_sum_q;
  logic signed [7:0]  sample_i_3;
  logic signed [7:0]  sample_q_3;
  logic signed [10:0] derivative_i_3;
  logic signed [10:0] derivative_q_3;
  logic signed [16:0] radius_error_3;

  always_comb begin
    if (power_2 < threshold1) begin
      ring_radius = radius0;
    end else if (power_2 < threshold2) begin
      ring_radius = radius1;
    end else begin
      ring_radius = radius2;
    end
  end

  assign derivative_sum_i = coef1 * difference1_i_2 + coef2 * difference2_i_2 + 17'sd32;
  assign derivative_sum_q = coef1 * difference1_q_2 + coef2 * difference2_q_2 + 17'sd32;

  always_ff @(posedge stage3_clk) begin
    sample_i_3 <= sample_i_2;
    sample_q_3 <= sample_q_2;
    derivative_i_3 <= derivative_sum_i[16:6];
    derivative_q_3 <= derivative_sum_q[16:6];
    radius_error_3 <= $signed({1'b0, power_2}) - $signed({1'b0, ring_radius});
  end

  // STAGE 4: RADIUS-DIRECTED ERROR
  logic signed [24:0] error_sum_i;
  logic signed [24:0] error_sum_q;
  logic signed [12:0] error_i_4;
  logic signed [12:0] error_q_4;
  logic signed [10:0] derivative_i_4;
  logic signed [10:0] derivative_q_4;

  assign error_sum_i = sample_i_3 * radius_error_3 + 25'sd2048;
  assign error_sum_q = sample_q_3 * radius_error_3 + 25'sd2048;

  always_ff @(posedge stage4_clk) begin
    error_i_4 <= error_sum_i[24:12];
    error_q_4 <= error_sum_q[24:12];
    derivative_i_4 <= derivative_i_3;
    derivative_q_4 <= derivative_q_3;
  end

  // STAGE 5: ERROR PRODUCT
  logic signed [24:0] product_sum;

  assign product_sum = error_i_4 * derivative_i_4 + error_q_4 * derivative_q_4 + 25'sd128;

  // The error product stays within 23 bits, so bit 24 only repeats the sign.
  always_ff @(posedge stage5_clk) begin
    product <= product_sum[23:8];
  end

endmodule
