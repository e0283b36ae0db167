// Memory BIST compare and sticky fail bits of the sixteen table shards
//
// March C- writes and reads whole words of all zeros or all ones, so each shard's read
// word is reduced to "any bit set" and "every bit set" in the cycle after the read, and
// compared with the expected background one cycle later. A mismatch sets the shard's
// fail bit, which holds until mbist_clear or reset.
module part_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mbist_en,
  input  logic         mbist_valid,
  input  logic         mbist_we,
  input  logic         mbist_data,
  input  logic         mbist_clear,
  input  logic [255:0] shard_rd [16],
  output logic [15:0]  mbist_fail
);

  // Read flags and expected background, aligned with the macro outputs
  logic read_macro;
  logic read_reduce;
  logic expect_macro;
  logic expect_reduce;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_macro <= 1'b0;
      read_reduce <= 1'b0;
    end else begin
      read_macro <= mbist_en & mbist_valid & ~mbist_we;
      read_reduce <= read_macro;
    end
  end

  always_ff @(posedge clk) begin
    expect_macro <= mbist_data;
    expect_reduce <= expect_macro;
  end

  // Word reductions
  logic [15:0] any_one;
  logic [15:0] all_one;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      any_one[n] <= |shard_rd[n];
      all_one[n] <= &shard_rd[n];
    end
  end

  // Sticky fail bits
  logic [15:0] mismatch;

  assign mismatch = expect_reduce ? ~all_one : any_one;

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_clear) begin
      mbist_fail <= '0;
    end else if (read_reduce) begin
      mbist_fail <= mbist_fail | mismatch;
    end
  end

endmodule
