// Fetch of the current thread: TS registers the program address at the
// port, and the word comes back three cycles later into a four-word queue
// whose head is the word in RD. TS fetches only while the queue and the
// fetches in flight leave room for the word, so a word held in RD loses no
// fetch. A flush empties the queue and marks the fetches in flight as dead.
// The returning word is written into its slot from the port through one
// multiplexer and a small predecoder, and imem_rvalid and the flush reach only
// the valid bits, to keep the port path short.
module pec_fetch (
  input  logic                clk,
  input  logic                rst_n,

  // scheduler
  input  logic                run,
  input  logic [2:0]          thread,
  input  logic                load_pc,
  input  logic [4:0]          new_pc,
  input  logic                flush,
  input  logic                hold_fetch,

  // RD
  input  logic                consume,
  output logic                rd_valid,
  output logic [31:0]         rd_word,
  output pec_pkg::predecode_t rd_pre,
  output logic [4:0]          rd_pc,

  // program memory port
  output logic                imem_req,
  output logic [7:0]          imem_addr,
  input  logic [31:0]         imem_rdata,
  input  logic                imem_rvalid
);

  import pec_pkg::*;

  localparam int DEPTH = 4;

  // fetches in flight: imem_req marks F1, then F2 and F3
  logic live_2;
  logic live_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_2 <= 1'b0;
      live_3 <= 1'b0;
    end else begin
      live_2 <= imem_req && !flush;
      live_3 <= live_2 && !flush;
    end
  end

  // queue
  logic [31:0]    queue_word [DEPTH];
  predecode_t     queue_pre [DEPTH];
  logic [DEPTH:0] queue_valid;
  logic [DEPTH:0] kept_valid;
  predecode_t     arrive_pre;

  assign queue_valid[DEPTH] = 1'b0;
  assign arrive_pre = predecode(imem_rdata[OP_MSB:OP_LSB], imem_rdata[LINK_MSB:LINK_LSB]);
  assign kept_valid = consume ? {1'b0, queue_valid[DEPTH:1]} : queue_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic arrive_here;
    logic valid_q;

    if (i == 0) begin : g_head
      assign arrive_here = live_3 && !kept_valid[0];
    end else begin : g_tail
      assign arrive_here = live_3 && !kept_valid[i] && kept_valid[i-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= !flush && (kept_valid[i] || (arrive_here && imem_rvalid));
      end
    end

    assign queue_valid[i] = valid_q;

    if (i == DEPTH - 1) begin : g_last
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          queue_word[i] <= '0;
          queue_pre[i] <= '0;
        end else if (arrive_here) begin
          queue_word[i] <= imem_rdata;
          queue_pre[i] <= arrive_pre;
        end
      end
    end else begin : g_shift
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          queue_word[i] <= '0;
          queue_pre[i] <= '0;
        end else if (arrive_here) begin
          queue_word[i] <= imem_rdata;
          queue_pre[i] <= arrive_pre;
        end else if (consume) begin
          queue_word[i] <= queue_word[i+1];
          queue_pre[i] <= queue_pre[i+1];
        end
      end
    end
  end

  assign rd_valid = queue_valid[0];
  assign rd_word = queue_word[0];
  assign rd_pre = queue_pre[0];

  // room for one more fetch once the words ahead of it have arrived
  logic [2:0] queued;
  logic [2:0] in_flight;
  logic       room;

  always_comb begin
    queued = '0;
    for (int i = 0; i < DEPTH; i++) begin
      queued = queued + 3'(kept_valid[i]);
    end
  end

  assign in_flight = 3'(imem_req) + 3'(live_2) + 3'(live_3);
  assign room = (4'(queued) + 4'(in_flight)) < 4'(DEPTH);

  // TS
  logic [4:0] fetch_pc;
  logic [4:0] next_pc;
  logic       issue;

  assign next_pc = load_pc ? new_pc : fetch_pc;
  assign issue = run && !hold_fetch && (load_pc || room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pc <= '0;
      imem_req <= 1'b0;
      imem_addr <= '0;
    end else begin
      fetch_pc <= issue ? next_pc + 5'd1 : next_pc;
      imem_req <= issue;
      if (issue) begin
        imem_addr <= {thread, next_pc};
      end
    end
  end

  // PC of the head word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pc <= '0;
    end else if (load_pc) begin
      rd_pc <= new_pc;
    end else if (consume) begin
      rd_pc <= rd_pc + 5'd1;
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
      assert (!(hold_fetch && issue))
        else $error("fetch issued into a host slot");
      assert (!(live_3 && kept_valid[DEPTH-1]))
        else $error("instruction queue overflow");
    end
  end

endmodule
