// The SRAM model's stuck bits under +stuck_sram_bit: each is set in its macro whether the path
// has the RTL's names or a flattened netlist's escaped ones, and in no other macro. Run by
// tests/unit/run_stuck_bit.sh in Icarus and Verilator, with and without the plusarg.
module cru_tb;
  top dut();

  int errors = 0;

  task automatic expect_bits(input string what, input logic [255:0] seen, input logic [255:0] wanted);
    if (seen !== wanted) begin
      $display("FAIL %s: %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  initial begin
    logic on;
    on = $test$plusargs("stuck_sram_bit");
    #1;
    expect_bits("u_part0 shard 12 (RTL names)", dut.u_part0.u_table_bank.g_shard[12].u_sram.u_macro.stuck,
                on ? 256'd1 << 3 : '0);
    expect_bits("u_part1 shard 0 (RTL names)", dut.u_part1.u_table_bank.g_shard[0].u_sram.u_macro.stuck,
                on ? 256'd1 << 255 : '0);
    expect_bits("u_part2 shard 5 (flattened, escaped)",
                dut.\u_u_part2 .\u_table_bank.g_shard[5].u_sram.u_macro .stuck, on ? 256'd1 << 77 : '0);
    expect_bits("u_part3 shard 9 (RTL names)", dut.u_part3.u_table_bank.g_shard[9].u_sram.u_macro.stuck,
                on ? 256'd1 << 128 : '0);
    expect_bits("u_part3 shard 8", dut.u_part3.u_table_bank.g_shard[8].u_sram.u_macro.stuck, '0);
    expect_bits("u_part0 shard 5", dut.u_part0.u_table_bank.g_shard[5].u_sram.u_macro.stuck, '0);
    expect_bits("u_part2 shard 5 beside the flattened copy", dut.u_part2x.u_table_bank.g_shard[5].u_sram.u_macro.stuck, '0);
    if (errors == 0) $display("STUCK BIT TEST PASS (plusarg %0d)", on);
    else $display("STUCK BIT TEST FAIL, %0d errors", errors);
    $finish;
  end
endmodule

module top;
  flat_part \u_u_part2 ();
  part u_part0();
  part u_part1();
  part u_part3();
  part u_part2x();
endmodule

// A flattened partition: the macro's hierarchy is one escaped name
module flat_part;
  logic [255:0] rd;
  fakeram7_64x256 \u_table_bank.g_shard[5].u_sram.u_macro (.clk(1'b0), .ce_in(1'b0), .we_in(1'b0),
    .addr_in(6'd0), .wd_in(256'd0), .rd_out(rd));
endmodule

module part;
  bank u_table_bank();
endmodule

module bank;
  for (genvar i = 0; i < 16; i++) begin : g_shard
    shard u_sram();
  end
endmodule

module shard;
  logic [255:0] rd;
  fakeram7_64x256 u_macro (.clk(1'b0), .ce_in(1'b0), .we_in(1'b0), .addr_in(6'd0), .wd_in(256'd0),
    .rd_out(rd));
endmodule
