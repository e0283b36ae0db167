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
  bit stuck;

  // The macro's path without the forms that synthesis and layout give it: a netlist may carry
  // the hierarchy as one escaped name, so backslashes and spaces are dropped, and flattening
  // prefixes an instance name with u_ again, so each level loses its leading u_ prefixes.
  // A for loop over characters, which Icarus and Verilator both take.
  function automatic string plain_name(string path);
    string name;
    string level;
    name = "";
    level = "";
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        while (level.len() > 2 && level.substr(0, 1) == "u_") begin
          level = level.substr(2, level.len() - 1);
        end
        name = (name == "") ? level : {name, ".", level};
        level = "";
      end else if (path[i] != "\\" && path[i] != " ") begin
        level = {level, string'(path[i])};
      end
    end
    return name;
  endfunction

  // Bit 77 of one macro of u_part2 reads as 1 under +stuck_sram_bit
  initial begin
    stuck = $test$plusargs("stuck_sram_bit") &&
            plain_name($sformatf("%m")) == "cru_tb.dut.part2.table_bank.g_shard[5].sram.macro";
  end

  // Synchronous read; a write or an idle cycle keeps the last read word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in] | {178'd0, stuck, 77'd0};
      end
    end
  end

endmodule
