// Cluster router between the four PEs, both stream feeders and the link.
// Every source word waits in an input register (the input feeder has one
// small lane per PE, so a slow PE never blocks the others) and goes to the
// one sink that its kind and destination name. The sink is decided as the
// word enters that register, so the arbiters start from registered bits. Each
// sink serves its requesting sources in round-robin order. A PE sink stages
// one word and sends it when the PE holds a free receive register; the credit
// that the PE returns is used in the same cycle, so a stream of receives runs
// without a stall.
module pec_router #(
  parameter int LANE_DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       cluster_id,

  // PE ports
  input  logic [3:0]       pe_tx_valid,
  input  logic [3:0][1:0]  pe_tx_kind,
  input  logic [3:0][35:0] pe_tx_data,
  output logic [3:0]       pe_tx_credit,
  output logic [3:0]       pe_rx_valid,
  /* verilator lint_off MULTIDRIVEN */
  output logic [3:0][35:0] pe_rx_data,
  /* verilator lint_on MULTIDRIVEN */
  input  logic [3:0]       pe_rx_credit,

  // input feeder
  input  logic             feed_valid,
  input  logic [1:0]       feed_pe,
  input  logic [7:0]       feed_pixel,
  output logic [3:0]       feed_credit,

  // output feeder
  output logic             result_valid,
  output logic [1:0]       result_pe,
  output logic [7:0]       result_pixel,
  input  logic [3:0]       result_ready,

  // link to the inter-cluster router
  input  logic [35:0]      link_in_data,
  input  logic             link_in_valid,
  output logic             link_in_ready,
  output logic [35:0]      link_out_data,
  output logic             link_out_valid,
  input  logic             link_out_ready,

  // sticky errors, bit 0 route_err and bit 1 link_err
  input  logic [1:0]       status_clear,
  output logic [1:0]       status
);

  localparam logic [1:0] KIND_PE     = 2'd0;
  localparam logic [1:0] KIND_STREAM = 2'd1;
  localparam logic [1:0] KIND_LINK   = 2'd2;

  localparam int SRC_FEED = 4;
  localparam int SRC_LINK = 5;
  localparam int LANE_BITS = $clog2(LANE_DEPTH + 1);

  // sinks of a source word: PE 0 to 3, then these
  localparam int SINK_STREAM = 4;
  localparam int SINK_LINK   = 5;
  localparam int SINK_DROP   = 6;

  // round-robin pick after the last grant
  // The search starts at (last + 1) % 6, and every index into request is a
  // constant, so no read can pass the end of the vector.
  function automatic logic [5:0] pick(input logic [5:0] request, input logic [2:0] last);
    pick = 6'd0;
    for (int first = 0; first < 6; first++) begin
      if ((int'(last) + 1) % 6 == first) begin
        for (int step = 5; step >= 0; step--) begin
          if (request[(first + step) % 6]) begin
            pick = 6'd1 << ((first + step) % 6);
          end
        end
      end
    end
  endfunction

  // sink of a PE's word
  function automatic logic [6:0] word_sink(input logic [1:0] kind, input logic [3:0] dest, input logic [1:0] cluster);
    word_sink = 7'd0;
    case (kind)
      KIND_PE: begin
        if (dest[3:2] == cluster) begin
          word_sink[3:0] = 4'd1 << dest[1:0];
        end else begin
          word_sink[SINK_LINK] = 1'b1;
        end
      end
      KIND_STREAM: word_sink[SINK_STREAM] = 1'b1;
      KIND_LINK:   word_sink[SINK_LINK] = 1'b1;
      default:     word_sink[SINK_DROP] = 1'b1;
    endcase
  endfunction

  // sink of a link flit: PE 0 to 3, or bit 4 to drop it
  function automatic logic [4:0] flit_sink(input logic [3:0] dest, input logic [1:0] cluster);
    if (dest[3:2] == cluster) begin
      flit_sink = {1'b0, 4'd1 << dest[1:0]};
    end else begin
      flit_sink = 5'b10000;
    end
  endfunction

  function automatic logic [2:0] encode(input logic [5:0] onehot);
    encode = 3'd0;
    for (int i = 0; i < 6; i++) begin
      if (onehot[i]) begin
        encode = 3'(i);
      end
    end
  endfunction

  // PE input registers
  logic [3:0]       src_valid;
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][6:0]  src_sink;
  logic [3:0][35:0] src_data;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0]       src_to_link;
  logic [3:0]       src_to_stream;
  logic [3:0]       src_drop;
  logic [3:0]       src_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_valid <= 4'd0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (pe_tx_valid[q]) begin
          src_valid[q] <= 1'b1;
        end else if (src_taken[q]) begin
          src_valid[q] <= 1'b0;
        end
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_source
    logic source_clk;

    pec_clock_gate u_gate (
      .clk        (clk),
      .enable     (pe_tx_valid[q]),
      .test_enable(scan_en),
      .gated_clk  (source_clk)
    );

    always_ff @(posedge source_clk) begin
      src_sink[q] <= word_sink(pe_tx_kind[q], pe_tx_data[q][35:32], cluster_id);
      src_data[q] <= pe_tx_data[q];
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      src_to_stream[q] = src_valid[q] && src_sink[q][SINK_STREAM];
      src_to_link[q]   = src_valid[q] && src_sink[q][SINK_LINK];
      src_drop[q]      = src_valid[q] && src_sink[q][SINK_DROP];
    end
  end

  // input feeder lanes, one per PE
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][LANE_DEPTH-1:0][7:0] lane_pixel;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0][LANE_BITS-1:0]       lane_count;
  logic [3:0]                      lane_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_count  <= '0;
      feed_credit <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        lane_count[p] <= lane_count[p] + LANE_BITS'(feed_valid && feed_pe == 2'(p)) - LANE_BITS'(lane_taken[p]);
      end
      feed_credit <= lane_taken;
    end
  end

  // An entry loads the arriving pixel when it lands there, else it shifts
  // forward when the head is taken.
  for (genvar p = 0; p < 4; p++) begin : g_lane
    for (genvar e = 0; e < LANE_DEPTH; e++) begin : g_entry
      logic fill;
      logic load;
      logic entry_clk;

      assign fill = feed_valid && feed_pe == 2'(p) &&
                    (lane_taken[p] ? int'(lane_count[p]) == e + 1 : int'(lane_count[p]) == e);

      pec_clock_gate u_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      if (e + 1 < LANE_DEPTH) begin : g_shift
        assign load = lane_taken[p] || fill;

        always_ff @(posedge entry_clk) begin
          lane_pixel[p][e] <= fill ? feed_pixel : lane_pixel[p][e + 1];
        end
      end else begin : g_tail
        assign load = fill;

        always_ff @(posedge entry_clk) begin
          lane_pixel[p][e] <= feed_pixel;
        end
      end
    end
  end

  // link input, two entries so that the registered ready allows full rate
  logic        link_valid;
  logic [35:0] link_data;
  logic [4:0]  link_sink;
  logic        link_spare_valid;
  logic [35:0] link_spare_data;
  logic [4:0]  link_spare_sink;
  logic [4:0]  link_in_sink;
  logic        link_push;
  logic        link_advance;
  logic        link_spare_next;
  logic        link_spare_load;
  logic        link_spare_clk;
  logic        link_drop;
  logic        link_taken;

  assign link_push       = link_in_valid && link_in_ready;
  assign link_advance    = !link_valid || link_taken;
  assign link_spare_next = link_advance ? (link_spare_valid && link_push) : (link_spare_valid || link_push);
  assign link_spare_load = link_push && (link_spare_valid || !link_advance);
  assign link_in_sink    = flit_sink(link_in_data[35:32], cluster_id);
  assign link_drop       = link_valid && link_sink[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid       <= 1'b0;
      link_spare_valid <= 1'b0;
      link_in_ready    <= 1'b0;
    end else begin
      if (link_advance) begin
        link_valid <= link_spare_valid || link_push;
      end
      link_spare_valid <= link_spare_next;
      link_in_ready    <= !link_spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (link_advance) begin
      link_data <= link_spare_valid ? link_spare_data : link_in_data;
      link_sink <= link_spare_valid ? link_spare_sink : link_in_sink;
    end
  end

  // This enable takes link_in_valid through one AND, which leaves the port most
  // of its budget.
  pec_clock_gate u_gate_link_spare (
    .clk        (clk),
    .enable     (link_spare_load),
    .test_enable(scan_en),
    .gated_clk  (link_spare_clk)
  );

  always_ff @(posedge link_spare_clk) begin
    link_spare_data <= link_in_data;
    link_spare_sink <= link_in_sink;
  end

  // PE sinks: stage, then send on a credit
  logic [3:0]       stage_valid;
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][35:0] stage_data;
  logic [3:0][2:0]  pe_last;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0]       rx_credit;
  logic [3:0]       rx_send;
  logic [3:0][5:0]  pe_request;
  logic [3:0][5:0]  pe_grant;
  logic [3:0][35:0] pe_word;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        pe_request[p][q] = src_valid[q] && src_sink[q][p];
      end
      pe_request[p][SRC_FEED] = lane_count[p] != '0;
      pe_request[p][SRC_LINK] = link_valid && link_sink[p];
      pe_grant[p] = stage_valid[p] ? 6'd0 : pick(pe_request[p], pe_last[p]);
      rx_send[p]  = stage_valid[p] && (rx_credit[p] || pe_rx_credit[p]);
      lane_taken[p] = pe_grant[p][SRC_FEED];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pe_word[p] = 36'd0;
      for (int q = 0; q < 4; q++) begin
        if (pe_grant[p][q]) begin
          pe_word[p] = src_data[q];
        end
      end
      if (pe_grant[p][SRC_FEED]) begin
        pe_word[p] = {cluster_id, 2'(p), 24'd0, lane_pixel[p][0]};
      end
      if (pe_grant[p][SRC_LINK]) begin
        pe_word[p] = link_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
      rx_credit   <= 4'b1111;
      pe_rx_valid <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (pe_grant[p] != 6'd0) begin
          stage_valid[p] <= 1'b1;
        end else if (rx_send[p]) begin
          stage_valid[p] <= 1'b0;
        end
        rx_credit[p]   <= (rx_credit[p] || pe_rx_credit[p]) && !rx_send[p];
        pe_rx_valid[p] <= rx_send[p];
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_sink
    logic stage_clk;
    logic send_clk;

    pec_clock_gate u_gate_stage (
      .clk        (clk),
      .enable     (pe_grant[p] != 6'd0),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        pe_last[p] <= '0;
      end else begin
        pe_last[p] <= encode(pe_grant[p]);
      end
    end

    always_ff @(posedge stage_clk) begin
      stage_data[p] <= pe_word[p];
    end

    pec_clock_gate u_gate_send (
      .clk        (clk),
      .enable     (rx_send[p]),
      .test_enable(scan_en),
      .gated_clk  (send_clk)
    );

    always_ff @(posedge send_clk) begin
      pe_rx_data[p] <= stage_data[p];
    end
  end

  // output feeder sink
  logic [5:0] stream_grant;
  logic [2:0] stream_source;
  logic [2:0] stream_last;
  logic       stream_clk;

  assign stream_grant  = pick({2'b00, src_to_stream & result_ready}, stream_last);
  assign stream_source = encode(stream_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stream_grant != 6'd0;
    end
  end

  pec_clock_gate u_gate_stream (
    .clk        (clk),
    .enable     (stream_grant != 6'd0),
    .test_enable(scan_en),
    .gated_clk  (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_last <= 3'd0;
    end else begin
      stream_last <= stream_source;
    end
  end

  always_ff @(posedge stream_clk) begin
    result_pe    <= stream_source[1:0];
    result_pixel <= src_data[stream_source[1:0]][7:0];
  end

  // link output, two entries with the head at the port
  logic [5:0]  out_grant;
  logic [2:0]  out_source;
  logic [2:0]  out_last;
  logic        out_spare_valid;
  logic [35:0] out_spare_data;
  logic        out_push;
  logic        out_advance;
  logic        out_spare_load;
  logic        out_spare_clk;
  logic [35:0] out_word;

  assign out_grant   = out_spare_valid ? 6'd0 : pick({2'b00, src_to_link}, out_last);
  assign out_source  = encode(out_grant);
  assign out_push    = out_grant != 6'd0;
  assign out_advance = !link_out_valid || link_out_ready;
  assign out_word    = src_data[out_source[1:0]];

  assign out_spare_load = out_push && !out_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_out_valid  <= 1'b0;
      out_spare_valid <= 1'b0;
      out_last        <= 3'd0;
    end else begin
      if (out_advance) begin
        link_out_valid  <= out_spare_valid || out_push;
        out_spare_valid <= 1'b0;
      end else if (out_push) begin
        out_spare_valid <= 1'b1;
      end
      if (out_push) begin
        out_last <= out_source;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_advance) begin
      link_out_data <= out_spare_valid ? out_spare_data : out_word;
    end
  end

  // This enable takes link_out_ready through one gate.
  pec_clock_gate u_gate_out_spare (
    .clk        (clk),
    .enable     (out_spare_load),
    .test_enable(scan_en),
    .gated_clk  (out_spare_clk)
  );

  always_ff @(posedge out_spare_clk) begin
    out_spare_data <= out_word;
  end

  // source release and credits
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      src_taken[q] = src_drop[q] || stream_grant[q] || out_grant[q] ||
                     pe_grant[0][q] || pe_grant[1][q] || pe_grant[2][q] || pe_grant[3][q];
    end
    link_taken = link_drop || pe_grant[0][SRC_LINK] || pe_grant[1][SRC_LINK] ||
                 pe_grant[2][SRC_LINK] || pe_grant[3][SRC_LINK];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pe_tx_credit <= 4'd0;
      status       <= 2'd0;
    end else begin
      pe_tx_credit <= src_taken;
      status[0]    <= (status[0] && !status_clear[0]) || (src_drop != 4'd0);
      status[1]    <= (status[1] && !status_clear[1]) || link_drop;
    end
  end

  // The checks start once the reset has been low for four edges, because the
  // state before it is arbitrary and the reset synchronizer needs three edges
  // to bring the whole domain into reset.
  int unsigned reset_edges = 0;
  bit armed = 1'b0;

  // a PE sends only with a credit in hand
  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 0;
    end else begin
      reset_edges <= reset_edges + 1;
    end
    if (reset_edges >= 3 && !rst_n) begin
      armed <= 1'b1;
    end
    for (int q = 0; q < 4; q++) begin
      if (armed && rst_n && pe_tx_valid[q]) begin
        assert (!src_valid[q] || src_taken[q])
          else $error("router input %0d overrun", q);
      end
    end
  end

endmodule
