// Trace of 64 cycles of timing error and phase code, held in flip-flops.
module tr_trace (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // control
  input  logic        arm_write,
  input  logic        arm,
  input  logic        trigger_on_valid,

  // captured signals
  input  logic        err_valid,
  input  logic [22:0] err,
  input  logic [9:0]  phase_code,

  // read port
  input  logic        read,
  input  logic [5:0]  read_index,
  output logic [23:0] read_data,

  // status
  output logic        waiting,
  output logic        capturing,
  output logic        done,
  output logic [6:0]  entries
);

  localparam int DEPTH = 64;

  logic [23:0]      storage [DEPTH];
  logic [DEPTH-1:0] entry_clock;
  logic [DEPTH-1:0] entry_write;
  logic             write;
  logic             error_above;
  logic             error_below;
  logic [13:0]      error_field;
  logic             read_clock;

  // CAPTURE CONTROL
  assign write = !arm_write && (capturing || (waiting && (err_valid || !trigger_on_valid)));

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting   <= 1'b0;
      capturing <= 1'b0;
      done      <= 1'b0;
      entries   <= 7'd0;
    end else if (arm_write) begin
      waiting   <= arm;
      capturing <= 1'b0;
      if (arm) begin
        done    <= 1'b0;
        entries <= 7'd0;
      end
    end else if (write) begin
      waiting   <= 1'b0;
      capturing <= (entries != 7'd63);
      done      <= (entries == 7'd63);
      entries   <= entries + 7'd1;
    end
  end

  // ENTRY FORMAT
  // The error saturates to 14 bits and reads 0 on a cycle without a valid error.
  assign error_above = !err[22] && (err[21:13] != 9'h000);
  assign error_below = err[22] && (err[21:13] != 9'h1FF);
  assign error_field = !err_valid  ? 14'd0 :
                       error_above ? 14'h1FFF :
                       error_below ? 14'h2000 : err[13:0];

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    assign entry_write[i] = write && (entries[5:0] == 6'(i));

    tr_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_write[i] || reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clock[i])
    );

    logic [23:0] entry;

    always_ff @(posedge entry_clock[i]) begin
      if (reset)
        entry <= 24'd0;
      else
        entry <= {error_field, phase_code};
    end

    assign storage[i] = entry;
  end

  // READ PORT
  tr_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read || reset),
    .test_enable(scan_en),
    .gated_clk  (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= storage[read_index];
  end

endmodule
