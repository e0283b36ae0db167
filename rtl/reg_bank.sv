// Data register bank behind its own clock gate, loaded in the cycles where load is 1
module reg_bank #(
  parameter int WIDTH = 124
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
