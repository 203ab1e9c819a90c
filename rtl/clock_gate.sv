// Integrated clock gate of the standard-cell library
module clock_gate (input logic clk_in, input logic enable, input logic test_enable, output logic clk_out);

  ICGx1_ASAP7_75t_L u_cell (
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk_in),
    .GCLK (clk_out)
  );

endmodule
