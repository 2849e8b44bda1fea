// Input stream feeder.
// Lines from s_axis are written into three line slots of the stream buffer,
// and each PE is sent the pixels of its stripe, column by column, three
// router words per column with zero padding outside the image. A word of a
// slot is overwritten only after every PE has read past it, and a pixel is
// read only after it has been written, so the next line streams in while the
// current one is consumed. One buffer read per cycle goes to whichever PE has
// a free lane in the router.
module pec_stream_in #(
  parameter int LANE_DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [8:0]  width,
  input  logic [15:0] height,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic        feed_valid,
  output logic [1:0]  feed_pe,
  output logic [7:0]  feed_pixel,
  input  logic [3:0]  feed_credit
);

  localparam int LANE_BITS = $clog2(LANE_DEPTH + 1);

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

  function automatic logic [1:0] slot_prev(input logic [1:0] slot);
    slot_prev = (slot == 2'd0) ? 2'd2 : slot - 2'd1;
  endfunction

  // stripes: PE p reads columns p*S-1 to (p+1)*S with S = WIDTH/4
  logic [6:0]              words;
  logic [3:0][10:0]        first_col;
  logic [3:0][10:0]        last_col;
  logic [3:0][6:0]         last_word;
  logic [10:0]             stripe;

  assign stripe = {4'd0, width[8:2]};

  always_ff @(posedge clk) begin
    words <= width[8:2];
    for (int p = 0; p < 4; p++) begin
      first_col[p] <= 11'(p) * stripe - 11'd1;
      last_col[p]  <= 11'(p + 1) * stripe;
      last_word[p] <= (p == 3) ? width[8:2] - 7'd1 : 7'((11'(p + 1) * stripe) >> 2);
    end
  end

  // input skid, two entries behind a registered ready
  logic        in_valid;
  logic [33:0] in_word;
  logic        spare_valid;
  logic [33:0] spare_word;
  logic        in_push;
  logic        in_pop;
  logic        in_advance;
  logic        spare_next;

  assign in_push    = s_axis_tvalid && s_axis_tready;
  assign in_advance = !in_valid || in_pop;
  assign spare_next = in_advance ? (spare_valid && in_push) : (spare_valid || in_push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid      <= 1'b0;
      spare_valid   <= 1'b0;
      s_axis_tready <= 1'b0;
    end else if (!enable) begin
      in_valid      <= 1'b0;
      spare_valid   <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      if (in_advance) begin
        in_valid <= spare_valid || in_push;
      end
      spare_valid   <= spare_next;
      s_axis_tready <= !spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_advance) begin
      in_word <= spare_valid ? spare_word : {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
    if (in_push && (spare_valid || !in_advance)) begin
      spare_word <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
  end

  // reader state, declared here for the writer's check
  logic [15:0]             line;
  logic [1:0]              center_slot;
  logic [1:0]              ahead;
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][10:0]        col;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0][1:0]         row;
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0]              done;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0]              passed;

  // writer
  logic        frame_active;
  logic        line_drop;
  logic [15:0] write_line;
  logic [6:0]  write_word;
  logic [1:0]  write_slot;
  logic        word_user;
  logic        word_last;
  logic        start_frame;
  logic        may_write;
  logic        write_now;
  logic        line_written;
  logic        write_line_load;
  logic        write_line_clk;
  logic        write_now_clk;
  logic        sbuf_write;
  logic [7:0]  sbuf_write_addr;
  logic [31:0] sbuf_write_data;

  assign word_user = in_word[33];
  assign word_last = in_word[32];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      passed[p] = done[p] || ($signed(col[p]) >>> 2) > $signed({4'd0, write_word}) || write_word > last_word[p];
    end
  end

  assign start_frame  = !frame_active && word_user;
  assign may_write    = (ahead < 2'd2) || (ahead == 2'd2 && passed == 4'b1111);
  assign write_now    = in_valid && (frame_active || start_frame) && !line_drop && may_write;
  assign in_pop       = in_valid && (write_now || line_drop || !(frame_active || start_frame));
  assign line_written = in_valid && word_last && (write_now || (frame_active && line_drop));

  assign write_line_load = !enable || line_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      line_drop    <= 1'b0;
      write_word   <= 7'd0;
      sbuf_write   <= 1'b0;
    end else if (!enable) begin
      frame_active <= 1'b0;
      line_drop    <= 1'b0;
      write_word   <= 7'd0;
      sbuf_write   <= 1'b0;
    end else begin
      sbuf_write <= write_now;
      if (start_frame && write_now) begin
        frame_active <= 1'b1;
      end
      if (line_written) begin
        line_drop  <= 1'b0;
        write_word <= 7'd0;
        if (write_line == height - 16'd1) begin
          frame_active <= 1'b0;
        end
      end else if (write_now) begin
        write_word <= write_word + 7'd1;
        if (write_word == words - 7'd1) begin
          line_drop <= 1'b1;
        end
      end
    end
  end

  // line and slot of the writer
  pec_clock_gate u_gate_write_line (
    .clk        (clk),
    .enable     (write_line_load),
    .test_enable(scan_en),
    .gated_clk  (write_line_clk)
  );

  always_ff @(posedge write_line_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_line <= 16'd0;
      write_slot <= 2'd0;
    end else if (!enable) begin
      write_line <= 16'd0;
      write_slot <= 2'd0;
    end else begin
      write_slot <= slot_next(write_slot);
      write_line <= (write_line == height - 16'd1) ? 16'd0 : write_line + 16'd1;
    end
  end

  // buffer write port
  pec_clock_gate u_gate_write_now (
    .clk        (clk),
    .enable     (write_now),
    .test_enable(scan_en),
    .gated_clk  (write_now_clk)
  );

  always_ff @(posedge write_now_clk) begin
    sbuf_write_addr <= slot_base(write_slot) + {1'b0, write_word};
    sbuf_write_data <= in_word[31:0];
  end

  // frames open to the reader
  // A frame opens when the writer takes its first word and closes when the reader finishes its last line.
  // The reader sends nothing while none is open, so the words of line -1, which need no pixel, wait for
  // their frame and a clear of STREAM between frames leaves no word of the next frame in the lanes. The
  // writer can run up to two frames ahead at HEIGHT = 1.
  logic [1:0] frames_open;
  logic       frame_opened;
  logic       frame_closed;

  assign frame_opened = start_frame && write_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_open <= 2'd0;
    end else if (!enable) begin
      frames_open <= 2'd0;
    end else begin
      frames_open <= frames_open + 2'(frame_opened) - 2'(frame_closed);
    end
  end

  // reader: pick a PE with a free lane whose next pixel is present
  logic [3:0]       zero;
  logic [3:0]       present;
  logic [3:0]       eligible;
  logic [3:0]       grant;
  logic [1:0]       last_grant;
  logic [1:0]       pick;
  logic [3:0][7:0]  base;
  logic [3:0][LANE_BITS-1:0] credit;
  logic             line_read;
  logic             line_load;
  logic             line_clk;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      zero[p] = $signed(col[p]) < 0 || col[p] >= {2'd0, width} ||
                (row[p] == 2'd0 && line == 16'd0) || (row[p] == 2'd2 && line == height - 16'd1);
      if (row[p] == 2'd2) begin
        present[p] = ahead[1] || (ahead == 2'd1 && write_word > col[p][8:2]);
      end else begin
        present[p] = ahead != 2'd0;
      end
      eligible[p] = enable && frames_open != 2'd0 && !done[p] && (zero[p] || present[p]) && credit[p] != '0;
      case (row[p])
        2'd0:    base[p] = slot_base(slot_prev(center_slot));
        2'd1:    base[p] = slot_base(center_slot);
        default: base[p] = slot_base(slot_next(center_slot));
      endcase
    end
  end

  // round-robin pick after the last grant
  // The search starts at last + 1 and every index into request is a constant.
  function automatic logic [3:0] rotate_pick(input logic [3:0] request, input logic [1:0] last);
    rotate_pick = 4'd0;
    for (int first = 0; first < 4; first++) begin
      if (last + 2'd1 == 2'(first)) begin
        for (int step = 3; step >= 0; step--) begin
          if (request[(first + step) % 4]) begin
            rotate_pick = 4'd1 << ((first + step) % 4);
          end
        end
      end
    end
  endfunction

  assign grant = rotate_pick(eligible, last_grant);
  assign pick  = {grant[3] || grant[2], grant[3] || grant[1]};

  assign line_read = done == 4'b1111;
  assign frame_closed = line_read && line == height - 16'd1;
  assign line_load = !enable || line_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead      <= 2'd0;
      row        <= '0;
      last_grant <= 2'd0;
      credit     <= {4{LANE_BITS'(LANE_DEPTH)}};
    end else begin
      for (int p = 0; p < 4; p++) begin
        credit[p] <= credit[p] + LANE_BITS'(feed_credit[p]) - LANE_BITS'(grant[p]);
      end
      if (!enable) begin
        ahead <= 2'd0;
        row   <= '0;
      end else begin
        ahead <= ahead + 2'(line_written) - 2'(line_read);
        if (line_read) begin
          row <= '0;
        end else begin
          for (int p = 0; p < 4; p++) begin
            if (grant[p]) begin
              if (row[p] == 2'd2) begin
                row[p] <= 2'd0;
              end else begin
                row[p] <= row[p] + 2'd1;
              end
            end
          end
        end
        if (grant != 4'd0) begin
          last_grant <= pick;
        end
      end
    end
  end

  // line and center slot of the reader
  pec_clock_gate u_gate_line (
    .clk        (clk),
    .enable     (line_load),
    .test_enable(scan_en),
    .gated_clk  (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line        <= 16'd0;
      center_slot <= 2'd0;
    end else if (!enable) begin
      line        <= 16'd0;
      center_slot <= 2'd0;
    end else begin
      center_slot <= slot_next(center_slot);
      line        <= (line == height - 16'd1) ? 16'd0 : line + 16'd1;
    end
  end

  // column of each PE, which moves on after the third row
  for (genvar p = 0; p < 4; p++) begin : g_column
    logic column_load;
    logic column_clk;

    assign column_load = line_load || (grant[p] && row[p] == 2'd2);

    pec_clock_gate u_gate (
      .clk        (clk),
      .enable     (column_load),
      .test_enable(scan_en),
      .gated_clk  (column_clk)
    );

    always_ff @(posedge column_clk or negedge rst_n) begin
      if (!rst_n) begin
        col[p]  <= '0;
        done[p] <= 1'b0;
      end else if (line_load) begin
        col[p]  <= first_col[p];
        done[p] <= 1'b0;
      end else begin
        col[p]  <= col[p] + 11'd1;
        done[p] <= col[p] == last_col[p];
      end
    end
  end

  // read pipeline: address, SRAM, read register, byte select
  logic        sbuf_read;
  logic [7:0]  sbuf_read_addr;
  logic [31:0] sbuf_dout;
  logic [31:0] sbuf_rdata;
  logic [2:0]  stage_valid;
  logic [2:0][1:0] stage_pe;
  logic [2:0][1:0] stage_byte;
  logic [2:0]  stage_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sbuf_read   <= 1'b0;
      stage_valid <= 3'd0;
      feed_valid  <= 1'b0;
    end else begin
      sbuf_read   <= grant != 4'd0 && !zero[pick];
      stage_valid <= {stage_valid[1:0], grant != 4'd0};
      feed_valid  <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    sbuf_read_addr <= base[pick] + {1'b0, col[pick][8:2]};
    stage_pe       <= {stage_pe[1:0], pick};
    stage_byte     <= {stage_byte[1:0], col[pick][1:0]};
    stage_zero     <= {stage_zero[1:0], zero[pick]};
    sbuf_rdata     <= sbuf_dout;
    feed_pe        <= stage_pe[2];
    feed_pixel     <= stage_zero[2] ? 8'd0 : sbuf_rdata[8 * stage_byte[2] +: 8];
  end

  pec_sram_2p256x32 u_sbuf (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_en    (sbuf_write),
    .a_addr  (sbuf_write_addr),
    .a_wdata (sbuf_write_data),
    .a_wmask (32'hffff_ffff),
    .b_en    (sbuf_read),
    .b_addr  (sbuf_read_addr),
    .b_rdata (sbuf_dout)
  );

endmodule
