// Burst capture

module capture (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  eq_sample_valid,
  input  logic [255:0]          eq_sample_data,
  input  logic                  eq_decision_valid,
  input  logic [63:0]           eq_decision_data,
  input  logic                  eq_grant,
  output logic                  eq_request,
  input  logic                  run,
  input  logic [9:0]            delay,
  input  logic                  capture_pair,
  input  logic                  capture_pair_free,
  output logic                  sample_write,
  output logic [5:0]            sample_write_address,
  output logic [255:0]          sample_write_data,
  output logic                  decision_write,
  output logic [6:0]            decision_write_address,
  output logic [63:0]           decision_write_data,
  output logic [1:0][3:0][16:0] sample_sums,
  output logic [1:0][3:0][10:0] decision_sums,
  output logic                  burst_captured,
  output logic                  capture_busy,
  output logic                  stream_error
);

  localparam int SAMPLE_WORDS   = 64;
  localparam int DECISION_WORDS = 72;
  localparam int SUM_FIRST_WORD = 6;
  localparam int SUM_LAST_WORD  = 69;

  // Register the stream pins
  logic         sample_valid_q;
  logic         decision_valid_q;
  logic         grant_q;
  logic         request_at_pin;
  logic [255:0] sample_data_q;
  logic [63:0]  decision_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid_q   <= 1'b0;
      decision_valid_q <= 1'b0;
      grant_q          <= 1'b0;
      request_at_pin   <= 1'b0;
    end else begin
      sample_valid_q   <= eq_sample_valid;
      decision_valid_q <= eq_decision_valid;
      grant_q          <= eq_grant;
      request_at_pin   <= eq_request;
    end
  end

  // Track the granted burst
  logic       in_burst;
  logic [6:0] sample_count;
  logic [6:0] word_count;
  logic [7:0] skip_remaining;
  logic [2:0] rotation;
  logic [8:0] quiet_remaining;
  logic       drain_first;
  logic       drain_second;

  logic grant_accept;
  logic sample_accept;
  logic decision_accept;
  logic decision_store;
  logic samples_complete;
  logic words_complete;
  logic burst_complete;

  assign grant_accept     = grant_q && request_at_pin && !in_burst;
  assign samples_complete = sample_count == 7'(SAMPLE_WORDS);
  assign words_complete   = word_count == 7'(DECISION_WORDS);
  assign sample_accept    = sample_valid_q && in_burst && !samples_complete;
  assign decision_accept  = decision_valid_q && in_burst && !words_complete;
  assign decision_store   = decision_accept && (skip_remaining == 8'd0);

  assign burst_complete = in_burst
                       && (samples_complete || (sample_accept && sample_count == 7'(SAMPLE_WORDS - 1)))
                       && (words_complete || (decision_store && word_count == 7'(DECISION_WORDS - 1)));

  always_ff @(posedge clk) begin
    if (reset) begin
      in_burst        <= 1'b0;
      sample_count    <= '0;
      word_count      <= '0;
      skip_remaining  <= '0;
      rotation        <= '0;
      quiet_remaining <= 9'd511;
      drain_first     <= 1'b0;
      drain_second    <= 1'b0;
      eq_request      <= 1'b0;
      stream_error    <= 1'b0;
    end else begin
      // Count down the quiet time after reset
      if (quiet_remaining != 9'd0) begin
        quiet_remaining <= quiet_remaining - 9'd1;
      end

      // Open a burst on a valid grant
      if (grant_accept) begin
        in_burst       <= 1'b1;
        sample_count   <= '0;
        word_count     <= '0;
        skip_remaining <= 8'((11'(delay) + 11'd7) >> 3);
        rotation       <= delay[2:0];
      end else if (burst_complete) begin
        in_burst <= 1'b0;
      end

      if (sample_accept) begin
        sample_count <= sample_count + 7'd1;
      end

      // Skip the leading delay, then count buffer words
      if (decision_accept) begin
        if (skip_remaining != 8'd0) begin
          skip_remaining <= skip_remaining - 8'd1;
        end else begin
          word_count <= word_count + 7'd1;
        end
      end

      // Hold off the buffer hand-over until the sums have settled
      drain_first  <= burst_complete;
      drain_second <= drain_first;

      eq_request <= run
                 && quiet_remaining == 9'd0
                 && capture_pair_free
                 && !capture_busy
                 && !grant_accept;

      stream_error <= (grant_q && !grant_accept)
                   || (sample_valid_q && !sample_accept)
                   || (decision_valid_q && !decision_accept);
    end
  end

  assign capture_busy   = in_burst || drain_first || drain_second;
  assign burst_captured = drain_second;

  // Register the stream data
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (grant_q || in_burst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sample_data_q   <= eq_sample_data;
    decision_data_q <= eq_decision_data;
  end

  // Keep the previous decision beat for the rotation
  logic        carry_clk;
  logic [63:0] carry;

  clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (decision_accept),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= decision_data_q;
  end

  // Rotate by the delay within a beat
  logic [127:0] joined_beats;
  logic [3:0]   shift_lanes;

  assign joined_beats = {decision_data_q, carry};
  assign shift_lanes  = (rotation == 3'd0) ? 4'd8 : {1'b0, rotation};

  // Register the buffer word before the write and its code sums
  logic        word_clk;
  logic [63:0] decision_word;
  logic [6:0]  decision_word_address;
  logic        code_sum_valid;
  logic        code_sum_first;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (decision_store),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    decision_word         <= joined_beats[8 * shift_lanes +: 64];
    decision_word_address <= word_count;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_write <= 1'b0;
      code_sum_valid <= 1'b0;
      code_sum_first <= 1'b0;
    end else begin
      decision_write <= decision_store;
      code_sum_valid <= decision_store
                     && word_count >= 7'(SUM_FIRST_WORD)
                     && word_count <= 7'(SUM_LAST_WORD);
      code_sum_first <= word_count == 7'(SUM_FIRST_WORD);
    end
  end

  assign decision_write_data    = decision_word;
  assign decision_write_address = decision_word_address;
  assign sample_write           = sample_accept;
  assign sample_write_address   = sample_count[5:0];
  assign sample_write_data      = sample_data_q;

  // Sum the samples of a beat and the codes of a word
  logic             sample_sum_valid;
  logic             sample_sum_first;
  logic [3:0][10:0] beat_sample_sum;
  logic [3:0][10:0] beat_sample_sum_next;
  logic [3:0][4:0]  word_code_sum;

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      beat_sample_sum_next[component] = '0;
      word_code_sum[component]        = '0;
      for (int lane = 0; lane < 8; lane++) begin
        beat_sample_sum_next[component] = beat_sample_sum_next[component]
          + {{3{sample_data_q[32 * lane + 8 * component + 7]}}, sample_data_q[32 * lane + 8 * component +: 8]};
        word_code_sum[component] = word_code_sum[component]
          + {3'b000, decision_word[8 * lane + 2 * component +: 2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_sum_valid <= 1'b0;
      sample_sum_first <= 1'b0;
    end else begin
      sample_sum_valid <= sample_accept;
      sample_sum_first <= sample_count == 7'd0;
    end
  end

  logic beat_sum_clk;

  clock_gate u_beat_sum_gate (
    .clk         (clk),
    .enable      (sample_accept),
    .test_enable (scan_en),
    .gated_clk   (beat_sum_clk)
  );

  always_ff @(posedge beat_sum_clk) begin
    beat_sample_sum <= beat_sample_sum_next;
  end

  // Accumulate the burst sums for each buffer pair
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair_sums
    logic             sample_sum_clk;
    logic             code_sum_clk;
    logic [3:0][16:0] pair_sample_sums;
    logic [3:0][10:0] pair_decision_sums;

    clock_gate u_sample_sum_gate (
      .clk         (clk),
      .enable      (sample_sum_valid && capture_pair == 1'(pair)),
      .test_enable (scan_en),
      .gated_clk   (sample_sum_clk)
    );

    clock_gate u_code_sum_gate (
      .clk         (clk),
      .enable      (code_sum_valid && capture_pair == 1'(pair)),
      .test_enable (scan_en),
      .gated_clk   (code_sum_clk)
    );

    for (genvar component = 0; component < 4; component++) begin : g_component
      always_ff @(posedge sample_sum_clk) begin
        if (sample_sum_first) begin
          pair_sample_sums[component] <= {{6{beat_sample_sum[component][10]}}, beat_sample_sum[component]};
        end else begin
          pair_sample_sums[component] <= pair_sample_sums[component]
            + {{6{beat_sample_sum[component][10]}}, beat_sample_sum[component]};
        end
      end

      always_ff @(posedge code_sum_clk) begin
        if (code_sum_first) begin
          pair_decision_sums[component] <= {6'd0, word_code_sum[component]};
        end else begin
          pair_decision_sums[component] <= pair_decision_sums[component]
            + {6'd0, word_code_sum[component]};
        end
      end
    end

    assign sample_sums[pair]   = pair_sample_sums;
    assign decision_sums[pair] = pair_decision_sums;
  end

endmodule
