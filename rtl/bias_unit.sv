// Bias terms of a burst

module bias_unit (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  burst_start,
  input  logic                  burst_pair,
  input  logic [1:0][3:0][16:0] sample_sums,
  input  logic [1:0][3:0][10:0] decision_sums,
  input  logic                  bias_pair,
  output logic [3:0][1:0][20:0] bias_terms
);

  // Step through the 16 real products, three decision digits each
  logic       active;
  logic [3:0] product_index;
  logic [1:0] digit;
  logic       pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      active        <= 1'b0;
      product_index <= '0;
      digit         <= '0;
      pair          <= 1'b0;
    end else if (burst_start) begin
      active        <= 1'b1;
      product_index <= '0;
      digit         <= '0;
      pair          <= burst_pair;
    end else if (active) begin
      if (digit == 2'd2) begin
        digit         <= '0;
        product_index <= product_index + 4'd1;
        if (product_index == 4'd15) begin
          active <= 1'b0;
        end
      end else begin
        digit <= digit + 2'd1;
      end
    end
  end

  // Clock the pipeline only while a term is in flight; its registers matter
  // only in the cycle after their stage is valid, so idle cycles may hold them
  logic pipeline_busy;
  logic pipeline_clk;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_busy),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Pick the operands, SI DI + SQ DQ for the real part and SQ DI - SI DQ for the imaginary part
  logic               sample_polarization;
  logic               decision_polarization;
  logic               step_part;
  logic               step_term;
  logic [10:0]        code_sum;
  logic signed [11:0] level_sum;
  logic signed [11:0] decision_value;
  logic signed [4:0]  digit_next;
  logic signed [17:0] polarization_sum;
  logic signed [19:0] offset_next;

`ifdef AUTONOE_FAST
  // Register the selected sums ahead of the operand stage, which at 800 ps
  // has no room for the selection and the offset and level arithmetic
  logic               select_valid;
  logic [3:0]         select_index;
  logic [1:0]         select_digit;
  logic [10:0]        select_code_sum;
  logic [1:0][16:0]   select_sample_sums;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= active;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    select_index       <= product_index;
    select_digit       <= digit;
    select_code_sum    <= decision_sums[pair][{product_index[2], product_index[0]}];
    select_sample_sums <= {sample_sums[pair][{product_index[3], 1'b1}], sample_sums[pair][{product_index[3], 1'b0}]};
  end

  assign sample_polarization   = select_index[3];
  assign decision_polarization = select_index[2];
  assign step_part             = select_index[1];
  assign step_term             = select_index[0];
  assign code_sum              = select_code_sum;
`else
  assign sample_polarization   = product_index[3];
  assign decision_polarization = product_index[2];
  assign step_part             = product_index[1];
  assign step_term             = product_index[0];
  assign code_sum              = decision_sums[pair][{decision_polarization, step_term}];
`endif

  // Codes 0 to 3 stand for levels -3 to +3, so the level sum is 2C - 3 x 512
  assign level_sum      = {code_sum, 1'b0} - 12'sd1536;
  assign decision_value = (step_part && step_term) ? -level_sum : level_sum;

  always_comb begin
`ifdef AUTONOE_FAST
    case (select_digit)
`else
    case (digit)
`endif
      2'd0:    digit_next = {1'b0, decision_value[3:0]};
      2'd1:    digit_next = {1'b0, decision_value[7:4]};
      default: digit_next = {decision_value[11], decision_value[11:8]};
    endcase
  end

  // Add 3 (SI + SQ) to the bias term, because the array leaves -3 (SI + SQ)
  // out of every result
`ifdef AUTONOE_FAST
  assign polarization_sum = {select_sample_sums[0][16], select_sample_sums[0]}
                          + {select_sample_sums[1][16], select_sample_sums[1]};
`else
  assign polarization_sum = {sample_sums[pair][{sample_polarization, 1'b0}][16], sample_sums[pair][{sample_polarization, 1'b0}]}
                          + {sample_sums[pair][{sample_polarization, 1'b1}][16], sample_sums[pair][{sample_polarization, 1'b1}]};
