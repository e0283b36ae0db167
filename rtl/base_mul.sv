// Base field multiplier modulo p = 2^31 - 1
//
// We never form the 62-bit product. Because 2^31 = 1 mod p, the partial product
// a * b[j] * 2^j reduces to a rotated left by j, so the product mod p is the sum of 31
// rotated 31-bit rows. A carry-save tree whose carries wrap from bit 30 into bit 0
// reduces them to two rows, and an end-around-carry adder gives the canonical result.
module base_mul (
  input  logic         core_clk,
  input  cru_pkg::fp_t in_a,
  input  cru_pkg::fp_t in_b,
  output cru_pkg::fp_t out_p
);
  import cru_pkg::*;

  localparam int BASE_LATENCY = 3;
  localparam int ROWS = 31;
  localparam int FIRST_LEVELS = 4;

  // Rows left after a number of carry-save levels
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Levels needed to bring rows down to two
  function automatic int levels_to_two(input int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int MID_ROWS = rows_after(ROWS, FIRST_LEVELS);
  localparam int LAST_LEVELS = levels_to_two(MID_ROWS);

  // x + y mod p, canonical, by a Kogge-Stone carry tree. The carry into bit 0 is the
  // carry out of x + y + 1, which subtracts p whenever x + y >= p. Both inputs all ones
  // is the one case that would leave p, so it is cleared.
  function automatic fp_t mersenne_add(input fp_t x, input fp_t y);
    fp_t carry_gen;
    fp_t carry_prop;
    fp_t carry;
    logic wrap;
    carry_gen = x & y;
    carry_prop = x | y;
    for (int span = 1; span < 31; span = 2 * span) begin
      for (int i = 30; i >= span; i--) begin
        carry_gen[i] = carry_gen[i] | (carry_prop[i] & carry_gen[i - span]);
        carry_prop[i] = carry_prop[i] & carry_prop[i - span];
      end
    end
    wrap = carry_gen[30] | carry_prop[30];
    carry = {carry_gen[29:0] | (carry_prop[29:0] & {30{wrap}}), wrap};
    return (x ^ y ^ carry) & ~{31{(&x) & (&y)}};
  endfunction

  typedef fp_t rows_t [ROWS];

  // Carry row of a 3:2 level, rotated by one so that the top carry wraps into bit 0
  function automatic fp_t wrapped_carry(input fp_t x, input fp_t y, input fp_t z);
    fp_t carry;
    carry = (x & y) | (x & z) | (y & z);
    return {carry[29:0], carry[30]};
  endfunction

  // One carry-save level over the first count rows
  function automatic rows_t compress(input rows_t rows, input int count);
    rows_t next;
    next = rows;
    for (int g = 0; g < count / 3; g++) begin
      next[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      next[2 * g + 1] = wrapped_carry(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    for (int k = 0; k < count % 3; k++) begin
      next[2 * (count / 3) + k] = rows[3 * (count / 3) + k];
    end
    return next;
  endfunction

  // Partial products and first levels
  rows_t first_tree;
  fp_t mid [MID_ROWS];

  always_comb begin
    for (int j = 0; j < ROWS; j++) begin
      first_tree[j] = in_b[j] ? ((in_a << j) | (in_a >> (ROWS - j))) : '0;
    end
    for (int level = 0; level < FIRST_LEVELS; level++) begin
      first_tree = compress(first_tree, rows_after(ROWS, level));
    end
  end

  always_ff @(posedge core_clk) begin
    for (int r = 0; r < MID_ROWS; r++) begin
      mid[r] <= first_tree[r];
    end
  end

  // Last levels
  rows_t last_tree;

  always_comb begin
    last_tree = '{default: '0};
    for (int r = 0; r < MID_ROWS; r++) begin
      last_tree[r] = mid[r];
    end
    for (int level = 0; level < LAST_LEVELS; level++) begin
      last_tree = compress(last_tree, rows_after(MID_ROWS, level));
    end
  end

  fp_t sum_row;
  fp_t carry_row;

  always_ff @(posedge core_clk) begin
    sum_row <= last_tree[0];
    carry_row <= last_tree[1];
  end

  // Final add
  always_ff @(posedge core_clk) begin
    out_p <= mersenne_add(sum_row, carry_row);
  end

endmodule
