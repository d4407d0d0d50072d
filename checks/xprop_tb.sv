`timescale 1ns / 1ps

module xprop_tb;

  localparam int COMPUTE_RESET_EDGES = 20;
  localparam int FABRIC_RESET_EDGES  = 8;
  localparam int CHECKED_CYCLES      = 300;

  // PINS
  // Every input is known from time 0 and every register starts at X.
  logic          clk           = 1'b0;
  logic          cfg_clk       = 1'b0;
  logic          rst_n         = 1'b0;
  logic          cfg_rst_n     = 1'b0;
  logic          eq_valid      = 1'b0;
  logic [4095:0] eq_data       = '0;
  logic [9:0]    phase_code;
  logic          cfg_req_valid = 1'b0;
  logic          cfg_req_ready;
  logic [31:0]   cfg_req_data  = '0;
  logic          cfg_rsp_valid;
  logic          cfg_rsp_ready = 1'b1;
  logic [31:0]   cfg_rsp_data;
  logic          scan_en       = 1'b0;
  logic          test_mode     = 1'b0;
  logic [67:0]   scan_in       = '0;
  logic [67:0]   scan_out;

  oncilla_tr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .eq_valid     (eq_valid),
    .eq_data      (eq_data),
    .phase_code   (phase_code),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_ready(cfg_req_ready),
    .cfg_req_data (cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_ready(cfg_rsp_ready),
    .cfg_rsp_data (cfg_rsp_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  always #0.5 clk = ~clk;

  initial begin
    #0.7071;
    forever #1.25 cfg_clk = ~cfg_clk;
  end

  // CHECK
  logic live = 1'b0;
  int   checks = 0;
  int   unknown = 0;

  task automatic check_outputs(string clock);
    checks++;
    // A reduction is X or Z when any bit is. Icarus misreads $isunknown on vectors wider than 32 bits.
    // The valids are checked too, because an X valid can hide behind an if in simulation.
    if ((^{phase_code, cfg_req_ready, cfg_rsp_valid, cfg_rsp_data, dut.tile_valid, dut.err_valid}) === 1'bx) begin
      unknown++;
      if (unknown <= 20)
        $display("X at %0.3f ns after %s: phase_code %b cfg_req_ready %b cfg_rsp_valid %b cfg_rsp_data %h tile_valid %b err_valid %b",
                 $realtime, clock, phase_code, cfg_req_ready, cfg_rsp_valid, cfg_rsp_data, dut.tile_valid, dut.err_valid);
    end
  endtask

  always @(negedge clk)
    if (live)
      check_outputs("clk");

  always @(negedge cfg_clk)
    if (live)
      check_outputs("cfg_clk");

  // RESETS
  // The compute window ends at edge m+16 for the tiles, and compute_reset_seen falls
  // within three fabric edges after that, so checking starts a fabric edge later.
  initial begin
    fork
      begin
        repeat (COMPUTE_RESET_EDGES) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_EDGES) @(posedge cfg_clk);
        @(negedge cfg_clk) cfg_rst_n = 1'b1;
      end
    join
    repeat (16) @(posedge clk);
    repeat (4) @(posedge cfg_clk);
    live = 1'b1;
    $display("outputs checked from %0.3f ns", $realtime);

    repeat (CHECKED_CYCLES) @(posedge clk);
    $display("%0d samples, %0d with an unknown output", checks, unknown);
    if (checks > 0 && unknown == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
