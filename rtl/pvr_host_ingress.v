// Host ingress. A descriptor beat asks the tracker to admit its page, and once
// granted the 512 data beats are passed to the parity engine one cycle after
// their handshake. The framing of the page is checked on the way, and after a
// missing wr_last the stream is dropped up to the next one.
module pvr_host_ingress (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        enable,
  input  wire [63:0] wr_data,
  input  wire        wr_last,
  input  wire        wr_valid,
  output reg         wr_ready,
  output reg         adm_valid,
  output reg  [2:0]  adm_channel,
  output reg  [15:0] adm_handle,
  output reg  [23:0] adm_row,
  input  wire        adm_grant,
  input  wire [4:0]  adm_tag,
  input  wire [1:0]  adm_acc,
  output wire        hb_valid,
  output wire [63:0] hb_data,
  output wire [8:0]  hb_addr,
  output wire [1:0]  hb_acc,
  output reg         page_done,
  output wire [4:0]  page_done_tag,
  output reg         page_late,
  output reg         page_early,
  output wire [4:0]  page_early_tag,
  output reg  [9:0]  page_early_beats,
  output wire        host_busy,
  output reg         err_valid,
  output reg  [3:0]  err_code,
  output reg  [4:0]  err_tag,
  output reg  [2:0]  err_channel,
  output reg  [15:0] err_info,
  input  wire        err_ready
);

  localparam IDLE = 2'd0;
  localparam DESC = 2'd1;
  localparam DATA = 2'd2;
  localparam DISCARD = 2'd3;

  localparam CODE_LATE = 4'd2;
  localparam CODE_DESCRIPTOR = 4'd3;

  // port registers
  reg        in_valid;
  reg        in_ready;
  reg [63:0] in_data;
  reg        in_last;
  wire       in_beat;

  // page control
  reg  [1:0] state;
  reg  [1:0] state_next;
  reg  [4:0] tag;
  reg  [1:0] acc;
  reg  [8:0] beat;
  reg        descriptor_pending;
  wire       descriptor;
  wire       descriptor_last;
  wire       grant;
  wire       data_beat;
  wire       beat_final;
  wire       end_page;
  wire       end_early;
  wire       end_late;
  wire       discard_end;
  wire       ready_next;

  // port registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= wr_valid;
      in_ready <= wr_ready;
    end
  end

  always @(posedge clk) begin
    in_data <= wr_data;
    in_last <= wr_last;
  end

  assign in_beat = in_valid & in_ready;

  // beat decode
  assign descriptor = (state == IDLE) & in_beat;
  assign descriptor_last = descriptor & in_last;
  assign grant = adm_valid & adm_grant;
  assign data_beat = (state == DATA) & in_beat;
  assign beat_final = beat == 9'd511;
  assign end_page = data_beat & beat_final;
  assign end_early = data_beat & in_last & ~beat_final;
  assign end_late = end_page & ~in_last;
  assign discard_end = (state == DISCARD) & in_beat & in_last;

  // state
  always @(*) begin
    state_next = state;
    case (state)
      IDLE: begin
        if (descriptor & ~in_last) begin
          state_next = DESC;
        end
      end
      DESC: begin
        if (grant) begin
          state_next = DATA;
        end
      end
      DATA: begin
        if (end_late) begin
          state_next = DISCARD;
        end else if (end_page | end_early) begin
          state_next = IDLE;
        end
      end
      default: begin
        if (discard_end) begin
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

  // Ready
  // A beat is decoded one cycle after its handshake, so in IDLE ready is high
  // only every other cycle and a descriptor is seen before the next beat can
  // be taken. In DATA it stays high, and the beat after the page's last one
  // is decoded in the state that the page leaves behind.
  assign ready_next = (state_next == DATA) | (state_next == DISCARD) |
                      ((state_next == IDLE) & ~wr_ready & enable & ~err_valid);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= ready_next;
    end
  end

  // descriptor fields
  always @(posedge clk) begin
    if (descriptor) begin
      adm_channel <= in_data[2:0];
      adm_handle <= in_data[23:8];
      adm_row <= in_data[47:24];
    end
  end

  // Admission request
  // The request waits while a report is held, so a page cannot end with a
  // second framing report before the first has been taken.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adm_valid <= 1'b0;
      tag <= 5'd0;
      acc <= 2'd0;
    end else begin
      if (grant) begin
        adm_valid <= 1'b0;
        tag <= adm_tag;
        acc <= adm_acc;
      end else if ((state == DESC) & ~err_valid) begin
        adm_valid <= 1'b1;
      end
    end
  end

  // data beats
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 9'd0;
      page_done <= 1'b0;
      page_late <= 1'b0;
      page_early <= 1'b0;
    end else begin
      if (grant) begin
        beat <= 9'd0;
      end else if (data_beat) begin
        beat <= beat + 9'd1;
      end
      page_done <= end_page;
      page_late <= end_late;
      page_early <= end_early;
    end
  end

  always @(posedge clk) begin
    page_early_beats <= {1'b0, beat} + 10'd1;
  end

  assign hb_valid = data_beat;
  assign hb_data = in_data;
  assign hb_addr = beat;
  assign hb_acc = acc;
  assign page_done_tag = tag;
  assign page_early_tag = tag;
  assign host_busy = state == DATA;

  // Error reports
  // A descriptor with wr_last can follow an early wr_last directly, while
  // that page's report is still held. It is noted and reported from the
  // descriptor fields, which are not reloaded until ready rises again.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_code <= 4'd0;
      err_tag <= 5'd0;
      descriptor_pending <= 1'b0;
    end else begin
      // an early wr_last is reported by the tracker once its removal pass is done
      if (end_late) begin
        err_valid <= 1'b1;
        err_code <= CODE_LATE;
        err_tag <= tag;
      end else if (~err_valid & descriptor_pending) begin
        err_valid <= 1'b1;
        err_code <= CODE_DESCRIPTOR;
        err_tag <= 5'd0;
      end else if (err_ready) begin
        err_valid <= 1'b0;
      end

      if (descriptor_last) begin
        descriptor_pending <= 1'b1;
      end else if (~err_valid) begin
        descriptor_pending <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (end_late | (~err_valid & descriptor_pending)) begin
      err_channel <= adm_channel;
      err_info <= adm_handle;
    end
  end

endmodule
