// AHB-Lite master with single transfers and response checks
module ofe_tb_ahb_driver (
  input  logic        hclk,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD   = 3'b010;

  localparam realtime SKEW = 0.1ns;

  logic        sampled_ready;
  logic        sampled_resp;
  logic [31:0] sampled_rdata;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = WORD;
    hburst = '0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  always @(posedge hclk) begin
    sampled_ready <= hreadyout;
    sampled_resp <= hresp;
    sampled_rdata <= hrdata;
  end

  task automatic fail(input string what);
    $display("%t ahb driver: %s", $realtime, what);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic sync();
    @(posedge hclk);
    #(SKEW);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) sync();
  endtask

  // One transfer, started right after sync() because inputs change SKEW after the edge.
  // It returns at the same point of the cycle in which its data phase ended.
  task automatic transfer(input bit write, input logic [31:0] addr, input logic [2:0] size,
                          input logic [31:0] data, output logic [31:0] rdata, output bit error);
    int waits;

    hsel = 1;
    haddr = addr;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;

    // address phase
    waits = 0;
    do begin
      sync();
      waits++;
      if (waits > 4) fail($sformatf("address phase at 0x%08h not taken", addr));
    end while (!sampled_ready);
    hsel = 0;
    htrans = IDLE;
    hwrite = 0;
    hsize = WORD;
    hwdata = write ? data : 32'h0;

    // data phase
    sync();
    if (sampled_ready && !sampled_resp) begin
      error = 0;
      rdata = sampled_rdata;
    end else if (!sampled_ready && sampled_resp) begin
      sync();
      if (!sampled_ready || !sampled_resp)
        fail($sformatf("ERROR response at 0x%08h not two cycles (HREADYOUT %0d HRESP %0d)",
                       addr, sampled_ready, sampled_resp));
      error = 1;
      rdata = 32'h0;
    end else if (!sampled_ready) begin
      fail($sformatf("wait state on a transfer at 0x%08h", addr));
    end else begin
      fail($sformatf("HRESP ERROR with HREADYOUT 1 in the first cycle at 0x%08h", addr));
    end
  endtask

  task automatic write(input logic [31:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    transfer(1, addr, WORD, data, unused, error);
    if (error) fail($sformatf("write of 0x%08h to 0x%08h got ERROR", data, addr));
  endtask

  task automatic write_error(input logic [31:0] addr, input logic [31:0] data,
                             input logic [2:0] size);
    logic [31:0] unused;
    bit error;
    transfer(1, addr, size, data, unused, error);
    if (!error) fail($sformatf("write of 0x%08h to 0x%08h (size %0d) got OKAY, expected ERROR",
                               data, addr, size));
  endtask

  task automatic read(input logic [31:0] addr, output logic [31:0] data);
    bit error;
    transfer(0, addr, WORD, 32'h0, data, error);
    if (error) fail($sformatf("read of 0x%08h got ERROR", addr));
  endtask

  task automatic read_expect(input logic [31:0] addr, input logic [31:0] mask,
                             input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: read 0x%08h at 0x%02h, expected 0x%08h (mask 0x%08h)",
                     what, data, addr, expected, mask));
  endtask

endmodule
