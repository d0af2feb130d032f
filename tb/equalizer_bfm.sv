// Equalizer bus-functional model

module equalizer_bfm (
  input  logic         clk,
  input  logic         eq_request,
  output logic         eq_grant,
  output logic         eq_sample_valid,
  output logic [255:0] eq_sample_data,
  output logic         eq_decision_valid,
  output logic [63:0]  eq_decision_data
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BURSTS = 16;
  localparam int SAMPLE_BEATS = 64;
  localparam int DECISION_WORDS = 72;
  localparam int KEPT_DECISIONS = 576;
  localparam int BUDGET_CYCLES = 500;

  localparam int TOGETHER = 0;
  localparam int SAMPLES_FIRST = 1;
  localparam int DECISIONS_FIRST = 2;
  localparam int STAGGERED = 3;

  logic [255:0] pool_samples [BURSTS * SAMPLE_BEATS];
  logic [63:0]  pool_decisions [BURSTS * DECISION_WORDS];

  // Settings, written by the test
  bit     enabled = 0;
  int     delay = 0;
  int     latency_min = 0;
  int     latency_max = 0;
  int     sample_gap_percent = 0;
  int     decision_gap_percent = 0;
  int     order = TOGETHER;
  int     pending[$];

  // One-shot faults
  bit stray_sample = 0;
  bit stray_decision = 0;
  bit extra_sample = 0;
  bit extra_decision = 0;
  bit grant_while_low = 0;
  bit beat_with_grant = 0;
  bit double_grant = 0;

  // Observation
  int  burst_id = -1;
  bit  sending = 0;
  int  grants = 0;
  int  failures = 0;

  logic [7:0] stream_symbols [$];
  int decision_beats;
  int samples_sent;
  int decisions_sent;
  int elapsed;
  int sample_start;
  int decision_start;
  int wait_left;
  bit armed = 0;
  bit extra_sample_armed;
  bit extra_decision_armed;

  function automatic bit pool_file_ok(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  initial begin
    if (!pool_file_ok("tests/cases/samples.hex") || !pool_file_ok("tests/cases/decisions.hex")) begin
      failures++;
      $display("BENCH FAIL: burst pool missing in tests/cases");
      $error("burst pool missing");
    end
    $readmemh("tests/cases/samples.hex", pool_samples);
    $readmemh("tests/cases/decisions.hex", pool_decisions);
  end

  function automatic int pick(int low, int high);
    return high > low ? low + int'($urandom_range(high - low)) : low;
  endfunction

  // Build the decision stream for the programmed delay. Filler before and
  // after the kept decisions is random, so a wrong offset or rotation shows.
  function automatic void load_burst(int id);
    int symbols;
    burst_id = id;
    stream_symbols.delete();
    for (int p = 0; p < delay; p++)
      stream_symbols.push_back(8'($urandom));
    for (int q = 0; q < KEPT_DECISIONS; q++)
      stream_symbols.push_back(pool_decisions[id * DECISION_WORDS + q / 8][8 * (q % 8) +: 8]);
    decision_beats = (delay + KEPT_DECISIONS + 7) / 8;
    symbols = 8 * decision_beats;
    while (stream_symbols.size() < symbols)
      stream_symbols.push_back(8'($urandom));
    samples_sent = 0;
    decisions_sent = 0;
    elapsed = 0;
    sample_start = 1;
    decision_start = 1;
    if (order == STAGGERED) begin
      sample_start = pick(1, 120);
      decision_start = pick(1, 120);
    end
    extra_sample_armed = extra_sample;
    extra_decision_armed = extra_decision;
    extra_sample = 0;
    extra_decision = 0;
  endfunction

  function automatic logic [63:0] decision_beat(int beat);
    logic [63:0] word;
    for (int lane = 0; lane < 8; lane++)
      word[8 * lane +: 8] = stream_symbols[8 * beat + lane];
    return word;
  endfunction

  function automatic logic [255:0] noise256();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  // Decide one cycle of the streams, forcing beats when the 512-cycle
  // budget after the grant would otherwise run out.
  task automatic send_cycle();
    int samples_left = SAMPLE_BEATS - samples_sent;
    int decisions_left = decision_beats - decisions_sent;
    int need;
    bit sample_allowed;
    bit decision_allowed;
    bit force_beats;
    elapsed++;
    sample_allowed = samples_left > 0 && elapsed >= sample_start
                     && !(order == DECISIONS_FIRST && decisions_left > 0);
    decision_allowed = decisions_left > 0 && elapsed >= decision_start
                       && !(order == SAMPLES_FIRST && samples_left > 0);
    if (order == SAMPLES_FIRST || order == DECISIONS_FIRST)
      need = samples_left + decisions_left;
    else
      need = samples_left > decisions_left ? samples_left : decisions_left;
    force_beats = need + 8 >= BUDGET_CYCLES - elapsed;
    if (sample_allowed && (force_beats || pick(0, 99) >= sample_gap_percent)) begin
      eq_sample_valid = 1;
      eq_sample_data = pool_samples[burst_id * SAMPLE_BEATS + samples_sent];
      samples_sent++;
    end else if (samples_left == 0 && extra_sample_armed) begin
      eq_sample_valid = 1;
      extra_sample_armed = 0;
    end
    if (decision_allowed && (force_beats || pick(0, 99) >= decision_gap_percent)) begin
      eq_decision_valid = 1;
      eq_decision_data = decision_beat(decisions_sent);
      decisions_sent++;
    end else if (decisions_left == 0 && extra_decision_armed) begin
      eq_decision_valid = 1;
      extra_decision_armed = 0;
    end
    if (elapsed >= BUDGET_CYCLES && (samples_sent < SAMPLE_BEATS || decisions_sent < decision_beats)) begin
      failures++;
      $display("BENCH FAIL: equalizer model missed the 512-cycle budget");
      $error("equalizer budget");
    end
    if (samples_sent == SAMPLE_BEATS && decisions_sent == decision_beats
        && !extra_sample_armed && !extra_decision_armed)
      sending = 0;
  endtask

  // Drive every input at the falling edge, so the block samples it at the
  // next rising edge without a race, and eq_request is already settled.
  initial begin
    eq_grant = 0;
    eq_sample_valid = 0;
    eq_decision_valid = 0;
    eq_sample_data = '0;
    eq_decision_data = '0;
    forever begin
      @(negedge clk);
      eq_grant = 0;
      eq_sample_valid = 0;
      eq_decision_valid = 0;
      eq_sample_data = noise256();
      eq_decision_data = {$urandom, $urandom};

      if (grant_while_low && !eq_request) begin
        eq_grant = 1;
        grant_while_low = 0;
      end

      if (sending) begin
        if (double_grant && elapsed == 0) begin
          eq_grant = 1;
          double_grant = 0;
        end
        send_cycle();
      end else if (enabled && pending.size() > 0) begin
        if (!armed) begin
          wait_left = pick(latency_min, latency_max);
          armed = 1;
        end
        if (eq_request) begin
          if (wait_left == 0) begin
            eq_grant = 1;
            armed = 0;
            load_burst(pending.pop_front());
            sending = 1;
            grants++;
            if (beat_with_grant) begin
              eq_sample_valid = 1;
              eq_decision_valid = 1;
              beat_with_grant = 0;
            end
          end else begin
            wait_left--;
          end
        end
      end

      if (!sending && !eq_grant) begin
        if (stray_sample) begin
          eq_sample_valid = 1;
          stray_sample = 0;
        end
        if (stray_decision) begin
          eq_decision_valid = 1;
          stray_decision = 0;
        end
      end
    end
  end
endmodule
