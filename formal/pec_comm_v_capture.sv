// pec_comm against its mutant 103, with the V neighbour wired as in the cluster
module pec_comm_v_capture (
  input  logic        clk,
  input  logic        rst_n,

  // EX
  input  logic        send,
  input  logic        recv,
  input  logic [1:0]  link,
  input  logic [5:0]  imm,
  input  logic [15:0] a,
  input  logic [15:0] b,

  // H and R links, and the V credit
  input  logic [15:0] nbr_h_rx_data,
  input  logic        nbr_h_rx_valid,
  input  logic        nbr_h_tx_credit,
  input  logic        nbr_v_tx_credit,
  input  logic        rtr_tx_credit,
  input  logic [1:0]  rtr_rx_kind,
  input  logic [35:0] rtr_rx_data,
  input  logic        rtr_rx_valid,

  // EX of the V neighbour
  input  logic        neighbour_send,
  input  logic [1:0]  neighbour_link,
  input  logic [15:0] neighbour_a,

  // V word of a neighbour that may change it between sends
  input  logic [15:0] loose_data
);

  // V neighbour
  // In the cluster a tile's V receive port is wired to its neighbour's
  // transmit register, which changes only together with a valid pulse. The
  // neighbour is the real unit with free EX inputs and the same reset.
  logic [15:0] neighbour_data;
  logic        neighbour_valid;
  logic        v_credit;
  logic [15:0] nbr_v_rx_data;

  pec_comm u_neighbour (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .send            (neighbour_send),
    .recv            (1'b0),
    .link            (neighbour_link),
    .imm             (6'd0),
    .a               (neighbour_a),
    .b               (16'd0),
    .recv_value      (),
    .tx_busy         (),
    .rx_ready        (),
    .nbr_h_tx_data   (),
    .nbr_h_tx_valid  (),
    .nbr_h_rx_credit (),
    .nbr_h_rx_data   (16'd0),
    .nbr_h_rx_valid  (1'b0),
    .nbr_h_tx_credit (1'b0),
    .nbr_v_tx_data   (neighbour_data),
    .nbr_v_tx_valid  (neighbour_valid),
    .nbr_v_rx_credit (),
    .nbr_v_rx_data   (16'd0),
    .nbr_v_rx_valid  (1'b0),
    .nbr_v_tx_credit (v_credit),
    .rtr_tx_kind     (),
    .rtr_tx_data     (),
    .rtr_tx_valid    (),
    .rtr_rx_credit   (),
    .rtr_tx_credit   (1'b0),
    .rtr_rx_kind     (2'd0),
    .rtr_rx_data     (36'd0),
    .rtr_rx_valid    (1'b0)
  );

`ifdef LOOSE_NEIGHBOUR
  assign nbr_v_rx_data = loose_data;
`else
  assign nbr_v_rx_data = neighbour_data;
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

  assign v_credit = original.nbr_v_rx_credit;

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
    .nbr_v_rx_valid  (neighbour_valid),
    .nbr_v_tx_credit (nbr_v_tx_credit),
    .rtr_tx_kind     (original.rtr_tx_kind),
    .rtr_tx_data     (original.rtr_tx_data),
    .rtr_tx_valid    (original.rtr_tx_valid),
    .rtr_rx_credit   (original.rtr_rx_credit),
    .rtr_tx_credit   (rtr_tx_credit),
    .rtr_rx_kind     (rtr_rx_kind),
    .rtr_rx_data     (rtr_rx_data),
    .rtr_rx_valid    (rtr_rx_valid)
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
    .nbr_v_rx_valid  (neighbour_valid),
    .nbr_v_tx_credit (nbr_v_tx_credit),
    .rtr_tx_kind     (mutant.rtr_tx_kind),
    .rtr_tx_data     (mutant.rtr_tx_data),
    .rtr_tx_valid    (mutant.rtr_tx_valid),
    .rtr_rx_credit   (mutant.rtr_rx_credit),
    .rtr_tx_credit   (rtr_tx_credit),
    .rtr_rx_kind     (rtr_rx_kind),
    .rtr_rx_data     (rtr_rx_data),
    .rtr_rx_valid    (rtr_rx_valid)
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

  // equal outputs
  always_comb begin
    assert (original == mutant);
  end

endmodule
