// QM31 multiplier over MULTS base multipliers
//
// An extension product is three CM31 products by Karatsuba, nine base products in all,
// which are issued over INTERVAL cycles from the operand registers and two registered
// levels of pre-adders. Products that finish early are held until the last issue group
// leaves the multipliers. Each output lane is then a signed sum of up to nine products,
// which we form in ones' complement modulo p: negation is inversion and doubling is a
// rotation, so a carry-save tree and one end-around-carry add finish the product.
module ext_mul #(
  parameter int MULTS = 3,
  parameter int TAG_BITS = 8
) (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                in_valid,
  output logic                in_ready,
  input  cru_pkg::qm_t        in_a,
  input  cru_pkg::qm_t        in_b,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output cru_pkg::qm_t        out_p,
  output logic [TAG_BITS-1:0] out_tag
);
  import cru_pkg::*;

  localparam int PRODUCTS = 9;
  localparam int INTERVAL = (PRODUCTS + MULTS - 1) / MULTS;

  // Equal to BASE_LATENCY in base_mul, and must change with it
  localparam int BASE_LATENCY = 3;

  // out_valid follows the accepting cycle by LATENCY cycles
  localparam int LATENCY = INTERVAL + BASE_LATENCY + 2;

  // Product n is piece n % 3 (ac, bd, (a + b)(c + d)) of CM31 product n / 3 (T0, T1, T2).
  // Slots are issued MULTS a cycle in this order, so that the four products that need no
  // pre-adder go first and the one behind two pre-adders goes last.
  localparam int ORDER [PRODUCTS] = '{0, 1, 3, 4, 2, 5, 6, 7, 8};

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

  // Acceptance and issue phases
  logic [LATENCY:1] stage_valid;
  logic             accept;

  assign in_ready = ~|stage_valid[INTERVAL-1:1];
  assign accept = in_valid & in_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-1:1], accept};
    end
  end

  assign out_valid = stage_valid[LATENCY];

  // Operand registers
  qm_t op_a;
  qm_t op_b;

  always_ff @(posedge core_clk) begin
    if (accept) begin
      op_a <= in_a;
      op_b <= in_b;
    end
  end

  // First pre-adders: x0 + x1 lane by lane, and a + b within x0 and x1
  fp_t x_sum [2];
  fp_t y_sum [2];
  fp_t x0_cross;
  fp_t y0_cross;
  fp_t x1_cross;
  fp_t y1_cross;

  always_ff @(posedge core_clk) begin
    x_sum[0] <= mersenne_add(op_a[30:0], op_a[92:62]);
    x_sum[1] <= mersenne_add(op_a[61:31], op_a[123:93]);
    y_sum[0] <= mersenne_add(op_b[30:0], op_b[92:62]);
    y_sum[1] <= mersenne_add(op_b[61:31], op_b[123:93]);
    x0_cross <= mersenne_add(op_a[30:0], op_a[61:31]);
    y0_cross <= mersenne_add(op_b[30:0], op_b[61:31]);
    x1_cross <= mersenne_add(op_a[92:62], op_a[123:93]);
    y1_cross <= mersenne_add(op_b[92:62], op_b[123:93]);
  end

  // Second pre-adder for T2
  fp_t x_sum_cross;
  fp_t y_sum_cross;

  always_ff @(posedge core_clk) begin
    x_sum_cross <= mersenne_add(x_sum[0], x_sum[1]);
    y_sum_cross <= mersenne_add(y_sum[0], y_sum[1]);
  end

  // Factors of every product
  fp_t factor_a [PRODUCTS];
  fp_t factor_b [PRODUCTS];

  assign factor_a[0] = op_a[30:0];
  assign factor_b[0] = op_b[30:0];
  assign factor_a[1] = op_a[61:31];
  assign factor_b[1] = op_b[61:31];
  assign factor_a[2] = x0_cross;
  assign factor_b[2] = y0_cross;
  assign factor_a[3] = op_a[92:62];
  assign factor_b[3] = op_b[92:62];
  assign factor_a[4] = op_a[123:93];
  assign factor_b[4] = op_b[123:93];
  assign factor_a[5] = x1_cross;
  assign factor_b[5] = y1_cross;
  assign factor_a[6] = x_sum[0];
  assign factor_b[6] = y_sum[0];
  assign factor_a[7] = x_sum[1];
  assign factor_b[7] = y_sum[1];
  assign factor_a[8] = x_sum_cross;
  assign factor_b[8] = y_sum_cross;

  // Base multipliers and held products
  fp_t product [PRODUCTS];
  fp_t mul_out [MULTS];

  for (genvar m = 0; m < MULTS; m++) begin : g_mult
    fp_t mul_a;
    fp_t mul_b;

    // Phase s drives slot s * MULTS + m. Phases never overlap, so an AND-OR select serves.
    always_comb begin
      mul_a = '0;
      mul_b = '0;
      for (int s = 0; s < INTERVAL; s++) begin
        if (s * MULTS + m < PRODUCTS) begin
          mul_a = mul_a | ({31{stage_valid[s + 1]}} & factor_a[ORDER[s * MULTS + m]]);
          mul_b = mul_b | ({31{stage_valid[s + 1]}} & factor_b[ORDER[s * MULTS + m]]);
        end
      end
    end

    base_mul u_base_mul (
      .core_clk(core_clk),
      .in_a(mul_a),
      .in_b(mul_b),
      .out_p(mul_out[m])
    );
  end

  for (genvar q = 0; q < PRODUCTS; q++) begin : g_slot
    if (q / MULTS < INTERVAL - 1) begin : g_held
      fp_t held;

      always_ff @(posedge core_clk) begin
        if (stage_valid[q / MULTS + BASE_LATENCY + 1]) begin
          held <= mul_out[q % MULTS];
        end
      end

      assign product[ORDER[q]] = held;
    end else begin : g_direct
      assign product[ORDER[q]] = mul_out[q % MULTS];
    end
  end

  // Output lanes as signed sums of products
  typedef fp_t terms_t [PRODUCTS];

  function automatic fp_t rotate(input fp_t value);
    return {value[29:0], value[30]};
  endfunction

  // Carry row of a 3:2 level, rotated by one so that the top carry wraps into bit 0
  function automatic fp_t wrapped_carry(input fp_t x, input fp_t y, input fp_t z);
    fp_t carry;
    carry = (x & y) | (x & z) | (y & z);
    return rotate(carry);
  endfunction

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Carry-save sum of count terms down to two rows
  function automatic terms_t reduce(input terms_t terms, input int count);
    terms_t rows;
    terms_t next;
    rows = terms;
    for (int level = 0; rows_after(count, level) > 2; level++) begin
      next = rows;
      for (int g = 0; g < rows_after(count, level) / 3; g++) begin
        next[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
        next[2 * g + 1] = wrapped_carry(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
      end
      for (int k = 0; k < rows_after(count, level) % 3; k++) begin
        next[2 * (rows_after(count, level) / 3) + k] = rows[3 * (rows_after(count, level) / 3) + k];
      end
      rows = next;
    end
    return rows;
  endfunction

  terms_t lane_terms [4];
  terms_t lane_rows [4];

  // A = T0 + (2 + i) T1 and B = T2 - T0 - T1, with products named t_piece_cm
  fp_t t00;
  fp_t t10;
  fp_t t20;
  fp_t t01;
  fp_t t11;
  fp_t t21;
  fp_t t02;
  fp_t t12;
  fp_t t22;

  assign t00 = product[0];
  assign t10 = product[1];
  assign t20 = product[2];
  assign t01 = product[3];
  assign t11 = product[4];
  assign t21 = product[5];
  assign t02 = product[6];
  assign t12 = product[7];
  assign t22 = product[8];

  always_comb begin
    lane_terms = '{default: '{default: '0}};

    // A real: t00 - t10 + 3 t01 - t11 - t21
    lane_terms[0][0] = t00;
    lane_terms[0][1] = ~t10;
    lane_terms[0][2] = t01;
    lane_terms[0][3] = rotate(t01);
    lane_terms[0][4] = ~t11;
    lane_terms[0][5] = ~t21;

    // A imaginary: t20 - t00 - t10 - t01 - 3 t11 + 2 t21
    lane_terms[1][0] = t20;
    lane_terms[1][1] = ~t00;
    lane_terms[1][2] = ~t10;
    lane_terms[1][3] = ~t01;
    lane_terms[1][4] = ~t11;
    lane_terms[1][5] = ~rotate(t11);
    lane_terms[1][6] = rotate(t21);

    // B real: t02 - t12 - t00 + t10 - t01 + t11
    lane_terms[2][0] = t02;
    lane_terms[2][1] = ~t12;
    lane_terms[2][2] = ~t00;
    lane_terms[2][3] = t10;
    lane_terms[2][4] = ~t01;
    lane_terms[2][5] = t11;

    // B imaginary: t22 - t02 - t12 - t20 + t00 + t10 - t21 + t01 + t11
    lane_terms[3][0] = t22;
    lane_terms[3][1] = ~t02;
    lane_terms[3][2] = ~t12;
    lane_terms[3][3] = ~t20;
    lane_terms[3][4] = t00;
    lane_terms[3][5] = t10;
    lane_terms[3][6] = ~t21;
    lane_terms[3][7] = t01;
    lane_terms[3][8] = t11;

    lane_rows[0] = reduce(lane_terms[0], 6);
    lane_rows[1] = reduce(lane_terms[1], 7);
    lane_rows[2] = reduce(lane_terms[2], 6);
    lane_rows[3] = reduce(lane_terms[3], 9);
  end

  // Carry-save lanes
  fp_t sum_row [4];
  fp_t carry_row [4];

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      sum_row[k] <= lane_rows[k][0];
      carry_row[k] <= lane_rows[k][1];
    end
  end

  // Result and tag
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      out_p[31 * k +: 31] <= mersenne_add(sum_row[k], carry_row[k]);
    end
  end

  // Each tag register holds for INTERVAL cycles, so one is needed every INTERVAL stages
  localparam int TAG_STAGES = (LATENCY - 1 + INTERVAL - 1) / INTERVAL;

  logic [TAG_BITS-1:0] tag_stage [TAG_STAGES];

  always_ff @(posedge core_clk) begin
    if (accept) begin
      tag_stage[0] <= in_tag;
    end
    for (int j = 1; j < TAG_STAGES; j++) begin
      if (stage_valid[j * INTERVAL]) begin
        tag_stage[j] <= tag_stage[j - 1];
      end
    end
    if (stage_valid[LATENCY - 1]) begin
      out_tag <= tag_stage[TAG_STAGES - 1];
    end
  end

endmodule
