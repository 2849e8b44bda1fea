// pec_router against cluster mutant 6 of release 1.5, whose lane 1 tail entry fills without feed_valid
module pec_router_lane_fill (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       cluster_id,

  // PE ports
  input  logic [3:0]       pe_tx_valid,
  input  logic [3:0][1:0]  pe_tx_kind,
  input  logic [3:0][35:0] pe_tx_data,
  input  logic [3:0]       pe_rx_credit,

  // feeders
  input  logic             feed_valid,
  input  logic [1:0]       feed_pe,
  input  logic [7:0]       feed_pixel,
  input  logic [3:0]       result_ready,

  // link
  input  logic [35:0]      link_in_data,
  input  logic             link_in_valid,
  input  logic             link_out_ready,

  input  logic [1:0]       status_clear
);

  // original and mutant
  typedef struct packed {
    logic [3:0]       pe_tx_credit;
    logic [3:0]       pe_rx_valid;
    logic [3:0][35:0] pe_rx_data;
    logic [3:0]       feed_credit;
    logic             result_valid;
    logic [1:0]       result_pe;
    logic [7:0]       result_pixel;
    logic             link_in_ready;
    logic [35:0]      link_out_data;
    logic             link_out_valid;
    logic [1:0]       status;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  pec_router u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cluster_id     (cluster_id),
    .pe_tx_valid    (pe_tx_valid),
    .pe_tx_kind     (pe_tx_kind),
    .pe_tx_data     (pe_tx_data),
    .pe_tx_credit   (original.pe_tx_credit),
    .pe_rx_valid    (original.pe_rx_valid),
    .pe_rx_data     (original.pe_rx_data),
    .pe_rx_credit   (pe_rx_credit),
    .feed_valid     (feed_valid),
    .feed_pe        (feed_pe),
    .feed_pixel     (feed_pixel),
    .feed_credit    (original.feed_credit),
    .result_valid   (original.result_valid),
    .result_pe      (original.result_pe),
    .result_pixel   (original.result_pixel),
    .result_ready   (result_ready),
    .link_in_data   (link_in_data),
    .link_in_valid  (link_in_valid),
    .link_in_ready  (original.link_in_ready),
    .link_out_data  (original.link_out_data),
    .link_out_valid (original.link_out_valid),
    .link_out_ready (link_out_ready),
    .status_clear   (status_clear),
    .status         (original.status)
  );

  pec_router_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cluster_id     (cluster_id),
    .pe_tx_valid    (pe_tx_valid),
    .pe_tx_kind     (pe_tx_kind),
    .pe_tx_data     (pe_tx_data),
    .pe_tx_credit   (mutant.pe_tx_credit),
    .pe_rx_valid    (mutant.pe_rx_valid),
    .pe_rx_data     (mutant.pe_rx_data),
    .pe_rx_credit   (pe_rx_credit),
    .feed_valid     (feed_valid),
    .feed_pe        (feed_pe),
    .feed_pixel     (feed_pixel),
    .feed_credit    (mutant.feed_credit),
    .result_valid   (mutant.result_valid),
    .result_pe      (mutant.result_pe),
    .result_pixel   (mutant.result_pixel),
    .result_ready   (result_ready),
    .link_in_data   (link_in_data),
    .link_in_valid  (link_in_valid),
    .link_in_ready  (mutant.link_in_ready),
    .link_out_data  (mutant.link_out_data),
    .link_out_valid (mutant.link_out_valid),
    .link_out_ready (link_out_ready),
    .status_clear   (status_clear),
    .status         (mutant.status)
  );

  // registers of a copy that the outputs do not show, lane 1 apart
`define ROUTER_REGISTERS(copy) { \
    copy.src_valid, copy.src_sink, copy.src_data, copy.lane_count, \
    copy.lane_pixel[0], copy.lane_pixel[2], copy.lane_pixel[3], \
    copy.link_valid, copy.link_data, copy.link_sink, \
    copy.link_spare_valid, copy.link_spare_data, copy.link_spare_sink, \
    copy.stage_valid, copy.stage_data, copy.pe_last, copy.rx_credit, \
    copy.stream_last, copy.out_last, copy.out_spare_valid, copy.out_spare_data}

  // start state
  // Many of the router's registers have no reset, so both copies start from
  // one free state that holds before the first clk edge, and rst_n stays free
  // after it. A free start covers every power-up state and every reset, and
  // the comparison below is inductive from it.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (`ROUTER_REGISTERS(u_original) == `ROUTER_REGISTERS(u_mutant));
      assume (u_original.lane_pixel[1] == u_mutant.lane_pixel[1]);
      assume (original == mutant);
    end
  end

  // equal copies
  // The mutant writes lane 1's tail entry only while that entry is empty after
  // the edge, and a take then shifts that pixel into the head as the lane
  // empties. So each lane 1 entry is compared only while lane_count says it
  // holds a pixel. A count of 3 is an overrun that a legal feeder never makes,
  // and both entries then hold pixels.
  always_comb begin
    assert (original == mutant);
    assert (`ROUTER_REGISTERS(u_original) == `ROUTER_REGISTERS(u_mutant));
    if (u_original.lane_count[1] != 2'd0) begin
      assert (u_original.lane_pixel[1][0] == u_mutant.lane_pixel[1][0]);
    end
    if (u_original.lane_count[1] >= 2'd2) begin
      assert (u_original.lane_pixel[1][1] == u_mutant.lane_pixel[1][1]);
    end
  end

endmodule
