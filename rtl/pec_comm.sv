// Communication registers of the H, V and R links. A SEND in EX fills the
// transmit flag and drives the word for one cycle; the returning credit
// empties the flag. An arriving word fills the receive register; a RECV in EX
// reads it and, unless it keeps the word, empties it and returns a credit.
// RD sees each register as it will be after the word in EX, and the
// scheduler sees the registered flags.
module pec_comm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // EX
  input  logic        send,
  input  logic        recv,
  input  logic [1:0]  link,
  input  logic [5:0]  imm,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] recv_value,

  // look-ahead state for RD, registered flags for the scheduler
  output logic [2:0]  tx_busy,
  output logic [2:0]  rx_ready,
  output logic [2:0]  tx_full,
  output logic [2:0]  rx_full,

  // H link
  output logic [15:0] nbr_h_tx_data,
  output logic        nbr_h_tx_valid,
  output logic        nbr_h_rx_credit,
  input  logic [15:0] nbr_h_rx_data,
  input  logic        nbr_h_rx_valid,
  input  logic        nbr_h_tx_credit,

  // V link
  output logic [15:0] nbr_v_tx_data,
  output logic        nbr_v_tx_valid,
  output logic        nbr_v_rx_credit,
  input  logic [15:0] nbr_v_rx_data,
  input  logic        nbr_v_rx_valid,
  input  logic        nbr_v_tx_credit,

  // router link
  output logic [1:0]  rtr_tx_kind,
  output logic [35:0] rtr_tx_data,
  output logic        rtr_tx_valid,
  output logic        rtr_rx_credit,
  input  logic        rtr_tx_credit,
  input  logic [1:0]  rtr_rx_kind,
  input  logic [35:0] rtr_rx_data,
  input  logic        rtr_rx_valid
);

  import pec_pkg::*;

  logic [2:0] link_onehot;
  logic [2:0] send_on;
  logic [2:0] take_on;
  logic       keep;

  assign link_onehot = {link == LINK_R, link == LINK_V, link == LINK_H};
  assign keep = imm[2];
  assign send_on = send ? link_onehot : 3'b000;
  assign take_on = (recv && !keep) ? link_onehot : 3'b000;

  // flags
  logic [2:0] tx_credit_in;
  logic [2:0] rx_valid_in;

  assign tx_credit_in = {rtr_tx_credit, nbr_v_tx_credit, nbr_h_tx_credit};
  assign rx_valid_in = {rtr_rx_valid, nbr_v_rx_valid, nbr_h_rx_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_full <= '0;
      rx_full <= '0;
    end else begin
      tx_full <= (tx_full & ~tx_credit_in) | send_on;
      rx_full <= (rx_full & ~take_on) | rx_valid_in;
    end
  end

  assign tx_busy = tx_full | send_on;
  assign rx_ready = rx_full & ~take_on;

  // valid and credit pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nbr_h_tx_valid <= 1'b0;
      nbr_v_tx_valid <= 1'b0;
      rtr_tx_valid <= 1'b0;
      nbr_h_rx_credit <= 1'b0;
      nbr_v_rx_credit <= 1'b0;
      rtr_rx_credit <= 1'b0;
    end else begin
      nbr_h_tx_valid <= send_on[LINK_H];
      nbr_v_tx_valid <= send_on[LINK_V];
      rtr_tx_valid <= send_on[LINK_R];
      nbr_h_rx_credit <= take_on[LINK_H];
      nbr_v_rx_credit <= take_on[LINK_V];
      rtr_rx_credit <= take_on[LINK_R];
    end
  end

  // transmit words, each behind its own clock gate
  logic [2:0] tx_clk;

  for (genvar i = 0; i < 3; i++) begin : g_tx_gate
    pec_clock_gate u_gate (
      .clk        (clk),
      .enable     (send_on[i]),
      .test_enable(scan_en),
      .gated_clk  (tx_clk[i])
    );
  end

  always_ff @(posedge tx_clk[LINK_H] or negedge rst_n) begin
    if (!rst_n) begin
      nbr_h_tx_data <= '0;
    end else begin
      nbr_h_tx_data <= a;
    end
  end

  always_ff @(posedge tx_clk[LINK_V] or negedge rst_n) begin
    if (!rst_n) begin
      nbr_v_tx_data <= '0;
    end else begin
      nbr_v_tx_data <= a;
    end
  end

  always_ff @(posedge tx_clk[LINK_R] or negedge rst_n) begin
    if (!rst_n) begin
      rtr_tx_kind <= '0;
      rtr_tx_data <= '0;
    end else begin
      rtr_tx_kind <= imm[5:4];
      rtr_tx_data <= {imm[3:0], b, a};
    end
  end

  // receive words, gated at the tree's leaves
  // Their enables come from the tile's inputs, which leave little time, so each gate stands in place of a
  // leaf and sees the clock one cell ahead of its registers, not three. A leaf drives eight registers.
  logic [15:0] rx_h_data;
  logic [15:0] rx_v_data;
  logic [1:0]  rx_r_kind;
  logic [35:0] rx_r_data;
  logic [1:0]  rx_h_clk;
  logic [1:0]  rx_v_clk;
  logic [4:0]  rx_r_clk;

  for (genvar i = 0; i < 2; i++) begin : g_rx_hv
    pec_clock_gate u_h_leaf_gate (
      .clk        (clk),
      .enable     (nbr_h_rx_valid),
      .test_enable(scan_en),
      .gated_clk  (rx_h_clk[i])
    );

    pec_clock_gate u_v_leaf_gate (
      .clk        (clk),
      .enable     (nbr_v_rx_valid),
      .test_enable(scan_en),
      .gated_clk  (rx_v_clk[i])
    );

    always_ff @(posedge rx_h_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        rx_h_data[8*i +: 8] <= '0;
      end else begin
        rx_h_data[8*i +: 8] <= nbr_h_rx_data[8*i +: 8];
      end
    end

    always_ff @(posedge rx_v_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        rx_v_data[8*i +: 8] <= '0;
      end else begin
        rx_v_data[8*i +: 8] <= nbr_v_rx_data[8*i +: 8];
      end
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_rx_r_gate
    pec_clock_gate u_leaf_gate (
      .clk        (clk),
      .enable     (rtr_rx_valid),
      .test_enable(scan_en),
      .gated_clk  (rx_r_clk[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_rx_r
    always_ff @(posedge rx_r_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        rx_r_data[8*i +: 8] <= '0;
      end else begin
        rx_r_data[8*i +: 8] <= rtr_rx_data[8*i +: 8];
      end
    end
  end

  always_ff @(posedge rx_r_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      rx_r_kind <= '0;
      rx_r_data[35:32] <= '0;
    end else begin
      rx_r_kind <= rtr_rx_kind;
      rx_r_data[35:32] <= rtr_rx_data[35:32];
    end
  end

  // RECV result
  logic [1:0] sel;

  assign sel = imm[1:0];

  always_comb begin
    recv_value = '0;
    unique case (link)
      LINK_H: begin
        if (sel == SEL_LOW) begin
          recv_value = rx_h_data;
        end
      end
      LINK_V: begin
        if (sel == SEL_LOW) begin
          recv_value = rx_v_data;
        end
      end
      LINK_R: begin
        unique case (sel)
          SEL_LOW:    recv_value = rx_r_data[15:0];
          SEL_HIGH:   recv_value = rx_r_data[31:16];
          SEL_HEADER: recv_value = {10'b0, rx_r_kind, rx_r_data[35:32]};
          default:    recv_value = '0;
        endcase
      end
      default: recv_value = '0;
    endcase
  end

  // The checks start once the reset has been low for four edges, because the
  // state before it is arbitrary and the reset synchronizer needs three edges
  // to bring the whole domain into reset.
  int unsigned reset_edges = 0;
  bit armed = 1'b0;

  // A word into a full register, or a credit for an empty one, breaks the
  // link protocol.
  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 0;
    end else begin
      reset_edges <= reset_edges + 1;
    end
    if (reset_edges >= 3 && !rst_n) begin
      armed <= 1'b1;
    end
    if (armed && rst_n) begin
      assert ((rx_valid_in & rx_full) == '0)
        else $error("word arrives at a full receive register");
      assert ((tx_credit_in & ~tx_full) == '0)
        else $error("credit arrives at an empty transmit register");
    end
  end

endmodule
