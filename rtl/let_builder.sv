module let_builder
  import let_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             fabric_clk,
  input  logic             fabric_rst_n,

  // force-result bus
  input  logic [511:0]     result_in_data,
  input  logic             result_in_valid,
  output logic [511:0]     result_out_data,
  output logic             result_out_valid,

  // node stream
  output logic             stream_valid,
  output logic [2:0]       stream_lane,
  output logic [255:0]     stream_data,
  input  logic [LANES-1:0] stream_credit,

  // node load
  input  logic             load_valid,
  output logic             load_ready,
  input  logic             load_last,
  input  logic [255:0]     load_data,

  // pass intake
  input  logic             pass_valid,
  output logic             pass_ready,
  input  logic [159:0]     pass_data,

  // register bank
  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [2:0]       ahb_hburst,
  input  logic [3:0]       ahb_hprot,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,

  // scan
  input  logic             scan_en,
  input  logic [7:0]       scan_in,
  output logic [7:0]       scan_out
);

  if (LANES < 3 || LANES > 6) begin : g_lanes_check
    $error("LANES must be 3 to 6");
  end

  // resets
  logic core_rst_q;
  logic fabric_rst_q;
  logic core_reset_seen;
  logic fabric_reset_seen;

  let_reset u_core_reset (
    .clk       (core_clk),
    .port_rst_n(core_rst_n),
    .rst_n     (core_rst_q)
  );

  let_reset u_fabric_reset (
    .clk       (fabric_clk),
    .port_rst_n(fabric_rst_n),
    .rst_n     (fabric_rst_q)
  );

  let_sync u_sync_core_reset (
    .clk     (fabric_clk),
    .async_in(core_rst_q),
    .sync_out(core_reset_seen)
  );

  let_sync u_sync_fabric_reset (
    .clk     (core_clk),
    .async_in(fabric_rst_q),
    .sync_out(fabric_reset_seen)
  );

  // result pipe
  let_result_pipe u_result (
    .clk       (core_clk),
    .port_rst_n(core_rst_n),
    .scan_en   (scan_en),
    .in_data   (result_in_data),
    .in_valid  (result_in_valid),
    .out_data  (result_out_data),
    .out_valid (result_out_valid)
  );

  // core nets
  logic                                load_accept;
  logic                                loading;
  logic                                tree_loaded;
  logic [COUNT_BITS-1:0]               node_count;
  logic                                pass_busy;
  logic                                pass_busy_next;
  logic                                start;
  logic                                start_buffer;
  logic [LANES-1:0]                    start_lanes;
  logic                                walker_idle;
  logic                                walk_buffer;
  logic [LANES-1:0][BOX_BITS-1:0]      boxes;
  logic [1:0][LANES-1:0][TAG_BITS-1:0] tags;
  logic                                issue;
  logic [ADDR_BITS-1:0]                issue_addr;
  logic [RECORD_BITS-1:0]              record;
  logic [RADIUS_BITS-1:0]              radius;
  logic [LANES-1:0]                    open;
  logic                                commit;
  logic [ADDR_BITS-1:0]                commit_addr;
  logic [CENTER_BITS-1:0]              commit_center;
  logic [INFO_BITS-1:0]                commit_info;
  logic [2*LANES-1:0]                  commit_kinds;
  logic                                commit_buffer;
  logic                                entry_free;
  logic                                buffer_free;
  logic                                buffer_free_index;
  logic                                payload_read;
  logic [ADDR_BITS-1:0]                payload_addr;
  logic                                payload_valid;
  logic [PAYLOAD_BITS-1:0]             payload;
  logic                                stalled;
  logic                                pass_end;
  logic [FLAG_BITS-1:0]                pass_errors;
  logic                                credit_overflow;
  logic [1:0]                          control;
  logic [1:0]                          control_sync;
  logic                                request;
  logic                                request_sync;
  logic                                acknowledge;
  logic                                acknowledge_sync;
  logic [SNAPSHOT_BITS-1:0]            snapshot;

  let_store u_store (
    .clk           (core_clk),
    .rst_n         (core_rst_q),
    .port_rst_n    (core_rst_n),
    .load_valid    (load_valid),
    .load_last     (load_last),
    .load_data     (load_data),
    .load_ready    (load_ready),
    .load_accept   (load_accept),
    .pass_busy_next(pass_busy_next),
    .issue         (issue),
    .issue_addr    (issue_addr),
    .record        (record),
    .payload_read  (payload_read),
    .payload_addr  (payload_addr),
    .payload_valid (payload_valid),
    .payload       (payload),
    .loading       (loading),
    .tree_loaded   (tree_loaded),
    .node_count    (node_count)
  );

  let_intake #(
    .LANES(LANES)
  ) u_intake (
    .clk              (core_clk),
    .rst_n            (core_rst_q),
    .port_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .pass_valid       (pass_valid),
    .pass_data        (pass_data),
    .pass_ready       (pass_ready),
    .walker_idle      (walker_idle),
    .loading          (loading),
    .load_accept      (load_accept),
    .hold             (control_sync[0]),
    .start            (start),
    .start_buffer     (start_buffer),
    .start_lanes      (start_lanes),
    .walk_buffer      (walk_buffer),
    .boxes            (boxes),
    .tags             (tags),
    .buffer_free      (buffer_free),
    .buffer_free_index(buffer_free_index),
    .pass_busy        (pass_busy),
    .pass_busy_next   (pass_busy_next)
  );

  let_walker #(
    .LANES(LANES)
  ) u_walker (
    .clk          (core_clk),
    .rst_n        (core_rst_q),
    .start        (start),
    .start_buffer (start_buffer),
    .start_lanes  (start_lanes),
    .tree_loaded  (tree_loaded),
    .node_count   (node_count),
    .idle         (walker_idle),
    .pass_buffer  (walk_buffer),
    .issue        (issue),
    .issue_addr   (issue_addr),
    .record       (record),
    .radius       (radius),
    .open         (open),
    .commit       (commit),
    .commit_addr  (commit_addr),
    .commit_center(commit_center),
    .commit_info  (commit_info),
    .commit_kinds (commit_kinds),
    .commit_buffer(commit_buffer),
    .entry_free   (entry_free),
    .stalled      (stalled),
    .pass_end     (pass_end),
    .pass_errors  (pass_errors)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    let_lane u_lane (
      .clk   (core_clk),
      .box   (boxes[lane]),
      .center(record[CENTER_BITS-1:0]),
      .radius(radius),
      .open  (open[lane])
    );
  end

  let_pack #(
    .LANES(LANES)
  ) u_pack (
    .clk              (core_clk),
    .rst_n            (core_rst_q),
    .port_rst_n       (core_rst_n),
    .commit           (commit),
    .commit_addr      (commit_addr),
    .commit_center    (commit_center),
    .commit_info      (commit_info),
    .commit_kinds     (commit_kinds),
    .commit_buffer    (commit_buffer),
    .entry_free       (entry_free),
    .tags             (tags),
    .buffer_free      (buffer_free),
    .buffer_free_index(buffer_free_index),
    .payload_read     (payload_read),
    .payload_addr     (payload_addr),
    .payload_valid    (payload_valid),
    .payload          (payload),
    .stream_valid     (stream_valid),
    .stream_lane      (stream_lane),
    .stream_data      (stream_data),
    .stream_credit    (stream_credit),
    .credit_overflow  (credit_overflow)
  );

  // crossings
  let_sync #(
    .WIDTH(2)
  ) u_sync_control (
    .clk     (core_clk),
    .async_in(control),
    .sync_out(control_sync)
  );

  let_sync u_sync_request (
    .clk     (core_clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  let_sync u_sync_acknowledge (
    .clk     (fabric_clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  let_status u_status (
    .clk            (core_clk),
    .rst_n          (core_rst_q),
    .fabric_in_reset(~fabric_reset_seen),
    .request        (request_sync),
    .acknowledge    (acknowledge),
    .snapshot       (snapshot),
    .clear_sync     (control_sync[1]),
    .walker_idle    (walker_idle),
    .pass_end       (pass_end),
    .pass_errors    (pass_errors),
    .credit_overflow(credit_overflow),
    .tested         (issue),
    .stalled        (stalled),
    .flit_sent      (stream_valid),
    .pass_busy      (pass_busy),
    .tree_loaded    (tree_loaded),
    .loading        (loading),
    .node_count     (node_count)
  );

  let_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk          (fabric_clk),
    .rst_n        (fabric_rst_q),
    .port_rst_n   (fabric_rst_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .hold         (control[0]),
    .clear        (control[1]),
    .core_in_reset(~core_reset_seen),
    .request      (request),
    .acknowledge  (acknowledge_sync),
    .snapshot     (snapshot)
  );

  assign ahb_hresp = 1'b0;

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
