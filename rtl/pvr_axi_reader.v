// AXI4 read port to the buffer. One AR register serves read check (ID 0) and
// page passes (ID 1), a pass first, and read check only while no pass waits.
// R is registered at the port with axi_rready held high, and each beat is
// handed on by its ID in the next cycle.
module pvr_axi_reader (
  input  wire        clk,
  input  wire        rst_n,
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
  input  wire        pass_hold,
  output wire        rc_busy,
  input  wire        rc_ar_valid,
  input  wire [31:0] rc_ar_addr,
  output wire        rc_ar_ready,
  input  wire        ps_ar_valid,
  input  wire [31:0] ps_ar_addr,
  input  wire [7:0]  ps_ar_len,
  output wire        ps_ar_ready,
  output wire        rc_r_valid,
  output wire        ps_r_valid,
  output wire [63:0] r_data,
  output wire        r_last,
  output wire        r_err
);

  // AR register
  reg         ar_valid;
  reg         ar_id;
  reg  [7:0]  ar_len;
  reg  [24:0] ar_addr;
  reg  [1:0]  check_bursts;
  wire        take_pass;
  wire        take_check;
  wire        ar_load;

  // R register
  reg         rready_q;
  reg         r_valid_q;
  reg         r_id_q;
  reg         r_last_q;
  reg  [1:0]  r_resp_q;
  reg  [63:0] r_data_q;
  wire        check_last;

  // request select, a pass first
  assign take_pass = ps_ar_valid & ~ar_valid;
  assign take_check = rc_ar_valid & ~ar_valid & ~ps_ar_valid & ~pass_hold;
  assign ar_load = take_pass | take_check;

  assign ps_ar_ready = ~ar_valid;
  assign rc_ar_ready = ~ar_valid & ~ps_ar_valid & ~pass_hold;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      ar_id <= 1'b0;
      ar_len <= 8'd0;
    end else if (ar_load) begin
      ar_valid <= 1'b1;
      ar_id <= take_pass;
      ar_len <= take_pass ? ps_ar_len : 8'd15;
    end else if (axi_arready) begin
      ar_valid <= 1'b0;
    end
  end

  // Address bits 31 to 28 and 2 to 0 are always zero. The reader has no
  // test_mode input for a clock gate, so this register loads through an enable.
  always @(posedge clk) begin
    if (ar_load) begin
      ar_addr <= take_pass ? ps_ar_addr[27:3] : rc_ar_addr[27:3];
    end
  end

  assign axi_arvalid = ar_valid;
  assign axi_arid = ar_id;
  assign axi_araddr = {4'b0, ar_addr, 3'b0};
  assign axi_arlen = ar_len;
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'd1;

  // read-check bursts from request to last beat
  assign check_last = r_valid_q & ~r_id_q & r_last_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_bursts <= 2'd0;
    end else if (take_check & ~check_last) begin
      check_bursts <= check_bursts + 2'd1;
    end else if (check_last & ~take_check) begin
      check_bursts <= check_bursts - 2'd1;
    end
  end

  assign rc_busy = |check_bursts;

  // R register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      r_valid_q <= 1'b0;
      r_id_q <= 1'b0;
      r_last_q <= 1'b0;
      r_resp_q <= 2'd0;
    end else begin
      rready_q <= 1'b1;
      r_valid_q <= axi_rvalid & rready_q;
      r_id_q <= axi_rid;
      r_last_q <= axi_rlast;
      r_resp_q <= axi_rresp;
    end
  end

  always @(posedge clk) begin
    r_data_q <= axi_rdata;
  end

  assign axi_rready = rready_q;
  assign rc_r_valid = r_valid_q & ~r_id_q;
  assign ps_r_valid = r_valid_q & r_id_q;
  assign r_data = r_data_q;
  assign r_last = r_last_q;
  assign r_err = |r_resp_q;

endmodule
