package let_pkg;

  // node and record geometry
  localparam int ADDR_BITS = 10;
  localparam int COUNT_BITS = 11;
  localparam int COORD_BITS = 24;
  localparam int DIST_BITS = 16;
  localparam int SQUARE_BITS = 32;
  localparam int RADIUS_BITS = 34;
  localparam int SUM_BITS = 35;
  localparam int CENTER_BITS = 72;
  localparam int INFO_BITS = 14;
  localparam int LEFT_BITS = 4;
  localparam int AFTER_BITS = 3;
  localparam int FLAG_BITS = 5;
  localparam int TAG_BITS = 8;
  localparam int BOX_BITS = 144;
  localparam int FLIT_BITS = 256;
  localparam int PAYLOAD_BITS = 128;
  localparam int RECORD_BITS = 128;
  localparam int ENTRIES = 16;

  // record fields
  localparam int RECORD_RADIUS = 72;
  localparam int RECORD_MASK = 106;
  localparam int RECORD_INFO = 114;

  // pass beat fields
  localparam int PASS_TAG = 144;
  localparam int PASS_LAST = 152;

  // item and flit kinds
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_NODE = 2'd1;
  localparam logic [1:0] KIND_BUCKET = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  // error flag bits
  localparam int ERROR_NO_TREE = 0;
  localparam int ERROR_CHILD_ORDER = 1;
  localparam int ERROR_CHILD_RANGE = 2;
  localparam int ERROR_STACK_FULL = 3;
  localparam int ERROR_WALK_BOUND = 4;

  // status snapshot layout
  localparam int SNAPSHOT_BITS = 3 + COUNT_BITS + 6 + 4 * 32;

  function automatic int queue_depth(input int lanes);
    return (lanes <= 4) ? 16 : 8;
  endfunction

endpackage
