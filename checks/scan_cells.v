// Clock gates and latches for netlist simulation, beside the models that Yosys makes from the kit's Liberty

// Clock gates
// The enable is caught by a latch that is open while CLK is low, so it can change only between pulses.
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

// Latches, open while GATE is high
module sg13g2_dlhq_1 (input D, input GATE, output Q);
  reg state;
  always @* if (GATE) state = D;
  assign Q = state;
endmodule

module sg13g2_dlhrq_1 (input D, input GATE, input RESET_B, output Q);
  reg state;
  always @* if (!RESET_B) state = 1'b0; else if (GATE) state = D;
  assign Q = state;
endmodule

module sg13g2_dlhr_1 (input D, input GATE, input RESET_B, output Q, output Q_N);
  reg state;
  always @* if (!RESET_B) state = 1'b0; else if (GATE) state = D;
  assign Q = state;
  assign Q_N = ~state;
endmodule

// Latches, open while GATE_N is low (the lockup latches)
module sg13g2_dllrq_1 (input D, input GATE_N, input RESET_B, output Q);
  reg state;
  always @* if (!RESET_B) state = 1'b0; else if (!GATE_N) state = D;
  assign Q = state;
endmodule

module sg13g2_dllr_1 (input D, input GATE_N, input RESET_B, output Q, output Q_N);
  reg state;
  always @* if (!RESET_B) state = 1'b0; else if (!GATE_N) state = D;
  assign Q = state;
  assign Q_N = ~state;
endmodule
