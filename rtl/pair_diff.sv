// Difference of the two halves of a table word, hi - lo or 2 hi - lo
module pair_diff (
  input  logic [255:0] word,
  input  logic         at_two,
  output cru_pkg::qm_t difference
);
  import cru_pkg::*;

  qm_t lo;
  qm_t hi;
  qm_t minuend;

  assign lo = qm_from_bus(word[127:0]);
  assign hi = qm_from_bus(word[255:128]);

  // Doubling modulo 2^31 - 1 is a one-bit rotation of each lane
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      minuend[31*k +: 31] = at_two ? {hi[31*k +: 30], hi[31*k + 30]} : hi[31*k +: 31];
    end
  end

  assign difference = qm_sub(minuend, lo);

endmodule
