// Behavioural model of fakeram7_64x256 with the pins of its LEF
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [0:63];
  logic [255:0] stuck;

  // The macro's path without the forms that synthesis and layout give it: a netlist may carry
  // the hierarchy as one escaped name, so backslashes and spaces are dropped, and flattening
  // prefixes an instance name with u_ again, so each level loses its leading u_ prefixes.
  // Characters are taken with substr, which Icarus and Verilator both take (Icarus's vvp crashed
  // on a cast of a string's character and on foreach over a string).
  function automatic string plain_name(string path);
    string name;
    string level;
    string c;
    name = "";
    level = "";
    for (int i = 0; i <= path.len(); i++) begin
      if (i < path.len()) begin
        c = path.substr(i, i);
      end else begin
        c = ".";
      end
      if (c == ".") begin
        while (level.len() > 2 && level.substr(0, 1) == "u_") begin
          level = level.substr(2, level.len() - 1);
        end
        if (name == "") begin
          name = level;
        end else begin
          name = {name, ".", level};
        end
        level = "";
      end else if (c != "\\" && c != " ") begin
        level = {level, c};
      end
    end
    return name;
  endfunction

  // Under +stuck_sram_bit one bit of one table macro in each partition reads as 1, so that memory
  // BIST must report a macro of every copy: u_part0 shard 12 bit 3, u_part1 shard 0 bit 255,
  // u_part2 shard 5 bit 77 and u_part3 shard 9 bit 128
  // The path is taken in the initial block itself, which declares nothing: a block with
  // declarations of its own would add a level to %m.
  string path;
  initial begin
    path = plain_name($sformatf("%m"));
    stuck = '0;
    if ($test$plusargs("stuck_sram_bit")) begin
      stuck[3] = path == "cru_tb.dut.part0.table_bank.g_shard[12].sram.macro";
      stuck[255] = path == "cru_tb.dut.part1.table_bank.g_shard[0].sram.macro";
      stuck[77] = path == "cru_tb.dut.part2.table_bank.g_shard[5].sram.macro";
      stuck[128] = path == "cru_tb.dut.part3.table_bank.g_shard[9].sram.macro";
    end
  end

  // Synchronous read; a write or an idle cycle keeps the last read word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in] | stuck;
      end
    end
  end

endmodule
