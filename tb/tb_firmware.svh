// AHB-Lite master on hclk and the firmware that services the block

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;
  localparam int AHB_TIMEOUT = 3;

  bit ahb_lock = 1'b0;
  int ahb_epoch = 0;
  real ahb_complete_time = 0.0;
  bit ahb_error_first = 1'b0;
  real ahb_rise_time = 0.0;
  longint ahb_rise_hclk_cycle = -8;
  longint ahb_complete_hclk_cycle = 0;

  always @(posedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  // The master resets with hresetn and drops its transfer.
  always @(negedge hresetn) begin
    ahb_epoch++;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
  end

  always @(posedge hresetn) begin
    ahb_rise_time = $realtime;
    ahb_rise_hclk_cycle = hclk_cycle;
  end

  // ERROR takes two cycles, and irq is low while hresetn is low.
  always @(posedge hclk) begin
    if (hresetn) begin
      if (ahb_error_first && !(ahb_hresp && ahb_hreadyout))
        mismatch("AHB ERROR response without its second cycle");
      ahb_error_first <= ahb_hresp && !ahb_hreadyout;
    end else begin
      ahb_error_first <= 1'b0;
      if (irq)
        mismatch("irq high while hresetn is low");
    end
  end

  function automatic string ahb_result_name(int result);
    case (result)
      AHB_OKAY: return "OKAY";
      AHB_ERROR: return "ERROR";
      AHB_ABORTED: return "aborted by hresetn";
      default: return "timeout";
    endcase
  endfunction

  // One transfer, driven from the current hclk edge
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              input logic [2:0] size, output logic [31:0] read_value, output int result);
    int epoch;
    int waited;
    epoch = ahb_epoch;
    read_value = 32'h0;
    ahb_complete_time = 1.0e12;

    // The master leaves reset through a synchronizer like the block's own, so its first transfer starts at
    // the second hclk edge after hresetn rises. We are at an edge here, where hclk_cycle still holds the
    // count from before it.
    while (hresetn && hclk_cycle - ahb_rise_hclk_cycle < 1)
      @(posedge hclk);
    if (!hresetn || ahb_epoch != epoch) begin
      result = AHB_ABORTED;
      return;
    end
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    waited = 0;
    forever begin
      @(posedge hclk);
      if (ahb_epoch != epoch || !hresetn) begin
        result = AHB_ABORTED;
        return;
      end
      if (ahb_hreadyout)
        break;
      waited++;
      if (waited > 400) begin
        mismatch($sformatf("AHB address phase at 0x%03h never accepted", address));
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        result = AHB_TIMEOUT;
        return;
      end
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= value;
    forever begin
      @(posedge hclk);
      if (ahb_epoch != epoch || !hresetn) begin
        result = AHB_ABORTED;
        return;
      end
      if (ahb_hreadyout)
        break;
      waited++;
      if (waited > 400) begin
        mismatch($sformatf("AHB access at 0x%03h never completed", address));
        result = AHB_TIMEOUT;
        return;
      end
    end
    ahb_complete_time = $realtime;
    ahb_complete_hclk_cycle = hclk_cycle;
    read_value = ahb_hrdata;
    result = ahb_hresp ? AHB_ERROR : AHB_OKAY;
  endtask

  task automatic ahb_acquire();
    while (ahb_lock)
      @(posedge hclk);
    ahb_lock = 1'b1;
    @(posedge hclk);
  endtask

  task automatic ahb_release();
    ahb_lock = 1'b0;
  endtask

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                                 output logic [31:0] read_value, output int result);
    ahb_acquire();
    ahb_transfer(write, address, value, 3'd2, read_value, result);
    ahb_release();
  endtask

  // firmware state
  bit firmware_enabled = 1'b0;
  bit firmware_busy = 1'b0;
  bit firmware_hold_ack = 1'b0;
  bit firmware_expect_no_release = 1'b0;
  logic [31:0] shadow_irq_enable = 32'h0;
  int release_fifo [$];
  int free_block_next [8];
  bit map_word_cleared [int];
  int bad_head_channel = -1;
  int bad_head_block = 1023;
  int free_list_skip_channel = -1;
  bit parity_pool_hold = 1'b0;
  int members_scratch [$];
  longint hclk_cycle_last_service = 0;

  typedef struct {
    int     sequence_number;
    int     mask;
    int     parity_handle;
    int     first_handle;
    int     members;
    longint ack_cycle;
  } completion_record_t;

  completion_record_t completion_log [$];

  function automatic logic [11:0] map_address(int channel, int word);
    return REG_BAD_BLOCK_MAP + 12'((channel * 64 + word) * 4);
  endfunction

  function automatic logic [11:0] member_address(int sequence_number, int slot);
    return REG_MEMBER_TABLE + 12'((sequence_number * 8 + slot) * 4);
  endfunction

  // Register writes that the bench mirrors
  task automatic firmware_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    int result;
    register_access(1'b1, address, value, ignored, result);
    if (result != AHB_OKAY) begin
      mismatch($sformatf("write of 0x%08h to 0x%03h ended with %s", value, address, ahb_result_name(result)));
      return;
    end
    case (address)
      REG_CONTROL: shadow_control = value;
      REG_READ_THRESHOLD: shadow_threshold = int'(value[15:0]);
      REG_RETRY_LIMIT: shadow_retry_limit = int'(value[3:0]);
      REG_IRQ_ENABLE: shadow_irq_enable = value & 32'h3;
      default: ;
    endcase
  endtask

  task automatic firmware_read(input logic [11:0] address, output logic [31:0] value);
    int result;
    register_access(1'b0, address, 32'h0, value, result);
    if (result != AHB_OKAY)
      mismatch($sformatf("read of 0x%03h ended with %s", address, ahb_result_name(result)));
  endtask

  task automatic firmware_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                           input string label);
    logic [31:0] value;
    firmware_read(address, value);
    if ((value & mask) != (expected & mask))
      mismatch($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", label, address,
                         value, expected, mask));
  endtask

  task automatic firmware_flush();
    firmware_write(REG_FLUSH, 32'h1);
  endtask

  task automatic push_free_block(int channel);
    int block;
    int word;
    block = free_block_next[channel];
    free_block_next[channel]++;
    word = block / 32;
    if (!map_word_cleared.exists(channel * 64 + word)) begin
      firmware_write(map_address(channel, word), 32'h0);
      map_word_cleared[channel * 64 + word] = 1'b1;
    end
    block_pushed[channel * 2048 + block] = 1'b1;
    firmware_write(REG_FREE_BLOCK, {13'h0, 3'(channel), 5'h0, 11'(block)});
  endtask

  task automatic push_parity_handle();
    int handle;
    handle = fresh_handle();
    new_page_record(handle, 1'b1);
    pages[handle].state = PAGE_SENT;
    firmware_write(REG_PARITY_HANDLE, 32'(handle));
  endtask

  // Clear the map words in use, fill the free lists and the parity pool, then enable.
  task automatic firmware_init(logic [31:0] control, int threshold, int retry_limit);
    logic [31:0] value;
    firmware_read(REG_ID, value);
    if (value != ID_VALUE)
      mismatch($sformatf("ID reads 0x%08h", value));
    map_word_cleared.delete();
    for (int channel = 0; channel < 8; channel++) begin
      for (int word = 0; word < 4; word++) begin
        firmware_write(map_address(channel, word), 32'h0);
        map_word_cleared[channel * 64 + word] = 1'b1;
      end
    end
    if (bad_head_channel >= 0) begin
      firmware_write(map_address(bad_head_channel, bad_head_block / 32), 32'h1 << (bad_head_block % 32));
      map_word_cleared[bad_head_channel * 64 + bad_head_block / 32] = 1'b1;
      block_bad_pushed[bad_head_channel * 2048 + bad_head_block] = 1'b1;
      expect_error(ERROR_BAD_SPARE, bad_head_channel, bad_head_block, -1);
      firmware_write(REG_FREE_BLOCK, {13'h0, 3'(bad_head_channel), 5'h0, 11'(bad_head_block)});
    end
    for (int channel = 0; channel < 8; channel++)
      for (int entry = (channel == bad_head_channel) ? 1 : 0; entry < 4 && channel != free_list_skip_channel; entry++)
        push_free_block(channel);
    for (int entry = 0; entry < 4; entry++)
      push_parity_handle();
    firmware_write(REG_READ_THRESHOLD, 32'(threshold));
    firmware_write(REG_RETRY_LIMIT, 32'(retry_limit));
    firmware_write(REG_IRQ_ENABLE, 32'h3);
    firmware_write(REG_CONTROL, control);
  endtask

  // Next released handle, read ahead into release_fifo while acknowledgements are held back
  task automatic next_release(output int handle);
    logic [31:0] value;
    handle = -1;
    if (release_fifo.size() > 0) begin
      handle = release_fifo.pop_front();
      return;
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      firmware_read(REG_RELEASE, value);
      if (value[31]) begin
        handle = int'(value[15:0]);
        return;
      end
      repeat (4) @(posedge hclk);
    end
    mismatch("RELEASE stays empty while a completion record waits for its handles");
  endtask

  task automatic drain_releases();
    logic [31:0] value;
    forever begin
      firmware_read(REG_RELEASE, value);
      if (!value[31])
        break;
      release_fifo.push_back(int'(value[15:0]));
      if (firmware_expect_no_release)
        mismatch($sformatf("handle 0x%04h released while its stripe waits for PARITY_RESTART", value[15:0]));
    end
  endtask

  // Parity stored under the parity handle against the XOR of the data members' buffer pages
  function automatic int parity_differences(int parity_handle);
    int differences;
    logic [63:0] expected;
    differences = 0;
    for (int beat = 0; beat < 512; beat++) begin
      expected = 64'h0;
      foreach (members_scratch[index])
        expected = expected ^ buffer_read(members_scratch[index], beat);
      if (expected != buffer_read(parity_handle, beat))
        differences++;
    end
    return differences;
  endfunction

  function automatic void check_member_row(int handle, logic [31:0] row_word, int sequence_number, int slot);
    if (!row_word[31])
      mismatch($sformatf("MEMBER_TABLE stripe %0d slot %0d has bit 31 low", sequence_number, slot));
    if (row_word[23:0] != pages[handle].command_row || row_word[26:24] != pages[handle].command_channel)
      mismatch($sformatf("MEMBER_TABLE stripe %0d slot %0d holds channel %0d row 0x%06h, %s was last at channel %0d row 0x%06h",
                         sequence_number, slot, row_word[26:24], row_word[23:0], page_name(handle),
                         pages[handle].command_channel, pages[handle].command_row));
  endfunction

  // One completion record with its member rows, released handles, parity check and acknowledgement.
  // Page states and the log entry change together after the acknowledgement, so a test that waits
  // for the pages to settle also finds the record.
  task automatic process_completion(logic [31:0] record);
    int sequence_number;
    int mask;
    int handle;
    int parity_handle;
    int differences;
    int slots [$];
    logic [31:0] rows [8];
    sequence_number = int'(record[4:0]);
    mask = int'(record[22:16]);
    if (firmware_expect_no_release)
      mismatch($sformatf("completion of stripe %0d while a stripe waits for PARITY_RESTART", sequence_number));
    for (int slot = 0; slot < 8; slot++) begin
      rows[slot] = 32'h0;
      if (slot == 7 || mask[slot])
        firmware_read(member_address(sequence_number, slot), rows[slot]);
    end

    // data members in slot order, then the parity handle
    members_scratch.delete();
    for (int slot = 0; slot < 7; slot++) begin
      if (!mask[slot])
        continue;
      next_release(handle);
      if (handle < 0)
        return;
      if (!is_live(handle) || is_parity(handle)) begin
        mismatch($sformatf("stripe %0d slot %0d releases %s, not a data page of this run", sequence_number, slot,
                           page_name(handle)));
        continue;
      end
      if (pages[handle].state != PAGE_WRITTEN || !pages[handle].verified)
        mismatch($sformatf("stripe %0d slot %0d releases %s before it was verified (state %0d)", sequence_number,
                           slot, page_name(handle), pages[handle].state));
      check_member_row(handle, rows[slot], sequence_number, slot);
      members_scratch.push_back(handle);
      slots.push_back(slot);
    end
    next_release(parity_handle);
    if (parity_handle < 0)
      return;
    if (!is_live(parity_handle) || !is_parity(parity_handle)) begin
      mismatch($sformatf("stripe %0d releases %s last, not a parity handle", sequence_number,
                         page_name(parity_handle)));
    end else begin
      if (pages[parity_handle].state != PAGE_WRITTEN || !pages[parity_handle].verified)
        mismatch($sformatf("stripe %0d releases %s before its parity page was verified", sequence_number,
                           page_name(parity_handle)));
      check_member_row(parity_handle, rows[7], sequence_number, 7);
      if (shadow_control[1] && pages[parity_handle].first_channel != 3'(sequence_number))
        mismatch($sformatf("stripe %0d parity first programmed on channel %0d with PARITY_ROTATE set",
                           sequence_number, pages[parity_handle].first_channel));
      differences = parity_differences(parity_handle);
      if (differences != 0)
        mismatch($sformatf("stripe %0d: parity under handle 0x%04h differs from the XOR of its %0d members in %0d beats",
                           sequence_number, parity_handle, members_scratch.size(), differences));
    end
    firmware_write(REG_COMPLETION_ACK, 32'h1);
    log_completion(sequence_number, mask, parity_handle, slots);
  endtask

  // Members in members_scratch, with their slots, and the parity handle are released.
  function automatic void log_completion(int sequence_number, int mask, int parity_handle, int slots [$]);
    completion_record_t entry;
    entry.sequence_number = sequence_number;
    entry.mask = mask;
    entry.parity_handle = parity_handle;
    entry.first_handle = members_scratch.size() > 0 ? members_scratch[0] : -1;
    entry.members = members_scratch.size();
    entry.ack_cycle = cycle;
    tally_completed++;
    foreach (members_scratch[index]) begin
      pages[members_scratch[index]].state = PAGE_RELEASED;
      pages[members_scratch[index]].release_index = completion_log.size();
      pages[members_scratch[index]].release_sequence = sequence_number;
      pages[members_scratch[index]].release_slot = slots[index];
    end
    if (is_live(parity_handle) && is_parity(parity_handle)) begin
      pages[parity_handle].state = PAGE_RELEASED;
      pages[parity_handle].release_index = completion_log.size();
      pages[parity_handle].release_sequence = sequence_number;
      pages[parity_handle].release_slot = 7;
    end
    completion_log.push_back(entry);
  endfunction

  task automatic service_errors();
    logic [31:0] value;
    forever begin
      firmware_read(REG_ERROR, value);
      if (value == 32'h0)
        break;
      check_error_entry(value);
    end
  endtask

  task automatic service_completions();
    logic [31:0] record;
    forever begin
      firmware_read(REG_COMPLETION, record);
      if (!record[31] || firmware_hold_ack)
        break;
      process_completion(record);
    end
  endtask

  task automatic top_up();
    logic [31:0] level;
    int entries;
    firmware_read(REG_FREE_LEVEL, level);
    for (int channel = 0; channel < 8; channel++) begin
      entries = channel == free_list_skip_channel ? 4 : int'(level[channel * 3 +: 3]);
      while (entries < 4) begin
        push_free_block(channel);
        entries++;
      end
    end
    if (parity_pool_hold)
      return;
    firmware_read(REG_QUEUE_LEVEL, level);
    entries = int'(level[2:0]);
    while (entries < 4) begin
      push_parity_handle();
      entries++;
    end
  endtask

  task automatic firmware_service();
    logic [31:0] status;
    firmware_read(REG_IRQ_STATUS, status);
    if ((status & shadow_irq_enable) != 32'h0 && !irq) begin
      repeat (8) begin
        if (!irq)
          @(posedge hclk);
      end
      if (!irq)
        mismatch($sformatf("irq low eight hclk cycles after IRQ_STATUS read 0x%0h with IRQ_ENABLE 0x%0h", status,
                           shadow_irq_enable));
    end
    if (status[1])
      service_errors();
    if (status[0])
      service_completions();
    if (firmware_hold_ack)
      drain_releases();
    top_up();
  endtask

  initial begin
    forever begin
      @(posedge hclk);
      if (firmware_enabled && hresetn && rst_core_n && (irq || hclk_cycle - hclk_cycle_last_service >= 200)) begin
        firmware_busy = 1'b1;
        firmware_service();
        firmware_busy = 1'b0;
        hclk_cycle_last_service = hclk_cycle;
      end
    end
  end

  // The four counters against what the bench saw since the last core reset
  task automatic check_counters(string label, output bit ok);
    logic [31:0] verified;
    logic [31:0] relocations;
    logic [31:0] read_fails;
    logic [31:0] completed;
    firmware_read(REG_PAGES_VERIFIED, verified);
    firmware_read(REG_RELOCATIONS, relocations);
    firmware_read(REG_READ_FAILS, read_fails);
    firmware_read(REG_STRIPES_COMPLETED, completed);
    ok = verified == 32'(tally_verified) && relocations == 32'(tally_relocations) &&
         read_fails == 32'(tally_read_fails) && completed == 32'(tally_completed);
    if (!ok)
      mismatch($sformatf("%s: counters verified %0d relocations %0d read fails %0d stripes %0d, expected %0d %0d %0d %0d",
                         label, verified, relocations, read_fails, completed, tally_verified, tally_relocations,
                         tally_read_fails, tally_completed));
    else
      note($sformatf("%s: counters verified %0d relocations %0d read fails %0d stripes %0d", label, verified,
                     relocations, read_fails, completed));
  endtask

  // irq reaches its level within eight hclk cycles and then holds it, while nothing else changes
  task automatic expect_irq(bit level, string label);
    int waited;
    waited = 0;
    while (irq != level && waited < 8) begin
      @(posedge hclk);
      waited++;
    end
    if (irq != level) begin
      mismatch($sformatf("%s: irq still %0d eight hclk cycles later", label, irq));
      return;
    end
    repeat (16) begin
      @(posedge hclk);
      if (irq != level) begin
        mismatch($sformatf("%s: irq went back to %0d", label, irq));
        return;
      end
    end
  endtask

  task automatic firmware_quiesce();
    firmware_enabled = 1'b0;
    while (firmware_busy)
      @(posedge hclk);
  endtask
