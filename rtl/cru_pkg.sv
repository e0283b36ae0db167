// Field arithmetic and shared encodings
package cru_pkg;

  localparam logic [30:0] P = 31'h7fffffff;

  // Packed element: four 31-bit lanes (a0, a1, b0, b1), lane k at [31k+30:31k]
  typedef logic [30:0] fp_t;
  typedef logic [123:0] qm_t;

  localparam qm_t QM_ZERO = '0;
  localparam qm_t QM_ONE = 124'd1;

  // Partition commands
  localparam logic [2:0] OP_EXPAND = 3'd1;
  localparam logic [2:0] OP_EVAL = 3'd2;
  localparam logic [2:0] OP_FOLD_EVAL = 3'd3;
  localparam logic [2:0] OP_FOLD = 3'd4;
  localparam logic [2:0] OP_GATHER = 3'd5;

  function automatic fp_t fp_add(input fp_t a, input fp_t b);
    logic [31:0] sum;
    logic [31:0] reduced;
    sum = {1'b0, a} + {1'b0, b};
    reduced = sum - {1'b0, P};
    return (sum >= {1'b0, P}) ? reduced[30:0] : sum[30:0];
  endfunction

  function automatic fp_t fp_sub(input fp_t a, input fp_t b);
    logic [31:0] diff;
    diff = {1'b0, a} - {1'b0, b};
    return (a < b) ? (diff[30:0] + P) : diff[30:0];
  endfunction

  // a / 2: an odd value is made even by adding p first
  function automatic fp_t fp_half(input fp_t a);
    logic [31:0] even;
    even = a[0] ? ({1'b0, a} + {1'b0, P}) : {1'b0, a};
    return even[31:1];
  endfunction

  function automatic qm_t qm_add(input qm_t a, input qm_t b);
    qm_t sum;
    for (int k = 0; k < 4; k++) begin
      sum[31*k +: 31] = fp_add(a[31*k +: 31], b[31*k +: 31]);
    end
    return sum;
  endfunction

  function automatic qm_t qm_sub(input qm_t a, input qm_t b);
    qm_t diff;
    for (int k = 0; k < 4; k++) begin
      diff[31*k +: 31] = fp_sub(a[31*k +: 31], b[31*k +: 31]);
    end
    return diff;
  endfunction

  function automatic qm_t qm_dbl(input qm_t a);
    return qm_add(a, a);
  endfunction

  function automatic qm_t qm_half(input qm_t a);
    qm_t half;
    for (int k = 0; k < 4; k++) begin
      half[31*k +: 31] = fp_half(a[31*k +: 31]);
    end
    return half;
  endfunction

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
