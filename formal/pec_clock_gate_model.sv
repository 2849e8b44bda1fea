// Clock gate for the proofs: the kit cell's latch and AND, in place of the wrapper's kit cell
module pec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open_gate;

  always_latch begin
    if (!clk) open_gate = enable || test_enable;
  end

  assign gated_clk = clk && open_gate;

endmodule
