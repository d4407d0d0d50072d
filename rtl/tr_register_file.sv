// Compute-domain configuration registers, load strobes and read mux.
module tr_register_file (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // register access
  input  logic        access_write,
  input  logic        access_read,
  input  logic [6:0]  access_address,
  input  logic [31:0] access_data,
  output logic [31:0] read_data,

  // loop
  input  logic [31:0] integ,
  input  logic [31:0] phase,
  output logic        hold,
  output logic        load_integ,
  output logic        load_phase,
  output logic [31:0] integ_load_value,
  output logic [31:0] phase_load_value,
  output logic [4:0]  kp,
  output logic [4:0]  ki,

  // tile configuration
  output logic [7:0]  coef1,
  output logic [7:0]  coef2,
  output logic [15:0] threshold1,
  output logic [15:0] threshold2,
  output logic [15:0] radius0,
  output logic [15:0] radius1,
  output logic [15:0] radius2,

  // lock monitor
  output logic [15:0] lock_window,
  output logic        lock_restart,
  input  logic [31:0] lock_error_sum,
  input  logic [31:0] lock_abs_sum,
  input  logic [31:0] lock_windows,

  // trace
  output logic        trace_arm_write,
  output logic        trace_trigger_on_valid,
  output logic        trace_read,
  input  logic        trace_waiting,
  input  logic        trace_capturing,
  input  logic        trace_done,
  input  logic [6:0]  trace_entries,
  input  logic [23:0] trace_read_data
);

  // REGISTER MAP
  localparam logic [6:0] ADDRESS_ID             = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL        = 7'h01;
  localparam logic [6:0] ADDRESS_COEF           = 7'h02;
  localparam logic [6:0] ADDRESS_THRESHOLD      = 7'h03;
  localparam logic [6:0] ADDRESS_RADIUS0        = 7'h04;
  localparam logic [6:0] ADDRESS_RADIUS1        = 7'h05;
  localparam logic [6:0] ADDRESS_RADIUS2        = 7'h06;
  localparam logic [6:0] ADDRESS_GAIN           = 7'h07;
  localparam logic [6:0] ADDRESS_INTEG_LOAD     = 7'h08;
  localparam logic [6:0] ADDRESS_PHASE_LOAD     = 7'h09;
  localparam logic [6:0] ADDRESS_LOAD           = 7'h0A;
  localparam logic [6:0] ADDRESS_INTEGRATOR     = 7'h0B;
  localparam logic [6:0] ADDRESS_PHASE          = 7'h0C;
  localparam logic [6:0] ADDRESS_LOCK_WINDOW    = 7'h0D;
  localparam logic [6:0] ADDRESS_LOCK_ERROR_SUM = 7'h0E;
  localparam logic [6:0] ADDRESS_LOCK_ABS_SUM   = 7'h0F;
  localparam logic [6:0] ADDRESS_LOCK_WINDOWS   = 7'h10;
  localparam logic [6:0] ADDRESS_TRACE_CONTROL  = 7'h11;
  localparam logic [6:0] ADDRESS_TRACE_STATUS   = 7'h12;

  localparam logic [31:0] ID_VALUE = 32'h07A1_0001;

  // Writable registers, one clock gate each.
  localparam int CONTROL       = 0;
  localparam int COEF          = 1;
  localparam int THRESHOLD     = 2;
  localparam int RADIUS0       = 3;
  localparam int RADIUS1       = 4;
  localparam int RADIUS2       = 5;
  localparam int GAIN          = 6;
  localparam int INTEG_LOAD    = 7;
  localparam int PHASE_LOAD    = 8;
  localparam int LOCK_WINDOW   = 9;
  localparam int TRACE_CONTROL = 10;
  localparam int WRITABLE      = 11;

  // Addresses of the writable registers, the register at index 0 in the low bits.
  localparam logic [7*WRITABLE-1:0] WRITABLE_ADDRESS = {
    ADDRESS_TRACE_CONTROL, ADDRESS_LOCK_WINDOW, ADDRESS_PHASE_LOAD, ADDRESS_INTEG_LOAD,
    ADDRESS_GAIN, ADDRESS_RADIUS2, ADDRESS_RADIUS1, ADDRESS_RADIUS0, ADDRESS_THRESHOLD,
    ADDRESS_COEF, ADDRESS_CONTROL
  };

  logic [WRITABLE-1:0] register_write;
  logic [WRITABLE-1:0] register_clock;
  logic                trace_arm;
  logic                read_clock;
  logic                register_read;
  logic [31:0]         register_value;
  logic [31:0]         register_read_data;

  // WRITE STROBES AND GATES
  for (genvar i = 0; i < WRITABLE; i++) begin : gen_register
    assign register_write[i] = access_write && (access_address == WRITABLE_ADDRESS[7*i +: 7]);

    tr_clock_gate u_gate (
      .clk        (clk),
      .enable     (register_write[i] || reset),
      .test_enable(scan_en),
      .gated_clk  (register_clock[i])
    );
  end

  // WRITABLE REGISTERS
  always_ff @(posedge register_clock[CONTROL]) begin
    if (reset)
      hold <= 1'b0;
    else
      hold <= access_data[0];
  end

  always_ff @(posedge register_clock[COEF]) begin
    if (reset) begin
      coef1 <= 8'h40;
      coef2 <= 8'hF8;
    end else begin
      coef1 <= access_data[7:0];
      coef2 <= access_data[15:8];
    end
  end

  always_ff @(posedge register_clock[THRESHOLD]) begin
    if (reset) begin
      threshold1 <= 16'h1800;
      threshold2 <= 16'h3800;
    end else begin
      threshold1 <= access_data[15:0];
      threshold2 <= access_data[31:16];
    end
  end

  always_ff @(posedge register_clock[RADIUS0]) begin
    if (reset)
      radius0 <= 16'h0800;
    else
      radius0 <= access_data[15:0];
  end

  always_ff @(posedge register_clock[RADIUS1]) begin
    if (reset)
      radius1 <= 16'h2800;
    else
      radius1 <= access_data[15:0];
  end

  always_ff @(posedge register_clock[RADIUS2]) begin
    if (reset)
      radius2 <= 16'h4800;
    else
      radius2 <= access_data[15:0];
  end

  always_ff @(posedge register_clock[GAIN]) begin
    if (reset) begin
      kp <= 5'd4;
      ki <= 5'd10;
    end else begin
      kp <= access_data[4:0];
      ki <= access_data[12:8];
    end
  end

  always_ff @(posedge register_clock[INTEG_LOAD]) begin
    if (reset)
      integ_load_value <= 32'd0;
    else
      integ_load_value <= access_data;
  end

  always_ff @(posedge register_clock[PHASE_LOAD]) begin
    if (reset)
      phase_load_value <= 32'd0;
    else
      phase_load_value <= access_data;
  end

  always_ff @(posedge register_clock[LOCK_WINDOW]) begin
    if (reset)
      lock_window <= 16'h03FF;
    else
      lock_window <= access_data[15:0];
  end

  always_ff @(posedge register_clock[TRACE_CONTROL]) begin
    if (reset) begin
      trace_arm              <= 1'b0;
      trace_trigger_on_valid <= 1'b0;
    end else begin
      trace_arm              <= access_data[0];
      trace_trigger_on_valid <= access_data[1];
    end
  end

  assign trace_arm_write = register_write[TRACE_CONTROL];

  // LOAD AND RESTART STROBES
  // The lock window restarts one edge after the write, when the new length is in place.
  always_ff @(posedge clk) begin
    if (reset) begin
      load_integ   <= 1'b0;
      load_phase   <= 1'b0;
      lock_restart <= 1'b0;
    end else begin
      load_integ   <= access_write && (access_address == ADDRESS_LOAD) && access_data[0];
      load_phase   <= access_write && (access_address == ADDRESS_LOAD) && access_data[1];
      lock_restart <= register_write[LOCK_WINDOW];
    end
  end

  // READ MUX
  // The register value and the trace entry are each registered at the edge that performs
  // the read. The final select is registered by the crossing's held read data.
  always_comb begin
    case (access_address)
      ADDRESS_ID:             register_value = ID_VALUE;
      ADDRESS_CONTROL:        register_value = {31'd0, hold};
      ADDRESS_COEF:           register_value = {16'd0, coef2, coef1};
      ADDRESS_THRESHOLD:      register_value = {threshold2, threshold1};
      ADDRESS_RADIUS0:        register_value = {16'd0, radius0};
      ADDRESS_RADIUS1:        register_value = {16'd0, radius1};
      ADDRESS_RADIUS2:        register_value = {16'd0, radius2};
      ADDRESS_GAIN:           register_value = {19'd0, ki, 3'd0, kp};
      ADDRESS_INTEG_LOAD:     register_value = integ_load_value;
      ADDRESS_PHASE_LOAD:     register_value = phase_load_value;
      ADDRESS_INTEGRATOR:     register_value = integ;
      ADDRESS_PHASE:          register_value = phase;
      ADDRESS_LOCK_WINDOW:    register_value = {16'd0, lock_window};
      ADDRESS_LOCK_ERROR_SUM: register_value = lock_error_sum;
      ADDRESS_LOCK_ABS_SUM:   register_value = lock_abs_sum;
      ADDRESS_LOCK_WINDOWS:   register_value = lock_windows;
      ADDRESS_TRACE_CONTROL:  register_value = {30'd0, trace_trigger_on_valid, trace_arm};
      ADDRESS_TRACE_STATUS:   register_value = {17'd0, trace_entries, 5'd0, trace_done, trace_capturing, trace_waiting};
      default:                register_value = 32'd0;
    endcase
  end

  assign register_read = access_read && !access_address[6];
  assign trace_read    = access_read && access_address[6];

  tr_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (register_read || reset),
    .test_enable(scan_en),
    .gated_clk  (read_clock)
  );

  always_ff @(posedge read_clock) begin
    register_read_data <= register_value;
  end

  assign read_data = access_address[6] ? {8'd0, trace_read_data} : register_read_data;

endmodule
