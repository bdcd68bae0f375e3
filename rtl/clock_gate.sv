// Integrated clock gate with scan enable.
module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // The gate stays open while rst_n is low, so that a register behind it sees its
  // asynchronous reset even in a simulation where rst_n never has a falling edge.
  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable | ~rst_n),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
