// Read check. Each read-back page is looked up by its tag, and the page's
// buffer copy is fetched in 16-beat bursts into a 32-word reference FIFO while
// the read-back beats are taken against it. Every beat is XORed with its
// reference word and the differing bits are counted over the page, and the
// count is compared with the threshold once the last beat has left the pipeline.
module pvr_read_check (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire [63:0] rb_data,
  input  wire [4:0]  rb_tag,
  input  wire        rb_last,
  input  wire        rb_valid,
  output reg         rb_ready,
  input  wire [15:0] threshold,
  input  wire        pass_hold,
  output reg  [4:0]  lk_tag,
  input  wire        lk_ok,
  input  wire        lk_wait,
  input  wire [15:0] lk_handle,
  output wire [4:0]  fb_tag,
  input  wire        fb_check,
  input  wire        fb_wait,
  output reg         rc_ar_valid,
  output wire [31:0] rc_ar_addr,
  input  wire        rc_ar_ready,
  input  wire        rc_r_valid,
  input  wire [63:0] r_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        r_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        r_err,
  output reg         res_valid,
  output wire [4:0]  res_tag,
  output reg         res_fail,
  input  wire        res_ready,
  input  wire        res_busy,
  output reg         err_valid,
  output reg  [3:0]  err_code,
  output wire [4:0]  err_tag,
  output wire [2:0]  err_channel,
  output wire [15:0] err_info,
  input  wire        err_ready
);

  localparam IDLE = 2'd0;
  localparam LOOKUP = 2'd1;
  localparam CHECK = 2'd2;
  localparam DROP = 2'd3;

  localparam CODE_UNEXPECTED = 4'd7;
  localparam CODE_FRAME = 4'd8;
  localparam CODE_AXI = 4'd9;

  // port registers
  reg        in_valid;
  reg        in_ready;
  reg [63:0] in_data;
  reg [4:0]  in_tag;
  reg        in_last;
  wire       in_clk;
  wire       in_beat;

  // a taken beat kept in the port registers until its page starts
  reg        held_full;
  wire       held_load;
  wire       held_take;
  wire       held_next;

  // page control
  reg  [1:0]  state;
  reg  [1:0]  state_next;
  reg         look_ready;
  reg         lk_ok_q;
  reg         lk_wait_q;
  reg  [15:0] handle;
  wire        handle_clk;
  reg  [8:0]  beat;
  reg  [5:0]  burst;
  reg         frame_fault;
  reg         judging;
  wire        result_load;
  wire        start_ok;
  wire        start_lookup;
  wire        lookup_pass;
  wire        lookup_fail;
  wire        ready_next;

  // claim of a read-back by its tag
  reg         seen;
  reg         claim_seen;
  reg         claim;
  reg         live;
  reg  [4:0]  live_tag;
  reg         res_sent;
  wire        live_now;
  wire        first_now;
  wire        claim_now;
  wire        claim_start;

  // beat compare
  wire        compare;
  wire        beat_final;
  wire        page_end;
  wire        end_early;
  wire        end_late;
  wire        drop_beat;
  wire        drop_end;

  // reference FIFO and reads
  reg  [4:0]  write_ptr;
  reg  [4:0]  read_ptr;
  reg  [5:0]  fifo_count;
  reg  [5:0]  inflight;
  reg         discard;
  wire        push;
  wire        flush;
  wire        issue;
  wire [6:0]  reserved;
  wire [5:0]  fifo_count_next;
  wire [5:0]  inflight_next;
  wire [2047:0] fifo_words;
  wire [511:0] quarter_words;
  wire [127:0] half_words;
  wire [63:0] fifo_head;

  // count pipeline
  reg  [63:0] diff;
  wire        diff_clk;
  reg         diff_valid;
  reg  [31:0] byte_count;
  reg         byte_valid;
  reg  [6:0]  beat_count;
  reg         beat_valid;
  reg  [15:0] page_count;
  wire [63:0] pair_sum;
  wire [47:0] nibble_sum;
  wire [31:0] byte_sum;
  wire [19:0] quad_sum;
  wire [11:0] half_sum;
  wire [6:0]  word_sum;

  // error reports
  reg         axi_seen;
  reg         axi_pending;
  reg         unexpected_pending;
  reg         frame_pending;
  wire        axi_event;
  wire        err_free;

  // port registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= rb_valid;
      in_ready <= rb_ready;
    end
  end

  // Beat after a page end
  // The ready register cannot drop before the beat with rb_last has been seen,
  // so the next page's first beat can be taken with it. The port registers
  // then stop loading and keep that beat until its page has been looked up.
  assign in_beat = in_valid & in_ready;
  assign held_load = in_beat & ~state[1];
  assign held_take = held_full & (compare | drop_beat);
  assign held_next = held_load | (held_full & ~held_take);

  pvr_clock_gate u_in_gate (
    .clk        (clk),
    .enable     (~held_next),
    .test_mode  (test_mode),
    .gclk       (in_clk)
  );

  always @(posedge in_clk) begin
    in_data <= rb_data;
    in_tag <= rb_tag;
    in_last <= rb_last;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_full <= 1'b0;
    end else begin
      held_full <= held_next;
    end
  end

  // page start
  assign start_ok = ~res_valid & ~judging & ~err_valid & ~axi_pending & ~unexpected_pending & ~frame_pending & (inflight == 6'd0);
  assign start_lookup = (state == IDLE) & start_ok & (held_full | in_valid);

  // Read-back claim
  // A page's first beat reaches the port registers in the cycle after it is
  // presented, and the claim is decided then, whenever the lookup starts. The
  // page is the tag's own if its entry is in CHECK with no result of ours for
  // it still on the way into the entry, or if a pass status for it was taken
  // by then and the tracker has not handled it yet. Anything else is reported
  // as unexpected without waiting, since its own status would come later.
  assign first_now = (state == IDLE) & (held_full | in_valid);
  assign fb_tag = in_tag;
  assign live_now = live & ~(res_sent & ~res_busy);
  assign claim_now = (fb_check & ~(live_now & (live_tag == in_tag))) | fb_wait;
  assign claim_start = seen ? claim_seen : claim_now;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
      claim_seen <= 1'b0;
      claim <= 1'b0;
      live <= 1'b0;
      live_tag <= 5'd0;
      res_sent <= 1'b0;
    end else begin
      seen <= first_now & ~start_lookup;
      if (first_now & ~seen) begin
        claim_seen <= claim_now;
      end
      if (start_lookup) begin
        claim <= claim_start;
      end

      // our result, from the lookup until the tracker has written it
      if (lookup_pass) begin
        live <= 1'b1;
        live_tag <= lk_tag;
        res_sent <= 1'b0;
      end else begin
        live <= live_now;
        if (res_valid & res_ready) begin
          res_sent <= 1'b1;
        end
      end
    end
  end

  // Tag lookup
  // A claimed page waits here while its pass status goes through the tracker.
  assign lookup_pass = (state == LOOKUP) & look_ready & claim & lk_ok_q;
  assign lookup_fail = (state == LOOKUP) & look_ready & (~claim | (~lk_ok_q & ~lk_wait_q));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_tag <= 5'd0;
      lk_ok_q <= 1'b0;
      lk_wait_q <= 1'b0;
      look_ready <= 1'b0;
    end else begin
      lk_ok_q <= lk_ok;
      lk_wait_q <= lk_wait;
      if (start_lookup) begin
        lk_tag <= in_tag;
      end
      look_ready <= (state == LOOKUP);
    end
  end

  pvr_clock_gate u_handle_gate (
    .clk        (clk),
    .enable     (state == LOOKUP),
    .test_mode  (test_mode),
    .gclk       (handle_clk)
  );

  always @(posedge handle_clk) begin
    handle <= lk_handle;
  end

  // beat compare
  assign compare = (state == CHECK) & (held_full ? (fifo_count != 6'd0) : in_beat);
  assign beat_final = beat == 9'd511;
  assign page_end = compare & (in_last | beat_final);
  assign end_early = compare & in_last & ~beat_final;
  assign end_late = compare & beat_final & ~in_last;

  // dropped beats
  assign drop_beat = (state == DROP) & (held_full | in_beat);
  assign drop_end = drop_beat & in_last;

  // state
  always @(*) begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_lookup) begin
          state_next = LOOKUP;
        end
      end
      LOOKUP: begin
        if (lookup_pass) begin
          state_next = CHECK;
        end else if (lookup_fail) begin
          state_next = DROP;
        end
      end
      CHECK: begin
        if (end_late) begin
          state_next = DROP;
        end else if (page_end) begin
          state_next = IDLE;
        end
      end
      default: begin
        if (drop_end) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Ready for the next beat
  // A beat taken now is compared in the next cycle, so the FIFO must hold a
  // word for it beyond the one for a beat that may be in the port registers.
  // A page fetches exactly 512 words, so this also stops at beat 511.
  assign ready_next = (state_next == DROP) | ((state_next == CHECK) & ~held_next & (fifo_count_next > {5'd0, rb_ready}));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ready <= 1'b0;
    end else begin
      rb_ready <= ready_next;
    end
  end

  // page beats and result
  assign result_load = judging & ~diff_valid & ~byte_valid & ~beat_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 9'd0;
      frame_fault <= 1'b0;
      judging <= 1'b0;
      res_valid <= 1'b0;
      res_fail <= 1'b0;
    end else begin
      if (lookup_pass) begin
        beat <= 9'd0;
      end else begin
        beat <= beat + {8'd0, compare};
      end

      // an early rb_last fails the page, a missing one leaves it to its count
      if (lookup_pass) begin
        frame_fault <= 1'b0;
      end else if (end_early) begin
        frame_fault <= 1'b1;
      end

      if (page_end) begin
        judging <= 1'b1;
      end else if (result_load) begin
        judging <= 1'b0;
      end

      if (result_load) begin
        res_valid <= 1'b1;
        res_fail <= frame_fault | (page_count > threshold);
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  assign res_tag = lk_tag;

  // Reference reads
  // A burst is requested only when the FIFO has room for all of it, counting
  // words already requested, so axi_rready never has to drop.
  assign reserved = {1'b0, fifo_count} + {1'b0, inflight};
  assign issue = (state == CHECK) & ~rc_ar_valid & ~burst[5] & ~pass_hold & (reserved <= 7'd16);
  assign inflight_next = inflight + (issue ? 6'd16 : 6'd0) - {5'd0, rc_r_valid};
  assign rc_ar_addr = {4'b0, handle, burst[4:0], 7'b0};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rc_ar_valid <= 1'b0;
      burst <= 6'd0;
      inflight <= 6'd0;
      discard <= 1'b0;
    end else begin
      rc_ar_valid <= issue | (rc_ar_valid & ~rc_ar_ready);
      if (lookup_pass) begin
        burst <= 6'd0;
      end else if (rc_ar_valid & rc_ar_ready) begin
        burst <= burst + 6'd1;
      end
      inflight <= inflight_next;
      discard <= (discard | flush) & (inflight_next != 6'd0);
    end
  end

  // Reference FIFO
  // An early rb_last empties the FIFO, and the words still to come for that
  // page are dropped as they arrive.
  assign push = rc_r_valid & ~discard;
  assign flush = end_early;
  assign fifo_count_next = flush ? 6'd0 : fifo_count + {5'd0, push} - {5'd0, compare};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 5'd0;
      read_ptr <= 5'd0;
      fifo_count <= 6'd0;
    end else begin
      if (flush) begin
        write_ptr <= 5'd0;
        read_ptr <= 5'd0;
      end else begin
        write_ptr <= write_ptr + {4'd0, push};
        read_ptr <= read_ptr + {4'd0, compare};
      end
      fifo_count <= fifo_count_next;
    end
  end

  genvar i;
  genvar j;
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_word
      wire       word_clk;
      reg [63:0] word;

      pvr_clock_gate u_gate (
        .clk        (clk),
        .enable     (push & (write_ptr == i)),
        .test_mode  (test_mode),
        .gclk       (word_clk)
      );

      always @(posedge word_clk) begin
        word <= r_data;
      end

      assign fifo_words[64*i +: 64] = word;
    end
  endgenerate

  // FIFO read
  // The 32:1 read is built from the kit's four-input mux, since synthesis
  // maps the same mux written as logic to about four times as many cells.
  generate
    for (i = 0; i < 64; i = i + 1) begin : g_bit
      for (j = 0; j < 8; j = j + 1) begin : g_quarter
        pvr_mux4 u_mux (
          .a0  (fifo_words[64*(4*j) + i]),
          .a1  (fifo_words[64*(4*j+1) + i]),
          .a2  (fifo_words[64*(4*j+2) + i]),
          .a3  (fifo_words[64*(4*j+3) + i]),
          .s0  (read_ptr[0]),
          .s1  (read_ptr[1]),
          .x   (quarter_words[8*i+j])
        );
      end
      for (j = 0; j < 2; j = j + 1) begin : g_half
        pvr_mux4 u_mux (
          .a0  (quarter_words[8*i+4*j]),
          .a1  (quarter_words[8*i+4*j+1]),
          .a2  (quarter_words[8*i+4*j+2]),
          .a3  (quarter_words[8*i+4*j+3]),
          .s0  (read_ptr[2]),
          .s1  (read_ptr[3]),
          .x   (half_words[2*i+j])
        );
      end
      assign fifo_head[i] = read_ptr[4] ? half_words[2*i+1] : half_words[2*i];
    end
  endgenerate

  // difference register
  pvr_clock_gate u_diff_gate (
    .clk        (clk),
    .enable     (compare),
    .test_mode  (test_mode),
    .gclk       (diff_clk)
  );

  always @(posedge diff_clk) begin
    diff <= in_data ^ fifo_head;
  end

  // bit count of each byte
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_pair_sum
      assign pair_sum[2*i +: 2] = {1'b0, diff[2*i]} + {1'b0, diff[2*i+1]};
    end
    for (i = 0; i < 16; i = i + 1) begin : g_nibble_sum
      assign nibble_sum[3*i +: 3] = {1'b0, pair_sum[4*i +: 2]} + {1'b0, pair_sum[4*i+2 +: 2]};
    end
    for (i = 0; i < 8; i = i + 1) begin : g_byte_sum
      assign byte_sum[4*i +: 4] = {1'b0, nibble_sum[6*i +: 3]} + {1'b0, nibble_sum[6*i+3 +: 3]};
    end
  endgenerate

  // bit count of the beat
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_quad_sum
      assign quad_sum[5*i +: 5] = {1'b0, byte_count[8*i +: 4]} + {1'b0, byte_count[8*i+4 +: 4]};
    end
    for (i = 0; i < 2; i = i + 1) begin : g_half_sum
      assign half_sum[6*i +: 6] = {1'b0, quad_sum[10*i +: 5]} + {1'b0, quad_sum[10*i+5 +: 5]};
    end
  endgenerate

  assign word_sum = {1'b0, half_sum[5:0]} + {1'b0, half_sum[11:6]};

  always @(posedge clk) begin
    byte_count <= byte_sum;
    beat_count <= word_sum;
  end

  // count pipeline control
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      byte_valid <= 1'b0;
      beat_valid <= 1'b0;
      page_count <= 16'd0;
    end else begin
      diff_valid <= compare;
      byte_valid <= diff_valid;
      beat_valid <= byte_valid;
      if (lookup_pass) begin
        page_count <= 16'd0;
      end else if (beat_valid) begin
        page_count <= page_count + {9'd0, beat_count};
      end
    end
  end

  // Error reports
  // Each kind is noted first and then moved to the report register, so an
  // AXI error and a framing fault of one page can both wait for err_ready.
  assign axi_event = push & r_err & ~axi_seen;
  assign err_free = ~err_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_seen <= 1'b0;
      axi_pending <= 1'b0;
      unexpected_pending <= 1'b0;
      frame_pending <= 1'b0;
      err_valid <= 1'b0;
      err_code <= 4'd0;
    end else begin
      if (lookup_pass) begin
        axi_seen <= 1'b0;
      end else if (axi_event) begin
        axi_seen <= 1'b1;
      end

      if (err_free & axi_pending) begin
        err_valid <= 1'b1;
        err_code <= CODE_AXI;
        axi_pending <= 1'b0;
      end else if (err_free & unexpected_pending) begin
        err_valid <= 1'b1;
        err_code <= CODE_UNEXPECTED;
        unexpected_pending <= 1'b0;
      end else if (err_free & frame_pending) begin
        err_valid <= 1'b1;
        err_code <= CODE_FRAME;
        frame_pending <= 1'b0;
      end else if (err_ready) begin
        err_valid <= 1'b0;
      end

      if (axi_event) begin
        axi_pending <= 1'b1;
      end
      if (lookup_fail) begin
        unexpected_pending <= 1'b1;
      end
      if (end_early | end_late) begin
        frame_pending <= 1'b1;
      end
    end
  end

  assign err_tag = lk_tag;
  assign err_channel = 3'd0;
  assign err_info = 16'd0;

endmodule
