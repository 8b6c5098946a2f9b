// Linearization pipeline of the warp unit
//
// Takes one pixel a cycle with its 2x2 target patch, its reference and flow and those of
// its four neighbours, and returns the pixel's coefficient word 30 cycles later. The
// pipeline has no back-pressure, so a gap at the input is a gap at the output. Data
// registers carry no reset, except the two that keep the last east weight, and every
// target-derived value is forced to 0 for a pixel without a data term, so nothing
// unknown reaches the word.
// Products are kept at full width and only the bits that the numerics keep are read.
// The rest are bits dropped by floor shifts or sign bits beyond the value range.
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

  function automatic logic [15:0] sat16(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'h7fff;
    end else if (value < -36'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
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

  // Products with a factor of five or six bits are written as sums of shifted terms, which
  // map to one carry-save tree and one carry-propagate adder.
  function automatic logic [18:0] scaled(input logic [18:0] value, input logic [5:0] factor);
    logic [18:0] sum;
    sum = '0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      sum = sum + ((value << bit_index) & {19{factor[bit_index]}});
    end
    return sum;
  endfunction

  logic [30:1] valid;

  // stage 1: registered inputs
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
  logic [3:0][7:0]         s1_ref_k;
  logic [3:0][15:0]        s1_u_k;
  logic [3:0][15:0]        s1_v_k;

  always_ff @(posedge clk) begin
    s1_t00   <= in_t00;
    s1_t01   <= in_t01;
    s1_t10   <= in_t10;
    s1_t11   <= in_t11;
    s1_fx    <= in_fx;
    s1_fy    <= in_fy;
    s1_data  <= in_data;
    s1_ref   <= in_ref;
    s1_u     <= in_u;
    s1_v     <= in_v;
    s1_open  <= in_open;
    s1_ref_k <= in_ref_k;
    s1_u_k   <= in_u_k;
    s1_v_k   <= in_v_k;
  end

  // stage 2: differences of the patch, flow differences, smoothness index
  logic signed [9:0]       dtop_c;
  logic signed [9:0]       dbot_c;
  logic [3:0][16:0]        du_c;
  logic [3:0][16:0]        dv_c;
  logic [3:0][5:0]         sidx_c;

  assign dtop_c = $signed({2'b00, s1_t01}) - $signed({2'b00, s1_t00});
  assign dbot_c = $signed({2'b00, s1_t11}) - $signed({2'b00, s1_t10});

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [8:0] ref_difference;
      logic [7:0]        ref_distance;
      du_c[k] = s1_open[k] ? 17'($signed(s1_u_k[k]) - s1_u) : '0;
      dv_c[k] = s1_open[k] ? 17'($signed(s1_v_k[k]) - s1_v) : '0;
      ref_difference = $signed({1'b0, s1_ref}) - $signed({1'b0, s1_ref_k[k]});
      ref_distance = ref_difference[8] ? 8'(-ref_difference) : ref_difference[7:0];
      sidx_c[k] = ref_distance[7:2];
    end
  end

  logic [7:0]              s2_t00;
  logic [7:0]              s2_t10;
  logic signed [9:0]       s2_dtop;
  logic signed [9:0]       s2_dbot;
  logic signed [9:0]       s2_dcross;
  logic [4:0]              s2_fx;
  logic [4:0]              s2_fy;
  logic [3:0][16:0]        s2_du;
  logic [3:0][16:0]        s2_dv;
  logic [3:0][5:0]         s2_sidx;

  always_ff @(posedge clk) begin
    s2_t00    <= s1_t00;
    s2_t10    <= s1_t10;
    s2_dtop   <= dtop_c;
    s2_dbot   <= dbot_c;
    s2_dcross <= dbot_c - dtop_c;
    s2_fx     <= s1_fx;
    s2_fy     <= s1_fy;
    s2_du     <= du_c;
    s2_dv     <= dv_c;
    s2_sidx   <= sidx_c;
  end

  // stage 3: horizontal interpolation, Ix, smoothness table
  // A * (32 - f) + B * f is taken as 32 * A + (B - A) * f, one product instead of two.
  logic signed [14:0]      top_c;
  logic signed [14:0]      bot_c;
  logic signed [14:0]      ix_c;
  logic [3:0][8:0]         smooth_c;

  assign top_c = $signed({2'b00, s2_t00, 5'd0}) + $signed(15'(scaled(19'(s2_dtop), {1'b0, s2_fx})));
  assign bot_c = $signed({2'b00, s2_t10, 5'd0}) + $signed(15'(scaled(19'(s2_dbot), {1'b0, s2_fx})));
  assign ix_c = (15'(s2_dtop) <<< 5) + $signed(15'(scaled(19'(s2_dcross), {1'b0, s2_fy})));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      smooth_c[k] = SMOOTH[32'(s2_sidx[k]) * 9 +: 9];
    end
  end

  logic [13:0]             s3_top;
  logic [13:0]             s3_bot;
  logic signed [13:0]      s3_ix;
  logic [3:0][8:0]         s3_smooth;

  always_ff @(posedge clk) begin
    s3_top    <= top_c[13:0];
    s3_bot    <= bot_c[13:0];
    s3_ix     <= ix_c[13:0];
    s3_smooth <= smooth_c;
  end

  // stage 4: Iy, vertical interpolation in carry-save form
  // Iw is taken as top * (32 - fy) + bot * fy. Its eleven shifted terms go through five
  // carry-save levels here, and stage 5 adds the last two rows.
  function automatic logic [1:0][18:0] add_three(input logic [18:0] first, input logic [18:0] second,
                                                 input logic [18:0] third);
    return {19'(((first & second) | (first & third) | (second & third)) << 1), first ^ second ^ third};
  endfunction

  logic [4:0]              s3_fy;
  logic [5:0]              s3_fy_rest;
  logic [10:0][18:0]       iw_terms;
  logic [7:0][18:0]        iw_level1;
  logic [5:0][18:0]        iw_level2;
  logic [3:0][18:0]        iw_level3;
  logic [2:0][18:0]        iw_level4;
  logic [1:0][18:0]        iw_level5;

  always_ff @(posedge clk) begin
    s3_fy      <= s2_fy;
    s3_fy_rest <= 6'd32 - 6'(s2_fy);
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      iw_terms[bit_index] = (19'(s3_top) << bit_index) & {19{s3_fy_rest[bit_index]}};
    end
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      iw_terms[6 + bit_index] = (19'(s3_bot) << bit_index) & {19{s3_fy[bit_index]}};
    end
  end

  assign iw_level1[1:0] = add_three(iw_terms[0], iw_terms[1], iw_terms[2]);
  assign iw_level1[3:2] = add_three(iw_terms[3], iw_terms[4], iw_terms[5]);
  assign iw_level1[5:4] = add_three(iw_terms[6], iw_terms[7], iw_terms[8]);
  assign iw_level1[7:6] = iw_terms[10:9];
  assign iw_level2[1:0] = add_three(iw_level1[0], iw_level1[1], iw_level1[2]);
  assign iw_level2[3:2] = add_three(iw_level1[3], iw_level1[4], iw_level1[5]);
  assign iw_level2[5:4] = iw_level1[7:6];
  assign iw_level3[1:0] = add_three(iw_level2[0], iw_level2[1], iw_level2[2]);
  assign iw_level3[3:2] = add_three(iw_level2[3], iw_level2[4], iw_level2[5]);
  assign iw_level4[1:0] = add_three(iw_level3[0], iw_level3[1], iw_level3[2]);
  assign iw_level4[2] = iw_level3[3];
  assign iw_level5 = add_three(iw_level4[0], iw_level4[1], iw_level4[2]);

  logic signed [14:0]      s4_iy;
  logic [1:0][18:0]        s4_iw_rows;

  always_ff @(posedge clk) begin
    s4_iy      <= $signed(15'(s3_bot)) - $signed(15'(s3_top));
    s4_iw_rows <= iw_level5;
  end

  // stage 5: vertical interpolation
  logic [18:0]             iw_c;

  assign iw_c = s4_iw_rows[0] + s4_iw_rows[1];

  logic [18:0]             s5_iw;
  logic signed [13:0]      s5_iy;

  always_ff @(posedge clk) begin
    s5_iw <= iw_c[18:0];
    s5_iy <= s4_iy[13:0];
  end

  // stage 6: It and the data mask
  logic [7:0]              s5_ref;
  logic                    s5_data;
  logic signed [13:0]      s5_ix;
  logic signed [14:0]      it_c;

  ofe_warp_delay #(.WIDTH(9), .DEPTH(4)) u_delay_ref (
    .clk(clk), .in_data({s1_data, s1_ref}), .out_data({s5_data, s5_ref}));
  ofe_warp_delay #(.WIDTH(14), .DEPTH(2)) u_delay_ix (.clk(clk), .in_data(s3_ix), .out_data(s5_ix));

  assign it_c = $signed({1'b0, s5_iw[18:5]}) - $signed({2'b00, s5_ref, 5'd0});

  logic signed [13:0]      s6_ix;
  logic signed [13:0]      s6_iy;
  logic signed [13:0]      s6_it;

  always_ff @(posedge clk) begin
    s6_ix <= s5_data ? s5_ix : '0;
    s6_iy <= s5_data ? s5_iy : '0;
    s6_it <= s5_data ? it_c[13:0] : '0;
  end

  // stages 4 to 6: edge weights
  // The west edge of a pixel is the east edge of the pixel before, which entered the
  // pipeline earlier, so its weight is kept rather than computed again. Where the west
  // edge is closed, the east edge before it is closed too and its weight is 0.
  logic signed [22:0]      p_weight [4];
  logic [3:0]              s6_open;
  logic [3:0][11:0]        weight_c;
  logic [11:0]             s6_west;

  for (genvar k = 0; k < 4; k++) begin : g_weights
    if (k != 1) begin : g_mult
      ofe_warp_mult #(.A_WIDTH(13), .B_WIDTH(10)) u_mult_weight (
        .clk     (clk),
        .a       ($signed({1'b0, alpha})),
        .b       ($signed({1'b0, s3_smooth[k]})),
        .product (p_weight[k])
      );
    end else begin : g_none
      assign p_weight[k] = '0;
    end
  end

  ofe_warp_delay #(.WIDTH(4), .DEPTH(5)) u_delay_open (.clk(clk), .in_data(s1_open), .out_data(s6_open));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_west <= '0;
    end else if (valid[6]) begin
      s6_west <= weight_c[0];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      weight_c[k] = s6_open[k] ? p_weight[k][19:8] : '0;
    end
    weight_c[1] = s6_west;
  end

  logic [3:0][11:0]        s7_weight;
  logic [13:0]             s8_sum_weight;

  always_ff @(posedge clk) begin
    s7_weight <= weight_c;
  end

  always_ff @(posedge clk) begin
    s8_sum_weight <= 14'(s7_weight[0]) + 14'(s7_weight[1]) + 14'(s7_weight[2]) + 14'(s7_weight[3]);
  end

  // stages 7 to 9: It * It and the flow products
  logic signed [27:0]      p_tt;
  logic [3:0][29:0]        p_fu;
  logic [3:0][29:0]        p_fv;
  logic [3:0][16:0]        s6_du;
  logic [3:0][16:0]        s6_dv;

  ofe_warp_mult #(.A_WIDTH(14), .B_WIDTH(14)) u_mult_tt (.clk(clk), .a(s6_it), .b(s6_it), .product(p_tt));

  ofe_warp_delay #(.WIDTH(68), .DEPTH(4)) u_delay_du (.clk(clk), .in_data(s2_du), .out_data(s6_du));
  ofe_warp_delay #(.WIDTH(68), .DEPTH(4)) u_delay_dv (.clk(clk), .in_data(s2_dv), .out_data(s6_dv));

  for (genvar k = 0; k < 4; k++) begin : g_flow_products
    logic signed [29:0] product_u;
    logic signed [29:0] product_v;

    ofe_warp_mult #(.A_WIDTH(13), .B_WIDTH(17)) u_mult_u (
      .clk     (clk),
      .a       ($signed({1'b0, weight_c[k]})),
      .b       ($signed(s6_du[k])),
      .product (product_u)
    );

    ofe_warp_mult #(.A_WIDTH(13), .B_WIDTH(17)) u_mult_v (
      .clk     (clk),
      .a       ($signed({1'b0, weight_c[k]})),
      .b       ($signed(s6_dv[k])),
      .product (product_v)
    );

    assign p_fu[k] = product_u;
    assign p_fv[k] = product_v;
  end

  // stage 10: Charbonnier argument, low halves of the flow sums
  // Each flow sum takes its four products through two carry-save levels and adds the low
  // halves here, and the high halves with the carry in stage 11. The four bits that the
  // sum drops are not kept.
  function automatic logic [1:0][31:0] compress(input logic [3:0][31:0] rows);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = rows[0] ^ rows[1] ^ rows[2];
    carry = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    return {((sum & carry) | (sum & rows[3]) | (carry & rows[3])) << 1, sum ^ carry ^ rows[3]};
  endfunction

  logic [1:0][31:0]        fu_rows;
  logic [1:0][31:0]        fv_rows;
  logic [16:0]             fu_low_c;
  logic [16:0]             fv_low_c;

  assign fu_rows = compress({32'($signed(p_fu[3])), 32'($signed(p_fu[2])), 32'($signed(p_fu[1])), 32'($signed(p_fu[0]))});
  assign fv_rows = compress({32'($signed(p_fv[3])), 32'($signed(p_fv[2])), 32'($signed(p_fv[1])), 32'($signed(p_fv[0]))});
  assign fu_low_c = 17'(fu_rows[0][15:0]) + 17'(fu_rows[1][15:0]);
  assign fv_low_c = 17'(fv_rows[0][15:0]) + 17'(fv_rows[1][15:0]);

  logic [26:0]             s10_s;
  logic [11:0]             s10_fu_low;
  logic                    s10_fu_carry;
  logic [1:0][15:0]        s10_fu_high;
  logic [11:0]             s10_fv_low;
  logic                    s10_fv_carry;
  logic [1:0][15:0]        s10_fv_high;

  always_ff @(posedge clk) begin
    s10_s       <= p_tt[26:0] + 27'(eps_term);
    s10_fu_low   <= fu_low_c[15:4];
    s10_fu_carry <= fu_low_c[16];
    s10_fu_high  <= {fu_rows[1][31:16], fu_rows[0][31:16]};
    s10_fv_low   <= fv_low_c[15:4];
    s10_fv_carry <= fv_low_c[16];
    s10_fv_high  <= {fv_rows[1][31:16], fv_rows[0][31:16]};
  end

  // stage 11: flow sums, normalize s
  logic [15:0]             fu_high_c;
  logic [15:0]             fv_high_c;
  logic [5:0]              s_msb;
  logic [26:0]             s_normal;

  assign fu_high_c = s10_fu_high[0] + s10_fu_high[1] + 16'(s10_fu_carry);
  assign fv_high_c = s10_fv_high[0] + s10_fv_high[1] + 16'(s10_fv_carry);
  assign s_msb = msb_index(33'(s10_s));
  assign s_normal = s10_s << (6'd26 - s_msb);

  logic signed [27:0]      s11_fu;
  logic signed [27:0]      s11_fv;
  logic                    s11_parity;
  logic [6:0]              s11_index;
  logic [3:0]              s11_shift;

  always_ff @(posedge clk) begin
    s11_fu     <= {fu_high_c, s10_fu_low};
    s11_fv     <= {fv_high_c, s10_fv_low};
    s11_parity <= s_msb[0];
    s11_index  <= s_normal[25:19];
    s11_shift  <= 4'(s_msb[5:1] - 5'd1);
  end

  // stage 12: reciprocal square root table
  logic [15:0]             s12_rsqrt;

  always_ff @(posedge clk) begin
    s12_rsqrt <= RSQRT[{s11_parity, s11_index}*16 +: 16];
  end

  // stages 13 to 15: epsilon times the table value
  logic signed [25:0]      p_scaled;

  ofe_warp_mult #(.A_WIDTH(9), .B_WIDTH(17)) u_mult_scaled (
    .clk(clk), .a($signed({1'b0, epsilon})), .b($signed({1'b0, s12_rsqrt})), .product(p_scaled));

  // stage 16: data weight
  logic [3:0]              s15_shift;
  logic                    s15_data;
  logic [23:0]             wd_shifted;

  ofe_warp_delay #(.WIDTH(4), .DEPTH(4)) u_delay_shift (.clk(clk), .in_data(s11_shift), .out_data(s15_shift));
  ofe_warp_delay #(.WIDTH(1), .DEPTH(10)) u_delay_data (.clk(clk), .in_data(s5_data), .out_data(s15_data));

  assign wd_shifted = p_scaled[23:0] >> s15_shift;

  logic [12:0]             s16_wd;

  always_ff @(posedge clk) begin
    if (!s15_data) begin
      s16_wd <= '0;
    end else if (wd_shifted > 24'd4096) begin
      s16_wd <= 13'd4096;
    end else begin
      s16_wd <= wd_shifted[12:0];
    end
  end

  // stages 13 to 15: gradient products
  // They are only needed with wd, so we delay the three gradients rather than the five
  // wider products.
  logic signed [13:0]      s12_ix;
  logic signed [13:0]      s12_iy;
  logic signed [13:0]      s12_it;
  logic signed [27:0]      p_xx;
  logic signed [27:0]      p_yy;
  logic signed [27:0]      p_xy;
  logic signed [27:0]      p_xt;
  logic signed [27:0]      p_yt;

  ofe_warp_delay #(.WIDTH(42), .DEPTH(6)) u_delay_gradient (
    .clk(clk), .in_data({s6_ix, s6_iy, s6_it}), .out_data({s12_ix, s12_iy, s12_it}));

  ofe_warp_mult #(.A_WIDTH(14), .B_WIDTH(14)) u_mult_xx (.clk(clk), .a(s12_ix), .b(s12_ix), .product(p_xx));
  ofe_warp_mult #(.A_WIDTH(14), .B_WIDTH(14)) u_mult_yy (.clk(clk), .a(s12_iy), .b(s12_iy), .product(p_yy));
  ofe_warp_mult #(.A_WIDTH(14), .B_WIDTH(14)) u_mult_xy (.clk(clk), .a(s12_ix), .b(s12_iy), .product(p_xy));
  ofe_warp_mult #(.A_WIDTH(14), .B_WIDTH(14)) u_mult_xt (.clk(clk), .a(s12_ix), .b(s12_it), .product(p_xt));
  ofe_warp_mult #(.A_WIDTH(14), .B_WIDTH(14)) u_mult_yt (.clk(clk), .a(s12_iy), .b(s12_it), .product(p_yt));

  logic [17:0]             s16_qxx;
  logic [17:0]             s16_qyy;
  logic signed [19:0]      s16_qxy;
  logic signed [19:0]      s16_qxt;
  logic signed [19:0]      s16_qyt;

  always_ff @(posedge clk) begin
    s16_qxx <= p_xx[25:8];
    s16_qyy <= p_yy[25:8];
    s16_qxy <= p_xy[27:8];
    s16_qxt <= p_xt[27:8];
    s16_qyt <= p_yt[27:8];
  end

  // stages 17 to 19: weighted data products
  logic signed [13:0]      wd_signed;
  logic signed [33:0]      p_axx;
  logic signed [33:0]      p_ayy;
  logic signed [33:0]      p_axy;
  logic signed [33:0]      p_bxt;
  logic signed [33:0]      p_byt;

  assign wd_signed = $signed({1'b0, s16_wd});

  ofe_warp_mult #(.A_WIDTH(14), .B_WIDTH(20)) u_mult_axx (
    .clk(clk), .a(wd_signed), .b($signed({2'b00, s16_qxx})), .product(p_axx));
  ofe_warp_mult #(.A_WIDTH(14), .B_WIDTH(20)) u_mult_ayy (
    .clk(clk), .a(wd_signed), .b($signed({2'b00, s16_qyy})), .product(p_ayy));
  ofe_warp_mult #(.A_WIDTH(14), .B_WIDTH(20)) u_mult_axy (
    .clk(clk), .a(wd_signed), .b(s16_qxy), .product(p_axy));
  ofe_warp_mult #(.A_WIDTH(14), .B_WIDTH(20)) u_mult_bxt (
    .clk(clk), .a(wd_signed), .b(s16_qxt), .product(p_bxt));
  ofe_warp_mult #(.A_WIDTH(14), .B_WIDTH(20)) u_mult_byt (
    .clk(clk), .a(wd_signed), .b(s16_qyt), .product(p_byt));

  // stage 20: diagonal block and right-hand sides before saturation
  logic [13:0]             s19_sum_weight;
  logic signed [27:0]      s19_fu;
  logic signed [27:0]      s19_fv;
  logic signed [19:0]      axx_c;
  logic signed [19:0]      ayy_c;
  logic signed [19:0]      axy_c;
  logic signed [19:0]      bxt_c;
  logic signed [19:0]      byt_c;

  ofe_warp_delay #(.WIDTH(14), .DEPTH(11)) u_delay_sum (
    .clk(clk), .in_data(s8_sum_weight), .out_data(s19_sum_weight));
  ofe_warp_delay #(.WIDTH(56), .DEPTH(8)) u_delay_flow (
    .clk(clk), .in_data({s11_fu, s11_fv}), .out_data({s19_fu, s19_fv}));

  assign axx_c = p_axx[33:14];
  assign ayy_c = p_ayy[33:14];
  assign axy_c = p_axy[33:14];
  assign bxt_c = p_bxt[33:14];
  assign byt_c = p_byt[33:14];

  logic signed [18:0]      s20_auu;
  logic signed [18:0]      s20_avv;
  logic signed [18:0]      s20_auv;
  logic signed [18:0]      s20_nauv;
  logic signed [35:0]      s20_bu_sum;
  logic signed [35:0]      s20_bv_sum;

  always_ff @(posedge clk) begin
    s20_auu    <= 19'(axx_c) + 19'(s19_sum_weight);
    s20_avv    <= 19'(ayy_c) + 19'(s19_sum_weight);
    s20_auv    <= 19'(axy_c);
    s20_nauv   <= -19'(axy_c);
    s20_bu_sum <= 36'(s19_fu) - 36'(bxt_c) * 36'sd2;
    s20_bv_sum <= 36'(s19_fv) - 36'(byt_c) * 36'sd2;
  end

  // stage 21: saturated right-hand sides
  logic [15:0]             s21_bu;
  logic [15:0]             s21_bv;

  always_ff @(posedge clk) begin
    s21_bu <= sat16(s20_bu_sum);
    s21_bv <= sat16(s20_bv_sum);
  end

  // stages 21 to 23: determinant products
  logic signed [37:0]      p_uuvv;
  logic signed [37:0]      p_uvuv;

  ofe_warp_mult #(.A_WIDTH(19), .B_WIDTH(19)) u_mult_uuvv (
    .clk(clk), .a(s20_auu), .b(s20_avv), .product(p_uuvv));
  ofe_warp_mult #(.A_WIDTH(19), .B_WIDTH(19)) u_mult_uvuv (
    .clk(clk), .a(s20_auv), .b(s20_auv), .product(p_uvuv));

  // stage 24: determinant
  logic signed [37:0]      det_c;

  assign det_c = p_uuvv - p_uvuv;

  logic [32:0]             s24_det;
  logic                    s24_positive;

  always_ff @(posedge clk) begin
    s24_det      <= det_c[32:0];
    s24_positive <= p_uuvv > p_uvuv;
  end

  // stage 25: normalize the determinant
  logic [5:0]              det_msb;
  logic [32:0]             det_normal;

  assign det_msb = msb_index(s24_det);
  assign det_normal = s24_det << (6'd32 - det_msb);

  logic [7:0]              s25_index;
  logic [5:0]              s25_shift;

  always_ff @(posedge clk) begin
    s25_index <= det_normal[31:24];
    s25_shift <= det_msb + 6'd1;
  end

  // stage 26: reciprocal table
  logic signed [16:0]      s26_recip;

  always_ff @(posedge clk) begin
    s26_recip <= $signed({1'b0, RECIP[32'(s25_index)*16 +: 16]});
  end

  // stages 27 to 29: inverse products
  logic signed [18:0]      s26_auu;
  logic signed [18:0]      s26_avv;
  logic signed [18:0]      s26_nauv;
  logic signed [35:0]      p_muu;
  logic signed [35:0]      p_mvv;
  logic signed [35:0]      p_muv;

  ofe_warp_delay #(.WIDTH(57), .DEPTH(6)) u_delay_block (
    .clk(clk), .in_data({s20_auu, s20_avv, s20_nauv}), .out_data({s26_auu, s26_avv, s26_nauv}));

  ofe_warp_mult #(.A_WIDTH(19), .B_WIDTH(17)) u_mult_muu (
    .clk(clk), .a(s26_avv), .b(s26_recip), .product(p_muu));
  ofe_warp_mult #(.A_WIDTH(19), .B_WIDTH(17)) u_mult_mvv (
    .clk(clk), .a(s26_auu), .b(s26_recip), .product(p_mvv));
  ofe_warp_mult #(.A_WIDTH(19), .B_WIDTH(17)) u_mult_muv (
    .clk(clk), .a(s26_nauv), .b(s26_recip), .product(p_muv));

  // stage 30: inverse, coefficient word
  logic [5:0]              s29_shift;
  logic                    s29_positive;
  logic [15:0]             s29_bu;
  logic [15:0]             s29_bv;
  logic [3:0][11:0]        s29_weight;
  logic [11:0]             s29_west;
  logic [15:0]             muu_c;
  logic [15:0]             mvv_c;
  logic [15:0]             muv_c;

  ofe_warp_delay #(.WIDTH(6), .DEPTH(4)) u_delay_k (.clk(clk), .in_data(s25_shift), .out_data(s29_shift));
  ofe_warp_delay #(.WIDTH(1), .DEPTH(5)) u_delay_positive (
    .clk(clk), .in_data(s24_positive), .out_data(s29_positive));
  ofe_warp_delay #(.WIDTH(32), .DEPTH(8)) u_delay_b (
    .clk(clk), .in_data({s21_bu, s21_bv}), .out_data({s29_bu, s29_bv}));
  ofe_warp_delay #(.WIDTH(36), .DEPTH(22)) u_delay_weight (
    .clk(clk),
    .in_data({s7_weight[3], s7_weight[2], s7_weight[0]}),
    .out_data({s29_weight[3], s29_weight[2], s29_weight[0]}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s29_west <= '0;
    end else if (valid[29]) begin
      s29_west <= s29_weight[0];
    end
  end

  assign s29_weight[1] = s29_west;

  assign muu_c = s29_positive ? sat16(p_muu >>> s29_shift) : '0;
  assign mvv_c = s29_positive ? sat16(p_mvv >>> s29_shift) : '0;
  assign muv_c = s29_positive ? sat16(p_muv >>> s29_shift) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_coef <= '0;
    end else if (valid[29]) begin
      out_coef <= {s29_weight[3], s29_weight[2], s29_weight[1], s29_weight[0],
                   mvv_c, muv_c, muu_c, s29_bv, s29_bu};
    end else begin
      out_coef <= '0;
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[29:1], in_valid};
    end
  end

  assign pre_valid = valid[29];
  assign out_valid = valid[30];

endmodule
/* verilator lint_on UNUSEDSIGNAL */
