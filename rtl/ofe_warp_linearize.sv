// Linearization pipeline of the warp unit
//
// Takes one pixel a cycle with its 2x2 target patch, its reference and flow and those of
// its four neighbours, and returns the pixel's coefficient word 18 cycles later. The
// pipeline has no back-pressure, so a gap at the input is a gap at the output. A product
// takes one stage, or two when its tree and adder are too deep for one, and each register
// keeps only the bits that the numerics use. Data registers carry no reset, except the two that keep the
// last east weight, and every target-derived value is forced to 0 for a pixel without a
// data term, so nothing unknown reaches the word.
/* verilator lint_off UNUSEDSIGNAL */
module ofe_warp_linearize (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  input  logic [7:0]               in_t00,
  input  logic [7:0]               in_t01,
  input  logic [7:0]               in_t10,
  input  logic [7:0]               in_t11,
  input  logic [4:0]               in_fx,
  input  logic [4:0]               in_fy,
  input  logic                     in_data,
  input  logic [7:0]               in_ref,
  input  logic [15:0]              in_u,
  input  logic [15:0]              in_v,
  input  logic [3:0]               in_open,
  input  logic [3:0][7:0]          in_ref_k,
  input  logic [3:0][15:0]         in_u_k,
  input  logic [3:0][15:0]         in_v_k,

  input  logic [11:0]              alpha,
  input  logic [7:0]               epsilon,
  input  logic [25:0]              eps_term,

  output logic                     pre_valid,
  output logic                     out_valid,
  output logic [127:0]             out_coef
);

  // constant tables
  function automatic logic [64*9-1:0] smooth_table();
    logic [64*9-1:0] table_bits;
    for (int j = 0; j < 64; j++) begin
      table_bits[j*9 +: 9] = ofe_pkg::smooth_entry(j);
    end
    return table_bits;
  endfunction

  function automatic logic [256*16-1:0] rsqrt_table();
    logic [256*16-1:0] table_bits;
    for (int parity = 0; parity < 2; parity++) begin
      for (int index = 0; index < 128; index++) begin
        table_bits[(parity*128 + index)*16 +: 16] = ofe_pkg::rsqrt_entry(parity, index);
      end
    end
    return table_bits;
  endfunction

  function automatic logic [256*16-1:0] recip_table();
    logic [256*16-1:0] table_bits;
    for (int index = 0; index < 256; index++) begin
      table_bits[index*16 +: 16] = ofe_pkg::recip_entry(index);
    end
    return table_bits;
  endfunction

  localparam logic [64*9-1:0] SMOOTH = smooth_table();
  localparam logic [256*16-1:0] RSQRT = rsqrt_table();
  localparam logic [256*16-1:0] RECIP = recip_table();

  // A value fits when its bits above the result are copies of the result's sign bit.
  function automatic logic [15:0] sat16(input logic [35:0] value);
    if (value[35:15] == '0 || value[35:15] == '1) begin
      return value[15:0];
    end else begin
      return {value[35], {15{!value[35]}}};
    end
  endfunction

  function automatic logic [5:0] msb_index(input logic [32:0] value);
    logic [5:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < 33; bit_index++) begin
      if (value[bit_index]) begin
        index = 6'(bit_index);
      end
    end
    return index;
  endfunction

  // carry out of the low bits of two rows
  function automatic logic low_carry(input logic [31:0] first, input logic [31:0] second,
                                     input int bits);
    logic [32:0] sum;
    sum = 33'(first) + 33'(second);
    return sum[bits];
  endfunction

  // Products with a factor of five or six bits are written as sums of shifted terms, which
  // map to one carry-save tree and one carry-propagate adder.
  function automatic logic [19:0] scaled(input logic [19:0] value, input logic [5:0] factor);
    logic [19:0] sum;
    sum = '0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      sum = sum + ((value << bit_index) & {20{factor[bit_index]}});
    end
    return sum;
  endfunction

  // edges with a weight of their own, the west one is the last east one
  localparam int EAST = 0;
  localparam int WEST = 1;
  localparam int NORTH = 2;
  localparam int SOUTH = 3;

  logic [18:1] valid;

  // stage 1: registered inputs, smoothness table
  logic [7:0]              s1_t00;
  logic [7:0]              s1_t01;
  logic [7:0]              s1_t10;
  logic [7:0]              s1_t11;
  logic [4:0]              s1_fx;
  logic [4:0]              s1_fy;
  logic                    s1_data;
  logic [7:0]              s1_ref;
  logic signed [15:0]      s1_u;
  logic signed [15:0]      s1_v;
  logic [3:0]              s1_open;
  logic [3:0][8:0]         s1_smooth;
  logic [3:0][15:0]        s1_u_k;
  logic [3:0][15:0]        s1_v_k;
  logic [3:0][8:0]         smooth_c;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [8:0] ref_difference;
      logic [7:0]        ref_distance;
      ref_difference = $signed({1'b0, in_ref}) - $signed({1'b0, in_ref_k[k]});
      ref_distance = ref_difference[8] ? 8'(-ref_difference) : ref_difference[7:0];
      smooth_c[k] = SMOOTH[32'(ref_distance[7:2]) * 9 +: 9];
    end
    smooth_c[WEST] = '0;
  end

  always_ff @(posedge clk) begin
    s1_t00    <= in_t00;
    s1_t01    <= in_t01;
    s1_t10    <= in_t10;
    s1_t11    <= in_t11;
    s1_fx     <= in_fx;
    s1_fy     <= in_fy;
    s1_data   <= in_data;
    s1_ref    <= in_ref;
    s1_u      <= in_u;
    s1_v      <= in_v;
    s1_open   <= in_open;
    s1_smooth <= smooth_c;
    s1_u_k    <= in_u_k;
    s1_v_k    <= in_v_k;
  end

  // stage 2: horizontal interpolation, flow differences, edge weights
  // A * (32 - f) + B * f is taken as 32 * A + (B - A) * f, one product instead of two.
  logic signed [9:0]       dtop_c;
  logic signed [9:0]       dbot_c;
  logic signed [14:0]      top_c;
  logic signed [14:0]      bot_c;
  logic [3:0][16:0]        du_c;
  logic [3:0][16:0]        dv_c;
  logic [3:0][11:0]        weight_c;
  logic [2:0][1:0][19:0]   weight_rows;
  logic [2:0][19:0]        weight_product;
  logic [11:0]             last_east;

  assign dtop_c = $signed({2'b00, s1_t01}) - $signed({2'b00, s1_t00});
  assign dbot_c = $signed({2'b00, s1_t11}) - $signed({2'b00, s1_t10});
  assign top_c = $signed({2'b00, s1_t00, 5'd0}) + $signed(15'(scaled(20'(dtop_c), {1'b0, s1_fx})));
  assign bot_c = $signed({2'b00, s1_t10, 5'd0}) + $signed(15'(scaled(20'(dbot_c), {1'b0, s1_fx})));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      du_c[k] = s1_open[k] ? 17'($signed(s1_u_k[k]) - s1_u) : '0;
      dv_c[k] = s1_open[k] ? 17'($signed(s1_v_k[k]) - s1_v) : '0;
    end
  end

  // w_k = (ALPHA * SMOOTH) >> 8, at most 4095
  for (genvar k = 0; k < 3; k++) begin : g_weights
    localparam int EDGE = k == 0 ? EAST : k + 1;
    ofe_warp_mult #(
      .A_WIDTH (12), .B_WIDTH (9), .A_SIGNED (1'b0), .B_SIGNED (1'b0), .WIDTH (20)
    ) u_mult_weight (
      .a      (alpha),
      .b      (s1_smooth[EDGE]),
      .addend ('0),
      .rows   (weight_rows[k])
    );

    assign weight_product[k] = weight_rows[k][0] + weight_rows[k][1];
  end

  always_comb begin
    weight_c[EAST]  = s1_open[EAST] ? weight_product[0][19:8] : '0;
    weight_c[WEST]  = last_east;
    weight_c[NORTH] = s1_open[NORTH] ? weight_product[1][19:8] : '0;
    weight_c[SOUTH] = s1_open[SOUTH] ? weight_product[2][19:8] : '0;
  end

  // The west edge of a pixel is the east edge of the pixel before, which entered the
  // pipeline a cycle or more earlier, so its weight is kept rather than computed again.
  // Where the west edge is closed, the east edge before it is closed too and its weight is 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_east <= '0;
    end else if (valid[1]) begin
      last_east <= weight_c[EAST];
    end
  end

  logic [13:0]             s2_top;
  logic [13:0]             s2_bot;
  logic signed [9:0]       s2_dtop;
  logic signed [9:0]       s2_dcross;
  logic [4:0]              s2_fy;
  logic [5:0]              s2_fy_rest;
  logic [7:0]              s2_ref;
  logic                    s2_data;
  logic [3:0][16:0]        s2_du;
  logic [3:0][16:0]        s2_dv;
  logic [3:0][11:0]        s2_weight;

  always_ff @(posedge clk) begin
    s2_top     <= top_c[13:0];
    s2_bot     <= bot_c[13:0];
    s2_dtop    <= dtop_c;
    s2_dcross  <= dbot_c - dtop_c;
    s2_fy      <= s1_fy;
    s2_fy_rest <= 6'd32 - 6'(s1_fy);
    s2_ref     <= s1_ref;
    s2_data    <= s1_data;
    s2_du      <= du_c;
    s2_dv      <= dv_c;
    s2_weight  <= weight_c;
  end

  // stage 3: gradients, flow products in carry-save form, weight sum
  // It = (Iw >> 5) - 32 R is taken as (top * (32 - fy) + bot * fy - 1024 R) >>> 5, which
  // is the same floor since 1024 R is a multiple of 32.
  logic signed [14:0]      ix_c;
  logic signed [14:0]      iy_c;
  logic [19:0]             it_sum;

  assign ix_c = (15'(s2_dtop) <<< 5) + $signed(15'(scaled(20'(s2_dcross), {1'b0, s2_fy})));
  assign iy_c = $signed({1'b0, s2_bot}) - $signed({1'b0, s2_top});

  always_comb begin
    it_sum = -(20'(s2_ref) << 10);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      it_sum = it_sum + ((20'(s2_top) << bit_index) & {20{s2_fy_rest[bit_index]}});
    end
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      it_sum = it_sum + ((20'(s2_bot) << bit_index) & {20{s2_fy[bit_index]}});
    end
  end

  // Fu and Fv, each the sum of four 12 x 17 products, below 2^30 in magnitude
  logic [1:0][30:0]        fu_rows;
  logic [1:0][30:0]        fv_rows;

  ofe_warp_mult #(
    .A_WIDTH (17), .B_WIDTH (12), .TERMS (4), .A_SIGNED ('1), .B_SIGNED ('0), .WIDTH (31)
  ) u_mult_fu (.a(s2_du), .b(s2_weight), .addend('0), .rows(fu_rows));

  ofe_warp_mult #(
    .A_WIDTH (17), .B_WIDTH (12), .TERMS (4), .A_SIGNED ('1), .B_SIGNED ('0), .WIDTH (31)
  ) u_mult_fv (.a(s2_dv), .b(s2_weight), .addend('0), .rows(fv_rows));

  logic signed [13:0]      s3_ix;
  logic signed [13:0]      s3_iy;
  logic signed [13:0]      s3_it;
  logic [1:0][30:0]        s3_fu_rows;
  logic [1:0][30:0]        s3_fv_rows;
  logic [13:0]             s3_sum_weight;
  logic                    s3_data;

  always_ff @(posedge clk) begin
    s3_ix         <= s2_data ? ix_c[13:0] : '0;
    s3_iy         <= s2_data ? iy_c[13:0] : '0;
    s3_it         <= s2_data ? it_sum[18:5] : '0;
    s3_fu_rows    <= fu_rows;
    s3_fv_rows    <= fv_rows;
    s3_sum_weight <= 14'(s2_weight[0]) + 14'(s2_weight[1]) + 14'(s2_weight[2]) + 14'(s2_weight[3]);
    s3_data       <= s2_data;
  end

  // stage 4: Charbonnier argument, flow sums
  // Fu >>> 4 is clamped to 19 bits. Since |2 * Bxt| stays below 2^17, a clamped value
  // saturates b_u exactly as the full one does.
  function automatic logic [18:0] clamp19(input logic [30:0] value);
    if (value[30:22] == '0 || value[30:22] == '1) begin
      return value[22:4];
    end else begin
      return {value[30], {18{!value[30]}}};
    end
  endfunction

  logic [1:0][26:0]        s_rows;

  ofe_warp_mult #(
    .A_WIDTH (14), .B_WIDTH (14), .SQUARE (1'b1), .WIDTH (27)
  ) u_mult_tt (.a(s3_it), .b('0), .addend(27'(eps_term)), .rows(s_rows));

  logic signed [18:0]      s4_fu;
  logic signed [18:0]      s4_fv;
  logic [26:0]             s4_s;

  always_ff @(posedge clk) begin
    s4_fu <= clamp19(s3_fu_rows[0] + s3_fu_rows[1]);
    s4_fv <= clamp19(s3_fv_rows[0] + s3_fv_rows[1]);
    s4_s  <= s_rows[0] + s_rows[1];
  end

  // stage 5: normalize s, reciprocal square root table
  // The table is read here rather than from registered index bits in stage 6, because
  // synthesis folds index registers into the table and would retime it into this stage anyway.
  logic [5:0]              s_msb;
  logic [26:0]             s_normal;

  assign s_msb = msb_index(33'(s4_s));
  assign s_normal = s4_s << (6'd26 - s_msb);

  logic [15:0]             s5_rsqrt;
  logic [3:0]              s5_shift;

  always_ff @(posedge clk) begin
    s5_rsqrt <= RSQRT[{s_msb[0], s_normal[25:19]}*16 +: 16];
    s5_shift <= 4'(s_msb[5:1] - 5'd1);
  end

  // stage 6: epsilon times the table value in carry-save form
  logic [1:0][23:0]        scaled_rows;

  ofe_warp_mult #(
    .A_WIDTH (16), .B_WIDTH (8), .A_SIGNED (1'b0), .B_SIGNED (1'b0), .WIDTH (24)
  ) u_mult_scaled (.a(s5_rsqrt), .b(epsilon), .addend('0), .rows(scaled_rows));

  logic [1:0][23:0]        s6_scaled_rows;

  always_ff @(posedge clk) begin
    s6_scaled_rows <= scaled_rows;
  end

  // stage 7: epsilon times the table value
  logic [23:0]             s7_scaled;

  always_ff @(posedge clk) begin
    s7_scaled <= s6_scaled_rows[0] + s6_scaled_rows[1];
  end

  // stage 8: data weight, gradient products in carry-save form
  // The gradient products are only needed with wd, so the three gradients wait for it
  // rather than the five wider products.
  logic [3:0]              s7_shift;
  logic                    s7_data;
  logic signed [13:0]      s7_ix;
  logic signed [13:0]      s7_iy;
  logic signed [13:0]      s7_it;
  logic [23:0]             wd_shifted;

  ofe_warp_delay #(.WIDTH(4), .DEPTH(2)) u_delay_shift (.clk(clk), .in_data(s5_shift), .out_data(s7_shift));
  ofe_warp_delay #(.WIDTH(43), .DEPTH(4)) u_delay_gradient (
    .clk(clk), .in_data({s3_data, s3_ix, s3_iy, s3_it}), .out_data({s7_data, s7_ix, s7_iy, s7_it}));

  assign wd_shifted = s7_scaled >> s7_shift;

  logic [1:0][25:0]        xx_rows;
  logic [1:0][25:0]        yy_rows;
  logic [1:0][26:0]        xy_rows;
  logic [1:0][26:0]        xt_rows;
  logic [1:0][26:0]        yt_rows;

  ofe_warp_mult #(.SQUARE(1'b1), .WIDTH(26)) u_mult_xx (.a(s7_ix), .b('0), .addend('0), .rows(xx_rows));
  ofe_warp_mult #(.SQUARE(1'b1), .WIDTH(26)) u_mult_yy (.a(s7_iy), .b('0), .addend('0), .rows(yy_rows));
  ofe_warp_mult #(.WIDTH(27)) u_mult_xy (.a(s7_ix), .b(s7_iy), .addend('0), .rows(xy_rows));
  ofe_warp_mult #(.WIDTH(27)) u_mult_xt (.a(s7_ix), .b(s7_it), .addend('0), .rows(xt_rows));
  ofe_warp_mult #(.WIDTH(27)) u_mult_yt (.a(s7_iy), .b(s7_it), .addend('0), .rows(yt_rows));

  // Stage 9 drops the low eight bits of each product, so the rows are registered from
  // bit 8 up with the carry out of the bits below.
  logic [12:0]             wd_c;
  logic [12:0]             s8_wd;
  logic [12:0]             s8_wd_diagonal;
  logic [1:0][17:0]        s8_xx_rows;
  logic [1:0][17:0]        s8_yy_rows;
  logic [1:0][18:0]        s8_xy_rows;
  logic [1:0][18:0]        s8_xt_rows;
  logic [1:0][18:0]        s8_yt_rows;
  logic [4:0]              s8_carry;

  assign wd_c = wd_shifted[23:13] != '0 || (wd_shifted[12] && wd_shifted[11:0] != '0) ? 13'd4096
                                                                                     : wd_shifted[12:0];

  // wd drives five products. The diagonal ones take a copy without the data mask, which is
  // not needed there because their gradient products are already 0 without a data term.
  // Being different logic, the copy is not merged back, and it halves the fanout.
  always_ff @(posedge clk) begin
    s8_wd          <= s7_data ? wd_c : '0;
    s8_wd_diagonal <= wd_c;
    s8_xx_rows     <= {xx_rows[1][25:8], xx_rows[0][25:8]};
    s8_yy_rows     <= {yy_rows[1][25:8], yy_rows[0][25:8]};
    s8_xy_rows     <= {xy_rows[1][26:8], xy_rows[0][26:8]};
    s8_xt_rows     <= {xt_rows[1][26:8], xt_rows[0][26:8]};
    s8_yt_rows     <= {yt_rows[1][26:8], yt_rows[0][26:8]};
    s8_carry[0]    <= low_carry(32'(xx_rows[0][7:0]), 32'(xx_rows[1][7:0]), 8);
    s8_carry[1]    <= low_carry(32'(yy_rows[0][7:0]), 32'(yy_rows[1][7:0]), 8);
    s8_carry[2]    <= low_carry(32'(xy_rows[0][7:0]), 32'(xy_rows[1][7:0]), 8);
    s8_carry[3]    <= low_carry(32'(xt_rows[0][7:0]), 32'(xt_rows[1][7:0]), 8);
    s8_carry[4]    <= low_carry(32'(yt_rows[0][7:0]), 32'(yt_rows[1][7:0]), 8);
  end

  // stage 9: gradient products
  logic [17:0]             xx_c;
  logic [17:0]             yy_c;
  logic [18:0]             xy_c;
  logic [18:0]             xt_c;
  logic [18:0]             yt_c;

  assign xx_c = s8_xx_rows[0] + s8_xx_rows[1] + 18'(s8_carry[0]);
  assign yy_c = s8_yy_rows[0] + s8_yy_rows[1] + 18'(s8_carry[1]);
  assign xy_c = s8_xy_rows[0] + s8_xy_rows[1] + 19'(s8_carry[2]);
  assign xt_c = s8_xt_rows[0] + s8_xt_rows[1] + 19'(s8_carry[3]);
  assign yt_c = s8_yt_rows[0] + s8_yt_rows[1] + 19'(s8_carry[4]);

  logic [12:0]             s9_wd;
  logic [12:0]             s9_wd_diagonal;
  logic [17:0]             s9_qxx;
  logic [17:0]             s9_qyy;
  logic [18:0]             s9_qxy;
  logic [18:0]             s9_qxt;
  logic [18:0]             s9_qyt;

  always_ff @(posedge clk) begin
    s9_wd          <= s8_wd;
    s9_wd_diagonal <= s8_wd_diagonal;
    s9_qxx         <= xx_c;
    s9_qyy         <= yy_c;
    s9_qxy         <= xy_c;
    s9_qxt         <= xt_c;
    s9_qyt         <= yt_c;
  end

  // stage 10: weighted data products in carry-save form
  // Auu = Axx + Su is taken as (wd * qxx + (Su << 14)) >> 14, the same floor.
  logic [13:0]             s9_sum_weight;
  logic [1:0][30:0]        auu_rows;
  logic [1:0][30:0]        avv_rows;
  logic [1:0][31:0]        auv_rows;
  logic [1:0][31:0]        bxt_rows;
  logic [1:0][31:0]        byt_rows;
  logic [16:0]             auu_c;
  logic [16:0]             avv_c;
  logic [16:0]             auv_c;
  logic [16:0]             bxt_c;
  logic [16:0]             byt_c;

  ofe_warp_delay #(.WIDTH(14), .DEPTH(6)) u_delay_sum (
    .clk(clk), .in_data(s3_sum_weight), .out_data(s9_sum_weight));

  ofe_warp_mult #(.A_WIDTH(18), .B_WIDTH(13), .A_SIGNED(1'b0), .B_SIGNED(1'b0), .WIDTH(31)) u_mult_axx (
    .a(s9_qxx), .b(s9_wd_diagonal), .addend(31'(s9_sum_weight) << 14), .rows(auu_rows));
  ofe_warp_mult #(.A_WIDTH(18), .B_WIDTH(13), .A_SIGNED(1'b0), .B_SIGNED(1'b0), .WIDTH(31)) u_mult_ayy (
    .a(s9_qyy), .b(s9_wd_diagonal), .addend(31'(s9_sum_weight) << 14), .rows(avv_rows));
  ofe_warp_mult #(.A_WIDTH(19), .B_WIDTH(13), .A_SIGNED(1'b1), .B_SIGNED(1'b0), .WIDTH(32)) u_mult_axy (
    .a(s9_qxy), .b(s9_wd), .addend('0), .rows(auv_rows));
  ofe_warp_mult #(.A_WIDTH(19), .B_WIDTH(13), .A_SIGNED(1'b1), .B_SIGNED(1'b0), .WIDTH(32)) u_mult_bxt (
    .a(s9_qxt), .b(s9_wd), .addend('0), .rows(bxt_rows));
  ofe_warp_mult #(.A_WIDTH(19), .B_WIDTH(13), .A_SIGNED(1'b1), .B_SIGNED(1'b0), .WIDTH(32)) u_mult_byt (
    .a(s9_qyt), .b(s9_wd), .addend('0), .rows(byt_rows));

  // Stage 11 keeps bits 30 to 14 of each sum, so the rows are likewise registered from
  // bit 14 up with the carry out of the bits below.
  logic [1:0][16:0]        s10_auu_rows;
  logic [1:0][16:0]        s10_avv_rows;
  logic [1:0][16:0]        s10_auv_rows;
  logic [1:0][16:0]        s10_bxt_rows;
  logic [1:0][16:0]        s10_byt_rows;
  logic [4:0]              s10_carry;

  always_ff @(posedge clk) begin
    s10_auu_rows <= {auu_rows[1][30:14], auu_rows[0][30:14]};
    s10_avv_rows <= {avv_rows[1][30:14], avv_rows[0][30:14]};
    s10_auv_rows <= {auv_rows[1][30:14], auv_rows[0][30:14]};
    s10_bxt_rows <= {bxt_rows[1][30:14], bxt_rows[0][30:14]};
    s10_byt_rows <= {byt_rows[1][30:14], byt_rows[0][30:14]};
    s10_carry[0] <= low_carry(32'(auu_rows[0][13:0]), 32'(auu_rows[1][13:0]), 14);
    s10_carry[1] <= low_carry(32'(avv_rows[0][13:0]), 32'(avv_rows[1][13:0]), 14);
    s10_carry[2] <= low_carry(32'(auv_rows[0][13:0]), 32'(auv_rows[1][13:0]), 14);
    s10_carry[3] <= low_carry(32'(bxt_rows[0][13:0]), 32'(bxt_rows[1][13:0]), 14);
    s10_carry[4] <= low_carry(32'(byt_rows[0][13:0]), 32'(byt_rows[1][13:0]), 14);
  end

  // stage 11: diagonal block and data terms
  assign auu_c = s10_auu_rows[0] + s10_auu_rows[1] + 17'(s10_carry[0]);
  assign avv_c = s10_avv_rows[0] + s10_avv_rows[1] + 17'(s10_carry[1]);
  assign auv_c = s10_auv_rows[0] + s10_auv_rows[1] + 17'(s10_carry[2]);
  assign bxt_c = s10_bxt_rows[0] + s10_bxt_rows[1] + 17'(s10_carry[3]);
  assign byt_c = s10_byt_rows[0] + s10_byt_rows[1] + 17'(s10_carry[4]);

  logic [16:0]             s11_auu;
  logic [16:0]             s11_avv;
  logic signed [16:0]      s11_auv;
  logic signed [16:0]      s11_bxt;
  logic signed [16:0]      s11_byt;

  always_ff @(posedge clk) begin
    s11_auu <= auu_c;
    s11_avv <= avv_c;
    s11_auv <= auv_c;
    s11_bxt <= bxt_c;
    s11_byt <= byt_c;
  end

  // stage 12: determinant in carry-save form, saturated right-hand sides
  // det = Auu * Avv - Auv * Auv, the second term a negated square
  logic signed [18:0]      s11_fu;
  logic signed [18:0]      s11_fv;
  logic [1:0][33:0]        det_rows;

  ofe_warp_delay #(.WIDTH(38), .DEPTH(7)) u_delay_flow (
    .clk(clk), .in_data({s4_fu, s4_fv}), .out_data({s11_fu, s11_fv}));

  ofe_warp_mult #(
    .A_WIDTH (17), .B_WIDTH (17), .TERMS (2), .A_SIGNED (2'b10), .B_SIGNED (2'b00),
    .SQUARE (2'b10), .NEGATE (2'b10), .WIDTH (34)
  ) u_mult_det (
    .a      ({s11_auv, s11_auu}),
    .b      ({17'd0, s11_avv}),
    .addend ('0),
    .rows   (det_rows));

  logic [1:0][33:0]        s12_det_rows;
  logic [15:0]             s12_bu;
  logic [15:0]             s12_bv;

  always_ff @(posedge clk) begin
    s12_det_rows <= det_rows;
    s12_bu       <= sat16(36'(s11_fu) - 36'(s11_bxt) * 36'sd2);
    s12_bv       <= sat16(36'(s11_fv) - 36'(s11_byt) * 36'sd2);
  end

  // stage 13: determinant
  logic [33:0]             det_c;

  assign det_c = s12_det_rows[0] + s12_det_rows[1];

  logic [32:0]             s13_det;
  logic                    s13_negative;

  always_ff @(posedge clk) begin
    s13_det      <= det_c[32:0];
    s13_negative <= det_c[33];
  end

  // stage 14: normalize the determinant
  logic [5:0]              det_msb;
  logic [32:0]             det_normal;

  assign det_msb = msb_index(s13_det);
  assign det_normal = s13_det << (6'd32 - det_msb);

  logic [7:0]              s14_index;
  logic [5:0]              s14_shift;
  logic                    s14_positive;

  always_ff @(posedge clk) begin
    s14_index    <= det_normal[31:24];
    s14_shift    <= det_msb + 6'd1;
    s14_positive <= !s13_negative && s13_det != '0;
  end

  // stage 15: reciprocal table
  logic [15:0]             s15_recip;

  always_ff @(posedge clk) begin
    s15_recip <= RECIP[32'(s14_index)*16 +: 16];
  end

  // stage 16: inverse products in carry-save form
  logic [16:0]             s15_auu;
  logic [16:0]             s15_avv;
  logic signed [16:0]      s15_auv;
  logic [1:0][33:0]        muu_rows;
  logic [1:0][33:0]        mvv_rows;
  logic [1:0][33:0]        muv_rows;

  ofe_warp_delay #(.WIDTH(51), .DEPTH(4)) u_delay_block (
    .clk(clk), .in_data({s11_auu, s11_avv, s11_auv}), .out_data({s15_auu, s15_avv, s15_auv}));

  ofe_warp_mult #(.A_WIDTH(17), .B_WIDTH(16), .A_SIGNED(1'b0), .B_SIGNED(1'b0), .WIDTH(34)) u_mult_muu (
    .a(s15_avv), .b(s15_recip), .addend('0), .rows(muu_rows));
  ofe_warp_mult #(.A_WIDTH(17), .B_WIDTH(16), .A_SIGNED(1'b0), .B_SIGNED(1'b0), .WIDTH(34)) u_mult_mvv (
    .a(s15_auu), .b(s15_recip), .addend('0), .rows(mvv_rows));
  ofe_warp_mult #(.A_WIDTH(17), .B_WIDTH(16), .B_SIGNED(1'b0), .NEGATE(1'b1), .WIDTH(34)) u_mult_muv (
    .a(s15_auv), .b(s15_recip), .addend('0), .rows(muv_rows));

  logic [1:0][33:0]        s16_muu_rows;
  logic [1:0][33:0]        s16_mvv_rows;
  logic [1:0][33:0]        s16_muv_rows;

  always_ff @(posedge clk) begin
    s16_muu_rows <= muu_rows;
    s16_mvv_rows <= mvv_rows;
    s16_muv_rows <= muv_rows;
  end

  // stage 17: inverse products
  logic signed [33:0]      s17_muu;
  logic signed [33:0]      s17_mvv;
  logic signed [33:0]      s17_muv;

  always_ff @(posedge clk) begin
    s17_muu <= s16_muu_rows[0] + s16_muu_rows[1];
    s17_mvv <= s16_mvv_rows[0] + s16_mvv_rows[1];
    s17_muv <= s16_muv_rows[0] + s16_muv_rows[1];
  end

  // stage 18: inverse, coefficient word
  logic [5:0]              s17_shift;
  logic                    s17_positive;
  logic [15:0]             s17_bu;
  logic [15:0]             s17_bv;
  logic [3:0][11:0]        s17_weight;
  logic [11:0]             s17_west;
  logic [15:0]             muu_c;
  logic [15:0]             mvv_c;
  logic [15:0]             muv_c;

  ofe_warp_delay #(.WIDTH(7), .DEPTH(3)) u_delay_k (
    .clk(clk), .in_data({s14_shift, s14_positive}), .out_data({s17_shift, s17_positive}));
  ofe_warp_delay #(.WIDTH(32), .DEPTH(5)) u_delay_b (
    .clk(clk), .in_data({s12_bu, s12_bv}), .out_data({s17_bu, s17_bv}));
  ofe_warp_delay #(.WIDTH(36), .DEPTH(15)) u_delay_weight (
    .clk(clk),
    .in_data({s2_weight[SOUTH], s2_weight[NORTH], s2_weight[EAST]}),
    .out_data({s17_weight[SOUTH], s17_weight[NORTH], s17_weight[EAST]}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s17_west <= '0;
    end else if (valid[17]) begin
      s17_west <= s17_weight[EAST];
    end
  end

  assign s17_weight[WEST] = s17_west;

  assign muu_c = s17_positive ? sat16(36'(s17_muu >>> s17_shift)) : '0;
  assign mvv_c = s17_positive ? sat16(36'(s17_mvv >>> s17_shift)) : '0;
  assign muv_c = s17_positive ? sat16(36'(s17_muv >>> s17_shift)) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_coef <= '0;
    end else if (valid[17]) begin
      out_coef <= {s17_weight[SOUTH], s17_weight[NORTH], s17_weight[WEST], s17_weight[EAST],
                   mvv_c, muv_c, muu_c, s17_bv, s17_bu};
    end else begin
      out_coef <= '0;
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[17:1], in_valid};
    end
  end

  assign pre_valid = valid[17];
  assign out_valid = valid[18];

endmodule
/* verilator lint_on UNUSEDSIGNAL */
