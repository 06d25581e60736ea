// Models of the blocks on the south edge, all on clk_core

  // buffer memory, one word per beat, keyed by handle * 512 + beat
  logic [63:0] buffer_memory [int];

  function automatic bit buffer_holds(int handle);
    return buffer_memory.exists(handle * 512);
  endfunction

  function automatic logic [63:0] buffer_read(int handle, int beat);
    int key;
    key = handle * 512 + beat;
    if (!buffer_memory.exists(key)) begin
      mismatch($sformatf("buffer read of handle 0x%04h beat %0d, which holds nothing", handle, beat));
      return 64'h0;
    end
    return buffer_memory[key];
  endfunction

  function automatic void buffer_write(int handle, int beat, logic [63:0] value);
    buffer_memory[handle * 512 + beat] = value;
  endfunction

  function automatic void buffer_fill(int handle);
    for (int beat = 0; beat < 512; beat++)
      buffer_write(handle, beat, {random_word(), random_word()});
  endfunction

  // AXI4 read slave state
  typedef struct {
    bit     id;
    int     handle;
    int     beat;
    int     beats;
    longint first_cycle;
  } burst_t;

  burst_t axi_bursts [$];
  int axi_beat = 0;
  int read_check_bursts = 0;
  int axi_first_beat_latency = 8;

  // one SLVERR beat of a handle's read check (ID 0) or pass (ID 1), its data XORed with mask
  typedef struct {
    int          handle;
    bit          id;
    int          beat;
    logic [63:0] mask;
  } axi_fault_t;

  axi_fault_t axi_faults [$];
  int axi_faults_sent = 0;
  int readcheck_extra_flips [int];

  // channel data-path state
  typedef struct {
    int        tag;
    int        kind;
    int        handle;
    bit [23:0] row;
    bit        fail;
    bit        started;
    longint    done_cycle;
  } program_t;

  // a status with handle -1 is one that the bench adds for a tag with no command on that channel
  typedef struct {
    bit [15:0] data;
    int        handle;
    bit        fail;
  } status_t;

  program_t channel_programs [8][$];
  status_t channel_statuses [8][$];
  int status_handshakes [8];
  longint last_status_cycle [8];
  longint status_release_at [int];
  int status_host_beat [int];
  int status_readback_beat [int];
  int status_refused_cycles [8];

  // channel knobs
  int cmd_ready_percent [8];
  bit cmd_ready_hold [8];
  bit status_hold [8];
  int channel_depth [8];
  bit fail_all [8];
  int fail_handle_count [int];
  int fail_parity_count = 0;
  bit fail_parity_all = 1'b0;
  int program_min_cycles = 20;
  int program_max_cycles = 80;

  // Read-back stream; handle -1 for a stream whose tag waits for no read-back. The beats carry the buffer data
  // of data_handle, or random words for -1. A page with follow_cycles 0 or more starts that many cycles after
  // the page ahead of it ends, in place of its start_cycle.
  typedef struct {
    int     tag;
    int     handle;
    int     data_handle;
    int     flips;
    int     channel;
    int     final_beat;
    bit     frame_fault;
    int     follow_cycles;
    longint start_cycle;
    longint first_valid_cycle;
    longint first_taken_cycle;
    longint end_cycle;
  } readback_t;

  // framing faults by handle: rb_last on an early beat, or rb_last missing on beat 511 with extra beats after it
  int readback_early_beat [int];
  int readback_extra_beats [int];

  readback_t readback_queue [$];
  readback_t readback_current;
  bit readback_active = 1'b0;
  int readback_beat = 0;
  logic [63:0] readback_masks [int];
  int readback_flip_force [int];
  int readback_delay_min = 4;
  int readback_delay_max = 30;
  int readback_gap_percent = 2;
  int readback_flip_max = 3;
  longint readback_beats_in_parity_stall = 0;
  longint readback_handshakes = 0;
  readback_t readback_finished [$];

  // read check bursts (ID 0) by handle
  int read_check_ars [int];

  // parity stream
  typedef struct {
    int     tag;
    int     handle;
    int     channel;
    longint cycle;
  } parity_command_t;

  parity_command_t parity_pending [$];
  int parity_beat = 0;
  bit parity_stored [int];
  bit parity_stray_reported = 1'b0;
  int par_ready_percent = 95;
  bit par_ready_hold = 1'b0;
  int par_ready_stop_beat = -1;
  longint parity_command_cycle = 0;
  longint parity_first_valid_cycle = 0;
  longint par_valid_cycles = 0;

  // host write source
  int host_state = 0;
  int host_handle = 0;
  int host_beat = 0;
  bit host_gap_free = 1'b1;
  bit host_hold = 1'b0;
  int host_gap_percent = 15;
  longint host_beats_taken = 0;
  int host_pages_started = 0;

  // monitor state
  logic [7:0]       last_cmd_valid = 8'h0;
  logic [7:0]       last_cmd_ready = 8'h0;
  logic [7:0][47:0] last_cmd_data;
  bit               last_par_valid = 1'b0;
  bit               last_par_ready = 1'b0;
  logic [69:0]      last_par_word;
  bit               last_ar_valid = 1'b0;
  bit               last_ar_ready = 1'b0;
  logic [45:0]      last_ar_word;
  longint south_handshakes = 0;
  int sts_ready_low [8];
  bit sts_ready_reported [8];
  bit rready_reported = 1'b0;
  int edges_since_release = 0;
  bit core_reset_handled = 1'b0;
  longint core_release_cycle = 0;
  real core_rise_time = 0.0;
  real core_fall_time = 0.0;
  longint core_rise_hclk_cycle = -8;
  longint core_fall_hclk_cycle = -8;

  function automatic void models_default();
    for (int channel = 0; channel < 8; channel++) begin
      cmd_ready_percent[channel] = 90;
      cmd_ready_hold[channel] = 1'b0;
      status_hold[channel] = 1'b0;
      channel_depth[channel] = 2;
      fail_all[channel] = 1'b0;
      status_refused_cycles[channel] = 0;
    end
    fail_parity_count = 0;
    fail_parity_all = 1'b0;
    program_min_cycles = 20;
    program_max_cycles = 80;
    readback_delay_min = 4;
    readback_delay_max = 30;
    readback_gap_percent = 2;
    readback_flip_max = 3;
    par_ready_percent = 95;
    par_ready_hold = 1'b0;
    par_ready_stop_beat = -1;
    host_gap_percent = 15;
  endfunction

  // AR handshake
  function automatic void axi_take_address();
    burst_t burst;
    burst.id = axi_arid;
    burst.handle = int'(axi_araddr[27:12]);
    burst.beat = int'(axi_araddr[11:3]);
    burst.beats = int'(axi_arlen) + 1;
    burst.first_cycle = cycle + longint'(axi_first_beat_latency);
    if (axi_arsize != 3'd3 || axi_arburst != 2'd1)
      mismatch($sformatf("AR with size %0d burst %0d", axi_arsize, axi_arburst));
    if (axi_araddr[31:28] != 4'h0 || axi_araddr[2:0] != 3'h0)
      mismatch($sformatf("AR address 0x%08h", axi_araddr));
    if (burst.beat + burst.beats > 512)
      mismatch($sformatf("AR at 0x%08h for %0d beats crosses the end of its handle", axi_araddr, burst.beats));
    if (!buffer_holds(burst.handle))
      mismatch($sformatf("AR at 0x%08h reads handle 0x%04h, which the buffer does not hold", axi_araddr,
                         burst.handle));
    if (!axi_arid) begin
      if (axi_arlen != 8'd15 || burst.beat % 16 != 0)
        mismatch($sformatf("read check AR at 0x%08h with length %0d", axi_araddr, axi_arlen));
      if (pass_active)
        mismatch($sformatf("read check AR for handle 0x%04h while the pass of %s runs", burst.handle,
                           page_name(pass_handle)));
      if (!is_live(burst.handle))
        mismatch($sformatf("read check AR for %s, which is not a page in flight", page_name(burst.handle)));
      else if (!(pages[burst.handle].awaiting_readback ||
                 (readback_active && readback_current.handle == burst.handle) ||
                 (pages[burst.handle].readback_done_cycle > 0 &&
                  cycle - pages[burst.handle].readback_done_cycle < 200)))
        mismatch($sformatf("read check AR for %s, which waits for no read check", page_name(burst.handle)));
      if (!read_check_ars.exists(burst.handle))
        read_check_ars[burst.handle] = 0;
      read_check_ars[burst.handle]++;
      read_check_bursts++;
    end else begin
      if (read_check_bursts > 0)
        mismatch($sformatf("pass AR for handle 0x%04h while %0d read check bursts are outstanding",
                           burst.handle, read_check_bursts));
      on_pass_address(burst.handle, burst.beat, burst.beats);
    end
    axi_bursts.push_back(burst);
  endfunction

  function automatic int find_axi_fault(int handle, bit id, int beat);
    foreach (axi_faults[index])
      if (axi_faults[index].handle == handle && axi_faults[index].id == id && axi_faults[index].beat == beat)
        return index;
    return -1;
  endfunction

  // The block reports the page being read and uses the beat as it came, so flipped bits count in read check.
  function automatic void take_axi_fault(int index);
    int handle;
    handle = axi_faults[index].handle;
    if (is_live(handle))
      expect_error(ERROR_AXI_ERROR, -1, -1, pages[handle].tag);
    if (!axi_faults[index].id) begin
      if (!readcheck_extra_flips.exists(handle))
        readcheck_extra_flips[handle] = 0;
      readcheck_extra_flips[handle] += $countones(axi_faults[index].mask);
    end
    axi_faults.delete(index);
    axi_faults_sent++;
  endfunction

  // Reads return the first beat eight cycles after AR, and bursts follow back to back.
  task automatic axi_step();
    int fault;
    if (axi_arvalid && axi_arready)
      axi_take_address();
    if (axi_rvalid && axi_rready) begin
      if (axi_bursts.size() == 0) begin
        mismatch("R handshake with no burst");
      end else begin
        fault = find_axi_fault(axi_bursts[0].handle, axi_bursts[0].id, axi_bursts[0].beat + axi_beat);
        if (fault >= 0) begin
          if (axi_rresp != 2'd2)
            mismatch("R beat taken without the SLVERR that the bench drove");
          take_axi_fault(fault);
        end
        if (axi_bursts[0].id)
          on_pass_beat();
        axi_beat++;
        if (axi_beat == axi_bursts[0].beats) begin
          if (!axi_bursts[0].id)
            read_check_bursts--;
          void'(axi_bursts.pop_front());
          axi_beat = 0;
        end
      end
    end
    if (axi_bursts.size() > 0 && axi_bursts[0].first_cycle <= cycle + 1) begin
      fault = find_axi_fault(axi_bursts[0].handle, axi_bursts[0].id, axi_bursts[0].beat + axi_beat);
      axi_rvalid <= 1'b1;
      axi_rid <= axi_bursts[0].id;
      axi_rdata <= buffer_read(axi_bursts[0].handle, axi_bursts[0].beat + axi_beat) ^
                   (fault >= 0 ? axi_faults[fault].mask : 64'h0);
      axi_rlast <= axi_beat == axi_bursts[0].beats - 1;
      axi_rresp <= fault >= 0 ? 2'd2 : 2'd0;
    end else begin
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
    end
    axi_arready <= 1'b1;
  endtask

  // The parity stream is stored under the handle of the parity command accepted before it.
  task automatic parity_step();
    if (par_valid)
      par_valid_cycles++;
    if (par_valid && parity_pending.size() == 0 && !parity_stray_reported) begin
      mismatch($sformatf("par_valid (tag %0d) before any parity command was accepted", par_tag));
      parity_stray_reported = 1'b1;
    end
    if (par_valid && par_ready && parity_pending.size() > 0) begin
      if (parity_beat == 0) begin
        parity_streams++;
        parity_first_valid_cycle = cycle;
      end
      if (int'(par_tag) != parity_pending[0].tag)
        mismatch($sformatf("parity beat %0d has tag %0d, the parity command had tag %0d", parity_beat, par_tag,
                           parity_pending[0].tag));
      buffer_write(parity_pending[0].handle, parity_beat, par_data);
      if (par_last != (parity_beat == 511))
        mismatch($sformatf("par_last %0d on parity beat %0d", par_last, parity_beat));
      if (parity_beat == 511 || par_last) begin
        parity_stored[parity_pending[0].handle] = 1'b1;
        void'(parity_pending.pop_front());
        parity_beat = 0;
        parity_stray_reported = 1'b0;
      end else begin
        parity_beat++;
      end
    end
    par_ready <= !par_ready_hold && !(par_ready_stop_beat >= 0 && parity_beat >= par_ready_stop_beat) &&
                 random_percent(par_ready_percent);
  endtask

  function automatic int program_cycles_for(int handle);
    if (pages.exists(handle) && pages[handle].program_cycles > 0)
      return pages[handle].program_cycles;
    return random_range(program_min_cycles, program_max_cycles);
  endfunction

  // One channel takes commands, programs them in order, returns statuses and asks for read-back on a pass.
  task automatic channel_step(int channel);
    bit refused;
    bit held;
    if (sts_valid[channel] && sts_ready[channel]) begin
      status_t status;
      status = channel_statuses[channel].pop_front();
      status_handshakes[channel]++;
      last_status_cycle[channel] = cycle;
      if (status.handle >= 0 && status.fail) begin
        status_host_beat[status.handle] = host_state == 2 ? host_beat : -1;
        status_readback_beat[status.handle] = readback_active ? readback_beat : -1;
      end
      if (status.handle >= 0)
        on_status(channel, status.handle, status.fail, !cmd_valid[channel]);
      if (status.handle >= 0 && !status.fail && is_live(status.handle)) begin
        readback_t request;
        request.tag = int'(status.data[4:0]);
        request.handle = status.handle;
        request.data_handle = status.handle;
        request.follow_cycles = -1;
        request.channel = channel;
        request.flips = random_range(0, readback_flip_max);
        if (readback_flip_force.exists(status.handle)) begin
          request.flips = readback_flip_force[status.handle];
          readback_flip_force.delete(status.handle);
        end
        request.final_beat = 511;
        request.frame_fault = 1'b0;
        if (readback_early_beat.exists(status.handle)) begin
          request.final_beat = readback_early_beat[status.handle];
          request.frame_fault = 1'b1;
          readback_early_beat.delete(status.handle);
        end else if (readback_extra_beats.exists(status.handle)) begin
          request.final_beat = 511 + readback_extra_beats[status.handle];
          readback_extra_beats.delete(status.handle);
        end
        request.start_cycle = cycle + longint'(random_range(readback_delay_min, readback_delay_max));
        request.first_valid_cycle = -1;
        request.first_taken_cycle = -1;
        request.end_cycle = -1;
        readback_queue.push_back(request);
      end
    end

    if (cmd_valid[channel] && cmd_ready[channel]) begin
      program_t accepted;
      accepted.tag = int'(cmd_data[channel][4:0]);
      accepted.kind = int'(cmd_data[channel][6:5]);
      accepted.handle = int'(cmd_data[channel][23:8]);
      accepted.row = cmd_data[channel][47:24];
      accepted.started = 1'b0;
      accepted.done_cycle = 0;
      accepted.fail = fail_all[channel];
      if (accepted.kind == 1 && (fail_parity_all || fail_parity_count > 0)) begin
        accepted.fail = 1'b1;
        if (!fail_parity_all)
          fail_parity_count--;
      end
      if (fail_handle_count.exists(accepted.handle) && fail_handle_count[accepted.handle] > 0) begin
        accepted.fail = 1'b1;
        fail_handle_count[accepted.handle]--;
      end
      on_command(channel, cmd_data[channel]);
      if (accepted.kind == 1 && !parity_stored.exists(accepted.handle)) begin
        parity_command_t entry;
        entry.tag = accepted.tag;
        entry.handle = accepted.handle;
        entry.channel = channel;
        entry.cycle = cycle;
        parity_pending.push_back(entry);
        parity_command_cycle = cycle;
      end
      channel_programs[channel].push_back(accepted);
    end

    // program the head command, a parity page only once its stream is stored
    if (channel_programs[channel].size() > 0) begin
      if (!channel_programs[channel][0].started) begin
        if (channel_programs[channel][0].kind != 1 || parity_stored.exists(channel_programs[channel][0].handle)) begin
          channel_programs[channel][0].started = 1'b1;
          channel_programs[channel][0].done_cycle = cycle + longint'(program_cycles_for(channel_programs[channel][0].handle));
        end
      end else if (cycle >= channel_programs[channel][0].done_cycle) begin
        status_t status;
        bit [31:0] reserved;
        reserved = random_word();
        status.data = {reserved[9:0], channel_programs[channel][0].fail, 5'(channel_programs[channel][0].tag)};
        status.handle = channel_programs[channel][0].handle;
        status.fail = channel_programs[channel][0].fail;
        channel_statuses[channel].push_back(status);
        void'(channel_programs[channel].pop_front());
      end
    end

    // a refused status stops command intake, as an in-order channel would
    refused = sts_valid[channel] && !sts_ready[channel];
    if (refused)
      status_refused_cycles[channel]++;
    held = status_hold[channel];
    if (channel_statuses[channel].size() > 0 && status_release_at.exists(channel_statuses[channel][0].handle) &&
        status_release_at[channel_statuses[channel][0].handle] > cycle + 1)
      held = 1'b1;
    if (!refused) begin
      if (channel_statuses[channel].size() > 0 && !held) begin
        sts_valid[channel] <= 1'b1;
        sts_data[channel] <= channel_statuses[channel][0].data;
      end else begin
        sts_valid[channel] <= 1'b0;
      end
    end
    cmd_ready[channel] <= !cmd_ready_hold[channel] && !refused &&
                          channel_programs[channel].size() < channel_depth[channel] &&
                          random_percent(cmd_ready_percent[channel]);
  endtask

  function automatic void readback_judged();
    int flips;
    int handle;
    handle = readback_current.handle;
    if (handle < 0)
      return;
    flips = readback_current.flips;
    if (readcheck_extra_flips.exists(handle)) begin
      flips += readcheck_extra_flips[handle];
      readcheck_extra_flips.delete(handle);
    end
    on_readback_done(handle, readback_current.channel, flips, readback_current.frame_fault);
  endfunction

  // Read-back pages follow one another, with the tag on every beat and rb_last on beat 511.
  task automatic readback_step();
    if (rb_valid && rb_ready) begin
      readback_handshakes++;
      if (par_valid && !par_ready)
        readback_beats_in_parity_stall++;
      if (readback_beat == 0)
        readback_current.first_taken_cycle = cycle;
      if (readback_beat == 511 && readback_current.final_beat > 511)
        readback_judged();
      if (readback_beat == readback_current.final_beat) begin
        readback_active = 1'b0;
        if (readback_current.final_beat <= 511)
          readback_judged();
        readback_current.end_cycle = cycle;
        readback_finished.push_back(readback_current);
        if (readback_queue.size() > 0 && readback_queue[0].follow_cycles >= 0)
          readback_queue[0].start_cycle = cycle + 1 + longint'(readback_queue[0].follow_cycles);
      end
      readback_beat++;
    end
    if (!readback_active && readback_queue.size() > 0 && readback_queue[0].start_cycle <= cycle + 1) begin
      readback_current = readback_queue.pop_front();
      readback_active = 1'b1;
      readback_beat = 0;
      if (readback_current.handle < 0)
        expect_error(ERROR_UNEXPECTED_READBACK, -1, -1, readback_current.tag);
      else if (readback_current.final_beat != 511)
        expect_error(ERROR_READBACK_FRAME, -1, -1, readback_current.tag);
      readback_masks.delete();
      for (int flip = 0; flip < readback_current.flips; flip++) begin
        int beat;
        int position;
        beat = random_range(0, 511);
        position = random_range(0, 63);
        if (!readback_masks.exists(beat))
          readback_masks[beat] = 64'h0;
        while (readback_masks[beat][position])
          position = (position + 1) % 64;
        readback_masks[beat][position] = 1'b1;
      end
    end
    if (rb_valid && !rb_ready)
      return;
    if (readback_active && !random_percent(readback_gap_percent)) begin
      logic [63:0] mask;
      mask = readback_masks.exists(readback_beat) ? readback_masks[readback_beat] : 64'h0;
      rb_valid <= 1'b1;
      if (readback_beat == 0 && readback_current.first_valid_cycle < 0)
        readback_current.first_valid_cycle = cycle + 1;
      if (readback_current.data_handle >= 0 && readback_beat <= 511)
        rb_data <= buffer_read(readback_current.data_handle, readback_beat) ^ mask;
      else
        rb_data <= {random_word(), random_word()};
      rb_tag <= 5'(readback_current.tag);
      rb_last <= readback_beat == readback_current.final_beat;
    end else begin
      rb_valid <= 1'b0;
      rb_last <= 1'b0;
    end
  endtask

  // A status for a tag that has no command issued on that channel
  function automatic void inject_status(int channel, int tag, bit fail);
    status_t status;
    bit [31:0] reserved;
    reserved = random_word();
    status.data = {reserved[9:0], fail, 5'(tag)};
    status.handle = -1;
    status.fail = fail;
    channel_statuses[channel].push_back(status);
    expect_error(ERROR_UNEXPECTED_STATUS, channel, -1, tag);
  endfunction

  // A read-back page for a tag that waits for no read-back, with random data or a page's data and flipped bits
  function automatic void inject_readback(int tag, int data_handle = -1, int flips = 0, longint start_cycle = -1,
                                          int follow_cycles = -1);
    readback_t request;
    request.tag = tag;
    request.handle = -1;
    request.data_handle = data_handle;
    request.flips = flips;
    request.channel = 0;
    request.final_beat = 511;
    request.frame_fault = 1'b0;
    request.follow_cycles = follow_cycles;
    request.start_cycle = start_cycle < 0 ? cycle : start_cycle;
    if (follow_cycles >= 0)
      request.start_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    request.first_valid_cycle = -1;
    request.first_taken_cycle = -1;
    request.end_cycle = -1;
    readback_queue.push_back(request);
  endfunction

  function automatic int host_final_beat(int handle);
    if (pages[handle].frame == FRAME_EARLY)
      return pages[handle].last_beat;
    if (pages[handle].frame == FRAME_LATE)
      return 511 + pages[handle].extra_beats;
    return 511;
  endfunction

  // Beats past the end of a late page look like descriptors, so an ingress that decodes one is caught.
  task automatic host_step();
    int final_beat;
    bit [31:0] reserved;
    if (host_state == 2 && host_beat > 0 && !wr_ready) begin
      if (host_beat <= pages[host_handle].last_beat)
        mismatch($sformatf("wr_ready low before data beat %0d of %s", host_beat, page_name(host_handle)));
    end
    if (wr_valid && wr_ready) begin
      if (host_state == 1) begin
        on_descriptor(host_handle);
        host_pages_started++;
        if (pages[host_handle].frame == FRAME_DESCRIPTOR_LAST) begin
          host_state = 0;
        end else begin
          host_state = 2;
          host_beat = 0;
          host_gap_free = 1'b1;
        end
      end else if (host_state == 2) begin
        if (host_beat <= 511)
          on_data_beat(host_handle, host_beat, host_gap_free);
        host_beats_taken++;
        host_beat++;
        if (host_beat > host_final_beat(host_handle))
          host_state = 0;
      end
    end
    if (host_state == 0 && !host_hold && host_queue.size() > 0) begin
      host_handle = host_queue.pop_front();
      host_state = 1;
    end
    if (wr_valid && !wr_ready)
      return;
    if (host_state == 1) begin
      reserved = random_word();
      wr_valid <= 1'b1;
      wr_data <= {reserved[31:16], pages[host_handle].row, 16'(host_handle), reserved[4:0],
                  pages[host_handle].channel};
      wr_last <= pages[host_handle].frame == FRAME_DESCRIPTOR_LAST;
    end else if (host_state == 2) begin
      final_beat = host_final_beat(host_handle);
      if (pages[host_handle].gaps && random_percent(host_gap_percent)) begin
        wr_valid <= 1'b0;
        if (host_beat > 0)
          host_gap_free = 1'b0;
      end else begin
        wr_valid <= 1'b1;
        if (host_beat <= 511)
          wr_data <= buffer_read(host_handle, host_beat);
        else
          wr_data <= {16'h0, 24'(host_beat), 16'hDEAD - 16'(host_beat), 5'h0, 3'(host_beat)};
        wr_last <= host_beat == final_beat;
      end
    end else begin
      wr_valid <= 1'b0;
      wr_last <= 1'b0;
    end
  endtask

  // Port rules that hold whenever the core is out of reset
  task automatic monitor_south();
    for (int channel = 0; channel < 8; channel++) begin
      if (last_cmd_valid[channel] && !last_cmd_ready[channel] &&
          (!cmd_valid[channel] || cmd_data[channel] != last_cmd_data[channel]))
        mismatch($sformatf("cmd%0d changed before its handshake: 0x%012h to 0x%012h (valid %0d)", channel,
                           last_cmd_data[channel], cmd_data[channel], cmd_valid[channel]));
      if (cmd_valid[channel] && (!last_cmd_valid[channel] || last_cmd_ready[channel]))
        on_command_presented(channel, int'(cmd_data[channel][4:0]), int'(cmd_data[channel][6:5]),
                             int'(cmd_data[channel][23:8]));
      if (edges_since_release >= 3 && !sts_ready[channel]) begin
        sts_ready_low[channel]++;
        if (sts_ready_low[channel] > 32 && !sts_ready_reported[channel]) begin
          mismatch($sformatf("sts%0d_ready low for more than 32 cycles", channel));
          sts_ready_reported[channel] = 1'b1;
        end
      end else begin
        sts_ready_low[channel] = 0;
      end
    end
    if (last_par_valid && !last_par_ready && (!par_valid || {par_data, par_tag, par_last} != last_par_word))
      mismatch("parity stream changed before its handshake");
    if (last_ar_valid && !last_ar_ready &&
        (!axi_arvalid || {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} != last_ar_word))
      mismatch("AR changed before its handshake");
    if (edges_since_release >= 3 && !axi_rready && !rready_reported) begin
      mismatch("axi_rready low while the block is out of reset");
      rready_reported = 1'b1;
    end
    south_handshakes += $countones(cmd_valid & cmd_ready) + $countones(sts_valid & sts_ready) +
                        int'(wr_valid && wr_ready) + int'(rb_valid && rb_ready) + int'(par_valid && par_ready) +
                        int'(axi_arvalid && axi_arready) + int'(axi_rvalid && axi_rready);
    last_cmd_valid = cmd_valid;
    last_cmd_ready = cmd_ready;
    last_cmd_data = cmd_data;
    last_par_valid = par_valid;
    last_par_ready = par_ready;
    last_par_word = {par_data, par_tag, par_last};
    last_ar_valid = axi_arvalid;
    last_ar_ready = axi_arready;
    last_ar_word = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};
  endtask

  // Our side of every south port resets with rst_core_n, so nothing from before the reset arrives after it.
  task automatic south_reset();
    if (!core_reset_handled) begin
      if (host_state == 1)
        host_queue.push_front(host_handle);
      scoreboard_core_reset();
      core_reset_handled = 1'b1;
    end
    axi_bursts.delete();
    axi_beat = 0;
    read_check_bursts = 0;
    for (int channel = 0; channel < 8; channel++) begin
      channel_programs[channel].delete();
      channel_statuses[channel].delete();
      sts_ready_low[channel] = 0;
      sts_ready_reported[channel] = 1'b0;
    end
    readback_queue.delete();
    readback_active = 1'b0;
    readback_beat = 0;
    axi_faults.delete();
    readcheck_extra_flips.delete();
    parity_pending.delete();
    parity_beat = 0;
    parity_stray_reported = 1'b0;
    host_state = 0;
    host_beat = 0;
    last_cmd_valid = 8'h0;
    last_par_valid = 1'b0;
    last_ar_valid = 1'b0;
    rready_reported = 1'b0;
    edges_since_release = 0;
    cmd_ready <= 8'h0;
    sts_valid <= 8'h0;
    sts_data <= '0;
    wr_valid <= 1'b0;
    wr_last <= 1'b0;
    wr_data <= 64'h0;
    rb_valid <= 1'b0;
    rb_last <= 1'b0;
    rb_data <= 64'h0;
    rb_tag <= 5'h0;
    par_ready <= 1'b0;
    axi_arready <= 1'b0;
    axi_rvalid <= 1'b0;
    axi_rlast <= 1'b0;
    axi_rid <= 1'b0;
    axi_rdata <= 64'h0;
    axi_rresp <= 2'd0;
  endtask

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(negedge rst_core_n) begin
    core_fall_time = $realtime;
    core_fall_hclk_cycle = hclk_cycle;
  end

  always @(posedge rst_core_n) begin
    core_rise_time = $realtime;
    core_rise_hclk_cycle = hclk_cycle;
    core_release_cycle = cycle;
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      south_reset();
    end else begin
      core_reset_handled = 1'b0;
      monitor_south();
      axi_step();
      parity_step();
      for (int channel = 0; channel < 8; channel++)
        channel_step(channel);
      readback_step();
      host_step();
      if (edges_since_release < 1000000)
        edges_since_release++;
    end
  end

  // While rst_core_n is low and for two cycles after it rises, no south output valid or ready is high.
  int reset_window_edges = 0;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      reset_window_edges <= 0;
    else if (reset_window_edges < 3)
      reset_window_edges <= reset_window_edges + 1;

  always @(posedge clk_core) begin
    if (!rst_core_n || reset_window_edges <= 1) begin
      if (cmd_valid != 8'h0 || sts_ready != 8'h0 || wr_ready || rb_ready || par_valid || axi_arvalid || axi_rready)
        mismatch($sformatf("south output high during core reset: cmd_valid %02h sts_ready %02h wr %0d rb %0d par %0d ar %0d r %0d",
                           cmd_valid, sts_ready, wr_ready, rb_ready, par_valid, axi_arvalid, axi_rready));
    end
  end
