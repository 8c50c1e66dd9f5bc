// Element buffers of every node of one merge tree level.
module merge_node_buffer
  import merge_pkg::*;
#(
  parameter int NODE_BITS     = 6,                                  // 2**NODE_BITS nodes
  parameter int PARENT_BITS   = (NODE_BITS > 2) ? NODE_BITS - 2 : 1,
  parameter bit SPLIT_ENTRIES = 1'b1,                               // one register file per entry
  parameter int ENTRIES       = 2                                   // 2, or 4 with split entries
) (
  input  logic                   clk,

  // PRIMING
  input  logic                   prime,          // fill with dummies and set the pointers at prime_address
  input  logic [5:0]             prime_address,

  // REFILL FROM THIS LEVEL
  input  logic                   write_valid,
  input  logic [NODE_BITS-1:0]   write_node,
  input  tree_element_t          write_element,

  // PARENT SIDE
  input  logic [PARENT_BITS-1:0] read_parent,    // heads of nodes read_parent*4 + 0..3
  input  logic                   next_load,      // read_parent takes the next_parent that next_onehot picks
  input  logic [PARENT_BITS-1:0] next_parent [4],
  input  logic [3:0]             next_onehot,
  output tree_element_t          head [4],
  output logic [3:0]             nonempty,
  input  logic                   consume_valid,  // consume the child of read_parent that consume_onehot picks
  input  logic [3:0]             consume_onehot
);

  localparam int NODES        = 1 << NODE_BITS;
  localparam int PARENTS      = 1 << PARENT_BITS;
  localparam int ENTRY_BITS   = $clog2(ENTRIES);
  localparam int POINTER_BITS = ENTRY_BITS + 1;

  // Pointers and entries live in register files and are set up while priming, so
  // a flush needs no clear here. Pointers one bit wider than the entry index tell
  // a full node from an empty one, and a primed node is full of dummies.
  logic [POINTER_BITS-1:0] write_pointer;
  logic [PARENT_BITS-1:0] write_parent;
  logic [PARENT_BITS-1:0] prime_parent;

  assign write_parent = (NODE_BITS > 2) ? PARENT_BITS'(write_node >> 2) : '0;
  assign prime_parent = PARENT_BITS'(prime_address);

  merge_register_file #(.WIDTH(POINTER_BITS), .DEPTH(NODES)) write_pointers (
    .clk,
    .write_enable (prime || write_valid),
    .write_address(prime ? NODE_BITS'(prime_address) : write_node),
    .write_data   (prime ? POINTER_BITS'(ENTRIES) : write_pointer + 1'b1),
    .read_address (write_node),
    .read_data    (write_pointer));

  tree_element_t dummy;
  assign dummy = '{rank: RANK_DUMMY, key: '0, value: '0};

  // READ POINTERS
  // The read pointers of the parent being read are kept in flops, so its heads
  // are a single register file read away from the request. The pointer file is
  // read at each of the four parents that can come next, beside the compare
  // that picks one, and a parent read twice in a row counts on in its flops.
  // The one-hot winners are used, not their index, to keep a level of logic off
  // the compare.
  logic [POINTER_BITS-1:0] read_pointer [4];
  logic [3:0]              next_same;           // next_parent[k] is read_parent
  logic                    next_moves;

  for (genvar k = 0; k < 4; k++) begin : g_next_same
    assign next_same[k] = next_parent[k] == read_parent;
  end

  assign next_moves = next_load && (next_onehot & ~next_same) != 4'd0;

