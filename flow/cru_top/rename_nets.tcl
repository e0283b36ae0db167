# cts.tcl names each delay stage's output net after the stage, as the trunk's cells are named
# after their nets, and a Verilog module can't declare a wire and an instance of one name (the
# top's first final netlist stopped every reader of sign-off at clk_delay_0), while SPEF names a
# net's inner nodes NET:N, which a reader takes for a pin of the instance of that name (STA-1652).
# Such nets get a suffix; the layout doesn't change. Sourced by eco_extract.tcl, eco.tcl and
# final.tcl, so that every stage names the nets alike.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "rename: $renamed nets renamed apart from instances of the same name"
