// Configuration link, register crossing, registers, lock monitor and trace.
module tr_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        scan_en,

  // configuration link
  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  input  logic [31:0] cfg_req_data,
  output logic        cfg_rsp_valid,
  input  logic        cfg_rsp_ready,
  output logic [31:0] cfg_rsp_data,

  // loop
  input  logic        err_valid,
  input  logic [22:0] err,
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
  output logic [15:0] radius2
);

  logic        compute_reset_seen;

  // fabric side
  logic        start;
  logic        start_write;
  logic [6:0]  start_address;
  logic [31:0] start_data;
  logic        access_idle;
  logic        access_done;
  logic [31:0] access_read_data;

  // crossing
  logic        request;
  logic        request_write;
  logic [6:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] acknowledge_data;

  // compute side
  logic        access_write;
  logic        access_read;
  logic [6:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] read_data;

  logic [15:0] lock_window;
  logic        lock_restart;
  logic [31:0] lock_error_sum;
  logic [31:0] lock_abs_sum;
  logic [31:0] lock_windows;

  logic        trace_arm_write;
  logic        trace_trigger_on_valid;
  logic        trace_read;
  logic        trace_waiting;
  logic        trace_capturing;
  logic        trace_done;
  logic [6:0]  trace_entries;
  logic [23:0] trace_read_data;

  // COMPUTE RESET SEEN FROM THE FABRIC
  // Left without a reset so that it is valid as soon as the fabric reset ends.
  tr_sync u_compute_reset_sync (
    .clk  (cfg_clk),
    .reset(1'b0),
    .d    (reset),
    .q    (compute_reset_seen)
  );

  // FABRIC DOMAIN
  tr_cfg_decoder u_decoder (
    .cfg_clk           (cfg_clk),
    .cfg_reset         (cfg_reset),
    .compute_reset_seen(compute_reset_seen),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_ready     (cfg_req_ready),
    .cfg_req_data      (cfg_req_data),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_ready     (cfg_rsp_ready),
    .cfg_rsp_data      (cfg_rsp_data),
    .access_start      (start),
    .access_write      (start_write),
    .access_address    (start_address),
    .access_data       (start_data),
    .access_idle       (access_idle),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  tr_cfg_crossing_fabric u_crossing_fabric (
    .cfg_clk           (cfg_clk),
    .cfg_reset         (cfg_reset),
    .compute_reset_seen(compute_reset_seen),
    .start             (start),
    .start_write       (start_write),
    .start_address     (start_address),
    .start_data        (start_data),
    .idle              (access_idle),
    .done              (access_done),
    .read_data         (access_read_data),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data)
  );

  // COMPUTE DOMAIN
  tr_cfg_crossing_compute u_crossing_compute (
    .clk             (clk),
    .reset           (reset),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .acknowledge_data(acknowledge_data),
    .access_write    (access_write),
    .access_read     (access_read),
    .access_address  (access_address),
    .access_data     (access_data),
    .read_data       (read_data)
  );

  tr_register_file u_register_file (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .access_write          (access_write),
    .access_read           (access_read),
    .access_address        (access_address),
    .access_data           (access_data),
    .read_data             (read_data),
    .integ                 (integ),
    .phase                 (phase),
    .hold                  (hold),
    .load_integ            (load_integ),
    .load_phase            (load_phase),
    .integ_load_value      (integ_load_value),
    .phase_load_value      (phase_load_value),
    .kp                    (kp),
    .ki                    (ki),
    .coef1                 (coef1),
    .coef2                 (coef2),
    .threshold1            (threshold1),
    .threshold2            (threshold2),
    .radius0               (radius0),
    .radius1               (radius1),
    .radius2               (radius2),
    .lock_window           (lock_window),
    .lock_restart          (lock_restart),
    .lock_error_sum        (lock_error_sum),
    .lock_abs_sum          (lock_abs_sum),
    .lock_windows          (lock_windows),
    .trace_arm_write       (trace_arm_write),
    .trace_trigger_on_valid(trace_trigger_on_valid),
    .trace_read            (trace_read),
    .trace_waiting         (trace_waiting),
    .trace_capturing       (trace_capturing),
    .trace_done            (trace_done),
    .trace_entries         (trace_entries),
    .trace_read_data       (trace_read_data)
  );

  tr_lock_monitor u_lock_monitor (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .err_valid(err_valid),
    .err      (err),
    .window   (lock_window),
    .restart  (lock_restart),
    .error_sum(lock_error_sum),
    .abs_sum  (lock_abs_sum),
    .windows  (lock_windows)
  );

  tr_trace u_trace (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .arm_write       (trace_arm_write),
    .arm             (access_data[0]),
    .trigger_on_valid(trace_trigger_on_valid),
    .err_valid       (err_valid),
    .err             (err),
    .phase_code      (phase[31:22]),
    .read            (trace_read),
    .read_index      (access_address[5:0]),
    .read_data       (trace_read_data),
    .waiting         (trace_waiting),
    .capturing       (trace_capturing),
    .done            (trace_done),
    .entries         (trace_entries)
  );

endmodule
