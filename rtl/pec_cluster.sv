// Eriskay-PEC cluster: four PE tiles, their memories, the router, the stream
// feeders and the configuration slave.
module pec_cluster (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  input  logic [35:0] link_in_data,
  input  logic        link_in_valid,
  output logic        link_in_ready,
  output logic [35:0] link_out_data,
  output logic        link_out_valid,
  input  logic        link_out_ready,

  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [21:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [21:0] scan_out
);

  localparam int LANE_DEPTH = 2;

  // resets
  // each synchronized reset is also sampled as data by the other domain
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic cfg_domain_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic tile_rst_n;
  logic cfg_in_reset;
  logic core_in_reset;

  // The tiles take the core reset one stage early and register it once inside,
  // so that their own reset trees start at a flop and their registers still
  // enter and leave reset at the same edge as the top's.
  pec_reset_sync #(
    .STAGES (3)
  ) u_rst_core (
    .clk           (clk),
    .rst_in_n      (rst_n),
    .peer_rst_n    (cfg_domain_rst_n),
    .rst_n         (core_rst_n),
    .rst_early_n   (tile_rst_n),
    .peer_in_reset (cfg_in_reset)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  pec_reset_sync u_rst_cfg (
    .clk           (cfg_clk),
    .rst_in_n      (cfg_rst_n),
    .peer_rst_n    (core_rst_n),
    .rst_n         (cfg_domain_rst_n),
    .rst_early_n   (),
    .peer_in_reset (core_in_reset)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // configuration access
  logic        cfg_req;
  logic        cfg_req_we;
  logic [15:2] cfg_req_addr;
  logic [31:0] cfg_req_wdata;
  logic [3:0]  cfg_req_wstrb;
  logic        cfg_ack;
  logic [31:0] cfg_ack_rdata;

  pec_axil_slave u_axil (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_domain_rst_n),
    .core_in_reset  (core_in_reset),
    .scan_en        (scan_en),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .req            (cfg_req),
    .req_we         (cfg_req_we),
    .req_addr       (cfg_req_addr),
    .req_wdata      (cfg_req_wdata),
    .req_wstrb      (cfg_req_wstrb),
    .ack            (cfg_ack),
    .ack_rdata      (cfg_ack_rdata)
  );

  // core registers
  logic [3:0]       host_req;
  logic             host_dmem;
  logic             host_we;
  logic [7:0]       host_addr;
  logic [31:0]      host_wdata;
  logic [3:0]       host_wstrb;
  logic [3:0]       host_done;
  logic [3:0][31:0] host_rdata;
  logic [1:0]       cluster_id;
  logic [8:0]       width;
  logic [15:0]      height;
  logic             stream_enable;
  logic [1:0]       status;
  logic [1:0]       status_clear;
  logic [3:0]       ctl_valid;
  logic [1:0]       ctl_op;
  logic [2:0]       ctl_thread;
  logic [15:0]      ctl_data;
  logic [3:0][7:0]  sts_running;
  logic [3:0][7:0]  sts_waiting;
  logic [3:0]       sts_issue;

  pec_cfg_xfer u_cfg_xfer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_in_reset  (cfg_in_reset),
    .req           (cfg_req),
    .req_we        (cfg_req_we),
    .req_addr      (cfg_req_addr),
    .req_wdata     (cfg_req_wdata),
    .req_wstrb     (cfg_req_wstrb),
    .ack           (cfg_ack),
    .ack_rdata     (cfg_ack_rdata),
    .mem_req       (host_req),
    .mem_dmem      (host_dmem),
    .mem_we        (host_we),
    .mem_addr      (host_addr),
    .mem_wdata     (host_wdata),
    .mem_wstrb     (host_wstrb),
    .mem_done      (host_done),
    .mem_rdata     (host_rdata),
    .cluster_id    (cluster_id),
    .width         (width),
    .height        (height),
    .stream_enable (stream_enable),
    .status        (status),
    .status_clear  (status_clear),
    .ctl_valid     (ctl_valid),
    .ctl_op        (ctl_op),
    .ctl_thread    (ctl_thread),
    .ctl_data      (ctl_data),
    .sts_running   (sts_running),
    .sts_waiting   (sts_waiting),
    .sts_issue     (sts_issue)
  );

  // tile ports, indexed by PE (0 SW, 1 SE, 2 NW, 3 NE)
  logic [3:0]       imem_req;
  logic [3:0][7:0]  imem_addr;
  logic [3:0][31:0] imem_rdata;
  logic [3:0]       imem_rvalid;
  logic [3:0]       mem_hold;
  logic [3:0]       dmem_req;
  logic [3:0]       dmem_we;
  logic [3:0][7:0]  dmem_addr;
  logic [3:0][15:0] dmem_wdata;
  logic [3:0][15:0] dmem_rdata;
  logic [3:0]       dmem_rvalid;
  logic [3:0][1:0]  rtr_tx_kind;
  logic [3:0][35:0] rtr_tx_data;
  logic [3:0]       rtr_tx_valid;
  logic [3:0]       rtr_tx_credit;
  logic [3:0][35:0] rtr_rx_data;
  logic [3:0]       rtr_rx_valid;
  logic [3:0]       rtr_rx_credit;
  logic [3:0][15:0] nbr_h_tx_data;
  logic [3:0]       nbr_h_tx_valid;
  logic [3:0]       nbr_h_rx_credit;
  logic [3:0][15:0] nbr_v_tx_data;
  logic [3:0]       nbr_v_tx_valid;
  logic [3:0]       nbr_v_rx_credit;

  // PE 0, SW
  pec_pe_mem u_mem_sw (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .imem_req    (imem_req[0]),
    .imem_addr   (imem_addr[0]),
    .imem_rdata  (imem_rdata[0]),
    .imem_rvalid (imem_rvalid[0]),
    .dmem_req    (dmem_req[0]),
    .dmem_we     (dmem_we[0]),
    .dmem_addr   (dmem_addr[0]),
    .dmem_wdata  (dmem_wdata[0]),
    .dmem_rdata  (dmem_rdata[0]),
    .dmem_rvalid (dmem_rvalid[0]),
    .mem_hold    (mem_hold[0]),
    .host_req    (host_req[0]),
    .host_dmem   (host_dmem),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_wstrb  (host_wstrb),
    .host_done   (host_done[0]),
    .host_rdata  (host_rdata[0])
  );

  pec_tile u_tile_sw (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .imem_req        (imem_req[0]),
    .imem_addr       (imem_addr[0]),
    .imem_rdata      (imem_rdata[0]),
    .imem_rvalid     (imem_rvalid[0]),
    .mem_hold        (mem_hold[0]),
    .dmem_req        (dmem_req[0]),
    .dmem_we         (dmem_we[0]),
    .dmem_addr       (dmem_addr[0]),
    .dmem_wdata      (dmem_wdata[0]),
    .dmem_rdata      (dmem_rdata[0]),
    .dmem_rvalid     (dmem_rvalid[0]),
    .rtr_tx_kind     (rtr_tx_kind[0]),
    .rtr_tx_data     (rtr_tx_data[0]),
    .rtr_tx_valid    (rtr_tx_valid[0]),
    .rtr_rx_credit   (rtr_rx_credit[0]),
    .rtr_tx_credit   (rtr_tx_credit[0]),
    .rtr_rx_kind     (2'd0),
    .rtr_rx_data     (rtr_rx_data[0]),
    .rtr_rx_valid    (rtr_rx_valid[0]),
    .nbr_h_tx_data   (nbr_h_tx_data[0]),
    .nbr_h_tx_valid  (nbr_h_tx_valid[0]),
    .nbr_h_rx_credit (nbr_h_rx_credit[0]),
    .nbr_h_rx_data   (nbr_h_tx_data[1]),
    .nbr_h_rx_valid  (nbr_h_tx_valid[1]),
    .nbr_h_tx_credit (nbr_h_rx_credit[1]),
    .nbr_v_tx_data   (nbr_v_tx_data[0]),
    .nbr_v_tx_valid  (nbr_v_tx_valid[0]),
    .nbr_v_rx_credit (nbr_v_rx_credit[0]),
    .nbr_v_rx_data   (nbr_v_tx_data[2]),
    .nbr_v_rx_valid  (nbr_v_tx_valid[2]),
    .nbr_v_tx_credit (nbr_v_rx_credit[2]),
    .ctl_valid       (ctl_valid[0]),
    .ctl_op          (ctl_op),
    .ctl_thread      (ctl_thread),
    .ctl_data        (ctl_data),
    .sts_running     (sts_running[0]),
    .sts_waiting     (sts_waiting[0]),
    .sts_issue       (sts_issue[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  // PE 1, SE
  pec_pe_mem u_mem_se (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .imem_req    (imem_req[1]),
    .imem_addr   (imem_addr[1]),
    .imem_rdata  (imem_rdata[1]),
    .imem_rvalid (imem_rvalid[1]),
    .dmem_req    (dmem_req[1]),
    .dmem_we     (dmem_we[1]),
    .dmem_addr   (dmem_addr[1]),
    .dmem_wdata  (dmem_wdata[1]),
    .dmem_rdata  (dmem_rdata[1]),
    .dmem_rvalid (dmem_rvalid[1]),
    .mem_hold    (mem_hold[1]),
    .host_req    (host_req[1]),
    .host_dmem   (host_dmem),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_wstrb  (host_wstrb),
    .host_done   (host_done[1]),
    .host_rdata  (host_rdata[1])
  );

  pec_tile u_tile_se (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .imem_req        (imem_req[1]),
    .imem_addr       (imem_addr[1]),
    .imem_rdata      (imem_rdata[1]),
    .imem_rvalid     (imem_rvalid[1]),
    .mem_hold        (mem_hold[1]),
    .dmem_req        (dmem_req[1]),
    .dmem_we         (dmem_we[1]),
    .dmem_addr       (dmem_addr[1]),
    .dmem_wdata      (dmem_wdata[1]),
    .dmem_rdata      (dmem_rdata[1]),
    .dmem_rvalid     (dmem_rvalid[1]),
    .rtr_tx_kind     (rtr_tx_kind[1]),
    .rtr_tx_data     (rtr_tx_data[1]),
    .rtr_tx_valid    (rtr_tx_valid[1]),
    .rtr_rx_credit   (rtr_rx_credit[1]),
    .rtr_tx_credit   (rtr_tx_credit[1]),
    .rtr_rx_kind     (2'd0),
    .rtr_rx_data     (rtr_rx_data[1]),
    .rtr_rx_valid    (rtr_rx_valid[1]),
    .nbr_h_tx_data   (nbr_h_tx_data[1]),
    .nbr_h_tx_valid  (nbr_h_tx_valid[1]),
    .nbr_h_rx_credit (nbr_h_rx_credit[1]),
    .nbr_h_rx_data   (nbr_h_tx_data[0]),
    .nbr_h_rx_valid  (nbr_h_tx_valid[0]),
    .nbr_h_tx_credit (nbr_h_rx_credit[0]),
    .nbr_v_tx_data   (nbr_v_tx_data[1]),
    .nbr_v_tx_valid  (nbr_v_tx_valid[1]),
    .nbr_v_rx_credit (nbr_v_rx_credit[1]),
    .nbr_v_rx_data   (nbr_v_tx_data[3]),
    .nbr_v_rx_valid  (nbr_v_tx_valid[3]),
    .nbr_v_tx_credit (nbr_v_rx_credit[3]),
    .ctl_valid       (ctl_valid[1]),
    .ctl_op          (ctl_op),
    .ctl_thread      (ctl_thread),
    .ctl_data        (ctl_data),
    .sts_running     (sts_running[1]),
    .sts_waiting     (sts_waiting[1]),
    .sts_issue       (sts_issue[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  // PE 2, NW
  pec_pe_mem u_mem_nw (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .imem_req    (imem_req[2]),
    .imem_addr   (imem_addr[2]),
    .imem_rdata  (imem_rdata[2]),
    .imem_rvalid (imem_rvalid[2]),
    .dmem_req    (dmem_req[2]),
    .dmem_we     (dmem_we[2]),
    .dmem_addr   (dmem_addr[2]),
    .dmem_wdata  (dmem_wdata[2]),
    .dmem_rdata  (dmem_rdata[2]),
    .dmem_rvalid (dmem_rvalid[2]),
    .mem_hold    (mem_hold[2]),
    .host_req    (host_req[2]),
    .host_dmem   (host_dmem),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_wstrb  (host_wstrb),
    .host_done   (host_done[2]),
    .host_rdata  (host_rdata[2])
  );

  pec_tile u_tile_nw (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .imem_req        (imem_req[2]),
    .imem_addr       (imem_addr[2]),
    .imem_rdata      (imem_rdata[2]),
    .imem_rvalid     (imem_rvalid[2]),
    .mem_hold        (mem_hold[2]),
    .dmem_req        (dmem_req[2]),
    .dmem_we         (dmem_we[2]),
    .dmem_addr       (dmem_addr[2]),
    .dmem_wdata      (dmem_wdata[2]),
    .dmem_rdata      (dmem_rdata[2]),
    .dmem_rvalid     (dmem_rvalid[2]),
    .rtr_tx_kind     (rtr_tx_kind[2]),
    .rtr_tx_data     (rtr_tx_data[2]),
    .rtr_tx_valid    (rtr_tx_valid[2]),
    .rtr_rx_credit   (rtr_rx_credit[2]),
    .rtr_tx_credit   (rtr_tx_credit[2]),
    .rtr_rx_kind     (2'd0),
    .rtr_rx_data     (rtr_rx_data[2]),
    .rtr_rx_valid    (rtr_rx_valid[2]),
    .nbr_h_tx_data   (nbr_h_tx_data[2]),
    .nbr_h_tx_valid  (nbr_h_tx_valid[2]),
    .nbr_h_rx_credit (nbr_h_rx_credit[2]),
    .nbr_h_rx_data   (nbr_h_tx_data[3]),
    .nbr_h_rx_valid  (nbr_h_tx_valid[3]),
    .nbr_h_tx_credit (nbr_h_rx_credit[3]),
    .nbr_v_tx_data   (nbr_v_tx_data[2]),
    .nbr_v_tx_valid  (nbr_v_tx_valid[2]),
    .nbr_v_rx_credit (nbr_v_rx_credit[2]),
    .nbr_v_rx_data   (nbr_v_tx_data[0]),
    .nbr_v_rx_valid  (nbr_v_tx_valid[0]),
    .nbr_v_tx_credit (nbr_v_rx_credit[0]),
    .ctl_valid       (ctl_valid[2]),
    .ctl_op          (ctl_op),
    .ctl_thread      (ctl_thread),
    .ctl_data        (ctl_data),
    .sts_running     (sts_running[2]),
    .sts_waiting     (sts_waiting[2]),
    .sts_issue       (sts_issue[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  // PE 3, NE
  pec_pe_mem u_mem_ne (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .imem_req    (imem_req[3]),
    .imem_addr   (imem_addr[3]),
    .imem_rdata  (imem_rdata[3]),
    .imem_rvalid (imem_rvalid[3]),
    .dmem_req    (dmem_req[3]),
    .dmem_we     (dmem_we[3]),
    .dmem_addr   (dmem_addr[3]),
    .dmem_wdata  (dmem_wdata[3]),
    .dmem_rdata  (dmem_rdata[3]),
    .dmem_rvalid (dmem_rvalid[3]),
    .mem_hold    (mem_hold[3]),
    .host_req    (host_req[3]),
    .host_dmem   (host_dmem),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_wstrb  (host_wstrb),
    .host_done   (host_done[3]),
    .host_rdata  (host_rdata[3])
  );

  pec_tile u_tile_ne (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .imem_req        (imem_req[3]),
    .imem_addr       (imem_addr[3]),
    .imem_rdata      (imem_rdata[3]),
    .imem_rvalid     (imem_rvalid[3]),
    .mem_hold        (mem_hold[3]),
    .dmem_req        (dmem_req[3]),
    .dmem_we         (dmem_we[3]),
    .dmem_addr       (dmem_addr[3]),
    .dmem_wdata      (dmem_wdata[3]),
    .dmem_rdata      (dmem_rdata[3]),
    .dmem_rvalid     (dmem_rvalid[3]),
    .rtr_tx_kind     (rtr_tx_kind[3]),
    .rtr_tx_data     (rtr_tx_data[3]),
    .rtr_tx_valid    (rtr_tx_valid[3]),
    .rtr_rx_credit   (rtr_rx_credit[3]),
    .rtr_tx_credit   (rtr_tx_credit[3]),
    .rtr_rx_kind     (2'd0),
    .rtr_rx_data     (rtr_rx_data[3]),
    .rtr_rx_valid    (rtr_rx_valid[3]),
    .nbr_h_tx_data   (nbr_h_tx_data[3]),
    .nbr_h_tx_valid  (nbr_h_tx_valid[3]),
    .nbr_h_rx_credit (nbr_h_rx_credit[3]),
    .nbr_h_rx_data   (nbr_h_tx_data[2]),
    .nbr_h_rx_valid  (nbr_h_tx_valid[2]),
    .nbr_h_tx_credit (nbr_h_rx_credit[2]),
    .nbr_v_tx_data   (nbr_v_tx_data[3]),
    .nbr_v_tx_valid  (nbr_v_tx_valid[3]),
    .nbr_v_rx_credit (nbr_v_rx_credit[3]),
    .nbr_v_rx_data   (nbr_v_tx_data[1]),
    .nbr_v_rx_valid  (nbr_v_tx_valid[1]),
    .nbr_v_tx_credit (nbr_v_rx_credit[1]),
    .ctl_valid       (ctl_valid[3]),
    .ctl_op          (ctl_op),
    .ctl_thread      (ctl_thread),
    .ctl_data        (ctl_data),
    .sts_running     (sts_running[3]),
    .sts_waiting     (sts_waiting[3]),
    .sts_issue       (sts_issue[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // router and stream feeders
  logic       feed_valid;
  logic [1:0] feed_pe;
  logic [7:0] feed_pixel;
  logic [3:0] feed_credit;
  logic       result_valid;
  logic [1:0] result_pe;
  logic [7:0] result_pixel;
  logic [3:0] result_ready;

  pec_router #(
    .LANE_DEPTH (LANE_DEPTH)
  ) u_router (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cluster_id     (cluster_id),
    .pe_tx_valid    (rtr_tx_valid),
    .pe_tx_kind     (rtr_tx_kind),
    .pe_tx_data     (rtr_tx_data),
    .pe_tx_credit   (rtr_tx_credit),
    .pe_rx_valid    (rtr_rx_valid),
    .pe_rx_data     (rtr_rx_data),
    .pe_rx_credit   (rtr_rx_credit),
    .feed_valid     (feed_valid),
    .feed_pe        (feed_pe),
    .feed_pixel     (feed_pixel),
    .feed_credit    (feed_credit),
    .result_valid   (result_valid),
    .result_pe      (result_pe),
    .result_pixel   (result_pixel),
    .result_ready   (result_ready),
    .link_in_data   (link_in_data),
    .link_in_valid  (link_in_valid),
    .link_in_ready  (link_in_ready),
    .link_out_data  (link_out_data),
    .link_out_valid (link_out_valid),
    .link_out_ready (link_out_ready),
    .status_clear   (status_clear),
    .status         (status)
  );

  pec_stream_in #(
    .LANE_DEPTH (LANE_DEPTH)
  ) u_stream_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (stream_enable),
    .width         (width),
    .height        (height),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .feed_valid    (feed_valid),
    .feed_pe       (feed_pe),
    .feed_pixel    (feed_pixel),
    .feed_credit   (feed_credit)
  );

  pec_stream_out u_stream_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (stream_enable),
    .words         (width[8:2]),
    .height        (height),
    .result_valid  (result_valid),
    .result_pe     (result_pe),
    .result_pixel  (result_pixel),
    .result_ready  (result_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  // top chains are stitched in the layout flow
  assign scan_out[21:16] = 6'd0;

endmodule
