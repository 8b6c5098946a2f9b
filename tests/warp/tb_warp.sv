// Unit testbench of ofe_warp: one or more blocks from tests/cases/warp/<case>/
//
// Plusargs: +cases=<dir>[,<dir>...] run back to back, +seed=<n>, +gnt_low=<percent> of
// cycles in which fin_gnt is low without a write, +gnt_burst=<cycles> of fin_gnt low after
// each high run of 1 to +gnt_gap=<cycles>, +write_rate=<percent> of cycles in which the
// flow-in writer may write, +preload=<rows> of flow-in present at start (32 for all),
// +expect_stall=<0|1|-1> checks the stall count of every block against zero.
`timescale 1ns/1ps
module tb_warp;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // unit ports
  logic          start;
  logic [11:0]   block_x;
  logic [11:0]   block_y;
  logic [11:0]   shift_u;
  logic [11:0]   shift_v;
  logic [11:0]   img_width;
  logic [11:0]   img_height;
  logic [11:0]   alpha;
  logic [7:0]    epsilon;
  logic          tgt_ce;
  logic [7:0]    tgt_addr;
  logic [127:0]  tgt_rdata;
  logic          ref_ce;
  logic [7:0]    ref_addr;
  logic [31:0]   ref_rdata;
  logic          fin_req;
  logic [7:0]    fin_addr;
  logic          fin_gnt;
  logic [127:0]  fin_rdata;
  logic [5:0]    fin_rows_valid;
  logic [5:0]    fin_rows_read;
  logic          ld_valid;
  logic          ld_first;
  logic [127:0]  ld_coef;
  logic [31:0]   ld_flow;
  logic          stall;
  logic          clamp;
  logic          done;
  logic          busy;

  ofe_warp u_warp (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .block_x        (block_x),
    .block_y        (block_y),
    .shift_u        (shift_u),
    .shift_v        (shift_v),
    .img_width      (img_width),
    .img_height     (img_height),
    .alpha          (alpha),
    .epsilon        (epsilon),
    .tgt_ce         (tgt_ce),
    .tgt_addr       (tgt_addr),
    .tgt_rdata      (tgt_rdata),
    .ref_ce         (ref_ce),
    .ref_addr       (ref_addr),
    .ref_rdata      (ref_rdata),
    .fin_req        (fin_req),
    .fin_addr       (fin_addr),
    .fin_gnt        (fin_gnt),
    .fin_rdata      (fin_rdata),
    .fin_rows_valid (fin_rows_valid),
    .fin_rows_read  (fin_rows_read),
    .ld_valid       (ld_valid),
    .ld_first       (ld_first),
    .ld_coef        (ld_coef),
    .ld_flow        (ld_flow),
    .stall          (stall),
    .clamp          (clamp),
    .done           (done),
    .busy           (busy)
  );

  // buffers; the testbench owns the write side of each
  logic          tgt_we;
  logic [7:0]    tgt_waddr;
  logic [127:0]  tgt_wdata;
  logic          ref_we;
  logic [7:0]    ref_waddr;
  logic [31:0]   ref_wdata;
  logic          fin_we;
  logic [7:0]    fin_waddr;
  logic [127:0]  fin_wdata;

  ofe_sram_256x128 u_tgt (
    .clk   (clk),
    .ce    (tgt_we | tgt_ce),
    .we    (tgt_we),
    .addr  (tgt_we ? tgt_waddr : tgt_addr),
    .wdata (tgt_wdata),
    .rdata (tgt_rdata)
  );

  ofe_sram_256x32 u_ref (
    .clk   (clk),
    .ce    (ref_we | ref_ce),
    .we    (ref_we),
    .addr  (ref_we ? ref_waddr : ref_addr),
    .wdata (ref_wdata),
    .rdata (ref_rdata)
  );

  ofe_sram_256x128 u_fin (
    .clk   (clk),
    .ce    (fin_we | (fin_req & fin_gnt)),
    .we    (fin_we),
    .addr  (fin_we ? fin_waddr : fin_addr),
    .wdata (fin_wdata),
    .rdata (fin_rdata)
  );

  // checks of the SRAM ports and of unknown outputs after reset
  always @(posedge clk) begin
    if (rst_n && ($isunknown(tgt_ce) || $isunknown(ref_ce) || $isunknown(fin_req)
                  || $isunknown(ld_valid) || $isunknown(ld_first) || $isunknown(stall)
                  || $isunknown(clamp) || $isunknown(done) || $isunknown(busy)
                  || $isunknown(fin_rows_read))) begin
      $display("ERROR unknown control output");
      $fatal(1);
    end
    if (rst_n && ld_valid && ($isunknown(ld_coef) || $isunknown(ld_flow))) begin
      $display("ERROR unknown load word");
      $fatal(1);
    end
    if (rst_n && tgt_we && tgt_ce) begin
      $display("ERROR tgt read while the testbench writes");
      $fatal(1);
    end
    if (rst_n && ref_we && ref_ce) begin
      $display("ERROR ref read while the testbench writes");
      $fatal(1);
    end
    if (rst_n && fin_we && fin_req && fin_gnt) begin
      $display("ERROR fin granted during a write");
      $fatal(1);
    end
    if (rst_n && (tgt_ce || ref_ce || fin_req) && !busy) begin
      $display("ERROR buffer read while idle");
      $fatal(1);
    end
  end

  // case data
  logic [31:0]   params [9];
  logic [127:0]  tgt_mem [256];
  logic [31:0]   ref_mem [256];
  logic [127:0]  fin_mem [256];
  logic [127:0]  coef_mem [1024];
  logic [31:0]   flow_mem [1024];
  logic [31:0]   clamp_mem [1];

  int            seed;
  int            gnt_low;
  int            gnt_burst;
  int            gnt_gap;
  int            gnt_count;
  bit            gnt_held;
  int            write_rate;
  int            preload;
  int            expect_stall;
  int            errors;
  int            words;
  int            clamps;
  int            stalls;
  int            cycles;
  int            first_cycle;
  int            rows_written;
  int            rows_inside;
  int            fin_next;
  bit            writing;

  // flow-in writer: words go in row order while their row is free, one per granted cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      fin_we <= 1'b0;
      fin_gnt <= 1'b0;
      gnt_count = 0;
      gnt_held = 1'b0;
    end else begin
      logic write_now;
      write_now = writing && fin_next < rows_inside * 8 && ($urandom % 100) < write_rate;
      fin_we <= write_now;
      fin_waddr <= 8'(fin_next);
      fin_wdata <= fin_mem[fin_next];
      if (write_now) begin
        fin_next = fin_next + 1;
      end

      // burst pattern
      if (gnt_burst > 0) begin
        if (gnt_count > 0) begin
          gnt_count--;
        end else if (gnt_held) begin
          gnt_held = 1'b0;
          gnt_count = $urandom % gnt_gap;
        end else begin
          gnt_held = 1'b1;
          gnt_count = gnt_burst - 1;
        end
      end

      fin_gnt <= !write_now && !gnt_held && ($urandom % 100) >= gnt_low;
    end
  end

  always @(posedge clk) begin
    if (fin_we && fin_waddr[2:0] == 3'd7) begin
      fin_rows_valid <= 6'(fin_waddr[7:3]) + 6'd1;
    end
  end

  // load bus monitor
  always @(posedge clk) begin
    if (rst_n && ld_valid) begin
      if (words == 0) begin
        first_cycle = cycles;
      end
      if (ld_first != (words == 0)) begin
        $display("ERROR ld_first %0d at word %0d", ld_first, words);
        errors++;
      end
      if (words >= 1024) begin
        $display("ERROR extra load word");
        errors++;
      end else if (ld_coef !== coef_mem[words] || ld_flow !== flow_mem[words]) begin
        if (errors < 20) begin
          $display("ERROR pixel (%0d, %0d): coef %032h flow %08h, expected %032h %08h",
                   words % 32, words / 32, ld_coef, ld_flow, coef_mem[words], flow_mem[words]);
        end
        errors++;
      end
      words++;
    end
    if (rst_n && clamp) begin
      clamps++;
    end
    if (rst_n && stall) begin
      stalls++;
    end
    if (rst_n && busy) begin
      cycles++;
    end
  end

  task automatic run_case(input string name);
    string path;
    int    fd;
    path = {name, "/"};
    // config.hex holds the eight parameters and the clamp count, params.hex and
    // clamp.hex the same split in two
    fd = $fopen({path, "config.hex"}, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh({path, "config.hex"}, params);
      clamp_mem[0] = params[8];
    end else begin
      $readmemh({path, "params.hex"}, params, 0, 7);
      $readmemh({path, "clamp.hex"}, clamp_mem);
    end
    $readmemh({path, "tgt.hex"}, tgt_mem);
    $readmemh({path, "ref.hex"}, ref_mem);
    $readmemh({path, "fin.hex"}, fin_mem);
    $readmemh({path, "coef.hex"}, coef_mem);
    $readmemh({path, "flow.hex"}, flow_mem);

    // target and reference buffers
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      tgt_we = 1'b1;
      tgt_waddr = 8'(address);
      tgt_wdata = tgt_mem[address];
      ref_we = 1'b1;
      ref_waddr = 8'(address);
      ref_wdata = ref_mem[address];
    end
    @(negedge clk);
    tgt_we = 1'b0;
    ref_we = 1'b0;

    // flow-in: the first rows before start, the rest while the unit runs
    rows_inside = 32;
    if (int'(params[5][11:0]) - int'(params[1][11:0]) < 32) begin
      rows_inside = int'(params[5][11:0]) - int'(params[1][11:0]);
    end
    fin_next = 0;
    fin_rows_valid = 6'd0;
    writing = 1'b1;
    while (fin_next < preload * 8 && fin_next < rows_inside * 8) begin
      @(negedge clk);
    end
    if (preload < 32) begin
      writing = 1'b1;
    end

    @(negedge clk);
    block_x = params[0][11:0];
    block_y = params[1][11:0];
    shift_u = params[2][11:0];
    shift_v = params[3][11:0];
    img_width = params[4][11:0];
    img_height = params[5][11:0];
    alpha = params[6][11:0];
    epsilon = params[7][7:0];
    words = 0;
    clamps = 0;
    stalls = 0;
    cycles = 0;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    fork
      begin
        @(posedge done);
      end
      begin
        repeat (20000) @(posedge clk);
        $display("ERROR %s: no done", name);
        errors++;
      end
    join_any
    disable fork;
    @(negedge clk);
    if (words != 1024) begin
      $display("ERROR %s: %0d load words", name, words);
      errors++;
    end
    if (clamps != int'(clamp_mem[0])) begin
      $display("ERROR %s: %0d clamped pixels, expected %0d", name, clamps, clamp_mem[0]);
      errors++;
    end
    if (fin_rows_read != 6'd32) begin
      $display("ERROR %s: fin_rows_read %0d at done", name, fin_rows_read);
      errors++;
    end
    if (busy || ld_valid) begin
      $display("ERROR %s: busy or ld_valid after done", name);
      errors++;
    end
    if (expect_stall == 0 && stalls != 0) begin
      $display("ERROR %s: %0d stall cycles, expected none", name, stalls);
      errors++;
    end
    if (expect_stall == 1 && stalls == 0) begin
      $display("ERROR %s: no stall cycle, expected some", name);
      errors++;
    end
    $display("CASE %s cycles %0d stalls %0d clamps %0d first %0d", name, cycles, stalls, clamps,
             first_cycle);
  endtask

  initial begin
    string cases;
    string name;
    int    position;
    if (!$value$plusargs("cases=%s", cases)) begin
      $display("ERROR no +cases");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gnt_low=%d", gnt_low)) gnt_low = 0;
    if (!$value$plusargs("gnt_burst=%d", gnt_burst)) gnt_burst = 0;
    if (!$value$plusargs("gnt_gap=%d", gnt_gap)) gnt_gap = 1;
    if (!$value$plusargs("write_rate=%d", write_rate)) write_rate = 30;
    if (!$value$plusargs("preload=%d", preload)) preload = 32;
    if (!$value$plusargs("expect_stall=%d", expect_stall)) expect_stall = -1;
    void'($urandom(seed));
    errors = 0;
    start = 1'b0;
    tgt_we = 1'b0;
    ref_we = 1'b0;
    writing = 1'b0;
    fin_next = 0;
    rows_inside = 0;
    fin_rows_valid = '0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    position = 0;
    while (position < cases.len()) begin
      int comma;
      comma = position;
      while (comma < cases.len() && cases[comma] != ",") comma++;
      name = cases.substr(position, comma - 1);
      run_case(name);
      position = comma + 1;
      repeat (3) @(negedge clk);
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
