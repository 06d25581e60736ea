// Bench constants, random numbers and result reporting

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_READ_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_RETRY_LIMIT = 12'h00C;
  localparam logic [11:0] REG_FLUSH = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_FREE_BLOCK = 12'h01C;
  localparam logic [11:0] REG_FREE_LEVEL = 12'h020;
  localparam logic [11:0] REG_PARITY_HANDLE = 12'h024;
  localparam logic [11:0] REG_QUEUE_LEVEL = 12'h028;
  localparam logic [11:0] REG_COMPLETION = 12'h02C;
  localparam logic [11:0] REG_COMPLETION_ACK = 12'h030;
  localparam logic [11:0] REG_RELEASE = 12'h034;
  localparam logic [11:0] REG_ERROR = 12'h038;
  localparam logic [11:0] REG_PARITY_RESTART = 12'h03C;
  localparam logic [11:0] REG_PAGES_VERIFIED = 12'h040;
  localparam logic [11:0] REG_RELOCATIONS = 12'h044;
  localparam logic [11:0] REG_READ_FAILS = 12'h048;
  localparam logic [11:0] REG_STRIPES_COMPLETED = 12'h04C;
  localparam logic [11:0] REG_MEMBER_TABLE = 12'h400;
  localparam logic [11:0] REG_BAD_BLOCK_MAP = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4D505652;

  // CONTROL fields
  localparam logic [31:0] CONTROL_ENABLE = 32'h1;
  localparam logic [31:0] CONTROL_ROTATE = 32'h2;

  // error codes
  localparam int ERROR_FRAME_EARLY = 1;
  localparam int ERROR_FRAME_LATE = 2;
  localparam int ERROR_DESCRIPTOR_LAST = 3;
  localparam int ERROR_RETRY_LIMIT = 4;
  localparam int ERROR_PARITY_LOST = 5;
  localparam int ERROR_UNEXPECTED_STATUS = 6;
  localparam int ERROR_UNEXPECTED_READBACK = 7;
  localparam int ERROR_READBACK_FRAME = 8;
  localparam int ERROR_AXI_ERROR = 9;
  localparam int ERROR_PUSH_DROPPED = 10;
  localparam int ERROR_BAD_SPARE = 11;

  // host page framing
  localparam int FRAME_NORMAL = 0;
  localparam int FRAME_EARLY = 1;
  localparam int FRAME_LATE = 2;
  localparam int FRAME_DESCRIPTOR_LAST = 3;

  // page states as the bench sees them
  localparam int PAGE_QUEUED = 0;
  localparam int PAGE_SENT = 1;
  localparam int PAGE_WRITTEN = 2;
  localparam int PAGE_RELEASED = 3;
  localparam int PAGE_DROPPED = 4;
  localparam int PAGE_LOST = 5;

  // reset kinds
  localparam int RESET_CORE = 0;
  localparam int RESET_AHB = 1;
  localparam int RESET_BOTH = 2;

  // core cycle count, the index of the cycle that ends at the current clk_core edge
  longint cycle = 0;
  longint hclk_cycle = 0;

  // random numbers (xorshift), so that every simulator draws the same sequence
  bit [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic void random_seed(int value);
    random_state = 64'h2545F4914F6CDD1D ^ (64'(value) * 64'h9E3779B97F4A7C15);
    if (random_state == 64'h0)
      random_state = 64'h1;
  endfunction

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(1, 100) <= percent;
  endfunction

  // mismatches, the first 40 printed unless +mismatch_lines= asks for more
  int error_count = 0;
  int mismatch_lines = 40;

  function automatic void mismatch(string message);
    error_count++;
    if (error_count <= mismatch_lines)
      $display("MISMATCH %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    else if (error_count == mismatch_lines + 1)
      $display("MISMATCH further mismatches are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // cases
  string case_order [$];
  int case_errors_at_start [string];
  int case_result [string];

  function automatic void case_begin(string name);
    case_order.push_back(name);
    case_errors_at_start[name] = error_count;
    case_result[name] = 0;
  endfunction

  // A case passes only if its own checks held and no mismatch was counted since it began.
  function automatic void case_end(string name, bit ok, string detail);
    bit passed;
    if (!case_result.exists(name)) begin
      mismatch($sformatf("case %s ended without beginning", name));
      return;
    end
    passed = ok && error_count == case_errors_at_start[name];
    case_result[name] = passed ? 1 : 2;
    $display("CASE %s %s %s", name, passed ? "PASS" : "FAIL", detail);
    if (!passed && ok)
      $display("CASE %s had %0d mismatches while it ran", name, error_count - case_errors_at_start[name]);
  endfunction
