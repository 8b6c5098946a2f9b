// AHB-Lite register file in the hclk domain, with the hclk side of both handshakes.
// Configuration writes land in the RW registers; an accepted START copies them into
// handover registers that hresetn leaves alone and raises the start request, which
// stays up until the core's acknowledge is seen. The core's done request is answered
// by capturing its counters and setting the interrupt status in one cycle.
module ofe_regs
  import ofe_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,
  output logic        hresetn_q,

  // start handshake and handover configuration
  output logic        start_req,
  input  logic        start_ack,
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
  output logic [7:0]  cfg_epsilon,

  // done handshake and core status
  input  logic        done_req,
  output logic        done_ack,
  input  logic        core_busy,
  input  logic [31:0] stall_count,
  input  logic [31:0] clamp_count,
  input  logic        axi_error
);

  // register offsets, haddr[7:2]
  localparam logic [5:0] ADDR_ID          = 6'h00;
  localparam logic [5:0] ADDR_CTRL        = 6'h01;
  localparam logic [5:0] ADDR_STATUS      = 6'h02;
  localparam logic [5:0] ADDR_IRQ_ENABLE  = 6'h03;
  localparam logic [5:0] ADDR_IRQ_STATUS  = 6'h04;
  localparam logic [5:0] ADDR_IMG_SIZE    = 6'h05;
  localparam logic [5:0] ADDR_REF_BASE    = 6'h06;
  localparam logic [5:0] ADDR_TGT_BASE    = 6'h07;
  localparam logic [5:0] ADDR_FIN_BASE    = 6'h08;
  localparam logic [5:0] ADDR_FOUT_BASE   = 6'h09;
  localparam logic [5:0] ADDR_IMG_STRIDE  = 6'h0A;
  localparam logic [5:0] ADDR_FLOW_STRIDE = 6'h0B;
  localparam logic [5:0] ADDR_SOLVER      = 6'h0C;
  localparam logic [5:0] ADDR_ROBUST      = 6'h0D;
  localparam logic [5:0] ADDR_STALL       = 6'h0E;
  localparam logic [5:0] ADDR_CLAMP       = 6'h0F;

  // core status into hclk
  logic ack_sync;
  logic done_sync;
  logic busy_sync;
  logic rst_n_sync;
  logic core_reset;

  ofe_sync u_ack_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (start_ack),
    .sync_out (ack_sync)
  );

  ofe_sync u_done_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (done_req),
    .sync_out (done_sync)
  );

  ofe_sync u_busy_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (core_busy),
    .sync_out (busy_sync)
  );

  // Resets to "core running" so that a START in the first cycle after hresetn is not
  // refused; a core that is really in reset shows up two edges later.
  ofe_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  assign core_reset = ~rst_n_sync;

  logic status_busy;
  assign status_busy = busy_sync | start_req | ack_sync;

  // address phase
  logic       take;
  logic       data_phase;
  logic       data_write;
  logic       data_word;
  logic [5:0] data_addr;

  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];

  // NONSEQ and SEQ are treated alike, and only bits 7:2 decode
  logic unused_address;
  assign unused_address = ^{ahb_haddr[31:8], ahb_haddr[1:0], ahb_htrans[0]};

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_word  <= 1'b0;
      data_addr  <= '0;
    end else if (ahb_hready) begin
      data_phase <= take;
      data_write <= ahb_hwrite;
      data_word  <= (ahb_hsize == 3'b010);
      data_addr  <= ahb_haddr[7:2];
    end else begin
      data_phase <= 1'b0;
    end
  end

  // error response
  // A CTRL write is refused on the status alone, whatever its data, so the response
  // comes from registers and hwdata never reaches hresp.
  logic start_blocked;
  logic ctrl_write;
  logic error_first;
  logic error_second;

  assign start_blocked = core_reset | status_busy;

  assign ctrl_write  = data_phase & data_write & data_word & (data_addr == ADDR_CTRL);
  assign error_first = (data_phase & ~data_word) | (ctrl_write & start_blocked);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  // The response comes from registers alone. Gating it with hresetn put a path from the
  // hresetn pin to both response pins that the two port budgets leave 75 ps for, and the
  // registers behind it are cleared at the first hclk edge of the reset anyway.
  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp     = error_first | error_second;

  // register writes
  logic        write_ok;
  logic        start_accept;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_status;
  logic [1:0]  irq_status_next;
  logic [1:0]  irq_enable_next;
  logic [1:0]  irq_set;
  logic        done_event;
  logic        status_error;
  logic [31:0] stall_reg;
  logic [31:0] clamp_reg;
  logic [11:0] width_reg;
  logic [11:0] height_reg;
  logic [27:0] ref_base_reg;
  logic [27:0] tgt_base_reg;
  logic [27:0] fin_base_reg;
  logic [27:0] fout_base_reg;
  logic [11:0] img_stride_reg;
  logic [13:0] flow_stride_reg;
  logic [3:0]  sweeps_reg;
  logic [7:0]  omega_reg;
  logic [11:0] alpha_reg;
  logic [7:0]  epsilon_reg;

  assign write_ok     = data_phase & data_write & data_word & ~error_first;
  assign start_accept = write_ok & (data_addr == ADDR_CTRL) & ahb_hwdata[0];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      width_reg       <= '0;
      height_reg      <= '0;
      ref_base_reg    <= '0;
      tgt_base_reg    <= '0;
      fin_base_reg    <= '0;
      fout_base_reg   <= '0;
      img_stride_reg  <= '0;
      flow_stride_reg <= '0;
      sweeps_reg      <= '0;
      omega_reg       <= '0;
      alpha_reg       <= '0;
      epsilon_reg     <= '0;
    end else if (write_ok) begin
      case (data_addr)
        ADDR_IMG_SIZE: begin
          width_reg  <= ahb_hwdata[11:0];
          height_reg <= ahb_hwdata[27:16];
        end
        ADDR_REF_BASE: begin
          ref_base_reg <= ahb_hwdata[31:4];
        end
        ADDR_TGT_BASE: begin
          tgt_base_reg <= ahb_hwdata[31:4];
        end
        ADDR_FIN_BASE: begin
          fin_base_reg <= ahb_hwdata[31:4];
        end
        ADDR_FOUT_BASE: begin
          fout_base_reg <= ahb_hwdata[31:4];
        end
        ADDR_IMG_STRIDE: begin
          img_stride_reg <= ahb_hwdata[15:4];
        end
        ADDR_FLOW_STRIDE: begin
          flow_stride_reg <= ahb_hwdata[17:4];
        end
        ADDR_SOLVER: begin
          sweeps_reg <= ahb_hwdata[3:0];
          omega_reg  <= ahb_hwdata[15:8];
          alpha_reg  <= ahb_hwdata[27:16];
        end
        ADDR_ROBUST: begin
          epsilon_reg <= ahb_hwdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Handover registers have no reset: a fabric reset in the middle of the start
  // handshake must not hand the core half-cleared values.
  always_ff @(posedge hclk) begin
    if (start_accept) begin
      cfg_width       <= width_reg;
      cfg_height      <= height_reg;
      cfg_ref_base    <= ref_base_reg;
      cfg_tgt_base    <= tgt_base_reg;
      cfg_fin_base    <= fin_base_reg;
      cfg_fout_base   <= fout_base_reg;
      cfg_img_stride  <= img_stride_reg;
      cfg_flow_stride <= flow_stride_reg;
      cfg_sweeps      <= sweeps_reg;
      cfg_omega       <= omega_reg;
      cfg_alpha       <= alpha_reg;
      cfg_epsilon     <= epsilon_reg;
    end
  end

  // start handshake, cleared while the core is in reset
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      start_req <= 1'b0;
    end else if (core_reset | ack_sync) begin
      start_req <= 1'b0;
    end else if (start_accept) begin
      start_req <= 1'b1;
    end
  end

  // done handshake
  assign done_event = done_sync & ~done_ack & ~core_reset;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      done_ack <= 1'b0;
    end else begin
      done_ack <= done_sync & ~core_reset;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      stall_reg    <= '0;
      clamp_reg    <= '0;
      status_error <= 1'b0;
    end else if (done_event) begin
      stall_reg    <= stall_count;
      clamp_reg    <= clamp_count;
      status_error <= axi_error;
    end
  end

  // interrupt enable and status
  assign irq_set = {done_event & axi_error, done_event};

  always_comb begin
    irq_enable_next = irq_enable;
    irq_status_next = irq_status | irq_set;
    if (write_ok && data_addr == ADDR_IRQ_ENABLE) begin
      irq_enable_next = ahb_hwdata[1:0];
    end
    if (write_ok && data_addr == ADDR_IRQ_STATUS) begin
      irq_status_next = (irq_status & ~ahb_hwdata[1:0]) | irq_set;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_enable <= '0;
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_enable <= irq_enable_next;
      irq_status <= irq_status_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // read data
  always_comb begin
    ahb_hrdata = '0;
    if (data_phase && !data_write) begin
      case (data_addr)
        ADDR_ID: begin
          ahb_hrdata = OFE_ID;
        end
        ADDR_STATUS: begin
          ahb_hrdata[2:0] = {status_error, core_reset, status_busy};
        end
        ADDR_IRQ_ENABLE: begin
          ahb_hrdata[1:0] = irq_enable;
        end
        ADDR_IRQ_STATUS: begin
          ahb_hrdata[1:0] = irq_status;
        end
        ADDR_IMG_SIZE: begin
          ahb_hrdata[11:0]  = width_reg;
          ahb_hrdata[27:16] = height_reg;
        end
        ADDR_REF_BASE: begin
          ahb_hrdata[31:4] = ref_base_reg;
        end
        ADDR_TGT_BASE: begin
          ahb_hrdata[31:4] = tgt_base_reg;
        end
        ADDR_FIN_BASE: begin
          ahb_hrdata[31:4] = fin_base_reg;
        end
        ADDR_FOUT_BASE: begin
          ahb_hrdata[31:4] = fout_base_reg;
        end
        ADDR_IMG_STRIDE: begin
          ahb_hrdata[15:4] = img_stride_reg;
        end
        ADDR_FLOW_STRIDE: begin
          ahb_hrdata[17:4] = flow_stride_reg;
        end
        ADDR_SOLVER: begin
          ahb_hrdata[3:0]   = sweeps_reg;
          ahb_hrdata[15:8]  = omega_reg;
          ahb_hrdata[27:16] = alpha_reg;
        end
        ADDR_ROBUST: begin
          ahb_hrdata[7:0] = epsilon_reg;
        end
        ADDR_STALL: begin
          ahb_hrdata = stall_reg;
        end
        ADDR_CLAMP: begin
          ahb_hrdata = clamp_reg;
        end
        default: begin
        end
      endcase
    end
  end

  // The fabric reset crosses into clk from this register, not from the pin, because the
  // pin's AHB-Lite input budget would leave the crossing's bound no time at all.
  always_ff @(posedge hclk) begin
    hresetn_q <= hresetn;
  end

endmodule
