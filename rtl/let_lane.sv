module let_lane
  import let_pkg::*;
(
  input  logic                   clk,
  input  logic [BOX_BITS-1:0]    box,
  input  logic [CENTER_BITS-1:0] center,
  input  logic [RADIUS_BITS-1:0] radius,
  output logic                   open
);

  localparam int AXES = 3;
  localparam int ROWS = DIST_BITS;

  typedef logic [SUM_BITS-1:0] row_t;
  typedef logic [1:0][SUM_BITS-1:0] pair_t;

  function automatic pair_t csa(input row_t a, input row_t b, input row_t c);
    row_t majority;
    majority = (a & b) | (a & c) | (b & c);
    return {{majority[SUM_BITS-2:0], 1'b0}, a ^ b ^ c};
  endfunction

  function automatic logic [DIST_BITS-1:0] clamp(
    input logic [COORD_BITS-1:0] c,
    input logic [COORD_BITS-1:0] lo,
    input logic [COORD_BITS-1:0] hi
  );
    logic [COORD_BITS-1:0] gap;
    if (c < lo) begin
      gap = lo - c;
    end else if (c > hi) begin
      gap = c - hi;
    end else begin
      gap = '0;
    end
    return gap[COORD_BITS-1 -: DIST_BITS];
  endfunction

  // square as sixteen rows (diagonal bit and doubled cross products) reduced to two
  function automatic pair_t square(input logic [DIST_BITS-1:0] x);
    row_t  rows [ROWS];
    row_t  level1 [11];
    row_t  level2 [8];
    row_t  level3 [6];
    row_t  level4 [4];
    pair_t step;
    for (int i = 0; i < ROWS; i++) begin
      rows[i] = x[i] ? (((row_t'(x) >> (i + 1)) << (2 * i + 2)) | (row_t'(1) << (2 * i))) : '0;
    end
    for (int k = 0; k < 5; k++) begin
      step = csa(rows[3*k], rows[3*k+1], rows[3*k+2]);
      level1[2*k] = step[0];
      level1[2*k+1] = step[1];
    end
    level1[10] = rows[15];
    for (int k = 0; k < 3; k++) begin
      step = csa(level1[3*k], level1[3*k+1], level1[3*k+2]);
      level2[2*k] = step[0];
      level2[2*k+1] = step[1];
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int k = 0; k < 2; k++) begin
      step = csa(level2[3*k], level2[3*k+1], level2[3*k+2]);
      level3[2*k] = step[0];
      level3[2*k+1] = step[1];
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int k = 0; k < 2; k++) begin
      step = csa(level3[3*k], level3[3*k+1], level3[3*k+2]);
      level4[2*k] = step[0];
      level4[2*k+1] = step[1];
    end
    step = csa(level4[0], level4[1], level4[2]);
    return csa(step[0], step[1], level4[3]);
  endfunction

  // three squares and the negated radius reduced to two rows
  function automatic pair_t compress(
    input logic [AXES-1:0][1:0][SQUARE_BITS-1:0] squares,
    input logic [RADIUS_BITS-1:0]                r
  );
    pair_t first;
    pair_t second;
    pair_t third;
    pair_t fourth;
    first = csa(row_t'(squares[0][0]), row_t'(squares[0][1]), row_t'(squares[1][0]));
    second = csa(row_t'(squares[1][1]), row_t'(squares[2][0]), row_t'(squares[2][1]));
    third = csa(first[0], first[1], second[0]);
    fourth = csa(third[0], third[1], second[1]);
    return csa(fourth[0], fourth[1], ~row_t'(r));
  endfunction

  logic [AXES-1:0][DIST_BITS-1:0] distance;
  pair_t                          squared [AXES];
  logic [AXES-1:0][1:0][SQUARE_BITS-1:0] squares;
  pair_t                          total;

  // sum bit 1 and carry bits 31, 9 and 7:0 of a square are zero for every input and are not stored
  logic [AXES-1:0][SQUARE_BITS-1:2] square_sum_high;
  logic [AXES-1:0]                  square_sum_low;
  logic [AXES-1:0][30:10]           square_carry_high;
  logic [AXES-1:0]                  square_carry_low;

  // the compressed sum bit 34 is always one and the carry bit 0 always zero
  logic [SUM_BITS-2:0] total_sum;
  logic [SUM_BITS-1:1] total_carry;
  row_t                difference;

  // clamp
  always_ff @(posedge clk) begin
    for (int axis = 0; axis < AXES; axis++) begin
      distance[axis] <= clamp(center[axis*COORD_BITS +: COORD_BITS], box[axis*COORD_BITS +: COORD_BITS], box[(axis+AXES)*COORD_BITS +: COORD_BITS]);
    end
  end

  // square, below 2^32 so no carry is lost at bit 31
  for (genvar axis = 0; axis < AXES; axis++) begin : g_axis
    assign squared[axis] = square(distance[axis]);
    assign squares[axis][0] = {square_sum_high[axis], 1'b0, square_sum_low[axis]};
    assign squares[axis][1] = {1'b0, square_carry_high[axis], 1'b0, square_carry_low[axis], 8'b0};
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < AXES; axis++) begin
      square_sum_high[axis] <= squared[axis][0][SQUARE_BITS-1:2];
      square_sum_low[axis] <= squared[axis][0][0];
      square_carry_high[axis] <= squared[axis][1][30:10];
      square_carry_low[axis] <= squared[axis][1][8];
    end
  end

  // compress
  assign total = compress(squares, radius);

  always_ff @(posedge clk) begin
    total_sum <= total[0][SUM_BITS-2:0];
    total_carry <= total[1][SUM_BITS-1:1];
  end

  // sign of the final add, set when the sum is below the radius
  // the +1 of the negated radius enters at the free carry bit 0
  assign difference = {1'b1, total_sum} + {total_carry, 1'b1};

  always_ff @(posedge clk) begin
    open <= difference[SUM_BITS-1];
  end

endmodule
