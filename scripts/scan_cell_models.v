// Cells for simulation with models from Liberty: the clock gates, whose statetables
// read_liberty leaves out, and the flow's bond pads, which have no Liberty
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE, SCE, CLK;
  output GCLK;
  reg enable;

  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GATE, CLK, GCLK);
  input GATE, CLK;
  output GCLK;
  reg enable;

  always @* if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

// the pad only looks at its net, which may be a port of either direction
module bondpad_70x70 (pad);
  input pad;
endmodule
