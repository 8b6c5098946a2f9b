// Warp and linearization unit
//
// Streams one block's flow and reference pixels, one word of four pixels at a time, into
// a line buffer that spans a row above and a row below the consumer's pixel. A tap eight
// pixels ahead of the consumer computes each pixel's sample position for the target row
// cache, which fetches target words ahead, and the consumer hands one pixel a cycle with
// its 2x2 target patch and its neighbours to the linearization pipeline, which drives the
// load bus. The unit's clock is gated off between blocks.
module ofe_warp (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          start,
  input  logic [11:0]   block_x,
  input  logic [11:0]   block_y,
  input  logic [11:0]   shift_u,
  input  logic [11:0]   shift_v,
  input  logic [11:0]   img_width,
  input  logic [11:0]   img_height,
  input  logic [11:0]   alpha,
  input  logic [7:0]    epsilon,

  output logic          tgt_ce,
  output logic [7:0]    tgt_addr,
  input  logic [127:0]  tgt_rdata,

  output logic          ref_ce,
  output logic [7:0]    ref_addr,
  input  logic [31:0]   ref_rdata,

  output logic          fin_req,
  output logic [7:0]    fin_addr,
  input  logic          fin_gnt,
  input  logic [127:0]  fin_rdata,
  input  logic [5:0]    fin_rows_valid,
  output logic [5:0]    fin_rows_read,

  output logic          ld_valid,
  output logic          ld_first,
  output logic [127:0]  ld_coef,
  output logic [31:0]   ld_flow,

  output logic          stall,
  output logic          clamp,
  output logic          done,
  output logic          busy
);

  localparam int LOOKAHEAD = 8;
  localparam int SPAN = 32;
  localparam int CENTRE = SPAN;
  localparam int TAIL = 2 * SPAN;
  localparam int ADDRESS_TAP = CENTRE + LOOKAHEAD + 1;
  localparam int FIFO_DEPTH = 4;

  // clock gate
  logic warp_clk;

  ofe_clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (start | busy | done),
    .scan_en   (scan_en),
    .gated_clk (warp_clk)
  );

  // block constants
  logic [5:0]           column_limit;
  logic [5:0]           row_limit;
  logic signed [18:0]   sample_x_base;
  logic signed [18:0]   sample_y_base;
  logic signed [18:0]   outside_x_low;
  logic signed [18:0]   outside_x_high;
  logic signed [18:0]   outside_y_low;
  logic signed [18:0]   outside_y_high;
  logic [11:0]          alpha_block;
  logic [7:0]           epsilon_block;
  logic [25:0]          eps_term;

  function automatic logic [5:0] block_limit(input logic [11:0] size, input logic [11:0] origin);
    logic [12:0] remaining;
    remaining = {1'b0, size} - {1'b0, origin};
    if (remaining[12]) begin
      return '0;
    end else if (remaining > 13'd32) begin
      return 6'd32;
    end else begin
      return remaining[5:0];
    end
  endfunction

  // A sample lies in the image when sample_x - sample_x_base + block_x * 32 lies in
  // [0, (img_width - 1) * 32], so the image check compares sample_x itself with bounds
  // that hold for the whole block.
  logic signed [18:0]   x_base_next;
  logic signed [18:0]   y_base_next;
  logic signed [18:0]   x_image_next;
  logic signed [18:0]   y_image_next;

  logic [1:0][15:0]     eps_rows;

  ofe_warp_mult #(
    .A_WIDTH (8), .B_WIDTH (8), .A_SIGNED (1'b0), .B_SIGNED (1'b0), .SQUARE (1'b1), .WIDTH (16)
  ) u_mult_eps (.a(epsilon), .b('0), .addend('0), .rows(eps_rows));

  assign x_base_next = (19'sd16 - 19'(signed'(shift_u))) <<< 5;
  assign y_base_next = (19'sd16 - 19'(signed'(shift_v))) <<< 5;
  assign x_image_next = x_base_next - $signed({2'b00, block_x, 5'd0});
  assign y_image_next = y_base_next - $signed({2'b00, block_y, 5'd0});

  always_ff @(posedge warp_clk) begin
    if (start) begin
      column_limit   <= block_limit(img_width, block_x);
      row_limit      <= block_limit(img_height, block_y);
      sample_x_base  <= x_base_next;
      sample_y_base  <= y_base_next;
      outside_x_low  <= x_image_next;
      outside_y_low  <= y_image_next;
      outside_x_high <= x_image_next + $signed({2'b00, img_width - 12'd1, 5'd0});
      outside_y_high <= y_image_next + $signed({2'b00, img_height - 12'd1, 5'd0});
      alpha_block    <= alpha;
      epsilon_block  <= epsilon;
      eps_term       <= {eps_rows[0] + eps_rows[1], 10'd0};
    end
  end

  // control
  logic signed [11:0]   position;
  logic [11:0]          tail_index;
  logic [11:0]          ahead_index;
  logic                 active;
  logic                 shift;
  logic                 consume;
  logic [1:0]           warm;
  logic                 head_ready;
  logic                 done_next;

  assign active = busy && position != 12'sd1024;

  // The line buffer tail and the sample position tap keep their own pixel counters, 33
  // and 9 pixels ahead of position, so that no adder sits in front of them.
  always_ff @(posedge warp_clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      position    <= 12'sd1024;
      tail_index  <= 12'd1057;
      ahead_index <= 12'(1024 + ADDRESS_TAP - CENTRE);
      warm        <= '0;
    end else if (start) begin
      busy        <= 1'b1;
      position    <= -12'sd33;
      tail_index  <= 12'd0;
      ahead_index <= 12'(ADDRESS_TAP - CENTRE - 33);
      warm        <= '0;
    end else begin
      if (done_next) begin
        busy <= 1'b0;
      end
      if (shift) begin
        position    <= position + 12'sd1;
        tail_index  <= tail_index + 12'd1;
        ahead_index <= ahead_index + 12'd1;
      end
      if (busy && warm != 2'd2) begin
        warm <= warm + 2'd1;
      end
    end
  end

  // flow and reference reader
  logic [8:0]           read_word;
  logic                 read_pending;
  logic [2:0]           fifo_count;
  logic [1:0]           fifo_write;
  logic [1:0]           fifo_read;
  logic [127:0]         fifo_flow [FIFO_DEPTH];
  logic [31:0]          fifo_ref [FIFO_DEPTH];
  logic                 read_needed;
  logic                 read_room;
  logic                 read_request;
  logic                 read_issue;
  logic                 fifo_pop;

  assign read_needed = {1'b0, read_word[7:3]} < row_limit && {1'b0, read_word[2:0], 2'b00} < column_limit;
  assign read_room = 3'(fifo_count) + 3'(read_pending) < 3'(FIFO_DEPTH);
  assign read_request = busy && !read_word[8] && read_room && read_needed
                        && {1'b0, read_word[7:3]} < fin_rows_valid;
  assign read_issue = busy && !read_word[8] && read_room && (!read_needed || (read_request && fin_gnt));

  assign fin_req = read_request;
  assign fin_addr = read_word[7:0];
  assign ref_ce = read_request && fin_gnt;
  assign ref_addr = read_word[7:0];

  always_ff @(posedge warp_clk) begin
    if (!rst_n) begin
      read_word     <= '0;
      read_pending  <= 1'b0;
      fifo_count    <= '0;
      fifo_write    <= '0;
      fifo_read     <= '0;
      fin_rows_read <= '0;
    end else if (start) begin
      read_word     <= '0;
      read_pending  <= 1'b0;
      fifo_count    <= '0;
      fifo_write    <= '0;
      fifo_read     <= '0;
      fin_rows_read <= '0;
    end else begin
      if (read_issue) begin
        read_word <= read_word + 9'd1;
        if (read_word[2:0] == 3'd7) begin
          fin_rows_read <= {1'b0, read_word[7:3]} + 6'd1;
        end
      end
      read_pending <= read_issue;
      if (read_pending) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(read_pending) - 3'(fifo_pop);
    end
  end

  // Words outside the image are pushed as they come off the port and masked at the tail.
  // Each entry has a clock gate of its own in place of a load multiplexer.
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic entry_clk;

    ofe_clock_gate u_clock_gate (
      .clk       (warp_clk),
      .rst_n     (rst_n),
      .enable    (read_pending && fifo_write == 2'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [127:0] flow_word;
    logic [31:0]  ref_word;

    always_ff @(posedge entry_clk) begin
      flow_word <= fin_rdata;
      ref_word  <= ref_rdata;
    end

    assign fifo_flow[entry] = flow_word;
    assign fifo_ref[entry]  = ref_word;
  end

  // line buffer tail
  logic                 tail_block;
  logic                 tail_inside;
  logic                 tail_ready;
  logic [39:0]          tail_pixel;
  logic [127:0]         head_flow_word;
  logic [31:0]          head_ref_word;

  assign tail_block = tail_index < 12'd1024;
  assign tail_inside = tail_block && {1'b0, tail_index[4:0]} < column_limit
                       && {1'b0, tail_index[9:5]} < row_limit;
  assign tail_ready = !tail_block || fifo_count != '0;
  assign fifo_pop = shift && tail_block && tail_index[1:0] == 2'd3;
  assign head_flow_word = fifo_flow[fifo_read];
  assign head_ref_word = fifo_ref[fifo_read];
  assign tail_pixel = tail_inside ? {head_ref_word[8*tail_index[1:0] +: 8], head_flow_word[32*tail_index[1:0] +: 32]}
                                  : '0;

  // line buffer: entry CENTRE is the consumer's pixel, one row either side
  // The registers that load on every shift and on nothing else sit behind a clock gate
  // enabled by shift, which saves a multiplexer a bit. The flops have an inverted output
  // only, so each entry stores the inverse of the one behind it and every QN drives the
  // next D directly. Entries an odd distance from the tail hold the inverted pixel, and
  // pixel[] gives every entry as the true value.
  logic                 shift_clk;
  logic [39:0]          line [TAIL + 1];
  logic [39:0]          pixel [TAIL + 1];

  ofe_clock_gate u_shift_gate (
    .clk       (warp_clk),
    .rst_n     (rst_n),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    for (int entry = 0; entry < TAIL; entry++) begin
      line[entry] <= ~line[entry + 1];
    end
    line[TAIL] <= tail_pixel;
  end

  for (genvar entry = 0; entry <= TAIL; entry++) begin : g_pixel
    assign pixel[entry] = (TAIL - entry) % 2 == 1 ? ~line[entry] : line[entry];
  end

  // sample position, first stage
  // The tap register holds the flow of the pixel at ADDRESS_TAP plus the sample base. It
  // is loaded from the entry behind the tap on every shift, and the first shift comes at
  // least two cycles after start, when the base is already loaded.
  logic                 ahead_block;
  logic                 ahead_inside;
  logic signed [18:0]   ahead_x;
  logic signed [18:0]   ahead_y;
  logic signed [18:0]   sample_x_next;
  logic signed [18:0]   sample_y_next;

  assign ahead_block = !ahead_index[11] && !ahead_index[10];
  assign ahead_inside = ahead_block && {1'b0, ahead_index[4:0]} < column_limit
                        && {1'b0, ahead_index[9:5]} < row_limit;
  assign sample_x_next = ahead_x + $signed({9'd0, ahead_index[4:0], 5'd0});
  assign sample_y_next = ahead_y + $signed({9'd0, ahead_index[9:5], 5'd0});

  always_ff @(posedge shift_clk) begin
    ahead_x <= 19'(signed'(pixel[ADDRESS_TAP + 1][15:0])) + sample_x_base;
    ahead_y <= 19'(signed'(pixel[ADDRESS_TAP + 1][31:16])) + sample_y_base;
  end

  logic signed [18:0]   sample_x;
  logic signed [18:0]   sample_y;
  logic                 sample_inside;

  always_ff @(posedge warp_clk) begin
    if (!rst_n) begin
      sample_inside <= 1'b0;
    end else if (start) begin
      sample_inside <= 1'b0;
    end else if (shift) begin
      sample_inside <= ahead_inside;
    end
  end

  always_ff @(posedge shift_clk) begin
    sample_x <= sample_x_next;
    sample_y <= sample_y_next;
  end

  // sample position, window clamp and word addresses
  logic                 sample_outside;
  logic                 clamped;
  logic [10:0]          clamped_x;
  logic [10:0]          clamped_y;
  logic [5:0]           x0;
  logic [5:0]           y0;
  logic [1:0]           x1_word;
  logic [5:0]           y1;
  logic [3:0][7:0]      word_addresses;

  function automatic logic [10:0] window_clamp(input logic signed [18:0] value);
    if (value < 19'sd64) begin
      return 11'd64;
    end else if (value > 19'sd1951) begin
      return 11'd1951;
    end else begin
      return value[10:0];
    end
  endfunction

  assign sample_outside = sample_x < outside_x_low || sample_x > outside_x_high
                          || sample_y < outside_y_low || sample_y > outside_y_high;
  assign clamped = sample_x < 19'sd64 || sample_x > 19'sd1951 || sample_y < 19'sd64 || sample_y > 19'sd1951;
  assign clamped_x = window_clamp(sample_x);
  assign clamped_y = window_clamp(sample_y);
  assign x0 = clamped_x[10:5];
  assign y0 = clamped_y[10:5];
  assign x1_word = 2'((x0 + 6'd1) >> 4);
  assign y1 = y0 + 6'd1;
  assign word_addresses = {{y1, x1_word}, {y1, x0[5:4]}, {y0, x1_word}, {y0, x0[5:4]}};

  // target row cache
  logic                 head_data;
  logic                 head_clamped;
  logic [4:0]           head_fx;
  logic [4:0]           head_fy;
  logic [7:0]           head_t00;
  logic [7:0]           head_t01;
  logic [7:0]           head_t10;
  logic [7:0]           head_t11;

  ofe_warp_cache #(
    .LINES     (8),
    .LOOKAHEAD (LOOKAHEAD)
  ) u_cache (
    .clk          (warp_clk),
    .shift_clk    (shift_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (start),
    .shift        (shift),
    .position     (position),
    .in_data      (sample_inside && !clamped && !sample_outside),
    .in_clamped   (sample_inside && clamped),
    .in_x_low     (x0[3:0]),
    .in_fx        (clamped_x[4:0]),
    .in_fy        (clamped_y[4:0]),
    .in_addr      (word_addresses),
    .tgt_ce       (tgt_ce),
    .tgt_addr     (tgt_addr),
    .tgt_rdata    (tgt_rdata),
    .head_ready   (head_ready),
    .head_data    (head_data),
    .head_clamped (head_clamped),
    .head_fx      (head_fx),
    .head_fy      (head_fy),
    .head_t00     (head_t00),
    .head_t01     (head_t01),
    .head_t10     (head_t10),
    .head_t11     (head_t11)
  );

  assign shift = active && tail_ready && head_ready;
  assign consume = shift && !position[11];

  // consumer's pixel and its edges
  logic [4:0]           pixel_x;
  logic [4:0]           pixel_y;
  logic                 pixel_inside;
  logic [3:0]           edge_open;
  logic [3:0][7:0]      neighbour_ref;
  logic [3:0][15:0]     neighbour_u;
  logic [3:0][15:0]     neighbour_v;

  assign pixel_x = position[4:0];
  assign pixel_y = position[9:5];
  assign pixel_inside = {1'b0, pixel_x} < column_limit && {1'b0, pixel_y} < row_limit;
  assign edge_open[0] = pixel_inside && pixel_x != 5'd31 && {1'b0, pixel_x} + 6'd1 < column_limit;
  assign edge_open[1] = pixel_inside && pixel_x != 5'd0;
  assign edge_open[2] = pixel_inside && pixel_y != 5'd0;
  assign edge_open[3] = pixel_inside && pixel_y != 5'd31 && {1'b0, pixel_y} + 6'd1 < row_limit;

  always_comb begin
    logic [39:0] neighbour [4];
    neighbour[0] = pixel[CENTRE + 1];
    neighbour[1] = pixel[CENTRE - 1];
    neighbour[2] = pixel[CENTRE - SPAN];
    neighbour[3] = pixel[CENTRE + SPAN];
    for (int k = 0; k < 4; k++) begin
      neighbour_u[k]   = neighbour[k][15:0];
      neighbour_v[k]   = neighbour[k][31:16];
      neighbour_ref[k] = neighbour[k][39:32];
    end
  end

  // linearization
  logic                 pre_valid;
  logic                 out_valid;
  logic [127:0]         out_coef;

  ofe_warp_linearize u_linearize (
    .clk       (warp_clk),
    .rst_n     (rst_n),
    .in_valid  (consume),
    .in_t00    (head_t00),
    .in_t01    (head_t01),
    .in_t10    (head_t10),
    .in_t11    (head_t11),
    .in_fx     (head_fx),
    .in_fy     (head_fy),
    .in_data   (head_data),
    .in_ref    (pixel[CENTRE][39:32]),
    .in_u      (pixel[CENTRE][15:0]),
    .in_v      (pixel[CENTRE][31:16]),
    .in_open   (edge_open),
    .in_ref_k  (neighbour_ref),
    .in_u_k    (neighbour_u),
    .in_v_k    (neighbour_v),
    .alpha     (alpha_block),
    .epsilon   (epsilon_block),
    .eps_term  (eps_term),
    .pre_valid (pre_valid),
    .out_valid (out_valid),
    .out_coef  (out_coef)
  );

  // load bus
  // The pixel that enters the output register is the oldest one still in the pipeline, so
  // its flow is read back from the line buffer, as many entries behind the consumer as
  // there are pixels in flight.
  logic [4:0]           in_flight;
  logic [9:0]           out_count;
  logic                 out_last;

  assign done_next = ld_valid && out_last;

  always_ff @(posedge warp_clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      out_count <= '0;
      out_last  <= 1'b0;
      ld_first  <= 1'b0;
      ld_flow   <= '0;
      done      <= 1'b0;
      stall     <= 1'b0;
      clamp     <= 1'b0;
    end else if (start) begin
      in_flight <= '0;
      out_count <= '0;
      out_last  <= 1'b0;
      ld_first  <= 1'b0;
      ld_flow   <= '0;
      done      <= 1'b0;
      stall     <= 1'b0;
      clamp     <= 1'b0;
    end else begin
      in_flight <= in_flight + 5'(consume) - 5'(pre_valid);
      if (pre_valid) begin
        out_count <= out_count + 10'd1;
      end
      out_last <= pre_valid && out_count == 10'd1023;
      ld_first <= pre_valid && out_count == 10'd0;
      ld_flow  <= pre_valid ? pixel[CENTRE - int'(in_flight)][31:0] : '0;
      done     <= done_next;
      stall    <= active && !shift && warm == 2'd2;
      clamp    <= consume && head_clamped;
    end
  end

  assign ld_valid = out_valid;
  assign ld_coef = out_coef;

endmodule
