package oncilla_tr_tb_pkg;

  // REGISTER MAP
  localparam int REG_ID             = 'h000;
  localparam int REG_CONTROL        = 'h001;
  localparam int REG_COEF           = 'h002;
  localparam int REG_THRESHOLD      = 'h003;
  localparam int REG_RADIUS0        = 'h004;
  localparam int REG_RADIUS1        = 'h005;
  localparam int REG_RADIUS2        = 'h006;
  localparam int REG_GAIN           = 'h007;
  localparam int REG_INTEG_LOAD     = 'h008;
  localparam int REG_PHASE_LOAD     = 'h009;
  localparam int REG_LOAD           = 'h00A;
  localparam int REG_INTEGRATOR     = 'h00B;
  localparam int REG_PHASE          = 'h00C;
  localparam int REG_LOCK_WINDOW    = 'h00D;
  localparam int REG_LOCK_ERROR_SUM = 'h00E;
  localparam int REG_LOCK_ABS_SUM   = 'h00F;
  localparam int REG_LOCK_WINDOWS   = 'h010;
  localparam int REG_TRACE_CONTROL  = 'h011;
  localparam int REG_TRACE_STATUS   = 'h012;
  localparam int REG_TRACE          = 'h040;

  localparam int          TRACE_ENTRIES = 64;
  localparam logic [31:0] ID_VALUE      = 32'h07A1_0001;

  // PACKETS
  localparam logic [3:0] OPCODE_WRITE = 4'h1;
  localparam logic [3:0] OPCODE_READ  = 4'h2;

  localparam logic [1:0] CODE_OK      = 2'd0;
  localparam logic [1:0] CODE_OPCODE  = 2'd1;
  localparam logic [1:0] CODE_RANGE   = 2'd2;
  localparam logic [1:0] CODE_ABORT   = 2'd3;

  // DATA PATH
  localparam int TILES    = 16;
  localparam int POSITION_FIRST  = 2;
  localparam int POSITION_SECOND = 5;
  localparam int LATENCY  = 12;

  // First block computed with a write performed at edge E: E + 2 for the tile configuration,
  // E - 7 for the gains, which act at stage 9.
  localparam int TILE_CONFIG_DELAY = 2;
  localparam int GAIN_LEAD         = 7;

  // Reads performed ahead of their response word, and the values one of them may return.
  localparam int READ_SLOTS   = 4;
  localparam int READ_CHOICES = 32;

  // Compute-domain state that depends on when the register crossing performs an access.
  typedef struct {
    // register file
    logic               hold;
    logic [7:0]         coef1;
    logic [7:0]         coef2;
    logic [15:0]        threshold1;
    logic [15:0]        threshold2;
    logic [15:0]        radius0;
    logic [15:0]        radius1;
    logic [15:0]        radius2;
    logic [4:0]         kp;
    logic [4:0]         ki;
    logic [31:0]        integ_load;
    logic [31:0]        phase_load;
    logic               load_integ;            // strobe seen at the next edge
    logic               load_phase;
    logic [15:0]        lock_window;
    logic [1:0]         trace_control;
    // stage 9 and loop
    logic [31:0]        prop_in;
    logic [31:0]        int_in;
    logic [31:0]        integ;
    logic [31:0]        prop;
    logic [31:0]        u;
    logic [31:0]        phase;
    // lock monitor
    logic [15:0]        lock_count;
    logic [31:0]        lock_error_acc;
    logic [31:0]        lock_abs_acc;
    logic [31:0]        lock_error_sum;
    logic [31:0]        lock_abs_sum;
    logic [31:0]        lock_windows;
    // trace
    logic               trace_waiting;
    logic               trace_capturing;
    logic               trace_done;
    logic [6:0]         trace_count;
    logic [63:0]        trace_known;
    logic [23:0]        trace [TRACE_ENTRIES];
    // accesses taken in order, performed or skipped
    int                 taken;
    longint             last_edge;          // compute edge of the last access performed
    logic [READ_SLOTS-1:0] read_performed;
    logic [READ_SLOTS-1:0] read_any;           // any value may come back
    int                 read_choices [READ_SLOTS];
    logic [31:0]        read_value [READ_SLOTS][READ_CHOICES];
    longint             read_edge [READ_SLOTS];
  } reference_t;

  // Tile configuration as the tiles use it
  typedef struct packed {
    logic [7:0]  coef1;
    logic [7:0]  coef2;
    logic [15:0] threshold1;
    logic [15:0] threshold2;
    logic [15:0] radius0;
    logic [15:0] radius1;
    logic [15:0] radius2;
  } tile_config_t;

  function automatic tile_config_t tile_config_of(reference_t state);
    /*verilator no_inline_task*/
    return '{coef1: state.coef1, coef2: state.coef2, threshold1: state.threshold1, threshold2: state.threshold2,
             radius0: state.radius0, radius1: state.radius1, radius2: state.radius2};
  endfunction

  // Equal apart from the edge stamps, which only narrow the timing checks, and the values that
  // pending reads may return, which merge.
  function automatic logic reference_equal(reference_t a, reference_t b);
    /*verilator no_inline_task*/
    return a.phase == b.phase && a.integ == b.integ && a.u == b.u && a.prop == b.prop && a.taken == b.taken &&
           a.prop_in == b.prop_in && a.int_in == b.int_in && a.hold == b.hold && a.coef1 == b.coef1 &&
           a.coef2 == b.coef2 && a.threshold1 == b.threshold1 && a.threshold2 == b.threshold2 &&
           a.radius0 == b.radius0 && a.radius1 == b.radius1 && a.radius2 == b.radius2 && a.kp == b.kp &&
           a.ki == b.ki && a.integ_load == b.integ_load && a.phase_load == b.phase_load &&
           a.load_integ == b.load_integ && a.load_phase == b.load_phase && a.lock_window == b.lock_window &&
           a.trace_control == b.trace_control && a.lock_count == b.lock_count &&
           a.lock_error_acc == b.lock_error_acc && a.lock_abs_acc == b.lock_abs_acc &&
           a.lock_error_sum == b.lock_error_sum && a.lock_abs_sum == b.lock_abs_sum &&
           a.lock_windows == b.lock_windows && a.trace_waiting == b.trace_waiting &&
           a.trace_capturing == b.trace_capturing && a.trace_done == b.trace_done &&
           a.trace_count == b.trace_count && a.trace_known == b.trace_known && a.trace == b.trace &&
           a.read_performed == b.read_performed;
  endfunction

  // ARITHMETIC
  function automatic longint round_half_up(longint value, int bits);
    if (bits == 0)
      return value;
    return (value + (longint'(1) <<< (bits - 1))) >>> bits;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low  = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint signed32(logic [31:0] value);
    return longint'(signed'(value));
  endfunction

  // TILE DATA PATH
  // Byte k of the bus is symbol k/4 of the block, polarization (k/2)%2, component k%2. The term
  // count comes in as an argument so that the loop stays a loop.
  function automatic longint block_error(logic [4095:0] data, tile_config_t config_state, int terms);
    /*verilator no_inline_task*/
    longint value [512];
    longint sum = 0;
    longint c1 = longint'(signed'(config_state.coef1));
    longint c2 = longint'(signed'(config_state.coef2));
    for (int index = 0; index < 8 * terms; index++)
      value[index] = longint'(signed'(data[8 * index +: 8]));
    for (int term = 0; term < terms; term++) begin
      int     n = term % 4 < 2 ? POSITION_FIRST : POSITION_SECOND;
      int     base = 32 * (term / 4) + 2 * (term % 2);
      longint i = value[base + 4 * n];
      longint q = value[base + 4 * n + 1];
      longint derivative_i = round_half_up(c1 * (value[base + 4 * (n + 1)] - value[base + 4 * (n - 1)]) +
                                           c2 * (value[base + 4 * (n + 2)] - value[base + 4 * (n - 2)]), 6);
      longint derivative_q = round_half_up(c1 * (value[base + 4 * (n + 1) + 1] - value[base + 4 * (n - 1) + 1]) +
                                           c2 * (value[base + 4 * (n + 2) + 1] - value[base + 4 * (n - 2) + 1]), 6);
      longint power = i * i + q * q;
      longint radius;
      if (power < longint'(config_state.threshold1))
        radius = longint'(config_state.radius0);
      else if (power < longint'(config_state.threshold2))
        radius = longint'(config_state.radius1);
      else
        radius = longint'(config_state.radius2);
      sum += round_half_up(round_half_up(i * (power - radius), 12) * derivative_i +
                           round_half_up(q * (power - radius), 12) * derivative_q, 8);
    end
    return sum;
  endfunction

  // REFERENCE STATE
  function automatic reference_t reference_reset(reference_t state);
    /*verilator no_inline_task*/
    reference_t next = state;
    next.hold            = 1'b0;
    next.coef1           = 8'h40;
    next.coef2           = 8'hF8;
    next.threshold1      = 16'h1800;
    next.threshold2      = 16'h3800;
    next.radius0         = 16'h0800;
    next.radius1         = 16'h2800;
    next.radius2         = 16'h4800;
    next.kp              = 5'd4;
    next.ki              = 5'd10;
    next.integ_load      = '0;
    next.phase_load      = '0;
    next.load_integ      = 1'b0;
    next.load_phase      = 1'b0;
    next.lock_window     = 16'h03FF;
    next.trace_control   = '0;
    next.prop_in         = '0;
    next.int_in          = '0;
    next.integ           = '0;
    next.prop            = '0;
    next.u               = '0;
    next.phase           = '0;
    next.lock_count      = '0;
    next.lock_error_acc  = '0;
    next.lock_abs_acc    = '0;
    next.lock_error_sum  = '0;
    next.lock_abs_sum    = '0;
    next.lock_windows    = '0;
    next.trace_waiting   = 1'b0;
    next.trace_capturing = 1'b0;
    next.trace_done      = 1'b0;
    next.trace_count     = '0;
    // The trace array has no reset, so its contents are unknown afterwards.
    next.trace_known     = '0;
    return next;
  endfunction

  // Every field set, so nothing depends on how a simulator starts its variables.
  function automatic reference_t reference_blank();
    /*verilator no_inline_task*/
    reference_t state;
    state.taken          = 0;
    state.last_edge      = 0;
    state.read_performed = '0;
    state.read_any       = '0;
    state.trace_known    = '0;
    for (int entry = 0; entry < TRACE_ENTRIES; entry++)
      state.trace[entry] = '0;
    for (int slot = 0; slot < READ_SLOTS; slot++) begin
      state.read_choices[slot] = 0;
      state.read_edge[slot]    = 0;
      for (int choice = 0; choice < READ_CHOICES; choice++)
        state.read_value[slot][choice] = '0;
    end
    return reference_reset(state);
  endfunction

  // One compute edge from the values seen before it: stage 9 gains, loop, lock monitor, trace.
  function automatic reference_t reference_edge(reference_t state, logic valid8, longint err8,
                                                logic valid9, longint err9);
    /*verilator no_inline_task*/
    reference_t next = state;
    longint sum;

    next.prop_in = 32'(round_half_up(err8 * 256, int'(state.kp)));
    next.int_in  = 32'(round_half_up(err8 * 256, int'(state.ki)));

    if (state.load_integ)
      next.integ = state.integ_load;
    else if (!state.hold && valid9)
      next.integ = 32'(saturate(signed32(state.integ) + signed32(state.int_in), 32));
    next.prop = valid9 ? state.prop_in : '0;
    next.u    = state.integ + state.prop;
    if (state.load_phase)
      next.phase = state.phase_load;
    else if (!state.hold)
      next.phase = state.phase + state.u;
    next.load_integ = 1'b0;
    next.load_phase = 1'b0;

    if (valid9) begin
      next.lock_error_acc = 32'(saturate(signed32(state.lock_error_acc) + err9, 32));
      sum = signed32(state.lock_abs_acc) + (err9 < 0 ? -err9 : err9);
      next.lock_abs_acc = 32'(saturate(sum, 32));
      if (state.lock_count == state.lock_window) begin
        next.lock_error_sum = next.lock_error_acc;
        next.lock_abs_sum   = next.lock_abs_acc;
        next.lock_windows   = state.lock_windows + 1;
        next.lock_error_acc = '0;
        next.lock_abs_acc   = '0;
        next.lock_count     = '0;
      end else begin
        next.lock_count = state.lock_count + 1;
      end
    end

    if (state.trace_capturing || (state.trace_waiting && (!state.trace_control[1] || valid9))) begin
      logic [13:0] error_field;
      error_field = valid9 ? 14'(saturate(err9, 14)) : '0;
      next.trace[state.trace_count[5:0]] = {error_field, state.phase[31:22]};
      next.trace_known[state.trace_count[5:0]] = 1'b1;
      next.trace_count     = state.trace_count + 1;
      next.trace_waiting   = 1'b0;
      next.trace_capturing = state.trace_count != 7'd63;
      next.trace_done      = state.trace_count == 7'd63;
    end
    return next;
  endfunction

  // Register value seen by a read performed at an edge, from the state before it.
  function automatic logic [31:0] reference_read(reference_t state, int address, output logic known);
    /*verilator no_inline_task*/
    known = 1'b1;
    if (address >= REG_TRACE && address < REG_TRACE + TRACE_ENTRIES) begin
      known = state.trace_known[address[5:0]] && 7'(address[5:0]) < state.trace_count;
      return {8'h00, state.trace[address[5:0]]};
    end
    case (address)
      REG_ID:             return ID_VALUE;
      REG_CONTROL:        return {31'b0, state.hold};
      REG_COEF:           return {16'b0, state.coef2, state.coef1};
      REG_THRESHOLD:      return {state.threshold2, state.threshold1};
      REG_RADIUS0:        return {16'b0, state.radius0};
      REG_RADIUS1:        return {16'b0, state.radius1};
      REG_RADIUS2:        return {16'b0, state.radius2};
      REG_GAIN:           return {19'b0, state.ki, 3'b0, state.kp};
      REG_INTEG_LOAD:     return state.integ_load;
      REG_PHASE_LOAD:     return state.phase_load;
      REG_LOAD:           return '0;
      REG_INTEGRATOR:     return state.integ;
      REG_PHASE:          return state.phase;
      REG_LOCK_WINDOW:    return {16'b0, state.lock_window};
      REG_LOCK_ERROR_SUM: return state.lock_error_sum;
      REG_LOCK_ABS_SUM:   return state.lock_abs_sum;
      REG_LOCK_WINDOWS:   return state.lock_windows;
      REG_TRACE_CONTROL:  return {30'b0, state.trace_control};
      REG_TRACE_STATUS:   return {17'b0, state.trace_count, 5'b0, state.trace_done, state.trace_capturing,
                                  state.trace_waiting};
      default: begin
        known = 1'b0;
        return '0;
      end
    endcase
  endfunction

  // A write performed at an edge, applied over the state after it. Read-only addresses are ignored.
  function automatic reference_t reference_write(reference_t state, int address, logic [31:0] data);
    /*verilator no_inline_task*/
    reference_t next = state;
    case (address)
      REG_CONTROL:    next.hold = data[0];
      REG_COEF: begin
        next.coef1 = data[7:0];
        next.coef2 = data[15:8];
      end
      REG_THRESHOLD: begin
        next.threshold1 = data[15:0];
        next.threshold2 = data[31:16];
      end
      REG_RADIUS0:    next.radius0 = data[15:0];
      REG_RADIUS1:    next.radius1 = data[15:0];
      REG_RADIUS2:    next.radius2 = data[15:0];
      REG_GAIN: begin
        next.kp = data[4:0];
        next.ki = data[12:8];
      end
      REG_INTEG_LOAD: next.integ_load = data;
      REG_PHASE_LOAD: next.phase_load = data;
      REG_LOAD: begin
        next.load_integ = data[0];
        next.load_phase = data[1];
      end
      REG_LOCK_WINDOW: begin
        next.lock_window    = data[15:0];
        next.lock_count     = '0;
        next.lock_error_acc = '0;
        next.lock_abs_acc   = '0;
      end
      REG_TRACE_CONTROL: begin
        next.trace_control = data[1:0];
        if (data[0]) begin
          next.trace_waiting   = 1'b1;
          next.trace_capturing = 1'b0;
          next.trace_done      = 1'b0;
          next.trace_count     = '0;
        end else begin
          next.trace_waiting   = 1'b0;
          next.trace_capturing = 1'b0;
        end
      end
      default: ;
    endcase
    return next;
  endfunction

  // ADDRESS MAP
  function automatic logic in_map(int address);
    return (address >= 0 && address <= int'(REG_TRACE_STATUS)) ||
           (address >= int'(REG_TRACE) && address < int'(REG_TRACE) + TRACE_ENTRIES);
  endfunction

  function automatic logic [31:0] header_word(logic [3:0] opcode, int length, int address, logic [7:0] ignored);
    return {opcode, ignored, 8'(length - 1), 12'(address)};
  endfunction

  function automatic logic [31:0] status_word(logic [3:0] opcode, int length, logic [1:0] code);
    return {opcode, 8'h00, 8'(length - 1), 10'b0, code};
  endfunction

endpackage
