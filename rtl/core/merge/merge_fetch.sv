// Block prefetch for the leaf buffers and placement of the returned rows.
module merge_fetch
  import groupby_pkg::*;
  import merge_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     run,
  input  logic [8:0]               run_count,
  input  logic [12:0]              last_run_rows,

  // FREED BLOCKS FROM THE TREE
  input  logic                         freed_valid,
  input  logic [7:0]                   freed_leaf,
  input  logic [BLOCK_NUMBER_BITS-1:0] freed_block,
  output logic                         freed_room,

  // SRAM READ PORT
  output logic                     read_request_valid,
  input  logic                     read_request_ready,
  output logic [SRAM_ROW_BITS-1:0] read_request_address,
  output logic [3:0]               read_request_count,
  output logic [7:0]               read_request_tag,
  input  logic [1:0]               read_valid,
  input  row_t                     read_rows [2],
  input  logic [7:0]               read_tag,
  input  logic                     read_uncorrectable,

  // LEAF WRITES
  output logic [1:0]               leaf_write_valid,
  output logic [7:0]               leaf_write_leaf,
  output logic [PAIR_BITS-1:0]     leaf_write_pair,
  output leaf_word_t               leaf_write_words [2],
  output logic [4:0]               leaf_write_received,

  output logic                     uncorrectable       // pulse
);

  // FREED BLOCK QUEUE
  // A freed block that finds the queue empty and outside the opening passes is
  // requested in the cycle it arrives and not queued, which takes a cycle off
  // every refill. The head of the queue is kept in flops, loaded from the entry
  // behind it on a pop, so the register file read stays off the request path.
  logic [3:0] freed_next_pointer;   // entry behind the head
  logic [3:0] freed_write_pointer;
  logic [4:0] freed_count;
  logic       freed_queued;       // freed_count is not zero
  logic       freed_single;       // freed_count is one
  logic       freed_push;
  logic       freed_pop;
  logic       freed_direct;
  logic [4:0] freed_count_next;
  logic       freed_queued_next;
  logic       freed_single_next;
  logic       freed_room_next;
  logic [7:0] queued_leaf;
  logic [BLOCK_NUMBER_BITS-1:0] queued_block;
  logic [7:0] following_leaf;
  logic [BLOCK_NUMBER_BITS-1:0] following_block;

  // The count and its flags after a push or a pop are worked out from the flops,
  // and push and pop only pick them, because both settle late in the cycle. Each
  // flag already holds for the count in its flop.
  always_comb
    case ({freed_push, freed_pop})
      2'b10: begin
        freed_count_next  = freed_count + 5'd1;
        freed_queued_next = 1'b1;
        freed_single_next = !freed_queued;
        freed_room_next   = freed_count <= 5'(FREED_DEPTH - 5);
      end
      2'b01: begin
        freed_count_next  = freed_count - 5'd1;
        freed_queued_next = !freed_single;
        freed_single_next = freed_count == 5'd2;
        freed_room_next   = freed_count <= 5'(FREED_DEPTH - 3);
      end
      default: begin
        freed_count_next  = freed_count;
        freed_queued_next = freed_queued;
        freed_single_next = freed_single;
        freed_room_next   = freed_room;
      end
    endcase

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed_next_pointer  <= 4'd1;
      freed_write_pointer <= '0;
      freed_count         <= '0;
      freed_queued        <= 1'b0;
      freed_single        <= 1'b0;
      freed_room          <= 1'b1;
    end else if (clear) begin
      freed_next_pointer  <= 4'd1;
      freed_write_pointer <= '0;
      freed_count         <= '0;
      freed_queued        <= 1'b0;
      freed_single        <= 1'b0;
      freed_room          <= 1'b1;
    end else begin
      if (freed_push) freed_write_pointer <= freed_write_pointer + 4'd1;
      if (freed_pop)  freed_next_pointer  <= freed_next_pointer + 4'd1;
      freed_count  <= freed_count_next;
      freed_queued <= freed_queued_next;
      freed_single <= freed_single_next;
      freed_room   <= freed_room_next;
    end
  end

  merge_register_file #(.WIDTH(8 + BLOCK_NUMBER_BITS), .DEPTH(FREED_DEPTH)) freed_queue (
    .clk,
    .write_enable (freed_push),
    .write_address(freed_write_pointer),
    .write_data   ({freed_leaf, freed_block}),
    .read_address (freed_next_pointer),
    .read_data    ({following_leaf, following_block}));

  // A push into an empty queue, or behind a single entry that is popped, is
  // the next head itself.
  always_ff @(posedge clk)
    if (freed_push && (freed_pop ? freed_single : !freed_queued))
      {queued_leaf, queued_block} <= {freed_leaf, freed_block};
    else if (freed_pop)
      {queued_leaf, queued_block} <= {following_leaf, following_block};

