// ============================================================================
// descriptor_fifo.sv
// Block RAM descriptor queue with registered head
// ============================================================================

module descriptor_fifo #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 1024
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head,
  output logic [$clog2(DEPTH):0] depth,
  output logic                   full
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  // A read never addresses the entry being written: a write needs a free
  // entry and a read an unread one. The collision bypass is left out.
  (* no_rw_check *)
  logic [WIDTH-1:0]   ram [DEPTH];
  logic [WIDTH-1:0]   ram_q;
  logic [ADDR_BITS:0] write_ptr, read_ptr;
  logic               ram_valid;
  logic               accept, read, move, take;
  logic [ADDR_BITS:0] depth_next;

  assign accept = push & ~full;
  assign take   = pop & head_valid;

  // Entries move RAM -> ram_q -> head. The head is a fabric register so that
  // the calendar's subtractor does not start at a block RAM output. ram_q is
  // refilled only once empty, which keeps the pointer compare off the move
  // logic and is ample for one pop in 84 slots.
  assign move = ram_valid & (~head_valid | take);
  assign read = (write_ptr != read_ptr) & ~ram_valid;

  always_ff @(posedge clk) begin
    if (accept)
      ram[write_ptr[ADDR_BITS-1:0]] <= push_data;
    if (read)
      ram_q <= ram[read_ptr[ADDR_BITS-1:0]];
    if (move)
      head <= ram_q;
  end

  // --------------------------------------------------------------------------
  // Pointers and occupancy
  // --------------------------------------------------------------------------
  assign depth_next = depth + (ADDR_BITS+1)'(accept) - (ADDR_BITS+1)'(take);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      ram_valid  <= 1'b0;
      head_valid <= 1'b0;
      depth      <= '0;
      full       <= 1'b0;
    end else begin
      write_ptr  <= write_ptr + (ADDR_BITS+1)'(accept);
      read_ptr   <= read_ptr + (ADDR_BITS+1)'(read);
      ram_valid  <= read | (ram_valid & ~move);
      head_valid <= move | (head_valid & ~take);
      depth      <= depth_next;
      full       <= depth_next == (ADDR_BITS+1)'(DEPTH);
    end

endmodule
