`timescale 1ns / 1ps

module oncilla_tr_scan_tb;

  // LIMITS
  localparam real CFG_PERIOD     = 2.5;
  localparam real CFG_OFFSET     = 0.7071;   // keeps fabric edges away from compute edges
  localparam int  RESET_EDGES    = 16;
  localparam int  SETTLE_EDGES   = 40;
  localparam int  FUNCTION_EDGES = 300;
  localparam int  SHIFT_EDGES    = 1500;
  localparam int  FABRIC_SAMPLES = 600;
  localparam int  COMPARED       = 64;       // fewest samples that must follow a chain
  localparam real WATCHDOG_NS    = 10000.0;

  // PINS
  logic          clk             = 1'b0;
  logic          cfg_clk         = 1'b0;
  logic          rst_n           = 1'b0;
  logic          cfg_rst_n       = 1'b0;
  logic          eq_valid        = 1'b0;
  logic [4095:0] eq_data         = '0;
  logic [9:0]    phase_code;
  logic          cfg_req_ready;
  logic          cfg_rsp_valid;
  logic [31:0]   cfg_rsp_data;
  logic          scan_en         = 1'b0;
  logic          test_mode       = 1'b0;
  logic [66:0]   compute_scan_in = '0;       // chains on clk
  logic          fabric_scan_in  = 1'b0;     // chain 67, on cfg_clk
  logic [67:0]   scan_in;
  logic [67:0]   scan_out;

  assign scan_in = {fabric_scan_in, compute_scan_in};

  oncilla_tr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .eq_valid     (eq_valid),
    .eq_data      (eq_data),
    .phase_code   (phase_code),
    .cfg_req_valid(1'b0),
    .cfg_req_ready(cfg_req_ready),
    .cfg_req_data (32'b0),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_ready(1'b1),
    .cfg_rsp_data (cfg_rsp_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ERROR COUNT
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // CLOCKS
  // The delays below come from the period at run time, which lint cannot see.
  /* verilator lint_off ZERODLY */
  real clk_period = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(CFG_OFFSET);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR: watchdog expired at %0.3f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // RANDOM SOURCE
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // STIMULUS
  // Inputs change between edges, away from the netlist's derived clocks.
  logic traffic    = 1'b0;
  logic scan_watch = 1'b0;
  logic scan_shift = 1'b0;

  always @(negedge clk) begin
    if (traffic) begin
      eq_valid <= next_random() % 4 != 0;
      for (int word = 0; word < 64; word++)
        eq_data[64*word +: 64] <= next_random();
    end else begin
      eq_valid <= 1'b0;
    end
    if (scan_watch)
      compute_scan_in <= 67'({next_random(), next_random()});
  end

  always @(negedge cfg_clk)
    if (scan_watch)
      fabric_scan_in <= next_random() % 2 == 1;

  // SAMPLES
  logic [66:0] compute_seen = '0;            // bits seen at 1 while watched
  logic        fabric_seen  = 1'b0;
  logic [66:0] compute_pattern  [SHIFT_EDGES];
  logic [66:0] compute_observed [SHIFT_EDGES];
  logic        fabric_pattern   [FABRIC_SAMPLES];
  logic        fabric_observed  [FABRIC_SAMPLES];
  int          compute_samples = 0;
  int          fabric_samples  = 0;

  always @(posedge clk) begin
    if (scan_watch)
      compute_seen |= scan_out[66:0];
    if (scan_shift && compute_samples < SHIFT_EDGES) begin
      compute_pattern[compute_samples]  = compute_scan_in;
      compute_observed[compute_samples] = scan_out[66:0];
      compute_samples++;
    end
  end

  always @(posedge cfg_clk) begin
    if (scan_watch)
      fabric_seen |= scan_out[67];
    if (scan_shift && fabric_samples < FABRIC_SAMPLES) begin
      fabric_pattern[fabric_samples]  = fabric_scan_in;
      fabric_observed[fabric_samples] = scan_out[67];
      fabric_samples++;
    end
  end

  // Edges from a chain's input to its output, in either polarity, or -1 where it does not follow
  function automatic int chain_length(int chain);
    int   samples;
    logic sample;
    logic match;
    samples = chain == 67 ? fabric_samples : compute_samples;
    for (int lag = 1; lag <= samples - COMPARED; lag++)
      for (int polarity = 0; polarity < 2; polarity++) begin
        match = 1'b1;
        for (int k = lag; k < samples && match; k++) begin
          sample = chain == 67 ? fabric_pattern[k - lag] : compute_pattern[k - lag][chain];
          match  = (chain == 67 ? fabric_observed[k] : compute_observed[k][chain]) === (sample ^ polarity[0]);
        end
        if (match)
          return lag;
      end
    return -1;
  endfunction

  // MAIN
  // Every scan_out bit must stay 0 in RTL. In a netlist the top's chains are stitched while the
  // tiles still run from RTL, so there a chain passes instead when its output follows its input.
  initial begin
    int seed;
    int length;
    int stitched = 0;
    int quiet = 0;
    if ($value$plusargs("seed=%d", seed))
      random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    note($sformatf("scan ports, clk period %0.3f ns, cfg_clk period %0.3f ns", clk_period, CFG_PERIOD));

    // Reset, then traffic with scan_in random
    repeat (RESET_EDGES) @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (SETTLE_EDGES) @(negedge clk);
    scan_watch = 1'b1;
    traffic    = 1'b1;
    repeat (FUNCTION_EDGES) @(negedge clk);
    traffic    = 1'b0;
    repeat (SETTLE_EDGES) @(negedge clk);

    // Shift
    scan_shift = 1'b1;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    repeat (SHIFT_EDGES + 2) @(negedge clk);
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_watch = 1'b0;
    if (fabric_samples < COMPARED + 200)
      fail($sformatf("only %0d fabric edges in the shift", fabric_samples));

    for (int chain = 0; chain < 68; chain++) begin
      length = chain_length(chain);
      if (length > 0) begin
        stitched++;
        note($sformatf("scan chain %0d: scan_out follows scan_in %0d edges later", chain, length));
      end else if (chain == 67 ? fabric_seen : compute_seen[chain]) begin
        fail($sformatf("scan_out[%0d] was 1 and does not follow scan_in", chain));
      end else begin
        quiet++;
      end
    end
    note($sformatf("%0d scan chains stitched, %0d with scan_out 0 in every cycle", stitched, quiet));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
