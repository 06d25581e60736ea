`timescale 1ns/1ps

// Self-checking top-level testbench of monohull_pvr
module monohull_pvr_tb;

  real   core_period_ns = 8.695;
  real   hclk_period_ns = 12.5;
  real   hclk_phase_ns = 0.0;
  real   watchdog_us = 2000.0;
  string test_name = "workload";
  int    seed = 0;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic hresetn = 1'b1;

  // channel ports
  logic [7:0][47:0] cmd_data;
  logic [7:0]       cmd_valid;
  logic [7:0]       cmd_ready = 8'h0;
  logic [7:0][15:0] sts_data = '0;
  logic [7:0]       sts_valid = 8'h0;
  logic [7:0]       sts_ready;

  // host write stream
  logic [63:0] wr_data = 64'h0;
  logic        wr_last = 1'b0;
  logic        wr_valid = 1'b0;
  logic        wr_ready;

  // read-back stream
  logic [63:0] rb_data = 64'h0;
  logic [4:0]  rb_tag = 5'h0;
  logic        rb_last = 1'b0;
  logic        rb_valid = 1'b0;
  logic        rb_ready;

  // parity output stream
  logic [63:0] par_data;
  logic [4:0]  par_tag;
  logic        par_last;
  logic        par_valid;
  logic        par_ready = 1'b0;

  // AXI4 buffer read
  logic        axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arvalid;
  logic        axi_arready = 1'b0;
  logic        axi_rid = 1'b0;
  logic [63:0] axi_rdata = 64'h0;
  logic [1:0]  axi_rresp = 2'd0;
  logic        axi_rlast = 1'b0;
  logic        axi_rvalid = 1'b0;
  logic        axi_rready;

  // AHB-Lite
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'h0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [7:0]  scan_out;

  // The bus's HREADY is the block's own HREADYOUT, except in the data phase of a transfer to
  // another slave on the same bus, which the AHB-Lite bus cases model with its own HREADYOUT.
  logic        ahb_other_data_phase = 1'b0;
  logic        ahb_other_readyout = 1'b1;
  wire         ahb_hready_bus = ahb_other_data_phase ? ahb_other_readyout : ahb_hreadyout;

  monohull_pvr dut (
    .clk_core      (clk_core),
    .hclk          (hclk),
    .rst_core_n    (rst_core_n),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .cmd0_data     (cmd_data[0]),
    .cmd0_valid    (cmd_valid[0]),
    .cmd0_ready    (cmd_ready[0]),
    .sts0_data     (sts_data[0]),
    .sts0_valid    (sts_valid[0]),
    .sts0_ready    (sts_ready[0]),
    .cmd1_data     (cmd_data[1]),
    .cmd1_valid    (cmd_valid[1]),
    .cmd1_ready    (cmd_ready[1]),
    .sts1_data     (sts_data[1]),
    .sts1_valid    (sts_valid[1]),
    .sts1_ready    (sts_ready[1]),
    .cmd2_data     (cmd_data[2]),
    .cmd2_valid    (cmd_valid[2]),
    .cmd2_ready    (cmd_ready[2]),
    .sts2_data     (sts_data[2]),
    .sts2_valid    (sts_valid[2]),
    .sts2_ready    (sts_ready[2]),
    .cmd3_data     (cmd_data[3]),
    .cmd3_valid    (cmd_valid[3]),
    .cmd3_ready    (cmd_ready[3]),
    .sts3_data     (sts_data[3]),
    .sts3_valid    (sts_valid[3]),
    .sts3_ready    (sts_ready[3]),
    .cmd4_data     (cmd_data[4]),
    .cmd4_valid    (cmd_valid[4]),
    .cmd4_ready    (cmd_ready[4]),
    .sts4_data     (sts_data[4]),
    .sts4_valid    (sts_valid[4]),
    .sts4_ready    (sts_ready[4]),
    .cmd5_data     (cmd_data[5]),
    .cmd5_valid    (cmd_valid[5]),
    .cmd5_ready    (cmd_ready[5]),
    .sts5_data     (sts_data[5]),
    .sts5_valid    (sts_valid[5]),
    .sts5_ready    (sts_ready[5]),
    .cmd6_data     (cmd_data[6]),
    .cmd6_valid    (cmd_valid[6]),
    .cmd6_ready    (cmd_ready[6]),
    .sts6_data     (sts_data[6]),
    .sts6_valid    (sts_valid[6]),
    .sts6_ready    (sts_ready[6]),
    .cmd7_data     (cmd_data[7]),
    .cmd7_valid    (cmd_valid[7]),
    .cmd7_ready    (cmd_ready[7]),
    .sts7_data     (sts_data[7]),
    .sts7_valid    (sts_valid[7]),
    .sts7_ready    (sts_ready[7]),
    .wr_data       (wr_data),
    .wr_last       (wr_last),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .rb_data       (rb_data),
    .rb_tag        (rb_tag),
    .rb_last       (rb_last),
    .rb_valid      (rb_valid),
    .rb_ready      (rb_ready),
    .par_data      (par_data),
    .par_tag       (par_tag),
    .par_last      (par_last),
    .par_valid     (par_valid),
    .par_ready     (par_ready),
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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready_bus),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq)
  );

  `include "tb_common.svh"
  `include "tb_scoreboard.svh"
  `include "tb_south.svh"
  `include "tb_firmware.svh"
  `include "tb_tests.svh"

  task automatic finish_run();
    bit all_passed;
    bit counters_ok;
    string failed;
    check_locations();
    if (!pages_settled()) begin
      mismatch("pages or expected errors still open at the end of the run");
      print_open_pages();
    end else begin
      firmware_quiesce();
      check_counters("end of run", counters_ok);
    end
    all_passed = case_order.size() > 0;
    failed = "";
    foreach (case_order[index]) begin
      if (case_result[case_order[index]] == 0)
        $display("CASE %s FAIL did not finish", case_order[index]);
      if (case_result[case_order[index]] != 1) begin
        all_passed = 1'b0;
        failed = {failed, " ", case_order[index]};
      end
    end
    if (failed == "")
      failed = " none";
    $display("RESULT %s, %0d cases, %0d mismatches, %0d core cycles, failed cases:%s", test_name, case_order.size(),
             error_count, cycle, failed);
    if (all_passed && error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    case (test_name)
      "workload": seed = 11;
      "reset_core": seed = 23;
      "reset_ahb": seed = 37;
      "reset_random": seed = 41;
      "reset_sweep": seed = 53;
      "review_a": seed = 67;
      "review_r1": seed = 71;
      "review_b": seed = 83;
      "review_c": seed = 97;
      "sequence": seed = 101;
      "firmware": seed = 113;
      "limits": seed = 127;
      "readback_owner": seed = 131;
      default: seed = 1;
    endcase
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mismatch_lines=%d", mismatch_lines));
    random_seed(seed);

    // hclk starts at a phase of its own in each run
    hclk_phase_ns = 0.29 + real'(seed % 43) * 0.283;
    for (int tag = 0; tag < 32; tag++)
      tag_owner[tag] = -1;
    for (int channel = 0; channel < 8; channel++) begin
      free_block_next[channel] = 1024;
      host_row_next[channel] = 0;
      first_relocation_block[channel] = -1;
      fail_requeue_last[channel] = -1;
      relocated_commands[channel] = 0;
      status_handshakes[channel] = 0;
      last_status_cycle[channel] = 0;
      sts_ready_low[channel] = 0;
      sts_ready_reported[channel] = 1'b0;
    end
    models_default();
    $display("RUN %s seed %0d clk_core %0.3f ns hclk %0.1f ns phase %0.3f ns", test_name, seed, core_period_ns,
             hclk_period_ns, hclk_phase_ns);

    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(hclk_phase_ns);
        forever #(hclk_period_ns / 2.0) hclk = ~hclk;
      end
      begin
        #(watchdog_us * 1000.0);
        mismatch($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
        print_open_pages();
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "reset_random": test_reset_random();
      "reset_sweep": test_reset_sweep();
      "review_a": test_review_a();
      "review_r1": test_review_r1();
      "review_b": test_review_b();
      "review_c": test_review_c();
      "sequence": test_sequence();
      "firmware": test_firmware();
      "limits": test_limits();
      "readback_owner": test_readback_owner();
      default: mismatch($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
