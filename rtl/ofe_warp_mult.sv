// Product sum of the warp datapath
//
// Adds TERMS products a * b and an addend in one carry-save tree and leaves two rows, whose
// sum modulo 2^WIDTH is the result. The partial products are a plain AND array, each row
// one bit of b, and a term marked SQUARE takes a * a from half the array, b unused. A
// partial product of negative weight (a signed operand's top bit, or any bit of a NEGATE
// term) is inverted, and the offset of all of them goes into one constant row. The caller
// adds the two rows, in the same cycle or the next one.
module ofe_warp_mult #(
  parameter int A_WIDTH = 14,
  parameter int B_WIDTH = 14,
  parameter int TERMS = 1,
  parameter bit [TERMS-1:0] A_SIGNED = '1,
  parameter bit [TERMS-1:0] B_SIGNED = '1,
  parameter bit [TERMS-1:0] SQUARE = '0,
  parameter bit [TERMS-1:0] NEGATE = '0,
  parameter int WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic [TERMS-1:0][A_WIDTH-1:0] a,
  input  logic [TERMS-1:0][B_WIDTH-1:0] b,
  input  logic [WIDTH-1:0]              addend,
  output logic [1:0][WIDTH-1:0]         rows
);

  // A square of n bits has one row of its n diagonal bits a_i * a_i at 2i and n - 1 rows
  // of the cross bits a_i * a_j (i < j) at i + j + 1, each counted twice by that place.
  function automatic int term_rows(input int term);
    return SQUARE[term] ? A_WIDTH : B_WIDTH;
  endfunction

  function automatic int first_row(input int term);
    int count;
    count = 0;
    for (int other = 0; other < term; other++) begin
      count += term_rows(other);
    end
    return count;
  endfunction

  localparam int ROWS = first_row(TERMS) + 2;

  function automatic bit negative(input int term, input int a_bit, input int b_bit);
    return ((A_SIGNED[term] && a_bit == A_WIDTH - 1) != (B_SIGNED[term] && b_bit == B_WIDTH - 1))
           != NEGATE[term];
  endfunction

  function automatic bit square_negative(input int term, input int low_bit, input int high_bit);
    bit sign;
    sign = A_SIGNED[term] && low_bit != high_bit && high_bit == A_WIDTH - 1;
    return sign != NEGATE[term];
  endfunction

  function automatic logic [WIDTH-1:0] offset();
    logic [WIDTH-1:0] sum;
    sum = '0;
    for (int term = 0; term < TERMS; term++) begin
      if (SQUARE[term]) begin
        for (int low_bit = 0; low_bit < A_WIDTH; low_bit++) begin
          for (int high_bit = low_bit; high_bit < A_WIDTH; high_bit++) begin
            if (square_negative(term, low_bit, high_bit)) begin
              sum = sum - (WIDTH'(1) << (low_bit + high_bit + (low_bit == high_bit ? 0 : 1)));
            end
          end
        end
      end else begin
        for (int b_bit = 0; b_bit < B_WIDTH; b_bit++) begin
          for (int a_bit = 0; a_bit < A_WIDTH; a_bit++) begin
            if (negative(term, a_bit, b_bit)) begin
              sum = sum - (WIDTH'(1) << (a_bit + b_bit));
            end
          end
        end
      end
    end
    return sum;
  endfunction

  localparam logic [WIDTH-1:0] OFFSET = offset();

  function automatic int reduced(input int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = reduced(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // partial products
  logic [ROWS-1:0][WIDTH-1:0] partial_row;

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    localparam int BASE = first_row(term);

    if (SQUARE[term]) begin : g_square
      logic [2*A_WIDTH-1:0] diagonal;

      for (genvar a_bit = 0; a_bit < A_WIDTH; a_bit++) begin : g_diagonal
        localparam bit INVERT = square_negative(term, a_bit, a_bit);
        assign diagonal[2*a_bit] = a[term][a_bit] ^ INVERT;
        assign diagonal[2*a_bit + 1] = 1'b0;
      end

      assign partial_row[BASE] = WIDTH'(diagonal);

      for (genvar low_bit = 0; low_bit < A_WIDTH - 1; low_bit++) begin : g_row
        logic [A_WIDTH-1:0] partial;

        for (genvar high_bit = 0; high_bit < A_WIDTH; high_bit++) begin : g_bit
          if (high_bit > low_bit) begin : g_cross
            localparam bit INVERT = square_negative(term, low_bit, high_bit);
            assign partial[high_bit] = (a[term][low_bit] & a[term][high_bit]) ^ INVERT;
          end else begin : g_none
            assign partial[high_bit] = 1'b0;
          end
        end

        assign partial_row[BASE + 1 + low_bit] = WIDTH'(partial) << (low_bit + 1);
      end
    end else begin : g_product
      for (genvar b_bit = 0; b_bit < B_WIDTH; b_bit++) begin : g_row
        logic [A_WIDTH-1:0] partial;

        for (genvar a_bit = 0; a_bit < A_WIDTH; a_bit++) begin : g_bit
          localparam bit INVERT = negative(term, a_bit, b_bit);
          assign partial[a_bit] = (a[term][a_bit] & b[term][b_bit]) ^ INVERT;
        end

        assign partial_row[BASE + b_bit] = WIDTH'(partial) << b_bit;
      end
    end
  end

  assign partial_row[ROWS-2] = addend;
  assign partial_row[ROWS-1] = OFFSET;

  // carry-save levels, three rows to two
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [rows_after(level)-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_start
      assign row = partial_row;
    end else begin : g_next
      localparam int PREVIOUS = rows_after(level - 1);

      for (genvar group = 0; group < PREVIOUS / 3; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        assign first = g_level[level - 1].row[3*group];
        assign second = g_level[level - 1].row[3*group + 1];
        assign third = g_level[level - 1].row[3*group + 2];
        assign row[2*group] = first ^ second ^ third;
        assign row[2*group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end
      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
        assign row[2*(PREVIOUS / 3) + rest] = g_level[level - 1].row[3*(PREVIOUS / 3) + rest];
      end
    end
  end

  assign rows = g_level[LEVELS].row;

endmodule
