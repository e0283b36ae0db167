// Rounds 8 and 9 on the gathered tables
// Five passes run over the gathered entries (E_i and P_i of quarter q at 16q + 2i and 16q + 2i + 1):
// evaluate round 8 over x7, fold with r_8, evaluate round 9 over x8, fold with r_9, and the check
// products E_i(r) P_i(r). Each pass runs in three-cycle slots of two reads and one product, and the
// free cycle writes a folded entry (to 64 + 4i + 2 x8 + t after round 8, 96 + 2i + t after round 9).
// A fold's lo operand waits in a short queue until its product returns, and the combiner's products
// share the multiplier with priority.
module tail_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         job_start,
  input  logic         job_active,
  input  logic [3:0]   claims,
  input  logic         go,
  output logic         done,
  input  cru_pkg::qm_t challenge,
  output cru_pkg::qm_t acc_s0,
  output cru_pkg::qm_t acc_s2,
  input  logic         gather_valid,
  input  logic [5:0]   gather_addr,
  input  cru_pkg::qm_t gather_data,
  input  logic         result_read,
  input  logic [2:0]   result_claim,
  output logic [127:0] result_data,
  input  logic         comb_req,
  input  cru_pkg::qm_t comb_a,
  input  cru_pkg::qm_t comb_b,
  output logic         comb_grant,
  output logic         comb_done,
  output cru_pkg::qm_t product,
  output logic         mem_ce,
  output logic         mem_we,
  output logic [6:0]   mem_addr,
  output logic [127:0] mem_wd,
  input  logic [127:0] mem_rd
);

  import cru_pkg::*;

  // Passes in job order
  localparam logic [2:0] PASS_EVAL8 = 3'd0;
  localparam logic [2:0] PASS_FOLD8 = 3'd1;
  localparam logic [2:0] PASS_EVAL9 = 3'd2;
  localparam logic [2:0] PASS_FOLD9 = 3'd3;
  localparam logic [2:0] PASS_CHECK = 3'd4;

  // Product tags: destination in [1:0], write address of a fold in [8:2]
  localparam logic [1:0] DEST_S0 = 2'd0;
  localparam logic [1:0] DEST_S2 = 2'd1;
  localparam logic [1:0] DEST_FOLD = 2'd2;
  localparam logic [1:0] DEST_COMB = 2'd3;
  localparam int QUEUE_DEPTH = 3;

  logic [2:0]   pass;
  logic         active;
  logic [5:0]   step;
  logic [5:0]   slots;
  logic [1:0]   phase;
  logic [4:0]   outstanding;
  logic         pending;
  logic [1:0]   pending_dest;
  logic [6:0]   pending_addr;
  logic         pending_fold;

  logic         slot_fold;
  logic         slot_double;
  logic [1:0]   slot_dest;
  logic [6:0]   read_addr_a;
  logic [6:0]   read_addr_b;
  logic [6:0]   write_addr;

  logic         rotate;
  logic         use_low_a;
  logic         use_low_b;
  logic         use_reg_a;
  qm_t          read_reg;
  qm_t          reg_a;
  qm_t          low_a;
  qm_t          low_b;
  qm_t          minuend;
  qm_t          subtrahend;
  qm_t          operand;
  qm_t          result_base;
  qm_t          result;

  qm_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0]   queue_count;
  logic         queue_push;
  logic         queue_pop;

  logic         write_valid;
  logic [6:0]   write_target;
  qm_t          write_value;
  logic         acc_s0_load;
  logic         acc_s2_load;

  logic         issue_request;
  logic         issue;
  logic         advance;
  logic         reading;
  logic         writing;
  logic         retire;

  logic         mul_clk;
  logic         mul_in_valid;
  logic         mul_in_ready;
  qm_t          mul_in_a;
  qm_t          mul_in_b;
  logic [8:0]   mul_in_tag;
  logic         mul_out_valid;
  qm_t          mul_out_p;
  logic [8:0]   mul_out_tag;

  // Slot decode
  always_comb begin
    slot_fold = (pass == PASS_FOLD8) || (pass == PASS_FOLD9);
    slot_double = ((pass == PASS_EVAL8) || (pass == PASS_EVAL9)) && step[0];
    slot_dest = slot_fold ? DEST_FOLD : (slot_double ? DEST_S2 : DEST_S0);
    write_addr = 7'd0;
    case (pass)
      PASS_EVAL8: begin
        read_addr_a = {1'b0, step[1], step[0], step[4:2], 1'b0};
        read_addr_b = {1'b0, step[1], step[0], step[4:2], 1'b1};
        slots = {claims, 2'b00};
      end
      PASS_FOLD8: begin
        read_addr_a = {1'b0, step[1], 1'b0, step[4:2], step[0]};
        read_addr_b = {1'b0, step[1], 1'b1, step[4:2], step[0]};
        write_addr = {2'b10, step[4:2], step[1], step[0]};
        slots = {claims, 2'b00};
      end
      PASS_EVAL9: begin
        read_addr_a = {2'b10, step[3:1], step[0], 1'b0};
        read_addr_b = {2'b10, step[3:1], step[0], 1'b1};
        slots = {1'b0, claims, 1'b0};
      end
      PASS_FOLD9: begin
        read_addr_a = {2'b10, step[3:1], 1'b0, step[0]};
        read_addr_b = {2'b10, step[3:1], 1'b1, step[0]};
        write_addr = {3'b110, step[3:1], step[0]};
        slots = {1'b0, claims, 1'b0};
      end
      default: begin
        read_addr_a = {3'b110, step[2:0], 1'b0};
        read_addr_b = {3'b110, step[2:0], 1'b1};
        slots = {2'b00, claims};
      end
    endcase
  end

  // Slot phases: issue the last slot's product and read the first entry, read the second, form the
  // first operand. The subtractor selects are registered with the phase.
  assign issue_request = active && phase == 2'd0 && pending && !comb_req &&
                         !(pending_fold && queue_count == 2'(QUEUE_DEPTH));
  assign issue = issue_request && mul_in_ready;
  assign advance = active && phase == 2'd0 && (!pending || issue);
  assign reading = (advance && step != slots) || (phase == 2'd1);
  assign writing = write_valid && !reading;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      pass <= PASS_EVAL8;
      active <= 1'b0;
      step <= '0;
      phase <= 2'd0;
      pending <= 1'b0;
      done <= 1'b0;
      rotate <= 1'b0;
      use_low_a <= 1'b0;
      use_low_b <= 1'b0;
      use_reg_a <= 1'b0;
    end else begin
      done <= 1'b0;
      if (go) begin
        active <= 1'b1;
      end
      case (phase)
        2'd0: begin
          if (advance) begin
            pending <= 1'b0;
            if (step != slots) begin
              phase <= 2'd1;
            end else if (!pending && outstanding == 5'd0 && !write_valid) begin
              step <= '0;
              if (pass != PASS_CHECK) begin
                pass <= pass + 3'd1;
              end
              if (!slot_fold) begin
                active <= 1'b0;
                done <= 1'b1;
              end
            end
          end
        end
        2'd1: begin
          phase <= 2'd2;
          rotate <= slot_double;
          use_low_a <= slot_double;
          use_low_b <= 1'b0;
          use_reg_a <= 1'b0;
        end
        default: begin
          phase <= 2'd0;
          pending <= 1'b1;
          step <= step + 6'd1;
          rotate <= slot_double;
          use_low_a <= 1'b0;
          use_low_b <= slot_double;
          use_reg_a <= slot_fold;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      pending_dest <= slot_dest;
      pending_addr <= write_addr;
      pending_fold <= slot_fold;
    end
  end

  // Operands: lo entries as read (less zero), a fold's hi as hi - lo, an evaluation's hi as 2 hi - lo.
  // Doubling modulo 2^31 - 1 is a rotation of each lane by one bit.
  always_ff @(posedge clk) begin
    read_reg <= qm_from_bus(mem_rd);
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      minuend[31*k +: 31] = rotate ? {read_reg[31*k +: 30], read_reg[31*k+30]} : read_reg[31*k +: 31];
    end
  end

  assign subtrahend = ({124{use_low_a}} & low_a) | ({124{use_low_b}} & low_b) | ({124{use_reg_a}} & reg_a);

  qm_adder u_subtractor (
    .a        (minuend),
    .b        (subtrahend),
    .subtract (1'b1),
    .result   (operand)
  );

  reg_bank #(
    .WIDTH (124)
  ) u_reg_a (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (phase == 2'd2),
    .d       (operand),
    .q       (reg_a)
  );

  reg_bank #(
    .WIDTH (248)
  ) u_low (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (issue && pending_dest == DEST_S0),
    .d       ({operand, reg_a}),
    .q       ({low_b, low_a})
  );

  // Shared multiplier
  assign mul_in_valid = comb_req || issue_request;
  assign mul_in_a = comb_req ? comb_a : (pending_fold ? challenge : reg_a);
  assign mul_in_b = comb_req ? comb_b : operand;
  assign mul_in_tag = comb_req ? {7'd0, DEST_COMB} : {pending_addr, pending_dest};
  assign comb_grant = comb_req && mul_in_ready;

  // The multiplier is clocked only during a job, and in reset so that its valid bits clear
  clock_gate u_mul_gate (
    .clk     (clk),
    .en      (job_active || !rst_n),
    .test_en (scan_en),
    .gclk    (mul_clk)
  );

  ext_mul #(
    .MULTS    (3),
    .TAG_BITS (9)
  ) u_ext_mul (
    .core_clk  (mul_clk),
    .rst_n     (rst_n),
    .in_valid  (mul_in_valid),
    .in_ready  (mul_in_ready),
    .in_a      (mul_in_a),
    .in_b      (mul_in_b),
    .in_tag    (mul_in_tag),
    .out_valid (mul_out_valid),
    .out_p     (mul_out_p),
    .out_tag   (mul_out_tag)
  );

  assign product = mul_out_p;
  assign comb_done = mul_out_valid && mul_out_tag[1:0] == DEST_COMB;
  assign retire = mul_out_valid && mul_out_tag[1:0] != DEST_COMB;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {4'd0, issue} - {4'd0, retire};
    end
  end

  // Results through one adder: the round sums, the check sum and folded entries (lo + r (hi - lo))
  always_comb begin
    case (mul_out_tag[1:0])
      DEST_S0: result_base = acc_s0;
      DEST_S2: result_base = acc_s2;
      default: result_base = queue[0];
    endcase
  end

  qm_adder u_adder (
    .a        (result_base),
    .b        (mul_out_p),
    .subtract (1'b0),
    .result   (result)
  );

  assign acc_s0_load = go || (mul_out_valid && mul_out_tag[1:0] == DEST_S0);
  assign acc_s2_load = go || (mul_out_valid && mul_out_tag[1:0] == DEST_S2);

  reg_bank #(
    .WIDTH (124)
  ) u_acc_s0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (acc_s0_load),
    .d       (go ? QM_ZERO : result),
    .q       (acc_s0)
  );

  reg_bank #(
    .WIDTH (124)
  ) u_acc_s2 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (acc_s2_load),
    .d       (go ? QM_ZERO : result),
    .q       (acc_s2)
  );

  // Lo operands of folds in flight, oldest in entry 0
  assign queue_push = issue && pending_fold;
  assign queue_pop = mul_out_valid && mul_out_tag[1:0] == DEST_FOLD;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic write_new;

    assign write_new = queue_push && (2'(e) == queue_count - {1'b0, queue_pop});

    if (e + 1 < QUEUE_DEPTH) begin : g_shift
      logic shift_in;

      assign shift_in = queue_pop && (2'(e + 1) < queue_count);

      reg_bank #(
        .WIDTH (124)
      ) u_entry (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (shift_in || write_new),
        .d       (shift_in ? queue[e + 1] : reg_a),
        .q       (queue[e])
      );
    end else begin : g_last
      reg_bank #(
        .WIDTH (124)
      ) u_entry (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (write_new),
        .d       (reg_a),
        .q       (queue[e])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  // Folded entry, written in a cycle without a read
  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      write_valid <= 1'b0;
    end else begin
      if (writing) begin
        write_valid <= 1'b0;
      end
      if (queue_pop) begin
        write_valid <= 1'b1;
      end
    end
  end

  reg_bank #(
    .WIDTH (131)
  ) u_write (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (queue_pop),
    .d       ({mul_out_tag[8:2], result}),
    .q       ({write_target, write_value})
  );

  // Memory port: gather writes, result reads and the passes never overlap
  always_comb begin
    mem_ce = 1'b0;
    mem_we = 1'b0;
    mem_addr = phase == 2'd1 ? read_addr_b : read_addr_a;
    mem_wd = qm_to_bus(write_value);
    if (gather_valid) begin
      mem_ce = 1'b1;
      mem_we = 1'b1;
      mem_addr = {1'b0, gather_addr};
      mem_wd = qm_to_bus(gather_data);
    end else if (result_read) begin
      mem_ce = 1'b1;
      mem_addr = {3'b110, result_claim, 1'b1};
    end else if (reading) begin
      mem_ce = 1'b1;
    end else if (writing) begin
      mem_ce = 1'b1;
      mem_we = 1'b1;
      mem_addr = write_target;
    end
  end

  assign result_data = mem_rd;

  // A fold result never finds the write buffer still full
  property write_buffer_free;
    @(posedge clk) disable iff (!rst_n)
      queue_pop |-> !write_valid || writing;
  endproperty

  assert property (write_buffer_free);

endmodule
