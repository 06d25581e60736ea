// One stripe's 4 KiB parity accumulator, the low word of each beat in u_lo and
// the high word in u_hi. A beat loads the input registers, is read on port A,
// XORed with the captured word and written back on port B four cycles after it
// arrived, so the loop takes one beat per cycle. Port A also serves the drain
// reads, and a clear writes zeros through port B one address a cycle.
module pvr_stripe_acc (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        beat_valid,
  input  wire [8:0]  beat_addr,
  input  wire [63:0] beat_data,
  input  wire        drain_read,
  input  wire [8:0]  drain_addr,
  input  wire        clear_start,
  output wire        clear_done,
  output wire [63:0] read_data
);

  // stage controls
  reg        in_read;
  reg        in_rmw;
  reg        rd_read;
  reg        rd_rmw;
  reg        cap_rmw;
  reg        wr_en;
  reg        clearing;
  reg  [8:0] clear_addr;
  reg        clear_last;

  // stage data, on the gated clock
  reg  [8:0]  in_addr;
  reg  [63:0] in_beat;
  reg  [8:0]  rd_addr;
  reg  [63:0] rd_beat;
  reg  [8:0]  cap_addr;
  reg  [63:0] cap_beat;
  reg  [63:0] cap_data;
  reg  [8:0]  wr_addr;
  reg  [63:0] wr_data;
  wire [63:0] dout;
  wire        data_enable;
  wire        data_clk;

  // pipeline controls
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_read <= 1'b0;
      in_rmw <= 1'b0;
      rd_read <= 1'b0;
      rd_rmw <= 1'b0;
      cap_rmw <= 1'b0;
      wr_en <= 1'b0;
    end else begin
      in_read <= beat_valid | drain_read;
      in_rmw <= beat_valid;
      rd_read <= in_read;
      rd_rmw <= in_rmw;
      cap_rmw <= rd_rmw;
      wr_en <= cap_rmw | clearing;
    end
  end

  // clear sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_addr <= 9'd0;
      clear_last <= 1'b0;
    end else begin
      clear_last <= clearing & (&clear_addr);
      if (clear_start) begin
        clearing <= 1'b1;
      end else if (clearing & (&clear_addr)) begin
        clearing <= 1'b0;
      end
      if (clearing) begin
        clear_addr <= clear_addr + 9'd1;
      end
    end
  end

  assign clear_done = clear_last;

  // data stages run only while an operation is in the pipeline
  assign data_enable = beat_valid | drain_read | in_read | rd_read | cap_rmw | clearing;

  pvr_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (data_enable),
    .test_mode  (test_mode),
    .gclk       (data_clk)
  );

  // input, read, capture and write stages
  always @(posedge data_clk) begin
    in_addr <= drain_read ? drain_addr : beat_addr;
    in_beat <= beat_data;
    rd_addr <= in_addr;
    rd_beat <= in_beat;
    cap_addr <= rd_addr;
    cap_beat <= rd_beat;
    cap_data <= dout;
    wr_addr <= clearing ? clear_addr : cap_addr;
    wr_data <= clearing ? 64'd0 : cap_data ^ cap_beat;
  end

  assign read_data = cap_data;

  // low and high word macros
  pvr_sram_2p512x32 u_lo (
    .clk        (clk),
    .test_mode  (test_mode),
    .a_en       (in_read),
    .a_addr     (in_addr),
    .a_dout     (dout[31:0]),
    .b_en       (wr_en),
    .b_addr     (wr_addr),
    .b_din      (wr_data[31:0])
  );

  pvr_sram_2p512x32 u_hi (
    .clk        (clk),
    .test_mode  (test_mode),
    .a_en       (in_read),
    .a_addr     (in_addr),
    .a_dout     (dout[63:32]),
    .b_en       (wr_en),
    .b_addr     (wr_addr),
    .b_din      (wr_data[63:32])
  );

endmodule
