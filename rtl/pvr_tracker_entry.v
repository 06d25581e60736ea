// Page tracker entry: reset state bits and two clock-gated groups of page fields
module pvr_tracker_entry (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        select,
  input  wire        control_write,
  input  wire [3:0]  write_state,
  input  wire        write_kind,
  input  wire        write_member,
  input  wire        data_write,
  input  wire        misc_write,
  input  wire [15:0] write_handle,
  input  wire [23:0] write_row,
  input  wire [2:0]  write_channel,
  input  wire [3:0]  write_retry,
  input  wire [2:0]  write_tried,
  input  wire [4:0]  write_seq,
  input  wire [2:0]  write_slot,
  input  wire [1:0]  write_acc,
  input  wire [1:0]  write_out_acc,
  input  wire        issued,
  input  wire        pass_finish,
  input  wire        pass_remove,
  input  wire        drop_valid,
  input  wire [1:0]  drop_acc,
  output reg  [3:0]  state,
  output reg         kind,
  output reg         member,
  output reg  [15:0] handle,
  output reg  [23:0] row,
  output reg  [2:0]  channel,
  output reg  [3:0]  retry,
  output reg  [2:0]  tried,
  output reg  [4:0]  seq,
  output reg  [2:0]  slot,
  output reg  [1:0]  acc,
  output reg  [1:0]  out_acc
);

  localparam [3:0] S_FREE   = 4'd0;
  localparam [3:0] S_QUEUED = 4'd2;
  localparam [3:0] S_ISSUED = 4'd3;

  wire data_clk;
  wire misc_clk;

  // state, kind and stripe membership
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_FREE;
      kind <= 1'b0;
      member <= 1'b0;
    end else if (select & control_write) begin
      state <= write_state;
      kind <= write_kind;
      member <= write_member;
    end else begin
      if (pass_finish & pass_remove)
        state <= S_FREE;
      else if (pass_finish)
        state <= S_QUEUED;
      else if (issued & (state == S_QUEUED))
        state <= S_ISSUED;

      if ((pass_finish & pass_remove) | (drop_valid & member & (acc == drop_acc)))
        member <= 1'b0;
    end
  end

  // handle and row
  pvr_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (select & data_write),
    .test_mode  (test_mode),
    .gclk       (data_clk)
  );

  always @(posedge data_clk) begin
    handle <= write_handle;
    row <= write_row;
  end

  // channel, retries and stripe place
  pvr_clock_gate u_misc_gate (
    .clk        (clk),
    .enable     (select & misc_write),
    .test_mode  (test_mode),
    .gclk       (misc_clk)
  );

  always @(posedge misc_clk) begin
    channel <= write_channel;
    retry <= write_retry;
    tried <= write_tried;
    seq <= write_seq;
    slot <= write_slot;
    acc <= write_acc;
    out_acc <= write_out_acc;
  end

endmodule
