// Four-state check of ofe_top's control outputs after both resets, with no pass started
`timescale 1ns/1ps
module ofe_xcheck_tb;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;

  always #0.481 clk = ~clk;
  initial begin
    #0.7;
    forever #1.25 hclk = ~hclk;
  end

  // idle AXI4 slave and AHB-Lite bus
  reg         ahb_hsel = 1'b0;
  reg  [31:0] ahb_haddr = 32'h0;
  reg  [1:0]  ahb_htrans = 2'b00;
  reg         ahb_hwrite = 1'b0;

  wire [3:0]   m_axi_awid, m_axi_arid;
  wire [31:0]  m_axi_awaddr, m_axi_araddr;
  wire [7:0]   m_axi_awlen, m_axi_arlen;
  wire [2:0]   m_axi_awsize, m_axi_arsize, m_axi_awprot, m_axi_arprot;
  wire [1:0]   m_axi_awburst, m_axi_arburst;
  wire         m_axi_awlock, m_axi_arlock;
  wire [3:0]   m_axi_awcache, m_axi_arcache;
  wire         m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready;
  wire [127:0] m_axi_wdata;
  wire [15:0]  m_axi_wstrb;
  wire         m_axi_wlast;
  wire         ahb_hreadyout, ahb_hresp, irq;
  wire [31:0]  ahb_hrdata;
  wire [20:0]  scan_out;

  ofe_top dut (
    .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn),
    .m_axi_awid (m_axi_awid), .m_axi_awaddr (m_axi_awaddr), .m_axi_awlen (m_axi_awlen),
    .m_axi_awsize (m_axi_awsize), .m_axi_awburst (m_axi_awburst), .m_axi_awlock (m_axi_awlock),
    .m_axi_awcache (m_axi_awcache), .m_axi_awprot (m_axi_awprot), .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b1),
    .m_axi_wdata (m_axi_wdata), .m_axi_wstrb (m_axi_wstrb), .m_axi_wlast (m_axi_wlast),
    .m_axi_wvalid (m_axi_wvalid), .m_axi_wready (1'b1),
    .m_axi_bid (4'h0), .m_axi_bresp (2'b00), .m_axi_bvalid (1'b0), .m_axi_bready (m_axi_bready),
    .m_axi_arid (m_axi_arid), .m_axi_araddr (m_axi_araddr), .m_axi_arlen (m_axi_arlen),
    .m_axi_arsize (m_axi_arsize), .m_axi_arburst (m_axi_arburst), .m_axi_arlock (m_axi_arlock),
    .m_axi_arcache (m_axi_arcache), .m_axi_arprot (m_axi_arprot), .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_rid (4'h0), .m_axi_rdata (128'h0), .m_axi_rresp (2'b00), .m_axi_rlast (1'b0),
    .m_axi_rvalid (1'b0), .m_axi_rready (m_axi_rready),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite), .ahb_hsize (3'b010), .ahb_hburst (3'b000), .ahb_hprot (4'b0011),
    .ahb_hwdata (32'h0), .ahb_hready (1'b1), .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata (ahb_hrdata), .ahb_hresp (ahb_hresp),
    .irq (irq),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (21'h0), .scan_out (scan_out)
  );

  integer errors = 0;
  reg checking = 1'b0;

  task report(input [8*24-1:0] name, input [127:0] value);
    begin
      if (errors < 20)
        $display("%t xcheck: %0s is %b", $realtime, name, value);
      errors = errors + 1;
    end
  endtask

  // AXI control at every clk edge
  always @(posedge clk) if (checking) begin
    if (^{m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready} === 1'bx)
      report("AXI valid and ready", {m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready});
    if (m_axi_awvalid !== 1'b0 && ^{m_axi_awaddr, m_axi_awlen} === 1'bx)
      report("AW address and length", {m_axi_awaddr, m_axi_awlen});
    if (m_axi_arvalid !== 1'b0 && ^{m_axi_araddr, m_axi_arlen} === 1'bx)
      report("AR address and length", {m_axi_araddr, m_axi_arlen});
    if (m_axi_wvalid !== 1'b0 && ^m_axi_wlast === 1'bx)
      report("WLAST", m_axi_wlast);
  end

  // fabric side at every hclk edge
  always @(posedge hclk) if (checking) begin
    if (^{ahb_hreadyout, ahb_hresp, irq} === 1'bx)
      report("HREADYOUT HRESP irq", {ahb_hreadyout, ahb_hresp, irq});
  end

  task ahb_read(input [31:0] addr);
    begin
      @(posedge hclk);
      #0.1;
      ahb_hsel = 1'b1;
      ahb_haddr = addr;
      ahb_htrans = 2'b10;
      @(posedge hclk);
      #0.1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      @(posedge hclk);
      if (^ahb_hrdata === 1'bx) report("HRDATA", ahb_hrdata);
    end
  endtask

  initial begin
    // both resets together, a little over their minimum lengths
    repeat (20) @(posedge clk);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    checking = 1'b1;

    repeat (200) @(posedge clk);
    ahb_read(32'h00);
    ahb_read(32'h08);
    ahb_read(32'h10);
    ahb_read(32'h38);
    ahb_read(32'h3C);
    repeat (400) @(posedge clk);

    if (errors == 0) begin
      $display("XCHECK PASS: no X or Z on the control outputs after reset");
      $finish;
    end
    $display("XCHECK FAIL: %0d unknown values on the control outputs after reset", errors);
    $fatal(1);
  end

endmodule
