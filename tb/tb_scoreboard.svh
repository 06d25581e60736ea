// Page bookkeeping and the page-life checks

  typedef struct {
    int        handle;
    bit        parity;
    int        epoch;
    int        state;
    int        frame;
    int        last_beat;
    int        extra_beats;
    bit        gaps;
    bit [2:0]  channel;
    bit [23:0] row;
    int        tag;
    longint    descriptor_cycle;
    longint    first_beat_cycle;
    longint    last_beat_cycle;
    int        retries;
    int        channels_exhausted;
    bit [2:0]  next_channel;
    int        commands;
    bit [2:0]  command_channel;
    bit [23:0] command_row;
    bit [2:0]  first_channel;
    longint    command_cycle;
    bit        awaiting_status;
    bit        awaiting_readback;
    bit        verified;
    bit        relocation_due;
    bit        removal_due;
    bit        parity_lost;
    int        release_index;
    int        release_sequence;
    int        release_slot;
    int        program_cycles;
    int        late_tag_reported;
    int        passes;
    longint    fail_cycle;
    longint    readback_done_cycle;
    int        requeue_cycles;
  } page_t;

  page_t pages [int];
  int page_order [$];
  int host_queue [$];
  int handle_counter = 0;
  int core_epoch = 0;

  // register values the bench has written since the last core reset
  logic [31:0] shadow_control = 32'h0;
  int shadow_threshold = 64;
  int shadow_retry_limit = 3;

  // tracker entries by tag
  int tag_owner [32];

  // errors the block must report
  typedef struct {
    int code;
    int channel;
    int value;
    int tag;
    longint cycle;
  } expected_error_t;

  expected_error_t expected_errors [$];

  // relocations under way, for fail_requeue_cycles
  typedef struct {
    int handle;
    int channel;
    longint fail_cycle;
    bit qualified;
  } relocation_t;

  relocation_t open_relocations [$];
  int fail_requeue_worst = -1;
  int fail_requeue_samples = 0;
  int fail_requeue_last [8];

  // page passes on AXI4 ID 1
  bit pass_active = 1'b0;
  int pass_handle = 0;
  int pass_expected_beats = 0;
  int pass_requested_beats = 0;
  int pass_received_beats = 0;
  longint pass_first_ar_cycle = 0;
  longint pass_last_write_cycle = 0;
  int page_pass_worst = -1;
  int page_pass_samples = 0;
  int passes_seen = 0;

  // host pages without source gaps
  int host_page_worst = -1;
  int host_page_samples = 0;

  // relocation locations by channel and block, good blocks that firmware pushed
  bit block_pushed [int];
  bit block_bad_pushed [int];
  bit location_used [int];
  int location_count [int];
  int location_highest [int];
  int first_relocation_block [8];
  int relocated_commands [8];

  // parity pages seen
  int parity_commands = 0;
  int parity_streams = 0;

  // what PAGES_VERIFIED, RELOCATIONS, READ_FAILS and STRIPES_COMPLETED must count since the last core reset
  int tally_verified = 0;
  int tally_relocations = 0;
  int tally_read_fails = 0;
  int tally_completed = 0;

  // entries with the overflow bit that the error queue still owes us
  int error_overflow_due = 0;

  // firmware reuses a RETRY_LIMIT handle as soon as it pops the entry
  bit rewrite_removed_buffers = 1'b0;
  int buffer_rewrites = 0;
  longint buffer_rewrite_cycle = 0;

  function automatic int fresh_handle();
    handle_counter++;
    return (handle_counter * 40503 + 4660) & 32'hFFFF;
  endfunction

  function automatic string page_name(int handle);
    if (!pages.exists(handle))
      return $sformatf("handle 0x%04h (unknown)", handle);
    return $sformatf("%s handle 0x%04h tag %0d", pages[handle].parity ? "parity" : "page", handle,
                     pages[handle].tag);
  endfunction

  function automatic void new_page_record(int handle, bit parity);
    page_t page;
    page = '{default: 0};
    page.handle = handle;
    page.parity = parity;
    page.epoch = core_epoch;
    page.state = PAGE_QUEUED;
    page.tag = -1;
    page.last_beat = 511;
    page.release_index = -1;
    page.release_sequence = -1;
    page.release_slot = -1;
    page.late_tag_reported = -1;
    page.requeue_cycles = -1;
    pages[handle] = page;
    page_order.push_back(handle);
  endfunction

  function automatic void expect_error(int code, int channel, int value, int tag);
    expected_error_t entry;
    entry.code = code;
    entry.channel = channel;
    entry.value = value;
    entry.tag = tag;
    entry.cycle = cycle;
    expected_errors.push_back(entry);
  endfunction

  // A read of a missing entry creates it under Verilator, so every read of pages is guarded by exists().
  function automatic bit is_live(int handle);
    if (!pages.exists(handle))
      return 1'b0;
    return pages[handle].epoch == core_epoch;
  endfunction

  function automatic bit is_parity(int handle);
    if (!pages.exists(handle))
      return 1'b0;
    return pages[handle].parity;
  endfunction

  // a tag may be reused once its page is verified, released or removed
  function automatic bit tag_in_use(int handle);
    if (!is_live(handle))
      return 1'b0;
    if (pages[handle].removal_due)
      return 1'b1;
    return pages[handle].state == PAGE_WRITTEN && !pages[handle].verified;
  endfunction

  // On a core reset the block and our models lose every page, queue and expected error.
  function automatic void scoreboard_core_reset();
    foreach (pages[handle]) begin
      if (pages[handle].epoch == core_epoch && pages[handle].state != PAGE_RELEASED &&
          pages[handle].state != PAGE_DROPPED)
        pages[handle].state = PAGE_LOST;
      pages[handle].removal_due = 1'b0;
      pages[handle].relocation_due = 1'b0;
    end
    core_epoch++;
    foreach (host_queue[index]) begin
      pages[host_queue[index]].epoch = core_epoch;
      pages[host_queue[index]].state = PAGE_QUEUED;
    end
    for (int tag = 0; tag < 32; tag++)
      tag_owner[tag] = -1;
    expected_errors.delete();
    open_relocations.delete();
    pass_active = 1'b0;
    block_pushed.delete();
    block_bad_pushed.delete();
    location_count.delete();
    location_highest.delete();
    for (int channel = 0; channel < 8; channel++)
      first_relocation_block[channel] = -1;
    shadow_control = 32'h0;
    shadow_threshold = 64;
    shadow_retry_limit = 3;
    tally_verified = 0;
    tally_relocations = 0;
    tally_read_fails = 0;
    tally_completed = 0;
    error_overflow_due = 0;
  endfunction

  // A location from a channel's allocator has bits 23 to 17 at zero, lies in a pushed good block and is never reused.
  function automatic void check_allocated_row(int channel, bit [23:0] row, int handle);
    int block;
    int block_key;
    int location_key;
    block = int'(row[16:6]);
    block_key = channel * 2048 + block;
    location_key = block_key * 64 + int'(row[5:0]);
    if (row[23:17] != 7'h0)
      mismatch($sformatf("%s on channel %0d: allocated row 0x%06h has bits 23:17 set",
                         page_name(handle), channel, row));
    if (block_bad_pushed.exists(block_key))
      mismatch($sformatf("%s on channel %0d: allocated row 0x%06h is in block %0d, which firmware marked bad",
                         page_name(handle), channel, row, block));
    else if (!block_pushed.exists(block_key))
      mismatch($sformatf("%s on channel %0d: allocated row 0x%06h is in block %0d, which was never pushed",
                         page_name(handle), channel, row, block));
    if (location_used.exists(location_key))
      mismatch($sformatf("%s on channel %0d: location 0x%06h allocated twice", page_name(handle), channel, row));
    location_used[location_key] = 1'b1;
    if (!location_count.exists(block_key)) begin
      location_count[block_key] = 0;
      location_highest[block_key] = -1;
    end
    location_count[block_key]++;
    if (int'(row[5:0]) > location_highest[block_key])
      location_highest[block_key] = int'(row[5:0]);
    if (first_relocation_block[channel] < 0)
      first_relocation_block[channel] = block;
    relocated_commands[channel]++;
  endfunction

  // Relocations under way disqualify one another for fail_requeue_cycles.
  function automatic void disqualify_relocations();
    for (int index = 0; index < open_relocations.size(); index++)
      open_relocations[index].qualified = 1'b0;
  endfunction

  // A case takes a relocation out of fail_requeue_cycles where the bench cannot see the disqualifying condition.
  function automatic void unqualify_relocation(int handle);
    for (int index = 0; index < open_relocations.size(); index++)
      if (open_relocations[index].handle == handle)
        open_relocations[index].qualified = 1'b0;
  endfunction

  function automatic void open_relocation(int handle, int channel, bit qualified);
    relocation_t entry;
    disqualify_relocations();
    entry.handle = handle;
    entry.channel = channel;
    entry.fail_cycle = cycle;
    entry.qualified = qualified && open_relocations.size() == 0 && !pass_active;
    open_relocations.push_back(entry);
  endfunction

  // A command became valid on a channel's port.
  function automatic void on_command_presented(int channel, int tag, int kind, int handle);
    for (int index = open_relocations.size() - 1; index >= 0; index--) begin
      if (open_relocations[index].handle == handle) begin
        if (is_live(handle))
          pages[handle].requeue_cycles = int'(cycle - open_relocations[index].fail_cycle);
        if (open_relocations[index].qualified && open_relocations[index].channel == channel) begin
          int cycles;
          cycles = int'(cycle - open_relocations[index].fail_cycle);
          fail_requeue_samples++;
          fail_requeue_last[channel] = cycles;
          if (cycles > fail_requeue_worst)
            fail_requeue_worst = cycles;
          note($sformatf("fail_requeue_cycles %0d for %s on channel %0d", cycles, page_name(handle), channel));
        end
        open_relocations.delete(index);
      end else if (open_relocations[index].channel == channel) begin
        open_relocations[index].qualified = 1'b0;
      end
    end
    if (pass_active && pass_handle == handle)
      mismatch($sformatf("%s: relocated command valid on channel %0d while its pass runs",
                         page_name(handle), channel));
  endfunction

  // Failure of a page, from its status or from read check
  function automatic void on_failure(int handle, int channel, bit from_status, bit command_port_idle);
    if (!is_live(handle))
      return;
    pages[handle].fail_cycle = cycle;
    pages[handle].verified = 1'b0;
    if (!pages[handle].parity) begin
      if (pages[handle].retries == shadow_retry_limit) begin
        pages[handle].state = PAGE_DROPPED;
        pages[handle].removal_due = 1'b1;
        expect_error(ERROR_RETRY_LIMIT, channel, handle, pages[handle].tag);
        disqualify_relocations();
        return;
      end
      pages[handle].retries++;
      pages[handle].relocation_due = 1'b1;
      pages[handle].next_channel = 3'(channel);
      open_relocation(handle, channel, from_status && command_port_idle);
      return;
    end
    if (pages[handle].retries == shadow_retry_limit) begin
      pages[handle].channels_exhausted++;
      pages[handle].retries = 0;
      pages[handle].next_channel = 3'((channel + 1) % 8);
      if (pages[handle].channels_exhausted == 8) begin
        pages[handle].parity_lost = 1'b1;
        expect_error(ERROR_PARITY_LOST, channel, handle, pages[handle].tag);
        disqualify_relocations();
        return;
      end
    end else begin
      pages[handle].retries++;
      pages[handle].next_channel = 3'(channel);
    end
    pages[handle].relocation_due = 1'b1;
    open_relocation(handle, int'(pages[handle].next_channel), 1'b0);
  endfunction

  // Command handshake on channel c
  function automatic void on_command(int channel, bit [47:0] data);
    int tag;
    int kind;
    int handle;
    bit [23:0] row;
    tag = int'(data[4:0]);
    kind = int'(data[6:5]);
    handle = int'(data[23:8]);
    row = data[47:24];
    if (data[7] != 1'b0)
      mismatch($sformatf("command on channel %0d has bit 7 set: 0x%012h", channel, data));
    if (kind > 1) begin
      mismatch($sformatf("command on channel %0d has kind %0d", channel, kind));
      return;
    end
    if (!pages.exists(handle)) begin
      mismatch($sformatf("command on channel %0d for unknown handle 0x%04h (tag %0d)", channel, handle, tag));
      return;
    end
    if (!is_live(handle)) begin
      mismatch($sformatf("command on channel %0d for %s from before a core reset", channel, page_name(handle)));
      return;
    end
    if (pages[handle].parity != (kind == 1)) begin
      mismatch($sformatf("command on channel %0d for %s has kind %0d", channel, page_name(handle), kind));
      return;
    end
    if (kind == 1)
      parity_commands++;

    // first program of a page
    if (pages[handle].commands == 0) begin
      if (!pages[handle].parity) begin
        if (pages[handle].state != PAGE_WRITTEN)
          mismatch($sformatf("command on channel %0d for %s, whose page was not written (state %0d)",
                             channel, page_name(handle), pages[handle].state));
        if (channel != int'(pages[handle].channel))
          mismatch($sformatf("%s issued on channel %0d, descriptor channel %0d", page_name(handle), channel,
                             pages[handle].channel));
        if (row != pages[handle].row)
          mismatch($sformatf("%s issued with row 0x%06h, descriptor row 0x%06h", page_name(handle), row,
                             pages[handle].row));
        if (pages[handle].late_tag_reported >= 0 && pages[handle].late_tag_reported != tag)
          mismatch($sformatf("%s: FRAME_LATE reported tag %0d", page_name(handle), pages[handle].late_tag_reported));
      end else begin
        if (pages[handle].state != PAGE_SENT)
          mismatch($sformatf("parity command on channel %0d uses handle 0x%04h, not in the pool", channel, handle));
        pages[handle].state = PAGE_WRITTEN;
        pages[handle].first_channel = 3'(channel);
        if (!shadow_control[1] && channel != int'(shadow_control[6:4]))
          mismatch($sformatf("parity command on channel %0d, PARITY_CHANNEL is %0d", channel, shadow_control[6:4]));
        check_allocated_row(channel, row, handle);
      end
      if (tag_owner[tag] >= 0 && tag_owner[tag] != handle && tag_in_use(tag_owner[tag]))
        mismatch($sformatf("tag %0d given to handle 0x%04h while %s still uses it", tag, handle,
                           page_name(tag_owner[tag])));
      tag_owner[tag] = handle;
      pages[handle].tag = tag;
    end else begin
      // relocated program
      if (!pages[handle].relocation_due)
        mismatch($sformatf("%s issued again on channel %0d without a failure", page_name(handle), channel));
      if (tag != pages[handle].tag)
        mismatch($sformatf("%s reissued with tag %0d", page_name(handle), tag));
      if (channel != int'(pages[handle].next_channel))
        mismatch($sformatf("%s reissued on channel %0d, expected channel %0d", page_name(handle), channel,
                           pages[handle].next_channel));
      check_allocated_row(channel, row, handle);
      pages[handle].relocation_due = 1'b0;
      tally_relocations++;
    end
    pages[handle].commands++;
    pages[handle].command_channel = 3'(channel);
    pages[handle].command_row = row;
    pages[handle].command_cycle = cycle;
    pages[handle].awaiting_status = 1'b1;
    pages[handle].verified = 1'b0;
  endfunction

  // Status handshake
  function automatic void on_status(int channel, int handle, bit failed, bit command_port_idle);
    if (!is_live(handle))
      return;
    pages[handle].awaiting_status = 1'b0;
    if (failed)
      on_failure(handle, channel, 1'b1, command_port_idle);
    else
      pages[handle].awaiting_readback = 1'b1;
  endfunction

  // Last read-back beat of a page taken, or beat 511 of one without rb_last
  function automatic void on_readback_done(int handle, int channel, int flips, bit frame_fault);
    if (!is_live(handle))
      return;
    pages[handle].awaiting_readback = 1'b0;
    pages[handle].readback_done_cycle = cycle;
    if (flips > shadow_threshold || frame_fault) begin
      tally_read_fails++;
      on_failure(handle, channel, 1'b0, 1'b0);
    end else begin
      tally_verified++;
      pages[handle].verified = 1'b1;
    end
  endfunction

  // Host stream events
  function automatic void on_descriptor(int handle);
    pages[handle].state = PAGE_SENT;
    pages[handle].descriptor_cycle = cycle;
    if (pages[handle].frame == FRAME_DESCRIPTOR_LAST) begin
      pages[handle].state = PAGE_DROPPED;
      expect_error(ERROR_DESCRIPTOR_LAST, int'(pages[handle].channel), handle, 0);
    end
  endfunction

  function automatic void on_data_beat(int handle, int beat, bit gap_free);
    if (beat == 0)
      pages[handle].first_beat_cycle = cycle;
    if (pass_active)
      mismatch($sformatf("host data beat %0d of %s taken while a pass runs", beat, page_name(handle)));
    if (pages[handle].frame == FRAME_EARLY && beat == pages[handle].last_beat) begin
      pages[handle].last_beat_cycle = cycle;
      pages[handle].state = PAGE_DROPPED;
      pages[handle].removal_due = 1'b1;
      expect_error(ERROR_FRAME_EARLY, int'(pages[handle].channel), handle, -1);
      disqualify_relocations();
    end else if (beat == 511) begin
      pages[handle].last_beat_cycle = cycle;
      pages[handle].state = PAGE_WRITTEN;
      if (pages[handle].frame == FRAME_LATE)
        expect_error(ERROR_FRAME_LATE, int'(pages[handle].channel), handle, -2);
      if (gap_free && pages[handle].frame == FRAME_NORMAL) begin
        int cycles;
        cycles = int'(cycle - pages[handle].first_beat_cycle) + 1;
        host_page_samples++;
        if (cycles > host_page_worst)
          host_page_worst = cycles;
      end
    end
  endfunction

  // Pass bookkeeping from AXI4 ID 1
  function automatic void on_pass_address(int handle, int beat, int beats);
    if (!pass_active || handle != pass_handle || beat == 0) begin
      if (pass_active)
        mismatch($sformatf("pass of %s replaced by a read of handle 0x%04h after %0d of %0d beats",
                           page_name(pass_handle), handle, pass_received_beats, pass_expected_beats));
      if (!is_live(handle)) begin
        mismatch($sformatf("pass reads %s, which is not a page in flight", page_name(handle)));
      end else if (pages[handle].parity) begin
        mismatch($sformatf("pass reads %s, which needs no pass", page_name(handle)));
      end else if (!pages[handle].relocation_due && !pages[handle].removal_due) begin
        mismatch($sformatf("pass reads %s with no relocation or removal due", page_name(handle)));
      end
      if (beat != 0)
        mismatch($sformatf("pass of %s starts at beat %0d", page_name(handle), beat));
      pass_active = 1'b1;
      pass_handle = handle;
      pass_expected_beats = 512;
      if (is_live(handle)) begin
        if (pages[handle].frame == FRAME_EARLY)
          pass_expected_beats = pages[handle].last_beat + 1;
      end
      pass_requested_beats = 0;
      pass_received_beats = 0;
      pass_first_ar_cycle = cycle;
      passes_seen++;
      disqualify_relocations();
    end
    if (beat != pass_requested_beats)
      mismatch($sformatf("pass of %s reads beat %0d, expected beat %0d", page_name(handle), beat,
                         pass_requested_beats));
    pass_requested_beats += beats;
    if (pass_requested_beats > pass_expected_beats)
      mismatch($sformatf("pass of %s requests %0d beats, the page needs %0d", page_name(handle),
                         pass_requested_beats, pass_expected_beats));
  endfunction

  function automatic void on_pass_beat();
    if (!pass_active)
      return;
    pass_received_beats++;
    if (pass_received_beats == pass_expected_beats) begin
      pass_active = 1'b0;
      pass_last_write_cycle = cycle + 5;
      if (pass_expected_beats == 512) begin
        int cycles;
        cycles = int'(cycle + 5 - pass_first_ar_cycle);
        page_pass_samples++;
        if (cycles > page_pass_worst)
          page_pass_worst = cycles;
      end
      if (is_live(pass_handle)) begin
        pages[pass_handle].passes++;
        pages[pass_handle].removal_due = 1'b0;
      end
      disqualify_relocations();
    end
  endfunction

  // Error entry popped by firmware
  function automatic void check_error_entry(logic [31:0] entry);
    int code;
    int tag;
    int channel;
    int value;
    int found;
    code = int'(entry[3:0]);
    tag = int'(entry[8:4]);
    channel = int'(entry[11:9]);
    value = int'(entry[31:16]);
    if (entry[12]) begin
      if (error_overflow_due > 0)
        error_overflow_due--;
      else
        mismatch($sformatf("ERROR entry 0x%08h has its overflow bit set", entry));
    end else if (error_overflow_due > 0) begin
      mismatch($sformatf("ERROR entry 0x%08h after an overflow has its overflow bit low", entry));
      error_overflow_due = 0;
    end

    // channel or value -1 leaves that field free, where the error codes give none
    found = -1;
    for (int index = 0; index < expected_errors.size(); index++) begin
      if (found < 0 && expected_errors[index].code == code &&
          (expected_errors[index].channel < 0 || expected_errors[index].channel == channel) &&
          (expected_errors[index].value < 0 || expected_errors[index].value == value) &&
          (expected_errors[index].tag < 0 || expected_errors[index].tag == tag))
        found = index;
    end
    if (found < 0) begin
      mismatch($sformatf("unexpected ERROR entry 0x%08h: code %0d tag %0d channel %0d value 0x%04h",
                         entry, code, tag, channel, value));
      return;
    end
    if (expected_errors[found].tag == -2 && is_live(value)) begin
      if (pages[value].tag >= 0 && pages[value].tag != tag)
        mismatch($sformatf("FRAME_LATE for %s reports tag %0d", page_name(value), tag));
      pages[value].late_tag_reported = tag;
    end

    // a removed page is reported only once its removal pass has read the buffer, so its handle is free to reuse
    if ((code == ERROR_RETRY_LIMIT || code == ERROR_FRAME_EARLY) && is_live(value) && pages[value].removal_due)
      mismatch($sformatf("%s reported as code %0d before its removal pass ended", page_name(value), code));
    if (code == ERROR_RETRY_LIMIT && rewrite_removed_buffers && buffer_holds(value)) begin
      buffer_fill(value);
      buffer_rewrites++;
      buffer_rewrite_cycle = cycle;
    end
    expected_errors.delete(found);
  endfunction

  function automatic bit errors_settled();
    return expected_errors.size() == 0;
  endfunction

  // Every page of this core epoch is released or dropped, and every error it caused was reported.
  function automatic bit pages_settled();
    foreach (pages[handle]) begin
      if (pages[handle].epoch != core_epoch)
        continue;
      if (!pages[handle].parity && (pages[handle].state == PAGE_SENT || pages[handle].state == PAGE_WRITTEN))
        return 1'b0;
      if (!pages[handle].parity && pages[handle].state == PAGE_QUEUED)
        return 1'b0;
      if (pages[handle].removal_due)
        return 1'b0;
      if (pages[handle].parity && pages[handle].state == PAGE_WRITTEN && !pages[handle].parity_lost)
        return 1'b0;
    end
    return errors_settled();
  endfunction

  function automatic void print_open_pages();
    int shown;
    shown = 0;
    foreach (pages[handle]) begin
      if (pages[handle].epoch != core_epoch || shown >= 12)
        continue;
      if ((!pages[handle].parity && pages[handle].state <= PAGE_WRITTEN) ||
          (pages[handle].parity && pages[handle].state == PAGE_WRITTEN) || pages[handle].removal_due) begin
        $display("OPEN %s state %0d commands %0d status %0d readback %0d verified %0d relocation %0d removal %0d",
                 page_name(handle), pages[handle].state, pages[handle].commands, pages[handle].awaiting_status,
                 pages[handle].awaiting_readback, pages[handle].verified, pages[handle].relocation_due,
                 pages[handle].removal_due);
        shown++;
      end
    end
    foreach (expected_errors[index])
      $display("OPEN expected error code %0d channel %0d value 0x%04h tag %0d since cycle %0d",
               expected_errors[index].code, expected_errors[index].channel, expected_errors[index].value,
               expected_errors[index].tag, expected_errors[index].cycle);
  endfunction

  // Locations of each block were used from page 0 without a gap.
  function automatic void check_locations();
    foreach (location_count[key])
      if (location_count[key] != location_highest[key] + 1)
        mismatch($sformatf("channel %0d block %0d: %0d locations used up to page %0d",
                           key / 2048, key % 2048, location_count[key], location_highest[key]));
  endfunction