`ifndef SYNTHESIS
  // The pointer flops and the pointer files of every bank are defined from the first
  // prime, which the pointer check below waits for.
  logic primed;

  initial primed = 1'b0;

  always @(posedge clk) if (prime) primed <= 1'b1;
`endif

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic                    bank_write;
    logic                    bank_consume;
    logic [POINTER_BITS-1:0] next_pointer [4];
    logic [POINTER_BITS-1:0] next_pick;
    logic [POINTER_BITS-1:0] parent_write_pointer;

    assign bank_write   = write_valid && write_node[1:0] == 2'(bank);
    assign bank_consume = consume_valid && consume_onehot[bank];

    // POINTERS SEEN BY THE PARENT
    for (genvar k = 0; k < 4; k++) begin : g_next
      merge_register_file #(.WIDTH(POINTER_BITS), .DEPTH(PARENTS)) read_pointers (
        .clk,
        .write_enable (prime || bank_consume),
        .write_address(prime ? prime_parent : read_parent),
        .write_data   (prime ? '0 : read_pointer[bank] + 1'b1),
        .read_address (next_parent[k]),
        .read_data    (next_pointer[k]));
    end

    always_comb begin
      next_pick = '0;
      for (int k = 0; k < 4; k++)
        if (next_onehot[k]) next_pick = next_pick | next_pointer[k];
    end

    always_ff @(posedge clk)
      if (prime)             read_pointer[bank] <= '0;
      else if (next_moves)   read_pointer[bank] <= next_pick;
      else if (bank_consume) read_pointer[bank] <= read_pointer[bank] + 1'b1;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (primed && !prime && consume_valid && read_pointer[bank] != g_next[0].read_pointers.memory[read_parent])
        $error("%m: read pointer flops differ from the pointer file");
`endif

    merge_register_file #(.WIDTH(POINTER_BITS), .DEPTH(PARENTS)) parent_write_pointers (
      .clk,
      .write_enable (prime || bank_write),
      .write_address(prime ? prime_parent : write_parent),
      .write_data   (prime ? POINTER_BITS'(ENTRIES) : write_pointer + 1'b1),
      .read_address (read_parent),
      .read_data    (parent_write_pointer));

    assign nonempty[bank] = read_pointer[bank] != parent_write_pointer;

    // ENTRIES
    if (SPLIT_ENTRIES) begin : g_split
      // Every entry is read at the parent index and the pointer picks one late,
      // which keeps the pointer off the address path. The value bits are picked
      // by a pointer read from a file of their own, because they feed only the
      // parent's refill and the flops then drive the key bits alone.
      tree_element_t           entry_data [ENTRIES];
      logic [ENTRY_BITS-1:0]   value_entry;

      merge_register_file #(.WIDTH(ENTRY_BITS), .DEPTH(PARENTS)) value_entries (
        .clk,
        .write_enable (prime || bank_consume),
        .write_address(prime ? prime_parent : read_parent),
        .write_data   (prime ? '0 : ENTRY_BITS'(read_pointer[bank] + 1'b1)),
        .read_address (read_parent),
        .read_data    (value_entry));

      for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        merge_register_file #(.WIDTH($bits(tree_element_t)), .DEPTH(PARENTS)) entries (
          .clk,
          .write_enable (prime || (bank_write && write_pointer[ENTRY_BITS-1:0] == ENTRY_BITS'(entry))),
          .write_address(prime ? prime_parent : write_parent),
          .write_data   (prime ? dummy : write_element),
          .read_address (read_parent),
          .read_data    (entry_data[entry]));
      end

      assign head[bank] = '{rank:  entry_data[read_pointer[bank][ENTRY_BITS-1:0]].rank,
                            key:   entry_data[read_pointer[bank][ENTRY_BITS-1:0]].key,
                            value: entry_data[value_entry].value};
    end else begin : g_shared
      merge_register_file #(.WIDTH($bits(tree_element_t)), .DEPTH(2 * PARENTS)) entries (
        .clk,
        .write_enable (prime || bank_write),
        .write_address(prime ? {prime_address[PARENT_BITS], prime_parent}
                             : {write_pointer[0], write_parent}),
        .write_data   (prime ? dummy : write_element),
        .read_address ({read_pointer[bank][0], read_parent}),
        .read_data    (head[bank]));
    end
  end

endmodule
