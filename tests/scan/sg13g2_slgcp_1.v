// Clock gate cell model

// The kit's Liberty gives this cell as a state table, which the Liberty
// reader does not turn into logic, so its behaviour is written here.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
