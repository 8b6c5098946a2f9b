// Three-cycle signed multiplier of the warp datapath
module ofe_warp_mult #(
  parameter int A_WIDTH = 14,
  parameter int B_WIDTH = 14
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  // b is cut into four parts, the lower three unsigned and the top one signed. The first
  // cycle forms the four partial products, the second adds them in pairs and the third
  // adds the pairs.
  localparam int PART = B_WIDTH / 4;
  localparam int TOP = B_WIDTH - 3 * PART;
  localparam int PART_WIDTH = A_WIDTH + PART + 1;
  localparam int TOP_WIDTH = A_WIDTH + TOP;
  localparam int LOW_WIDTH = A_WIDTH + 2 * PART + 1;
  localparam int HIGH_WIDTH = A_WIDTH + TOP + PART + 1;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic signed [PART_WIDTH-1:0] part_product [3];
  logic signed [TOP_WIDTH-1:0]  top_product;
  logic signed [LOW_WIDTH-1:0]  low_sum;
  logic signed [HIGH_WIDTH-1:0] high_sum;

  // partial products
  always_ff @(posedge clk) begin
    for (int part = 0; part < 3; part++) begin
      part_product[part] <= PART_WIDTH'(a) * $signed({1'b0, b[part*PART +: PART]});
    end
    top_product <= TOP_WIDTH'(a) * TOP_WIDTH'($signed(b[B_WIDTH-1:3*PART]));
  end

  // pair sums
  always_ff @(posedge clk) begin
    low_sum  <= LOW_WIDTH'(part_product[0]) + (LOW_WIDTH'(part_product[1]) <<< PART);
    high_sum <= HIGH_WIDTH'(part_product[2]) + (HIGH_WIDTH'(top_product) <<< PART);
  end

  // product
  always_ff @(posedge clk) begin
    product <= WIDTH'(low_sum) + (WIDTH'(high_sum) <<< (2 * PART));
  end

endmodule
