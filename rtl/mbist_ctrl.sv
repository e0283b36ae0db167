// Memory BIST controller
// When mbist_en rises, March C- runs once over addresses 0 to 127: {up w0}, up (r0, w1), up (r1, w0),
// down (r0, w1), down (r1, w0), {r0}, one operation a cycle. The four top macros are driven and
// compared here. Every operation is also broadcast to the partitions, which take only addresses 0 to
// 63 and keep their own fail bits; a short drain lets their last compares finish before done.
module mbist_ctrl (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           mbist_mode,
  output logic           bist_ce,
  output logic           bist_we,
  output logic [6:0]     bist_addr,
  output logic           bist_data,
  input  logic [3:0][63:0] macro_rd,
  output logic           part_mbist_en,
  output logic           part_valid,
  output logic           part_we,
  output logic [5:0]     part_addr,
  output logic           part_data,
  output logic           part_clear,
  input  logic [3:0][15:0] part_fail,
  output logic           mbist_done,
  output logic           mbist_fail,
  output logic [3:0]     top_fail
);

  typedef enum logic [2:0] {
    B_OFF,
    B_CLEAR,
    B_RUN,
    B_DRAIN,
    B_DONE
  } bist_state_t;

  localparam logic [3:0] DRAIN_CYCLES = 4'd15;

  bist_state_t state;
  logic [2:0]  element;
  logic [6:0]  address;
  logic        second;
  logic        two_ops;
  logic        down;
  logic        op_write;
  logic        op_value;
  logic        last_address;
  logic [3:0]  drain;
  logic        check;
  logic        expect_value;

  // March C- elements 0 to 5
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign op_write = (element == 3'd0) || second;
  assign op_value = op_write ? element[0] : (element == 3'd2 || element == 3'd4);
  assign last_address = down ? (address == 7'd0) : (address == 7'd127);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= B_OFF;
      bist_ce <= 1'b0;
      mbist_done <= 1'b0;
    end else if (!mbist_mode) begin
      // A fall of mbist_en ends the run in any state, and a new rise starts it again from B_CLEAR
      state <= B_OFF;
      bist_ce <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      bist_ce <= 1'b0;
      case (state)
        B_OFF: begin
          state <= B_CLEAR;
        end
        B_CLEAR: begin
          element <= 3'd0;
          address <= 7'd0;
          second <= 1'b0;
          state <= B_RUN;
        end
        B_RUN: begin
          bist_ce <= 1'b1;
          bist_we <= op_write;
          bist_addr <= address;
          bist_data <= op_value;
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= down ? address - 7'd1 : address + 7'd1;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
              if (element == 3'd5) begin
                drain <= DRAIN_CYCLES;
                state <= B_DRAIN;
              end
            end
          end
        end
        B_DRAIN: begin
          drain <= drain - 4'd1;
          if (drain == 4'd0) begin
            state <= B_DONE;
            mbist_done <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  // Partition broadcast, one register stage later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_mbist_en <= 1'b0;
      part_valid <= 1'b0;
      part_clear <= 1'b0;
    end else begin
      part_mbist_en <= mbist_mode;
      part_valid <= bist_ce && !bist_addr[6];
      part_clear <= (state == B_CLEAR);
    end
  end

  always_ff @(posedge clk) begin
    part_we <= bist_we;
    part_addr <= bist_addr[5:0];
    part_data <= bist_data;
  end

  // Top macro compare in the cycle after each read. The wrappers give the macros back to the
  // functional port as soon as mbist_mode falls, so a read issued then is not compared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      top_fail <= 4'b0000;
      mbist_fail <= 1'b0;
    end else begin
      check <= bist_ce && !bist_we && mbist_mode;
      expect_value <= bist_data;
      if (state == B_CLEAR) begin
        top_fail <= 4'b0000;
      end else if (check) begin
        for (int m = 0; m < 4; m++) begin
          if (macro_rd[m] != {64{expect_value}}) begin
            top_fail[m] <= 1'b1;
          end
        end
      end
      mbist_fail <= (top_fail != 4'b0000) || (part_fail != 64'd0);
    end
  end

endmodule
