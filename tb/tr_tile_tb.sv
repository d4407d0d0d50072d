`timescale 1ns / 1ps

module tr_tile_tb;

  localparam string CASES      = "tests/cases";
  localparam int    MAX_BLOCKS = 8192;
  localparam int    MAX_ROWS   = 8192;
  localparam int    MAX_SHOWN  = 20;

  // Row kinds, as model/gen_tile_cases.py writes them
  localparam int UNCHECKED    = 0;
  localparam int NEW_BLOCK    = 1;
  localparam int HELD         = 2;
  localparam int RESET_LOAD   = 3;
  localparam int CHANGE_BLOCK = 4;

  // PINS
  logic               clk        = 1'b0;
  logic               reset      = 1'b0;
  logic               eq_valid   = 1'b0;
  logic [255:0]       eq_data    = '0;
  logic signed [7:0]  coef1      = '0;
  logic signed [7:0]  coef2      = '0;
  logic [15:0]        threshold1 = '0;
  logic [15:0]        threshold2 = '0;
  logic [15:0]        radius0    = '0;
  logic [15:0]        radius1    = '0;
  logic [15:0]        radius2    = '0;
  logic               result_valid;
  logic signed [18:0] result;
  logic               scan_en    = 1'b0;
  logic [3:0]         scan_in    = '0;
  logic [3:0]         scan_out;

  tr_tile dut (
    .clk         (clk),
    .reset       (reset),
    .eq_valid    (eq_valid),
    .eq_data     (eq_data),
    .coef1       (coef1),
    .coef2       (coef2),
    .threshold1  (threshold1),
    .threshold2  (threshold2),
    .radius0     (radius0),
    .radius1     (radius1),
    .radius2     (radius2),
    .result_valid(result_valid),
    .result      (result),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCK
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ERRORS
  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= MAX_SHOWN) $display("BENCH FAIL %s", what);
  endfunction

  // CASE FILES
  typedef struct {
    logic               reset;
    logic               valid;
    int                 block;
    logic [7:0]         coef1;
    logic [7:0]         coef2;
    logic [15:0]        threshold1;
    logic [15:0]        threshold2;
    logic [15:0]        radius0;
    logic [15:0]        radius1;
    logic [15:0]        radius2;
    logic               result_valid;
    int                 kind;
    logic signed [18:0] result;
  } row_t;

  logic [255:0] blocks [MAX_BLOCKS];
  int           block_count = 0;
  row_t         rows [MAX_ROWS];
  int           row_count = 0;

  // Comment lines start with //.
  function automatic int open_case(string name);
    int file;
    file = $fopen({CASES, "/", name}, "r");
    if (file == 0) fail($sformatf("cannot open %s/%s", CASES, name));
    return file;
  endfunction

  task automatic load_blocks();
    int           file;
    string        text;
    logic [255:0] value;
    file = open_case("tile_blocks.hex");
    if (file == 0) return;
    while (block_count < MAX_BLOCKS && $fgets(text, file) > 0) begin
      if (text.len() >= 2 && text.substr(0, 1) == "//") continue;
      if ($sscanf(text, "%h", value) == 1) begin
        blocks[block_count] = value;
        block_count++;
      end
    end
    $fclose(file);
  endtask

  task automatic load_rows(string test);
    int          file;
    string       text;
    logic [3:0]  reset_field;
    logic [3:0]  valid_field;
    logic [15:0] block_field;
    logic [3:0]  result_valid_field;
    logic [3:0]  kind_field;
    logic [19:0] result_field;
    row_t        row;
    file = open_case({"tile_", test, ".hex"});
    if (file == 0) return;
    while (row_count < MAX_ROWS && $fgets(text, file) > 0) begin
      if (text.len() >= 2 && text.substr(0, 1) == "//") continue;
      if ($sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h", reset_field, valid_field, block_field,
                  row.coef1, row.coef2, row.threshold1, row.threshold2, row.radius0, row.radius1,
                  row.radius2, result_valid_field, kind_field, result_field) != 13) continue;
      row.reset        = reset_field[0];
      row.valid        = valid_field[0];
      row.block        = int'(block_field);
      row.result_valid = result_valid_field[0];
      row.kind         = int'(kind_field);
      row.result       = result_field[18:0];
      if (row.block >= block_count) fail($sformatf("row %0d names block %0d of %0d", row_count, row.block, block_count));
      rows[row_count] = row;
      row_count++;
    end
    $fclose(file);
    if (row_count == 0) fail($sformatf("tile_%s.hex holds no rows", test));
  endtask

  // DRIVE AND CHECK
  int checked [5] = '{0, 0, 0, 0, 0};

  task automatic drive(input row_t row);
    reset      = row.reset;
    eq_valid   = row.valid;
    eq_data    = blocks[row.block];
    coef1      = row.coef1;
    coef2      = row.coef2;
    threshold1 = row.threshold1;
    threshold2 = row.threshold2;
    radius0    = row.radius0;
    radius1    = row.radius1;
    radius2    = row.radius2;
  endtask

  // A block captured at edge b has its result after edge b+5.
  function automatic void check(int edge_number, row_t row);
    if (row.kind == UNCHECKED) return;
    checked[row.kind]++;

    if (result_valid !== row.result_valid) begin
      fail($sformatf("at edge %0d: result_valid %b, model %b", edge_number, result_valid, row.result_valid));
    end

    if (result !== row.result) begin
      case (row.kind)
        NEW_BLOCK:
          fail($sformatf("at edge %0d: block captured at edge %0d gave %0d, model %0d", edge_number,
                         edge_number - 5, result, row.result));
        HELD:
          fail($sformatf("at edge %0d: result %0d with no new block, %0d held", edge_number, result, row.result));
        RESET_LOAD:
          fail($sformatf("at edge %0d: result %0d in the reset window, model %0d", edge_number, result,
                         row.result));
        default:
          fail($sformatf("at edge %0d: configuration change, block captured at edge %0d gave %0d, model %0d",
                         edge_number, edge_number - 5, result, row.result));
      endcase
    end
  endfunction

  // MAIN
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    load_blocks();
    load_rows(test);

    fork
      begin
        #((row_count + 64) * period_ns);
        $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
        $finish;
      end
    join_none

    for (int k = 0; k < row_count; k++) begin
      drive(rows[k]);
      @(posedge clk);
      @(negedge clk);
      check(k, rows[k]);
    end

    $display("run %s: %0d edges, checked %0d new blocks, %0d held results, %0d reset-window loads, %0d blocks at configuration changes",
             test, row_count, checked[NEW_BLOCK], checked[HELD], checked[RESET_LOAD], checked[CHANGE_BLOCK]);
    $display("FIGURE cycles %0d", row_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
