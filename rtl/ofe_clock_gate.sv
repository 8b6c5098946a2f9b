// Integrated clock gate wrapper
module ofe_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Reset opens the gate, so registers behind it see the synchronous reset.
  logic enable_or_reset;
  assign enable_or_reset = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable_or_reset),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
