// Read data side of the AXI master. Each beat is tagged from the burst descriptors, held in
// a stage register for one cycle and then written straight into its buffer: target beats
// realigned and clamped to the window, reference beats into the staging words of the target
// half being filled, flow-in beats into a short queue in front of the flow-in buffer, and the
// centre beat into the window shift. A target beat writes at most one word of its own in that
// cycle. The words that a clamped row has left over are written in later cycles in which the
// target port is free, a word of one fill byte from the fill queue and the one word that needs
// the row's last beat from the previous-beat register.
module ofe_axi_rx #(
  parameter int BURSTS     = 16,
  parameter int FILL_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // read data channel
  input  logic         rvalid,
  input  logic [127:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  output logic         read_error,

  // burst descriptors, pushed with each read address
  input  logic         desc_push,
  input  logic [1:0]   desc_kind,
  input  logic         desc_buf,
  input  logic         desc_row_end,
  input  logic         desc_kind_end,
  output logic         desc_full,

  // credit returns
  output logic         fill_done,
  output logic         wide_written,

  // block being fetched
  input  logic         block_start,
  input  logic [1:0]   centre_lane,
  input  logic [5:0]   ref_rows,
  input  logic         ref_two_halves,
  input  logic [2:0]   ref_words_first,
  input  logic [2:0]   ref_words_second,
  input  logic         fetch_buf,
  output logic         centre_valid,
  output logic [11:0]  shift_u,
  output logic [11:0]  shift_v,
  output logic         copy_done,

  // window constants, word j in bits of index j
  input  logic [3:0]   win_offset,
  input  logic [3:0]   win_right_byte,
  input  logic [11:0]  win_emit_beat,
  input  logic [3:0]   win_low_current,
  input  logic [19:0]  win_left_count,
  input  logic [19:0]  win_right_start,
  input  logic [3:0]   win_deferred,
  input  logic [3:0]   win_fill,

  // completion
  output logic         window_open,
  output logic         window_done,
  output logic         window_buf,
  output logic         fin_row_done,
  output logic         fin_block_done,

  // buffer ports
  output logic         tgt_ce,
  output logic         tgt_we,
  output logic         tgt_buf,
  output logic [7:0]   tgt_addr,
  output logic [127:0] tgt_wdata,
  input  logic [127:0] tgt_rdata0,
  input  logic [127:0] tgt_rdata1,
  output logic         ref_we,
  output logic         ref_buf,
  output logic [7:0]   ref_addr,
  output logic [31:0]  ref_wdata,
  output logic         fin_we,
  output logic [7:0]   fin_addr,
  output logic [127:0] fin_wdata,
  input  logic         fin_req,
  output logic         fin_gnt
);

  localparam logic [1:0] KIND_CENTRE = 2'd0;
  localparam logic [1:0] KIND_REF    = 2'd1;
  localparam logic [1:0] KIND_TGT    = 2'd2;
  localparam logic [1:0] KIND_FIN    = 2'd3;

  localparam int DESC_BITS = $clog2(BURSTS);

  // descriptor queue, one entry a burst in flight
  // Rows of a kind come back in order from row 0, so the row and the beat within it are
  // counted here and only the row and kind ends travel with the burst.
  typedef struct packed {
    logic [1:0] kind;
    logic       buffer;
    logic       row_end;
    logic       kind_end;
  } desc_t;

  desc_t                desc_mem [BURSTS];
  logic [DESC_BITS-1:0] desc_wr;
  logic [DESC_BITS-1:0] desc_rd;
  logic [DESC_BITS:0]   desc_count;
  desc_t                desc_head;
  logic [5:0]           row_count;
  logic [2:0]           beat_count;
  logic                 row_end;
  logic                 kind_end;
  logic                 desc_pop;

  assign desc_head = desc_mem[desc_rd];
  assign desc_full = (desc_count == (DESC_BITS + 1)'(BURSTS));
  assign desc_pop  = rvalid & rlast;
  assign row_end   = desc_pop & desc_head.row_end;
  assign kind_end  = desc_pop & desc_head.kind_end;

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_mem[desc_wr] <= '{desc_kind, desc_buf, desc_row_end, desc_kind_end};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_wr    <= '0;
      desc_rd    <= '0;
      desc_count <= '0;
      row_count  <= '0;
      beat_count <= '0;
    end else begin
      if (desc_push) begin
        desc_wr <= desc_wr + 1'b1;
      end
      if (desc_pop) begin
        desc_rd <= desc_rd + 1'b1;
      end
      desc_count <= desc_count + {{DESC_BITS{1'b0}}, desc_push} - {{DESC_BITS{1'b0}}, desc_pop};
      if (kind_end) begin
        row_count <= '0;
      end else if (row_end) begin
        row_count <= row_count + 6'd1;
      end
      if (row_end) begin
        beat_count <= '0;
      end else if (rvalid) begin
        beat_count <= beat_count + 3'd1;
      end
    end
  end

  // error responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error <= 1'b0;
    end else begin
      read_error <= rvalid & (rresp != 2'b00);
    end
  end

  // stage register
  // Tag and data load in every cycle and count only with stage_valid, which saves their hold
  // multiplexers.
  typedef struct packed {
    logic [1:0] kind;
    logic       buffer;
    logic [5:0] row;
    logic [2:0] beat;
    logic       row_end;
    logic       kind_end;
    logic       own;
    logic [1:0] own_word;
    logic       wide;
  } tag_t;

  logic         stage_valid;
  tag_t         stage;
  logic [127:0] stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= rvalid;
    end
  end

  // words that the arriving beat completes, decoded a cycle ahead
  logic [3:0] at_beat;
  logic [1:0] own_word;

  always_comb begin
    own_word = '0;
    for (int j = 0; j < 4; j++) begin
      at_beat[j] = (win_emit_beat[3 * j +: 3] == beat_count);
      if (at_beat[j] && !win_deferred[j]) begin
        own_word = 2'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage      <= '{desc_head.kind, desc_head.buffer, row_count, beat_count, row_end, kind_end,
                    (at_beat & ~win_deferred) != 4'd0, own_word,
                    (at_beat & win_deferred & ~win_fill) != 4'd0};
    stage_data <= rdata;
  end

  logic take_centre;
  logic take_ref;
  logic take_tgt;
  logic take_fin;

  assign take_centre = stage_valid & (stage.kind == KIND_CENTRE);
  assign take_ref    = stage_valid & (stage.kind == KIND_REF);
  assign take_tgt    = stage_valid & (stage.kind == KIND_TGT);
  assign take_fin    = stage_valid & (stage.kind == KIND_FIN);

  // centre beat
  logic [15:0] centre_u;
  logic [15:0] centre_v;
  logic [16:0] rounded_u;
  logic [16:0] rounded_v;

  assign centre_u  = stage_data[32 * centre_lane +: 16];
  assign centre_v  = stage_data[32 * centre_lane + 16 +: 16];
  assign rounded_u = {centre_u[15], centre_u} + 17'd16;
  assign rounded_v = {centre_v[15], centre_v} + 17'd16;

  logic unused_rounding;
  assign unused_rounding = ^{rounded_u[4:0], rounded_v[4:0], ref_rows[5]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid <= 1'b0;
    end else if (block_start) begin
      centre_valid <= 1'b0;
    end else if (take_centre) begin
      centre_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_centre) begin
      shift_u <= rounded_u[16:5];
      shift_v <= rounded_v[16:5];
    end
  end

  // reference staging
  logic [6:0] staged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= '0;
    end else if (block_start) begin
      staged <= '0;
    end else if (take_ref) begin
      staged <= staged + 7'd1;
    end
  end

  // words of the target beat
  logic [3:0] fill_words;
  logic       write_own;
  logic       push_wide;
  logic       push_fill;

  assign fill_words = win_deferred & win_fill;
  assign write_own  = take_tgt & stage.own;
  assign push_wide  = take_tgt & stage.wide;
  assign push_fill  = take_tgt & stage.row_end & (fill_words != 4'd0);

  // left-over words
  // The wide word of a row lies wholly in its last beat, so it is written from the
  // previous-beat register in the next free cycle. The credit makes sure that this comes
  // before the next target beat that writes a word of its own.
  localparam int FILL_BITS = $clog2(FILL_DEPTH);

  logic                 wide_pending;
  logic [5:0]           wide_row;
  logic [1:0]           wide_word;
  logic                 port_free;
  logic                 serve_wide;
  logic                 serve_fill;
  logic [127:0]         previous;
  logic [FILL_BITS:0]   fill_count;

  always_comb begin
    wide_word = '0;
    for (int j = 0; j < 4; j++) begin
      if (win_deferred[j] && !win_fill[j]) begin
        wide_word = 2'(j);
      end
    end
  end

  assign port_free  = ~take_ref & ~write_own;
  assign serve_wide = port_free & wide_pending;
  assign serve_fill = port_free & ~wide_pending & (fill_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wide_pending <= 1'b0;
    end else if (push_wide) begin
      wide_pending <= 1'b1;
    end else if (serve_wide) begin
      wide_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push_wide) begin
      wide_row <= stage.row;
    end
  end

  // The previous beat sits behind its own clock gate, in place of 128 hold multiplexers.
  logic previous_clk;
  logic [7:0] stage_right;
  logic [7:0] previous_right;

  assign stage_right = stage_data[8 * win_right_byte +: 8];

  ofe_clock_gate u_previous_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (take_tgt),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous       <= stage_data;
    previous_right <= stage_right;
  end

  always_ff @(posedge clk) begin
    if (rst_n && take_tgt) begin
      assert (!wide_pending || serve_wide);
    end
  end

  // fill queue
  // One entry a row, pushed with its last beat: byte 0 of its first beat for the fill words
  // left of the image and the last pixel's byte for those right of it. Every row of a window
  // has the same fill words, so entry k belongs to row k.
  typedef struct packed {
    logic [7:0] left;
    logic [7:0] right;
  } fill_t;

  fill_t                fill_mem [FILL_DEPTH];
  logic [FILL_BITS-1:0] fill_wr;
  logic [FILL_BITS-1:0] fill_rd;
  fill_t                fill_head;
  fill_t                fill_new;
  logic [7:0]           first_byte;
  logic [5:0]           fill_row;
  logic [3:0]           fill_served;
  logic [3:0]           fill_remaining;
  logic [1:0]           fill_word;
  logic [3:0]           fill_next;
  logic [7:0]           fill_byte;
  logic                 fill_pop;

  assign fill_head = fill_mem[fill_rd];
  assign fill_remaining = fill_words & ~fill_served;

  always_comb begin
    fill_word = '0;
    for (int j = 3; j >= 0; j--) begin
      if (fill_remaining[j]) begin
        fill_word = 2'(j);
      end
    end
  end

  assign fill_next = fill_served | (4'd1 << fill_word);
  assign fill_pop  = serve_fill & ((fill_words & ~fill_next) == 4'd0);
  assign fill_byte = win_left_count[5 * fill_word + 4] ? fill_head.left : fill_head.right;

  always_ff @(posedge clk) begin
    if (take_tgt && stage.beat == 3'd0) begin
      first_byte <= stage_data[7:0];
    end
  end

  assign fill_new = '{(stage.beat == 3'd0) ? stage_data[7:0] : first_byte, stage_right};

  for (genvar i = 0; i < FILL_DEPTH; i++) begin : g_fill_entry
    logic  entry_clk;
    fill_t entry;

    ofe_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (push_fill && fill_wr == FILL_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= fill_new;
    end

    assign fill_mem[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_wr     <= '0;
      fill_rd     <= '0;
      fill_count  <= '0;
      fill_served <= '0;
      fill_row    <= '0;
    end else begin
      if (push_fill) begin
        fill_wr <= (fill_wr == FILL_BITS'(FILL_DEPTH - 1)) ? '0 : fill_wr + 1'b1;
      end
      if (fill_pop) begin
        fill_rd <= (fill_rd == FILL_BITS'(FILL_DEPTH - 1)) ? '0 : fill_rd + 1'b1;
      end
      fill_count <= fill_count + {{FILL_BITS{1'b0}}, push_fill} - {{FILL_BITS{1'b0}}, fill_pop};
      if (fill_pop) begin
        fill_served <= '0;
      end else if (serve_fill) begin
        fill_served <= fill_next;
      end
      if (window_done) begin
        fill_row <= '0;
      end else if (fill_pop) begin
        fill_row <= fill_row + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && push_fill) begin
      assert (fill_count != (FILL_BITS + 1)'(FILL_DEPTH) || fill_pop);
    end
  end

  assign fill_done    = fill_pop;
  assign wide_written = serve_wide;

  // target realignment
  // A fill word takes its byte through the fill path alone, and a reference beat passes with
  // the shift and both masks cleared.
  logic [1:0]   word;
  logic [127:0] source;
  logic [127:0] other;
  logic [3:0]   offset;
  logic [4:0]   left_count;
  logic [4:0]   right_start;
  logic [255:0] pair;
  logic [127:0] shifted;
  logic [7:0]   left_fill;
  logic [7:0]   right_fill;
  logic [127:0] aligned;

  always_comb begin
    word = stage.own_word;
    if (serve_wide) begin
      word = wide_word;
    end else if (serve_fill) begin
      word = fill_word;
    end
    source      = serve_wide ? previous : stage_data;
    other       = (take_ref | win_low_current[word]) ? source : previous;
    offset      = win_offset;
    left_count  = win_left_count[5 * word +: 5];
    right_start = win_right_start[5 * word +: 5];
    if (take_ref) begin
      offset      = '0;
      left_count  = '0;
      right_start = 5'd16;
    end
  end

  assign pair       = {source, other};
  assign shifted    = pair[8 * offset +: 128];
  assign left_fill  = serve_fill ? fill_byte : source[7:0];
  assign right_fill = serve_fill ? fill_byte : serve_wide ? previous_right : stage_right;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (5'(i) < left_count) begin
        aligned[8 * i +: 8] = left_fill;
      end else if (5'(i) >= right_start) begin
        aligned[8 * i +: 8] = right_fill;
      end else begin
        aligned[8 * i +: 8] = shifted[8 * i +: 8];
      end
    end
  end

  // flow-in queue
  // The warp unit's reads of the flow-in buffer come first. A beat that meets one waits in
  // a short queue, and a beat that finds the queue empty and the port free is written at
  // once. The warp unit is refused only in a cycle in which a beat arrives at a full queue,
  // which then writes its head to make room.
  localparam int FIN_DEPTH = 3;
  localparam int FIN_BITS  = $clog2(FIN_DEPTH);

  typedef struct packed {
    logic [127:0] data;
    logic [7:0]   addr;
    logic         row_end;
    logic         kind_end;
  } fin_t;

  fin_t                fin_mem [FIN_DEPTH];
  fin_t                fin_head;
  fin_t                fin_new;
  logic [FIN_BITS-1:0] fin_wr;
  logic [FIN_BITS-1:0] fin_rd;
  logic [FIN_BITS:0]   fin_count;
  logic                fin_waiting;
  logic                fin_full;
  logic                fin_push;
  logic                fin_pop;

  assign fin_new     = '{stage_data, {stage.row[4:0], stage.beat}, stage.row_end, stage.kind_end};
  assign fin_head    = fin_waiting ? fin_mem[fin_rd] : fin_new;
  assign fin_waiting = (fin_count != '0);
  assign fin_full    = (fin_count == (FIN_BITS + 1)'(FIN_DEPTH));
  assign fin_gnt     = ~(fin_full & take_fin);
  assign fin_we      = fin_waiting ? (~fin_req | (fin_full & take_fin)) : (take_fin & ~fin_req);
  assign fin_push    = take_fin & (fin_waiting | fin_req);
  assign fin_pop     = fin_waiting & fin_we;
  assign fin_addr    = fin_head.addr;
  assign fin_wdata   = fin_head.data;

  // Each entry sits behind its own clock gate, in place of 138 hold multiplexers.
  for (genvar i = 0; i < FIN_DEPTH; i++) begin : g_fin_entry
    logic entry_clk;

    ofe_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (fin_push && fin_wr == FIN_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    fin_t entry;

    always_ff @(posedge entry_clk) begin
      entry <= fin_new;
    end

    assign fin_mem[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_wr    <= '0;
      fin_rd    <= '0;
      fin_count <= '0;
    end else begin
      if (fin_push) begin
        fin_wr <= (fin_wr == FIN_BITS'(FIN_DEPTH - 1)) ? '0 : fin_wr + 1'b1;
      end
      if (fin_pop) begin
        fin_rd <= (fin_rd == FIN_BITS'(FIN_DEPTH - 1)) ? '0 : fin_rd + 1'b1;
      end
      fin_count <= fin_count + {{FIN_BITS{1'b0}}, fin_push} - {{FIN_BITS{1'b0}}, fin_pop};
    end
  end

  // completion of the window and of flow-in rows
  // The window is done when its last beat has been taken and no left-over word remains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
    end else if (take_tgt && stage.kind_end) begin
      window_open <= 1'b1;
    end else if (window_done) begin
      window_open <= 1'b0;
    end
  end

  assign window_done = window_open & ~wide_pending & (fill_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_row_done   <= 1'b0;
      fin_block_done <= 1'b0;
    end else begin
      fin_row_done   <= fin_we & fin_head.row_end;
      fin_block_done <= fin_we & fin_head.kind_end;
    end
  end

  always_ff @(posedge clk) begin
    if (take_tgt) begin
      window_buf <= stage.buffer;
    end
  end

  // reference copy from the staging words
  logic       copy_read;
  logic       copy_write;
  logic       copy_run;
  logic       copy_source;
  logic [4:0] copy_row;
  logic       copy_half;
  logic [1:0] copy_word;
  logic [5:0] copy_index;
  logic       copy_last;
  logic [2:0] copy_words;
  logic [7:0] copy_target;
  logic [1:0] copy_lane;
  logic       drain_tgt;

  logic       write_due;

  assign drain_tgt  = ~port_free | serve_wide | serve_fill;
  assign copy_words = copy_half ? ref_words_second : ref_words_first;
  assign copy_last  = (copy_row == ref_rows[4:0] - 5'd1) &
                      (copy_half == ref_two_halves) & ({1'b0, copy_word} == copy_words - 3'd1);
  assign copy_read  = copy_run & ~write_due & ({1'b0, copy_index} < staged);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_run   <= 1'b0;
      copy_done  <= 1'b0;
      copy_write <= 1'b0;
      copy_row   <= '0;
      copy_half  <= 1'b0;
      copy_word  <= '0;
      copy_index <= '0;
    end else begin
      copy_write <= copy_read;
      if (block_start) begin
        copy_run   <= 1'b1;
        copy_done  <= 1'b0;
        copy_row   <= '0;
        copy_half  <= 1'b0;
        copy_word  <= '0;
        copy_index <= '0;
      end else if (copy_read) begin
        if (copy_last) begin
          copy_run <= 1'b0;
        end
        if ({1'b0, copy_word} == copy_words - 3'd1) begin
          copy_word  <= '0;
          copy_index <= copy_index + 6'd1;
          if (copy_half == ref_two_halves) begin
            copy_half <= 1'b0;
            copy_row  <= copy_row + 5'd1;
          end else begin
            copy_half <= 1'b1;
          end
        end else begin
          copy_word <= copy_word + 2'd1;
        end
      end else if (copy_write && !copy_run) begin
        copy_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_read) begin
      copy_target <= {copy_row, copy_half, copy_word};
      copy_lane   <= copy_word;
      copy_source <= fetch_buf;
    end
  end

  // buffer ports
  // A target write is decided in the cycle of its beat and made in the next one from the
  // write register, so the realignment ends in a flop next to this unit and only the
  // register's outputs cross to the target buffers. A copy read takes the port in a cycle in
  // which no write is due; a staged reference word is thus read at the earliest two cycles
  // after its beat, one after its write.
  logic         write_buf;
  logic [7:0]   write_addr;
  logic         due_buf;
  logic [7:0]   due_addr;
  logic [127:0] due_data;

  always_comb begin
    write_buf  = stage.buffer;
    write_addr = 8'd192 + {2'd0, staged[5:0]};
    if (write_own) begin
      write_addr = {stage.row, stage.own_word};
    end else if (serve_wide) begin
      write_buf  = window_buf;
      write_addr = {wide_row, wide_word};
    end else if (serve_fill) begin
      write_buf  = window_buf;
      write_addr = {fill_row, fill_word};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_due <= 1'b0;
    end else begin
      write_due <= drain_tgt;
    end
  end

  // Address and data load in every cycle and count only with write_due.
  always_ff @(posedge clk) begin
    due_buf  <= write_buf;
    due_addr <= write_addr;
    due_data <= aligned;
  end

  always_comb begin
    tgt_ce    = write_due | copy_read;
    tgt_we    = write_due;
    tgt_buf   = write_due ? due_buf : fetch_buf;
    tgt_addr  = write_due ? due_addr : 8'd192 + {2'd0, copy_index};
    tgt_wdata = due_data;
  end

  assign ref_we    = copy_write;
  assign ref_buf   = copy_source;
  assign ref_addr  = copy_target;
  assign ref_wdata = copy_source ? tgt_rdata1[32 * copy_lane +: 32] :
                                   tgt_rdata0[32 * copy_lane +: 32];


endmodule
