// Windowed sums of the timing error for lock detection.
module tr_lock_monitor (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        err_valid,
  input  logic [22:0] err,
  input  logic [15:0] window,      // valid cycles per window - 1
  input  logic        restart,

  output logic [31:0] error_sum,
  output logic [31:0] abs_sum,
  output logic [31:0] windows
);

  logic                 sample_valid;
  logic [22:0]          sample;
  logic [22:0]          magnitude;
  logic                 monitor_clock;

  logic [15:0]          count;
  logic                 last;        // the next valid sample ends the window
  logic [31:0]          error_accumulator;
  logic [31:0]          abs_accumulator;
  logic [32:0]          error_wide;
  logic [32:0]          abs_wide;
  logic [31:0]          error_next;
  logic [31:0]          abs_next;

  // CLOCK GATE
  tr_clock_gate u_gate (
    .clk        (clk),
    .enable     (err_valid || sample_valid || restart || reset),
    .test_enable(scan_en),
    .gated_clk  (monitor_clock)
  );

  // SAMPLE STAGE
  always_ff @(posedge clk) begin
    if (reset)
      sample_valid <= 1'b0;
    else
      sample_valid <= err_valid;
  end

  always_ff @(posedge monitor_clock) begin
    sample    <= err;
    magnitude <= err[22] ? 23'd0 - err : err;
  end

  // WINDOW SUMS
  // Both sums saturate at every addition, like the integrator.
  assign error_wide = {error_accumulator[31], error_accumulator} + {{10{sample[22]}}, sample};
  assign abs_wide   = {1'b0, abs_accumulator} + {10'd0, magnitude};

  assign error_next = (error_wide[32] == error_wide[31]) ? error_wide[31:0] :
                      error_wide[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
  assign abs_next   = (abs_wide[32:31] == 2'b00) ? abs_wide[31:0] : 32'h7FFF_FFFF;

  // A restart drops the sample that would have been added at its edge.
  always_ff @(posedge monitor_clock) begin
    if (reset) begin
      count             <= 16'd0;
      last              <= 1'b0;
      error_accumulator <= '0;
      abs_accumulator   <= '0;
      error_sum         <= 32'd0;
      abs_sum           <= 32'd0;
      windows           <= 32'd0;
    end else if (restart) begin
      count             <= 16'd0;
      last              <= (window == 16'd0);
      error_accumulator <= '0;
      abs_accumulator   <= '0;
    end else if (sample_valid) begin
      if (last) begin
        count             <= 16'd0;
        last              <= (window == 16'd0);
        error_accumulator <= '0;
        abs_accumulator   <= '0;
        error_sum         <= error_next;
        abs_sum           <= abs_next;
        windows           <= windows + 32'd1;
      end else begin
        count             <= count + 16'd1;
        last              <= (count + 16'd1 == window);
        error_accumulator <= error_next;
        abs_accumulator   <= abs_next;
      end
    end
  end

endmodule
