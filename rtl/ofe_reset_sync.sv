// Two-stage reset pipeline with a scan bypass
module ofe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync,
  output logic rst_n_retimed
);

  logic stage1;
  logic stage2;

  // Both stages take the raw reset level as a synchronous reset, so the release is
  // retimed to clk while the assertion reaches stage2 on the first edge after stage1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan controls every register straight from the pin
  assign rst_n_sync = test_mode ? rst_n : stage2;

  // The hclk domain takes the core reset from stage2 rather than the pin, so that its
  // synchronizer is fed by a register and the crossing is timed from a clock edge.
  assign rst_n_retimed = stage2;

endmodule
