// Autonoe-PRE top-level testbench

module autonoe_pre_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BURSTS = 16;
  localparam int TAP_WORDS = 512;
  localparam int KEPT_DECISIONS = 576;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] PARAMETERS = 12'h00C;
  localparam logic [11:0] TAP_BASE = 12'h800;
  localparam logic [31:0] CONFIG_RESET = 32'h8000_0000;
  localparam logic [31:0] CONFIG_MASK = 32'h8FFF_03FF;
  localparam logic [31:0] RUN_BIT = 32'h1;
  localparam logic [31:0] IRQ_SWAP_BIT = 32'h2;
  localparam logic [31:0] IRQ_ERROR_BIT = 32'h4;
  localparam logic [31:0] IRQ_OVERFLOW_BIT = 32'h8;
  localparam logic [31:0] OVERFLOW_EVENT_BIT = 32'h100;

  localparam int UNKNOWN = 2;
  localparam int AUTO = -1;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime NEVER = 1.0e15;
  localparam int BURST_CYCLES_LIMIT = 1040;

  // Tracked core state, each 0, 1 or UNKNOWN
  localparam int FF = 0;
  localparam int SE = 1;
  localparam int EN_SWAP = 2;
  localparam int EN_ERROR = 3;
  localparam int RUN = 4;
  localparam int BUSY = 5;
  localparam int HOLDING = 6;
  localparam int OE = 7;
  localparam int EN_OVERFLOW = 8;
  localparam int TERMS = 9;

  // Ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic         eq_sample_valid;
  logic [255:0] eq_sample_data;
  logic         eq_decision_valid;
  logic [63:0]  eq_decision_data;
  logic         eq_request;
  logic         eq_grant;
  logic         apb_pclk = 0;
  logic         apb_presetn = 0;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  autonoe_pre dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .eq_sample_valid   (eq_sample_valid),
    .eq_sample_data    (eq_sample_data),
    .eq_decision_valid (eq_decision_valid),
    .eq_decision_data  (eq_decision_data),
    .eq_request        (eq_request),
    .eq_grant          (eq_grant),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  equalizer_bfm equalizer (
    .clk               (clk),
    .eq_request        (eq_request),
    .eq_grant          (eq_grant),
    .eq_sample_valid   (eq_sample_valid),
    .eq_sample_data    (eq_sample_data),
    .eq_decision_valid (eq_decision_valid),
    .eq_decision_data  (eq_decision_data)
  );

  apb_master apb (
    .pclk    (apb_pclk),
    .presetn (apb_presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // Generate the clocks. Each clk cycle takes the period in force at its
  // start, so a test can change it (set_clk_period).
  real period_ns = 0.941;
  bit  verbose = 0;
  realtime clk_period;

  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period = period_ns;
    forever begin
      low_ps = int'(period_ns * 1000.0);
      high_ps = low_ps / 2;
      low_ps = low_ps - high_ps;
      #(low_ps / 1000.0) clk = 1;
      #(high_ps / 1000.0) clk = 0;
    end
  end

  // The APB clock starts at an odd offset so its edges drift against clk.
  initial begin
    #3.217;
    forever #(PCLK_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // Log the core clock edges that the SRAM models check their clock pins against
  always @(posedge clk) begin
    fakeram7_128x64_access::core_clock_rose($realtime);
    fakeram7_64x256_access::core_clock_rose($realtime);
  end

  // Report failures
  int failures = 0;
  int checked_taps = 0;
  int checked_status = 0;
  int checked_access = 0;
  int undefined_tap_reads = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  // Load the expected burst results
  logic [31:0] pool_results [BURSTS * TAP_WORDS];

  initial begin
    automatic int handle = $fopen("tests/cases/results.hex", "r");
    if (handle == 0)
      fail("tests/cases/results.hex is missing");
    else
      $fclose(handle);
    $readmemh("tests/cases/results.hex", pool_results);
  end

  // Track the core state and the interrupt it predicts
  int      term_value [TERMS] = '{default: UNKNOWN};
  realtime term_since [TERMS] = '{default: 0.0};
  int      irq_expect = 0;
  realtime irq_since = 0;

  function automatic int and3(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    return (a == 1 && b == 1) ? 1 : UNKNOWN;
  endfunction

  function automatic int or3(int a, int b);
    if (a == 1 || b == 1)
      return 1;
    return (a == 0 && b == 0) ? 0 : UNKNOWN;
  endfunction

  function automatic void set_term(int term, int value);
    int expected;
    if (term_value[term] != value) begin
      term_value[term] = value;
      term_since[term] = $realtime;
    end
    expected = or3(or3(and3(term_value[FF], term_value[EN_SWAP]), and3(term_value[SE], term_value[EN_ERROR])),
                   and3(term_value[OE], term_value[EN_OVERFLOW]));
    if (expected != irq_expect) begin
      irq_expect = expected;
      irq_since = $realtime;
    end
  endfunction

  // Give a term's value if it held since start, else UNKNOWN
  function automatic int term_over(int term, realtime start);
    if (term_value[term] == UNKNOWN || term_since[term] > start)
      return UNKNOWN;
    return term_value[term];
  endfunction

  function automatic void set_core_terms(int value);
    for (int term = 0; term < TERMS; term++)
      set_term(term, value);
  endfunction

  // Build configuration, six taps a pass, revision 1
  localparam logic [31:0] PARAMETERS_VALUE = 32'h0001_0B06;
  localparam int PASSES = 11;
  localparam int BURST_CYCLES = 64 * PASSES;

  // Keep the configuration
  logic [31:0] config_value = CONFIG_RESET;
  bit          config_known = 1;

  function automatic int config_delay();
    return int'(config_value[9:0]);
  endfunction

  function automatic int config_bursts();
    return int'(config_value[27:16]) + 1;
  endfunction

  // Log grants and accumulation series
  int      grant_ids [$];
  longint  grant_edges [$];
  int      series_start [$];
  int      series_bursts [$];
  int      series_base [$];
  int      swap_seen = 0;
  int      ff_watch = 1;

  function automatic bit series_active();
    return series_start.size() > 0;
  endfunction

  function automatic int series_grants();
    return grant_ids.size() - series_start[series_start.size() - 1];
  endfunction

  // Find the burst list of a swap: the series that was running when it
  // happened, and the accumulation number within it.
  function automatic bit swap_bursts(int swap, output int first, output int count);
    for (int s = series_start.size() - 1; s >= 0; s--) begin
      if (swap > series_base[s]) begin
        count = series_bursts[s];
        first = series_start[s] + (swap - series_base[s] - 1) * count;
        return first + count <= grant_ids.size();
      end
    end
    return 0;
  endfunction

  function automatic longint saturate32(longint value);
    if (value > 64'sd2147483647)
      return 64'sd2147483647;
    if (value < -64'sd2147483648)
      return -64'sd2147483648;
    return value;
  endfunction

  function automatic logic [31:0] expected_tap(int swap, int index, output bit known);
    int first;
    int count;
    longint sum = 0;
    known = swap_bursts(swap, first, count);
    if (!known)
      return '0;
    for (int i = 0; i < count; i++)
      sum = saturate32(sum + longint'($signed(pool_results[grant_ids[first + i] * TAP_WORDS + index])));
    return sum[31:0];
  endfunction

  function automatic string tap_name(int index);
    return $sformatf("bank %0d tap %0d %s", index / 128, (index % 128) / 2 - 16, index[0] ? "im" : "re");
  endfunction

  function automatic void check_tap(int swap, int index, logic [31:0] value);
    bit known;
    logic [31:0] expected = expected_tap(swap, index, known);
    if (!known) begin
      fail($sformatf("no expected value for %s of swap %0d", tap_name(index), swap));
      return;
    end
    checked_taps++;
    if (value !== expected)
      fail($sformatf("swap %0d %s: expected %0d, seen %0d", swap, tap_name(index),
                     $signed(expected), $signed(value)));
  endfunction

  // Monitor the core clock domain
  longint  clk_edge = 0;
  bit      checking = 0;
  bit      rst_low_ring [8];
  longint  reset_last_low = -100000;
  longint  reset_first_low = -100000;
  int      core_reset_count = 0;
  realtime reset_fall [$];
  realtime reset_rise [$];
  bit      history_grant [8];
  bit      history_request [8];
  bit      history_sample [8];
  bit      history_decision [8];
  int      history_id [8];

  bit      burst_open = 0;
  longint  burst_grant_edge = 0;
  longint  burst_done_edge = -100000;
  int      burst_samples = 0;
  int      burst_decisions = 0;
  int      burst_decision_beats = 0;
  longint  first_burst_rise_deadline = -1;

  longint  last_request_high = -100000;
  longint  rise_from_edge = 0;
  longint  rise_deadline = -1;
  realtime control_quiet_after = 0;

  realtime se_event_time = -1.0e9;
  realtime se_settle_time = 0;
  bit      se_settle_armed = 0;
  bit      se_clear_active = 0;
  realtime se_clear_start = 0;
  bit      ff_clear_active = 0;
  bit      event_clear_active = 0;
  bit      event_window = 0;
  int      stream_errors = 0;

  function automatic bit pin_low(longint edge_number);
    if (edge_number > clk_edge || edge_number <= clk_edge - 8)
      return 0;
    return rst_low_ring[edge_number % 8];
  endfunction

  function automatic void stream_error_event(bit fuzzy, string what);
    stream_errors++;
    if (verbose)
      $display("[%0.1f ns] %s%s", $realtime, what, fuzzy ? " at a reset edge" : "");
    if (fuzzy) begin
      se_settle_armed = 0;
      set_term(SE, UNKNOWN);
      return;
    end
    se_event_time = $realtime;
    se_settle_time = $realtime + 8 * clk_period;
    se_settle_armed = 1;
    set_term(SE, UNKNOWN);
  endfunction

  // Judge the stream events of edge x, two edges late, when the reset pin
  // is known on both sides of it.
  task automatic judge_stream(longint x);
    int slot = int'(x % 8);
    bit ignored = pin_low(x) || pin_low(x - 1);
    bit fuzzy = pin_low(x - 2) || pin_low(x - 3) || pin_low(x + 1) || pin_low(x + 2);
    if (pin_low(x) || pin_low(x + 1))
      burst_open = 0;
    if (ignored)
      return;

    if (history_grant[slot]) begin
      if (burst_open) begin
        stream_error_event(fuzzy, "grant during a capture");
      end else if (history_request[slot]) begin
        if (verbose)
          $display("[%0.1f ns] edge %0d grant of burst %0d", $realtime, x, history_id[slot]);
        grant_ids.push_back(history_id[slot]);
        grant_edges.push_back(x);
        burst_open = 1;
        burst_grant_edge = x;
        burst_samples = 0;
        burst_decisions = 0;
        burst_decision_beats = (config_delay() + KEPT_DECISIONS + 7) / 8;
        if ($realtime > control_quiet_after && x > reset_last_low + 600 && !history_request[(x + 1) % 8])
          fail("eq_request fell in the first cycle after a grant");
      end else begin
        stream_error_event(fuzzy, "grant while eq_request is low");
      end
    end

    if (history_sample[slot]) begin
      if (burst_open && x > burst_grant_edge && burst_samples < 64)
        burst_samples++;
      else
        stream_error_event(fuzzy, "stray sample beat");
    end

    if (history_decision[slot]) begin
      if (burst_open && x > burst_grant_edge && burst_decisions < burst_decision_beats)
        burst_decisions++;
      else
        stream_error_event(fuzzy, "stray decision beat");
    end

    if (burst_open && burst_samples == 64 && burst_decisions == burst_decision_beats) begin
      burst_open = 0;
      burst_done_edge = x;
      if (history_request[slot] || history_request[(x + 1) % 8])
        fail("eq_request rose before both streams of the burst were complete");
      if (series_active() && series_grants() == 1 && grant_ids.size() > 0)
        first_burst_rise_deadline = x + 64;
    end
  endtask

  // Check eq_request in every cycle where it is defined
  task automatic check_request();
    string reason = "";
    if (pin_low(clk_edge - 2))
      reason = "while the core is in reset";
    else if (clk_edge > reset_first_low + 1 && clk_edge <= reset_last_low + 513)
      reason = "within 512 cycles after a core reset";
    else if (burst_open && clk_edge >= burst_grant_edge + 2)
      reason = "before both streams of the burst were complete";
    else if (term_value[RUN] == 0 && $realtime >= term_since[RUN] + 3 * clk_period)
      reason = "while RUN is clear";
    if (verbose && eq_request !== history_request[(clk_edge - 1) % 8])
      $display("[%0.1f ns] edge %0d eq_request %b", $realtime, clk_edge, eq_request);
    if (eq_request && last_request_high <= reset_last_low + 513 && clk_edge > reset_last_low + 513
        && clk_edge <= reset_last_low + 518)
      $display("[%0.1f ns] eq_request rose %0d cycles after the last core reset cycle", $realtime,
               clk_edge - reset_last_low - 1);
    if (eq_request) begin
      last_request_high = clk_edge;
      if (reason != "")
        fail({"eq_request high ", reason});
    end
    if (rise_deadline >= 0 && clk_edge >= rise_deadline) begin
      if (last_request_high < rise_from_edge)
        fail("eq_request did not rise after RUN was set");
      rise_deadline = -1;
    end
    if (first_burst_rise_deadline >= 0 && clk_edge >= first_burst_rise_deadline) begin
      if (last_request_high <= burst_done_edge + 1)
        fail("eq_request did not rise for the second buffer after the first burst");
      first_burst_rise_deadline = -1;
    end
  endtask

  always @(posedge clk) begin
    int slot;
    clk_edge++;
    slot = int'(clk_edge % 8);
    rst_low_ring[slot] = !rst_n;
    if (!rst_n) begin
      if (reset_last_low != clk_edge - 1)
        reset_first_low = clk_edge;
      reset_last_low = clk_edge;
    end
    history_grant[slot] = eq_grant;
    history_request[slot] = eq_request;
    history_sample[slot] = eq_sample_valid;
    history_decision[slot] = eq_decision_valid;
    history_id[slot] = equalizer.burst_id;
    if (checking) begin
      if ($isunknown(eq_request))
        fail("eq_request is unknown");
      judge_stream(clk_edge - 2);
      check_request();
    end
    if (se_settle_armed && !se_clear_active && $realtime >= se_settle_time) begin
      se_settle_armed = 0;
      set_term(SE, 1);
    end
    if (term_value[FF] == 0 && series_active() && !ff_clear_active) begin
      automatic int last = series_start[series_start.size() - 1] + ff_watch * series_bursts[series_bursts.size() - 1] - 1;
      if (last < grant_edges.size() && clk_edge >= grant_edges[last] + BURST_CYCLES)
        set_term(FF, UNKNOWN);
    end
  end

  // Monitor the APB clock domain
  longint pclk_edge = 0;
  bit     preset_ring [8];
  longint preset_last_low = -100000;
  bit     apb_checking = 0;

  // A tap word has no defined value until the first swap after a core reset.
  // Until a STATUS read has shown that swap, a tap read is checked for its
  // outcome and not for its data.
  function automatic bit tap_value_undefined(logic [11:0] address);
    return address >= TAP_BASE && swap_seen == 0;
  endfunction

  always @(posedge apb_pclk) begin
    pclk_edge++;
    preset_ring[pclk_edge % 8] = !apb_presetn;
    if (!apb_presetn)
      preset_last_low = pclk_edge;
    if (apb_checking) begin
      if ($isunknown({apb_pready, apb_pslverr, irq}))
        fail("apb_pready, apb_pslverr or irq is unknown");
      if (apb_pready && !apb_pwrite && $isunknown(apb_prdata) && !tap_value_undefined(apb_paddr))
        fail("apb_prdata is unknown in a read");
      if (pclk_edge > 2 && preset_ring[(pclk_edge - 2) % 8] && (apb_pready || apb_pslverr || irq))
        fail("apb_pready, apb_pslverr and irq must be low while the APB side is in reset");
      if (apb_pready && !(apb_psel && apb_penable) && pclk_edge > preset_last_low + 2)
        fail("apb_pready high outside an access phase");
      if (pclk_edge > preset_last_low + 4 && irq_expect != UNKNOWN
          && $realtime - irq_since >= irq_grace() && irq !== irq_expect[0])
        fail($sformatf("irq is %b, expected %0d", irq, irq_expect));
    end
  end

  // Time bounds that scale with the clk period. At the functional period
  // each gives the fixed figure that the bench has always used.
  //
  // irq follows the status through the core's interrupt level register
  // (one clk cycle, plus one for the bench's view of the status) and the
  // two-flop synchronizer, whose last flop drives irq (up to three apb_pclk
  // cycles with the alignment): 3.2 apb_pclk cycles and two clk cycles, or
  // the bench's 4.2 apb_pclk cycles where those are more.
  function automatic realtime irq_grace();
    realtime grace = 3.2 * PCLK_PERIOD + 2 * clk_period;
    return grace > 4.2 * PCLK_PERIOD ? grace : 4.2 * PCLK_PERIOD;
  endfunction

  // An access that starts this long after a core reset ends may still end
  // with apb_pslverr: the core-in-reset flag stays 48 clk cycles, the
  // synchronizer takes up to two apb_pclk cycles, the access's registered
  // inputs one more, and one more for the alignment; or the bench's 9
  // apb_pclk cycles where those are more, as at the functional period.
  function automatic realtime core_flag_window();
    realtime window = 48 * clk_period + 4 * PCLK_PERIOD;
    return 2 * clk_period + (window > 9 * PCLK_PERIOD ? window : 9 * PCLK_PERIOD);
  endfunction

  // Longest access, from the edge that samples the setup phase to the edge
  // that sees apb_pready, with P the apb_pclk and T the clk period:
  //   2P  setup phase registered at the pin, then the request register;
  //   2T  two-flop synchronizer of the request into clk;
  //  15T  register file: request detector, at most 10 cycles of wait for a
  //       tap bank during a write-back (2P - 2 at six taps a pass), bank
  //       read, response and acknowledge registers;
  //   4P  two-flop synchronizer of the acknowledge with its alignment, the
  //       apb_pready register, and the master's edge that sees it.
  // Back to back, the bridge may still see the previous acknowledge high at
  // the setup phase and wait for it to fall: the acknowledge falls within 4T
  // of the request (about 3.5T in the specification), which the bridge sees
  // within 3P, while the previous request fell no later than the previous
  // access's last edge, one apb_pclk cycle before the setup phase. The wait
  // adds at most 4T. The bench's fixed bound of 10 apb_pclk cycles stays
  // where it is the larger, for clk periods below 2.35 ns (1.9 ns back to
  // back), so it still holds at the functional period.
  function automatic realtime access_bound(bit back_to_back);
    realtime bound = 6 * PCLK_PERIOD + (back_to_back ? 21 : 17) * clk_period;
    return bound > 10 * PCLK_PERIOD ? bound : 10 * PCLK_PERIOD;
  endfunction

  // The master's time-out, twice the longest access and at least 64 cycles
  function automatic void set_apb_timeout();
    int cycles = 2 * int'($ceil(access_bound(1) / PCLK_PERIOD));
    apb.timeout_cycles = cycles > 64 ? cycles : 64;
  endfunction

  task automatic set_clk_period(real ns);
    @(posedge clk);
    period_ns = ns;
    clk_period = ns;
    set_apb_timeout();
    $display("[%0.1f ns] clk period now %0.3f ns", $realtime, ns);
  endtask

  // Predict the outcome of each access
  int      saved_terms [TERMS];
  int      series_candidate_start;
  int      series_candidate_base;

  function automatic int predict_error(bit write, logic [11:0] address, logic [31:0] data);
    if (address >= TAP_BASE)
      return write ? 1 : 0;
    if (address > PARAMETERS)
      return 1;
    if (!write)
      return 0;
    if (address == CONFIG)
      return term_value[BUSY];
    if (address == CONTROL && data[0]) begin
      if (term_value[RUN] == 1)
        return 0;
      if (term_value[RUN] == 0)
        return term_value[BUSY];
      return UNKNOWN;
    end
    return 0;
  endfunction

  // Give the outcome rule of the core resets: 0 none, 1 must end with the
  // error, UNKNOWN may end with it. An access waiting when a reset starts
  // may still end without the error if its acknowledge crossed first.
  function automatic int reset_rule(realtime start, realtime finish);
    for (int r = 0; r < reset_fall.size(); r++) begin
      realtime fall = reset_fall[r];
      realtime rise = r < reset_rise.size() ? reset_rise[r] : NEVER;
      if (start >= fall + 2 * clk_period && start <= rise)
        return 1;
      if (start <= rise + 2 * clk_period && finish >= fall) begin
        if (finish > fall + 3 * PCLK_PERIOD + 4 * clk_period)
          return 1;
        return UNKNOWN;
      end
      if (start > rise && start < rise + core_flag_window())
        return UNKNOWN;
    end
    return 0;
  endfunction

  longint access_begin_edge;

  task automatic begin_access(bit write, logic [11:0] address, logic [31:0] data);
    access_begin_edge = clk_edge;
    for (int term = 0; term < TERMS; term++)
      saved_terms[term] = term_value[term];
    if (!write)
      return;
    if (address == CONTROL) begin
      control_quiet_after = NEVER;
      if (term_value[EN_SWAP] != int'(data[1]))
        set_term(EN_SWAP, UNKNOWN);
      if (term_value[EN_ERROR] != int'(data[2]))
        set_term(EN_ERROR, UNKNOWN);
      if (term_value[EN_OVERFLOW] != int'(data[3]))
        set_term(EN_OVERFLOW, UNKNOWN);
      if (term_value[RUN] != int'(data[0])) begin
        set_term(RUN, UNKNOWN);
        series_candidate_start = grant_ids.size();
        series_candidate_base = swap_seen;
      end
    end else if (address == STATUS) begin
      if (data[0]) begin
        ff_clear_active = 1;
        set_term(FF, UNKNOWN);
      end
      if (data[1]) begin
        se_clear_active = 1;
        se_clear_start = $realtime;
        set_term(SE, UNKNOWN);
      end
      if (data[8]) begin
        event_clear_active = 1;
        set_term(OE, UNKNOWN);
      end
    end else if (address == CONFIG) begin
      config_known = 0;
    end
  endtask

  task automatic end_access(bit write, logic [11:0] address, logic [31:0] data, bit error, bit lost,
                            realtime start, realtime finish, logic [31:0] read_data);
    if (write && address == CONTROL)
      control_quiet_after = $realtime + 40 * clk_period;
    if (write && address == STATUS) begin
      ff_clear_active = 0;
      se_clear_active = 0;
      event_clear_active = 0;
    end
    if (lost) begin
      config_known = 1;
      return;
    end
    if (write) begin
      if (address == CONTROL) begin
        if (error) begin
          for (int term = EN_SWAP; term <= RUN; term++)
            set_term(term, saved_terms[term]);
          set_term(EN_OVERFLOW, saved_terms[EN_OVERFLOW]);
        end else begin
          set_term(EN_SWAP, data[1]);
          set_term(EN_ERROR, data[2]);
          set_term(EN_OVERFLOW, data[3]);
          if (saved_terms[RUN] != 1 && data[0]) begin
            set_term(RUN, 1);
            set_term(BUSY, 1);
            set_term(HOLDING, config_known && !config_value[31] ? 0 : UNKNOWN);
            series_start.push_back(series_candidate_start);
            series_bursts.push_back(config_bursts());
            series_base.push_back(series_candidate_base);
            ff_watch = 1;
            if (term_value[FF] == UNKNOWN && saved_terms[FF] == 0)
              set_term(FF, 0);
            rise_from_edge = access_begin_edge;
            rise_deadline = clk_edge + 4;
            if (reset_last_low + 518 > rise_deadline)
              rise_deadline = reset_last_low + 518;
          end else if (saved_terms[RUN] != 0 && !data[0]) begin
            set_term(RUN, 0);
            set_term(BUSY, UNKNOWN);
            set_term(HOLDING, UNKNOWN);
          end else begin
            set_term(RUN, data[0]);
          end
        end
      end else if (address == CONFIG) begin
        if (!error)
          config_value = data & CONFIG_MASK;
        config_known = 1;
        if (!error)
          equalizer.delay = int'(data[9:0]);
      end else if (address == STATUS) begin
        if (data[0]) begin
          if (error || term_value[HOLDING] != 0)
            set_term(FF, UNKNOWN);
          else
            set_term(FF, 0);
          ff_watch = swap_seen - (series_active() ? series_base[series_base.size() - 1] : 0) + 1;
        end
        if (data[1]) begin
          if (!error && !(se_settle_armed && se_event_time >= se_clear_start - 8 * clk_period)) begin
            se_settle_armed = 0;
            set_term(SE, 0);
          end else if (se_settle_armed && se_event_time >= se_clear_start - 8 * clk_period
                       && se_event_time <= finish) begin
            se_settle_armed = 0;
            set_term(SE, UNKNOWN);
          end
        end
        // Keep the event flag unknown while an overflowing swap may come
        if (data[8]) begin
          if (error)
            set_term(OE, saved_terms[OE]);
          else if (!event_window)
            set_term(OE, 0);
        end
      end
      return;
    end
    if (error)
      return;
    if (address == CONTROL)
      check_control(read_data, start);
    else if (address == CONFIG && config_known && read_data !== config_value)
      fail($sformatf("CONFIG reads 0x%08h, expected 0x%08h", read_data, config_value));
    else if (address == STATUS)
      check_status(read_data, start);
    else if (address == PARAMETERS && read_data !== PARAMETERS_VALUE)
      fail($sformatf("PARAMETERS reads 0x%08h, expected 0x%08h", read_data, PARAMETERS_VALUE));
  endtask

  function automatic void check_field(string name, int term, logic value, realtime start);
    int expected = term_over(term, start - 2 * clk_period);
    if (expected != UNKNOWN && value !== expected[0])
      fail($sformatf("%s is %b, expected %0d", name, value, expected));
  endfunction

  function automatic void check_control(logic [31:0] value, realtime start);
    check_field("CONTROL.RUN", RUN, value[0], start);
    check_field("CONTROL.IRQ_SWAP", EN_SWAP, value[1], start);
    check_field("CONTROL.IRQ_ERROR", EN_ERROR, value[2], start);
    check_field("CONTROL.IRQ_OVERFLOW", EN_OVERFLOW, value[3], start);
    if (value[31:4] !== 0)
      fail($sformatf("CONTROL reserved bits read 0x%08h", value));
  endfunction

  // STATUS.OVERFLOW for each swap count: the flags of the set that swap froze.
  // Only the overflow run sets any.
  logic [3:0] overflow_by_swap [$];

  function automatic logic [3:0] expected_overflow(int count);
    return count < overflow_by_swap.size() ? overflow_by_swap[count] : 4'h0;
  endfunction

  function automatic void check_status(logic [31:0] value, realtime start);
    int upper;
    int count = int'(value[31:16]);
    checked_status++;
    check_field("STATUS.FROZEN_FULL", FF, value[0], start);
    check_field("STATUS.STREAM_ERROR", SE, value[1], start);
    check_field("STATUS.BUSY", BUSY, value[2], start);
    check_field("STATUS.HOLDING", HOLDING, value[3], start);
    check_field("STATUS.OVERFLOW_EVENT", OE, value[8], start);
    if (term_over(BUSY, start) == 0 && value[3])
      fail("STATUS.HOLDING set while the block is idle");
    if (value[7:4] !== expected_overflow(count))
      fail($sformatf("STATUS.OVERFLOW is 0x%h at swap %0d, expected 0x%h", value[7:4], count,
                     expected_overflow(count)));
    if (value[15:9] !== 0)
      fail($sformatf("STATUS reserved bits read 0x%08h", value));
    if (count < swap_seen)
      fail($sformatf("STATUS.SWAP_COUNT went back from %0d to %0d", swap_seen, count));
    upper = 0;
    if (series_active())
      upper = series_base[series_base.size() - 1] + series_grants() / series_bursts[series_bursts.size() - 1];
    if (count > upper && series_active())
      fail($sformatf("STATUS.SWAP_COUNT is %0d after only enough bursts for %0d", count, upper));
    if (!series_active() && count != swap_seen)
      fail($sformatf("STATUS.SWAP_COUNT is %0d with no accumulation running", count));
    swap_seen = count;
    if (series_active())
      ff_watch = count - series_base[series_base.size() - 1] + 1;
    if (value[0] && !ff_clear_active)
      set_term(FF, 1);
    if (value[8] && !event_clear_active)
      set_term(OE, 1);
    if (!value[2] && term_value[RUN] == 0 && term_value[BUSY] == UNKNOWN) begin
      set_term(BUSY, 0);
      set_term(HOLDING, 0);
    end
  endfunction

  realtime last_access_start;
  realtime last_access_finish;

  // Back-to-back bookkeeping: accesses asked to leave the bus selected, and
  // accesses whose setup phase came right after the previous access's end
  int chain_requests = 0;
  int back_to_back_accesses = 0;
  int longest_back_to_back = 0;
  int longest_isolated = 0;

  task automatic serve_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input int expect_error, input bit chain,
                              output logic [31:0] read_data, output bit error);
    realtime start;
    realtime finish;
    bit aborted;
    int predicted;
    int rule;
    int cycles;
    int reset_mark = core_reset_count;
    logic [11:0] word_address = address & 12'hFFC;
    predicted = expect_error == AUTO ? predict_error(write, word_address, data) : expect_error;
    begin_access(write, word_address, data);
    apb.transfer(write, address, data, !chain, read_data, error, start, finish, aborted);
    if (aborted) begin
      end_access(write, word_address, data, 1, 1, start, finish, read_data);
      if (write && word_address == CONFIG)
        config_known = 0;
      error = 1;
      return;
    end
    if (verbose)
      $display("[%0.1f ns] %s 0x%03h data 0x%08h pslverr %b", $realtime, write ? "write" : "read ",
               address, write ? data : read_data, error);
    checked_access++;
    if (!write && tap_value_undefined(word_address))
      undefined_tap_reads++;
    last_access_start = start;
    last_access_finish = finish;
    rule = reset_rule(start, finish);
    if (rule == 1)
      predicted = 1;
    else if (rule == UNKNOWN)
      predicted = UNKNOWN;
    cycles = int'((finish - start) / PCLK_PERIOD) + 1;
    if (chain)
      chain_requests++;
    if (apb.back_to_back) begin
      back_to_back_accesses++;
      if (cycles > longest_back_to_back)
        longest_back_to_back = cycles;
    end else if (cycles > longest_isolated) begin
      longest_isolated = cycles;
    end
    if (rule == 0 && finish - start > access_bound(apb.back_to_back))
      fail($sformatf("access to 0x%03h took %0d cycles, more than the bound of %0.1f ns%s", address,
                     cycles, access_bound(apb.back_to_back), apb.back_to_back ? " back to back" : ""));
    if (predicted != UNKNOWN && error !== predicted[0])
      fail($sformatf("%s 0x%03h ended with pslverr %b, expected %0d", write ? "write to" : "read of",
                     address, error, predicted));
    end_access(write, word_address, data, error, rule == 1 || reset_mark != core_reset_count,
               start, finish, read_data);
  endtask

  // Every access runs in one server process, so that the simulator builds
  // its bookkeeping once instead of at every call.
  bit          request_pending = 0;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  int          request_expect;
  bit          request_chain;
  logic [31:0] response_data;
  bit          response_error;

  initial begin
    forever begin
      wait (request_pending);
      serve_access(request_write, request_address, request_data, request_expect, request_chain,
                   response_data, response_error);
      request_pending = 0;
    end
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input int expect_error, input bit chain,
                        output logic [31:0] read_data, output bit error);
    wait (!request_pending);
    request_write = write;
    request_address = address;
    request_data = data;
    request_expect = expect_error;
    request_chain = chain;
    request_pending = 1;
    wait (!request_pending);
    read_data = response_data;
    error = response_error;
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data, int expect_error);
    logic [31:0] unused;
    bit error;
    access(1, address, data, expect_error, 0, unused, error);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value, input int expect_error);
    bit error;
    access(0, address, '0, expect_error, 0, value, error);
  endtask

  task automatic read_status(output logic [31:0] value);
    read_reg(STATUS, value, 0);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  // Firmware steps
  task automatic configure(int delay, int count, bit hold);
    logic [31:0] value = {hold, 3'b000, 12'(count), 6'b000000, 10'(delay)};
    logic [31:0] seen;
    write_reg(CONFIG, value, 0);
    read_reg(CONFIG, seen, 0);
    equalizer.delay = delay;
    $display("[%0.1f ns] configured delay %0d, %0d bursts per accumulation, hold %0d",
             $realtime, delay, count + 1, hold);
  endtask

  task automatic clear_status(logic [31:0] bits);
    write_reg(STATUS, bits, 0);
  endtask

  task automatic start_run(logic [31:0] irq_bits);
    logic [31:0] status;
    read_status(status);
    if (status[2])
      fail("start requested while the block is busy");
    write_reg(CONTROL, RUN_BIT | irq_bits, 0);
  endtask

  task automatic wait_idle(int timeout_cycles);
    logic [31:0] status;
    int waited = 0;
    do begin
      read_status(status);
      waited += 5;
      if (waited > timeout_cycles) begin
        fail("STATUS.BUSY did not fall after a stop");
        return;
      end
    end while (status[2]);
  endtask

  task automatic stop_run(logic [31:0] irq_bits);
    write_reg(CONTROL, irq_bits, 0);
    wait_idle(400);
  endtask

  // Poll STATUS until the swap count reaches target
  task automatic wait_swap(int target, int timeout_cycles, output logic [31:0] status);
    longint deadline = clk_edge + timeout_cycles;
    do begin
      read_status(status);
      if (int'(status[31:16]) >= target)
        return;
    end while (clk_edge < deadline);
    fail($sformatf("swap %0d did not come within %0d cycles", target, timeout_cycles));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_equalizer_idle(int timeout_cycles);
    longint deadline = clk_edge + timeout_cycles;
    while ((equalizer.enabled && equalizer.pending.size() > 0) || equalizer.sending) begin
      @(posedge clk);
      if (clk_edge > deadline) begin
        fail("the equalizer model could not send its bursts");
        return;
      end
    end
  endtask

  // Read frozen tap words first to last by step and check them against the
  // swap they belong to. Slow reads leave idle cycles between accesses.
  task automatic read_frozen(int swap, int first, int last, int step, bit slow);
    logic [31:0] value;
    bit error;
    for (int index = first; index <= last; index += step) begin
      bit chain = !slow && index + step <= last;
      access(0, TAP_BASE + 12'(4 * index), '0, 0, chain, value, error);
      if (!error)
        check_tap(swap, index, value);
      if (slow)
        pclk_cycles(int'($urandom_range(3)));
    end
  endtask

  task automatic read_frozen_all(int swap, bit slow);
    $display("[%0.1f ns] reading frozen set of swap %0d in full", $realtime, swap);
    read_frozen(swap, 0, TAP_WORDS - 1, 1, slow);
  endtask

  // Tap words that every partial read covers: both ends of the tap range,
  // the centre, and the taps whose last write-back overlaps the next burst.
  int sample_taps [16] = '{0, 1, 30, 31, 32, 33, 64, 65, 94, 95, 96, 97, 120, 121, 126, 127};

  task automatic read_frozen_sample(int swap);
    logic [31:0] value;
    bit error;
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 16; i++) begin
        int index = bank * 128 + sample_taps[i];
        access(0, TAP_BASE + 12'(4 * index), '0, 0, 1, value, error);
        if (!error)
          check_tap(swap, index, value);
      end
    read_reg(PARAMETERS, value, 0);
  endtask

  task automatic queue_bursts(int ids []);
    foreach (ids[i])
      equalizer.pending.push_back(ids[i]);
  endtask

  task automatic queue_pool(int count, int first);
    for (int i = 0; i < count; i++)
      equalizer.pending.push_back((first + 5 * i) % BURSTS);
  endtask

  task automatic set_traffic(int latency_min, int latency_max, int sample_gaps, int decision_gaps,
                             int order);
    equalizer.latency_min = latency_min;
    equalizer.latency_max = latency_max;
    equalizer.sample_gap_percent = sample_gaps;
    equalizer.decision_gap_percent = decision_gaps;
    equalizer.order = order;
  endtask

  // Apply the resets
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 0;
    core_reset_count++;
    reset_fall.push_back($realtime);
    set_core_terms(UNKNOWN);
    config_known = 0;
    series_start.delete();
    series_bursts.delete();
    series_base.delete();
    rise_deadline = -1;
    first_burst_rise_deadline = -1;
    se_settle_armed = 0;
    repeat (cycles) @(negedge clk);
    rst_n = 1;
    reset_rise.push_back($realtime);
    swap_seen = 0;
    @(negedge clk);
    @(negedge clk);
    set_term(RUN, 0);
    set_term(EN_SWAP, 0);
    set_term(EN_ERROR, 0);
    set_term(BUSY, 0);
    set_term(HOLDING, 0);
    set_term(FF, 0);
    set_term(EN_OVERFLOW, 0);
    event_window = 0;
    set_term(OE, 0);
    overflow_by_swap.delete();
    if (!se_settle_armed && term_value[SE] == UNKNOWN)
      set_term(SE, 0);
    config_value = CONFIG_RESET;
    config_known = 1;
    $display("[%0.1f ns] core reset of %0d cycles done", $realtime, cycles);
  endtask

  task automatic apb_reset(int cycles);
    @(negedge apb_pclk);
    apb_presetn = 0;
    repeat (cycles) @(negedge apb_pclk);
    apb_presetn = 1;
    $display("[%0.1f ns] APB reset of %0d cycles done", $realtime, cycles);
  endtask

  // Wait for the first APB cycle after the last core reset
  task automatic after_core_reset();
    realtime rise = reset_rise[reset_rise.size() - 1];
    while ($realtime < rise + clk_period)
      @(posedge apb_pclk);
  endtask

  task automatic startup();
    logic [31:0] value;
    set_core_terms(UNKNOWN);
    fork
      begin
        repeat (20) @(negedge clk);
        rst_n = 1;
        reset_fall.push_back(0.0);
        reset_rise.push_back($realtime);
      end
      begin
        repeat (4) @(negedge apb_pclk);
        apb_presetn = 1;
      end
    join
    @(negedge clk);
    @(negedge clk);
    set_core_terms(0);
    checking = 1;
    @(posedge apb_pclk);
    apb_checking = 1;
    set_apb_timeout();
    pclk_cycles(10);
    while ($realtime < reset_rise[0] + core_flag_window())
      @(posedge apb_pclk);
    read_reg(PARAMETERS, value, 0);
    read_reg(CONFIG, value, 0);
    read_reg(CONTROL, value, 0);
    read_status(value);
    if (value !== 0)
      fail($sformatf("STATUS reads 0x%08h after reset", value));
    equalizer.enabled = 1;
  endtask

  // Report the sustained-traffic figure
  task automatic report_burst_cycles(int first);
    longint span;
    int intervals;
    real mean;
    intervals = grant_edges.size() - 1 - first;
    if (intervals < 8) begin
      fail($sformatf("only %0d grant intervals for the throughput figure", intervals));
      return;
    end
    span = grant_edges[grant_edges.size() - 1] - grant_edges[first];
    mean = real'(span) / intervals;
    $display("[%0.1f ns] %0d grant intervals, mean %0.2f cycles", $realtime, intervals, mean);
    $display("FIGURE burst_cycles %0d", int'(mean));
    if (mean > BURST_CYCLES)
      fail($sformatf("sustained traffic takes %0.2f cycles a burst, more than %0d", mean, BURST_CYCLES));
    if (mean > BURST_CYCLES_LIMIT)
      fail($sformatf("sustained traffic takes %0.2f cycles a burst, more than %0d", mean, BURST_CYCLES_LIMIT));
  endtask

  // Name the equalizer model's stream orders
  localparam int TOGETHER = 0;
  localparam int SAMPLES_FIRST = 1;
  localparam int DECISIONS_FIRST = 2;
  localparam int STAGGERED = 3;

  function automatic void expect_bits(logic [31:0] value, logic [31:0] mask, logic [31:0] expected,
                                      string where);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("STATUS 0x%08h %s, expected 0x%08h under mask 0x%08h", value, where, expected, mask));
  endfunction

  function automatic void expect_grants(int expected, string where);
    if (grant_ids.size() != expected)
      fail($sformatf("%0d bursts granted %s, expected %0d", grant_ids.size(), where, expected));
  endfunction

  function automatic logic [31:0] swap_field(int count);
    return 32'(count) << 16;
  endfunction

  task automatic wait_irq(int timeout_cycles);
    int waited = 0;
    while (irq !== 1) begin
      @(posedge apb_pclk);
      waited++;
      if (waited > timeout_cycles) begin
        fail("irq did not rise");
        return;
      end
    end
  endtask

  task automatic wait_sending(int samples, int timeout_cycles);
    longint deadline = clk_edge + timeout_cycles;
    while (!(equalizer.sending && equalizer.samples_sent >= samples)) begin
      @(posedge clk);
      if (clk_edge > deadline) begin
        fail("no burst in flight");
        return;
      end
    end
  endtask

  task automatic wait_grants(int count, int timeout_cycles);
    longint deadline = clk_edge + timeout_cycles;
    while (grant_ids.size() < count) begin
      @(posedge clk);
      if (clk_edge > deadline) begin
        fail($sformatf("grant %0d did not come", count));
        return;
      end
    end
  endtask

  // Read tap pairs between two STATUS reads while the sets swap freely.
  // A pair is checked when no swap came between the two reads, and every
  // STATUS read is kept to bound the swap interval.
  realtime observed_start [$];
  realtime observed_finish [$];
  int      observed_count [$];

  task automatic observe_status(output int count);
    logic [31:0] status;
    read_status(status);
    count = int'(status[31:16]);
    observed_start.push_back(last_access_start);
    observed_finish.push_back(last_access_finish);
    observed_count.push_back(count);
  endtask

  task automatic bracket_reads(int rounds, output int checked_pairs);
    int taps [12] = '{60, 61, 62, 63, 0, 47, 16, 31, 58, 59, 1, 32};
    logic [31:0] re;
    logic [31:0] im;
    bit error;
    int count_before;
    int count_after;
    checked_pairs = 0;
    for (int round = 0; round < rounds; round++) begin
      int index = (round % 4) * 128 + 2 * taps[(round / 4) % 12];
      observe_status(count_before);
      access(0, TAP_BASE + 12'(4 * index), '0, 0, 1, re, error);
      access(0, TAP_BASE + 12'(4 * index + 4), '0, 0, 0, im, error);
      observe_status(count_after);
      if (count_before == count_after && count_before > 0 && swap_bursts_ready(count_before)) begin
        check_tap(count_before, index, re);
        check_tap(count_before, index + 1, im);
        checked_pairs++;
      end
    end
  endtask

  function automatic bit swap_bursts_ready(int swap);
    int first;
    int count;
    return swap_bursts(swap, first, count);
  endfunction

  // Bound the mean swap interval from the STATUS reads
  function automatic void check_swap_interval();
    int first_change = -1;
    int last_change = -1;
    int first_swap;
    int last_swap;
    real bound;
    for (int i = 1; i < observed_count.size(); i++)
      if (observed_count[i] != observed_count[i - 1]) begin
        if (first_change < 0)
          first_change = i;
        last_change = i;
      end
    if (first_change < 0) begin
      fail("no swap seen while reading");
      return;
    end
    first_swap = observed_count[first_change - 1] + 1;
    last_swap = observed_count[last_change];
    if (last_swap - first_swap < 8) begin
      fail($sformatf("only %0d swaps seen while reading", last_swap - first_swap + 1));
      return;
    end
    bound = (observed_start[last_change - 1] - observed_finish[first_change])
            / (last_swap - first_swap) / clk_period;
    $display("[%0.1f ns] swaps %0d to %0d came at most %0.1f cycles apart on average",
             $realtime, first_swap, last_swap, bound);
    if (bound > BURST_CYCLES)
      fail($sformatf("swaps came more than %0d cycles apart (at least %0.1f)", BURST_CYCLES, bound));
  endfunction

  // Run single bursts at the corner delays
  task automatic test_delays();
    int delays [4] = '{0, 5, 48, 1023};
    int ids [4] = '{0, 6, 10, 7};
    int orders [4] = '{TOGETHER, STAGGERED, DECISIONS_FIRST, SAMPLES_FIRST};
    logic [31:0] status;
    for (int i = 0; i < 4; i++) begin
      configure(delays[i], 0, 1);
      clear_status(32'h3);
      set_traffic(i, 3 * i, 10 * i, 15 * i, orders[i]);
      equalizer.pending.push_back(ids[i]);
      start_run(0);
      wait_swap(i + 1, 4000, status);
      expect_bits(status, 32'hFFFF_000F, swap_field(i + 1) | 32'h5, "after a single burst");
      stop_run(0);
      read_frozen_all(i + 1, 0);
    end
  endtask

  // Run the sustained workload, five accumulations of eight bursts
  task automatic test_workload();
    logic [31:0] status;
    configure(77, 7, 1);
    clear_status(32'h3);
    set_traffic(0, 0, 0, 0, TOGETHER);
    queue_pool(40, 3);
    start_run(IRQ_SWAP_BIT);
    for (int a = 1; a <= 5; a++) begin
      wait_irq(2000);
      read_status(status);
      expect_bits(status, 32'hFFFF_000F, swap_field(a) | 32'h5, "when irq rose");
      clear_status(32'h1);
      read_frozen(a, a, TAP_WORDS - 1, 11, 0);
      $display("[%0.1f ns] accumulation %0d checked", $realtime, a);
    end
    wait_equalizer_idle(2000);
    expect_grants(40, "in the workload");
    report_burst_cycles(2);
    stop_run(IRQ_SWAP_BIT);
  endtask

  // Hold one-burst accumulations and read each frozen set in full
  task automatic test_count1_hold();
    logic [31:0] status;
    configure(3, 0, 1);
    clear_status(32'h3);
    set_traffic(0, 0, 0, 0, TOGETHER);
    queue_pool(40, 1);
    start_run(0);
    wait_swap(1, 4000, status);
    wait_cycles(3500);
    read_status(status);
    expect_bits(status, 32'hFFFF_000F, swap_field(1) | 32'hD, "while holding");
    expect_grants(4, "before the first clear");
    equalizer.grant_while_low = 1;
    wait_cycles(20);
    read_status(status);
    expect_bits(status, 32'hFFFF_000F, swap_field(1) | 32'hF, "after a grant while holding");
    clear_status(32'h2);
    for (int round = 1; round <= 3; round++) begin
      read_frozen_all(round, round == 1);
      expect_grants(3 + round, "while reading the frozen set");
      read_status(status);
      expect_bits(status, 32'hFFFF_000F, swap_field(round) | 32'hD, "after reading the frozen set");
      clear_status(32'h1);
      wait_cycles(2500);
      read_status(status);
      expect_bits(status, 32'hFFFF_000F, swap_field(round + 1) | 32'hD, "after the held swap");
      expect_grants(4 + round, "after the held swap");
    end

    // Stop with a swap held: it is dropped and the frozen set stays
    equalizer.enabled = 0;
    wait_equalizer_idle(2000);
    stop_run(0);
    read_status(status);
    expect_bits(status, 32'hFFFF_000F, swap_field(4) | 32'h1, "after a stop with a held swap");
    read_frozen_sample(4);

    // Restart without clearing FROZEN_FULL: the first accumulation runs and
    // its swap is held
    equalizer.enabled = 1;
    start_run(0);
    wait_cycles(2500);
    read_status(status);
    expect_bits(status, 32'hFFFF_000F, swap_field(4) | 32'hD, "after a restart with FROZEN_FULL set");
    expect_grants(4 + 3 + 3, "after a restart with FROZEN_FULL set");
    read_frozen_sample(4);
    clear_status(32'h1);
    wait_swap(5, 4000, status);
    read_frozen_sample(5);
    equalizer.enabled = 0;
    wait_equalizer_idle(2000);
    wait_cycles(2500);
    clear_status(32'h1);
    wait_cycles(1500);
    stop_run(0);
  endtask

  // Swap one-burst accumulations freely
  task automatic test_count1_free();
    logic [31:0] status;
    int pairs;
    int total = 0;
    configure(200, 0, 0);
    clear_status(32'h3);
    set_traffic(0, 0, 0, 0, TOGETHER);
    queue_pool(28, 7);
    start_run(0);
    while (equalizer.pending.size() > 0) begin
      bracket_reads(8, pairs);
      total += pairs;
    end
    $display("[%0.1f ns] %0d tap pairs checked between swaps", $realtime, total);
    if (total < 20)
      fail($sformatf("only %0d tap pairs could be checked between swaps", total));
    check_swap_interval();
    wait_equalizer_idle(2000);
    wait_cycles(2500);
    read_status(status);
    expect_bits(status, 32'hFFFF_000F, swap_field(28) | 32'h5, "after the last burst");
    read_frozen_sample(28);
    stop_run(0);
  endtask

  // Send back-to-back bursts with different offsets
  task automatic test_dc_offsets();
    int single [8] = '{2, 3, 9, 14, 12, 4, 1, 13};
    int paired [6] = '{3, 2, 14, 9, 4, 12};
    logic [31:0] status;
    int base;
    configure(9, 0, 1);
    clear_status(32'h3);
    set_traffic(0, 0, 0, 0, TOGETHER);
    foreach (single[i])
      equalizer.pending.push_back(single[i]);
    start_run(0);
    base = swap_seen;
    for (int a = 1; a <= 8; a++) begin
      wait_swap(base + a, 6000, status);
      expect_bits(status, 32'hFFFF_0001, swap_field(base + a) | 32'h1, "in hold mode");
      read_frozen_sample(base + a);
      clear_status(32'h1);
    end
    wait_equalizer_idle(2000);
    stop_run(0);

    configure(300, 1, 1);
    clear_status(32'h1);
    foreach (paired[i])
      equalizer.pending.push_back(paired[i]);
    start_run(0);
    base = swap_seen;
    for (int a = 1; a <= 3; a++) begin
      wait_swap(base + a, 8000, status);
      expect_bits(status, 32'hFFFF_0001, swap_field(base + a) | 32'h1, "in hold mode");
      read_frozen_sample(base + a);
      clear_status(32'h1);
    end
    wait_equalizer_idle(2000);
    stop_run(0);
  endtask

  // Hold four-burst accumulations during slow reads
  task automatic test_hold_count();
    logic [31:0] status;
    configure(40, 3, 1);
    clear_status(32'h3);
    set_traffic(0, 0, 0, 0, TOGETHER);
    queue_pool(16, 2);
    start_run(IRQ_SWAP_BIT);
    wait_swap(1, 8000, status);
    wait_cycles(6000);
    read_status(status);
    expect_bits(status, 32'hFFFF_000F, swap_field(1) | 32'hD, "with the second set waiting");
    expect_grants(10, "with both sets and both buffers full");
    read_frozen_all(1, 1);
    expect_grants(10, "while the first set was read");
    clear_status(32'h1);
    read_status(status);
    expect_bits(status, 32'hFFFF_0001, swap_field(2) | 32'h1, "after the held swap");
    wait_cycles(6000);
    read_status(status);
    expect_bits(status, 32'hFFFF_000F, swap_field(2) | 32'hD, "with the third set waiting");
    expect_grants(14, "with the third set waiting");
    read_frozen_all(2, 0);
    clear_status(32'h1);
    wait_cycles(6000);
    read_status(status);
    expect_bits(status, 32'hFFFF_000F, swap_field(3) | 32'hD, "with the last set waiting");
    expect_grants(16, "at the end of the traffic");
    read_frozen_sample(3);
    clear_status(32'h1);
    read_status(status);
    expect_bits(status, 32'hFFFF_000F, swap_field(4) | 32'h5, "after the last swap");
    read_frozen_sample(4);
    stop_run(IRQ_SWAP_BIT);
  endtask

  // Reset the core alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] wanted = 32'h8001_012C;
    bit error;
    int errors_before;
    configure(300, 1, 1);
    clear_status(32'h3);
    set_traffic(0, 0, 0, 0, TOGETHER);
    queue_pool(40, 4);
    start_run(IRQ_SWAP_BIT | IRQ_ERROR_BIT);
    wait_swap(1, 8000, status);
    clear_status(32'h1);

    // Reset during a burst, with the equalizer sending on
    wait_sending(20, 3000);
    errors_before = stream_errors;
    core_reset(20);
    after_core_reset();
    access(1, CONFIG, wanted, AUTO, 0, value, error);
    $display("[%0.1f ns] write in the first cycle after the reset ended %s", $realtime,
             error ? "was refused" : "was executed");

    // Set RUN again while eq_request must still stay low
    pclk_cycles(9);
    if (error)
      write_reg(CONFIG, wanted, 0);
    read_status(status);
    if (stream_errors == errors_before)
      fail("the equalizer sent no beat after the reset");
    expect_bits(status, 32'hFFFF_00FF, 32'h2, "after a core reset with beats arriving");
    write_reg(CONTROL, RUN_BIT | IRQ_SWAP_BIT | IRQ_ERROR_BIT | IRQ_OVERFLOW_BIT, 0);
    if (clk_edge > reset_last_low + 500)
      fail("RUN was set too late to test the quiet time after the reset");
    read_reg(CONFIG, value, 0);
    if (value !== wanted)
      fail($sformatf("CONFIG reads 0x%08h, written 0x%08h", value, wanted));
    clear_status(32'h2);
    wait_swap(1, 10000, status);
    read_frozen_all(1, 0);

    // Reset between bursts, with every register away from its reset value
    equalizer.enabled = 0;
    wait_equalizer_idle(2000);
    wait_cycles(20);
    equalizer.stray_sample = 1;
    wait_cycles(20);
    read_status(status);
    expect_bits(status, 32'h0000_0006, 32'h0000_0006, "before the second reset");
    while (clk_edge < burst_done_edge + 300)
      @(posedge clk);
    core_reset(3);
    after_core_reset();
    access(0, STATUS, '0, AUTO, 0, value, error);
    pclk_cycles(9);
    read_status(status);
    if (status !== 0)
      fail($sformatf("STATUS reads 0x%08h after a core reset between bursts", status));
    read_reg(CONTROL, value, 0);
    if (value !== 0)
      fail($sformatf("CONTROL reads 0x%08h after a core reset", value));
    read_reg(CONFIG, value, 0);
    if (value !== CONFIG_RESET)
      fail($sformatf("CONFIG reads 0x%08h after a core reset", value));

    configure(5, 0, 1);
    equalizer.enabled = 1;
    start_run(0);
    wait_swap(1, 4000, status);
    read_frozen_sample(1);
    stop_run(0);
  endtask

  // Reset the APB side alone in mid-traffic
  task automatic test_apb_reset();
    logic [31:0] status;
    logic [31:0] value;
    bit error;
    int grants_before;
    int swaps_before;
    configure(64, 0, 0);
    clear_status(32'h3);
    set_traffic(0, 0, 0, 0, TOGETHER);
    queue_pool(40, 9);
    start_run(IRQ_SWAP_BIT | IRQ_OVERFLOW_BIT);
    wait_swap(1, 4000, status);
    pclk_cycles(6);
    if (irq !== 1)
      fail("irq low with FROZEN_FULL and IRQ_SWAP set");

    // Reset on a pending read, long enough for bursts to go on
    grants_before = grant_ids.size();
    swaps_before = swap_seen;
    fork
      access(0, STATUS, '0, AUTO, 0, value, error);
      begin
        pclk_cycles(2);
        apb_reset(150);
      end
    join
    read_status(status);
    if (int'(status[31:16]) <= swaps_before || grant_ids.size() <= grants_before)
      fail("bursts did not go on during the APB reset");
    expect_bits(status, 32'h0000_010D, 32'h0000_0005, "after the APB reset");
    read_reg(CONFIG, value, 0);
    read_reg(CONTROL, value, 0);
    if (value !== (RUN_BIT | IRQ_SWAP_BIT | IRQ_OVERFLOW_BIT))
      fail($sformatf("CONTROL reads 0x%08h after the APB reset", value));
    pclk_cycles(6);
    if (irq !== 1)
      fail("irq did not return after the APB reset");

    // Reset for one cycle around the acknowledge of a read, then read again
    // in the first cycle after the reset
    for (int attempt = 0; attempt < 24; attempt++) begin
      fork
        access(0, CONFIG, '0, AUTO, 0, value, error);
        begin
          pclk_cycles(1 + attempt % 6);
          apb_reset(1);
        end
      join
      read_reg(CONFIG, value, 0);
      pclk_cycles(1 + int'($urandom_range(4)));
      wait_cycles(int'($urandom_range(9)));
    end

    // Reset on a pending write, then write in the first cycle after it
    fork
      access(1, CONTROL, RUN_BIT | IRQ_SWAP_BIT | IRQ_ERROR_BIT, AUTO, 0, value, error);
      begin
        pclk_cycles(3);
        apb_reset(4);
      end
    join
    write_reg(CONTROL, RUN_BIT | IRQ_ERROR_BIT, 0);
    read_reg(CONTROL, value, 0);
    pclk_cycles(6);
    if (irq !== 0)
      fail("irq high with only IRQ_ERROR set and no stream error");

    equalizer.enabled = 0;
    wait_equalizer_idle(2000);
    wait_cycles(2500);
    read_status(status);
    expect_bits(status, 32'hFFFF_000F,
                swap_field(series_base[series_base.size() - 1] + series_grants()) | 32'h5,
                "after the traffic");
    read_frozen_sample(swap_seen);
    stop_run(IRQ_ERROR_BIT);
  endtask

  // Land short core resets on pending accesses
  task automatic test_short_resets();
    int lengths [3] = '{1, 10, 60};
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] wanted;
    bit error;
    bit late_error;
    for (int l = 0; l < 3; l++)
      for (int kind = 0; kind < 2; kind++) begin
        int offset = 1 + (l + 2 * kind) % 3;
        configure(100 * l + 10 * kind + 7, 4 * l + kind, kind);
        old_value = config_value;
        wanted = {1'b1, 3'b000, 12'(3 * l + 1), 6'b000000, 10'(50 * l + 1)};
        fork
          access(kind == 0, CONFIG, wanted, AUTO, 0, value, error);
          begin
            @(negedge apb_pclk);
            pclk_cycles(offset);
            #($urandom_range(9000) / 1000.0);
            core_reset(lengths[l]);
          end
        join
        $display("[%0.1f ns] %0d-cycle reset %0d cycles into a %s: %s", $realtime, lengths[l], offset,
                 kind == 0 ? "write" : "read", error ? "pslverr" : "completed");
        if (kind == 1 && !error && value !== old_value)
          fail($sformatf("read completed with 0x%08h, the value before the reset was 0x%08h", value, old_value));
        after_core_reset();
        wanted = 32'h0003_0011 + 32'(l);
        access(1, CONFIG, wanted, AUTO, 0, value, late_error);
        pclk_cycles(9);
        read_reg(CONFIG, value, 0);
        if (value !== (late_error ? CONFIG_RESET : wanted))
          fail($sformatf("CONFIG reads 0x%08h after a %s write", value, late_error ? "refused" : "completed"));
        wait_cycles(600);
      end

    // Start an access while the core is in reset
    fork
      core_reset(60);
      begin
        pclk_cycles(2);
        access(0, CONTROL, '0, 1, 0, value, error);
      end
    join
    pclk_cycles(9);
    read_reg(CONTROL, value, 0);
    configure(17, 0, 1);
    equalizer.pending.push_back(11);
    start_run(0);
    wait_swap(1, 4000, value);
    read_frozen_sample(1);
    stop_run(0);
  endtask

  // Check run control, the register map, stream errors and the interrupt
  task automatic test_control();
    logic [31:0] status;
    logic [31:0] value;
    int swaps;
    bit stopping;
    bit error;
    bit run_refused;
    bit config_refused;
    longint stop_grant_edge;
    longint run_edge;
    longint config_edge;

    // Check the register map while idle
    read_reg(12'h00F, value, 0);
    write_reg(CONFIG, 32'hFFFF_FFFF, 0);
    read_reg(CONFIG, value, 0);
    write_reg(12'h006, 32'h0000_0000, 0);
    read_reg(CONFIG, value, 0);
    write_reg(CONTROL, 32'hFFFF_FFF6, 0);
    read_reg(CONTROL, value, 0);
    write_reg(CONTROL, 32'hFFFF_FFFE, 0);
    read_reg(CONTROL, value, 0);
    write_reg(CONTROL, 32'h0, 0);
    write_reg(STATUS, 32'h0, 0);
    write_reg(STATUS, 32'hFFFF_FFFC, 0);
    read_status(status);
    write_reg(PARAMETERS, 32'h0, 0);
    read_reg(PARAMETERS, value, 0);
    read_reg(12'h010, value, AUTO);
    read_reg(12'h100, value, AUTO);
    read_reg(12'h7FC, value, AUTO);
    write_reg(12'h014, 32'h1, AUTO);
    write_reg(12'h7F8, 32'h1, AUTO);
    read_reg(CONFIG, value, 0);

    // Grant while stopped
    equalizer.grant_while_low = 1;
    wait_cycles(20);
    read_status(status);
    expect_bits(status, 32'h7, 32'h2, "after a grant while stopped");
    clear_status(32'h2);

    // Write CONFIG while busy and RUN twice
    configure(21, 1, 1);
    clear_status(32'h3);
    set_traffic(4, 9, 25, 25, STAGGERED);
    queue_bursts('{8, 11});
    start_run(IRQ_ERROR_BIT);
    wait_sending(1, 3000);
    write_reg(CONFIG, 32'h0001_0005, 1);
    read_reg(CONFIG, value, 0);
    write_reg(CONTROL, RUN_BIT | IRQ_ERROR_BIT, 0);
    swaps = swap_seen + 1;
    wait_swap(swaps, 8000, status);
    read_frozen_sample(swaps);
    write_reg(TAP_BASE, 32'h1234_5678, AUTO);
    write_reg(12'hA04, 32'h1234_5678, AUTO);
    write_reg(12'hFFC, 32'h1234_5678, AUTO);
    read_frozen(swaps, 0, 1, 1, 0);
    read_frozen(swaps, 257, 257, 1, 0);
    read_frozen(swaps, 511, 511, 1, 0);

    // Send stray beats between bursts and clear each flag alone
    equalizer.stray_sample = 1;
    wait_cycles(20);
    read_status(status);
    expect_bits(status, 32'h3, 32'h3, "after a stray sample beat");
    pclk_cycles(6);
    if (irq !== 1)
      fail("irq low with STREAM_ERROR and IRQ_ERROR set");
    clear_status(32'h1);
    read_status(status);
    expect_bits(status, 32'h3, 32'h2, "after clearing FROZEN_FULL alone");
    clear_status(32'h2);
    read_status(status);
    expect_bits(status, 32'h3, 32'h0, "after clearing STREAM_ERROR");
    equalizer.stray_decision = 1;
    wait_cycles(20);
    read_status(status);
    clear_status(32'h2);
    read_status(status);

    // Send too many beats, a grant while eq_request is low and a beat with the grant
    equalizer.order = SAMPLES_FIRST;
    equalizer.extra_sample = 1;
    queue_bursts('{5});
    wait_grants(grant_ids.size() + 1, 3000);
    wait_cycles(30);
    equalizer.grant_while_low = 1;
    wait_equalizer_idle(1000);
    wait_cycles(10);
    read_status(status);
    expect_bits(status, 32'h2, 32'h2, "after an extra sample beat and a grant while low");
    clear_status(32'h2);
    equalizer.order = DECISIONS_FIRST;
    equalizer.extra_decision = 1;
    equalizer.beat_with_grant = 1;
    equalizer.double_grant = 1;
    queue_bursts('{9});
    wait_grants(grant_ids.size() + 1, 3000);
    wait_equalizer_idle(1000);
    wait_cycles(10);
    read_status(status);
    expect_bits(status, 32'h2, 32'h2, "after an extra decision beat, a beat with the grant and a second grant");
    clear_status(32'h2);
    swaps++;
    wait_swap(swaps, 8000, status);
    read_frozen_sample(swaps);

    // Switch the interrupt enables
    write_reg(CONTROL, RUN_BIT | IRQ_SWAP_BIT | IRQ_ERROR_BIT, 0);
    pclk_cycles(6);
    if (irq !== 1)
      fail("irq low with FROZEN_FULL and IRQ_SWAP set");
    write_reg(CONTROL, RUN_BIT | IRQ_ERROR_BIT, 0);
    pclk_cycles(6);
    if (irq !== 0)
      fail("irq high with IRQ_SWAP clear and no stream error");
    write_reg(CONTROL, RUN_BIT | IRQ_OVERFLOW_BIT, 0);
    pclk_cycles(6);
    if (irq !== 0)
      fail("irq high with IRQ_OVERFLOW alone set and no overflow event");
    write_reg(CONTROL, RUN_BIT | IRQ_SWAP_BIT, 0);
    pclk_cycles(6);
    clear_status(32'h1);
    pclk_cycles(6);
    if (irq !== 0)
      fail("irq high after FROZEN_FULL was cleared");

    // Stop while a burst is captured, and write while stopping. With every
    // gap at 100% the model sends a burst only in the last cycles of its
    // 500-cycle budget, so the capture stays open about 490 clk cycles after
    // its grant at any core period, long enough for the four accesses below.
    set_traffic(0, 0, 100, 100, SAMPLES_FIRST);
    read_status(status);
    queue_bursts('{0, 1, 2});
    wait_grants(grant_ids.size() + 2, 3000);
    stop_grant_edge = burst_grant_edge;
    write_reg(CONTROL, IRQ_SWAP_BIT, 0);
    stopping = burst_open;
    read_status(value);
    if (stopping)
      expect_bits(value, 32'h4, 32'h4, "while the granted burst is still captured");
    access(1, CONTROL, RUN_BIT | IRQ_ERROR_BIT | IRQ_OVERFLOW_BIT, UNKNOWN, 0, value, error);
    run_refused = error;
    run_edge = clk_edge;
    if (burst_open && !error)
      fail("RUN was set while a stop was in progress");
    stopping = stopping && burst_open;
    access(1, CONFIG, 32'h0000_0003, UNKNOWN, 0, value, error);
    config_refused = error;
    config_edge = clk_edge;
    if (burst_open && !error)
      fail("CONFIG was written while a stop was in progress");
    stopping = stopping && burst_open;
    read_reg(CONTROL, value, 0);
    if (run_refused && value !== IRQ_SWAP_BIT)
      fail($sformatf("CONTROL reads 0x%08h after a refused write, expected 0x%08h", value, IRQ_SWAP_BIT));
    read_reg(CONFIG, value, 0);
    if (!stopping)
      fail("the capture ended before the writes of the stop");
    if (!run_refused)
      write_reg(CONTROL, IRQ_SWAP_BIT, 0);
    wait_idle(3000);
    $display("[%0.1f ns] stop in progress: RUN write pslverr %b, CONFIG write pslverr %b, %0d and %0d cycles after the grant, capture open until cycle %0d",
             $realtime, run_refused, config_refused, run_edge - stop_grant_edge,
             config_edge - stop_grant_edge, burst_done_edge - stop_grant_edge);

    // Restore the configuration if the write was taken, so that the frozen
    // set below is read in hold mode
    if (!config_refused)
      configure(21, 1, 1);
    read_status(value);
    expect_bits(value, 32'hFFFF_0003, status, "after the stop");
    read_frozen_sample(swaps);
    queue_bursts('{13});
    start_run(IRQ_SWAP_BIT);
    wait_swap(swaps + 1, 8000, status);
    read_frozen_sample(swaps + 1);
    stop_run(0);
  endtask

  // Mix random delays, counts, gaps, grant latencies and reads
  localparam int RANDOM_ROUNDS = 3;

  typedef struct {
    int          delay;
    int          count;
    bit          hold;
    int          latency_min;
    int          latency_max;
    int          sample_gaps;
    int          decision_gaps;
    int          order;
    logic [31:0] irq_bits;
    int          bursts [6];
    int          read_first [2];
    int          read_step [2];
    bit          read_slow [2];
  } random_round_t;

  // Seeds of the random run in turn, or the one given by +seed
  int random_seeds [$] = '{1, 2};

  // Draw a round's settings all at once. Some simulators draw $urandom for
  // every process from one generator, so draws made later would depend on
  // the traffic, and a seed would not give the same rounds alone.
  function automatic random_round_t draw_round();
    random_round_t round;
    round.delay = int'($urandom_range(1023));
    round.count = int'($urandom_range(2));
    round.hold = 1'($urandom_range(1));
    round.latency_min = int'($urandom_range(3));
    round.latency_max = round.latency_min + int'($urandom_range(12));
    round.sample_gaps = int'($urandom_range(40));
    round.decision_gaps = int'($urandom_range(40));
    round.order = int'($urandom_range(3));
    foreach (round.bursts[i])
      round.bursts[i] = int'($urandom_range(BURSTS - 1));
    round.irq_bits = 32'($urandom_range(1)) << 1;
    foreach (round.read_first[a]) begin
      round.read_first[a] = int'($urandom_range(7));
      round.read_step[a] = 8 + int'($urandom_range(8));
      round.read_slow[a] = 1'($urandom_range(1));
    end
    return round;
  endfunction

  task automatic run_random_round(random_round_t round);
    logic [31:0] status;
    int pairs;
    int base;
    configure(round.delay, round.count, round.hold);
    clear_status(32'h3);
    set_traffic(round.latency_min, round.latency_max, round.sample_gaps, round.decision_gaps, round.order);
    for (int i = 0; i < 2 * (round.count + 1); i++)
      equalizer.pending.push_back(round.bursts[i]);
    start_run(round.irq_bits);
    base = swap_seen;
    if (round.hold) begin
      for (int a = 1; a <= 2; a++) begin
        wait_swap(base + a, 8000, status);
        expect_bits(status, 32'hFFFF_0001, swap_field(base + a) | 32'h1, "in hold mode");
        read_frozen(base + a, round.read_first[a - 1], TAP_WORDS - 1, round.read_step[a - 1],
                    round.read_slow[a - 1]);
        clear_status(32'h1);
      end
    end else begin
      while (equalizer.pending.size() > 0 || equalizer.sending)
        bracket_reads(2, pairs);
      wait_cycles(3000);
      read_status(status);
      expect_bits(status, 32'hFFFF_0009, swap_field(base + 2) | 32'h1, "after the traffic");
      read_frozen(base + 2, round.read_first[0], TAP_WORDS - 1, round.read_step[0], 0);
    end
    stop_run(0);
  endtask

  // Reseed for each seed and draw its rounds before any time passes
  task automatic test_random();
    random_round_t rounds [RANDOM_ROUNDS];
    foreach (random_seeds[s]) begin
      void'($urandom(random_seeds[s]));
      foreach (rounds[r])
        rounds[r] = draw_round();
      $display("[%0.1f ns] random rounds of seed %0d", $realtime, random_seeds[s]);
      foreach (rounds[r])
        run_random_round(rounds[r]);
    end
  endtask

  // Run the core clock slow against apb_pclk, so that the bridge can still
  // see the previous acknowledge when the next setup phase arrives, and
  // issue accesses back to back: every access in a chain leaves the bus
  // selected and the next one's setup phase follows in the next cycle.
  function automatic void expect_word(string what, logic [31:0] value, logic [31:0] mask,
                                      logic [31:0] expected);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", what, value, expected, mask));
  endfunction

  task automatic chained(bit write, logic [11:0] address, logic [31:0] data, int expect_error,
                         output logic [31:0] value);
    bit error;
    access(write, address, data, expect_error, 1, value, error);
  endtask

  // The last access of a chain leaves the bus idle
  task automatic chain_end(bit write, logic [11:0] address, logic [31:0] data, int expect_error,
                           output logic [31:0] value);
    bit error;
    access(write, address, data, expect_error, 0, value, error);
  endtask

  // Poll STATUS inside a chain of mixed accesses while an accumulation runs,
  // until the swap count reaches target. CONTROL must read control_word, and
  // CONFIG is written, which is refused since the block is busy, and must
  // read config_word. The chain goes on: the caller ends it.
  task automatic chained_wait_swap(int target, int timeout_cycles, logic [31:0] control_word,
                                   logic [31:0] config_word, output logic [31:0] status);
    logic [31:0] value;
    longint deadline = clk_edge + timeout_cycles;
    forever begin
      chained(0, STATUS, '0, 0, status);
      expect_word("STATUS while running", status, 32'h0000_FFF6, 32'h0000_0004);
      if (int'(status[31:16]) >= target)
        return;
      if (clk_edge > deadline) begin
        fail($sformatf("swap %0d did not come within %0d cycles", target, timeout_cycles));
        return;
      end
      chained(0, CONTROL, '0, 0, value);
      expect_word("CONTROL", value, 32'hFFFF_FFFF, control_word);
      chained(1, CONFIG, 32'h0000_0001, 1, value);
      chained(0, CONFIG, '0, 0, value);
      expect_word("CONFIG after a refused write", value, 32'hFFFF_FFFF, config_word);
      chained(0, PARAMETERS, '0, 0, value);
      expect_word("PARAMETERS", value, 32'hFFFF_FFFF, PARAMETERS_VALUE);
      chained(1, STATUS, 32'h0000_0002, 0, value);
      chained(0, 12'h018, '0, 1, value);
    end
  endtask

  // Poll STATUS inside a chain until a swap is held (HOLDING)
  task automatic chained_wait_held(int timeout_cycles, output logic [31:0] status);
    longint deadline = clk_edge + timeout_cycles;
    do begin
      chained(0, STATUS, '0, 0, status);
      if (clk_edge > deadline) begin
        fail("no swap was held");
        break;
      end
    end while (!status[3]);
  endtask

  // Poll STATUS inside a chain until BUSY falls after a stop, then end the chain
  task automatic chained_wait_idle(int timeout_cycles, output logic [31:0] status);
    longint deadline = clk_edge + timeout_cycles;
    do begin
      chained(0, STATUS, '0, 0, status);
      if (clk_edge > deadline) begin
        fail("STATUS.BUSY did not fall after a stop");
        break;
      end
    end while (status[2]);
    chain_end(0, STATUS, '0, 0, status);
  endtask

  task automatic test_slow_core();
    logic [31:0] value;
    logic [31:0] status;
    int chains_before = chain_requests;
    int seen_before = back_to_back_accesses;
    int tap_words [6] = '{0, 1, 255, 256, 510, 511};
    if (clk_period < 4.0)
      fail($sformatf("slow_core needs a clk period well over 3 ns, not %0.3f ns", clk_period));
    $display("[%0.1f ns] clk period %0.3f ns: access bound %0.1f ns, back to back %0.1f ns",
             $realtime, clk_period, access_bound(0), access_bound(1));
    set_traffic(0, 0, 0, 0, TOGETHER);

    // Register map while idle, back to back. Reserved bits are written set.
    chained(1, CONFIG, 32'hF000_FC25, 0, value);
    chained(0, CONFIG, '0, 0, value);
    expect_word("CONFIG", value, 32'hFFFF_FFFF, 32'h8000_0025);
    chained(0, PARAMETERS, '0, 0, value);
    expect_word("PARAMETERS", value, 32'hFFFF_FFFF, PARAMETERS_VALUE);
    chained(1, CONTROL, 32'hFFFF_FFF6, 0, value);
    chained(0, CONTROL, '0, 0, value);
    expect_word("CONTROL", value, 32'hFFFF_FFFF, 32'h0000_0006);
    chained(0, STATUS, '0, 0, value);
    expect_word("STATUS while idle", value, 32'hFFFF_FFFF, 32'h0000_0000);
    chained(1, STATUS, 32'hFFFF_FFFF, 0, value);
    chained(0, STATUS, '0, 0, value);
    expect_word("STATUS after a write of ones", value, 32'hFFFF_FFFF, 32'h0000_0000);
    chained(1, PARAMETERS, 32'h0000_0000, 0, value);
    chained(0, 12'h00F, '0, 0, value);
    expect_word("PARAMETERS at byte address 0x00F", value, 32'hFFFF_FFFF, PARAMETERS_VALUE);
    chained(0, 12'h010, '0, 1, value);
    chained(1, 12'h7FC, 32'h1, 1, value);
    chained(1, TAP_BASE, 32'h1234_5678, 1, value);
    chained(1, 12'hFFC, 32'h1234_5678, 1, value);
    chain_end(0, 12'h006, '0, 0, value);
    expect_word("CONFIG at byte address 0x006", value, 32'hFFFF_FFFF, 32'h8000_0025);

    // Two one-burst accumulations in hold mode, started inside a chain that
    // goes on while the first burst is captured and correlated
    queue_bursts('{4, 11});
    chained(1, CONTROL, RUN_BIT | IRQ_SWAP_BIT, 0, value);
    chained(0, CONTROL, '0, 0, value);
    expect_word("CONTROL after the start", value, 32'hFFFF_FFFF, RUN_BIT | IRQ_SWAP_BIT);
    chained(1, CONFIG, 32'h0001_0005, 1, value);
    chained(1, CONTROL, RUN_BIT | IRQ_SWAP_BIT, 0, value);
    chained_wait_swap(1, 4000, RUN_BIT | IRQ_SWAP_BIT, 32'h8000_0025, status);
    expect_word("STATUS at the first swap", status, 32'hFFFF_0007, 32'h0001_0005);

    // Read the frozen set back to back while the second burst is correlated
    // and written back into the active set
    read_frozen(1, 0, TAP_WORDS - 1, 3, 0);
    chained(0, STATUS, '0, 0, status);
    expect_word("STATUS with the second swap held", status, 32'hFFFF_FFFF, 32'h0001_000D);
    chained(1, STATUS, 32'h0000_0001, 0, value);
    chained_wait_swap(2, 4000, RUN_BIT | IRQ_SWAP_BIT, 32'h8000_0025, status);
    expect_word("STATUS after the held swap", status, 32'hFFFF_FFFF, 32'h0002_0005);
    read_frozen_sample(2);

    // Stop inside a chain
    chained(1, CONTROL, IRQ_SWAP_BIT, 0, value);
    chained(0, CONTROL, '0, 0, value);
    expect_word("CONTROL after the stop", value, 32'hFFFF_FFFF, IRQ_SWAP_BIT);
    chained_wait_idle(2000, status);
    expect_word("STATUS after the stop", status, 32'hFFFF_FFFF, 32'h0002_0001);
    expect_grants(2, "at the first clk period");

    // Slow the core clock below the APB clock
    wait_cycles(50);
    set_clk_period(23.0);
    wait_cycles(20);
    $display("[%0.1f ns] clk period %0.3f ns: access bound %0.1f ns, back to back %0.1f ns",
             $realtime, clk_period, access_bound(0), access_bound(1));

    chained(0, STATUS, '0, 0, status);
    expect_word("STATUS", status, 32'hFFFF_FFFF, 32'h0002_0001);
    chained(0, PARAMETERS, '0, 0, value);
    expect_word("PARAMETERS", value, 32'hFFFF_FFFF, PARAMETERS_VALUE);
    chained(1, CONFIG, 32'h8000_0131, 0, value);
    chained(0, CONFIG, '0, 0, value);
    expect_word("CONFIG", value, 32'hFFFF_FFFF, 32'h8000_0131);
    chained(1, STATUS, 32'h0000_FFF2, 0, value);
    chained(0, STATUS, '0, 0, status);
    expect_word("STATUS after clearing STREAM_ERROR alone", status, 32'hFFFF_FFFF, 32'h0002_0001);
    chained(0, CONTROL, '0, 0, value);
    expect_word("CONTROL", value, 32'hFFFF_FFFF, IRQ_SWAP_BIT);
    foreach (tap_words[i]) begin
      chained(0, TAP_BASE + 12'(4 * tap_words[i]), '0, 0, value);
      check_tap(2, tap_words[i], value);
    end
    chained(1, 12'hA04, 32'h1234_5678, 1, value);
    chained(0, 12'h014, '0, 1, value);
    chain_end(0, CONFIG, '0, 0, value);
    expect_word("CONFIG", value, 32'hFFFF_FFFF, 32'h8000_0131);

    // A third accumulation at this period, with the frozen set read back to
    // back while the burst's passes write back into the active set. Its
    // swap waits for FROZEN_FULL to be cleared, so the reads see set 2.
    queue_bursts('{13});
    chained(1, CONTROL, RUN_BIT | IRQ_SWAP_BIT, 0, value);
    chained(1, CONFIG, 32'h0000_0005, 1, value);
    chained(0, CONFIG, '0, 0, value);
    expect_word("CONFIG after a refused write", value, 32'hFFFF_FFFF, 32'h8000_0131);
    read_frozen(2, 1, TAP_WORDS - 1, 8, 0);
    chained_wait_held(4000, status);
    expect_word("STATUS with the third swap held", status, 32'hFFFF_FFFF, 32'h0002_000D);
    chained(1, STATUS, 32'h0000_0001, 0, value);
    chained_wait_swap(3, 4000, RUN_BIT | IRQ_SWAP_BIT, 32'h8000_0131, status);
    expect_word("STATUS after the third swap", status, 32'hFFFF_FFFF, 32'h0003_0005);
    read_frozen(3, 0, TAP_WORDS - 1, 17, 0);
    chained(1, CONTROL, 32'h0, 0, value);
    chained_wait_idle(2000, status);
    expect_word("STATUS after the stop", status, 32'hFFFF_FFFF, 32'h0003_0001);
    expect_grants(3, "in the run");

    // Every access asked to leave the bus selected was followed at once
    $display("[%0.1f ns] %0d accesses back to back, longest %0d cycles; longest isolated access %0d cycles",
             $realtime, back_to_back_accesses - seen_before, longest_back_to_back, longest_isolated);
    if (back_to_back_accesses - seen_before != chain_requests - chains_before)
      fail($sformatf("%0d accesses came back to back, %0d were chained", back_to_back_accesses - seen_before,
                     chain_requests - chains_before));
    if (back_to_back_accesses - seen_before < 300)
      fail($sformatf("only %0d accesses came back to back", back_to_back_accesses - seen_before));
  endtask

  // Preload near-full values into the active set between the two bursts of
  // each accumulation, and check the clamp, the overflow flags and their
  // clear against the model's cases
  localparam int OVERFLOW_SLOTS = 48;
  localparam int OVERFLOW_RECORD = 5 + 3 * OVERFLOW_SLOTS + TAP_WORDS;
  localparam int OVERFLOW_MOST = 8;
  localparam int WRITE_BACK_CYCLES = BURST_CYCLES + 17;

  logic [31:0] overflow_cases [3 + OVERFLOW_MOST * OVERFLOW_RECORD];

  function automatic int overflow_record(int accumulation);
    return 3 + (accumulation - 1) * OVERFLOW_RECORD;
  endfunction

  function automatic void check_overflow_tap(int accumulation, int index, logic [31:0] value);
    int first_tap = overflow_record(accumulation) + 5 + 3 * OVERFLOW_SLOTS;
    logic [31:0] expected = overflow_cases[first_tap + index];
    checked_taps++;
    if (value !== expected)
      fail($sformatf("swap %0d %s: expected %0d, seen %0d", accumulation, tap_name(index),
                     $signed(expected), $signed(value)));
  endfunction

  task automatic read_overflow_word(int accumulation, int index);
    logic [31:0] value;
    bit error;
    access(0, TAP_BASE + 12'(4 * index), '0, 0, 1, value, error);
    if (!error)
      check_overflow_tap(accumulation, index, value);
  endtask

  // Write a word of a tap bank's SRAM model directly, bypassing the block
  task automatic backdoor_write(int bank, logic [6:0] address, logic [63:0] data);
    fakeram7_128x64_access::backdoor_write($sformatf("u_tap_bank_%0d", bank), address, data);
  endtask

  // Wait until the last granted burst is captured and all its passes are
  // written back
  task automatic wait_written(int grants, int timeout_cycles);
    longint deadline = clk_edge + timeout_cycles;
    wait_grants(grants, timeout_cycles);
    while (burst_open) begin
      @(posedge clk);
      if (clk_edge > deadline) begin
        fail("the granted burst was not captured");
        return;
      end
    end
    wait_cycles(WRITE_BACK_CYCLES + 64);
  endtask

  task automatic wait_holding(int timeout_cycles, output logic [31:0] status);
    longint deadline = clk_edge + timeout_cycles;
    do begin
      read_status(status);
      if (clk_edge > deadline) begin
        fail("no swap was held");
        return;
      end
    end while (!status[3]);
  endtask

  // Preload the active set for one more accumulation of a record, once the
  // record's first burst is written back. The record is written into the
  // set that is active now, and its flags become those of the next swap.
  task automatic preload_overflow(int accumulation);
    int record = overflow_record(accumulation);
    int writes = int'(overflow_cases[record + 4]);
    int next = swap_seen + 1;
    logic active = 1'(swap_seen % 2);
    equalizer.pending.push_back(int'(overflow_cases[record]));
    wait_written(grant_ids.size() + 1, 4000);
    @(negedge clk);
    for (int w = 0; w < writes; w++) begin
      int slot = record + 5 + 3 * w;
      backdoor_write(int'(overflow_cases[slot][9:8]), {active, overflow_cases[slot][5:0]},
                     {overflow_cases[slot + 1], overflow_cases[slot + 2]});
    end
    while (overflow_by_swap.size() <= next)
      overflow_by_swap.push_back(4'h0);
    overflow_by_swap[next] = overflow_cases[record + 3][3:0];
    $display("[%0.1f ns] record %0d again: %0d backdoor writes into set %0d for swap %0d", $realtime,
             accumulation, writes, active, next);
  endtask

  function automatic int second_burst(int accumulation);
    return int'(overflow_cases[overflow_record(accumulation) + 1]);
  endfunction

  function automatic logic [31:0] event_field(bit flag);
    return 32'(flag) << 8;
  endfunction

  // Leave the event flag unknown while an overflowing swap may come, and
  // take it from the STATUS read that the test has checked after the swap
  function automatic void open_event_window();
    event_window = 1;
    set_term(OE, UNKNOWN);
  endfunction

  function automatic void close_event_window(logic [31:0] status);
    event_window = 0;
    set_term(OE, int'(status[8]));
  endfunction

  // Number the clk edge that first samples a level set at moment, as
  // clk_edge counts it. The clock generator puts rising edge n at
  // n periods plus the low time. sure is clear when an edge is within a
  // picosecond of moment, where the order of the two edges is not defined.
  function automatic longint edge_after(realtime moment, output bit sure);
    longint period_ps = longint'(int'(period_ns * 1000.0));
    longint low_ps = period_ps - period_ps / 2;
    longint since = longint'(moment * 1000.0) - low_ps;
    longint phase = since % period_ps;
    sure = phase > 1 && phase < period_ps - 1;
    return since / period_ps + 2;
  endfunction

  // Time a write against the second burst of a record. Both are timed from
  // one apb_pclk edge: the write starts write_cycles later, and the burst is
  // queued shift clk cycles later. The distance runs from the burst's grant
  // to the clk edge that first samples the write's request.
  task automatic write_against_burst(int accumulation, int shift, int write_cycles, logic [11:0] address,
                                     logic [31:0] data, output int distance, output bit sure);
    int grants = grant_ids.size() + 1;
    longint sampled_edge;
    @(posedge apb_pclk);
    fork
      begin
        #(clk_period * (shift + 0.25));
        equalizer.pending.push_back(second_burst(accumulation));
      end
      begin
        pclk_cycles(write_cycles);
        write_reg(address, data, 0);
      end
      begin
        pclk_cycles(write_cycles);
        do
          @(posedge apb_pclk);
        while (!(apb_psel && !apb_penable));
        @(posedge apb_pclk);
        sampled_edge = edge_after($realtime, sure);
      end
    join
    wait_grants(grants, 100);
    distance = int'(sampled_edge - grant_edges[grants - 1]);
  endtask

  // Place an overflowing swap against a STATUS write of 0x101. The trial
  // gives the write's distance from the grant and whether both flags ended
  // set.
  task automatic swap_against_clear(int accumulation, int shift, int write_cycles, output int distance,
                                    output bit sure, output bit ended_set);
    logic [31:0] status;
    int next = swap_seen + 1;
    preload_overflow(accumulation);
    open_event_window();
    write_against_burst(accumulation, shift, write_cycles, STATUS, 32'h101, distance, sure);
    wait_swap(next, 4000, status);
    if (status[0] !== status[8])
      fail($sformatf("FROZEN_FULL %b and OVERFLOW_EVENT %b after a STATUS write of 0x101 sampled %0d cycles after the grant",
                     status[0], status[8], distance));
    expect_bits(status, 32'hFFFF_00FC, swap_field(next) | 32'(overflow_by_swap[next]) << 4 | 32'h4,
                "after a swap against a STATUS write");
    ended_set = status[0];
    if (sure)
      $display("[%0.1f ns] STATUS write sampled %0d cycles after the grant, both flags %0d", $realtime,
               distance, ended_set);
    else
      $display("[%0.1f ns] STATUS write sampled at a clk edge %0d cycles after the grant, both flags %0d",
               $realtime, distance, ended_set);
    close_event_window(status);
    clear_status(32'h101);
  endtask

  // Estimated distance from the grant to a write that meets the swap, in
  // clk cycles, and the reach of the apb_pclk cycles that time the write
  localparam int MEETING_GUESS = 807;
  localparam int MEETING_REACH = 60;
  localparam int MEETING_TRIALS = 14;

  // Swap timing that the sweep found: the distance of the write that met
  // the swap (-1 if none did), the distance at a shift of 0, the write's
  // apb_pclk cycles, and the record of the last swap
  typedef struct {
    int meeting;
    int reach;
    int write_cycles;
    int record;
  } swap_timing_t;

  // Step the write against the swap until one write lands in the swap's
  // cycle: the distances of writes that ended with both flags set and of
  // writes that ended with both clear must close to one cycle apart
  task automatic sweep_swap_against_clear(output swap_timing_t timing);
    int write_cycles = int'($ceil((MEETING_GUESS + MEETING_REACH) * clk_period / PCLK_PERIOD));
    int reach = int'((write_cycles + 2) * PCLK_PERIOD / clk_period);
    int below = -1;
    int above = 1 << 30;
    int target = MEETING_GUESS;
    int step = 1;
    int trials = 0;
    timing.meeting = -1;
    timing.write_cycles = write_cycles;
    while (above - below > 1 && trials < MEETING_TRIALS) begin
      int shift = reach - target;
      int distance;
      bit sure;
      bit ended_set;
      if (shift < 0)
        shift = 0;
      swap_against_clear(1 + trials % 4, shift, write_cycles, distance, sure, ended_set);
      timing.record = 1 + trials % 4;
      trials++;
      reach = distance + shift;
      timing.reach = reach;
      if (sure && ended_set && distance > below)
        below = distance;
      if (sure && !ended_set && distance < above)
        above = distance;
      if (below >= above) begin
        fail($sformatf("a write sampled %0d cycles after the grant ended set, one at %0d clear", below, above));
        return;
      end
      if (below >= 0 && above < 1 << 30) begin
        target = (below + above + 1) / 2;
      end else if (below >= 0) begin
        target = below + step;
        step *= 2;
      end else if (above < 1 << 30) begin
        target = above - step;
        step *= 2;
      end
    end
    if (above - below != 1) begin
      fail($sformatf("no STATUS write met the swap in %0d trials: set up to %0d, clear from %0d", trials,
                     below, above));
    end else begin
      timing.meeting = below;
      $display("[%0.1f ns] a write sampled %0d cycles after the grant met the swap in its cycle, %0d trials",
               $realtime, below, trials);
    end
  endtask

  // Pick a record that overflows with flags other than these
  function automatic int record_unlike(logic [3:0] flags);
    for (int a = 1; a <= 4; a++) begin
      logic [3:0] record_flags = overflow_cases[overflow_record(a) + 3][3:0];
      if (record_flags != 4'h0 && record_flags != flags)
        return a;
    end
    fail($sformatf("no overflow record has flags other than 0x%h", flags));
    return 1;
  endfunction

  // Clear RUN during the last pass of an overflowing accumulation, so that
  // its last bank write comes after the stop. The last pass ends 17 cycles
  // before the last bank write, which comes at least a cycle before the
  // swap, so a write that leads the swap's cycle by 24 to 64 cycles lands in
  // the last pass even if the swap follows the last write a few cycles late.
  localparam int STOP_LEAD = 40;
  localparam int STOP_LEAD_MIN = 24;
  localparam int STOP_LEAD_MAX = 64;

  task automatic stop_in_last_pass(swap_timing_t timing, output logic [3:0] dropped_flags);
    logic [31:0] status;
    logic [3:0] frozen_flags = overflow_by_swap[swap_seen];
    int swaps = swap_seen;
    int accumulation = record_unlike(frozen_flags);
    int distance;
    int lead;
    bit sure;
    dropped_flags = overflow_cases[overflow_record(accumulation) + 3][3:0];
    if (timing.meeting < 0) begin
      fail("no swap cycle to place the stop against");
      return;
    end

    // Stop STOP_LEAD cycles before the swap's cycle, by the sweep's reach
    preload_overflow(accumulation);
    write_against_burst(accumulation, timing.reach - timing.meeting + STOP_LEAD, timing.write_cycles, CONTROL,
                        IRQ_OVERFLOW_BIT, distance, sure);
    lead = timing.meeting - distance;
    $display("[%0.1f ns] stop in the last pass: RUN cleared by a write sampled %0d cycles after the grant, %0d before the swap's cycle at %0d%s",
             $realtime, distance, lead, timing.meeting, sure ? "" : " (at a clk edge)");
    if (lead < STOP_LEAD_MIN || lead > STOP_LEAD_MAX)
      fail($sformatf("the RUN-clearing write led the swap's cycle by %0d cycles, outside the last pass (%0d to %0d)",
                     lead, STOP_LEAD_MIN, STOP_LEAD_MAX));

    // The dropped accumulation changes no field, and the frozen set stays
    wait_idle(400);
    read_status(status);
    expect_bits(status, 32'hFFFF_01FF, swap_field(swaps) | 32'(frozen_flags) << 4,
                "after an overflowing accumulation that ended after the stop");
    pclk_cycles(4);
    if (irq !== 0)
      fail("irq high after an overflowing accumulation that ended after the stop");
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 16; i++)
        read_overflow_word(timing.record, bank * 128 + sample_taps[i]);
    $display("[%0.1f ns] record %0d dropped after the stop: swap count %0d, STATUS.OVERFLOW 0x%h, OVERFLOW_EVENT %0d",
             $realtime, accumulation, status[31:16], status[7:4], status[8]);
  endtask

  // Cut a STATUS write of 0x101 with an APB reset alone. The reset pin falls
  // half a cycle after the bridge raises its request and takes effect two
  // cycles after it, long after the core has taken the request and before
  // the response. FROZEN_FULL, whose clear is release 1.5's, shows that the
  // write reached the core.
  task automatic cut_status_write();
    logic [31:0] status;
    logic [31:0] value;
    bit error;
    int swaps = swap_seen;
    int answered;
    int completed;

    // Time an uncut STATUS write that clears nothing
    write_reg(STATUS, 32'h0, 0);
    answered = int'((last_access_finish - last_access_start) / PCLK_PERIOD);

    completed = checked_access;
    fork
      access(1, STATUS, 32'h101, AUTO, 0, value, error);
      begin
        do
          @(posedge apb_pclk);
        while (!(apb_psel && !apb_penable));
        @(posedge apb_pclk);
        apb_reset(3);
      end
    join
    $display("[%0.1f ns] STATUS write cut by an APB reset: pin low 1.5 cycles after the setup phase, in effect at cycle 3, uncut response at cycle %0d",
             $realtime, answered);
    if (checked_access != completed || !error)
      fail("the APB reset did not cut the STATUS write");
    if (answered <= 3)
      fail($sformatf("an uncut STATUS write ended at cycle %0d, before the reset would take effect", answered));

    // Read in the first cycle after the reset, then watch irq
    read_status(status);
    if (status[0] && status[8])
      fail("FROZEN_FULL and OVERFLOW_EVENT still set: the cut STATUS write did not reach the core");
    else if (status[8])
      fail("OVERFLOW_EVENT still set after a cut STATUS write that cleared FROZEN_FULL");
    expect_bits(status, 32'hFFFF_01FF, swap_field(swaps) | 32'(overflow_by_swap[swaps]) << 4,
                "in the first cycle after an APB reset that cut a STATUS write");
    set_term(FF, 0);
    set_term(OE, 0);
    pclk_cycles(4);
    if (irq !== 0)
      fail("irq high after an APB reset cut the STATUS write that cleared OVERFLOW_EVENT");
  endtask

  // Clear RUN between the first pass of the next accumulation and the swap
  // of the last one. That pass starts at cycle 704 of the last burst, 23
  // cycles before the swap, and is tagged with the set that stays frozen
  // when the stop drops the swap, so it must write nothing there. A write
  // executed 1 to 23 cycles before the swap's cycle lands in that span, and
  // the bounds below keep a cycle for a write sampled at a clk edge.
  localparam int FIRST_PASS_LEAD = 12;
  localparam int FIRST_PASS_LEAD_MIN = 2;
  localparam int FIRST_PASS_LEAD_MAX = 22;

  // Time a write against bursts sent back to back, as write_against_burst
  // does for one. The distance runs from the first burst's grant.
  task automatic write_against_bursts(int ids [], int shift, int write_cycles, logic [11:0] address,
                                      logic [31:0] data, output int distance, output bit sure);
    int grants = grant_ids.size() + 1;
    longint sampled_edge;
    @(posedge apb_pclk);
    fork
      begin
        #(clk_period * (shift + 0.25));
        queue_bursts(ids);
      end
      begin
        pclk_cycles(write_cycles);
        write_reg(address, data, 0);
      end
      begin
        pclk_cycles(write_cycles);
        do
          @(posedge apb_pclk);
        while (!(apb_psel && !apb_penable));
        @(posedge apb_pclk);
        sampled_edge = edge_after($realtime, sure);
      end
    join
    wait_grants(grants, 100);
    distance = int'(sampled_edge - grant_edges[grants - 1]);
  endtask

  // Stop bursts sent back to back in the first pass of the accumulation
  // after the dropped one. The first burst ends the kept accumulation and
  // its passes start right after its capture, as in the sweep, so its swap
  // comes at the sweep's meeting. The dropped accumulation ends later bursts
  // after it, and the passes of each burst start 704 cycles after those of
  // the one before.
  task automatic stop_in_first_pass(swap_timing_t timing, int ids [], int later, logic [31:0] control_bits);
    int first = grant_ids.size();
    int span = BURST_CYCLES * later;
    int write_cycles = timing.write_cycles + int'($ceil((span - FIRST_PASS_LEAD) * clk_period / PCLK_PERIOD));
    int reach = timing.reach + int'((write_cycles - timing.write_cycles) * PCLK_PERIOD / clk_period);
    int shift = reach - (timing.meeting + span - FIRST_PASS_LEAD);
    int distance;
    int lead;
    bit sure;
    if (timing.meeting < 0) begin
      fail("no swap cycle to place the stop against");
      return;
    end
    if (shift < 0)
      shift = 0;
    write_against_bursts(ids, shift, write_cycles, CONTROL, control_bits, distance, sure);
    lead = timing.meeting + span - distance;
    $display("[%0.1f ns] stop in the next accumulation's first pass: RUN cleared by a write sampled %0d cycles after the grant, %0d before the dropped swap's cycle at %0d%s",
             $realtime, distance, lead, timing.meeting + span, sure ? "" : " (at a clk edge)");
    if (lead < FIRST_PASS_LEAD_MIN || lead > FIRST_PASS_LEAD_MAX)
      fail($sformatf("the RUN-clearing write led the dropped swap's cycle by %0d cycles, outside the next accumulation's first pass (%0d to %0d)",
                     lead, FIRST_PASS_LEAD_MIN, FIRST_PASS_LEAD_MAX));

    // Every burst was granted, and the first of the next accumulation was
    // waiting before the dropped one's last pass began
    wait_idle(400);
    if (grant_ids.size() != first + ids.size())
      fail($sformatf("%0d of %0d bursts granted before the stop", grant_ids.size() - first, ids.size()));
    else if (burst_done_edge > grant_edges[first] + timing.meeting + span - 2 * 64)
      fail($sformatf("the next accumulation's first burst was captured %0d cycles after the kept one's grant, too late for its first pass",
                     burst_done_edge - grant_edges[first]));
  endtask

  // Read taps -16 to -11 of every bank, the taps of a burst's first pass
  task automatic read_first_pass(int swap);
    for (int bank = 0; bank < 4; bank++)
      read_frozen(swap, bank * 128, bank * 128 + 11, 1, 0);
  endtask

  // Read the same taps against an overflow record
  task automatic read_overflow_first_pass(int accumulation);
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 12; index++)
        read_overflow_word(accumulation, bank * 128 + index);
  endtask

  // Drop a swap by a stop in the next accumulation's first pass, with one
  // burst an accumulation and no hold, and read the kept set in full. A run
  // in hold mode after the stop fills the other set, and the kept set must
  // stay as it was until that run's swap.
  task automatic first_pass_stop(swap_timing_t timing);
    logic [31:0] status;
    int delay = int'(overflow_cases[0][9:0]);
    int kept;
    configure(delay, 0, 0);
    clear_status(32'h103);
    start_run(IRQ_SWAP_BIT);
    kept = swap_seen + 1;
    stop_in_first_pass(timing, '{3, 8, 12}, 1, IRQ_SWAP_BIT);
    read_status(status);
    expect_bits(status, 32'hFFFF_01FF, swap_field(kept) | 32'h1,
                "after a stop in the next accumulation's first pass");
    pclk_cycles(4);
    if (irq !== 1)
      fail("irq low with FROZEN_FULL and IRQ_SWAP set after a stop in the next accumulation's first pass");
    read_frozen_all(kept, 0);

    // Restart in hold mode and read the kept set while the new swap waits
    configure(delay, 0, 1);
    start_run(IRQ_SWAP_BIT);
    queue_bursts('{14});
    wait_holding(4000, status);
    expect_bits(status, 32'hFFFF_01FF, swap_field(kept) | 32'hD, "with the swap of the run after the stop held");
    read_first_pass(kept);

    // Let the swap run
    clear_status(32'h1);
    wait_swap(kept + 1, 4000, status);
    expect_bits(status, 32'hFFFF_01FF, swap_field(kept + 1) | 32'h5, "after the swap of the run after the stop");
    read_first_pass(kept + 1);
    read_frozen_sample(kept + 1);
    stop_run(IRQ_SWAP_BIT);
    $display("[%0.1f ns] swap %0d kept through a stop in the next accumulation's first pass, swap %0d filled the other set",
             $realtime, kept, kept + 1);
  endtask

  // Drop a swap the same way after an overflowing accumulation of two
  // bursts. STATUS.OVERFLOW must show the kept set's flags until the swap of
  // the run after the stop.
  task automatic first_pass_stop_overflow(swap_timing_t timing);
    logic [31:0] status;
    int delay = int'(overflow_cases[0][9:0]);
    int accumulation = record_unlike(4'h0);
    int record = overflow_record(accumulation);
    logic [3:0] flags = overflow_cases[record + 3][3:0];
    int kept;
    configure(delay, 1, 0);
    clear_status(32'h103);
    start_run(IRQ_OVERFLOW_BIT);
    kept = swap_seen + 1;
    preload_overflow(accumulation);
    open_event_window();
    stop_in_first_pass(timing, '{second_burst(accumulation), 6, 10, 15}, 2, IRQ_OVERFLOW_BIT);
    read_status(status);
    expect_bits(status, 32'hFFFF_01FF, swap_field(kept) | 32'(flags) << 4 | 32'h101,
                "after a stop in the next accumulation's first pass with overflow flags kept");
    close_event_window(status);
    pclk_cycles(4);
    if (irq !== 1)
      fail("irq low with OVERFLOW_EVENT and IRQ_OVERFLOW set after a stop in the next accumulation's first pass");
    read_overflow_first_pass(accumulation);
    for (int w = 0; w < int'(overflow_cases[record + 4]); w++) begin
      int index = int'(overflow_cases[record + 5 + 3 * w][9:8]) * 128 + 2 * int'(overflow_cases[record + 5 + 3 * w][5:0]);
      read_overflow_word(accumulation, index);
      read_overflow_word(accumulation, index + 1);
    end

    // Restart in hold mode and check the flags while the new swap waits
    configure(delay, 1, 1);
    start_run(IRQ_OVERFLOW_BIT);
    queue_bursts('{7, 1});
    wait_holding(6000, status);
    expect_bits(status, 32'hFFFF_01FF, swap_field(kept) | 32'(flags) << 4 | 32'h10D,
                "with the swap of the run after the stop held");
    clear_status(32'h1);
    wait_swap(kept + 1, 4000, status);
    expect_bits(status, 32'hFFFF_01FF, swap_field(kept + 1) | 32'h105, "after the swap of the run after the stop");
    read_first_pass(kept + 1);
    stop_run(0);
    $display("[%0.1f ns] swap %0d kept with STATUS.OVERFLOW 0x%h through a stop in the next accumulation's first pass",
             $realtime, kept, flags);
  endtask

  task automatic test_overflow();
    logic [31:0] status;
    logic [31:0] setting;
    logic [31:0] value;
    logic [31:0] release_bits;
    bit error;
    bit overflow_event = 0;
    bit overflow_enabled = 0;
    int grants_before;
    int swaps;
    int again;
    logic [3:0] dropped_flags;
    swap_timing_t timing;
    int accumulations;
    int handle = $fopen("tests/cases/overflow.hex", "r");
    if (handle == 0) begin
      fail("tests/cases/overflow.hex is missing");
      return;
    end
    $fclose(handle);
    $readmemh("tests/cases/overflow.hex", overflow_cases);
    setting = overflow_cases[0];
    accumulations = int'(overflow_cases[1]);
    if (overflow_cases[2] != OVERFLOW_SLOTS || accumulations < 2 || accumulations > OVERFLOW_MOST) begin
      fail("tests/cases/overflow.hex does not match the testbench");
      return;
    end
    overflow_by_swap = '{4'h0};
    for (int a = 1; a <= accumulations; a++)
      overflow_by_swap.push_back(overflow_cases[overflow_record(a) + 3][3:0]);

    configure(int'(setting[9:0]), int'(setting[27:16]), setting[31]);
    clear_status(32'h3);
    set_traffic(0, 0, 0, 0, TOGETHER);
    start_run(IRQ_ERROR_BIT);
    for (int a = 1; a <= accumulations; a++) begin
      int record = overflow_record(a);
      int writes = int'(overflow_cases[record + 4]);

      // Preload the active set once the first burst is written back
      equalizer.pending.push_back(int'(overflow_cases[record]));
      wait_written(2 * a - 1, 4000);
      @(negedge clk);
      for (int w = 0; w < writes; w++) begin
        int slot = record + 5 + 3 * w;
        backdoor_write(int'(overflow_cases[slot][9:8]), overflow_cases[slot][6:0],
                       {overflow_cases[slot + 1], overflow_cases[slot + 2]});
      end
      $display("[%0.1f ns] accumulation %0d: %0d backdoor writes into set %0d", $realtime, a, writes,
               overflow_cases[record + 2][0]);
      if (a == 1)
        open_event_window();
      equalizer.pending.push_back(int'(overflow_cases[record + 1]));

      // The flags move with the swap, which waits for FROZEN_FULL after the
      // first. The event flag moves with the swap too, never while it is held.
      // The second and sixth held swaps are let run by a write of 0x101,
      // which clears both flags in the swap's own cycle.
      if (a == 1) begin
        wait_swap(1, 4000, status);
      end else begin
        wait_holding(4000, status);
        expect_bits(status, 32'hFFFF_01FF, swap_field(a - 1) | 32'(overflow_by_swap[a - 1]) << 4
                    | event_field(overflow_event) | 32'hD, "with the swap held");
        if (a == 3) begin
          clear_status(OVERFLOW_EVENT_BIT);
          overflow_event = 0;
          read_status(status);
          expect_bits(status, 32'hFFFF_01FF, swap_field(a - 1) | 32'(overflow_by_swap[a - 1]) << 4 | 32'hD,
                      "after clearing OVERFLOW_EVENT with the swap held");
        end
        release_bits = a == 2 || a == 6 ? 32'h101 : 32'h1;
        if (release_bits[8])
          overflow_event = 0;
        open_event_window();
        clear_status(release_bits);
        read_status(status);
      end
      overflow_event = overflow_event || overflow_by_swap[a] != 0;
      expect_bits(status, 32'hFFFF_01FF, swap_field(a) | 32'(overflow_by_swap[a]) << 4
                  | event_field(overflow_event) | 32'h5, "after the swap");
      close_event_window(status);
      pclk_cycles(3);
      if (!overflow_enabled && irq !== 0)
        fail("irq high with overflow flags set and only IRQ_ERROR enabled");
      if (overflow_enabled && irq !== overflow_event)
        fail($sformatf("irq is %b with IRQ_OVERFLOW set and OVERFLOW_EVENT %0d", irq, overflow_event));

      // Read back every preloaded word and the usual sample of taps
      for (int w = 0; w < writes; w++) begin
        int slot = record + 5 + 3 * w;
        int index = int'(overflow_cases[slot][9:8]) * 128 + 2 * int'(overflow_cases[slot][5:0]);
        read_overflow_word(a, index);
        read_overflow_word(a, index + 1);
      end
      for (int bank = 0; bank < 4; bank++)
        for (int i = 0; i < 16; i++)
          read_overflow_word(a, bank * 128 + sample_taps[i]);
      $display("[%0.1f ns] accumulation %0d checked, STATUS.OVERFLOW 0x%h", $realtime, a, status[7:4]);

      // Enable the overflow interrupt after the first swap, and clear the
      // event flag alone after the first and the fifth
      if (a == 1) begin
        write_reg(CONTROL, RUN_BIT | IRQ_ERROR_BIT | IRQ_OVERFLOW_BIT, 0);
        overflow_enabled = 1;
        read_reg(CONTROL, value, 0);
        if (value !== (RUN_BIT | IRQ_ERROR_BIT | IRQ_OVERFLOW_BIT))
          fail($sformatf("CONTROL reads 0x%08h after IRQ_OVERFLOW was set", value));
        if (irq !== 1)
          fail("irq low with OVERFLOW_EVENT and IRQ_OVERFLOW set");
      end
      if (a == 1 || a == 5) begin
        clear_status(OVERFLOW_EVENT_BIT);
        overflow_event = 0;
        read_status(status);
        expect_bits(status, 32'hFFFF_01FF, swap_field(a) | 32'(overflow_by_swap[a]) << 4 | 32'h5,
                    "after clearing OVERFLOW_EVENT");
        if (irq !== 0)
          fail("irq high after OVERFLOW_EVENT was cleared");
      end
    end

    // Hold an overflowed accumulation behind FROZEN_FULL and stop: the
    // dropped swap leaves the event flag clear
    preload_overflow(1);
    equalizer.pending.push_back(second_burst(1));
    wait_holding(4000, status);
    expect_bits(status, 32'hFFFF_01FF, swap_field(accumulations) | 32'hD, "with an overflowed accumulation held");
    stop_run(IRQ_OVERFLOW_BIT);
    read_status(status);
    expect_bits(status, 32'hFFFF_01FF, swap_field(accumulations) | 32'h1,
                "after a stop that dropped an overflowed swap");

    // Sweep a STATUS write of 0x101 over the cycle of an overflowing swap.
    // FROZEN_FULL has the same rule and the same swap edge, so both flags
    // must end equal at every distance.
    clear_status(32'h101);
    start_run(IRQ_OVERFLOW_BIT);
    sweep_swap_against_clear(timing);

    // Stop in the last pass of an overflowing accumulation: its last bank
    // write comes after RUN clears, so it makes no swap and sets no flag
    stop_in_last_pass(timing, dropped_flags);
    start_run(IRQ_OVERFLOW_BIT);

    // Set the event flag once more, with the overflow interrupt alone
    // enabled. The record's flags differ from the dropped one's, which the
    // new accumulation must clear in the set it shares with it.
    swaps = swap_seen + 1;
    again = record_unlike(dropped_flags);
    preload_overflow(again);
    open_event_window();
    equalizer.pending.push_back(second_burst(again));
    wait_swap(swaps, 4000, status);
    expect_bits(status, 32'hFFFF_01FF, swap_field(swaps) | 32'(overflow_by_swap[swaps]) << 4 | 32'h105,
                "after the last overflowing swap");
    close_event_window(status);
    pclk_cycles(3);
    if (irq !== 1)
      fail("irq low with OVERFLOW_EVENT and IRQ_OVERFLOW set");

    // Reset the APB side alone in mid-traffic: both new bits are kept, irq
    // returns, and a read in the first cycle after the reset sees them
    grants_before = grant_ids.size();
    queue_pool(8, 5);
    wait_grants(grants_before + 1, 3000);
    fork
      access(0, STATUS, '0, AUTO, 0, value, error);
      begin
        pclk_cycles(2);
        apb_reset(150);
      end
    join
    read_status(status);
    if (irq !== 1)
      fail("irq did not return after the APB reset with OVERFLOW_EVENT and IRQ_OVERFLOW set");
    expect_bits(status, 32'hFFFF_01F1, swap_field(swaps) | 32'(overflow_by_swap[swaps]) << 4 | 32'h101,
                "in the first cycle after the APB reset");
    read_reg(CONTROL, value, 0);
    if (value !== (RUN_BIT | IRQ_OVERFLOW_BIT))
      fail($sformatf("CONTROL reads 0x%08h after the APB reset", value));
    if (grant_ids.size() <= grants_before + 1)
      fail("bursts did not go on during the APB reset");

    // Stop with a swap held: the event flag stays set
    wait_holding(6000, status);
    stop_run(IRQ_OVERFLOW_BIT);
    read_status(status);
    expect_bits(status, 32'hFFFF_01FF, swap_field(swaps) | 32'(overflow_by_swap[swaps]) << 4 | 32'h101,
                "after a stop that dropped a held swap");
    pclk_cycles(6);
    if (irq !== 1)
      fail("irq low with OVERFLOW_EVENT and IRQ_OVERFLOW set while idle");

    // Cut a STATUS write that clears the flag with an APB reset alone
    cut_status_write();

    // Set the flag again for the core reset, with the stopped run's bursts
    // dropped from the equalizer's queue
    equalizer.pending.delete();
    start_run(IRQ_OVERFLOW_BIT);
    swaps = swap_seen + 1;
    preload_overflow(again);
    open_event_window();
    equalizer.pending.push_back(second_burst(again));
    wait_swap(swaps, 4000, status);
    expect_bits(status, 32'hFFFF_01FF, swap_field(swaps) | 32'(overflow_by_swap[swaps]) << 4 | 32'h105,
                "after the overflowing swap before the core reset");
    close_event_window(status);

    // Reset the core alone during a burst: both new bits clear, and a write
    // that the reset refuses sets neither
    queue_pool(2, 3);
    wait_sending(20, 3000);
    core_reset(20);
    after_core_reset();
    access(0, STATUS, '0, AUTO, 0, value, error);
    if (!error)
      expect_bits(value, 32'hFFFF_01FD, 32'h0, "in the first cycle after a core reset");
    access(1, CONTROL, IRQ_OVERFLOW_BIT, AUTO, 0, value, error);
    $display("[%0.1f ns] CONTROL write right after the core reset %s", $realtime,
             error ? "was refused" : "was executed");
    pclk_cycles(9);
    read_reg(CONTROL, value, 0);
    if (value !== (error ? 32'h0 : IRQ_OVERFLOW_BIT))
      fail($sformatf("CONTROL reads 0x%08h after a %s write", value, error ? "refused" : "completed"));
    read_status(status);
    expect_bits(status, 32'hFFFF_01FD, 32'h0, "after a core reset");
    equalizer.enabled = 0;
    equalizer.pending.delete();
    wait_equalizer_idle(2000);

    // Stop in the next accumulation's first pass, which drops the swap of
    // the last one, with a plain kept set and then with an overflowed one
    equalizer.enabled = 1;
    first_pass_stop(timing);
    first_pass_stop_overflow(timing);
  endtask

  // Select the test and give the verdict
  string test_name = "workload";
  int    seed = 1;
  real   watchdog_us = 200.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      random_seeds = '{seed};
    end
    if (test_name == "random" && random_seeds.size() > 1)
      $display("[0.0 ns] test %s, seeds %0d and %0d in turn", test_name, random_seeds[0], random_seeds[1]);
    else
      $display("[0.0 ns] test %s, seed %0d", test_name, seed);
    startup();
    case (test_name)
      "delays":        test_delays();
      "workload":      test_workload();
      "count1_hold":   test_count1_hold();
      "count1_free":   test_count1_free();
      "dc_offsets":    test_dc_offsets();
      "hold_count":    test_hold_count();
      "core_reset":    test_core_reset();
      "short_resets":  test_short_resets();
      "core_resets":   begin
                         test_core_reset();
                         test_short_resets();
                       end
      "apb_reset":     test_apb_reset();
      "control":       test_control();
      "random":        test_random();
      "slow_core":     test_slow_core();
      "overflow":      test_overflow();
      default:         fail({"unknown test ", test_name});
    endcase
    finish_test();
  end

  task automatic finish_test();
    int total = failures + apb.failures + equalizer.failures;
    $display("[%0.1f ns] %0d tap words, %0d status reads and %0d accesses checked, %0d grants, longest access %0d cycles",
             $realtime, checked_taps, checked_status, checked_access, grant_ids.size(), apb.longest);
    if (undefined_tap_reads > 0)
      $display("[%0.1f ns] %0d tap reads came before a swap was seen and were checked for their outcome only",
               $realtime, undefined_tap_reads);
    if (checked_access == 0 || checked_status == 0)
      fail("the run checked nothing");
    total = failures + apb.failures + equalizer.failures;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", total);
    $finish;
  endtask

  initial begin
    real limit;
    if ($value$plusargs("watchdog_us=%f", limit))
      watchdog_us = limit;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
    $display("BENCH FAIL: watchdog");
    $finish;
  end
endmodule
