// 64 x 256 SRAM wrapper with the macro clock gate, BIST port select and the macro
module sram_64x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mbist_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wd,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  output logic [255:0] rd
);

  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wd;
  logic         gated_clk;

  // BIST owns the macro while mbist_en is set
  assign macro_ce = mbist_en ? bist_ce : ce;
  assign macro_we = mbist_en ? bist_we : we;
  assign macro_addr = mbist_en ? bist_addr : addr;
  assign macro_wd = mbist_en ? {256{bist_data}} : wd;

  // Open during reset, like every gate in the core domain
  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (macro_ce | ~rst_n),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (gated_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wd),
    .rd_out  (rd)
  );

endmodule
