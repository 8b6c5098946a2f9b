// Beat address of a row, base + row * stride, by shift and add
module ofe_axi_rowaddr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [27:0] base,
  input  logic [11:0] row,
  input  logic [13:0] stride,
  output logic        done,
  output logic [27:0] addr
);

  logic [11:0] multiplier;
  logic [27:0] multiplicand;
  logic        running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (multiplier == '0) begin
      running <= 1'b0;
    end
  end

  assign done = ~running;

  always_ff @(posedge clk) begin
    if (start) begin
      addr         <= base;
      multiplier   <= row;
      multiplicand <= {14'd0, stride};
    end else if (running) begin
      if (multiplier[0]) begin
        addr <= addr + multiplicand;
      end
      multiplier   <= multiplier >> 1;
      multiplicand <= multiplicand << 1;
    end
  end

endmodule
