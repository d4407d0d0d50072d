// Fabric reset synchronizer.
module tr_reset_fabric (
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic cfg_reset
);

  logic cfg_rst_n_sync;

  tr_sync u_sync (
    .clk  (cfg_clk),
    .reset(1'b0),
    .d    (cfg_rst_n),
    .q    (cfg_rst_n_sync)
  );

  // Scan bypass
  always_comb begin
    if (test_mode) begin
      cfg_reset = !cfg_rst_n;
    end else begin
      cfg_reset = !cfg_rst_n_sync;
    end
  end

endmodule
