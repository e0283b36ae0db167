// Random self-checking testbench for ext_mul against a schoolbook QM31 product
module ext_mul_tb #(
  parameter int MULTS = 3,
  parameter int PRODUCTS = 20000
);
  import cru_pkg::*;

  localparam int TAG_BITS = 8;
  localparam longint unsigned MODULUS = 64'h7fff_ffff;

  logic                core_clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                in_valid = 1'b0;
  logic                in_ready;
  qm_t                 in_a = '0;
  qm_t                 in_b = '0;
  logic [TAG_BITS-1:0] in_tag = '0;
  logic                out_valid;
  qm_t                 out_p;
  logic [TAG_BITS-1:0] out_tag;

  ext_mul #(.MULTS(MULTS), .TAG_BITS(TAG_BITS)) dut (.*);

  always #1 core_clk = ~core_clk;

  // Reference arithmetic
  function automatic longint unsigned mod_mul(input longint unsigned x, input longint unsigned y);
    return (x * y) % MODULUS;
  endfunction

  function automatic longint unsigned mod_add(input longint unsigned x, input longint unsigned y);
    return (x + y) % MODULUS;
  endfunction

  function automatic longint unsigned mod_sub(input longint unsigned x, input longint unsigned y);
    return (x + MODULUS - y) % MODULUS;
  endfunction

  // (a + b i)(c + d i), lanes packed as {b, a}
  function automatic logic [61:0] cm_mul(input logic [61:0] x, input logic [61:0] y);
    longint unsigned a = x[30:0];
    longint unsigned b = x[61:31];
    longint unsigned c = y[30:0];
    longint unsigned d = y[61:31];
    longint unsigned re = mod_sub(mod_mul(a, c), mod_mul(b, d));
    longint unsigned im = mod_add(mod_mul(a, d), mod_mul(b, c));
    return {im[30:0], re[30:0]};
  endfunction

  function automatic logic [61:0] cm_add(input logic [61:0] x, input logic [61:0] y);
    longint unsigned re = mod_add(64'(x[30:0]), 64'(y[30:0]));
    longint unsigned im = mod_add(64'(x[61:31]), 64'(y[61:31]));
    return {im[30:0], re[30:0]};
  endfunction

  // (x0 + x1 u)(y0 + y1 u) with u^2 = 2 + i
  function automatic qm_t qm_mul(input qm_t x, input qm_t y);
    logic [61:0] low = cm_mul(x[61:0], y[61:0]);
    logic [61:0] high = cm_mul(x[123:62], y[123:62]);
    logic [61:0] mixed = cm_add(cm_mul(x[61:0], y[123:62]), cm_mul(x[123:62], y[61:0]));
    logic [61:0] twist = cm_mul(high, {31'd1, 31'd2});
    return {mixed, cm_add(low, twist)};
  endfunction

  // Stimulus values: mostly uniform, some near 0 and p - 1
  function automatic logic [30:0] random_lane();
    int unsigned pick = $urandom_range(0, 9);
    if (pick == 0) begin
      return 31'($urandom_range(0, 3));
    end
    if (pick == 1) begin
      return 31'(MODULUS - 1 - 64'($urandom_range(0, 3)));
    end
    return 31'(64'($urandom) % MODULUS);
  endfunction

  function automatic qm_t random_element();
    qm_t element;
    for (int k = 0; k < 4; k++) begin
      element[31 * k +: 31] = random_lane();
    end
    return element;
  endfunction

  // Scoreboard
  qm_t                 expected_p [$];
  logic [TAG_BITS-1:0] expected_tag [$];
  longint              expected_cycle [$];
  longint              cycle = 0;
  longint              last_accept = -1000;
  int                  accepted = 0;
  int                  checked = 0;
  int                  errors = 0;
  int                  valid_percent = 100;
  int                  reset_edges = 0;

  task automatic report_error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Checks at every rising edge
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (in_ready !== (cycle - last_accept >= dut.INTERVAL)) begin
        report_error($sformatf("in_ready %b, %0d cycles after the last acceptance", in_ready, cycle - last_accept));
      end
      if (in_valid && in_ready) begin
        expected_p.push_back(qm_mul(in_a, in_b));
        expected_tag.push_back(in_tag);
        expected_cycle.push_back(cycle + dut.LATENCY);
        last_accept <= cycle;
        accepted++;
      end
      if (out_valid) begin
        if (expected_p.size() == 0) begin
          report_error("out_valid without a product in flight");
        end else begin
          if (cycle != expected_cycle[0]) begin
            report_error($sformatf("product due in cycle %0d", expected_cycle[0]));
          end
          if (out_p !== expected_p[0]) begin
            report_error($sformatf("out_p %h, expected %h", out_p, expected_p[0]));
          end
          if (out_tag !== expected_tag[0]) begin
            report_error($sformatf("out_tag %h, expected %h", out_tag, expected_tag[0]));
          end
          void'(expected_p.pop_front());
          void'(expected_tag.pop_front());
          void'(expected_cycle.pop_front());
          checked++;
        end
      end else if (expected_cycle.size() != 0 && cycle >= expected_cycle[0]) begin
        report_error($sformatf("product due in cycle %0d missing", expected_cycle[0]));
        void'(expected_p.pop_front());
        void'(expected_tag.pop_front());
        void'(expected_cycle.pop_front());
      end
    end else begin
      // The reset is synchronous, so state is checked from the second edge on
      if (reset_edges > 0 && (out_valid || !in_ready)) begin
        report_error("valid or busy state during reset");
      end
    end
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  // Drive between edges; operands change every cycle, so late capture shows up
  task automatic drive_cycle();
    @(negedge core_clk);
    in_valid = ($urandom_range(1, 100) <= valid_percent);
    in_a = random_element();
    in_b = random_element();
    in_tag = TAG_BITS'($urandom);
  endtask

  task automatic pulse_reset(input int cycles);
    @(negedge core_clk);
    rst_n = 1'b0;
    in_valid = 1'b0;
    repeat (cycles) @(negedge core_clk);
    expected_p.delete();
    expected_tag.delete();
    expected_cycle.delete();
    last_accept = -1000;
    @(negedge core_clk);
    rst_n = 1'b1;
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    pulse_reset(4);

    // Held valid, then random gaps, then a reset in the middle of traffic
    valid_percent = 100;
    while (accepted < PRODUCTS / 2) begin
      drive_cycle();
    end
    valid_percent = 40;
    while (accepted < 3 * PRODUCTS / 4) begin
      drive_cycle();
    end
    pulse_reset(3);
    valid_percent = 70;
    while (accepted < PRODUCTS) begin
      drive_cycle();
    end
    @(negedge core_clk);
    in_valid = 1'b0;
    repeat (dut.LATENCY + 2) @(negedge core_clk);

    if (expected_p.size() != 0) begin
      report_error($sformatf("%0d products never came out", expected_p.size()));
    end
    if (checked < PRODUCTS / 2) begin
      report_error($sformatf("only %0d products checked", checked));
    end
    if (errors == 0) begin
      $display("ext_mul MULTS=%0d INTERVAL=%0d LATENCY=%0d: PASS (%0d products)", MULTS, dut.INTERVAL, dut.LATENCY, checked);
    end else begin
      $display("ext_mul MULTS=%0d INTERVAL=%0d LATENCY=%0d: FAIL (%0d errors, %0d products)", MULTS, dut.INTERVAL, dut.LATENCY, errors, checked);
    end
    $finish;
  end

endmodule
