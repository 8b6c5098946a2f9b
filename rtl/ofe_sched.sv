// Block scheduler. Three raster walks run over the pass: fetch, warp and write-back.
// A block is fetched into the free half of the ping-pong buffers while the previous one
// is warped, is warped into the lowest-numbered idle tile once its window is complete,
// and is unloaded and written back in the order of loading. The pass ends with the last
// write response of the last block.
module ofe_sched (
  input  logic         clk,
  input  logic         rst_n,

  // pass
  input  logic         pass_start,
  output logic         pass_done,
  input  logic [11:0]  cfg_width,
  input  logic [11:0]  cfg_height,
  output logic [31:0]  stall_count,
  output logic [31:0]  clamp_count,

  // fetches
  output logic         fetch_start,
  output logic [11:0]  fetch_x,
  output logic [11:0]  fetch_y,
  output logic         fetch_buf,
  output logic [5:0]   fin_released,
  input  logic         fetch_idle,
  input  logic         window_ready,
  input  logic         window_buf,
  input  logic [11:0]  window_shift_u,
  input  logic [11:0]  window_shift_v,
  input  logic         fin_row_done,
  input  logic         fin_block_done,

  // write-back
  output logic         wb_start,
  output logic [11:0]  wb_x,
  output logic [11:0]  wb_y,
  input  logic         wb_read_done,
  input  logic         wb_idle,

  // warp unit
  output logic         warp_start,
  output logic [11:0]  warp_x,
  output logic [11:0]  warp_y,
  output logic [11:0]  warp_shift_u,
  output logic [11:0]  warp_shift_v,
  output logic         warp_buf,
  output logic [5:0]   fin_rows_valid,
  input  logic [5:0]   fin_rows_read,
  input  logic         warp_done,
  input  logic         warp_stall,
  input  logic         warp_clamp,

  // tiles
  output logic [3:0]   load_select,
  output logic [3:0]   unload_grant,
  output logic [1:0]   unload_tile,
  input  logic [3:0]   tile_idle,
  input  logic [3:0]   return_valid,

  // flow-out buffer writes
  output logic         fout_we,
  output logic [7:0]   fout_addr
);

  typedef enum logic [1:0] {
    BUF_FREE,
    BUF_FILLING,
    BUF_READY,
    BUF_WARPING
  } buf_state_t;

  typedef enum logic [1:0] {
    OUT_FREE,
    OUT_GRANT,
    OUT_FILLING,
    OUT_WRITING
  } out_state_t;

  logic running;

  // raster walks
  logic [11:0] next_fetch_x;
  logic [11:0] next_warp_x;
  logic [11:0] next_wb_x;
  logic        fetch_row_end;
  logic        warp_row_end;
  logic        wb_row_end;
  logic        fetch_left;
  logic        warp_left;
  logic        wb_left;

  assign next_fetch_x  = fetch_x + 12'd32;
  assign next_warp_x   = warp_x + 12'd32;
  assign next_wb_x     = wb_x + 12'd32;
  assign fetch_row_end = (fetch_x >= cfg_width - 12'd32) | (cfg_width <= 12'd32);
  assign warp_row_end  = (warp_x >= cfg_width - 12'd32) | (cfg_width <= 12'd32);
  assign wb_row_end    = (wb_x >= cfg_width - 12'd32) | (cfg_width <= 12'd32);

  // buffers and fetch
  buf_state_t  buf_state [2];
  logic [1:0]  fetch_seq;
  logic [1:0]  warp_seq;
  logic [1:0]  warp_done_seq;
  logic [1:0]  fin_done_seq;
  logic [1:0]  release_gap;
  logic [1:0]  current_fetch_seq;
  logic        warp_running;
  logic        issue_fetch;
  logic [11:0] shift_u [2];
  logic [11:0] shift_v [2];

  assign issue_fetch = running & fetch_left & fetch_idle & ~fetch_start &
                       (buf_state[fetch_seq[0]] == BUF_FREE);
  assign release_gap = warp_done_seq - current_fetch_seq;

  always_comb begin
    if (release_gap == 2'd0 || release_gap == 2'd1) begin
      fin_released = 6'd32;
    end else if (release_gap == 2'd3 && warp_running) begin
      fin_released = fin_rows_read;
    end else begin
      fin_released = 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_start <= 1'b0;
    end else begin
      fetch_start <= issue_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_x    <= '0;
      fetch_y    <= '0;
      fetch_buf  <= 1'b0;
      fetch_seq  <= '0;
      fetch_left <= 1'b0;
    end else if (pass_start) begin
      fetch_x    <= '0;
      fetch_y    <= '0;
      fetch_buf  <= 1'b0;
      fetch_seq  <= '0;
      fetch_left <= 1'b1;
    end else if (fetch_start) begin
      fetch_buf <= ~fetch_buf;
      fetch_seq <= fetch_seq + 2'd1;
      if (!fetch_row_end) begin
        fetch_x <= next_fetch_x;
      end else begin
        fetch_x <= '0;
        fetch_y <= fetch_y + 12'd32;
        if (fetch_y >= cfg_height - 12'd32 || cfg_height <= 12'd32) begin
          fetch_left <= 1'b0;
        end
      end
    end
  end

  // the walk moves on with the command, so keep the sequence of the block in fetch
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      current_fetch_seq <= '0;
    end else if (fetch_start) begin
      current_fetch_seq <= fetch_seq;
    end
  end

  // warp
  logic       tile_found;
  logic [1:0] tile_pick;
  logic [3:0] assigned;
  logic [3:0] tile_free;
  logic       issue_warp;
  logic       warp_active;

  assign tile_free = tile_idle & ~assigned;

  always_comb begin
    tile_found = 1'b0;
    tile_pick  = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (tile_free[k]) begin
        tile_found = 1'b1;
        tile_pick  = 2'(k);
      end
    end
  end

  // A block is warped only once its flow-in rows are all in the buffer. Otherwise the rows
  // stream in at the full read rate while the warp unit reads them, and the flow-in port,
  // busy with our writes in nearly every cycle, would keep refusing the warp unit.
  logic fin_complete;

  assign fin_complete = (fin_done_seq != warp_seq);
  assign issue_warp   = running & warp_left & ~warp_active & tile_found & fin_complete &
                        (buf_state[warp_buf] == BUF_READY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_start   <= 1'b0;
      warp_active  <= 1'b0;
      warp_running <= 1'b0;
    end else begin
      warp_start <= issue_warp;
      if (issue_warp) begin
        warp_active <= 1'b1;
      end else if (warp_done) begin
        warp_active <= 1'b0;
      end
      if (warp_start) begin
        warp_running <= 1'b1;
      end else if (warp_done) begin
        warp_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_select <= '0;
    end else if (issue_warp) begin
      load_select <= 4'b0001 << tile_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_x        <= '0;
      warp_y        <= '0;
      warp_buf      <= 1'b0;
      warp_seq      <= '0;
      warp_done_seq <= '0;
      warp_left     <= 1'b0;
    end else if (pass_start) begin
      warp_x        <= '0;
      warp_y        <= '0;
      warp_buf      <= 1'b0;
      warp_seq      <= '0;
      warp_done_seq <= '0;
      warp_left     <= 1'b1;
    end else if (warp_done) begin
      warp_buf      <= ~warp_buf;
      warp_seq      <= warp_seq + 2'd1;
      warp_done_seq <= warp_done_seq + 2'd1;
      if (!warp_row_end) begin
        warp_x <= next_warp_x;
      end else begin
        warp_x <= '0;
        warp_y <= warp_y + 12'd32;
        if (warp_y >= cfg_height - 12'd32 || cfg_height <= 12'd32) begin
          warp_left <= 1'b0;
        end
      end
    end
  end

  assign warp_shift_u = shift_u[warp_buf];
  assign warp_shift_v = shift_v[warp_buf];

  always_ff @(posedge clk) begin
    if (window_ready) begin
      shift_u[window_buf] <= window_shift_u;
      shift_v[window_buf] <= window_shift_v;
    end
  end

  // buffer states
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n || pass_start) begin
        buf_state[p] <= BUF_FREE;
      end else if (issue_fetch && fetch_seq[0] == 1'(p)) begin
        buf_state[p] <= BUF_FILLING;
      end else if (window_ready && window_buf == 1'(p)) begin
        buf_state[p] <= BUF_READY;
      end else if (issue_warp && warp_buf == 1'(p)) begin
        buf_state[p] <= BUF_WARPING;
      end else if (warp_done && warp_buf == 1'(p)) begin
        buf_state[p] <= BUF_FREE;
      end
    end
  end

  // flow-in rows of the block being warped
  logic [5:0] fin_rows_rx;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      fin_rows_rx  <= '0;
      fin_done_seq <= '0;
    end else if (fin_block_done) begin
      fin_rows_rx  <= '0;
      fin_done_seq <= fin_done_seq + 2'd1;
    end else if (fin_row_done) begin
      fin_rows_rx <= fin_rows_rx + 6'd1;
    end
  end

  assign fin_rows_valid = (fin_done_seq != warp_seq) ? 6'd32 : fin_rows_rx;

  // load order of the tiles
  logic [1:0] order [4];
  logic [1:0] order_wr;
  logic [1:0] order_rd;
  logic [2:0] order_count;
  logic       order_pop;

  always_ff @(posedge clk) begin
    if (issue_warp) begin
      order[order_wr] <= tile_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      order_wr    <= '0;
      order_rd    <= '0;
      order_count <= '0;
    end else begin
      if (issue_warp) begin
        order_wr <= order_wr + 2'd1;
      end
      if (order_pop) begin
        order_rd <= order_rd + 2'd1;
      end
      order_count <= order_count + {2'd0, issue_warp} - {2'd0, order_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n || pass_start) begin
        assigned[k] <= 1'b0;
      end else if (issue_warp && tile_pick == 2'(k)) begin
        assigned[k] <= 1'b1;
      end else if (order_pop && unload_tile == 2'(k)) begin
        assigned[k] <= 1'b0;
      end
    end
  end

  // unload into the flow-out buffer
  // The grant stays up until the first beat comes back; the tile then sends its 256
  // beats on consecutive cycles and each one is written as it arrives.
  out_state_t out_state;
  logic [7:0] out_count;
  logic       first_beat;

  assign unload_tile = order[order_rd];
  assign first_beat  = return_valid[unload_tile];
  assign fout_we     = ((out_state == OUT_GRANT) & first_beat) | (out_state == OUT_FILLING);
  assign fout_addr   = out_count;
  assign order_pop   = (out_state == OUT_FILLING) & (out_count == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      out_state    <= OUT_FREE;
      out_count    <= '0;
      unload_grant <= '0;
    end else begin
      case (out_state)
        OUT_FREE: begin
          if (order_count != 3'd0) begin
            out_state    <= OUT_GRANT;
            unload_grant <= 4'b0001 << unload_tile;
          end
        end
        OUT_GRANT: begin
          if (first_beat) begin
            out_state    <= OUT_FILLING;
            out_count    <= 8'd1;
            unload_grant <= '0;
          end
        end
        OUT_FILLING: begin
          out_count <= out_count + 8'd1;
          if (out_count == 8'd255) begin
            out_state <= OUT_WRITING;
          end
        end
        default: begin
          if (wb_read_done) begin
            out_state <= OUT_FREE;
          end
        end
      endcase
    end
  end

  // write-back walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_start <= 1'b0;
    end else begin
      wb_start <= order_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_x    <= '0;
      wb_y    <= '0;
      wb_left <= 1'b0;
    end else if (pass_start) begin
      wb_x    <= '0;
      wb_y    <= '0;
      wb_left <= 1'b1;
    end else if (wb_start) begin
      if (!wb_row_end) begin
        wb_x <= next_wb_x;
      end else begin
        wb_x <= '0;
        wb_y <= wb_y + 12'd32;
        if (wb_y >= cfg_height - 12'd32 || cfg_height <= 12'd32) begin
          wb_left <= 1'b0;
        end
      end
    end
  end

  // end of the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      if (pass_start) begin
        running <= 1'b1;
      end else if (running && !wb_left && !wb_start && out_state == OUT_FREE && wb_idle) begin
        running   <= 1'b0;
        pass_done <= 1'b1;
      end
    end
  end

  // counters of the pass
  // A core reset holds the counters rather than clearing them, since the done report of
  // a pass that has ended can still be on its way to the fabric, which samples them.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (pass_start) begin
        stall_count <= '0;
        clamp_count <= '0;
      end else begin
        stall_count <= stall_count + {31'd0, warp_stall & warp_running};
        clamp_count <= clamp_count + {31'd0, warp_clamp & warp_running};
      end
    end
  end

endmodule
