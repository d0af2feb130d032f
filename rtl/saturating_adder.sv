// Saturating signed adder

module saturating_adder #(
  parameter int WIDTH = 32
) (
  input  logic signed [WIDTH-1:0] augend,
  input  logic signed [WIDTH-1:0] addend,
  output logic signed [WIDTH-1:0] sum,
  output logic                    overflow
);

  logic signed [WIDTH-1:0] raw_sum;
  logic                    same_sign;

  assign raw_sum = augend + addend;
  assign same_sign = augend[WIDTH-1] == addend[WIDTH-1];
  assign overflow = same_sign && (raw_sum[WIDTH-1] != augend[WIDTH-1]);

  // Clamp toward the sign of the operands
  always_comb begin
    if (!overflow) begin
      sum = raw_sum;
    end else if (augend[WIDTH-1]) begin
      sum = {1'b1, {(WIDTH-1){1'b0}}};
    end else begin
      sum = {1'b0, {(WIDTH-1){1'b1}}};
    end
  end

endmodule
