// Load stream
// A header opens a load of c claims, 6 descriptor beats then 256 table beats per claim. The
// descriptor memory takes one element a cycle, so the beat register holds a two-element beat for a
// second cycle while ld_ready is low. Table beat n of claim i goes to partition n >> 6 as word n & 63
// of P_i, and a beat that breaks the framing ends the load with a length error.
module ld_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ld_valid,
  input  logic         ld_first,
  input  logic         ld_last,
  input  logic [255:0] ld_data,
  output logic         ld_ready,
  input  logic         job_active,
  input  logic         mbist_en,
  input  logic         mbist_mode,
  output logic         header,
  output logic         count_error,
  output logic         length_error,
  output logic         load_done,
  output logic [3:0]   count_field,
  output logic         desc_ce,
  output logic [6:0]   desc_addr,
  output logic [127:0] desc_wd,
  input  logic         feed_valid,
  input  logic [127:0] feed_data,
  output logic [3:0]   wr_valid,
  output logic         wr_desc,
  output logic [2:0]   wr_claim,
  output logic [5:0]   wr_addr,
  output logic [255:0] wr_data
);

  typedef enum logic [1:0] {
    LD_IDLE,
    LD_DESC,
    LD_TABLE,
    LD_WAIT
  } ld_state_t;

  ld_state_t  state;
  ld_state_t  state_next;
  logic       ready_q;
  logic       accept;
  logic [2:0] claim;
  logic [2:0] last_claim;
  logic [7:0] beat;
  logic       expected_last;
  logic       framing_error;
  logic       count_bad;
  logic       double_beat;
  logic       low_pending;
  logic       high_pending;
  logic       high_next;
  logic [5:0] element_pair;
  logic       beat_load;

  assign accept = ld_valid && ld_ready;
  assign expected_last = (state == LD_TABLE) && (claim == last_claim) && (beat == 8'd255);
  assign framing_error = ld_first || (ld_last != expected_last);
  assign count_bad = (ld_data[3:0] == 4'd0) || (ld_data[3:0] > 4'd8);
  assign double_beat = accept && (state == LD_DESC) && !framing_error && (beat[2:0] != 3'd5);

  // Framing
  always_comb begin
    state_next = state;
    case (state)
      LD_IDLE: begin
        if (accept && ld_first && (count_bad || ld_last)) begin
          state_next = LD_WAIT;
        end else if (accept && ld_first) begin
          state_next = LD_DESC;
        end
      end
      LD_DESC: begin
        if (accept && framing_error) begin
          state_next = LD_WAIT;
        end else if (accept && beat[2:0] == 3'd5 && claim == last_claim) begin
          state_next = LD_TABLE;
        end
      end
      LD_TABLE: begin
        if (accept && (framing_error || expected_last)) begin
          state_next = LD_WAIT;
        end
      end
      // The error pulses cover the cycle before the job state shows the ended job
      default: begin
        if (!job_active && !count_error && !length_error) begin
          state_next = LD_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LD_IDLE;
      ready_q <= 1'b0;
      header <= 1'b0;
      count_error <= 1'b0;
      length_error <= 1'b0;
      load_done <= 1'b0;
    end else begin
      state <= state_next;
      ready_q <= !mbist_mode && (state_next != LD_WAIT) && !double_beat;
      header <= accept && (state == LD_IDLE) && ld_first && !count_bad && !ld_last;
      count_error <= accept && (state == LD_IDLE) && ld_first && count_bad;
      length_error <= accept && (((state == LD_IDLE) && ld_first && !count_bad && ld_last) ||
                                 ((state == LD_DESC || state == LD_TABLE) && framing_error));
      load_done <= accept && (state == LD_TABLE) && !framing_error && expected_last;
    end
  end

  // The mode pin closes ld_ready at once. mbist_mode follows it two edges late and refills from 0
  // after a core reset, and a beat taken in that gap would be overwritten by BIST.
  assign ld_ready = ready_q && rst_n && !mbist_en;

  // Position in the load
  always_ff @(posedge clk) begin
    if (accept && state == LD_IDLE && ld_first) begin
      count_field <= ld_data[3:0];
      last_claim <= ld_data[2:0] - 3'd1;
      claim <= 3'd0;
      beat <= 8'd0;
    end else if (accept && state == LD_DESC && beat[2:0] == 3'd5) begin
      claim <= (claim == last_claim) ? 3'd0 : claim + 3'd1;
      beat <= 8'd0;
    end else if (accept && state == LD_DESC) begin
      beat <= beat + 8'd1;
    end else if (accept && state == LD_TABLE) begin
      if (beat == 8'd255) begin
        claim <= claim + 3'd1;
      end
      beat <= beat + 8'd1;
    end
  end

  // Descriptor elements: low half of the beat register, then its high half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_pending <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      low_pending <= accept && (state == LD_DESC) && !framing_error;
      high_pending <= low_pending && high_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && state == LD_DESC) begin
      element_pair <= {claim, beat[2:0]};
      high_next <= (beat[2:0] != 3'd5);
    end
  end

  assign desc_ce = low_pending || high_pending;
  assign desc_addr = {element_pair, high_pending};
  assign desc_wd = high_pending ? wr_data[255:128] : wr_data[127:0];

  // Partition write bus; the data select follows the state so that ld_valid only gates the clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 4'b0000;
    end else begin
      wr_valid <= 4'b0000;
      if (accept && state == LD_TABLE && !framing_error) begin
        wr_valid[beat[7:6]] <= 1'b1;
      end
      if (feed_valid) begin
        wr_valid <= 4'b1111;
      end
    end
  end

  assign beat_load = accept && (state == LD_DESC || state == LD_TABLE);

  always_ff @(posedge clk) begin
    if (beat_load) begin
      wr_desc <= 1'b0;
      wr_claim <= claim;
      wr_addr <= beat[5:0];
    end else if (feed_valid) begin
      wr_desc <= 1'b1;
    end
  end

  reg_bank #(
    .WIDTH (128)
  ) u_data_low (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (beat_load || feed_valid),
    .d       ((state == LD_WAIT) ? feed_data : ld_data[127:0]),
    .q       (wr_data[127:0])
  );

  reg_bank #(
    .WIDTH (128)
  ) u_data_high (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (beat_load),
    .d       (ld_data[255:128]),
    .q       (wr_data[255:128])
  );

endmodule
