// Element sum or difference modulo 2^31 - 1 in one adder delay
//
// Each lane forms x + y and x + y + 1 side by side and keeps the second, less 2^31, when
// it carries out, which is x + y - p. A difference adds the complement of y, which is
// p - y, so a zero y gives the all-ones lane and the same adder reduces it. At least one
// operand of every lane must be canonical.
module qm_adder (
  input  cru_pkg::qm_t a,
  input  cru_pkg::qm_t b,
  input  logic         subtract,
  output cru_pkg::qm_t result
);

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [30:0] x;
    logic [30:0] y;
    logic [30:0] sum;
    logic [32:0] sum_plus_one;

    assign x = a[31*k +: 31];
    assign y = subtract ? ~b[31*k +: 31] : b[31*k +: 31];
    assign sum = x + y;
    assign sum_plus_one = {1'b0, x, 1'b1} + {1'b0, y, 1'b1};
    assign result[31*k +: 31] = sum_plus_one[32] ? sum_plus_one[31:1] : sum;
  end

endmodule
