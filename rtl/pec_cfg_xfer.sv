// Core-domain side of configuration accesses and the core registers.
// A request from the configuration domain is taken once, performed as a
// register access or as an SRAM slot in one PE's memory unit, and answered
// with data and an acknowledge held until the request falls. Requests are
// ignored while the configuration domain is in reset; one already taken
// completes. Every setting here is cleared by the core reset alone. The
// performance counters count in two halves, so a register read takes a second
// cycle to collect the upper halves.
module pec_cfg_xfer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_in_reset,

  // request from the configuration domain
  input  logic             req,
  input  logic             req_we,
  input  logic [15:2]      req_addr,
  input  logic [31:0]      req_wdata,
  input  logic [3:0]       req_wstrb,
  output logic             ack,
  /* verilator lint_off MULTIDRIVEN */
  output logic [31:0]      ack_rdata,
  /* verilator lint_on MULTIDRIVEN */

  // PE memory slots
  output logic [3:0]       mem_req,
  output logic             mem_dmem,
  output logic             mem_we,
  output logic [7:0]       mem_addr,
  output logic [31:0]      mem_wdata,
  output logic [3:0]       mem_wstrb,
  input  logic [3:0]       mem_done,
  input  logic [3:0][31:0] mem_rdata,

  // settings
  output logic [1:0]       cluster_id,
  output logic [8:0]       width,
  output logic [15:0]      height,
  output logic             stream_enable,
  input  logic [1:0]       status,
  output logic [1:0]       status_clear,

  // thread control and status
  output logic [3:0]       ctl_valid,
  output logic [1:0]       ctl_op,
  output logic [2:0]       ctl_thread,
  output logic [15:0]      ctl_data,
  input  logic [3:0][7:0]  sts_running,
  input  logic [3:0][7:0]  sts_waiting,
  input  logic [3:0]       sts_issue
);

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_REG,
    ST_MEM,
    ST_ACK
  } state_t;

  // counter 0 is CYCLES, counter 1+p is ISSUEDp
  localparam int COUNTERS = 5;

  state_t                       state;
  logic [1:0]                   mem_pe;
  logic [15:0]                  byte_addr;
  logic                         is_mem;
  logic [1:0]                   pe;
  logic [3:0]                   issue;
  logic [COUNTERS-1:0]          count_step;
  logic [COUNTERS-1:0][15:0]    count_low;
  logic [COUNTERS-1:0]          count_carry;
  logic [COUNTERS-1:0][15:0]    count_high;
  logic                         counter_clear;
  logic [COUNTERS-1:0]          read_counter;
  logic [COUNTERS-1:0]          high_select;
  logic [15:0]                  read_high;
  logic [31:0]                  read_value;
  logic                         take;
  logic                         take_mem;
  logic                         take_reg;
  logic                         write_setting;
  logic                         answer_low_load;
  logic                         answer_high_load;
  logic                         answer_low_clk;
  logic                         answer_high_clk;
  logic                         mem_clk;
  logic                         width_clk;
  logic                         height_clk;
  logic                         ctl_clk;

  assign byte_addr = {req_addr, 2'b00};
  assign is_mem    = (byte_addr[15:13] == 3'b000);
  assign pe        = is_mem ? byte_addr[11:10] : byte_addr[5:4];

  // load enables of the request and setting registers
  assign take             = state == ST_IDLE && req && !cfg_in_reset;
  assign take_mem         = take && is_mem;
  assign take_reg         = take && !is_mem;
  assign write_setting    = take_reg && req_we && byte_addr[15:8] == 8'h20;
  assign answer_low_load  = take_reg || (state == ST_MEM && mem_done[mem_pe]);
  assign answer_high_load = answer_low_load || state == ST_REG;

  // register read mux
  // A counter gives its lower half here and its upper half a cycle later,
  // from high_select.
  always_comb begin
    read_value   = 32'd0;
    read_counter = '0;
    case (byte_addr[15:8])
      8'h20: begin
        case (byte_addr[7:0])
          8'h00:   read_value = {30'd0, cluster_id};
          8'h04:   read_value = {23'd0, width};
          8'h08:   read_value = {16'd0, height};
          8'h0c:   read_value = {31'd0, stream_enable};
          8'h10:   read_value = {30'd0, status};
          8'h14:   read_counter[0] = 1'b1;
          8'h20:   read_counter[1] = 1'b1;
          8'h24:   read_counter[2] = 1'b1;
          8'h28:   read_counter[3] = 1'b1;
          8'h2c:   read_counter[4] = 1'b1;
          default: read_value = 32'd0;
        endcase
        for (int i = 0; i < COUNTERS; i++) begin
          if (read_counter[i]) begin
            read_value = {16'd0, count_low[i]};
          end
        end
      end
      8'h21: begin
        if (byte_addr[2]) begin
          read_value = {16'd0, sts_waiting[pe], sts_running[pe]};
        end
      end
      default: read_value = 32'd0;
    endcase
  end

  // access sequencing and settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= ST_IDLE;
      ack           <= 1'b0;
      high_select   <= '0;
      mem_req       <= 4'd0;
      cluster_id    <= 2'd0;
      stream_enable <= 1'b0;
      status_clear  <= 2'd0;
      counter_clear <= 1'b0;
      ctl_valid     <= 4'd0;
    end else begin
      mem_req       <= 4'd0;
      status_clear  <= 2'd0;
      counter_clear <= 1'b0;
      ctl_valid     <= 4'd0;
      case (state)

        ST_IDLE: begin
          if (req && !cfg_in_reset) begin
            if (is_mem) begin
              state       <= ST_MEM;
              mem_req[pe] <= 1'b1;
            end else begin
              state       <= ST_REG;
              high_select <= req_we ? '0 : read_counter;
              if (req_we && byte_addr[15:8] == 8'h20) begin
                case (byte_addr[7:0])
                  8'h00:   cluster_id    <= req_wdata[1:0];
                  8'h0c:   stream_enable <= req_wdata[0];
                  8'h10:   status_clear  <= req_wdata[1:0];
                  8'h14:   counter_clear <= 1'b1;
                  default: ;
                endcase
              end
              if (req_we && byte_addr[15:8] == 8'h21 && !byte_addr[2]) begin
                ctl_valid[pe] <= 1'b1;
              end
            end
          end
        end

        ST_REG: begin
          state <= ST_ACK;
          ack   <= 1'b1;
        end

        ST_MEM: begin
          if (mem_done[mem_pe]) begin
            state <= ST_ACK;
            ack   <= 1'b1;
          end
        end

        ST_ACK: begin
          if (!req) begin
            state <= ST_IDLE;
            ack   <= 1'b0;
          end
        end

        default: begin
          state <= ST_IDLE;
        end

      endcase
    end
  end

  // memory slot request
  pec_clock_gate u_gate_mem (
    .clk        (clk),
    .enable     (take_mem),
    .test_enable(scan_en),
    .gated_clk  (mem_clk)
  );

  always_ff @(posedge mem_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_pe    <= 2'd0;
      mem_dmem  <= 1'b0;
      mem_we    <= 1'b0;
      mem_addr  <= 8'd0;
      mem_wdata <= 32'd0;
      mem_wstrb <= 4'd0;
    end else begin
      mem_pe    <= pe;
      mem_dmem  <= byte_addr[12];
      mem_we    <= req_we;
      mem_addr  <= byte_addr[9:2];
      mem_wdata <= req_wdata;
      mem_wstrb <= req_wstrb;
    end
  end

  // answer data, lower and upper halves
  pec_clock_gate u_gate_answer_low (
    .clk        (clk),
    .enable     (answer_low_load),
    .test_enable(scan_en),
    .gated_clk  (answer_low_clk)
  );

  always_ff @(posedge answer_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_rdata[15:0] <= 16'd0;
    end else if (state == ST_MEM) begin
      ack_rdata[15:0] <= mem_rdata[mem_pe][15:0];
    end else begin
      ack_rdata[15:0] <= req_we ? 16'd0 : read_value[15:0];
    end
  end

  pec_clock_gate u_gate_answer_high (
    .clk        (clk),
    .enable     (answer_high_load),
    .test_enable(scan_en),
    .gated_clk  (answer_high_clk)
  );

  always_ff @(posedge answer_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_rdata[31:16] <= 16'd0;
    end else if (state == ST_REG) begin
      ack_rdata[31:16] <= read_high;
    end else if (state == ST_MEM) begin
      ack_rdata[31:16] <= mem_rdata[mem_pe][31:16];
    end else begin
      ack_rdata[31:16] <= req_we ? 16'd0 : read_value[31:16];
    end
  end

  // settings
  pec_clock_gate u_gate_width (
    .clk        (clk),
    .enable     (write_setting && byte_addr[7:0] == 8'h04),
    .test_enable(scan_en),
    .gated_clk  (width_clk)
  );

  always_ff @(posedge width_clk or negedge rst_n) begin
    if (!rst_n) begin
      width <= 9'd0;
    end else begin
      width <= req_wdata[8:0];
    end
  end

  pec_clock_gate u_gate_height (
    .clk        (clk),
    .enable     (write_setting && byte_addr[7:0] == 8'h08),
    .test_enable(scan_en),
    .gated_clk  (height_clk)
  );

  always_ff @(posedge height_clk or negedge rst_n) begin
    if (!rst_n) begin
      height <= 16'd0;
    end else begin
      height <= req_wdata[15:0];
    end
  end

  // thread control command
  pec_clock_gate u_gate_ctl (
    .clk        (clk),
    .enable     (take_reg && req_we && byte_addr[15:8] == 8'h21 && !byte_addr[2]),
    .test_enable(scan_en),
    .gated_clk  (ctl_clk)
  );

  always_ff @(posedge ctl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_op     <= 2'd0;
      ctl_thread <= 3'd0;
      ctl_data   <= 16'd0;
    end else begin
      ctl_data   <= req_wdata[15:0];
      ctl_thread <= req_wdata[18:16];
      ctl_op     <= req_wdata[21:20];
    end
  end

  // performance counters
  // The carry out of the lower half is registered, so the upper half lags by
  // one cycle. Taking the lower half at the request and the upper half in
  // ST_REG returns each counter exactly as it stood before the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 4'd0;
    end else begin
      issue <= sts_issue;
    end
  end

  assign count_step = {issue, 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_low   <= '0;
      count_carry <= '0;
      count_high  <= '0;
    end else if (counter_clear) begin
      count_low   <= '0;
      count_carry <= '0;
      count_high  <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        count_low[i]   <= count_low[i] + 16'(count_step[i]);
        count_carry[i] <= count_step[i] && count_low[i] == 16'hffff;
        count_high[i]  <= count_high[i] + 16'(count_carry[i]);
      end
    end
  end

  always_comb begin
    read_high = 16'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (high_select[i]) begin
        read_high = count_high[i];
      end
    end
  end

endmodule
