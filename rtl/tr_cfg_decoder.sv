// Configuration packet decoder and response link on the fabric clock.
module tr_cfg_decoder (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        compute_reset_seen,

  // request link
  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  input  logic [31:0] cfg_req_data,

  // response link
  output logic        cfg_rsp_valid,
  input  logic        cfg_rsp_ready,
  output logic [31:0] cfg_rsp_data,

  // register crossing
  output logic        access_start,
  output logic        access_write,
  output logic [6:0]  access_address,
  output logic [31:0] access_data,
  input  logic        access_idle,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  localparam logic [3:0] OPCODE_WRITE = 4'h1;
  localparam logic [3:0] OPCODE_READ  = 4'h2;

  localparam logic [1:0] CODE_OK      = 2'd0;
  localparam logic [1:0] CODE_UNKNOWN = 2'd1;
  localparam logic [1:0] CODE_OUTSIDE = 2'd2;
  localparam logic [1:0] CODE_ABORTED = 2'd3;

  typedef enum logic [2:0] {
    HEADER,
    DECODE,
    WRITE_DATA,
    WRITE_WAIT,
    READ_START,
    READ_WAIT,
    READ_PUSH,
    STATUS
  } state_t;

  state_t      state;
  logic [3:0]  opcode;
  logic [7:0]  length;      // words - 1
  logic [11:0] address;
  logic [7:0]  remaining;   // words - 1 still to transfer
  logic [1:0]  code;
  logic        aborted;
  logic        response_valid;

  logic        blocked;
  logic        abort;
  logic        discard;
  logic        accept;
  logic        response_free;
  logic        last;
  logic [12:0] end_address;
  logic        inside_map;

  // FLOW CONTROL
  assign blocked = cfg_reset || compute_reset_seen;
  assign abort   = aborted || compute_reset_seen;
  assign discard = (code != CODE_OK) || abort;
  assign last    = (remaining == 8'd0);

  always_comb begin
    case (state)
      HEADER:     cfg_req_ready = !blocked;
      WRITE_DATA: cfg_req_ready = !blocked && (discard || access_idle);
      default:    cfg_req_ready = 1'b0;
    endcase
  end

  assign accept        = cfg_req_valid && cfg_req_ready;
  assign response_free = !response_valid || cfg_rsp_ready;

  // MAP CHECK
  assign end_address = {1'b0, address} + {5'd0, length};
  assign inside_map  = (end_address <= 13'h012) || ((address >= 12'h040) && (end_address <= 13'h07F));

  // REGISTER ACCESS
  assign access_start   = ((state == WRITE_DATA) && accept && !discard) ||
                          ((state == READ_START) && !abort && access_idle);
  assign access_write   = (state == WRITE_DATA);
  assign access_address = address[6:0];
  assign access_data    = cfg_req_data;

  // PACKET FRAMING
  // A compute reset keeps the framing. The packet it catches still takes its remaining
  // write data, then ends with one status word of code 3.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state   <= HEADER;
      aborted <= 1'b0;
    end else begin
      if (state != HEADER && compute_reset_seen)
        aborted <= 1'b1;

      case (state)
        HEADER: begin
          if (accept)
            state <= DECODE;
        end
        DECODE: begin
          if (opcode == OPCODE_WRITE)
            state <= WRITE_DATA;
          else if (opcode == OPCODE_READ && inside_map)
            state <= READ_START;
          else
            state <= STATUS;
        end
        WRITE_DATA: begin
          if (accept && last && discard)
            state <= STATUS;
          else if (accept && last)
            state <= WRITE_WAIT;
        end
        WRITE_WAIT: begin
          if (abort || access_done)
            state <= STATUS;
        end
        READ_START: begin
          if (abort)
            state <= STATUS;
          else if (access_idle)
            state <= READ_WAIT;
        end
        READ_WAIT: begin
          if (abort)
            state <= STATUS;
          else if (access_done)
            state <= READ_PUSH;
        end
        READ_PUSH: begin
          if (abort)
            state <= STATUS;
          else if (response_free && last)
            state <= STATUS;
          else if (response_free)
            state <= READ_START;
        end
        STATUS: begin
          if (response_free) begin
            state   <= HEADER;
            aborted <= 1'b0;
          end
        end
      endcase
    end
  end

  // HEADER FIELDS
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      opcode    <= 4'd0;
      length    <= 8'd0;
      address   <= 12'd0;
      remaining <= 8'd0;
      code      <= CODE_OK;
    end else if (state == HEADER) begin
      if (accept) begin
        opcode    <= cfg_req_data[31:28];
        length    <= cfg_req_data[19:12];
        address   <= cfg_req_data[11:0];
        remaining <= cfg_req_data[19:12];
      end
    end else if (state == DECODE) begin
      if (opcode != OPCODE_WRITE && opcode != OPCODE_READ)
        code <= CODE_UNKNOWN;
      else if (!inside_map)
        code <= CODE_OUTSIDE;
      else
        code <= CODE_OK;
    end else if ((state == WRITE_DATA && accept) || (state == READ_PUSH && response_free)) begin
      address   <= {address[11:7], address[6:0] + 7'd1};
      remaining <= remaining - 8'd1;
    end
  end

  // RESPONSE REGISTER
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      response_valid <= 1'b0;
      cfg_rsp_data   <= 32'd0;
    end else if (state == STATUS && response_free) begin
      response_valid <= 1'b1;
      cfg_rsp_data   <= {opcode, 8'd0, length, 10'd0, abort ? CODE_ABORTED : code};
    end else if (state == READ_PUSH && !abort && response_free) begin
      response_valid <= 1'b1;
      cfg_rsp_data   <= access_read_data;
    end else if (cfg_rsp_ready) begin
      response_valid <= 1'b0;
    end
  end

  // The response is withdrawn as soon as the fabric reset is seen, one edge before the
  // register clears, so that no word transfers inside the reset window.
  assign cfg_rsp_valid = response_valid && !cfg_reset;

endmodule
