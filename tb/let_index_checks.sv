module let_index_checks #(
  parameter int LANES = 6,
  parameter int POINTER_BITS = 4,
  parameter int LANE_BITS = 3
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [POINTER_BITS:0] head,
  input logic [POINTER_BITS:0] tail,
  input logic                  take,
  input logic [LANE_BITS-1:0]  take_lane,
  input logic                  path3_valid,
  input logic [LANE_BITS-1:0]  path3_lane,
  input logic                  write
);

  typedef enum int {
    HELD,
    HEAD_KINDS,
    TAGS,
    HAS_CREDIT,
    QUEUED,
    WRITE_POINTER,
    READS
  } read_t;

  int checked [READS];
  int failed [READS];
  logic [READS-1:0] gate;
  logic [LANE_BITS-1:0] index [READS];

  // A three-bit lane index can pass the last of six lanes, so each read of pack that takes one is
  // checked in range in every cycle in which its value can reach a register or an output.
  // held[take_lane] decides take whenever an entry waits. take_kind, the tag and the path
  // registers behind them are used only when the sender takes the item.
  assign gate[HELD] = head != tail;
  assign index[HELD] = take_lane;
  assign gate[HEAD_KINDS] = take;
  assign index[HEAD_KINDS] = take_lane;
  assign gate[TAGS] = take;
  assign index[TAGS] = take_lane;

  // the bypass reads credit and queue state of the flit's lane, the queue write its pointer
  assign gate[HAS_CREDIT] = path3_valid;
  assign index[HAS_CREDIT] = path3_lane;
  assign gate[QUEUED] = path3_valid;
  assign index[QUEUED] = path3_lane;
  assign gate[WRITE_POINTER] = write;
  assign index[WRITE_POINTER] = path3_lane;

  function automatic string read_name(input int read);
    case (read)
      HELD: return "held[take_lane]";
      HEAD_KINDS: return "head_kinds[2*take_lane+:2]";
      TAGS: return "tags[buffer_free_index][take_lane]";
      HAS_CREDIT: return "has_credit[path3_lane]";
      QUEUED: return "queued[path3_lane]";
      WRITE_POINTER: return "write_pointer[path3_lane]";
      default: return "?";
    endcase
  endfunction

  initial begin
    for (int read = 0; read < READS; read++) begin
      checked[read] = 0;
      failed[read] = 0;
    end
  end

  // an unknown gate out of reset is reported too, because it hides the read's use
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int read = 0; read < READS; read++) begin
        if (gate[read] === 1'b1) begin
          checked[read]++;
          assert (index[read] < LANE_BITS'(LANES))
          else begin
            failed[read]++;
            $error("index check %s: lane %0d of %0d at %0t", read_name(read), index[read], LANES, $realtime);
          end
        end else if (gate[read] !== 1'b0) begin
          failed[read]++;
          $error("index check %s: use unknown at %0t", read_name(read), $realtime);
        end
      end
    end
  end

  final begin
    for (int read = 0; read < READS; read++)
      $display("INDEX %s %m: %0d reads checked, %0d failed", read_name(read), checked[read], failed[read]);
  end

endmodule

bind let_pack let_index_checks #(
  .LANES(LANES),
  .POINTER_BITS(POINTER_BITS),
  .LANE_BITS(LANE_BITS)
) u_index_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .head       (head),
  .tail       (tail),
  .take       (take),
  .take_lane  (take_lane),
  .path3_valid(path3_valid),
  .path3_lane (path3_lane),
  .write      (write)
);
