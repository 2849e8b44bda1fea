// Configuration path of the cluster against its mutant 20, under the reset rules

// Both reset synchronizers, the AXI4-Lite slave and the core side, wired as in
// pec_cluster. The memory units and tiles behind the core side are free inputs.
module pec_config_path #(
  parameter bit MUTANT = 1'b0
) (
  input  logic             clk,
  input  logic             cfg_clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,

  input  logic [15:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [15:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,

  output logic             core_rst_n,
  output logic             tile_rst_n,
  output logic [3:0]       host_req,
  output logic             host_dmem,
  output logic             host_we,
  output logic [7:0]       host_addr,
  output logic [31:0]      host_wdata,
  output logic [3:0]       host_wstrb,
  input  logic [3:0]       host_done,
  input  logic [3:0][31:0] host_rdata,
  output logic [1:0]       cluster_id,
  output logic [8:0]       width,
  output logic [15:0]      height,
  output logic             stream_enable,
  input  logic [1:0]       status,
  output logic [1:0]       status_clear,
  output logic [3:0]       ctl_valid,
  output logic [1:0]       ctl_op,
  output logic [2:0]       ctl_thread,
  output logic [15:0]      ctl_data,
  input  logic [3:0][7:0]  sts_running,
  input  logic [3:0][7:0]  sts_waiting,
  input  logic [3:0]       sts_issue
);

  logic       cfg_domain_rst_n;
  logic       cfg_in_reset;
  logic       core_in_reset;
  logic [2:0] core_chain;

  // resets
  if (MUTANT) begin : g_mutant
    pec_reset_sync_mutant #(
      .STAGES (3)
    ) u_rst_core (
      .clk           (clk),
      .rst_in_n      (rst_n),
      .peer_rst_n    (cfg_domain_rst_n),
      .rst_n         (core_rst_n),
      .rst_early_n   (tile_rst_n),
      .peer_in_reset (cfg_in_reset)
    );

    assign core_chain = u_rst_core.chain;
  end else begin : g_original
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

    assign core_chain = u_rst_core.chain;
  end

  pec_reset_sync u_rst_cfg (
    .clk           (cfg_clk),
    .rst_in_n      (cfg_rst_n),
    .peer_rst_n    (core_rst_n),
    .rst_n         (cfg_domain_rst_n),
    .rst_early_n   (),
    .peer_in_reset (core_in_reset)
  );

  // configuration access
  logic        req;
  logic        req_we;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic [31:0] ack_rdata;

  pec_axil_slave u_axil (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_domain_rst_n),
    .scan_en        (1'b0),
    .core_in_reset  (core_in_reset),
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
    .req            (req),
    .req_we         (req_we),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack            (ack),
    .ack_rdata      (ack_rdata)
  );

  pec_cfg_xfer u_cfg_xfer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .cfg_in_reset  (cfg_in_reset),
    .req           (req),
    .req_we        (req_we),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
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

endmodule

module pec_reset_sync_peer #(
  // shortest resets, in edges of their own clocks
  parameter int CORE_RESET_EDGES = 8,
  parameter int CFG_RESET_EDGES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,

  input  logic [15:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  input  logic             s_axil_bready,
  input  logic [15:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  input  logic             s_axil_rready,

  input  logic [3:0]       host_done,
  input  logic [3:0][31:0] host_rdata,
  input  logic [1:0]       status,
  input  logic [3:0][7:0]  sts_running,
  input  logic [3:0][7:0]  sts_waiting,
  input  logic [3:0]       sts_issue
);

  // configuration clock
  // cfg_clk is clk divided by two at the chip level, so its rising edges fall
  // on every other rising edge of clk. Its start phase is free.
  logic cfg_clk;

  always_ff @(posedge clk) begin
    cfg_clk <= !cfg_clk;
  end

  // power-on
  // Both resets are low for the first 8 clk edges, the minimum of each, and
  // the checks start after that. Counting from power-on alone keeps the start
  // of the checks apart from later resets.
  localparam int POWER_ON_EDGES = 8;

  logic [3:0] power_on_edges = '0;
  logic       settled;

  always_ff @(posedge clk) begin
    if (!settled) begin
      power_on_edges <= power_on_edges + 4'd1;
    end
  end

  assign settled = power_on_edges == 4'(POWER_ON_EDGES);

  always_comb begin
    if (!settled) begin
      assume (!rst_n && !cfg_rst_n);
    end
  end

  // reset rules
  // Once low, each reset stays low for at least its minimum, counted in edges
  // of the clock that samples it. The resets reach nothing but the first
  // synchronizer stages, so only their values at those edges matter.
  logic [3:0] core_low_edges = '0;
  logic [3:0] cfg_low_edges = '0;

  always_ff @(posedge clk) begin
    core_low_edges <= rst_n ? '0 : core_low_edges + 4'(core_low_edges != '1);
  end

  always_ff @(posedge cfg_clk) begin
    cfg_low_edges <= cfg_rst_n ? '0 : cfg_low_edges + 4'(cfg_low_edges != '1);
  end

  always_comb begin
    if (core_low_edges != '0 && core_low_edges < 4'(CORE_RESET_EDGES)) begin
      assume (!rst_n);
    end
    if (cfg_low_edges != '0 && cfg_low_edges < 4'(CFG_RESET_EDGES)) begin
      assume (!cfg_rst_n);
    end
  end

  // original and mutant
  typedef struct packed {
    logic             s_axil_awready;
    logic             s_axil_wready;
    logic [1:0]       s_axil_bresp;
    logic             s_axil_bvalid;
    logic             s_axil_arready;
    logic [31:0]      s_axil_rdata;
    logic [1:0]       s_axil_rresp;
    logic             s_axil_rvalid;
    logic             core_rst_n;
    logic             tile_rst_n;
    logic [3:0]       host_req;
    logic             host_dmem;
    logic             host_we;
    logic [7:0]       host_addr;
    logic [31:0]      host_wdata;
    logic [3:0]       host_wstrb;
    logic [1:0]       cluster_id;
    logic [8:0]       width;
    logic [15:0]      height;
    logic             stream_enable;
    logic [1:0]       status_clear;
    logic [3:0]       ctl_valid;
    logic [1:0]       ctl_op;
    logic [2:0]       ctl_thread;
    logic [15:0]      ctl_data;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    outputs_t result;

    pec_config_path #(
      .MUTANT (copy == 1)
    ) u_path (
      .clk            (clk),
      .cfg_clk        (cfg_clk),
      .rst_n          (rst_n),
      .cfg_rst_n      (cfg_rst_n),
      .s_axil_awaddr  (s_axil_awaddr),
      .s_axil_awvalid (s_axil_awvalid),
      .s_axil_awready (result.s_axil_awready),
      .s_axil_wdata   (s_axil_wdata),
      .s_axil_wstrb   (s_axil_wstrb),
      .s_axil_wvalid  (s_axil_wvalid),
      .s_axil_wready  (result.s_axil_wready),
      .s_axil_bresp   (result.s_axil_bresp),
      .s_axil_bvalid  (result.s_axil_bvalid),
      .s_axil_bready  (s_axil_bready),
      .s_axil_araddr  (s_axil_araddr),
      .s_axil_arvalid (s_axil_arvalid),
      .s_axil_arready (result.s_axil_arready),
      .s_axil_rdata   (result.s_axil_rdata),
      .s_axil_rresp   (result.s_axil_rresp),
      .s_axil_rvalid  (result.s_axil_rvalid),
      .s_axil_rready  (s_axil_rready),
      .core_rst_n     (result.core_rst_n),
      .tile_rst_n     (result.tile_rst_n),
      .host_req       (result.host_req),
      .host_dmem      (result.host_dmem),
      .host_we        (result.host_we),
      .host_addr      (result.host_addr),
      .host_wdata     (result.host_wdata),
      .host_wstrb     (result.host_wstrb),
      .host_done      (host_done),
      .host_rdata     (host_rdata),
      .cluster_id     (result.cluster_id),
      .width          (result.width),
      .height         (result.height),
      .stream_enable  (result.stream_enable),
      .status         (status),
      .status_clear   (result.status_clear),
      .ctl_valid      (result.ctl_valid),
      .ctl_op         (result.ctl_op),
      .ctl_thread     (result.ctl_thread),
      .ctl_data       (result.ctl_data),
      .sts_running    (sts_running),
      .sts_waiting    (sts_waiting),
      .sts_issue      (sts_issue)
    );
  end

  assign original = g_copy[0].result;
  assign mutant = g_copy[1].result;

  // registers of a copy that the outputs do not show
`define CONFIG_REGISTERS(path) { \
    path.core_chain, path.u_rst_cfg.chain, path.u_rst_cfg.peer_in_reset, \
    path.u_axil.state, path.u_axil.target, path.u_axil.write, path.u_axil.resp_err, \
    path.u_axil.req, path.u_axil.req_we, path.u_axil.req_addr, path.u_axil.req_wdata, path.u_axil.req_wstrb, \
    path.u_cfg_xfer.state, path.u_cfg_xfer.ack, path.u_cfg_xfer.ack_rdata, path.u_cfg_xfer.high_select, \
    path.u_cfg_xfer.mem_pe, path.u_cfg_xfer.counter_clear, path.u_cfg_xfer.issue, \
    path.u_cfg_xfer.count_low, path.u_cfg_xfer.count_carry, path.u_cfg_xfer.count_high}

  // lemma
  // The core side acts on req at every clk edge after which its reset is off,
  // that is, once the synchronizer's early stage is high. A request that the
  // original ignores there because the configuration domain is in reset
  // would be taken by the mutant, so the lemma says that none exists. It is
  // proved alone (LEMMA) and assumed in the proof of equal copies.
  logic request_in_reset;

  assign request_in_reset = original.tile_rst_n && g_copy[0].u_path.req && g_copy[0].u_path.cfg_in_reset;

  // Every register is compared, not only the outputs, so that equality is
  // inductive.
  always_comb begin
    if (settled) begin
`ifdef LEMMA
      assert (!request_in_reset);
`else
      assume (!request_in_reset);
      assert (`CONFIG_REGISTERS(g_copy[0].u_path) == `CONFIG_REGISTERS(g_copy[1].u_path));
      assert (original == mutant);
`endif
    end
  end

endmodule
