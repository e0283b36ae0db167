// Round evaluation with pair terms, s(0) and s(2) accumulators and the sum port
//
// For a pair (lo, hi) of E and of P the products lo_E lo_P and (2 hi_E - lo_E)(2 hi_P - lo_P)
// are accumulated into s(0) and s(2) over all claims and pairs of a pass. The two
// products of a pair leave the multiplier in different cycles, so one adder serves both
// accumulators. The sum register also carries the gathered single entries.
module round_eval (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] e_data,
  input  logic [255:0] p_data,
  output cru_pkg::qm_t e_difference,
  output cru_pkg::qm_t p_difference,
  input  logic         out_acc_s0,
  input  logic         out_acc_s2,
  input  logic         head_acc_s2,
  input  cru_pkg::qm_t out_p,
  input  logic         acc_clear,
  input  logic         send_s0,
  input  logic         send_s2,
  input  logic         send_e,
  input  logic         send_p,
  output logic         sum_valid,
  output cru_pkg::qm_t sum_data
);
  import cru_pkg::*;

  // Pair terms 2 hi - lo of E and P, from words whose hi half was doubled on the way
  // into the read data registers. The fold takes hi - lo from the same subtractors.
  pair_diff u_e_diff (
    .word       (e_data),
    .difference (e_difference)
  );

  pair_diff u_p_diff (
    .word       (p_data),
    .difference (p_difference)
  );

  // Accumulators. The sum register accumulates s(0) itself, so s(0) is sent by raising
  // sum_valid and s(2) follows from its own register.
  qm_t  s2;
  qm_t  total;
  logic s2_gclk;
  logic sum_gclk;
  logic load_sum;

  // The select comes straight from the queue head register, ahead of out_valid
  qm_adder u_adder (
    .a        (head_acc_s2 ? s2 : sum_data),
    .b        (out_p),
    .subtract (1'b0),
    .result   (total)
  );
  assign load_sum = acc_clear | out_acc_s0 | send_s2 | send_e | send_p;

  clock_gate u_s2_gate (
    .clk     (clk),
    .en      (acc_clear | out_acc_s2 | ~rst_n),
    .test_en (scan_en),
    .gclk    (s2_gclk)
  );

  always_ff @(posedge s2_gclk) begin
    s2 <= acc_clear ? QM_ZERO : total;
  end

  clock_gate u_sum_gate (
    .clk     (clk),
    .en      (load_sum | ~rst_n),
    .test_en (scan_en),
    .gclk    (sum_gclk)
  );

  // A clear selects none of the sources
  always_ff @(posedge sum_gclk) begin
    sum_data <= ({124{out_acc_s0}} & total)
      | ({124{send_s2}} & s2)
      | ({124{send_e}} & qm_from_bus(e_data[127:0]))
      | ({124{send_p}} & qm_from_bus(p_data[127:0]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= send_s0 | send_s2 | send_e | send_p;
    end
  end

endmodule
