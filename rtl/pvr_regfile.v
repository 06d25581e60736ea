// Register file of the core. It serves one bridge access at a time, answering
// plain registers in one cycle and passing BAD_BLOCK_MAP and MEMBER_TABLE
// accesses to the relocation unit. It also holds the parity handle pool, the
// completion, release and error queues, and the event counters.
module pvr_regfile (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        c_req,
  input  wire        c_write,
  input  wire [9:0]  c_addr,
  input  wire [31:0] c_wdata,
  output reg         c_ack,
  output reg  [31:0] c_rdata,
  output reg         irq_level,
  output reg         cfg_enable,
  output reg         cfg_parity_rotate,
  output reg  [2:0]  cfg_parity_channel,
  output reg  [15:0] cfg_threshold,
  output reg  [3:0]  cfg_retry_limit,
  output reg         flush,
  output reg         parity_restart,
  output wire [4:0]  parity_restart_tag,
  output wire        ph_valid,
  output wire [15:0] ph_handle,
  input  wire        ph_pop,
  input  wire        cq_push,
  input  wire [11:0] cq_data,
  output wire        cq_space,
  input  wire        rel_push,
  input  wire [15:0] rel_handle,
  output wire [5:0]  rel_space,
  output reg         seq_ack,
  output reg  [4:0]  seq_ack_seq,
  input  wire        ev_verified,
  input  wire        ev_relocated,
  input  wire        ev_read_fail,
  input  wire        ev_completed,
  output reg         fb_valid,
  output wire [2:0]  fb_channel,
  output wire [10:0] fb_block,
  input  wire [23:0] free_level,
  input  wire [7:0]  spare_valid,
  output reg         fw_req,
  output wire        fw_sel,
  output wire        fw_write,
  output wire [8:0]  fw_index,
  output wire [31:0] fw_wdata,
  input  wire        fw_ack,
  input  wire [31:0] fw_rdata,
  input  wire        ing_err_valid,
  input  wire [3:0]  ing_err_code,
  input  wire [4:0]  ing_err_tag,
  input  wire [2:0]  ing_err_channel,
  input  wire [15:0] ing_err_info,
  output wire        ing_err_ready,
  input  wire        trk_err_valid,
  input  wire [3:0]  trk_err_code,
  input  wire [4:0]  trk_err_tag,
  input  wire [2:0]  trk_err_channel,
  input  wire [15:0] trk_err_info,
  output wire        trk_err_ready,
  input  wire        rck_err_valid,
  input  wire [3:0]  rck_err_code,
  input  wire [4:0]  rck_err_tag,
  input  wire [2:0]  rck_err_channel,
  input  wire [15:0] rck_err_info,
  output wire        rck_err_ready,
  input  wire        rel_err_valid,
  input  wire [3:0]  rel_err_code,
  input  wire [4:0]  rel_err_tag,
  input  wire [2:0]  rel_err_channel,
  input  wire [15:0] rel_err_info,
  output wire        rel_err_ready
);

  // word addresses
  localparam [4:0] ADDR_ID             = 5'd0;
  localparam [4:0] ADDR_CONTROL        = 5'd1;
  localparam [4:0] ADDR_THRESHOLD      = 5'd2;
  localparam [4:0] ADDR_RETRY_LIMIT    = 5'd3;
  localparam [4:0] ADDR_FLUSH          = 5'd4;
  localparam [4:0] ADDR_IRQ_ENABLE     = 5'd5;
  localparam [4:0] ADDR_IRQ_STATUS     = 5'd6;
  localparam [4:0] ADDR_FREE_BLOCK     = 5'd7;
  localparam [4:0] ADDR_FREE_LEVEL     = 5'd8;
  localparam [4:0] ADDR_PARITY_HANDLE  = 5'd9;
  localparam [4:0] ADDR_QUEUE_LEVEL    = 5'd10;
  localparam [4:0] ADDR_COMPLETION     = 5'd11;
  localparam [4:0] ADDR_COMPLETION_ACK = 5'd12;
  localparam [4:0] ADDR_RELEASE        = 5'd13;
  localparam [4:0] ADDR_ERROR          = 5'd14;
  localparam [4:0] ADDR_PARITY_RESTART = 5'd15;
  localparam [4:0] ADDR_VERIFIED       = 5'd16;
  localparam [4:0] ADDR_RELOCATIONS    = 5'd17;
  localparam [4:0] ADDR_READ_FAILS     = 5'd18;
  localparam [4:0] ADDR_COMPLETED      = 5'd19;

  localparam [31:0] BLOCK_ID = 32'h4D505652;
  localparam [3:0]  CODE_PUSH_DROPPED = 4'd10;

  genvar i;
  integer k;

  // access decode
  wire to_map = c_addr[9];
  wire to_member = !c_addr[9] & c_addr[8];
  wire to_fw = to_map | (to_member & !c_write);
  wire plain = (c_addr[9:5] == 5'd0);
  wire [4:0] word = c_addr[4:0];

  reg deferred;
  wire go = c_req | deferred;

  wire pool_full;
  reg  own_err_valid;

  // A parity handle that finds the pool full waits while the previous drop is
  // still unreported, so that no PUSH_DROPPED report is lost.
  wire blocked = c_write & plain & (word == ADDR_PARITY_HANDLE) & pool_full & own_err_valid;

  wire exec = go & !to_fw & !blocked;
  wire fw_done = fw_req & fw_ack;

  wire write_hit = exec & c_write & plain;
  wire read_hit = exec & !c_write & plain;

  wire write_control = write_hit & (word == ADDR_CONTROL);
  wire write_threshold = write_hit & (word == ADDR_THRESHOLD);
  wire write_retry = write_hit & (word == ADDR_RETRY_LIMIT);
  wire write_irq_enable = write_hit & (word == ADDR_IRQ_ENABLE);
  wire write_handle = write_hit & (word == ADDR_PARITY_HANDLE);
  wire write_completion_ack = write_hit & (word == ADDR_COMPLETION_ACK);
  wire read_release = read_hit & (word == ADDR_RELEASE);
  wire read_error = read_hit & (word == ADDR_ERROR);

  // access sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred <= 1'b0;
      fw_req <= 1'b0;
      c_ack <= 1'b0;
    end else begin
      deferred <= go & !to_fw & blocked;
      fw_req <= (go & to_fw) | (fw_req & !fw_ack);
      c_ack <= exec | fw_done;
    end
  end

  // relocation unit port, fields from the held access
  assign fw_sel = to_member;
  assign fw_write = c_write;
  assign fw_index = {c_addr[9] & c_addr[8], c_addr[7:0]};
  assign fw_wdata = c_wdata;

  // configuration
  reg [1:0] irq_enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_parity_rotate <= 1'b0;
      cfg_parity_channel <= 3'd0;
      cfg_threshold <= 16'd64;
      cfg_retry_limit <= 4'd3;
      irq_enable <= 2'b00;
    end else begin
      if (write_control) begin
        cfg_enable <= c_wdata[0];
        cfg_parity_rotate <= c_wdata[1];
        cfg_parity_channel <= c_wdata[6:4];
      end
      if (write_threshold)
        cfg_threshold <= c_wdata[15:0];
      if (write_retry)
        cfg_retry_limit <= c_wdata[3:0];
      if (write_irq_enable)
        irq_enable <= c_wdata[1:0];
    end
  end

  // command pulses
  reg  [5:0]  cq_count;
  reg  [11:0] cq_head;
  wire cq_pop = write_completion_ack & (cq_count != 6'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
      fb_valid <= 1'b0;
      parity_restart <= 1'b0;
      seq_ack <= 1'b0;
      seq_ack_seq <= 5'd0;
    end else begin
      flush <= write_hit & (word == ADDR_FLUSH);
      fb_valid <= write_hit & (word == ADDR_FREE_BLOCK);
      parity_restart <= write_hit & (word == ADDR_PARITY_RESTART);
      seq_ack <= cq_pop;
      if (cq_pop)
        seq_ack_seq <= cq_head[4:0];
    end
  end

  // The bridge holds c_wdata until its next request, which comes only after
  // this access has been answered, so these fields need no register of their own.
  assign fb_channel = c_wdata[18:16];
  assign fb_block = c_wdata[10:0];
  assign parity_restart_tag = c_wdata[4:0];

  // parity handle pool
  reg  [2:0]  pool_count;
  reg  [1:0]  pool_write;
  reg  [1:0]  pool_read;
  reg  [15:0] pool_head;
  wire [63:0] pool_flat;
  wire pool_push = write_handle & !pool_full;

  assign pool_full = pool_count[2];

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_pool
      wire gclk;
      reg  [15:0] handle;

      pvr_clock_gate u_gate (
        .clk        (clk),
        .enable     (pool_push & (pool_write == i)),
        .test_mode  (test_mode),
        .gclk       (gclk)
      );

      always @(posedge gclk) begin
        handle <= c_wdata[15:0];
      end

      assign pool_flat[16*i +: 16] = handle;
    end
  endgenerate

  always @(*) begin
    pool_head = 16'd0;
    for (k = 0; k < 4; k = k + 1)
      pool_head = pool_head | (pool_flat[16*k +: 16] & {16{pool_read == k[1:0]}});
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_count <= 3'd0;
      pool_write <= 2'd0;
      pool_read <= 2'd0;
    end else begin
      pool_count <= pool_count + {2'b0, pool_push} - {2'b0, ph_pop};
      pool_write <= pool_write + {1'b0, pool_push};
      pool_read <= pool_read + {1'b0, ph_pop};
    end
  end

  assign ph_valid = (pool_count != 3'd0);
  assign ph_handle = pool_head;

  // completion queue
  reg  [4:0]   cq_write;
  reg  [4:0]   cq_read;
  wire [383:0] cq_flat;

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_cq
      wire gclk;
      reg  [11:0] record;

      pvr_clock_gate u_gate (
        .clk        (clk),
        .enable     (cq_push & (cq_write == i)),
        .test_mode  (test_mode),
        .gclk       (gclk)
      );

      always @(posedge gclk) begin
        record <= cq_data;
      end

      assign cq_flat[12*i +: 12] = record;
    end
  endgenerate

  always @(*) begin
    cq_head = 12'd0;
    for (k = 0; k < 32; k = k + 1)
      cq_head = cq_head | (cq_flat[12*k +: 12] & {12{cq_read == k[4:0]}});
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq_count <= 6'd0;
      cq_write <= 5'd0;
      cq_read <= 5'd0;
    end else begin
      cq_count <= cq_count + {5'b0, cq_push} - {5'b0, cq_pop};
      cq_write <= cq_write + {4'b0, cq_push};
      cq_read <= cq_read + {4'b0, cq_pop};
    end
  end

  assign cq_space = !cq_count[5];

  // release queue
  reg  [5:0]   rel_count;
  reg  [4:0]   rel_write;
  reg  [4:0]   rel_read;
  reg  [15:0]  rel_head;
  wire [511:0] rel_flat;
  wire rel_pop = read_release & (rel_count != 6'd0);

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_rel
      wire gclk;
      reg  [15:0] handle;

      pvr_clock_gate u_gate (
        .clk        (clk),
        .enable     (rel_push & (rel_write == i)),
        .test_mode  (test_mode),
        .gclk       (gclk)
      );

      always @(posedge gclk) begin
        handle <= rel_handle;
      end

      assign rel_flat[16*i +: 16] = handle;
    end
  endgenerate

  always @(*) begin
    rel_head = 16'd0;
    for (k = 0; k < 32; k = k + 1)
      rel_head = rel_head | (rel_flat[16*k +: 16] & {16{rel_read == k[4:0]}});
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_count <= 6'd0;
      rel_write <= 5'd0;
      rel_read <= 5'd0;
    end else begin
      rel_count <= rel_count + {5'b0, rel_push} - {5'b0, rel_pop};
      rel_write <= rel_write + {4'b0, rel_push};
      rel_read <= rel_read + {4'b0, rel_pop};
    end
  end

  assign rel_space = 6'd32 - rel_count;

  // error intake, fixed order tracker, read check, ingress, relocation, own
  reg  [15:0] own_err_info;
  wire own_err_ready;

  assign trk_err_ready = trk_err_valid;
  assign rck_err_ready = rck_err_valid & !trk_err_valid;
  assign ing_err_ready = ing_err_valid & !trk_err_valid & !rck_err_valid;
  assign rel_err_ready = rel_err_valid & !trk_err_valid & !rck_err_valid & !ing_err_valid;
  assign own_err_ready = own_err_valid & !trk_err_valid & !rck_err_valid & !ing_err_valid & !rel_err_valid;

  wire err_any = trk_err_valid | rck_err_valid | ing_err_valid | rel_err_valid | own_err_valid;

  reg [27:0] err_report;

  always @(*) begin
    if (trk_err_valid)
      err_report = {trk_err_info, trk_err_channel, trk_err_tag, trk_err_code};
    else if (rck_err_valid)
      err_report = {rck_err_info, rck_err_channel, rck_err_tag, rck_err_code};
    else if (ing_err_valid)
      err_report = {ing_err_info, ing_err_channel, ing_err_tag, ing_err_code};
    else if (rel_err_valid)
      err_report = {rel_err_info, rel_err_channel, rel_err_tag, rel_err_code};
    else
      err_report = {own_err_info, 3'd0, 5'd0, CODE_PUSH_DROPPED};
  end

  // own report, a parity handle dropped on a full pool
  wire own_drop = write_handle & pool_full;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      own_err_valid <= 1'b0;
    else if (own_drop)
      own_err_valid <= 1'b1;
    else if (own_err_ready)
      own_err_valid <= 1'b0;
  end

  wire own_gclk;

  pvr_clock_gate u_own_gate (
    .clk        (clk),
    .enable     (own_drop),
    .test_mode  (test_mode),
    .gclk       (own_gclk)
  );

  always @(posedge own_gclk) begin
    own_err_info <= c_wdata[15:0];
  end

  // error queue, entries {info, overflow, channel, tag, code}
  reg  [4:0]   err_count;
  reg  [3:0]   err_write;
  reg  [3:0]   err_read;
  reg          err_overflow;
  reg  [28:0]  err_head;
  wire [463:0] err_flat;
  wire err_full = err_count[4];
  wire err_push = err_any & !err_full;
  wire err_pop = read_error & (err_count != 5'd0);
  wire [28:0] err_entry = {err_report[27:12], err_overflow, err_report[11:0]};

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_err
      wire gclk;
      reg  [28:0] entry;

      pvr_clock_gate u_gate (
        .clk        (clk),
        .enable     (err_push & (err_write == i)),
        .test_mode  (test_mode),
        .gclk       (gclk)
      );

      always @(posedge gclk) begin
        entry <= err_entry;
      end

      assign err_flat[29*i +: 29] = entry;
    end
  endgenerate

  always @(*) begin
    err_head = 29'd0;
    for (k = 0; k < 16; k = k + 1)
      err_head = err_head | (err_flat[29*k +: 29] & {29{err_read == k[3:0]}});
  end

  // A report that meets a full queue is dropped and marks the next one taken.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_count <= 5'd0;
      err_write <= 4'd0;
      err_read <= 4'd0;
      err_overflow <= 1'b0;
    end else begin
      err_count <= err_count + {4'b0, err_push} - {4'b0, err_pop};
      err_write <= err_write + {3'b0, err_push};
      err_read <= err_read + {3'b0, err_pop};
      if (err_any & err_full)
        err_overflow <= 1'b1;
      else if (err_push)
        err_overflow <= 1'b0;
    end
  end

  // event counters
  wire [3:0]   event_pulse = {ev_completed, ev_read_fail, ev_relocated, ev_verified};
  wire [127:0] counter_flat;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_counter
      wire gclk;
      reg  [31:0] count;

      pvr_clock_gate u_gate (
        .clk        (clk),
        .enable     (event_pulse[i]),
        .test_mode  (test_mode),
        .gclk       (gclk)
      );

      always @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
          count <= 32'd0;
        else
          count <= count + 32'd1;
      end

      assign counter_flat[32*i +: 32] = count;
    end
  endgenerate

  // interrupt
  wire cq_valid = (cq_count != 6'd0);
  wire rel_valid = (rel_count != 6'd0);
  wire err_valid = (err_count != 5'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      irq_level <= 1'b0;
    else
      irq_level <= (cq_valid & irq_enable[0]) | (err_valid & irq_enable[1]);
  end

  // read data
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (plain) begin
      case (word)
        ADDR_ID:
          read_value = BLOCK_ID;
        ADDR_CONTROL:
          read_value = {25'd0, cfg_parity_channel, 2'd0, cfg_parity_rotate, cfg_enable};
        ADDR_THRESHOLD:
          read_value = {16'd0, cfg_threshold};
        ADDR_RETRY_LIMIT:
          read_value = {28'd0, cfg_retry_limit};
        ADDR_IRQ_ENABLE:
          read_value = {30'd0, irq_enable};
        ADDR_IRQ_STATUS:
          read_value = {30'd0, err_valid, cq_valid};
        ADDR_FREE_LEVEL:
          read_value = {spare_valid, free_level};
        ADDR_QUEUE_LEVEL:
          read_value = {3'd0, err_count, 2'd0, rel_count, 2'd0, cq_count, 5'd0, pool_count};
        ADDR_COMPLETION:
          read_value = {cq_valid, 8'd0, cq_head[11:5] & {7{cq_valid}}, 11'd0, cq_head[4:0] & {5{cq_valid}}};
        ADDR_RELEASE:
          read_value = {rel_valid, 15'd0, rel_head & {16{rel_valid}}};
        ADDR_ERROR:
          read_value = {err_head[28:13], 3'd0, err_head[12:0]} & {32{err_valid}};
        ADDR_VERIFIED:
          read_value = counter_flat[31:0];
        ADDR_RELOCATIONS:
          read_value = counter_flat[63:32];
        ADDR_READ_FAILS:
          read_value = counter_flat[95:64];
        ADDR_COMPLETED:
          read_value = counter_flat[127:96];
        default:
          read_value = 32'd0;
      endcase
    end
  end

  // answer, held until the next access
  wire rdata_gclk;

  pvr_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (exec | fw_done),
    .test_mode  (test_mode),
    .gclk       (rdata_gclk)
  );

  always @(posedge rdata_gclk) begin
    c_rdata <= fw_req ? fw_rdata : read_value;
  end

endmodule
