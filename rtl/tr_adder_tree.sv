// Pipelined sum of the tile results with the loop gain shifts.
module tr_adder_tree (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [15:0]       tile_valid,
  input  logic [15:0][18:0] tile_result,
  input  logic [4:0]        kp,
  input  logic [4:0]        ki,
  output logic              err_valid,
  output logic [22:0]       err,
  output logic [31:0]       prop_in,
  output logic [31:0]       int_in
);

  // ARITHMETIC
  // Half-LSB of rnd(err * 256, k), added before the shift. It is zero for k <= 8,
  // where the shift drops no bits of err.
  function automatic logic [23:0] round_constant(input logic [4:0] shift);
    if (shift > 5'd8) begin
      round_constant = 24'd1 << (shift - 5'd9);
    end else begin
      round_constant = 24'd0;
    end
  endfunction

  // Carry-save row
  function automatic logic [23:0] save_sum(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    save_sum = a ^ b ^ c;
  endfunction

  function automatic logic [23:0] save_carry(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    save_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // STAGE 7: CAPTURE AFTER THE SPINE
  logic [15:0]        capture_enable;
  logic [15:0]        capture_clk;
  logic [15:0]        capture_valid;
  logic signed [18:0] capture_result [16];

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= tile_valid;
    end
  end

  // Each tile's capture has a gate of its own beside the tile, so that these registers
  // can be clocked from a leaf next to the tile's own and need no hold repair.
  for (genvar t = 0; t < 16; t++) begin : gen_capture
    logic signed [18:0] result_q;

    assign capture_enable[t] = tile_valid[t] || reset;

    tr_clock_gate u_gate_capture (
      .clk        (clk),
      .enable     (capture_enable[t]),
      .test_enable(scan_en),
      .gated_clk  (capture_clk[t])
    );

    always_ff @(posedge capture_clk[t]) begin
      result_q <= tile_result[t];
    end

    assign capture_result[t] = result_q;
  end

  // STAGE 8: SIXTEEN TO FOUR
  logic [3:0]         partial_enable;
  logic [3:0]         partial_clk;
  logic [3:0]         partial_valid;
  logic signed [20:0] partial_sum [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        partial_valid[g] <= &capture_valid[4*g +: 4];
      end
    end
  end

  // Each group of four tiles has its own gate, which stands in the spine with the
  // group's registers.
  for (genvar g = 0; g < 4; g++) begin : gen_partial
    logic signed [20:0] sum_q;

    assign partial_enable[g] = (|capture_valid[4*g +: 4]) || reset;

    tr_clock_gate u_gate_partial (
      .clk        (clk),
      .enable     (partial_enable[g]),
      .test_enable(scan_en),
      .gated_clk  (partial_clk[g])
    );

    always_ff @(posedge partial_clk[g]) begin
      sum_q <= 21'(capture_result[4*g]) + 21'(capture_result[4*g+1])
             + 21'(capture_result[4*g+2]) + 21'(capture_result[4*g+3]);
    end

    assign partial_sum[g] = sum_q;
  end

  // STAGE 9: FOUR TO ONE AND GAIN SHIFTS
  logic               error_enable;
  logic               error_clk;
  logic [23:0]        operand [4];      // partial sums, sign-extended
  logic [23:0]        first_sum;
  logic [23:0]        first_carry;
  logic [23:0]        tree_sum;
  logic [23:0]        tree_carry;
  logic [22:0]        error_sum;
  logic [23:0]        prop_round;
  logic [23:0]        int_round;
  logic [23:0]        prop_biased;
  logic [23:0]        int_biased;
  logic [30:0]        prop_scaled;      // s31 by range
  logic [30:0]        int_scaled;       // s31 by range
  logic [30:0]        prop_q;
  logic [30:0]        int_q;

  assign error_enable = (|partial_valid) || reset;

  tr_clock_gate u_gate_error (
    .clk        (clk),
    .enable     (error_enable),
    .test_enable(scan_en),
    .gated_clk  (error_clk)
  );

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      operand[g] = 24'(partial_sum[g]);
    end
  end

  // The carry-save rows are written out, so that each result has a single carry chain
  // ahead of its shifter. Every sum fits in 24 bits, so carries out of bit 23 are dropped.
  assign first_sum = save_sum(operand[0], operand[1], operand[2]);
  assign first_carry = save_carry(operand[0], operand[1], operand[2]);
  assign tree_sum = save_sum(first_sum, first_carry, operand[3]);
  assign tree_carry = save_carry(first_sum, first_carry, operand[3]);

  assign error_sum = tree_sum[22:0] + tree_carry[22:0];

  // Rounded sums
  assign prop_round = round_constant(kp);
  assign int_round = round_constant(ki);
  assign prop_biased = save_sum(tree_sum, tree_carry, prop_round) + save_carry(tree_sum, tree_carry, prop_round);
  assign int_biased = save_sum(tree_sum, tree_carry, int_round) + save_carry(tree_sum, tree_carry, int_round);

  // Gain shifts
  assign prop_scaled = 31'($signed({prop_biased, 8'd0}) >>> kp);
  assign int_scaled = 31'($signed({int_biased, 8'd0}) >>> ki);

  always_ff @(posedge clk) begin
    if (reset) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= &partial_valid;
    end
  end

  always_ff @(posedge error_clk) begin
    err    <= error_sum;
    prop_q <= prop_scaled;
    int_q  <= int_scaled;
  end

  assign prop_in = {prop_q[30], prop_q};
  assign int_in = {int_q[30], int_q};

endmodule
