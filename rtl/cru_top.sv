// Didcot-CRU top: spine logic, top memories and the four partitions
module cru_top (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         ld_valid,
  input  logic         ld_first,
  input  logic         ld_last,
  output logic         ld_ready,
  input  logic [255:0] ld_data,
  output logic         res_valid,
  output logic         res_first,
  output logic         res_last,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic         rs_valid,
  output logic         rs_first,
  input  logic         rs_ready,
  output logic [127:0] rs_data,
  input  logic         ch_valid,
  output logic         ch_ready,
  input  logic [127:0] ch_data,
  input  logic         ahb_hsel,
  input  logic         ahb_hwrite,
  input  logic         ahb_hready,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,
  output logic [31:0]  ahb_hrdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         mbist_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // Resets and synchronised controls
  logic         core_reset_n;
  logic         fab_reset_n;
  logic         mbist_mode;
  logic         ctrl_enable;
  logic [3:0]   ctrl_tag;
  logic         enable_sync;
  logic [3:0]   tag_sync;
  logic         end_toggle;
  logic         fabric_live;

  // Load and descriptor memory
  logic         header;
  logic         count_error;
  logic         length_error;
  logic         load_done;
  logic [3:0]   count_field;
  logic         load_desc_ce;
  logic [6:0]   load_desc_addr;
  logic [127:0] load_desc_wd;
  logic         seq_desc_ce;
  logic [6:0]   seq_desc_addr;
  logic         desc_ce;
  logic [6:0]   desc_addr;
  logic [127:0] desc_rd;
  logic         feed_valid;

  // Partition buses
  logic [3:0]   wr_valid;
  logic         wr_desc;
  logic [2:0]   wr_claim;
  logic [5:0]   wr_addr;
  logic [255:0] wr_data;
  logic [3:0]   wr_ready;
  logic         part_rst_n;
  logic         clk_en;
  logic [3:0]   cmd_valid;
  logic [2:0]   cmd_op;
  logic [3:0]   cmd_claims;
  logic [2:0]   cmd_round;
  logic [3:0]   cmd_done;
  logic [3:0]   sum_valid;
  logic [3:0][123:0] sum_data;
  logic         chal_valid;
  cru_pkg::qm_t chal_data;
  logic         part_mbist_en;
  logic         part_mbist_valid;
  logic         part_mbist_we;
  logic [5:0]   part_mbist_addr;
  logic         part_mbist_data;
  logic         part_mbist_clear;
  logic [3:0][15:0] part_fail;

  // Job control
  logic         job_active;
  logic         loaded;
  logic         job_start;
  logic [3:0]   job_tag;
  logic         weight_valid;
  logic         weight_is_w;
  logic         weight_taken;
  logic         gather_mode;
  logic         tail_go;
  logic         tail_done;
  logic         tail_send;
  logic         check_start;
  logic         check_done;
  logic         check_error;
  logic         stale;
  logic         res_start;
  logic [15:0]  job_number;
  logic [3:0]   errors;
  logic [3:0]   results;
  logic         status_taken;
  logic         finished;
  logic [2:0]   last_errors;
  logic         stale_flag;
  logic [15:0]  jobs_gray;

  // Combiner, challenge and tail
  logic         gather_valid;
  logic [5:0]   gather_addr;
  cru_pkg::qm_t gather_data;
  logic         round_sent;
  cru_pkg::qm_t claim;
  cru_pkg::qm_t challenge;
  cru_pkg::qm_t acc_s0;
  cru_pkg::qm_t acc_s2;
  logic         mul_req;
  cru_pkg::qm_t mul_a;
  cru_pkg::qm_t mul_b;
  logic         mul_grant;
  logic         mul_done;
  cru_pkg::qm_t mul_product;
  logic         result_read;
  logic [2:0]   result_claim;
  logic [127:0] result_data;
  logic         gather_ce;
  logic         gather_we;
  logic [6:0]   gather_mem_addr;
  logic [127:0] gather_wd;
  logic [127:0] gather_rd;

  // BIST
  logic         bist_ce;
  logic         bist_we;
  logic [6:0]   bist_addr;
  logic         bist_data;
  logic [3:0]   top_fail;
  logic [3:0][63:0] macro_rd;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .rst_out_n (fab_reset_n)
  );

  cdc_sync #(
    .WIDTH (1)
  ) u_mbist_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (mbist_en),
    .q     (mbist_mode)
  );

  cdc_sync #(
    .WIDTH (1)
  ) u_enable_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (ctrl_enable),
    .q     (enable_sync)
  );

  cdc_sync #(
    .WIDTH (4)
  ) u_tag_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (ctrl_tag),
    .q     (tag_sync)
  );

  // Fabric reset state for the job-end toggle; a core reset must not clear this synchronizer
  cdc_sync #(
    .WIDTH (1)
  ) u_fabric_live_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (fab_reset_n),
    .q     (fabric_live)
  );

  ld_if u_ld_if (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .ld_valid     (ld_valid),
    .ld_first     (ld_first),
    .ld_last      (ld_last),
    .ld_data      (ld_data),
    .ld_ready     (ld_ready),
    .job_active   (job_active),
    .mbist_en     (mbist_en),
    .mbist_mode   (mbist_mode),
    .header       (header),
    .count_error  (count_error),
    .length_error (length_error),
    .load_done    (load_done),
    .count_field  (count_field),
    .desc_ce      (load_desc_ce),
    .desc_addr    (load_desc_addr),
    .desc_wd      (load_desc_wd),
    .feed_valid   (feed_valid),
    .feed_data    (desc_rd),
    .wr_valid     (wr_valid),
    .wr_desc      (wr_desc),
    .wr_claim     (wr_claim),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data)
  );

  job_seq u_job_seq (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .mbist_mode   (mbist_mode),
    .enable       (enable_sync),
    .ctrl_tag     (tag_sync),
    .header       (header),
    .count_error  (count_error),
    .length_error (length_error),
    .load_done    (load_done),
    .count_field  (count_field),
    .job_active   (job_active),
    .loaded       (loaded),
    .job_start    (job_start),
    .job_tag      (job_tag),
    .part_rst_n   (part_rst_n),
    .clk_en       (clk_en),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_claims   (cmd_claims),
    .cmd_round    (cmd_round),
    .cmd_done     (cmd_done),
    .wr_ready     (wr_ready),
    .desc_ce      (seq_desc_ce),
    .desc_addr    (seq_desc_addr),
    .feed_valid   (feed_valid),
    .weight_valid (weight_valid),
    .weight_is_w  (weight_is_w),
    .weight_taken (weight_taken),
    .gather_mode  (gather_mode),
    .tail_go      (tail_go),
    .tail_done    (tail_done),
    .tail_send    (tail_send),
    .check_start  (check_start),
    .check_done   (check_done),
    .check_error  (check_error),
    .chal_valid   (chal_valid),
    .stale        (stale),
    .res_start    (res_start),
    .job_number   (job_number),
    .errors       (errors),
    .results      (results),
    .status_taken (status_taken),
    .finished     (finished),
    .last_errors  (last_errors),
    .stale_flag   (stale_flag),
    .jobs_gray    (jobs_gray),
    .fabric_live  (fabric_live),
    .end_toggle   (end_toggle)
  );

  combiner u_combiner (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .job_start    (job_start),
    .job_tag      (job_tag),
    .sum_valid    (sum_valid),
    .sum_data     (sum_data),
    .gather_mode  (gather_mode),
    .gather_valid (gather_valid),
    .gather_addr  (gather_addr),
    .gather_data  (gather_data),
    .desc_valid   (weight_valid),
    .desc_weight  (weight_is_w),
    .desc_data    (desc_rd),
    .desc_taken   (weight_taken),
    .tail_send    (tail_send),
    .tail_s0      (acc_s0),
    .tail_s2      (acc_s2),
    .check_start  (check_start),
    .check_sum    (acc_s0),
    .check_done   (check_done),
    .check_error  (check_error),
    .chal_valid   (chal_valid),
    .challenge    (challenge),
    .round_sent   (round_sent),
    .claim        (claim),
    .rs_valid     (rs_valid),
    .rs_first     (rs_first),
    .rs_data      (rs_data),
    .rs_ready     (rs_ready),
    .mul_req      (mul_req),
    .mul_a        (mul_a),
    .mul_b        (mul_b),
    .mul_grant    (mul_grant),
    .mul_done     (mul_done),
    .mul_product  (mul_product)
  );

  chal_if u_chal_if (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .ch_valid   (ch_valid),
    .ch_ready   (ch_ready),
    .ch_data    (ch_data),
    .job_tag    (job_tag),
    .round_sent (round_sent),
    .chal_valid (chal_valid),
    .chal_data  (chal_data),
    .challenge  (challenge),
    .stale      (stale)
  );

  tail_unit u_tail_unit (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .job_start    (job_start),
    .job_active   (job_active),
    .claims       (count_field),
    .go           (tail_go),
    .done         (tail_done),
    .challenge    (challenge),
    .acc_s0       (acc_s0),
    .acc_s2       (acc_s2),
    .gather_valid (gather_valid),
    .gather_addr  (gather_addr),
    .gather_data  (gather_data),
    .result_read  (result_read),
    .result_claim (result_claim),
    .result_data  (result_data),
    .comb_req     (mul_req),
    .comb_a       (mul_a),
    .comb_b       (mul_b),
    .comb_grant   (mul_grant),
    .comb_done    (mul_done),
    .product      (mul_product),
    .mem_ce       (gather_ce),
    .mem_we       (gather_we),
    .mem_addr     (gather_mem_addr),
    .mem_wd       (gather_wd),
    .mem_rd       (gather_rd)
  );

  res_if u_res_if (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .start        (res_start),
    .job_number   (job_number),
    .count_field  (count_field),
    .errors       (errors),
    .final_claim  (claim),
    .results      (results),
    .result_read  (result_read),
    .result_claim (result_claim),
    .result_data  (result_data),
    .res_valid    (res_valid),
    .res_first    (res_first),
    .res_last     (res_last),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .status_taken (status_taken),
    .finished     (finished)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .mbist_mode    (mbist_mode),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .macro_rd      (macro_rd),
    .part_mbist_en (part_mbist_en),
    .part_valid    (part_mbist_valid),
    .part_we       (part_mbist_we),
    .part_addr     (part_mbist_addr),
    .part_data     (part_mbist_data),
    .part_clear    (part_mbist_clear),
    .part_fail     (part_fail),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .top_fail      (top_fail)
  );

  ahb_regs u_ahb_regs (
    .clk           (fab_clk),
    .rst_n         (fab_reset_n),
    .rst_pin_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .core_status   ({mbist_fail, mbist_done, stale_flag, last_errors, loaded, job_active}),
    .jobs_gray     (jobs_gray),
    .part_fail     (part_fail),
    .top_fail      (top_fail),
    .end_toggle    (end_toggle),
    .ctrl_enable   (ctrl_enable),
    .ctrl_tag      (ctrl_tag)
  );

  // Descriptor memory: load writes, sequencer reads
  assign desc_ce = load_desc_ce || seq_desc_ce;
  assign desc_addr = load_desc_ce ? load_desc_addr : seq_desc_addr;

  sram_128x64 u_desc_lo (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .mbist_en  (mbist_mode),
    .ce        (desc_ce),
    .we        (load_desc_ce),
    .addr      (desc_addr),
    .wd        (load_desc_wd[63:0]),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd        (desc_rd[63:0])
  );

  sram_128x64 u_desc_hi (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .mbist_en  (mbist_mode),
    .ce        (desc_ce),
    .we        (load_desc_ce),
    .addr      (desc_addr),
    .wd        (load_desc_wd[127:64]),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd        (desc_rd[127:64])
  );

  sram_128x64 u_gather_lo (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .mbist_en  (mbist_mode),
    .ce        (gather_ce),
    .we        (gather_we),
    .addr      (gather_mem_addr),
    .wd        (gather_wd[63:0]),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd        (gather_rd[63:0])
  );

  sram_128x64 u_gather_hi (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .mbist_en  (mbist_mode),
    .ce        (gather_ce),
    .we        (gather_we),
    .addr      (gather_mem_addr),
    .wd        (gather_wd[127:64]),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd        (gather_rd[127:64])
  );

  assign macro_rd = {gather_rd[127:64], gather_rd[63:0], desc_rd[127:64], desc_rd[63:0]};

  // Partitions
  cru_part u_part0 (
    .core_clk     (core_clk),
    .rst_n        (part_rst_n),
    .clk_en       (clk_en),
    .part_quarter (2'd0),
    .cmd_valid    (cmd_valid[0]),
    .cmd_op       (cmd_op),
    .cmd_claims   (cmd_claims),
    .cmd_round    (cmd_round),
    .cmd_done     (cmd_done[0]),
    .wr_valid     (wr_valid[0]),
    .wr_desc      (wr_desc),
    .wr_claim     (wr_claim),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_ready     (wr_ready[0]),
    .chal_valid   (chal_valid),
    .chal_data    (chal_data),
    .sum_valid    (sum_valid[0]),
    .sum_data     (sum_data[0]),
    .mbist_en     (part_mbist_en),
    .mbist_valid  (part_mbist_valid),
    .mbist_we     (part_mbist_we),
    .mbist_addr   (part_mbist_addr),
    .mbist_data   (part_mbist_data),
    .mbist_clear  (part_mbist_clear),
    .mbist_fail   (part_fail[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  cru_part u_part1 (
    .core_clk     (core_clk),
    .rst_n        (part_rst_n),
    .clk_en       (clk_en),
    .part_quarter (2'd1),
    .cmd_valid    (cmd_valid[1]),
    .cmd_op       (cmd_op),
    .cmd_claims   (cmd_claims),
    .cmd_round    (cmd_round),
    .cmd_done     (cmd_done[1]),
    .wr_valid     (wr_valid[1]),
    .wr_desc      (wr_desc),
    .wr_claim     (wr_claim),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_ready     (wr_ready[1]),
    .chal_valid   (chal_valid),
    .chal_data    (chal_data),
    .sum_valid    (sum_valid[1]),
    .sum_data     (sum_data[1]),
    .mbist_en     (part_mbist_en),
    .mbist_valid  (part_mbist_valid),
    .mbist_we     (part_mbist_we),
    .mbist_addr   (part_mbist_addr),
    .mbist_data   (part_mbist_data),
    .mbist_clear  (part_mbist_clear),
    .mbist_fail   (part_fail[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  cru_part u_part2 (
    .core_clk     (core_clk),
    .rst_n        (part_rst_n),
    .clk_en       (clk_en),
    .part_quarter (2'd2),
    .cmd_valid    (cmd_valid[2]),
    .cmd_op       (cmd_op),
    .cmd_claims   (cmd_claims),
    .cmd_round    (cmd_round),
    .cmd_done     (cmd_done[2]),
    .wr_valid     (wr_valid[2]),
    .wr_desc      (wr_desc),
    .wr_claim     (wr_claim),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_ready     (wr_ready[2]),
    .chal_valid   (chal_valid),
    .chal_data    (chal_data),
    .sum_valid    (sum_valid[2]),
    .sum_data     (sum_data[2]),
    .mbist_en     (part_mbist_en),
    .mbist_valid  (part_mbist_valid),
    .mbist_we     (part_mbist_we),
    .mbist_addr   (part_mbist_addr),
    .mbist_data   (part_mbist_data),
    .mbist_clear  (part_mbist_clear),
    .mbist_fail   (part_fail[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  cru_part u_part3 (
    .core_clk     (core_clk),
    .rst_n        (part_rst_n),
    .clk_en       (clk_en),
    .part_quarter (2'd3),
    .cmd_valid    (cmd_valid[3]),
    .cmd_op       (cmd_op),
    .cmd_claims   (cmd_claims),
    .cmd_round    (cmd_round),
    .cmd_done     (cmd_done[3]),
    .wr_valid     (wr_valid[3]),
    .wr_desc      (wr_desc),
    .wr_claim     (wr_claim),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_ready     (wr_ready[3]),
    .chal_valid   (chal_valid),
    .chal_data    (chal_data),
    .sum_valid    (sum_valid[3]),
    .sum_data     (sum_data[3]),
    .mbist_en     (part_mbist_en),
    .mbist_valid  (part_mbist_valid),
    .mbist_we     (part_mbist_we),
    .mbist_addr   (part_mbist_addr),
    .mbist_data   (part_mbist_data),
    .mbist_clear  (part_mbist_clear),
    .mbist_fail   (part_fail[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // The top's own chains are stitched after placement
  assign scan_out[19:16] = 4'b0000;

endmodule
