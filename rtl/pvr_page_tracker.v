// Page tracker. It holds the 32 page entries, the state of the three stripe
// accumulators and the event pipeline that every change of an entry goes
// through: channel statuses, read-check results and the tracker's own work
// (admission, parity pages, passes, parked relocations, completion). One event
// is granted a cycle and read in the next. In the third cycle a failure marks
// its block bad, and in the fourth the event is decided, takes a location and
// reserves a slot. The entry, the command and the member table row are written
// from the update register in the fifth cycle.
module pvr_page_tracker #(
  parameter REISSUE_DEPTH = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        cfg_enable,
  input  wire [3:0]  cfg_retry_limit,
  input  wire [2:0]  cfg_parity_channel,
  input  wire        cfg_parity_rotate,
  input  wire        flush,
  input  wire        parity_restart,
  input  wire [4:0]  parity_restart_tag,
  input  wire        adm_valid,
  input  wire [2:0]  adm_channel,
  input  wire [15:0] adm_handle,
  input  wire [23:0] adm_row,
  output reg         adm_grant,
  output wire [4:0]  adm_tag,
  output reg  [1:0]  adm_acc,
  input  wire        page_done,
  input  wire [4:0]  page_done_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        page_late,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        page_early,
  input  wire [4:0]  page_early_tag,
  input  wire [9:0]  page_early_beats,
  input  wire        host_busy,
  input  wire [7:0]  st_valid,
  input  wire [39:0] st_tag,
  input  wire [7:0]  st_fail,
  output reg  [7:0]  st_grant,
  input  wire [7:0]  st_took,
  input  wire [39:0] st_took_tag,
  output reg  [7:0]  nc_write,
  output wire [47:0] nc_data,
  input  wire [7:0]  nc_empty,
  output reg  [7:0]  rq_write,
  output wire [47:0] rq_data,
  output reg         rq_eligible,
  input  wire [23:0] rq_count,
  output reg  [7:0]  rq_mark,
  output wire [4:0]  rq_mark_tag,
  input  wire [7:0]  iss_valid,
  input  wire [39:0] iss_tag,
  input  wire [7:0]  loc_avail,
  output wire        loc_take,
  output wire [2:0]  loc_channel,
  input  wire [23:0] loc_row,
  output wire        mark_valid,
  output wire [2:0]  mark_channel,
  output wire [10:0] mark_block,
  output reg         mt_valid,
  output wire [7:0]  mt_index,
  output wire [31:0] mt_data,
  input  wire        mt_ready,
  output reg         pass_hold,
  input  wire        rc_busy,
  output reg         pass_start,
  output wire [15:0] pass_handle,
  output reg  [9:0]  pass_beats,
  output wire        pass_out_en,
  output wire [1:0]  pass_out_acc,
  output wire        pass_in_en,
  output wire [1:0]  pass_in_acc,
  input  wire        pass_done,
  input  wire        pass_err,
  output reg         drain_start,
  output wire [1:0]  drain_acc,
  output wire [4:0]  drain_tag,
  input  wire        drain_done,
  output reg  [2:0]  clear_start,
  input  wire [2:0]  clear_done,
  input  wire [4:0]  lk_tag,
  output wire        lk_ok,
  output wire        lk_wait,
  output wire [15:0] lk_handle,
  input  wire [4:0]  fb_tag,
  output wire        fb_check,
  output wire        fb_wait,
  input  wire        res_valid,
  input  wire [4:0]  res_tag,
  input  wire        res_fail,
  output reg         res_ready,
  output wire        res_busy,
  input  wire        ph_valid,
  input  wire [15:0] ph_handle,
  output reg         ph_pop,
  output reg         cq_push,
  output wire [11:0] cq_data,
  input  wire        cq_space,
  output reg         rel_push,
  output wire [15:0] rel_handle,
  input  wire [5:0]  rel_space,
  input  wire        seq_ack,
  input  wire [4:0]  seq_ack_seq,
  output reg         ev_verified,
  output reg         ev_relocated,
  output reg         ev_read_fail,
  output reg         ev_completed,
  output wire        err_valid,
  output wire [3:0]  err_code,
  output wire [4:0]  err_tag,
  output wire [2:0]  err_channel,
  output wire [15:0] err_info,
  input  wire        err_ready
);

  // entry states
  localparam [3:0] S_FREE     = 4'd0;
  localparam [3:0] S_WRITING  = 4'd1;
  localparam [3:0] S_QUEUED   = 4'd2;
  localparam [3:0] S_ISSUED   = 4'd3;
  localparam [3:0] S_CHECK    = 4'd4;
  localparam [3:0] S_VERIFIED = 4'd5;
  localparam [3:0] S_PARKED   = 4'd6;
  localparam [3:0] S_PASS     = 4'd7;
  localparam [3:0] S_REMOVE   = 4'd8;
  localparam [3:0] S_LOST     = 4'd9;

  // accumulator states
  localparam [2:0] A_CLEARING = 3'd0;
  localparam [2:0] A_FREE     = 3'd1;
  localparam [2:0] A_OPEN     = 3'd2;
  localparam [2:0] A_CLOSED   = 3'd3;
  localparam [2:0] A_PARITY   = 3'd4;
  localparam [2:0] A_DRAINING = 3'd5;

  // event kinds
  localparam [3:0] E_STATUS   = 4'd0;
  localparam [3:0] E_RESULT   = 4'd1;
  localparam [3:0] E_ADMIT    = 4'd2;
  localparam [3:0] E_PARITY   = 4'd3;
  localparam [3:0] E_DONE     = 4'd4;
  localparam [3:0] E_EARLY    = 4'd5;
  localparam [3:0] E_RESTART  = 4'd6;
  localparam [3:0] E_PASS     = 4'd7;
  localparam [3:0] E_PARKED   = 4'd8;
  localparam [3:0] E_COMPLETE = 4'd9;
  localparam [3:0] E_RELEASE  = 4'd10;
  localparam [3:0] E_AXI      = 4'd11;
  localparam [3:0] E_GONE     = 4'd12;

  // completion steps
  localparam [2:0] C_IDLE    = 3'd0;
  localparam [2:0] C_SCAN    = 3'd1;
  localparam [2:0] C_MASK    = 3'd2;
  localparam [2:0] C_CHECK   = 3'd3;
  localparam [2:0] C_RELEASE = 3'd4;
  localparam [2:0] C_WAIT    = 3'd5;

  // error codes
  localparam [3:0] ERR_FRAME_EARLY = 4'd1;
  localparam [3:0] ERR_RETRY_LIMIT = 4'd4;
  localparam [3:0] ERR_PARITY_LOST = 4'd5;
  localparam [3:0] ERR_UNEXPECTED  = 4'd6;
  localparam [3:0] ERR_AXI         = 4'd9;

  localparam [3:0] QUEUE_DEPTH = REISSUE_DEPTH;

  // Lowest set bit of a 32-bit vector as {found, index}, built as a tree so
  // that a search stays within a few gate levels.
  function [5:0] lowest32;
    input [31:0] v;
    reg   [15:0] any1;
    reg   [15:0] index1;
    reg   [7:0]  any2;
    reg   [15:0] index2;
    reg   [3:0]  any3;
    reg   [11:0] index3;
    reg   [1:0]  any4;
    reg   [7:0]  index4;
    integer k;
    begin
      for (k = 0; k < 16; k = k + 1) begin
        any1[k] = v[2*k] | v[2*k+1];
        index1[k] = ~v[2*k];
      end
      for (k = 0; k < 8; k = k + 1) begin
        any2[k] = any1[2*k] | any1[2*k+1];
        index2[2*k +: 2] = any1[2*k] ? {1'b0, index1[2*k]} : {1'b1, index1[2*k+1]};
      end
      for (k = 0; k < 4; k = k + 1) begin
        any3[k] = any2[2*k] | any2[2*k+1];
        index3[3*k +: 3] = any2[2*k] ? {1'b0, index2[4*k +: 2]} : {1'b1, index2[4*k+2 +: 2]};
      end
      for (k = 0; k < 2; k = k + 1) begin
        any4[k] = any3[2*k] | any3[2*k+1];
        index4[4*k +: 4] = any3[2*k] ? {1'b0, index3[6*k +: 3]} : {1'b1, index3[6*k+3 +: 3]};
      end
      lowest32 = {any4[0] | any4[1], any4[0] ? {1'b0, index4[3:0]} : {1'b1, index4[7:4]}};
    end
  endfunction

  // configuration and unit inputs
  reg        enable_q;
  reg [3:0]  limit_q;
  reg [2:0]  parity_channel_q;
  reg        rotate_q;
  reg        flush_q;
  reg        adm_valid_q;
  reg        host_busy_q;
  reg [7:0]  nc_empty_q;
  reg        rc_busy_q;
  reg [7:0]  loc_avail_q;
  reg        mt_ready_q;
  reg        pass_done_q;
  reg        pass_err_q;
  reg        drain_done_q;
  reg [2:0]  clear_done_q;
  reg        ph_valid_q;
  reg        cq_space_q;
  reg [5:0]  rel_space_q;
  reg        seq_ack_q;
  reg [4:0]  seq_ack_seq_q;

  // The descriptor fields and the pool head are registers in their units and
  // hold still while adm_valid or ph_valid is high, so only the valids are
  // registered here.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      limit_q <= 4'd0;
      parity_channel_q <= 3'd0;
      rotate_q <= 1'b0;
      flush_q <= 1'b0;
      adm_valid_q <= 1'b0;
      host_busy_q <= 1'b0;
      nc_empty_q <= 8'd0;
      rc_busy_q <= 1'b0;
      loc_avail_q <= 8'd0;
      mt_ready_q <= 1'b0;
      pass_done_q <= 1'b0;
      pass_err_q <= 1'b0;
      drain_done_q <= 1'b0;
      clear_done_q <= 3'd0;
      ph_valid_q <= 1'b0;
      cq_space_q <= 1'b0;
      rel_space_q <= 6'd0;
      seq_ack_q <= 1'b0;
      seq_ack_seq_q <= 5'd0;
    end else begin
      enable_q <= cfg_enable;
      limit_q <= cfg_retry_limit;
      parity_channel_q <= cfg_parity_channel;
      rotate_q <= cfg_parity_rotate;
      flush_q <= flush;
      adm_valid_q <= adm_valid;
      host_busy_q <= host_busy;
      nc_empty_q <= nc_empty;
      rc_busy_q <= rc_busy;
      loc_avail_q <= loc_avail;
      mt_ready_q <= mt_ready;
      pass_done_q <= pass_done;
      pass_err_q <= pass_err;
      drain_done_q <= drain_done;
      clear_done_q <= clear_done;
      ph_valid_q <= ph_valid;
      cq_space_q <= cq_space;
      rel_space_q <= rel_space;
      seq_ack_q <= seq_ack;
      seq_ack_seq_q <= seq_ack_seq;
    end
  end

  // events waiting for the pipeline
  reg       done_pending;
  reg [4:0] done_tag_q;
  reg       early_pending;
  reg [4:0] early_tag_q;
  reg [9:0] early_beats_q;
  reg       restart_pending;
  reg [4:0] restart_tag_q;
  reg       axi_pending;
  reg [4:0] axi_tag_q;
  reg        gone_pending;
  reg [4:0]  gone_tag_q;
  reg [2:0]  gone_channel_q;
  reg [15:0] gone_handle_q;
  reg        gone_early_q;
  wire       take_gone;
  reg       early_valid;
  wire      take_done;
  wire      take_early;
  wire      take_restart;
  wire      take_axi;

  // grant stage
  reg        s2_valid;
  reg [3:0]  s2_type;
  reg [4:0]  s2_tag;
  reg [31:0] s2_select;
  reg [2:0]  s2_source;
  reg        s2_fail;
  reg [1:0]  s2_acc;
  reg [2:0]  s2_channel;
  reg        s2_last;
  reg        s2_update_hit;
  reg        s2_decide_hit;

  // read stage: the entry and what the event makes of it
  reg [4:0]  s3_tag;
  reg [2:0]  s3_source;
  reg [1:0]  s3_acc;
  reg [2:0]  s3_channel;
  reg        s3_last;
  reg [3:0]  s3_state;
  reg        s3_kind;
  reg        s3_member;
  reg [10:0] s3_block;
  reg [2:0]  s3_page_channel;
  reg [3:0]  s3_retry_count;
  reg [2:0]  s3_tried;
  reg [1:0]  s3_page_acc;
  reg [2:0]  s3_alt_channel;
  reg        s3_alt_select;
  reg        s3_check;
  reg        s3_verified;
  reg        s3_read_failed;
  reg        s3_failed;
  reg        s3_remove;
  reg        s3_lost;
  reg        s3_move;
  reg        s3_retry;
  reg        s3_relocate;
  reg        s3_admit;
  reg        s3_parity;
  reg        s3_done;
  reg        s3_early;
  reg        s3_restart;
  reg        s3_pass;
  reg        s3_complete;
  reg        s3_release;
  reg        s3_unexpected;
  reg        s3_axi;
  reg        s3_gone;

  // mark stage: the failed block is marked and loc_avail is registered
  reg [4:0]  s4_tag;
  reg [31:0] s4_select;
  reg [2:0]  s4_source;
  reg [1:0]  s4_acc;
  reg [2:0]  s4_channel;
  reg        s4_last;
  reg [2:0]  s4_alt_channel;
  reg        s4_alt_select;
  reg        s4_writes;
  reg [3:0]  s4_state_next;
  reg [3:0]  entry_state;
  reg        entry_kind;
  reg        entry_member;
  reg [2:0]  entry_channel;
  reg [3:0]  entry_retry;
  reg [2:0]  entry_tried;
  reg [1:0]  entry_acc;
  reg        s4_check;
  reg        s4_verified;
  reg        s4_read_failed;
  reg        s4_failed;
  reg        s4_remove;
  reg        s4_lost;
  reg        s4_move;
  reg        s4_retry;
  reg        s4_relocate;
  reg        s4_admit;
  reg        s4_parity;
  reg        s4_done;
  reg        s4_early;
  reg        s4_restart;
  reg        s4_pass;
  reg        s4_complete;
  reg        s4_release;
  reg        s4_unexpected;
  reg        s4_axi;
  reg        s4_gone;

  // update register, written into the entry one cycle after the decision
  reg [31:0] update_select;
  reg        update_control;
  reg        update_data;
  reg        update_misc;
  reg        update_joins;
  reg [4:0]  update_tag;
  reg [3:0]  update_state;
  reg        update_kind;
  reg        update_member;
  reg [15:0] update_handle;
  reg [23:0] update_row;
  reg [2:0]  update_channel;
  reg [3:0]  update_retry;
  reg [2:0]  update_tried;
  reg [4:0]  update_seq;
  reg [2:0]  update_slot;
  reg [1:0]  update_acc;
  reg [1:0]  update_out_acc;
  reg        drop_valid;
  reg [1:0]  drop_acc;

  // decision
  wire       admit;
  wire       create_parity;
  wire       relocated;
  wire       needs_pass;
  wire       pass_needed;
  wire       reserve;
  wire       queue_pass;
  wire       start_pass;
  wire       start_completion;
  wire       report;

  // running pass
  reg        run_valid;
  reg [4:0]  run_tag;
  reg [2:0]  run_channel;
  reg        run_remove;
  reg        run_early;
  reg [15:0] run_handle;
  reg [1:0]  run_out_acc;
  reg        run_in_en;
  reg [1:0]  run_in_acc;
  wire       finish = pass_done_q & run_valid;

  // entries
  wire [127:0] state_bus;
  wire [31:0]  kind_vec;
  wire [31:0]  member_vec;
  wire [511:0] handle_bus;
  wire [767:0] row_bus;
  wire [95:0]  channel_bus;
  wire [127:0] retry_bus;
  wire [95:0]  tried_bus;
  wire [159:0] seq_bus;
  wire [95:0]  slot_bus;
  wire [63:0]  acc_bus;
  wire [63:0]  out_acc_bus;

  // entry conditions for the searches
  wire [31:0] free_vec;
  wire [31:0] parked_vec;
  wire [31:0] verified_parity_vec;
  wire [95:0] unverified_vec;
  wire [31:0] open_member_vec;
  wire [31:0] comp_member_vec;
  wire [31:0] slot_hit_vec;
  wire [31:0] check_vec;
  wire [31:0] wait_vec;

  reg  [7:0]  room_q;
  reg  [7:0]  room_two_q;
  reg  [4:0]  comp_seq;
  reg  [2:0]  comp_slot;
  wire [1:0]  open_acc;
  wire [7:0]  channel_ok = room_q & loc_avail_q;

  genvar i;
  genvar j;

  // issued tags, decoded once a channel
  wire [255:0] issue_decode;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_issue_decode
      assign issue_decode[32*i +: 32] = {32{iss_valid[i]}} & (32'd1 << iss_tag[5*i +: 5]);
    end
  endgenerate

  // pass statuses taken at the ports, decoded once a channel
  wire [255:0] took_decode;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_took_decode
      assign took_decode[32*i +: 32] = {32{st_took[i]}} & (32'd1 << st_took_tag[5*i +: 5]);
    end
  endgenerate

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_entry
      wire [3:0]  state;
      wire        kind;
      wire        member;
      wire [15:0] handle;
      wire [23:0] row;
      wire [2:0]  channel;
      wire [3:0]  retry;
      wire [2:0]  tried;
      wire [4:0]  seq;
      wire [2:0]  slot;
      wire [1:0]  acc;
      wire [1:0]  out_acc;
      wire [7:0]  issue_match;

      for (j = 0; j < 8; j = j + 1) begin : g_issue
        assign issue_match[j] = issue_decode[32*j + i];
      end

      pvr_tracker_entry u_entry (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .select         (update_select[i]),
        .control_write  (update_control),
        .write_state    (update_state),
        .write_kind     (update_kind),
        .write_member   (update_member),
        .data_write     (update_data),
        .misc_write     (update_misc),
        .write_handle   (update_handle),
        .write_row      (update_row),
        .write_channel  (update_channel),
        .write_retry    (update_retry),
        .write_tried    (update_tried),
        .write_seq      (update_seq),
        .write_slot     (update_slot),
        .write_acc      (update_acc),
        .write_out_acc  (update_out_acc),
        .issued         (|issue_match),
        .pass_finish    (finish & (run_tag == i)),
        .pass_remove    (run_remove),
        .drop_valid     (drop_valid),
        .drop_acc       (drop_acc),
        .state          (state),
        .kind           (kind),
        .member         (member),
        .handle         (handle),
        .row            (row),
        .channel        (channel),
        .retry          (retry),
        .tried          (tried),
        .seq            (seq),
        .slot           (slot),
        .acc            (acc),
        .out_acc        (out_acc)
      );

      assign state_bus[4*i +: 4] = state;
      assign kind_vec[i] = kind;
      assign member_vec[i] = member;
      assign handle_bus[16*i +: 16] = handle;
      assign row_bus[24*i +: 24] = row;
      assign channel_bus[3*i +: 3] = channel;
      assign retry_bus[4*i +: 4] = retry;
      assign tried_bus[3*i +: 3] = tried;
      assign seq_bus[5*i +: 5] = seq;
      assign slot_bus[3*i +: 3] = slot;
      assign acc_bus[2*i +: 2] = acc;
      assign out_acc_bus[2*i +: 2] = out_acc;

      assign free_vec[i] = (state == S_FREE);
      assign parked_vec[i] = (state == S_PARKED) & channel_ok[channel];
      assign verified_parity_vec[i] = (state == S_VERIFIED) & kind;
      assign unverified_vec[i] = member & (acc == 2'd0) & ~kind & (state != S_VERIFIED);
      assign unverified_vec[32+i] = member & (acc == 2'd1) & ~kind & (state != S_VERIFIED);
      assign unverified_vec[64+i] = member & (acc == 2'd2) & ~kind & (state != S_VERIFIED);
      assign open_member_vec[i] = member & (acc == open_acc) & (state != S_REMOVE);
      assign comp_member_vec[i] = ~kind & (state != S_FREE) & (seq == comp_seq);
      assign slot_hit_vec[i] = (slot == comp_slot);

      // Pass status waiting. It is set when a pass status for this entry is
      // taken on the channel of its command, which may still be on its way
      // to ISSUED, and it lasts until the status has moved the entry on.
      reg  pass_waiting;
      wire took = took_decode[32*channel + i] & ((state == S_ISSUED) | ((state == S_QUEUED) & (|issue_match)));

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          pass_waiting <= 1'b0;
        else
          pass_waiting <= wait_vec[i];
      end

      assign check_vec[i] = (state == S_CHECK);
      assign wait_vec[i] = took | (pass_waiting & (state == S_ISSUED));
    end
  endgenerate

  // sequence numbers in use until their completion is acknowledged
  reg  [31:0] seq_busy;
  reg  [4:0]  next_seq;
  reg         init_done;
  wire        open_now;
  wire        comp_holds_next;
  wire [31:0] seq_set = {31'd0, open_now} << next_seq;
  wire [31:0] seq_clear = {31'd0, seq_ack_q} << seq_ack_seq_q;

  // accumulators
  wire [8:0]  acc_state_bus;
  wire [14:0] acc_seq_bus;
  wire [8:0]  acc_slot_bus;
  wire [11:0] acc_count_bus;
  wire [2:0]  acc_open;
  wire [2:0]  acc_free;
  wire [2:0]  acc_parity;
  wire [2:0]  acc_draining;
  wire [2:0]  acc_ready;
  wire        open_valid = |acc_open;
  wire [4:0]  open_seq;
  wire [2:0]  open_slot;
  wire [1:0]  open_pick;
  wire        flush_close;
  wire        parity_issued;
  reg  [4:0]  par_tag;
  reg  [2:0]  par_channel;
  reg  [1:0]  par_acc;

  // A flush counts the members as they will be once the pending update has
  // been written, so that it agrees with the decision made a cycle before.
  // Only admissions and passes join the open stripe, and only removals leave.
  wire [31:0] update_leaves = update_select & {32{update_control & (update_state == S_REMOVE)}};
  wire        open_has_member = (|(open_member_vec & ~update_leaves)) | update_joins;

  assign open_acc = acc_open[2] ? 2'd2 : {1'b0, acc_open[1]};
  assign open_seq = acc_seq_bus[5*open_acc +: 5];
  assign open_slot = acc_slot_bus[3*open_acc +: 3];
  assign open_now = init_done & ~open_valid & (|acc_free) & ~seq_busy[next_seq] & ~comp_holds_next;
  assign open_pick = acc_free[0] ? 2'd0 : (acc_free[1] ? 2'd1 : 2'd2);
  assign flush_close = flush_q & open_valid & open_has_member;

  generate
    for (i = 0; i < 3; i = i + 1) begin : g_acc
      reg  [2:0] state;
      reg  [4:0] seq;
      reg  [2:0] slot;
      reg  [3:0] count;
      wire       reserve_here = reserve & (open_acc == i);
      wire [3:0] count_up = {3'd0, queue_pass & (entry_acc == i)} + {3'd0, pass_needed & (open_acc == i)};
      wire [3:0] count_down = {3'd0, finish & (run_out_acc == i)} + {3'd0, finish & run_in_en & (run_in_acc == i)};

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          state <= A_CLEARING;
          seq <= 5'd0;
          slot <= 3'd0;
          count <= 4'd0;
        end else begin
          count <= count + count_up - count_down;

          case (state)
            A_CLEARING: begin
              if (clear_done_q[i])
                state <= A_FREE;
            end
            A_FREE: begin
              if (open_now & (open_pick == i)) begin
                state <= A_OPEN;
                seq <= next_seq;
                slot <= 3'd0;
              end
            end
            A_OPEN: begin
              if (reserve_here)
                slot <= slot + 3'd1;
              if ((reserve_here & (slot == 3'd6)) | flush_close)
                state <= A_CLOSED;
            end
            A_CLOSED: begin
              if (create_parity & (s4_acc == i))
                state <= A_PARITY;
            end
            A_PARITY: begin
              if (parity_issued)
                state <= A_DRAINING;
            end
            // A_DRAINING
            default: begin
              if (drain_done_q)
                state <= A_CLEARING;
            end
          endcase
        end
      end

      assign acc_state_bus[3*i +: 3] = state;
      assign acc_seq_bus[5*i +: 5] = seq;
      assign acc_slot_bus[3*i +: 3] = slot;
      assign acc_count_bus[4*i +: 4] = count;
      assign acc_open[i] = (state == A_OPEN);
      assign acc_free[i] = (state == A_FREE);
      assign acc_parity[i] = (state == A_PARITY);
      assign acc_draining[i] = (state == A_DRAINING);
      assign acc_ready[i] = (state == A_CLOSED) & (count == 4'd0) & ~(|unverified_vec[32*i +: 32]);
    end
  endgenerate

  // opening, acknowledges and the first clears
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_busy <= 32'd0;
      next_seq <= 5'd0;
      init_done <= 1'b0;
      clear_start <= 3'd0;
    end else begin
      init_done <= 1'b1;
      clear_start <= {3{~init_done}} | ({3{drain_done_q}} & acc_draining);

      if (open_now)
        next_seq <= next_seq + 5'd1;

      seq_busy <= (seq_busy & ~seq_clear) | seq_set;
    end
  end

  // Parity candidate: the oldest ready stripe, taken one cycle ahead. Age
  // counts back from the next sequence number, which no stripe in an
  // accumulator can have.
  wire [4:0] age0 = next_seq - acc_seq_bus[4:0];
  wire [4:0] age1 = next_seq - acc_seq_bus[9:5];
  wire [4:0] age2 = next_seq - acc_seq_bus[14:10];
  wire       pick0 = acc_ready[0] & (~acc_ready[1] | (age0 > age1)) & (~acc_ready[2] | (age0 > age2));
  wire       pick1 = acc_ready[1] & ~pick0 & (~acc_ready[2] | (age1 > age2));
  wire [1:0] cand_pick = pick0 ? 2'd0 : (pick1 ? 2'd1 : 2'd2);
  wire       parity_busy = |(acc_parity | acc_draining);
  reg        cand_valid_q;
  reg  [1:0] cand_acc_q;
  reg  [2:0] cand_channel_q;
  wire [2:0] cand_seq_low = acc_seq_bus[5*cand_pick +: 3];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid_q <= 1'b0;
      cand_acc_q <= 2'd0;
      cand_channel_q <= 3'd0;
    end else begin
      cand_valid_q <= (|acc_ready) & ~parity_busy;
      cand_acc_q <= cand_pick;
      cand_channel_q <= rotate_q ? cand_seq_low : parity_channel_q;
    end
  end

  // searches, one cycle ahead
  reg        free_found_q;
  reg  [4:0] free_tag_q;
  reg        parked_found_q;
  reg  [4:0] parked_tag_q;
  reg        comp_found_q;
  reg  [4:0] comp_tag_q;
  wire [5:0] free_first = lowest32(free_vec);
  wire [5:0] parked_first = lowest32(parked_vec);
  wire [5:0] comp_first = lowest32(verified_parity_vec);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_found_q <= 1'b0;
      parked_found_q <= 1'b0;
      comp_found_q <= 1'b0;
    end else begin
      free_found_q <= free_first[5];
      parked_found_q <= parked_first[5];
      comp_found_q <= comp_first[5];
    end
  end

  always @(posedge clk) begin
    free_tag_q <= free_first[4:0];
    parked_tag_q <= parked_first[4:0];
    comp_tag_q <= comp_first[4:0];
  end

  // new-command slots that a page or a parity page may take
  reg  [7:0] nc_reserved;
  reg  [2:0] nc_block;
  wire [7:0] reserve_vec;
  wire [7:0] unreserve_vec;
  wire [7:0] nc_free = nc_empty_q & ~nc_reserved & {8{nc_block == 3'd0}};

  // Pass queue. Pushes are registered, so an admission also waits for a push
  // that has been decided but has not reached the queue yet.
  reg        pass_push;
  reg  [4:0] pass_push_tag;
  wire       pass_empty;
  wire       pass_empty_next;
  wire [4:0] pass_head;
  wire       pass_clear = pass_empty & ~pass_push;
  reg  [1:0] hold_age;
  reg  [2:0] admit_guard;

  pvr_tracker_pass_queue u_pass_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .push        (pass_push),
    .push_tag    (pass_push_tag),
    .pop         (finish),
    .head        (pass_head),
    .empty       (pass_empty),
    .empty_next  (pass_empty_next)
  );

  // completion state
  reg  [2:0]  comp_state;
  reg  [4:0]  comp_tag;
  reg  [6:0]  comp_mask;
  reg         comp_release_request;
  reg  [4:0]  comp_release_tag;
  reg         comp_release_last;
  wire        take_release;

  // local event choice
  reg        local_valid;
  reg [3:0]  local_type;
  reg [4:0]  local_tag;
  reg        local_last;
  reg [1:0]  local_acc;
  reg [2:0]  local_channel;
  reg [2:0]  local_wait;
  reg        pick_valid;
  reg [3:0]  pick_type;
  reg [4:0]  pick_tag;
  wire       local_free = ~local_valid & (local_wait == 3'd0);
  wire       comp_ready = (comp_state == C_IDLE) & comp_found_q;
  wire       pass_ready = ~pass_empty & ~run_valid & ~host_busy_q & ~rc_busy_q & (hold_age == 2'd3) & (admit_guard == 3'd0);
  wire       parity_ready = cand_valid_q & free_found_q & ph_valid_q & nc_free[cand_channel_q] & loc_avail_q[cand_channel_q];
  wire       admit_ready = adm_valid_q & enable_q & open_valid & free_found_q & nc_free[adm_channel] & pass_clear & (admit_guard == 3'd0) & ~done_pending & ~early_pending;

  always @(*) begin
    pick_valid = 1'b1;
    pick_type = E_PARKED;
    pick_tag = parked_tag_q;
    if (comp_release_request) begin
      pick_type = E_RELEASE;
      pick_tag = comp_release_tag;
    end else if (axi_pending) begin
      pick_type = E_AXI;
      pick_tag = axi_tag_q;
    end else if (gone_pending) begin
      pick_type = E_GONE;
      pick_tag = gone_tag_q;
    end else if (done_pending) begin
      pick_type = E_DONE;
      pick_tag = done_tag_q;
    end else if (early_pending) begin
      pick_type = E_EARLY;
      pick_tag = early_tag_q;
    end else if (comp_ready) begin
      pick_type = E_COMPLETE;
      pick_tag = comp_tag_q;
    end else if (pass_ready) begin
      pick_type = E_PASS;
      pick_tag = pass_head;
    end else if (parity_ready) begin
      pick_type = E_PARITY;
      pick_tag = free_tag_q;
    end else if (admit_ready) begin
      pick_type = E_ADMIT;
      pick_tag = free_tag_q;
    end else if (restart_pending) begin
      pick_type = E_RESTART;
      pick_tag = restart_tag_q;
    end else if (!parked_found_q) begin
      pick_valid = 1'b0;
    end
  end

  wire local_load = local_free & pick_valid;

  assign take_release = local_load & (pick_type == E_RELEASE);
  assign take_axi = local_load & (pick_type == E_AXI);
  assign take_gone = local_load & (pick_type == E_GONE);
  assign take_done = local_load & (pick_type == E_DONE);
  assign take_early = local_load & (pick_type == E_EARLY);
  assign take_restart = local_load & (pick_type == E_RESTART);

  // Event pipeline, cycle 1: grant. The grants to channels and read check are
  // registered, so a source granted in one cycle is masked in the next, when it
  // still shows the event that has just been taken. The pipe closes while an
  // error report is held or an event in the mark or decide cycle will report,
  // so the two events behind them always find room in the error buffer.
  reg  [1:0]  err_count;
  reg  [9:0]  rr_mask;
  reg  [3:0]  result_flight;
  wire        report_ahead = s3_unexpected | s3_gone | s3_lost | s3_axi;
  wire        pipe_open = (err_count == 2'd0) & ~report & ~report_ahead & mt_ready_q;
  wire [9:0]  request = {local_valid, res_valid & ~res_ready, st_valid & ~st_grant} & {10{pipe_open}};
  wire [9:0]  request_high = request & rr_mask;
  wire [9:0]  first_high = request_high & (~request_high + 10'd1);
  wire [9:0]  first_any = request & (~request + 10'd1);
  wire [9:0]  grant = (|request_high) ? first_high : first_any;
  reg  [4:0]  grant_tag;
  reg  [2:0]  grant_source;
  reg         grant_fail;

  always @(*) begin : grant_fields
    integer n;
    grant_tag = ({5{grant[9]}} & local_tag) | ({5{grant[8]}} & res_tag);
    grant_source = 3'd0;
    grant_fail = grant[8] & res_fail;
    for (n = 0; n < 8; n = n + 1) begin
      grant_tag = grant_tag | ({5{grant[n]}} & st_tag[5*n +: 5]);
      grant_source = grant_source | ({3{grant[n]}} & n[2:0]);
      grant_fail = grant_fail | (grant[n] & st_fail[n]);
    end
  end

  // Each source's tag is decoded on its own, so the grant only gates one-hot
  // selects and no encoded tag has to fan out across the read multiplexers.
  wire [31:0] local_decode = 32'd1 << local_tag;
  wire [31:0] result_decode = 32'd1 << res_tag;
  reg  [31:0] grant_select;

  always @(*) begin : entry_select
    integer n;
    grant_select = ({32{grant[9]}} & local_decode) | ({32{grant[8]}} & result_decode);
    for (n = 0; n < 8; n = n + 1)
      grant_select = grant_select | ({32{grant[n]}} & (32'd1 << st_tag[5*n +: 5]));
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_mask <= 10'd0;
      st_grant <= 8'd0;
      res_ready <= 1'b0;
      result_flight <= 4'd0;
      s2_valid <= 1'b0;
    end else begin
      if (|grant)
        rr_mask <= ~((grant << 1) - 10'd1);
      st_grant <= grant[7:0];
      res_ready <= grant[8];
      result_flight <= {result_flight[2:0], grant[8]};
      s2_valid <= |grant;
    end
  end

  always @(posedge clk) begin
    s2_type <= grant[9] ? local_type : (grant[8] ? E_RESULT : E_STATUS);
    s2_tag <= grant_tag;
    s2_source <= grant_source;
    s2_fail <= grant_fail;
    s2_acc <= local_acc;
    s2_channel <= local_channel;
    s2_last <= local_last;
    s2_select <= grant_select;
    s2_update_hit <= (grant_tag == s4_tag);
    s2_decide_hit <= (grant_tag == s3_tag);
  end

  // Local event register. After a grant the next local event is chosen five
  // cycles later, once the searches have seen the entry that it changed.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
      local_wait <= 3'd0;
    end else begin
      if (grant[9])
        local_valid <= 1'b0;
      else if (local_load)
        local_valid <= 1'b1;

      if (grant[9])
        local_wait <= 3'd5;
      else if (local_wait != 3'd0)
        local_wait <= local_wait - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (local_free) begin
      local_type <= pick_type;
      local_tag <= pick_tag;
      local_last <= comp_release_last;
      local_acc <= cand_acc_q;
      local_channel <= cand_channel_q;
    end
  end

  // event pipeline, cycle 2: entry read
  reg  [3:0]  read_state;
  reg         read_kind;
  reg         read_member;
  reg  [10:0] read_block;
  reg  [2:0]  read_channel;
  reg  [3:0]  read_retry;
  reg  [2:0]  read_tried;
  reg  [1:0]  read_acc;

  always @(*) begin : entry_read
    integer n;
    read_state = 4'd0;
    read_block = 11'd0;
    read_channel = 3'd0;
    read_retry = 4'd0;
    read_tried = 3'd0;
    read_acc = 2'd0;
    for (n = 0; n < 32; n = n + 1) begin
      read_state = read_state | ({4{s2_select[n]}} & state_bus[4*n +: 4]);
      read_block = read_block | ({11{s2_select[n]}} & row_bus[24*n+6 +: 11]);
      read_channel = read_channel | ({3{s2_select[n]}} & channel_bus[3*n +: 3]);
      read_retry = read_retry | ({4{s2_select[n]}} & retry_bus[4*n +: 4]);
      read_tried = read_tried | ({3{s2_select[n]}} & tried_bus[3*n +: 3]);
      read_acc = read_acc | ({2{s2_select[n]}} & acc_bus[2*n +: 2]);
    end
    read_kind = |(s2_select & kind_vec);
    read_member = |(s2_select & member_vec);
  end

  // An entry is written three cycles after its read. An event three cycles
  // behind takes the fields from the update register, and one two cycles
  // behind takes the state that the event being decided will write, which is
  // all that a second status for the same page depends on. An event one cycle
  // behind comes from another source, which no legal change of the same entry
  // can follow that closely. The tags are compared a cycle ahead.
  wire        hit_decide = s4_writes & s2_decide_hit;
  wire        hit_control = update_control & s2_update_hit;
  wire        hit_data = update_data & s2_update_hit;
  wire        hit_misc = update_misc & s2_update_hit;
  wire [3:0]  cur_state = hit_decide ? s4_state_next : (hit_control ? update_state : read_state);
  wire        cur_kind = hit_control ? update_kind : read_kind;
  wire        cur_member = hit_control ? update_member : read_member;
  wire [10:0] cur_block = hit_data ? update_row[16:6] : read_block;
  wire [2:0]  cur_channel = hit_misc ? update_channel : read_channel;
  wire [3:0]  cur_retry = hit_misc ? update_retry : read_retry;
  wire [2:0]  cur_tried = hit_misc ? update_tried : read_tried;
  wire [1:0]  cur_acc = hit_misc ? update_acc : read_acc;

  // event kinds against the entry state
  wire        is_status = s2_valid & (s2_type == E_STATUS);
  wire        is_result = s2_valid & (s2_type == E_RESULT);
  wire        is_parity = (s2_type == E_PARITY);
  wire        status_ok = is_status & (cur_state == S_ISSUED) & (cur_channel == s2_source);
  wire        result_ok = is_result & (cur_state == S_CHECK);
  wire        failed = (status_ok | result_ok) & s2_fail;
  wire        limit_hit = (cur_retry >= limit_q);
  wire        last_channel = (cur_tried == 3'd7);
  wire        fail_remove = failed & limit_hit & ~cur_kind;
  wire        fail_lost = failed & limit_hit & cur_kind & last_channel;
  wire        fail_move = failed & limit_hit & cur_kind & ~last_channel;
  wire        fail_retry = failed & ~limit_hit;
  wire        parked_now = s2_valid & (s2_type == E_PARKED) & (cur_state == S_PARKED);
  wire        restart_now = s2_valid & (s2_type == E_RESTART) & (cur_state == S_LOST) & cur_kind;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_check <= 1'b0;
      s3_verified <= 1'b0;
      s3_read_failed <= 1'b0;
      s3_failed <= 1'b0;
      s3_remove <= 1'b0;
      s3_lost <= 1'b0;
      s3_move <= 1'b0;
      s3_retry <= 1'b0;
      s3_relocate <= 1'b0;
      s3_admit <= 1'b0;
      s3_parity <= 1'b0;
      s3_done <= 1'b0;
      s3_early <= 1'b0;
      s3_restart <= 1'b0;
      s3_pass <= 1'b0;
      s3_complete <= 1'b0;
      s3_release <= 1'b0;
      s3_unexpected <= 1'b0;
      s3_axi <= 1'b0;
      s3_gone <= 1'b0;
    end else begin
      s3_check <= status_ok & ~s2_fail;
      s3_verified <= result_ok & ~s2_fail;
      s3_read_failed <= result_ok & s2_fail;
      s3_failed <= failed;
      s3_remove <= fail_remove;
      s3_lost <= fail_lost;
      s3_move <= fail_move;
      s3_retry <= fail_retry;
      s3_relocate <= fail_move | fail_retry | parked_now;
      s3_admit <= s2_valid & (s2_type == E_ADMIT) & (cur_state == S_FREE);
      s3_parity <= s2_valid & is_parity & (cur_state == S_FREE);
      s3_done <= s2_valid & (s2_type == E_DONE) & (cur_state == S_WRITING);
      s3_early <= s2_valid & (s2_type == E_EARLY) & (cur_state == S_WRITING);
      s3_restart <= restart_now;
      s3_pass <= s2_valid & (s2_type == E_PASS) & ((cur_state == S_PASS) | (cur_state == S_REMOVE));
      s3_complete <= s2_valid & (s2_type == E_COMPLETE) & (cur_state == S_VERIFIED) & cur_kind;
      s3_release <= s2_valid & (s2_type == E_RELEASE);
      s3_unexpected <= is_status & ~status_ok;
      s3_axi <= s2_valid & (s2_type == E_AXI);
      s3_gone <= s2_valid & (s2_type == E_GONE);
    end
  end

  // The channel of a take, and the channel written into the entry, is either
  // the entry's own or the alternative: the next channel for a parity page
  // that moves on, or the parity channel for a new parity page.
  always @(posedge clk) begin
    s3_tag <= s2_tag;
    s3_source <= s2_source;
    s3_acc <= s2_acc;
    s3_channel <= s2_channel;
    s3_last <= s2_last;
    s3_state <= cur_state;
    s3_kind <= cur_kind;
    s3_member <= cur_member;
    s3_block <= cur_block;
    s3_page_channel <= cur_channel;
    s3_retry_count <= cur_retry;
    s3_tried <= cur_tried;
    s3_page_acc <= cur_acc;
    s3_alt_channel <= is_parity ? s2_channel : cur_channel + 3'd1;
    s3_alt_select <= is_parity | fail_move | restart_now;
  end

  // Event pipeline, cycle 3: mark. The failed block is marked from registers,
  // and loc_avail_q takes the relocation unit's answer with the mark applied,
  // so the next cycle decides without a round trip through that unit.
  reg  [3:0]  state_next;

  // state that the next cycle will write, short of the relocation outcome
  always @(*) begin
    state_next = S_QUEUED;
    if (s3_check)
      state_next = S_CHECK;
    if (s3_verified)
      state_next = S_VERIFIED;
    if (s3_admit)
      state_next = S_WRITING;
    if (s3_early | s3_remove)
      state_next = S_REMOVE;
    if (s3_restart)
      state_next = S_PARKED;
    if (s3_release)
      state_next = S_FREE;
    if (s3_lost)
      state_next = S_LOST;
  end

  assign mark_valid = s3_failed;
  assign mark_channel = s3_page_channel;
  assign mark_block = s3_block;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_check <= 1'b0;
      s4_verified <= 1'b0;
      s4_read_failed <= 1'b0;
      s4_failed <= 1'b0;
      s4_remove <= 1'b0;
      s4_lost <= 1'b0;
      s4_move <= 1'b0;
      s4_retry <= 1'b0;
      s4_relocate <= 1'b0;
      s4_admit <= 1'b0;
      s4_parity <= 1'b0;
      s4_done <= 1'b0;
      s4_early <= 1'b0;
      s4_restart <= 1'b0;
      s4_pass <= 1'b0;
      s4_complete <= 1'b0;
      s4_release <= 1'b0;
      s4_unexpected <= 1'b0;
      s4_axi <= 1'b0;
      s4_gone <= 1'b0;
      s4_writes <= 1'b0;
    end else begin
      s4_check <= s3_check;
      s4_verified <= s3_verified;
      s4_read_failed <= s3_read_failed;
      s4_failed <= s3_failed;
      s4_remove <= s3_remove;
      s4_lost <= s3_lost;
      s4_move <= s3_move;
      s4_retry <= s3_retry;
      s4_relocate <= s3_relocate;
      s4_admit <= s3_admit;
      s4_parity <= s3_parity;
      s4_done <= s3_done;
      s4_early <= s3_early;
      s4_restart <= s3_restart;
      s4_pass <= s3_pass;
      s4_complete <= s3_complete;
      s4_release <= s3_release;
      s4_unexpected <= s3_unexpected;
      s4_axi <= s3_axi;
      s4_gone <= s3_gone;
      s4_writes <= s3_check | s3_verified | s3_admit | s3_parity | s3_done | s3_early | s3_restart | s3_release | s3_failed | s3_relocate;
    end
  end

  always @(posedge clk) begin
    s4_tag <= s3_tag;
    s4_select <= 32'd1 << s3_tag;
    s4_source <= s3_source;
    s4_acc <= s3_acc;
    s4_channel <= s3_channel;
    s4_last <= s3_last;
    s4_alt_channel <= s3_alt_channel;
    s4_alt_select <= s3_alt_select;
    s4_state_next <= state_next;
    entry_state <= s3_state;
    entry_kind <= s3_kind;
    entry_member <= s3_member;
    entry_channel <= s3_page_channel;
    entry_retry <= s3_retry_count;
    entry_tried <= s3_tried;
    entry_acc <= s3_page_acc;
  end

  // Event pipeline, cycle 4: decide. The handle and the stripe place are read
  // only now, when every update but the one in flight has been written.
  reg  [15:0] entry_handle;
  reg  [4:0]  entry_seq;
  reg  [2:0]  entry_slot;
  reg  [1:0]  entry_out_acc;

  always @(*) begin : stage_read
    integer n;
    entry_handle = 16'd0;
    entry_seq = 5'd0;
    entry_slot = 3'd0;
    entry_out_acc = 2'd0;
    for (n = 0; n < 32; n = n + 1) begin
      entry_handle = entry_handle | ({16{s4_select[n]}} & handle_bus[16*n +: 16]);
      entry_seq = entry_seq | ({5{s4_select[n]}} & seq_bus[5*n +: 5]);
      entry_slot = entry_slot | ({3{s4_select[n]}} & slot_bus[3*n +: 3]);
      entry_out_acc = entry_out_acc | ({2{s4_select[n]}} & out_acc_bus[2*n +: 2]);
    end
  end

  // A take on the channel that was taken from in the last cycle, or that the
  // event behind marks in this cycle, is not covered by loc_avail_q, so that
  // relocation waits as parked instead.
  wire [2:0]  location_channel = s4_alt_select ? s4_alt_channel : entry_channel;
  reg         take_last;
  reg  [2:0]  take_last_channel;
  wire        take_clash = take_last & (take_last_channel == location_channel);
  wire        mark_clash = s3_failed & (s3_page_channel == location_channel);
  wire        location_ok = loc_avail_q[location_channel] & ~take_clash & ~mark_clash;
  wire        room_ok = rq_write[location_channel] ? room_two_q[location_channel] : room_q[location_channel];
  wire [2:0]  acc_state_s4 = acc_state_bus[3*s4_acc +: 3];
  wire [4:0]  acc_seq_s4 = acc_seq_bus[5*s4_acc +: 5];
  wire [3:0]  acc_count_s4 = acc_count_bus[4*s4_acc +: 4];
  wire        early_pending_pass = early_valid & (early_tag_q == s4_tag);
  wire        to_slot = s4_done | create_parity;
  wire        to_table = admit | create_parity | relocated;
  wire        unreserve = s4_done | s4_early;
  wire        new_place = admit | pass_needed;
  wire        write_control;
  wire        write_data;
  wire        write_misc;
  reg  [23:0] writing_row;
  reg  [3:0]  next_state;

  assign admit = s4_admit & adm_valid_q & enable_q & open_valid & nc_free[adm_channel] & pass_clear;
  assign create_parity = s4_parity & (acc_state_s4 == A_CLOSED) & (acc_count_s4 == 4'd0) & ph_valid_q & nc_free[s4_channel] & location_ok;
  assign relocated = s4_relocate & room_ok & location_ok;
  assign needs_pass = ~entry_kind & open_valid & (entry_acc != open_acc);
  assign pass_needed = relocated & needs_pass;
  assign reserve = admit | pass_needed;
  assign queue_pass = s4_early | s4_remove | pass_needed;
  assign start_pass = s4_pass;
  assign start_completion = s4_complete & (comp_state == C_IDLE);
  assign report = s4_unexpected | s4_gone | s4_lost | s4_axi;
  assign write_control = s4_check | s4_verified | admit | create_parity | s4_done | s4_early | s4_restart | s4_release | s4_failed | s4_relocate;
  assign write_data = admit | create_parity | relocated;
  assign write_misc = admit | create_parity | s4_restart | s4_failed | s4_relocate;

  always @(*) begin
    if (s4_relocate)
      next_state = relocated ? (needs_pass ? S_PASS : S_QUEUED) : S_PARKED;
    else if (s4_writes)
      next_state = s4_state_next;
    else
      next_state = entry_state;
  end

  assign loc_take = relocated | create_parity;
  assign loc_channel = location_channel;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_last <= 1'b0;
      take_last_channel <= 3'd0;
    end else begin
      take_last <= loc_take;
      take_last_channel <= location_channel;
    end
  end

  // page being written, kept for its data command
  wire writing_clk;

  pvr_clock_gate u_writing_gate (
    .clk        (clk),
    .enable     (admit),
    .test_mode  (test_mode),
    .gclk       (writing_clk)
  );

  always @(posedge writing_clk)
    writing_row <= adm_row;

  // The update register carries every field of the entry, changed or not, and
  // also serves as the command, the member table row and the handle of a pass
  // start or a release.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_control <= 1'b0;
      update_data <= 1'b0;
      update_misc <= 1'b0;
      update_joins <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      update_control <= write_control;
      update_data <= write_data;
      update_misc <= write_misc;
      update_joins <= reserve;
      drop_valid <= create_parity;
    end
  end

  always @(posedge clk) begin
    update_select <= s4_select;
    update_tag <= s4_tag;
    update_state <= next_state;
    update_kind <= s4_parity | (entry_kind & ~s4_admit);
    update_member <= s4_admit | (entry_member & ~(s4_parity | s4_restart | s4_release | s4_lost));
    drop_acc <= s4_acc;

    if (s4_admit)
      update_handle <= adm_handle;
    else if (s4_parity)
      update_handle <= ph_handle;
    else
      update_handle <= entry_handle;

    if (s4_admit)
      update_row <= adm_row;
    else if (s4_done)
      update_row <= writing_row;
    else
      update_row <= loc_row;

    if (s4_admit)
      update_channel <= adm_channel;
    else
      update_channel <= location_channel;

    if (s4_admit | s4_parity | s4_move | s4_restart)
      update_retry <= 4'd0;
    else if (s4_retry)
      update_retry <= entry_retry + 4'd1;
    else
      update_retry <= entry_retry;

    if (s4_admit | s4_parity | s4_restart)
      update_tried <= 3'd0;
    else if (s4_move)
      update_tried <= entry_tried + 3'd1;
    else
      update_tried <= entry_tried;

    if (s4_parity) begin
      update_seq <= acc_seq_s4;
      update_slot <= 3'd7;
      update_acc <= s4_acc;
    end else if (new_place) begin
      update_seq <= open_seq;
      update_slot <= open_slot;
      update_acc <= open_acc;
    end else begin
      update_seq <= entry_seq;
      update_slot <= entry_slot;
      update_acc <= entry_acc;
    end

    update_out_acc <= pass_needed ? entry_acc : entry_out_acc;
    rq_eligible <= ~needs_pass;
  end

  // decision results
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adm_grant <= 1'b0;
      ph_pop <= 1'b0;
      rel_push <= 1'b0;
      ev_verified <= 1'b0;
      ev_relocated <= 1'b0;
      ev_read_fail <= 1'b0;
      ev_completed <= 1'b0;
      nc_reserved <= 8'd0;
      nc_block <= 3'd0;
      admit_guard <= 3'd0;
      par_tag <= 5'd0;
      par_channel <= 3'd0;
      par_acc <= 2'd0;
      pass_push <= 1'b0;
    end else begin
      adm_grant <= admit;
      ph_pop <= create_parity;
      rel_push <= s4_release;
      ev_verified <= s4_verified;
      ev_relocated <= relocated;
      ev_read_fail <= s4_read_failed;
      ev_completed <= s4_release & s4_last;
      pass_push <= queue_pass;

      nc_reserved <= (nc_reserved & ~unreserve_vec) | reserve_vec;

      // Slot state reaches nc_empty_q three cycles after the decision.
      if (to_slot)
        nc_block <= 3'd3;
      else if (nc_block != 3'd0)
        nc_block <= nc_block - 3'd1;

      // Admission waits until ingress shows the page as busy, so that a pass
      // cannot start under it and a held request is not granted twice.
      if (admit)
        admit_guard <= 3'd5;
      else if (admit_guard != 3'd0)
        admit_guard <= admit_guard - 3'd1;

      if (create_parity) begin
        par_tag <= s4_tag;
        par_channel <= s4_channel;
        par_acc <= s4_acc;
      end
    end
  end

  always @(posedge clk) begin
    adm_acc <= open_acc;
    pass_push_tag <= s4_tag;
  end

  // error reports, two deep so that the events in flight always have room
  reg  [27:0] err_head;
  reg  [27:0] err_next;
  reg  [3:0]  report_code;
  reg  [2:0]  report_channel;
  reg  [15:0] report_info;
  wire [27:0] err_new = {report_info, report_channel, s4_tag, report_code};
  wire        err_pop = (err_count != 2'd0) & err_ready;

  always @(*) begin
    report_code = ERR_AXI;
    report_channel = 3'd0;
    report_info = 16'd0;
    if (s4_unexpected) begin
      report_code = ERR_UNEXPECTED;
      report_channel = s4_source;
    end else if (s4_gone) begin
      report_code = gone_early_q ? ERR_FRAME_EARLY : ERR_RETRY_LIMIT;
      report_channel = gone_channel_q;
      report_info = gone_handle_q;
    end else if (s4_lost) begin
      report_code = ERR_PARITY_LOST;
      report_channel = entry_channel;
      report_info = entry_handle;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      err_count <= 2'd0;
    else
      err_count <= err_count + {1'b0, report} - {1'b0, err_pop};
  end

  always @(posedge clk) begin
    if (report & ((err_count == 2'd0) | ((err_count == 2'd1) & err_pop)))
      err_head <= err_new;
    else if (err_pop)
      err_head <= err_next;

    if (report)
      err_next <= err_new;
  end

  assign err_valid = (err_count != 2'd0);
  assign err_code = err_head[3:0];
  assign err_tag = err_head[8:4];
  assign err_channel = err_head[11:9];
  assign err_info = err_head[27:12];

  // event pipeline, cycle 5: entry, queue or slot and member table writes
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_write <= 8'd0;
      nc_write <= 8'd0;
      mt_valid <= 1'b0;
    end else begin
      rq_write <= {8{relocated}} & (8'd1 << location_channel);
      nc_write <= {8{to_slot}} & (8'd1 << location_channel);
      mt_valid <= to_table;
    end
  end

  assign rq_data = {update_row, update_handle, 2'b00, update_kind, update_tag};
  assign nc_data = rq_data;
  assign mt_index = {update_seq, update_slot};
  assign mt_data = {5'b10000, update_channel, update_row};
  assign adm_tag = update_tag;
  assign pass_handle = update_handle;
  assign rel_handle = update_handle;

  // Room in each reissue queue. rq_count has caught up with every queue write
  // but the one in flight, so a decision counts rq_write on top of it. The
  // flags are registered, the second one for the room left after the write in
  // flight, so a pop shows one cycle late, which only errs towards parking.
  // Channel decodes compare rather than shift, so that an idle stage with
  // unknown fields decodes to zero.
  wire [7:0] room_next;
  wire [7:0] room_two_next;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_room
      wire [3:0] used = {1'b0, rq_count[3*i +: 3]} + {3'd0, rq_write[i]};

      assign reserve_vec[i] = admit & (adm_channel == i);
      assign unreserve_vec[i] = unreserve & (entry_channel == i);
      assign room_next[i] = (used < QUEUE_DEPTH);
      assign room_two_next[i] = (used + 4'd1 < QUEUE_DEPTH);
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_q <= 8'd0;
      room_two_q <= 8'd0;
    end else begin
      room_q <= room_next;
      room_two_q <= room_two_next;
    end
  end

  // Pass start and the running pass. A pass starts only after pass_hold has
  // been high for three cycles, so a read-check burst that the AXI reader
  // took just before it saw pass_hold already shows in rc_busy.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_hold <= 1'b0;
      hold_age <= 2'd0;
      run_valid <= 1'b0;
      rq_mark <= 8'd0;
    end else begin
      pass_start <= start_pass;
      pass_hold <= ~pass_empty_next;
      if (!pass_hold)
        hold_age <= 2'd0;
      else if (hold_age != 2'd3)
        hold_age <= hold_age + 2'd1;

      if (start_pass)
        run_valid <= 1'b1;
      else if (finish)
        run_valid <= 1'b0;

      rq_mark <= {8{finish & ~run_remove}} & (8'd1 << run_channel);
    end
  end

  always @(posedge clk) begin
    if ((entry_state == S_REMOVE) & early_pending_pass)
      pass_beats <= early_beats_q;
    else
      pass_beats <= 10'd512;

    if (start_pass) begin
      run_tag <= s4_tag;
      run_channel <= entry_channel;
      run_handle <= entry_handle;
      run_remove <= (entry_state == S_REMOVE);
      run_early <= (entry_state == S_REMOVE) & early_pending_pass;
      run_out_acc <= (entry_state == S_REMOVE) ? entry_acc : entry_out_acc;
      run_in_en <= (entry_state == S_PASS);
      run_in_acc <= entry_acc;
    end
  end

  assign rq_mark_tag = run_tag;
  assign pass_out_en = 1'b1;
  assign pass_out_acc = run_out_acc;
  assign pass_in_en = run_in_en;
  assign pass_in_acc = run_in_acc;

  // pending events
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      early_pending <= 1'b0;
      early_valid <= 1'b0;
      restart_pending <= 1'b0;
      axi_pending <= 1'b0;
      gone_pending <= 1'b0;
    end else begin
      if (page_done)
        done_pending <= 1'b1;
      else if (take_done)
        done_pending <= 1'b0;

      if (page_early)
        early_pending <= 1'b1;
      else if (take_early)
        early_pending <= 1'b0;

      if (s4_early)
        early_valid <= 1'b1;
      else if (finish & run_early)
        early_valid <= 1'b0;

      if (parity_restart)
        restart_pending <= 1'b1;
      else if (take_restart)
        restart_pending <= 1'b0;

      if (finish & pass_err_q)
        axi_pending <= 1'b1;
      else if (take_axi)
        axi_pending <= 1'b0;

      // a removed page is reported once its pass has read the buffer
      if (finish & run_remove)
        gone_pending <= 1'b1;
      else if (take_gone)
        gone_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (page_done)
      done_tag_q <= page_done_tag;
    if (page_early) begin
      early_tag_q <= page_early_tag;
      early_beats_q <= page_early_beats;
    end
    if (parity_restart)
      restart_tag_q <= parity_restart_tag;
    if (finish)
      axi_tag_q <= run_tag;
    if (finish & run_remove) begin
      gone_tag_q <= run_tag;
      gone_channel_q <= run_channel;
      gone_handle_q <= run_handle;
      gone_early_q <= run_early;
    end
  end

  // completion: find the members, push the record, release in slot order
  wire [5:0] slot_first = lowest32(comp_member_vec & slot_hit_vec);
  wire [2:0] mask_count = {2'd0, comp_mask[0]} + {2'd0, comp_mask[1]} + {2'd0, comp_mask[2]} + {2'd0, comp_mask[3]} + {2'd0, comp_mask[4]} + {2'd0, comp_mask[5]} + {2'd0, comp_mask[6]};
  wire       space_ok = cq_space_q & ({3'd0, mask_count} + 6'd1 <= rel_space_q);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_state <= C_IDLE;
      comp_slot <= 3'd0;
      comp_mask <= 7'd0;
      comp_release_request <= 1'b0;
      comp_release_last <= 1'b0;
      cq_push <= 1'b0;
    end else begin
      cq_push <= (comp_state == C_CHECK) & space_ok;

      case (comp_state)
        C_IDLE: begin
          if (start_completion)
            comp_state <= C_SCAN;
        end
        C_SCAN: begin
          comp_slot <= 3'd0;
          comp_mask <= 7'd0;
          comp_state <= C_MASK;
        end
        C_MASK: begin
          comp_mask <= comp_mask | ({6'd0, slot_first[5]} << comp_slot);
          comp_slot <= comp_slot + 3'd1;
          if (comp_slot == 3'd6)
            comp_state <= C_CHECK;
        end
        C_CHECK: begin
          comp_slot <= 3'd0;
          if (space_ok)
            comp_state <= C_RELEASE;
        end
        C_RELEASE: begin
          if (take_release) begin
            comp_release_request <= 1'b0;
            comp_slot <= comp_slot + 3'd1;
            if (comp_release_last)
              comp_state <= C_WAIT;
          end else if (!comp_release_request) begin
            if (comp_slot == 3'd7) begin
              comp_release_request <= 1'b1;
              comp_release_last <= 1'b1;
            end else if (slot_first[5]) begin
              comp_release_request <= 1'b1;
              comp_release_last <= 1'b0;
            end else begin
              comp_slot <= comp_slot + 3'd1;
            end
          end
        end
        default: begin
          if (s4_release & s4_last)
            comp_state <= C_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (start_completion) begin
      comp_seq <= entry_seq;
      comp_tag <= s4_tag;
    end

    if ((comp_state == C_RELEASE) & ~comp_release_request)
      comp_release_tag <= (comp_slot == 3'd7) ? comp_tag : slot_first[4:0];
  end

  assign cq_data = {comp_mask, comp_seq};

  // Firmware may acknowledge the record before the last handle is released.
  // The number stays closed until the completion is idle, because a stripe
  // that reopened it would put its own entries into the slot search above.
  assign comp_holds_next = (comp_state != C_IDLE) & (comp_seq == next_seq);

  // drain once the parity command has been taken by its channel
  assign parity_issued = (|acc_parity) & iss_valid[par_channel] & (iss_tag[5*par_channel +: 5] == par_tag);
  assign drain_acc = par_acc;
  assign drain_tag = par_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drain_start <= 1'b0;
    else
      drain_start <= parity_issued;
  end

  // read-check lookups
  assign lk_ok = check_vec[lk_tag];
  assign lk_wait = wait_vec[lk_tag];
  assign lk_handle = handle_bus[16*lk_tag +: 16];
  assign fb_check = check_vec[fb_tag];
  assign fb_wait = wait_vec[fb_tag];

  // a read-check result from its grant until its entry write
  assign res_busy = |result_flight;

endmodule
