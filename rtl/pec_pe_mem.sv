// One PE's program and data SRAMs with their read registers.
// The tile's registered requests pass through a mux to the SRAM pins, and a
// host access is given a slot announced on mem_hold four edges ahead, so the
// tile leaves that slot free and never sees a refused request. Every read is
// registered at the macro in the following cycle, and a host read is
// registered once more here before it travels to the configuration logic.
module pec_pe_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // tile requests
  input  logic        imem_req,
  input  logic [7:0]  imem_addr,
  output logic [31:0] imem_rdata,
  output logic        imem_rvalid,
  input  logic        dmem_req,
  input  logic        dmem_we,
  input  logic [7:0]  dmem_addr,
  input  logic [15:0] dmem_wdata,
  output logic [15:0] dmem_rdata,
  output logic        dmem_rvalid,
  output logic        mem_hold,

  // host access
  input  logic        host_req,
  input  logic        host_dmem,
  input  logic        host_we,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  input  logic [3:0]  host_wstrb,
  output logic        host_done,
  output logic [31:0] host_rdata
);

  logic        slot_dmem;
  logic        slot_we;
  logic [7:0]  slot_addr;
  logic [31:0] slot_wdata;
  logic [31:0] slot_wmask;
  logic [2:0]  hold_pipe;
  logic        host_slot;
  logic        host_sampled;
  logic        host_returned;
  logic        slot_clk;
  logic        answer_clk;

  logic        imem_en;
  logic        imem_we;
  logic [7:0]  imem_pin_addr;
  logic [31:0] imem_dout;
  logic        dmem_en;
  logic        dmem_pin_we;
  logic [7:0]  dmem_pin_addr;
  logic [15:0] dmem_pin_wdata;
  logic [15:0] dmem_pin_wmask;
  logic [15:0] dmem_dout;
  logic        imem_tile_read;
  logic        dmem_tile_read;

  // host access held for its slot
  pec_clock_gate u_gate_slot (
    .clk        (clk),
    .enable     (host_req),
    .test_enable(scan_en),
    .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_dmem  <= host_dmem;
    slot_we    <= host_we;
    slot_addr  <= host_addr;
    slot_wdata <= host_wdata;
    slot_wmask <= {{8{host_wstrb[3]}}, {8{host_wstrb[2]}}, {8{host_wstrb[1]}}, {8{host_wstrb[0]}}};
  end

  // slot announcement: mem_hold in cycle h, host on the pins in cycle h+3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_hold      <= 1'b0;
      hold_pipe     <= 3'b000;
      host_sampled  <= 1'b0;
      host_returned <= 1'b0;
      host_done     <= 1'b0;
    end else begin
      mem_hold      <= host_req;
      hold_pipe     <= {hold_pipe[1:0], mem_hold};
      host_sampled  <= host_slot;
      host_returned <= host_sampled;
      host_done     <= host_returned;
    end
  end

  assign host_slot = hold_pipe[2];

  // program SRAM pins
  assign imem_en       = host_slot ? !slot_dmem : imem_req;
  assign imem_we       = host_slot && !slot_dmem && slot_we;
  assign imem_pin_addr = host_slot ? slot_addr : imem_addr;

  pec_sram_1p256x32 u_imem (
    .clk   (clk),
    .en    (imem_en),
    .we    (imem_we),
    .addr  (imem_pin_addr),
    .wdata (slot_wdata),
    .wmask (slot_wmask),
    .rdata (imem_dout)
  );

  // data SRAM pins
  assign dmem_en        = host_slot ? slot_dmem : dmem_req;
  assign dmem_pin_we    = host_slot ? slot_we : dmem_we;
  assign dmem_pin_addr  = host_slot ? slot_addr : dmem_addr;
  assign dmem_pin_wdata = host_slot ? slot_wdata[15:0] : dmem_wdata;
  assign dmem_pin_wmask = host_slot ? slot_wmask[15:0] : 16'hffff;

  pec_sram_1p256x16 u_dmem (
    .clk   (clk),
    .en    (dmem_en),
    .we    (dmem_pin_we),
    .addr  (dmem_pin_addr),
    .wdata (dmem_pin_wdata),
    .wmask (dmem_pin_wmask),
    .rdata (dmem_dout)
  );

  // read registers at the macros
  always_ff @(posedge clk) begin
    imem_rdata <= imem_dout;
    dmem_rdata <= dmem_dout;
  end

  // tile read tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      imem_tile_read <= 1'b0;
      dmem_tile_read <= 1'b0;
      imem_rvalid    <= 1'b0;
      dmem_rvalid    <= 1'b0;
    end else begin
      imem_tile_read <= imem_req && !host_slot;
      dmem_tile_read <= dmem_req && !dmem_we && !host_slot;
      imem_rvalid    <= imem_tile_read;
      dmem_rvalid    <= dmem_tile_read;
    end
  end

  // host read data, held for the gather across the cluster
  pec_clock_gate u_gate_answer (
    .clk        (clk),
    .enable     (host_returned),
    .test_enable(scan_en),
    .gated_clk  (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    host_rdata <= slot_dmem ? {16'd0, dmem_rdata} : imem_rdata;
  end

  // The checks start once the reset has been low for four edges, because the
  // state before it is arbitrary and the reset synchronizer needs three edges
  // to bring the whole domain into reset.
  int unsigned reset_edges = 0;
  bit armed = 1'b0;

  // the tile keeps out of the host slot
  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 0;
    end else begin
      reset_edges <= reset_edges + 1;
    end
    if (reset_edges >= 3 && !rst_n) begin
      armed <= 1'b1;
    end
    if (armed && rst_n && host_slot) begin
      assert (!imem_req && !dmem_req)
        else $error("tile request in the host slot");
    end
  end

endmodule
