// Fixed delay line of the warp datapath
module ofe_warp_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // The library's flops have an inverted output only. Each stage stores the inverse of the
  // one before it, so that every QN drives the next D without an inverter between them.
  logic [WIDTH-1:0] stage [DEPTH];

  always_ff @(posedge clk) begin
    stage[0] <= ~in_data;
    for (int index = 1; index < DEPTH; index++) begin
      stage[index] <= ~stage[index - 1];
    end
  end

  assign out_data = DEPTH % 2 == 1 ? ~stage[DEPTH-1] : stage[DEPTH-1];

endmodule
