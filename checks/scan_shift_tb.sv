`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter string DESIGN = "tr_tile",
  parameter int    CHAINS = 4,
  parameter int    FLOPS  = 0,           // scan flops in the netlist, tiles included
  parameter int    CYCLES = 1000
);

  localparam int COMPARED = 64;          // fewest bits that must follow the chain

  // PINS
  // Both clocks shift together, since no chain mixes them.
  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  if (DESIGN == "tr_tile") begin : gen_design
    tr_tile dut (
      .clk         (clk),
      .reset       (1'b0),
      .eq_valid    (1'b0),
      .eq_data     (256'b0),
      .coef1       (8'b0),
      .coef2       (8'b0),
      .threshold1  (16'b0),
      .threshold2  (16'b0),
      .radius0     (16'b0),
      .radius1     (16'b0),
      .radius2     (16'b0),
      .result_valid(),
      .result      (),
      .scan_en     (1'b1),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );
  end else begin : gen_design
    oncilla_tr dut (
      .clk          (clk),
      .rst_n        (1'b1),
      .cfg_clk      (clk),
      .cfg_rst_n    (1'b1),
      .eq_valid     (1'b0),
      .eq_data      (4096'b0),
      .phase_code   (),
      .cfg_req_valid(1'b0),
      .cfg_req_ready(),
      .cfg_req_data (32'b0),
      .cfg_rsp_valid(),
      .cfg_rsp_ready(1'b1),
      .cfg_rsp_data (),
      .scan_en      (1'b1),
      .test_mode    (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
    );
  end

  // SHIFT
  // Each chain gets its own random sequence. scan_out is sampled just before each
  // edge, with that edge's input already applied, so a chain of L flops shows bit
  // k - L there, inverted once for each flop.
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  initial begin
    for (int k = 0; k < CYCLES; k++)
      for (int chain = 0; chain < CHAINS; chain++) begin
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        pattern[k][chain] = random_state[0];
      end

    for (int k = 0; k < CYCLES; k++) begin
      scan_in = pattern[k];
      #4 observed[k] = scan_out;
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
  end

  // LENGTHS
  int total = 0;
  int broken = 0;

  initial begin
    #(10 * CYCLES + 1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = -1;
      for (int lag = 0; lag <= CYCLES - COMPARED && length < 0; lag++) begin
        automatic bit match = 1'b1;
        for (int k = lag; k < CYCLES && match; k++)
          match = (observed[k][chain] === (pattern[k - lag][chain] ^ lag[0]));
        if (match)
          length = lag;
      end
      if (length < 0) begin
        broken++;
        $display("chain %0d: no shift found within %0d cycles", chain, CYCLES);
      end else begin
        total += length;
        $display("chain %0d: %0d flops", chain, length);
      end
    end

    $display("%0d chains, %0d flops shifted, %0d scan flops in the netlist", CHAINS, total, FLOPS);
    if (broken == 0 && total == FLOPS && FLOPS > 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
