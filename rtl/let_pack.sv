module let_pack
  import let_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,

  // result entries from the walker
  input  logic                          commit,
  input  logic [ADDR_BITS-1:0]          commit_addr,
  input  logic [CENTER_BITS-1:0]        commit_center,
  input  logic [INFO_BITS-1:0]          commit_info,
  input  logic [2*LANES-1:0]            commit_kinds,
  input  logic                          commit_buffer,
  output logic                          entry_free,

  // pass buffers
  input  logic [1:0][LANES-1:0][TAG_BITS-1:0] tags,
  output logic                          buffer_free,
  output logic                          buffer_free_index,

  // payload reads
  output logic                          payload_read,
  output logic [ADDR_BITS-1:0]          payload_addr,
  input  logic                          payload_valid,
  input  logic [PAYLOAD_BITS-1:0]       payload,

  // node stream
  output logic                          stream_valid,
  output logic [2:0]                    stream_lane,
  output logic [FLIT_BITS-1:0]          stream_data,
  input  logic [LANES-1:0]              stream_credit,

  // counter events
  output logic                          credit_overflow
);

  localparam int DEPTH = queue_depth(LANES);
  localparam int SLOT_BITS = $clog2(DEPTH);
  localparam int QUEUE_ADDR_BITS = 6;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int CREDIT_MAX = 16;
  localparam int CREDIT_BITS = 5;
  localparam int LOW_BITS = CENTER_BITS;
  localparam int LANE_BITS = $clog2(LANES);

  // result buffer
  logic [ADDR_BITS-1:0]   entry_addr [ENTRIES];
  logic [CENTER_BITS-1:0] entry_center [ENTRIES];
  logic [INFO_BITS-1:0]   entry_info [ENTRIES];
  logic [2*LANES-1:0]     entry_kinds [ENTRIES];
  logic                   entry_buffer [ENTRIES];
  logic [POINTER_BITS:0]  head;
  logic [POINTER_BITS:0]  tail;

  always_ff @(posedge clk) begin
    if (commit) begin
      entry_addr[tail[POINTER_BITS-1:0]] <= commit_addr;
      entry_center[tail[POINTER_BITS-1:0]] <= commit_center;
      entry_info[tail[POINTER_BITS-1:0]] <= commit_info;
      entry_kinds[tail[POINTER_BITS-1:0]] <= commit_kinds;
      entry_buffer[tail[POINTER_BITS-1:0]] <= commit_buffer;
    end
  end

  // sender takes one item a cycle from the oldest entry, in lane order
  function automatic logic [LANES-1:0] lowest(input logic [LANES-1:0] lanes);
    logic [LANES-1:0] pick;
    pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lanes[lane]) begin
        pick = LANES'(1) << lane;
      end
    end
    return pick;
  endfunction

  logic [2*LANES-1:0]   head_kinds;
  logic [LANES-1:0]     pending;
  logic [LANES-1:0]     take_lanes;
  logic [LANE_BITS-1:0] take_lane;
  logic [1:0]           take_kind;
  logic                 take;
  logic [SLOT_BITS:0]   held [LANES];

  // the last lane is always the last item of its entry, so it needs no taken bit
  logic [LANES-2:0]     taken;

  assign head_kinds = entry_kinds[head[POINTER_BITS-1:0]];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pending
    if (lane < LANES - 1) begin : g_taken
      assign pending[lane] = (head_kinds[2*lane +: 2] != KIND_NONE) & ~taken[lane];
    end else begin : g_last
      assign pending[lane] = (head_kinds[2*lane +: 2] != KIND_NONE);
    end
  end

  assign take_lanes = lowest(pending);

  always_comb begin
    take_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (take_lanes[lane]) begin
        take_lane = LANE_BITS'(lane);
      end
    end
  end

  // an entry always holds an item, so a nonempty buffer has one pending
  assign take_kind = head_kinds[2*take_lane +: 2];
  assign take = (head != tail) & (held[take_lane] != (SLOT_BITS+1)'(DEPTH));
  assign entry_free = take & ((pending & ~take_lanes) == '0);
  assign buffer_free = entry_free & (head_kinds[1:0] == KIND_END);
  assign buffer_free_index = entry_buffer[head[POINTER_BITS-1:0]];
  assign payload_read = take & (take_kind == KIND_NODE);
  assign payload_addr = entry_addr[head[POINTER_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      taken <= '0;
    end else begin
      tail <= tail + (POINTER_BITS+1)'(commit);
      if (entry_free) begin
        head <= head + 1'b1;
        taken <= '0;
      end else if (take) begin
        taken <= taken | take_lanes[LANES-2:0];
      end
    end
  end

  // item path, three cycles for every kind
  logic                 path1_valid;
  logic                 path2_valid;
  logic                 path3_valid;
  logic [LANE_BITS-1:0] path1_lane;
  logic [LANE_BITS-1:0] path2_lane;
  logic [LANE_BITS-1:0] path3_lane;
  logic [1:0]           path1_kind;
  logic [1:0]           path2_kind;
  logic [ADDR_BITS-1:0] path1_addr;
  logic [ADDR_BITS-1:0] path2_addr;
  logic [TAG_BITS-1:0]  path1_tag;
  logic [TAG_BITS-1:0]  path2_tag;
  logic [LOW_BITS-1:0]  path1_low;
  logic [LOW_BITS-1:0]  path2_low;
  logic [FLIT_BITS-1:0] flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path1_valid <= 1'b0;
      path2_valid <= 1'b0;
      path3_valid <= 1'b0;
    end else begin
      path1_valid <= take;
      path2_valid <= path1_valid;
      path3_valid <= path2_valid;
    end
  end

  // the tag is read at the take, before its pass buffer can be freed and refilled
  always_ff @(posedge clk) begin
    path1_lane <= take_lane;
    path1_kind <= take_kind;
    path1_addr <= payload_addr;
    path1_tag <= tags[buffer_free_index][take_lane];
    path1_low <= (take_kind == KIND_NODE) ? entry_center[head[POINTER_BITS-1:0]] : LOW_BITS'(entry_info[head[POINTER_BITS-1:0]]);
    path2_lane <= path1_lane;
    path2_kind <= path1_kind;
    path2_addr <= path1_addr;
    path2_tag <= path1_tag;
    path2_low <= path1_low;
    path3_lane <= path2_lane;
    flit <= {payload_valid ? payload : '0, 24'b0, path2_low, 12'b0, path2_addr, path2_tag, path2_kind};
  end

  // peer queues and credits
  logic [SLOT_BITS:0]         write_pointer [LANES];
  logic [SLOT_BITS:0]         read_pointer [LANES];
  logic [CREDIT_BITS-1:0]     credits [LANES];
  logic [LANES-1:0]           credit_in;
  logic [LANES-1:0]           has_credit;
  logic [LANES-1:0]           queued;
  logic [LANES-1:0]           eligible;
  logic [LANES-1:0]           overflow;
  logic [LANES-1:0]           used;
  logic [LANES-1:0]           accepted;
  logic [LANES-1:0]           turn_mask;
  logic [LANES-1:0]           turn_eligible;
  logic [LANES-1:0]           grant;
  logic [SLOT_BITS-1:0]       read_slot;
  logic [LANE_BITS-1:0]       read_lane;
  logic                       read;
  logic                       write;
  logic                       bypass;
  logic                       queue_valid;
  logic [LANE_BITS-1:0]       queue_lane;
  logic [QUEUE_ADDR_BITS-1:0] queue_addr;
  logic [FLIT_BITS-1:0]       queue_rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_state
    assign has_credit[lane] = (credits[lane] != '0);
    assign queued[lane] = (write_pointer[lane] != read_pointer[lane]);
    assign eligible[lane] = queued[lane] & has_credit[lane];
  end

  // a flit skips its queue only when nothing of its lane is stored or on the way out
  assign bypass = path3_valid & has_credit[path3_lane] & ~queued[path3_lane] & ~queue_valid;
  assign write = path3_valid & ~bypass;
  assign read = ~write & (|eligible);

  // read the lowest eligible lane after the last one read, else the lowest
  assign turn_eligible = eligible & turn_mask;
  assign grant = (turn_eligible != '0) ? lowest(turn_eligible) : lowest(eligible);

  always_comb begin
    read_lane = '0;
    read_slot = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        read_lane = LANE_BITS'(lane);
        read_slot = read_pointer[lane][SLOT_BITS-1:0];
      end
    end
  end

  always_comb begin
    if (write) begin
      queue_addr = QUEUE_ADDR_BITS'(path3_lane * DEPTH) | QUEUE_ADDR_BITS'(write_pointer[path3_lane][SLOT_BITS-1:0]);
    end else begin
      queue_addr = QUEUE_ADDR_BITS'(read_lane * DEPTH) | QUEUE_ADDR_BITS'(read_slot);
    end
  end

  let_sram_64x256 u_queue (
    .clk   (clk),
    .enable(write | read),
    .write (write),
    .addr  (queue_addr),
    .wdata (flit),
    .rdata (queue_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_mask <= '1;
      queue_valid <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        write_pointer[lane] <= '0;
        read_pointer[lane] <= '0;
        held[lane] <= '0;
      end
    end else begin
      queue_valid <= read;
      if (read) begin
        turn_mask <= ~((grant << 1) - 1'b1);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        write_pointer[lane] <= write_pointer[lane] + (SLOT_BITS+1)'(write & (int'(path3_lane) == lane));
        read_pointer[lane] <= read_pointer[lane] + (SLOT_BITS+1)'(read & grant[lane]);
        held[lane] <= held[lane] + (SLOT_BITS+1)'(take & take_lanes[lane]) - (SLOT_BITS+1)'(used[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_lane <= read_lane;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit
    assign used[lane] = (bypass & (int'(path3_lane) == lane)) | (read & grant[lane]);
    assign overflow[lane] = credit_in[lane] & ~used[lane] & (credits[lane] == CREDIT_BITS'(CREDIT_MAX));
    assign accepted[lane] = credit_in[lane] & ~overflow[lane];
  end

  // credits face the port, so a pulse right after reset is counted
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      credit_in <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        credits[lane] <= '0;
      end
    end else begin
      credit_in <= stream_credit;
      for (int lane = 0; lane < LANES; lane++) begin
        credits[lane] <= credits[lane] - CREDIT_BITS'(used[lane]) + CREDIT_BITS'(accepted[lane]);
      end
    end
  end

  assign credit_overflow = |overflow;

  // stream output register
  logic [LANE_BITS-1:0] lane_out;

  assign stream_lane = 3'(lane_out);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= queue_valid | bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_valid) begin
      lane_out <= queue_lane;
      stream_data <= queue_rdata;
    end else if (bypass) begin
      lane_out <= path3_lane;
      stream_data <= flit;
    end
  end

endmodule
