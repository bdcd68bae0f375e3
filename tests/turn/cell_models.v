// Behavioural stand-ins for the two kit cells that the RTL instantiates, for the round-robin
// bench's own build only (the sign-off command builds its models from the kit's Liberty).
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__mux2_2 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule
