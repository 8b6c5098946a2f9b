// Unit testbench of ofe_tile: loads one case twice and checks both unloads
module tb_tile #(
  parameter int LANES = 2
);

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ld_valid = 1'b0;
  logic         ld_first = 1'b0;
  logic [127:0] ld_coef = '0;
  logic [31:0]  ld_flow = '0;
  logic [3:0]   cfg_sweeps = '0;
  logic [7:0]   cfg_omega = '0;
  logic         ul_ready = 1'b0;
  logic         ul_valid;
  logic [127:0] ul_data;
  logic         tile_idle;
  logic [3:0]   scan_out;

  always #1 clk = ~clk;

  ofe_tile #(.LANES(LANES)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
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

  logic [127:0] coef   [1024];
  logic [31:0]  flow   [1024];
  logic [31:0]  cfg    [2];
  logic [127:0] expect_beats [256];
  string        case_dir;
  int           errors = 0;
  longint       cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // beat monitor: one unbroken run of 256 beats per block
  int     beats_seen = 0;
  int     runs_seen = 0;
  logic   in_run = 1'b0;
  longint last_beat_cycle = 0;

  always @(posedge clk) begin
    if (ul_valid) begin
      if (!in_run && beats_seen != 0) begin
        $display("ERROR: ul_valid rose again after %0d beats", beats_seen);
        errors++;
      end
      if (beats_seen >= 256) begin
        $display("ERROR: beat %0d beyond the block", beats_seen);
        errors++;
      end else if (ul_data !== expect_beats[beats_seen]) begin
        if (errors < 20) begin
          $display("ERROR: run %0d beat %0d got %032x expected %032x", runs_seen, beats_seen,
                   ul_data, expect_beats[beats_seen]);
        end
        errors++;
      end
      in_run = 1'b1;
      beats_seen++;
      last_beat_cycle = cycle;
    end else if (in_run) begin
      if (beats_seen != 256) begin
        $display("ERROR: run broke after %0d beats", beats_seen);
        errors++;
      end
      in_run = 1'b0;
    end
  end

  // tile_idle must fall within two cycles of the tile sampling ld_first
  int     since_first = -1;
  longint first_load_cycle = 0;
  longint grant_cycle = 0;
  longint first_beat_cycle = 0;
  logic   ul_ready_seen = 1'b0;
  logic   ul_valid_seen = 1'b0;

  always @(posedge clk) begin
    ul_ready_seen <= ul_ready;
    ul_valid_seen <= ul_valid;
    if (ul_ready && !ul_ready_seen) begin
      grant_cycle <= cycle;
    end
    if (ul_valid && !ul_valid_seen) begin
      first_beat_cycle <= cycle;
    end
    if (ld_valid && ld_first) begin
      first_load_cycle <= cycle;
      since_first <= 0;
    end else if (since_first == 0) begin
      since_first <= since_first + 1;
    end else if (since_first == 1) begin
      if (tile_idle) begin
        $display("ERROR: tile_idle still high two cycles after ld_first");
        errors++;
      end
      since_first <= -1;
    end
  end

  task automatic load_block(input int gap_every);
    int pixel;
    pixel = 0;
    while (pixel < 1024) begin
      @(posedge clk);
      if (gap_every != 0 && (cycle % gap_every) == 0) begin
        ld_valid <= 1'b0;
        ld_first <= 1'b0;
      end else begin
        ld_valid   <= 1'b1;
        ld_first   <= pixel == 0;
        ld_coef    <= coef[pixel];
        ld_flow    <= flow[pixel];
        cfg_sweeps <= pixel == 0 ? cfg[0][3:0] : 4'hx;
        cfg_omega  <= pixel == 0 ? cfg[1][7:0] : 8'hx;
        pixel++;
      end
    end
    @(posedge clk);
    ld_valid <= 1'b0;
    ld_first <= 1'b0;
    ld_coef  <= 'x;
    ld_flow  <= 'x;
  endtask

  // grant raised after grant_delay cycles, dropped drop_delay cycles after the first beat
  task automatic run_block(input int gap_every, input int grant_delay, input int drop_delay,
                           output longint period);
    int     waited;
    wait (tile_idle);
    @(posedge clk);
    beats_seen = 0;
    load_block(gap_every);
    repeat (grant_delay) @(posedge clk);
    ul_ready <= 1'b1;
    waited = 0;
    while (!ul_valid && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!ul_valid) begin
      $display("ERROR: no unload within 20000 cycles of the grant");
      errors++;
      ul_ready <= 1'b0;
      period = 0;
      return;
    end
    repeat (drop_delay) @(posedge clk);
    ul_ready <= 1'b0;
    wait (tile_idle);
    if (cycle - last_beat_cycle > 1) begin
      $display("ERROR: tile_idle rose %0d cycles after the last beat", cycle - last_beat_cycle);
      errors++;
    end
    @(posedge clk);
    period = last_beat_cycle - first_load_cycle + 1;
    if (grant_delay > 100) begin
      $display("INFO: first beat %0d cycles after the grant", first_beat_cycle - grant_cycle);
    end
    if (beats_seen != 256) begin
      $display("ERROR: %0d beats in the block", beats_seen);
      errors++;
    end
    runs_seen++;
  endtask

  function automatic bit file_exists(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  // a short or missing file leaves the marker in place, which fails the run
  task automatic read_case(input string dir);
    for (int i = 0; i < 256; i++) expect_beats[i] = {4{32'hdeadbeef}};
    coef[1023] = {4{32'hdeadbeef}};
    flow[1023] = 32'hdeadbeef;
    cfg[1] = 32'hdeadbeef;
    $readmemh({dir, "/coef.hex"}, coef);
    $readmemh({dir, "/flow.hex"}, flow);
    // the reference model names its files config.hex and unload.hex
    if (file_exists({dir, "/cfg.hex"})) begin
      $readmemh({dir, "/cfg.hex"}, cfg);
    end else begin
      $readmemh({dir, "/config.hex"}, cfg);
    end
    if (file_exists({dir, "/expect.hex"})) begin
      $readmemh({dir, "/expect.hex"}, expect_beats);
    end else begin
      $readmemh({dir, "/unload.hex"}, expect_beats);
    end
    if (expect_beats[255] == {4{32'hdeadbeef}} || coef[1023] == {4{32'hdeadbeef}}
        || flow[1023] == 32'hdeadbeef || cfg[1] == 32'hdeadbeef) begin
      $fatal(1, "FAIL case %s is missing or incomplete", dir);
    end
  endtask

  initial begin
    longint first_period;
    longint second_period;
    longint next_period;
    string  next_dir;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "FAIL no +case=DIR given");
    end
    read_case(case_dir);
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    // early grant, no gaps: the block period
    run_block(0, 0, 1, first_period);
    // gaps in the load, a grant long after the block is ready, dropped on the first beat
    run_block(7, 6000, 0, second_period);
    $display("FIGURE tile_block_cycles LANES=%0d %0d", LANES, first_period);
    // optional further case on the same tile, so nothing may carry over between blocks
    if ($value$plusargs("next=%s", next_dir)) begin
      read_case(next_dir);
      run_block(0, 0, 1, next_period);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %s LANES=%0d: %0d errors", case_dir, LANES, errors);
    end
    $display("PASS %s LANES=%0d", case_dir, LANES);
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "FAIL %s: time-out", case_dir);
  end

endmodule
