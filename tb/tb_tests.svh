// Test sequences, one task per run

  int host_row_next [8];

  // A host page with fresh data in the buffer
  function automatic int make_page(int channel, int frame = FRAME_NORMAL, int last_beat = 511, bit gaps = 1'b0);
    int handle;
    int serial;
    bit [31:0] high;
    handle = fresh_handle();
    new_page_record(handle, 1'b0);
    serial = host_row_next[channel];
    host_row_next[channel]++;
    high = random_word();
    pages[handle].channel = 3'(channel);
    pages[handle].row = {high[6:0], 11'((serial / 64) % 64), 6'(serial % 64)};
    pages[handle].frame = frame;
    pages[handle].last_beat = frame == FRAME_EARLY ? last_beat : 511;
    pages[handle].extra_beats = frame == FRAME_LATE ? 3 : 0;
    pages[handle].gaps = gaps;
    buffer_fill(handle);
    return handle;
  endfunction

  function automatic int queue_page(int channel);
    int handle;
    handle = make_page(channel);
    host_queue.push_back(handle);
    return handle;
  endfunction

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_state(int handle, int state, int timeout, string label);
    longint start;
    start = cycle;
    while (pages[handle].state < state && cycle - start < timeout)
      @(posedge clk_core);
    if (pages[handle].state < state)
      mismatch($sformatf("%s: %s did not reach state %0d in %0d cycles", label, page_name(handle), state, timeout));
  endtask

  task automatic wait_host_idle(int timeout, string label);
    longint start;
    start = cycle;
    while ((host_queue.size() > 0 || host_state != 0) && cycle - start < timeout)
      @(posedge clk_core);
    if (host_queue.size() > 0 || host_state != 0)
      mismatch($sformatf("%s: host source still has %0d pages after %0d cycles", label, host_queue.size(), timeout));
  endtask

  // Wait until every page is released or dropped, flushing a partly filled stripe now and then.
  int flush_interval = 1500;

  task automatic drain(string label, int timeout, bit flush);
    longint start;
    longint last_flush;
    start = cycle;
    wait_host_idle(timeout, label);
    last_flush = cycle;
    while (!pages_settled() && cycle - start < timeout) begin
      if (flush && cycle - last_flush > flush_interval) begin
        firmware_flush();
        last_flush = cycle;
      end
      @(posedge clk_core);
    end
    if (!pages_settled()) begin
      mismatch($sformatf("%s: pages still open after %0d cycles", label, timeout));
      print_open_pages();
    end
  endtask

  task automatic wait_completions(int count, int timeout, string label);
    longint start;
    start = cycle;
    while (completion_log.size() < count && cycle - start < timeout)
      @(posedge clk_core);
    if (completion_log.size() < count)
      mismatch($sformatf("%s: %0d completions after %0d cycles, expected %0d", label, completion_log.size(),
                         timeout, count));
  endtask

  // Power-on reset of both domains, then firmware set-up. The resets fall after time 0, so that every
  // flop with an asynchronous reset sees an edge whatever its start value.
  task automatic start_block(logic [31:0] control, int threshold, int retry_limit);
    #(1.0);
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    #(202.7);
    hresetn = 1'b1;
    #(11.3);
    rst_core_n = 1'b1;
    repeat (16) @(posedge hclk);
    firmware_init(control, threshold, retry_limit);
    firmware_enabled = 1'b1;
  endtask

  task automatic assert_resets(int kind);
    if (kind != RESET_AHB)
      rst_core_n = 1'b0;
    if (kind != RESET_CORE)
      hresetn = 1'b0;
  endtask

  task automatic release_resets(int kind);
    if (kind != RESET_AHB)
      rst_core_n = 1'b1;
    if (kind != RESET_CORE)
      hresetn = 1'b1;
  endtask

  function automatic string reset_name(int kind);
    case (kind)
      RESET_CORE: return "core";
      RESET_AHB: return "ahb";
      default: return "both";
    endcase
  endfunction

  // First access after a reset ends. Each reset is released in hclk at the second hclk edge after its pin
  // rises, and an access that starts in the cycle after that edge must complete normally.
  task automatic probe_after_reset(int kind, logic [31:0] expected_threshold, output bit ok);
    logic [31:0] value;
    int result;
    longint rise;
    longint start_edge;
    ok = 1'b0;
    rise = kind == RESET_AHB ? ahb_rise_hclk_cycle : core_rise_hclk_cycle;
    if (kind == RESET_BOTH && ahb_rise_hclk_cycle > rise)
      rise = ahb_rise_hclk_cycle;
    while (hclk_cycle - rise < 1)
      @(posedge hclk);
    start_edge = hclk_cycle - rise + 1;
    ahb_transfer(1'b0, REG_READ_THRESHOLD, 32'h0, 3'd2, value, result);
    if (result != AHB_OKAY || value != expected_threshold)
      mismatch($sformatf("access from hclk edge %0d after the %s reset rose: %s, READ_THRESHOLD 0x%08h, expected 0x%08h",
                         start_edge, reset_name(kind), ahb_result_name(result), value, expected_threshold));
    else
      ok = 1'b1;
  endtask

  // Register values after a core reset
  task automatic check_core_reset_values(string label);
    firmware_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, label);
    firmware_expect(REG_CONTROL, 32'h0000_0073, 32'h0, label);
    firmware_expect(REG_READ_THRESHOLD, 32'h0000_FFFF, 32'd64, label);
    firmware_expect(REG_RETRY_LIMIT, 32'h0000_000F, 32'd3, label);
    firmware_expect(REG_IRQ_ENABLE, 32'h0000_0003, 32'h0, label);
    firmware_expect(REG_IRQ_STATUS, 32'h0000_0003, 32'h0, label);
    firmware_expect(REG_FREE_LEVEL, 32'hFFFF_FFFF, 32'h0, label);
    firmware_expect(REG_QUEUE_LEVEL, 32'h1F3F_3F07, 32'h0, label);
    firmware_expect(REG_COMPLETION, 32'h8000_0000, 32'h0, label);
    firmware_expect(REG_RELEASE, 32'h8000_0000, 32'h0, label);
    firmware_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, label);
    firmware_expect(REG_PAGES_VERIFIED, 32'hFFFF_FFFF, 32'h0, label);
    firmware_expect(REG_RELOCATIONS, 32'hFFFF_FFFF, 32'h0, label);
    firmware_expect(REG_READ_FAILS, 32'hFFFF_FFFF, 32'h0, label);
    firmware_expect(REG_STRIPES_COMPLETED, 32'hFFFF_FFFF, 32'h0, label);
  endtask

  function automatic void expect_first_beat_after_clear(string label);
    longint earliest;
    earliest = -1;
    foreach (pages[handle])
      if (pages[handle].epoch == core_epoch && !pages[handle].parity && pages[handle].first_beat_cycle > 0 &&
          (earliest < 0 || pages[handle].first_beat_cycle < earliest))
        earliest = pages[handle].first_beat_cycle;
    if (earliest < 0)
      mismatch($sformatf("%s: no host page was taken after the core reset", label));
    else if (earliest - core_release_cycle < 512)
      mismatch($sformatf("%s: first data beat %0d cycles after the core reset, before the accumulators could clear",
                         label, earliest - core_release_cycle));
  endfunction

  // Sustained workload and the three figures

  task automatic test_workload();
    int handles [$];
    int channel;
    int fast_fail;
    int host_fail;
    int readcheck_fail;
    int over_threshold;
    int at_threshold;
    bit r7_ok;
    bit r8_ok;
    longint host_release_cycle;
    int host_release_beat;
    string detail;

    bad_head_channel = 2;
    start_block(CONTROL_ENABLE | CONTROL_ROTATE, 40, 3);
    case_begin("workload");
    case_begin("R7_bad_free_list_head");
    case_begin("R8_pass_against_host_and_read_check");
    for (int index = 0; index < 8; index++)
      cmd_ready_percent[index] = 85;
    program_min_cycles = 20;
    program_max_cycles = 90;
    readback_gap_percent = 3;
    par_ready_percent = 90;

    // 49 pages on every channel; a held channel is left out while its status waits
    for (int index = 0; index < 49; index++) begin
      channel = random_range(0, 7);
      if (index == 1)
        channel = 2;
      while ((index >= 2 && index <= 4 && channel == 2) || (index > 9 && index <= 17 && channel == 4) ||
             (index > 20 && index <= 30 && channel == 5))
        channel = random_range(0, 7);
      if (index == 9)
        channel = 4;
      if (index == 20)
        channel = 5;
      handles.push_back(make_page(channel, FRAME_NORMAL, 511, index == 3 || index == 17 || index == 33));
    end

    // page 1 fails twice before its stripe closes, on the channel whose free list starts with a bad block
    fast_fail = handles[1];
    pages[fast_fail].program_cycles = 24;
    fail_handle_count[fast_fail] = 2;

    // page 9 fails once its stripe has closed, in the middle of a host page
    host_fail = handles[9];
    fail_handle_count[host_fail] = 1;
    status_release_at[host_fail] = 64'h7FFF_FFFF_FFFF_FFFF;

    // page 20 fails once its stripe has closed, in the middle of a read check
    readcheck_fail = handles[20];
    fail_handle_count[readcheck_fail] = 1;
    status_release_at[readcheck_fail] = 64'h7FFF_FFFF_FFFF_FFFF;

    // read check one bit over the threshold, and exactly at it
    over_threshold = handles[25];
    at_threshold = handles[26];
    readback_flip_force[over_threshold] = 41;
    readback_flip_force[at_threshold] = 40;

    foreach (handles[index])
      host_queue.push_back(handles[index]);

    // release page 9 while page 15 or later is mid-stream
    while (!(host_state == 2 && host_pages_started >= 16 && host_beat >= 100 && host_beat <= 400))
      @(posedge clk_core);
    host_release_cycle = cycle;
    host_release_beat = host_beat;
    status_release_at[host_fail] = 0;
    while (pages[host_fail].fail_cycle == 0)
      @(posedge clk_core);

    // release page 20 while a read-back is mid-page and page 27 or later is on the host stream
    while (!(host_pages_started >= 28 && readback_active && readback_beat >= 100 && readback_beat <= 400))
      @(posedge clk_core);
    status_release_at[readcheck_fail] = 0;
    while (pages[readcheck_fail].fail_cycle == 0)
      @(posedge clk_core);

    // one parity page fails its first program
    while (host_pages_started < 36)
      @(posedge clk_core);
    fail_parity_count = 1;

    drain("workload", 60000, 1'b1);

    if (host_page_samples > 0)
      $display("FIGURE host_page_cycles %0d", host_page_worst);
    if (page_pass_samples > 0)
      $display("FIGURE page_pass_cycles %0d", page_pass_worst);
    if (fail_requeue_samples > 0)
      $display("FIGURE fail_requeue_cycles %0d", fail_requeue_worst);
    if (host_page_samples == 0 || host_page_worst > 512)
      mismatch($sformatf("host_page_cycles %0d over %0d pages, the limit is 512", host_page_worst, host_page_samples));
    if (page_pass_samples < 2 || page_pass_worst > 540)
      mismatch($sformatf("page_pass_cycles %0d over %0d passes, the limit is 540", page_pass_worst, page_pass_samples));
    if (fail_requeue_samples == 0 || fail_requeue_worst > 7)
      mismatch($sformatf("fail_requeue_cycles %0d over %0d fails, the limit is 7", fail_requeue_worst,
                         fail_requeue_samples));
    if (fail_parity_count != 0)
      mismatch("no parity page was programmed after the parity fail was armed");

    detail = $sformatf("pages %0d, stripes %0d, passes %0d, parity streams %0d", handles.size(),
                       completion_log.size(), passes_seen, parity_streams);
    case_end("workload", completion_log.size() >= 7, detail);

    r7_ok = first_relocation_block[2] == 1024 && pages[fast_fail].command_row[16:6] == 11'd1025 &&
            pages[fast_fail].commands == 3 && fail_requeue_last[2] >= 0 && fail_requeue_last[2] <= 7;
    case_end("R7_bad_free_list_head", r7_ok,
             $sformatf("block %0d dropped, relocations to blocks %0d and %0d, fail_requeue_cycles %0d on channel 2",
                       bad_head_block, first_relocation_block[2], pages[fast_fail].command_row[16:6],
                       fail_requeue_last[2]));

    r8_ok = status_host_beat[host_fail] > 0 && status_readback_beat[readcheck_fail] > 0 &&
            pages[host_fail].passes == 1 && pages[readcheck_fail].passes == 1 &&
            page_pass_samples >= 2 && page_pass_worst <= 540;
    case_end("R8_pass_against_host_and_read_check", r8_ok,
             $sformatf("fail released at host beat %0d and taken %0d cycles later at beat %0d, fail at read-back beat %0d, worst page_pass_cycles %0d",
                       host_release_beat, pages[host_fail].fail_cycle - host_release_cycle,
                       status_host_beat[host_fail], status_readback_beat[readcheck_fail], page_pass_worst));
  endtask

  // Core reset alone in mid-traffic (R3)

  task automatic test_reset_core();
    int handles [$];
    int slow_page;
    int pass_page;
    logic [31:0] value;
    int result;
    bit probe_ok;
    string detail;

    start_block(CONTROL_ENABLE, 64, 3);
    case_begin("R3_core_reset_alone");
    for (int index = 0; index < 21; index++)
      handles.push_back(queue_page(index == 3 ? 6 : random_range(0, 5)));

    // a page whose status is still out on channel 6 at the reset, and a pass in progress
    slow_page = handles[3];
    pages[slow_page].program_cycles = 20000;
    pass_page = handles[8];
    fail_handle_count[pass_page] = 1;
    status_release_at[pass_page] = 64'h7FFF_FFFF_FFFF_FFFF;
    while (host_pages_started < 16)
      @(posedge clk_core);
    status_release_at[pass_page] = 0;
    while (!pass_active)
      @(posedge clk_core);
    wait_core_cycles(120);
    firmware_quiesce();
    detail = $sformatf("reset with pass %0d, host beat %0d of page %0d, statuses pending on channel 6: %0d",
                       pass_active, host_beat, host_pages_started, pages[slow_page].awaiting_status);

    // access during the reset gets ERROR and has no effect
    ahb_acquire();
    #(random_range(0, 900) * 0.01);
    assert_resets(RESET_CORE);
    @(posedge hclk);
    ahb_transfer(1'b1, REG_IRQ_ENABLE, 32'h3, 3'd2, value, result);
    if (result != AHB_ERROR)
      mismatch($sformatf("write during the core reset ended with %s", ahb_result_name(result)));
    @(posedge hclk);
    ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, value, result);
    if (result != AHB_ERROR)
      mismatch($sformatf("read during the core reset ended with %s", ahb_result_name(result)));
    if ($realtime - core_fall_time < 250.0)
      #(250.0 - ($realtime - core_fall_time));
    release_resets(RESET_CORE);
    @(posedge hclk);
    probe_after_reset(RESET_CORE, 32'd64, probe_ok);
    ahb_release();

    check_core_reset_values("after core reset");
    firmware_init(CONTROL_ENABLE, 64, 3);
    firmware_enabled = 1'b1;
    for (int index = 0; index < 14; index++)
      handles.push_back(queue_page(random_range(0, 7)));
    drain("after core reset", 40000, 1'b1);
    expect_first_beat_after_clear("R3");
    case_end("R3_core_reset_alone", probe_ok && completion_log.size() >= 2, detail);
  endtask

  // AHB-Lite reset alone in mid-traffic

  task automatic test_reset_ahb();
    longint activity_before;
    bit probe_ok;
    string detail;

    start_block(CONTROL_ENABLE, 70, 3);
    case_begin("ahb_reset_alone");
    for (int index = 0; index < 21; index++)
      void'(queue_page(random_range(0, 7)));
    fail_handle_count[page_order[page_order.size() - 15]] = 1;
    while (!(host_pages_started >= 5 && host_state == 2 && host_beat > 50))
      @(posedge clk_core);
    firmware_quiesce();
    ahb_acquire();
    #(random_range(0, 1200) * 0.01);
    activity_before = south_handshakes;
    assert_resets(RESET_AHB);
    #(250.0);
    activity_before = south_handshakes - activity_before;
    release_resets(RESET_AHB);
    @(posedge hclk);
    probe_after_reset(RESET_AHB, 32'd70, probe_ok);
    ahb_release();
    if (activity_before == 0)
      mismatch("no south-edge transfer took place while hresetn was low");
    firmware_expect(REG_IRQ_ENABLE, 32'h3, 32'h3, "IRQ_ENABLE kept through hresetn");
    firmware_expect(REG_CONTROL, 32'h73, CONTROL_ENABLE, "CONTROL kept through hresetn");
    detail = $sformatf("%0d south-edge transfers while hresetn was low", activity_before);
    firmware_enabled = 1'b1;
    drain("after hresetn", 40000, 1'b1);
    case_end("ahb_reset_alone", probe_ok && completion_log.size() >= 3, detail);

    release_read_reset();
  endtask

  // hresetn in the data phase of a RELEASE read may lose the entry that the read popped, and nothing else.
  task automatic release_read_reset();
    int members [$];
    int slots [$];
    int expected [$];
    int taken [$];
    int parity;
    int lost;
    int differences;
    logic [31:0] record;
    logic [31:0] value;
    logic [31:0] rows [8];
    int result;
    bit probe_ok;
    bit ok;
    string detail;

    case_begin("ahb_reset_during_release_read");
    ok = 1'b1;
    detail = "";
    for (int round = 0; round < 2; round++) begin
      firmware_quiesce();
      members.delete();
      for (int channel = 0; channel < 3; channel++)
        members.push_back(queue_page(channel));
      wait_state(members[2], PAGE_WRITTEN, 10000, "RELEASE");
      firmware_flush();
      wait_queue_level(8, 1, 20000, "RELEASE");
      firmware_read(REG_COMPLETION, record);
      parity = -1;
      foreach (pages[handle])
        if (is_live(handle) && pages[handle].parity && pages[handle].state == PAGE_WRITTEN && pages[handle].verified)
          parity = handle;
      for (int slot = 0; slot < 8; slot++)
        if (slot < 3 || slot == 7)
          firmware_read(member_address(int'(record[4:0]), slot), rows[slot]);
      expected = members;
      expected.push_back(parity);

      // the read is cut 3 or 7 hclk cycles after its address phase
      ahb_acquire();
      fork
        begin
          repeat (round == 0 ? 3 : 7) @(posedge hclk);
          #(1.3);
          assert_resets(RESET_AHB);
          #(100.0);
          release_resets(RESET_AHB);
        end
        ahb_transfer(1'b0, REG_RELEASE, 32'h0, 3'd2, value, result);
      join
      if (result != AHB_ABORTED)
        mismatch($sformatf("RELEASE read cut by hresetn ended with %s", ahb_result_name(result)));
      @(posedge hclk);
      probe_after_reset(RESET_AHB, 32'd70, probe_ok);
      ahb_release();

      taken.delete();
      forever begin
        firmware_read(REG_RELEASE, value);
        if (!value[31])
          break;
        taken.push_back(int'(value[15:0]));
      end
      lost = taken.size() == expected.size() - 1 ? 1 : 0;
      if (!(record[31] && record[22:16] == 7'h07 && is_parity(parity) && taken.size() >= expected.size() - 1 &&
            taken.size() <= expected.size())) begin
        mismatch($sformatf("RELEASE after hresetn: record 0x%08h, %0d handles read, %0d expected", record,
                           taken.size(), expected.size()));
        ok = 1'b0;
      end else begin
        foreach (taken[index])
          if (taken[index] != expected[index + lost]) begin
            mismatch($sformatf("RELEASE entry %0d after hresetn is 0x%04h, expected 0x%04h", index, taken[index],
                               expected[index + lost]));
            ok = 1'b0;
          end
      end
      ok = ok && probe_ok;
      detail = {detail, $sformatf(" cut at cycle %0d: %0d handle lost;", round == 0 ? 3 : 7, lost)};

      // the stripe itself is still whole
      members_scratch = members;
      slots = '{0, 1, 2};
      foreach (members[index])
        check_member_row(members[index], rows[index], int'(record[4:0]), index);
      if (is_parity(parity)) begin
        check_member_row(parity, rows[7], int'(record[4:0]), 7);
        differences = parity_differences(parity);
        if (differences != 0)
          mismatch($sformatf("stripe %0d: parity differs from its members in %0d beats", record[4:0], differences));
      end
      firmware_write(REG_COMPLETION_ACK, 32'h1);
      log_completion(int'(record[4:0]), int'(record[22:16]), parity, slots);
      firmware_enabled = 1'b1;
    end

    // traffic goes on as before
    for (int index = 0; index < 5; index++)
      void'(queue_page(random_range(0, 7)));
    drain("after the RELEASE read", 20000, 1'b1);
    case_end("ahb_reset_during_release_read", ok, detail);
  endtask

  // Minimum-length resets from random points in traffic

  task automatic test_reset_random();
    int kind;
    int wait_cycles;
    bit probe_ok;
    string name;
    int completions_before;

    start_block(CONTROL_ENABLE, 64, 3);
    for (int round = 0; round < 3; round++) begin
      kind = round == 0 ? RESET_CORE : (round == 1 ? RESET_AHB : RESET_BOTH);
      name = $sformatf("min_reset_%s_mid_traffic", reset_name(kind));
      case_begin(name);
      for (int index = 0; index < 10; index++)
        void'(queue_page(random_range(0, 7)));
      fail_handle_count[page_order[page_order.size() - random_range(1, 9)]] = 1;
      wait_cycles = random_range(600, 4500);
      wait_core_cycles(wait_cycles);
      firmware_quiesce();
      ahb_acquire();
      #(random_range(0, 1000) * 0.0137);
      assert_resets(kind);
      #(100.0);
      release_resets(kind);
      @(posedge hclk);
      probe_after_reset(kind, 32'd64, probe_ok);
      ahb_release();
      completions_before = completion_log.size();
      if (kind != RESET_AHB) begin
        check_core_reset_values($sformatf("after %s reset", reset_name(kind)));
        firmware_init(CONTROL_ENABLE, 64, 3);
        for (int index = 0; index < 7; index++)
          void'(queue_page(random_range(0, 7)));
      end else begin
        firmware_expect(REG_CONTROL, 32'h73, CONTROL_ENABLE, "CONTROL kept through hresetn");
      end
      firmware_enabled = 1'b1;
      drain(name, 40000, 1'b1);
      if (kind != RESET_AHB)
        expect_first_beat_after_clear(name);
      case_end(name, probe_ok && completion_log.size() > completions_before,
               $sformatf("reset after %0d cycles of traffic", wait_cycles));
    end
  endtask

  // Resets of minimum length swept across the cycles of one register access

  task automatic test_registers();
    logic [11:0] write_only [5] = '{REG_FLUSH, REG_FREE_BLOCK, REG_PARITY_HANDLE, REG_COMPLETION_ACK,
                                    REG_PARITY_RESTART};
    logic [11:0] unlisted [7] = '{12'h050, 12'h104, 12'h108, 12'h10C, 12'h114, 12'h204, 12'h3FC};
    logic [11:0] read_only [9] = '{REG_ID, REG_IRQ_STATUS, REG_FREE_LEVEL, REG_QUEUE_LEVEL, REG_COMPLETION,
                                   REG_PAGES_VERIFIED, REG_RELOCATIONS, REG_READ_FAILS, REG_STRIPES_COMPLETED};
    logic [31:0] value;
    int result;
    bit ok;
    ok = 1'b1;
    case_begin("registers");
    check_core_reset_values("after power-on");

    // WO registers and unlisted addresses read 0
    foreach (write_only[index])
      firmware_expect(write_only[index], 32'hFFFF_FFFF, 32'h0, "WO register reads 0");
    foreach (unlisted[index]) begin
      firmware_expect(unlisted[index], 32'hFFFF_FFFF, 32'h0, "unlisted address reads 0");
      firmware_write(unlisted[index], 32'hFFFF_FFFF);
      firmware_expect(unlisted[index], 32'hFFFF_FFFF, 32'h0, "unlisted address ignores writes");
    end

    // writes to RO registers change nothing
    foreach (read_only[index])
      firmware_write(read_only[index], 32'hFFFF_FFFF);
    check_core_reset_values("after writes to RO registers and unlisted addresses");
    firmware_write(REG_READ_THRESHOLD, 32'h0000_1234);
    firmware_expect(REG_READ_THRESHOLD, 32'h0000_FFFF, 32'h0000_1234, "READ_THRESHOLD");
    firmware_write(REG_RETRY_LIMIT, 32'h5);
    firmware_expect(REG_RETRY_LIMIT, 32'hF, 32'h5, "RETRY_LIMIT");
    firmware_write(REG_CONTROL, 32'h72);
    firmware_expect(REG_CONTROL, 32'h73, 32'h72, "CONTROL");
    firmware_write(REG_CONTROL, 32'h0);
    firmware_write(REG_IRQ_ENABLE, 32'h3);
    firmware_expect(REG_IRQ_ENABLE, 32'h3, 32'h3, "IRQ_ENABLE");
    firmware_write(REG_IRQ_ENABLE, 32'h0);

    // a byte access and an unaligned address get ERROR
    ahb_acquire();
    ahb_transfer(1'b0, REG_ID, 32'h0, 3'd0, value, result);
    if (result != AHB_ERROR) begin
      mismatch($sformatf("byte read ended with %s", ahb_result_name(result)));
      ok = 1'b0;
    end
    @(posedge hclk);
    ahb_transfer(1'b1, REG_READ_THRESHOLD + 12'h2, 32'h0, 3'd2, value, result);
    if (result != AHB_ERROR) begin
      mismatch($sformatf("unaligned write ended with %s", ahb_result_name(result)));
      ok = 1'b0;
    end
    ahb_release();
    firmware_expect(REG_READ_THRESHOLD, 32'h0000_FFFF, 32'h0000_1234, "READ_THRESHOLD after an unaligned write");
    case_end("registers", ok, "reset values, RW fields, ERROR for size and alignment");
  endtask

  // AHB-Lite takes a transfer only where ahb_hsel is high, ahb_htrans is NONSEQ or SEQ and ahb_hready
  // is high. So the block must not take a transfer to another slave on the bus (ahb_hsel low), must
  // give an IDLE or BUSY transfer a zero-wait OKAY response with no effect, and must hold an address
  // phase to it while another slave's data phase has ahb_hready low, taking the write data of its
  // own data phase. Outside its own data phases the block keeps ahb_hreadyout high and ahb_hresp low.
  // Each step writes READ_THRESHOLD (16 bits) with a value of its own.

  // One hclk cycle, with the block's response as it is at the edge that ends it. Verilator runs the
  // non-blocking assignments of a task as blocking ones, so this case drives the bus 1 ns after each
  // edge, and every input that the block samples at an edge is the one driven in the cycle before it.
  task automatic ahb_bus_cycle_idle(string label, inout bit ok);
    @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp) begin
      mismatch($sformatf("%s: ahb_hreadyout %b and ahb_hresp %b with no transfer of the block in its data phase",
                         label, ahb_hreadyout, ahb_hresp));
      ok = 1'b0;
    end
    #(1.0);
  endtask

  task automatic test_ahb_bus();
    logic [1:0] idle_kinds [2] = '{2'b00, 2'b01};
    int waited;
    bit ok;
    ok = 1'b1;
    case_begin("ahb_transfers_not_taken");
    firmware_write(REG_READ_THRESHOLD, 32'h0000_0A5A);

    // a write to another slave: ahb_hsel low, NONSEQ, ahb_hready high; three wait states follow
    ahb_acquire();
    #(1.0);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b10;
    ahb_haddr <= REG_READ_THRESHOLD;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    ahb_bus_cycle_idle("address phase to another slave", ok);
    ahb_htrans <= 2'b00;
    ahb_hwdata <= 32'h0000_BEEF;
    ahb_other_data_phase <= 1'b1;
    ahb_other_readyout <= 1'b0;
    repeat (3)
      ahb_bus_cycle_idle("wait state of another slave", ok);
    ahb_other_readyout <= 1'b1;
    ahb_bus_cycle_idle("last cycle of another slave's data phase", ok);
    ahb_other_data_phase <= 1'b0;
    repeat (4)
      ahb_bus_cycle_idle("after another slave's transfer", ok);
    ahb_release();
    firmware_expect(REG_READ_THRESHOLD, 32'h0000_FFFF, 32'h0000_0A5A, "READ_THRESHOLD after a write to another slave");

    // IDLE and BUSY transfers with ahb_hsel high
    foreach (idle_kinds[index]) begin
      ahb_acquire();
      #(1.0);
      ahb_hsel <= 1'b1;
      ahb_htrans <= idle_kinds[index];
      ahb_haddr <= REG_READ_THRESHOLD;
      ahb_hwrite <= 1'b1;
      ahb_hsize <= 3'd2;
      ahb_bus_cycle_idle("before an IDLE or BUSY transfer", ok);
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwdata <= 32'h0000_CAFE;
      ahb_bus_cycle_idle(idle_kinds[index] == 2'b00 ? "data phase of an IDLE transfer"
                                                    : "data phase of a BUSY transfer", ok);
      repeat (4)
        ahb_bus_cycle_idle("after an IDLE or BUSY transfer", ok);
      ahb_release();
      firmware_expect(REG_READ_THRESHOLD, 32'h0000_FFFF, 32'h0000_0A5A,
                      idle_kinds[index] == 2'b00 ? "READ_THRESHOLD after an IDLE transfer"
                                                 : "READ_THRESHOLD after a BUSY transfer");
    end

    // an address phase to the block held for three cycles behind another slave's wait states
    ahb_acquire();
    #(1.0);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 12'h7F0;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    ahb_bus_cycle_idle("address phase to another slave", ok);
    ahb_other_data_phase <= 1'b1;
    ahb_other_readyout <= 1'b0;
    ahb_hwdata <= 32'h0000_0BAD;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= REG_READ_THRESHOLD;
    repeat (3)
      ahb_bus_cycle_idle("address phase held by another slave's wait state", ok);
    ahb_other_readyout <= 1'b1;
    ahb_bus_cycle_idle("address phase taken at the end of another slave's data phase", ok);
    ahb_other_data_phase <= 1'b0;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= 32'h0000_0777;
    waited = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout)
        break;
      waited++;
      if (waited > 400)
        break;
    end
    if (waited > 400 || ahb_hresp) begin
      mismatch($sformatf("write held behind another slave's wait states ended with %s",
                         waited > 400 ? "no response" : "ERROR"));
      ok = 1'b0;
    end
    #(1.0);
    repeat (2)
      ahb_bus_cycle_idle("after the held write", ok);
    ahb_release();
    firmware_expect(REG_READ_THRESHOLD, 32'h0000_FFFF, 32'h0000_0777,
                    "READ_THRESHOLD after a write held behind another slave's wait states");
    case_end("ahb_transfers_not_taken", ok,
             "a write to another slave, an IDLE and a BUSY write with ahb_hsel high, a write held 3 cycles by ahb_hready low");
  endtask

  // answers that beat a core reset, by the hclk edge after the assertion at which they completed
  int late_answers [3];

  task automatic sweep_point(int kind, bit write, real offset, output bit ok, output int outcome);
    logic [31:0] value;
    int result;
    bit probe_ok;
    bit running;
    real assert_time;
    real complete_time;
    longint complete_edge;
    logic [11:0] address;
    ok = 1'b1;
    probe_ok = 1'b0;
    address = write ? REG_IRQ_ENABLE : REG_READ_THRESHOLD;
    ahb_acquire();
    assert_time = $realtime + offset;
    running = 1'b1;
    fork
      begin
        #(offset);
        assert_resets(kind);
        #(100.0);
        release_resets(kind);
        while (running)
          @(posedge hclk);
        @(posedge hclk);
        probe_after_reset(kind, kind == RESET_AHB ? 32'd100 : 32'd64, probe_ok);
      end
      begin
        ahb_transfer(write, address, 32'h2, 3'd2, value, result);
        complete_time = ahb_complete_time;
        complete_edge = ahb_complete_hclk_cycle - core_fall_hclk_cycle + 1;
        running = 1'b0;
      end
    join
    ahb_release();
    outcome = result;

    // the access that was in flight
    if (complete_time <= assert_time) begin
      if (result != AHB_OKAY || (!write && value != 32'd100)) begin
        mismatch($sformatf("%s reset at +%0.2f ns: access completed before it with %s, data 0x%08h",
                           reset_name(kind), offset, ahb_result_name(result), value));
        ok = 1'b0;
      end
    end else if (kind == RESET_CORE) begin
      if (result == AHB_OKAY && complete_edge <= 2) begin
        if (!write && value != 32'd100) begin
          mismatch($sformatf("core reset at +%0.2f ns: read completing at hclk edge %0d after it returned 0x%08h",
                             offset, complete_edge, value));
          ok = 1'b0;
        end
      end else if (result != AHB_ERROR) begin
        mismatch($sformatf("core reset at +%0.2f ns: access outstanding at the reset ended with %s at hclk edge %0d after it (data 0x%08h)",
                           offset, ahb_result_name(result), complete_edge, value));
        ok = 1'b0;
      end
      if (result == AHB_OKAY)
        late_answers[complete_edge > 2 ? 2 : complete_edge]++;
    end else if (result != AHB_ABORTED) begin
      mismatch($sformatf("%s reset at +%0.2f ns: access ended with %s", reset_name(kind), offset,
                         ahb_result_name(result)));
      ok = 1'b0;
    end
    ok = ok && probe_ok;

    // registers afterwards, then the state for the next point
    if (kind == RESET_AHB) begin
      firmware_read(REG_IRQ_ENABLE, value);
      if (!(value[1:0] == 2'd0 || (write && value[1:0] == 2'd2))) begin
        mismatch($sformatf("ahb reset at +%0.2f ns: IRQ_ENABLE reads 0x%08h", offset, value));
        ok = 1'b0;
      end
      firmware_write(REG_IRQ_ENABLE, 32'h2);
      firmware_expect(REG_IRQ_ENABLE, 32'h3, 32'h2, "IRQ_ENABLE repeated after hresetn");
      firmware_write(REG_IRQ_ENABLE, 32'h0);
    end else begin
      firmware_expect(REG_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after core reset");
      firmware_write(REG_READ_THRESHOLD, 32'd100);
    end
  endtask

  task automatic test_reset_sweep();
    logic [31:0] value;
    int result;
    real duration;
    real start;
    real step;
    int points;
    int outcome;
    int outcomes [4];
    bit ok;
    bit point_ok;

    #(1.0);
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    #(202.7);
    hresetn = 1'b1;
    #(11.3);
    rst_core_n = 1'b1;
    repeat (16) @(posedge hclk);
    test_registers();
    test_ahb_bus();
    firmware_write(REG_READ_THRESHOLD, 32'd100);

    // length of one access without a reset
    ahb_acquire();
    start = $realtime;
    ahb_transfer(1'b0, REG_READ_THRESHOLD, 32'h0, 3'd2, value, result);
    duration = ahb_complete_time - start;
    ahb_release();
    step = core_period_ns / 2.0;
    points = 0;
    if (result != AHB_OKAY || value != 32'd100 || duration > 100.0 * hclk_period_ns)
      mismatch("register read before the sweep failed, so no point can be swept");
    else
      points = int'((duration + hclk_period_ns) / step) + 1;
    note($sformatf("register access takes %0.1f ns; sweeping %0d points %0.3f ns apart", duration, points, step));

    for (int kind = 0; kind < 3; kind++) begin
      string name;
      name = $sformatf("reset_sweep_%s", reset_name(kind));
      case_begin(name);
      ok = 1'b1;
      foreach (outcomes[index])
        outcomes[index] = 0;
      foreach (late_answers[index])
        late_answers[index] = 0;
      for (int write = 0; write < 2; write++) begin
        for (int point = 0; point < points; point++) begin
          sweep_point(kind, write[0], point * step + 0.013, point_ok, outcome);
          ok = ok && point_ok;
          outcomes[outcome]++;
        end
      end
      case_end(name, ok && points > 0,
               $sformatf("%0d points: %0d OKAY (%0d of them at the first and %0d at the second edge after the assertion), %0d ERROR, %0d aborted",
                         2 * points, outcomes[AHB_OKAY], late_answers[1], late_answers[2], outcomes[AHB_ERROR],
                         outcomes[AHB_ABORTED]));
    end
  endtask

  // Review cases R10, R9, R5 and second-review cases 3 and 4

  task automatic test_review_a();
    int stripe [$];
    int single;
    int parity_commands_before;
    longint waited;
    longint command_cycle;
    longint stall_beats;
    int good_before;
    int early_long;
    int good_after;
    int late;
    int good_middle;
    int early_zero;
    int descriptor_last;
    int good_last;
    int index;
    bit ok;

    start_block(CONTROL_ENABLE | (32'd7 << 4), 64, 3);

    // R10, a flush of the empty open stripe after reset and after a stripe closes on its seventh page
    case_begin("R10_flush_empty_stripe");
    wait_core_cycles(700);
    firmware_flush();
    for (int channel = 0; channel < 7; channel++)
      stripe.push_back(queue_page(channel));
    wait_state(stripe[6], PAGE_WRITTEN, 8000, "R10");
    firmware_flush();
    wait_completions(1, 8000, "R10");
    wait_core_cycles(1500);
    parity_commands_before = parity_commands;
    single = queue_page(3);
    wait_state(single, PAGE_WRITTEN, 4000, "R10");
    firmware_flush();
    wait_completions(2, 8000, "R10");
    ok = completion_log.size() >= 2 && parity_commands_before == 1;
    if (ok)
      ok = completion_log[0].sequence_number == 0 && completion_log[0].mask == 32'h7F &&
           completion_log[1].sequence_number == 1 && completion_log[1].mask == 32'h01;
    case_end("R10_flush_empty_stripe", ok,
             $sformatf("parity pages before the second stripe %0d, stripes %0d and %0d", parity_commands_before,
                       completion_log.size() > 0 ? completion_log[0].sequence_number : -1,
                       completion_log.size() > 1 ? completion_log[1].sequence_number : -1));

    // Second-review case 3 and R9. The parity channel holds cmd_ready low, then par_ready stalls mid-drain.
    case_begin("second_review_3_parity_stream_after_command");
    case_begin("R9_readback_during_parity_stall");
    cmd_ready_hold[7] = 1'b1;
    stripe.delete();
    for (int channel = 0; channel < 7; channel++)
      stripe.push_back(queue_page(channel));
    for (int channel = 0; channel < 7; channel++)
      stripe.push_back(queue_page(channel));
    waited = 0;
    while (!(cmd_valid[7] && cmd_data[7][6:5] == 2'd1) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 20000)
      mismatch("S3: no parity command appeared on channel 7");
    par_ready_stop_beat = 64;
    waited = par_valid_cycles;
    wait_core_cycles(800);
    waited = par_valid_cycles - waited;
    command_cycle = cycle;
    cmd_ready_hold[7] = 1'b0;
    while (parity_pending.size() == 0 && cycle - command_cycle < 100)
      @(posedge clk_core);
    command_cycle = parity_command_cycle;
    while (parity_beat < 64 && cycle - command_cycle < 2000)
      @(posedge clk_core);
    case_end("second_review_3_parity_stream_after_command", waited == 0 && parity_first_valid_cycle > command_cycle,
             $sformatf("parity command held 800 cycles with %0d par_valid cycles, accepted at cycle %0d, first beat at %0d",
                       waited, command_cycle, parity_first_valid_cycle));
    stall_beats = readback_beats_in_parity_stall;
    wait_core_cycles(1500);
    stall_beats = readback_beats_in_parity_stall - stall_beats;
    par_ready_stop_beat = -1;
    wait_host_idle(20000, "R9");
    drain("R9", 30000, 1'b1);
    case_end("R9_readback_during_parity_stall", stall_beats >= 512,
             $sformatf("%0d read-back beats taken while par_ready was held low for 1500 cycles", stall_beats));

    // R5 and second-review case 4, early and late wr_last among good pages of one stripe
    case_begin("R5_early_and_late_wr_last");
    case_begin("second_review_4_page_after_early_wr_last");
    good_before = make_page(0);
    early_long = make_page(1, FRAME_EARLY, 300);
    good_after = make_page(2);
    late = make_page(3, FRAME_LATE);
    good_middle = make_page(4);
    early_zero = make_page(5, FRAME_EARLY, 0);
    descriptor_last = make_page(6, FRAME_DESCRIPTOR_LAST);
    good_last = make_page(1);
    host_queue.push_back(good_before);
    host_queue.push_back(early_long);
    host_queue.push_back(good_after);
    host_queue.push_back(late);
    host_queue.push_back(good_middle);
    host_queue.push_back(early_zero);
    host_queue.push_back(descriptor_last);
    host_queue.push_back(good_last);
    drain("R5", 30000, 1'b1);
    ok = pages[early_long].commands == 0 && pages[early_zero].commands == 0 && pages[descriptor_last].commands == 0 &&
         pages[early_long].passes == 1 && pages[early_zero].passes == 1 &&
         pages[late].state == PAGE_RELEASED && pages[good_last].state == PAGE_RELEASED;
    index = pages[good_before].release_index;
    ok = ok && index >= 0 && pages[good_after].release_index == index && pages[late].release_index == index &&
         pages[good_middle].release_index == index && pages[good_last].release_index == index;
    if (ok)
      ok = completion_log[index].mask == 32'h5D && pages[good_after].release_slot == 2 &&
           pages[late].release_slot == 3 && pages[good_last].release_slot == 6;
    case_end("R5_early_and_late_wr_last", ok,
             $sformatf("stripe mask 0x%02h, slots %0d %0d %0d %0d %0d, early pages removed by passes of 301 and 1 beats (%0d, %0d)",
                       index >= 0 ? completion_log[index].mask : 0, pages[good_before].release_slot,
                       pages[good_after].release_slot, pages[late].release_slot, pages[good_middle].release_slot,
                       pages[good_last].release_slot, pages[early_long].passes, pages[early_zero].passes));
    case_end("second_review_4_page_after_early_wr_last",
             pages[good_after].commands >= 1 && pages[good_after].state == PAGE_RELEASED &&
             pages[good_after].first_beat_cycle > pages[early_long].last_beat_cycle,
             $sformatf("next page admitted %0d cycles after the early wr_last",
                       pages[good_after].first_beat_cycle - pages[early_long].last_beat_cycle));
  endtask

  // R1, a stripe closed by a flush or by an admission while a pass into it is pending

  task automatic test_review_r1();
    int stripe_a [$];
    int held;
    int stripe_b [$];
    int stripe_c [$];
    longint fail_at;
    longint flush_done;
    int offsets [6] = '{-3, 6, 11, 13, 15, 24};
    int relocated [7];
    int fourth [7];
    int fifth [7];
    int landed [7];
    longint target;
    string detail;
    bit ok;

    start_block(CONTROL_ENABLE | (32'd0 << 4), 64, 3);

    // Stripe A closes holding page P. Stripe B has two pages and a third in progress when P fails, then a flush.
    case_begin("R1_flush_during_pass");
    held = make_page(5);
    fail_handle_count[held] = 1;
    status_release_at[held] = 64'h7FFF_FFFF_FFFF_FFFF;
    host_queue.push_back(held);
    for (int index = 0; index < 6; index++)
      stripe_a.push_back(queue_page(index % 5));
    for (int index = 0; index < 3; index++)
      stripe_b.push_back(queue_page(index));
    wait_state(stripe_b[2], PAGE_SENT, 20000, "R1 flush");
    while (!(host_state == 2 && host_handle == stripe_b[2] && host_beat >= 100))
      @(posedge clk_core);
    status_release_at[held] = 0;
    while (pages[held].fail_cycle == 0)
      @(posedge clk_core);
    fail_at = pages[held].fail_cycle;
    firmware_flush();
    flush_done = cycle;
    for (int index = 0; index < 2; index++)
      stripe_c.push_back(queue_page(index + 1));
    drain("R1 flush", 30000, 1'b1);
    ok = pages[held].passes == 1 && pages[held].release_index == pages[stripe_b[0]].release_index &&
         pages[held].release_slot == 3 && pages[held].release_index >= 0 &&
         completion_log[pages[held].release_index].mask == 32'h0F &&
         pages[stripe_a[0]].release_index != pages[held].release_index;
    case_end("R1_flush_during_pass", ok,
             $sformatf("fail at cycle %0d, flush written by cycle %0d, pass ended at cycle %0d, P in slot %0d",
                       fail_at, flush_done, pass_last_write_cycle, pages[held].release_slot));

    // Each stripe starts with a page that fails later, so stripe i+1 has five slots when the
    // failure of stripe i's first page lands at an offset from the end of its fifth host page
    case_begin("R1_admission_during_pass");
    for (int round = 0; round <= 6; round++) begin
      relocated[round] = make_page(5 + round % 3);
      if (round < 6) begin
        fail_handle_count[relocated[round]] = 1;
        status_release_at[relocated[round]] = 64'h7FFF_FFFF_FFFF_FFFF;
      end
      host_queue.push_back(relocated[round]);
      for (int index = 1; index <= 5; index++) begin
        int handle;
        handle = queue_page((round + index) % 5);
        if (index == 4)
          fourth[round] = handle;
        if (index == 5)
          fifth[round] = handle;
      end
      if (round == 0)
        void'(queue_page(4));
    end
    for (int round = 0; round < 6; round++) begin
      while (pages[fourth[round + 1]].first_beat_cycle == 0)
        @(posedge clk_core);
      target = pages[fourth[round + 1]].first_beat_cycle + 511 + offsets[round];
      status_release_at[relocated[round]] = target;
      while (pages[relocated[round]].fail_cycle == 0)
        @(posedge clk_core);
      landed[round] = int'(pages[relocated[round]].fail_cycle - (pages[fourth[round + 1]].first_beat_cycle + 511));
    end
    drain("R1 admission", 60000, 1'b1);
    ok = 1'b1;
    detail = "";
    for (int round = 0; round < 6; round++) begin
      bit round_ok;
      round_ok = pages[relocated[round]].passes == 1 &&
                 pages[relocated[round]].release_index == pages[fourth[round + 1]].release_index &&
                 pages[fifth[round + 1]].release_index == pages[fourth[round + 1]].release_index &&
                 (pages[relocated[round]].release_slot == 5 || pages[relocated[round]].release_slot == 6);
      ok = ok && round_ok;
      detail = {detail, $sformatf(" fail at %0d: P slot %0d, next page slot %0d from %0d;", landed[round],
                                  pages[relocated[round]].release_slot, pages[fifth[round + 1]].release_slot,
                                  pages[fifth[round + 1]].first_beat_cycle -
                                  (pages[fourth[round + 1]].first_beat_cycle + 511))};
    end
    case_end("R1_admission_during_pass", ok, detail);
  endtask

  // R2 and second-review case 2

  // All eight channels hold their first status until every page has one, then return them in one cycle.
  task automatic statuses_at_once(int handles [$], string label);
    for (int channel = 0; channel < 8; channel++)
      status_hold[channel] = 1'b1;
    foreach (handles[index])
      host_queue.push_back(handles[index]);
    wait_until_commanded(handles, 20000, label);
    while (readback_active || readback_queue.size() > 0)
      @(posedge clk_core);
    for (int channel = 0; channel < 8; channel++)
      status_hold[channel] = 1'b0;
  endtask

  function automatic bit same_status_cycle(int handles [$]);
    foreach (handles[index])
      if (last_status_cycle[pages[handles[index]].channel] != last_status_cycle[pages[handles[0]].channel])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic test_review_b();
    int first;
    int second;
    int failing [$];
    int members [$];
    int removed;
    int moved;
    int mask_zero;
    int parity_before;
    int completions_before;
    int pops;
    longint apart;
    longint first_beat;
    longint status_cycle;
    longint start;
    logic [31:0] word;
    logic [31:0] value;
    int relocations;
    bit early;
    bit ok;

    start_block(CONTROL_ENABLE | (32'd0 << 4), 64, 3);

    // two fails on channel 5 in blocks 66 and 67, one map word, handshakes one cycle apart
    case_begin("second_review_2_two_fails_one_map_word");
    first = make_page(5);
    second = make_page(5);
    pages[first].row[16:6] = 11'd66;
    pages[second].row[16:6] = 11'd67;
    fail_handle_count[first] = 1;
    fail_handle_count[second] = 1;
    status_hold[5] = 1'b1;
    host_queue.push_back(first);
    host_queue.push_back(second);
    for (int index = 0; index < 5; index++)
      void'(queue_page(index));
    while (channel_statuses[5].size() < 2)
      @(posedge clk_core);
    status_hold[5] = 1'b0;
    while (pages[second].fail_cycle == 0)
      @(posedge clk_core);
    apart = pages[second].fail_cycle - pages[first].fail_cycle;
    wait_core_cycles(300);
    firmware_read(map_address(5, 2), word);
    drain("S2", 30000, 1'b1);
    case_end("second_review_2_two_fails_one_map_word", apart == 1 && word == 32'h0000_000C,
             $sformatf("status handshakes %0d cycle apart, map word {5, 2} reads 0x%08h", apart, word));

    // eight fails on channel 3, more than any reissue queue depth, against a channel that stops on refusal
    case_begin("R2_reissue_queue_overflow");
    channel_depth[3] = 8;
    status_hold[3] = 1'b1;
    for (int index = 0; index < 8; index++) begin
      failing.push_back(queue_page(3));
      fail_handle_count[failing[index]] = 1;
    end
    for (int index = 0; index < 7; index++)
      void'(queue_page(index == 3 ? 7 : index));
    while (channel_statuses[3].size() < 8)
      @(posedge clk_core);
    relocations = relocated_commands[3];
    status_hold[3] = 1'b0;
    drain("R2", 60000, 1'b1);
    ok = relocated_commands[3] - relocations >= 8;
    foreach (failing[index])
      ok = ok && pages[failing[index]].state == PAGE_RELEASED;
    case_end("R2_reissue_queue_overflow", ok,
             $sformatf("8 fails back to back, %0d relocated commands, sts3 refused for %0d cycles, %0d passes",
                       relocated_commands[3] - relocations, status_refused_cycles[3], passes_seen));
    channel_depth[3] = 2;

    // The first read-back beat comes in the cycle after its pass status, while seven more statuses wait
    case_begin("model_readback_right_after_status");
    readback_delay_min = 0;
    readback_delay_max = 0;
    readback_gap_percent = 0;
    for (int channel = 0; channel < 8; channel++)
      members.push_back(make_page(channel));
    statuses_at_once(members, "readback");
    first_beat = -1;
    start = cycle;
    while (first_beat < 0 && cycle - start < 2000) begin
      @(posedge clk_core);
      if (rb_valid)
        first_beat = cycle;
    end
    status_cycle = last_status_cycle[0];
    ok = same_status_cycle(members) && first_beat == status_cycle + 1 &&
         rb_tag == 5'(pages[members[0]].tag);
    drain("readback", 30000, 1'b1);
    foreach (members[index])
      ok = ok && pages[members[index]].commands == 1 && pages[members[index]].state == PAGE_RELEASED;
    readback_delay_min = 4;
    readback_delay_max = 30;
    readback_gap_percent = 2;
    case_end("model_readback_right_after_status", ok,
             $sformatf("8 pass statuses in one cycle, first read-back beat %0d cycle after them, every page verified once",
                       first_beat - status_cycle));

    // A fail on channel 7 in the same cycle as pass statuses on the other seven. Its relocation meets
    // contention, so it is printed and left out of fail_requeue_cycles.
    case_begin("model_fail_with_seven_pass_statuses");
    members.delete();
    for (int channel = 0; channel < 8; channel++)
      members.push_back(make_page(channel));
    moved = members[7];
    fail_handle_count[moved] = 1;
    statuses_at_once(members, "seven passes");
    start = cycle;
    while (pages[moved].fail_cycle == 0 && cycle - start < 2000)
      @(posedge clk_core);
    unqualify_relocation(moved);
    wait_commands(moved, 2, 4000, "seven passes");
    ok = same_status_cycle(members) && pages[moved].fail_cycle == last_status_cycle[7] &&
         pages[moved].requeue_cycles > 0;
    drain("seven passes", 30000, 1'b1);
    ok = ok && pages[moved].commands == 2 && pages[moved].state == PAGE_RELEASED;
    case_end("model_fail_with_seven_pass_statuses", ok,
             $sformatf("fail status to relocated command valid in %0d cycles, no bound under contention",
                       pages[moved].requeue_cycles));

    // Both members of a closed stripe fail and move, so the stripe drains empty after both passes
    case_begin("model_closed_stripe_all_members_move");
    status_hold[1] = 1'b1;
    status_hold[2] = 1'b1;
    first = queue_page(1);
    second = queue_page(2);
    fail_handle_count[first] = 1;
    fail_handle_count[second] = 1;
    members.delete();
    members.push_back(first);
    members.push_back(second);
    wait_until_commanded(members, 20000, "all move");
    firmware_flush();
    parity_before = parity_commands;
    completions_before = completion_log.size();
    status_hold[1] = 1'b0;
    status_hold[2] = 1'b0;
    early = 1'b0;
    start = cycle;
    while (!(pages[first].passes > 0 && pages[second].passes > 0) && cycle - start < 20000) begin
      if (parity_commands > parity_before)
        early = 1'b1;
      @(posedge clk_core);
    end
    drain("all move", 30000, 1'b1);
    mask_zero = -1;
    for (int index = completions_before; index < completion_log.size(); index++)
      if (completion_log[index].mask == 0 && mask_zero < 0)
        mask_zero = index;
    ok = !early && mask_zero >= 0 && pages[first].passes == 1 && pages[second].passes == 1 &&
         pages[first].state == PAGE_RELEASED && pages[second].state == PAGE_RELEASED;
    if (ok)
      ok = pages[first].release_sequence == (completion_log[mask_zero].sequence_number + 1) % 32 &&
           pages[second].release_sequence == pages[first].release_sequence;
    case_end("model_closed_stripe_all_members_move", ok,
             $sformatf("stripe %0d completed with mask 0 and an all-zero parity page, its members moved to stripe %0d",
                       mask_zero >= 0 ? completion_log[mask_zero].sequence_number : -1,
                       pages[first].release_sequence));

    // Firmware polls ERROR and refills the RETRY_LIMIT handle's buffer as soon as it pops the entry
    case_begin("model_retry_limit_handle_reuse");
    firmware_write(REG_RETRY_LIMIT, 32'd1);
    removed = queue_page(4);
    fail_handle_count[removed] = 2;
    members.delete();
    members.push_back(queue_page(5));
    members.push_back(queue_page(6));
    rewrite_removed_buffers = 1'b1;
    pops = 0;
    start = cycle;
    while (!(pages[removed].state == PAGE_DROPPED && errors_settled()) && cycle - start < 30000) begin
      firmware_read(REG_ERROR, value);
      if (value != 32'h0) begin
        check_error_entry(value);
        pops++;
      end
    end
    rewrite_removed_buffers = 1'b0;
    firmware_write(REG_RETRY_LIMIT, 32'd3);
    drain("handle reuse", 30000, 1'b1);
    ok = buffer_rewrites == 1 && pages[removed].commands == 2 && pages[removed].passes == 1 &&
         pages[members[0]].state == PAGE_RELEASED && pages[members[1]].state == PAGE_RELEASED;
    case_end("model_retry_limit_handle_reuse", ok,
             $sformatf("RETRY_LIMIT for tag %0d popped and its buffer refilled %0d cycles after the removal pass's last accumulator write, %0d entries popped by the polling loop",
                       pages[removed].tag, buffer_rewrite_cycle - pass_last_write_cycle, pops));
  endtask

  // R4 and second-review case 5

  task automatic test_review_c();
    int members [$];
    int doomed;
    int parity;
    int lost_parity;
    int handle;
    int waiting;
    int completions_before;
    int parity_before;
    int rounds;
    longint start;
    logic [31:0] level;
    bit verified;
    bit ok;

    start_block(CONTROL_ENABLE | (32'd7 << 4), 64, 3);

    // R4, channel 7 fails every program and is the parity channel
    case_begin("R4_parity_channel_always_fails");
    fail_all[7] = 1'b1;
    for (int channel = 0; channel < 6; channel++)
      members.push_back(queue_page(channel));
    doomed = queue_page(7);
    drain("R4", 40000, 1'b1);
    fail_all[7] = 1'b0;
    parity = -1;
    if (pages[members[0]].release_index >= 0 && pages[members[0]].release_index < completion_log.size())
      parity = completion_log[pages[members[0]].release_index].parity_handle;
    if (!is_parity(parity))
      parity = -1;
    ok = parity >= 0 && pages[doomed].state == PAGE_DROPPED && pages[doomed].commands == 4;
    if (ok)
      ok = pages[parity].first_channel == 3'd7 && pages[parity].command_channel == 3'd0 &&
           pages[parity].commands == 5;
    case_end("R4_parity_channel_always_fails", ok,
             $sformatf("parity page programmed %0d times, first on channel %0d, last on channel %0d; the page on channel 7 programmed %0d times and ended in state %0d",
                       parity >= 0 ? pages[parity].commands : 0, parity >= 0 ? pages[parity].first_channel : 0,
                       parity >= 0 ? pages[parity].command_channel : 0, pages[doomed].commands, pages[doomed].state));

    // Second-review case 5, the parity page fails on every channel, then PARITY_RESTART
    case_begin("second_review_5_parity_lost_then_restart");
    firmware_write(REG_RETRY_LIMIT, 32'd1);
    firmware_write(REG_CONTROL, CONTROL_ENABLE | (32'd2 << 4));
    fail_parity_all = 1'b1;
    members.delete();
    members.push_back(queue_page(0));
    members.push_back(queue_page(1));
    members.push_back(queue_page(3));
    wait_state(members[2], PAGE_WRITTEN, 8000, "S5");
    firmware_flush();
    lost_parity = -1;
    start = cycle;
    while (lost_parity < 0 && cycle - start < 30000) begin
      foreach (pages[handle])
        if (is_live(handle) && pages[handle].parity && pages[handle].parity_lost)
          lost_parity = handle;
      @(posedge clk_core);
    end
    if (lost_parity < 0) begin
      mismatch("S5: no parity page reached the limit on every channel");
      case_end("second_review_5_parity_lost_then_restart", 1'b0, "parity page never lost");
      return;
    end
    while (!errors_settled() && cycle - start < 40000)
      @(posedge clk_core);
    firmware_expect_no_release = 1'b1;
    wait_core_cycles(2000);
    firmware_read(REG_QUEUE_LEVEL, level);
    firmware_expect_no_release = 1'b0;
    if (level[13:8] != 6'd0 || level[21:16] != 6'd0)
      mismatch($sformatf("S5: QUEUE_LEVEL 0x%08h while the parity page is lost", level));
    ok = errors_settled() && pages[lost_parity].commands == 16 && pages[lost_parity].command_channel == 3'd1;
    fail_parity_all = 1'b0;
    pages[lost_parity].parity_lost = 1'b0;
    pages[lost_parity].channels_exhausted = 0;
    pages[lost_parity].retries = 0;
    pages[lost_parity].relocation_due = 1'b1;
    pages[lost_parity].next_channel = 3'd2;
    firmware_write(REG_PARITY_RESTART, 32'(pages[lost_parity].tag));
    drain("S5", 30000, 1'b1);
    ok = ok && pages[lost_parity].state == PAGE_RELEASED && pages[lost_parity].commands == 17 &&
         pages[lost_parity].command_channel == 3'd2 && pages[members[0]].state == PAGE_RELEASED;
    case_end("second_review_5_parity_lost_then_restart", ok,
             $sformatf("PARITY_LOST after %0d programs, restarted on channel %0d", 16,
                       pages[lost_parity].command_channel));

    // Three closed stripes of seven verified pages wait for an empty parity handle pool. The tracker
    // holds all 21 pages, and one handle lets the oldest stripe drain.
    case_begin("model_parity_handles_held");
    parity_pool_hold = 1'b1;
    firmware_read(REG_QUEUE_LEVEL, level);
    rounds = 0;
    while (level[2:0] != 3'd0 && rounds < 8) begin
      handle = queue_page(rounds % 8);
      wait_state(handle, PAGE_WRITTEN, 10000, "handles");
      firmware_flush();
      wait_state(handle, PAGE_RELEASED, 20000, "handles");
      firmware_read(REG_QUEUE_LEVEL, level);
      rounds++;
    end
    completions_before = completion_log.size();
    parity_before = parity_commands;
    members.delete();
    for (int index = 0; index < 21; index++)
      members.push_back(queue_page(index % 7));
    waiting = queue_page(7);
    start = cycle;
    verified = 1'b0;
    while (!verified && cycle - start < 40000) begin
      @(posedge clk_core);
      verified = 1'b1;
      foreach (members[index])
        verified = verified && pages[members[index]].verified;
    end
    wait_core_cycles(1000);
    firmware_read(REG_QUEUE_LEVEL, level);
    ok = rounds > 0 && verified && level[2:0] == 3'd0 && parity_commands == parity_before &&
         completion_log.size() == completions_before && pages[waiting].first_beat_cycle == 0;
    push_parity_handle();
    wait_completions(completions_before + 1, 20000, "handles");
    wait_core_cycles(1000);
    ok = ok && completion_log.size() == completions_before + 1 && parity_commands == parity_before + 1;
    if (ok)
      ok = completion_log[completions_before].first_handle == members[0] &&
           completion_log[completions_before].mask == 32'h7F;
    parity_pool_hold = 1'b0;
    drain("handles", 40000, 1'b1);
    ok = ok && completion_log.size() >= completions_before + 4 && pages[waiting].state == PAGE_RELEASED;
    if (ok)
      ok = completion_log[completions_before + 1].first_handle == members[7] &&
           completion_log[completions_before + 2].first_handle == members[14];
    case_end("model_parity_handles_held", ok,
             $sformatf("pool emptied by %0d one-page stripes, 21 pages verified with no parity handle, the oldest stripe drained first on one push",
                       rounds));
  endtask

  // A stripe completes while the next sequence number to open is its own, and firmware acknowledges the record
  // before it reads a single handle. Seven pages fail at the acknowledgement, so a stripe that reopened the number
  // at once would take their relocations while the old handles still go to RELEASE. The old members sit at slots
  // 0 to 6 on tags 7 to 13 and the failing pages have lower tags, so a release that matched one of them instead of
  // the old member would hand out the wrong handle.
  task automatic sequence_reused_while_releasing();
    int blockers [$];
    int members [$];
    int failing [$];
    int channels [6] = '{1, 2, 3, 4, 5, 7};
    int held_member;
    int reused;
    int parity_handle;
    int handle;
    int completions;
    int slots [$];
    logic [31:0] record;
    longint start;
    longint ack_cycle;
    bit ok;
    string detail;

    case_begin("sequence_reused_while_releasing");
    reused = (completion_log[completion_log.size() - 1].sequence_number + 2) % 32;

    // seven pages hold tags 0 to 6 while the stripe under test takes 7 to 13
    for (int index = 0; index < 7; index++) begin
      blockers.push_back(queue_page(index));
      status_release_at[blockers[index]] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    for (int index = 0; index < 7; index++)
      members.push_back(queue_page(index));
    held_member = members[6];
    status_release_at[held_member] = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_state(held_member, PAGE_WRITTEN, 20000, "reuse");
    foreach (blockers[index])
      status_release_at[blockers[index]] = cycle;
    completions = completion_log.size() + 1;
    wait_completions(completions, 20000, "reuse");

    // 30 stripes of one page take the other sequence numbers, away from channel 6 and its held status
    for (int index = 0; index < 30; index++) begin
      handle = queue_page(channels[index % 6]);
      wait_state(handle, PAGE_WRITTEN, 20000, "reuse");
      firmware_flush();
    end
    completions += 30;
    wait_completions(completions, 40000, "reuse");

    // the last stripe before the reused number, seven pages on channels 1 to 7 that will fail
    for (int index = 0; index < 7; index++) begin
      failing.push_back(queue_page(index + 1));
      fail_handle_count[failing[index]] = 1;
      status_release_at[failing[index]] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    wait_until_commanded(failing, 20000, "reuse");
    wait_core_cycles(200);

    // firmware stops, and from here on acknowledges the record first
    top_up();
    firmware_enabled = 1'b0;
    while (firmware_busy)
      @(posedge hclk);
    status_release_at[held_member] = cycle;
    record = 32'h0;
    start = cycle;
    while (!record[31] && cycle - start < 20000)
      firmware_read(REG_COMPLETION, record);
    ok = record[31] && int'(record[4:0]) == reused && record[22:16] == 7'h7F;
    if (!ok)
      mismatch($sformatf("reuse: completion record 0x%08h, expected stripe %0d with mask 0x7f", record, reused));
    firmware_write(REG_COMPLETION_ACK, 32'h1);
    ack_cycle = cycle;
    foreach (failing[index])
      status_release_at[failing[index]] = cycle;

    // the old stripe's handles in slot order, then its parity handle
    members_scratch.delete();
    for (int slot = 0; slot < 7; slot++) begin
      next_release(handle);
      if (handle != members[slot])
        mismatch($sformatf("reuse: slot %0d of stripe %0d releases %s, expected %s", slot, reused, page_name(handle),
                           page_name(members[slot])));
      members_scratch.push_back(members[slot]);
      slots.push_back(slot);
    end
    next_release(parity_handle);
    if (!is_live(parity_handle) || !is_parity(parity_handle) || !pages[parity_handle].verified)
      mismatch($sformatf("reuse: stripe %0d releases %s last, not its verified parity page", reused,
                         page_name(parity_handle)));
    else if (parity_differences(parity_handle) != 0)
      mismatch($sformatf("reuse: parity of stripe %0d differs from the XOR of its members", reused));
    log_completion(reused, 32'h7F, parity_handle, slots);
    firmware_enabled = 1'b1;
    drain("reuse", 60000, 1'b1);

    foreach (members[index])
      ok = ok && pages[members[index]].state == PAGE_RELEASED && pages[members[index]].release_sequence == reused &&
           pages[members[index]].release_slot == index && pages[members[index]].tag == 7 + index;
    // a failing page stays in its own stripe, or moves into the reopened one by a pass
    foreach (failing[index])
      ok = ok && pages[failing[index]].state == PAGE_RELEASED && pages[failing[index]].tag < 7 &&
           (pages[failing[index]].release_sequence == reused ? pages[failing[index]].passes == 1 :
            pages[failing[index]].release_sequence == (reused + 31) % 32 && pages[failing[index]].passes == 0);
    detail = $sformatf("stripe %0d acknowledged at cycle %0d, failing pages as tag, stripe, slot and passes:", reused,
                       ack_cycle);
    foreach (failing[index])
      detail = {detail, $sformatf(" %0d/%0d/%0d/%0d", pages[failing[index]].tag, pages[failing[index]].release_sequence,
                                  pages[failing[index]].release_slot, pages[failing[index]].passes)};
    case_end("sequence_reused_while_releasing", ok, detail);
  endtask

  // Second-review case 1, a sequence number is reused only after COMPLETION_ACK

  task automatic test_sequence();
    int handle;
    int waiting;
    longint start;
    logic [31:0] level;
    logic [31:0] head;
    bit ok;

    start_block(CONTROL_ENABLE, 64, 3);
    firmware_write(REG_IRQ_ENABLE, 32'h2);
    for (int channel = 0; channel < 8; channel++)
      cmd_ready_percent[channel] = 100;
    program_min_cycles = 10;
    program_max_cycles = 20;
    readback_delay_min = 2;
    readback_delay_max = 6;
    readback_gap_percent = 0;
    par_ready_percent = 100;
    firmware_hold_ack = 1'b1;
    case_begin("second_review_1_sequence_held_until_ack");

    // 32 stripes of one page each take every sequence number
    for (int index = 0; index < 32; index++) begin
      handle = queue_page(index % 8);
      wait_state(handle, PAGE_WRITTEN, 20000, "S1");
      firmware_flush();
    end
    start = cycle;
    level = 32'h0;
    while (level[13:8] < 6'd32 && cycle - start < 40000) begin
      wait_core_cycles(500);
      firmware_read(REG_QUEUE_LEVEL, level);
    end
    firmware_read(REG_COMPLETION, head);

    // the 33rd page must wait for the acknowledgement of stripe 0
    waiting = queue_page(0);
    wait_state(waiting, PAGE_SENT, 4000, "S1");
    wait_core_cycles(2000);
    ok = level[13:8] == 6'd32 && head[31] && head[4:0] == 5'd0 && pages[waiting].first_beat_cycle == 0;
    firmware_hold_ack = 1'b0;
    firmware_write(REG_IRQ_ENABLE, 32'h3);
    wait_state(waiting, PAGE_WRITTEN, 20000, "S1");
    firmware_flush();
    drain("S1", 30000, 1'b1);
    ok = ok && completion_log.size() == 33;
    if (ok) begin
      for (int index = 0; index < 33; index++)
        ok = ok && completion_log[index].sequence_number == index % 32;
      ok = ok && pages[waiting].first_beat_cycle > completion_log[0].ack_cycle;
    end
    case_end("second_review_1_sequence_held_until_ack", ok,
             $sformatf("completion queue level %0d with acknowledgements held, page 33 admitted %0d cycles after the first one",
                       level[13:8], completion_log.size() > 0 ?
                       pages[waiting].first_beat_cycle - completion_log[0].ack_cycle : 0));

    sequence_reused_while_releasing();
  endtask

  // Error reports, register fields, counters and the interrupt, each driven on purpose

  // Firmware writes a map word near the mark-bad of a failing page's block in it. The firmware word must win
  // when it is written after the mark, and the mark must show when it comes after the write has completed.
  task automatic map_write_against_mark();
    logic [31:0] patterns [4] = '{32'hA5A5_5A5A, 32'hFFFF_0001, 32'h8000_0000, 32'h0137_FEC8};
    int channels [4] = '{7, 0, 3, 5};
    int offsets [12] = '{-20, 0, 2, 4, 5, 6, 7, 8, 9, 10, 12, 24};
    int outcomes [4];
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] marked;
    int page;
    int word;
    int position;
    longint write_start;
    longint write_end;
    bit ok;

    case_begin("BAD_BLOCK_MAP_read_after_writes");
    ok = 1'b1;
    foreach (patterns[index])
      firmware_write(map_address(channels[index], 63 - index), patterns[index]);
    foreach (patterns[index]) begin
      firmware_read(map_address(channels[index], 63 - index), value);
      if (value != patterns[index]) begin
        mismatch($sformatf("BAD_BLOCK_MAP channel %0d word %0d reads 0x%08h, written 0x%08h", channels[index],
                           63 - index, value, patterns[index]));
        ok = 1'b0;
      end
    end
    case_end("BAD_BLOCK_MAP_read_after_writes", ok, "four words on four channels");

    case_begin("map_write_against_mark_bad");
    firmware_quiesce();
    ok = 1'b1;
    foreach (outcomes[index])
      outcomes[index] = 0;
    foreach (offsets[round]) begin
      page = queue_page(4);
      fail_handle_count[page] = 1;
      status_release_at[page] = 64'h7FFF_FFFF_FFFF_FFFF;
      while (!(channel_statuses[4].size() > 0 && channel_statuses[4][0].handle == page))
        @(posedge clk_core);
      word = int'(pages[page].row[16:11]);
      position = int'(pages[page].row[10:6]);
      written = (32'h3C5A_0F00 ^ (32'(round) << 12)) & ~(32'h1 << position);
      marked = written | (32'h1 << position);
      if (offsets[round] < 0) begin
        status_release_at[page] = 0;
        while (pages[page].fail_cycle == 0)
          @(posedge clk_core);
        wait_core_cycles(-offsets[round]);
      end
      write_start = cycle;
      fork
        firmware_write(map_address(4, word), written);
        if (offsets[round] >= 0)
          status_release_at[page] = cycle + offsets[round];
      join
      write_end = cycle;
      while (pages[page].fail_cycle == 0)
        @(posedge clk_core);
      wait_core_cycles(20);
      firmware_read(map_address(4, word), value);
      if (pages[page].fail_cycle + 12 < write_start) begin
        outcomes[0]++;
        if (value != written) begin
          mismatch($sformatf("map word {4, %0d} reads 0x%08h, firmware wrote 0x%08h %0d cycles after the fail",
                             word, value, written, write_start - pages[page].fail_cycle));
          ok = 1'b0;
        end
      end else if (pages[page].fail_cycle > write_end) begin
        outcomes[2]++;
        if (value != marked) begin
          mismatch($sformatf("map word {4, %0d} reads 0x%08h, expected 0x%08h with the mark after the write",
                             word, value, marked));
          ok = 1'b0;
        end
      end else begin
        outcomes[1]++;
        if (value == written)
          outcomes[3]++;
        if (value != written && value != marked) begin
          mismatch($sformatf("map word {4, %0d} reads 0x%08h, expected 0x%08h or 0x%08h", word, value, written,
                             marked));
          ok = 1'b0;
        end
      end
    end
    firmware_enabled = 1'b1;
    drain("map", 20000, 1'b1);
    case_end("map_write_against_mark_bad", ok,
             $sformatf("%0d writes after the mark, %0d near it (the firmware word won %0d times), %0d done before it",
                       outcomes[0], outcomes[1], outcomes[3], outcomes[2]));
  endtask

  // A PARITY_HANDLE write to a full pool, reported with the handle
  task automatic push_parity_handle_dropped(output int handle);
    handle = fresh_handle();
    expect_error(ERROR_PUSH_DROPPED, -1, handle, -1);
    firmware_write(REG_PARITY_HANDLE, 32'(handle));
  endtask

  function automatic int unused_tag();
    for (int tag = 31; tag >= 0; tag--)
      if (tag_owner[tag] < 0 || !tag_in_use(tag_owner[tag]))
        return tag;
    return -1;
  endfunction

  task automatic wait_commands(int handle, int count, int timeout, string label);
    longint start;
    start = cycle;
    while (pages[handle].commands < count && cycle - start < timeout)
      @(posedge clk_core);
    if (pages[handle].commands < count)
      mismatch($sformatf("%s: %s issued %0d times in %0d cycles, expected %0d", label, page_name(handle),
                         pages[handle].commands, timeout, count));
  endtask

  task automatic wait_queue_level(int shift, int count, int timeout, string label);
    logic [31:0] level;
    longint start;
    start = cycle;
    level = 32'h0;
    while (int'(level[shift +: 6]) < count && cycle - start < timeout) begin
      wait_core_cycles(100);
      firmware_read(REG_QUEUE_LEVEL, level);
    end
    if (int'(level[shift +: 6]) < count)
      mismatch($sformatf("%s: QUEUE_LEVEL 0x%08h after %0d cycles", label, level, timeout));
  endtask

  task automatic test_firmware();
    logic [31:0] level;
    logic [31:0] value;
    logic [31:0] status;
    int handle;
    int dropped [$];
    int block;
    int block_a;
    int block_b;
    int block_x;
    int block_c;
    int block_d;
    int samples;
    bit [23:0] rows [4];
    longint parked;
    int early_page;
    int late_page;
    int after_page;
    int at_count;
    int over_count;
    int error_at_count;
    int error_over_count;
    int issued;
    int stray_tag;
    int members [$];
    int removed;
    int parity;
    int pass_page;
    int faults_before;
    int completions_before;
    longint handshakes_before;
    longint start;
    bit ok;
    bit counters_ok;
    string detail;

    free_list_skip_channel = 6;
    flush_interval = 400;
    start_block(CONTROL_ENABLE | (32'd3 << 4), 64, 3);

    // channel 6 gets blocks A, B, X and C, with X marked bad in the map before it is pushed
    block_a = free_block_next[6];
    push_free_block(6);
    block_b = free_block_next[6];
    push_free_block(6);
    block_x = free_block_next[6];
    free_block_next[6]++;
    firmware_write(map_address(6, block_x / 32), 32'h1 << (block_x % 32));
    block_bad_pushed[6 * 2048 + block_x] = 1'b1;
    firmware_write(REG_FREE_BLOCK, {13'h0, 3'd6, 5'h0, 11'(block_x)});
    block_c = free_block_next[6];
    push_free_block(6);

    // Full free lists and a full parity pool drop a push and report it
    case_begin("PUSH_DROPPED_and_levels");
    firmware_quiesce();
    wait_core_cycles(200);
    firmware_read(REG_FREE_LEVEL, level);
    for (int channel = 0; channel < 8; channel++)
      for (int entry = int'(level[channel * 3 +: 3]); entry < 4 && channel != 6; entry++)
        push_free_block(channel);
    firmware_read(REG_FREE_LEVEL, level);
    ok = 1'b1;
    for (int channel = 0; channel < 8; channel++)
      if (channel != 6 && (level[channel * 3 +: 3] != 3'd4 || !level[24 + channel]))
        ok = 1'b0;
    block = free_block_next[0];
    free_block_next[0]++;
    block_bad_pushed[block] = 1'b1;
    expect_error(ERROR_PUSH_DROPPED, 0, block, -1);
    firmware_write(REG_FREE_BLOCK, {13'h0, 3'd0, 5'h0, 11'(block)});
    firmware_read(REG_FREE_LEVEL, value);
    ok = ok && value[2:0] == 3'd4 && value[23:3] == level[23:3] && value[31:24] == level[31:24];
    firmware_read(REG_QUEUE_LEVEL, level);
    ok = ok && level[2:0] == 3'd4;
    push_parity_handle_dropped(handle);
    firmware_read(REG_QUEUE_LEVEL, level);
    ok = ok && (level & 32'h1F3F_3F07) == 32'h0200_0004;
    firmware_read(REG_IRQ_STATUS, status);
    ok = ok && status[1:0] == 2'b10;
    service_errors();
    firmware_read(REG_QUEUE_LEVEL, level);
    ok = ok && errors_settled() && level[28:24] == 5'd0;
    case_end("PUSH_DROPPED_and_levels", ok,
             $sformatf("FREE_LEVEL 0x%08h, QUEUE_LEVEL 0x%08h after both drops were read", value, level));

    // The error source of irq, and seventeen errors into the sixteen-entry queue
    case_begin("irq_error_source_and_error_queue_overflow");
    firmware_write(REG_IRQ_ENABLE, 32'h0);
    push_parity_handle_dropped(handle);
    firmware_read(REG_IRQ_STATUS, status);
    ok = status[1:0] == 2'b10;
    expect_irq(1'b0, "error queued with IRQ_ENABLE 0");
    firmware_write(REG_IRQ_ENABLE, 32'h2);
    expect_irq(1'b1, "error queued with IRQ_ENABLE 2");
    firmware_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1'b0, "error queued with IRQ_ENABLE 1");
    for (int index = 0; index < 17; index++) begin
      push_parity_handle_dropped(handle);
      dropped.push_back(handle);
    end
    firmware_read(REG_QUEUE_LEVEL, level);
    ok = ok && level[28:24] == 5'd16;

    // the last two never enter the queue
    for (int index = 15; index < 17; index++)
      for (int entry = expected_errors.size() - 1; entry >= 0; entry--)
        if (expected_errors[entry].code == ERROR_PUSH_DROPPED && expected_errors[entry].value == dropped[index])
          expected_errors.delete(entry);
    service_errors();
    firmware_read(REG_IRQ_STATUS, status);
    ok = ok && errors_settled() && status[1:0] == 2'b00;
    error_overflow_due = 1;
    push_parity_handle_dropped(handle);
    firmware_write(REG_IRQ_ENABLE, 32'h2);
    expect_irq(1'b1, "entry after the overflow with IRQ_ENABLE 2");
    service_errors();
    expect_irq(1'b0, "error queue read empty with IRQ_ENABLE 2");
    ok = ok && errors_settled() && error_overflow_due == 0;
    firmware_write(REG_IRQ_ENABLE, 32'h3);
    firmware_enabled = 1'b1;
    case_end("irq_error_source_and_error_queue_overflow", ok,
             $sformatf("error queue level %0d after 17 errors, overflow entry read", level[28:24]));

    // Channel 6 loses its spare to a mark-bad, then reads X as bad and takes C
    case_begin("BAD_SPARE_after_spare_marked_bad");
    handle = queue_page(6);
    fail_handle_count[handle] = 1;
    wait_commands(handle, 2, 6000, "spare");
    members.push_back(handle);
    wait_core_cycles(50);
    firmware_read(REG_FREE_LEVEL, level);
    handle = make_page(6);
    pages[handle].row[16:6] = 11'(block_b);
    block_bad_pushed[6 * 2048 + block_b] = 1'b1;
    fail_handle_count[handle] = 1;
    expect_error(ERROR_BAD_SPARE, 6, block_x, -1);
    host_queue.push_back(handle);
    members.push_back(handle);
    wait_commands(handle, 2, 6000, "spare");
    wait_core_cycles(50);
    firmware_read(REG_FREE_LEVEL, value);
    firmware_read(map_address(6, block_b / 32), status);
    ok = level[20:18] == 3'd2 && level[30] && value[20:18] == 3'd0 && value[30] &&
         status == ((32'h1 << (block_x % 32)) | (32'h1 << (block_b % 32))) &&
         pages[members[0]].command_row[16:0] == {11'(block_a), 6'd0} &&
         pages[members[1]].command_row[16:0] == {11'(block_a), 6'd1};
    drain("spare", 20000, 1'b1);
    case_end("BAD_SPARE_after_spare_marked_bad", ok,
             $sformatf("FREE_LEVEL channel 6 %0d+%0d before and %0d+%0d after, map word 0x%08h, relocations to rows 0x%06h and 0x%06h",
                       level[20:18], level[30], value[20:18], value[30], status, pages[members[0]].command_row,
                       pages[members[1]].command_row));

    // Channel 6 now has block A as its current block, C as its spare and an empty free list. A page that
    // fails three times burns A and then C, and waits with no location until firmware pushes block D.
    case_begin("model_fail_in_last_block");
    handle = queue_page(6);
    fail_handle_count[handle] = 3;
    for (int count = 1; count <= 3; count++) begin
      wait_commands(handle, count, 8000, "last block");
      rows[count - 1] = pages[handle].command_row;
    end
    start = cycle;
    while (pages[handle].fail_cycle <= pages[handle].command_cycle && cycle - start < 4000)
      @(posedge clk_core);
    unqualify_relocation(handle);
    samples = fail_requeue_samples;
    parked = cycle;
    wait_core_cycles(1500);
    firmware_read(REG_FREE_LEVEL, level);
    ok = pages[handle].commands == 3 && pages[handle].fail_cycle > pages[handle].command_cycle &&
         level[20:18] == 3'd0 && !level[30] && rows[1][16:0] == {11'(block_a), 6'd2} &&
         rows[2][16:0] == {11'(block_c), 6'd0};
    block_d = free_block_next[6];
    push_free_block(6);
    wait_commands(handle, 4, 4000, "last block");
    rows[3] = pages[handle].command_row;
    ok = ok && fail_requeue_samples == samples;
    drain("last block", 20000, 1'b1);
    ok = ok && rows[3][16:0] == {11'(block_d), 6'd0} && pages[handle].state == PAGE_RELEASED;
    case_end("model_fail_in_last_block", ok,
             $sformatf("relocated to blocks %0d and %0d, parked with FREE_LEVEL channel 6 at %0d+%0d, reissued to block %0d %0d cycles after parking",
                       rows[1][16:6], rows[2][16:6], level[20:18], level[30], rows[3][16:6],
                       pages[handle].command_cycle - parked));

    // Counts at READ_THRESHOLD and one over it, and SLVERR beats in read check used as read
    case_begin("READ_THRESHOLD_exact_count");
    case_begin("AXI_ERROR_in_read_check");
    firmware_write(REG_READ_THRESHOLD, 32'd5);
    at_count = queue_page(0);
    over_count = queue_page(1);
    error_at_count = queue_page(2);
    error_over_count = queue_page(3);
    readback_flip_force[at_count] = 5;
    readback_flip_force[over_count] = 6;
    readback_flip_force[error_at_count] = 2;
    readback_flip_force[error_over_count] = 0;
    axi_faults.push_back('{error_at_count, 1'b0, 37, 64'h0000_0100_0002_0004});
    axi_faults.push_back('{error_over_count, 1'b0, 200, 64'h8000_0000_0100_0780});
    faults_before = axi_faults_sent;
    drain("threshold", 20000, 1'b1);
    firmware_write(REG_READ_THRESHOLD, 32'd64);
    case_end("READ_THRESHOLD_exact_count",
             pages[at_count].commands == 1 && pages[over_count].commands == 2 &&
             pages[at_count].state == PAGE_RELEASED && pages[over_count].state == PAGE_RELEASED,
             $sformatf("count 5 programmed %0d times, count 6 programmed %0d times", pages[at_count].commands,
                       pages[over_count].commands));
    case_end("AXI_ERROR_in_read_check",
             axi_faults_sent - faults_before == 2 && pages[error_at_count].commands == 1 &&
             pages[error_over_count].commands == 2 && pages[error_over_count].state == PAGE_RELEASED,
             $sformatf("%0d SLVERR beats, page at count 5 programmed %0d times, page at count 6 programmed %0d times",
                       axi_faults_sent - faults_before, pages[error_at_count].commands,
                       pages[error_over_count].commands));
    check_counters("after the threshold cases", counters_ok);

    // rb_last on beat 100, and rb_last missing on beat 511 of a page with one flipped bit
    case_begin("READBACK_FRAME");
    early_page = queue_page(4);
    late_page = queue_page(5);
    readback_early_beat[early_page] = 100;
    readback_extra_beats[late_page] = 3;
    readback_flip_force[late_page] = 1;
    after_page = queue_page(6);
    drain("frame", 20000, 1'b1);
    case_end("READBACK_FRAME",
             pages[early_page].commands == 2 && pages[late_page].commands == 1 &&
             pages[early_page].state == PAGE_RELEASED && pages[late_page].state == PAGE_RELEASED &&
             pages[after_page].state == PAGE_RELEASED,
             $sformatf("early rb_last page programmed %0d times, page without rb_last programmed %0d times",
                       pages[early_page].commands, pages[late_page].commands));

    case_begin("DESCRIPTOR_LAST");
    handle = make_page(7, FRAME_DESCRIPTOR_LAST);
    host_queue.push_back(handle);
    after_page = queue_page(7);
    drain("descriptor", 20000, 1'b1);
    case_end("DESCRIPTOR_LAST", pages[handle].commands == 0 && pages[after_page].state == PAGE_RELEASED,
             $sformatf("dropped descriptor on channel 7, next page programmed %0d times", pages[after_page].commands));

    // Statuses and read-back for tags that wait for neither
    case_begin("UNEXPECTED_STATUS_and_READBACK");
    issued = queue_page(2);
    pages[issued].program_cycles = 2000;
    wait_commands(issued, 1, 4000, "unexpected");
    stray_tag = unused_tag();
    inject_status(5, pages[issued].tag, 1'b1);
    inject_status(0, stray_tag, 1'b0);
    handshakes_before = readback_handshakes;
    start = cycle;
    inject_readback(pages[issued].tag);
    inject_readback(stray_tag);
    while (readback_handshakes - handshakes_before < 1024 && cycle - start < 3000)
      @(posedge clk_core);
    detail = $sformatf("tag %0d issued on channel 2 and stray tag %0d, 1024 read-back beats dropped in %0d cycles",
                       pages[issued].tag, stray_tag, cycle - start);
    ok = readback_handshakes - handshakes_before == 1024 && pages[issued].commands == 1 &&
         pages[issued].awaiting_status;
    drain("unexpected", 20000, 1'b1);
    case_end("UNEXPECTED_STATUS_and_READBACK", ok && pages[issued].state == PAGE_RELEASED, detail);

    // SLVERR on a beat of a page pass, whose stripes must still check out
    case_begin("AXI_ERROR_in_pass");
    pass_page = queue_page(0);
    fail_handle_count[pass_page] = 1;
    status_release_at[pass_page] = 64'h7FFF_FFFF_FFFF_FFFF;
    members.delete();
    for (int index = 1; index < 7; index++)
      members.push_back(queue_page(index));
    wait_state(members[5], PAGE_WRITTEN, 10000, "pass error");
    axi_faults.push_back('{pass_page, 1'b1, 300, 64'h0});
    faults_before = axi_faults_sent;
    status_release_at[pass_page] = 0;
    completions_before = completion_log.size();
    drain("pass error", 20000, 1'b1);
    case_end("AXI_ERROR_in_pass",
             axi_faults_sent - faults_before == 1 && pages[pass_page].passes == 1 &&
             pages[pass_page].state == PAGE_RELEASED && completion_log.size() - completions_before >= 2,
             $sformatf("pass of tag %0d with one SLVERR beat, %0d stripes checked after it", pages[pass_page].tag,
                       completion_log.size() - completions_before));

    // RETRY_LIMIT 0 removes a data page at its first failure and moves a parity page at once
    case_begin("RETRY_LIMIT_0_and_PARITY_CHANNEL");
    firmware_write(REG_RETRY_LIMIT, 32'd0);
    firmware_write(REG_CONTROL, CONTROL_ENABLE | (32'd5 << 4));
    removed = queue_page(1);
    fail_handle_count[removed] = 1;
    members.delete();
    members.push_back(queue_page(2));
    members.push_back(queue_page(4));
    wait_state(members[1], PAGE_WRITTEN, 10000, "limit 0");
    fail_parity_count = 1;
    firmware_flush();
    drain("limit 0", 20000, 1'b1);
    parity = -1;
    if (pages[members[0]].release_index >= 0)
      parity = completion_log[pages[members[0]].release_index].parity_handle;
    ok = pages[removed].state == PAGE_DROPPED && pages[removed].commands == 1 && pages[removed].passes == 1 &&
         is_parity(parity) && fail_parity_count == 0;
    if (ok)
      ok = pages[parity].first_channel == 3'd5 && pages[parity].command_channel == 3'd6 && pages[parity].commands == 2;
    firmware_write(REG_RETRY_LIMIT, 32'd3);
    case_end("RETRY_LIMIT_0_and_PARITY_CHANNEL", ok,
             $sformatf("failed page programmed %0d times and removed by %0d pass, parity page on channel %0d then %0d",
                       pages[removed].commands, pages[removed].passes,
                       is_parity(parity) ? pages[parity].first_channel : -1,
                       is_parity(parity) ? pages[parity].command_channel : -1));

    // PARITY_ROTATE puts each parity page first on the channel of its sequence number
    case_begin("PARITY_ROTATE");
    firmware_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_ROTATE | (32'd5 << 4));
    completions_before = completion_log.size();
    for (int stripe = 0; stripe < 3; stripe++) begin
      handle = queue_page(stripe);
      handle = queue_page(stripe + 4);
      wait_state(handle, PAGE_WRITTEN, 10000, "rotate");
      firmware_flush();
    end
    drain("rotate", 20000, 1'b1);
    ok = completion_log.size() - completions_before == 3;
    for (int index = completions_before; index < completion_log.size() && ok; index++)
      ok = pages[completion_log[index].parity_handle].first_channel == 3'(completion_log[index].sequence_number);
    firmware_write(REG_CONTROL, CONTROL_ENABLE | (32'd3 << 4));
    case_end("PARITY_ROTATE", ok,
             $sformatf("%0d stripes, parity first programmed on the channel of its sequence number",
                       completion_log.size() - completions_before));

    // The map reads back what firmware wrote, and a firmware write near a mark-bad of its word
    map_write_against_mark();

    // The completion source of irq
    case_begin("irq_completion_source");
    firmware_quiesce();
    firmware_write(REG_IRQ_ENABLE, 32'h0);
    handle = queue_page(3);
    wait_state(handle, PAGE_WRITTEN, 10000, "irq");
    firmware_flush();
    wait_queue_level(8, 1, 20000, "irq");
    firmware_read(REG_IRQ_STATUS, status);
    firmware_read(REG_QUEUE_LEVEL, level);
    expect_irq(1'b0, "completion queued with IRQ_ENABLE 0");
    firmware_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, "completion queued with IRQ_ENABLE 1");
    firmware_write(REG_IRQ_ENABLE, 32'h2);
    expect_irq(1'b0, "completion queued with IRQ_ENABLE 2");
    firmware_write(REG_IRQ_ENABLE, 32'h3);
    expect_irq(1'b1, "completion queued with IRQ_ENABLE 3");
    firmware_service();
    expect_irq(1'b0, "completion acknowledged with IRQ_ENABLE 3");
    firmware_enabled = 1'b1;
    case_end("irq_completion_source", status[1:0] == 2'b01 && level[13:8] == 6'd1 && level[21:16] == 6'd2 &&
             pages[handle].state == PAGE_RELEASED,
             $sformatf("IRQ_STATUS 0x%0h and QUEUE_LEVEL 0x%08h with one stripe of one page complete", status, level));

    drain("firmware", 20000, 1'b1);
    case_begin("counters");
    firmware_quiesce();
    check_counters("end of the directed cases", ok);
    firmware_enabled = 1'b1;
    case_end("counters", ok && counters_ok,
             $sformatf("PAGES_VERIFIED %0d, RELOCATIONS %0d, READ_FAILS %0d, STRIPES_COMPLETED %0d", tally_verified,
                       tally_relocations, tally_read_fails, tally_completed));

    readback_owner_cases();
  endtask

  // Read-backs that belong to no waiting page

  function automatic void forget_expected_error(int code, int tag);
    for (int index = expected_errors.size() - 1; index >= 0; index--)
      if (expected_errors[index].code == code && expected_errors[index].tag == tag)
        expected_errors.delete(index);
  endfunction

  function automatic int bursts_read_checked(int handle);
    return read_check_ars.exists(handle) ? read_check_ars[handle] : 0;
  endfunction

  // One kind of stimulus (copy, readback or status) one cycle late, set by +late_stimulus=KIND. It serves only
  // to see the checks on the stimulus cycles fail, and the run then ends in BENCH FAIL.
  string late_stimulus = "";

  function automatic int late_cycles(string kind);
    return late_stimulus == kind ? 1 : 0;
  endfunction

  function automatic void drop_queued_readbacks(int handle);
    for (int index = readback_queue.size() - 1; index >= 0; index--)
      if (readback_queue[index].handle == handle)
        readback_queue.delete(index);
  endfunction

  // A page whose status has been taken, with its own read-back the only one queued and the stream idle
  task automatic wait_readback_alone(int page, string label, output bit ok);
    longint start;
    start = cycle;
    while (!pages[page].awaiting_readback && cycle - start < 3000)
      @(posedge clk_core);
    ok = pages[page].awaiting_readback && !readback_active && readback_queue.size() == 1 &&
         readback_queue[0].handle == page;
    if (!ok)
      mismatch($sformatf("%s: %s has no read-back of its own queued on an idle stream", label, page_name(page)));
  endtask

  // Each round's page closes a stripe of its own, which must complete
  task automatic finish_round(int page, string label);
    firmware_flush();
    wait_state(page, PAGE_RELEASED, 6000, label);
    wait_core_cycles(50);
  endtask

  // The page on channel 0 gets its own read-back with 0 or 500 flipped bits, and then a copy with its tag, its
  // data and as many flipped bits. With rb_last taken in cycle t, the copy's first beat is presented in cycle
  // t + 1 + offset. The copy is unexpected, so the page is verified once, or relocated once and then verified.
  task automatic readback_copy_round(bit failing, int offset, output bit ok);
    int page;
    int tag;
    int first;
    int own;
    int copy;
    int commands;
    int errors_before;
    int relocated_block;
    int original_block;
    logic [31:0] word;
    longint start;
    string label;

    label = $sformatf("verified page, copy %0d cycles after rb_last", offset);
    if (failing)
      label = $sformatf("failed page, copy %0d cycles after rb_last", offset);
    errors_before = error_count;
    commands = failing ? 2 : 1;
    relocated_block = -1;
    first = readback_finished.size();
    page = make_page(0);
    readback_flip_force[page] = failing ? 500 : 0;
    host_queue.push_back(page);
    wait_readback_alone(page, label, ok);
    if (!ok)
      return;
    tag = pages[page].tag;
    inject_readback(tag, page, failing ? 500 : 0, -1, offset + late_cycles("copy"));

    start = cycle;
    while (!(pages[page].verified && pages[page].commands == commands && readback_finished.size() - first > commands &&
             errors_settled()) && cycle - start < 2500) begin
      @(posedge clk_core);
      if (pages[page].commands == 2 && relocated_block < 0)
        relocated_block = int'(pages[page].command_row[16:6]);
    end
    wait_core_cycles(100);

    own = -1;
    copy = -1;
    for (int index = first; index < readback_finished.size(); index++) begin
      if (readback_finished[index].handle == page && own < 0)
        own = index;
      if (readback_finished[index].handle < 0 && readback_finished[index].data_handle == page)
        copy = index;
    end
    if (own < 0 || copy != own + 1)
      mismatch($sformatf("%s: the copy of tag %0d was not taken up to rb_last right after the page's read-back",
                         label, tag));
    else if (readback_finished[copy].first_valid_cycle != readback_finished[own].end_cycle + 1 + offset)
      mismatch($sformatf("%s: copy presented %0d cycles after rb_last", label,
                         readback_finished[copy].first_valid_cycle - readback_finished[own].end_cycle));
    if (!errors_settled()) begin
      mismatch($sformatf("%s: no UNEXPECTED_READBACK for tag %0d", label, tag));
      forget_expected_error(ERROR_UNEXPECTED_READBACK, tag);
    end
    if (pages[page].commands != commands || !pages[page].verified)
      mismatch($sformatf("%s: %s programmed %0d times with verified %0d, expected %0d times and verified", label,
                         page_name(page), pages[page].commands, pages[page].verified, commands));
    if (bursts_read_checked(page) != 32 * commands)
      mismatch($sformatf("%s: %0d read check bursts for %s, expected %0d", label, bursts_read_checked(page),
                         page_name(page), 32 * commands));

    // the failed block is marked bad, the block of the relocation is not
    if (failing && relocated_block >= 0) begin
      original_block = int'(pages[page].row[16:6]);
      firmware_read(map_address(0, original_block / 32), word);
      if (!word[original_block % 32])
        mismatch($sformatf("%s: block %0d of the failed program is not marked bad", label, original_block));
      firmware_read(map_address(0, relocated_block / 32), word);
      if (word[relocated_block % 32])
        mismatch($sformatf("%s: block %0d of the relocated program is marked bad", label, relocated_block));
    end

    finish_round(page, label);
    ok = error_count == errors_before;
  endtask

  // The page on channel 0 has been issued and programmed, and its pass status waits. A read-back with its tag
  // starts, carrying random words or the page's data, and the status is taken lead cycles after its first beat
  // is presented. At lead 0 that read-back is the page's own and verifies it, and the channel asks for no other.
  // At a later lead it is unexpected, and only the page's own read-back that follows the status is the page's.
  // A round without finish leaves the page in the open stripe for the next round.
  task automatic readback_before_status_round(int lead, bit page_data, bit finish, output bit ok,
                                              output int first_beat_wait);
    int page;
    int tag;
    int first;
    int early;
    int own;
    int owns;
    int errors_before;
    bit claimed;
    longint start;
    longint early_start;
    longint status_cycle;
    string label;

    claimed = lead == 0;
    label = $sformatf("read-back %0d cycles before the pass status", lead);
    if (claimed)
      label = "read-back in the cycle of the pass status";
    errors_before = error_count;
    first_beat_wait = -1;
    first = readback_finished.size();
    page = make_page(0);
    status_release_at[page] = 64'h7FFF_FFFF_FFFF_FFFF;
    host_queue.push_back(page);
    start = cycle;
    while (!(channel_statuses[0].size() > 0 && channel_statuses[0][0].handle == page) && cycle - start < 3000)
      @(posedge clk_core);
    ok = channel_statuses[0].size() > 0 && !readback_active && readback_queue.size() == 0;
    if (ok)
      ok = channel_statuses[0][0].handle == page;
    if (!ok) begin
      mismatch($sformatf("%s: %s has no status waiting on an idle read-back stream", label, page_name(page)));
      status_release_at[page] = 0;
      return;
    end
    tag = pages[page].tag;
    early_start = cycle + 4;
    inject_readback(tag, page_data ? page : -1, 0, early_start + late_cycles("readback"), -1);
    if (claimed)
      readback_queue[readback_queue.size() - 1].handle = page;
    status_release_at[page] = early_start + lead + late_cycles("status");

    start = cycle;
    status_cycle = -1;
    while (!(pages[page].verified && readback_finished.size() - first >= (claimed ? 1 : 2) && errors_settled()) &&
           cycle - start < 2500) begin
      @(posedge clk_core);
      if (status_cycle < 0 && !pages[page].awaiting_status)
        status_cycle = last_status_cycle[0];

      // the read-back under way already serves the status
      if (claimed && status_cycle >= 0)
        drop_queued_readbacks(page);
    end
    wait_core_cycles(100);

    early = -1;
    own = -1;
    owns = 0;
    for (int index = first; index < readback_finished.size(); index++) begin
      if (readback_finished[index].handle < 0 && readback_finished[index].tag == tag && early < 0)
        early = index;
      if (readback_finished[index].handle == page) begin
        if (own < 0)
          own = index;
        owns++;
      end
    end
    if (claimed) begin
      if (own < 0 || readback_finished[own].first_valid_cycle != early_start)
        mismatch($sformatf("%s: the read-back of tag %0d was not presented at cycle %0d and taken up to rb_last",
                           label, tag, early_start));
      if (owns != 1 || early >= 0)
        mismatch($sformatf("%s: %0d read-backs of %s and %0d unexpected ones, expected only the one with the status",
                           label, owns, page_name(page), early >= 0));
    end else begin
      if (early < 0 || readback_finished[early].first_valid_cycle != early_start)
        mismatch($sformatf("%s: the early read-back of tag %0d was not presented at cycle %0d and taken up to rb_last",
                           label, tag, early_start));
      else
        first_beat_wait = int'(readback_finished[early].first_taken_cycle - readback_finished[early].first_valid_cycle);
      if (own < 0 || own < early)
        mismatch($sformatf("%s: the page's own read-back did not follow the early one", label));
    end
    if (status_cycle != early_start + lead)
      mismatch($sformatf("%s: pass status taken at cycle %0d, %0d cycles after the read-back's first beat", label,
                         status_cycle, status_cycle - early_start));
    if (!errors_settled()) begin
      mismatch($sformatf("%s: no UNEXPECTED_READBACK for tag %0d", label, tag));
      forget_expected_error(ERROR_UNEXPECTED_READBACK, tag);
    end
    if (pages[page].commands != 1 || !pages[page].verified)
      mismatch($sformatf("%s: %s programmed %0d times with verified %0d, expected once and verified", label,
                         page_name(page), pages[page].commands, pages[page].verified));
    if (bursts_read_checked(page) != 32)
      mismatch($sformatf("%s: %0d read check bursts for %s, expected 32", label, bursts_read_checked(page),
                         page_name(page)));

    if (finish)
      finish_round(page, label);
    ok = error_count == errors_before;
  endtask

  // The page on channel 0 gets read-backs that end on their first beat. Each fails the page, which is relocated in
  // its own open stripe and programmed again. A copy with the page's tag and data follows each of these
  // read-backs, presented offset cycles after its rb_last, and is unexpected. After one more such read-back the
  // page on channel 1, whose status was held until then, has its own read-back presented in the cycle after that
  // rb_last, and it is that page's. The next read-back of the first page is whole and verifies it.
  task automatic one_beat_round(int offsets [$], output bit ok, output string failed);
    int page;
    int other;
    int tag;
    int first;
    int count;
    int errors_before;
    int saved_limit;
    int position;
    int bursts;
    longint start;
    string label;

    label = "read-back after a one-beat read-back";
    errors_before = error_count;
    failed = "";
    count = offsets.size();
    saved_limit = shadow_retry_limit;
    firmware_write(REG_RETRY_LIMIT, 32'd15);
    first = readback_finished.size();
    page = make_page(0);
    other = make_page(1);
    status_release_at[other] = 64'h7FFF_FFFF_FFFF_FFFF;
    host_queue.push_back(page);
    host_queue.push_back(other);

    for (int step = 0; step <= count; step++) begin
      readback_early_beat[page] = 0;
      start = cycle;
      while (!(pages[page].commands == step + 1 && pages[page].awaiting_readback) && cycle - start < 3000)
        @(posedge clk_core);
      ok = pages[page].commands == step + 1 && pages[page].awaiting_readback && readback_queue.size() == 1;
      if (ok)
        ok = readback_queue[0].handle == page;
      if (!ok) begin
        mismatch($sformatf("%s: %s has no read-back of its own queued alone for its program %0d", label,
                           page_name(page), step + 1));
        readback_early_beat.delete(page);
        status_release_at[other] = 0;
        firmware_write(REG_RETRY_LIMIT, 32'(saved_limit));
        return;
      end
      tag = pages[page].tag;
      if (step < count) begin
        inject_readback(tag, page, 0, -1, offsets[step] + late_cycles("copy"));
        continue;
      end

      // the status of the page on channel 1, then its read-back right behind the last one-beat read-back
      status_release_at[other] = 0;
      start = cycle;
      while (readback_queue.size() < 2 && cycle - start < 200)
        @(posedge clk_core);
      ok = readback_queue.size() == 2;
      if (ok)
        ok = readback_queue[0].handle == page && readback_queue[1].handle == other;
      if (!ok) begin
        mismatch($sformatf("%s: the read-back of %s was not queued behind the last one-beat read-back", label,
                           page_name(other)));
        firmware_write(REG_RETRY_LIMIT, 32'(saved_limit));
        return;
      end
      readback_queue[1].follow_cycles = late_cycles("copy");
    end

    start = cycle;
    while (!(pages[page].verified && pages[other].verified && readback_finished.size() - first >= 2 * count + 3 &&
             errors_settled()) && cycle - start < 3000)
      @(posedge clk_core);
    wait_core_cycles(100);
    firmware_write(REG_RETRY_LIMIT, 32'(saved_limit));

    // one-beat read-back and copy in turn, then one-beat, the other page and the whole read-back
    for (int step = 0; step < count; step++) begin
      position = first + 2 * step;
      if (readback_finished.size() < position + 2) begin
        mismatch($sformatf("%s: %0d read-backs ended, %0d one-beat read-backs and copies expected", label,
                           readback_finished.size() - first, 2 * count));
        failed = {failed, $sformatf(" %0d", offsets[step])};
        break;
      end
      if (readback_finished[position].handle != page || readback_finished[position].final_beat != 0 ||
          readback_finished[position + 1].handle >= 0 || readback_finished[position + 1].data_handle != page) begin
        mismatch($sformatf("%s: read-back %0d is not the one-beat read-back of %s followed by its copy", label,
                           2 * step, page_name(page)));
        failed = {failed, $sformatf(" %0d", offsets[step])};
      end else if (readback_finished[position + 1].first_valid_cycle !=
                   readback_finished[position].end_cycle + 1 + offsets[step]) begin
        mismatch($sformatf("%s: copy presented %0d cycles after rb_last, expected %0d", label,
                           readback_finished[position + 1].first_valid_cycle - readback_finished[position].end_cycle,
                           offsets[step] + 1));
        failed = {failed, $sformatf(" %0d", offsets[step])};
      end
    end
    position = first + 2 * count;
    if (readback_finished.size() < position + 3)
      mismatch($sformatf("%s: %0d read-backs ended, expected %0d", label, readback_finished.size() - first,
                         2 * count + 3));
    else if (readback_finished[position].handle != page || readback_finished[position].final_beat != 0 ||
             readback_finished[position + 1].handle != other || readback_finished[position + 2].handle != page ||
             readback_finished[position + 2].final_beat != 511)
      mismatch($sformatf("%s: the last one-beat read-back of %s, the read-back of %s and a whole one did not follow in turn",
                         label, page_name(page), page_name(other)));
    else if (readback_finished[position + 1].first_valid_cycle != readback_finished[position].end_cycle + 1)
      mismatch($sformatf("%s: read-back of %s presented %0d cycles after rb_last, expected 1", label, page_name(other),
                         readback_finished[position + 1].first_valid_cycle - readback_finished[position].end_cycle));

    if (!errors_settled()) begin
      mismatch($sformatf("%s: UNEXPECTED_READBACK or READBACK_FRAME for tag %0d not reported", label, tag));
      forget_expected_error(ERROR_UNEXPECTED_READBACK, tag);
      forget_expected_error(ERROR_READBACK_FRAME, tag);
    end
    if (pages[page].commands != count + 2 || !pages[page].verified)
      mismatch($sformatf("%s: %s programmed %0d times with verified %0d, expected %0d times and verified", label,
                         page_name(page), pages[page].commands, pages[page].verified, count + 2));
    if (pages[other].commands != 1 || !pages[other].verified)
      mismatch($sformatf("%s: %s programmed %0d times with verified %0d, expected once and verified", label,
                         page_name(other), pages[other].commands, pages[other].verified));

    // A one-beat read-back fetches one or two bursts before its beat can be compared, and a copy fetches none.
    bursts = bursts_read_checked(page);
    if (bursts < 32 + count + 1 || bursts > 32 + 2 * (count + 1))
      mismatch($sformatf("%s: %0d read check bursts for %s, expected %0d to %0d", label, bursts, page_name(page),
                         33 + count, 34 + 2 * count));
    if (bursts_read_checked(other) != 32)
      mismatch($sformatf("%s: %0d read check bursts for %s, expected 32", label, bursts_read_checked(other),
                         page_name(other)));

    finish_round(page, label);
    ok = error_count == errors_before;
  endtask

  // Position in readback_finished of the first read-back from index first on with this tag and handle
  function automatic int finished_index(int first, int tag, int handle);
    for (int index = first; index < readback_finished.size(); index++)
      if (readback_finished[index].tag == tag && readback_finished[index].handle == handle)
        return index;
    return -1;
  endfunction

  // A page whose status waits at the head of its channel, held there by status_release_at
  task automatic wait_status_held(int page, string label, output bit ok);
    int channel;
    longint start;
    channel = int'(pages[page].channel);
    start = cycle;
    while (!(channel_statuses[channel].size() > 0 && channel_statuses[channel][0].handle == page) &&
           cycle - start < 3000)
      @(posedge clk_core);
    ok = channel_statuses[channel].size() > 0;
    if (ok)
      ok = channel_statuses[channel][0].handle == page;
    if (!ok)
      mismatch($sformatf("%s: %s has no status waiting on channel %0d", label, page_name(page), channel));
  endtask

  // The page has been queued with its pass status held. A read-back with its tag and data is presented, on an
  // idle stream or in the cycle after a 16-beat read-back of an unused tag ends, and a pass status with its tag
  // is taken lead cycles after that first beat, on the channel of its command or on another one. Only the status
  // on its own channel at lead 0 makes that read-back the page's own. A status on another channel is
  // unexpected, and the page's own status is then taken once that read-back has ended.
  task automatic readback_status_round(int page, int lead, bit busy, int status_channel, bit finish, output bit ok);
    int channel;
    int tag;
    int busy_tag;
    int first;
    int early;
    int own;
    int owns;
    int ahead;
    int errors_before;
    int handshakes;
    int expected_count;
    bit claimed;
    bit foreign;
    bit pushed;
    longint start;
    longint presented;
    longint status_at;
    longint status_cycle;
    string label;

    channel = int'(pages[page].channel);
    foreign = status_channel != channel;
    claimed = lead == 0 && !foreign;
    label = $sformatf("pass status %0d cycles after the first beat", lead);
    if (foreign)
      label = $sformatf("pass status on another channel %0d cycles after the first beat", lead);
    if (busy)
      label = {label, " right behind rb_last"};
    errors_before = error_count;
    first = readback_finished.size();
    wait_status_held(page, label, ok);
    if (ok)
      ok = !readback_active && readback_queue.size() == 0 &&
           channel_statuses[status_channel].size() == (foreign ? 0 : 1);
    if (!ok) begin
      mismatch($sformatf("%s: %s has no status waiting on an idle read-back stream", label, page_name(page)));
      status_release_at[page] = 0;
      return;
    end
    tag = pages[page].tag;

    // the read-back, right behind a short unexpected one or alone
    busy_tag = -1;
    presented = -1;
    status_at = -1;
    if (busy) begin
      busy_tag = unused_tag();
      inject_readback(busy_tag, -1, 0, cycle + 4, -1);
      readback_queue[0].final_beat = 15;
      inject_readback(tag, page, 0, -1, late_cycles("copy"));
    end else begin
      presented = cycle + 4;
      status_at = presented + lead;
      inject_readback(tag, page, 0, presented + late_cycles("readback"), -1);
      if (!foreign)
        status_release_at[page] = status_at + late_cycles("status");
    end
    if (claimed) begin
      readback_queue[readback_queue.size() - 1].handle = page;
      readback_queue[readback_queue.size() - 1].channel = channel;
    end
    expected_count = (busy ? 1 : 0) + (claimed ? 1 : 2);

    // Statuses are placed at the falling edge, where the handshakes of the cycle under way can be seen.
    start = cycle;
    pushed = 1'b0;
    status_cycle = -1;
    handshakes = status_handshakes[status_channel];
    while (!(pages[page].verified && readback_finished.size() - first >= expected_count && errors_settled()) &&
           cycle - start < 3000) begin
      @(negedge clk_core);
      if (busy && status_at < 0 && readback_active && readback_current.tag == busy_tag &&
          readback_current.handle < 0 && readback_beat == readback_current.final_beat && rb_valid && rb_ready) begin
        presented = cycle + 1;
        status_at = presented + lead;
        if (!foreign)
          status_release_at[page] = status_at + late_cycles("status");
      end
      if (foreign && !pushed && status_at >= 0 && cycle == status_at - 1 + late_cycles("status")) begin
        inject_status(status_channel, tag, 1'b0);
        pushed = 1'b1;
      end
      if (status_cycle < 0 && foreign && status_handshakes[status_channel] != handshakes)
        status_cycle = last_status_cycle[status_channel];
      if (status_cycle < 0 && !foreign && !pages[page].awaiting_status)
        status_cycle = last_status_cycle[channel];

      // the read-back under way already serves the status
      if (claimed && status_cycle >= 0)
        drop_queued_readbacks(page);

      // the page's own status, once the read-back with its tag has ended
      if (foreign && status_release_at[page] > cycle + 1 && finished_index(first, tag, -1) >= 0)
        status_release_at[page] = cycle + 2;
    end
    wait_core_cycles(100);

    ahead = busy ? finished_index(first, busy_tag, -1) : -1;
    early = finished_index(first, tag, -1);
    own = finished_index(first, tag, page);
    owns = 0;
    for (int index = first; index < readback_finished.size(); index++)
      if (readback_finished[index].handle == page)
        owns++;
    if (claimed) begin
      if (own < 0 || early >= 0 || owns != 1)
        mismatch($sformatf("%s: %0d read-backs of %s and %0d unexpected ones, expected only the one with the status",
                           label, owns, page_name(page), early >= 0));
    end else begin
      if (early < 0 || own < early)
        mismatch($sformatf("%s: the read-back of tag %0d was not unexpected, followed by the page's own", label, tag));
    end

    // stimulus
    if (!claimed)
      own = early;
    if (own >= 0 && busy) begin
      if (ahead < 0 || own != ahead + 1)
        mismatch($sformatf("%s: the read-back of tag %0d did not follow the read-back of tag %0d", label, tag,
                           busy_tag));
      else if (readback_finished[own].first_valid_cycle != readback_finished[ahead].end_cycle + 1)
        mismatch($sformatf("%s: read-back of tag %0d presented %0d cycles after rb_last, expected 1", label, tag,
                           readback_finished[own].first_valid_cycle - readback_finished[ahead].end_cycle));
    end
    if (own >= 0 && !busy && readback_finished[own].first_valid_cycle != presented)
      mismatch($sformatf("%s: the read-back of tag %0d was not presented at cycle %0d", label, tag, presented));
    if (status_cycle != status_at)
      mismatch($sformatf("%s: status taken at cycle %0d, %0d cycles after the read-back's first beat", label,
                         status_cycle, status_cycle - presented));

    if (!errors_settled()) begin
      mismatch($sformatf("%s: UNEXPECTED_READBACK or UNEXPECTED_STATUS not reported", label));
      forget_expected_error(ERROR_UNEXPECTED_READBACK, tag);
      forget_expected_error(ERROR_UNEXPECTED_READBACK, busy_tag);
      forget_expected_error(ERROR_UNEXPECTED_STATUS, tag);
    end
    if (pages[page].commands != 1 || !pages[page].verified)
      mismatch($sformatf("%s: %s programmed %0d times with verified %0d, expected once and verified", label,
                         page_name(page), pages[page].commands, pages[page].verified));
    if (bursts_read_checked(page) != 32)
      mismatch($sformatf("%s: %0d read check bursts for %s, expected 32", label, bursts_read_checked(page),
                         page_name(page)));

    if (finish)
      finish_round(page, label);
    ok = error_count == errors_before;
  endtask

  // Both pages have been queued with their pass statuses held. The first page gets a read-back that ends on its first
  // beat, presented in the cycle after a 16-beat read-back of an unused tag ends, so that the block can take that
  // beat before its reference word is there. A read-back with the tag and data of the other page follows it at once,
  // while that page's status is still held. The status is then taken one cycle after that read-back's first beat is
  // presented (timing 0), in the cycle of the AXI4 handshake of the one beat's reference word (timing 1), or two
  // cycles after the block has taken that read-back's first beat (timing 2). A read-back behind a one-beat read-back
  // counts as presented only once that beat has been checked, which needs its reference word, so timings 0 and 1 make
  // it the other page's own. By timing 2 the beat has been checked, and the read-back is unexpected. The first page
  // is relocated in its open stripe and verified by its next read-back.
  task automatic status_after_one_beat_round(int page, int other, int timing, bit finish, output bit ok);
    int other_channel;
    int tag;
    int other_tag;
    int busy_tag;
    int first;
    int ahead;
    int one_beat;
    int follower;
    int own;
    int owns;
    int whole;
    int bursts;
    int errors_before;
    int expected_count;
    bit claimed;
    longint start;
    longint one_end;
    longint word_cycle;
    longint follower_taken;
    longint status_at;
    longint status_cycle;
    string label;

    claimed = timing < 2;
    case (timing)
      0: label = "status 1 cycle after the read-back behind a one-beat read-back";
      1: label = "status with the reference word of a one-beat read-back";
      default: label = "status 2 cycles after the block took the read-back behind a one-beat read-back";
    endcase
    errors_before = error_count;
    first = readback_finished.size();
    other_channel = int'(pages[other].channel);
    readback_early_beat[page] = 0;
    wait_status_held(page, label, ok);
    if (ok)
      wait_status_held(other, label, ok);
    if (ok)
      ok = !readback_active && readback_queue.size() == 0;
    if (!ok) begin
      mismatch($sformatf("%s: the statuses of %s and %s are not held on an idle read-back stream", label,
                         page_name(page), page_name(other)));
      readback_early_beat.delete(page);
      status_release_at[page] = 0;
      status_release_at[other] = 0;
      return;
    end
    tag = pages[page].tag;
    other_tag = pages[other].tag;

    // the short read-back, then the one-beat read-back and the other page's read-back right behind it
    busy_tag = unused_tag();
    inject_readback(busy_tag, -1, 0, cycle + 12, -1);
    readback_queue[0].final_beat = 15;
    status_release_at[page] = 0;
    start = cycle;
    while (readback_queue.size() < 2 && cycle - start < 8)
      @(posedge clk_core);
    ok = readback_queue.size() == 2 && !readback_active;
    if (ok)
      ok = readback_queue[1].handle == page;
    if (!ok) begin
      mismatch($sformatf("%s: the one-beat read-back of %s was not queued behind the short read-back", label,
                         page_name(page)));
      status_release_at[other] = 0;
      return;
    end
    readback_queue[1].follow_cycles = late_cycles("readback");
    inject_readback(other_tag, other, 0, -1, late_cycles("copy"));
    if (claimed) begin
      readback_queue[2].handle = other;
      readback_queue[2].channel = other_channel;
    end
    expected_count = claimed ? 4 : 5;

    // the status is placed at the falling edge, where the handshakes of the cycle under way can be seen
    start = cycle;
    one_end = -1;
    word_cycle = -1;
    follower_taken = -1;
    status_at = -1;
    status_cycle = -1;
    while (!(pages[page].verified && pages[other].verified && readback_finished.size() - first >= expected_count &&
             errors_settled()) && cycle - start < 4000) begin
      @(negedge clk_core);
      if (one_end < 0 && readback_active && readback_current.handle == page && readback_current.final_beat == 0 &&
          rb_valid && rb_ready) begin
        one_end = cycle;
        if (timing == 0)
          status_at = one_end + 2;
      end
      if (word_cycle < 0 && axi_rvalid && axi_rready && !axi_rid && axi_bursts.size() > 0) begin
        if (axi_bursts[0].handle == page && axi_bursts[0].beat + axi_beat == 0)
          word_cycle = cycle;
      end
      if (timing == 1 && status_at < 0 && axi_bursts.size() > 0) begin
        if (!axi_bursts[0].id && axi_bursts[0].handle == page && axi_bursts[0].beat == 0 && axi_beat == 0)
          status_at = axi_bursts[0].first_cycle;
      end
      if (follower_taken < 0 && one_end >= 0 && readback_active && readback_current.tag == other_tag &&
          readback_beat == 0 && rb_valid && rb_ready) begin
        follower_taken = cycle;
        if (timing == 2)
          status_at = follower_taken + 2;
      end

      // Should the block never take that first beat, the status goes anyway, and the stimulus check fails.
      if (timing == 2 && status_at < 0 && one_end >= 0 && cycle - one_end > 400)
        status_at = cycle + 1;

      if (status_at >= 0 && status_release_at[other] > cycle + 1000000)
        status_release_at[other] = status_at + late_cycles("status");
      if (status_cycle < 0 && !pages[other].awaiting_status)
        status_cycle = last_status_cycle[other_channel];

      // the read-back under way already serves the status
      if (claimed && status_cycle >= 0)
        drop_queued_readbacks(other);
    end
    wait_core_cycles(100);

    // short read-back, one beat and the read-back behind it in turn
    ahead = finished_index(first, busy_tag, -1);
    one_beat = finished_index(first, tag, page);
    follower = finished_index(first, other_tag, claimed ? other : -1);
    own = finished_index(first, other_tag, other);
    whole = -1;
    owns = 0;
    for (int index = first; index < readback_finished.size(); index++) begin
      if (readback_finished[index].handle == other)
        owns++;
      if (readback_finished[index].handle == page && readback_finished[index].final_beat == 511)
        whole = index;
    end
    if (ahead < 0 || one_beat != ahead + 1 || follower != one_beat + 1 || whole < 0)
      mismatch($sformatf("%s: the short read-back, the one-beat read-back of %s, the read-back of tag %0d and a whole one of %s did not follow in turn",
                         label, page_name(page), other_tag, page_name(page)));
    else if (readback_finished[one_beat].final_beat != 0 ||
             readback_finished[one_beat].first_valid_cycle != readback_finished[ahead].end_cycle + 1)
      mismatch($sformatf("%s: one-beat read-back presented %0d cycles after rb_last, expected 1", label,
                         readback_finished[one_beat].first_valid_cycle - readback_finished[ahead].end_cycle));
    else if (readback_finished[follower].first_valid_cycle != readback_finished[one_beat].end_cycle + 1)
      mismatch($sformatf("%s: read-back of tag %0d presented %0d cycles after the one-beat rb_last, expected 1",
                         label, other_tag,
                         readback_finished[follower].first_valid_cycle - readback_finished[one_beat].end_cycle));
    if (claimed && (owns != 1 || finished_index(first, other_tag, -1) >= 0))
      mismatch($sformatf("%s: %0d read-backs of %s and %0d unexpected ones, expected only the one behind the one-beat read-back",
                         label, owns, page_name(other), finished_index(first, other_tag, -1) >= 0));
    if (!claimed && (follower < 0 || own < follower))
      mismatch($sformatf("%s: the read-back of tag %0d was not unexpected, followed by the page's own", label,
                         other_tag));

    note($sformatf("%s: one beat taken at cycle %0d, its reference word at %0d, the next first beat presented at %0d and taken at %0d, status at %0d",
                   label, one_end, word_cycle, follower >= 0 ? readback_finished[follower].first_valid_cycle : -1,
                   follower_taken, status_cycle));

    // stimulus
    if (status_cycle != status_at || status_at < 0)
      mismatch($sformatf("%s: status taken at cycle %0d, planned for cycle %0d", label, status_cycle, status_at));
    if (claimed && follower >= 0 &&
        !(status_cycle > readback_finished[follower].first_valid_cycle && status_cycle <= word_cycle))
      mismatch($sformatf("%s: status taken at cycle %0d, not after the first beat at cycle %0d and no later than the reference word at cycle %0d",
                         label, status_cycle, readback_finished[follower].first_valid_cycle, word_cycle));

    if (!errors_settled()) begin
      mismatch($sformatf("%s: UNEXPECTED_READBACK or READBACK_FRAME not reported", label));
      forget_expected_error(ERROR_UNEXPECTED_READBACK, busy_tag);
      forget_expected_error(ERROR_UNEXPECTED_READBACK, other_tag);
      forget_expected_error(ERROR_READBACK_FRAME, tag);
    end
    if (pages[page].commands != 2 || !pages[page].verified)
      mismatch($sformatf("%s: %s programmed %0d times with verified %0d, expected twice and verified", label,
                         page_name(page), pages[page].commands, pages[page].verified));
    if (pages[other].commands != 1 || !pages[other].verified)
      mismatch($sformatf("%s: %s programmed %0d times with verified %0d, expected once and verified", label,
                         page_name(other), pages[other].commands, pages[other].verified));
    bursts = bursts_read_checked(page);
    if (bursts < 33 || bursts > 34)
      mismatch($sformatf("%s: %0d read check bursts for %s, expected 33 or 34", label, bursts, page_name(page)));
    if (bursts_read_checked(other) != 32)
      mismatch($sformatf("%s: %0d read check bursts for %s, expected 32", label, bursts_read_checked(other),
                         page_name(other)));

    if (finish)
      finish_round(page, label);
    ok = error_count == errors_before;
  endtask

  // one read-back of the page under test that ends early, and what follows it
  typedef struct {
    int beat;
    bit other;
    int follow;
  } early_step_t;

  // The page on channel 0 gets read-backs with rb_last on an early beat. Each fails the page, which is relocated
  // in its own open stripe and programmed again. Each is followed, follow cycles after its rb_last, by a copy
  // with the page's tag and data, which is unexpected, or by the read-back of a page on channel 1, 2 or 3 whose
  // status was taken just before, which is that page's own and verifies it. The last read-back of the first page
  // is whole and verifies it.
  task automatic early_end_round(early_step_t steps [$], output bit ok, output string failed);
    int page;
    int tag;
    int first;
    int count;
    int others [$];
    int other;
    int errors_before;
    int saved_limit;
    int position;
    int bursts;
    int least;
    int most;
    longint start;
    string label;

    label = "read-back after an early rb_last";
    errors_before = error_count;
    failed = "";
    count = steps.size();
    saved_limit = shadow_retry_limit;
    firmware_write(REG_RETRY_LIMIT, 32'd15);
    first = readback_finished.size();
    page = make_page(0);
    host_queue.push_back(page);
    foreach (steps[step]) begin
      if (!steps[step].other)
        continue;
      other = make_page(1 + others.size());
      status_release_at[other] = 64'h7FFF_FFFF_FFFF_FFFF;
      host_queue.push_back(other);
      others.push_back(other);
    end

    other = 0;
    for (int step = 0; step < count; step++) begin
      readback_early_beat[page] = steps[step].beat;
      start = cycle;
      while (!(pages[page].commands == step + 1 && pages[page].awaiting_readback && readback_queue.size() == 1) &&
             cycle - start < 3000)
        @(posedge clk_core);
      ok = pages[page].commands == step + 1 && pages[page].awaiting_readback && readback_queue.size() == 1;
      if (ok)
        ok = readback_queue[0].handle == page;
      if (!ok) begin
        mismatch($sformatf("%s: %s has no read-back of its own queued alone for its program %0d", label,
                           page_name(page), step + 1));
        readback_early_beat.delete(page);
        foreach (others[index])
          status_release_at[others[index]] = 0;
        firmware_write(REG_RETRY_LIMIT, 32'(saved_limit));
        return;
      end
      tag = pages[page].tag;
      if (!steps[step].other) begin
        inject_readback(tag, page, 0, -1, steps[step].follow + late_cycles("copy"));
        continue;
      end

      // The early read-back waits until the other page's read-back is queued behind it.
      readback_queue[0].start_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      wait_status_held(others[other], label, ok);
      status_release_at[others[other]] = 0;
      start = cycle;
      while (readback_queue.size() < 2 && cycle - start < 200)
        @(posedge clk_core);
      ok = readback_queue.size() == 2;
      if (ok)
        ok = readback_queue[0].handle == page && readback_queue[1].handle == others[other];
      if (!ok) begin
        mismatch($sformatf("%s: the read-back of %s was not queued behind the early read-back", label,
                           page_name(others[other])));
        foreach (others[index])
          status_release_at[others[index]] = 0;
        firmware_write(REG_RETRY_LIMIT, 32'(saved_limit));
        return;
      end
      readback_queue[1].follow_cycles = steps[step].follow + late_cycles("copy");
      readback_queue[0].start_cycle = cycle + 1;
      other++;
    end

    start = cycle;
    while (!(pages[page].verified && readback_finished.size() - first >= 2 * count + 1 && errors_settled()) &&
           cycle - start < 8000)
      @(posedge clk_core);
    foreach (others[index])
      while (!pages[others[index]].verified && cycle - start < 8000)
        @(posedge clk_core);
    wait_core_cycles(100);
    firmware_write(REG_RETRY_LIMIT, 32'(saved_limit));

    // early read-back and what followed it, in turn, then the whole read-back
    other = 0;
    least = 32;
    most = 32;
    for (int step = 0; step < count; step++) begin
      position = first + 2 * step;
      least += (steps[step].beat + 16) / 16;
      most += (steps[step].beat + 33) / 16 < 32 ? (steps[step].beat + 33) / 16 : 32;
      if (readback_finished.size() < position + 2) begin
        mismatch($sformatf("%s: %0d read-backs ended, %0d early read-backs and the ones behind them expected", label,
                           readback_finished.size() - first, 2 * count));
        failed = {failed, $sformatf(" %0d", step)};
        break;
      end
      if (readback_finished[position].handle != page ||
          readback_finished[position].final_beat != steps[step].beat ||
          (!steps[step].other && (readback_finished[position + 1].handle >= 0 ||
                                  readback_finished[position + 1].data_handle != page)) ||
          (steps[step].other && readback_finished[position + 1].handle != others[other])) begin
        mismatch($sformatf("%s: read-back %0d is not the read-back of %s ending on beat %0d followed by %s", label,
                           2 * step, page_name(page), steps[step].beat,
                           steps[step].other ? page_name(others[other]) : "its copy"));
        failed = {failed, $sformatf(" %0d", step)};
      end else if (readback_finished[position + 1].first_valid_cycle !=
                   readback_finished[position].end_cycle + 1 + steps[step].follow) begin
        mismatch($sformatf("%s: read-back behind beat %0d presented %0d cycles after rb_last, expected %0d", label,
                           steps[step].beat,
                           readback_finished[position + 1].first_valid_cycle - readback_finished[position].end_cycle,
                           steps[step].follow + 1));
        failed = {failed, $sformatf(" %0d", step)};
      end
      if (steps[step].other)
        other++;
    end
    position = first + 2 * count;
    if (readback_finished.size() <= position)
      mismatch($sformatf("%s: %0d read-backs ended, expected %0d", label, readback_finished.size() - first,
                         2 * count + 1));
    else if (readback_finished[position].handle != page || readback_finished[position].final_beat != 511)
      mismatch($sformatf("%s: the last read-back is not a whole one of %s", label, page_name(page)));

    if (!errors_settled()) begin
      mismatch($sformatf("%s: UNEXPECTED_READBACK or READBACK_FRAME for tag %0d not reported", label, tag));
      forget_expected_error(ERROR_UNEXPECTED_READBACK, tag);
      forget_expected_error(ERROR_READBACK_FRAME, tag);
    end
    if (pages[page].commands != count + 1 || !pages[page].verified)
      mismatch($sformatf("%s: %s programmed %0d times with verified %0d, expected %0d times and verified", label,
                         page_name(page), pages[page].commands, pages[page].verified, count + 1));
    foreach (others[index]) begin
      if (pages[others[index]].commands != 1 || !pages[others[index]].verified)
        mismatch($sformatf("%s: %s programmed %0d times with verified %0d, expected once and verified", label,
                           page_name(others[index]), pages[others[index]].commands, pages[others[index]].verified));
      if (bursts_read_checked(others[index]) != 32)
        mismatch($sformatf("%s: %0d read check bursts for %s, expected 32", label, bursts_read_checked(others[index]),
                           page_name(others[index])));
    end

    // An early read-back fetches every burst up to its last beat and never more than 32 words past the beats
    // taken, and a copy fetches none.
    bursts = bursts_read_checked(page);
    if (bursts < least || bursts > most)
      mismatch($sformatf("%s: %0d read check bursts for %s, expected %0d to %0d", label, bursts, page_name(page),
                         least, most));

    finish_round(page, label);
    ok = error_count == errors_before;
  endtask

  // One page at a time on channel 0, read-back pages without gaps. A round that leaves pages or errors open
  // ends its case, because later rounds would start from an unknown state.
  task automatic readback_owner_cases();
    int leads [9] = '{3, 4, 5, 8, 10, 30, 60, 100, 120};
    int one_beat_offsets [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12};
    int early_beats [6] = '{1, 1, 16, 16, 510, 510};
    int early_follows [6] = '{0, 3, 3, 0, 0, 3};
    early_step_t early_steps [$];
    int rounds;
    int first_beat_wait;
    int longest_wait;
    int saved_limit;
    int held [$];
    bit round_ok;
    bit counters_ok;
    string name;
    string failed;

    void'($value$plusargs("late_stimulus=%s", late_stimulus));
    if (late_stimulus != "")
      note($sformatf("stimulus of kind %s one cycle late", late_stimulus));
    readback_gap_percent = 0;
    readback_delay_min = 4;
    readback_delay_max = 8;
    program_min_cycles = 20;
    program_max_cycles = 40;
    drain("read-back owner", 20000, 1'b1);

    for (int failing = 0; failing < 2; failing++) begin
      name = "readback_copy_after_verified_page";
      if (failing)
        name = "readback_copy_after_failed_page";
      case_begin(name);
      failed = "";
      rounds = 0;
      for (int offset = 0; offset <= 12; offset++) begin
        readback_copy_round(failing[0], offset, round_ok);
        rounds++;
        if (!round_ok)
          failed = {failed, $sformatf(" %0d", offset)};
        if (!pages_settled())
          break;
      end
      check_counters(name, counters_ok);
      if (failed == "")
        failed = " none";
      case_end(name, rounds == 13 && failed == " none" && counters_ok,
               $sformatf("copies 0 to 12 cycles after rb_last, %0d rounds run, offsets with mismatches:%s", rounds,
                         failed));
    end

    case_begin("readback_before_pass_status");
    failed = "";
    rounds = 0;
    longest_wait = 0;
    foreach (leads[index]) begin
      readback_before_status_round(leads[index], 1'b0, 1'b1, round_ok, first_beat_wait);
      rounds++;
      if (!round_ok)
        failed = {failed, $sformatf(" %0d", leads[index])};
      if (first_beat_wait > longest_wait)
        longest_wait = first_beat_wait;
      if (!pages_settled())
        break;
    end
    check_counters("readback_before_pass_status", counters_ok);
    if (failed == "")
      failed = " none";
    case_end("readback_before_pass_status", rounds == 9 && failed == " none" && counters_ok,
             $sformatf("status 3 to 120 cycles after the first beat, %0d rounds run, leads with mismatches:%s, first beat taken after at most %0d cycles",
                       rounds, failed, longest_wait));

    // the three pages share one stripe, which the last round flushes
    case_begin("readback_with_pass_status");
    failed = "";
    rounds = 0;
    longest_wait = 0;
    for (int lead = 0; lead <= 2; lead++) begin
      readback_before_status_round(lead, 1'b1, lead == 2, round_ok, first_beat_wait);
      rounds++;
      if (!round_ok) begin
        failed = {failed, $sformatf(" %0d", lead)};
        break;
      end
      if (first_beat_wait > longest_wait)
        longest_wait = first_beat_wait;
    end
    check_counters("readback_with_pass_status", counters_ok);
    if (failed == "")
      failed = " none";
    case_end("readback_with_pass_status", rounds == 3 && failed == " none" && pages_settled() && counters_ok,
             $sformatf("status 0, 1 and 2 cycles after the first beat, %0d rounds run, leads with mismatches:%s, unexpected first beat taken after at most %0d cycles",
                       rounds, failed, longest_wait));

    case_begin("readback_after_one_beat_readback");
    one_beat_round(one_beat_offsets, round_ok, failed);
    check_counters("readback_after_one_beat_readback", counters_ok);
    if (failed == "")
      failed = " none";
    case_end("readback_after_one_beat_readback", round_ok && pages_settled() && counters_ok,
             $sformatf("copies 0 to 12 cycles after a one-beat rb_last, then another page's read-back 0 cycles after one, offsets with mismatches:%s",
                       failed));

    // The six pages share one stripe, and the first page of each round is relocated once. All are queued at once
    // with their statuses held, on channels of their own, so that a held status never stands in front of a
    // relocated page's status.
    case_begin("readback_status_after_one_beat_readback");
    failed = "";
    rounds = 0;
    saved_limit = shadow_retry_limit;
    firmware_write(REG_RETRY_LIMIT, 32'd15);
    held.delete();
    for (int channel = 0; channel < 6; channel++) begin
      held.push_back(make_page(channel));
      status_release_at[held[channel]] = 64'h7FFF_FFFF_FFFF_FFFF;
      host_queue.push_back(held[channel]);
    end
    for (int timing = 0; timing <= 2; timing++) begin
      status_after_one_beat_round(held[2 * timing], held[2 * timing + 1], timing, timing == 2, round_ok);
      rounds++;
      if (!round_ok) begin
        failed = {failed, $sformatf(" %0d", timing)};
        break;
      end
    end
    foreach (held[index])
      status_release_at[held[index]] = 0;
    if (failed != "")
      drain("readback_status_after_one_beat_readback", 20000, 1'b1);
    firmware_write(REG_RETRY_LIMIT, 32'(saved_limit));
    check_counters("readback_status_after_one_beat_readback", counters_ok);
    if (failed == "")
      failed = " none";
    case_end("readback_status_after_one_beat_readback",
             rounds == 3 && failed == " none" && pages_settled() && counters_ok,
             $sformatf("status 1 cycle after the first beat, with the reference word, and 2 cycles after the beat was taken, %0d rounds run, timings with mismatches:%s",
                       rounds, failed));

    // copies and other pages' read-backs in turn
    foreach (early_beats[index])
      early_steps.push_back('{early_beats[index], index % 2 == 1, early_follows[index]});
    case_begin("readback_after_early_rb_last");
    early_end_round(early_steps, round_ok, failed);
    check_counters("readback_after_early_rb_last", counters_ok);
    if (failed == "")
      failed = " none";
    case_end("readback_after_early_rb_last", round_ok && pages_settled() && counters_ok,
             $sformatf("rb_last on beats 1, 16 and 510, each followed 0 to 3 cycles later by a copy or another page's read-back, steps with mismatches:%s",
                       failed));

    // Seven pages on channels 0 to 6 fill one stripe, and the statuses on another channel come on channel 7.
    // The first three rounds take the status on the page's own channel, behind a short read-back.
    case_begin("readback_with_pass_status_busy_or_other_channel");
    failed = "";
    rounds = 0;
    held.delete();
    for (int channel = 0; channel < 7; channel++) begin
      held.push_back(make_page(channel));
      status_release_at[held[channel]] = 64'h7FFF_FFFF_FFFF_FFFF;
      host_queue.push_back(held[channel]);
    end
    for (int round = 0; round < 7; round++) begin
      readback_status_round(held[round], round % 3, round < 3 || round == 6, round < 3 ? round : 7, round == 6,
                            round_ok);
      rounds++;
      if (!round_ok) begin
        failed = {failed, $sformatf(" %0d", round)};
        break;
      end
    end
    foreach (held[index])
      status_release_at[held[index]] = 0;
    if (failed != "")
      drain("readback_with_pass_status_busy_or_other_channel", 20000, 1'b1);
    check_counters("readback_with_pass_status_busy_or_other_channel", counters_ok);
    if (failed == "")
      failed = " none";
    case_end("readback_with_pass_status_busy_or_other_channel",
             rounds == 7 && failed == " none" && pages_settled() && counters_ok,
             $sformatf("status 0, 1 and 2 cycles after a first beat right behind rb_last, on another channel 0, 1 and 2 cycles after it on an idle stream and 0 cycles behind rb_last, %0d rounds run, rounds with mismatches:%s",
                       rounds, failed));

    readback_gap_percent = 2;
    readback_delay_min = 4;
    readback_delay_max = 30;
    program_min_cycles = 20;
    program_max_cycles = 80;
  endtask

  task automatic test_readback_owner();
    start_block(CONTROL_ENABLE | (32'd7 << 4), 64, 3);
    readback_owner_cases();
  endtask

  // Retry limit above eight on tag 22, parked relocations on low and high tags, passes past the queue wrap

  task automatic wait_until_commanded(int handles [$], int timeout, string label);
    longint start;
    bit done;
    start = cycle;
    done = 1'b0;
    while (!done && cycle - start < timeout) begin
      @(posedge clk_core);
      done = 1'b1;
      foreach (handles[index])
        done = done && pages[handles[index]].commands > 0 &&
               channel_programs[pages[handles[index]].channel].size() == 0;
    end
    if (!done)
      mismatch($sformatf("%s: pages not all programmed after %0d cycles", label, timeout));
  endtask

  task automatic wait_released(int handles [$], int timeout, string label);
    longint start;
    bit done;
    start = cycle;
    done = 1'b0;
    while (!done && cycle - start < timeout) begin
      @(posedge clk_core);
      done = errors_settled();
      foreach (handles[index])
        done = done && pages[handles[index]].state == PAGE_RELEASED;
    end
    if (!done) begin
      mismatch($sformatf("%s: pages not all released after %0d cycles", label, timeout));
      print_open_pages();
    end
  endtask

  // Stripes held back by their parity statuses on channel 7 keep eight tracker entries each, so the pages
  // queued on channel 2 after them get higher tags. Channel 2 takes all its commands and withholds their
  // statuses, then fails them all with its command port held, so that most of the relocations park.
  task automatic park_round(int held_stripes, int count, output bit ok, output int held_reissues);
    int parked [$];
    int parity_before;
    longint start;
    parity_before = parity_commands;
    status_hold[7] = held_stripes > 0;
    for (int index = 0; index < 7 * held_stripes; index++)
      void'(queue_page(index % 6 < 2 ? index % 6 : index % 6 + 1));
    start = cycle;
    while (parity_commands < parity_before + held_stripes && cycle - start < 40000)
      @(posedge clk_core);

    channel_depth[2] = count;
    status_hold[2] = 1'b1;
    for (int index = 0; index < count; index++) begin
      parked.push_back(queue_page(2));
      fail_handle_count[parked[index]] = 1;
    end
    start = cycle;
    while (channel_statuses[2].size() < count && cycle - start < 60000)
      @(posedge clk_core);

    cmd_ready_hold[2] = 1'b1;
    status_hold[2] = 1'b0;
    wait_core_cycles(1500);
    held_reissues = 0;
    foreach (parked[index])
      held_reissues += pages[parked[index]].commands - 1;
    ok = channel_statuses[2].size() == 0;

    cmd_ready_hold[2] = 1'b0;
    status_hold[7] = 1'b0;
    drain("parked", 80000, 1'b1);
    channel_depth[2] = 2;
    foreach (parked[index])
      ok = ok && pages[parked[index]].state == PAGE_RELEASED && pages[parked[index]].commands == 2;
  endtask

  task automatic test_limits();
    int held [$];
    int doomed;
    int batch [$];
    int keeper;
    int batches;
    int passes_before;
    int held_reissues;
    string detail;
    longint start;
    bit ok;
    bit round_ok;

    start_block(CONTROL_ENABLE | (32'd7 << 4), 64, 9);

    // Two stripes whose parity statuses are withheld on channel 7 and six pages withheld on channel 6
    // keep 22 tracker entries busy, so the page that fails ten times takes tag 22.
    case_begin("retry_limit_9_on_tag_22");
    status_hold[7] = 1'b1;
    for (int index = 0; index < 14; index++)
      void'(queue_page(index % 6));
    start = cycle;
    while (parity_commands < 2 && cycle - start < 30000)
      @(posedge clk_core);
    status_hold[6] = 1'b1;
    for (int index = 0; index < 6; index++)
      held.push_back(queue_page(6));
    wait_until_commanded(held, 20000, "tag 22");
    doomed = make_page(0);
    fail_handle_count[doomed] = 10;
    host_queue.push_back(doomed);
    start = cycle;
    while (!(pages[doomed].state == PAGE_DROPPED && !pages[doomed].removal_due && errors_settled()) &&
           cycle - start < 60000)
      @(posedge clk_core);
    ok = pages[doomed].state == PAGE_DROPPED && pages[doomed].commands == 10 && errors_settled();
    status_hold[6] = 1'b0;
    status_hold[7] = 1'b0;
    drain("tag 22", 60000, 1'b1);
    case_end("retry_limit_9_on_tag_22", ok,
             $sformatf("page with tag %0d programmed %0d times, %0d passes", pages[doomed].tag,
                       pages[doomed].commands, pages[doomed].passes));

    // Parked pages from tag 2 up with no entry held, from tag 10 up with one stripe held, from 18 up with two
    case_begin("parked_relocations_reissued");
    ok = 1'b1;
    detail = "relocated commands on channel 2 while its port was held, by round:";
    for (int round = 0; round < 3; round++) begin
      park_round(round, round == 0 ? 8 : 14, round_ok, held_reissues);
      ok = ok && round_ok;
      detail = {detail, $sformatf(" %0d", held_reissues)};
    end
    case_end("parked_relocations_reissued", ok, detail);

    // Batches of one stripe whose statuses are withheld until it closes, so every fail needs a pass. A page
    // withheld on channel 6 keeps tag 0 out of the batches, and a batch's statuses are released 60 cycles
    // apart, so that a queue place loaded with the tag of an idle or neighbouring event is caught. Five
    // batches make more passes than there are tracker entries, so every place of the queue is used.
    case_begin("passes_past_queue_wrap");
    status_hold[6] = 1'b1;
    keeper = queue_page(6);
    batch.push_back(keeper);
    wait_until_commanded(batch, 20000, "passes");
    firmware_flush();
    passes_before = passes_seen;
    batches = 0;
    ok = 1'b1;
    while (passes_seen - passes_before < 32 && batches < 8) begin
      batch.delete();
      for (int index = 0; index < 7; index++) begin
        batch.push_back(queue_page(index % 6));
        fail_handle_count[batch[index]] = 1;
        status_release_at[batch[index]] = 64'h7FFF_FFFF_FFFF_FFFF;
      end
      wait_until_commanded(batch, 20000, "passes");
      foreach (batch[index])
        status_release_at[batch[index]] = cycle + 60 * index;
      wait_released(batch, 60000, "passes");
      foreach (batch[index])
        ok = ok && pages[batch[index]].commands == 2 && pages[batch[index]].passes == 1;
      batches++;
    end
    ok = ok && passes_seen - passes_before >= 32;
    status_hold[6] = 1'b0;
    drain("passes", 60000, 1'b1);
    ok = ok && pages[keeper].state == PAGE_RELEASED;
    case_end("passes_past_queue_wrap", ok,
             $sformatf("%0d passes in %0d batches beside the page with tag %0d, %0d since reset",
                       passes_seen - passes_before, batches, pages[keeper].tag, passes_seen));
  endtask
