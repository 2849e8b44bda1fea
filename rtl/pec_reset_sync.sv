// Reset synchronizer with a timed view of the other domain's reset
module pec_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic peer_rst_n,
  output logic rst_n,
  output logic rst_early_n,
  output logic peer_in_reset
);

  logic [STAGES-1:0] chain;

  // Assertion and release both pass through the chain, so the domain enters
  // and leaves reset at its own clock edges.
  always_ff @(posedge clk) begin
    chain <= {chain[STAGES-2:0], rst_in_n};
  end

  assign rst_n = chain[STAGES-1];

  // One stage early, for a block that registers it once more on its own side
  // and so enters and leaves reset at the same edge as the rest of the domain.
  assign rst_early_n = chain[STAGES-2];

  // other domain in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peer_in_reset <= 1'b1;
    end else begin
      peer_in_reset <= !peer_rst_n;
    end
  end

endmodule
