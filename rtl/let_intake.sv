module let_intake
  import let_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 port_rst_n,
  input  logic                                 scan_en,

  // pass beats
  input  logic                                 pass_valid,
  input  logic [159:0]                         pass_data,
  output logic                                 pass_ready,

  // pass start
  input  logic                                 walker_idle,
  input  logic                                 loading,
  input  logic                                 load_accept,
  input  logic                                 hold,
  output logic                                 start,
  output logic                                 start_buffer,
  output logic [LANES-1:0]                     start_lanes,

  // boxes of the walking pass and tags of both buffers
  input  logic                                 walk_buffer,
  output logic [LANES-1:0][BOX_BITS-1:0]       boxes,
  output logic [1:0][LANES-1:0][TAG_BITS-1:0]  tags,

  // release by the sender
  input  logic                                 buffer_free,
  input  logic                                 buffer_free_index,
  output logic                                 pass_busy,
  output logic                                 pass_busy_next
);

  localparam int FILL_BITS = $clog2(LANES);
  localparam int BEAT_BITS = BOX_BITS + TAG_BITS;

  logic [1:0]                 waiting;
  logic [1:0]                 active;
  logic [1:0]                 waiting_next;
  logic [1:0]                 active_next;
  logic                       write_select;
  logic                       start_select;
  logic [FILL_BITS-1:0]       fill_lane;
  logic [1:0][LANES-1:0]      buffer_lanes;
  logic                       accept;
  logic                       close;
  logic [BEAT_BITS-1:0]       beats [2][LANES];

  assign accept = pass_valid & pass_ready;
  assign close = accept & (pass_data[PASS_LAST] | (fill_lane == FILL_BITS'(LANES - 1)));
  assign start = waiting[start_select] & walker_idle & ~loading & ~load_accept & ~hold;
  assign start_buffer = start_select;
  assign start_lanes = buffer_lanes[start_select];

  // a buffer waits from its closing beat to its start, and is active until the sender frees it
  always_comb begin
    waiting_next = waiting;
    active_next = active;
    if (close) begin
      waiting_next[write_select] = 1'b1;
    end
    if (start) begin
      waiting_next[start_select] = 1'b0;
      active_next[start_select] = 1'b1;
    end
    if (buffer_free) begin
      active_next[buffer_free_index] = 1'b0;
    end
  end

  assign pass_busy = |active;
  assign pass_busy_next = |active_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      active <= '0;
      write_select <= 1'b0;
      start_select <= 1'b0;
      fill_lane <= '0;
    end else begin
      waiting <= waiting_next;
      active <= active_next;
      write_select <= write_select ^ close;
      start_select <= start_select ^ start;
      if (close) begin
        fill_lane <= '0;
      end else if (accept) begin
        fill_lane <= fill_lane + 1'b1;
      end
    end
  end

  // the ready output faces the port, so it takes the port reset
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pass_ready <= 1'b0;
    end else begin
      pass_ready <= rst_n & ~waiting_next[write_select ^ close] & ~active_next[write_select ^ close];
    end
  end

  // rewritten at every beat, so the closing beat leaves the lanes of the pass
  always_ff @(posedge clk) begin
    if (accept) begin
      buffer_lanes[write_select] <= LANES'((2 << fill_lane) - 1);
    end
  end

  // box and tag registers, one clock gate per buffer and lane
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic                 beat_clk;
      logic [BEAT_BITS-1:0] beat;

      let_clock_gate u_gate (
        .clk      (clk),
        .enable   (accept & (write_select == buffer) & (fill_lane == lane)),
        .scan_en  (scan_en),
        .gated_clk(beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat <= pass_data[BEAT_BITS-1:0];
      end

      assign beats[buffer][lane] = beat;
      assign tags[buffer][lane] = beat[PASS_TAG +: TAG_BITS];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_box
    assign boxes[lane] = beats[walk_buffer][lane][BOX_BITS-1:0];
  end

endmodule
