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

  // A window holds at most 2^16 samples of magnitude at most 2^22, so 39 bits never overflow.
  localparam int SUM_WIDTH = 39;

  logic                 sample_valid;
  logic [22:0]          sample;
  logic [22:0]          magnitude;
  logic                 monitor_clock;

  logic [15:0]          count;
  logic                 last;        // the next valid sample ends the window
  logic [SUM_WIDTH-1:0] error_accumulator;
  logic [SUM_WIDTH-1:0] abs_accumulator;
  logic [SUM_WIDTH-1:0] error_next;
  logic [SUM_WIDTH-1:0] abs_next;
  logic [SUM_WIDTH-1:0] error_total;
  logic [SUM_WIDTH-1:0] abs_total;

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
  assign error_next = error_accumulator + {{(SUM_WIDTH - 23){sample[22]}}, sample};
  assign abs_next   = abs_accumulator + {{(SUM_WIDTH - 23){1'b0}}, magnitude};

  // A restart drops the sample that would have been added at its edge.
  always_ff @(posedge monitor_clock) begin
    if (reset) begin
      count             <= 16'd0;
      last              <= 1'b0;
      error_accumulator <= '0;
      abs_accumulator   <= '0;
      error_total       <= '0;
      abs_total         <= '0;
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
        error_total       <= error_next;
        abs_total         <= abs_next;
        windows           <= windows + 32'd1;
      end else begin
        count             <= count + 16'd1;
        last              <= (count + 16'd1 == window);
        error_accumulator <= error_next;
        abs_accumulator   <= abs_next;
      end
    end
  end

  // SATURATION TO 32 BITS
  // Applied on the way to the read mux, which is registered, to keep it out of the accumulator loop.
  assign error_sum = (error_total[SUM_WIDTH-1:31] == '0 || error_total[SUM_WIDTH-1:31] == '1) ? error_total[31:0] :
                     error_total[SUM_WIDTH-1] ? 32'h8000_0000 : 32'h7FFF_FFFF;
  assign abs_sum   = (abs_total[SUM_WIDTH-1:31] == '0) ? abs_total[31:0] : 32'h7FFF_FFFF;

endmodule
