// Products in flight through the multiplier, in issue order
//
// Each entry holds what the result stage needs for one product, which is its addend,
// its action and the table word it will write. An entry is pushed when the multiplier takes the
// product and popped when the product leaves it. The oldest entry sits in a head
// register, so the result stage starts from flip-flops, and the rest wait in a ring
// behind it. The controller probes the pending destinations so that no read overtakes
// a write still in flight.
module product_queue #(
  parameter int DEPTH = 5,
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

  localparam int RING = DEPTH - 1;
  localparam int PTR_BITS = $clog2(RING);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                head_valid;
  logic                head_writes;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   ring_count;
  logic [RING-1:0]     ring_writes;
  logic [9:0]          ring_dest [RING];
  logic [WIDTH-1:0]    ring_data [RING];
  logic                ring_empty;
  logic                ring_push;
  logic                ring_pop;
  logic                head_from_push;
  logic                head_load;

  function automatic logic [PTR_BITS-1:0] step(input logic [PTR_BITS-1:0] ptr);
    return (ptr == PTR_BITS'(RING - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // A push goes to the head register only when nothing older is waiting
  assign ring_empty = (ring_count == '0);
  assign head_from_push = push && (pop ? ring_empty : !head_valid);
  assign ring_push = push && !head_from_push;
  assign ring_pop = pop && !ring_empty;
  assign head_load = head_from_push || ring_pop;
  assign count = COUNT_BITS'(head_valid) + COUNT_BITS'(ring_count);

  // Head register
  logic head_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_writes <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
      head_writes <= head_from_push ? push_writes : ring_writes[read_ptr];
    end else if (pop) begin
      head_valid <= 1'b0;
      head_writes <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_dest <= head_from_push ? push_dest : ring_dest[read_ptr];
    end
  end

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head_data <= head_from_push ? push_data : ring_data[read_ptr];
  end

  // Ring pointers, count and destinations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      ring_count <= '0;
      ring_writes <= '0;
    end else begin
      if (ring_pop) begin
        read_ptr <= step(read_ptr);
        ring_writes[read_ptr] <= 1'b0;
      end
      if (ring_push) begin
        write_ptr <= step(write_ptr);
        ring_writes[write_ptr] <= push_writes;
        ring_dest[write_ptr] <= push_dest;
      end
      ring_count <= ring_count + (PTR_BITS + 1)'(ring_push) - (PTR_BITS + 1)'(ring_pop);
    end
  end

  // Ring data, one gated bank an entry
  for (genvar n = 0; n < RING; n++) begin : g_entry
    logic             entry_gclk;
    logic [WIDTH-1:0] value;

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      ((ring_push && write_ptr == PTR_BITS'(n)) | ~rst_n),
      .test_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      value <= push_data;
    end

    assign ring_data[n] = value;
  end

  // Pending writes against the next reads
  logic [RING:0] hit;

  assign hit[RING] = head_writes && ((probe_e_valid && head_dest == probe_e) || (probe_p_valid && head_dest == probe_p));

  for (genvar n = 0; n < RING; n++) begin : g_probe
    assign hit[n] = ring_writes[n] && ((probe_e_valid && ring_dest[n] == probe_e) || (probe_p_valid && ring_dest[n] == probe_p));
  end

  assign probe_hit = |hit;

endmodule
