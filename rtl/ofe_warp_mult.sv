// Three-cycle signed multiplier of the warp datapath
//
// The first cycle forms the radix-4 Booth rows of a times b and reduces them with
// carry-save adders to at most FIRST_ROWS rows. The second reduces those to two rows and
// adds their low halves, and the third adds the high halves. Every row is kept at the
// full product width, so the carry-save sums wrap exactly as the product does. Each of the
// first two cycles needs at least one carry-save level, so FIRST_ROWS lies between 3 and
// the number of Booth rows less one.
module ofe_warp_mult #(
  parameter int A_WIDTH = 14,
  parameter int B_WIDTH = 14,
  parameter int FIRST_ROWS = 3
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  function automatic int reduced(input int rows);
    return (rows / 3) * 2 + rows % 3;
  endfunction

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int levels_to(input int rows, input int target);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > target) begin
      count = reduced(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 1;
  localparam int FIRST_LEVELS = levels_to(ROWS, FIRST_ROWS);
  localparam int HELD_ROWS = rows_after(ROWS, FIRST_LEVELS);
  localparam int SECOND_LEVELS = levels_to(HELD_ROWS, 2);
  localparam int LOW_WIDTH = WIDTH / 2;

  typedef logic [WIDTH-1:0] row_t;

  // Booth rows
  // A negative digit takes the complement of its multiple, and the missing 1 goes into
  // the last row at the digit's position.
  logic [2*DIGITS:0]   b_bits;
  row_t                single;
  row_t                double;
  logic [ROWS-1:0][WIDTH-1:0] booth_row;

  assign b_bits = {(2*DIGITS)'(b), 1'b0};
  assign single = WIDTH'(a);
  assign double = single << 1;

  always_comb begin
    booth_row[DIGITS] = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic low;
      logic middle;
      logic high;
      row_t magnitude;
      low = b_bits[2*digit];
      middle = b_bits[2*digit + 1];
      high = b_bits[2*digit + 2];
      if (middle != low) begin
        magnitude = single;
      end else if (high != middle) begin
        magnitude = double;
      end else begin
        magnitude = '0;
      end
      booth_row[digit] = (magnitude ^ {WIDTH{high}}) << (2 * digit);
      booth_row[DIGITS][2*digit] = high;
    end
  end

  // first carry-save levels
  logic [HELD_ROWS-1:0][WIDTH-1:0] held_row;

  for (genvar level = 1; level <= FIRST_LEVELS; level++) begin : g_first
    localparam int IN = rows_after(ROWS, level - 1);
    localparam int OUT = reduced(IN);

    logic [IN-1:0][WIDTH-1:0] source;
    logic [OUT-1:0][WIDTH-1:0] row;

    if (level == 1) begin : g_start
      assign source = booth_row;
    end else begin : g_chain
      assign source = g_first[level - 1].row;
    end

    always_comb begin
      for (int group = 0; group < IN / 3; group++) begin
        row[2*group] = source[3*group] ^ source[3*group + 1] ^ source[3*group + 2];
        row[2*group + 1] = ((source[3*group] & source[3*group + 1])
                            | (source[3*group] & source[3*group + 2])
                            | (source[3*group + 1] & source[3*group + 2])) << 1;
      end
      for (int rest = 0; rest < IN % 3; rest++) begin
        row[2*(IN/3) + rest] = source[3*(IN/3) + rest];
      end
    end
  end

  always_ff @(posedge clk) begin
    held_row <= g_first[FIRST_LEVELS].row;
  end

  // second carry-save levels
  row_t                sum_row;
  row_t                carry_row;

  for (genvar level = 1; level <= SECOND_LEVELS; level++) begin : g_second
    localparam int IN = rows_after(HELD_ROWS, level - 1);
    localparam int OUT = reduced(IN);

    logic [IN-1:0][WIDTH-1:0] source;
    logic [OUT-1:0][WIDTH-1:0] row;

    if (level == 1) begin : g_start
      assign source = held_row;
    end else begin : g_chain
      assign source = g_second[level - 1].row;
    end

    always_comb begin
      for (int group = 0; group < IN / 3; group++) begin
        row[2*group] = source[3*group] ^ source[3*group + 1] ^ source[3*group + 2];
        row[2*group + 1] = ((source[3*group] & source[3*group + 1])
                            | (source[3*group] & source[3*group + 2])
                            | (source[3*group + 1] & source[3*group + 2])) << 1;
      end
      for (int rest = 0; rest < IN % 3; rest++) begin
        row[2*(IN/3) + rest] = source[3*(IN/3) + rest];
      end
    end
  end

  // The second cycle also adds the low halves of the two rows, and the third adds the
  // high halves with the carry out of the low ones.
  logic [LOW_WIDTH:0]              low_sum;
  logic [WIDTH-LOW_WIDTH-1:0]      high_sum;
  logic [WIDTH-LOW_WIDTH-1:0]      high_carry;
  logic [LOW_WIDTH-1:0]            low_held;
  logic                            low_carry;

  assign sum_row = g_second[SECOND_LEVELS].row[0];
  assign carry_row = g_second[SECOND_LEVELS].row[1];
  assign low_sum = (LOW_WIDTH + 1)'(sum_row[LOW_WIDTH-1:0]) + (LOW_WIDTH + 1)'(carry_row[LOW_WIDTH-1:0]);

  always_ff @(posedge clk) begin
    low_held   <= low_sum[LOW_WIDTH-1:0];
    low_carry  <= low_sum[LOW_WIDTH];
    high_sum   <= sum_row[WIDTH-1:LOW_WIDTH];
    high_carry <= carry_row[WIDTH-1:LOW_WIDTH];
  end

  // product
  always_ff @(posedge clk) begin
    product <= {high_sum + high_carry + (WIDTH - LOW_WIDTH)'(low_carry), low_held};
  end

endmodule
