// Load, configuration and unload registers beside one solver tile
module ofe_tile_link (
  input  logic         clk,
  input  logic         rst_n,

  // load bus from the warp unit
  input  logic         select,
  input  logic         ld_valid,
  input  logic         ld_first,
  input  logic [127:0] ld_coef,
  input  logic [31:0]  ld_flow,
  input  logic [3:0]   cfg_sweeps,
  input  logic [7:0]   cfg_omega,

  // unload grant and return
  input  logic         grant,
  output logic         ret_valid,
  output logic [127:0] ret_data,
  output logic         idle,

  // tile pins
  output logic         tile_ld_valid,
  output logic         tile_ld_first,
  output logic [127:0] tile_ld_coef,
  output logic [31:0]  tile_ld_flow,
  output logic [3:0]   tile_cfg_sweeps,
  output logic [7:0]   tile_cfg_omega,
  output logic         tile_ul_ready,
  input  logic         tile_ul_valid,
  input  logic [127:0] tile_ul_data,
  input  logic         tile_idle
);

  logic load_word;
  assign load_word = select & ld_valid;

  // load bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_ld_valid <= 1'b0;
      tile_ld_first <= 1'b0;
    end else begin
      tile_ld_valid <= load_word;
      tile_ld_first <= load_word & ld_first;
    end
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      tile_ld_coef <= ld_coef;
      tile_ld_flow <= ld_flow;
    end
  end

  // configuration, static during a pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_cfg_sweeps <= '0;
      tile_cfg_omega  <= '0;
    end else begin
      tile_cfg_sweeps <= cfg_sweeps;
      tile_cfg_omega  <= cfg_omega;
    end
  end

  // unload grant, return beats and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_ul_ready <= 1'b0;
      ret_valid     <= 1'b0;
      idle          <= 1'b0;
    end else begin
      tile_ul_ready <= grant;
      ret_valid     <= tile_ul_valid;
      idle          <= tile_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_ul_valid) begin
      ret_data <= tile_ul_data;
    end
  end

endmodule
