// Output stream feeder.
// Results from each PE are written with byte masks into three line slots of
// the stream buffer, after the first two of every line are dropped. A line
// is read out in raster order once all four PEs have completed it, and a PE
// is held off in the router when its next line would overwrite one not yet
// sent. Reads run ahead into a small queue so that m_axis can take one word
// per cycle.
module pec_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [6:0]  words,
  input  logic [15:0] height,

  input  logic        result_valid,
  input  logic [1:0]  result_pe,
  input  logic [7:0]  result_pixel,
  output logic [3:0]  result_ready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser
);

  localparam int QUEUE_DEPTH = 4;

  function automatic logic [7:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd1:    slot_base = 8'd85;
      2'd2:    slot_base = 8'd170;
      default: slot_base = 8'd0;
    endcase
  endfunction

  function automatic logic [1:0] slot_next(input logic [1:0] slot);
    slot_next = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // stripes
  logic [3:0][8:0]  first_col;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      first_col[p] <= 9'(p) * {2'd0, words};
    end
  end

  // writer: one result per cycle at most
  logic [3:0][6:0]  count;
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][8:0]  col;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0][1:0]  ahead;
  logic [3:0][1:0]  write_slot;
  logic [3:0]       line_done;
  logic             line_sent;
  logic             keep;
  logic             sbuf_write;
  logic [7:0]       sbuf_write_addr;
  logic [31:0]      sbuf_write_data;
  logic [31:0]      sbuf_write_mask;

  assign keep = count[result_pe] >= 7'd2;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      line_done[p] = result_valid && result_pe == 2'(p) && count[p] == words + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= '0;
      ahead        <= '0;
      write_slot   <= '0;
      sbuf_write   <= 1'b0;
      result_ready <= 4'd0;
    end else if (!enable) begin
      count        <= '0;
      ahead        <= '0;
      write_slot   <= '0;
      sbuf_write   <= 1'b0;
      result_ready <= 4'b1111;
    end else begin
      sbuf_write <= result_valid && keep;
      for (int p = 0; p < 4; p++) begin
        ahead[p] <= ahead[p] + 2'(line_done[p]) - 2'(line_sent);
        if (line_done[p]) begin
          count[p]      <= 7'd0;
          write_slot[p] <= slot_next(write_slot[p]);
        end else if (result_valid && result_pe == 2'(p)) begin
          count[p] <= count[p] + 7'd1;
        end
        // three words may still arrive before this takes effect
        result_ready[p] <= ahead[p] < 2'd2 || (ahead[p] == 2'd2 && count[p] < words);
      end
    end
  end

  // column of each PE's next kept result
  for (genvar p = 0; p < 4; p++) begin : g_column
    logic column_load;
    logic column_clk;

    assign column_load = !enable || line_done[p] || (result_valid && result_pe == 2'(p) && count[p] >= 7'd2);

    pec_clock_gate u_gate (
      .clk        (clk),
      .enable     (column_load),
      .test_enable(scan_en),
      .gated_clk  (column_clk)
    );

    always_ff @(posedge column_clk or negedge rst_n) begin
      if (!rst_n) begin
        col[p] <= '0;
      end else if (!enable || line_done[p]) begin
        col[p] <= first_col[p];
      end else begin
        col[p] <= col[p] + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    sbuf_write_addr <= slot_base(write_slot[result_pe]) + {1'b0, col[result_pe][8:2]};
    sbuf_write_data <= {4{result_pixel}};
    sbuf_write_mask <= 32'hff << (8 * col[result_pe][1:0]);
  end

  // reader: whole lines in raster order
  logic [15:0] read_line;
  logic [6:0]  read_word;
  logic [1:0]  read_slot;
  logic        line_ready;
  logic        issue;
  logic [2:0]  space;
  logic        pop;
  logic        read_line_load;
  logic        read_line_clk;

  assign line_ready = ahead[0] != 2'd0 && ahead[1] != 2'd0 && ahead[2] != 2'd0 && ahead[3] != 2'd0;
  assign issue      = enable && line_ready && space != 3'd0;
  assign line_sent  = issue && read_word == words - 7'd1;

  assign read_line_load = !enable || line_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 7'd0;
    end else if (!enable) begin
      read_word <= 7'd0;
    end else if (issue) begin
      if (line_sent) begin
        read_word <= 7'd0;
      end else begin
        read_word <= read_word + 7'd1;
      end
    end
  end

  // line and slot of the reader
  pec_clock_gate u_gate_read_line (
    .clk        (clk),
    .enable     (read_line_load),
    .test_enable(scan_en),
    .gated_clk  (read_line_clk)
  );

  always_ff @(posedge read_line_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_line <= 16'd0;
      read_slot <= 2'd0;
    end else if (!enable) begin
      read_line <= 16'd0;
      read_slot <= 2'd0;
    end else begin
      read_slot <= slot_next(read_slot);
      read_line <= (read_line == height - 16'd1) ? 16'd0 : read_line + 16'd1;
    end
  end

  // read pipeline: address, SRAM, read register, queue
  logic        sbuf_read;
  logic [7:0]  sbuf_read_addr;
  logic [31:0] sbuf_dout;
  logic [31:0] sbuf_rdata;
  logic [2:0]  stage_valid;
  logic [2:0][1:0] stage_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sbuf_read   <= 1'b0;
      stage_valid <= 3'd0;
    end else if (!enable) begin
      sbuf_read   <= 1'b0;
      stage_valid <= 3'd0;
    end else begin
      sbuf_read   <= issue;
      stage_valid <= {stage_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    sbuf_read_addr <= slot_base(read_slot) + {1'b0, read_word};
    stage_flags    <= {stage_flags[1:0], read_line == 16'd0 && read_word == 7'd0, read_word == words - 7'd1};
    sbuf_rdata     <= sbuf_dout;
  end

  pec_sram_2p256x32 u_sbuf (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_en    (sbuf_write),
    .a_addr  (sbuf_write_addr),
    .a_wdata (sbuf_write_data),
    .a_wmask (sbuf_write_mask),
    .b_en    (sbuf_read),
    .b_addr  (sbuf_read_addr),
    .b_rdata (sbuf_dout)
  );

  // output queue and port register
  /* verilator lint_off MULTIDRIVEN */
  logic [QUEUE_DEPTH-1:0][33:0] queue;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]                   queue_count;
  logic                         push;
  logic                         port_clk;

  assign push = stage_valid[2];
  assign pop  = enable && queue_count != 3'd0 && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count   <= 3'd0;
      space         <= 3'(QUEUE_DEPTH);
      m_axis_tvalid <= 1'b0;
    end else begin
      if (!enable) begin
        queue_count <= 3'd0;
        space       <= 3'(QUEUE_DEPTH);
      end else begin
        queue_count <= queue_count + 3'(push) - 3'(pop);
        space       <= space - 3'(issue) + 3'(pop);
      end
      if (pop) begin
        m_axis_tvalid <= 1'b1;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  // The port and queue enables take m_axis_tready through pop, which selects
  // last in each of them, so that the port passes one AND-OR.
  pec_clock_gate u_gate_port (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tdata <= 32'd0;
    end else begin
      m_axis_tuser <= queue[0][33];
      m_axis_tlast <= queue[0][32];
      m_axis_tdata <= queue[0][31:0];
    end
  end

  // An entry takes the read word when it lands there, else it shifts forward
  // on a pop.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic fill;
    logic load;
    logic entry_clk;

    assign fill = push && (pop ? int'(queue_count) == e + 1 : int'(queue_count) == e);

    pec_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    if (e + 1 < QUEUE_DEPTH) begin : g_shift
      assign load = pop || fill;

      always_ff @(posedge entry_clk) begin
        queue[e] <= fill ? {stage_flags[2], sbuf_rdata} : queue[e + 1];
      end
    end else begin : g_tail
      assign load = fill;

      always_ff @(posedge entry_clk) begin
        queue[e] <= {stage_flags[2], sbuf_rdata};
      end
    end
  end

endmodule
