// AHB-Lite slave of the register port. The address phase is registered, and
// the first data-phase cycle checks the size, the alignment and the core reset.
// A good access goes to the bridge as a request while the data phase waits, and
// the answer ends it with OKAY. A refused or aborted access ends with the
// two-cycle ERROR response.
module pvr_ahb_slave (
  input  wire        hclk,
  input  wire        hrst_n,
  input  wire        core_rst_n,
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  // htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output reg         h_req,
  output reg         h_write,
  output reg  [9:0]  h_addr,
  output reg  [31:0] h_wdata,
  input  wire        h_done,
  input  wire        h_err,
  input  wire [31:0] h_rdata,
  input  wire        irq_level,
  output reg         irq
);

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] CHECK = 2'd1;
  localparam [1:0] WAIT  = 2'd2;
  localparam [1:0] FAIL  = 2'd3;

  reg [1:0] state;
  reg       ready;
  reg       resp;
  reg [2:0] size;
  reg [1:0] byte_offset;

  // address phase
  wire start = (state == IDLE) & ahb_hsel & ahb_htrans[1] & ahb_hready;

  always @(posedge hclk) begin
    if (start) begin
      h_addr <= ahb_haddr[11:2];
      h_write <= ahb_hwrite;
      size <= ahb_hsize;
      byte_offset <= ahb_haddr[1:0];
    end
  end

  // write data, valid in the first data-phase cycle
  always @(posedge hclk) begin
    if (state == CHECK)
      h_wdata <= ahb_hwdata;
  end

  // The core reset asserts asynchronously to hclk, so the check uses a registered
  // copy. An address phase in the first cycle after the release still finds it high.
  reg core_ok;

  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n)
      core_ok <= 1'b0;
    else
      core_ok <= core_rst_n;
  end

  // word accesses only, and only to a core out of reset
  wire refuse = (size != 3'b010) | (byte_offset != 2'b00) | !core_ok;

  // data phase
  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      state <= IDLE;
      ready <= 1'b1;
      resp <= 1'b0;
      h_req <= 1'b0;
    end else begin
      h_req <= 1'b0;
      case (state)
        IDLE: begin
          resp <= 1'b0;
          if (start) begin
            state <= CHECK;
            ready <= 1'b0;
          end
        end
        CHECK: begin
          if (refuse) begin
            state <= FAIL;
            resp <= 1'b1;
          end else begin
            state <= WAIT;
            h_req <= 1'b1;
          end
        end
        WAIT: begin
          if (h_err) begin
            state <= FAIL;
            resp <= 1'b1;
          end else if (h_done) begin
            state <= IDLE;
            ready <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          ready <= 1'b1;
        end
      endcase
    end
  end

  assign ahb_hreadyout = ready;
  assign ahb_hresp = resp;
  assign ahb_hrdata = h_rdata;

  // interrupt
  wire irq_sync;

  pvr_sync u_irq_sync (
    .clk    (hclk),
    .rst_n  (hrst_n),
    .d      (irq_level),
    .q      (irq_sync)
  );

  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n)
      irq <= 1'b0;
    else
      irq <= irq_sync;
  end

endmodule
