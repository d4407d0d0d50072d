`timescale 1ns / 1ps

// Bench of one tile on its own ports. The top's bench sees a tile's result only
// through the adder tree, which captures it in valid cycles; this bench reads the
// result in every cycle. It checks two rules of the specification (Clock gating and
// idle power): a gated register holds while its enable is low, so the result holds
// between valid blocks, and every gate's enable includes the reset, so in the reset
// window the pipeline loads at every edge and the result follows the data on the
// bus five edges later, as it would for a valid block. Each result is compared with
// the tile's own result for the same block in normal operation, so the bench needs
// no arithmetic model; the top's bench checks the arithmetic against the model.
module tr_tile_tb;

  localparam int  BLOCKS      = 48;
  localparam real WATCHDOG_NS = 20000.0;

  // PINS
  logic               clk        = 1'b0;
  logic               reset      = 1'b1;
  logic               eq_valid   = 1'b0;
  logic [255:0]       eq_data    = '0;
  logic signed [7:0]  coef1      = 8'sh40;
  logic signed [7:0]  coef2      = -8'sd8;
  logic [15:0]        threshold1 = 16'h1800;
  logic [15:0]        threshold2 = 16'h3800;
  logic [15:0]        radius0    = 16'h0800;
  logic [15:0]        radius1    = 16'h2800;
  logic [15:0]        radius2    = 16'h4800;
  logic               result_valid;
  logic signed [18:0] result;
  logic               scan_en    = 1'b0;
  logic [3:0]         scan_in    = '0;
  logic [3:0]         scan_out;

  tr_tile dut (
    .clk         (clk),
    .reset       (reset),
    .eq_valid    (eq_valid),
    .eq_data     (eq_data),
    .coef1       (coef1),
    .coef2       (coef2),
    .threshold1  (threshold1),
    .threshold2  (threshold2),
    .radius0     (radius0),
    .radius1     (radius1),
    .radius2     (radius2),
    .result_valid(result_valid),
    .result      (result),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCK
  real period_ns = 1.0;
  int  seed      = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // MONITOR
  // Edges are counted from the first rising edge (edge 1). The result register is
  // enabled by v5 or by tile_reset, and tile_reset is the reset input one edge late,
  // so the result may change at an edge only if v5 was 1 before it or the reset
  // input was 1 at one of the two edges before it.
  int                 edge_count = 0;
  int                 errors     = 0;
  int                 quiet      = 2;
  logic signed [18:0] last_result;
  logic               last_valid_5;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) $display("BENCH FAIL at edge %0d: %s", edge_count, what);
  endtask

  // Sampled at each falling edge, after the rising edge has settled.
  always @(negedge clk) begin
    if (quiet == 0 && !result_valid && result !== last_result) begin
      fail($sformatf("result changed from %0d to %0d with result_valid low outside reset",
                     last_result, result));
    end
    last_result = result;
  end

  always @(posedge clk) begin
    if (reset) quiet <= 2;
    else if (quiet > 0) quiet <= quiet - 1;
  end

  // STIMULUS
  logic [255:0]       blocks [BLOCKS];
  logic signed [18:0] expected [BLOCKS];
  int                 collected;

  function automatic logic [255:0] random_block();
    logic [255:0] block;
    for (int word = 0; word < 8; word++) block[32 * word +: 32] = $urandom;
    return block;
  endfunction

  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Valid blocks with random gaps; the results are collected in order.
  task automatic send_blocks(input bit record);
    int index;
    int count;
    collected = 0;
    index = 0;
    count = 0;
    fork
      begin
        while (index < BLOCKS) begin
          @(negedge clk);
          if ($urandom_range(0, 2) != 0) begin
            eq_valid = 1'b1;
            eq_data = blocks[index];
            index++;
          end else begin
            eq_valid = 1'b0;
            eq_data = random_block();
          end
        end
        @(negedge clk);
        eq_valid = 1'b0;
        eq_data = random_block();
      end
      begin
        while (count < BLOCKS) begin
          @(negedge clk);
          if (result_valid) begin
            if (record) expected[count] = result;
            else if (result !== expected[count]) begin
              fail($sformatf("block %0d after reset gave %0d, %0d before", count, result, expected[count]));
            end
            count++;
          end
        end
      end
    join
    collected = count;
  endtask

  // The reset input rises before edge r; tile_reset is 1 after edge r, so every gate
  // is open from edge r+1. Block i is on the bus before edge r+1+i, with eq_valid
  // low, and the result after edge r+6+i must be the block's result from normal
  // operation.
  task automatic flush_in_reset();
    @(negedge clk);
    reset = 1'b1;
    eq_valid = 1'b0;
    eq_data = random_block();
    for (int index = 0; index < BLOCKS + 6; index++) begin
      @(negedge clk);
      eq_data = (index < BLOCKS) ? blocks[index] : random_block();
      if (index >= 6) begin
        // After edge first + index - 1, the result of block index - 6.
        if (result !== expected[index - 6]) begin
          fail($sformatf("in reset, block %0d gave %0d, %0d in normal operation",
                         index - 6, result, expected[index - 6]));
        end
      end
      if (index >= 1 && result_valid) fail("result_valid high in reset");
    end
    @(negedge clk);
    reset = 1'b0;
    eq_data = random_block();
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "reset_flush";
    void'($urandom(seed));
    for (int index = 0; index < BLOCKS; index++) blocks[index] = random_block();

    // Reset at the start: 16 edges, the window of the top's shortest reset.
    wait_edges(16);
    reset = 1'b0;
    wait_edges(4);

    case (test)
      "reset_flush": begin
        send_blocks(1'b1);
        wait_edges(12);
        flush_in_reset();
        wait_edges(4);
        send_blocks(1'b0);
        wait_edges(12);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    if (collected != BLOCKS) fail($sformatf("%0d results for %0d blocks", collected, BLOCKS));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog at %0.1f ns", WATCHDOG_NS);
    $finish;
  end

endmodule
