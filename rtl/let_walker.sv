module let_walker
  import let_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // pass start
  input  logic                   start,
  input  logic                   start_buffer,
  input  logic [LANES-1:0]       start_lanes,
  input  logic                   tree_loaded,
  input  logic [COUNT_BITS-1:0]  node_count,
  output logic                   idle,
  output logic                   pass_buffer,

  // store
  output logic                   issue,
  output logic [ADDR_BITS-1:0]   issue_addr,
  input  logic [RECORD_BITS-1:0] record,

  // lanes
  output logic [RADIUS_BITS-1:0] radius,
  input  logic [LANES-1:0]       open,

  // result entries
  output logic                   commit,
  output logic [ADDR_BITS-1:0]   commit_addr,
  output logic [CENTER_BITS-1:0] commit_center,
  output logic [INFO_BITS-1:0]   commit_info,
  output logic [2*LANES-1:0]     commit_kinds,
  output logic                   commit_buffer,
  input  logic                   entry_free,

  // counter events
  output logic                   stalled,
  output logic                   pass_end,
  output logic [FLAG_BITS-1:0]   pass_errors
);

  localparam int STAGES = 7;
  localparam int ENTRY_BITS = ADDR_BITS + AFTER_BITS + LANES;
  localparam int RESERVE_BITS = $clog2(ENTRIES) + 1;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_WALK = 2'd1;
  localparam logic [1:0] STATE_FINISH = 2'd2;

  logic [1:0]              state;
  logic [LANES-1:0]        pass_lanes;
  logic [FLAG_BITS-1:0]    flags;
  logic [COUNT_BITS-1:0]   descents;
  logic                    at_bound;
  logic [RESERVE_BITS-1:0] reserved;

  // current group
  logic [ADDR_BITS-1:0] group_addr;
  logic [LEFT_BITS-1:0] group_left;
  logic [LANES-1:0]     group_mask;

  // node pipeline, stage 1 is the address register and stage 7 the open bits
  logic [STAGES:1]         valid;
  logic [ADDR_BITS-1:0]    node_addr [1:STAGES];
  logic [AFTER_BITS-1:0]   after [1:STAGES];
  logic [CENTER_BITS-1:0]  center [4:STAGES];
  logic [INFO_BITS-1:0]    info [4:STAGES];
  logic                    leaf [4:STAGES];
  logic [LEFT_BITS-1:0]    children [4:STAGES];
  logic                    order_bad [4:STAGES];
  logic                    range_bad [5:STAGES];
  logic [RADIUS_BITS-1:0]  radius_delay;

  // decide
  logic [LANES-1:0]     descend_lanes;
  logic [LANES-1:0]     item_lanes;
  logic                 descend_wanted;
  logic [FLAG_BITS-1:0] failures;
  logic                 failure;
  logic                 descend;
  logic                 push;
  logic                 group_done;
  logic                 pop;
  logic                 walk_done;
  logic                 result_commit;
  logic                 released;
  logic                 end_commit;
  logic                 room;
  logic                 walking;
  logic                 squash;
  logic [ADDR_BITS-1:0] view_addr;
  logic [LEFT_BITS-1:0] view_left;
  logic [LANES-1:0]     view_mask;

  // stack
  logic [ENTRY_BITS-1:0] stack_top;
  logic                  stack_nonempty;
  logic                  stack_full;

  assign walking = (state == STATE_WALK);
  assign idle = (state == STATE_IDLE);
  assign room = ~reserved[RESERVE_BITS-1];

  assign descend_lanes = open & group_mask & {LANES{~leaf[7]}};
  assign item_lanes = group_mask & ~descend_lanes;
  assign descend_wanted = valid[7] & (|descend_lanes);

  always_comb begin
    failures = '0;
    failures[ERROR_CHILD_ORDER] = descend_wanted & order_bad[7];
    failures[ERROR_CHILD_RANGE] = descend_wanted & range_bad[7];
    failures[ERROR_STACK_FULL] = descend_wanted & (after[7] != '0) & stack_full;
    failures[ERROR_WALK_BOUND] = descend_wanted & at_bound;
  end

  assign failure = |failures;
  assign descend = descend_wanted & ~failure;
  assign push = descend & (after[7] != '0);
  assign group_done = valid[7] & (after[7] == '0) & ~descend_wanted;
  assign pop = group_done & stack_nonempty;
  assign walk_done = group_done & ~stack_nonempty;
  assign result_commit = valid[7] & ~failure & (|item_lanes);
  assign released = valid[7] & ~result_commit;
  assign end_commit = (state == STATE_FINISH) & room;
  assign squash = descend | failure;

  // next group is the descent point's children, the popped group or the current one
  always_comb begin
    if (descend) begin
      view_addr = info[7][ADDR_BITS-1:0];
      view_left = children[7];
      view_mask = descend_lanes;
    end else if (pop) begin
      view_addr = stack_top[ADDR_BITS-1:0];
      view_left = LEFT_BITS'(stack_top[ADDR_BITS +: AFTER_BITS]);
      view_mask = stack_top[ADDR_BITS+AFTER_BITS +: LANES];
    end else begin
      view_addr = group_addr;
      view_left = group_left;
      view_mask = group_mask;
    end
  end

  assign issue = walking & ~failure & room & (view_left != '0);
  assign issue_addr = view_addr;
  assign stalled = walking & ~failure & ~room & (view_left != '0);

  always_ff @(posedge clk) begin
    if (start) begin
      group_addr <= '0;
      group_left <= LEFT_BITS'(1);
      group_mask <= start_lanes;
    end else begin
      group_addr <= view_addr + ADDR_BITS'(issue);
      group_left <= view_left - LEFT_BITS'(issue);
      group_mask <= view_mask;
    end
  end

  // pass state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= tree_loaded ? STATE_WALK : STATE_FINISH;
          end
        end
        STATE_WALK: begin
          if (failure | walk_done) begin
            state <= STATE_FINISH;
          end
        end
        default: begin
          if (room) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_buffer <= start_buffer;
      pass_lanes <= start_lanes;
      flags <= tree_loaded ? '0 : FLAG_BITS'(1 << ERROR_NO_TREE);
    end else if (failure) begin
      flags <= failures;
    end
  end

  // the bound is compared ahead of the descent, since the loaded node count holds still during a pass
  always_ff @(posedge clk) begin
    if (start) begin
      descents <= '0;
      at_bound <= 1'b0;
    end else if (descend) begin
      descents <= descents + 1'b1;
      at_bound <= (descents + 1'b1 == node_count);
    end
  end

  // occupied result entries plus results in flight, the end entry included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved
                + RESERVE_BITS'(issue)
                + RESERVE_BITS'(end_commit)
                - RESERVE_BITS'(entry_free)
                - RESERVE_BITS'(released)
                - (squash ? RESERVE_BITS'($countones(valid[STAGES-1:1])) : '0);
    end
  end

  // node pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1] & {(STAGES-1){~squash}}, issue};
    end
  end

  always_ff @(posedge clk) begin
    node_addr[1] <= view_addr;
    after[1] <= AFTER_BITS'(view_left - 1'b1);
    for (int stage = 2; stage <= STAGES; stage++) begin
      node_addr[stage] <= node_addr[stage-1];
      after[stage] <= after[stage-1];
    end
  end

  // record fields from the store's record register
  always_ff @(posedge clk) begin
    center[4] <= record[CENTER_BITS-1:0];
    info[4] <= record[RECORD_INFO +: INFO_BITS];
    leaf[4] <= (record[RECORD_MASK +: 8] == '0);
    children[4] <= LEFT_BITS'($countones(record[RECORD_MASK +: 8]));
    order_bad[4] <= (record[RECORD_INFO +: ADDR_BITS] <= node_addr[3]);
    radius_delay <= record[RECORD_RADIUS +: RADIUS_BITS];
    radius <= radius_delay;
    range_bad[5] <= (COUNT_BITS'(info[4][ADDR_BITS-1:0]) + COUNT_BITS'(children[4]) > node_count);
    for (int stage = 5; stage <= STAGES; stage++) begin
      center[stage] <= center[stage-1];
      info[stage] <= info[stage-1];
      leaf[stage] <= leaf[stage-1];
      children[stage] <= children[stage-1];
      order_bad[stage] <= order_bad[stage-1];
    end
    for (int stage = 6; stage <= STAGES; stage++) begin
      range_bad[stage] <= range_bad[stage-1];
    end
  end

  let_stack #(
    .WIDTH(ENTRY_BITS)
  ) u_stack_control (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (failure),
    .push      (push),
    .push_entry({group_mask, after[7], node_addr[7] + 1'b1}),
    .pop       (pop),
    .top       (stack_top),
    .nonempty  (stack_nonempty),
    .full      (stack_full)
  );

  // result entries hold the items of a decided node or the end of the pass
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (end_commit) begin
        commit_kinds[2*lane +: 2] = pass_lanes[lane] ? KIND_END : KIND_NONE;
      end else if (!item_lanes[lane]) begin
        commit_kinds[2*lane +: 2] = KIND_NONE;
      end else begin
        commit_kinds[2*lane +: 2] = open[lane] ? KIND_BUCKET : KIND_NODE;
      end
    end
  end

  assign commit = result_commit | end_commit;
  assign commit_addr = end_commit ? '0 : node_addr[7];
  assign commit_center = center[7];
  assign commit_info = end_commit ? INFO_BITS'(flags) : info[7];
  assign commit_buffer = pass_buffer;

  assign pass_end = end_commit;
  assign pass_errors = flags;

endmodule
