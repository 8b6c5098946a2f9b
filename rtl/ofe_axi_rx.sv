// Read data side of the AXI master: tags each beat from the burst descriptors, queues
// it, and drains the queue into the buffers. Target beats are realigned and clamped to
// the window, reference beats are staged in the top quarter of the target window being
// filled and copied word by word into the reference block, flow-in beats wait in a short
// queue for a cycle in which the warp unit does not read the flow-in buffer, and the
// centre beat yields the window shift.
module ofe_axi_rx #(
  parameter int DEPTH  = 8,
  parameter int BURSTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,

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
  input  logic [5:0]   desc_row,
  input  logic [2:0]   desc_beat,
  input  logic [3:0]   desc_len,
  input  logic         desc_row_end,
  input  logic         desc_kind_end,
  output logic         desc_full,

  // credit accounting
  output logic [1:0]   arrival_extra,
  output logic [6:0]   queue_work,
  output logic [4:0]   queue_fill,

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

  // completion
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

  localparam int QUEUE_BITS = $clog2(DEPTH);
  localparam int DESC_BITS  = $clog2(BURSTS);

  // descriptor queue, one entry a burst in flight
  typedef struct packed {
    logic [1:0] kind;
    logic       buffer;
    logic [5:0] row;
    logic [2:0] beat;
    logic [3:0] len;
    logic       row_end;
    logic       kind_end;
  } desc_t;

  desc_t                desc_mem [BURSTS];
  logic [DESC_BITS-1:0] desc_wr;
  logic [DESC_BITS-1:0] desc_rd;
  logic [DESC_BITS:0]   desc_count;
  desc_t      desc_head;
  logic [3:0] beat_count;
  logic       beat_last;
  logic       desc_pop;

  assign desc_head = desc_mem[desc_rd];
  assign desc_full = (desc_count == (DESC_BITS + 1)'(BURSTS));
  assign beat_last = (beat_count == desc_head.len - 4'd1);
  assign desc_pop  = rvalid & beat_last;

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_mem[desc_wr] <= '{desc_kind, desc_buf, desc_row, desc_beat, desc_len, desc_row_end,
                             desc_kind_end};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_wr    <= '0;
      desc_rd    <= '0;
      desc_count <= '0;
      beat_count <= '0;
    end else begin
      if (desc_push) begin
        desc_wr <= desc_wr + 1'b1;
      end
      if (desc_pop) begin
        desc_rd <= desc_rd + 1'b1;
      end
      desc_count <= desc_count + {{DESC_BITS{1'b0}}, desc_push} - {{DESC_BITS{1'b0}}, desc_pop};
      if (rvalid) begin
        beat_count <= beat_last ? 4'd0 : beat_count + 4'd1;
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

  // beat queue
  typedef struct packed {
    logic [1:0] kind;
    logic       buffer;
    logic [5:0] row;
    logic [2:0] beat;
    logic       row_end;
    logic       kind_end;
  } tag_t;

  tag_t            tag_mem  [DEPTH];
  logic [127:0]    data_mem [DEPTH];
  logic [QUEUE_BITS-1:0] queue_wr;
  logic [QUEUE_BITS-1:0] queue_rd;
  logic [QUEUE_BITS:0]   queue_count;
  tag_t            head_tag;
  logic [127:0]    head_data;
  logic            head_valid;
  logic            pop;

  assign head_tag    = tag_mem[queue_rd];
  assign head_data   = data_mem[queue_rd];
  assign head_valid  = (queue_count != '0);
  assign queue_fill  = 5'(queue_count);
  // extra drain cycles of the arriving beat, one for each window word after the first
  logic [2:0] arrival_beat;
  logic [2:0] arrival_words;

  assign arrival_beat = desc_head.beat + beat_count[2:0];

  always_comb begin
    arrival_words = '0;
    for (int j = 0; j < 4; j++) begin
      arrival_words = arrival_words + {2'd0, win_emit_beat[3 * j +: 3] == arrival_beat};
    end
  end

  assign arrival_extra = (rvalid && desc_head.kind == KIND_TGT && arrival_words > 3'd1) ?
                         2'(arrival_words - 3'd1) : 2'd0;

  // drain cycles of the queued beats, since every cycle with a head drains one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_work <= '0;
    end else begin
      queue_work <= queue_work + (rvalid ? 7'd1 + {5'd0, arrival_extra} : 7'd0)
                               - {6'd0, head_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (rvalid) begin
      tag_mem[queue_wr]  <= '{desc_head.kind, desc_head.buffer, desc_head.row,
                             arrival_beat, desc_head.row_end & beat_last,
                             desc_head.kind_end & beat_last};
      data_mem[queue_wr] <= rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr    <= '0;
      queue_rd    <= '0;
      queue_count <= '0;
    end else begin
      if (rvalid) begin
        queue_wr <= (queue_wr == QUEUE_BITS'(DEPTH - 1)) ? '0 : queue_wr + 1'b1;
      end
      if (pop) begin
        queue_rd <= (queue_rd == QUEUE_BITS'(DEPTH - 1)) ? '0 : queue_rd + 1'b1;
      end
      queue_count <= queue_count + {{QUEUE_BITS{1'b0}}, rvalid} - {{QUEUE_BITS{1'b0}}, pop};
    end
  end

  // every burst ends where its descriptor says, and the credit keeps the queue from
  // overflowing
  always_ff @(posedge clk) begin
    if (rst_n && rvalid) begin
      assert (rlast == beat_last);
      assert (queue_count != (QUEUE_BITS + 1)'(DEPTH) || pop);
    end
  end

  // centre beat
  logic [15:0] centre_u;
  logic [15:0] centre_v;
  logic [16:0] rounded_u;
  logic [16:0] rounded_v;
  logic        take_centre;

  assign centre_u    = head_data[32 * centre_lane +: 16];
  assign centre_v    = head_data[32 * centre_lane + 16 +: 16];
  assign rounded_u   = {centre_u[15], centre_u} + 17'd16;
  assign rounded_v   = {centre_v[15], centre_v} + 17'd16;
  assign take_centre = head_valid & (head_tag.kind == KIND_CENTRE);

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
  logic       take_ref;
  logic [6:0] staged;

  assign take_ref = head_valid & (head_tag.kind == KIND_REF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= '0;
    end else if (block_start) begin
      staged <= '0;
    end else if (take_ref) begin
      staged <= staged + 7'd1;
    end
  end

  // target realignment
  logic         take_tgt;
  logic [1:0]   word;
  logic [127:0] previous;
  logic         emit;
  logic         beat_finished;
  logic [2:0]   emit_beat;
  logic [2:0]   next_emit_beat;
  logic         low_current;
  logic [4:0]   left_count;
  logic [4:0]   right_start;
  logic [255:0] pair;
  logic [127:0] shifted;
  logic [7:0]   left_fill;
  logic [7:0]   right_fill;
  logic [127:0] aligned;

  assign take_tgt       = head_valid & (head_tag.kind == KIND_TGT);
  assign emit_beat      = win_emit_beat[3 * word +: 3];
  assign next_emit_beat = win_emit_beat[3 * (word + 2'd1) +: 3];
  assign emit           = take_tgt & (emit_beat == head_tag.beat);
  assign beat_finished  = ~emit | (word == 2'd3) | (next_emit_beat != head_tag.beat);
  assign low_current    = win_low_current[word];
  assign left_count     = win_left_count[5 * word +: 5];
  assign right_start    = win_right_start[5 * word +: 5];
  assign pair           = {head_data, low_current ? head_data : previous};
  assign shifted        = pair[8 * win_offset +: 128];
  assign left_fill      = head_data[7:0];
  assign right_fill     = head_data[8 * win_right_byte +: 8];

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
    end else if (take_tgt && beat_finished && head_tag.row_end) begin
      word <= '0;
    end else if (emit) begin
      word <= word + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_tgt && beat_finished) begin
      previous <= head_data;
    end
  end

  // flow-in write queue
  // The warp unit's reads of the flow-in buffer come first. Our beats wait here for a
  // free cycle, and the warp unit is refused only while the queue is full. A full queue
  // writes one beat in every cycle, so it never holds back the beat queue.
  localparam int FIN_DEPTH = 4;

  logic         take_fin;
  logic [127:0] fin_data_mem [FIN_DEPTH];
  logic [7:0]   fin_addr_mem [FIN_DEPTH];
  logic         fin_row_end  [FIN_DEPTH];
  logic         fin_kind_end [FIN_DEPTH];
  logic [1:0]   fin_wr;
  logic [1:0]   fin_rd;
  logic [2:0]   fin_count;
  logic         fin_full;

  assign take_fin = head_valid & (head_tag.kind == KIND_FIN);
  assign fin_full = (fin_count == 3'(FIN_DEPTH));
  assign fin_gnt  = ~fin_full;
  assign fin_we   = (fin_count != 3'd0) & (~fin_req | fin_full);

  always_ff @(posedge clk) begin
    if (take_fin) begin
      fin_data_mem[fin_wr] <= head_data;
      fin_addr_mem[fin_wr] <= {head_tag.row[4:0], head_tag.beat};
      fin_row_end[fin_wr]  <= head_tag.row_end;
      fin_kind_end[fin_wr] <= head_tag.kind_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_wr    <= '0;
      fin_rd    <= '0;
      fin_count <= '0;
    end else begin
      if (take_fin) begin
        fin_wr <= fin_wr + 2'd1;
      end
      if (fin_we) begin
        fin_rd <= fin_rd + 2'd1;
      end
      fin_count <= fin_count + {2'd0, take_fin} - {2'd0, fin_we};
    end
  end

  // queue pop
  assign pop = take_centre | take_ref | take_fin | (take_tgt & beat_finished);

  // completion of the window and of flow-in rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_done    <= 1'b0;
      fin_row_done   <= 1'b0;
      fin_block_done <= 1'b0;
    end else begin
      window_done    <= take_tgt & beat_finished & head_tag.kind_end;
      fin_row_done   <= fin_we & fin_row_end[fin_rd];
      fin_block_done <= fin_we & fin_kind_end[fin_rd];
    end
  end

  always_ff @(posedge clk) begin
    if (take_tgt) begin
      window_buf <= head_tag.buffer;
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

  assign drain_tgt  = take_ref | emit;
  assign copy_words = copy_half ? ref_words_second : ref_words_first;
  assign copy_last  = (copy_row == ref_rows[4:0] - 5'd1) &
                      (copy_half == ref_two_halves) & ({1'b0, copy_word} == copy_words - 3'd1);
  assign copy_read  = copy_run & ~drain_tgt & ({1'b0, copy_index} < staged);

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
  always_comb begin
    tgt_ce    = drain_tgt | copy_read;
    tgt_we    = drain_tgt;
    tgt_buf   = drain_tgt ? head_tag.buffer : fetch_buf;
    tgt_addr  = 8'd192 + {2'd0, copy_index};
    tgt_wdata = head_data;
    if (take_ref) begin
      tgt_addr = 8'd192 + {2'd0, staged[5:0]};
    end else if (emit) begin
      tgt_addr  = {head_tag.row, word};
      tgt_wdata = aligned;
    end
  end

  assign ref_we    = copy_write;
  assign ref_buf   = copy_source;
  assign ref_addr  = copy_target;
  assign ref_wdata = copy_source ? tgt_rdata1[32 * copy_lane +: 32] :
                                   tgt_rdata0[32 * copy_lane +: 32];

  assign fin_addr  = fin_addr_mem[fin_rd];
  assign fin_wdata = fin_data_mem[fin_rd];

endmodule
