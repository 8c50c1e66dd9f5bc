// Four-level 4-ary merge tree over 256 leaf buffers, one node processor per level.
module merge_tree
  import groupby_pkg::*;
  import merge_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clear,

  // PRIMING
  input  logic          prime,                  // one of INIT_CYCLES cycles
  input  logic [5:0]    prime_address,
  input  logic [8:0]    run_count,              // leaves at or above it start ended
  input  logic          run,

  // MERGED STREAM
  output logic          out_valid,
  output tree_element_t out_element,
  input  logic          out_ready,

  // LEAF WRITES FROM THE READ RETURN
  input  logic [1:0]                   leaf_write_valid,     // [1] only with [0]
  input  logic [7:0]                   leaf_write_leaf,
  input  logic [PAIR_BITS-1:0]         leaf_write_pair,      // slot / 2 of word [0]
  input  leaf_word_t                   leaf_write_words [2], // even slot, odd slot
  input  logic [4:0]                   leaf_write_received,  // rows received by the leaf, mod 32

  // FREED BLOCKS
  output logic                         freed_valid,
  output logic [7:0]                   freed_leaf,
  output logic [BLOCK_NUMBER_BITS-1:0] freed_block,          // block to fetch next
  input  logic                         freed_room            // room for four more freed blocks
);

  // NODE BUFFERS
  tree_element_t level1_head [4];
  tree_element_t level2_head [4];
  tree_element_t level3_head [4];
  // Levels 1 and 2 are never read empty. Their flags are left to the testbench,
  // which checks that.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]    level1_nonempty;
  logic [3:0]    level2_nonempty;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]    level3_nonempty;

  logic          level1_write;
  logic [1:0]    level1_write_node;
  tree_element_t level1_write_element;
  logic          level2_write;
  logic [3:0]    level2_write_node;
  tree_element_t level2_write_element;
  logic          level3_write;
  logic [5:0]    level3_write_node;
  tree_element_t level3_write_element;

  logic          level1_consume;
  logic          level2_consume;
  logic          level3_consume;

  logic          request1_valid;
  logic [1:0]    request1_node;
  logic          request2_valid;
  logic [3:0]    request2_node;

  // The upper levels load their requests in every cycle without a stall, and each
  // buffer reads its pointers for the four requests that can come next.
  logic          upper_stall;
  logic [3:0]    root_onehot;
  logic [3:0]    level1_onehot;
  logic [3:0]    level2_onehot;
  logic [1:0]    level2_next_parent [4];
  logic [3:0]    level3_next_parent [4];

  always_comb
    for (int k = 0; k < 4; k++) begin
      level2_next_parent[k] = 2'(k);
      level3_next_parent[k] = {request1_node, 2'(k)};
    end

  merge_node_buffer #(.NODE_BITS(2), .SPLIT_ENTRIES(1'b0)) level1 (
    .clk, .prime, .prime_address,
    .write_valid(level1_write), .write_node(level1_write_node), .write_element(level1_write_element),
    .read_parent(1'b0), .next_load(1'b1), .next_parent('{default: 1'b0}), .next_onehot(4'b0001),
    .head(level1_head), .nonempty(level1_nonempty),
    .consume_valid(level1_consume), .consume_onehot(root_onehot));

  merge_node_buffer #(.NODE_BITS(4), .SPLIT_ENTRIES(1'b0)) level2 (
    .clk, .prime, .prime_address,
    .write_valid(level2_write), .write_node(level2_write_node), .write_element(level2_write_element),
    .read_parent(request1_node), .next_load(!upper_stall), .next_parent(level2_next_parent),
    .next_onehot(root_onehot), .head(level2_head), .nonempty(level2_nonempty),
    .consume_valid(level2_consume), .consume_onehot(level1_onehot));

  merge_node_buffer #(.NODE_BITS(6), .SPLIT_ENTRIES(1'b1), .ENTRIES(LEVEL3_ENTRIES)) level3 (
    .clk, .prime, .prime_address,
    .write_valid(level3_write), .write_node(level3_write_node), .write_element(level3_write_element),
    .read_parent(request2_node), .next_load(!upper_stall), .next_parent(level3_next_parent),
    .next_onehot(level1_onehot), .head(level3_head), .nonempty(level3_nonempty),
    .consume_valid(level3_consume), .consume_onehot(level2_onehot));

  // WINNERS
  logic [3:0][33:0] level1_keys;
  logic [3:0][33:0] level2_keys;
  logic [3:0][33:0] level3_keys;
  logic [1:0]       root_winner;
  logic [1:0]       level1_winner;
  logic [1:0]       level2_winner;

  always_comb
    for (int k = 0; k < 4; k++) begin
      level1_keys[k] = {level1_head[k].rank, level1_head[k].key};
      level2_keys[k] = {level2_head[k].rank, level2_head[k].key};
      level3_keys[k] = {level3_head[k].rank, level3_head[k].key};
    end

  merge_min4 root_select   (.key(level1_keys), .winner_onehot(root_onehot),   .winner(root_winner));
  merge_min4 level1_select (.key(level2_keys), .winner_onehot(level1_onehot), .winner(level1_winner));
  merge_min4 level2_select (.key(level3_keys), .winner_onehot(level2_onehot), .winner(level2_winner));

  function automatic tree_element_t pick(input tree_element_t head [4], input logic [3:0] onehot);
    tree_element_t result = '0;
    for (int k = 0; k < 4; k++)
      if (onehot[k]) result = result | head[k];
    return result;
  endfunction

  // UPPER LEVELS
  // The root and levels 1 and 2 move together. Their children refill one cycle
  // after a consume, so two entries per node are enough. Level 3 is refilled by
  // the three-stage leaf level, four cycles after a consume, and has four entries
  // per node. Level 2 can still find a child empty, when the leaf level waits for
  // rows, and then holds the three upper levels for that cycle. A request that
  // finds stage A busy waits in a skid register, and level 2 stops only while
  // that is full, so the leaf level's readiness never reaches the upper levels in
  // the same cycle.
  logic          leaf_valid;           // leaf stage A
  logic [5:0]    leaf_node;
  logic          skid_valid;
  logic [5:0]    skid_node;
  logic          leaf_advance;
  logic          level2_go;
  logic          root_go;
  logic          root_finished;
  logic [1:0]    out_count;
  tree_element_t root_element;

  assign level2_go   = request2_valid && &level3_nonempty && !skid_valid;
  assign upper_stall = request2_valid && !level2_go;
  assign root_go     = run && !root_finished && out_count != 2'd2 && !upper_stall;

  assign root_element         = pick(level1_head, root_onehot);
  assign level1_consume       = root_go;

  assign level1_write         = request1_valid && !upper_stall;
  assign level1_write_node    = request1_node;
  assign level1_write_element = pick(level2_head, level1_onehot);
  assign level2_consume       = level1_write;

  assign level2_write         = level2_go;
  assign level2_write_node    = request2_node;
  assign level2_write_element = pick(level3_head, level2_onehot);
  assign level3_consume       = level2_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request1_valid <= 1'b0;
      request1_node  <= '0;
      request2_valid <= 1'b0;
      request2_node  <= '0;
      root_finished  <= 1'b0;
    end else if (clear) begin
      request1_valid <= 1'b0;
      request1_node  <= '0;
      request2_valid <= 1'b0;
      request2_node  <= '0;
      root_finished  <= 1'b0;
    end else if (!upper_stall) begin
      request1_valid <= root_go;
      request1_node  <= root_winner;
      request2_valid <= request1_valid;
      request2_node  <= {request1_node, level1_winner};
      if (root_go && root_element.rank == RANK_END) root_finished <= 1'b1;
    end
  end

  // OUTPUT FIFO
  // Dummies leave the tree here and are dropped.
  tree_element_t out_entry [2];
  logic          out_read_pointer;
  logic          out_write_pointer;
  logic          out_push;
  logic          out_pop;

  assign out_push    = root_go && root_element.rank != RANK_DUMMY;
  assign out_pop     = out_valid && out_ready;
  assign out_valid   = out_count != 2'd0;
  assign out_element = out_entry[out_read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count         <= '0;
      out_read_pointer  <= 1'b0;
      out_write_pointer <= 1'b0;
    end else if (clear) begin
      out_count         <= '0;
      out_read_pointer  <= 1'b0;
      out_write_pointer <= 1'b0;
    end else begin
      out_count <= out_count + 2'(out_push) - 2'(out_pop);
      if (out_push) out_write_pointer <= !out_write_pointer;
      if (out_pop)  out_read_pointer  <= !out_read_pointer;
    end
  end

  always_ff @(posedge clk)
    if (out_push) out_entry[out_write_pointer] <= root_element;

  // LEAF STAGE A
  // Reads the leaf states of the requested node and, when every leaf has the rows
  // it may need, reads two rows of each leaf, the head and the one behind it, from
  // the even and odd slot banks. Stage C's state update is forwarded here, and the
  // winner of an operation in stage C is applied to the same node's operation as
  // it moves from stage B to C, so one node can be served in every cycle.
  // Readiness is judged on the registered state alone, with a row of margin for
  // each operation on the node in stages B and C. The state file keeps the two
  // row counts above the consumed one, so readiness needs only equality compares.
  typedef struct packed {
    logic        ended;
    logic [12:0] consumed;
    logic [4:0]  consumed_one;                  // consumed + 1, mod 32
    logic [4:0]  consumed_two;                  // consumed + 2, mod 32
  } leaf_state_t;

  leaf_state_t             file_state [4];
  logic [4:0]              leaf_received [4];
  logic [3:0]              leaf_ready;
  logic [1:0]              node_in_flight;
  logic                    forward;
  logic [3:0]              lead_ended;          // with stage C's update
  logic [3:0][12:0]        lead_consumed;
  logic [3:0][PAIR_BITS-1:0] lead_even_pair;
  logic [3:0][PAIR_BITS-1:0] lead_odd_pair;
  leaf_word_t              even_data [4];
  leaf_word_t              odd_data [4];

  logic                    fetched_valid;       // leaf stage B, buffer read under way
  logic [5:0]              fetched_node;
  logic [3:0]              fetched_ended;
  logic [3:0]              fetched_odd;         // head in the odd bank
  logic [3:0][12:0]        fetched_consumed;

  logic                    consume_valid;       // leaf stage C
  logic [5:0]              consume_node;
  leaf_word_t              consume_row [4];     // every leaf's head, after the operation ahead
  logic [3:0]              consume_ended;
  logic [3:0][12:0]        consume_next;        // rows consumed once the row is taken
  logic [3:0][4:0]         consume_next_one;
  logic [3:0][4:0]         consume_next_two;
  logic [3:0][PAIR_BITS-1:0] consume_even_pair; // slot pairs of the leaf's next two rows
  logic [3:0][PAIR_BITS-1:0] consume_odd_pair;
  logic [3:0]              consume_block_end;
  logic [3:0][BLOCK_NUMBER_BITS-1:0] consume_next_block;

  logic [3:0][32:0]        consume_keys;
  logic [3:0]              consume_onehot;
  logic [1:0]              consume_winner;
  logic                    consume_all_ended;
  logic                    consume_update;
  leaf_word_t              consume_word;
  leaf_state_t             updated_state;
  logic [PAIR_BITS-1:0]    updated_even_pair;
  logic [PAIR_BITS-1:0]    updated_odd_pair;

  function automatic logic [PAIR_BITS-1:0] even_pair_of(input logic [3:0] slot);
    return slot[3:1] + PAIR_BITS'(slot[0]);
  endfunction

  assign node_in_flight = 2'(fetched_valid && fetched_node == leaf_node)
                        + 2'(consume_valid && consume_node == leaf_node);
  assign forward        = consume_update && consume_node == leaf_node;

  // The head is in the odd bank when its slot is odd, and the row behind it is
  // then in the even bank at the next pair.
  always_comb
    for (int i = 0; i < 4; i++) begin
      leaf_ready[i] = file_state[i].ended
                      || (leaf_received[i] != file_state[i].consumed[4:0]
                          && (node_in_flight == 2'd0 || leaf_received[i] != file_state[i].consumed_one)
                          && (node_in_flight != 2'd2 || leaf_received[i] != file_state[i].consumed_two));
      if (forward && consume_onehot[i]) begin
        lead_ended[i]     = updated_state.ended;
        lead_consumed[i]  = updated_state.consumed;
        lead_even_pair[i] = updated_even_pair;
        lead_odd_pair[i]  = updated_odd_pair;
      end else begin
        lead_ended[i]     = file_state[i].ended;
        lead_consumed[i]  = file_state[i].consumed;
        lead_even_pair[i] = even_pair_of(file_state[i].consumed[3:0]);
        lead_odd_pair[i]  = file_state[i].consumed[3:1];
      end
    end

  assign leaf_advance = leaf_valid && &leaf_ready && freed_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leaf_valid <= 1'b0;
      leaf_node  <= '0;
      skid_valid <= 1'b0;
      skid_node  <= '0;
    end else if (clear) begin
      leaf_valid <= 1'b0;
      leaf_node  <= '0;
      skid_valid <= 1'b0;
      skid_node  <= '0;
    end else if (leaf_advance || !leaf_valid) begin
      leaf_valid <= skid_valid || level2_go;
      leaf_node  <= skid_valid ? skid_node : {request2_node, level2_winner};
      skid_valid <= 1'b0;
    end else if (level2_go) begin
      skid_valid <= 1'b1;
      skid_node  <= {request2_node, level2_winner};
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_leaf_bank
    logic        state_write;
    logic [5:0]  state_address;
    leaf_state_t state_data;
    logic        received_write;
    logic [5:0]  received_address;
    logic [4:0]  received_data;
    logic        bank_write;

    always_comb begin
      state_write      = consume_update && consume_onehot[bank];
      state_address    = consume_node;
      state_data       = updated_state;
      received_write   = leaf_write_valid[0] && leaf_write_leaf[1:0] == 2'(bank);
      received_address = leaf_write_leaf[7:2];
      received_data    = leaf_write_received;
      if (prime) begin
        state_write      = 1'b1;
        state_address    = prime_address;
        state_data       = '{ended: 9'({prime_address, 2'(bank)}) >= run_count, consumed: '0,
                             consumed_one: 5'd1, consumed_two: 5'd2};
        received_write   = 1'b1;
        received_address = prime_address;
        received_data    = 5'd0;
      end
    end

    merge_register_file #(.WIDTH($bits(leaf_state_t)), .DEPTH(64)) state (
      .clk, .write_enable(state_write), .write_address(state_address), .write_data(state_data),
      .read_address(leaf_node), .read_data(file_state[bank]));

    merge_register_file #(.WIDTH(5), .DEPTH(64)) received (
      .clk, .write_enable(received_write), .write_address(received_address),
      .write_data(received_data), .read_address(leaf_node), .read_data(leaf_received[bank]));

    assign bank_write = leaf_write_leaf[1:0] == 2'(bank);

    tech_ram_1r1w #(.WIDTH($bits(leaf_word_t)), .DEPTH(64 * LEAF_SLOTS / 2)) even_rows (
      .clk,
      .write_enable (leaf_write_valid[0] && bank_write),
      .write_address({leaf_write_leaf[7:2], leaf_write_pair}),
      .write_data   (leaf_write_words[0]),
      .read_enable  (leaf_advance),
      .read_address ({leaf_node, lead_even_pair[bank]}),
      .read_data    (even_data[bank]));

    tech_ram_1r1w #(.WIDTH($bits(leaf_word_t)), .DEPTH(64 * LEAF_SLOTS / 2)) odd_rows (
      .clk,
      .write_enable (leaf_write_valid[1] && bank_write),
      .write_address({leaf_write_leaf[7:2], leaf_write_pair}),
      .write_data   (leaf_write_words[1]),
      .read_enable  (leaf_advance),
      .read_address ({leaf_node, lead_odd_pair[bank]}),
      .read_data    (odd_data[bank]));
  end

  // LEAF STAGES B AND C
  // The leaf buffer rows are registered before the compare, which keeps the block
  // RAM clock-to-output time off the compare path. A leaf that the operation in
  // stage C takes from, on the same node, moves on by one row as its operation
  // enters stage C: the row behind replaces the head, and the leaf has ended if
  // the head was its run's last row.
  logic                    follows;             // stage C takes from stage B's node
  logic [3:0]              advanced;
  logic [3:0][12:0]        fetched_plus_one;
  logic [3:0][12:0]        fetched_plus_two;

  assign follows = consume_update && fetched_node == consume_node;

  always_comb
    for (int i = 0; i < 4; i++) begin
      advanced[i]         = follows && consume_onehot[i];
      fetched_plus_one[i] = fetched_consumed[i] + 13'd1;
      fetched_plus_two[i] = fetched_consumed[i] + 13'd2;
    end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
      consume_valid <= 1'b0;
    end else if (clear) begin
      fetched_valid <= 1'b0;
      consume_valid <= 1'b0;
    end else begin
      fetched_valid <= leaf_advance;
      consume_valid <= fetched_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_advance) begin
      fetched_node     <= leaf_node;
      fetched_ended    <= lead_ended;
      fetched_consumed <= lead_consumed;
      for (int i = 0; i < 4; i++)
        fetched_odd[i] <= lead_consumed[i][0];
    end
    if (fetched_valid) begin
      consume_node <= fetched_node;
      for (int i = 0; i < 4; i++) begin
        logic [12:0] taken;    // rows consumed before this operation's row
        taken                 = advanced[i] ? fetched_plus_one[i] : fetched_consumed[i];
        consume_row[i]        <= (fetched_odd[i] ^ advanced[i]) ? odd_data[i] : even_data[i];
        consume_ended[i]      <= advanced[i] ? (fetched_odd[i] ? odd_data[i].last : even_data[i].last)
                                             : fetched_ended[i];
        consume_next[i]       <= advanced[i] ? fetched_plus_two[i] : fetched_plus_one[i];
        consume_next_one[i]   <= fetched_consumed[i][4:0] + (advanced[i] ? 5'd3 : 5'd2);
        consume_next_two[i]   <= fetched_consumed[i][4:0] + (advanced[i] ? 5'd4 : 5'd3);
        consume_even_pair[i]  <= even_pair_of(advanced[i] ? fetched_plus_two[i][3:0] : fetched_plus_one[i][3:0]);
        consume_odd_pair[i]   <= advanced[i] ? fetched_plus_two[i][3:1] : fetched_plus_one[i][3:1];
        consume_block_end[i]  <= taken[BLOCK_BITS-1:0] == BLOCK_BITS'(BLOCK_ROWS - 1);
        consume_next_block[i] <= BLOCK_NUMBER_BITS'(taken >> BLOCK_BITS) + BLOCK_NUMBER_BITS'(LEAF_BLOCKS);
      end
    end
  end

  always_comb
    for (int i = 0; i < 4; i++)
      consume_keys[i] = {consume_ended[i], consume_row[i].row.key};

  merge_min4 #(.WIDTH(33)) leaf_select (
    .key(consume_keys), .winner_onehot(consume_onehot), .winner(consume_winner));

  always_comb begin
    consume_word      = '0;
    updated_state     = '0;
    updated_even_pair = '0;
    updated_odd_pair  = '0;
    for (int i = 0; i < 4; i++)
      if (consume_onehot[i]) begin
        consume_word      = consume_word | consume_row[i];
        updated_state     = updated_state | {consume_row[i].last, consume_next[i],
                                                 consume_next_one[i], consume_next_two[i]};
        updated_even_pair = updated_even_pair | consume_even_pair[i];
        updated_odd_pair  = updated_odd_pair | consume_odd_pair[i];
      end
  end

  assign consume_all_ended = &consume_ended;
  assign consume_update    = consume_valid && !consume_all_ended;

  // Ended leaves sort last, so the winner has ended only when all four have.
  assign level3_write      = consume_valid;
  assign level3_write_node = consume_node;
  always_comb begin
    level3_write_element.rank  = consume_all_ended ? RANK_END : RANK_ROW;
    level3_write_element.key   = consume_all_ended ? '0 : consume_word.row.key;
    level3_write_element.value = consume_all_ended ? '0 : consume_word.row.value;
  end

  // FREED BLOCKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed_valid <= 1'b0;
    end else if (clear) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= consume_update && |(consume_onehot & consume_block_end);
    end
  end

  always_ff @(posedge clk) begin
    freed_leaf  <= {consume_node, consume_winner};
    freed_block <= consume_next_block[consume_winner];
  end

endmodule
