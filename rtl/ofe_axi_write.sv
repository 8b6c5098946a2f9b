// Write-back of the flow-out buffer, one burst per block row (two at a 4 KB boundary),
// clipped to the image with byte strobes on the last beat of each row
module ofe_axi_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [11:0]  cfg_width,
  input  logic [11:0]  cfg_height,
  input  logic [27:0]  cfg_fout_base,
  input  logic [13:0]  cfg_flow_stride,

  // block to write
  input  logic         start,
  input  logic [11:0]  block_x,
  input  logic [11:0]  block_y,
  output logic         read_done,
  output logic         idle,
  output logic         write_error,

  // flow-out buffer
  output logic         fout_ce,
  output logic [7:0]   fout_addr,
  input  logic [127:0] fout_rdata,

  // write channels
  output logic [31:0]  awaddr,
  output logic [7:0]   awlen,
  output logic         awvalid,
  input  logic         awready,
  output logic [127:0] wdata,
  output logic [15:0]  wstrb,
  output logic         wlast,
  output logic         wvalid,
  input  logic         wready,
  input  logic         bvalid,
  input  logic [1:0]   bresp
);

  typedef enum logic [1:0] {
    IDLE,
    ROW_ADDRESS,
    BURST,
    BEATS
  } state_t;

  // Clock gate, open from the start of a block until its last response and the pulses
  // that follow it. Between blocks nothing here changes.
  logic write_clk;
  logic gate_enable;

  ofe_clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // block geometry
  state_t      state;
  logic [11:0] columns;
  logic [11:0] rows_left;
  logic [5:0]  rows;
  logic [3:0]  row_beats;
  logic [15:0] last_strobe;
  logic [2:0]  last_pixels;

  assign columns   = cfg_width - block_x;

  logic unused_rows;
  assign unused_rows = rows[5];
  assign rows_left = cfg_height - block_y;

  logic [9:0] block_beat;

  always_ff @(posedge write_clk) begin
    if (start) begin
      block_beat  <= block_x[11:2];
      rows        <= (rows_left > 12'd32) ? 6'd32 : rows_left[5:0];
      row_beats   <= (columns > 12'd32) ? 4'd8 : 4'(({1'b0, columns[5:0]} + 7'd3) >> 2);
      last_pixels <= (columns > 12'd32) ? 3'd4 : ((columns[1:0] == 2'd0) ? 3'd4 : {1'b0, columns[1:0]});
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      last_strobe[4 * i +: 4] = (3'(i) < last_pixels) ? 4'hF : 4'h0;
    end
  end

  // row address
  logic        multiply_done;
  logic [27:0] block_address;

  ofe_axi_rowaddr u_rowaddr (
    .clk    (write_clk),
    .rst_n  (rst_n),
    .start  (start),
    .base   (cfg_fout_base),
    .row    (block_y),
    .stride (cfg_flow_stride),
    .done   (multiply_done),
    .addr   (block_address)
  );

  // burst walk
  logic [27:0] beat_address;
  logic [4:0]  row;
  logic [2:0]  beat;
  logic [3:0]  burst_left;
  logic [3:0]  row_left;
  logic [8:0]  page_room;
  logic [3:0]  burst_len;
  logic [4:0]  writes_open;
  logic        read_beat;
  logic        last_beat_of_row;
  logic        last_beat_of_burst;
  logic        beat_room;

  assign page_room          = 9'd256 - {1'b0, beat_address[7:0]};
  assign burst_len          = ({5'd0, row_left} > page_room) ? page_room[3:0] : row_left;
  assign last_beat_of_row   = ({1'b0, beat} == row_beats - 4'd1);
  assign last_beat_of_burst = (burst_left == 4'd1);

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ROW_ADDRESS;
          end
        end
        ROW_ADDRESS: begin
          if (multiply_done) begin
            state <= BURST;
          end
        end
        BURST: begin
          if ((!awvalid || awready) && writes_open != 5'd16) begin
            state <= BEATS;
          end
        end
        default: begin
          if (read_beat && last_beat_of_burst) begin
            if (!last_beat_of_row) begin
              state <= BURST;
            end else if (row == rows[4:0] - 5'd1) begin
              state <= IDLE;
            end else begin
              state <= BURST;
            end
          end
        end
      endcase
    end
  end

  // one adder for the first beat and the steps from beat to beat and row to row
  logic [27:0] step_base;
  logic [14:0] step;
  logic [27:0] step_sum;

  always_comb begin
    if (state == ROW_ADDRESS) begin
      step_base = block_address;
      step      = {5'd0, block_beat};
    end else begin
      step_base = beat_address;
      step      = last_beat_of_row ? {1'b0, cfg_flow_stride} - {11'd0, row_beats} + 15'd1 : 15'd1;
    end
  end

  assign step_sum = step_base + {{13{step[14]}}, step};

  always_ff @(posedge write_clk) begin
    case (state)
      ROW_ADDRESS: begin
        beat_address <= step_sum;
        row          <= '0;
        beat         <= '0;
        row_left     <= row_beats;
      end
      BURST: begin
        burst_left <= burst_len;
      end
      BEATS: begin
        if (read_beat) begin
          burst_left <= burst_left - 4'd1;
          if (last_beat_of_row) begin
            beat         <= '0;
            row          <= row + 5'd1;
            row_left     <= row_beats;
            beat_address <= step_sum;
          end else begin
            beat         <= beat + 3'd1;
            row_left     <= row_left - 4'd1;
            beat_address <= step_sum;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // write address channel
  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      awvalid <= 1'b0;
    end else if (state == BURST && (!awvalid || awready) && writes_open != 5'd16) begin
      awvalid <= 1'b1;
    end else if (awready) begin
      awvalid <= 1'b0;
    end
  end

  always_ff @(posedge write_clk) begin
    if (state == BURST && (!awvalid || awready)) begin
      awaddr <= {beat_address, 4'd0};
      awlen  <= {4'd0, burst_len - 4'd1};
    end
  end

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      writes_open <= '0;
    end else begin
      writes_open <= writes_open + {4'd0, state == BURST && (!awvalid || awready) && writes_open != 5'd16}
                                 - {4'd0, bvalid};
    end
  end

  // buffer reads into a two-beat queue in front of the write data channel
  typedef struct packed {
    logic [15:0] strobe;
    logic        last;
  } side_t;

  logic [127:0] queue_data [2];
  side_t        queue_side [2];
  side_t        flight_side;
  logic         flight;
  logic         queue_wr;
  logic         queue_rd;
  logic [1:0]   queue_count;
  logic         send;

  assign send      = wvalid & wready;
  assign beat_room = ({1'b0, queue_count} + {2'd0, flight} - {2'd0, send}) < 3'd2;
  assign read_beat = (state == BEATS) & beat_room;
  assign fout_ce   = read_beat;
  assign fout_addr = {row, beat};

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      flight <= 1'b0;
    end else begin
      flight <= read_beat;
    end
  end

  always_ff @(posedge write_clk) begin
    if (read_beat) begin
      flight_side <= '{last_beat_of_row ? last_strobe : 16'hFFFF, last_beat_of_burst};
    end
  end

  // Each entry sits behind its own clock gate, in place of 145 hold multiplexers. The gates
  // take clk itself, since flight is low whenever the block gate is closed.
  for (genvar i = 0; i < 2; i++) begin : g_queue_entry
    logic entry_clk;

    ofe_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (flight && queue_wr == 1'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [127:0] entry_data;
    side_t        entry_side;

    always_ff @(posedge entry_clk) begin
      entry_data <= fout_rdata;
      entry_side <= flight_side;
    end

    assign queue_data[i] = entry_data;
    assign queue_side[i] = entry_side;
  end

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      queue_wr    <= 1'b0;
      queue_rd    <= 1'b0;
      queue_count <= '0;
    end else begin
      if (flight) begin
        queue_wr <= ~queue_wr;
      end
      if (send) begin
        queue_rd <= ~queue_rd;
      end
      queue_count <= queue_count + {1'b0, flight} - {1'b0, send};
    end
  end

  assign wvalid = (queue_count != 2'd0);
  assign wdata  = queue_data[queue_rd];
  assign wstrb  = queue_side[queue_rd].strobe;
  assign wlast  = queue_side[queue_rd].last;

  // status
  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      read_done   <= 1'b0;
      write_error <= 1'b0;
    end else begin
      read_done   <= read_beat & last_beat_of_burst & last_beat_of_row & (row == rows[4:0] - 5'd1);
      write_error <= bvalid & (bresp != 2'b00);
    end
  end

  assign idle = (state == IDLE) & ~awvalid & (writes_open == 5'd0) & (queue_count == 2'd0) & ~flight;

  assign gate_enable = start | ~idle | read_done | write_error;

endmodule
