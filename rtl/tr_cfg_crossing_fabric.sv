// Fabric side of the four-phase register-access handshake.
module tr_cfg_crossing_fabric (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        compute_reset_seen,

  // decoder
  input  logic        start,
  input  logic        start_write,
  input  logic [6:0]  start_address,
  input  logic [31:0] start_data,
  output logic        idle,
  output logic        done,
  output logic [31:0] read_data,

  // compute side
  output logic        request,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  // After a fabric reset an acknowledge for a request raised before the reset can still
  // arrive. The side waits this many cycles with the acknowledge low before it re-arms.
  localparam logic [2:0] REARM_CYCLES = 3'd7;

  logic       acknowledge_sync;
  logic [2:0] rearm_count;

  // ACKNOWLEDGE SYNCHRONIZER
  // Not reset, so that it shows an acknowledge still high from before a fabric reset.
  tr_sync u_acknowledge_sync (
    .clk  (cfg_clk),
    .reset(1'b0),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // REQUEST LEVEL
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (compute_reset_seen || acknowledge_sync)
      request <= 1'b0;
  end

  // RE-ARM AFTER FABRIC RESET
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset)
      rearm_count <= REARM_CYCLES;
    else if (rearm_count != 3'd0)
      rearm_count <= acknowledge_sync ? REARM_CYCLES : rearm_count - 3'd1;
  end

  assign idle = !request && !acknowledge_sync && (rearm_count == 3'd0) && !compute_reset_seen;
  assign done = request && acknowledge_sync && !compute_reset_seen;

  // HELD REQUEST
  // No reset, because the compute side may still sample these after a fabric reset.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      request_write   <= start_write;
      request_address <= start_address;
      request_data    <= start_data;
    end
  end

  // READ DATA CAPTURE
  always_ff @(posedge cfg_clk) begin
    if (request && acknowledge_sync)
      read_data <= acknowledge_data;
  end

endmodule
