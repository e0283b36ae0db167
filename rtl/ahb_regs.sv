// AHB-Lite register file on the fabric clock
// Word transfers complete with no wait state, and other sizes or unaligned addresses get a two-cycle
// ERROR. Core status arrives through synchronizers (the job count as a Gray code), so ahb_hreadyout
// stays low for four cycles after a fabric reset while they refill. A transfer caught by the reset is
// tracked by flip-flops that follow the bus and are not reset, and it ends with an ERROR after the refill.
module ahb_regs (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_pin_n,
  input  logic           ahb_hsel,
  input  logic           ahb_hwrite,
  input  logic           ahb_hready,
  input  logic [7:0]     ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_irq,
  input  logic [7:0]     core_status,
  input  logic [15:0]    jobs_gray,
  input  logic [3:0][15:0] part_fail,
  input  logic [3:0]     top_fail,
  input  logic           end_toggle,
  output logic           ctrl_enable,
  output logic [3:0]     ctrl_tag
);

  localparam logic [31:0] ID_VALUE = 32'h4352_5531;

  logic [2:0]  refill;
  logic        live;
  logic        address_phase;
  logic        track;
  logic        tainted;
  logic [5:0]  word;
  logic        write;
  logic        bad;
  logic        error_active;
  logic        error_second;
  logic        data_phase;
  logic        ctrl_irq_en;
  logic        irq_done;
  logic [7:0]  status;
  logic [15:0] jobs_sync;
  logic [15:0] jobs;
  logic        toggle_sync;
  logic        toggle_seen;
  logic        done_seen;
  logic [67:0] bist_fail;

  // Synchronizers
  cdc_sync #(
    .WIDTH (8)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_status),
    .q     (status)
  );

  cdc_sync #(
    .WIDTH (16)
  ) u_jobs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (jobs_gray),
    .q     (jobs_sync)
  );

  cdc_sync #(
    .WIDTH (1)
  ) u_end_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (end_toggle),
    .q     (toggle_sync)
  );

  // Gray to binary: bit b is the parity of Gray bits 15 down to b
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      jobs[b] = ^(jobs_sync >> b);
    end
  end

  // Refill after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill <= 3'd4;
    end else if (refill != 3'd0) begin
      refill <= refill - 3'd1;
    end
  end

  assign live = rst_n && (refill == 3'd0);

  // Data-phase tracking, kept through the reset. Whether a transfer met the reset is judged on the
  // pin itself, so that one taken after the pin rises completes normally. The flop can only go
  // metastable when the pin moves at the edge, and its value is first used at the end of the refill.
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      track <= ahb_hsel && ahb_htrans[1];
    end
    if (!rst_pin_n) begin
      tainted <= ahb_hready ? (ahb_hsel && ahb_htrans[1]) : track;
    end else if (ahb_hready) begin
      tainted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (address_phase) begin
      word <= ahb_haddr[7:2];
      write <= ahb_hwrite;
      bad <= (ahb_haddr[1:0] != 2'b00) || (ahb_hsize != 3'b010);
    end
  end

  // Responses
  assign error_active = live && track && (tainted || bad);
  assign data_phase = live && track && !tainted && !bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_active && !error_second;
    end
  end

  assign ahb_hreadyout = live && (!error_active || error_second);
  assign ahb_hresp = error_active;

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_irq_en <= 1'b0;
      ctrl_tag <= 4'd0;
      irq_done <= 1'b0;
      toggle_seen <= 1'b0;
    end else begin
      if (data_phase && write && word == 6'd1) begin
        ctrl_enable <= ahb_hwdata[0];
        ctrl_irq_en <= ahb_hwdata[1];
        ctrl_tag <= ahb_hwdata[7:4];
      end
      if (data_phase && write && word == 6'd3 && ahb_hwdata[0]) begin
        irq_done <= 1'b0;
      end
      // Job ends that cross during the refill are not reported
      toggle_seen <= toggle_sync;
      if (toggle_sync != toggle_seen && refill == 3'd0) begin
        irq_done <= 1'b1;
      end
    end
  end

  assign ahb_irq = irq_done && ctrl_irq_en;

  // BIST fail bits, taken once as the synchronized MBIST_DONE rises. The bits have been final
  // for the whole drain by then, while a core reset can clear them before MBIST_DONE falls here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
      bist_fail <= 68'd0;
    end else begin
      done_seen <= status[6];
      if (status[6] && !done_seen) begin
        bist_fail <= {top_fail, part_fail};
      end
    end
  end

  always_comb begin
    ahb_hrdata = 32'd0;
    if (data_phase && !write) begin
      case (word)
        6'd0: ahb_hrdata = ID_VALUE;
        6'd1: ahb_hrdata = {24'd0, ctrl_tag, 2'b00, ctrl_irq_en, ctrl_enable};
        6'd2: ahb_hrdata = {jobs, 8'd0, status};
        6'd3: ahb_hrdata = {31'd0, irq_done};
        6'd4: ahb_hrdata = bist_fail[31:0];
        6'd5: ahb_hrdata = bist_fail[63:32];
        6'd6: ahb_hrdata = {28'd0, bist_fail[67:64]};
        default: ahb_hrdata = 32'd0;
      endcase
    end
  end

endmodule
