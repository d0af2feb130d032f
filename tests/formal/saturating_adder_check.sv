// Saturating adder properties

module saturating_adder_check (
  input logic signed [31:0] augend,
  input logic signed [31:0] addend
);

  localparam logic signed [32:0] HIGH = 33'sd2147483647;
  localparam logic signed [32:0] LOW = -33'sd2147483648;

  logic signed [31:0] sum;
  logic               overflow;
  logic signed [32:0] exact;
  logic signed [32:0] clamped;

  saturating_adder #(
    .WIDTH (32)
  ) u_adder (
    .augend   (augend),
    .addend   (addend),
    .sum      (sum),
    .overflow (overflow)
  );

  // Form the exact sum one bit wider and clamp it
  assign exact = 33'(augend) + 33'(addend);
  assign clamped = exact > HIGH ? HIGH : (exact < LOW ? LOW : exact);

  always_comb begin
    assert (sum == clamped[31:0]);
    assert (overflow == (exact != clamped));
  end

endmodule
