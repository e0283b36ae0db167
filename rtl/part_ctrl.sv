// Partition pass sequencer
//
// We decide one multiplier product a slot of INTERVAL cycles from registered position
// counters. A product that reads a table word waits while a write to that word is still
// in flight, and an expansion product also waits for its descriptor elements. Each
// product then passes the read cycle and the read data register into the multiplier, and
// the pass ends with cmd_done once every result has been written or accumulated.
module part_ctrl #(
  parameter int INTERVAL = 3,
  parameter int QUEUE_DEPTH = 5,
  parameter int LAG = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cmd_valid,
  input  logic [2:0] cmd_op,
  input  logic [3:0] cmd_claims,
  input  logic [2:0] cmd_round,
  output logic       cmd_done,
  input  logic [2:0] desc_count,
  input  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count,
  input  logic       queue_hit,
  output logic       probe_e_valid,
  output logic       probe_p_valid,
  output logic [9:0] probe_e,
  output logic [9:0] probe_p,
  input  logic       w_valid,
  input  logic [3:0] w_shard,
  input  logic [5:0] w_addr,
  output logic       rd_e_en,
  output logic       rd_p_en,
  output logic [2:0] rd_claim,
  output logic [5:0] rd_addr,
  output logic       rd_double,
  output logic       prep_valid,
  output logic [4:0] prep_select_a,
  output logic [4:0] prep_select_b,
  output logic [2:0] prep_select_addend,
  output logic       prep_first,
  output logic [1:0] prep_pop,
  output logic [5:0] prep_action,
  output logic       prep_writes,
  output logic [9:0] prep_dest,
  output logic       acc_clear,
  output logic       send_s0,
  output logic       send_s2,
  output logic       send_e,
  output logic       send_p
);
  import cru_pkg::*;

  // Result actions, one bit each
  localparam int ACT_S0 = 0;
  localparam int ACT_S2 = 1;
  localparam int ACT_WRITE_LO = 2;
  localparam int ACT_WRITE_SPLIT = 3;
  localparam int ACT_HOLD_LO = 4;
  localparam int ACT_WRITE_PAIR = 5;

  // Operand sources, one select bit each
  localparam int A_CHAL = 0;
  localparam int A_HEAD = 1;
  localparam int A_E_LO = 2;
  localparam int A_E_HI = 3;
  localparam int A_E_DIFF = 4;
  localparam int B_POINT = 0;
  localparam int B_HEAD = 1;
  localparam int B_E_DIFF = 2;
  localparam int B_P_DIFF = 3;
  localparam int B_P_LO = 4;
  localparam int ADD_E_LO = 0;
  localparam int ADD_E_HI = 1;
  localparam int ADD_P_LO = 2;

  // Expansion steps
  localparam logic [1:0] STEP_FIRST = 2'd0;
  localparam logic [1:0] STEP_SECOND = 2'd1;
  localparam logic [1:0] STEP_LEVEL = 2'd2;

  localparam int TIMER_BITS = $clog2(INTERVAL);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DRAIN,
    SEND_S2,
    FINISH,
    GATHER
  } state_t;

  state_t     state;
  logic [2:0] op;
  logic [2:0] last_claim;
  logic [5:0] last_word;
  logic       go;
  logic       accept;

  assign accept = (state == IDLE) && cmd_valid && (cmd_op >= OP_EXPAND) && (cmd_op <= OP_GATHER);
  assign acc_clear = accept;

  // Positions
  logic [1:0] step;
  logic [2:0] level;
  logic [5:0] entry;
  logic [2:0] claim;
  logic [5:0] word;
  logic [1:0] part;
  logic       in_eval;
  logic [2:0] eval_claim;
  logic [5:0] eval_word;
  logic       eval_two;
  logic [1:0] lead;
  logic       folds_done;

  logic       eval_slot;

  assign eval_slot = (op == OP_EVAL) || ((op == OP_FOLD_EVAL) && in_eval);

  // Order of products. Expansion takes w f(z7) for every claim, then the f(z8) products,
  // then level by level from x6, claim by claim, entries from the highest down. Evaluation
  // goes word by word and claim by claim, E(0) P(0) then E(2) P(2). A fold-and-evaluate
  // pass issues the four fold products of a group (new word b, claim i) and after each
  // group the two evaluation products of the group LAG groups back, so that the folded
  // words are written before they are read again. At eight claims no product waits.
  // With fewer claims the small expansion levels and the last groups of a pass wait for
  // their own writes, up to one multiplier latency each.

  // Product at the current position
  logic [4:0] n_select_a;
  logic [4:0] n_select_b;
  logic [2:0] n_select_addend;
  logic       n_first;
  logic       n_read_e;
  logic       n_read_p;
  logic [2:0] n_claim;
  logic [5:0] n_addr;
  logic [1:0] n_need;
  logic [1:0] n_pop;
  logic [5:0] n_action;
  logic [9:0] n_dest;

  always_comb begin
    n_select_a = '0;
    n_select_b = '0;
    n_select_addend = '0;
    n_first = 1'b0;
    n_read_e = 1'b0;
    n_read_p = 1'b0;
    n_claim = claim;
    n_addr = '0;
    n_need = '0;
    n_pop = '0;
    n_action = '0;
    n_dest = {1'b0, claim, 6'd0};

    if (op == OP_EXPAND) begin
      if (step == STEP_FIRST) begin
        // w f(z7, q0)
        n_first = 1'b1;
        n_select_a[A_HEAD] = 1'b1;
        n_select_b[B_POINT] = 1'b1;
        n_need = 2'd2;
        n_pop = 2'd2;
        n_action[ACT_WRITE_LO] = 1'b1;
      end else if (step == STEP_SECOND) begin
        // e f(z8, q1)
        n_select_a[A_E_LO] = 1'b1;
        n_select_b[B_POINT] = 1'b1;
        n_read_e = 1'b1;
        n_need = 2'd1;
        n_pop = 2'd1;
        n_action[ACT_WRITE_LO] = 1'b1;
      end else begin
        // Entry t is half t[0] of word t / 2, and an even entry reuses the word just read
        n_select_a[A_E_HI] = entry[0];
        n_select_a[A_E_LO] = !entry[0];
        n_select_b[B_HEAD] = 1'b1;
        n_select_addend[ADD_E_HI] = entry[0];
        n_select_addend[ADD_E_LO] = !entry[0];
        n_read_e = entry[0] || (level == 3'd0);
        n_addr = entry >> 1;
        n_need = 2'd1;
        n_pop = (entry == 6'd0) ? 2'd1 : 2'd0;
        n_action[ACT_WRITE_SPLIT] = 1'b1;
        n_dest = {1'b0, claim, entry};
      end
    end else if (eval_slot) begin
      // E(2) P(2) reuses the words read for E(0) P(0)
      n_select_a[A_E_LO] = !eval_two;
      n_select_a[A_E_DIFF] = eval_two;
      n_select_b[B_P_LO] = !eval_two;
      n_select_b[B_P_DIFF] = eval_two;
      n_read_e = !eval_two;
      n_read_p = !eval_two;
      n_claim = eval_claim;
      n_addr = eval_word;
      n_action[ACT_S0] = !eval_two;
      n_action[ACT_S2] = eval_two;
    end else if (op == OP_FOLD_EVAL) begin
      n_select_a[A_CHAL] = 1'b1;
      n_select_b[B_E_DIFF] = !part[1];
      n_select_b[B_P_DIFF] = part[1];
      n_select_addend[ADD_E_LO] = !part[1];
      n_select_addend[ADD_P_LO] = part[1];
      n_read_e = !part[1];
      n_read_p = part[1];
      n_addr = {word[4:0], part[0]};
      n_action[ACT_HOLD_LO] = !part[0];
      n_action[ACT_WRITE_PAIR] = part[0];
      n_dest = {part[1], claim, word};
    end else begin
      n_select_a[A_CHAL] = 1'b1;
      n_select_b[B_E_DIFF] = !part[1];
      n_select_b[B_P_DIFF] = part[1];
      n_select_addend[ADD_E_LO] = !part[1];
      n_select_addend[ADD_P_LO] = part[1];
      n_read_e = !part[1];
      n_read_p = part[1];
      n_action[ACT_WRITE_LO] = 1'b1;
      n_dest = {part[1], claim, 6'd0};
    end
  end

  logic [4:0] d_select_a;
  logic [4:0] d_select_b;
  logic [2:0] d_select_addend;
  logic       d_first;
  logic       d_read_e;
  logic       d_read_p;
  logic [2:0] d_claim;
  logic [5:0] d_addr;
  logic [1:0] d_need;
  logic [1:0] d_pop;
  logic [5:0] d_action;
  logic [9:0] d_dest;

  // Registered one cycle after the positions move, in time for the next decision
  always_ff @(posedge clk) begin
    d_select_a <= n_select_a;
    d_select_b <= n_select_b;
    d_select_addend <= n_select_addend;
    d_first <= n_first;
    d_read_e <= n_read_e;
    d_read_p <= n_read_p;
    d_claim <= n_claim;
    d_addr <= n_addr;
    d_need <= n_need;
    d_pop <= n_pop;
    d_action <= n_action;
    d_dest <= n_dest;
  end

  // Next position
  logic [1:0] a_step;
  logic [2:0] a_level;
  logic [5:0] a_entry;
  logic [2:0] a_claim;
  logic [5:0] a_word;
  logic [1:0] a_part;
  logic       a_in_eval;
  logic [2:0] a_eval_claim;
  logic [5:0] a_eval_word;
  logic       a_eval_two;
  logic [1:0] a_lead;
  logic       a_folds_done;
  logic       a_last;
  logic       claim_wrap;
  logic       eval_claim_wrap;
  logic       fold_last;

  assign claim_wrap = (claim == last_claim);
  assign eval_claim_wrap = (eval_claim == last_claim);
  assign fold_last = claim_wrap && (word == last_word);

  always_comb begin
    a_step = step;
    a_level = level;
    a_entry = entry;
    a_claim = claim;
    a_word = word;
    a_part = part;
    a_in_eval = in_eval;
    a_eval_claim = eval_claim;
    a_eval_word = eval_word;
    a_eval_two = eval_two;
    a_lead = lead;
    a_folds_done = folds_done;
    a_last = 1'b0;

    if (op == OP_EXPAND) begin
      if (step != STEP_LEVEL) begin
        a_claim = claim_wrap ? 3'd0 : claim + 3'd1;
        if (claim_wrap) begin
          a_step = step + 2'd1;
        end
      end else if (entry != 6'd0) begin
        a_entry = entry - 6'd1;
      end else if (!claim_wrap) begin
        a_claim = claim + 3'd1;
        a_entry = (6'd1 << level) - 6'd1;
      end else if (level != 3'd6) begin
        a_level = level + 3'd1;
        a_claim = 3'd0;
        a_entry = (6'd2 << level) - 6'd1;
      end else begin
        a_last = 1'b1;
      end
    end else if (eval_slot) begin
      a_eval_two = !eval_two;
      if (eval_two) begin
        a_eval_claim = eval_claim_wrap ? 3'd0 : eval_claim + 3'd1;
        if (eval_claim_wrap) begin
          a_eval_word = eval_word + 6'd1;
        end
        a_last = eval_claim_wrap && (eval_word == last_word);
        a_lead = lead - 2'd1;
        a_in_eval = folds_done;
      end
    end else if (op == OP_FOLD_EVAL) begin
      a_part = part + 2'd1;
      if (part == 2'd3) begin
        a_claim = claim_wrap ? 3'd0 : claim + 3'd1;
        if (claim_wrap) begin
          a_word = word + 6'd1;
        end
        a_lead = lead + 2'd1;
        a_folds_done = fold_last;
        a_in_eval = (lead >= 2'(LAG)) || fold_last;
      end
    end else begin
      a_part = part ^ 2'b10;
      if (part[1]) begin
        a_claim = claim + 3'd1;
        a_last = claim_wrap;
      end
    end
  end

  // Products between decision and multiplier
  logic [3:1]          issue_stage;
  logic                issue_busy;
  logic [4:0]          i_select_a;
  logic [4:0]          i_select_b;
  logic [2:0]          i_select_addend;
  logic                i_first;
  logic [1:0]          i_pop;
  logic [5:0]          i_action;
  logic                i_writes;
  logic [9:0]          i_dest;
  logic                d_writes;

  assign issue_busy = |issue_stage;
  assign d_writes = |d_action[ACT_WRITE_PAIR:ACT_WRITE_LO];

  // Decision
  logic [TIMER_BITS-1:0] slot_timer;
  logic [2:0]            pending_pop;
  logic                  available;
  logic                  room;
  logic                  hazard;

  assign probe_e_valid = d_read_e;
  assign probe_p_valid = d_read_p;
  assign probe_e = {1'b0, d_claim, d_addr};
  assign probe_p = {1'b1, d_claim, d_addr};

  logic i_collides;
  logic write_collides;

  assign i_collides = (d_read_e && i_dest == probe_e) || (d_read_p && i_dest == probe_p);
  assign write_collides = (d_read_e && {w_shard, w_addr} == probe_e) || (d_read_p && {w_shard, w_addr} == probe_p);

  assign pending_pop = issue_busy ? {1'b0, i_pop} : 3'd0;
  assign available = desc_count >= pending_pop + {1'b0, d_need};
  assign room = (queue_count + COUNT_BITS'(issue_busy)) < COUNT_BITS'(QUEUE_DEPTH);
  assign hazard = queue_hit || (issue_busy && i_writes && i_collides) || (w_valid && write_collides);
  assign go = (state == RUN) && (slot_timer == '0) && available && room && !hazard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_stage <= '0;
      slot_timer <= '0;
    end else begin
      issue_stage <= {issue_stage[2:1], go};
      if (accept) begin
        slot_timer <= TIMER_BITS'(1);
      end else if (go) begin
        slot_timer <= TIMER_BITS'(INTERVAL - 1);
      end else if (slot_timer != '0) begin
        slot_timer <= slot_timer - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      i_select_a <= d_select_a;
      i_select_b <= d_select_b;
      i_select_addend <= d_select_addend;
      i_first <= d_first;
      i_pop <= d_pop;
      i_action <= d_action;
      i_writes <= d_writes;
      i_dest <= d_dest;
    end
  end

  // Operands, in the cycle the multiplier takes the product
  assign prep_valid = issue_stage[3];
  assign prep_select_a = i_select_a;
  assign prep_select_b = i_select_b;
  assign prep_select_addend = i_select_addend;
  assign prep_first = i_first;
  assign prep_pop = issue_stage[3] ? i_pop : 2'd0;
  assign prep_action = i_action;
  assign prep_writes = i_writes;
  assign prep_dest = i_dest;

  // Gather reads E and P of one claim every other cycle
  logic       gather_read;
  logic       gather_wait;
  logic       gather_issued;
  logic [4:1] gather_stage;
  logic [4:1] gather_final;

  assign gather_read = (state == GATHER) && !gather_wait && !gather_issued;
  assign send_e = gather_stage[3];
  assign send_p = gather_stage[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_stage <= '0;
      gather_final <= '0;
    end else begin
      gather_stage <= {gather_stage[3:1], gather_read};
      gather_final <= {gather_final[3:1], gather_read && claim_wrap};
    end
  end

  // Read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_e_en <= 1'b0;
      rd_p_en <= 1'b0;
    end else begin
      rd_e_en <= (go && d_read_e) || gather_read;
      rd_p_en <= (go && d_read_p) || gather_read;
    end
  end

  // Evaluation reads come in with the hi halves doubled
  always_ff @(posedge clk) begin
    if (go) begin
      rd_claim <= d_claim;
      rd_addr <= d_addr;
      rd_double <= d_read_e && d_read_p;
    end else if (gather_read) begin
      rd_claim <= claim;
      rd_addr <= 6'd0;
      rd_double <= 1'b0;
    end
  end

  // Pass state
  logic drained;

  assign drained = !issue_busy && (queue_count == '0) && !w_valid;
  assign send_s0 = (state == DRAIN) && drained && (op == OP_EVAL || op == OP_FOLD_EVAL);
  assign send_s2 = (state == SEND_S2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= 1'b0;
      case (state)
        IDLE: begin
          if (accept && cmd_op == OP_GATHER) begin
            state <= GATHER;
          end else if (accept) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (go && a_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            if (send_s0) begin
              state <= SEND_S2;
            end else begin
              state <= IDLE;
              cmd_done <= 1'b1;
            end
          end
        end
        SEND_S2: begin
          state <= FINISH;
        end
        FINISH: begin
          state <= IDLE;
          cmd_done <= 1'b1;
        end
        GATHER: begin
          if (gather_final[4]) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Pass parameters and positions
  always_ff @(posedge clk) begin
    if (accept) begin
      op <= cmd_op;
      last_claim <= 3'(cmd_claims - 4'd1);
      last_word <= (cmd_op == OP_EVAL) ? 6'd63 : (6'd32 >> (cmd_round - 3'd2)) - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      step <= STEP_FIRST;
      level <= '0;
      entry <= '0;
      claim <= '0;
      word <= '0;
      part <= '0;
      in_eval <= 1'b0;
      eval_claim <= '0;
      eval_word <= '0;
      eval_two <= 1'b0;
      lead <= '0;
      folds_done <= 1'b0;
      gather_wait <= 1'b0;
      gather_issued <= 1'b0;
    end else if (go) begin
      step <= a_step;
      level <= a_level;
      entry <= a_entry;
      claim <= a_claim;
      word <= a_word;
      part <= a_part;
      in_eval <= a_in_eval;
      eval_claim <= a_eval_claim;
      eval_word <= a_eval_word;
      eval_two <= a_eval_two;
      lead <= a_lead;
      folds_done <= a_folds_done;
    end else if (state == GATHER) begin
      gather_wait <= !gather_wait;
      if (gather_read) begin
        claim <= claim + 3'd1;
        gather_issued <= claim_wrap;
      end
    end
  end

endmodule
