// Correlation array

module correlator #(
  parameter int TAPS_PER_PASS = 4
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic [1:0][255:0]                   sample_read_data,
  input  logic [1:0][63:0]                    decision_read_data,
  input  logic                                read_valid,
  input  logic                                read_pair,
  input  logic                                pass_first,
  input  logic                                pass_last,
  input  logic [1:0]                          base_slot,
  input  logic [2:0]                          lane_offset,
  input  logic [1:0]                          slot_write,
  input  logic [1:0][1:0]                     slot_index,
  output logic [TAPS_PER_PASS-1:0][3:0][1:0][19:0] accumulator,
  output logic                                pass_done,
  output logic                                correlator_busy
);

  localparam int P          = TAPS_PER_PASS;
  localparam int SPAN       = P + 7;
  localparam int LANES      = 8;
  localparam int LANE_PAIRS = 4;

  // Multiply a sample component by a two-bit code from one-hot lines
  function automatic logic [9:0] code_term(
    input logic [7:0] value,
    input logic [9:0] triple,
    input logic [2:0] code_is
  );
    return ({10{code_is[0]}} & {{2{value[7]}}, value})
         | ({10{code_is[1]}} & {value[7], value, 1'b0})
         | ({10{code_is[2]}} & triple);
  endfunction

  // Pipeline the controls
  logic            sram_valid;
  logic            sram_pair;
  logic            sram_first;
  logic            sram_last;
  logic [1:0]      sram_base_slot;
  logic [2:0]      sram_lane_offset;
  logic [1:0]      sram_slot_write;
  logic [1:0][1:0] sram_slot_index;
  logic            word_valid;
  logic            word_first;
  logic            word_last;
  logic [1:0]      word_base_slot;
  logic [2:0]      word_lane_offset;
  logic            operand_valid;
  logic            operand_first;
  logic            operand_last;
  logic            product_valid;
  logic            product_first;
  logic            product_last;
  logic            sum_valid;
  logic            sum_first;
  logic            sum_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_valid      <= 1'b0;
      sram_slot_write <= '0;
      word_valid      <= 1'b0;
      operand_valid   <= 1'b0;
      product_valid   <= 1'b0;
      sum_valid       <= 1'b0;
      pass_done       <= 1'b0;
    end else begin
      sram_valid      <= read_valid;
      sram_slot_write <= slot_write;
      word_valid      <= sram_valid;
      operand_valid   <= word_valid;
      product_valid   <= operand_valid;
      sum_valid       <= product_valid;
      pass_done       <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge clk) begin
    sram_pair        <= read_pair;
    sram_first       <= pass_first;
    sram_last        <= pass_last;
    sram_base_slot   <= base_slot;
    sram_lane_offset <= lane_offset;
    sram_slot_index  <= slot_index;
    word_first       <= sram_first;
    word_last        <= sram_last;
    word_base_slot   <= sram_base_slot;
    word_lane_offset <= sram_lane_offset;
    operand_first    <= word_first;
    operand_last     <= word_last;
    product_first    <= operand_first;
    product_last     <= operand_last;
    sum_first        <= product_first;
    sum_last         <= product_last;
  end

  assign correlator_busy = sram_valid || word_valid || operand_valid || product_valid || sum_valid || pass_done;

  // Register the sample word beside the buffers (stage 1)
  logic         sample_clk;
  logic [255:0] sample_word;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sram_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_word <= sample_read_data[sram_pair];
  end

  // Write the decision window, one slot for each word address modulo four (stage 1)
  logic [3:0][63:0] window;

  for (genvar slot = 0; slot < 4; slot++) begin : g_window
    logic        window_clk;
    logic        from_first;
    logic        from_second;
    logic [63:0] slot_word;

    assign from_first  = sram_slot_write[0] && sram_slot_index[0] == 2'(slot);
    assign from_second = sram_slot_write[1] && sram_slot_index[1] == 2'(slot);

    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (from_first || from_second),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      slot_word <= from_first ? decision_read_data[0] : decision_read_data[1];
    end

    assign window[slot] = slot_word;
  end

  // Form the sample operands x and 3x (stage 2)
  logic [LANES-1:0][1:0][1:0][7:0] operand_value;
  logic [LANES-1:0][1:0][1:0][9:0] operand_triple;
  logic                            operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int polarization = 0; polarization < 2; polarization++) begin
        for (int component = 0; component < 2; component++) begin
          operand_value[lane][polarization][component] <= sample_word[32 * lane + 16 * polarization + 8 * component +: 8];
          operand_triple[lane][polarization][component] <= {{2{sample_word[32 * lane + 16 * polarization + 8 * component + 7]}}, sample_word[32 * lane + 16 * polarization + 8 * component +: 8]}
                                                         + {sample_word[32 * lane + 16 * polarization + 8 * component + 7], sample_word[32 * lane + 16 * polarization + 8 * component +: 8], 1'b0};
        end
      end
    end
  end

  // Shift the decision span out of the window and decode it (stage 2).
  // The code lines are registered once for each sample polarization, which
  // halves their fan-out into the products.
  logic [191:0]                window_view;
  logic [8*SPAN-1:0]           span_codes;
  logic [1:0][SPAN-1:0][3:0]   operand_is_one;
  logic [1:0][SPAN-1:0][3:0]   operand_is_two;
  logic [1:0][SPAN-1:0][3:0]   operand_is_three;
  logic [1:0][SPAN-1:0][1:0]   operand_is_zero;

  assign window_view = {window[word_base_slot + 2'd2], window[word_base_slot + 2'd1], window[word_base_slot]};
  assign span_codes  = window_view[8 * word_lane_offset +: 8 * SPAN];

  always_ff @(posedge operand_clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int position = 0; position < SPAN; position++) begin
        for (int dimension = 0; dimension < 4; dimension++) begin
          operand_is_one[copy][position][dimension]   <= span_codes[8 * position + 2 * dimension +: 2] == 2'd1;
          operand_is_two[copy][position][dimension]   <= span_codes[8 * position + 2 * dimension +: 2] == 2'd2;
          operand_is_three[copy][position][dimension] <= span_codes[8 * position + 2 * dimension +: 2] == 2'd3;
        end
        for (int polarization = 0; polarization < 2; polarization++) begin
          operand_is_zero[copy][position][polarization] <= span_codes[8 * position + 4 * polarization + 2 +: 2] == 2'd0;
        end
      end
    end
  end

  // Form the complex products and sum lane pairs (stage 3).
  // A level is 2c - 3 for code c, so the real part of s conj(d) is
  // 2 (sI cI + sQ cQ) - 3 (sI + sQ) and the imaginary part is
  // 2 (sQ cI + sI (3 - cQ)) - 3 (sI + sQ). The array sums the code products
  // alone, and the bias term takes the constant part, which depends on the
  // burst's sample sum only.
  logic [P-1:0][3:0][LANES-1:0][3:0][9:0]       term;
  logic [P-1:0][3:0][1:0][LANE_PAIRS-1:0][11:0] product_sum;
  logic [P-1:0][3:0][1:0][LANE_PAIRS-1:0][11:0] product_sum_next;
  logic                                         product_clk;

  always_comb begin
    for (int tap = 0; tap < P; tap++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          // Bank 2a + b pairs sample polarization a with decision polarization b
          term[tap][bank][lane][0] = code_term(operand_value[lane][bank / 2][0],
                                               operand_triple[lane][bank / 2][0],
                                               {operand_is_three[bank / 2][lane + P - 1 - tap][2 * (bank % 2)],
                                                operand_is_two[bank / 2][lane + P - 1 - tap][2 * (bank % 2)],
                                                operand_is_one[bank / 2][lane + P - 1 - tap][2 * (bank % 2)]});
          term[tap][bank][lane][1] = code_term(operand_value[lane][bank / 2][1],
                                               operand_triple[lane][bank / 2][1],
                                               {operand_is_three[bank / 2][lane + P - 1 - tap][2 * (bank % 2) + 1],
                                                operand_is_two[bank / 2][lane + P - 1 - tap][2 * (bank % 2) + 1],
                                                operand_is_one[bank / 2][lane + P - 1 - tap][2 * (bank % 2) + 1]});
          term[tap][bank][lane][2] = code_term(operand_value[lane][bank / 2][1],
                                               operand_triple[lane][bank / 2][1],
                                               {operand_is_three[bank / 2][lane + P - 1 - tap][2 * (bank % 2)],
                                                operand_is_two[bank / 2][lane + P - 1 - tap][2 * (bank % 2)],
                                                operand_is_one[bank / 2][lane + P - 1 - tap][2 * (bank % 2)]});
          term[tap][bank][lane][3] = code_term(operand_value[lane][bank / 2][0],
                                               operand_triple[lane][bank / 2][0],
                                               {operand_is_zero[bank / 2][lane + P - 1 - tap][bank % 2],
                                                operand_is_one[bank / 2][lane + P - 1 - tap][2 * (bank % 2) + 1],
                                                operand_is_two[bank / 2][lane + P - 1 - tap][2 * (bank % 2) + 1]});
        end

        for (int part = 0; part < 2; part++) begin
          for (int lane_pair = 0; lane_pair < LANE_PAIRS; lane_pair++) begin
            product_sum_next[tap][bank][part][lane_pair] =
                {{2{term[tap][bank][2 * lane_pair][2 * part][9]}}, term[tap][bank][2 * lane_pair][2 * part]}
              + {{2{term[tap][bank][2 * lane_pair][2 * part + 1][9]}}, term[tap][bank][2 * lane_pair][2 * part + 1]}
              + {{2{term[tap][bank][2 * lane_pair + 1][2 * part][9]}}, term[tap][bank][2 * lane_pair + 1][2 * part]}
              + {{2{term[tap][bank][2 * lane_pair + 1][2 * part + 1][9]}}, term[tap][bank][2 * lane_pair + 1][2 * part + 1]};
          end
        end
      end
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum <= product_sum_next;
  end

  // Sum over the eight symbol positions (stage 4)
  logic [P-1:0][3:0][1:0][13:0] position_sum;
  logic                         position_clk;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    for (int tap = 0; tap < P; tap++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int part = 0; part < 2; part++) begin
          position_sum[tap][bank][part] <= {{2{product_sum[tap][bank][part][0][11]}}, product_sum[tap][bank][part][0]}
                                         + {{2{product_sum[tap][bank][part][1][11]}}, product_sum[tap][bank][part][1]}
                                         + {{2{product_sum[tap][bank][part][2][11]}}, product_sum[tap][bank][part][2]}
                                         + {{2{product_sum[tap][bank][part][3][11]}}, product_sum[tap][bank][part][3]};
        end
      end
    end
  end

  // Accumulate the pass, restarting at its first word (stage 5)
  logic accumulator_clk;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int tap = 0; tap < P; tap++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int part = 0; part < 2; part++) begin
          if (sum_first) begin
            accumulator[tap][bank][part] <= {{6{position_sum[tap][bank][part][13]}}, position_sum[tap][bank][part]};
          end else begin
            accumulator[tap][bank][part] <= accumulator[tap][bank][part]
                                          + {{6{position_sum[tap][bank][part][13]}}, position_sum[tap][bank][part]};
          end
        end
      end
    end
  end

endmodule
