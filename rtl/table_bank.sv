// Table shards of one partition, their claim selects and the shared write bus
//
// Sixteen 64 x 256 macros hold E_0..E_7 (shards 0..7) and P_0..P_7 (shards 8..15), each
// word a lo/hi pair. Reads and writes come from registers in the band and share one
// address bus, because a write is held back in any cycle that carries a read. Each
// channel selects its claim with one 2:1 stage a macro row, starting at row 3, and the
// band finishes the 8:1 select into the read data registers in the cycle after the read.
module table_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rd_e_en,
  input  logic         rd_p_en,
  input  logic [2:0]   rd_claim,
  input  logic [5:0]   rd_addr,
  input  logic         rd_double,
  input  logic         wr_valid,
  input  logic [3:0]   wr_shard,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data,
  output logic         wr_taken,
  input  logic         mbist_en,
  input  logic         mbist_valid,
  input  logic         mbist_we,
  input  logic [5:0]   mbist_addr,
  input  logic         mbist_data,
  output logic [255:0] e_data,
  output logic [255:0] p_data,
  output logic [255:0] shard_rd [16]
);

  logic       read_any;
  logic [5:0] bus_addr;
  logic [7:0] claim_hit;

  // Shared address bus
  assign read_any = rd_e_en | rd_p_en;
  assign wr_taken = wr_valid & ~read_any;
  assign bus_addr = wr_taken ? wr_addr : rd_addr;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      claim_hit[i] = (rd_claim == 3'(i));
    end
  end

  // Shards
  for (genvar n = 0; n < 16; n++) begin : g_shard
    logic shard_read;
    logic shard_write;

    if (n < 8) begin : g_e
      assign shard_read = rd_e_en & claim_hit[n];
    end else begin : g_p
      assign shard_read = rd_p_en & claim_hit[n - 8];
    end

    assign shard_write = wr_taken & (wr_shard == 4'(n));

    sram_64x256 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .mbist_en  (mbist_en),
      .ce        (shard_read | shard_write),
      .we        (shard_write),
      .addr      (bus_addr),
      .wd        (wr_data),
      .bist_ce   (mbist_valid),
      .bist_we   (mbist_we),
      .bist_addr (mbist_addr),
      .bist_data (mbist_data),
      .rd        (shard_rd[n])
    );
  end

  // Row picks, aligned with the read data. Each select is held in both polarities so
  // that every stage is a single AND-OR gate a bit.
  logic [2:0] row_pick;
  logic [2:0] e_pick;
  logic [2:0] e_pass;
  logic [2:0] p_pick;
  logic [2:0] p_pass;
  logic       e_upper;
  logic       e_lower;
  logic       p_upper;
  logic       p_lower;
  logic       e_double;
  logic       p_double;
  logic       e_new;
  logic       p_new;

  assign row_pick = {claim_hit[2] | claim_hit[6], claim_hit[1] | claim_hit[5], claim_hit[0] | claim_hit[4]};

  always_ff @(posedge clk) begin
    if (rd_e_en) begin
      e_pick <= row_pick;
      e_pass <= ~row_pick;
      e_upper <= rd_claim[2];
      e_lower <= ~rd_claim[2];
      e_double <= rd_double;
    end
    if (rd_p_en) begin
      p_pick <= row_pick;
      p_pass <= ~row_pick;
      p_upper <= rd_claim[2];
      p_lower <= ~rd_claim[2];
      p_double <= rd_double;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_new <= 1'b0;
      p_new <= 1'b0;
    end else begin
      e_new <= rd_e_en;
      p_new <= rd_p_en;
    end
  end

  // Claim select chains, claims 0..3 in channel AB and 4..7 in channel CD
  logic [255:0] e_ab [4];
  logic [255:0] e_cd [4];
  logic [255:0] p_ab [4];
  logic [255:0] p_cd [4];

  assign e_ab[3] = shard_rd[3];
  assign e_cd[3] = shard_rd[7];
  assign p_ab[3] = shard_rd[11];
  assign p_cd[3] = shard_rd[15];

  for (genvar r = 2; r >= 0; r--) begin : g_row
    assign e_ab[r] = ({256{e_pick[r]}} & shard_rd[r]) | ({256{e_pass[r]}} & e_ab[r + 1]);
    assign e_cd[r] = ({256{e_pick[r]}} & shard_rd[4 + r]) | ({256{e_pass[r]}} & e_cd[r + 1]);
    assign p_ab[r] = ({256{p_pick[r]}} & shard_rd[8 + r]) | ({256{p_pass[r]}} & p_ab[r + 1]);
    assign p_cd[r] = ({256{p_pick[r]}} & shard_rd[12 + r]) | ({256{p_pass[r]}} & p_cd[r + 1]);
  end

  // Band stage and read data registers. For an evaluation read the hi half is doubled on
  // the way in, which modulo 2^31 - 1 is a one-bit rotation of each lane, so that the
  // pair term 2 hi - lo needs one subtractor and no select after the register.
  logic [255:0] e_word;
  logic [255:0] p_word;
  logic         e_gclk;
  logic         p_gclk;

  assign e_word = ({256{e_upper}} & e_cd[0]) | ({256{e_lower}} & e_ab[0]);
  assign p_word = ({256{p_upper}} & p_cd[0]) | ({256{p_lower}} & p_ab[0]);

  function automatic logic [127:0] doubled(input logic [127:0] half);
    logic [127:0] result;
    for (int k = 0; k < 4; k++) begin
      result[32*k +: 32] = {1'b0, half[32*k +: 30], half[32*k + 30]};
    end
    return result;
  endfunction

  clock_gate u_e_data_gate (
    .clk     (clk),
    .en      (e_new | ~rst_n),
    .test_en (scan_en),
    .gclk    (e_gclk)
  );

  clock_gate u_p_data_gate (
    .clk     (clk),
    .en      (p_new | ~rst_n),
    .test_en (scan_en),
    .gclk    (p_gclk)
  );

  always_ff @(posedge e_gclk) begin
    e_data <= {e_double ? doubled(e_word[255:128]) : e_word[255:128], e_word[127:0]};
  end

  always_ff @(posedge p_gclk) begin
    p_data <= {p_double ? doubled(p_word[255:128]) : p_word[255:128], p_word[127:0]};
  end

endmodule
