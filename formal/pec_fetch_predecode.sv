// pec_fetch: a LOOP or SETLC word at RD carries no predecoded need, so it never stalls
module pec_fetch_predecode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [2:0]  thread,
  input  logic        load_pc,
  input  logic [4:0]  new_pc,
  input  logic        flush,
  input  logic        hold_fetch,
  input  logic        consume,
  input  logic [31:0] imem_rdata,
  input  logic        imem_rvalid
);

  import pec_pkg::*;

  logic        rd_valid;
  logic [31:0] rd_word;
  predecode_t  rd_pre;
  logic [4:0]  rd_pc;
  logic        imem_req;
  logic [7:0]  imem_addr;

  pec_fetch u_fetch (
    .clk        (clk),
    .rst_n      (rst_n),
    .run        (run),
    .thread     (thread),
    .load_pc    (load_pc),
    .new_pc     (new_pc),
    .flush      (flush),
    .hold_fetch (hold_fetch),
    .consume    (consume),
    .rd_valid   (rd_valid),
    .rd_word    (rd_word),
    .rd_pre     (rd_pre),
    .rd_pc      (rd_pc),
    .imem_req   (imem_req),
    .imem_addr  (imem_addr),
    .imem_rdata (imem_rdata),
    .imem_rvalid(imem_rvalid)
  );

  // The fault task claims the same of a SEND word, which needs its link.
  logic [5:0] op;
  logic       claimed;

  assign op = rd_word[OP_MSB:OP_LSB];
`ifdef CLAIM_SEND
  assign claimed = op == OP_LOOP || op == OP_SETLC || op == OP_SEND;
`else
  assign claimed = op == OP_LOOP || op == OP_SETLC;
`endif

  // The reset starts the queue empty, and the check holds once it has been applied.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always @* begin
    if (reset_seen && rst_n && claimed) assert (rd_pre == '0);
  end

endmodule
