// Bias terms of a burst

module bias_unit (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  burst_start,
  input  logic                  burst_pair,
  input  logic [1:0][3:0][16:0] sample_sums,
  input  logic [1:0][3:0][10:0] decision_sums,
  input  logic                  bias_pair,
  output logic [3:0][1:0][19:0] bias_terms
);

  // Step through the 16 real products: bank, part, then term
  logic       active;
  logic [3:0] step;
  logic       pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      step   <= '0;
      pair   <= 1'b0;
    end else if (burst_start) begin
      active <= 1'b1;
      step   <= '0;
      pair   <= burst_pair;
    end else if (active) begin
      step <= step + 4'd1;
      if (step == 4'd15) begin
        active <= 1'b0;
      end
    end
  end

  // Operands: the real part takes SI DI + SQ DQ, the imaginary part SQ DI - SI DQ
  logic               sample_polarization;
  logic               decision_polarization;
  logic               step_part;
  logic               step_term;
  logic               sample_component;
  logic [10:0]        code_sum;
  logic signed [11:0] level_sum;
  logic signed [16:0] sample_next;
  logic signed [11:0] decision_next;

  assign sample_polarization   = step[3];
  assign decision_polarization = step[2];
  assign step_part             = step[1];
  assign step_term             = step[0];
  assign sample_component      = step_part ^ step_term;
  assign code_sum              = decision_sums[pair][{decision_polarization, step_term}];
  assign sample_next           = sample_sums[pair][{sample_polarization, sample_component}];

  // Codes 0 to 3 stand for levels -3 to +3, so the level sum is 2C - 3 x 512
  assign level_sum     = {code_sum, 1'b0} - 12'sd1536;
  assign decision_next = (step_part && step_term) ? -level_sum : level_sum;

  logic               operand_valid;
  logic [3:0]         operand_step;
  logic signed [16:0] sample_operand;
  logic signed [11:0] decision_operand;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    operand_step     <= step;
    sample_operand   <= sample_next;
    decision_operand <= decision_next;
  end

  // Multiply in two halves of the decision operand
  logic signed [5:0]  decision_high;
  logic signed [6:0]  decision_low;
  logic               product_valid;
  logic [3:0]         product_step;
  logic signed [22:0] high_product;
  logic signed [22:0] low_product;

  assign decision_high = decision_operand[11:6];
  assign decision_low  = {1'b0, decision_operand[5:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_step <= operand_step;
    high_product <= sample_operand * decision_high;
    low_product  <= sample_operand * decision_low;
  end

  // Sum the two products of a part with the rounding constant
  logic signed [29:0] part_sum;
  logic signed [29:0] part_sum_next;

  assign part_sum_next = (product_step[0] ? part_sum : 30'sd256)
                       + {{1{high_product[22]}}, high_product, 6'd0}
                       + {{7{low_product[22]}}, low_product};

  always_ff @(posedge clk) begin
    if (product_valid) begin
      part_sum <= part_sum_next;
    end
  end

  // Terms for each buffer pair, so the previous burst keeps its own
  logic [1:0][3:0][1:0][19:0] bias_store;

  always_ff @(posedge clk) begin
    if (product_valid && product_step[0]) begin
      bias_store[pair][product_step[3:2]][product_step[1]] <= part_sum_next[28:9];
    end
  end

  assign bias_terms = bias_store[bias_pair];

endmodule
