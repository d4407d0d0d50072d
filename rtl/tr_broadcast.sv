// Top register stage of the tile configuration broadcast.
module tr_broadcast (
  input  logic        clk,
  input  logic [7:0]  coef1,
  input  logic [7:0]  coef2,
  input  logic [15:0] threshold1,
  input  logic [15:0] threshold2,
  input  logic [15:0] radius0,
  input  logic [15:0] radius1,
  input  logic [15:0] radius2,
  output logic [7:0]  coef1_q,
  output logic [7:0]  coef2_q,
  output logic [15:0] threshold1_q,
  output logic [15:0] threshold2_q,
  output logic [15:0] radius0_q,
  output logic [15:0] radius1_q,
  output logic [15:0] radius2_q
);

  // No reset here, because the register file's reset values pass within the reset window.
  always_ff @(posedge clk) begin
    coef1_q      <= coef1;
    coef2_q      <= coef2;
    threshold1_q <= threshold1;
    threshold2_q <= threshold2;
    radius0_q    <= radius0;
    radius1_q    <= radius1;
    radius2_q    <= radius2;
  end

endmodule
