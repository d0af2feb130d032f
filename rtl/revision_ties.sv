// Design revision ties

module revision_ties #(
  parameter logic [3:0] VALUE = 4'd0
) (
  output logic [3:0] revision
);

  // Place a tie-high and a tie-low cell for every bit and connect the one
  // that VALUE selects. Both cells stay in the layout, so that a later
  // revision can be set by moving a connection in metal alone.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign revision[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
