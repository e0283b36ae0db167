// Difference hi - lo of the two halves of a table word
module pair_diff (
  input  logic [255:0] word,
  output cru_pkg::qm_t difference
);
  import cru_pkg::*;

  qm_adder u_adder (
    .a        (qm_from_bus(word[255:128])),
    .b        (qm_from_bus(word[127:0])),
    .subtract (1'b1),
    .result   (difference)
  );

endmodule
