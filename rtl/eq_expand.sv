// Descriptor buffer and the point factors of the eq-table expansion
//
// Descriptor elements arrive in the order the expansion uses them and wait in a small
// FIFO. The first product of a claim is w * f(z7, q0), the second multiplies the stored
// entry by f(z8, q1), and every later product multiplies an entry e read back from the E
// shard by the level's z, so that the result stage writes the pair (e - e z, e z).
module eq_expand #(
  parameter int DEPTH = 6,
  parameter int MARGIN = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          quarter,
  input  logic                desc_valid,
  input  cru_pkg::qm_t        desc_element,
  output logic                wr_ready,
  output logic [2:0]          desc_count,
  input  logic [1:0]          desc_pop,
  input  logic                prep_first,
  output cru_pkg::qm_t        head,
  output cru_pkg::qm_t        point_factor
);
  import cru_pkg::*;

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] next_ptr;
  logic [2:0]          count_next;
  qm_t                 element [DEPTH];

  function automatic logic [PTR_BITS-1:0] advance(input logic [PTR_BITS-1:0] ptr, input logic [1:0] steps);
    logic [PTR_BITS:0] sum;
    sum = {1'b0, ptr} + (PTR_BITS + 1)'(steps);
    return (sum >= (PTR_BITS + 1)'(DEPTH)) ? PTR_BITS'(sum - DEPTH) : sum[PTR_BITS-1:0];
  endfunction

  // FIFO pointers and count
  assign count_next = desc_count + desc_valid - desc_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      desc_count <= '0;
      wr_ready <= 1'b0;
    end else begin
      if (desc_valid) begin
        write_ptr <= advance(write_ptr, 2'd1);
      end
      read_ptr <= advance(read_ptr, desc_pop);
      desc_count <= count_next;
      wr_ready <= (count_next <= 3'(DEPTH - MARGIN));
    end
  end

  // Elements, one gated bank each
  for (genvar n = 0; n < DEPTH; n++) begin : g_element
    logic element_gclk;

    clock_gate u_element_gate (
      .clk     (clk),
      .en      ((desc_valid && write_ptr == PTR_BITS'(n)) | ~rst_n),
      .test_en (scan_en),
      .gclk    (element_gclk)
    );

    qm_t value;

    always_ff @(posedge element_gclk) begin
      value <= desc_element;
    end

    assign element[n] = value;
  end

  // Point factor f(z, b), which is z for b = 1 and 1 - z for b = 0
  qm_t  next;
  qm_t  point;
  qm_t  one_minus;
  logic bit_value;

  assign next_ptr = advance(read_ptr, 2'd1);
  assign head = element[read_ptr];
  assign next = element[next_ptr];
  assign point = prep_first ? next : head;
  assign bit_value = prep_first ? quarter[0] : quarter[1];

  // 1 - z needs no adder. The negative of a nonzero lane is its complement, and only
  // lane 0 adds one.
  always_comb begin
    if (point[30:0] == 31'd0) begin
      one_minus[30:0] = 31'd1;
    end else if (point[30:0] == 31'd1) begin
      one_minus[30:0] = 31'd0;
    end else begin
      one_minus[30:0] = ~point[30:0] + 31'd1;
    end
    for (int k = 1; k < 4; k++) begin
      one_minus[31*k +: 31] = (point[31*k +: 31] == 31'd0) ? 31'd0 : ~point[31*k +: 31];
    end
  end

  assign point_factor = bit_value ? point : one_minus;

endmodule
