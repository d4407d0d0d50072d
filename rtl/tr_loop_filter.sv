// Proportional-integral loop filter and phase accumulator.
module tr_loop_filter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        err_valid,
  input  logic [31:0] prop_in,
  input  logic [31:0] int_in,
  input  logic        hold,
  input  logic        load_integ,
  input  logic        load_phase,
  input  logic [31:0] integ_load_value,
  input  logic [31:0] phase_load_value,
  output logic [31:0] integ,
  output logic [31:0] phase,
  output logic [9:0]  phase_code
);

  // The hold is made by the integrator and phase clock gates alone, which keeps it out of
  // both one-cycle loops. A load or a reset opens the gate, so it takes effect while held.

  // STAGE 10: INTEGRATOR
  logic        integ_enable;
  logic        integ_clk;
  logic [31:0] int_step;               // zero on an invalid cycle
  logic [31:0] integ_sum;
  logic        integ_overflow;
  logic [31:0] integ_limit;

  assign integ_enable = !hold || load_integ || reset;

  tr_clock_gate u_gate_integ (
    .clk        (clk),
    .enable     (integ_enable),
    .test_enable(scan_en),
    .gated_clk  (integ_clk)
  );

  assign int_step = err_valid ? int_in : 32'd0;
  assign integ_sum = integ + int_step;

  // Saturation
  assign integ_overflow = (integ[31] == int_step[31]) && (integ_sum[31] != integ[31]);
  assign integ_limit = integ[31] ? 32'h8000_0000 : 32'h7FFF_FFFF;

  always_ff @(posedge integ_clk) begin
    if (reset) begin
      integ <= '0;
    end else if (load_integ) begin
      integ <= integ_load_value;
    end else if (integ_overflow) begin
      integ <= integ_limit;
    end else begin
      integ <= integ_sum;
    end
  end

  // STAGE 10: PROPORTIONAL TERM
  logic [31:0] prop_r;

  always_ff @(posedge clk) begin
    if (reset) begin
      prop_r <= '0;
    end else if (err_valid) begin
      prop_r <= prop_in;
    end else begin
      prop_r <= '0;
    end
  end

  // STAGE 11: FILTER OUTPUT
  logic [31:0] u;

  always_ff @(posedge clk) begin
    if (reset) begin
      u <= '0;
    end else begin
      u <= integ + prop_r;
    end
  end

  // STAGE 12: PHASE ACCUMULATOR
  logic phase_enable;
  logic phase_clk;

  assign phase_enable = !hold || load_phase || reset;

  tr_clock_gate u_gate_phase (
    .clk        (clk),
    .enable     (phase_enable),
    .test_enable(scan_en),
    .gated_clk  (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (reset) begin
      phase <= '0;
    end else if (load_phase) begin
      phase <= phase_load_value;
    end else begin
      phase <= phase + u;
    end
  end

  assign phase_code = phase[31:22];

endmodule
