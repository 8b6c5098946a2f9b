// One pixel update of the block SOR, ten register stages deep.
// The lane takes a coefficient word, the pixel's own increment and its four neighbours'
// increments, and returns the relaxed increment ten cycles later. It has no control:
// the tile feeds it one pixel a cycle and decides which results to keep. We cut each
// multiply by nibbles of one operand and close the shifted sums over the next one or two
// stages, so no stage holds more than a short carry-save tree and one adder.
module ofe_tile_lane (
  input  logic         clk,
  input  logic [127:0] coef,
  input  logic [31:0]  own,
  input  logic [31:0]  east,
  input  logic [31:0]  west,
  input  logic [31:0]  north,
  input  logic [31:0]  south,
  input  logic [7:0]   omega,
  output logic [31:0]  result
);

  import ofe_pkg::*;

  localparam int F_SH = F_DU - F_B;

  // factor times a nibble as four shifted rows, the top row negative for a signed nibble
  // Synthesis would build a full Booth multiplier for a 4-bit operand, several times larger
  // and deeper than these rows.
  function automatic logic signed [20:0] times_nibble(input logic signed [16:0] factor,
                                                      input logic [3:0] nibble,
                                                      input logic signed_nibble);
    logic signed [20:0] row [4];
    for (int i = 0; i < 4; i++) begin
      row[i] = nibble[i] ? (21'(factor) <<< i) : '0;
    end
    if (signed_nibble) begin
      return row[0] + row[1] + row[2] - row[3];
    end
    return row[0] + row[1] + row[2] + row[3];
  endfunction

  // stage 1: inputs
  logic [127:0] coef_1;
  logic [31:0]  own_1;
  logic [31:0]  neighbour_1 [4];

  always_ff @(posedge clk) begin
    coef_1         <= coef;
    own_1          <= own;
    neighbour_1[0] <= east;
    neighbour_1[1] <= west;
    neighbour_1[2] <= north;
    neighbour_1[3] <= south;
  end

  // stage 2: weight times one nibble of a neighbour's du or dv
  logic signed [16:0] weighted_2 [2][4][4];
  logic signed [15:0] bias_2 [2];
  logic signed [15:0] inverse_2 [3];
  logic [31:0]        own_2;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < 4; n++) begin
          logic signed [16:0] weight;
          weight = 17'({5'd0, coef_1[80 + 12 * k +: 12]});
          weighted_2[c][k][n] <= 17'(times_nibble(weight, neighbour_1[k][16 * c + 4 * n +: 4],
                                                  n == 3));
        end
      end
    end
    bias_2[0]    <= coef_1[15:0];
    bias_2[1]    <= coef_1[31:16];
    inverse_2[0] <= coef_1[47:32];
    inverse_2[1] <= coef_1[63:48];
    inverse_2[2] <= coef_1[79:64];
    own_2        <= own_1;
  end

  // stage 3: weight times neighbour
  logic signed [27:0] weighted_3 [2][4];
  logic signed [15:0] bias_3 [2];
  logic signed [15:0] inverse_3 [3];
  logic [31:0]        own_3;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 4; k++) begin
        logic signed [27:0] sum;
        sum = '0;
        for (int n = 0; n < 4; n++) begin
          sum = sum + (28'(weighted_2[c][k][n]) <<< (4 * n));
        end
        weighted_3[c][k] <= sum;
      end
    end
    for (int c = 0; c < 2; c++) begin
      bias_3[c] <= bias_2[c];
    end
    for (int j = 0; j < 3; j++) begin
      inverse_3[j] <= inverse_2[j];
    end
    own_3 <= own_2;
  end

  // stage 4: right-hand sides Bu and Bv
  logic signed [31:0] rhs_4 [2];
  logic signed [15:0] inverse_4 [3];
  logic [31:0]        own_4;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      logic signed [31:0] sum;
      sum = 32'(bias_3[c]) <<< F_SH;
      for (int k = 0; k < 4; k++) begin
        sum = sum + 32'(weighted_3[c][k]);
      end
      rhs_4[c] <= sum;
    end
    for (int j = 0; j < 3; j++) begin
      inverse_4[j] <= inverse_3[j];
    end
    own_4 <= own_3;
  end

  // stage 5: inverse times one nibble of B
  // product_5[t][j][n]: unknown t, term j (m_uu Bu, m_uv Bv for u; m_uv Bu, m_vv Bv for v)
  logic signed [20:0] product_5 [2][2][8];
  logic [31:0]        own_5;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      for (int j = 0; j < 2; j++) begin
        for (int n = 0; n < 8; n++) begin
          product_5[t][j][n] <= times_nibble(17'(inverse_4[t + j]), rhs_4[j][4 * n +: 4],
                                             n == 7);
        end
      end
    end
    own_5 <= own_4;
  end

  // stage 6: both terms over the low and the high half of B
  logic signed [34:0] half_6 [2][2];
  logic [31:0]        own_6;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      for (int h = 0; h < 2; h++) begin
        logic signed [34:0] sum;
        sum = '0;
        for (int j = 0; j < 2; j++) begin
          for (int n = 0; n < 4; n++) begin
            sum = sum + (35'(product_5[t][j][4 * h + n]) <<< (4 * n));
          end
        end
        half_6[t][h] <= sum;
      end
    end
    own_6 <= own_5;
  end

  // stage 7: tu and tv, and their difference to the old increment
  logic signed [32:0] target_7 [2];
  logic signed [18:0] difference_7 [2];
  logic [31:0]        own_7;

  // The difference is taken before the shift. Subtracting old << F_M leaves the low bits
  // alone, so the shifted sum is exactly the shifted target minus old.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      logic signed [47:0] sum;
      logic signed [33:0] lowered;
      sum     = 48'(half_6[t][0]) + (48'(half_6[t][1]) <<< 16);
      lowered = 34'(half_6[t][0]) + (34'(half_6[t][1]) <<< 16)
              - (34'(signed'(own_6[16 * t +: 16])) <<< F_M);
      target_7[t]     <= 33'(sum >>> F_M);
      difference_7[t] <= 19'(lowered >>> F_M);
    end
    own_7 <= own_6;
  end

  // stage 8: clamp
  logic signed [18:0] delta_8 [2];
  logic [31:0]        own_8;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      logic signed [18:0] old;
      logic               above;
      logic               below;
      old   = 19'(signed'(own_7[16 * t +: 16]));
      above = !target_7[t][32] && target_7[t][31:17] != '0;
      below = target_7[t][32] && target_7[t][31:17] != '1;
      if (above) begin
        delta_8[t] <= 19'sd131071 - old;
      end else if (below) begin
        delta_8[t] <= -19'sd131072 - old;
      end else begin
        delta_8[t] <= difference_7[t];
      end
    end
    own_8 <= own_7;
  end

  // stage 9: omega times the low and the high half of the difference
  logic signed [18:0] step_low_9 [2];
  logic signed [17:0] step_high_9 [2];
  logic [31:0]        own_9;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      logic signed [18:0] factor;
      logic signed [18:0] low;
      logic signed [17:0] high;
      factor         = 19'({1'b0, omega});
      low            = 19'({1'b0, delta_8[t][9:0]});
      high           = 18'(signed'(delta_8[t][18:10]));
      step_low_9[t]  <= factor * low;
      step_high_9[t] <= 18'(factor) * high;
    end
    own_9 <= own_8;
  end

  // stage 10: new increment, saturated
  // Adding the old increment above the shift keeps the sum exact: (own << 7) + step,
  // shifted right by 7, is own + (step >>> 7).
  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      logic signed [28:0] sum;
      logic signed [21:0] shifted;
      sum = (29'(signed'(own_9[16 * t +: 16])) <<< F_OMEGA) + 29'(step_low_9[t])
          + (29'(step_high_9[t]) <<< 10);
      shifted = 22'(sum >>> F_OMEGA);
      if (shifted > 22'sd32767) begin
        result[16 * t +: 16] <= 16'h7fff;
      end else if (shifted < -22'sd32768) begin
        result[16 * t +: 16] <= 16'h8000;
      end else begin
        result[16 * t +: 16] <= shifted[15:0];
      end
    end
  end

endmodule
