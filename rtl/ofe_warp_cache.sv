// Target row cache of the warp unit
//
// Holds LINES words of the target window, tagged by their SRAM address, and a queue of
// the next LOOKAHEAD pixels' word addresses. The fetch pointer walks that queue ahead of
// the consumer, resolving up to two pixels a cycle against the tags and reading at most
// one missing word a cycle, so words are in the cache before their pixel is consumed.
// Each line keeps the index of the last examined pixel that uses it, and a line is only
// replaced once the consumer has passed that pixel.
module ofe_warp_cache #(
  parameter int LINES = 8,
  parameter int LOOKAHEAD = 8
) (
  input  logic                    clk,
  input  logic                    shift_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clear,
  input  logic                    shift,
  input  logic signed [11:0]      position,

  input  logic                    in_data,
  input  logic                    in_clamped,
  input  logic [3:0]              in_x_low,
  input  logic [4:0]              in_fx,
  input  logic [4:0]              in_fy,
  input  logic [3:0][7:0]         in_addr,

  output logic                    tgt_ce,
  output logic [7:0]              tgt_addr,
  input  logic [127:0]            tgt_rdata,

  output logic                    head_ready,
  output logic                    head_data,
  output logic                    head_clamped,
  output logic [4:0]              head_fx,
  output logic [4:0]              head_fy,
  output logic [7:0]              head_t00,
  output logic [7:0]              head_t01,
  output logic [7:0]              head_t10,
  output logic [7:0]              head_t11
);

  localparam int SLOT_WIDTH = $clog2(LINES);
  localparam int POINTER_WIDTH = $clog2(LOOKAHEAD + 1);

  typedef logic [SLOT_WIDTH-1:0] slot_t;

  // lines
  logic [LINES-1:0]               line_alloc;
  logic [LINES-1:0]               line_ready;
  logic [7:0]                     line_tag [LINES];
  logic [9:0]                     line_stamp [LINES];
  logic [127:0]                   line_word [LINES];

  // pixel queue, entry 0 is the consumer's pixel
  logic [LOOKAHEAD-1:0]           queue_data;
  logic [LOOKAHEAD-1:0]           queue_clamped;
  logic [3:0]                     queue_x_low [LOOKAHEAD];
  logic [4:0]                     queue_fx [LOOKAHEAD];
  logic [4:0]                     queue_fy [LOOKAHEAD];
  logic [3:0][7:0]                queue_addr [LOOKAHEAD];
  logic [3:0][SLOT_WIDTH-1:0]     queue_slot [LOOKAHEAD];

  logic [POINTER_WIDTH-1:0]       fetch_pointer;
  logic [SLOT_WIDTH-1:0]          round_robin;
  logic                           fill_pending;
  slot_t                          fill_slot;

  // Examined pixels. The words of the two pixels at the fetch pointer are kept in
  // registers, loaded from the queue a cycle ahead, so that the tag match starts from
  // flip-flops rather than from a queue multiplexer.
  logic [1:0]                     examine_present;
  logic [1:0]                     examine_data;
  logic [3:0][7:0]                examine_addr [2];
  logic [1:0]                     present;
  logic [7:0]                     word_need;
  logic [7:0][7:0]                word_addr;

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      present[pixel] = examine_present[pixel];
      for (int word = 0; word < 4; word++) begin
        word_addr[pixel*4 + word] = examine_addr[pixel][word];
        word_need[pixel*4 + word] = examine_present[pixel] && examine_data[pixel];
      end
    end
  end

  // Queue entries zero to three places past the pointer, for the next examined pixels.
  // When the queue shifts, its new entry counts as the place just past the end.
  logic [3:0]                     next_present;
  logic [3:0]                     next_data;
  logic [3:0][7:0]                next_addr [4];

  always_comb begin
    for (int place = 0; place < 4; place++) begin
      int index;
      index = int'(fetch_pointer) + place;
      next_present[place] = index < LOOKAHEAD || (index == LOOKAHEAD && shift);
      next_data[place] = in_data;
      next_addr[place] = in_addr;
      if (place < 2) begin
        if (examine_present[place]) begin
          next_data[place] = examine_data[place];
          next_addr[place] = examine_addr[place];
        end
      end else begin
        for (int entry = 0; entry < LOOKAHEAD; entry++) begin
          if (entry == index) begin
            next_data[place] = queue_data[entry];
            next_addr[place] = queue_addr[entry];
          end
        end
      end
    end
  end

  // pairwise equal words
  logic [7:0]                     same_word [8];

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      for (int other = 0; other < 8; other++) begin
        same_word[word][other] = word_addr[word] == word_addr[other];
      end
    end
  end

  // tag match
  logic [LINES-1:0]               hit_line [8];
  logic [7:0]                     word_hit;
  logic [7:0]                     word_miss;
  logic [LINES-1:0]               used_first;
  logic [LINES-1:0]               used_second;

  always_comb begin
    used_first = '0;
    used_second = '0;
    for (int word = 0; word < 8; word++) begin
      for (int line = 0; line < LINES; line++) begin
        hit_line[word][line] = line_alloc[line] && line_tag[line] == word_addr[word];
      end
      word_hit[word] = |hit_line[word];
      word_miss[word] = word_need[word] && !word_hit[word];
      if (word_need[word] && word < 4) begin
        used_first = used_first | hit_line[word];
      end
      if (word_need[word] && word >= 4) begin
        used_second = used_second | hit_line[word];
      end
    end
  end

  // first missing word
  logic [7:0]                     first_miss;
  logic                           any_miss;
  logic [7:0]                     miss_addr;

  always_comb begin
    logic earlier;
    earlier = 1'b0;
    miss_addr = '0;
    for (int word = 0; word < 8; word++) begin
      first_miss[word] = word_miss[word] && !earlier;
      earlier = earlier || word_miss[word];
      if (first_miss[word]) begin
        miss_addr = word_addr[word];
      end
    end
    any_miss = earlier;
  end

  // Victim: a line that no waiting pixel uses, oldest allocation first. It is chosen a
  // cycle ahead, so that the replacement search stays off the path from the tag match to
  // the read, and it is only dropped if the pixels examined now use it.
  logic [LINES-1:0]               candidate;
  slot_t                          victim;
  logic                           victim_valid;
  logic                           victim_found;
  slot_t                          other_victim;
  logic                           other_found;

  assign victim_found = victim_valid && !used_first[victim] && !used_second[victim];

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      logic passed;
      passed = !position[11] && {1'b0, line_stamp[line]} < position[10:0];
      candidate[line] = (!line_alloc[line] || passed) && !used_first[line] && !used_second[line];
    end
    other_found = 1'b0;
    other_victim = '0;
    for (int step = LINES - 1; step >= 0; step--) begin
      slot_t line;
      line = round_robin + slot_t'(step);
      if (candidate[line] && line != victim) begin
        other_found = 1'b1;
        other_victim = line;
      end
    end
  end

  logic                           allocate;

  assign allocate = any_miss && victim_found;
  assign tgt_ce = allocate;
  assign tgt_addr = miss_addr;

  // resolution of the examined pixels
  // A pixel resolves when each of its words hits or is the word read now. Since the read
  // takes the first missing word, that is the case when every missing word up to the
  // pixel's last is the same word, which we check pairwise to keep the first-miss search
  // off this path.
  logic                           miss_first;
  logic                           same_first;
  logic                           same_both;
  logic                           resolve_first;
  logic                           resolve_second;
  slot_t                          word_slot [8];

  always_comb begin
    same_first = 1'b1;
    same_both = 1'b1;
    for (int word = 0; word < 8; word++) begin
      for (int other = word + 1; other < 8; other++) begin
        if (word_miss[word] && word_miss[other] && !same_word[word][other]) begin
          same_both = 1'b0;
          if (other < 4) begin
            same_first = 1'b0;
          end
        end
      end
      word_slot[word] = victim;
      for (int line = 0; line < LINES; line++) begin
        if (hit_line[word][line]) begin
          word_slot[word] = slot_t'(line);
        end
      end
    end
  end

  assign miss_first = |word_miss[3:0];
  assign resolve_first = present[0] && (!miss_first || (allocate && same_first));
  assign resolve_second = resolve_first && present[1] && (!any_miss || (allocate && same_both));

  // line state
  // A line that an examined pixel uses takes that pixel's index as its stamp whether or
  // not the pixel resolves now, which keeps the resolution off the stamp path. The stamp
  // never falls below the index of a resolved pixel, since the examined pixels come after
  // all of them. The line allocated now is used by the second pixel whenever one of its
  // words is the word read, also when the first pixel missed that word first.
  logic [9:0]                     stamp_base;
  logic [9:0]                     stamp_next;
  logic                           second_needs_read;
  logic                           allocate_second;
  logic [LINES-1:0]               stamp_update;
  logic [LINES-1:0]               stamp_second;

  always_comb begin
    logic earlier;
    earlier = 1'b0;
    second_needs_read = 1'b0;
    for (int word = 0; word < 4; word++) begin
      for (int other = 4; other < 8; other++) begin
        if (word_miss[word] && !earlier && word_miss[other] && same_word[word][other]) begin
          second_needs_read = 1'b1;
        end
      end
      earlier = earlier || word_miss[word];
    end
    if (!miss_first && |word_miss[7:4]) begin
      second_needs_read = 1'b1;
    end
  end

  assign stamp_base = 10'(position + 12'(fetch_pointer));
  assign stamp_next = stamp_base + 10'd1;
  assign allocate_second = allocate && second_needs_read;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      stamp_update[line] = used_first[line] || used_second[line] || (allocate && victim == slot_t'(line));
      stamp_second[line] = used_second[line] || (allocate_second && victim == slot_t'(line));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_alloc   <= '0;
      line_ready   <= '0;
      fill_pending <= 1'b0;
      fill_slot    <= '0;
      round_robin  <= '0;
      victim       <= '0;
      victim_valid <= 1'b1;
    end else if (clear) begin
      line_alloc   <= '0;
      line_ready   <= '0;
      fill_pending <= 1'b0;
      fill_slot    <= '0;
      round_robin  <= '0;
      victim       <= '0;
      victim_valid <= 1'b1;
    end else begin
      if (!allocate && candidate[victim]) begin
        victim_valid <= 1'b1;
      end else begin
        victim       <= other_victim;
        victim_valid <= other_found;
      end
      if (fill_pending) begin
        line_ready[fill_slot] <= 1'b1;
      end
      if (allocate) begin
        line_alloc[victim] <= 1'b1;
        line_ready[victim] <= 1'b0;
        round_robin        <= victim + slot_t'(1);
      end
      fill_pending <= allocate;
      fill_slot    <= victim;
    end
  end

  // Each line's word has a clock gate of its own in place of a load multiplexer.
  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic line_clk;

    ofe_clock_gate u_clock_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (fill_pending && fill_slot == slot_t'(line)),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    logic [127:0] word;

    always_ff @(posedge line_clk) begin
      word <= tgt_rdata;
    end

    assign line_word[line] = word;
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      line_tag[victim] <= miss_addr;
    end
    for (int line = 0; line < LINES; line++) begin
      if (stamp_update[line]) begin
        line_stamp[line] <= stamp_second[line] ? stamp_next : stamp_base;
      end
    end
  end

  // queue and examined pixels
  logic [POINTER_WIDTH-1:0]       pointer_shifted;

  assign pointer_shifted = fetch_pointer - POINTER_WIDTH'(shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pointer   <= '0;
      queue_data      <= '0;
      examine_present <= '0;
      examine_data    <= '0;
    end else if (clear) begin
      fetch_pointer   <= '0;
      queue_data      <= '0;
      examine_present <= 2'b11;
      examine_data    <= '0;
    end else begin
      if (resolve_second) begin
        fetch_pointer <= pointer_shifted + POINTER_WIDTH'(2);
      end else if (resolve_first) begin
        fetch_pointer <= pointer_shifted + POINTER_WIDTH'(1);
      end else begin
        fetch_pointer <= pointer_shifted;
      end
      if (shift) begin
        queue_data <= {in_data, queue_data[LOOKAHEAD-1:1]};
      end
      if (resolve_second) begin
        examine_present <= next_present[3:2];
        examine_data    <= next_data[3:2];
      end else if (resolve_first) begin
        examine_present <= next_present[2:1];
        examine_data    <= next_data[2:1];
      end else begin
        examine_present <= next_present[1:0];
        examine_data    <= next_data[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_second) begin
      examine_addr[0] <= next_addr[2];
      examine_addr[1] <= next_addr[3];
    end else if (resolve_first) begin
      examine_addr[0] <= next_addr[1];
      examine_addr[1] <= next_addr[2];
    end else begin
      examine_addr[0] <= next_addr[0];
      examine_addr[1] <= next_addr[1];
    end
  end

  // The queue moves on the shift clock, which only runs when shift is high. As in the line
  // buffer, the pixel fields are inverted from one entry to the next, so that each QN
  // drives the next D directly, and entries an odd distance from the tail hold them
  // inverted. The word addresses keep their polarity. Synthesis merges their repeated
  // fields, and the top's sign-off lists those merged flops by name for its rtl check.
  localparam bit HEAD_INVERTED = (LOOKAHEAD - 1) % 2 == 1;

  always_ff @(posedge shift_clk) begin
    for (int entry = 0; entry < LOOKAHEAD - 1; entry++) begin
      queue_clamped[entry] <= ~queue_clamped[entry + 1];
      queue_x_low[entry]   <= ~queue_x_low[entry + 1];
      queue_fx[entry]      <= ~queue_fx[entry + 1];
      queue_fy[entry]      <= ~queue_fy[entry + 1];
      queue_addr[entry]    <= queue_addr[entry + 1];
    end
    queue_clamped[LOOKAHEAD-1] <= in_clamped;
    queue_x_low[LOOKAHEAD-1]   <= in_x_low;
    queue_fx[LOOKAHEAD-1]      <= in_fx;
    queue_fy[LOOKAHEAD-1]      <= in_fy;
    queue_addr[LOOKAHEAD-1]    <= in_addr;
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int entry = 0; entry < LOOKAHEAD - 1; entry++) begin
        queue_slot[entry] <= queue_slot[entry + 1];
      end
    end
    // The examined pixels' lines are written whether or not they resolve. A pixel is
    // examined until it resolves, so the last write is the one it keeps, and no resolved
    // pixel is written again.
    for (int entry = 0; entry < LOOKAHEAD; entry++) begin
      if (int'(fetch_pointer) - int'(shift) == entry) begin
        queue_slot[entry] <= {word_slot[3], word_slot[2], word_slot[1], word_slot[0]};
      end
      if (int'(fetch_pointer) + 1 - int'(shift) == entry) begin
        queue_slot[entry] <= {word_slot[7], word_slot[6], word_slot[5], word_slot[4]};
      end
    end
  end

  // consumer's pixel
  logic [135:0]                   top_row;
  logic [135:0]                   bottom_row;
  logic [4:0]                     byte_index;

  assign head_data = queue_data[0];
  assign head_clamped = queue_clamped[0] ^ HEAD_INVERTED;
  assign head_fx = HEAD_INVERTED ? ~queue_fx[0] : queue_fx[0];
  assign head_fy = HEAD_INVERTED ? ~queue_fy[0] : queue_fy[0];
  assign head_ready = fetch_pointer != '0
                      && (!queue_data[0]
                          || (line_ready[queue_slot[0][0]] && line_ready[queue_slot[0][1]]
                              && line_ready[queue_slot[0][2]] && line_ready[queue_slot[0][3]]));

  assign top_row = {line_word[queue_slot[0][1]][7:0], line_word[queue_slot[0][0]]};
  assign bottom_row = {line_word[queue_slot[0][3]][7:0], line_word[queue_slot[0][2]]};
  assign byte_index = {1'b0, HEAD_INVERTED ? ~queue_x_low[0] : queue_x_low[0]};
  assign head_t00 = top_row[8*byte_index +: 8];
  assign head_t01 = top_row[8*(byte_index + 5'd1) +: 8];
  assign head_t10 = bottom_row[8*byte_index +: 8];
  assign head_t11 = bottom_row[8*(byte_index + 5'd1) +: 8];

endmodule
