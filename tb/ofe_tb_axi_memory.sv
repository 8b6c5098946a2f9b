// AXI4 slave memory with latency, back-pressure and an address checker, reset with rst_n
module ofe_tb_axi_memory #(
  parameter int WORDS = 65536
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,

  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,

  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef struct {
    logic [31:0] addr;
    int          beats;
    longint      due;
  } read_burst_t;

  typedef struct {
    logic [31:0] addr;
    int          beats;
  } write_burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;
    longint       cycle;
  } write_beat_t;

  logic [127:0] mem [0:WORDS-1];

  // knobs, set by the testbench between passes
  int read_latency  = 20;
  int write_latency = 10;
  int ready_percent = 100;
  int rgap_percent  = 0;
  int error_read_beat   = -1;
  int error_write_burst = -1;

  // image geometry for the address checker
  bit          check_enable = 0;
  int          width, height;
  logic [31:0] ref_base, tgt_base, flow_in_base, flow_out_base;
  int          img_stride, flow_stride;

  // statistics, cleared by clear_stats
  longint cycle = 0;
  int     read_beats, write_beats, write_bursts;
  int     read_addresses, write_addresses;
  int     read_outstanding, write_outstanding;
  bit     write_open;
  longint block_first_beat [0:1023];
  int     last_block, last_row;

  read_burst_t  read_queue [$];
  write_burst_t aw_queue [$];
  write_beat_t  w_queue [$];
  longint       b_queue [$];
  int           read_beat_index;
  int           write_beat_index;
  int           read_beats_total;
  int           b_total;

  task automatic fail(input string what);
    $display("%t axi memory: %s", $realtime, what);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int word_index(input logic [31:0] addr);
    return int'(addr[31:4]);
  endfunction

  // backdoor
  function automatic void poke(input logic [31:0] addr, input logic [127:0] data);
    mem[word_index(addr)] = data;
  endfunction

  function automatic logic [127:0] peek(input logic [31:0] addr);
    return mem[word_index(addr)];
  endfunction

  function automatic void clear_stats();
    read_beats = 0;
    write_beats = 0;
    read_addresses = 0;
    write_addresses = 0;
    write_bursts = 0;
    read_beats_total = 0;
    b_total = 0;
    for (int i = 0; i < 1024; i++) block_first_beat[i] = -1;
    last_block = -1;
    last_row = -1;
  endfunction

  function automatic void set_geometry(input int w, input int h,
                                       input logic [31:0] ref_addr, input logic [31:0] tgt_addr,
                                       input logic [31:0] fin_addr, input logic [31:0] fout_addr,
                                       input int istride, input int fstride);
    width = w;
    height = h;
    ref_base = ref_addr;
    tgt_base = tgt_addr;
    flow_in_base = fin_addr;
    flow_out_base = fout_addr;
    img_stride = istride;
    flow_stride = fstride;
    check_enable = 1;
  endfunction

  // address checks
  function automatic bit in_field(input logic [31:0] addr, input logic [31:0] base,
                                  input int stride, input int row_bytes);
    longint offset;
    offset = longint'(addr) - longint'(base);
    if (offset < 0 || stride <= 0) return 0;
    return (offset / longint'(stride)) < longint'(height)
        && (offset % longint'(stride)) < longint'(row_bytes);
  endfunction

  function automatic bit readable_beat(input logic [31:0] addr);
    int image_row_bytes;
    int flow_row_bytes;
    image_row_bytes = 16 * ((width + 15) / 16);
    flow_row_bytes = 16 * ((width + 3) / 4);
    return in_field(addr, ref_base, img_stride, image_row_bytes)
        || in_field(addr, tgt_base, img_stride, image_row_bytes)
        || in_field(addr, flow_in_base, flow_stride, flow_row_bytes);
  endfunction

  function automatic bit writable_byte(input logic [31:0] addr);
    return in_field(addr, flow_out_base, flow_stride, 4 * width);
  endfunction

  function automatic int row_of(input logic [31:0] addr);
    return int'(addr - flow_out_base) / flow_stride;
  endfunction

  function automatic int block_of(input logic [31:0] addr);
    int offset;
    int row;
    int column;
    offset = int'(addr - flow_out_base);
    row = offset / flow_stride;
    column = (offset % flow_stride) / 4;
    return (row / 32) * ((width + 31) / 32) + column / 32;
  endfunction

  // apply write beats that have met their address
  task automatic drain_writes();
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      write_beat_t beat;
      logic [31:0] addr;
      logic [127:0] word;
      beat = w_queue.pop_front();
      addr = aw_queue[0].addr + 32'(16 * write_beat_index);
      if (check_enable) begin
        int block;
        for (int b = 0; b < 16; b++) begin
          if (beat.strb[b] && !writable_byte(addr + 32'(b)))
            fail($sformatf("write to 0x%08h outside the flow-out image (strobe %04h)",
                           addr + 32'(b), beat.strb));
        end
        block = block_of(addr);
        if (block >= 0 && block < 1024 && block_first_beat[block] < 0)
          block_first_beat[block] = beat.cycle;

        // blocks in pass order, rows ascending within a block
        if (write_beat_index == 0) begin
          if (block < last_block || (block == last_block && row_of(addr) < last_row))
            fail($sformatf("write burst at 0x%08h (block %0d row %0d) after block %0d row %0d",
                           addr, block, row_of(addr) % 32, last_block, last_row % 32));
          last_block = block;
          last_row = row_of(addr);
        end
      end
      if (word_index(addr) >= WORDS)
        fail($sformatf("write to 0x%08h beyond the memory model", addr));
      word = mem[word_index(addr)];
      for (int b = 0; b < 16; b++)
        if (beat.strb[b]) word[8*b +: 8] = beat.data[8*b +: 8];
      mem[word_index(addr)] = word;
      write_beats++;
      if (beat.last != (write_beat_index == aw_queue[0].beats - 1))
        fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst at 0x%08h",
                       beat.last, write_beat_index, aw_queue[0].beats, aw_queue[0].addr));
      if (beat.last) begin
        void'(aw_queue.pop_front());
        b_queue.push_back(cycle + longint'(write_latency));
        write_bursts++;
        write_beat_index = 0;
      end else begin
        write_beat_index++;
      end
    end
  endtask

  function automatic bit coin(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_queue.delete();
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      read_beat_index = 0;
      write_beat_index = 0;
      read_outstanding = 0;
      write_outstanding = 0;
      write_open = 0;
      awready <= 0;
      wready  <= 0;
      arready <= 0;
      bvalid  <= 0;
      rvalid  <= 0;
      rlast   <= 0;
      rdata   <= '0;
      rresp   <= OKAY;
      bresp   <= OKAY;
    end else begin
      cycle++;

      // read address
      if (arvalid && arready) begin
        read_burst_t burst;
        burst.addr = araddr;
        burst.beats = int'(arlen) + 1;
        burst.due = cycle + longint'(read_latency);
        if (check_enable) begin
          for (int i = 0; i < burst.beats; i++) begin
            if (!readable_beat(araddr + 32'(16 * i)))
              fail($sformatf("read of 0x%08h (beat %0d of burst at 0x%08h) holds no image pixel",
                             araddr + 32'(16 * i), i, araddr));
          end
        end
        read_queue.push_back(burst);
        read_addresses++;
      end

      // read data
      if (rvalid && rready) begin
        read_beats++;
        read_beats_total++;
        if (rlast) begin
          void'(read_queue.pop_front());
          read_beat_index = 0;
        end else begin
          read_beat_index++;
        end
      end
      if (rvalid && !rready) begin
        // hold the beat
      end else if (read_queue.size() > 0 && read_queue[0].due <= cycle && !coin(rgap_percent)) begin
        logic [31:0] addr;
        addr = read_queue[0].addr + 32'(16 * read_beat_index);
        if (word_index(addr) >= WORDS)
          fail($sformatf("read of 0x%08h beyond the memory model", addr));
        rvalid <= 1;
        rdata  <= mem[word_index(addr)];
        rlast  <= (read_beat_index == read_queue[0].beats - 1);
        rresp  <= (read_beats_total == error_read_beat) ? SLVERR : OKAY;
      end else begin
        rvalid <= 0;
        rlast  <= 0;
      end
      read_outstanding = read_queue.size();

      // write address and data
      if (awvalid && awready) begin
        write_burst_t burst;
        burst.addr = awaddr;
        burst.beats = int'(awlen) + 1;
        aw_queue.push_back(burst);
        write_addresses++;
      end
      if (wvalid && wready) begin
        write_beat_t beat;
        beat.data = wdata;
        beat.strb = wstrb;
        beat.last = wlast;
        beat.cycle = cycle;
        w_queue.push_back(beat);
      end
      drain_writes();

      // write response
      if (bvalid && bready) begin
        void'(b_queue.pop_front());
        b_total++;
      end
      if (bvalid && !bready) begin
        // hold the response
      end else if (b_queue.size() > 0 && b_queue[0] <= cycle) begin
        bvalid <= 1;
        bresp  <= (b_total == error_write_burst) ? SLVERR : OKAY;
      end else begin
        bvalid <= 0;
      end
      write_outstanding = aw_queue.size() + b_queue.size();
      write_open = write_beat_index != 0 || w_queue.size() > 0;

      // random back-pressure
      arready <= coin(ready_percent);
      awready <= coin(ready_percent);
      wready  <= coin(ready_percent);
    end
  end

  assign rid = 4'd0;
  assign bid = 4'd0;

  // unused ID inputs are checked by the protocol checker
  logic unused_ids;
  assign unused_ids = ^{awid, arid};

endmodule
