// Compute side of the four-phase register-access handshake.
module tr_cfg_crossing_compute (
  input  logic        clk,
  input  logic        reset,

  // fabric side
  input  logic        request,
  input  logic        request_write,
  input  logic [6:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] acknowledge_data,

  // register file
  output logic        access_write,
  output logic        access_read,
  output logic [6:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    COMPLETE,
    RELEASE
  } state_t;

  state_t state;
  logic   request_sync;
  logic   write;
  logic   capture;

  // REQUEST SYNCHRONIZER
  // Not reset, because a reset value of 0 would read as the request being low and re-arm
  // this side while a request from before the reset is still open.
  tr_sync u_request_sync (
    .clk  (clk),
    .reset(1'b0),
    .d    (request),
    .q    (request_sync)
  );

  // HANDSHAKE
  // The side leaves reset waiting for the request to be low, as it does after an access,
  // so a request still open from before the reset is never performed.
  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= RELEASE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync)
            state <= ACCESS;
        end
        ACCESS: begin
          state <= COMPLETE;
        end
        COMPLETE: begin
          state       <= RELEASE;
          acknowledge <= 1'b1;
        end
        RELEASE: begin
          if (!request_sync) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // REQUEST CAPTURE
  assign capture = (state == IDLE) && request_sync;

  always_ff @(posedge clk) begin
    if (capture) begin
      write          <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
    end
  end

  assign access_write = (state == ACCESS) && write;
  assign access_read  = (state == ACCESS) && !write;

  // HELD READ DATA
  // No reset, so the fabric side can still take it after a compute reset clears the acknowledge.
  always_ff @(posedge clk) begin
    if ((state == COMPLETE) && !write)
      acknowledge_data <= read_data;
  end

endmodule
