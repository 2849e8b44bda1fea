// Register file: eight threads of NUM_REGS 16-bit registers, reads ra, rb
// and rc of one thread, and writes through W0 (results) and W1 (load
// returns). Every register sits behind its own clock gate, which opens on a
// write hit from either port. Indexes at or above NUM_REGS read as zero and
// ignore writes.
module pec_regfile #(
  parameter int NUM_REGS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // reads
  input  logic [2:0]  read_thread,
  input  logic [2:0]  read_index_a,
  input  logic [2:0]  read_index_b,
  input  logic [2:0]  read_index_c,
  output logic [15:0] read_value_a,
  output logic [15:0] read_value_b,
  output logic [15:0] read_value_c,

  // W0
  input  logic        w0_enable,
  input  logic [2:0]  w0_thread,
  input  logic [2:0]  w0_index,
  input  logic [15:0] w0_data,

  // W1
  input  logic        w1_enable,
  input  logic [2:0]  w1_thread,
  input  logic [2:0]  w1_index,
  input  logic [15:0] w1_data
);

  logic [15:0] file_value [64];
  logic [63:0] w0_hit;
  logic [63:0] w1_hit;

  for (genvar thread = 0; thread < 8; thread++) begin : g_thread
    for (genvar index = 0; index < 8; index++) begin : g_reg
      localparam int SLOT = thread * 8 + index;

      if (index < NUM_REGS) begin : g_present
        logic        gated_clk;
        logic [15:0] value;

        assign w0_hit[SLOT] = w0_enable && w0_thread == 3'(thread) && w0_index == 3'(index);
        assign w1_hit[SLOT] = w1_enable && w1_thread == 3'(thread) && w1_index == 3'(index);

        pec_clock_gate u_gate (
          .clk        (clk),
          .enable     (w0_hit[SLOT] | w1_hit[SLOT]),
          .test_enable(scan_en),
          .gated_clk  (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            value <= '0;
          end else begin
            value <= w1_hit[SLOT] ? w1_data : w0_data;
          end
        end

        assign file_value[SLOT] = value;
      end else begin : g_absent
        assign w0_hit[SLOT] = 1'b0;
        assign w1_hit[SLOT] = 1'b0;
        assign file_value[SLOT] = '0;
      end
    end
  end

  // read trees
  assign read_value_a = file_value[{read_thread, read_index_a}];
  assign read_value_b = file_value[{read_thread, read_index_b}];
  assign read_value_c = file_value[{read_thread, read_index_c}];

  // The checks start once the reset has been low for four edges, because the
  // state before it is arbitrary and the reset synchronizer needs three edges
  // to bring the whole domain into reset.
  int unsigned reset_edges = 0;
  bit armed = 1'b0;

  // The scoreboard keeps W0 and W1 off one register in a cycle.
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
      assert ((w0_hit & w1_hit) == '0)
        else $error("W0 and W1 write one register in the same cycle");
    end
  end

endmodule
