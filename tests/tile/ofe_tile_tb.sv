// Self-checking testbench of ofe_tile at its own ports, one run per +test=<name>
module ofe_tile_tb;

  localparam logic [127:0] UNSET = 128'h5e7c_0ffe_e15a_bad0_0dd5_a11e_6e44_917b;
  localparam int BLOCK_LIMIT = 7000;
  localparam int RESET_CYCLES = 16;
  localparam realtime SKEW = 0.1ns;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         ld_valid = 1'b0;
  logic         ld_first = 1'b0;
  logic [127:0] ld_coef = '0;
  logic [31:0]  ld_flow = '0;
  logic [3:0]   cfg_sweeps = '0;
  logic [7:0]   cfg_omega = '0;
  logic         ul_valid;
  logic         ul_ready = 1'b0;
  logic [127:0] ul_data;
  logic         tile_idle;

  ofe_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ld_valid   (ld_valid),
    .ld_first   (ld_first),
    .ld_coef    (ld_coef),
    .ld_flow    (ld_flow),
    .cfg_sweeps (cfg_sweeps),
    .cfg_omega  (cfg_omega),
    .ul_valid   (ul_valid),
    .ul_ready   (ul_ready),
    .ul_data    (ul_data),
    .tile_idle  (tile_idle)
  );

  // clock
  real   period_ns = 0.962;
  string test_name = "blocks";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 0.2) period_ns = 0.962;
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // inputs change SKEW after the edge, clear of the tile's sampling
  task automatic step();
    @(posedge clk);
    #(SKEW);
  endtask

  task automatic fail(input string what);
    $display("%t (cycle %0d) %s: %s", $realtime, cycle, test_name, what);
    $display("BENCH FAIL");
    $finish;
  endtask

  // cases
  string        case_name;
  logic [127:0] coef [1024];
  logic [31:0]  flow [1024];
  logic [31:0]  setup [2];
  logic [127:0] expected [256];

  function automatic bit exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic read_case(input string name);
    string path;
    path = {"tests/cases/tile/", name};
    if (!exists({path, "/coef.hex"}) || !exists({path, "/flow.hex"})
        || !exists({path, "/cfg.hex"}) || !exists({path, "/expect.hex"}))
      fail($sformatf("case %s is missing a file", path));
    foreach (coef[i]) coef[i] = UNSET;
    foreach (flow[i]) flow[i] = UNSET[31:0];
    foreach (expected[i]) expected[i] = UNSET;
    setup[1] = UNSET[31:0];
    $readmemh({path, "/coef.hex"}, coef);
    $readmemh({path, "/flow.hex"}, flow);
    $readmemh({path, "/cfg.hex"}, setup);
    $readmemh({path, "/expect.hex"}, expected);
    if (coef[1023] === UNSET || flow[1023] === UNSET[31:0] || expected[255] === UNSET
        || setup[1] === UNSET[31:0])
      fail($sformatf("case %s is incomplete", path));
    case_name = name;
  endtask

  // port monitor
  // A block is open from the edge that takes its ld_first to the edge that takes its last
  // beat. Outputs are not judged while rst_n is low, as the tile's own input register
  // passes the reset on a cycle late; the reset task checks those cycles itself.
  bit     block_open = 0;
  bit     granted = 0;
  int     beats = 0;
  int     since_first = 0;
  int     blocks_done = 0;
  longint first_cycle = 0;
  longint last_beat_cycle = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      block_open  <= 0;
      granted     <= 0;
      beats       <= 0;
    end else begin
      if (ld_valid && ld_first && !block_open) begin
        block_open  <= 1;
        granted     <= 0;
        beats       <= 0;
        since_first <= 0;
        first_cycle <= cycle;
      end else if (since_first < 2) begin
        since_first <= since_first + 1;
      end

      // tile_idle falls within two cycles of ld_first and stays low until the last beat
      if (block_open && since_first >= 1 && tile_idle) begin
        fail($sformatf("tile_idle high %0d beats into the unload of case %s", beats, case_name));
      end
      if (ul_ready && block_open) granted <= 1;

      if (ul_valid) begin
        if (!block_open) fail("ul_valid with no block loaded");
        if (!granted) fail("ul_valid before the tile saw ul_ready");
        if (ul_data !== expected[beats])
          fail($sformatf("case %s beat %0d is %032h, model %032h", case_name, beats, ul_data,
                         expected[beats]));
        last_beat_cycle <= cycle;
        beats <= beats + 1;
        if (beats == 255) begin
          block_open  <= 0;
          blocks_done <= blocks_done + 1;
        end
      end else if (beats > 0 && block_open) begin
        fail($sformatf("case %s: ul_valid fell after %0d beats", case_name, beats));
      end
    end
  end

  // Words on the load bus outside a load, with ld_first low. The tile must ignore all of
  // them, and cfg_sweeps and cfg_omega everywhere but beside ld_first. Driven on the
  // falling edge so that the load task can take the bus over on any rising one.
  bit stray = 0;
  bit loading = 0;

  always @(negedge clk) begin
    if (!loading) begin
      ld_valid <= stray && $urandom_range(3) != 0;
      ld_first <= 1'b0;
      ld_coef  <= {$urandom, $urandom, $urandom, $urandom};
      ld_flow  <= $urandom;
      if (stray) begin
        cfg_sweeps <= 4'($urandom);
        cfg_omega  <= 8'($urandom);
      end
    end
  end

  // one block, gap_percent of the load cycles without a word
  task automatic load_block(input int gap_percent);
    int pixel;
    pixel = 0;
    loading = 1;
    while (pixel < 1024) begin
      step();
      if (pixel == 0) begin
        cfg_sweeps = setup[0][3:0];
        cfg_omega  = setup[1][7:0];
      end else if (stray) begin
        cfg_sweeps = 4'($urandom);
        cfg_omega  = 8'($urandom);
      end
      if (pixel != 0 && $urandom_range(99) < gap_percent) begin
        ld_valid = 1'b0;
        ld_first = stray ? 1'($urandom) : 1'b0;
        ld_coef  = {$urandom, $urandom, $urandom, $urandom};
        ld_flow  = $urandom;
      end else begin
        ld_valid = 1'b1;
        ld_first = pixel == 0;
        ld_coef  = coef[pixel];
        ld_flow  = flow[pixel];
        pixel++;
      end
    end
    step();
    ld_valid = 1'b0;
    ld_first = 1'b0;
    loading = 0;
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    @(negedge clk);
    while (!tile_idle) begin
      @(negedge clk);
      if (++waited > limit) fail($sformatf("tile not idle after %0d cycles", limit));
    end
  endtask

  // The grant rises grant_delay cycles after the load and is held for hold cycles after the
  // first beat; the top holds it exactly until it receives that beat.
  task automatic unload_block(input int grant_delay, input int hold);
    int waited;
    repeat (grant_delay) step();
    ul_ready = 1'b1;
    waited = 0;
    @(negedge clk);
    while (!ul_valid) begin
      @(negedge clk);
      if (++waited > 20000) fail("no beat within 20000 cycles of the grant");
    end
    step();
    repeat (hold) step();
    ul_ready = 1'b0;
    waited = 0;
    while (block_open) begin
      @(negedge clk);
      if (++waited > 300) fail("unload not complete");
    end
  endtask

  task automatic run_block(input string name, input int gap_percent, input int grant_delay,
                           input int hold);
    int done;
    read_case(name);
    done = blocks_done;
    wait_idle(64);
    load_block(gap_percent);
    unload_block(grant_delay, hold);
    @(negedge clk);
    if (blocks_done != done + 1) fail($sformatf("case %s: no whole unload", name));
    $display("%s: %0d cycles from ld_first to the last beat", name,
             last_beat_cycle - first_cycle + 1);
  endtask

  // rst_n low for the given cycles; in functional mode the tile takes it through its own
  // input register, in test mode at once
  task automatic reset_tile(input int cycles, input bit direct);
    step();
    rst_n = 1'b0;
    ul_ready = 1'b0;
    repeat (direct ? 1 : 2) step();
    @(negedge clk);
    if (!tile_idle || ul_valid) fail("tile not in reset when expected");
    repeat (cycles - (direct ? 1 : 2)) begin
      @(negedge clk);
      if (!tile_idle || ul_valid) fail("tile left its reset state while rst_n was low");
    end
    step();
    rst_n = 1'b1;
  endtask

  //--------------------------------------------------------------------------------------
  // runs

  // cases back to back on one tile, grants early, late and dropped on the first beat
  task automatic test_blocks();
    run_block("basic", 0, 0, 255);
    if (last_beat_cycle - first_cycle + 1 > BLOCK_LIMIT)
      fail($sformatf("block took %0d cycles, more than %0d", last_beat_cycle - first_cycle + 1,
                     BLOCK_LIMIT));
    // no sweep after a solved block, so no old increment may reach the unload
    run_block("sweeps0", 10, 40, 0);
    run_block("random_2", 0, 1, 3);
    run_block("random_3", 20, 7000, 0);
    run_block("random_0", 5, 0, 100);
    run_block("edge", 0, 6000, 1);
  endtask

  // junk the tile must ignore, and each block loaded as soon as the tile is idle
  task automatic test_ignored();
    stray = 1;
    run_block("random_1", 15, 0, 0);
    run_block("sweeps15_omega255", 0, 3, 20);
    run_block("corner", 30, 2, 255);
    run_block("sweeps1", 0, 0, 1);
    stray = 0;
  endtask

  // rst_n in each phase of a block, each followed by a whole block
  task automatic reset_in_block(input string name, input int phase, input bit direct);
    read_case(name);
    wait_idle(64);
    case (phase)
      0: begin
        fork
          load_block(0);
        join_none
        repeat (500) step();
      end
      1: begin
        load_block(0);
        repeat (2000) step();
      end
      2: begin
        load_block(0);
        repeat (6000) step();
        @(negedge clk);
        if (tile_idle || ul_valid) fail("block not waiting for its grant");
      end
      default: begin
        load_block(0);
        ul_ready = 1'b1;
        while (beats < 100) @(negedge clk);
      end
    endcase
    disable fork;
    loading = 0;
    reset_tile(RESET_CYCLES, direct);
  endtask

  task automatic test_reset();
    for (int phase = 0; phase < 4; phase++) begin
      reset_in_block("random_1", phase, 0);
      run_block("sweeps1", 5, 0, 0);
    end
    // test mode, set while in reset
    step();
    rst_n = 1'b0;
    repeat (4) step();
    test_mode = 1'b1;
    reset_tile(RESET_CYCLES, 1);
    run_block("basic", 0, 0, 0);
    reset_in_block("basic", 3, 1);
    step();
    rst_n = 1'b0;
    test_mode = 1'b0;
    reset_tile(RESET_CYCLES, 0);
    run_block("random_2", 0, 0, 0);
  endtask

  initial begin
    #(300us);
    fail("watchdog");
  end

  initial begin
    reset_tile(RESET_CYCLES, 0);
    case (test_name)
      "blocks":  test_blocks();
      "ignored": test_ignored();
      "reset":   test_reset();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (10) step();
    $display("BENCH PASS");
    $finish;
  end

endmodule
