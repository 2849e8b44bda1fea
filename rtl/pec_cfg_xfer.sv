// Core-domain side of configuration accesses and the core registers.
// A request from the configuration domain is taken once, performed as a
// register access or as an SRAM slot in one PE's memory unit, and answered
// with data and an acknowledge held until the request falls. Requests are
// ignored while the configuration domain is in reset; one already taken
// completes. Every setting here is cleared by the core reset alone.
module pec_cfg_xfer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_in_reset,

  // request from the configuration domain
  input  logic             req,
  input  logic             req_we,
  input  logic [15:2]      req_addr,
  input  logic [31:0]      req_wdata,
  input  logic [3:0]       req_wstrb,
  output logic             ack,
  output logic [31:0]      ack_rdata,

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
    ST_MEM,
    ST_ACK
  } state_t;

  state_t             state;
  logic [1:0]         mem_pe;
  logic [15:0]        byte_addr;
  logic               is_mem;
  logic [1:0]         pe;
  logic [31:0]        cycles;
  logic [3:0][31:0]   issued;
  logic               counter_clear;
  logic [31:0]        read_value;

  assign byte_addr = {req_addr, 2'b00};
  assign is_mem    = (byte_addr[15:13] == 3'b000);
  assign pe        = is_mem ? byte_addr[11:10] : byte_addr[5:4];

  // register read mux
  always_comb begin
    read_value = 32'd0;
    case (byte_addr[15:8])
      8'h20: begin
        case (byte_addr[7:0])
          8'h00:   read_value = {30'd0, cluster_id};
          8'h04:   read_value = {23'd0, width};
          8'h08:   read_value = {16'd0, height};
          8'h0c:   read_value = {31'd0, stream_enable};
          8'h10:   read_value = {30'd0, status};
          8'h14:   read_value = cycles;
          8'h20:   read_value = issued[0];
          8'h24:   read_value = issued[1];
          8'h28:   read_value = issued[2];
          8'h2c:   read_value = issued[3];
          default: read_value = 32'd0;
        endcase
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
      ack_rdata     <= 32'd0;
      mem_req       <= 4'd0;
      mem_pe        <= 2'd0;
      mem_dmem      <= 1'b0;
      mem_we        <= 1'b0;
      mem_addr      <= 8'd0;
      mem_wdata     <= 32'd0;
      mem_wstrb     <= 4'd0;
      cluster_id    <= 2'd0;
      width         <= 9'd0;
      height        <= 16'd0;
      stream_enable <= 1'b0;
      status_clear  <= 2'd0;
      counter_clear <= 1'b0;
      ctl_valid     <= 4'd0;
      ctl_op        <= 2'd0;
      ctl_thread    <= 3'd0;
      ctl_data      <= 16'd0;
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
              mem_pe      <= pe;
              mem_dmem    <= byte_addr[12];
              mem_we      <= req_we;
              mem_addr    <= byte_addr[9:2];
              mem_wdata   <= req_wdata;
              mem_wstrb   <= req_wstrb;
            end else begin
              state     <= ST_ACK;
              ack       <= 1'b1;
              ack_rdata <= req_we ? 32'd0 : read_value;
              if (req_we && byte_addr[15:8] == 8'h20) begin
                case (byte_addr[7:0])
                  8'h00:   cluster_id    <= req_wdata[1:0];
                  8'h04:   width         <= req_wdata[8:0];
                  8'h08:   height        <= req_wdata[15:0];
                  8'h0c:   stream_enable <= req_wdata[0];
                  8'h10:   status_clear  <= req_wdata[1:0];
                  8'h14:   counter_clear <= 1'b1;
                  default: ;
                endcase
              end
              if (req_we && byte_addr[15:8] == 8'h21 && !byte_addr[2]) begin
                ctl_valid[pe] <= 1'b1;
                ctl_data      <= req_wdata[15:0];
                ctl_thread    <= req_wdata[18:16];
                ctl_op        <= req_wdata[21:20];
              end
            end
          end
        end

        ST_MEM: begin
          if (mem_done[mem_pe]) begin
            state     <= ST_ACK;
            ack       <= 1'b1;
            ack_rdata <= mem_rdata[mem_pe];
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

  // performance counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= 32'd0;
      issued <= '0;
    end else if (counter_clear) begin
      cycles <= 32'd0;
      issued <= '0;
    end else begin
      cycles <= cycles + 32'd1;
      for (int p = 0; p < 4; p++) begin
        issued[p] <= issued[p] + 32'(sts_issue[p]);
      end
    end
  end

endmodule
