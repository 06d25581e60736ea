// Channel retry sequencer. Statuses from the channel wait in a two-entry
// buffer until the tracker takes them. Commands leave through one output
// register, which takes the eligible head of the reissue queue first and the
// new-command slot otherwise. Issue is strictly from the queue head, so an
// entry marked eligible behind a waiting head stays where it is.
module pvr_channel_seq #(
  parameter DEPTH = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  output wire [47:0] cmd_data,
  output wire        cmd_valid,
  input  wire        cmd_ready,
  input  wire [15:0] sts_data,
  input  wire        sts_valid,
  output wire        sts_ready,
  output wire        st_valid,
  output wire [4:0]  st_tag,
  output wire        st_fail,
  input  wire        st_grant,
  output reg         st_took,
  output reg  [4:0]  st_took_tag,
  input  wire        nc_write,
  input  wire [47:0] nc_data,
  output wire        nc_empty,
  input  wire        rq_write,
  input  wire [47:0] rq_data,
  input  wire        rq_eligible,
  output wire [2:0]  rq_count,
  input  wire        rq_mark,
  input  wire [4:0]  rq_mark_tag,
  output wire        iss_valid,
  output wire [4:0]  iss_tag
);

  // status buffer
  reg  [1:0] status_count;
  reg        status_write_ptr;
  reg        status_read_ptr;
  reg  [5:0] status_word0;
  reg  [5:0] status_word1;
  reg        status_ready;

  wire       status_take = sts_valid & status_ready;
  wire [1:0] status_count_next = status_count + {1'b0, status_take} - {1'b0, st_grant};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_count <= 2'd0;
      status_write_ptr <= 1'b0;
      status_read_ptr <= 1'b0;
      status_word0 <= 6'd0;
      status_word1 <= 6'd0;
      status_ready <= 1'b0;
    end else begin
      status_count <= status_count_next;
      status_ready <= (status_count_next != 2'd2);

      if (status_take)
        status_write_ptr <= ~status_write_ptr;
      if (st_grant)
        status_read_ptr <= ~status_read_ptr;

      if (status_take && !status_write_ptr)
        status_word0 <= sts_data[5:0];
      if (status_take && status_write_ptr)
        status_word1 <= sts_data[5:0];
    end
  end

  wire [5:0] status_head = status_read_ptr ? status_word1 : status_word0;

  // pass status taken, for the read check's claim
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_took <= 1'b0;
      st_took_tag <= 5'd0;
    end else begin
      st_took <= status_take & ~sts_data[5];
      if (status_take)
        st_took_tag <= sts_data[4:0];
    end
  end

  assign sts_ready = status_ready;
  assign st_valid = (status_count != 2'd0);
  assign st_tag = status_head[4:0];
  assign st_fail = status_head[5];

  // reissue queue state
  localparam [2:0] QUEUE_FULL = DEPTH;

  reg  [DEPTH-1:0] queue_read_sel;
  reg  [DEPTH-1:0] queue_write_sel;
  reg  [DEPTH-1:0] queue_eligible;
  reg  [2:0]       queue_count;
  wire [48*DEPTH-1:0] queue_words;

  wire queue_empty = (queue_count == 3'd0);
  wire queue_full = (queue_count == QUEUE_FULL);
  wire head_ready = !queue_empty && ((queue_eligible & queue_read_sel) != {DEPTH{1'b0}});

  // new-command slot
  reg  nc_full;
  wire nc_clk;
  reg  [47:0] nc_word;

  // output register loads
  reg  cmd_valid_q;
  wire cmd_free = !cmd_valid_q || cmd_ready;
  wire bypass_wanted = rq_write && rq_eligible && queue_empty;
  wire load_head = cmd_free && head_ready;
  wire load_bypass = cmd_free && bypass_wanted;
  wire load_new = cmd_free && !head_ready && !bypass_wanted && nc_full;
  wire cmd_load = load_head || load_bypass || load_new;

  wire queue_push = rq_write && !load_bypass && !queue_full;
  wire queue_pop = load_head;

  // queue control
  integer k;
  integer m;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read_sel <= {{(DEPTH-1){1'b0}}, 1'b1};
      queue_write_sel <= {{(DEPTH-1){1'b0}}, 1'b1};
      queue_eligible <= {DEPTH{1'b0}};
      queue_count <= 3'd0;
    end else begin
      if (queue_pop)
        queue_read_sel <= {queue_read_sel[DEPTH-2:0], queue_read_sel[DEPTH-1]};
      if (queue_push)
        queue_write_sel <= {queue_write_sel[DEPTH-2:0], queue_write_sel[DEPTH-1]};

      if (queue_push && !queue_pop)
        queue_count <= queue_count + 3'd1;
      else if (queue_pop && !queue_push)
        queue_count <= queue_count - 3'd1;

      for (m = 0; m < DEPTH; m = m + 1) begin
        if (queue_push && queue_write_sel[m])
          queue_eligible[m] <= rq_eligible;
        else if (rq_mark && queue_words[48*m +: 5] == rq_mark_tag)
          queue_eligible[m] <= 1'b1;
      end
    end
  end

  // queue entries
  genvar i;

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire entry_clk;
      reg  [47:0] entry_word;

      pvr_clock_gate u_gate (
        .clk        (clk),
        .enable     (queue_push & queue_write_sel[i]),
        .test_mode  (test_mode),
        .gclk       (entry_clk)
      );

      always @(posedge entry_clk)
        entry_word <= rq_data;

      assign queue_words[48*i +: 48] = entry_word;
    end
  endgenerate

  reg [47:0] head_word;

  always @(*) begin
    head_word = 48'd0;
    for (k = 0; k < DEPTH; k = k + 1)
      head_word = head_word | (queue_words[48*k +: 48] & {48{queue_read_sel[k]}});
  end

  // new-command slot fill
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      nc_full <= 1'b0;
    else if (nc_write)
      nc_full <= 1'b1;
    else if (load_new)
      nc_full <= 1'b0;
  end

  pvr_clock_gate u_nc_gate (
    .clk        (clk),
    .enable     (nc_write),
    .test_mode  (test_mode),
    .gclk       (nc_clk)
  );

  always @(posedge nc_clk)
    nc_word <= nc_data;

  assign nc_empty = !nc_full;

  // command output register
  wire        cmd_clk;
  reg  [47:0] cmd_word;
  wire [47:0] cmd_next = head_ready ? head_word : (bypass_wanted ? rq_data : nc_word);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cmd_valid_q <= 1'b0;
    else if (cmd_free)
      cmd_valid_q <= head_ready || bypass_wanted || nc_full;
  end

  pvr_clock_gate u_cmd_gate (
    .clk        (clk),
    .enable     (cmd_load),
    .test_mode  (test_mode),
    .gclk       (cmd_clk)
  );

  always @(posedge cmd_clk)
    cmd_word <= cmd_next;

  assign cmd_data = cmd_word;
  assign cmd_valid = cmd_valid_q;
  assign rq_count = queue_count;

  // issue report
  reg       iss_valid_q;
  reg [4:0] iss_tag_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_valid_q <= 1'b0;
      iss_tag_q <= 5'd0;
    end else begin
      iss_valid_q <= cmd_valid_q && cmd_ready;
      if (cmd_valid_q && cmd_ready)
        iss_tag_q <= cmd_word[4:0];
    end
  end

  assign iss_valid = iss_valid_q;
  assign iss_tag = iss_tag_q;

endmodule
