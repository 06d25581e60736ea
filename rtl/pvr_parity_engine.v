// Parity engine for the three stripe accumulators. Host beats and pass beats
// share one broadcast bus, and a pass beat can load two accumulators in the
// same cycle (out of the old stripe, into the reserved one). A pass reads its
// page from the buffer in one or two bursts and counts the beats as they come
// back. The drain reads one accumulator into an eight-word FIFO on credit, so
// par_ready can stop the stream at any beat without losing a read in flight.
module pvr_parity_engine (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        hb_valid,
  input  wire [63:0] hb_data,
  input  wire [8:0]  hb_addr,
  input  wire [1:0]  hb_acc,
  input  wire        pass_start,
  input  wire [15:0] pass_handle,
  input  wire [9:0]  pass_beats,
  input  wire        pass_out_en,
  input  wire [1:0]  pass_out_acc,
  input  wire        pass_in_en,
  input  wire [1:0]  pass_in_acc,
  output wire        pass_done,
  output wire        pass_err,
  output wire        ps_ar_valid,
  output wire [31:0] ps_ar_addr,
  output wire [7:0]  ps_ar_len,
  input  wire        ps_ar_ready,
  input  wire        ps_r_valid,
  input  wire [63:0] r_data,
  input  wire        r_err,
  input  wire        drain_start,
  input  wire [1:0]  drain_acc,
  input  wire [4:0]  drain_tag,
  output wire        drain_done,
  input  wire [2:0]  clear_start,
  output wire [2:0]  clear_done,
  output wire [63:0] par_data,
  output wire [4:0]  par_tag,
  output wire        par_last,
  output wire        par_valid,
  input  wire        par_ready
);

  // pass state
  reg  [2:0]  pass_mask;
  reg         ar_pending;
  reg         ar_second;
  reg  [8:0]  pass_count;
  reg  [3:0]  done_pipe;
  reg         err_seen;
  reg  [15:0] pass_handle_q;
  reg  [8:0]  pass_last;
  wire        pass_clk;
  wire        pass_last_beat;
  wire [9:0]  beats_minus_one;

  // drain state
  reg  [2:0]  drain_mask;
  reg  [4:0]  drain_tag_q;
  reg         issuing;
  reg  [8:0]  drain_addr;
  reg  [3:0]  credit_used;
  reg  [2:0]  fetch_valid;
  reg  [2:0]  fetch_last;
  reg  [3:0]  fifo_wr;
  reg  [3:0]  fifo_rd;
  wire [64:0] fifo_word [0:7];
  reg  [63:0] par_data_q;
  reg         par_last_q;
  reg         par_valid_q;
  reg         drain_done_q;
  wire        issue;
  wire        fifo_write;
  wire        fifo_empty;
  wire        pop;
  wire [63:0] return_data;
  wire        par_clk;

  // accumulator ports
  wire [2:0]  beat_valid;
  wire [63:0] beat_data;
  wire [8:0]  beat_addr;
  wire [2:0]  drain_read;
  wire [63:0] read_data0;
  wire [63:0] read_data1;
  wire [63:0] read_data2;

  // beat broadcast
  // The bus follows r_data only for pass beats, so read-check traffic does not
  // toggle it.
  assign beat_valid = ({3{hb_valid}} & (3'b001 << hb_acc)) | ({3{ps_r_valid}} & pass_mask);
  assign beat_data = ps_r_valid ? r_data : hb_data;
  assign beat_addr = ps_r_valid ? pass_count : hb_addr;

  // pass setup
  assign beats_minus_one = pass_beats - 10'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_mask <= 3'b000;
    end else if (pass_start) begin
      pass_mask <= ({3{pass_out_en}} & (3'b001 << pass_out_acc)) | ({3{pass_in_en}} & (3'b001 << pass_in_acc));
    end
  end

  pvr_clock_gate u_pass_gate (
    .clk        (clk),
    .enable     (pass_start),
    .test_mode  (test_mode),
    .gclk       (pass_clk)
  );

  always @(posedge pass_clk) begin
    pass_handle_q <= pass_handle;
    pass_last <= beats_minus_one[8:0];
  end

  // pass read requests, a second burst past beat 255
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_pending <= 1'b0;
      ar_second <= 1'b0;
    end else if (pass_start) begin
      ar_pending <= 1'b1;
      ar_second <= 1'b0;
    end else if (ar_pending & ps_ar_ready) begin
      ar_pending <= pass_last[8] & ~ar_second;
      ar_second <= 1'b1;
    end
  end

  assign ps_ar_valid = ar_pending;
  assign ps_ar_addr = {4'b0, pass_handle_q, ar_second, 8'b0, 3'b0};
  assign ps_ar_len = (pass_last[8] & ~ar_second) ? 8'hFF : pass_last[7:0];

  // pass beats
  assign pass_last_beat = ps_r_valid & (pass_count == pass_last);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= 9'd0;
      err_seen <= 1'b0;
      done_pipe <= 4'b0000;
    end else begin
      done_pipe <= {done_pipe[2:0], pass_last_beat};
      if (pass_start) begin
        pass_count <= 9'd0;
        err_seen <= 1'b0;
      end else if (ps_r_valid) begin
        pass_count <= pass_count + 9'd1;
        err_seen <= err_seen | r_err;
      end
    end
  end

  // the last beat is written four cycles after it arrived
  assign pass_done = done_pipe[3];
  assign pass_err = err_seen;

  // drain setup
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_mask <= 3'b000;
      drain_tag_q <= 5'd0;
    end else if (drain_start) begin
      drain_mask <= 3'b001 << drain_acc;
      drain_tag_q <= drain_tag;
    end
  end

  // drain reads, one credit per FIFO word
  assign issue = issuing & ~credit_used[3];
  assign drain_read = {3{issue}} & drain_mask;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      drain_addr <= 9'd0;
    end else begin
      if (drain_start) begin
        issuing <= 1'b1;
      end else if (issue & (&drain_addr)) begin
        issuing <= 1'b0;
      end
      if (issue) begin
        drain_addr <= drain_addr + 9'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_used <= 4'd0;
    end else if (issue & ~pop) begin
      credit_used <= credit_used + 4'd1;
    end else if (pop & ~issue) begin
      credit_used <= credit_used - 4'd1;
    end
  end

  // read, capture, then return to the FIFO
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 3'b000;
      fetch_last <= 3'b000;
    end else begin
      fetch_valid <= {fetch_valid[1:0], issue};
      fetch_last <= {fetch_last[1:0], issue & (&drain_addr)};
    end
  end

  assign fifo_write = fetch_valid[2];
  assign return_data = ({64{drain_mask[0]}} & read_data0) | ({64{drain_mask[1]}} & read_data1) | ({64{drain_mask[2]}} & read_data2);

  // output FIFO words
  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : g_fifo
      reg  [64:0] word_q;
      wire        word_clk;

      pvr_clock_gate u_word_gate (
        .clk        (clk),
        .enable     (fifo_write & (fifo_wr[2:0] == word)),
        .test_mode  (test_mode),
        .gclk       (word_clk)
      );

      always @(posedge word_clk) begin
        word_q <= {fetch_last[2], return_data};
      end

      assign fifo_word[word] = word_q;
    end
  endgenerate

  assign fifo_empty = fifo_wr == fifo_rd;

  // par_ready moves the output register in the same cycle. A registered copy
  // would halve the drain rate, because a beat could only be offered every
  // other cycle.
  assign pop = ~fifo_empty & (~par_valid_q | par_ready);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr <= 4'd0;
      fifo_rd <= 4'd0;
    end else begin
      if (fifo_write) begin
        fifo_wr <= fifo_wr + 4'd1;
      end
      if (pop) begin
        fifo_rd <= fifo_rd + 4'd1;
      end
    end
  end

  // parity output register
  pvr_clock_gate u_par_gate (
    .clk        (clk),
    .enable     (pop),
    .test_mode  (test_mode),
    .gclk       (par_clk)
  );

  always @(posedge par_clk) begin
    par_data_q <= fifo_word[fifo_rd[2:0]][63:0];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      par_valid_q <= 1'b0;
      par_last_q <= 1'b0;
      drain_done_q <= 1'b0;
    end else begin
      par_valid_q <= ~fifo_empty | (par_valid_q & ~par_ready);
      drain_done_q <= par_valid_q & par_ready & par_last_q;
      if (pop) begin
        par_last_q <= fifo_word[fifo_rd[2:0]][64];
      end
    end
  end

  assign par_data = par_data_q;
  assign par_tag = drain_tag_q;
  assign par_last = par_last_q;
  assign par_valid = par_valid_q;
  assign drain_done = drain_done_q;

  // accumulators
  pvr_stripe_acc u_acc0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .beat_valid   (beat_valid[0]),
    .beat_addr    (beat_addr),
    .beat_data    (beat_data),
    .drain_read   (drain_read[0]),
    .drain_addr   (drain_addr),
    .clear_start  (clear_start[0]),
    .clear_done   (clear_done[0]),
    .read_data    (read_data0)
  );

  pvr_stripe_acc u_acc1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .beat_valid   (beat_valid[1]),
    .beat_addr    (beat_addr),
    .beat_data    (beat_data),
    .drain_read   (drain_read[1]),
    .drain_addr   (drain_addr),
    .clear_start  (clear_start[1]),
    .clear_done   (clear_done[1]),
    .read_data    (read_data1)
  );

  pvr_stripe_acc u_acc2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .beat_valid   (beat_valid[2]),
    .beat_addr    (beat_addr),
    .beat_data    (beat_data),
    .drain_read   (drain_read[2]),
    .drain_addr   (drain_addr),
    .clear_start  (clear_start[2]),
    .clear_done   (clear_done[2]),
    .read_data    (read_data2)
  );

endmodule
