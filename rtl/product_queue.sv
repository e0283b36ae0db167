// Products in flight through the multiplier, in issue order
//
// Each entry holds what the result stage needs for one product: its addend, its action
// and the table word it will write. An entry is pushed when the operands are registered
// and popped when the product leaves the multiplier. The controller probes the pending
// destinations so that no read overtakes a write still in flight.
module product_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 130
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             push_writes,
  input  logic [9:0]       push_dest,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic [9:0]       head_dest,
  output logic [$clog2(DEPTH+1)-1:0] count,
  input  logic             probe_e_valid,
  input  logic [9:0]       probe_e,
  input  logic             probe_p_valid,
  input  logic [9:0]       probe_p,
  output logic             probe_hit
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [DEPTH-1:0]    writes;
  logic [9:0]          dest [DEPTH];
  logic [WIDTH-1:0]    data [DEPTH];

  // Pointers, count and destinations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      writes <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
        writes[write_ptr] <= push_writes;
        dest[write_ptr] <= push_dest;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
        if (!(push && write_ptr == read_ptr)) begin
          writes[read_ptr] <= 1'b0;
        end
      end
      count <= count + push - pop;
    end
  end

  // Entry data, one gated bank an entry
  for (genvar n = 0; n < DEPTH; n++) begin : g_entry
    logic entry_gclk;

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      ((push && write_ptr == PTR_BITS'(n)) | ~rst_n),
      .test_en (scan_en),
      .gclk    (entry_gclk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_gclk) begin
      value <= push_data;
    end

    assign data[n] = value;
  end

  assign head_data = data[read_ptr];
  assign head_dest = dest[read_ptr];

  // Pending writes against the next reads
  always_comb begin
    probe_hit = 1'b0;
    for (int n = 0; n < DEPTH; n++) begin
      if (writes[n] && ((probe_e_valid && dest[n] == probe_e) || (probe_p_valid && dest[n] == probe_p))) begin
        probe_hit = 1'b1;
      end
    end
  end

endmodule
