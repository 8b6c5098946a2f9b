// AXI4 protocol checker on the master port of ofe_top
module ofe_tb_axi_checker (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  input  logic         awready,

  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,

  input  logic         bvalid,
  input  logic         bready,

  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  input  logic         arready,

  input  logic         rvalid,
  input  logic         rready,
  input  logic         rlast
);

  task automatic fail(input string what);
    $display("%t axi checker: %s", $realtime, what);
    $display("BENCH FAIL");
    $finish;
  endtask

  // previous cycle, for the stability rules
  logic         past_valid;
  logic         aw_wait, w_wait, ar_wait;
  logic [56:0]  aw_payload, ar_payload;
  logic [144:0] w_payload;

  logic [56:0] aw_now, ar_now;
  logic [144:0] w_now;
  assign aw_now = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot};
  assign ar_now = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot};
  assign w_now  = {wdata, wstrb, wlast};

  int aw_lengths [$];
  int w_lengths [$];
  int w_count;
  int reads_outstanding;
  int writes_outstanding;

  task automatic check_address(input string channel, input logic [3:0] id,
                               input logic [31:0] addr, input logic [7:0] len,
                               input logic [2:0] size, input logic [1:0] burst,
                               input logic lock, input logic [3:0] cache,
                               input logic [2:0] prot);
    if (id != 0) fail($sformatf("%s ID %0d, expected 0", channel, id));
    if (size != 3'd4) fail($sformatf("%s SIZE %0d, expected 4", channel, size));
    if (burst != 2'b01) fail($sformatf("%s BURST %0d, expected INCR", channel, burst));
    if (len > 8'd15) fail($sformatf("%s LEN %0d, more than 16 beats", channel, len));
    if (addr[3:0] != 0) fail($sformatf("%s address 0x%08h not a multiple of 16", channel, addr));
    if (32'(addr[11:0]) + 32'(16 * (int'(len) + 1)) > 32'd4096)
      fail($sformatf("%s burst at 0x%08h, %0d beats, crosses 4 KB", channel, addr, len + 1));
    if (lock != 0 || cache != 4'b0011 || prot != 3'b000)
      fail($sformatf("%s LOCK %0d CACHE %04b PROT %03b", channel, lock, cache, prot));
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      if (awvalid || wvalid || arvalid || bready || rready)
        fail($sformatf("VALID or READY high in reset (aw %0d w %0d ar %0d b %0d r %0d)",
                       awvalid, wvalid, arvalid, bready, rready));
      past_valid <= 0;
      aw_lengths.delete();
      w_lengths.delete();
      w_count = 0;
      reads_outstanding = 0;
      writes_outstanding = 0;
    end else begin
      if (!rready || !bready)
        fail($sformatf("RREADY %0d BREADY %0d out of reset", rready, bready));

      // stability while waiting for READY
      if (past_valid) begin
        if (aw_wait && !awvalid) fail("AWVALID fell before AWREADY");
        if (w_wait && !wvalid) fail("WVALID fell before WREADY");
        if (ar_wait && !arvalid) fail("ARVALID fell before ARREADY");
        if (aw_wait && aw_now != aw_payload) fail("AW payload changed while waiting for AWREADY");
        if (w_wait && w_now != w_payload) fail("W payload changed while waiting for WREADY");
        if (ar_wait && ar_now != ar_payload) fail("AR payload changed while waiting for ARREADY");
      end
      past_valid <= 1;
      aw_wait <= awvalid && !awready;
      w_wait <= wvalid && !wready;
      ar_wait <= arvalid && !arready;
      aw_payload <= aw_now;
      w_payload <= w_now;
      ar_payload <= ar_now;

      // burst attributes
      if (awvalid) check_address("AW", awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot);
      if (arvalid) check_address("AR", arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot);

      // W beats per AW
      if (awvalid && awready) aw_lengths.push_back(int'(awlen) + 1);
      if (wvalid && wready) begin
        w_count++;
        if (wlast) begin
          w_lengths.push_back(w_count);
          w_count = 0;
        end else if (w_count >= 16) begin
          fail("16 W beats without WLAST");
        end
      end
      while (aw_lengths.size() > 0 && w_lengths.size() > 0) begin
        int expected;
        int sent;
        expected = aw_lengths.pop_front();
        sent = w_lengths.pop_front();
        if (expected != sent)
          fail($sformatf("W burst of %0d beats for an AW of %0d beats", sent, expected));
      end

      // outstanding bursts
      if (arvalid && arready) reads_outstanding++;
      if (rvalid && rready && rlast) reads_outstanding--;
      if (awvalid && awready) writes_outstanding++;
      if (bvalid && bready) writes_outstanding--;
      if (reads_outstanding > 32) fail("more than 32 read bursts outstanding");
      if (writes_outstanding > 16) fail("more than 16 write bursts outstanding");
    end
  end

endmodule
