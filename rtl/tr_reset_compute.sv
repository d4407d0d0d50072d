// Compute reset synchronizer, stretch and distribution flop.
module tr_reset_compute (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_q
);

  localparam logic [3:0] STRETCH_COUNT = 4'd11;

  logic       rst_n_sync;
  logic [3:0] count;
  logic       reset_stretched;

  // SYNCHRONIZER
  tr_sync u_sync (
    .clk  (clk),
    .reset(1'b0),
    .d    (rst_n),
    .q    (rst_n_sync)
  );

  // STRETCH
  // Reload while the synchronized pin is low, so every sampled pulse gives the full window.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      count <= STRETCH_COUNT;
    end else if (count != 4'd0) begin
      count <= count - 4'd1;
    end
  end

  always_comb begin
    if (test_mode) begin
      reset_stretched = !rst_n;
    end else begin
      reset_stretched = !rst_n_sync || (count != 4'd0);
    end
  end

  // DISTRIBUTION
  always_ff @(posedge clk) begin
    reset_q <= reset_stretched;
  end

endmodule