`ifndef SYNTHESIS
  // Checks start at the first clock edge in reset, because the state is random before
  // it, as in run_intake. In the pin-level simulation of the FPGA top a domain reset is
  // released at power-up and asserted only at the domain clock's first edge.
  logic checking;

  initial checking = 1'b0;

  always @(posedge clk) if (!rst_n) checking <= 1'b1;

  always_ff @(posedge clk)
    if (checking && run && freed_queued && {queued_leaf, queued_block} != freed_queue.memory[freed_next_pointer - 4'd1])
      $error("%m: freed-block queue head flops differ from the queue");
  always_ff @(posedge clk)
    if (checking && rst_n && (freed_queued != (freed_count != 5'd0) || freed_single != (freed_count == 5'd1)
                  || freed_room != (freed_count <= 5'(FREED_DEPTH - 4))))
      $error("%m: freed-block queue flags differ from its count");
`endif

  // CANDIDATE
  // Opening passes request the first LEAF_BLOCKS blocks of every run. After them
  // every freed block asks for the block LEAF_BLOCKS ahead of it in its run.
  localparam int PASS_BITS = (LEAF_BLOCKS > 1) ? $clog2(LEAF_BLOCKS) : 1;

  logic                         opening;
  logic [PASS_BITS-1:0]         opening_pass;
  logic [7:0]                   opening_leaf;
  logic                         candidate_valid;
  logic [7:0]                   candidate_leaf;
  logic [BLOCK_NUMBER_BITS-1:0] candidate_block;
  logic [11:0] first_row;
  logic        candidate_needed;
  logic        request_free;
  logic        outstanding_room;
  logic        issue;
  logic        advance;
  logic [4:0]  outstanding_count;

  // Each source's block is sized on its own flops, side by side, and the source
  // is picked afterwards, because the run length compare and the subtraction
  // behind the source select missed the unit target.
  typedef struct packed {
    logic                  needed;
    logic                  final_block;
    logic [BLOCK_BITS-1:0] last_row;
  } block_plan_t;

  function automatic block_plan_t plan_of(input logic [7:0] leaf, input logic [BLOCK_NUMBER_BITS-1:0] block,
                                          input logic [8:0] runs, input logic [12:0] last_rows);
    logic [12:0] run_rows;
    logic [13:0] first;
    logic [13:0] rows_left;
    block_plan_t plan;
    if ({1'b0, leaf} + 9'd1 < runs)       run_rows = 13'd4096;
    else if ({1'b0, leaf} + 9'd1 == runs) run_rows = last_rows;
    else                                  run_rows = 13'd0;
    first            = 14'(block) << BLOCK_BITS;
    rows_left        = 14'(run_rows) - first;
    plan.needed      = first < 14'(run_rows);
    plan.final_block = rows_left <= 14'(BLOCK_ROWS);
    plan.last_row    = plan.final_block ? BLOCK_BITS'(rows_left - 14'd1) : BLOCK_BITS'(BLOCK_ROWS - 1);
    return plan;
  endfunction

  block_plan_t opening_plan;
  block_plan_t queued_plan;
  block_plan_t freed_plan;
  block_plan_t candidate_plan;

  assign opening_plan = plan_of(opening_leaf, BLOCK_NUMBER_BITS'(opening_pass), run_count, last_run_rows);
  assign queued_plan  = plan_of(queued_leaf, queued_block, run_count, last_run_rows);
  assign freed_plan   = plan_of(freed_leaf, freed_block, run_count, last_run_rows);

  assign freed_direct    = !opening && !freed_queued && freed_valid;
  assign candidate_valid = opening || freed_queued || freed_valid;
  assign candidate_leaf  = opening ? opening_leaf
                         : freed_queued ? queued_leaf : freed_leaf;
  assign candidate_block = opening ? BLOCK_NUMBER_BITS'(opening_pass)
                         : freed_queued ? queued_block : freed_block;
  assign candidate_plan  = opening ? opening_plan
                         : freed_queued ? queued_plan : freed_plan;

  assign first_row        = 12'(candidate_block) << BLOCK_BITS;
  assign candidate_needed = candidate_plan.needed;
  assign request_free     = !read_request_valid || read_request_ready;
  assign outstanding_room = outstanding_count < 5'(FETCH_OUTSTANDING);
  assign issue            = run && candidate_valid && candidate_needed && request_free && outstanding_room;
  assign advance          = issue || (run && candidate_valid && !candidate_needed);
  assign freed_pop        = advance && !opening && freed_queued;
  assign freed_push       = freed_valid && !(freed_direct && advance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opening      <= 1'b0;
      opening_pass <= '0;
      opening_leaf <= '0;
    end else if (clear) begin
      opening      <= 1'b0;
      opening_pass <= '0;
      opening_leaf <= '0;
    end else if (!run) begin
      opening      <= run_count != 9'd0;
      opening_pass <= '0;
      opening_leaf <= '0;
    end else if (opening && advance) begin
      if ({1'b0, opening_leaf} + 9'd1 == run_count) begin
        opening_leaf <= '0;
        opening_pass <= opening_pass + 1'b1;
        if (opening_pass == PASS_BITS'(LEAF_BLOCKS - 1)) opening <= 1'b0;
      end else begin
        opening_leaf <= opening_leaf + 8'd1;
      end
    end
  end

  // REQUEST REGISTER
  logic                  block_final;
  logic [BLOCK_BITS-1:0] block_last_row;

  assign block_final    = candidate_plan.final_block;
  assign block_last_row = candidate_plan.last_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request_valid   <= 1'b0;
      read_request_address <= '0;
      read_request_count   <= '0;
      read_request_tag     <= '0;
    end else if (clear) begin
      read_request_valid   <= 1'b0;
    end else if (request_free) begin
      read_request_valid   <= issue;
      read_request_address <= {candidate_leaf, first_row};
      read_request_count   <= 4'(block_last_row) + 4'd1;
      read_request_tag     <= candidate_leaf;
    end
  end

  // OUTSTANDING BLOCKS
  // Read data carries only the leaf, so the ring position, length and final flag
  // of every block are queued in request order.
  localparam int CYCLE_BITS = 5 - BLOCK_BITS;    // block number mod 32 rows

  typedef struct packed {
    logic [CYCLE_BITS-1:0] block;
    logic [BLOCK_BITS-1:0] last_row;
    logic                  final_block;
  } outstanding_t;

  outstanding_t outstanding_entry [FETCH_OUTSTANDING];
  outstanding_t outstanding_head;
  logic [3:0]   outstanding_read_pointer;
  logic [3:0]   outstanding_write_pointer;
  logic         outstanding_pop;

  // RETURN
  // The two rows of a cycle belong to one block, and the first is at an even row
  // of it, because blocks have an even length and the controller pairs the rows
  // of a request from its first. The controller's read outputs come from flops,
  // so they are written to the leaf buffers in the cycle they arrive.
  logic [1:0]            return_valid;
  logic [BLOCK_BITS-1:0] return_row_index;
  logic [BLOCK_BITS-1:0] return_last_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding_read_pointer  <= '0;
      outstanding_write_pointer <= '0;
      outstanding_count         <= '0;
    end else if (clear) begin
      outstanding_read_pointer  <= '0;
      outstanding_write_pointer <= '0;
      outstanding_count         <= '0;
    end else begin
      if (issue)           outstanding_write_pointer <= outstanding_write_pointer + 4'd1;
      if (outstanding_pop) outstanding_read_pointer  <= outstanding_read_pointer + 4'd1;
      outstanding_count <= outstanding_count + 5'(issue) - 5'(outstanding_pop);
    end
  end

  always_ff @(posedge clk)
    if (issue)
      outstanding_entry[outstanding_write_pointer] <= '{block: candidate_block[CYCLE_BITS-1:0],
                                                        last_row: block_last_row,
                                                        final_block: block_final};

  assign outstanding_head  = outstanding_entry[outstanding_read_pointer];
  assign return_last_index = return_row_index + BLOCK_BITS'(return_valid[1]);
  assign outstanding_pop   = return_valid[0] && return_last_index == outstanding_head.last_row;

  assign return_valid = run ? read_valid : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_row_index <= '0;
      uncorrectable    <= 1'b0;
    end else if (clear) begin
      return_row_index <= '0;
      uncorrectable    <= 1'b0;
    end else begin
      if (outstanding_pop)      return_row_index <= '0;
      else if (return_valid[0]) return_row_index <= return_last_index + 1'b1;
      uncorrectable <= return_valid[0] && read_uncorrectable;
    end
  end

  logic [4:0] first_received;   // rows of the leaf's run before this write, mod 32
  logic       final_write;

  assign first_received = 5'({outstanding_head.block, return_row_index});
  assign final_write    = outstanding_head.final_block && outstanding_pop;

  assign leaf_write_valid    = return_valid;
  assign leaf_write_leaf     = read_tag;
  assign leaf_write_pair     = PAIR_BITS'(first_received[3:1]);
  assign leaf_write_words[0] = '{last: final_write && !return_valid[1], row: read_rows[0]};
  assign leaf_write_words[1] = '{last: final_write, row: read_rows[1]};
  assign leaf_write_received = first_received + 5'(return_valid[0]) + 5'(return_valid[1]);

endmodule