`endif
  assign offset_next      = {{2{polarization_sum[17]}}, polarization_sum}
                          + {polarization_sum[17], polarization_sum, 1'b0};

  logic               operand_valid;
  logic [3:0]         operand_index;
  logic [1:0]         operand_digit;
  logic signed [16:0] sample_operand;
  logic signed [4:0]  digit_operand;
  logic signed [19:0] operand_offset;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
`ifdef AUTONOE_FAST
      operand_valid <= select_valid;
`else
      operand_valid <= active;
`endif
    end
  end

  always_ff @(posedge pipeline_clk) begin
`ifdef AUTONOE_FAST
    operand_index  <= select_index;
    operand_digit  <= select_digit;
    sample_operand <= select_sample_sums[step_part ^ step_term];
`else
    operand_index  <= product_index;
    operand_digit  <= digit;
    sample_operand <= sample_sums[pair][{sample_polarization, step_part ^ step_term}];
`endif
    digit_operand  <= digit_next;
    operand_offset <= offset_next;
  end

  // Multiply one digit a cycle
  logic               product_valid;
  logic [3:0]         product_step;
  logic [1:0]         product_digit;
  logic signed [21:0] product;
  logic signed [19:0] product_offset;

`ifdef AUTONOE_FAST
  // Split the multiply at the digit's second bit, so that the product of the
  // low two bits and that of the signed high three bits take one cycle and
  // their sum the next
  logic               partial_valid;
  logic [3:0]         partial_step;
  logic [1:0]         partial_digit;
  logic signed [18:0] partial_low;
  logic signed [19:0] partial_high;
  logic signed [19:0] partial_offset;

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    partial_step   <= operand_index;
    partial_digit  <= operand_digit;
    partial_low    <= sample_operand * $signed({1'b0, digit_operand[1:0]});
    partial_high   <= sample_operand * $signed(digit_operand[4:2]);
    partial_offset <= operand_offset;
    product_step   <= partial_step;
    product_digit  <= partial_digit;
    product        <= {{3{partial_low[18]}}, partial_low} + {partial_high, 2'b00};
    product_offset <= partial_offset;
  end
`else
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    product_step   <= operand_index;
    product_digit  <= operand_digit;
    product        <= sample_operand * digit_operand;
    product_offset <= operand_offset;
  end
`endif

`ifdef AUTONOE_FAST
  assign pipeline_busy = active || select_valid || operand_valid || partial_valid || product_valid;
`else
  assign pipeline_busy = active || operand_valid || product_valid;
`endif

  // Sum the digit products of a part onto the rounding constant and offset
  logic signed [30:0] part_sum;
  logic signed [30:0] part_start;
  logic signed [30:0] part_addend;
  logic signed [30:0] part_sum_next;
  logic               part_first;
  logic               part_last;

  assign part_first  = !product_step[0] && product_digit == 2'd0;
  assign part_last   = product_step[0] && product_digit == 2'd2;
  assign part_start  = {{2{product_offset[19]}}, product_offset, 9'd256};
  assign part_addend = {{9{product[21]}}, product} <<< (4 * product_digit);
  assign part_sum_next = (part_first ? part_start : part_sum) + part_addend;

  always_ff @(posedge pipeline_clk) begin
    if (product_valid) begin
      part_sum <= part_sum_next;
    end
  end

  // Store the terms for each buffer pair, so the previous burst keeps its own
  logic [1:0][3:0][1:0][20:0] bias_store;
  logic                       store_write;
  logic                       store_clk;

  assign store_write = product_valid && part_last;

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_write),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (store_write) begin
      bias_store[pair][product_step[3:2]][product_step[1]] <= part_sum_next[29:9];
    end
  end

  assign bias_terms = bias_store[bias_pair];

endmodule
