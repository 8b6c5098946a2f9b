// Smoke testbench of ofe_top with its own AXI memory, AHB driver and unit stand-ins
`timescale 1ps / 1ps

module tb_top;

  // image and memory map of the pass
  localparam int W          = 39;
  localparam int H          = 37;
  localparam int REF_BASE   = 32'h0000_0F90;
  localparam int TGT_BASE   = 32'h0000_1F80;
  localparam int FIN_BASE   = 32'h0000_3F00;
  localparam int FOUT_BASE  = 32'h0000_5FA0;
  localparam int IMG_STRIDE = 48;
  localparam int FLOW_STRIDE = 176;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #481 clk = ~clk;
  always #1250 hclk = ~hclk;

  int latency;
  int gap_percent;
  int errors = 0;

  // DUT ports
  logic [3:0]   awid;
  logic [31:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic         awlock;
  logic [3:0]   awcache;
  logic [2:0]   awprot;
  logic         awvalid;
  logic         awready;
  logic [127:0] wdata;
  logic [15:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready;
  logic [1:0]   bresp = 2'b00;
  logic         bvalid = 1'b0;
  logic         bready;
  logic [3:0]   arid;
  logic [31:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic         arlock;
  logic [3:0]   arcache;
  logic [2:0]   arprot;
  logic         arvalid;
  logic         arready;
  logic [127:0] rdata = '0;
  logic [1:0]   rresp = 2'b00;
  logic         rlast = 1'b0;
  logic         rvalid = 1'b0;
  logic         rready;
  logic         hsel = 1'b0;
  logic [31:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         irq;
  logic [20:0]  scan_out;

  ofe_top dut (
    .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn),
    .m_axi_awid (awid), .m_axi_awaddr (awaddr), .m_axi_awlen (awlen), .m_axi_awsize (awsize),
    .m_axi_awburst (awburst), .m_axi_awlock (awlock), .m_axi_awcache (awcache),
    .m_axi_awprot (awprot), .m_axi_awvalid (awvalid), .m_axi_awready (awready),
    .m_axi_wdata (wdata), .m_axi_wstrb (wstrb), .m_axi_wlast (wlast), .m_axi_wvalid (wvalid),
    .m_axi_wready (wready), .m_axi_bid (4'd0), .m_axi_bresp (bresp), .m_axi_bvalid (bvalid),
    .m_axi_bready (bready), .m_axi_arid (arid), .m_axi_araddr (araddr), .m_axi_arlen (arlen),
    .m_axi_arsize (arsize), .m_axi_arburst (arburst), .m_axi_arlock (arlock),
    .m_axi_arcache (arcache), .m_axi_arprot (arprot), .m_axi_arvalid (arvalid),
    .m_axi_arready (arready), .m_axi_rid (4'd0), .m_axi_rdata (rdata), .m_axi_rresp (rresp),
    .m_axi_rlast (rlast), .m_axi_rvalid (rvalid), .m_axi_rready (rready),
    .ahb_hsel (hsel), .ahb_haddr (haddr), .ahb_htrans (htrans), .ahb_hwrite (hwrite),
    .ahb_hsize (hsize), .ahb_hburst (3'd0), .ahb_hprot (4'd0), .ahb_hwdata (hwdata),
    .ahb_hready (hreadyout), .ahb_hreadyout (hreadyout), .ahb_hrdata (hrdata),
    .ahb_hresp (hresp), .irq (irq),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  // memory: a hash of the address unless written
  byte unsigned written [int unsigned];

  function automatic byte unsigned initial_byte(int unsigned address);
    int unsigned h;
    h = address * 32'h9E37_79B1;
    h = h ^ (h >> 15);
    h = h * 32'h85EB_CA6B;
    return h[23:16];
  endfunction

  function automatic byte unsigned read_byte(int unsigned address);
    if (written.exists(address)) begin
      return written[address];
    end
    // flow words of the flow-in field are kept between -1200 and 1200 per half
    if (address >= FIN_BASE && address < FIN_BASE + H * FLOW_STRIDE && address[1:0] == 2'd1) begin
      return byte'(initial_byte(address) % 10) - 8'd5;
    end
    if (address >= FIN_BASE && address < FIN_BASE + H * FLOW_STRIDE && address[1:0] == 2'd3) begin
      return byte'(initial_byte(address) % 10) - 8'd5;
    end
    return initial_byte(address);
  endfunction

  function automatic logic [127:0] read_beat(int unsigned address);
    logic [127:0] beat;
    for (int i = 0; i < 16; i++) begin
      beat[8 * i +: 8] = read_byte(address + i);
    end
    return beat;
  endfunction

  function automatic int flow_half(int x, int y, int half);
    int unsigned address;
    logic [15:0] value;
    address = FIN_BASE + y * FLOW_STRIDE + 4 * x + 2 * half;
    value = {read_byte(address + 1), read_byte(address)};
    return $signed(value);
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  // expected beat sequences
  int unsigned expect_reads [$];
  int unsigned expect_writes [$];
  logic [15:0] expect_strobes [$];

  task automatic build_expectations();
    for (int by = 0; by < H; by += 32) begin
      for (int bx = 0; bx < W; bx += 32) begin
        int cx;
        int cy;
        int su;
        int sv;
        int ox;
        int oy;
        cx = (bx + 16 < W - 1) ? bx + 16 : W - 1;
        cy = (by + 16 < H - 1) ? by + 16 : H - 1;
        expect_reads.push_back((FIN_BASE + cy * FLOW_STRIDE + 4 * cx) & ~32'hF);
        for (int y = 0; y < 32 && by + y < H; y++) begin
          for (int h = 0; h < 2 && bx + 16 * h < W; h++) begin
            expect_reads.push_back(REF_BASE + (by + y) * IMG_STRIDE + bx + 16 * h);
          end
        end
        su = (flow_half(cx, cy, 0) + 16) >>> 5;
        sv = (flow_half(cx, cy, 1) + 16) >>> 5;
        ox = bx - 16 + su;
        oy = by - 16 + sv;
        for (int r = 0; r < 64; r++) begin
          int unsigned row;
          int unsigned first;
          int unsigned last;
          row = TGT_BASE + clamp(oy + r, 0, H - 1) * IMG_STRIDE;
          first = (row + clamp(ox, 0, W - 1)) & ~32'hF;
          last = (row + clamp(ox + 63, 0, W - 1)) & ~32'hF;
          for (int unsigned a = first; a <= last; a += 16) begin
            expect_reads.push_back(a);
          end
        end
        for (int y = 0; y < 32 && by + y < H; y++) begin
          for (int q = 0; q < 8 && bx + 4 * q < W; q++) begin
            expect_reads.push_back(FIN_BASE + (by + y) * FLOW_STRIDE + 4 * bx + 16 * q);
          end
        end
        for (int y = 0; y < 32 && by + y < H; y++) begin
          for (int q = 0; q < 8 && bx + 4 * q < W; q++) begin
            logic [15:0] strobe;
            for (int i = 0; i < 4; i++) begin
              strobe[4 * i +: 4] = (bx + 4 * q + i < W) ? 4'hF : 4'h0;
            end
            expect_writes.push_back(FOUT_BASE + (by + y) * FLOW_STRIDE + 4 * bx + 16 * q);
            expect_strobes.push_back(strobe);
          end
        end
      end
    end
  endtask

  // AXI read slave: in order, fixed latency, random gaps
  typedef struct {
    int unsigned address;
    int          beats;
    longint      due;
  } burst_t;

  burst_t read_queue [$];
  burst_t write_queue [$];
  longint cycle = 0;
  int     read_beats_seen = 0;
  int     write_beats_seen = 0;
  int     read_beat_index = 0;
  int     write_index = 0;
  int     bursts_open = 0;
  int     max_bursts_open = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    arready <= ($urandom_range(99) >= gap_percent);
    awready <= ($urandom_range(99) >= gap_percent);
    wready  <= ($urandom_range(99) >= gap_percent);
  end

  always @(posedge clk) begin
    if (arvalid && arready) begin
      burst_t b;
      if (arid != 0 || arsize != 3'd4 || arburst != 2'b01 || arlock || arcache != 4'b0011 || arprot != 0) begin
        $display("ERROR: read address fields %h %h %h", arid, arsize, arburst);
        errors++;
      end
      if (arlen > 15 || araddr[3:0] != 0 || (araddr[11:4] + arlen) > 255) begin
        $display("ERROR: read burst %h len %0d crosses 4 KB or is too long", araddr, arlen + 1);
        errors++;
      end
      b.address = araddr;
      b.beats = arlen + 1;
      b.due = cycle + latency;
      read_queue.push_back(b);
    end
  end

  int beat_in_burst = 0;

  always @(posedge clk) begin
    rvalid <= 1'b0;
    if (rst_n && read_queue.size() != 0 && read_queue[0].due <= cycle &&
        $urandom_range(99) >= gap_percent) begin
      int unsigned address;
      address = read_queue[0].address + 16 * beat_in_burst;
      rvalid <= 1'b1;
      rdata  <= read_beat(address);
      rlast  <= (beat_in_burst == read_queue[0].beats - 1);
      if (read_beat_index >= expect_reads.size() || expect_reads[read_beat_index] != address) begin
        $display("ERROR: read beat %0d at %h, expected %h", read_beat_index, address,
                 read_beat_index < expect_reads.size() ? expect_reads[read_beat_index] : 0);
        errors++;
      end
      read_beat_index++;
      if (beat_in_burst == read_queue[0].beats - 1) begin
        beat_in_burst = 0;
        void'(read_queue.pop_front());
      end else begin
        beat_in_burst++;
      end
    end
  end

  // AXI write slave
  int unsigned w_address;
  int          w_left = 0;
  int          b_pending = 0;
  burst_t      aw_queue [$];
  int          w_beat = 0;
  int          w_bursts_done = 0;

  always @(posedge clk) begin
    if (awvalid && awready) begin
      burst_t b;
      if (awid != 0 || awsize != 3'd4 || awburst != 2'b01 || awcache != 4'b0011) begin
        $display("ERROR: write address fields");
        errors++;
      end
      if (awlen > 15 || awaddr[3:0] != 0 || (awaddr[11:4] + awlen) > 255) begin
        $display("ERROR: write burst %h len %0d crosses 4 KB or is too long", awaddr, awlen + 1);
        errors++;
      end
      b.address = awaddr;
      b.beats = awlen + 1;
      b.due = 0;
      aw_queue.push_back(b);
      bursts_open++;
      if (bursts_open > max_bursts_open) begin
        max_bursts_open = bursts_open;
      end
    end
  end

  // data may lead its address, so beats are checked against the expected sequence and
  // the burst lengths once both are known
  int w_burst_beats [$];
  int w_run = 0;

  always @(posedge clk) begin
    if (wvalid && wready) begin
      int unsigned address;
      if (write_index >= expect_writes.size()) begin
        $display("ERROR: extra write beat");
        errors++;
      end else begin
        address = expect_writes[write_index];
        if (wstrb != expect_strobes[write_index]) begin
          $display("ERROR: write beat %0d at %h strobe %h, expected %h", write_index, address,
                   wstrb, expect_strobes[write_index]);
          errors++;
        end
        for (int i = 0; i < 16; i++) begin
          if (wstrb[i]) begin
            written[address + i] = wdata[8 * i +: 8];
          end
        end
      end
      write_index++;
      w_run++;
      if (wlast) begin
        w_burst_beats.push_back(w_run);
        w_run = 0;
      end
    end
  end

  int unsigned next_write_address = 0;
  int          aw_checked = 0;

  always @(posedge clk) begin
    bvalid <= 1'b0;
    if (aw_queue.size() != 0 && w_burst_beats.size() != 0) begin
      burst_t b;
      b = aw_queue.pop_front();
      if (b.beats != w_burst_beats[0]) begin
        $display("ERROR: write burst %h has %0d beats of data for length %0d", b.address,
                 w_burst_beats[0], b.beats);
        errors++;
      end
      if (expect_writes[write_beats_seen] != b.address) begin
        $display("ERROR: write burst at %h, expected %h", b.address, expect_writes[write_beats_seen]);
        errors++;
      end
      write_beats_seen += w_burst_beats[0];
      void'(w_burst_beats.pop_front());
      bvalid <= 1'b1;
      bursts_open--;
    end
  end

  // buffer contents when a warp starts
  int blocks_checked = 0;

  always @(posedge clk) begin
    if (dut.warp_start) begin
      int bx;
      int by;
      int cx;
      int cy;
      int ox;
      int oy;
      logic [127:0] word;
      logic [127:0] got;
      logic [31:0]  ref_word;
      logic [31:0]  ref_got;
      bx = dut.warp_x;
      by = dut.warp_y;
      cx = (bx + 16 < W - 1) ? bx + 16 : W - 1;
      cy = (by + 16 < H - 1) ? by + 16 : H - 1;
      ox = bx - 16 + ((flow_half(cx, cy, 0) + 16) >>> 5);
      oy = by - 16 + ((flow_half(cx, cy, 1) + 16) >>> 5);
      for (int r = 0; r < 64; r++) begin
        for (int j = 0; j < 4; j++) begin
          for (int i = 0; i < 16; i++) begin
            word[8 * i +: 8] = read_byte(TGT_BASE + clamp(oy + r, 0, H - 1) * IMG_STRIDE +
                                         clamp(ox + 16 * j + i, 0, W - 1));
          end
          got = dut.warp_buf ? dut.u_tgt1.u_ram.mem[4 * r + j] : dut.u_tgt0.u_ram.mem[4 * r + j];
          if (got !== word) begin
            $display("ERROR: block (%0d,%0d) window row %0d word %0d is %h, expected %h",
                     bx, by, r, j, got, word);
            errors++;
          end
        end
      end
      for (int y = 0; y < 32 && by + y < H; y++) begin
        for (int w = 0; w < 8 && bx + 4 * w < W; w++) begin
          for (int i = 0; i < 4; i++) begin
            ref_word[8 * i +: 8] = read_byte(REF_BASE + (by + y) * IMG_STRIDE + bx + 4 * w + i);
          end
          ref_got = dut.warp_buf ? dut.u_ref1.u_ram.mem[8 * y + w] : dut.u_ref0.u_ram.mem[8 * y + w];
          if (ref_got !== ref_word) begin
            $display("ERROR: block (%0d,%0d) reference row %0d word %0d is %h, expected %h",
                     bx, by, y, w, ref_got, ref_word);
            errors++;
          end
        end
      end
      blocks_checked++;
      $display("block (%0d,%0d) warp starts at cycle %0d", bx, by, cycle);
    end
  end

  // stand-in counters
  int stall_cycles = 0;
  int clamp_pixels = 0;

  always @(posedge clk) begin
    if (dut.warp_stall && dut.u_sched.warp_running) begin
      stall_cycles++;
    end
    if (dut.warp_clamp) begin
      clamp_pixels++;
    end
  end

  // AHB driver
  task automatic ahb_transfer(input logic write, input logic [31:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data,
                              output logic error);
    @(posedge hclk);
    #100;
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = size;
    @(posedge hclk);
    #100;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    #1000;
    error = 1'b0;
    if (hresp) begin
      if (hreadyout) begin
        $display("ERROR: first ERROR cycle with hreadyout high");
        errors++;
      end
      @(posedge hclk);
      #100;
      if (!hresp || !hreadyout) begin
        $display("ERROR: second ERROR cycle malformed");
        errors++;
      end
      error = 1'b1;
    end else if (!hreadyout) begin
      $display("ERROR: wait state on an OKAY transfer");
      errors++;
    end
    read_data = hrdata;
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] unused;
    logic error;
    ahb_transfer(1'b1, address, data, 3'b010, unused, error);
    if (error != expect_error) begin
      $display("ERROR: write %h response %0d, expected %0d", address, error, expect_error);
      errors++;
    end
  endtask

  task automatic reg_check(input logic [31:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic error;
    ahb_transfer(1'b0, address, 32'd0, 3'b010, value, error);
    if (error || value !== expected) begin
      $display("ERROR: read %h gave %h, expected %h", address, value, expected);
      errors++;
    end
  endtask

  // sequence
  initial begin
    logic [31:0] value;
    logic error;
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 0;
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 0;
    end
    build_expectations();
    $display("expecting %0d read beats and %0d write beats", expect_reads.size(), expect_writes.size());

    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    #100;
    hresetn = 1'b1;

    // reset values and plain accesses
    reg_check(32'h00, 32'h4F46_4501);
    reg_check(32'h08, 32'h0);
    reg_check(32'h14, 32'h0);
    reg_check(32'h80 + 32'h40, 32'h0);
    reg_write(32'h30, 32'hFFFF_FFFF, 1'b0);
    reg_check(32'h30, 32'h0FFF_FF0F);
    reg_write(32'h18, 32'hFFFF_FFFF, 1'b0);
    reg_check(32'h18, 32'hFFFF_FFF0);
    reg_write(32'h44, 32'h1234_5678, 1'b0);
    reg_check(32'h44, 32'h0);
    ahb_transfer(1'b1, 32'h14, 32'h1, 3'b001, value, error);
    if (!error) begin
      $display("ERROR: halfword write accepted");
      errors++;
    end
    reg_check(32'h14, 32'h0);

    // configuration of the pass
    reg_write(32'h14, (H << 16) | W, 1'b0);
    reg_write(32'h18, REF_BASE, 1'b0);
    reg_write(32'h1C, TGT_BASE, 1'b0);
    reg_write(32'h20, FIN_BASE, 1'b0);
    reg_write(32'h24, FOUT_BASE, 1'b0);
    reg_write(32'h28, IMG_STRIDE, 1'b0);
    reg_write(32'h2C, FLOW_STRIDE, 1'b0);
    reg_write(32'h30, 32'h0100_400A, 1'b0);
    reg_write(32'h34, 32'd4, 1'b0);
    reg_write(32'h0C, 32'h3, 1'b0);
    reg_write(32'h04, 32'h0, 1'b0);
    reg_write(32'h04, 32'h1, 1'b0);
    reg_write(32'h04, 32'h1, 1'b1);
    reg_write(32'h04, 32'h0, 1'b1);
    reg_check(32'h04, 32'h0);

    // done interrupt or time-out
    // We wait in a loop rather than a fork with join_any, because Verilator 5.046 splits
    // this long initial block between the fork and its join and cannot then compile the join.
    for (int cycles = 0; !irq; cycles++) begin
      if (cycles == 200000) begin
        $display("ERROR: time-out waiting for the done interrupt");
        errors++;
        break;
      end
      @(posedge clk or posedge irq);
    end

    reg_check(32'h10, 32'h1);
    reg_check(32'h38, stall_cycles);
    reg_check(32'h3C, clamp_pixels);
    repeat (10) @(posedge hclk);
    reg_check(32'h08, 32'h0);
    reg_write(32'h10, 32'h1, 1'b0);
    reg_check(32'h10, 32'h0);
    @(posedge hclk);
    #100;
    if (irq) begin
      $display("ERROR: irq still high after clearing");
      errors++;
    end

    // results
    if (read_beat_index != expect_reads.size()) begin
      $display("ERROR: %0d read beats, expected %0d", read_beat_index, expect_reads.size());
      errors++;
    end
    if (write_index != expect_writes.size()) begin
      $display("ERROR: %0d write beats, expected %0d", write_index, expect_writes.size());
      errors++;
    end
    // every block's flow-in is complete before its warp starts, and the warp unit's reads
    // of it are never refused
    if (stall_cycles != 0) begin
      $display("ERROR: the stand-in warp unit waited %0d cycles for flow in", stall_cycles);
      errors++;
    end
    if (blocks_checked != ((W + 31) / 32) * ((H + 31) / 32)) begin
      $display("ERROR: %0d blocks warped", blocks_checked);
      errors++;
    end
    for (int y = 0; y < H; y++) begin
      for (int x = 0; x < W; x++) begin
        int unsigned address;
        logic [31:0] got;
        logic [31:0] flow;
        address = FOUT_BASE + y * FLOW_STRIDE + 4 * x;
        for (int i = 0; i < 4; i++) begin
          got[8 * i +: 8] = read_byte(address + i);
          flow[8 * i +: 8] = read_byte(FIN_BASE + y * FLOW_STRIDE + 4 * x + i);
        end
        if (got !== {flow[31:16] + 16'd1, flow[15:0] + 16'd1}) begin
          $display("ERROR: flow out (%0d,%0d) is %h", x, y, got);
          errors++;
        end
      end
    end
    foreach (written[address]) begin
      int offset;
      offset = address - FOUT_BASE;
      if (address < FOUT_BASE || offset / FLOW_STRIDE >= H || (offset % FLOW_STRIDE) >= 4 * W) begin
        $display("ERROR: byte written outside the flow-out image at %h", address);
        errors++;
      end
    end

    $display("latency %0d gaps %0d%%: %0d read beats, %0d write beats, %0d write bursts open at most, %0d stall cycles, %0d clamped, %0d cycles",
             latency, gap_percent, read_beat_index, write_index, max_bursts_open, stall_cycles,
             clamp_pixels, cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
