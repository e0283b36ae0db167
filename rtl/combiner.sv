// Round-sum combiner and running claim
// The two sum beats of each partition are caught in their own slots, so the four partitions may
// deliver in the same cycle or apart, and one modular adder forms the total in three steps. The same
// adder keeps the running claim: C starts as sum w_i v_i, and after each challenge it becomes
// s_k(r_k) = s0 + r (b + c r) with s1 = C - s0, c = (s0 - 2 s1 + s2) / 2 and b = s1 - s0 - c, using
// two products on the tail unit's multiplier. Rounds 8 and 9 send the tail unit's sums, and after
// round 9 C is compared with the tail unit's check sum.
module combiner (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              job_start,
  input  logic [3:0]        job_tag,
  input  logic [3:0]        sum_valid,
  input  logic [3:0][123:0] sum_data,
  input  logic              gather_mode,
  output logic              gather_valid,
  output logic [5:0]        gather_addr,
  output cru_pkg::qm_t      gather_data,
  input  logic              desc_valid,
  input  logic              desc_weight,
  input  logic [127:0]      desc_data,
  output logic              desc_taken,
  input  logic              tail_send,
  input  cru_pkg::qm_t      tail_s0,
  input  cru_pkg::qm_t      tail_s2,
  input  logic              check_start,
  input  cru_pkg::qm_t      check_sum,
  output logic              check_done,
  output logic              check_error,
  input  logic              chal_valid,
  input  cru_pkg::qm_t      challenge,
  output logic              round_sent,
  output cru_pkg::qm_t      claim,
  output logic              rs_valid,
  output logic              rs_first,
  output logic [127:0]      rs_data,
  input  logic              rs_ready,
  output logic              mul_req,
  output cru_pkg::qm_t      mul_a,
  output cru_pkg::qm_t      mul_b,
  input  logic              mul_grant,
  input  logic              mul_done,
  input  cru_pkg::qm_t      mul_product
);

  import cru_pkg::*;

  // Adder steps: three for a round total, eleven for a claim update
  localparam logic [3:0] STEP_IDLE = 4'd0;
  localparam logic [3:0] STEP_SUM1 = 4'd1;
  localparam logic [3:0] STEP_SUM2 = 4'd2;
  localparam logic [3:0] STEP_SUM3 = 4'd3;
  localparam logic [3:0] STEP_S1 = 4'd4;
  localparam logic [3:0] STEP_S0_S2 = 4'd5;
  localparam logic [3:0] STEP_LESS_S1 = 4'd6;
  localparam logic [3:0] STEP_LESS_S1_AGAIN = 4'd7;
  localparam logic [3:0] STEP_S1_LESS_S0 = 4'd8;
  localparam logic [3:0] STEP_B = 4'd9;
  localparam logic [3:0] STEP_MUL_CR = 4'd10;
  localparam logic [3:0] STEP_ADD_CR = 4'd11;
  localparam logic [3:0] STEP_MUL_R = 4'd12;
  localparam logic [3:0] STEP_NEW_C = 4'd13;

  logic [3:0][123:0] slot_s0;
  logic [3:0][123:0] slot_s2;
  logic [3:0]        full_s0;
  logic [3:0]        full_s2;
  logic [3:0]        parity;
  logic [3:0][3:0]   gather_count;
  logic [3:0]        gather_part;

  logic [3:0]        step;
  logic              beat;
  logic              sending;
  logic              tail_pending;
  logic              first_pending;
  logic              weight_pending;
  logic [3:0]        in_flight;
  logic              check_pending;
  logic              beat_ready;
  logic              start_sum;
  logic              start_update;
  logic              rs_valid_q;
  logic              claim_load;
  logic              temp_load;
  logic              coeff_load;
  qm_t               desc_value;

  qm_t               s0;
  qm_t               temp;
  qm_t               coeff;
  qm_t               alu_a;
  qm_t               alu_b;
  logic              alu_subtract;
  logic [4:0]        select_a;
  logic [7:0]        select_b;
  logic [3:0]        step_next;
  qm_t               alu_out;
  qm_t               slot1;
  qm_t               slot2;
  qm_t               slot3;

  function automatic logic [127:0] with_tag(input qm_t value, input logic [3:0] tag);
    logic [127:0] word;
    word = qm_to_bus(value);
    for (int t = 0; t < 4; t++) begin
      word[32*t+31] = tag[t];
    end
    return word;
  endfunction

  // Halving modulo 2^31 - 1 is a rotation of each lane by one bit
  function automatic qm_t lanes_half(input qm_t value);
    qm_t half;
    for (int k = 0; k < 4; k++) begin
      half[31*k +: 31] = {value[31*k], value[31*k+1 +: 30]};
    end
    return half;
  endfunction

  // Partition beats into slots, s(0) first; in a gather every beat lands in slot_s0
  for (genvar q = 0; q < 4; q++) begin : g_slot
    reg_bank #(
      .WIDTH (124)
    ) u_s0 (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (sum_valid[q] && (gather_mode || !parity[q])),
      .d       (sum_data[q]),
      .q       (slot_s0[q])
    );

    reg_bank #(
      .WIDTH (124)
    ) u_s2 (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (sum_valid[q] && !gather_mode && parity[q]),
      .d       (sum_data[q]),
      .q       (slot_s2[q])
    );
  end

  assign beat_ready = beat ? (full_s2 == 4'b1111) : (full_s0 == 4'b1111);
  assign start_sum = (step == STEP_IDLE) && !sending && !tail_pending && beat_ready && !weight_pending &&
                     (in_flight == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      full_s0 <= 4'b0000;
      full_s2 <= 4'b0000;
      parity <= 4'b0000;
    end else begin
      if (start_sum && !beat) begin
        full_s0 <= 4'b0000;
      end
      if (start_sum && beat) begin
        full_s2 <= 4'b0000;
      end
      for (int q = 0; q < 4; q++) begin
        if (sum_valid[q] && !gather_mode && !parity[q]) begin
          full_s0[q] <= 1'b1;
        end
        if (sum_valid[q] && !gather_mode && parity[q]) begin
          full_s2[q] <= 1'b1;
        end
        if (sum_valid[q] && !gather_mode) begin
          parity[q] <= ~parity[q];
        end
      end
    end
  end

  // Gathered entries go to the tail unit's memory a cycle later, partition q at 16q
  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      gather_valid <= 1'b0;
      gather_count <= '0;
    end else begin
      gather_valid <= gather_mode && (sum_valid != 4'b0000);
      gather_part <= sum_valid;
      for (int q = 0; q < 4; q++) begin
        if (gather_mode && sum_valid[q]) begin
          gather_addr <= {2'(q), gather_count[q]};
          gather_count[q] <= gather_count[q] + 4'd1;
        end
      end
    end
  end

  assign gather_data = ({124{gather_part[0]}} & slot_s0[0]) | ({124{gather_part[1]}} & slot_s0[1]) |
                       ({124{gather_part[2]}} & slot_s0[2]) | ({124{gather_part[3]}} & slot_s0[3]);

  // The adder and its operands
  assign slot1 = beat ? slot_s2[1] : slot_s0[1];
  assign slot2 = beat ? slot_s2[2] : slot_s0[2];
  assign slot3 = beat ? slot_s2[3] : slot_s0[3];

  // Operand selects, one-hot and registered with the step
  function automatic logic [13:0] selects(input logic [3:0] at);
    logic [4:0] a;
    logic [7:0] b;
    logic       minus;
    a = 5'b00001;
    b = 8'b00000001;
    minus = 1'b0;
    case (at)
      STEP_SUM1: begin
        a = 5'b00010;
        b = 8'b00000010;
      end
      STEP_SUM2: begin
        a = 5'b00100;
        b = 8'b00000100;
      end
      STEP_SUM3: begin
        a = 5'b00100;
        b = 8'b00001000;
      end
      STEP_S1: begin
        b = 8'b00010000;
        minus = 1'b1;
      end
      STEP_S0_S2: begin
        a = 5'b10000;
        b = 8'b00100000;
      end
      STEP_LESS_S1: begin
        a = 5'b01000;
        b = 8'b01000000;
        minus = 1'b1;
      end
      STEP_LESS_S1_AGAIN: begin
        a = 5'b01000;
        b = 8'b01000000;
        minus = 1'b1;
      end
      STEP_S1_LESS_S0: begin
        a = 5'b00100;
        b = 8'b00010000;
        minus = 1'b1;
      end
      STEP_B: begin
        a = 5'b00100;
        b = 8'b10000000;
        minus = 1'b1;
      end
      STEP_ADD_CR: begin
        a = 5'b00100;
      end
      STEP_NEW_C: begin
        a = 5'b10000;
      end
      default: begin
      end
    endcase
    return {minus, b, a};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      {alu_subtract, select_b, select_a} <= selects(STEP_IDLE);
    end else begin
      {alu_subtract, select_b, select_a} <= selects(step_next);
    end
  end

  // a: C, slot 0, temp, 2c, s0; b: product, slots 1 to 3, s0, s2, temp, c
  assign alu_a = ({124{select_a[0]}} & claim) | ({124{select_a[1]}} & (beat ? slot_s2[0] : slot_s0[0])) |
                 ({124{select_a[2]}} & temp) | ({124{select_a[3]}} & coeff) | ({124{select_a[4]}} & s0);
  assign alu_b = ({124{select_b[0]}} & mul_product) | ({124{select_b[1]}} & slot1) |
                 ({124{select_b[2]}} & slot2) | ({124{select_b[3]}} & slot3) | ({124{select_b[4]}} & s0) |
                 ({124{select_b[5]}} & qm_from_bus(rs_data)) | ({124{select_b[6]}} & temp) |
                 ({124{select_b[7]}} & lanes_half(coeff));

  qm_adder u_adder (
    .a        (alu_a),
    .b        (alu_b),
    .subtract (alu_subtract),
    .result   (alu_out)
  );

  // Step sequence
  assign start_update = (step == STEP_IDLE) && chal_valid;

  always_comb begin
    step_next = step;
    case (step)
      STEP_IDLE: begin
        if (start_update) begin
          step_next = STEP_S1;
        end else if (start_sum) begin
          step_next = STEP_SUM1;
        end
      end
      STEP_SUM3: begin
        step_next = STEP_IDLE;
      end
      STEP_MUL_CR: begin
        if (mul_grant) begin
          step_next = STEP_ADD_CR;
        end
      end
      STEP_ADD_CR: begin
        if (mul_done) begin
          step_next = STEP_MUL_R;
        end
      end
      STEP_MUL_R: begin
        if (mul_grant) begin
          step_next = STEP_NEW_C;
        end
      end
      STEP_NEW_C: begin
        if (mul_done) begin
          step_next = STEP_IDLE;
        end
      end
      default: begin
        step_next = step + 4'd1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      step <= STEP_IDLE;
    end else begin
      step <= step_next;
    end
  end

  // Adder destinations; c = coeff / 2 is folded into the b step, and coeff keeps 2c
  assign claim_load = !rst_n || job_start || ((step == STEP_IDLE || step == STEP_NEW_C) && mul_done);
  assign temp_load = (step == STEP_IDLE && desc_valid && !desc_weight) || step == STEP_SUM1 || step == STEP_SUM2 ||
                     step == STEP_S1 || step == STEP_S1_LESS_S0 || step == STEP_B || (step == STEP_ADD_CR && mul_done);
  assign coeff_load = (step == STEP_IDLE && desc_valid && desc_weight) || step == STEP_S0_S2 ||
                      step == STEP_LESS_S1 || step == STEP_LESS_S1_AGAIN;
  assign desc_value = qm_from_bus(desc_data);

  reg_bank #(
    .WIDTH (124)
  ) u_claim (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (claim_load),
    .d       ((!rst_n || job_start) ? QM_ZERO : alu_out),
    .q       (claim)
  );

  reg_bank #(
    .WIDTH (124)
  ) u_temp (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (temp_load),
    .d       ((step == STEP_IDLE) ? desc_value : alu_out),
    .q       (temp)
  );

  reg_bank #(
    .WIDTH (124)
  ) u_coeff (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (coeff_load),
    .d       ((step == STEP_IDLE) ? desc_value : alu_out),
    .q       (coeff)
  );

  // Products: w_i v_i for C0, then c r and (b + c r) r for each update
  assign mul_req = (step == STEP_MUL_CR) || (step == STEP_MUL_R) || (step == STEP_IDLE && weight_pending);
  assign mul_a = (step == STEP_MUL_CR) ? lanes_half(coeff) : (step == STEP_MUL_R ? temp : coeff);
  assign mul_b = (step == STEP_IDLE) ? temp : challenge;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      weight_pending <= 1'b0;
      desc_taken <= 1'b0;
      in_flight <= 4'd0;
    end else begin
      desc_taken <= 1'b0;
      if (step == STEP_IDLE && desc_valid && desc_weight) begin
        weight_pending <= 1'b1;
      end
      if (step == STEP_IDLE && weight_pending && mul_grant) begin
        weight_pending <= 1'b0;
        desc_taken <= 1'b1;
      end
      in_flight <= in_flight + {3'd0, mul_req && mul_grant} - {3'd0, mul_done};
    end
  end

  // Round sums out: s(0) then s(2)
  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      sending <= 1'b0;
      beat <= 1'b0;
      tail_pending <= 1'b0;
      first_pending <= 1'b1;
      rs_valid_q <= 1'b0;
      rs_first <= 1'b0;
    end else begin
      if (tail_send) begin
        tail_pending <= 1'b1;
      end
      if (step == STEP_IDLE && !sending && tail_pending) begin
        rs_valid_q <= 1'b1;
        sending <= 1'b1;
      end
      if (step == STEP_SUM3) begin
        rs_valid_q <= 1'b1;
        rs_first <= first_pending && !beat;
        sending <= 1'b1;
      end
      if (sending && rs_ready) begin
        rs_valid_q <= 1'b0;
        rs_first <= 1'b0;
        sending <= 1'b0;
        beat <= ~beat;
        if (!beat) begin
          first_pending <= 1'b0;
        end else begin
          tail_pending <= 1'b0;
        end
      end
    end
  end

  reg_bank #(
    .WIDTH (128)
  ) u_rs_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    ((step == STEP_IDLE && !sending && tail_pending) || step == STEP_SUM3),
    .d       (with_tag((step == STEP_SUM3) ? alu_out : (beat ? tail_s2 : tail_s0), job_tag)),
    .q       (rs_data)
  );

  // Valid falls as soon as the reset asserts
  assign rs_valid = rs_valid_q && rst_n;

  // r_k is awaited from the edge that takes s_k(2)
  assign round_sent = rs_valid && rs_ready && sending && beat;

  // s0 of the round just sent; s2 stays in the port register until the update has used it
  reg_bank #(
    .WIDTH (124)
  ) u_s0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (sending && rs_ready && !beat),
    .d       (qm_from_bus(rs_data)),
    .q       (s0)
  );

  // Claim check once the last update is in
  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      check_pending <= 1'b0;
      check_done <= 1'b0;
      check_error <= 1'b0;
    end else begin
      check_done <= 1'b0;
      if (check_start) begin
        check_pending <= 1'b1;
      end
      if (check_pending && step == STEP_IDLE) begin
        check_pending <= 1'b0;
        check_done <= 1'b1;
        check_error <= (claim != check_sum);
      end
    end
  end

endmodule
