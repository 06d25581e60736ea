// Relocation unit. Every channel keeps a four-entry free list, a spare block
// that has been read as good in the bad-block map, and a current block that
// hands out its pages in order. Mark-bad writes take the map port first,
// firmware comes next, and spare checks use the cycles left over. Member table
// writes always win their port, so they go straight to the macro and firmware
// reads of the table wait only for them.
module pvr_relocation (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  output wire [7:0]  loc_avail,
  input  wire        loc_take,
  input  wire [2:0]  loc_channel,
  output wire [23:0] loc_row,
  input  wire        mark_valid,
  input  wire [2:0]  mark_channel,
  input  wire [10:0] mark_block,
  input  wire        mt_valid,
  input  wire [7:0]  mt_index,
  input  wire [31:0] mt_data,
  output wire        mt_ready,
  input  wire        fb_valid,
  input  wire [2:0]  fb_channel,
  input  wire [10:0] fb_block,
  output wire [23:0] free_level,
  output wire [7:0]  spare_valid,
  input  wire        fw_req,
  input  wire        fw_sel,
  input  wire        fw_write,
  input  wire [8:0]  fw_index,
  input  wire [31:0] fw_wdata,
  output wire        fw_ack,
  output wire [31:0] fw_rdata,
  output wire        err_valid,
  output wire [3:0]  err_code,
  output wire [4:0]  err_tag,
  output wire [2:0]  err_channel,
  output wire [15:0] err_info,
  input  wire        err_ready
);

  integer k;
  integer b;

  // firmware request
  reg         fw_pending;
  reg         fw_sel_q;
  reg         fw_write_q;
  wire        fw_clk;
  reg  [8:0]  fw_index_q;
  reg  [31:0] fw_wdata_q;

  reg         fw_map_issue;
  reg         fw_map_read;
  reg         fw_map_done;
  reg         fw_table_issue;
  reg         fw_table_read;
  reg         fw_table_done;

  wire fw_map_wait = fw_pending && !fw_sel_q;
  wire fw_map_go = fw_map_wait && !mark_valid;
  wire fw_table_wait = fw_pending && fw_sel_q;
  wire fw_table_go = fw_table_wait && !mt_valid;

  // The register file may hold fw_req until fw_ack, so a request is taken
  // only once the previous one has been answered, ack cycle included.
  wire fw_busy = fw_pending || fw_map_issue || fw_map_read || fw_map_done ||
                 fw_table_issue || fw_table_read || fw_table_done;
  wire fw_accept = fw_req && !fw_busy;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_pending <= 1'b0;
      fw_sel_q <= 1'b0;
      fw_write_q <= 1'b0;
    end else begin
      if (fw_accept)
        fw_pending <= 1'b1;
      else if (fw_map_go || fw_table_go)
        fw_pending <= 1'b0;

      if (fw_accept) begin
        fw_sel_q <= fw_sel;
        fw_write_q <= fw_write;
      end
    end
  end

  pvr_clock_gate u_fw_gate (
    .clk        (clk),
    .enable     (fw_accept),
    .test_mode  (test_mode),
    .gclk       (fw_clk)
  );

  always @(posedge fw_clk) begin
    fw_index_q <= fw_index;
    fw_wdata_q <= fw_wdata;
  end

  // spare check pipeline
  reg         chk_issue;
  reg         chk_read;
  reg         chk_decide;
  reg  [2:0]  chk_channel;
  reg  [10:0] chk_block;
  reg         chk_marked;
  wire [7:0]  chk_need;
  wire [87:0] head_blocks;
  reg  [31:0] map_word;

  wire chk_busy = chk_issue || chk_read || chk_decide;
  wire chk_start = !mark_valid && !fw_map_wait && !chk_busy && (chk_need != 8'd0);

  // lowest channel that needs a spare
  wire [7:0] pick_onehot = chk_need & (~chk_need + 8'd1);
  reg  [2:0]  pick_channel;
  reg  [10:0] pick_block;

  always @(*) begin
    pick_channel = 3'd0;
    pick_block = 11'd0;
    for (k = 0; k < 8; k = k + 1) begin
      pick_channel = pick_channel | ({3{pick_onehot[k]}} & k[2:0]);
      pick_block = pick_block | ({11{pick_onehot[k]}} & head_blocks[11*k +: 11]);
    end
  end

  // A mark of the block under check that lands after its map read counts as
  // bad, because the read did not see it.
  wire chk_mark_hit = mark_valid && (mark_channel == chk_channel) && (mark_block == chk_block);
  wire chk_bad = map_word[chk_block[4:0]] || chk_marked || chk_mark_hit;

  // error report
  reg         err_valid_q;
  reg         err_bad_spare;
  reg  [2:0]  err_channel_q;
  reg  [10:0] err_block_q;
  reg         drop_pending;
  reg  [2:0]  drop_channel;
  reg  [10:0] drop_block;
  wire [7:0]  push_dropped;

  wire err_free = !err_valid_q || err_ready;
  wire any_dropped = (push_dropped != 8'd0);

  // A bad spare waits for a free report register and is checked again later.
  wire chk_accept = chk_decide && !chk_bad;
  wire chk_reject = chk_decide && chk_bad && err_free && !any_dropped && !drop_pending;
  wire chk_pop = chk_accept || chk_reject;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chk_issue <= 1'b0;
      chk_read <= 1'b0;
      chk_decide <= 1'b0;
      chk_channel <= 3'd0;
      chk_block <= 11'd0;
      chk_marked <= 1'b0;
    end else begin
      chk_issue <= chk_start;
      chk_read <= chk_issue;
      chk_decide <= chk_read;

      if (chk_start) begin
        chk_channel <= pick_channel;
        chk_block <= pick_block;
      end

      if (chk_start)
        chk_marked <= 1'b0;
      else if (chk_mark_hit)
        chk_marked <= 1'b1;
    end
  end

  // channel allocators
  wire [87:0] cur_blocks;
  wire [47:0] cur_pages;
  wire [87:0] spare_blocks;
  wire [7:0]  cur_ok;

  genvar c;
  genvar e;

  generate
    for (c = 0; c < 8; c = c + 1) begin : g_channel
      reg  [1:0]  list_write_ptr;
      reg  [1:0]  list_read_ptr;
      reg  [2:0]  list_count;
      wire [43:0] list_words;
      reg  [10:0] list_head;
      reg         spare_valid_q;
      wire        spare_clk;
      reg  [10:0] spare_block;
      reg         cur_valid;
      reg  [5:0]  cur_page;
      wire        cur_clk;
      reg  [10:0] cur_block;

      wire push = fb_valid && (fb_channel == c);
      wire list_full = (list_count == 3'd4);
      wire list_push = push && !list_full;
      wire list_pop = chk_pop && (chk_channel == c);
      wire accept = chk_accept && (chk_channel == c);

      // marks and takes in this cycle
      wire mark_here = mark_valid && (mark_channel == c);
      wire hit_cur = mark_here && (mark_block == cur_block);
      wire hit_spare = mark_here && (mark_block == spare_block);
      wire spare_ok = spare_valid_q && !hit_spare;
      wire take = loc_take && (loc_channel == c);
      wire take_cur = take && cur_ok[c];
      wire promote = !cur_ok[c] && spare_ok;

      assign cur_ok[c] = cur_valid && !hit_cur;
      assign loc_avail[c] = cur_ok[c] || spare_ok;
      assign push_dropped[c] = push && list_full;

      // free list
      for (e = 0; e < 4; e = e + 1) begin : g_list
        wire entry_clk;
        reg  [10:0] entry_block;

        pvr_clock_gate u_gate (
          .clk        (clk),
          .enable     (list_push && (list_write_ptr == e)),
          .test_mode  (test_mode),
          .gclk       (entry_clk)
        );

        always @(posedge entry_clk)
          entry_block <= fb_block;

        assign list_words[11*e +: 11] = entry_block;
      end

      always @(*) begin
        case (list_read_ptr)
          2'd0: list_head = list_words[10:0];
          2'd1: list_head = list_words[21:11];
          2'd2: list_head = list_words[32:22];
          default: list_head = list_words[43:33];
        endcase
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          list_write_ptr <= 2'd0;
          list_read_ptr <= 2'd0;
          list_count <= 3'd0;
        end else begin
          if (list_push)
            list_write_ptr <= list_write_ptr + 2'd1;
          if (list_pop)
            list_read_ptr <= list_read_ptr + 2'd1;

          if (list_push && !list_pop)
            list_count <= list_count + 3'd1;
          else if (list_pop && !list_push)
            list_count <= list_count - 3'd1;
        end
      end

      // spare block
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          spare_valid_q <= 1'b0;
        else if (accept)
          spare_valid_q <= 1'b1;
        else if (promote || hit_spare)
          spare_valid_q <= 1'b0;
      end

      pvr_clock_gate u_spare_gate (
        .clk        (clk),
        .enable     (accept),
        .test_mode  (test_mode),
        .gclk       (spare_clk)
      );

      always @(posedge spare_clk)
        spare_block <= chk_block;

      // The spare becomes current as soon as the current block is used up
      // or marked. A take in that cycle gets page 0 of the spare.
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          cur_valid <= 1'b0;
          cur_page <= 6'd0;
        end else if (promote) begin
          cur_valid <= 1'b1;
          cur_page <= {5'd0, take};
        end else if (take_cur) begin
          cur_page <= cur_page + 6'd1;
          if (cur_page == 6'd63)
            cur_valid <= 1'b0;
        end else if (hit_cur) begin
          cur_valid <= 1'b0;
        end
      end

      pvr_clock_gate u_cur_gate (
        .clk        (clk),
        .enable     (promote),
        .test_mode  (test_mode),
        .gclk       (cur_clk)
      );

      always @(posedge cur_clk)
        cur_block <= spare_block;

      assign chk_need[c] = !spare_valid_q && (list_count != 3'd0);
      assign head_blocks[11*c +: 11] = list_head;
      assign cur_blocks[11*c +: 11] = cur_block;
      assign cur_pages[6*c +: 6] = cur_page;
      assign spare_blocks[11*c +: 11] = spare_block;
      assign free_level[3*c +: 3] = list_count;
      assign spare_valid[c] = spare_valid_q;
    end
  endgenerate

  // location for the channel being taken from
  wire [7:0] take_onehot = 8'd1 << loc_channel;
  reg         sel_cur_ok;
  reg  [10:0] sel_cur_block;
  reg  [5:0]  sel_cur_page;
  reg  [10:0] sel_spare_block;

  always @(*) begin
    sel_cur_ok = 1'b0;
    sel_cur_block = 11'd0;
    sel_cur_page = 6'd0;
    sel_spare_block = 11'd0;
    for (k = 0; k < 8; k = k + 1) begin
      sel_cur_ok = sel_cur_ok | (take_onehot[k] & cur_ok[k]);
      sel_cur_block = sel_cur_block | ({11{take_onehot[k]}} & cur_blocks[11*k +: 11]);
      sel_cur_page = sel_cur_page | ({6{take_onehot[k]}} & cur_pages[6*k +: 6]);
      sel_spare_block = sel_spare_block | ({11{take_onehot[k]}} & spare_blocks[11*k +: 11]);
    end
  end

  assign loc_row = sel_cur_ok ? {7'd0, sel_cur_block, sel_cur_page} : {7'd0, sel_spare_block, 6'd0};

  // bad-block map port: marks, then firmware, then spare checks
  reg         map_en;
  reg         map_we;
  reg  [8:0]  map_addr;
  reg  [31:0] map_din;
  reg  [31:0] map_bm;
  wire [31:0] map_dout;
  wire        map_capture_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_en <= 1'b0;
      map_we <= 1'b0;
      fw_map_issue <= 1'b0;
      fw_map_read <= 1'b0;
      fw_map_done <= 1'b0;
    end else begin
      map_en <= mark_valid || fw_map_go || chk_start;
      map_we <= mark_valid || (fw_map_go && fw_write_q);
      fw_map_issue <= fw_map_go;
      fw_map_read <= fw_map_issue;
      fw_map_done <= fw_map_read;
    end
  end

  // A mark writes only its own bit through the mask, so it needs no read
  // first and two marks to one word in consecutive cycles both stay set.
  always @(posedge clk) begin
    if (mark_valid)
      map_addr <= {mark_channel, mark_block[10:5]};
    else if (fw_map_wait)
      map_addr <= fw_index_q;
    else
      map_addr <= {pick_channel, pick_block[10:5]};

    map_din <= fw_wdata_q | {32{mark_valid}};

    for (b = 0; b < 32; b = b + 1)
      map_bm[b] <= !mark_valid || (mark_block[4:0] == b[4:0]);
  end

  pvr_sram_1p512x32 u_bad_block_map (
    .clk        (clk),
    .test_mode  (test_mode),
    .en         (map_en),
    .we         (map_we),
    .addr       (map_addr),
    .din        (map_din),
    .bm         (map_bm),
    .dout       (map_dout)
  );

  pvr_clock_gate u_map_capture_gate (
    .clk        (clk),
    .enable     (chk_read || fw_map_read),
    .test_mode  (test_mode),
    .gclk       (map_capture_clk)
  );

  always @(posedge map_capture_clk)
    map_word <= map_dout;

  // member table port: writes never wait, firmware reads fill the gaps
  reg         table_en;
  reg         table_we;
  reg  [7:0]  table_addr;
  reg  [31:0] table_din;
  wire [31:0] table_dout;
  wire        table_capture_clk;
  reg  [31:0] table_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_en <= 1'b0;
      table_we <= 1'b0;
      fw_table_issue <= 1'b0;
      fw_table_read <= 1'b0;
      fw_table_done <= 1'b0;
    end else begin
      table_en <= mt_valid || fw_table_go;
      table_we <= mt_valid;
      fw_table_issue <= fw_table_go;
      fw_table_read <= fw_table_issue;
      fw_table_done <= fw_table_read;
    end
  end

  always @(posedge clk) begin
    table_addr <= mt_valid ? mt_index : fw_index_q[7:0];
    table_din <= mt_data;
  end

  pvr_sram_1p256x32 u_member_table (
    .clk        (clk),
    .test_mode  (test_mode),
    .en         (table_en),
    .we         (table_we),
    .addr       (table_addr),
    .din        (table_din),
    .dout       (table_dout)
  );

  pvr_clock_gate u_table_capture_gate (
    .clk        (clk),
    .enable     (fw_table_read),
    .test_mode  (test_mode),
    .gclk       (table_capture_clk)
  );

  always @(posedge table_capture_clk)
    table_word <= table_dout;

  assign mt_ready = 1'b1;

  // firmware answer
  assign fw_ack = fw_map_done || fw_table_done;
  assign fw_rdata = fw_table_done ? table_word : map_word;

  // error report
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid_q <= 1'b0;
      err_bad_spare <= 1'b0;
      err_channel_q <= 3'd0;
      err_block_q <= 11'd0;
    end else if (err_free) begin
      if (drop_pending) begin
        err_valid_q <= 1'b1;
        err_bad_spare <= 1'b0;
        err_channel_q <= drop_channel;
        err_block_q <= drop_block;
      end else if (any_dropped) begin
        err_valid_q <= 1'b1;
        err_bad_spare <= 1'b0;
        err_channel_q <= fb_channel;
        err_block_q <= fb_block;
      end else if (chk_reject) begin
        err_valid_q <= 1'b1;
        err_bad_spare <= 1'b1;
        err_channel_q <= chk_channel;
        err_block_q <= chk_block;
      end else begin
        err_valid_q <= 1'b0;
      end
    end
  end

  // A dropped push that finds the report register busy waits here. Pushes
  // come through the register port several cycles apart, so one is enough.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
      drop_channel <= 3'd0;
      drop_block <= 11'd0;
    end else if (any_dropped && (drop_pending || !err_free)) begin
      drop_pending <= 1'b1;
      drop_channel <= fb_channel;
      drop_block <= fb_block;
    end else if (err_free) begin
      drop_pending <= 1'b0;
    end
  end

  assign err_valid = err_valid_q;
  assign err_code = {3'b101, err_bad_spare};
  assign err_tag = 5'd0;
  assign err_channel = err_channel_q;
  assign err_info = {5'd0, err_block_q};

endmodule
