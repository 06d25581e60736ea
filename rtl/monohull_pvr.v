module monohull_pvr #(
  parameter REISSUE_DEPTH = 2
) (
  input  wire        clk_core,
  input  wire        hclk,
  input  wire        rst_core_n,
  input  wire        hresetn,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out,
  output wire [47:0] cmd0_data,
  output wire        cmd0_valid,
  input  wire        cmd0_ready,
  input  wire [15:0] sts0_data,
  input  wire        sts0_valid,
  output wire        sts0_ready,
  output wire [47:0] cmd1_data,
  output wire        cmd1_valid,
  input  wire        cmd1_ready,
  input  wire [15:0] sts1_data,
  input  wire        sts1_valid,
  output wire        sts1_ready,
  output wire [47:0] cmd2_data,
  output wire        cmd2_valid,
  input  wire        cmd2_ready,
  input  wire [15:0] sts2_data,
  input  wire        sts2_valid,
  output wire        sts2_ready,
  output wire [47:0] cmd3_data,
  output wire        cmd3_valid,
  input  wire        cmd3_ready,
  input  wire [15:0] sts3_data,
  input  wire        sts3_valid,
  output wire        sts3_ready,
  output wire [47:0] cmd4_data,
  output wire        cmd4_valid,
  input  wire        cmd4_ready,
  input  wire [15:0] sts4_data,
  input  wire        sts4_valid,
  output wire        sts4_ready,
  output wire [47:0] cmd5_data,
  output wire        cmd5_valid,
  input  wire        cmd5_ready,
  input  wire [15:0] sts5_data,
  input  wire        sts5_valid,
  output wire        sts5_ready,
  output wire [47:0] cmd6_data,
  output wire        cmd6_valid,
  input  wire        cmd6_ready,
  input  wire [15:0] sts6_data,
  input  wire        sts6_valid,
  output wire        sts6_ready,
  output wire [47:0] cmd7_data,
  output wire        cmd7_valid,
  input  wire        cmd7_ready,
  input  wire [15:0] sts7_data,
  input  wire        sts7_valid,
  output wire        sts7_ready,
  input  wire [63:0] wr_data,
  input  wire        wr_last,
  input  wire        wr_valid,
  output wire        wr_ready,
  input  wire [63:0] rb_data,
  input  wire [4:0]  rb_tag,
  input  wire        rb_last,
  input  wire        rb_valid,
  output wire        rb_ready,
  output wire [63:0] par_data,
  output wire [4:0]  par_tag,
  output wire        par_last,
  output wire        par_valid,
  input  wire        par_ready,
  output wire        axi_arid,
  output wire [31:0] axi_araddr,
  output wire [7:0]  axi_arlen,
  output wire [2:0]  axi_arsize,
  output wire [1:0]  axi_arburst,
  output wire        axi_arvalid,
  input  wire        axi_arready,
  input  wire        axi_rid,
  input  wire [63:0] axi_rdata,
  input  wire [1:0]  axi_rresp,
  input  wire        axi_rlast,
  input  wire        axi_rvalid,
  output wire        axi_rready,
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output wire        irq
);

  // resets and their copies in the other domain
  wire rst_n;
  wire hrst_n;
  wire core_rst_in_h_n;
  wire h_rst_in_core_n;

  pvr_reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_n)
  );

  pvr_reset_sync u_rst_h (
    .clk        (hclk),
    .rst_in_n   (hresetn),
    .test_mode  (test_mode),
    .rst_out_n  (hrst_n)
  );

  pvr_reset_sync u_rst_core_in_h (
    .clk        (hclk),
    .rst_in_n   (rst_core_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_in_h_n)
  );

  pvr_reset_sync u_rst_h_in_core (
    .clk        (clk_core),
    .rst_in_n   (hresetn),
    .test_mode  (test_mode),
    .rst_out_n  (h_rst_in_core_n)
  );

  // register path
  wire        h_req;
  wire        h_write;
  wire [9:0]  h_addr;
  wire [31:0] h_wdata;
  wire        h_done;
  wire        h_err;
  wire [31:0] h_rdata;
  wire        c_req;
  wire        c_write;
  wire [9:0]  c_addr;
  wire [31:0] c_wdata;
  wire        c_ack;
  wire [31:0] c_rdata;
  wire        irq_level;

  pvr_ahb_slave u_ahb (
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .core_rst_n     (core_rst_in_h_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .h_req          (h_req),
    .h_write        (h_write),
    .h_addr         (h_addr),
    .h_wdata        (h_wdata),
    .h_done         (h_done),
    .h_err          (h_err),
    .h_rdata        (h_rdata),
    .irq_level      (irq_level),
    .irq            (irq)
  );

  pvr_reg_bridge u_bridge (
    .hclk             (hclk),
    .hrst_n           (hrst_n),
    .core_rst_in_h_n  (core_rst_in_h_n),
    .h_req            (h_req),
    .h_write          (h_write),
    .h_addr           (h_addr),
    .h_wdata          (h_wdata),
    .h_done           (h_done),
    .h_err            (h_err),
    .h_rdata          (h_rdata),
    .clk              (clk_core),
    .rst_n            (rst_n),
    .h_rst_in_core_n  (h_rst_in_core_n),
    .c_req            (c_req),
    .c_write          (c_write),
    .c_addr           (c_addr),
    .c_wdata          (c_wdata),
    .c_ack            (c_ack),
    .c_rdata          (c_rdata)
  );

  // configuration and queues
  wire        cfg_enable;
  wire        cfg_parity_rotate;
  wire [2:0]  cfg_parity_channel;
  wire [15:0] cfg_threshold;
  wire [3:0]  cfg_retry_limit;
  wire        flush;
  wire        parity_restart;
  wire [4:0]  parity_restart_tag;
  wire        ph_valid;
  wire [15:0] ph_handle;
  wire        ph_pop;
  wire        cq_push;
  wire [11:0] cq_data;
  wire        cq_space;
  wire        rel_push;
  wire [15:0] rel_handle;
  wire [5:0]  rel_space;
  wire        seq_ack;
  wire [4:0]  seq_ack_seq;
  wire        ev_verified;
  wire        ev_relocated;
  wire        ev_read_fail;
  wire        ev_completed;
  wire        fb_valid;
  wire [2:0]  fb_channel;
  wire [10:0] fb_block;
  wire [23:0] free_level;
  wire [7:0]  spare_valid;
  wire        fw_req;
  wire        fw_sel;
  wire        fw_write;
  wire [8:0]  fw_index;
  wire [31:0] fw_wdata;
  wire        fw_ack;
  wire [31:0] fw_rdata;

  // error reports, one port a source
  wire        ing_err_valid;
  wire [3:0]  ing_err_code;
  wire [4:0]  ing_err_tag;
  wire [2:0]  ing_err_channel;
  wire [15:0] ing_err_info;
  wire        ing_err_ready;
  wire        trk_err_valid;
  wire [3:0]  trk_err_code;
  wire [4:0]  trk_err_tag;
  wire [2:0]  trk_err_channel;
  wire [15:0] trk_err_info;
  wire        trk_err_ready;
  wire        rck_err_valid;
  wire [3:0]  rck_err_code;
  wire [4:0]  rck_err_tag;
  wire [2:0]  rck_err_channel;
  wire [15:0] rck_err_info;
  wire        rck_err_ready;
  wire        rel_err_valid;
  wire [3:0]  rel_err_code;
  wire [4:0]  rel_err_tag;
  wire [2:0]  rel_err_channel;
  wire [15:0] rel_err_info;
  wire        rel_err_ready;

  pvr_regfile u_regs (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .c_req               (c_req),
    .c_write             (c_write),
    .c_addr              (c_addr),
    .c_wdata             (c_wdata),
    .c_ack               (c_ack),
    .c_rdata             (c_rdata),
    .irq_level           (irq_level),
    .cfg_enable          (cfg_enable),
    .cfg_parity_rotate   (cfg_parity_rotate),
    .cfg_parity_channel  (cfg_parity_channel),
    .cfg_threshold       (cfg_threshold),
    .cfg_retry_limit     (cfg_retry_limit),
    .flush               (flush),
    .parity_restart      (parity_restart),
    .parity_restart_tag  (parity_restart_tag),
    .ph_valid            (ph_valid),
    .ph_handle           (ph_handle),
    .ph_pop              (ph_pop),
    .cq_push             (cq_push),
    .cq_data             (cq_data),
    .cq_space            (cq_space),
    .rel_push            (rel_push),
    .rel_handle          (rel_handle),
    .rel_space           (rel_space),
    .seq_ack             (seq_ack),
    .seq_ack_seq         (seq_ack_seq),
    .ev_verified         (ev_verified),
    .ev_relocated        (ev_relocated),
    .ev_read_fail        (ev_read_fail),
    .ev_completed        (ev_completed),
    .fb_valid            (fb_valid),
    .fb_channel          (fb_channel),
    .fb_block            (fb_block),
    .free_level          (free_level),
    .spare_valid         (spare_valid),
    .fw_req              (fw_req),
    .fw_sel              (fw_sel),
    .fw_write            (fw_write),
    .fw_index            (fw_index),
    .fw_wdata            (fw_wdata),
    .fw_ack              (fw_ack),
    .fw_rdata            (fw_rdata),
    .ing_err_valid       (ing_err_valid),
    .ing_err_code        (ing_err_code),
    .ing_err_tag         (ing_err_tag),
    .ing_err_channel     (ing_err_channel),
    .ing_err_info        (ing_err_info),
    .ing_err_ready       (ing_err_ready),
    .trk_err_valid       (trk_err_valid),
    .trk_err_code        (trk_err_code),
    .trk_err_tag         (trk_err_tag),
    .trk_err_channel     (trk_err_channel),
    .trk_err_info        (trk_err_info),
    .trk_err_ready       (trk_err_ready),
    .rck_err_valid       (rck_err_valid),
    .rck_err_code        (rck_err_code),
    .rck_err_tag         (rck_err_tag),
    .rck_err_channel     (rck_err_channel),
    .rck_err_info        (rck_err_info),
    .rck_err_ready       (rck_err_ready),
    .rel_err_valid       (rel_err_valid),
    .rel_err_code        (rel_err_code),
    .rel_err_tag         (rel_err_tag),
    .rel_err_channel     (rel_err_channel),
    .rel_err_info        (rel_err_info),
    .rel_err_ready       (rel_err_ready)
  );

  // host ingress
  wire        adm_valid;
  wire [2:0]  adm_channel;
  wire [15:0] adm_handle;
  wire [23:0] adm_row;
  wire        adm_grant;
  wire [4:0]  adm_tag;
  wire [1:0]  adm_acc;
  wire        hb_valid;
  wire [63:0] hb_data;
  wire [8:0]  hb_addr;
  wire [1:0]  hb_acc;
  wire        page_done;
  wire [4:0]  page_done_tag;
  wire        page_late;
  wire        page_early;
  wire [4:0]  page_early_tag;
  wire [9:0]  page_early_beats;
  wire        host_busy;

  pvr_host_ingress u_ingress (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .enable            (cfg_enable),
    .wr_data           (wr_data),
    .wr_last           (wr_last),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .adm_valid         (adm_valid),
    .adm_channel       (adm_channel),
    .adm_handle        (adm_handle),
    .adm_row           (adm_row),
    .adm_grant         (adm_grant),
    .adm_tag           (adm_tag),
    .adm_acc           (adm_acc),
    .hb_valid          (hb_valid),
    .hb_data           (hb_data),
    .hb_addr           (hb_addr),
    .hb_acc            (hb_acc),
    .page_done         (page_done),
    .page_done_tag     (page_done_tag),
    .page_late         (page_late),
    .page_early        (page_early),
    .page_early_tag    (page_early_tag),
    .page_early_beats  (page_early_beats),
    .host_busy         (host_busy),
    .err_valid         (ing_err_valid),
    .err_code          (ing_err_code),
    .err_tag           (ing_err_tag),
    .err_channel       (ing_err_channel),
    .err_info          (ing_err_info),
    .err_ready         (ing_err_ready)
  );

  // AXI4 reader
  wire        pass_hold;
  wire        rc_busy;
  wire        rc_ar_valid;
  wire [31:0] rc_ar_addr;
  wire        rc_ar_ready;
  wire        ps_ar_valid;
  wire [31:0] ps_ar_addr;
  wire [7:0]  ps_ar_len;
  wire        ps_ar_ready;
  wire        rc_r_valid;
  wire        ps_r_valid;
  wire [63:0] r_data;
  wire        r_last;
  wire        r_err;

  pvr_axi_reader u_axi (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .pass_hold     (pass_hold),
    .rc_busy       (rc_busy),
    .rc_ar_valid   (rc_ar_valid),
    .rc_ar_addr    (rc_ar_addr),
    .rc_ar_ready   (rc_ar_ready),
    .ps_ar_valid   (ps_ar_valid),
    .ps_ar_addr    (ps_ar_addr),
    .ps_ar_len     (ps_ar_len),
    .ps_ar_ready   (ps_ar_ready),
    .rc_r_valid    (rc_r_valid),
    .ps_r_valid    (ps_r_valid),
    .r_data        (r_data),
    .r_last        (r_last),
    .r_err         (r_err)
  );

  // read check
  wire [4:0]  lk_tag;
  wire        lk_ok;
  wire        lk_wait;
  wire [15:0] lk_handle;
  wire [4:0]  fb_tag;
  wire        fb_check;
  wire        fb_wait;
  wire        res_busy;
  wire        res_valid;
  wire [4:0]  res_tag;
  wire        res_fail;
  wire        res_ready;

  pvr_read_check u_rcheck (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rb_data      (rb_data),
    .rb_tag       (rb_tag),
    .rb_last      (rb_last),
    .rb_valid     (rb_valid),
    .rb_ready     (rb_ready),
    .threshold    (cfg_threshold),
    .pass_hold    (pass_hold),
    .lk_tag       (lk_tag),
    .lk_ok        (lk_ok),
    .lk_wait      (lk_wait),
    .lk_handle    (lk_handle),
    .fb_tag       (fb_tag),
    .fb_check     (fb_check),
    .fb_wait      (fb_wait),
    .rc_ar_valid  (rc_ar_valid),
    .rc_ar_addr   (rc_ar_addr),
    .rc_ar_ready  (rc_ar_ready),
    .rc_r_valid   (rc_r_valid),
    .r_data       (r_data),
    .r_last       (r_last),
    .r_err        (r_err),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_fail     (res_fail),
    .res_ready    (res_ready),
    .res_busy     (res_busy),
    .err_valid    (rck_err_valid),
    .err_code     (rck_err_code),
    .err_tag      (rck_err_tag),
    .err_channel  (rck_err_channel),
    .err_info     (rck_err_info),
    .err_ready    (rck_err_ready)
  );

  // parity engine
  wire        pass_start;
  wire [15:0] pass_handle;
  wire [9:0]  pass_beats;
  wire        pass_out_en;
  wire [1:0]  pass_out_acc;
  wire        pass_in_en;
  wire [1:0]  pass_in_acc;
  wire        pass_done;
  wire        pass_err;
  wire        drain_start;
  wire [1:0]  drain_acc;
  wire [4:0]  drain_tag;
  wire        drain_done;
  wire [2:0]  clear_start;
  wire [2:0]  clear_done;

  pvr_parity_engine u_parity (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .hb_valid      (hb_valid),
    .hb_data       (hb_data),
    .hb_addr       (hb_addr),
    .hb_acc        (hb_acc),
    .pass_start    (pass_start),
    .pass_handle   (pass_handle),
    .pass_beats    (pass_beats),
    .pass_out_en   (pass_out_en),
    .pass_out_acc  (pass_out_acc),
    .pass_in_en    (pass_in_en),
    .pass_in_acc   (pass_in_acc),
    .pass_done     (pass_done),
    .pass_err      (pass_err),
    .ps_ar_valid   (ps_ar_valid),
    .ps_ar_addr    (ps_ar_addr),
    .ps_ar_len     (ps_ar_len),
    .ps_ar_ready   (ps_ar_ready),
    .ps_r_valid    (ps_r_valid),
    .r_data        (r_data),
    .r_err         (r_err),
    .drain_start   (drain_start),
    .drain_acc     (drain_acc),
    .drain_tag     (drain_tag),
    .drain_done    (drain_done),
    .clear_start   (clear_start),
    .clear_done    (clear_done),
    .par_data      (par_data),
    .par_tag       (par_tag),
    .par_last      (par_last),
    .par_valid     (par_valid),
    .par_ready     (par_ready)
  );

  // relocation, bad-block map and member table
  wire [7:0]  loc_avail;
  wire        loc_take;
  wire [2:0]  loc_channel;
  wire [23:0] loc_row;
  wire        mark_valid;
  wire [2:0]  mark_channel;
  wire [10:0] mark_block;
  wire        mt_valid;
  wire [7:0]  mt_index;
  wire [31:0] mt_data;
  wire        mt_ready;

  pvr_relocation u_reloc (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .loc_avail     (loc_avail),
    .loc_take      (loc_take),
    .loc_channel   (loc_channel),
    .loc_row       (loc_row),
    .mark_valid    (mark_valid),
    .mark_channel  (mark_channel),
    .mark_block    (mark_block),
    .mt_valid      (mt_valid),
    .mt_index      (mt_index),
    .mt_data       (mt_data),
    .mt_ready      (mt_ready),
    .fb_valid      (fb_valid),
    .fb_channel    (fb_channel),
    .fb_block      (fb_block),
    .free_level    (free_level),
    .spare_valid   (spare_valid),
    .fw_req        (fw_req),
    .fw_sel        (fw_sel),
    .fw_write      (fw_write),
    .fw_index      (fw_index),
    .fw_wdata      (fw_wdata),
    .fw_ack        (fw_ack),
    .fw_rdata      (fw_rdata),
    .err_valid     (rel_err_valid),
    .err_code      (rel_err_code),
    .err_tag       (rel_err_tag),
    .err_channel   (rel_err_channel),
    .err_info      (rel_err_info),
    .err_ready     (rel_err_ready)
  );

  // channel retry sequencers
  wire [47:0]  cmd_data_all [0:7];
  wire [7:0]   cmd_valid_all;
  wire [7:0]   cmd_ready_all;
  wire [15:0]  sts_data_all [0:7];
  wire [7:0]   sts_valid_all;
  wire [7:0]   sts_ready_all;
  wire [7:0]   st_valid;
  wire [39:0]  st_tag;
  wire [7:0]   st_fail;
  wire [7:0]   st_grant;
  wire [7:0]   st_took;
  wire [39:0]  st_took_tag;
  wire [7:0]   nc_write;
  wire [47:0]  nc_data;
  wire [7:0]   nc_empty;
  wire [7:0]   rq_write;
  wire [47:0]  rq_data;
  wire         rq_eligible;
  wire [23:0]  rq_count;
  wire [7:0]   rq_mark;
  wire [4:0]   rq_mark_tag;
  wire [7:0]   iss_valid;
  wire [39:0]  iss_tag;

  assign cmd0_data = cmd_data_all[0];
  assign cmd1_data = cmd_data_all[1];
  assign cmd2_data = cmd_data_all[2];
  assign cmd3_data = cmd_data_all[3];
  assign cmd4_data = cmd_data_all[4];
  assign cmd5_data = cmd_data_all[5];
  assign cmd6_data = cmd_data_all[6];
  assign cmd7_data = cmd_data_all[7];
  assign {cmd7_valid, cmd6_valid, cmd5_valid, cmd4_valid, cmd3_valid, cmd2_valid, cmd1_valid, cmd0_valid} = cmd_valid_all;
  assign cmd_ready_all = {cmd7_ready, cmd6_ready, cmd5_ready, cmd4_ready, cmd3_ready, cmd2_ready, cmd1_ready, cmd0_ready};
  assign sts_data_all[0] = sts0_data;
  assign sts_data_all[1] = sts1_data;
  assign sts_data_all[2] = sts2_data;
  assign sts_data_all[3] = sts3_data;
  assign sts_data_all[4] = sts4_data;
  assign sts_data_all[5] = sts5_data;
  assign sts_data_all[6] = sts6_data;
  assign sts_data_all[7] = sts7_data;
  assign sts_valid_all = {sts7_valid, sts6_valid, sts5_valid, sts4_valid, sts3_valid, sts2_valid, sts1_valid, sts0_valid};
  assign {sts7_ready, sts6_ready, sts5_ready, sts4_ready, sts3_ready, sts2_ready, sts1_ready, sts0_ready} = sts_ready_all;

  genvar ch;
  generate
    for (ch = 0; ch < 8; ch = ch + 1) begin : g_ch
      pvr_channel_seq #(
        .DEPTH (REISSUE_DEPTH)
      ) u_seq (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .cmd_data     (cmd_data_all[ch]),
        .cmd_valid    (cmd_valid_all[ch]),
        .cmd_ready    (cmd_ready_all[ch]),
        .sts_data     (sts_data_all[ch]),
        .sts_valid    (sts_valid_all[ch]),
        .sts_ready    (sts_ready_all[ch]),
        .st_valid     (st_valid[ch]),
        .st_tag       (st_tag[5*ch +: 5]),
        .st_fail      (st_fail[ch]),
        .st_grant     (st_grant[ch]),
        .st_took      (st_took[ch]),
        .st_took_tag  (st_took_tag[5*ch +: 5]),
        .nc_write     (nc_write[ch]),
        .nc_data      (nc_data),
        .nc_empty     (nc_empty[ch]),
        .rq_write     (rq_write[ch]),
        .rq_data      (rq_data),
        .rq_eligible  (rq_eligible),
        .rq_count     (rq_count[3*ch +: 3]),
        .rq_mark      (rq_mark[ch]),
        .rq_mark_tag  (rq_mark_tag),
        .iss_valid    (iss_valid[ch]),
        .iss_tag      (iss_tag[5*ch +: 5])
      );
    end
  endgenerate

  // page tracker
  pvr_page_tracker #(
    .REISSUE_DEPTH (REISSUE_DEPTH)
  ) u_tracker (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .cfg_enable          (cfg_enable),
    .cfg_retry_limit     (cfg_retry_limit),
    .cfg_parity_channel  (cfg_parity_channel),
    .cfg_parity_rotate   (cfg_parity_rotate),
    .flush               (flush),
    .parity_restart      (parity_restart),
    .parity_restart_tag  (parity_restart_tag),
    .adm_valid           (adm_valid),
    .adm_channel         (adm_channel),
    .adm_handle          (adm_handle),
    .adm_row             (adm_row),
    .adm_grant           (adm_grant),
    .adm_tag             (adm_tag),
    .adm_acc             (adm_acc),
    .page_done           (page_done),
    .page_done_tag       (page_done_tag),
    .page_late           (page_late),
    .page_early          (page_early),
    .page_early_tag      (page_early_tag),
    .page_early_beats    (page_early_beats),
    .host_busy           (host_busy),
    .st_valid            (st_valid),
    .st_tag              (st_tag),
    .st_fail             (st_fail),
    .st_grant            (st_grant),
    .st_took             (st_took),
    .st_took_tag         (st_took_tag),
    .nc_write            (nc_write),
    .nc_data             (nc_data),
    .nc_empty            (nc_empty),
    .rq_write            (rq_write),
    .rq_data             (rq_data),
    .rq_eligible         (rq_eligible),
    .rq_count            (rq_count),
    .rq_mark             (rq_mark),
    .rq_mark_tag         (rq_mark_tag),
    .iss_valid           (iss_valid),
    .iss_tag             (iss_tag),
    .loc_avail           (loc_avail),
    .loc_take            (loc_take),
    .loc_channel         (loc_channel),
    .loc_row             (loc_row),
    .mark_valid          (mark_valid),
    .mark_channel        (mark_channel),
    .mark_block          (mark_block),
    .mt_valid            (mt_valid),
    .mt_index            (mt_index),
    .mt_data             (mt_data),
    .mt_ready            (mt_ready),
    .pass_hold           (pass_hold),
    .rc_busy             (rc_busy),
    .pass_start          (pass_start),
    .pass_handle         (pass_handle),
    .pass_beats          (pass_beats),
    .pass_out_en         (pass_out_en),
    .pass_out_acc        (pass_out_acc),
    .pass_in_en          (pass_in_en),
    .pass_in_acc         (pass_in_acc),
    .pass_done           (pass_done),
    .pass_err            (pass_err),
    .drain_start         (drain_start),
    .drain_acc           (drain_acc),
    .drain_tag           (drain_tag),
    .drain_done          (drain_done),
    .clear_start         (clear_start),
    .clear_done          (clear_done),
    .lk_tag              (lk_tag),
    .lk_ok               (lk_ok),
    .lk_wait             (lk_wait),
    .lk_handle           (lk_handle),
    .fb_tag              (fb_tag),
    .fb_check            (fb_check),
    .fb_wait             (fb_wait),
    .res_valid           (res_valid),
    .res_tag             (res_tag),
    .res_fail            (res_fail),
    .res_ready           (res_ready),
    .res_busy            (res_busy),
    .ph_valid            (ph_valid),
    .ph_handle           (ph_handle),
    .ph_pop              (ph_pop),
    .cq_push             (cq_push),
    .cq_data             (cq_data),
    .cq_space            (cq_space),
    .rel_push            (rel_push),
    .rel_handle          (rel_handle),
    .rel_space           (rel_space),
    .seq_ack             (seq_ack),
    .seq_ack_seq         (seq_ack_seq),
    .ev_verified         (ev_verified),
    .ev_relocated        (ev_relocated),
    .ev_read_fail        (ev_read_fail),
    .ev_completed        (ev_completed),
    .err_valid           (trk_err_valid),
    .err_code            (trk_err_code),
    .err_tag             (trk_err_tag),
    .err_channel         (trk_err_channel),
    .err_info            (trk_err_info),
    .err_ready           (trk_err_ready)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'b0;

endmodule
