// Result stream: a status beat, then P_i(r) two claims a beat from the gathered-table memory
module res_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [15:0]  job_number,
  input  logic [3:0]   count_field,
  input  logic [3:0]   errors,
  input  cru_pkg::qm_t final_claim,
  input  logic [3:0]   results,
  output logic         result_read,
  output logic [2:0]   result_claim,
  input  logic [127:0] result_data,
  output logic         res_valid,
  output logic         res_first,
  output logic         res_last,
  output logic [255:0] res_data,
  input  logic         res_ready,
  output logic         status_taken,
  output logic         finished
);

  typedef enum logic [2:0] {
    RES_IDLE,
    RES_SEND,
    RES_READ_LOW,
    RES_READ_HIGH,
    RES_FILL
  } res_state_t;

  res_state_t state;
  logic [1:0] pair;
  logic       odd_present;
  logic       valid_q;
  logic [127:0] high_half;

  assign odd_present = {1'b0, pair, 1'b1} < results;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RES_IDLE;
      valid_q <= 1'b0;
      res_first <= 1'b0;
      res_last <= 1'b0;
      status_taken <= 1'b0;
      finished <= 1'b0;
    end else begin
      status_taken <= 1'b0;
      finished <= 1'b0;
      case (state)
        RES_IDLE: begin
          if (start) begin
            valid_q <= 1'b1;
            res_first <= 1'b1;
            res_last <= (results == 4'd0);
            pair <= 2'd0;
            state <= RES_SEND;
          end
        end
        RES_SEND: begin
          if (res_ready) begin
            valid_q <= 1'b0;
            res_first <= 1'b0;
            res_last <= 1'b0;
            status_taken <= res_first;
            finished <= res_last;
            if (res_last) begin
              state <= RES_IDLE;
            end else begin
              state <= RES_READ_LOW;
            end
          end
        end
        RES_READ_LOW: begin
          state <= RES_READ_HIGH;
        end
        RES_READ_HIGH: begin
          state <= RES_FILL;
        end
        default: begin
          valid_q <= 1'b1;
          res_last <= ({1'b0, pair, 1'b0} + 4'd2 >= results);
          pair <= pair + 2'd1;
          state <= RES_SEND;
        end
      endcase
    end
  end

  // Beat data: the status beat, then entry 2k in the low half and 2k + 1 (or zero) in the high half
  reg_bank #(
    .WIDTH (128)
  ) u_low_half (
    .clk     (clk),
    .scan_en (scan_en),
    .load    ((state == RES_IDLE && start) || state == RES_READ_HIGH),
    .d       ((state == RES_IDLE) ? {104'd0, errors, count_field, job_number} : result_data),
    .q       (res_data[127:0])
  );

  reg_bank #(
    .WIDTH (128)
  ) u_high_half (
    .clk     (clk),
    .scan_en (scan_en),
    .load    ((state == RES_IDLE && start) || state == RES_FILL),
    .d       (high_half),
    .q       (res_data[255:128])
  );

  always_comb begin
    if (state == RES_IDLE && results != 4'd0) begin
      high_half = cru_pkg::qm_to_bus(final_claim);
    end else if (state == RES_FILL && odd_present) begin
      high_half = result_data;
    end else begin
      high_half = 128'd0;
    end
  end

  // Valid falls as soon as the reset asserts
  assign res_valid = valid_q && rst_n;

  // Entry 2k in the first read cycle, 2k + 1 in the second
  assign result_read = (state == RES_READ_LOW) || (state == RES_READ_HIGH && odd_present);
  assign result_claim = {pair, state == RES_READ_HIGH};

endmodule
