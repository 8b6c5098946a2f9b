// Core side of the start and done handshakes
module ofe_regs_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hresetn,

  // start handshake and handover configuration
  input  logic        start_req,
  output logic        start_ack,
  input  logic [11:0] handover_width,
  input  logic [11:0] handover_height,
  input  logic [27:0] handover_ref_base,
  input  logic [27:0] handover_tgt_base,
  input  logic [27:0] handover_fin_base,
  input  logic [27:0] handover_fout_base,
  input  logic [11:0] handover_img_stride,
  input  logic [13:0] handover_flow_stride,
  input  logic [3:0]  handover_sweeps,
  input  logic [7:0]  handover_omega,
  input  logic [11:0] handover_alpha,
  input  logic [7:0]  handover_epsilon,

  // done handshake
  output logic        done_req,
  input  logic        done_ack,
  output logic        busy,

  // pass control
  output logic        pass_start,
  input  logic        pass_done,
  output logic [11:0] cfg_width,
  output logic [11:0] cfg_height,
  output logic [27:0] cfg_ref_base,
  output logic [27:0] cfg_tgt_base,
  output logic [27:0] cfg_fin_base,
  output logic [27:0] cfg_fout_base,
  output logic [11:0] cfg_img_stride,
  output logic [13:0] cfg_flow_stride,
  output logic [3:0]  cfg_sweeps,
  output logic [7:0]  cfg_omega,
  output logic [11:0] cfg_alpha,
  output logic [7:0]  cfg_epsilon
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    REPORT
  } state_t;

  // fabric side into clk
  logic req_sync;
  logic ack_sync;
  logic fabric_up;
  logic req_live;

  ofe_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (start_req),
    .sync_out (req_sync)
  );

  ofe_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (done_ack),
    .sync_out (ack_sync)
  );

  ofe_sync u_fabric_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (hresetn),
    .sync_out (fabric_up)
  );

  assign req_live = req_sync & fabric_up;

  // pass state
  state_t state;
  logic   launch;

  assign launch = req_live & ~start_ack & (state == IDLE);

  // Busy is a flop of its own, set and cleared with the state, because it crosses into
  // hclk and a decode of the two state bits can glitch on the RUN to REPORT step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      busy       <= 1'b0;
      start_ack  <= 1'b0;
      done_req   <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      pass_start <= launch;

      if (launch) begin
        start_ack <= 1'b1;
      end else if (!req_live) begin
        start_ack <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (launch) begin
            state <= RUN;
            busy  <= 1'b1;
          end
        end
        RUN: begin
          if (pass_done) begin
            state <= fabric_up ? REPORT : IDLE;
            busy  <= fabric_up;
          end
        end
        default: begin
          // a fabric reset drops the report
          if (!fabric_up) begin
            state    <= IDLE;
            busy     <= 1'b0;
            done_req <= 1'b0;
          end else if (done_req && ack_sync) begin
            state    <= IDLE;
            busy     <= 1'b0;
            done_req <= 1'b0;
          end else if (!ack_sync) begin
            done_req <= 1'b1;
          end
        end
      endcase
    end
  end

  // configuration of the pass
  always_ff @(posedge clk) begin
    if (launch) begin
      cfg_width       <= handover_width;
      cfg_height      <= handover_height;
      cfg_ref_base    <= handover_ref_base;
      cfg_tgt_base    <= handover_tgt_base;
      cfg_fin_base    <= handover_fin_base;
      cfg_fout_base   <= handover_fout_base;
      cfg_img_stride  <= handover_img_stride;
      cfg_flow_stride <= handover_flow_stride;
      cfg_sweeps      <= handover_sweeps;
      cfg_omega       <= handover_omega;
      cfg_alpha       <= handover_alpha;
      cfg_epsilon     <= handover_epsilon;
    end
  end

endmodule
