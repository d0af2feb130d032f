// Tap bank writer

module bank_writer #(
  parameter int TAPS_PER_PASS = 4
) (
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     scan_en,
  input  logic [TAPS_PER_PASS-1:0][3:0][1:0][19:0] accumulator,
  input  logic                                     pass_done,
  input  logic [5:0]                               drain_tap_base,
  input  logic                                     drain_set,
  input  logic                                     drain_first_burst,
  input  logic                                     drain_last_burst,
  input  logic                                     drain_pair,
  output logic                                     bias_pair,
  input  logic [3:0][1:0][20:0]                    bias_terms,
  input  logic                                     frozen_set,
  input  logic                                     tap_set,
  input  logic                                     tap_read,
  input  logic [1:0]                               tap_read_bank,
  input  logic [5:0]                               tap_read_index,
  output logic                                     tap_read_done,
  output logic [63:0]                              tap_read_data,
  output logic [3:0]                               bank_enable,
  output logic [3:0]                               bank_write,
  output logic [3:0][6:0]                          bank_address,
  output logic [3:0][63:0]                         bank_write_data,
  input  logic [3:0][63:0]                         bank_read_data,
  output logic                                     accumulation_done,
  output logic                                     done_set,
  output logic [1:0][3:0]                          overflow,
  output logic                                     writer_busy
);

  localparam int P = TAPS_PER_PASS;
  localparam logic [3:0] LAST_STEP = 4'(2 * P + 1);
  localparam logic [3:0] READ_STEPS = 4'(2 * P);

  // Copy the pass results with their burst's tags
  logic                        result_clk;
  logic [P-1:0][3:0][1:0][19:0] result;
  logic [5:0]                  result_tap_base;
  logic                        result_set;
  logic                        result_first_burst;
  logic                        result_last_burst;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (pass_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result             <= accumulator;
    result_tap_base    <= drain_tap_base;
    result_set         <= drain_set;
    result_first_burst <= drain_first_burst;
    result_last_burst  <= drain_last_burst;
    bias_pair          <= drain_pair;
  end

  assign done_set = result_set;

  // Read tap k in step 2k and write it back in step 2k + 3
  logic       writing;
  logic [3:0] step;

  // Write nothing into the frozen set and keep its flags. A stop can drop the
  // swap that the first pass of the next accumulation relies on, and that
  // pass is tagged with the set that then stays frozen.
  logic result_frozen;

  assign result_frozen = result_set == frozen_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      writing           <= 1'b0;
      step              <= '0;
      accumulation_done <= 1'b0;
    end else begin
      accumulation_done <= writing && step == LAST_STEP && result_last_burst;
      if (pass_done) begin
        writing <= 1'b1;
        step    <= '0;
      end else if (writing) begin
        step <= step + 4'd1;
        if (step == LAST_STEP) begin
          writing <= 1'b0;
        end
      end
    end
  end

  assign writer_busy = writing;

  logic [6:0] read_tap;
  logic [6:0] write_tap;
  logic       read_slot;
  logic       write_slot;

  assign read_tap   = 7'(result_tap_base) + 7'(step[3:1]);
  assign write_tap  = 7'(result_tap_base) + 7'(step[3:1]) - 7'd1;
  assign read_slot  = writing && !step[0] && step < READ_STEPS && read_tap < 7'd64 && !result_first_burst;
  assign write_slot = writing && step[0] && step >= 4'd3 && write_tap < 7'd64 && !result_frozen;

  // Give idle bank cycles to tap reads
  logic       tap_pending;
  logic [1:0] tap_bank;
  logic       tap_issue;
  logic       port_busy;

  assign port_busy = writing && (!step[0] ? step < READ_STEPS : step >= 4'd3);
  assign tap_issue = tap_pending && !port_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      tap_pending   <= 1'b0;
      tap_read_done <= 1'b0;
    end else begin
      tap_read_done <= tap_issue;
      if (tap_read) begin
        tap_pending <= 1'b1;
      end else if (tap_issue) begin
        tap_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tap_issue) begin
      tap_bank <= tap_read_bank;
    end
  end

  assign tap_read_data = bank_read_data[tap_bank];

  // Drive the bank pins
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_pins
    logic tap_here;

    assign tap_here = tap_issue && tap_read_bank == 2'(bank);

    assign bank_enable[bank]  = read_slot || write_slot || tap_here;
    assign bank_write[bank]   = write_slot;
    assign bank_address[bank] = (read_slot || write_slot)
                              ? {result_set, (write_slot ? write_tap[5:0] : read_tap[5:0])}
                              : {tap_set, tap_read_index};
  end

  // Read the old value and bias the result, then add with saturation.
  // The array delivers the code sum G of each result and the bias term
  // carries the constant part, so the value written is 2G less the bias term.
  logic odd_clk;
  logic even_clk;

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (writing && step[0] && step < READ_STEPS),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (writing && !step[0] && step >= 4'd2),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  // Select the tap of each odd step, one-hot for each bank
  logic [3:0][P-1:0] value_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      value_select <= '0;
    end else if (pass_done) begin
      value_select <= {4{P'(1)}};
    end else if (writing && step[0]) begin
      for (int bank = 0; bank < 4; bank++) begin
        value_select[bank] <= value_select[bank] << 1;
      end
    end
  end

  logic [3:0][1:0] add_overflow;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_lane
    logic [63:0]      old_word;
    logic [1:0][19:0] selected;
    logic [1:0][21:0] value;
    logic [63:0]      new_word;
    logic [63:0]      write_word;

    always_comb begin
      selected = '0;
      for (int tap = 0; tap < P; tap++) begin
        selected = selected | ({40{value_select[bank][tap]}} & result[tap][bank]);
      end
    end

    // Add the first burst of an accumulation to zero, without a read
    always_ff @(posedge odd_clk) begin
      old_word <= result_first_burst ? 64'd0 : bank_read_data[bank];
      for (int part = 0; part < 2; part++) begin
        value[part] <= {selected[part][19], selected[part], 1'b0}
                     - {bias_terms[bank][part][20], bias_terms[bank][part]};
      end
    end

    for (genvar part = 0; part < 2; part++) begin : g_part
      saturating_adder #(
        .WIDTH (32)
      ) u_adder (
        .augend   (old_word[32 * part +: 32]),
        .addend   ({{10{value[part][21]}}, value[part]}),
        .sum      (new_word[32 * part +: 32]),
        .overflow (add_overflow[bank][part])
      );
    end

    always_ff @(posedge even_clk) begin
      write_word <= new_word;
    end

    assign bank_write_data[bank] = write_word;
  end

  // Keep a sticky overflow flag for each bank and set
  logic add_valid;

  assign add_valid = writing && !step[0] && step >= 4'd2 && write_tap < 7'd64;

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow <= '0;
    end else if (writing && step == 4'd0 && result_first_burst && result_tap_base == 6'd0 && !result_frozen) begin
      overflow[result_set] <= 4'd0;
    end else if (add_valid) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (add_overflow[bank][0] || add_overflow[bank][1]) begin
          overflow[result_set][bank] <= 1'b1;
        end
      end
    end
  end

endmodule
