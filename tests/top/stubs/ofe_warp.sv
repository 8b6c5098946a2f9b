// Smoke-test stand-in for the warp unit: streams each block's flow-in onto the load
// bus, one pixel a cycle, reading flow-in rows as the scheduler marks them valid
module ofe_warp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [11:0]  block_x,
  input  logic [11:0]  block_y,
  input  logic [11:0]  shift_u,
  input  logic [11:0]  shift_v,
  input  logic [11:0]  img_width,
  input  logic [11:0]  img_height,
  input  logic [11:0]  alpha,
  input  logic [7:0]   epsilon,
  output logic         tgt_ce,
  output logic [7:0]   tgt_addr,
  input  logic [127:0] tgt_rdata,
  output logic         ref_ce,
  output logic [7:0]   ref_addr,
  input  logic [31:0]  ref_rdata,
  output logic         fin_req,
  output logic [7:0]   fin_addr,
  input  logic         fin_gnt,
  input  logic [127:0] fin_rdata,
  input  logic [5:0]   fin_rows_valid,
  output logic [5:0]   fin_rows_read,
  output logic         ld_valid,
  output logic         ld_first,
  output logic [127:0] ld_coef,
  output logic [31:0]  ld_flow,
  output logic         stall,
  output logic         clamp,
  output logic         done,
  output logic         busy
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    CAPTURE,
    EMIT
  } state_t;

  state_t       state;
  logic [7:0]   word;
  logic [1:0]   lane;
  logic [127:0] held;
  logic [11:0]  pixel_x;
  logic [11:0]  pixel_y;
  logic         in_image;

  assign tgt_ce   = 1'b0;
  assign tgt_addr = '0;
  assign ref_ce   = 1'b0;
  assign ref_addr = '0;
  assign fin_req  = (state == REQUEST) & (fin_rows_valid > {1'b0, word[7:3]});
  assign fin_addr = word;
  assign stall    = (state == REQUEST) & ~(fin_req & fin_gnt);
  assign pixel_x  = block_x + {7'd0, word[2:0], lane};
  assign pixel_y  = block_y + {7'd0, word[7:3]};
  assign in_image   = (pixel_x < img_width) & (pixel_y < img_height);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      busy          <= 1'b0;
      done          <= 1'b0;
      ld_valid      <= 1'b0;
      ld_first      <= 1'b0;
      clamp         <= 1'b0;
      fin_rows_read <= '0;
      word          <= '0;
      lane          <= '0;
    end else begin
      done     <= 1'b0;
      ld_valid <= 1'b0;
      ld_first <= 1'b0;
      clamp    <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state         <= REQUEST;
            busy          <= 1'b1;
            word          <= '0;
            lane          <= '0;
            fin_rows_read <= '0;
          end
        end
        REQUEST: begin
          if (fin_req && fin_gnt) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          held  <= fin_rdata;
          state <= EMIT;
        end
        default: begin
          ld_valid <= 1'b1;
          ld_first <= (word == 8'd0) && (lane == 2'd0);
          ld_coef  <= {block_y, block_x, 104'd0};
          ld_flow  <= in_image ? held[32 * lane +: 32] : 32'd0;
          clamp    <= in_image && (pixel_x == block_x);
          lane     <= lane + 2'd1;
          if (lane == 2'd3) begin
            word <= word + 8'd1;
            if (word[2:0] == 3'd7) begin
              fin_rows_read <= {1'b0, word[7:3]} + 6'd1;
            end
            if (word == 8'd255) begin
              state <= IDLE;
              busy  <= 1'b0;
              done  <= 1'b1;
            end else begin
              state <= REQUEST;
            end
          end
        end
      endcase
    end
  end

endmodule
