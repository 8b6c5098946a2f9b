// Solver tile: holds one 32x32 block and runs red-black block SOR on its increments.
// A block is loaded into four coefficient banks and four state banks, swept by a red lane
// group and a black lane group that trails it by one row, and unloaded as one run of 256
// beats. Every bank access during the sweeps comes from a fixed schedule taken from one
// tick counter, and black increments stream through a register window that feeds both
// colours, so each state word is read once and written once a sweep.
module ofe_tile
  import ofe_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         ld_valid,
  input  logic         ld_first,
  input  logic [127:0] ld_coef,
  input  logic [31:0]  ld_flow,
  input  logic [3:0]   cfg_sweeps,
  input  logic [7:0]   cfg_omega,
  output logic         ul_valid,
  input  logic         ul_ready,
  output logic [127:0] ul_data,
  output logic         tile_idle
);

  // pixels of each colour updated a cycle, and the sweep timetable in ticks
  localparam int PIXELS      = LANES / 2;
  localparam int GROUP_BITS  = (PIXELS == 1) ? 9 : 8;
  localparam int STAGES      = 10;
  localparam int LEAD        = 16 / PIXELS;
  localparam int BLACK_ENTRY = 3;
  localparam int RED_START   = BLACK_ENTRY + LEAD;
  localparam int RED_OUT     = RED_START + STAGES;
  localparam int BLACK_START = RED_OUT + LEAD;
  localparam int BLACK_OUT   = BLACK_START + STAGES;
  localparam int WRITE_LAG   = 2 - PIXELS;
  localparam int OWN_TAP     = PIXELS * (BLACK_START - BLACK_ENTRY) + PIXELS - 1;
  localparam int BLACK_DEPTH = OWN_TAP + 1;
  localparam int RED_DEPTH   = 32 + PIXELS;
  localparam int DONE_DEPTH  = WRITE_LAG + 2;

  // request slots of the state banks
  localparam int LOAD_RED    = 0;
  localparam int LOAD_BLACK  = 1;
  localparam int RED_READ    = 2;
  localparam int RED_WRITE   = 3;
  localparam int BLACK_READ  = 4;
  localparam int BLACK_WRITE = 5;
  localparam int UNLOAD      = 6;
  localparam int REQUESTS    = 10;

  // scan chains are stitched later
  assign scan_out = '0;

  // reset, registered once more except in test mode
  logic rst_n_q;
  logic reset_n;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : rst_n_q;

  // input registers
  logic         ld_valid_q;
  logic         ld_first_q;
  logic         ul_ready_q;
  logic [127:0] ld_coef_q;
  logic [31:0]  ld_flow_q;
  logic [3:0]   cfg_sweeps_q;
  logic [7:0]   cfg_omega_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ld_valid_q <= 1'b0;
      ld_first_q <= 1'b0;
      ul_ready_q <= 1'b0;
    end else begin
      ld_valid_q <= ld_valid;
      ld_first_q <= ld_first;
      ul_ready_q <= ul_ready;
    end
  end

  always_ff @(posedge clk) begin
    ld_coef_q    <= ld_coef;
    ld_flow_q    <= ld_flow;
    cfg_sweeps_q <= cfg_sweeps;
    cfg_omega_q  <= cfg_omega;
  end

  // control
  typedef enum logic [2:0] {
    IDLE,
    LOADING,
    SOLVING,
    FINISHED,
    UNLOADING,
    DRAINING
  } state_t;

  state_t      state;
  logic [9:0]  load_count;
  logic [3:0]  sweeps;
  logic [7:0]  omega;
  logic [12:0] tick;
  logic [7:0]  unload_count;
  logic        unload_1;
  logic        unload_2;
  logic        unload_3;
  logic        load_take;
  logic [9:0]  load_pixel;
  logic [12:0] total_groups;

  assign load_take    = ld_valid_q && ((state == IDLE && ld_first_q) || state == LOADING);
  assign load_pixel   = ld_first_q ? 10'd0 : load_count;
  assign total_groups = 13'({sweeps, {GROUP_BITS{1'b0}}});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= IDLE;
      load_count   <= '0;
      sweeps       <= '0;
      omega        <= '0;
      tick         <= '0;
      unload_count <= '0;
      tile_idle    <= 1'b1;
    end else begin
      case (state)
        IDLE, LOADING: begin
          if (load_take) begin
            state      <= LOADING;
            tile_idle  <= 1'b0;
            load_count <= load_pixel + 10'd1;
            if (ld_first_q) begin
              sweeps <= cfg_sweeps_q;
              omega  <= cfg_omega_q;
            end
            if (load_pixel == 10'd1023) begin
              tick <= '0;
              if (sweeps == 4'd0) begin
                state <= FINISHED;
              end else begin
                state <= SOLVING;
              end
            end
          end
        end
        SOLVING: begin
          tick <= tick + 13'd1;
          if (tick == total_groups + 13'(BLACK_OUT + WRITE_LAG - 1)) begin
            state <= FINISHED;
          end
        end
        FINISHED: begin
          unload_count <= '0;
          if (ul_ready_q) begin
            state <= UNLOADING;
          end
        end
        UNLOADING: begin
          unload_count <= unload_count + 8'd1;
          if (unload_count == 8'd255) begin
            state <= DRAINING;
          end
        end
        default: begin
          if (!unload_1 && !unload_2 && !unload_3) begin
            state     <= IDLE;
            tile_idle <= 1'b1;
          end
        end
      endcase
    end
  end

  // load: three pixels wait for the fourth, then a red and a black flow word are written
  logic [31:0] flow_wait [3];
  logic [63:0] load_red_word;
  logic [63:0] load_black_word;

  always_ff @(posedge clk) begin
    if (load_take && load_pixel[1:0] != 2'd3) begin
      flow_wait[load_pixel[1:0]] <= ld_flow_q;
    end
  end

  always_comb begin
    if (load_pixel[5]) begin
      load_red_word   = {ld_flow_q, flow_wait[1]};
      load_black_word = {flow_wait[2], flow_wait[0]};
    end else begin
      load_red_word   = {flow_wait[2], flow_wait[0]};
      load_black_word = {ld_flow_q, flow_wait[1]};
    end
  end

  // sweep groups at fixed offsets from the tick
  function automatic logic [14:0] group_at(input logic [12:0] now, input logic [14:0] offset);
    return 15'(now) - offset;
  endfunction

  function automatic logic group_active(input logic [14:0] group, input logic [12:0] total);
    return !group[14] && group[13:0] < {1'b0, total};
  endfunction

  function automatic logic first_sweep(input logic [13:GROUP_BITS] sweep);
    return sweep == '0;
  endfunction

  function automatic logic [8:0] pixel_of(input logic [8:0] group, input logic lane);
    return 9'(group << (PIXELS - 1)) | {8'd0, lane};
  endfunction

  logic        solving;
  logic [14:0] red_read_group;
  logic [13:0] red_own_group;
  logic [14:0] red_coef_group;
  logic [14:0] red_write_group;
  logic [14:0] black_read_group;
  logic [13:0] black_entry_group;
  logic [14:0] black_coef_group;
  logic [14:0] black_write_group;

  assign solving           = state == SOLVING;
  assign red_read_group    = group_at(tick, 15'(RED_START - 3));
  assign red_own_group     = 14'(group_at(tick, 15'(RED_START - 1)));
  assign red_coef_group    = group_at(tick, 15'(RED_START - 2));
  assign red_write_group   = group_at(tick, 15'(RED_OUT + WRITE_LAG));
  assign black_read_group  = group_at(tick, 15'(BLACK_ENTRY - 3));
  assign black_entry_group = 14'(group_at(tick, 15'(BLACK_ENTRY - 1)));
  assign black_coef_group  = group_at(tick, 15'(BLACK_START - 2));
  assign black_write_group = group_at(tick, 15'(BLACK_OUT + WRITE_LAG));

  // coefficient banks: colour and pixel parity select the bank, the word index the address
  logic [3:0]   coef_read_q;
  logic [7:0]   coef_address_q [4];
  logic [3:0]   coef_load_hit;
  logic [3:0]   coef_ce;
  logic [7:0]   coef_address [4];
  logic [127:0] coef_rdata [4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coef_read_q <= '0;
    end else begin
      coef_read_q <= '0;
      for (int h = 0; h < PIXELS; h++) begin
        logic red_half;
        logic black_half;
        red_half   = 1'(pixel_of(red_coef_group[8:0], 1'(h)));
        black_half = 1'(pixel_of(black_coef_group[8:0], 1'(h)));
        if (solving && group_active(red_coef_group, total_groups)) begin
          coef_read_q[{1'b0, red_half}] <= 1'b1;
        end
        if (solving && group_active(black_coef_group, total_groups)) begin
          coef_read_q[{1'b1, black_half}] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < PIXELS; h++) begin
      logic [8:0] red_pixel;
      logic [8:0] black_pixel;
      red_pixel   = pixel_of(red_coef_group[8:0], 1'(h));
      black_pixel = pixel_of(black_coef_group[8:0], 1'(h));
      coef_address_q[{1'b0, red_pixel[0]}]   <= red_pixel[8:1];
      coef_address_q[{1'b1, black_pixel[0]}] <= black_pixel[8:1];
    end
  end

  always_comb begin
    coef_load_hit = '0;
    if (load_take) begin
      coef_load_hit[{load_pixel[0] ^ load_pixel[5], load_pixel[1]}] = 1'b1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_coef_bank
    assign coef_ce[b]      = coef_read_q[b] | coef_load_hit[b];
    assign coef_address[b] = coef_load_hit[b] ? load_pixel[9:2] : coef_address_q[b];

    ofe_sram_256x128 u_coef (
      .clk   (clk),
      .ce    (coef_ce[b]),
      .we    (coef_load_hit[b]),
      .addr  (coef_address[b]),
      .wdata (ld_coef_q),
      .rdata (coef_rdata[b])
    );
  end

  // state banks: red increment word m in bank m%2, black in 2+m%2, flow words in the
  // other bank of their colour's pair, so that one beat's four words sit in four banks
  function automatic logic [1:0] state_bank(input logic black, input logic flow,
                                            input logic parity);
    return {black, parity ^ flow};
  endfunction

  function automatic logic [7:0] state_address(input logic flow, input logic [6:0] pair);
    return {flow, pair};
  endfunction

  logic              request_valid [REQUESTS];
  logic [1:0]        request_bank  [REQUESTS];
  logic              request_write [REQUESTS];
  logic [7:0]        request_address [REQUESTS];
  logic [63:0]       request_data  [REQUESTS];
  logic [REQUESTS-1:0] bank_hits [4];
  logic              bank_ce [4];
  logic              bank_we [4];
  logic [7:0]        bank_address [4];
  logic [63:0]       bank_wdata [4];
  logic              bank_ce_q [4];
  logic              bank_we_q [4];
  logic [7:0]        bank_address_q [4];
  logic [63:0]       bank_wdata_q [4];
  logic [63:0]       bank_rdata [4];
  logic [31:0]       red_view  [RED_DEPTH];
  logic [31:0]       done_view [DONE_DEPTH];

  always_comb begin
    logic [7:0] load_word;
    logic [7:0] red_read_word;
    logic [7:0] red_write_word;
    logic [7:0] black_read_word;
    logic [7:0] black_write_word;
    logic [8:0] red_read_pixel;
    logic [8:0] red_write_pixel;
    logic [8:0] black_read_pixel;
    logic [8:0] black_write_pixel;

    load_word         = load_pixel[9:2];
    red_read_pixel    = pixel_of(red_read_group[8:0], 1'b0);
    black_read_pixel  = pixel_of(black_read_group[8:0], 1'b0);
    red_write_pixel   = pixel_of(red_write_group[8:0], 1'(PIXELS - 1));
    black_write_pixel = pixel_of(black_write_group[8:0], 1'(PIXELS - 1));
    red_read_word     = red_read_pixel[8:1];
    black_read_word   = black_read_pixel[8:1];
    red_write_word    = red_write_pixel[8:1];
    black_write_word  = black_write_pixel[8:1];

    request_valid[LOAD_RED]     = load_take && load_pixel[1:0] == 2'd3;
    request_bank[LOAD_RED]      = state_bank(1'b0, 1'b1, load_word[0]);
    request_write[LOAD_RED]     = 1'b1;
    request_address[LOAD_RED]   = state_address(1'b1, load_word[7:1]);
    request_data[LOAD_RED]      = load_red_word;

    request_valid[LOAD_BLACK]   = load_take && load_pixel[1:0] == 2'd3;
    request_bank[LOAD_BLACK]    = state_bank(1'b1, 1'b1, load_word[0]);
    request_write[LOAD_BLACK]   = 1'b1;
    request_address[LOAD_BLACK] = state_address(1'b1, load_word[7:1]);
    request_data[LOAD_BLACK]    = load_black_word;

    // no reads in the first sweep, where every increment is still zero
    request_valid[RED_READ]     = solving && group_active(red_read_group, total_groups)
                                  && !red_read_pixel[0]
                                  && !first_sweep(red_read_group[13:GROUP_BITS]);
    request_bank[RED_READ]      = state_bank(1'b0, 1'b0, red_read_word[0]);
    request_write[RED_READ]     = 1'b0;
    request_address[RED_READ]   = state_address(1'b0, red_read_word[7:1]);
    request_data[RED_READ]      = '0;

    request_valid[RED_WRITE]    = solving && group_active(red_write_group, total_groups)
                                  && red_write_pixel[0];
    request_bank[RED_WRITE]     = state_bank(1'b0, 1'b0, red_write_word[0]);
    request_write[RED_WRITE]    = 1'b1;
    request_address[RED_WRITE]  = state_address(1'b0, red_write_word[7:1]);
    request_data[RED_WRITE]     = {red_view[WRITE_LAG], red_view[WRITE_LAG + 1]};

    request_valid[BLACK_READ]   = solving && group_active(black_read_group, total_groups)
                                  && !black_read_pixel[0]
                                  && !first_sweep(black_read_group[13:GROUP_BITS]);
    request_bank[BLACK_READ]    = state_bank(1'b1, 1'b0, black_read_word[0]);
    request_write[BLACK_READ]   = 1'b0;
    request_address[BLACK_READ] = state_address(1'b0, black_read_word[7:1]);
    request_data[BLACK_READ]    = '0;

    request_valid[BLACK_WRITE]   = solving && group_active(black_write_group, total_groups)
                                   && black_write_pixel[0];
    request_bank[BLACK_WRITE]    = state_bank(1'b1, 1'b0, black_write_word[0]);
    request_write[BLACK_WRITE]   = 1'b1;
    request_address[BLACK_WRITE] = state_address(1'b0, black_write_word[7:1]);
    request_data[BLACK_WRITE]    = {done_view[WRITE_LAG], done_view[WRITE_LAG + 1]};

    // unload: red and black increments, red and black flow of one beat
    for (int j = 0; j < 4; j++) begin
      request_valid[UNLOAD + j]   = state == UNLOADING;
      request_bank[UNLOAD + j]    = state_bank(j[0], j[1], unload_count[0]);
      request_write[UNLOAD + j]   = 1'b0;
      request_address[UNLOAD + j] = state_address(j[1], unload_count[7:1]);
      request_data[UNLOAD + j]    = '0;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_hits[b]    = '0;
      bank_ce[b]      = 1'b0;
      bank_we[b]      = 1'b0;
      bank_address[b] = '0;
      bank_wdata[b]   = '0;
      for (int r = 0; r < REQUESTS; r++) begin
        if (request_valid[r] && request_bank[r] == 2'(b)) begin
          bank_hits[b][r] = 1'b1;
          bank_ce[b]      = 1'b1;
          bank_we[b]      = bank_we[b] | request_write[r];
          bank_address[b] = bank_address[b] | request_address[r];
          bank_wdata[b]   = bank_wdata[b] | request_data[r];
        end
      end
    end
  end

  // The port mux ORs its requests, so the schedule must keep every bank to one request a
  // cycle. The assertions check it, and the coefficient banks too.
  // The checks skip the first two edges after power-up, where rst_n_q and the top's reset
  // pipeline can still start high while the bank controls are random. $past has no history
  // on those edges and reads low. The guard stays out of synthesis with the assertions.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int b = 0; b < 4; b++) begin
`ifndef SYNTHESIS
        if ($past(reset_n, 2)) begin
          assert ((bank_hits[b] & (bank_hits[b] - 1'b1)) == '0);
          assert (!(coef_read_q[b] && coef_load_hit[b]));
        end
`endif
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!reset_n) begin
        bank_ce_q[b] <= 1'b0;
        bank_we_q[b] <= 1'b0;
      end else begin
        bank_ce_q[b] <= bank_ce[b];
        bank_we_q[b] <= bank_we[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_address_q[b] <= bank_address[b];
      bank_wdata_q[b]   <= bank_wdata[b];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_state_bank
    ofe_sram_256x64 u_state (
      .clk   (clk),
      .ce    (bank_ce_q[b]),
      .we    (bank_we_q[b]),
      .addr  (bank_address_q[b]),
      .wdata (bank_wdata_q[b]),
      .rdata (bank_rdata[b])
    );
  end

  // lanes and their windows run only while solving
  logic lane_clk;

  ofe_clock_gate u_lane_gate (
    .clk       (clk),
    .rst_n     (reset_n),
    .enable    (solving),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // red own increments, one word for PIXELS cycles
  logic [63:0] red_own_q;

  always_ff @(posedge lane_clk) begin
    logic [1:0] pixel;
    pixel = 2'(pixel_of(red_own_group[8:0], 1'b0));
    if (!pixel[0]) begin
      if (first_sweep(red_own_group[13:GROUP_BITS])) begin
        red_own_q <= '0;
      end else begin
        red_own_q <= bank_rdata[state_bank(1'b0, 1'b0, pixel[1])];
      end
    end
  end

  // black window, newest pixel at position 0, PIXELS pixels enter a cycle
  logic [31:0] black_window [BLACK_DEPTH];
  logic [31:0] black_high_q;
  logic [63:0] black_entry;

  always_comb begin
    logic word_parity;
    word_parity = 1'(pixel_of(black_entry_group[8:0], 1'b0) >> 1);
    if (first_sweep(black_entry_group[13:GROUP_BITS])) begin
      black_entry = '0;
    end else begin
      black_entry = bank_rdata[state_bank(1'b1, 1'b0, word_parity)];
    end
  end

  always_ff @(posedge lane_clk) begin
    logic pixel;
    pixel = 1'(pixel_of(black_entry_group[8:0], 1'b0));
    for (int i = PIXELS; i < BLACK_DEPTH; i++) begin
      black_window[i] <= black_window[i - PIXELS];
    end
    if (PIXELS == 2) begin
      black_window[0] <= black_entry[63:32];
      black_window[1] <= black_entry[31:0];
    end else if (pixel) begin
      black_window[0] <= black_high_q;
    end else begin
      black_window[0] <= black_entry[31:0];
      black_high_q    <= black_entry[63:32];
    end
  end

  // groups at the lane inputs, registered a tick ahead to keep the subtractor off the muxes
  logic [8:0] red_group;
  logic [8:0] black_group;

  always_ff @(posedge lane_clk) begin
    red_group   <= 9'(group_at(tick, 15'(RED_START - 1)));
    black_group <= 9'(group_at(tick, 15'(BLACK_START - 1)));
  end

  // lane inputs: neighbours from the windows, zero outside the block
  logic [31:0] red_own [PIXELS];
  logic [31:0] red_neighbour [PIXELS][4];
  logic [127:0] red_coef [PIXELS];
  logic [31:0] black_own [PIXELS];
  logic [31:0] black_neighbour [PIXELS][4];
  logic [127:0] black_coef [PIXELS];
  logic [31:0] red_result [PIXELS];
  logic [31:0] black_result [PIXELS];

  always_comb begin
    for (int h = 0; h < PIXELS; h++) begin
      logic [8:0] pixel;
      logic       odd_row;

      pixel   = pixel_of(red_group, 1'(h));
      odd_row = pixel[4];
      red_coef[h] = coef_rdata[{1'b0, pixel[0]}];
      red_own[h]  = red_own_q[32 * pixel[0] +: 32];
      red_neighbour[h][0] = black_window[16 + PIXELS - 1 - h - 32'(odd_row)];
      red_neighbour[h][1] = black_window[17 + PIXELS - 1 - h - 32'(odd_row)];
      red_neighbour[h][2] = black_window[32 + PIXELS - 1 - h];
      red_neighbour[h][3] = black_window[PIXELS - 1 - h];
      if (odd_row && pixel[3:0] == 4'd15) begin
        red_neighbour[h][0] = '0;
      end
      if (!odd_row && pixel[3:0] == 4'd0) begin
        red_neighbour[h][1] = '0;
      end
      if (pixel[8:4] == 5'd0) begin
        red_neighbour[h][2] = '0;
      end
      if (pixel[8:4] == 5'd31) begin
        red_neighbour[h][3] = '0;
      end

      pixel   = pixel_of(black_group, 1'(h));
      odd_row = pixel[4];
      black_coef[h] = coef_rdata[{1'b1, pixel[0]}];
      black_own[h]  = black_window[OWN_TAP - h];
      black_neighbour[h][0] = red_view[15 + PIXELS - 1 - h + 32'(odd_row)];
      black_neighbour[h][1] = red_view[16 + PIXELS - 1 - h + 32'(odd_row)];
      black_neighbour[h][2] = red_view[32 + PIXELS - 1 - h];
      black_neighbour[h][3] = red_view[PIXELS - 1 - h];
      if (!odd_row && pixel[3:0] == 4'd15) begin
        black_neighbour[h][0] = '0;
      end
      if (odd_row && pixel[3:0] == 4'd0) begin
        black_neighbour[h][1] = '0;
      end
      if (pixel[8:4] == 5'd0) begin
        black_neighbour[h][2] = '0;
      end
      if (pixel[8:4] == 5'd31) begin
        black_neighbour[h][3] = '0;
      end
    end
  end

  for (genvar h = 0; h < PIXELS; h++) begin : g_lane
    ofe_tile_lane u_red (
      .clk    (lane_clk),
      .coef   (red_coef[h]),
      .own    (red_own[h]),
      .east   (red_neighbour[h][0]),
      .west   (red_neighbour[h][1]),
      .north  (red_neighbour[h][2]),
      .south  (red_neighbour[h][3]),
      .omega  (omega),
      .result (red_result[h])
    );

    ofe_tile_lane u_black (
      .clk    (lane_clk),
      .coef   (black_coef[h]),
      .own    (black_own[h]),
      .east   (black_neighbour[h][0]),
      .west   (black_neighbour[h][1]),
      .north  (black_neighbour[h][2]),
      .south  (black_neighbour[h][3]),
      .omega  (omega),
      .result (black_result[h])
    );

    assign red_view[PIXELS - 1 - h]  = red_result[h];
    assign done_view[PIXELS - 1 - h] = black_result[h];
  end

  // red results stay for the black lanes, black results wait for their word partner
  for (genvar i = PIXELS; i < RED_DEPTH; i++) begin : g_red_view
    always_ff @(posedge lane_clk) begin
      red_view[i] <= red_view[i - PIXELS];
    end
  end

  for (genvar i = PIXELS; i < DONE_DEPTH; i++) begin : g_done_view
    always_ff @(posedge lane_clk) begin
      done_view[i] <= done_view[i - PIXELS];
    end
  end

  // unload: the four bank outputs are sorted into pixels and registered, then each pixel
  // gets u + round(du) in the next cycle
  logic [1:0]   unload_order_1;
  logic [1:0]   unload_order_2;
  logic [31:0]  unload_flow [4];
  logic [31:0]  unload_increment [4];
  logic [127:0] beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unload_1 <= 1'b0;
      unload_2 <= 1'b0;
      unload_3 <= 1'b0;
      ul_valid <= 1'b0;
    end else begin
      unload_1 <= state == UNLOADING;
      unload_2 <= unload_1;
      unload_3 <= unload_2;
      ul_valid <= unload_3;
    end
  end

  always_ff @(posedge clk) begin
    unload_order_1 <= {unload_count[3], unload_count[0]};
    unload_order_2 <= unload_order_1;
    ul_data        <= beat;
  end

  always_ff @(posedge clk) begin
    if (unload_2) begin
      for (int q = 0; q < 4; q++) begin
        logic        black;
        logic [63:0] flow_word;
        logic [63:0] increment_word;
        black          = q[0] ^ unload_order_2[1];
        flow_word      = bank_rdata[state_bank(black, 1'b1, unload_order_2[0])];
        increment_word = bank_rdata[state_bank(black, 1'b0, unload_order_2[0])];
        unload_flow[q] <= flow_word[32 * q[1] +: 32];
        if (sweeps == 4'd0) begin
          unload_increment[q] <= '0;
        end else begin
          unload_increment[q] <= increment_word[32 * q[1] +: 32];
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [31:0] flow;
      logic [31:0] increment;
      flow      = unload_flow[q];
      increment = unload_increment[q];
      // u + (du >>> 3) + du[2] as one adder, with the rounding bit as carry-in below bit 0
      for (int t = 0; t < 2; t++) begin
        logic signed [18:0] sum_carry;
        logic signed [17:0] sum;
        sum_carry = {18'(signed'(flow[16 * t +: 16])), 1'b1}
                  + {18'(signed'(increment[16 * t + F_DU - F_FLOW +: 16 - F_DU + F_FLOW])),
                     increment[16 * t + F_DU - F_FLOW - 1]};
        sum = 18'(sum_carry >>> 1);
        if (sum > 18'sd32767) begin
          beat[32 * q + 16 * t +: 16] = 16'h7fff;
        end else if (sum < -18'sd32768) begin
          beat[32 * q + 16 * t +: 16] = 16'h8000;
        end else begin
          beat[32 * q + 16 * t +: 16] = sum[15:0];
        end
      end
    end
  end

endmodule
