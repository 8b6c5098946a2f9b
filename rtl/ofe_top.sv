// Talkeetna-OFE top level: registers, AXI master, scheduler, warp unit, six buffers and
// four solver tiles, each behind its own strip of load and unload registers
module ofe_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // AXI4 master
  output logic [3:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  // scan and test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // core reset
  logic core_rst_n;
  logic core_rst_n_retimed;

  ofe_reset_sync u_rst_sync (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .rst_n_sync    (core_rst_n),
    .rst_n_retimed (core_rst_n_retimed)
  );

  // registers and crossings
  logic        start_req;
  logic        start_ack;
  logic        done_req;
  logic        done_ack;
  logic        core_busy;
  logic [31:0] stall_count;
  logic [31:0] clamp_count;
  logic        axi_error;
  logic [11:0] handover_width;
  logic [11:0] handover_height;
  logic [27:0] handover_ref_base;
  logic [27:0] handover_tgt_base;
  logic [27:0] handover_fin_base;
  logic [27:0] handover_fout_base;
  logic [11:0] handover_img_stride;
  logic [13:0] handover_flow_stride;
  logic [3:0]  handover_sweeps;
  logic        fabric_reset_n;
  logic [7:0]  handover_omega;
  logic [11:0] handover_alpha;
  logic [7:0]  handover_epsilon;

  ofe_regs u_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .rst_n           (core_rst_n_retimed),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .hresetn_q       (fabric_reset_n),
    .start_req       (start_req),
    .start_ack       (start_ack),
    .cfg_width       (handover_width),
    .cfg_height      (handover_height),
    .cfg_ref_base    (handover_ref_base),
    .cfg_tgt_base    (handover_tgt_base),
    .cfg_fin_base    (handover_fin_base),
    .cfg_fout_base   (handover_fout_base),
    .cfg_img_stride  (handover_img_stride),
    .cfg_flow_stride (handover_flow_stride),
    .cfg_sweeps      (handover_sweeps),
    .cfg_omega       (handover_omega),
    .cfg_alpha       (handover_alpha),
    .cfg_epsilon     (handover_epsilon),
    .done_req        (done_req),
    .done_ack        (done_ack),
    .core_busy       (core_busy),
    .stall_count     (stall_count),
    .clamp_count     (clamp_count),
    .axi_error       (axi_error)
  );

  logic        pass_start;
  logic        pass_done;
  logic [11:0] cfg_width;
  logic [11:0] cfg_height;
  logic [27:0] cfg_ref_base;
  logic [27:0] cfg_tgt_base;
  logic [27:0] cfg_fin_base;
  logic [27:0] cfg_fout_base;
  logic [11:0] cfg_img_stride;
  logic [13:0] cfg_flow_stride;
  logic [3:0]  cfg_sweeps;
  logic [7:0]  cfg_omega;
  logic [11:0] cfg_alpha;
  logic [7:0]  cfg_epsilon;

  ofe_regs_core u_regs_core (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .hresetn              (fabric_reset_n),
    .start_req            (start_req),
    .start_ack            (start_ack),
    .handover_width       (handover_width),
    .handover_height      (handover_height),
    .handover_ref_base    (handover_ref_base),
    .handover_tgt_base    (handover_tgt_base),
    .handover_fin_base    (handover_fin_base),
    .handover_fout_base   (handover_fout_base),
    .handover_img_stride  (handover_img_stride),
    .handover_flow_stride (handover_flow_stride),
    .handover_sweeps      (handover_sweeps),
    .handover_omega       (handover_omega),
    .handover_alpha       (handover_alpha),
    .handover_epsilon     (handover_epsilon),
    .done_req             (done_req),
    .done_ack             (done_ack),
    .busy                 (core_busy),
    .pass_start           (pass_start),
    .pass_done            (pass_done),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .cfg_ref_base         (cfg_ref_base),
    .cfg_tgt_base         (cfg_tgt_base),
    .cfg_fin_base         (cfg_fin_base),
    .cfg_fout_base        (cfg_fout_base),
    .cfg_img_stride       (cfg_img_stride),
    .cfg_flow_stride      (cfg_flow_stride),
    .cfg_sweeps           (cfg_sweeps),
    .cfg_omega            (cfg_omega),
    .cfg_alpha            (cfg_alpha),
    .cfg_epsilon          (cfg_epsilon)
  );

  // AXI master
  logic         fetch_start;
  logic [11:0]  fetch_x;
  logic [11:0]  fetch_y;
  logic         fetch_buf;
  logic [5:0]   fin_released;
  logic         fetch_idle;
  logic         warp_busy;
  logic         window_ready;
  logic         window_buf;
  logic [11:0]  window_shift_u;
  logic [11:0]  window_shift_v;
  logic         fin_row_done;
  logic         fin_block_done;
  logic         wb_start;
  logic [11:0]  wb_x;
  logic [11:0]  wb_y;
  logic         wb_read_done;
  logic         wb_idle;
  logic         axi_tgt_ce;
  logic         axi_tgt_we;
  logic         axi_tgt_buf;
  logic [7:0]   axi_tgt_addr;
  logic [127:0] axi_tgt_wdata;
  logic         axi_ref_we;
  logic         axi_ref_buf;
  logic [7:0]   axi_ref_addr;
  logic [31:0]  axi_ref_wdata;
  logic         axi_fin_we;
  logic [7:0]   axi_fin_addr;
  logic [127:0] axi_fin_wdata;
  logic         fin_gnt;
  logic         warp_fin_req;
  logic         axi_fout_ce;
  logic [7:0]   axi_fout_addr;
  logic [127:0] tgt0_rdata;
  logic [127:0] tgt1_rdata;
  logic [31:0]  ref0_rdata;
  logic [31:0]  ref1_rdata;
  logic [127:0] fin_rdata;
  logic [127:0] fout_rdata;
  logic         awvalid;
  logic         wvalid;
  logic         arvalid;

  ofe_axi u_axi (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pass_start      (pass_start),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_ref_base    (cfg_ref_base),
    .cfg_tgt_base    (cfg_tgt_base),
    .cfg_fin_base    (cfg_fin_base),
    .cfg_fout_base   (cfg_fout_base),
    .cfg_img_stride  (cfg_img_stride),
    .cfg_flow_stride (cfg_flow_stride),
    .axi_error       (axi_error),
    .fetch_start     (fetch_start),
    .fetch_x         (fetch_x),
    .fetch_y         (fetch_y),
    .fetch_buf       (fetch_buf),
    .fin_released    (fin_released),
    .warp_busy       (warp_busy),
    .fetch_idle      (fetch_idle),
    .window_ready    (window_ready),
    .window_buf      (window_buf),
    .window_shift_u  (window_shift_u),
    .window_shift_v  (window_shift_v),
    .fin_row_done    (fin_row_done),
    .fin_block_done  (fin_block_done),
    .wb_start        (wb_start),
    .wb_x            (wb_x),
    .wb_y            (wb_y),
    .wb_read_done    (wb_read_done),
    .wb_idle         (wb_idle),
    .tgt_ce          (axi_tgt_ce),
    .tgt_we          (axi_tgt_we),
    .tgt_buf         (axi_tgt_buf),
    .tgt_addr        (axi_tgt_addr),
    .tgt_wdata       (axi_tgt_wdata),
    .tgt_rdata0      (tgt0_rdata),
    .tgt_rdata1      (tgt1_rdata),
    .ref_we          (axi_ref_we),
    .ref_buf         (axi_ref_buf),
    .ref_addr        (axi_ref_addr),
    .ref_wdata       (axi_ref_wdata),
    .fin_we          (axi_fin_we),
    .fin_addr        (axi_fin_addr),
    .fin_wdata       (axi_fin_wdata),
    .fin_req         (warp_fin_req),
    .fin_gnt         (fin_gnt),
    .fout_ce         (axi_fout_ce),
    .fout_addr       (axi_fout_addr),
    .fout_rdata      (fout_rdata),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awvalid   (awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arvalid   (arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid)
  );

  // Handshake signals follow the raw reset pin, because the interconnect resets its port
  // with rst_n while our own registers clear only after the reset pipeline.
  assign m_axi_awvalid = awvalid & rst_n;
  assign m_axi_wvalid  = wvalid & rst_n;
  assign m_axi_arvalid = arvalid & rst_n;
  assign m_axi_bready  = rst_n;
  assign m_axi_rready  = rst_n;

  // fixed AXI fields
  assign m_axi_awid    = 4'd0;
  assign m_axi_awsize  = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock  = 1'b0;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot  = 3'b000;
  assign m_axi_arid    = 4'd0;
  assign m_axi_arsize  = 3'd4;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlock  = 1'b0;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot  = 3'b000;

  // scheduler
  logic         warp_start;
  logic [11:0]  warp_x;
  logic [11:0]  warp_y;
  logic [11:0]  warp_shift_u;
  logic [11:0]  warp_shift_v;
  logic         warp_buf;
  logic [5:0]   fin_rows_valid;
  logic [5:0]   fin_rows_read;
  logic         warp_done;
  logic         warp_stall;
  logic         warp_clamp;
  logic [3:0]   load_select;
  logic [3:0]   unload_grant;
  logic [1:0]   unload_tile;
  logic [3:0]   link_idle;
  logic [3:0]   return_valid;
  logic         unload_we;
  logic [7:0]   unload_addr;

  ofe_sched u_sched (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pass_start     (pass_start),
    .pass_done      (pass_done),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .stall_count    (stall_count),
    .clamp_count    (clamp_count),
    .fetch_start    (fetch_start),
    .fetch_x        (fetch_x),
    .fetch_y        (fetch_y),
    .fetch_buf      (fetch_buf),
    .fin_released   (fin_released),
    .fetch_idle     (fetch_idle),
    .window_ready   (window_ready),
    .window_buf     (window_buf),
    .window_shift_u (window_shift_u),
    .window_shift_v (window_shift_v),
    .fin_row_done   (fin_row_done),
    .fin_block_done (fin_block_done),
    .wb_start       (wb_start),
    .wb_x           (wb_x),
    .wb_y           (wb_y),
    .wb_read_done   (wb_read_done),
    .wb_idle        (wb_idle),
    .warp_start     (warp_start),
    .warp_x         (warp_x),
    .warp_y         (warp_y),
    .warp_shift_u   (warp_shift_u),
    .warp_shift_v   (warp_shift_v),
    .warp_buf       (warp_buf),
    .fin_rows_valid (fin_rows_valid),
    .fin_rows_read  (fin_rows_read),
    .warp_done      (warp_done),
    .warp_stall     (warp_stall),
    .warp_clamp     (warp_clamp),
    .load_select    (load_select),
    .unload_grant   (unload_grant),
    .unload_tile    (unload_tile),
    .tile_idle      (link_idle),
    .return_valid   (return_valid),
    .fout_we        (unload_we),
    .fout_addr      (unload_addr)
  );

  // warp unit
  logic         warp_tgt_ce;
  logic [7:0]   warp_tgt_addr;
  logic         warp_ref_ce;
  logic [7:0]   warp_ref_addr;
  logic [7:0]   warp_fin_addr;
  logic         ld_valid;
  logic         ld_first;
  logic [127:0] ld_coef;
  logic [31:0]  ld_flow;

  ofe_warp u_warp (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (warp_start),
    .block_x        (warp_x),
    .block_y        (warp_y),
    .shift_u        (warp_shift_u),
    .shift_v        (warp_shift_v),
    .img_width      (cfg_width),
    .img_height     (cfg_height),
    .alpha          (cfg_alpha),
    .epsilon        (cfg_epsilon),
    .tgt_ce         (warp_tgt_ce),
    .tgt_addr       (warp_tgt_addr),
    .tgt_rdata      (warp_buf ? tgt1_rdata : tgt0_rdata),
    .ref_ce         (warp_ref_ce),
    .ref_addr       (warp_ref_addr),
    .ref_rdata      (warp_buf ? ref1_rdata : ref0_rdata),
    .fin_req        (warp_fin_req),
    .fin_addr       (warp_fin_addr),
    .fin_gnt        (fin_gnt),
    .fin_rdata      (fin_rdata),
    .fin_rows_valid (fin_rows_valid),
    .fin_rows_read  (fin_rows_read),
    .ld_valid       (ld_valid),
    .ld_first       (ld_first),
    .ld_coef        (ld_coef),
    .ld_flow        (ld_flow),
    .stall          (warp_stall),
    .clamp          (warp_clamp),
    .done           (warp_done),
    .busy           (warp_busy)
  );

  // target windows and reference blocks, ping-pong between the AXI master and the warp
  logic [1:0] axi_tgt_hit;
  logic [1:0] warp_tgt_hit;
  logic [1:0] axi_ref_hit;
  logic [1:0] warp_ref_hit;

  assign axi_tgt_hit[0]  = axi_tgt_ce & ~axi_tgt_buf;
  assign axi_tgt_hit[1]  = axi_tgt_ce & axi_tgt_buf;
  assign warp_tgt_hit[0] = warp_tgt_ce & ~warp_buf;
  assign warp_tgt_hit[1] = warp_tgt_ce & warp_buf;
  assign axi_ref_hit[0]  = axi_ref_we & ~axi_ref_buf;
  assign axi_ref_hit[1]  = axi_ref_we & axi_ref_buf;
  assign warp_ref_hit[0] = warp_ref_ce & ~warp_buf;
  assign warp_ref_hit[1] = warp_ref_ce & warp_buf;

  ofe_sram_256x128 u_tgt0 (
    .clk   (clk),
    .ce    (axi_tgt_hit[0] | warp_tgt_hit[0]),
    .we    (axi_tgt_hit[0] & axi_tgt_we),
    .addr  (axi_tgt_hit[0] ? axi_tgt_addr : warp_tgt_addr),
    .wdata (axi_tgt_wdata),
    .rdata (tgt0_rdata)
  );

  ofe_sram_256x128 u_tgt1 (
    .clk   (clk),
    .ce    (axi_tgt_hit[1] | warp_tgt_hit[1]),
    .we    (axi_tgt_hit[1] & axi_tgt_we),
    .addr  (axi_tgt_hit[1] ? axi_tgt_addr : warp_tgt_addr),
    .wdata (axi_tgt_wdata),
    .rdata (tgt1_rdata)
  );

  ofe_sram_256x32 u_ref0 (
    .clk   (clk),
    .ce    (axi_ref_hit[0] | warp_ref_hit[0]),
    .we    (axi_ref_hit[0]),
    .addr  (axi_ref_hit[0] ? axi_ref_addr : warp_ref_addr),
    .wdata (axi_ref_wdata),
    .rdata (ref0_rdata)
  );

  ofe_sram_256x32 u_ref1 (
    .clk   (clk),
    .ce    (axi_ref_hit[1] | warp_ref_hit[1]),
    .we    (axi_ref_hit[1]),
    .addr  (axi_ref_hit[1] ? axi_ref_addr : warp_ref_addr),
    .wdata (axi_ref_wdata),
    .rdata (ref1_rdata)
  );

  // flow in: warp reads win, and AXI beats wait in the receive side's queue
  ofe_sram_256x128 u_flow_in (
    .clk   (clk),
    .ce    (axi_fin_we | warp_fin_req),
    .we    (axi_fin_we),
    .addr  (axi_fin_we ? axi_fin_addr : warp_fin_addr),
    .wdata (axi_fin_wdata),
    .rdata (fin_rdata)
  );

  // flow out: unload writes, then write-back reads
  logic [127:0] return_data [4];
  logic [127:0] unload_data;

  assign unload_data = return_data[unload_tile];

  ofe_sram_256x128 u_flow_out (
    .clk   (clk),
    .ce    (unload_we | axi_fout_ce),
    .we    (unload_we),
    .addr  (unload_we ? unload_addr : axi_fout_addr),
    .wdata (unload_data),
    .rdata (fout_rdata)
  );

  // tiles and their register strips
  logic         tile_ld_valid  [4];
  logic         tile_ld_first  [4];
  logic [127:0] tile_ld_coef   [4];
  logic [31:0]  tile_ld_flow   [4];
  logic [3:0]   tile_sweeps    [4];
  logic [7:0]   tile_omega     [4];
  logic         tile_ul_ready  [4];
  logic         tile_ul_valid  [4];
  logic [127:0] tile_ul_data   [4];
  logic         tile_idle      [4];

  ofe_tile_link u_link0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .select          (load_select[0]),
    .ld_valid        (ld_valid),
    .ld_first        (ld_first),
    .ld_coef         (ld_coef),
    .ld_flow         (ld_flow),
    .cfg_sweeps      (cfg_sweeps),
    .cfg_omega       (cfg_omega),
    .grant           (unload_grant[0]),
    .ret_valid       (return_valid[0]),
    .ret_data        (return_data[0]),
    .idle            (link_idle[0]),
    .tile_ld_valid   (tile_ld_valid[0]),
    .tile_ld_first   (tile_ld_first[0]),
    .tile_ld_coef    (tile_ld_coef[0]),
    .tile_ld_flow    (tile_ld_flow[0]),
    .tile_cfg_sweeps (tile_sweeps[0]),
    .tile_cfg_omega  (tile_omega[0]),
    .tile_ul_ready   (tile_ul_ready[0]),
    .tile_ul_valid   (tile_ul_valid[0]),
    .tile_ul_data    (tile_ul_data[0]),
    .tile_idle       (tile_idle[0])
  );

  ofe_tile_link u_link1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .select          (load_select[1]),
    .ld_valid        (ld_valid),
    .ld_first        (ld_first),
    .ld_coef         (ld_coef),
    .ld_flow         (ld_flow),
    .cfg_sweeps      (cfg_sweeps),
    .cfg_omega       (cfg_omega),
    .grant           (unload_grant[1]),
    .ret_valid       (return_valid[1]),
    .ret_data        (return_data[1]),
    .idle            (link_idle[1]),
    .tile_ld_valid   (tile_ld_valid[1]),
    .tile_ld_first   (tile_ld_first[1]),
    .tile_ld_coef    (tile_ld_coef[1]),
    .tile_ld_flow    (tile_ld_flow[1]),
    .tile_cfg_sweeps (tile_sweeps[1]),
    .tile_cfg_omega  (tile_omega[1]),
    .tile_ul_ready   (tile_ul_ready[1]),
    .tile_ul_valid   (tile_ul_valid[1]),
    .tile_ul_data    (tile_ul_data[1]),
    .tile_idle       (tile_idle[1])
  );

  ofe_tile_link u_link2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .select          (load_select[2]),
    .ld_valid        (ld_valid),
    .ld_first        (ld_first),
    .ld_coef         (ld_coef),
    .ld_flow         (ld_flow),
    .cfg_sweeps      (cfg_sweeps),
    .cfg_omega       (cfg_omega),
    .grant           (unload_grant[2]),
    .ret_valid       (return_valid[2]),
    .ret_data        (return_data[2]),
    .idle            (link_idle[2]),
    .tile_ld_valid   (tile_ld_valid[2]),
    .tile_ld_first   (tile_ld_first[2]),
    .tile_ld_coef    (tile_ld_coef[2]),
    .tile_ld_flow    (tile_ld_flow[2]),
    .tile_cfg_sweeps (tile_sweeps[2]),
    .tile_cfg_omega  (tile_omega[2]),
    .tile_ul_ready   (tile_ul_ready[2]),
    .tile_ul_valid   (tile_ul_valid[2]),
    .tile_ul_data    (tile_ul_data[2]),
    .tile_idle       (tile_idle[2])
  );

  ofe_tile_link u_link3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .select          (load_select[3]),
    .ld_valid        (ld_valid),
    .ld_first        (ld_first),
    .ld_coef         (ld_coef),
    .ld_flow         (ld_flow),
    .cfg_sweeps      (cfg_sweeps),
    .cfg_omega       (cfg_omega),
    .grant           (unload_grant[3]),
    .ret_valid       (return_valid[3]),
    .ret_data        (return_data[3]),
    .idle            (link_idle[3]),
    .tile_ld_valid   (tile_ld_valid[3]),
    .tile_ld_first   (tile_ld_first[3]),
    .tile_ld_coef    (tile_ld_coef[3]),
    .tile_ld_flow    (tile_ld_flow[3]),
    .tile_cfg_sweeps (tile_sweeps[3]),
    .tile_cfg_omega  (tile_omega[3]),
    .tile_ul_ready   (tile_ul_ready[3]),
    .tile_ul_valid   (tile_ul_valid[3]),
    .tile_ul_data    (tile_ul_data[3]),
    .tile_idle       (tile_idle[3])
  );

  ofe_tile u_tile0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .ld_valid   (tile_ld_valid[0]),
    .ld_first   (tile_ld_first[0]),
    .ld_coef    (tile_ld_coef[0]),
    .ld_flow    (tile_ld_flow[0]),
    .cfg_sweeps (tile_sweeps[0]),
    .cfg_omega  (tile_omega[0]),
    .ul_valid   (tile_ul_valid[0]),
    .ul_ready   (tile_ul_ready[0]),
    .ul_data    (tile_ul_data[0]),
    .tile_idle  (tile_idle[0])
  );

  ofe_tile u_tile1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .ld_valid   (tile_ld_valid[1]),
    .ld_first   (tile_ld_first[1]),
    .ld_coef    (tile_ld_coef[1]),
    .ld_flow    (tile_ld_flow[1]),
    .cfg_sweeps (tile_sweeps[1]),
    .cfg_omega  (tile_omega[1]),
    .ul_valid   (tile_ul_valid[1]),
    .ul_ready   (tile_ul_ready[1]),
    .ul_data    (tile_ul_data[1]),
    .tile_idle  (tile_idle[1])
  );

  ofe_tile u_tile2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .ld_valid   (tile_ld_valid[2]),
    .ld_first   (tile_ld_first[2]),
    .ld_coef    (tile_ld_coef[2]),
    .ld_flow    (tile_ld_flow[2]),
    .cfg_sweeps (tile_sweeps[2]),
    .cfg_omega  (tile_omega[2]),
    .ul_valid   (tile_ul_valid[2]),
    .ul_ready   (tile_ul_ready[2]),
    .ul_data    (tile_ul_data[2]),
    .tile_idle  (tile_idle[2])
  );

  ofe_tile u_tile3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .ld_valid   (tile_ld_valid[3]),
    .ld_first   (tile_ld_first[3]),
    .ld_coef    (tile_ld_coef[3]),
    .ld_flow    (tile_ld_flow[3]),
    .cfg_sweeps (tile_sweeps[3]),
    .cfg_omega  (tile_omega[3]),
    .ul_valid   (tile_ul_valid[3]),
    .ul_ready   (tile_ul_ready[3]),
    .ul_data    (tile_ul_data[3]),
    .tile_idle  (tile_idle[3])
  );

  // core and fabric chains are stitched later
  assign scan_out[20:16] = '0;

  // inputs with no use here: IDs are always 0, HBURST and HPROT are ignored
  logic unused_inputs;
  assign unused_inputs = ^{m_axi_bid, m_axi_rid, ahb_hburst, ahb_hprot, scan_in[20:16]};

endmodule
