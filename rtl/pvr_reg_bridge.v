// Register access crossing between hclk and clk_core. A request flips a toggle
// that clk_core synchronizes before it samples the held address and data, and
// the answer flips an acknowledge toggle back. Each half is held clear while the
// other domain is in reset, and the answer to an access that was under way when
// hresetn asserted is dropped.
module pvr_reg_bridge (
  input  wire        hclk,
  input  wire        hrst_n,
  input  wire        core_rst_in_h_n,
  input  wire        h_req,
  input  wire        h_write,
  input  wire [9:0]  h_addr,
  input  wire [31:0] h_wdata,
  output wire        h_done,
  output wire        h_err,
  output reg  [31:0] h_rdata,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        h_rst_in_core_n,
  output reg         c_req,
  output reg         c_write,
  output reg  [9:0]  c_addr,
  output reg  [31:0] c_wdata,
  input  wire        c_ack,
  input  wire [31:0] c_rdata
);

  wire ack_toggle_h;
  wire req_toggle_c;
  reg  core_ok;
  reg  req_toggle;
  reg  ack_seen;
  reg  pending;
  reg  h_ok;
  reg  req_seen;
  reg  owed;
  reg  ack_toggle;
  reg  busy;

  // hclk half

  // The core reset clears this half through a registered copy, not at the reset
  // pins, because its assertion is asynchronous to hclk and a direct clear could
  // glitch h_done into the slave. The acknowledge toggle that the core reset
  // clears needs two edges to get here, one more than core_ok, so it is masked.
  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      core_ok <= 1'b0;
      req_toggle <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      core_ok <= core_rst_in_h_n;
      if (!core_ok) begin
        req_toggle <= 1'b0;
        ack_seen <= 1'b0;
      end else begin
        req_toggle <= req_toggle ^ h_req;
        ack_seen <= ack_toggle_h;
      end
    end
  end

  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n)
      pending <= 1'b0;
    else if (h_req)
      pending <= 1'b1;
    else if (h_done | h_err)
      pending <= 1'b0;
  end

  assign h_done = pending & core_ok & (ack_toggle_h ^ ack_seen);
  assign h_err = pending & !core_ok;

  // read data, stable in clk_core from the acknowledge to the next request
  always @(posedge hclk) begin
    if (h_done)
      h_rdata <= c_rdata;
  end

  pvr_sync u_ack_sync (
    .clk    (hclk),
    .rst_n  (hrst_n),
    .d      (ack_toggle),
    .q      (ack_toggle_h)
  );

  // clk_core half

  pvr_sync u_req_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .d      (req_toggle),
    .q      (req_toggle_c)
  );

  // A new request waits while the register file still serves an older one.
  wire take = h_ok & !busy & (req_toggle_c ^ req_seen);

  // hresetn clears this half through h_ok in the same way. Busy follows only
  // the core reset, because the register file finishes an access that it has
  // started, and the answer of an access from before hresetn is not owed.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_ok <= 1'b0;
      req_seen <= 1'b0;
      owed <= 1'b0;
      ack_toggle <= 1'b0;
      c_req <= 1'b0;
      busy <= 1'b0;
    end else begin
      h_ok <= h_rst_in_core_n;
      if (!h_ok) begin
        req_seen <= 1'b0;
        owed <= 1'b0;
        ack_toggle <= 1'b0;
      end else begin
        req_seen <= req_seen ^ take;
        owed <= take | (owed & !c_ack);
        ack_toggle <= ack_toggle ^ (c_ack & owed);
      end
      c_req <= take;
      busy <= take | (busy & !c_ack);
    end
  end

  // held access, sampled once the toggle has been synchronized
  always @(posedge clk) begin
    if (take) begin
      c_write <= h_write;
      c_addr <= h_addr;
      c_wdata <= h_wdata;
    end
  end

endmodule
