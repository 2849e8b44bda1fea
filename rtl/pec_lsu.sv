// Load and store unit. A LD or ST in EX registers its request at the data
// memory port; the loaded word comes back three cycles later and is held in
// the input register for one cycle, where W1 writes it and RD can bypass it.
// Tags follow each load so that RD can hold words that need a pending result.
module pec_lsu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // host slots
  input  logic        mem_hold,
  output logic        hold_issue,
  output logic        hold_fetch,

  // EX
  input  logic        load,
  input  logic        store,
  input  logic [2:0]  thread,
  input  logic [2:0]  dest,
  input  logic [4:0]  base,
  input  logic [4:0]  offset,
  input  logic [15:0] store_data,

  // loads in flight after EX
  output logic [2:0]  pending_valid,
  output logic [8:0]  pending_dest,

  // W1
  output logic        return_valid,
  output logic [2:0]  return_thread,
  output logic [2:0]  return_dest,
  output logic [15:0] return_data,

  // data memory port
  output logic        dmem_req,
  output logic        dmem_we,
  output logic [7:0]  dmem_addr,
  output logic [15:0] dmem_wdata,
  input  logic [15:0] dmem_rdata,
  input  logic        dmem_rvalid
);

  // mem_hold registered, and once more for TS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_issue <= 1'b0;
      hold_fetch <= 1'b0;
    end else begin
      hold_issue <= mem_hold;
      hold_fetch <= hold_issue;
    end
  end

  // request
  logic [4:0] word_offset;

  assign word_offset = base + offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dmem_req <= 1'b0;
      dmem_we <= 1'b0;
    end else begin
      dmem_req <= load || store;
      dmem_we <= store;
    end
  end

  // address and write data, each behind its own clock gate
  logic address_clk;
  logic data_clk;

  pec_clock_gate u_address_gate (
    .clk        (clk),
    .enable     (load || store),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  pec_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (store),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      dmem_addr <= '0;
    end else begin
      dmem_addr <= {thread, word_offset};
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      dmem_wdata <= '0;
    end else begin
      dmem_wdata <= store_data;
    end
  end

  // load tags, one stage per cycle
  logic [2:0] dest_1;
  logic       valid_2;
  logic [2:0] thread_2;
  logic [2:0] dest_2;
  logic       valid_3;
  logic [2:0] thread_3;
  logic [2:0] dest_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dest_1 <= '0;
      valid_2 <= 1'b0;
      thread_2 <= '0;
      dest_2 <= '0;
      valid_3 <= 1'b0;
      thread_3 <= '0;
      dest_3 <= '0;
    end else begin
      if (load) begin
        dest_1 <= dest;
      end
      valid_2 <= dmem_req && !dmem_we;
      thread_2 <= dmem_addr[7:5];
      dest_2 <= dest_1;
      valid_3 <= valid_2;
      thread_3 <= thread_2;
      dest_3 <= dest_2;
    end
  end

  assign pending_valid = {valid_3, valid_2, dmem_req && !dmem_we};
  assign pending_dest = {dest_3, dest_2, dest_1};

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_thread <= '0;
      return_dest <= '0;
      return_data <= '0;
    end else begin
      return_valid <= dmem_rvalid;
      return_thread <= thread_3;
      return_dest <= dest_3;
      return_data <= dmem_rdata;
    end
  end

  // The checks start once the reset has been low for four edges, because the
  // state before it is arbitrary and the reset synchronizer needs three edges
  // to bring the whole domain into reset.
  int unsigned reset_edges = 0;
  bit armed = 1'b0;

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
      assert (!(hold_fetch && (load || store)))
        else $error("load or store issued into a host slot");
      assert (dmem_rvalid == valid_3)
        else $error("load return out of step with the requests");
    end
  end

endmodule
