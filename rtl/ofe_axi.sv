// AXI4 master of the core. The read side walks one block at a time: the centre flow
// beat, the reference rows, the 64 target rows once the centre shift is known, and the
// flow-in rows as the warp unit releases them. Each row becomes one job, split in two
// bursts where it crosses 4 KB, and every burst leaves a descriptor that tells the
// receive side where its beats go. The write side is in ofe_axi_write.
module ofe_axi #(
  parameter int READ_BURSTS = 32,
  parameter int FILL_DEPTH  = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // pass configuration
  input  logic         pass_start,
  input  logic [11:0]  cfg_width,
  input  logic [11:0]  cfg_height,
  input  logic [27:0]  cfg_ref_base,
  input  logic [27:0]  cfg_tgt_base,
  input  logic [27:0]  cfg_fin_base,
  input  logic [27:0]  cfg_fout_base,
  input  logic [11:0]  cfg_img_stride,
  input  logic [13:0]  cfg_flow_stride,
  output logic         axi_error,

  // fetch commands from the scheduler
  input  logic         fetch_start,
  input  logic [11:0]  fetch_x,
  input  logic [11:0]  fetch_y,
  input  logic         fetch_buf,
  input  logic [5:0]   fin_released,
  input  logic         warp_busy,
  output logic         fetch_idle,
  output logic         window_ready,
  output logic         window_buf,
  output logic [11:0]  window_shift_u,
  output logic [11:0]  window_shift_v,
  output logic         fin_row_done,
  output logic         fin_block_done,

  // write-back commands
  input  logic         wb_start,
  input  logic [11:0]  wb_x,
  input  logic [11:0]  wb_y,
  output logic         wb_read_done,
  output logic         wb_idle,

  // buffers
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
  output logic         fin_gnt,
  output logic         fout_ce,
  output logic [7:0]   fout_addr,
  input  logic [127:0] fout_rdata,

  // AXI4
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid
);

  localparam logic [1:0] KIND_CENTRE = 2'd0;
  localparam logic [1:0] KIND_REF    = 2'd1;
  localparam logic [1:0] KIND_TGT    = 2'd2;
  localparam logic [1:0] KIND_FIN    = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    CENTRE_ADDRESS,
    REF_ADDRESS,
    REF_ROWS,
    CENTRE_WAIT,
    WINDOW_ORIGIN,
    WINDOW_EDGES,
    WINDOW_BEATS,
    TGT_ADDRESS,
    TGT_ROWS,
    FIN_ADDRESS,
    FIN_ROWS
  } state_t;

  state_t state;
  logic   job_load;
  logic   last_row_of_kind;

  // block geometry, fixed at the fetch command
  logic [11:0] block_x;
  logic [11:0] block_y;
  logic        block_buf;
  logic [11:0] columns;
  logic [11:0] rows_left;
  logic [5:0]  rows;
  logic        two_halves;
  logic [2:0]  words_first;
  logic [2:0]  words_second;
  logic [3:0]  fin_beats;
  logic [11:0] centre_x;
  logic [11:0] centre_y;
  logic [11:0] last_column;
  logic [11:0] last_row;

  assign columns     = cfg_width - fetch_x;
  assign rows_left   = cfg_height - fetch_y;
  assign last_column = cfg_width - 12'd1;
  assign last_row    = cfg_height - 12'd1;

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      block_x      <= fetch_x;
      block_y      <= fetch_y;
      block_buf    <= fetch_buf;
      rows         <= (rows_left > 12'd32) ? 6'd32 : rows_left[5:0];
      two_halves   <= (columns > 12'd16);
      words_first  <= (columns > 12'd16) ? 3'd4 : 3'(({1'b0, columns[4:0]} + 6'd3) >> 2);
      words_second <= (columns > 12'd32) ? 3'd4 : 3'(({1'b0, columns[5:0]} - 7'd13) >> 2);
      fin_beats    <= (columns > 12'd32) ? 4'd8 : 4'(({1'b0, columns[5:0]} + 7'd3) >> 2);
      centre_x     <= (fetch_x + 12'd16 > last_column) ? last_column : fetch_x + 12'd16;
      centre_y     <= (fetch_y + 12'd16 > last_row) ? last_row : fetch_y + 12'd16;
    end
  end

  // receive side
  logic         desc_push;
  logic [1:0]   desc_kind;
  logic         desc_row_end;
  logic         desc_kind_end;
  logic         desc_full;
  logic         fill_done;
  logic         wide_written;
  logic         centre_valid;
  logic [11:0]  shift_u;
  logic [11:0]  shift_v;
  logic         copy_done;
  logic         read_error;
  logic         write_error;
  logic [3:0]   win_offset;
  logic [3:0]   win_right_byte;
  logic [11:0]  win_emit_beat;
  logic [3:0]   win_low_current;
  logic [19:0]  win_left_count;
  logic [19:0]  win_right_start;
  logic [3:0]   win_deferred;
  logic [3:0]   win_fill;
  logic         window_open;
  logic         window_done;

  ofe_axi_rx #(
    .BURSTS     (READ_BURSTS),
    .FILL_DEPTH (FILL_DEPTH)
  ) u_rx (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .rvalid           (m_axi_rvalid),
    .rdata            (m_axi_rdata),
    .rresp            (m_axi_rresp),
    .rlast            (m_axi_rlast),
    .read_error       (read_error),
    .desc_push        (desc_push),
    .desc_kind        (desc_kind),
    .desc_buf         (block_buf),
    .desc_row_end     (desc_row_end),
    .desc_kind_end    (desc_kind_end),
    .desc_full        (desc_full),
    .fill_done        (fill_done),
    .wide_written     (wide_written),
    .block_start      (fetch_start),
    .centre_lane      (centre_x[1:0]),
    .ref_rows         (rows),
    .ref_two_halves   (two_halves),
    .ref_words_first  (words_first),
    .ref_words_second (words_second),
    .fetch_buf        (block_buf),
    .centre_valid     (centre_valid),
    .shift_u          (shift_u),
    .shift_v          (shift_v),
    .copy_done        (copy_done),
    .win_offset       (win_offset),
    .win_right_byte   (win_right_byte),
    .win_emit_beat    (win_emit_beat),
    .win_low_current  (win_low_current),
    .win_left_count   (win_left_count),
    .win_right_start  (win_right_start),
    .win_deferred     (win_deferred),
    .win_fill         (win_fill),
    .window_open      (window_open),
    .window_done      (window_done),
    .window_buf       (window_buf),
    .fin_row_done     (fin_row_done),
    .fin_block_done   (fin_block_done),
    .tgt_ce           (tgt_ce),
    .tgt_we           (tgt_we),
    .tgt_buf          (tgt_buf),
    .tgt_addr         (tgt_addr),
    .tgt_wdata        (tgt_wdata),
    .tgt_rdata0       (tgt_rdata0),
    .tgt_rdata1       (tgt_rdata1),
    .ref_we           (ref_we),
    .ref_buf          (ref_buf),
    .ref_addr         (ref_addr),
    .ref_wdata        (ref_wdata),
    .fin_we           (fin_we),
    .fin_addr         (fin_addr),
    .fin_wdata        (fin_wdata),
    .fin_req          (fin_req),
    .fin_gnt          (fin_gnt)
  );

  // The next block's centre beat can come back before the last left-over word of this
  // window is written, so the window keeps its own copy of the shift.
  // The receive side makes each target write a cycle after deciding it, so the window is
  // handed over a cycle after its last write was decided, once that write is made. The
  // window's buffer bit changes only with a target beat, and none comes between the two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_ready <= 1'b0;
    end else begin
      window_ready <= window_done;
    end
  end

`ifndef SYNTHESIS
  logic window_done_buf;

  always_ff @(posedge clk) begin
    if (window_done) begin
      window_done_buf <= window_buf;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && window_ready) begin
      assert (window_buf == window_done_buf);
    end
  end
`endif

  // window geometry, three register stages after the centre shift
  logic signed [13:0] origin_x;
  logic signed [13:0] origin_y;
  logic        [11:0] first_column;
  logic        [11:0] end_column;
  logic        [11:0] first_row;
  logic signed [9:0]  origin_beat;
  logic        [7:0]  first_beat;
  logic        [7:0]  last_beat;
  logic        [2:0]  row_length;
  logic               row_fills;
  logic               wide_charged;
  logic signed [13:0] row_y;
  logic signed [14:0] word_x [4];
  logic signed [14:0] right_gap [4];
  logic signed [10:0] wanted_beat [4];
  logic        [7:0]  emit_beat [4];
  logic        [3:0]  deferred;
  logic        [3:0]  pure_fill;

  function automatic logic [11:0] clamp_to(input logic signed [13:0] value, input logic [11:0] limit);
    if (value < 0) begin
      return '0;
    end else if (value > $signed({2'b00, limit})) begin
      return limit;
    end else begin
      return value[11:0];
    end
  endfunction

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      word_x[j]      = 15'(origin_x) + 15'(16 * j);
      right_gap[j]   = $signed({3'b000, cfg_width}) - word_x[j];
      wanted_beat[j] = 11'(origin_beat) + 11'(j) + {10'd0, origin_x[3:0] != 4'd0};
      deferred[j]    = 1'b1;
      pure_fill[j]   = win_left_count[5 * j + 4] | (win_right_start[5 * j +: 5] == 5'd0);
      if (wanted_beat[j] < $signed({3'b000, first_beat})) begin
        emit_beat[j] = first_beat;
      end else if (wanted_beat[j] > $signed({3'b000, last_beat})) begin
        emit_beat[j] = last_beat;
      end else begin
        emit_beat[j] = wanted_beat[j][7:0];
        deferred[j]  = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      WINDOW_ORIGIN: begin
        origin_x       <= $signed({2'b00, block_x}) - 14'sd16 + 14'(signed'(shift_u));
        origin_y       <= $signed({2'b00, block_y}) - 14'sd16 + 14'(signed'(shift_v));
        window_shift_u <= shift_u;
        window_shift_v <= shift_v;
      end
      WINDOW_EDGES: begin
        first_column <= clamp_to(origin_x, last_column);
        end_column   <= clamp_to(origin_x + 14'sd63, last_column);
        first_row    <= clamp_to(origin_y, last_row);
        origin_beat  <= origin_x[13:4];
        win_offset   <= origin_x[3:0];
        for (int j = 0; j < 4; j++) begin
          if (word_x[j] >= 0) begin
            win_left_count[5 * j +: 5] <= 5'd0;
          end else if (word_x[j] <= -15'sd16) begin
            win_left_count[5 * j +: 5] <= 5'd16;
          end else begin
            win_left_count[5 * j +: 5] <= 5'(-word_x[j]);
          end
          if (right_gap[j] <= 0) begin
            win_right_start[5 * j +: 5] <= 5'd0;
          end else if (right_gap[j] >= 15'sd16) begin
            win_right_start[5 * j +: 5] <= 5'd16;
          end else begin
            win_right_start[5 * j +: 5] <= 5'(right_gap[j]);
          end
        end
      end
      WINDOW_BEATS: begin
        for (int j = 0; j < 4; j++) begin
          win_emit_beat[3 * j +: 3] <= 3'(emit_beat[j] - first_beat);
          win_low_current[j]        <= (wanted_beat[j] - {10'd0, origin_x[3:0] != 4'd0})
                                       == $signed({3'b000, emit_beat[j]});
        end
        row_length   <= 3'(last_beat - first_beat + 8'd1);
        win_deferred <= deferred;
        win_fill     <= pure_fill;
        row_fills    <= (deferred & pure_fill) != 4'd0;
        wide_charged <= ((deferred & ~pure_fill) != 4'd0) && origin_x < 0;
      end
      default: begin
      end
    endcase
  end

  assign first_beat     = first_column[11:4];
  assign last_beat      = end_column[11:4];
  assign win_right_byte = last_column[3:0];

  logic unused_columns;
  assign unused_columns = ^{first_column[3:0], end_column[3:0]};

  // row address unit
  logic        multiply_start;
  logic [27:0] multiply_base;
  logic [11:0] multiply_row;
  logic [13:0] multiply_stride;
  logic        multiply_done;
  logic [27:0] multiply_result;

  ofe_axi_rowaddr u_rowaddr (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (multiply_start),
    .base   (multiply_base),
    .row    (multiply_row),
    .stride (multiply_stride),
    .done   (multiply_done),
    .addr   (multiply_result)
  );

  always_comb begin
    multiply_start  = 1'b0;
    multiply_base   = cfg_fin_base;
    multiply_row    = centre_y;
    multiply_stride = cfg_flow_stride;
    case (state)
      IDLE: begin
        multiply_start = fetch_start;
      end
      CENTRE_ADDRESS: begin
        multiply_start = job_load;
      end
      WINDOW_BEATS: begin
        multiply_start = 1'b1;
      end
      TGT_ROWS: begin
        multiply_start = job_load & last_row_of_kind;
      end
      default: begin
      end
    endcase
    case (state)
      IDLE: begin
        multiply_row = (fetch_y + 12'd16 > last_row) ? last_row : fetch_y + 12'd16;
      end
      CENTRE_ADDRESS: begin
        multiply_base   = cfg_ref_base;
        multiply_row    = block_y;
        multiply_stride = {2'd0, cfg_img_stride};
      end
      WINDOW_BEATS: begin
        multiply_base   = cfg_tgt_base;
        multiply_row    = first_row;
        multiply_stride = {2'd0, cfg_img_stride};
      end
      TGT_ROWS: begin
        multiply_row = block_y;
      end
      default: begin
      end
    endcase
  end

  // credit of the left-over words
  // Every beat is written in the cycle after it arrives, except the words that a row of a
  // clamped window has beyond one a beat. A target row with fill words is issued only if
  // the fill queue has an entry for it, counting the rows in flight. The wide word of a row
  // waits in the previous-beat register and is written in the free cycle of the next row's
  // first beat. Where that beat writes a word of its own (the window starts left of the
  // image), the next row waits until the wide word is written.
  localparam int FILL_BITS = $clog2(FILL_DEPTH);

  logic [FILL_BITS:0] fill_open;
  logic               wide_wait;
  logic               queue_room;
  logic               tgt_job;

  assign queue_room = (state != TGT_ROWS) |
                      ((~row_fills | (fill_open != (FILL_BITS + 1)'(FILL_DEPTH))) & ~wide_wait);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_open <= '0;
    end else begin
      fill_open <= fill_open + {{FILL_BITS{1'b0}}, tgt_job & row_fills}
                             - {{FILL_BITS{1'b0}}, fill_done};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wide_wait <= 1'b0;
    end else if (tgt_job && wide_charged) begin
      wide_wait <= 1'b1;
    end else if (wide_written) begin
      wide_wait <= 1'b0;
    end
  end

  // flow-in pacing
  // While the warp unit runs, flow-in rows leave at most one every FIN_PACE cycles. A
  // backlog of released rows would otherwise come back at one beat a cycle and keep the
  // flow-in write queue full, which refuses the warp unit's reads.
  localparam int FIN_PACE = 16;

  logic [3:0] fin_wait;
  logic       fin_paced;

  assign fin_paced = (fin_wait == 4'd0) | ~warp_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_wait <= '0;
    end else if (job_load && state == FIN_ROWS) begin
      fin_wait <= 4'(FIN_PACE - 1);
    end else if (fin_wait != 4'd0) begin
      fin_wait <= fin_wait - 4'd1;
    end
  end

  // job walk
  logic        job_valid;
  logic [27:0] job_addr;
  logic [1:0]  job_kind;
  logic        job_last;
  logic [27:0] row_addr;
  logic [5:0]  row_count;
  logic        ar_free;
  logic        ar_load;
  logic        crossing;
  logic [3:0]  first_len;
  logic [3:0]  rest_len;
  logic [19:0] next_page;

  assign last_row_of_kind = (state == TGT_ROWS) ? (row_count == 6'd63) : (row_count == rows - 6'd1);
  assign tgt_job          = (state == TGT_ROWS) & job_load;

  always_comb begin
    job_load = 1'b0;
    if (!job_valid) begin
      case (state)
        CENTRE_ADDRESS: begin
          job_load = multiply_done && queue_room;
        end
        REF_ROWS: begin
          job_load = queue_room;
        end
        TGT_ROWS: begin
          job_load = (row_count < 6'd48 || copy_done) && queue_room;
        end
        FIN_ROWS: begin
          job_load = (row_count < fin_released) && fin_paced && queue_room;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (fetch_start) begin
            state <= CENTRE_ADDRESS;
          end
        end
        CENTRE_ADDRESS: begin
          if (job_load) begin
            state <= REF_ADDRESS;
          end
        end
        REF_ADDRESS: begin
          if (multiply_done) begin
            state <= REF_ROWS;
          end
        end
        REF_ROWS: begin
          if (job_load && last_row_of_kind) begin
            state <= CENTRE_WAIT;
          end
        end
        CENTRE_WAIT: begin
          if (centre_valid && !window_open) begin
            state <= WINDOW_ORIGIN;
          end
        end
        WINDOW_ORIGIN: begin
          state <= WINDOW_EDGES;
        end
        WINDOW_EDGES: begin
          state <= WINDOW_BEATS;
        end
        WINDOW_BEATS: begin
          state <= TGT_ADDRESS;
        end
        TGT_ADDRESS: begin
          if (multiply_done) begin
            state <= TGT_ROWS;
          end
        end
        TGT_ROWS: begin
          if (job_load && last_row_of_kind) begin
            state <= FIN_ADDRESS;
          end
        end
        FIN_ADDRESS: begin
          if (multiply_done) begin
            state <= FIN_ROWS;
          end
        end
        default: begin
          if (job_load && last_row_of_kind) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // one adder for the first beat of each kind and the steps from row to row
  logic [27:0] step_base;
  logic [13:0] step;
  logic [27:0] step_sum;

  always_comb begin
    step_base = row_addr;
    step      = cfg_flow_stride;
    case (state)
      CENTRE_ADDRESS: begin
        step_base = multiply_result;
        step      = {4'd0, centre_x[11:2]};
      end
      REF_ADDRESS: begin
        step_base = multiply_result;
        step      = {6'd0, block_x[11:4]};
      end
      TGT_ADDRESS: begin
        step_base = multiply_result;
        step      = {6'd0, first_beat};
      end
      FIN_ADDRESS: begin
        step_base = multiply_result;
        step      = {4'd0, block_x[11:2]};
      end
      REF_ROWS, TGT_ROWS: begin
        step = {2'd0, cfg_img_stride};
      end
      default: begin
      end
    endcase
  end

  assign step_sum = step_base + {14'd0, step};

  // row addresses and counts
  always_ff @(posedge clk) begin
    case (state)
      REF_ADDRESS: begin
        row_addr  <= step_sum;
        row_count <= '0;
      end
      TGT_ADDRESS: begin
        row_addr  <= step_sum;
        row_count <= '0;
        row_y     <= origin_y;
      end
      FIN_ADDRESS: begin
        row_addr  <= step_sum;
        row_count <= '0;
      end
      REF_ROWS: begin
        if (job_load) begin
          row_addr  <= step_sum;
          row_count <= row_count + 6'd1;
        end
      end
      TGT_ROWS: begin
        if (job_load) begin
          // clamped rows repeat the same image row
          if (row_y >= 0 && row_y < $signed({2'b00, last_row})) begin
            row_addr <= step_sum;
          end
          row_y     <= row_y + 14'sd1;
          row_count <= row_count + 6'd1;
        end
      end
      FIN_ROWS: begin
        if (job_load) begin
          row_addr  <= step_sum;
          row_count <= row_count + 6'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // job register, split at 4 KB into the read address channel
  // The split is worked out when the job loads, from row_addr, and kept with the job. The
  // second burst starts on the next page, so m_axi_arready only selects between the job and
  // its remainder. A centre job is one beat and never splits, so its step_sum is not needed.
  logic [3:0] load_len;
  logic [8:0] load_room;
  logic       load_crossing;
  logic [3:0] load_first_len;

  always_comb begin
    case (state)
      CENTRE_ADDRESS: load_len = 4'd1;
      REF_ROWS:       load_len = two_halves ? 4'd2 : 4'd1;
      TGT_ROWS:       load_len = {1'b0, row_length};
      default:        load_len = fin_beats;
    endcase
  end

  assign load_room      = 9'd256 - {1'b0, row_addr[7:0]};
  assign load_crossing  = {5'd0, load_len} > load_room;
  assign load_first_len = load_crossing ? load_room[3:0] : load_len;

  assign ar_free = ~m_axi_arvalid | m_axi_arready;
  assign ar_load = job_valid & ar_free & ~desc_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (job_load) begin
      job_valid <= 1'b1;
    end else if (ar_load && !crossing) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      job_last  <= last_row_of_kind;
      crossing  <= load_crossing;
      first_len <= load_first_len;
      rest_len  <= load_len - load_first_len;
      next_page <= row_addr[27:8] + 20'd1;
      case (state)
        CENTRE_ADDRESS: begin
          job_last <= 1'b1;
          job_addr <= step_sum;
          job_kind <= KIND_CENTRE;
        end
        REF_ROWS: begin
          job_addr <= row_addr;
          job_kind <= KIND_REF;
        end
        TGT_ROWS: begin
          job_addr <= row_addr;
          job_kind <= KIND_TGT;
        end
        default: begin
          job_addr <= row_addr;
          job_kind <= KIND_FIN;
        end
      endcase
    end else if (ar_load && crossing) begin
      job_addr  <= {next_page, 8'd0};
      crossing  <= 1'b0;
      first_len <= rest_len;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (ar_load) begin
      m_axi_arvalid <= 1'b1;
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      m_axi_araddr <= {job_addr, 4'd0};
      m_axi_arlen  <= {4'd0, first_len - 4'd1};
    end
  end

  assign desc_push     = ar_load;
  assign desc_kind     = job_kind;
  assign desc_row_end  = ~crossing;
  assign desc_kind_end = job_last & ~crossing;

  assign fetch_idle = (state == IDLE) & ~fetch_start;

  // write side
  ofe_axi_write u_write (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_fout_base   (cfg_fout_base),
    .cfg_flow_stride (cfg_flow_stride),
    .start           (wb_start),
    .block_x         (wb_x),
    .block_y         (wb_y),
    .read_done       (wb_read_done),
    .idle            (wb_idle),
    .write_error     (write_error),
    .fout_ce         (fout_ce),
    .fout_addr       (fout_addr),
    .fout_rdata      (fout_rdata),
    .awaddr          (m_axi_awaddr),
    .awlen           (m_axi_awlen),
    .awvalid         (m_axi_awvalid),
    .awready         (m_axi_awready),
    .wdata           (m_axi_wdata),
    .wstrb           (m_axi_wstrb),
    .wlast           (m_axi_wlast),
    .wvalid          (m_axi_wvalid),
    .wready          (m_axi_wready),
    .bvalid          (m_axi_bvalid),
    .bresp           (m_axi_bresp)
  );

  // error responses of the pass
  // Held through a core reset, like the pass counters, for a done report in flight.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (pass_start) begin
        axi_error <= 1'b0;
      end else if (read_error || write_error) begin
        axi_error <= 1'b1;
      end
    end
  end

endmodule
