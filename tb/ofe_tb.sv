// Self-checking top-level testbench of ofe_top, one run per +test=<name>

// Delays computed at run time may be zero by intent (random moments).
/* verilator lint_off ZERODLY */
module ofe_tb;

  localparam int WORDS = 65536;
  localparam logic [127:0] UNSET = 128'h5e7c_0ffe_e15a_bad0_0dd5_a11e_6e44_917b;
  localparam logic [31:0] UNSET_WORD = 32'h5e7c_0ffe;
  localparam realtime SKEW = 0.1ns;
  localparam realtime HCLK_PERIOD = 2.5ns;

  // register offsets
  localparam logic [31:0] ID_REG        = 32'h00;
  localparam logic [31:0] CTRL          = 32'h04;
  localparam logic [31:0] STATUS        = 32'h08;
  localparam logic [31:0] IRQ_ENABLE    = 32'h0C;
  localparam logic [31:0] IRQ_STATUS    = 32'h10;
  localparam logic [31:0] IMG_SIZE      = 32'h14;
  localparam logic [31:0] FLOW_OUT_BASE = 32'h24;
  localparam logic [31:0] STALL_COUNT   = 32'h38;
  localparam logic [31:0] CLAMP_COUNT   = 32'h3C;

  localparam logic [31:0] BUSY       = 32'h1;
  localparam logic [31:0] CORE_RESET = 32'h2;
  localparam logic [31:0] AXI_ERROR  = 32'h4;
  localparam logic [31:0] DONE       = 32'h1;
  localparam logic [31:0] ERROR      = 32'h2;
  localparam logic [31:0] ALL        = 32'hFFFF_FFFF;

  // ports of the block
  logic         clk = 0;
  logic         rst_n = 0;
  logic         hclk = 0;
  logic         hresetn = 0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;
  logic         irq;

  logic [3:0]   m_axi_awid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  ofe_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .irq            (irq),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awlock   (m_axi_awlock),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arlock   (m_axi_arlock),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp)
  );

  ofe_tb_axi_memory #(.WORDS(WORDS)) u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  ofe_tb_axi_checker u_checker (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awlock  (m_axi_awlock),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arlock  (m_axi_arlock),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rlast   (m_axi_rlast)
  );

  ofe_tb_ahb_driver u_ahb (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // clocks
  real clk_period_ns = 0.962;
  string test_name = "workload";

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if (clk_period_ns < 0.2) clk_period_ns = 0.962;
    forever begin
      #(clk_period_ns * 0.5ns) clk = ~clk;
    end
  end

  initial begin
    #0.7ns;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  longint clk_cycles = 0;
  longint hclk_cycles = 0;
  always @(posedge clk) clk_cycles <= clk_cycles + 1;
  always @(posedge hclk) hclk_cycles <= hclk_cycles + 1;

  task automatic fail(input string what);
    $display("%t (clk cycle %0d) %s: %s", $realtime, clk_cycles, test_name, what);
    $display("BENCH FAIL");
    $finish;
    #1ns;
  endtask

  // fabric port and interrupt monitors
  bit irq_quiet = 0;
  logic hresetn_seen_low = 0;

  always @(posedge hclk) begin
    hresetn_seen_low <= !hresetn;
    if (irq_quiet && irq) fail("irq raised where none may follow");
    if (!hresetn && hresetn_seen_low && (!ahb_hreadyout || ahb_hresp || irq))
      fail($sformatf("in fabric reset HREADYOUT %0d HRESP %0d irq %0d",
                     ahb_hreadyout, ahb_hresp, irq));
  end

  //--------------------------------------------------------------------------------------
  // cases

  string case_name;
  logic [31:0]  config_regs [0:8];
  logic [31:0]  counts [0:0];
  logic [31:0]  expected_clamp;
  logic [127:0] scratch [0:WORDS-1];
  logic [127:0] expected [int];

  int          width, height;
  logic [31:0] ref_base, tgt_base, flow_in_base, flow_out_base;
  int          img_stride, flow_stride;
  int          image_lines, flow_lines;

  function automatic bit exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic void clear_scratch();
    for (int i = 0; i < WORDS; i++) scratch[i] = UNSET;
  endfunction

  task automatic read_lines(input string file, input int lines);
    if (!exists(file)) fail($sformatf("case file %s missing", file));
    clear_scratch();
    $readmemh(file, scratch);
    for (int i = 0; i < lines; i++)
      if (scratch[i] === UNSET) fail($sformatf("%s has fewer than %0d lines", file, lines));
  endtask

  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/top/", name};
    if (!exists({path, "/config.hex"})) fail($sformatf("case %s missing", path));
    case_name = name;

    for (int i = 0; i < 9; i++) config_regs[i] = UNSET_WORD;
    $readmemh({path, "/config.hex"}, config_regs);
    for (int i = 0; i < 9; i++)
      if (config_regs[i] === UNSET_WORD) fail($sformatf("%s/config.hex is short", path));
    counts[0] = UNSET_WORD;
    if (!exists({path, "/counts.hex"})) fail($sformatf("%s/counts.hex missing", path));
    $readmemh({path, "/counts.hex"}, counts);
    if (counts[0] === UNSET_WORD) fail($sformatf("%s/counts.hex is empty", path));
    expected_clamp = counts[0];

    width = int'(config_regs[0][11:0]);
    height = int'(config_regs[0][27:16]);
    ref_base = config_regs[1];
    tgt_base = config_regs[2];
    flow_in_base = config_regs[3];
    flow_out_base = config_regs[4];
    img_stride = int'(config_regs[5]);
    flow_stride = int'(config_regs[6]);
    image_lines = img_stride * height / 16;
    flow_lines = flow_stride * height / 16;
    if (width == 0 || height == 0 || int'(flow_out_base[31:4]) + flow_lines > WORDS)
      fail($sformatf("case %s does not fit the memory model", name));

    expected.delete();
    read_lines({path, "/fout.hex"}, flow_lines);
    for (int i = 0; i < flow_lines; i++)
      expected[int'(flow_out_base[31:4]) + i] = scratch[i];
  endtask

  task automatic put_lines(input string file, input logic [31:0] base, input int lines);
    read_lines(file, lines);
    for (int i = 0; i < lines; i++) u_memory.poke(base + 32'(16 * i), scratch[i]);
  endtask

  // images, flow-in and the flow-out field before the pass
  task automatic load_memory();
    string path;
    path = {"tests/cases/top/", case_name};
    put_lines({path, "/ref.hex"}, ref_base, image_lines);
    put_lines({path, "/tgt.hex"}, tgt_base, image_lines);
    put_lines({path, "/fin.hex"}, flow_in_base, flow_lines);
    put_lines({path, "/fout_init.hex"}, flow_out_base, flow_lines);
    u_memory.set_geometry(width, height, ref_base, tgt_base, flow_in_base, flow_out_base,
                          img_stride, flow_stride);
  endtask

  // random bytes in every byte that the pass reads but must not use
  function automatic void scramble_padding();
    logic [31:0] base;
    int used;
    for (int field = 0; field < 3; field++) begin
      base = field == 0 ? ref_base : field == 1 ? tgt_base : flow_in_base;
      used = field == 2 ? 4 * width : width;
      for (int y = 0; y < height; y++) begin
        logic [31:0] row;
        logic [127:0] word;
        row = base + 32'(y * (field == 2 ? flow_stride : img_stride));
        for (int x = used & ~15; x < ((used + 15) & ~15); x += 16) begin
          word = u_memory.peek(row + 32'(x));
          for (int b = 0; b < 16; b++)
            if (x + b >= used) word[8*b +: 8] = 8'($urandom);
          u_memory.poke(row + 32'(x), word);
        end
      end
    end
  endfunction

  task automatic program_config();
    for (int i = 0; i < 9; i++) u_ahb.write(IMG_SIZE + 32'(4 * i), config_regs[i]);
  endtask

  //--------------------------------------------------------------------------------------
  // passes

  int last_stall;
  int last_clamp;

  task automatic start_pass();
    u_memory.clear_stats();
    u_ahb.write(CTRL, 32'h1);
  endtask

  task automatic wait_irq(input int limit_us);
    longint limit;
    limit = hclk_cycles + longint'(limit_us) * 400;
    while (!irq) begin
      u_ahb.sync();
      if (hclk_cycles > limit)
        fail($sformatf("no irq within %0d us of simulated time on case %s", limit_us, case_name));
    end
  endtask

  // poll STATUS until the core is idle and out of reset
  task automatic wait_idle(input int limit_us);
    logic [31:0] status;
    longint limit;
    limit = hclk_cycles + longint'(limit_us) * 400;
    do begin
      u_ahb.read(STATUS, status);
      if (hclk_cycles > limit) fail($sformatf("STATUS 0x%0h after %0d us", status, limit_us));
    end while ((status & (BUSY | CORE_RESET)) != 0);
  endtask

  task automatic compare_flow();
    foreach (expected[index]) begin
      logic [127:0] got;
      got = u_memory.mem[index];
      if (got !== expected[index]) begin
        int byte_index;
        int offset;
        byte_index = 0;
        while (got[8*byte_index +: 8] === expected[index][8*byte_index +: 8]) byte_index++;
        offset = 16 * index + byte_index - int'(flow_out_base);
        fail($sformatf("case %s: flow-out word 0x%08h (pixel %0d, %0d) is %032h, model %032h",
                       case_name, 16 * index, (offset % flow_stride) / 4, offset / flow_stride,
                       got, expected[index]));
      end
    end
  endtask

  // checks after irq has risen for a pass that ran with IRQ_ENABLE.DONE
  task automatic finish_pass(input bit error_expected);
    logic [31:0] value;
    int polls;

    if (u_memory.write_outstanding != 0 || u_memory.read_outstanding != 0)
      fail($sformatf("done with %0d write and %0d read bursts outstanding",
                     u_memory.write_outstanding, u_memory.read_outstanding));
    u_ahb.read_expect(IRQ_STATUS, ALL, DONE | (error_expected ? ERROR : 0), "IRQ_STATUS after a pass");

    polls = 0;
    do begin
      u_ahb.read(STATUS, value);
      polls++;
      if (polls > 5) fail("STATUS.BUSY still high eight hclk cycles after DONE");
    end while ((value & BUSY) != 0);
    if ((value & (CORE_RESET | AXI_ERROR)) != (error_expected ? AXI_ERROR : 0))
      fail($sformatf("STATUS 0x%08h after a pass", value));

    u_ahb.read(CLAMP_COUNT, value);
    last_clamp = int'(value);
    if (value != expected_clamp)
      fail($sformatf("case %s: CLAMP_COUNT %0d, model %0d", case_name, value, expected_clamp));
    u_ahb.read(STALL_COUNT, value);
    last_stall = int'(value);

    u_ahb.write(IRQ_STATUS, DONE | ERROR);
    u_ahb.read_expect(IRQ_STATUS, ALL, 0, "IRQ_STATUS after clearing");
    if (irq) fail("irq still high after IRQ_STATUS was cleared");
    compare_flow();
    $display("%t %s: case %s matches the model (%0d read beats, %0d write beats, clamps %0d, stalls %0d)",
             $realtime, test_name, case_name, u_memory.read_beats, u_memory.write_beats,
             last_clamp, last_stall);
  endtask

  task automatic run_case(input string name, input int limit_us);
    load_case(name);
    load_memory();
    program_config();
    u_ahb.write(IRQ_ENABLE, DONE | ERROR);
    start_pass();
    wait_irq(limit_us);
    finish_pass(0);
  endtask

  // largest time from the first write beat of block n to that of block n+4
  task automatic report_block_cycles();
    int blocks;
    longint worst;
    blocks = ((width + 31) / 32) * ((height + 31) / 32);
    if (blocks < 5) fail("block period needs at least five blocks");
    worst = 0;
    for (int n = 0; n + 4 < blocks; n++) begin
      if (u_memory.block_first_beat[n] < 0 || u_memory.block_first_beat[n + 4] < 0)
        fail($sformatf("block %0d or %0d was never written", n, n + 4));
      if (u_memory.block_first_beat[n + 4] - u_memory.block_first_beat[n] > worst)
        worst = u_memory.block_first_beat[n + 4] - u_memory.block_first_beat[n];
    end
    for (int n = 0; n < blocks; n++)
      $display("%s: first write beat of block %0d at cycle %0d", test_name, n, u_memory.block_first_beat[n]);
    $display("FIGURE block_cycles %0d", worst);
    if (worst > 7000) fail($sformatf("block period %0d cycles, more than 7000", worst));
  endtask

  //--------------------------------------------------------------------------------------
  // resets

  // valids low across the release of rst_n
  // The top's valids are the core's ANDed with rst_n, so once rst_n is high the ports show
  // the core's own. A false path from rst_n to them is sound only if these are low when rst_n
  // rises and while the two-stage reset pipeline still holds the core, which is checked here
  // up to the third clk edge after the rise.
  task automatic check_valids_low(input string moment);
    if ({m_axi_awvalid, m_axi_wvalid, m_axi_arvalid} !== 3'b000)
      fail($sformatf("AXI valids (aw w ar) %b %s", {m_axi_awvalid, m_axi_wvalid, m_axi_arvalid}, moment));
  endtask

  always @(posedge rst_n) begin
    #1ps;
    check_valids_low("as rst_n rose");
    for (int i = 1; i <= 3; i++) begin
      @(posedge clk);
      if (rst_n) check_valids_low($sformatf("at clk edge %0d after rst_n rose", i));
    end
  end

  // Hold rst_n low for at least the given edges of both clocks, then release it just
  // after a clk edge.
  task automatic core_reset(input int clk_edges, input int hclk_edges);
    longint hclk_start;
    int seen;
    rst_n = 0;
    hclk_start = hclk_cycles;
    seen = 0;
    do begin
      @(posedge clk);
      seen++;
    end while (seen < clk_edges || hclk_cycles - hclk_start < longint'(hclk_edges));
    #(SKEW);
    rst_n = 1;
  endtask

  task automatic fabric_reset(input int hclk_edges, input int clk_edges);
    longint clk_start;
    int seen;
    hresetn = 0;
    clk_start = clk_cycles;
    seen = 0;
    do begin
      @(posedge hclk);
      seen++;
    end while (seen < hclk_edges || clk_cycles - clk_start < longint'(clk_edges));
    #(SKEW);
    hresetn = 1;
  endtask

  // minimum lengths from the interface
  task automatic core_reset_min();
    core_reset(16, 4);
  endtask

  task automatic fabric_reset_min();
    fabric_reset(4, 8);
  endtask

  // kind 0 rst_n alone, 1 hresetn alone, 2 both with a random overlap
  task automatic reset_kind(input int kind);
    case (kind)
      0: core_reset_min();
      1: fabric_reset_min();
      default: begin
        realtime lag;
        lag = $urandom_range(0, 12000) * 1ps;
        if ($urandom_range(0, 1) == 1) begin
          fork
            core_reset_min();
            begin #(lag); fabric_reset_min(); end
          join
        end else begin
          fork
            fabric_reset_min();
            begin #(lag); core_reset_min(); end
          join
        end
      end
    endcase
  endtask

  task automatic random_moment(input realtime span);
    #($urandom_range(0, int'(span / 1ps)) * 1ps);
  endtask

  task automatic power_up();
    fork
      core_reset(20, 8);
      fabric_reset(8, 20);
    join
    u_ahb.sync();
    u_ahb.read_expect(ID_REG, ALL, 32'h4F46_4501, "ID");
  endtask

  //--------------------------------------------------------------------------------------
  // runs

  // memory timing of a run; +latency and +ready_percent override it
  task automatic memory_timing(input int read_latency, input int write_latency,
                               input int ready_percent, input int rgap_percent);
    u_memory.read_latency = read_latency;
    u_memory.write_latency = write_latency;
    u_memory.ready_percent = ready_percent;
    u_memory.rgap_percent = rgap_percent;
    void'($value$plusargs("latency=%d", u_memory.read_latency));
    void'($value$plusargs("ready_percent=%d", u_memory.ready_percent));
  endtask

  task automatic test_workload();
    memory_timing(40, 20, 95, 0);
    run_case("workload", 400);
    report_block_cycles();
  endtask

  task automatic test_latency300();
    memory_timing(300, 40, 95, 0);
    run_case("workload", 400);
    report_block_cycles();
  endtask

  task automatic test_flow40();
    memory_timing(60, 20, 80, 5);
    run_case("flow40", 200);
  endtask

  task automatic test_ramp();
    memory_timing(45, 20, 80, 5);
    run_case("ramp", 200);
  endtask

  // Partial blocks of 13, 6 and 1 rows and 13, 4 and 1 columns, one pass after another
  // without a reset in between. The fourth pass has a flow drawn anew at every pixel, which
  // leaves the row cache with two or more missing words in a pixel and no free line. The
  // fifth runs that case again with read beats back to back after 100 cycles, so that the
  // next block's flow-in arrives in long runs while a block is warped. Its writes into the
  // flow-in buffer then refuse the warp unit's reads, the warp unit's flow-in FIFO runs
  // empty, and the pixel at the head of the row cache waits while the cache still chooses
  // lines to replace for the pixels behind it.
  task automatic test_edges();
    memory_timing(30, 30, 70, 20);
    edges_pass("edges");
    edges_pass("clamp");
    edges_pass("single");
    edges_pass("random_flow");
    memory_timing(100, 30, 100, 0);
    edges_pass("random_flow");
  endtask

  task automatic edges_pass(input string name);
    load_case(name);
    load_memory();
    scramble_padding();
    program_config();
    u_ahb.write(IRQ_ENABLE, DONE);
    start_pass();
    wait_irq(200);
    finish_pass(0);
  endtask

  task automatic test_gradient();
    int low_stall;
    memory_timing(30, 20, 90, 0);
    run_case("grad_low", 200);
    low_stall = last_stall;
    run_case("grad_high", 200);
    if (low_stall != 0) fail($sformatf("grad_low: STALL_COUNT %0d, expected 0", low_stall));
    if (last_stall == 0) fail("grad_high: STALL_COUNT 0, expected stalls");
  endtask

  task automatic test_omega();
    memory_timing(20, 20, 85, 5);
    run_case("omega100", 100);
    run_case("omega150", 100);
    run_case("omega190", 100);
    run_case("sweeps0", 100);
  endtask

  // register map, access types and responses
  task automatic test_registers();
    logic [31:0] masks [0:15];
    logic [31:0] value;
    logic [31:0] status;
    int polls;

    masks = '{32'h0, 32'h0, 32'h0, 32'h3, 32'h0, 32'h0FFF_0FFF, 32'hFFFF_FFF0, 32'hFFFF_FFF0,
              32'hFFFF_FFF0, 32'hFFFF_FFF0, 32'h0000_FFF0, 32'h0003_FFF0, 32'h0FFF_FF0F,
              32'h0000_00FF, 32'h0, 32'h0};

    // reset values, unmapped reads
    u_ahb.read_expect(ID_REG, ALL, 32'h4F46_4501, "ID");
    for (int i = 1; i < 64; i++) u_ahb.read_expect(32'(4 * i), ALL, 0, "reset value");

    // RW fields hold what was written, base registers read 0 in bits 3:0
    foreach (masks[i]) if (masks[i] != 0) u_ahb.write(32'(4 * i), ALL);
    foreach (masks[i]) if (masks[i] != 0) u_ahb.read_expect(32'(4 * i), masks[i], ALL, "RW all ones");
    for (int i = 6; i <= 9; i++) u_ahb.read_expect(32'(4 * i), 32'hF, 0, "base bits 3:0");
    foreach (masks[i]) if (masks[i] != 0) u_ahb.write(32'(4 * i), 32'hA5A5_A5A5 ^ 32'(i * 32'h0101_0101));
    foreach (masks[i])
      if (masks[i] != 0) u_ahb.read_expect(32'(4 * i), masks[i], 32'hA5A5_A5A5 ^ 32'(i * 32'h0101_0101), "RW pattern");
    u_ahb.write(IRQ_ENABLE, 0);

    // RO registers, CTRL without START, unmapped writes
    foreach (masks[i]) if (masks[i] == 0 && i != 1 && i != 3 && i != 4) u_ahb.write(32'(4 * i), ALL);
    u_ahb.write(CTRL, 32'hFFFF_FFFE);
    for (int i = 16; i < 64; i++) u_ahb.write(32'(4 * i), ALL);
    u_ahb.read_expect(ID_REG, ALL, 32'h4F46_4501, "ID after write");
    u_ahb.read_expect(CTRL, ALL, 0, "CTRL");
    u_ahb.read_expect(STATUS, ALL, 0, "STATUS after write");
    u_ahb.read_expect(STALL_COUNT, ALL, 0, "STALL_COUNT after write");
    u_ahb.read_expect(CLAMP_COUNT, ALL, 0, "CLAMP_COUNT after write");
    for (int i = 16; i < 64; i++) u_ahb.read_expect(32'(4 * i), ALL, 0, "unmapped");
    foreach (masks[i])
      if (masks[i] != 0 && i != 3) u_ahb.read_expect(32'(4 * i), masks[i], 32'hA5A5_A5A5 ^ 32'(i * 32'h0101_0101), "RW after unmapped writes");
    if (u_memory.read_beats_total != 0 || u_memory.write_beats != 0) fail("AXI traffic without START");

    // only bits 7:2 select
    u_ahb.read_expect(32'hFFFF_FF00, ALL, 32'h4F46_4501, "ID at 0xFFFFFF00");
    u_ahb.write(32'h1234_5614, 32'h0123_0456);
    u_ahb.read_expect(IMG_SIZE, ALL & 32'h0FFF_0FFF, 32'h0123_0456, "IMG_SIZE through an alias");

    // sizes other than a word
    u_ahb.write_error(IMG_SIZE, 32'h0000_0000, 3'b000);
    u_ahb.write_error(IMG_SIZE, 32'h0000_0000, 3'b001);
    u_ahb.write_error(IMG_SIZE, 32'h0000_0000, 3'b011);
    u_ahb.read_expect(IMG_SIZE, 32'h0FFF_0FFF, 32'h0123_0456, "IMG_SIZE after ERROR writes");
    begin
      logic [31:0] unused;
      bit error;
      u_ahb.transfer(0, ID_REG, 3'b000, 0, unused, error);
      if (!error) fail("byte read of ID got OKAY");
      u_ahb.transfer(0, ID_REG, 3'b001, 0, unused, error);
      if (!error) fail("halfword read of ID got OKAY");
    end

    // a pass: BUSY, START while busy, writes during the pass, DONE before BUSY falls
    memory_timing(80, 20, 100, 0);
    load_case("small");
    load_memory();
    program_config();
    u_ahb.write(IRQ_ENABLE, 0);
    irq_quiet = 1;
    start_pass();
    u_ahb.write(FLOW_OUT_BASE, ~config_regs[4]);
    polls = 0;
    do begin
      u_ahb.read(STATUS, status);
      polls++;
      if (polls > 5) fail("STATUS.BUSY not high eight hclk cycles after START");
    end while ((status & BUSY) == 0);
    u_ahb.write_error(CTRL, 32'h1, 3'b010);
    for (int i = 0; i < 9; i++) u_ahb.write(IMG_SIZE + 32'(4 * i), ~config_regs[i]);
    for (int i = 0; i < 9; i++) u_ahb.read_expect(IMG_SIZE + 32'(4 * i), masks[5 + i], ~config_regs[i], "config written in a pass");
    do begin
      u_ahb.read(STATUS, status);
      u_ahb.read(IRQ_STATUS, value);
      if ((status & BUSY) == 0 && (value & DONE) == 0) fail("STATUS.BUSY fell before IRQ_STATUS.DONE rose");
      if (hclk_cycles > 400 * 1000) fail("no DONE");
    end while ((value & DONE) == 0);
    if (u_memory.write_outstanding != 0) fail("DONE before the last write response");
    polls = 0;
    do begin
      u_ahb.read(STATUS, status);
      polls++;
      if (polls > 5) fail("STATUS.BUSY still high eight hclk cycles after DONE");
    end while ((status & BUSY) != 0);
    u_ahb.read_expect(CLAMP_COUNT, ALL, expected_clamp, "CLAMP_COUNT");
    compare_flow();

    // interrupt enable and W1C
    u_ahb.idle(2);
    if (irq) fail("irq high with IRQ_ENABLE 0");
    irq_quiet = 0;
    u_ahb.write(IRQ_ENABLE, ERROR);
    u_ahb.idle(2);
    if (irq) fail("irq high for DONE with only ERROR enabled");
    u_ahb.write(IRQ_ENABLE, DONE);
    u_ahb.idle(2);
    if (!irq) fail("irq low with DONE set and enabled");
    u_ahb.write(IRQ_STATUS, 0);
    u_ahb.write(IRQ_STATUS, ERROR);
    u_ahb.read_expect(IRQ_STATUS, ALL, DONE, "IRQ_STATUS after writes of 0");
    u_ahb.write(IRQ_STATUS, DONE);
    u_ahb.read_expect(IRQ_STATUS, ALL, 0, "IRQ_STATUS after W1C");
    if (irq) fail("irq high after W1C");

    // a second START with the configuration restored
    program_config();
    load_memory();
    start_pass();
    wait_irq(100);
    finish_pass(0);
  endtask

  // rst_n alone with reads and a write burst in flight
  task automatic test_core_reset();
    longint limit;
    logic [31:0] status;
    int polls;

    memory_timing(60, 150, 70, 0);
    load_case("flow40");
    load_memory();
    program_config();
    u_ahb.write(IRQ_ENABLE, DONE | ERROR);
    start_pass();

    limit = clk_cycles + 400000;
    do begin
      @(posedge clk);
      if (clk_cycles > limit) fail("never saw reads and a write burst outstanding together");
    end while (!(u_memory.read_outstanding > 0 && u_memory.write_open && u_memory.write_outstanding > 0));
    random_moment(clk_period_ns * 1ns);
    irq_quiet = 1;
    rst_n = 0;
    $display("%t %s: rst_n low with %0d read and %0d write bursts outstanding", $realtime,
             test_name, u_memory.read_outstanding, u_memory.write_outstanding);

    // the fabric side while the core is in reset
    fork
      begin
        repeat (3) u_ahb.sync();
        u_ahb.read_expect(STATUS, BUSY | CORE_RESET, CORE_RESET, "STATUS in core reset");
        u_ahb.write_error(CTRL, 32'h1, 3'b010);
        u_ahb.read_expect(IRQ_STATUS, ALL, 0, "IRQ_STATUS in core reset");
        for (int i = 0; i < 9; i++)
          u_ahb.read_expect(IMG_SIZE + 32'(4 * i), ALL, config_regs[i], "configuration kept in core reset");
        u_ahb.read_expect(STATUS, BUSY | CORE_RESET, CORE_RESET, "STATUS late in core reset");
      end
      begin
        repeat (16) @(posedge clk);
      end
    join
    @(posedge clk);
    #(SKEW);
    rst_n = 1;
    u_memory.clear_stats();

    // first hclk cycle after the reset
    begin
      logic [31:0] first;
      bit error;
      u_ahb.transfer(0, STATUS, 3'b010, 0, first, error);
      if (error || (first & BUSY) != 0) fail($sformatf("first STATUS after core reset 0x%08h", first));
    end
    polls = 0;
    do begin
      u_ahb.read(STATUS, status);
      polls++;
      if (polls > 3) fail("STATUS.CORE_RESET still 1 four hclk cycles after rst_n rose");
    end while ((status & CORE_RESET) != 0);
    if (status != 0) fail($sformatf("STATUS 0x%08h after core reset", status));

    // the abandoned pass must not come back
    repeat (400) @(posedge clk);
    if (u_memory.read_addresses != 0 || u_memory.write_addresses != 0 || u_memory.write_beats != 0)
      fail("AXI traffic after a core reset without START");
    u_ahb.sync();
    u_ahb.read_expect(IRQ_STATUS, ALL, 0, "IRQ_STATUS after core reset");
    irq_quiet = 0;

    load_memory();
    u_memory.write_latency = 20;
    start_pass();
    wait_irq(200);
    finish_pass(0);
  endtask

  // hresetn alone in a pass
  task automatic test_fabric_reset();
    longint limit;
    logic [31:0] status;
    logic [31:0] value;
    int polls;

    memory_timing(40, 20, 90, 0);
    run_case("small", 100);

    // leave DONE set and enabled, so irq is high when the reset comes
    load_case("flow40");
    load_memory();
    program_config();
    u_ahb.write(IRQ_ENABLE, DONE);
    start_pass();
    limit = clk_cycles + 400000;
    do begin
      @(posedge clk);
      if (clk_cycles > limit) fail("no write beat");
    end while (u_memory.write_beats == 0);
    random_moment(HCLK_PERIOD);

    hresetn = 0;
    fork
      begin
        // a transfer in reset is not taken
        u_ahb.sync();
        u_ahb.write(IRQ_ENABLE, DONE);
      end
      begin
        repeat (2) @(posedge hclk);
        #(SKEW);
        if (irq) fail("irq high in fabric reset");
      end
    join
    irq_quiet = 1;
    fabric_reset(4, 8);

    // first hclk cycle after the reset
    u_ahb.write(32'h30, 32'h0201_C003);
    u_ahb.read_expect(32'h30, 32'h0FFF_FF0F, 32'h0201_C003, "write in the first cycle after hresetn");
    u_ahb.read_expect(IRQ_ENABLE, ALL, 0, "IRQ_ENABLE written in fabric reset");
    polls = 0;
    do begin
      u_ahb.read(STATUS, status);
      polls++;
      if (polls > 5) fail("STATUS.BUSY does not show the running pass after hresetn");
    end while ((status & BUSY) == 0);

    wait_idle(300);
    if (u_memory.write_outstanding != 0) fail("STATUS.BUSY fell with writes outstanding");
    compare_flow();
    u_ahb.read(IRQ_STATUS, value);
    if ((value & DONE) != 0) u_ahb.read_expect(CLAMP_COUNT, ALL, expected_clamp, "CLAMP_COUNT of the pass across hresetn");
    $display("%t %s: pass across hresetn wrote its flow (IRQ_STATUS 0x%0h)", $realtime, test_name, value);
    u_ahb.write(IRQ_STATUS, DONE | ERROR);
    u_ahb.idle(4);
    irq_quiet = 0;

    run_case("ramp", 200);
  endtask

  // both resets at their minimum length, alone and together, at random moments
  task automatic test_reset_min();
    string short_cases [3];
    short_cases = '{"small", "omega150", "ramp"};
    memory_timing(25, 15, 80, 5);
    run_case("small", 100);

    for (int round = 0; round < 9; round++) begin
      int kind;
      int wait_cycles;
      kind = round % 3;
      wait_cycles = $urandom_range(0, 9000);
      load_case(short_cases[$urandom_range(0, 2)]);
      load_memory();
      program_config();
      u_ahb.write(IRQ_ENABLE, DONE | ERROR);
      start_pass();
      repeat (wait_cycles) @(posedge clk);
      random_moment(HCLK_PERIOD);
      $display("%t %s: reset kind %0d, %0d cycles into %s", $realtime, test_name, kind, wait_cycles, case_name);
      reset_kind(kind);
      u_ahb.sync();
      if (kind == 1) u_ahb.read_expect(IRQ_ENABLE, ALL, 0, "IRQ_ENABLE after hresetn");
      if (kind == 0) u_ahb.read_expect(IRQ_ENABLE, ALL, DONE | ERROR, "IRQ_ENABLE kept in core reset");
      wait_idle(300);
      repeat (20) @(posedge clk);
      u_ahb.sync();
      u_ahb.write(IRQ_STATUS, DONE | ERROR);
      run_case("small", 100);
    end
    reset_sweep();
    done_sweep();
  endtask

  // Sweep a reset over every hclk cycle of a start handshake. After it, the core either
  // ran the first configuration whole or not at all, and a fresh START gives the model's
  // result.
  task automatic reset_sweep();
    memory_timing(20, 10, 100, 0);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 12; offset++)
        sweep_point(kind, offset, HCLK_PERIOD * $urandom_range(0, 999) / 1000.0);
    end

    // in 0.25 ns steps over the first cycle, where the core captures the request
    for (int kind = 1; kind < 3; kind++) begin
      for (int step = 0; step < 12; step++) sweep_point(kind, 0, step * 0.25ns);
    end
  endtask

  task automatic sweep_point(input int kind, input int offset, input realtime delay);
    load_case("omega150");
    load_memory();
    program_config();
    u_ahb.write(IRQ_ENABLE, 0);
    start_pass();
    u_ahb.idle(offset);
    #(delay);
    reset_kind(kind);
    u_ahb.idle(4);
    wait_idle(300);
    repeat (20) @(posedge clk);
    if (u_memory.write_outstanding != 0 || u_memory.read_outstanding != 0)
      fail("AXI bursts outstanding with the core idle");
    if (kind == 1) begin
      if (u_memory.read_beats_total == 0 && u_memory.write_beats != 0) fail("writes without reads");
      if (u_memory.read_beats_total != 0) compare_flow();
    end
    $display("%t %s: reset kind %0d, %0d hclk cycles and %.2f ns after START: %0d read and %0d write beats",
             $realtime, test_name, kind, offset, delay, u_memory.read_beats_total, u_memory.write_beats);
    u_ahb.sync();
    u_ahb.write(IRQ_STATUS, DONE | ERROR);
    run_case("small", 100);
  endtask

  // The same over the done handshake at the end of a pass: afterwards a pass must start,
  // finish and raise its irq as usual.
  task automatic done_sweep();
    longint started;
    longint pass_hclk;
    memory_timing(20, 10, 100, 0);
    load_case("small");
    load_memory();
    program_config();
    u_ahb.write(IRQ_ENABLE, DONE);
    start_pass();
    started = hclk_cycles;
    wait_irq(100);
    pass_hclk = hclk_cycles - started;
    finish_pass(0);

    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -6; offset < 10; offset++) begin
        load_memory();
        program_config();
        u_ahb.write(IRQ_ENABLE, 0);
        start_pass();
        u_ahb.idle(int'(pass_hclk) + offset - 2);
        random_moment(HCLK_PERIOD);
        reset_kind(kind);
        u_ahb.idle(4);
        wait_idle(300);
        repeat (20) @(posedge clk);
        if (kind == 1 && u_memory.write_bursts != 0) compare_flow();
        u_ahb.sync();
        u_ahb.write(IRQ_STATUS, DONE | ERROR);
        run_case("small", 100);
      end
    end
  endtask

  // error responses set AXI_ERROR and IRQ_STATUS.ERROR, the data is used as returned
  task automatic test_axi_error();
    memory_timing(30, 20, 90, 0);
    load_case("small");
    load_memory();
    program_config();
    u_ahb.write(IRQ_ENABLE, DONE | ERROR);
    u_memory.error_read_beat = 2;
    start_pass();
    wait_irq(100);
    finish_pass(1);

    // ERROR alone raises irq
    load_memory();
    u_memory.error_read_beat = -1;
    u_memory.error_write_burst = 0;
    u_ahb.write(IRQ_ENABLE, ERROR);
    start_pass();
    wait_irq(100);
    finish_pass(1);

    // a clean pass clears STATUS.AXI_ERROR
    u_memory.error_write_burst = -1;
    run_case("small", 100);
  endtask

  //--------------------------------------------------------------------------------------
  // done report across a core reset

  localparam int FLOW_SPREAD = 28 * 32;

  logic [31:0] flow_bases [2] = '{32'h0003_0000, 32'h0003_1000};

  // write responses taken by the master, and the time of the last one
  longint  responses = 0;
  realtime response_time = 0;

  always @(posedge clk) begin
    if (m_axi_bvalid && m_axi_bready) begin
      responses <= responses + 1;
      response_time <= $realtime;
    end
  end

  typedef struct packed {
    logic [31:0] irq_status;
    logic [31:0] status;
    logic [31:0] stall;
    logic [31:0] clamp;
  } report_t;

  task automatic read_report(output report_t report);
    u_ahb.read(IRQ_STATUS, report.irq_status);
    u_ahb.read(STATUS, report.status);
    u_ahb.read(STALL_COUNT, report.stall);
    u_ahb.read(CLAMP_COUNT, report.clamp);
  endtask

  function automatic string report_text(input report_t report);
    return $sformatf("IRQ_STATUS 0x%0h STATUS 0x%0h STALL_COUNT %0d CLAMP_COUNT %0d",
                     report.irq_status, report.status, report.stall, report.clamp);
  endfunction

  function automatic void fill_image(input logic [31:0] base);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < img_stride; x += 16)
        u_memory.poke(base + 32'(y * img_stride + x), {$urandom, $urandom, $urandom, $urandom});
  endfunction

  // Flow across a 28 pixel spread, so that many samples clamp. The odd rows of a mixed
  // field sample random points of the image instead, because samples outside a short
  // image need no target word and the cache would never stall.
  function automatic logic [31:0] random_flow(input int x, input int y, input bit in_image);
    if (in_image)
      return {16'(int'($urandom_range(0, 32 * (height - 1))) - 32 * y),
              16'(int'($urandom_range(0, 32 * (width - 1))) - 32 * x)};
    return {16'(int'($urandom_range(0, FLOW_SPREAD)) - FLOW_SPREAD / 2),
            16'(int'($urandom_range(0, FLOW_SPREAD)) - FLOW_SPREAD / 2)};
  endfunction

  function automatic void fill_flow(input logic [31:0] base, input bit mixed);
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < flow_stride / 4; x += 4) begin
        logic [127:0] word;
        for (int lane = 0; lane < 4; lane++)
          word[32*lane +: 32] = random_flow(x + lane, y, mixed && y % 2 == 1);
        u_memory.poke(base + 32'(y * flow_stride + 4 * x), word);
      end
    end
  endfunction

  function automatic logic [31:0] flow_at(input logic [31:0] base, input int x, input int y);
    logic [127:0] word;
    word = u_memory.peek(base + 32'(y * flow_stride + 4 * x));
    return word[32 * (x % 4) +: 32];
  endfunction

  function automatic void set_flow(input logic [31:0] base, input int x, input int y,
                                   input logic [31:0] flow);
    logic [127:0] word;
    word = u_memory.peek(base + 32'(y * flow_stride + 4 * x));
    word[32 * (x % 4) +: 32] = flow;
    u_memory.poke(base + 32'(y * flow_stride + 4 * x), word);
  endfunction

  // pixels inside the image whose sample the window clamp moves
  function automatic int count_clamps(input logic [31:0] base);
    int clamps;
    clamps = 0;
    for (int block_y = 0; block_y < height; block_y += 32) begin
      for (int block_x = 0; block_x < width; block_x += 32) begin
        logic [31:0] centre;
        int shift_u, shift_v;
        centre = flow_at(base, block_x + 16 < width ? block_x + 16 : width - 1,
                         block_y + 16 < height ? block_y + 16 : height - 1);
        shift_u = (int'($signed(centre[15:0])) + 16) >>> 5;
        shift_v = (int'($signed(centre[31:16])) + 16) >>> 5;
        for (int y = block_y; y < block_y + 32 && y < height; y++) begin
          for (int x = block_x; x < block_x + 32 && x < width; x++) begin
            logic [31:0] flow;
            int sx, sy;
            flow = flow_at(base, x, y);
            sx = ((x - block_x + 16) << 5) + int'($signed(flow[15:0])) - (shift_u << 5);
            sy = ((y - block_y + 16) << 5) + int'($signed(flow[31:16])) - (shift_v << 5);
            if (sx < 64 || sx > 1951 || sy < 64 || sy > 1951) clamps++;
          end
        end
      end
    end
    return clamps;
  endfunction

  // A small random image with two flow fields, SWEEPS 0. It is 30 pixels wide and 6 to 8
  // high, because a smaller image touches too few target words to stall the cache.
  task automatic random_case();
    width = 30;
    height = $urandom_range(6, 8);
    ref_base = 32'h0001_0000;
    tgt_base = 32'h0002_0000;
    flow_out_base = 32'h0004_0000;
    img_stride = 32;
    flow_stride = 128;
    config_regs = '{{4'h0, 12'(height), 4'h0, 12'(width)}, ref_base, tgt_base, flow_bases[0],
                    flow_out_base, 32'(img_stride), 32'(flow_stride), 32'h0018_C000, 32'd12};
    case_name = $sformatf("random %0d x %0d", width, height);
    expected.delete();
    fill_image(ref_base);
    fill_image(tgt_base);
    fill_flow(flow_bases[0], 0);
    fill_flow(flow_bases[1], 1);

    // Both centre pixels shift the window by 14 pixels right and down. Spread samples
    // that fall left of or above the image then clamp, about half of them, while
    // samples inside the image stay clear of the window's edge.
    foreach (flow_bases[flow])
      set_flow(flow_bases[flow], width > 16 ? 16 : width - 1, height - 1, {16'sd448, 16'sd448});
  endtask

  task automatic select_flow(input int flow);
    flow_in_base = flow_bases[flow];
    config_regs[3] = flow_in_base;
    u_memory.set_geometry(width, height, ref_base, tgt_base, flow_in_base, flow_out_base,
                          img_stride, flow_stride);
    program_config();
  endtask

  task automatic wait_responses(input longint count);
    longint limit;
    limit = hclk_cycles + 100 * 400;
    while (responses < count) begin
      @(responses or posedge hclk);
      if (hclk_cycles > limit) fail($sformatf("%0d write responses missing", count - responses));
    end
  endtask

  // rst_n swept across the done report of a short pass that saw an error response and
  // clamped samples. A DONE raised around the reset must carry that pass's results, and
  // without one the report registers must keep what they held before the pass.
  task automatic test_done_reset();
    report_t results [2];
    longint bursts;
    int raised;
    int dropped;

    memory_timing(20, 10, 100, 0);
    u_memory.error_write_burst = 0;
    random_case();
    u_ahb.write(IRQ_STATUS, DONE | ERROR);
    u_ahb.write(IRQ_ENABLE, DONE | ERROR);

    // each flow once without a reset
    foreach (flow_bases[flow]) begin
      longint first;
      int clamps;
      select_flow(flow);
      first = responses;
      start_pass();
      wait_irq(100);
      bursts = responses - first;
      $display("%t %s: flow %0d irq high %.1f ns after the last of %0d write responses",
               $realtime, test_name, flow, $realtime - response_time, bursts);
      wait_idle(10);
      read_report(results[flow]);
      clamps = count_clamps(flow_bases[flow]);
      if (results[flow].irq_status != (DONE | ERROR) || results[flow].status != AXI_ERROR
          || results[flow].clamp != 32'(clamps))
        fail($sformatf("case %s flow %0d: %s, expected DONE, ERROR, AXI_ERROR and %0d clamps",
                       case_name, flow, report_text(results[flow]), clamps));
      if (clamps == 0) fail($sformatf("case %s flow %0d clamps no sample", case_name, flow));
      $display("%t %s: case %s flow %0d: %s", $realtime, test_name, case_name, flow,
               report_text(results[flow]));
      u_ahb.write(IRQ_STATUS, DONE | ERROR);
    end

    // rst_n in steps of one clk cycle from the last write response, at a random phase
    raised = 0;
    dropped = 0;
    for (int round = 0; round < 2; round++) begin
      for (int offset = 0; offset <= 12; offset++) begin
        int flow;
        report_t earlier;
        report_t later;
        realtime delay;

        flow = (round + offset) % 2;
        select_flow(flow);
        read_report(earlier);
        start_pass();
        wait_responses(responses + bursts);
        delay = (offset + $urandom_range(0, 999) / 1000.0) * clk_period_ns * 1ns;
        #(response_time + delay - $realtime);
        core_reset_min();
        wait_idle(10);
        read_report(later);
        $display("%t %s: rst_n %.3f ns after the last write response of flow %0d: %s",
                 $realtime, test_name, delay, flow, report_text(later));
        if (irq != ((later.irq_status & (DONE | ERROR)) != 0))
          fail($sformatf("irq %0d with %s and both enabled", irq, report_text(later)));

        if ((later.irq_status & DONE) != 0) begin
          raised++;
          if (later != results[flow])
            fail($sformatf("DONE across rst_n %.3f ns after the last write response: %s, the pass alone %s",
                           delay, report_text(later), report_text(results[flow])));
        end else begin
          dropped++;
          if (later != earlier)
            fail($sformatf("no DONE across rst_n %.3f ns after the last write response: %s, before the pass %s",
                           delay, report_text(later), report_text(earlier)));
        end

        u_ahb.write(IRQ_STATUS, DONE | ERROR);
        u_ahb.read_expect(IRQ_STATUS, ALL, 0, "IRQ_STATUS after clearing");
      end
    end

    $display("%t %s: DONE raised in %0d passes, not in %0d", $realtime, test_name, raised, dropped);
    if (raised == 0 || dropped == 0) fail("the sweep did not cross the done report");
  endtask

  //--------------------------------------------------------------------------------------

  initial begin
    realtime limit;
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    limit = 2ms;
    fork
      begin
        #(limit);
        fail("watchdog");
      end
    join_none

    power_up();
    case (test_name)
      "workload":     test_workload();
      "latency300":   test_latency300();
      "flow40":       test_flow40();
      "ramp":         test_ramp();
      "edges":        test_edges();
      "gradient":     test_gradient();
      "omega":        test_omega();
      "registers":    test_registers();
      "core_reset":   begin test_core_reset(); test_done_reset(); end
      "fabric_reset": test_fabric_reset();
      "reset_min":    test_reset_min();
      "axi_error":    test_axi_error();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (10) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
