// Pass sequencer

module sequencer #(
  parameter int TAPS_PER_PASS = 4
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            run,
  input  logic            hold,
  input  logic [11:0]     count,
  input  logic            frozen_full,
  input  logic            frozen_full_clear,
  input  logic            burst_captured,
  output logic            capture_pair,
  output logic            capture_pair_free,
  input  logic            capture_busy,
  input  logic            sample_write,
  input  logic [5:0]      sample_write_address,
  input  logic            decision_write,
  input  logic [6:0]      decision_write_address,
  output logic [1:0]      sample_buffer_enable,
  output logic [1:0]      sample_buffer_write,
  output logic [1:0][5:0] sample_buffer_address,
  output logic [1:0]      decision_buffer_enable,
  output logic [1:0]      decision_buffer_write,
  output logic [1:0][6:0] decision_buffer_address,
  output logic            read_valid,
  output logic            read_pair,
  output logic            pass_first,
  output logic            pass_last,
  output logic [1:0]      base_slot,
  output logic [2:0]      lane_offset,
  output logic [1:0]      slot_write,
  output logic [1:0][1:0] slot_index,
  output logic [5:0]      drain_tap_base,
  output logic            drain_set,
  output logic            drain_first_burst,
  output logic            drain_last_burst,
  output logic            drain_pair,
  output logic            burst_start,
  output logic            burst_pair,
  input  logic            accumulation_done,
  input  logic            done_set,
  output logic            swap,
  output logic            frozen_set,
  output logic            tap_set,
  output logic            holding,
  output logic            sequencer_busy
);

  localparam int P              = TAPS_PER_PASS;
  localparam int PASSES         = (64 + P - 1) / P;
  localparam int LAST_PASS      = PASSES - 1;
  localparam bit LAST_ASCENDING = (LAST_PASS % 2) == 0;
  localparam int FIRST_LOW      = (65 - P) / 8;
  localparam int FIRST_HIGH     = 71 / 8;
  localparam int LAST_SPAN_TOP  = (LAST_ASCENDING ? 63 : 0) + (71 - P * LAST_PASS) / 8;

  // The next burst's first words go into the two slots above the last words
  // that the current burst still needs, so the base slot moves by this step.
  localparam logic [1:0] SLOT_STEP = 2'((LAST_SPAN_TOP + 2) % 4);

  localparam logic [6:0] PRIME_FIRST  = 7'(LAST_ASCENDING ? FIRST_LOW : FIRST_HIGH);
  localparam logic [6:0] PRIME_SECOND = 7'(LAST_ASCENDING ? FIRST_HIGH : FIRST_LOW);
  localparam logic signed [7:0] SPAN_START_FIRST = 8'(65 - P);

  // Track buffer ownership
  logic [1:0] pair_full;
  logic       active_pair;

  // Track the read position
  logic                reading;
  logic                prime_pending;
  logic [5:0]          pass;
  logic [5:0]          word;
  logic signed [7:0]   span_start;
  logic [1:0]          slot_base;

  // Track the burst and accumulation
  logic        burst_set;
  logic        burst_first;
  logic        burst_last;
  logic        accumulation_set;
  logic [11:0] bursts_started;
  logic [1:0]  pending_swaps;
  logic        swap_due;
  logic        swap_set;

  // Locate the pass ends
  logic ascending;
  logic last_pass;
  logic pass_end;
  logic burst_end;
  logic second_to_last;

  assign ascending      = !pass[0];
  assign last_pass      = pass == 6'(LAST_PASS);
  assign pass_end       = ascending ? (word == 6'd63) : (word == 6'd0);
  assign burst_end      = reading && last_pass && pass_end;
  assign second_to_last = reading && last_pass && (ascending ? (word == 6'd62) : (word == 6'd1));

  // Find the span of decision words that the pass needs
  logic signed [7:0] span_low_all;
  logic signed [7:0] span_low_kept;
  logic signed [7:0] span_high;
  logic signed [7:0] span_start_next;
  logic        [6:0] span_low_next;

  assign span_low_all    = span_start >>> 3;
  assign span_low_kept   = last_pass ? 8'sd0 : span_low_all;
  assign span_high       = (span_start + 8'(P + 6)) >>> 3;
  assign span_start_next = span_start - 8'(P);
  assign span_low_next   = (pass == 6'(LAST_PASS - 1)) ? 7'd0 : 7'(span_start_next >>> 3);

  // Read the current burst's decisions one word ahead of the samples
  logic       window_read;
  logic [6:0] window_address;

  always_comb begin
    window_read    = reading;
    window_address = '0;
    if (ascending && word != 6'd63) begin
      window_address = 7'(8'(word) + 8'sd1 + span_high);
    end else if (!ascending && word != 6'd0) begin
      window_address = 7'(8'(word) - 8'sd1 + span_low_kept);
    end else if (!ascending && !last_pass) begin
      window_address = span_low_next;
    end else begin
      window_read = 1'b0;
    end
  end

  // Decide on the next burst
  logic next_pair;
  logic next_first;
  logic hold_clear;
  logic next_ready;
  logic prime_read;
  logic prime_start;
  logic start_burst;

  assign next_pair   = reading ? !active_pair : active_pair;
  assign next_first  = bursts_started == 12'd0;
  assign hold_clear  = !next_first || !hold || pending_swaps == 2'd0 || !frozen_full;
  assign next_ready  = run && pair_full[next_pair] && hold_clear;
  assign prime_start = !prime_pending && next_ready && (reading ? second_to_last : 1'b1);
  assign prime_read  = prime_start || prime_pending;
  assign start_burst = prime_pending && run && (reading ? burst_end : 1'b1);

  // Swap after the last bank write of an accumulation
  assign swap    = swap_due && run && (!hold || !frozen_full || frozen_full_clear);
  assign tap_set = swap ? swap_set : frozen_set;
  assign holding = swap_due && !swap;

  assign capture_pair_free = !pair_full[capture_pair];
  assign sequencer_busy    = reading || prime_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_full        <= '0;
      capture_pair     <= 1'b0;
      active_pair        <= 1'b0;
      reading          <= 1'b0;
      prime_pending    <= 1'b0;
      pass             <= '0;
      word             <= '0;
      span_start       <= SPAN_START_FIRST;
      slot_base        <= '0;
      burst_set        <= 1'b0;
      burst_first      <= 1'b0;
      burst_last       <= 1'b0;
      accumulation_set <= 1'b0;
      bursts_started   <= '0;
      pending_swaps    <= '0;
      swap_due         <= 1'b0;
      swap_set         <= 1'b0;
      frozen_set       <= 1'b1;
      burst_start      <= 1'b0;
      burst_pair       <= 1'b0;
    end else begin
      burst_start <= start_burst;

      // Mark captured bursts, or drop them once stopped
      if (burst_captured) begin
        capture_pair <= !capture_pair;
        if (run) begin
          pair_full[capture_pair] <= 1'b1;
        end
      end

      // Step through the pass
      if (reading) begin
        if (!pass_end) begin
          word <= ascending ? word + 6'd1 : word - 6'd1;
        end else if (!last_pass && run) begin
          pass       <= pass + 6'd1;
          span_start <= span_start_next;
        end else begin
          reading   <= 1'b0;
          active_pair <= !active_pair;
          pair_full[active_pair] <= 1'b0;
        end
      end

      // Prime the next burst's window, then start it
      if (prime_start) begin
        prime_pending <= 1'b1;
      end else if (prime_pending && (burst_end || !reading)) begin
        prime_pending <= 1'b0;
      end

      if (start_burst) begin
        reading     <= 1'b1;
        active_pair   <= next_pair;
        burst_pair  <= next_pair;
        pass        <= '0;
        word        <= '0;
        span_start  <= SPAN_START_FIRST;
        slot_base   <= slot_base + SLOT_STEP;
        burst_set   <= accumulation_set;
        burst_first <= next_first;
        burst_last  <= bursts_started == count;
        if (bursts_started == count) begin
          bursts_started   <= '0;
          accumulation_set <= !accumulation_set;
        end else begin
          bursts_started <= bursts_started + 12'd1;
        end
      end

      // Track accumulations waiting for their swap
      if (accumulation_done && run) begin
        swap_due <= 1'b1;
        swap_set <= done_set;
      end else if (swap) begin
        swap_due <= 1'b0;
      end

      if (swap) begin
        frozen_set <= swap_set;
      end

      if (start_burst && bursts_started == count && !swap) begin
        pending_swaps <= pending_swaps + 2'd1;
      end else if (swap && !(start_burst && bursts_started == count)) begin
        pending_swaps <= pending_swaps - 2'd1;
      end

      // Discard everything once stopped and idle
      if (!run) begin
        bursts_started   <= '0;
        accumulation_set <= !frozen_set;
        pending_swaps    <= '0;
        swap_due         <= 1'b0;
        if (!reading && !prime_pending && !capture_busy) begin
          pair_full    <= '0;
          capture_pair <= 1'b0;
          active_pair    <= 1'b0;
        end
      end
    end
  end

  // Tag the pass that drains through the array
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_tap_base    <= '0;
      drain_set         <= 1'b0;
      drain_first_burst <= 1'b0;
      drain_last_burst  <= 1'b0;
      drain_pair        <= 1'b0;
    end else if (reading && pass_end) begin
      drain_tap_base    <= 6'(P * pass);
      drain_set         <= burst_set;
      drain_first_burst <= burst_first;
      drain_last_burst  <= burst_last && last_pass;
      drain_pair        <= active_pair;
    end
  end

  // Register the read addresses and array controls (stage 0)
  logic [5:0]      sample_read_address;
  logic [1:0]      sample_read_enable;
  logic [1:0]      decision_read_enable;
  logic [1:0][6:0] decision_read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid           <= 1'b0;
      sample_read_enable   <= '0;
      decision_read_enable <= '0;
      read_pair            <= 1'b0;
      pass_first           <= 1'b0;
      pass_last            <= 1'b0;
    end else begin
      read_valid            <= reading;
      read_pair             <= active_pair;
      sample_read_enable[0] <= reading && !active_pair;
      sample_read_enable[1] <= reading && active_pair;
      pass_first            <= reading && (ascending ? word == 6'd0 : word == 6'd63);
      pass_last             <= reading && pass_end;
      for (int buffer = 0; buffer < 2; buffer++) begin
        decision_read_enable[buffer] <= (window_read && active_pair == 1'(buffer))
                                     || (prime_read && next_pair == 1'(buffer));
      end
    end
  end

  // Prime the next burst's first words
  logic [6:0] prime_address;

  assign prime_address = prime_pending ? PRIME_SECOND : PRIME_FIRST;

  always_ff @(posedge clk) begin
    sample_read_address <= word;
    base_slot           <= 2'(word) + 2'(span_low_all) + slot_base;
    lane_offset         <= span_start[2:0];
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (prime_read && next_pair == 1'(buffer)) begin
        decision_read_address[buffer] <= prime_address;
        slot_index[buffer]            <= 2'(prime_address) + slot_base + SLOT_STEP;
      end else begin
        decision_read_address[buffer] <= window_address;
        slot_index[buffer]            <= 2'(window_address) + slot_base;
      end
    end
  end

  assign slot_write = decision_read_enable;

  // Share the buffer pins between capture writes and array reads
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer_pins
    logic sample_capture;
    logic decision_capture;

    assign sample_capture   = sample_write && capture_pair == 1'(buffer);
    assign decision_capture = decision_write && capture_pair == 1'(buffer);

    assign sample_buffer_enable[buffer]    = sample_read_enable[buffer] || sample_capture;
    assign sample_buffer_write[buffer]     = sample_capture;
    assign sample_buffer_address[buffer]   = sample_capture ? sample_write_address : sample_read_address;
    assign decision_buffer_enable[buffer]  = decision_read_enable[buffer] || decision_capture;
    assign decision_buffer_write[buffer]   = decision_capture;
    assign decision_buffer_address[buffer] = decision_capture ? decision_write_address : decision_read_address[buffer];
  end

endmodule
