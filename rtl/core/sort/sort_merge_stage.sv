// Merge stage of the run sorter with its two sequence buffers in registers.
module sort_merge_stage #(
  parameter int SEQUENCE = 1,            // rows per input sequence, a power of two
  parameter int WIDTH    = 64            // key in bits 31:0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             enable,       // the whole sorter advances together
  input  logic             in_valid,
  input  logic             in_last,      // last row of its sequence
  input  logic [WIDTH-1:0] in_element,
  output logic             out_valid,
  output logic             out_last,     // last row of the merged pair
  output logic [WIDTH-1:0] out_element
);

  localparam int SLOT_BITS = $clog2(SEQUENCE);
  localparam int FILE_BITS = (SEQUENCE > 1) ? SLOT_BITS : 1;

  // Each sequence is a head register in front of a register file of L rows. The
  // comparator sees only the heads, and a head is refilled from its file by an
  // asynchronous read or from the arriving row when the file is empty. Every row
  // carries the flag that ends its sequence, so the stage needs no position counters.
  logic [WIDTH:0]     arrival;            // {last, element}
  logic [WIDTH:0]     buffer_head [2];    // file row at the read pointer
  logic [WIDTH:0]     head [2];
  logic [1:0]         head_valid;
  logic [SLOT_BITS:0] buffer_write [2];   // top bit is the lap, so equal pointers mean empty
  logic [SLOT_BITS:0] buffer_read [2];
  logic               in_side;            // arrivals belong to sequence B
  logic [1:0]         done;               // sequence has given its last row

  logic [1:0] arrive;
  logic [1:0] buffer_empty;
  logic [1:0] ready;
  logic [1:0] take;
  logic [1:0] finish;           // take of the last row of a sequence
  logic       pair_end;
  logic [1:0] refill;           // head moves up from the file
  logic [1:0] bypass;           // arriving row goes straight to the head
  logic [1:0] buffer_write_enable;

  assign arrival = {in_last, in_element};
  assign arrive  = {enable && in_valid && in_side, enable && in_valid && !in_side};

  // POINTER INCREMENT
  // Pointers count with gates, because a carry chain of a few bits takes more slices
  // than the LUTs it replaces.
  function automatic logic [15:0] increment(input logic [15:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 16; i++) begin
      increment[i] = value[i] ^ carry;
      carry        = carry & value[i];
    end
  endfunction

  // MERGE DECISION
  // Keys alone are compared and ties go to sequence A, so the merge is stable.
  always_comb begin
    for (int s = 0; s < 2; s++) ready[s] = head_valid[s] && !done[s];
    take[0]  = enable && ready[0] && (done[1] || (ready[1] && head[0][31:0] <= head[1][31:0]));
    take[1]  = enable && ready[1] && (done[0] || (ready[0] && head[1][31:0] <  head[0][31:0]));
    finish   = {take[1] && head[1][WIDTH], take[0] && head[0][WIDTH]};
    pair_end = (done[0] || finish[0]) && (done[1] || finish[1]);
  end

  // HEAD REFILL
  always_comb
    for (int s = 0; s < 2; s++) begin
      buffer_empty[s] = buffer_write[s] == buffer_read[s];
      refill[s] = (take[s] || !head_valid[s]) && !buffer_empty[s];
      bypass[s] = (take[s] || !head_valid[s]) && buffer_empty[s] && arrive[s];
      buffer_write_enable[s] = arrive[s] && !bypass[s];
    end

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic [WIDTH:0]       storage [SEQUENCE];
    logic [FILE_BITS-1:0] write_slot;
    logic [FILE_BITS-1:0] read_slot;

    if (SEQUENCE > 1) begin : g_file
      assign write_slot = buffer_write[s][SLOT_BITS-1:0];
      assign read_slot  = buffer_read[s][SLOT_BITS-1:0];
    end else begin : g_single
      assign write_slot = '0;
      assign read_slot  = '0;
    end

    always_ff @(posedge clk)
      if (buffer_write_enable[s]) storage[write_slot] <= arrival;

    assign buffer_head[s] = storage[read_slot];
  end

  always_ff @(posedge clk)
    for (int s = 0; s < 2; s++)
      if (refill[s])      head[s] <= buffer_head[s];
      else if (bypass[s]) head[s] <= arrival;

  // POINTERS AND FLAGS
  // Cleared synchronously, because a clear that shares the flops' reset pin saves a
  // LUT on every counter bit. The engine reset is held for more than 16 clock
  // cycles, so the stage is empty before it ends.
  always_ff @(posedge clk)
    if (!rst_n || flush) begin
      head_valid <= '0;
      in_side    <= 1'b0;
      done       <= '0;
      out_valid  <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        buffer_write[s] <= '0;
        buffer_read[s]  <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (take[s] || !head_valid[s]) head_valid[s] <= refill[s] || bypass[s];
        if (buffer_write_enable[s]) buffer_write[s] <= (SLOT_BITS + 1)'(increment(16'(buffer_write[s])));
        if (refill[s])              buffer_read[s]  <= (SLOT_BITS + 1)'(increment(16'(buffer_read[s])));
      end
      if (enable && in_valid && in_last) in_side <= !in_side;

      // A pair ends when both sequences are used up.
      done <= pair_end ? 2'b00 : done | finish;

      if (enable) out_valid <= |take;
    end

  always_ff @(posedge clk)
    if (enable) begin
      out_element <= take[0] ? head[0][WIDTH-1:0] : head[1][WIDTH-1:0];
      out_last    <= pair_end;
    end

`ifndef SYNTHESIS
  // CAPACITY
  // Checks start at the first clock edge in reset, because the state is random before it.
  logic checking;

  initial checking = 1'b0;

  always @(posedge clk) if (!rst_n) checking <= 1'b1;

  always_ff @(posedge clk)
    if (checking && rst_n && !flush)
      for (int s = 0; s < 2; s++)
        if (buffer_write_enable[s] && !refill[s]
            && buffer_write[s] - buffer_read[s] == (SLOT_BITS + 1)'(SEQUENCE))
          $error("%m: sequence %0d buffer overflow", s);
`endif

endmodule
