// AXI4-Lite slave in the configuration domain.
// It takes one access at a time, a write ahead of a read offered together,
// and answers CFGSTS and unmapped addresses itself. Every other access is
// passed to the core domain by a four-phase request and acknowledge on timed
// synchronous paths; the request and its fields stay in registers here until
// the acknowledge, and an access caught by a core reset ends with SLVERR.
// Every error response sets the sticky flag in CFGSTS bit 1.
module pec_axil_slave (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_in_reset,
  input  logic        scan_en,

  // byte address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // request to the core domain
  output logic        req,
  output logic        req_we,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  typedef enum logic [1:0] {
    TARGET_CORE,
    TARGET_CFGSTS,
    TARGET_NONE
  } target_t;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_ACCEPT,
    ST_START,
    ST_WAIT,
    ST_RESPOND
  } state_t;

  state_t      state;
  target_t     target;
  logic        write;
  target_t     aw_target;
  target_t     ar_target;
  logic        take_write;
  logic        take_read;
  logic        resp_err;
  logic        response_load;
  logic        response_clk;
  logic        request_clk;

  // address map
  function automatic target_t decode(input logic [15:2] word);
    if (word[15:13] == 3'b000) begin
      decode = TARGET_CORE;
    end else if (word[15:8] == 8'h20) begin
      if (word <= 14'(16'h2014 >> 2)) begin
        decode = TARGET_CORE;
      end else if (word >= 14'(16'h2020 >> 2) && word <= 14'(16'h202c >> 2)) begin
        decode = TARGET_CORE;
      end else begin
        decode = TARGET_NONE;
      end
    end else if (word[15:8] == 8'h21) begin
      if (word[7:6] == 2'b00 && word[3] == 1'b0) begin
        decode = TARGET_CORE;
      end else begin
        decode = TARGET_NONE;
      end
    end else if (word == 14'(16'h3000 >> 2)) begin
      decode = TARGET_CFGSTS;
    end else begin
      decode = TARGET_NONE;
    end
  endfunction

  assign aw_target  = decode(s_axil_awaddr[15:2]);
  assign ar_target  = decode(s_axil_araddr[15:2]);
  assign take_write = s_axil_awvalid && s_axil_wvalid && !(aw_target == TARGET_CORE && core_in_reset);
  assign take_read  = s_axil_arvalid && !(ar_target == TARGET_CORE && core_in_reset);

  assign response_load = (state == ST_ACCEPT && target != TARGET_CORE) ||
                         (state == ST_START && core_in_reset) ||
                         (state == ST_WAIT && (core_in_reset || ack));

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      state          <= ST_IDLE;
      target         <= TARGET_NONE;
      write          <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_rvalid  <= 1'b0;
      req            <= 1'b0;
    end else begin
      case (state)

        // choose an access; a core access waits while the core is in reset
        ST_IDLE: begin
          if (take_write) begin
            state          <= ST_ACCEPT;
            write          <= 1'b1;
            target         <= aw_target;
            s_axil_awready <= 1'b1;
            s_axil_wready  <= 1'b1;
          end else if (take_read) begin
            state          <= ST_ACCEPT;
            write          <= 1'b0;
            target         <= ar_target;
            s_axil_arready <= 1'b1;
          end
        end

        // handshake completes in this cycle
        ST_ACCEPT: begin
          s_axil_awready <= 1'b0;
          s_axil_wready  <= 1'b0;
          s_axil_arready <= 1'b0;
          if (target == TARGET_CORE) begin
            state <= ST_START;
          end else begin
            state         <= ST_RESPOND;
            s_axil_bvalid <= write;
            s_axil_rvalid <= !write;
          end
        end

        // raise the request once the previous acknowledge has fallen
        ST_START: begin
          if (core_in_reset) begin
            state         <= ST_RESPOND;
            s_axil_bvalid <= write;
            s_axil_rvalid <= !write;
          end else if (!ack) begin
            state <= ST_WAIT;
            req   <= 1'b1;
          end
        end

        // core result, or SLVERR when the core enters reset first
        ST_WAIT: begin
          if (core_in_reset || ack) begin
            state         <= ST_RESPOND;
            req           <= 1'b0;
            s_axil_bvalid <= write;
            s_axil_rvalid <= !write;
          end
        end

        ST_RESPOND: begin
          if (s_axil_bvalid && s_axil_bready) begin
            state         <= ST_IDLE;
            s_axil_bvalid <= 1'b0;
          end
          if (s_axil_rvalid && s_axil_rready) begin
            state         <= ST_IDLE;
            s_axil_rvalid <= 1'b0;
          end
        end

        default: begin
          state <= ST_IDLE;
        end

      endcase
    end
  end

  // request fields, loaded as the handshake completes
  pec_clock_gate u_gate_request (
    .clk        (cfg_clk),
    .enable     (state == ST_ACCEPT),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_we    <= 1'b0;
      req_addr  <= '0;
      req_wdata <= 32'd0;
      req_wstrb <= 4'd0;
    end else begin
      req_we    <= write;
      req_addr  <= write ? s_axil_awaddr[15:2] : s_axil_araddr[15:2];
      req_wdata <= s_axil_wdata;
      req_wstrb <= s_axil_wstrb;
    end
  end

  // response codes and read data
  pec_clock_gate u_gate_response (
    .clk        (cfg_clk),
    .enable     (response_load),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      s_axil_bresp <= RESP_OKAY;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= 32'd0;
    end else if (state == ST_ACCEPT) begin
      s_axil_bresp <= (target == TARGET_NONE) ? RESP_DECERR : RESP_OKAY;
      s_axil_rresp <= (target == TARGET_NONE) ? RESP_DECERR : RESP_OKAY;
      s_axil_rdata <= (target == TARGET_CFGSTS) ? {30'd0, resp_err, core_in_reset} : 32'd0;
    end else if (core_in_reset) begin
      s_axil_bresp <= RESP_SLVERR;
      s_axil_rresp <= RESP_SLVERR;
      s_axil_rdata <= 32'd0;
    end else begin
      s_axil_bresp <= RESP_OKAY;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= ack_rdata;
    end
  end

  // sticky error flag, cleared by a CFGSTS write with bit 1 set
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      resp_err <= 1'b0;
    end else if ((s_axil_bvalid && s_axil_bresp[1]) || (s_axil_rvalid && s_axil_rresp[1])) begin
      resp_err <= 1'b1;
    end else if (s_axil_bvalid && target == TARGET_CFGSTS && req_wdata[1]) begin
      resp_err <= 1'b0;
    end
  end

endmodule
