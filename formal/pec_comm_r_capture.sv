// pec_comm against the tile's mutant 5 of release 1.5, whose fourth R leaf gate is always open, with the
// router's receive port modelled as in the cluster
module pec_comm_r_capture (
  input  logic        clk,
  input  logic        rst_n,

  // EX
  input  logic        send,
  input  logic        recv,
  input  logic [1:0]  link,
  input  logic [5:0]  imm,
  input  logic [15:0] a,
  input  logic [15:0] b,

  // H and V links, and the R credit
  input  logic [15:0] nbr_h_rx_data,
  input  logic        nbr_h_rx_valid,
  input  logic        nbr_h_tx_credit,
  input  logic [15:0] nbr_v_rx_data,
  input  logic        nbr_v_rx_valid,
  input  logic        nbr_v_tx_credit,
  input  logic        rtr_tx_credit,

  // router's staging register
  input  logic        router_send,
  input  logic [37:0] router_word,

  // R word of a router that may change it between sends
  input  logic [37:0] loose_word
);

  import pec_pkg::*;

  // Router port
  // In the cluster the router's word for a PE is a register without reset
  // that loads only in the cycle that raises its valid (pe_rx_data and
  // pe_rx_valid, both behind rx_send), so the word changes only together
  // with a valid pulse.
  logic [37:0] router_data;
  logic        router_valid;
  logic [1:0]  rtr_rx_kind;
  logic [35:0] rtr_rx_data;

  always_ff @(posedge clk) begin
    if (router_send) router_data <= router_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      router_valid <= 1'b0;
    end else begin
      router_valid <= router_send;
    end
  end

`ifdef LOOSE_ROUTER
  assign {rtr_rx_kind, rtr_rx_data} = loose_word;
`else
  assign {rtr_rx_kind, rtr_rx_data} = router_data;
`endif

  // original and mutant
  typedef struct packed {
    logic [15:0] recv_value;
    logic [2:0]  tx_busy;
    logic [2:0]  rx_ready;
    logic [15:0] nbr_h_tx_data;
    logic        nbr_h_tx_valid;
    logic        nbr_h_rx_credit;
    logic [15:0] nbr_v_tx_data;
    logic        nbr_v_tx_valid;
    logic        nbr_v_rx_credit;
    logic [1:0]  rtr_tx_kind;
    logic [35:0] rtr_tx_data;
    logic        rtr_tx_valid;
    logic        rtr_rx_credit;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  pec_comm u_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .send            (send),
    .recv            (recv),
    .link            (link),
    .imm             (imm),
    .a               (a),
    .b               (b),
    .recv_value      (original.recv_value),
    .tx_busy         (original.tx_busy),
    .rx_ready        (original.rx_ready),
    .nbr_h_tx_data   (original.nbr_h_tx_data),
    .nbr_h_tx_valid  (original.nbr_h_tx_valid),
    .nbr_h_rx_credit (original.nbr_h_rx_credit),
    .nbr_h_rx_data   (nbr_h_rx_data),
    .nbr_h_rx_valid  (nbr_h_rx_valid),
    .nbr_h_tx_credit (nbr_h_tx_credit),
    .nbr_v_tx_data   (original.nbr_v_tx_data),
    .nbr_v_tx_valid  (original.nbr_v_tx_valid),
    .nbr_v_rx_credit (original.nbr_v_rx_credit),
    .nbr_v_rx_data   (nbr_v_rx_data),
    .nbr_v_rx_valid  (nbr_v_rx_valid),
    .nbr_v_tx_credit (nbr_v_tx_credit),
    .rtr_tx_kind     (original.rtr_tx_kind),
    .rtr_tx_data     (original.rtr_tx_data),
    .rtr_tx_valid    (original.rtr_tx_valid),
    .rtr_rx_credit   (original.rtr_rx_credit),
    .rtr_tx_credit   (rtr_tx_credit),
    .rtr_rx_kind     (rtr_rx_kind),
    .rtr_rx_data     (rtr_rx_data),
    .rtr_rx_valid    (router_valid)
  );

  pec_comm_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .send            (send),
    .recv            (recv),
    .link            (link),
    .imm             (imm),
    .a               (a),
    .b               (b),
    .recv_value      (mutant.recv_value),
    .tx_busy         (mutant.tx_busy),
    .rx_ready        (mutant.rx_ready),
    .nbr_h_tx_data   (mutant.nbr_h_tx_data),
    .nbr_h_tx_valid  (mutant.nbr_h_tx_valid),
    .nbr_h_rx_credit (mutant.nbr_h_rx_credit),
    .nbr_h_rx_data   (nbr_h_rx_data),
    .nbr_h_rx_valid  (nbr_h_rx_valid),
    .nbr_h_tx_credit (nbr_h_tx_credit),
    .nbr_v_tx_data   (mutant.nbr_v_tx_data),
    .nbr_v_tx_valid  (mutant.nbr_v_tx_valid),
    .nbr_v_rx_credit (mutant.nbr_v_rx_credit),
    .nbr_v_rx_data   (nbr_v_rx_data),
    .nbr_v_rx_valid  (nbr_v_rx_valid),
    .nbr_v_tx_credit (nbr_v_tx_credit),
    .rtr_tx_kind     (mutant.rtr_tx_kind),
    .rtr_tx_data     (mutant.rtr_tx_data),
    .rtr_tx_valid    (mutant.rtr_tx_valid),
    .rtr_rx_credit   (mutant.rtr_rx_credit),
    .rtr_tx_credit   (rtr_tx_credit),
    .rtr_rx_kind     (rtr_rx_kind),
    .rtr_rx_data     (rtr_rx_data),
    .rtr_rx_valid    (router_valid)
  );

  // power-on reset
  // The tiles leave power-on through the core reset, so the first state is a
  // reset state and the start values of both copies do not matter.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // RECV in EX
  // The tile's RD issues a RECV only while its register is ready, so a RECV
  // in EX follows a cycle in which the original's register of that link was
  // ready, and the tile reads recv_value only for a RECV.
  logic [2:0] ready_before = 3'b000;

  always_ff @(posedge clk) begin
    ready_before <= original.rx_ready;
  end

  always_comb begin
    if (recv) begin
      assume (link != 2'd3 && ready_before[link]);
    end
  end

  // equal outputs, recv_value where the tile reads it
  always_comb begin
    assert ({original.tx_busy, original.rx_ready, original.nbr_h_tx_data, original.nbr_h_tx_valid,
             original.nbr_h_rx_credit, original.nbr_v_tx_data, original.nbr_v_tx_valid, original.nbr_v_rx_credit,
             original.rtr_tx_kind, original.rtr_tx_data, original.rtr_tx_valid, original.rtr_rx_credit}
            == {mutant.tx_busy, mutant.rx_ready, mutant.nbr_h_tx_data, mutant.nbr_h_tx_valid,
             mutant.nbr_h_rx_credit, mutant.nbr_v_tx_data, mutant.nbr_v_tx_valid, mutant.nbr_v_rx_credit,
             mutant.rtr_tx_kind, mutant.rtr_tx_data, mutant.rtr_tx_valid, mutant.rtr_rx_credit});
    if (recv) begin
      assert (original.recv_value == mutant.recv_value);
    end
  end

endmodule
