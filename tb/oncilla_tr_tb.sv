`timescale 1ns / 1ps

module oncilla_tr_tb;
  import oncilla_tr_tb_pkg::*;

  // LIMITS
  localparam int  MAX_REFERENCES = 2048;
  localparam int  MAX_PACKETS    = 8192;
  localparam int  MAX_ACCESSES   = 32768;
  localparam int  MAX_LINES      = 4096;
  localparam int  MAX_ROWS       = 8192;
  localparam real CFG_PERIOD     = 2.5;
  localparam real CFG_OFFSET     = 0.7071;   // keeps fabric edges away from compute edges
  localparam real WATCHDOG_NS    = 60000.0;

  // The crossing passes each level through two flops, so an access is performed no earlier than
  // the third compute edge after its word is taken, its acknowledge needs two fabric edges to come
  // back, and a full four-phase handshake takes at least two periods of each clock twice.
  localparam int  REQUEST_EDGES  = 3;
  // A write's data word is taken only while the crossing is idle, so its access is performed at
  // exactly the fourth compute edge after the word transfers, by the interface specification.
  localparam int  WRITE_EDGES    = 4;
  localparam real RETURN_NS      = 2.0 * CFG_PERIOD;
  localparam real HANDSHAKE_NS   = 9.0;
  localparam string CASES        = "tests/cases";

  // PINS
  logic          clk           = 1'b0;
  logic          cfg_clk       = 1'b0;
  logic          rst_n         = 1'b0;
  logic          cfg_rst_n     = 1'b0;
  logic          eq_valid      = 1'b0;
  logic [4095:0] eq_data       = '0;
  logic [9:0]    phase_code;
  logic          cfg_req_valid = 1'b0;
  logic          cfg_req_ready;
  logic [31:0]   cfg_req_data  = '0;
  logic          cfg_rsp_valid;
  logic          cfg_rsp_ready = 1'b0;
  logic [31:0]   cfg_rsp_data;
  logic          scan_en       = 1'b0;
  logic          test_mode     = 1'b0;
  logic [67:0]   scan_in       = '0;
  logic [67:0]   scan_out;

  oncilla_tr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .eq_valid     (eq_valid),
    .eq_data      (eq_data),
    .phase_code   (phase_code),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_ready(cfg_req_ready),
    .cfg_req_data (cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_ready(cfg_rsp_ready),
    .cfg_rsp_data (cfg_rsp_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ERROR COUNT
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    else if (errors == 41)
      $display("ERROR at %0.3f ns: further errors are counted but not printed", $realtime);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // CLOCKS
  // The delays below come from the period at run time, which lint cannot see.
  /* verilator lint_off ZERODLY */
  real clk_period = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(CFG_OFFSET);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR: watchdog expired at %0.3f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // RANDOM SOURCE
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // 16QAM levels with noise, and now and then a full-range sample.
  function automatic logic [4095:0] random_block();
    logic [4095:0] block;
    for (int index = 0; index < 512; index++) begin
      logic [63:0] bits = next_random();
      logic [7:0]  level;
      case (bits[1:0])
        2'd0: level = -8'sd96;
        2'd1: level = -8'sd32;
        2'd2: level = 8'sd32;
        default: level = 8'sd96;
      endcase
      level = level + 8'(signed'(bits[5:2]) );
      if (bits[15:11] == 5'd0)
        level = bits[23:16];
      block[8 * index +: 8] = level;
    end
    return block;
  endfunction

  // Every tile sees a symbol (64, 0) at position 2 followed by (-100, 0), which gives a block
  // error of -384 with the reset coefficients, so phase_code leaves 0 for 1023 at once.
  function automatic logic [4095:0] probe_block();
    logic [4095:0] block = '0;
    for (int tile = 0; tile < TILES; tile++)
      for (int polarization = 0; polarization < 2; polarization++) begin
        block[256 * tile + 32 * 2 + 16 * polarization +: 8] = 8'sd64;
        block[256 * tile + 32 * 3 + 16 * polarization +: 8] = -8'sd100;
      end
    return block;
  endfunction

  // Every evaluated symbol is (-128, -128) between full-scale neighbours, which gives the largest
  // error products. The reversed pattern gives the same error with the opposite sign.
  function automatic logic [4095:0] burst_block(logic reverse);
    logic [7:0]    pattern [8] = '{8'h80, 8'h7F, 8'h80, 8'h80, 8'h7F, 8'h80, 8'h80, 8'h7F};
    logic [4095:0] block;
    for (int index = 0; index < 512; index++)
      block[8 * index +: 8] = pattern[reverse ? 7 - (index / 4) % 8 : (index / 4) % 8];
    return block;
  endfunction

  // CASE FILES
  logic [4095:0] stimulus [MAX_LINES];
  int            stimulus_lines = 0;
  logic          case_valid [MAX_ROWS];
  int            case_line  [MAX_ROWS];
  logic [9:0]    case_code  [MAX_ROWS];
  int            case_rows = 0;
  logic [11:0]   config_address [$];
  logic [31:0]   config_value   [$];
  logic [11:0]   readback_address [$];
  logic [31:0]   readback_value   [$];
  int            change_row     [$];
  logic [11:0]   change_address [$];
  logic [31:0]   change_value   [$];

  task automatic load_stimulus();
    int file;
    logic [4095:0] line;
    file = $fopen({CASES, "/stimulus.hex"}, "r");
    if (file == 0) begin
      fail("cannot open tests/cases/stimulus.hex");
      return;
    end
    stimulus_lines = 0;
    while (stimulus_lines < MAX_LINES && $fscanf(file, "%h", line) == 1) begin
      stimulus[stimulus_lines] = line;
      stimulus_lines++;
    end
    $fclose(file);
    if (stimulus_lines == 0)
      fail("tests/cases/stimulus.hex holds no lines");
  endtask

  task automatic load_case(string name);
    int file;
    logic [3:0]  valid;
    logic [11:0] line;
    logic [11:0] code;
    logic [11:0] address;
    logic [31:0] value;

    if (stimulus_lines == 0)
      load_stimulus();

    file = $fopen({CASES, "/", name, ".expected"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/%s.expected", CASES, name));
      return;
    end
    case_rows = 0;
    while (case_rows < MAX_ROWS && $fscanf(file, "%h %h %h", valid, line, code) == 3) begin
      if (int'(line) >= stimulus_lines)
        fail($sformatf("%s.expected row %0d names stimulus line %0d, beyond the file", name, case_rows, line));
      case_valid[case_rows] = valid[0];
      case_line[case_rows]  = int'(line);
      case_code[case_rows]  = code[9:0];
      case_rows++;
    end
    $fclose(file);
    if (case_rows == 0)
      fail($sformatf("%s.expected holds no rows", name));

    config_address.delete();
    config_value.delete();
    file = $fopen({CASES, "/", name, ".config"}, "r");
    if (file != 0) begin
      while ($fscanf(file, "%h %h", address, value) == 2) begin
        config_address.push_back(address);
        config_value.push_back(value);
      end
      $fclose(file);
    end

    change_row.delete();
    change_address.delete();
    change_value.delete();
    file = $fopen({CASES, "/", name, ".changes"}, "r");
    if (file != 0) begin
      logic [11:0] row;
      while ($fscanf(file, "%h %h %h", row, address, value) == 3) begin
        if (int'(row) >= case_rows)
          fail($sformatf("%s.changes names row %0d, beyond the case", name, row));
        change_row.push_back(int'(row));
        change_address.push_back(address);
        change_value.push_back(value);
      end
      $fclose(file);
    end

    readback_address.delete();
    readback_value.delete();
    file = $fopen({CASES, "/", name, ".readback"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/%s.readback", CASES, name));
      return;
    end
    while ($fscanf(file, "%h %h", address, value) == 2) begin
      readback_address.push_back(address);
      readback_value.push_back(value);
    end
    $fclose(file);
    note($sformatf("case %s: %0d cycles, %0d configuration writes, %0d in traffic, %0d readback registers", name,
                   case_rows, config_address.size(), change_row.size(), readback_address.size()));
  endtask

  // STREAM CONTROL
  typedef enum int {STREAM_IDLE, STREAM_CASE, STREAM_RANDOM, STREAM_PROBE, STREAM_BURST} stream_mode_t;

  stream_mode_t stream_mode = STREAM_IDLE;
  int           stream_on   = 1;        // valid cycles of a burst
  int           stream_off  = 0;        // invalid cycles between bursts
  int           stream_count = 0;       // position in the burst pattern
  int           case_next   = 0;
  longint       case_first_edge = -1;   // edge that registers case row 0
  longint       probe_edge = -1;        // edge that registers the latest probe block
  int           burst_rise = 0;         // full-scale blocks of each error sign still to send
  int           burst_fall = 0;

  // COMPUTE REFERENCE
  longint     clk_edges = 0;
  logic       reference_on = 1'b0;
  logic       sync_first = 1'b0;
  logic       sync_second = 1'b0;
  int         stretch = 11;
  logic       reset_q_model = 1'b1;
  logic       tile_reset_model = 1'b1;
  logic       top_cleared = 1'b0;      // the last edge cleared the top registers
  logic       pipe_valid [1:9];
  longint     pipe_err   [1:9];
  reference_t references [MAX_REFERENCES];
  int         reference_count = 1;
  reference_t next_references [MAX_REFERENCES];
  int         next_count;
  logic       reference_overflow = 1'b0;
  int         reference_peak = 1;
  logic       exact_writes = 1'b0;      // every write is performed at the edge its transfer gives

  // Tile configuration after the last two edges, and whether every reference state agrees on it
  tile_config_t tile_history [2];
  logic         tile_agree   [2];

  // Observation windows
  logic       latency_watch = 1'b0;
  logic [9:0] latency_code;
  int         latency_measured = -1;
  longint     valid_edges = 0;          // edges that registered a valid block
  longint     first_valid_edge = -1;
  longint     last_valid_edge = -1;
  real        first_valid_time = 0.0;
  real        last_valid_time = 0.0;
  logic       count_valid = 1'b0;

  // ACCESS LIST
  logic        access_write   [MAX_ACCESSES];
  int          access_address [MAX_ACCESSES];
  logic [31:0] access_data    [MAX_ACCESSES];
  logic        access_skip    [MAX_ACCESSES];
  logic [31:0] access_result  [MAX_ACCESSES];
  longint      access_edge    [MAX_ACCESSES];   // first compute edge that may perform it
  longint      access_exact   [MAX_ACCESSES];   // the only edge that may perform it, or -1
  int          access_count = 0;
  int          access_available = 0;
  int          read_base = 0;

  initial begin
    for (int stage = 1; stage <= 9; stage++) begin
      pipe_valid[stage] = 1'b0;
      pipe_err[stage]   = 0;
    end
    references[0] = reference_blank();
    for (int index = 0; index < 2; index++) begin
      tile_history[index] = tile_config_of(references[0]);
      tile_agree[index]   = 1'b1;
    end
  end

  function automatic real edge_time(longint edge_number);
    return (real'(edge_number) - 0.5) * clk_period;
  endfunction

  // States equal but for their edge stamps and read values merge. The earlier stamp is kept,
  // which only widens what later timing checks accept, and the read values are pooled.
  function automatic void add_reference(reference_t state);
    for (int index = 0; index < next_count; index++)
      if (reference_equal(next_references[index], state)) begin
        if (state.last_edge < next_references[index].last_edge)
          next_references[index].last_edge = state.last_edge;
        for (int slot = 0; slot < READ_SLOTS; slot++) begin
          if (state.read_edge[slot] < next_references[index].read_edge[slot])
            next_references[index].read_edge[slot] = state.read_edge[slot];
          if (state.read_any[slot])
            next_references[index].read_any[slot] = 1'b1;
          for (int choice = 0; choice < state.read_choices[slot]; choice++)
            add_read_value(next_references[index], slot, state.read_value[slot][choice]);
        end
        return;
      end
    if (next_count == MAX_REFERENCES) begin
      if (!reference_overflow)
        fail("bench reference set overflowed, the outcome of pending accesses stays ambiguous");
      reference_overflow = 1'b1;
      return;
    end
    next_references[next_count] = state;
    next_count++;
  endfunction

  function automatic void add_read_value(inout reference_t state, input int slot, input logic [31:0] value);
    for (int choice = 0; choice < state.read_choices[slot]; choice++)
      if (state.read_value[slot][choice] == value)
        return;
    if (state.read_choices[slot] == READ_CHOICES) begin
      state.read_any[slot] = 1'b1;
      return;
    end
    state.read_value[slot][state.read_choices[slot]] = value;
    state.read_choices[slot]++;
  endfunction

  function automatic void commit_references();
    for (int index = 0; index < next_count; index++)
      references[index] = next_references[index];
    reference_count = next_count;
    if (reference_count > reference_peak)
      reference_peak = reference_count;
  endfunction

  // Edge stamps that can no longer decide a check are cleared, so states that differ only in
  // when an access was performed merge.
  function automatic reference_t settle_stamps(reference_t state);
    if (state.last_edge != 0 && edge_time(clk_edges) - edge_time(state.last_edge) >= HANDSHAKE_NS)
      state.last_edge = 0;
    for (int slot = 0; slot < READ_SLOTS; slot++)
      if (state.read_edge[slot] != 0 && edge_time(clk_edges) - edge_time(state.read_edge[slot]) >= RETURN_NS)
        state.read_edge[slot] = 0;
    return state;
  endfunction

  // One compute edge of every reference state, with and without the next pending access.
  function automatic void step_references(logic reset_before);
    next_count = 0;
    for (int index = 0; index < reference_count; index++) begin
      reference_t state = references[index];
      reference_t next;
      longint     exact;
      if (reset_before) begin
        add_reference(reference_reset(state));
        continue;
      end
      while (state.taken < access_available && access_skip[state.taken]) begin
        state.read_performed[state.taken % READ_SLOTS] = 1'b0;
        state.taken++;
      end
      next  = settle_stamps(reference_edge(state, pipe_valid[8], pipe_err[8], pipe_valid[9], pipe_err[9]));
      // A write whose edge is known is performed at that edge and at no other.
      exact = state.taken < access_available ? access_exact[state.taken] : -1;
      if (exact < 0 || clk_edges < exact)
        add_reference(next);
      if (state.taken < access_available && state.taken < read_base + READ_SLOTS &&
          clk_edges >= access_edge[state.taken] && (exact < 0 || clk_edges == exact) &&
          (state.last_edge == 0 || edge_time(clk_edges) - edge_time(state.last_edge) >= HANDSHAKE_NS)) begin
        int id = state.taken;
        next.taken     = state.taken + 1;
        next.last_edge = clk_edges;
        if (access_write[id]) begin
          next = reference_write(next, access_address[id], access_data[id]);
          // A window that would have ended at the write does not end.
          if (access_address[id] == REG_LOCK_WINDOW) begin
            next.lock_error_sum = state.lock_error_sum;
            next.lock_abs_sum   = state.lock_abs_sum;
            next.lock_windows   = state.lock_windows;
          end
        end else begin
          logic known;
          int   slot = id % READ_SLOTS;
          next.read_value[slot][0]  = reference_read(state, access_address[id], known);
          next.read_choices[slot]   = 1;
          next.read_any[slot]       = !known;
          next.read_performed[slot] = 1'b1;
          next.read_edge[slot]      = clk_edges;
        end
        add_reference(next);
      end
    end
    if (next_count == 0) begin
      fail("no reference state performs the pending write at the edge its transfer gives");
      reference_on = 1'b0;
      return;
    end
    commit_references();
  endfunction

  function automatic void check_phase_code(logic [9:0] observed);
    int kept = 0;
    for (int index = 0; index < reference_count; index++)
      if (references[index].phase[31:22] == observed) begin
        next_references[kept] = references[index];
        kept++;
      end
    if (kept == 0) begin
      fail($sformatf("phase_code after edge %0d is %0d, reference expects %0d", clk_edges - 1, observed,
                     references[0].phase[31:22]));
      return;
    end
    next_count = kept;
    commit_references();
  endfunction

  function automatic logic tile_configs_agree();
    for (int index = 1; index < reference_count; index++)
      if (tile_config_of(references[index]) != tile_config_of(references[0]))
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin : compute_edge
    logic       reset_before;
    logic       tile_reset_before;
    logic       sync_before;
    logic [9:0] observed;
    longint     row;

    clk_edges++;
    observed = phase_code;

    // Output after the previous edge
    if (reference_on) begin
      if (top_cleared && observed != 10'd0)
        fail($sformatf("phase_code is %0d inside the compute reset window, after edge %0d", observed, clk_edges - 1));
      check_phase_code(observed);
    end
    row = clk_edges - 1 - case_first_edge;
    if (case_first_edge >= 0 && row >= 0 && row < longint'(case_rows) && observed != case_code[int'(row)])
      fail($sformatf("phase_code at case row %0d is %0d, model expects %0d", row, observed, case_code[int'(row)]));
    if (latency_watch && observed != latency_code) begin
      latency_measured = int'(clk_edges - 1 - probe_edge + 1);
      latency_watch = 1'b0;
    end

    // Reset chain
    reset_before      = reset_q_model;
    tile_reset_before = tile_reset_model;
    sync_before       = sync_second;
    tile_reset_model  = reset_q_model;
    reset_q_model     = !sync_before || stretch != 0;
    stretch           = !sync_before ? 11 : (stretch != 0 ? stretch - 1 : 0);
    sync_second       = sync_first;
    sync_first        = rst_n;
    top_cleared       = reset_before;

    // Reference loop, register file, lock monitor and trace
    step_references(reset_before);

    // Top pipeline, stages 7 to 9
    for (int stage = 9; stage >= 7; stage--) begin
      pipe_valid[stage] = reset_before ? 1'b0 : pipe_valid[stage - 1];
      pipe_err[stage]   = pipe_err[stage - 1];
    end

    // Tile pipeline, stages 1 to 6
    for (int stage = 6; stage >= 2; stage--) begin
      pipe_valid[stage] = tile_reset_before ? 1'b0 : pipe_valid[stage - 1];
      pipe_err[stage]   = pipe_err[stage - 1];
    end
    // A block is computed with the tile configuration written up to two edges before it, which
    // every reference state must agree on unless the write's edge is known exactly.
    pipe_valid[1] = tile_reset_before ? 1'b0 : eq_valid;
    if (eq_valid) begin
      if (!tile_agree[1])
        fail("bench drove valid data while a tile configuration write was still open");
      pipe_err[1] = block_error(eq_data, tile_history[1], 4 * TILES);
    end
    tile_history[1] = tile_history[0];
    tile_agree[1]   = tile_agree[0];
    tile_history[0] = tile_config_of(references[0]);
    tile_agree[0]   = tile_configs_agree();
    if (eq_valid && !tile_reset_before) begin
      if (count_valid) begin
        valid_edges++;
        if (first_valid_edge < 0) begin
          first_valid_edge = clk_edges;
          first_valid_time = $realtime;
        end
        last_valid_edge = clk_edges;
        last_valid_time = $realtime;
      end
    end

    if (clk_edges == 6)
      reference_on = 1'b1;

    // Stream for the next edge
    case (stream_mode)
      STREAM_CASE: begin
        if (case_next < case_rows) begin
          if (case_next == 0)
            case_first_edge = clk_edges + 1;
          eq_valid <= case_valid[case_next];
          eq_data  <= stimulus[case_line[case_next]];
          case_next++;
        end else begin
          eq_valid <= 1'b0;
          stream_mode = STREAM_IDLE;
        end
      end
      STREAM_RANDOM: begin
        eq_valid <= stream_count < stream_on;
        eq_data  <= random_block();
        stream_count = stream_count + 1 >= stream_on + stream_off ? 0 : stream_count + 1;
      end
      STREAM_BURST: begin
        eq_valid <= burst_rise + burst_fall > 0;
        eq_data  <= burst_block(burst_rise == 0);
        if (burst_rise > 0)
          burst_rise--;
        else if (burst_fall > 0)
          burst_fall--;
        else
          stream_mode = STREAM_IDLE;
      end
      STREAM_PROBE: begin
        eq_valid   <= 1'b1;
        eq_data    <= probe_block();
        probe_edge  = clk_edges + 1;
        stream_mode = STREAM_IDLE;
      end
      default: eq_valid <= 1'b0;
    endcase
  end

  // PACKETS
  typedef struct packed {
    logic [31:0] data;
    int          packet;
    int          index;   // 0 is the header
    longint      at_edge; // fabric edge at which the word is to transfer, or 0 for at once
  } request_t;

  typedef struct packed {
    int packet;
    int index;            // data word number, or -1 for the status word
  } response_t;

  logic [3:0]  packet_opcode   [MAX_PACKETS];
  int          packet_address  [MAX_PACKETS];
  int          packet_length   [MAX_PACKETS];
  int          packet_gap      [MAX_PACKETS];
  logic [1:0]  packet_code     [MAX_PACKETS];
  int          packet_first    [MAX_PACKETS];
  int          packet_accesses [MAX_PACKETS];
  int          packet_accepted [MAX_PACKETS];
  int          packet_received [MAX_PACKETS];
  logic        packet_done     [MAX_PACKETS];
  logic        packet_dropped  [MAX_PACKETS];
  logic        packet_caught   [MAX_PACKETS];
  longint      packet_caught_edge [MAX_PACKETS];   // fabric edge at which compute_reset_seen rose
  logic [31:0] packet_status   [MAX_PACKETS];
  int          packet_row      [MAX_PACKETS];      // case row of a write in traffic, or -1
  longint      packet_at_edge  [MAX_PACKETS];
  int          packet_count = 0;

  request_t  request_queue  [$];
  response_t response_queue [$];

  // Packets from the test program, turned into words by the fabric process
  typedef struct packed {
    logic [3:0] opcode;
    int         address;
    int         length;
    int         gap;
    logic [7:0] ignored;  // header bits [27:20]
    int         row;      // case row of a write in traffic, or -1
    longint     at_edge;  // fabric edge for its first data word, or 0
  } submission_t;

  submission_t submissions     [$];
  logic [31:0] submission_data [$];
  int          packets_submitted = 0;

  // FABRIC REFERENCE
  longint cfg_edges = 0;
  real    cfg_edge_time = 0.0;          // time of the latest fabric edge
  logic   fabric_on = 1'b0;
  logic   cfg_sync_first = 1'b0;
  logic   cfg_sync_second = 1'b0;
  logic   seen_first = 1'b1;
  logic   seen_second = 1'b1;
  logic   presenting = 1'b0;
  int     request_idle = 0;
  int     response_mode = 0;            // 0 always ready, 1 random, 2 stalled
  logic   response_offered = 1'b0;
  logic [31:0] response_offered_data;
  longint offer_edge = 0;               // fabric edge before which the present response word appeared
  longint accepted_words = 0;
  longint fabric_windows = 0;
  longint compute_windows_seen = 0;
  logic   ready_watch = 1'b0;           // a window ended and ready has not been high since
  int     windows_ended = 0;
  int     first_ready_words = 0;        // words taken at the first ready edge after a window

  // Oldest read whose data word is still due. A caught read sends no more, so it does not count.
  function automatic void update_read_base();
    read_base = access_count;
    foreach (response_queue[index])
      if (response_queue[index].index >= 0 && !packet_caught[response_queue[index].packet]) begin
        read_base = packet_first[response_queue[index].packet] + response_queue[index].index;
        break;
      end
  endfunction

  function automatic void new_packet(logic [3:0] opcode, int address, int length, int gap, logic [7:0] ignored,
                                     logic [31:0] data [$], int row, longint at_edge);
    int  id = packet_count;
    logic mapped = 1'b1;
    logic [31:0] header = header_word(opcode, length, address, ignored);

    if (packet_count == MAX_PACKETS) begin
      fail("bench packet table full");
      return;
    end
    packet_count++;
    for (int offset = 0; offset < length; offset++)
      if (!in_map(address + offset))
        mapped = 1'b0;

    packet_opcode[id]   = opcode;
    packet_address[id]  = address;
    packet_length[id]   = length;
    packet_gap[id]      = gap;
    packet_first[id]    = access_count;
    packet_accesses[id] = 0;
    packet_accepted[id] = 0;
    packet_received[id] = 0;
    packet_done[id]     = 1'b0;
    packet_dropped[id]  = 1'b0;
    packet_caught[id]   = 1'b0;
    packet_caught_edge[id] = 0;
    packet_row[id]      = row;
    packet_at_edge[id]  = at_edge;

    request_queue.push_back('{data: header, packet: id, index: 0, at_edge: 0});
    if (opcode == OPCODE_WRITE) begin
      packet_code[id]  = mapped ? CODE_OK : CODE_RANGE;
      for (int offset = 0; offset < length; offset++)
        request_queue.push_back('{data: data[offset], packet: id, index: offset + 1,
                                  at_edge: offset == 0 ? at_edge : 0});
    end else begin
      packet_code[id]  = opcode == OPCODE_READ ? (mapped ? CODE_OK : CODE_RANGE) : CODE_OPCODE;
    end

    if (packet_code[id] == CODE_OK) begin
      for (int offset = 0; offset < length; offset++) begin
        if (access_count == MAX_ACCESSES) begin
          fail("bench access list full");
          break;
        end
        access_write[access_count]   = opcode == OPCODE_WRITE;
        access_address[access_count] = address + offset;
        access_data[access_count]    = opcode == OPCODE_WRITE ? data[offset] : '0;
        access_skip[access_count]    = 1'b0;
        access_exact[access_count]   = -1;
        access_count++;
        packet_accesses[id]++;
        if (opcode == OPCODE_READ)
          response_queue.push_back('{packet: id, index: offset});
      end
    end
    response_queue.push_back('{packet: id, index: -1});
    packet_status[id] = 32'hFFFF_FFFF;
    update_read_base();
  endfunction

  function automatic real offer_time();
    return CFG_OFFSET + real'(offer_edge - 1) * CFG_PERIOD;
  endfunction

  // Reference states that performed the read and allow the value stay. The word was offered at
  // least two fabric edges after the access was performed.
  function automatic void check_read(int id, logic [31:0] word);
    int          slot = id % READ_SLOTS;
    logic        expected_known = 1'b0;
    logic [31:0] expected = '0;
    reference_t  survivors [$];
    for (int index = 0; index < reference_count; index++) begin
      reference_t state = references[index];
      logic       match;
      if (state.taken <= id || !state.read_performed[slot] ||
          edge_time(state.read_edge[slot]) > offer_time() - RETURN_NS)
        continue;
      match = state.read_any[slot];
      for (int choice = 0; choice < state.read_choices[slot]; choice++) begin
        if (state.read_value[slot][choice] == word)
          match = 1'b1;
        if (!expected_known) begin
          expected_known = 1'b1;
          expected = state.read_value[slot][choice];
        end
      end
      if (match) begin
        state.read_performed[slot] = 1'b0;
        state.read_any[slot]       = 1'b0;
        state.read_choices[slot]   = 0;
        state.read_edge[slot]      = 0;
        survivors.push_back(state);
      end
    end
    access_result[id] = word;
    if (survivors.size() == 0) begin
      if (expected_known)
        fail($sformatf("read of 0x%03h returned 0x%08h, reference expects 0x%08h", access_address[id], word, expected));
      else
        fail($sformatf("read of 0x%03h returned 0x%08h before the access was performed", access_address[id], word));
      return;
    end
    next_count = 0;
    foreach (survivors[index])
      add_reference(survivors[index]);
    commit_references();
  endfunction

  function automatic void require_performed(int id);
    int last = packet_first[id] + packet_accesses[id];
    int kept = 0;
    if (packet_accesses[id] == 0)
      return;
    for (int index = 0; index < reference_count; index++)
      if (references[index].taken > last || (references[index].taken == last &&
          edge_time(references[index].last_edge) <= offer_time() - RETURN_NS)) begin
        next_references[kept] = references[index];
        kept++;
      end
    if (kept == 0) begin
      fail($sformatf("status of packet %0d (address 0x%03h) arrived before its accesses were performed", id,
                     packet_address[id]));
      return;
    end
    next_count = kept;
    commit_references();
  endfunction

  function automatic void finish_packet(int id, logic [31:0] word);
    logic [31:0] expected = status_word(packet_opcode[id], packet_length[id], packet_code[id]);
    logic [31:0] aborted  = status_word(packet_opcode[id], packet_length[id], CODE_ABORT);
    packet_status[id] = word;
    packet_done[id]   = 1'b1;
    // A status word that appeared at the edge where compute_reset_seen rose was decided before it.
    if (packet_caught[id]) begin
      if (word != aborted && !(offer_edge <= packet_caught_edge[id] + 1 && word == expected))
        fail($sformatf("status of packet %0d caught by the compute reset is 0x%08h, expected 0x%08h", id, word,
                       aborted));
    end else begin
      if (word != expected)
        fail($sformatf("status of packet %0d (opcode %0h, address 0x%03h, length %0d) is 0x%08h, expected 0x%08h",
                       id, packet_opcode[id], packet_address[id], packet_length[id], word, expected));
      require_performed(id);
    end
  endfunction

  function automatic void response_received(logic [31:0] word);
    response_t item;
    int        id;
    if (response_queue.size() == 0) begin
      fail($sformatf("unexpected response word 0x%08h", word));
      return;
    end
    item = response_queue[0];
    id   = item.packet;
    if (item.index >= 0) begin
      if (packet_caught[id] && word == status_word(packet_opcode[id], packet_length[id], CODE_ABORT)) begin
        while (response_queue.size() > 0 && response_queue[0].packet == id)
          void'(response_queue.pop_front());
        finish_packet(id, word);
        update_read_base();
        return;
      end
      if (packet_caught[id] && offer_edge > packet_caught_edge[id] + 1)
        fail($sformatf("read data word 0x%08h offered after the compute reset caught packet %0d", word, id));
      check_read(packet_first[id] + item.index, word);
      packet_received[id]++;
      void'(response_queue.pop_front());
    end else begin
      void'(response_queue.pop_front());
      finish_packet(id, word);
    end
    update_read_base();
  endfunction

  // The row on which a write in traffic lands follows from the compute edges counted since the
  // fabric edge that took its data word.
  function automatic void check_change_row(int id);
    longint write_edge = clk_edges + longint'(WRITE_EDGES);
    longint first = packet_address[id] == REG_GAIN ? write_edge - longint'(GAIN_LEAD) :
                                                     write_edge + longint'(TILE_CONFIG_DELAY);
    if (cfg_edges != packet_at_edge[id])
      fail($sformatf("write of 0x%03h transferred at fabric edge %0d, planned for edge %0d", packet_address[id],
                     cfg_edges, packet_at_edge[id]));
    if (first - case_first_edge != longint'(packet_row[id]))
      fail($sformatf("write of 0x%03h lands on case row %0d, the case has it on row %0d", packet_address[id],
                     first - case_first_edge, packet_row[id]));
  endfunction

  function automatic void request_accepted(logic [31:0] data);
    request_t word;
    int       id;
    if (request_queue.size() == 0 || !presenting) begin
      fail("request word accepted while the bench drove none");
      return;
    end
    word = request_queue.pop_front();
    id   = word.packet;
    if (data != word.data)
      fail("bench drove a request word other than the one queued");
    packet_accepted[id]++;
    accepted_words++;
    for (int offset = 0; offset < packet_accesses[id]; offset++)
      if (word.index == 0 || offset == word.index - 1)
        access_edge[packet_first[id] + offset] = clk_edges + longint'(REQUEST_EDGES);
    if (exact_writes && packet_opcode[id] == OPCODE_WRITE && word.index > 0 && word.index <= packet_accesses[id])
      access_exact[packet_first[id] + word.index - 1] = clk_edges + longint'(WRITE_EDGES);
    if (packet_row[id] >= 0 && word.index == 1)
      check_change_row(id);
    if (packet_code[id] == CODE_OK) begin
      if (packet_opcode[id] == OPCODE_READ && word.index == 0 && packet_first[id] + packet_accesses[id] > access_available)
        access_available = packet_first[id] + packet_accesses[id];
      else if (packet_opcode[id] == OPCODE_WRITE && word.index > 0 && packet_first[id] + word.index > access_available)
        access_available = packet_first[id] + word.index;
    end
  endfunction

  // Fabric reset: every packet without a status is dropped with its response, and any of its
  // accesses already handed to the crossing may or may not be performed.
  function automatic void drop_packets();
    for (int id = 0; id < packet_count; id++) begin
      if (packet_done[id] || packet_dropped[id] || packet_accepted[id] == 0)
        continue;
      packet_dropped[id] = 1'b1;
      for (int offset = 0; offset < packet_accesses[id]; offset++) begin
        int access = packet_first[id] + offset;
        if (access >= access_available)
          access_skip[access] = 1'b1;
      end
      if (packet_first[id] + packet_accesses[id] > access_available)
        access_available = packet_first[id] + packet_accesses[id];
    end
    begin
      request_t  kept_requests [$];
      response_t kept_responses [$];
      foreach (request_queue[index])
        if (!packet_dropped[request_queue[index].packet])
          kept_requests.push_back(request_queue[index]);
      foreach (response_queue[index])
        if (!packet_dropped[response_queue[index].packet])
          kept_responses.push_back(response_queue[index]);
      request_queue  = kept_requests;
      response_queue = kept_responses;
    end
    presenting = 1'b0;
    request_idle = 0;
    update_read_base();
  endfunction

  // After the fabric window the crossing can no longer perform an access of a dropped packet.
  function automatic void close_dropped();
    for (int id = 0; id < packet_count; id++)
      if (packet_dropped[id])
        for (int offset = 0; offset < packet_accesses[id]; offset++)
          access_skip[packet_first[id] + offset] = 1'b1;
  endfunction

  // Compute reset seen on the fabric side: every packet in progress is caught, unless its status
  // word is already on offer.
  function automatic void catch_packets(logic status_offered);
    for (int id = 0; id < packet_count; id++) begin
      if (packet_done[id] || packet_dropped[id] || packet_caught[id] || packet_accepted[id] == 0)
        continue;
      if (status_offered && response_queue.size() > 0 && response_queue[0].packet == id &&
          response_queue[0].index < 0)
        continue;
      packet_caught[id]      = 1'b1;
      packet_caught_edge[id] = cfg_edges;
      update_read_base();
      for (int offset = 0; offset < packet_accesses[id]; offset++)
        access_skip[packet_first[id] + offset] = 1'b1;
      if (packet_first[id] + packet_accesses[id] > access_available)
        access_available = packet_first[id] + packet_accesses[id];
    end
  endfunction

  always @(posedge cfg_clk) begin : fabric_edge
    submission_t submission;
    logic [31:0] data [$];
    logic reset_before;
    logic seen_before;
    logic request_fire;
    logic response_fire;

    cfg_edges++;
    cfg_edge_time = $realtime;
    while (submissions.size() > 0) begin
      submission = submissions.pop_front();
      data.delete();
      if (submission.opcode == OPCODE_WRITE)
        repeat (submission.length)
          data.push_back(submission_data.pop_front());
      new_packet(submission.opcode, submission.address, submission.length, submission.gap, submission.ignored, data,
                 submission.row, submission.at_edge);
    end
    reset_before = !cfg_sync_second;
    seen_before  = seen_second;
    if (cfg_edges == 3)
      fabric_on = 1'b1;

    // Windows
    if (fabric_on) begin
      if ((reset_before || seen_before) && cfg_req_ready)
        fail($sformatf("cfg_req_ready is high inside the %s reset window", reset_before ? "fabric" : "compute"));
      if (reset_before && cfg_rsp_valid)
        fail("cfg_rsp_valid is high inside the fabric reset window");
      if (!reset_before && response_offered && !(cfg_rsp_valid && cfg_rsp_data == response_offered_data))
        fail("response word withdrawn or changed before it was accepted");
    end

    if (fabric_on && ready_watch && !reset_before && !seen_before && cfg_req_ready) begin
      if (cfg_req_valid)
        first_ready_words++;
      ready_watch = 1'b0;
    end

    // Transfers
    if (cfg_rsp_valid && !response_offered)
      offer_edge = cfg_edges;
    request_fire  = fabric_on && !reset_before && !seen_before && cfg_req_valid && cfg_req_ready;
    response_fire = fabric_on && !reset_before && cfg_rsp_valid && cfg_rsp_ready;
    if (request_fire)
      request_accepted(cfg_req_data);
    if (response_fire)
      response_received(cfg_rsp_data);
    response_offered      = fabric_on && !reset_before && cfg_rsp_valid && !cfg_rsp_ready;
    response_offered_data = cfg_rsp_data;

    // Reset synchronizers
    cfg_sync_second = cfg_sync_first;
    cfg_sync_first  = cfg_rst_n;
    seen_second     = seen_first;
    seen_first      = reset_q_model;
    if (fabric_on && !reset_before && !cfg_sync_second) begin
      fabric_windows++;
      drop_packets();
      response_offered = 1'b0;
    end
    if (fabric_on && reset_before && cfg_sync_second) begin
      close_dropped();
      windows_ended++;
      ready_watch = 1'b1;
    end
    if (fabric_on && seen_before && !seen_second && cfg_sync_second) begin
      windows_ended++;
      ready_watch = 1'b1;
    end
    if (fabric_on && !seen_before && seen_second) begin
      compute_windows_seen++;
      catch_packets(response_offered);
    end

    // Request and response drive for the next edge
    if (request_fire) begin
      presenting = 1'b0;
      request_idle = request_queue.size() > 0 ? packet_gap[request_queue[0].packet] : 0;
    end
    if (!presenting) begin
      if (request_idle > 0)
        request_idle--;
      else if (request_queue.size() > 0 && cfg_edges + 1 >= request_queue[0].at_edge)
        presenting = 1'b1;
    end
    cfg_req_valid <= presenting;
    cfg_req_data  <= presenting ? request_queue[0].data : 32'(next_random());
    case (response_mode)
      0:       cfg_rsp_ready <= 1'b1;
      1:       cfg_rsp_ready <= next_random() % 3 != 0;
      default: cfg_rsp_ready <= 1'b0;
    endcase
  end

  // LINK TASKS
  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(negedge cfg_clk);
  endtask

  task automatic send_write(int address, logic [31:0] data [$], output int id, input int gap = 0);
    @(negedge cfg_clk);
    id = packets_submitted++;
    submissions.push_back('{opcode: OPCODE_WRITE, address: address, length: data.size(), gap: gap, ignored: 8'h00,
                            row: -1, at_edge: 0});
    foreach (data[index])
      submission_data.push_back(data[index]);
  endtask

  task automatic send_read(int address, int length, output int id, input int gap = 0);
    @(negedge cfg_clk);
    id = packets_submitted++;
    submissions.push_back('{opcode: OPCODE_READ, address: address, length: length, gap: gap, ignored: 8'h00,
                            row: -1, at_edge: 0});
  endtask

  // A header-only packet, with the ignored header bits given
  task automatic send_header(logic [3:0] opcode, int address, int length, logic [7:0] ignored, output int id);
    @(negedge cfg_clk);
    id = packets_submitted++;
    submissions.push_back('{opcode: opcode, address: address, length: length, gap: 0, ignored: ignored, row: -1,
                            at_edge: 0});
  endtask

  task automatic wait_packet(int id, real timeout_ns = 10000.0);
    real limit = $realtime + timeout_ns;
    while (id >= packet_count || (!packet_done[id] && !packet_dropped[id])) begin
      @(negedge cfg_clk);
      if ($realtime > limit) begin
        fail($sformatf("no status for packet %0d (opcode %0h, address 0x%03h) within %0.0f ns", id,
                       packet_opcode[id], packet_address[id], timeout_ns));
        return;
      end
    end
  endtask

  task automatic wait_link_idle(real timeout_ns = 20000.0);
    real limit = $realtime + timeout_ns;
    while (submissions.size() > 0 || request_queue.size() > 0 || response_queue.size() > 0) begin
      @(negedge cfg_clk);
      if ($realtime > limit) begin
        fail($sformatf("link not idle within %0.0f ns: %0d request words and %0d responses pending", timeout_ns,
                       request_queue.size(), response_queue.size()));
        return;
      end
    end
  endtask

  task automatic write_register(int address, logic [31:0] value);
    int id;
    send_write(address, '{value}, id);
    wait_packet(id);
  endtask

  task automatic write_burst(int address, logic [31:0] data [$], input int gap = 0);
    int id;
    send_write(address, data, id, gap);
    wait_packet(id);
  endtask

  task automatic read_register(int address, output logic [31:0] value);
    int id;
    send_read(address, 1, id);
    wait_packet(id);
    value = access_result[packet_first[id]];
  endtask

  task automatic read_burst(int address, int length, output int id, input int gap = 0);
    send_read(address, length, id, gap);
    wait_packet(id);
  endtask

  task automatic expect_register(int address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // RESETS
  task automatic wait_compute_live();
    int cycles = 0;
    while (reset_q_model || tile_reset_model || seen_second || seen_first) begin
      @(negedge clk);
      cycles++;
      if (cycles > 200) begin
        fail("compute reset window did not end");
        return;
      end
    end
  endtask

  task automatic wait_fabric_live();
    int cycles = 0;
    while (!cfg_sync_second) begin
      @(negedge cfg_clk);
      cycles++;
      if (cycles > 100) begin
        fail("fabric reset window did not end");
        return;
      end
    end
  endtask

  task automatic power_on();
    wait_clk(16);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    wait_compute_live();
    wait_cfg(2);
    #(0.4 * CFG_PERIOD);
    cfg_rst_n = 1'b1;
    wait_fabric_live();
    wait_cfg(2);
  endtask

  // Pulse rst_n, falling at offset (a fraction of the period) after a compute edge.
  task automatic pulse_compute_reset(real offset, real width_ns);
    @(posedge clk);
    #(offset * clk_period);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(real offset, real width_ns);
    @(posedge cfg_clk);
    #(offset * CFG_PERIOD);
    cfg_rst_n = 1'b0;
    #(width_ns);
    cfg_rst_n = 1'b1;
  endtask

  // STREAM TASKS
  task automatic stream_random(int on_cycles, int off_cycles);
    @(negedge clk);
    stream_on    = on_cycles;
    stream_off   = off_cycles;
    stream_count = 0;
    stream_mode  = STREAM_RANDOM;
  endtask

  task automatic stream_stop();
    @(negedge clk);
    stream_mode = STREAM_IDLE;
  endtask

  // The loop must sit still with phase_code steady before the probe is applied.
  task automatic measure_latency(string what);
    @(negedge clk);
    latency_code     = phase_code;
    latency_measured = -1;
    latency_watch    = 1'b1;
    stream_mode      = STREAM_PROBE;
    wait_clk(3 * LATENCY);
    if (latency_measured < 0) begin
      fail($sformatf("%s: the probe block never reached phase_code", what));
      latency_watch = 1'b0;
    end else if (latency_measured != LATENCY) begin
      fail($sformatf("%s: latency %0d cycles, the specification gives %0d", what, latency_measured, LATENCY));
    end else begin
      note($sformatf("%s: probe reached phase_code after %0d cycles", what, latency_measured));
    end
  endtask

  // Bring the loop back to integrator 0 and phase 0 with the stream stopped.
  task automatic clear_loop();
    write_register(REG_CONTROL, 32'h1);
    write_register(REG_INTEG_LOAD, 32'h0);
    write_register(REG_PHASE_LOAD, 32'h0);
    write_register(REG_LOAD, 32'h3);
    write_register(REG_CONTROL, 32'h0);
    wait_clk(4);
  endtask

  // WRITES IN TRAFFIC
  // Compute edges up to a fabric edge at time t. The two clocks never share an edge here.
  function automatic longint compute_edges_at(real t);
    return longint'($floor(t / clk_period + 0.5));
  endfunction

  // Fabric edge at which the data word of a write in traffic must transfer for the write to land on
  // its row, with row 0 registered at first_edge, or -1 where no fabric edge fits.
  function automatic longint change_edge(longint first_edge, int index);
    longint lead = change_address[index] == 12'(REG_GAIN) ? -longint'(GAIN_LEAD) : longint'(TILE_CONFIG_DELAY);
    longint count = first_edge + longint'(change_row[index]) - lead - longint'(WRITE_EDGES);
    longint edge_number = cfg_edges + 8;
    longint seen = compute_edges_at(cfg_edge_time + real'(edge_number - cfg_edges) * CFG_PERIOD);
    while (seen < count) begin
      edge_number++;
      seen = compute_edges_at(cfg_edge_time + real'(edge_number - cfg_edges) * CFG_PERIOD);
    end
    return seen == count ? edge_number : -1;
  endfunction

  // Waits for a start of the stream at which every write of the case can land on its row and
  // queues the writes. Returns after a falling clk edge, with the stream still to be started.
  task automatic queue_changes(output int ids [$]);
    longint at_edges [$];
    ids.delete();
    foreach (change_address[index])
      if (!(int'(change_address[index]) inside {REG_COEF, REG_THRESHOLD, REG_RADIUS0, REG_RADIUS1, REG_RADIUS2,
                                                 REG_GAIN})) begin
        fail($sformatf("a write of 0x%03h in traffic has no row of its own", change_address[index]));
        return;
      end
    for (int attempt = 0; attempt < 20; attempt++) begin
      at_edges.delete();
      foreach (change_row[index]) begin
        longint edge_number = change_edge(clk_edges + 2, index);
        if (edge_number < 0)
          break;
        at_edges.push_back(edge_number);
      end
      if (at_edges.size() == change_row.size()) begin
        foreach (change_row[index]) begin
          ids.push_back(packets_submitted++);
          submissions.push_back('{opcode: OPCODE_WRITE, address: int'(change_address[index]), length: 1, gap: 0,
                                  ignored: 8'h00, row: change_row[index], at_edge: at_edges[index]});
          submission_data.push_back(change_value[index]);
        end
        return;
      end
      @(negedge clk);
    end
    fail("no start of the stream lets every write in traffic land on its row");
  endtask

  // CASE RUN
  // Configuration from the case file after a compute reset, the trace armed on the first valid
  // cycle, the stream compared row by row, then the readback registers.
  task automatic run_case(string name, logic mark_load);
    int first = 0;
    int change_ids [$];
    load_case(name);
    if (case_rows == 0)
      return;

    foreach (config_address[index])
      write_register(int'(config_address[index]), config_value[index]);
    write_register(REG_TRACE_CONTROL, 32'h3);
    wait_clk(20);

    @(negedge clk);
    if (change_row.size() > 0)
      queue_changes(change_ids);
    case_next       = 0;
    case_first_edge = -1;
    count_valid     = mark_load;
    stream_mode     = STREAM_CASE;
    while (stream_mode == STREAM_CASE)
      @(negedge clk);
    count_valid = 1'b0;
    wait_clk(LATENCY + 4);
    case_first_edge = -1;
    foreach (change_ids[index]) begin
      wait_packet(change_ids[index]);
      if (packet_status[change_ids[index]] != status_word(OPCODE_WRITE, 1, CODE_OK))
        fail($sformatf("write in traffic to 0x%03h ended with status 0x%08h", packet_address[change_ids[index]],
                       packet_status[change_ids[index]]));
    end

    if (mark_load) begin
      $display("FIGURE load_start_ns %0d", longint'(first_valid_time));
      $display("FIGURE load_end_ns %0d", longint'(last_valid_time));
    end

    // Readback, consecutive addresses in one burst
    while (first < readback_address.size()) begin
      int length = 1;
      int id;
      while (first + length < readback_address.size() &&
             readback_address[first + length] == readback_address[first] + 12'(length))
        length++;
      read_burst(int'(readback_address[first]), length, id);
      for (int offset = 0; offset < length; offset++)
        if (access_result[packet_first[id] + offset] != readback_value[first + offset])
          fail($sformatf("%s readback: register 0x%03h reads 0x%08h, model expects 0x%08h", name,
                         readback_address[first + offset], access_result[packet_first[id] + offset],
                         readback_value[first + offset]));
      first += length;
    end
    note($sformatf("case %s compared over %0d cycles and %0d readback registers", name, case_rows,
                   readback_address.size()));
  endtask

  // RUNS
  task automatic run_workload();
    real idle_start;
    real idle_end;
    power_on();
    wait_clk(100);
    measure_latency("workload probe after 100 idle cycles");
    if (latency_measured >= 0)
      $display("FIGURE latency_cycles %0d", latency_measured);

    pulse_compute_reset(0.3, 2.0);
    wait_compute_live();
    wait_clk(4);
    run_case("workload", 1'b1);
    if (last_valid_edge > first_valid_edge)
      $display("FIGURE symbols_per_cycle %0d",
               128 * valid_edges / (last_valid_edge - first_valid_edge + 1));

    // Idle: stream stopped, loop held, link quiet
    write_register(REG_CONTROL, 32'h1);
    wait_link_idle();
    wait_clk(20);
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    wait_clk(400);
    idle_end = $realtime;
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
  endtask

  task automatic run_gaps();
    power_on();
    run_case("gaps", 1'b0);
  endtask

  task automatic run_coefficients();
    power_on();
    run_case("coefficients", 1'b0);
  endtask

  task automatic run_saturation();
    power_on();
    run_case("saturation", 1'b0);
  endtask

  task automatic run_wake();
    power_on();
    wait_clk(100);
    measure_latency("wake after reset and 100 idle cycles");

    // Loop moving, then cleared and still, then a wake after 100 idle cycles
    stream_random(1, 0);
    wait_clk(300);
    stream_stop();
    wait_clk(30);
    clear_loop();
    wait_clk(100);
    measure_latency("wake after a stream, a cleared loop and 100 idle cycles");

    // Wake with the loop still integrating
    stream_random(1, 0);
    wait_clk(200);
    stream_stop();
    wait_clk(100);
    stream_random(1, 0);
    wait_clk(100);
    stream_random(7, 93);
    wait_clk(400);
    stream_stop();
    wait_clk(20);
  endtask

  task automatic run_config();
    int id;
    int other;
    logic [31:0] value;
    logic [31:0] words [$];

    power_on();
    response_mode = 1;

    // Reset values
    read_burst(REG_ID, 19, id);
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_COEF, 32'h0000_F840, "COEF reset value");
    expect_register(REG_LOCK_WINDOW, 32'h0000_03FF, "LOCK_WINDOW reset value");

    // Single writes and read back, with bits outside the fields set
    write_register(REG_COEF, 32'hFFFF_817F);
    expect_register(REG_COEF, 32'h0000_817F, "COEF write");
    write_register(REG_THRESHOLD, 32'hA5A5_5A5A);
    expect_register(REG_THRESHOLD, 32'hA5A5_5A5A, "THRESHOLD write");
    write_register(REG_RADIUS0, 32'h1234_FEDC);
    write_register(REG_RADIUS1, 32'h8000_0001);
    write_register(REG_RADIUS2, 32'h0F0F_7FFF);
    write_register(REG_GAIN, 32'hFFFF_FFFF);
    expect_register(REG_GAIN, 32'h0000_1F1F, "GAIN write");
    write_register(REG_GAIN, 32'h0000_0A04);
    write_register(REG_INTEG_LOAD, 32'h8000_0001);
    write_register(REG_PHASE_LOAD, 32'h7FFF_FFFE);
    write_register(REG_LOCK_WINDOW, 32'hFFFF_1234);
    expect_register(REG_LOCK_WINDOW, 32'h0000_1234, "LOCK_WINDOW write");
    write_register(REG_TRACE_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_TRACE_CONTROL, 32'h0000_0002, "TRACE_CONTROL write");
    write_register(REG_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_CONTROL, 32'h0, "CONTROL write of 0 in bit 0");
    read_burst(REG_ID, 19, id);

    // Read-only registers and LOAD
    write_register(REG_ID, 32'h0);
    write_register(REG_INTEGRATOR, 32'h1234_5678);
    write_register(REG_PHASE, 32'h9ABC_DEF0);
    words = '{32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6};
    write_burst(REG_LOCK_ERROR_SUM, words);
    write_burst(REG_TRACE + 60, '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF});
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_INTEGRATOR, 32'h0, "INTEGRATOR after a write");
    expect_register(REG_PHASE, 32'h0, "PHASE after a write");
    expect_register(REG_LOAD, 32'h0, "LOAD read");
    write_register(REG_LOAD, 32'h0);
    expect_register(REG_LOAD, 32'h0, "LOAD read after a write of 0");

    // Bursts
    words = '{32'h0000_C03A, 32'h2000_1000, 32'h0000_0900, 32'h0000_2700, 32'h0000_8100, 32'h0000_0906,
              32'h0000_0000, 32'h0000_0000};
    write_burst(REG_COEF, words, 2);
    read_burst(REG_ID, 19, id);
    write_burst(REG_COEF, '{32'h0000_F840, 32'h3800_1800, 32'h0000_0800, 32'h0000_2800, 32'h0000_4800,
                            32'h0000_0A04});
    read_burst(REG_TRACE, 64, id);

    // Unknown opcodes, each followed at once by a read to check the framing
    for (int index = 0; index < 4; index++) begin
      logic [3:0] opcodes [4] = '{4'h0, 4'h3, 4'h7, 4'hF};
      send_header(opcodes[index], 'h001 + index, 1 + 37 * index, 8'h00, other);
      send_read(REG_COEF, 2, id);
      wait_packet(id);
    end

    // Header bits [27:20] are ignored and read back as 0 in the status
    send_header(OPCODE_READ, REG_COEF, 3, 8'hA5, id);
    send_header(OPCODE_READ, 'h013, 1, 8'hFF, other);
    send_header(4'h9, REG_ID, 2, 8'h5A, other);
    wait_packet(other);

    // Addresses outside the map
    words.delete();
    for (int index = 0; index < 19; index++)
      words.push_back(32'h5A5A_0000 + index);
    write_burst(REG_CONTROL, words);
    write_burst('h013, '{32'h1});
    write_burst('h03F, '{32'h1, 32'h2});
    write_burst('h07F, '{32'h1, 32'h2});
    words.delete();
    for (int index = 0; index < 256; index++)
      words.push_back(32'hC0DE_0000 + index);
    write_burst('hFF0, words);
    read_burst('h080, 1, id);
    read_burst(REG_ID, 256, id);
    read_burst('h030, 32, id);
    read_burst('hFFF, 2, id);
    read_burst(REG_TRACE_STATUS, 1, id);
    read_burst('h07E, 2, id);
    read_burst(REG_ID, 19, id);

    // Response back-pressure: a queue of packets behind a stalled response link
    response_mode = 2;
    for (int index = 0; index < 6; index++) begin
      send_read(REG_ID, 5, id);
      send_write(REG_RADIUS0 + index % 3, '{32'h0000_1000 * (index + 1)}, other);
    end
    wait_clk(500);
    response_mode = 1;
    wait_link_idle();
    response_mode = 0;
    read_burst(REG_ID, 19, id);

    // Loads while the loop runs, and counters read while they count
    write_register(REG_INTEG_LOAD, 32'h0040_0000);
    write_register(REG_PHASE_LOAD, 32'h1234_5678);
    write_register(REG_LOAD, 32'h3);
    for (int index = 0; index < 4; index++) begin
      read_register(REG_PHASE, value);
      read_register(REG_INTEGRATOR, value);
    end
    expect_register(REG_LOAD, 32'h0, "LOAD read after a load");
    clear_loop();
  endtask

  task automatic run_hold_load();
    logic [31:0] value;
    logic [9:0]  held_code;

    power_on();
    stream_random(1, 0);
    wait_clk(300);

    // Hold with the loop moving, then resolve where it stopped
    write_register(REG_CONTROL, 32'h1);
    read_register(REG_PHASE, value);
    read_register(REG_INTEGRATOR, value);
    held_code = phase_code;
    wait_clk(50);
    if (phase_code != held_code)
      fail($sformatf("phase_code moved from %0d to %0d while held", held_code, phase_code));

    // Integrator load while held: u becomes large, the phase must stay
    write_register(REG_INTEG_LOAD, 32'h1000_0000);
    write_register(REG_LOAD, 32'h1);
    wait_clk(20);
    if (phase_code != held_code)
      fail($sformatf("phase_code moved from %0d to %0d after an integrator load while held", held_code, phase_code));

    // Phase load while held
    write_register(REG_PHASE_LOAD, 32'h8000_0000);
    write_register(REG_LOAD, 32'h2);
    wait_clk(20);
    if (phase_code != 10'd512)
      fail($sformatf("phase_code is %0d after loading phase 0x80000000 while held, expected 512", phase_code));

    // Integrator load while held, with phase and u nonzero
    write_register(REG_INTEG_LOAD, 32'hE000_0000);
    write_register(REG_LOAD, 32'h1);
    wait_clk(20);
    if (phase_code != 10'd512)
      fail($sformatf("phase_code is %0d after an integrator load while held, expected 512", phase_code));
    expect_register(REG_INTEGRATOR, 32'hE000_0000, "integrator loaded while held");

    // Release, then loads while running: the load wins over the update
    write_register(REG_CONTROL, 32'h0);
    wait_clk(40);
    write_register(REG_PHASE_LOAD, 32'h4000_0000);
    write_register(REG_LOAD, 32'h2);
    write_register(REG_INTEG_LOAD, 32'h0000_0000);
    write_register(REG_LOAD, 32'h1);
    write_register(REG_LOAD, 32'h3);
    wait_clk(40);

    // Hold, load both with the stream stopped, release: phase_code 512 until the stream returns
    stream_stop();
    wait_clk(20);
    write_register(REG_CONTROL, 32'h1);
    write_register(REG_INTEG_LOAD, 32'h0);
    write_register(REG_PHASE_LOAD, 32'h8000_0000);
    write_register(REG_LOAD, 32'h3);
    write_register(REG_CONTROL, 32'h0);
    wait_clk(20);
    if (phase_code != 10'd512)
      fail($sformatf("phase_code is %0d after load and release, expected 512", phase_code));
    stream_random(1, 0);
    wait_clk(100);

    // Compute reset while held
    write_register(REG_CONTROL, 32'h1);
    wait_clk(10);
    pulse_compute_reset(0.55, 3.0);
    wait_compute_live();
    if (phase_code != 10'd0)
      fail($sformatf("phase_code is %0d after a compute reset while held", phase_code));
    expect_register(REG_CONTROL, 32'h0, "CONTROL after a compute reset");
    wait_clk(50);
    stream_stop();
    wait_clk(20);
  endtask

  // Traffic on both ports while rst_n alone pulses at several points of the compute cycle. The
  // stream runs throughout, so only registers used directly in the top are written.
  task automatic run_reset_compute();
    int id;
    int follow;
    logic [31:0] words [$];
    real offsets [3] = '{0.05, 0.5, 0.93};

    power_on();
    response_mode = 1;
    stream_random(40, 3);
    wait_clk(100);

    // Write burst caught after its header and three data words. GAIN keeps its value and LOAD
    // strobes nothing, so the loop does not depend on when each word lands.
    words = '{32'h0000_0A04, 32'h0100_0000, 32'h3000_0000, 32'h0000_0000, 32'h1111_1111, 32'h2222_2222};
    send_write(REG_GAIN, words, id, 8);
    send_read(REG_CONTROL, 10, follow);
    while (packet_accepted[id] < 4)
      @(negedge cfg_clk);
    pulse_compute_reset(0.37, 3.0);
    wait_packet(id);
    wait_packet(follow);
    if (packet_status[id] != status_word(OPCODE_WRITE, 6, CODE_ABORT))
      fail($sformatf("write burst caught by the compute reset ended with status 0x%08h", packet_status[id]));
    if (packet_accepted[id] != 7)
      fail($sformatf("write burst caught by the compute reset had %0d of 7 words taken", packet_accepted[id]));

    // Read burst in flight
    send_read(REG_ID, 19, id);
    send_read(REG_GAIN, 1, follow);
    while (packet_received[id] < 3)
      @(negedge cfg_clk);
    pulse_compute_reset(0.85, 2.0);
    wait_packet(id);
    wait_packet(follow);
    if (packet_status[id][1:0] != CODE_ABORT)
      fail($sformatf("read burst caught by the compute reset ended with status 0x%08h", packet_status[id]));

    // Completed writes, then a reset: they must not come back
    write_register(REG_INTEG_LOAD, 32'h0BAD_0001);
    write_register(REG_PHASE_LOAD, 32'h0BAD_0000);
    wait_cfg(3);
    pulse_compute_reset(0.1, 1.0);
    send_read(REG_GAIN, 3, follow);
    wait_packet(follow);
    read_burst(REG_ID, 19, follow);

    // Short pulse during an open access, and accesses queued behind it
    send_read(REG_PHASE, 1, id);
    send_write(REG_INTEG_LOAD, '{32'h0000_0040}, follow);
    while (packet_accepted[id] < 1)
      @(negedge cfg_clk);
    wait_cfg(1);
    pulse_compute_reset(0.63, 1.4);
    wait_packet(id);
    wait_packet(follow);
    read_burst(REG_ID, 19, follow);

    // Pulses at more offsets with a queue of packets running
    for (int index = 0; index < 3; index++) begin
      for (int packet = 0; packet < 4; packet++) begin
        send_write(REG_INTEG_LOAD + packet % 2, '{32'h0000_0101 * (packet + index + 1)}, follow, 1);
        send_read(REG_ID, 4, follow, 1);
      end
      wait_cfg(9 + 5 * index);
      pulse_compute_reset(offsets[index], 1.5 + 1.1 * index);
      wait_link_idle();
      read_burst(REG_ID, 19, follow);
    end

    // A pulse between two edges has no effect
    send_read(REG_ID, 19, id);
    wait_cfg(4);
    pulse_compute_reset(0.3, 0.4);
    wait_packet(id);
    if (packet_status[id] != status_word(OPCODE_READ, 19, CODE_OK))
      fail($sformatf("read across a compute reset pulse that no edge sampled ended with status 0x%08h",
                     packet_status[id]));

    // A status word on offer when the reset is seen stays and keeps its code
    response_mode = 2;
    send_write(REG_INTEG_LOAD, '{32'h0000_0777}, id);
    while (!cfg_rsp_valid)
      @(negedge cfg_clk);
    pulse_compute_reset(0.45, 2.0);
    wait_compute_live();
    response_mode = 1;
    wait_packet(id);
    if (packet_status[id] != status_word(OPCODE_WRITE, 1, CODE_OK))
      fail($sformatf("status on offer at a compute reset changed to 0x%08h", packet_status[id]));

    // A write outside the map caught between its data words
    send_write('h010, '{32'h1, 32'h2, 32'h3, 32'h4, 32'h5}, id, 6);
    send_read(REG_INTEG_LOAD, 2, follow);
    while (packet_accepted[id] < 3)
      @(negedge cfg_clk);
    pulse_compute_reset(0.75, 1.2);
    wait_packet(follow);
    if (packet_status[id] != status_word(OPCODE_WRITE, 5, CODE_ABORT))
      fail($sformatf("write outside the map caught by the compute reset ended with status 0x%08h", packet_status[id]));

    // Hold and a phase load set before a reset, stream still running
    write_register(REG_CONTROL, 32'h1);
    write_register(REG_PHASE_LOAD, 32'h4000_0000);
    write_register(REG_LOAD, 32'h2);
    pulse_compute_reset(0.2, 4.0);
    wait_compute_live();
    wait_clk(60);
    stream_stop();
    wait_link_idle();
    wait_clk(20);
    if (first_ready_words < 6)
      fail($sformatf("only %0d words taken at the first ready edge after a compute reset", first_ready_words));
  endtask

  // Traffic on both ports while cfg_rst_n alone pulses; the compute side keeps running.
  task automatic run_reset_fabric();
    int id;
    int follow;
    logic [31:0] value;
    logic [31:0] words [$];
    real offsets [3] = '{0.15, 0.45, 0.9};

    power_on();
    response_mode = 1;
    stream_random(1, 0);
    wait_clk(100);

    // Write burst caught after its header and three data words; the read queued behind it is the
    // first packet after the window
    words = '{32'h0000_0A04, 32'h0100_0000, 32'h3000_0000, 32'h0000_0000, 32'h1111_1111, 32'h2222_2222};
    send_write(REG_GAIN, words, id, 8);
    send_read(REG_GAIN, 6, follow);
    while (packet_accepted[id] < 4)
      @(negedge cfg_clk);
    pulse_fabric_reset(0.3, 4.0);
    wait_packet(follow);
    if (!packet_dropped[id])
      fail("write burst caught by the fabric reset was not dropped");
    if (packet_done[id])
      fail("write burst caught by the fabric reset still returned a status");

    // Read in flight with the response link stalled
    response_mode = 2;
    send_read(REG_ID, 19, id);
    wait_cfg(40);
    pulse_fabric_reset(0.8, 2.6);
    response_mode = 1;
    send_read(REG_ID, 19, follow);
    wait_packet(follow);

    // A completed load, then a fabric reset: the load must not be repeated
    write_register(REG_INTEG_LOAD, 32'h0100_0000);
    write_register(REG_PHASE_LOAD, 32'h2000_0000);
    write_register(REG_LOAD, 32'h3);
    wait_clk(30);
    pulse_fabric_reset(0.55, 6.0);
    wait_fabric_live();
    wait_clk(60);
    read_register(REG_PHASE, value);

    // A pulse that no fabric edge samples
    send_read(REG_PHASE, 1, id);
    wait_cfg(2);
    pulse_fabric_reset(0.1, 1.0);
    wait_cfg(6);
    send_read(REG_ID, 19, follow);
    wait_link_idle();

    // Pulses at more offsets with a queue of packets running
    for (int index = 0; index < 3; index++) begin
      for (int packet = 0; packet < 4; packet++) begin
        send_write(REG_INTEG_LOAD + packet % 2, '{32'h0000_0101 * (packet + index + 3)}, follow, 1);
        send_read(REG_ID, 4, follow, 1);
      end
      wait_cfg(7 + 4 * index);
      pulse_fabric_reset(offsets[index], 2.0 + 1.5 * index);
      wait_link_idle();
      read_burst(REG_ID, 19, follow);
    end
    stream_stop();
    wait_clk(20);
    if (first_ready_words < 3)
      fail($sformatf("only %0d words taken at the first ready edge after a fabric reset", first_ready_words));
  endtask

  // Trace and lock monitor on the bench's own stream, read while they run.
  task automatic run_trace_lock();
    int id;
    logic [31:0] value;

    power_on();
    write_register(REG_LOCK_WINDOW, 32'h0000_003F);
    write_register(REG_TRACE_CONTROL, 32'h3);
    expect_register(REG_TRACE_STATUS, 32'h0000_0001, "trace armed and waiting");
    wait_clk(20);

    stream_random(50, 7);
    for (int index = 0; index < 8; index++) begin
      read_register(REG_LOCK_WINDOWS, value);
      read_register(REG_TRACE_STATUS, value);
      read_register(REG_INTEGRATOR, value);
    end
    read_burst(REG_LOCK_ERROR_SUM, 3, id);
    expect_register(REG_TRACE_STATUS, 32'h0000_4004, "trace done");
    read_burst(REG_TRACE, 64, id);

    // Re-armed to start at once, and read while it captures
    write_register(REG_TRACE_CONTROL, 32'h1);
    read_burst(REG_TRACE, 64, id);
    read_burst(REG_TRACE, 64, id);
    read_register(REG_TRACE_STATUS, value);

    // A window restart with the stream stopped, then a snapshot of a quiet stream
    stream_stop();
    wait_clk(20);
    write_register(REG_LOCK_WINDOW, 32'h0000_0013);
    write_register(REG_TRACE_CONTROL, 32'h3);
    stream_random(1, 0);
    wait_clk(100);
    stream_stop();
    wait_clk(20);
    read_burst(REG_LOCK_ERROR_SUM, 3, id);
    expect_register(REG_TRACE_STATUS, 32'h0000_4004, "second trace done");
    expect_register(REG_TRACE_CONTROL, 32'h0000_0003, "TRACE_CONTROL as written");
    read_burst(REG_TRACE, 64, id);
    read_burst(REG_INTEGRATOR, 2, id);

    // Disarm while capturing: the entries written so far stay
    stream_random(1, 0);
    write_register(REG_TRACE_CONTROL, 32'h1);
    wait_clk(5);
    write_register(REG_TRACE_CONTROL, 32'h0);
    read_register(REG_TRACE_STATUS, value);
    read_burst(REG_TRACE, 64, id);
    if (value[1:0] != 2'b00 || value[14:8] == 0 || value[14:8] == 64)
      fail($sformatf("TRACE_STATUS 0x%08h after a disarm while capturing", value));

    // Trigger 0 with the stream stopped starts at once and captures invalid cycles
    stream_stop();
    wait_clk(20);
    write_register(REG_TRACE_CONTROL, 32'h1);
    wait_clk(80);
    expect_register(REG_TRACE_STATUS, 32'h0000_4004, "trace armed with trigger 0 and the stream stopped");
    read_burst(REG_TRACE, 64, id);

    // Lock sums past the 32-bit range with the largest errors, first of one sign, then of the
    // other. The running error sum saturates at every addition, so it ends 600 blocks below the
    // positive limit.
    stream_stop();
    wait_clk(20);
    write_burst(REG_COEF, '{32'h0000_7F80, 32'h8000_1800, 32'h0000_0000, 32'h0000_2800, 32'h0000_FFFF});
    write_register(REG_LOCK_WINDOW, 32'd4799);
    wait_clk(20);
    @(negedge clk);
    burst_rise  = 4200;
    burst_fall  = 600;
    stream_mode = STREAM_BURST;
    while (stream_mode == STREAM_BURST)
      @(negedge clk);
    wait_clk(20);
    begin
      longint rise = block_error(burst_block(1'b0), tile_config_of(references[0]), 4 * TILES);
      longint fall = block_error(burst_block(1'b1), tile_config_of(references[0]), 4 * TILES);
      longint sum = 0;
      repeat (4200)
        sum = saturate(sum + rise, 32);
      repeat (600)
        sum = saturate(sum + fall, 32);
      note($sformatf("full-scale block errors %0d and %0d", rise, fall));
      expect_register(REG_LOCK_ERROR_SUM, 32'(sum), "lock error sum saturating at every addition");
      expect_register(REG_LOCK_ABS_SUM, 32'h7FFF_FFFF, "lock magnitude sum saturated");
    end
    read_burst(REG_LOCK_ERROR_SUM, 4, id);

    // Trace of the held loop at a loaded phase, so every entry holds phase_code 0x155
    write_register(REG_CONTROL, 32'h1);
    write_register(REG_PHASE_LOAD, 32'h5540_0000);
    write_register(REG_LOAD, 32'h2);
    write_register(REG_TRACE_CONTROL, 32'h1);
    wait_clk(70);
    expect_register(REG_TRACE_STATUS, 32'h0000_4004, "trace of the held loop done");
    read_burst(REG_TRACE, 64, id);

    // Compute reset with the trace done and the lock snapshots set, then a capture after it
    pulse_compute_reset(0.4, 2.0);
    wait_clk(4);
    wait_compute_live();
    expect_register(REG_TRACE_STATUS, 32'h0, "TRACE_STATUS after a compute reset");
    read_burst(REG_ID, 19, id);
    write_register(REG_TRACE_CONTROL, 32'h3);
    stream_random(1, 0);
    wait_clk(80);
    stream_stop();
    expect_register(REG_TRACE_STATUS, 32'h0000_4004, "trace armed after a compute reset");
    read_burst(REG_TRACE, 64, id);
  endtask

  // Coefficients, thresholds, radii and gains written over the link while the stream runs. Every
  // write is performed at the edge its transfer gives, and each lands on the row of its case file.
  task automatic run_config_traffic();
    power_on();
    exact_writes = 1'b1;
    run_case("config_traffic", 1'b0);
  endtask

  // MAIN
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("run %s, clk period %0.3f ns, cfg_clk period %0.3f ns", test_name, clk_period, CFG_PERIOD));

    case (test_name)
      "workload":      run_workload();
      "gaps":          run_gaps();
      "wake":          run_wake();
      "config":        run_config();
      "hold_load":     run_hold_load();
      "reset_compute": run_reset_compute();
      "reset_fabric":  run_reset_fabric();
      "saturation":    run_saturation();
      "coefficients":  run_coefficients();
      "trace_lock":    run_trace_lock();
      "config_traffic": run_config_traffic();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase

    wait_link_idle();
    wait_clk(LATENCY + 4);
    if (response_queue.size() != 0)
      fail($sformatf("%0d responses never arrived", response_queue.size()));
    begin
      automatic int codes [4] = '{0, 0, 0, 0};
      automatic int dropped = 0;
      for (int id = 0; id < packet_count; id++)
        if (packet_done[id])
          codes[packet_status[id][1:0]]++;
        else if (packet_dropped[id])
          dropped++;
      note($sformatf("%0d compute edges, %0d packets (status 0: %0d, 1: %0d, 2: %0d, 3: %0d, dropped: %0d)",
                     clk_edges, packet_count, codes[0], codes[1], codes[2], codes[3], dropped));
      note($sformatf("%0d request words, %0d fabric resets, %0d compute resets seen, at most %0d reference states",
                     accepted_words, fabric_windows, compute_windows_seen, reference_peak));
      note($sformatf("%0d reset windows ended, %0d with a word taken at the first ready edge", windows_ended,
                     first_ready_words));
    end
    $display("FIGURE cycles %0d", clk_edges);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
