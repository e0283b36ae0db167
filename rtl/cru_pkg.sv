// Element formats and partition command codes
package cru_pkg;

  localparam logic [30:0] P = 31'h7fffffff;

  // Packed element: four 31-bit lanes (a0, a1, b0, b1), lane k at [31k+30:31k]
  typedef logic [30:0] fp_t;
  typedef logic [123:0] qm_t;

  localparam qm_t QM_ZERO = '0;

  // Partition commands
  localparam logic [2:0] OP_EXPAND = 3'd1;
  localparam logic [2:0] OP_EVAL = 3'd2;
  localparam logic [2:0] OP_FOLD_EVAL = 3'd3;
  localparam logic [2:0] OP_FOLD = 3'd4;
  localparam logic [2:0] OP_GATHER = 3'd5;

  // Bus and memory format: base value k in bits [32k+30:32k], bit 32k+31 unused
  function automatic qm_t qm_from_bus(input logic [127:0] word);
    qm_t element;
    for (int k = 0; k < 4; k++) begin
      element[31*k +: 31] = word[32*k +: 31];
    end
    return element;
  endfunction

  function automatic logic [127:0] qm_to_bus(input qm_t element);
    logic [127:0] word;
    word = '0;
    for (int k = 0; k < 4; k++) begin
      word[32*k +: 31] = element[31*k +: 31];
    end
    return word;
  endfunction

endpackage
