// Merge stage of the run sorter whose heads are read straight out of two small register files.
module sort_merge_stage_file #(
  parameter int SEQUENCE = 1,            // rows per input sequence, a power of two up to 8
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

  // Each sequence is a file of 16 rows, the depth of one LUT RAM, which is more than
  // the L + 1 rows a sequence must hold. The comparator reads the row at the read
  // pointer asynchronously, and a row written in one cycle is the head in the next,
  // as it would be in a head register. Every row carries the flag that ends its
  // sequence, so the stage needs no position counters.
  localparam int DEPTH = 16;

  logic [WIDTH:0] arrival;              // {last, element}
  logic [WIDTH:0] head [2];
  logic [4:0]     file_write [2];       // top bit is the lap, so equal pointers mean empty
  logic [4:0]     file_read [2];
  logic           in_side;              // arrivals belong to sequence B
  logic [1:0]     done;                 // sequence has given its last row

  logic [1:0] arrive;
  logic [1:0] ready;
  logic [1:0] take;
  logic [1:0] finish;                   // take of the last row of a sequence
  logic       pair_end;

  assign arrival = {in_last, in_element};
  assign arrive  = {enable && in_valid && in_side, enable && in_valid && !in_side};

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic [WIDTH:0] storage [DEPTH];

    always_ff @(posedge clk)
      if (arrive[s]) storage[file_write[s][3:0]] <= arrival;

    assign head[s] = storage[file_read[s][3:0]];
  end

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
    for (int s = 0; s < 2; s++) ready[s] = file_write[s] != file_read[s] && !done[s];
    take[0]  = enable && ready[0] && (done[1] || (ready[1] && head[0][31:0] <= head[1][31:0]));
    take[1]  = enable && ready[1] && (done[0] || (ready[0] && head[1][31:0] <  head[0][31:0]));
    finish   = {take[1] && head[1][WIDTH], take[0] && head[0][WIDTH]};
    pair_end = (done[0] || finish[0]) && (done[1] || finish[1]);
  end

  // POINTERS AND FLAGS
  // Cleared synchronously, because a clear that shares the flops' reset pin saves a
  // LUT on every counter bit. The engine reset is held for more than 16 clock
  // cycles, so the stage is empty before it ends.
  always_ff @(posedge clk)
    if (!rst_n || flush) begin
      in_side   <= 1'b0;
      done      <= '0;
      out_valid <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        file_write[s] <= '0;
        file_read[s]  <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (arrive[s]) file_write[s] <= 5'(increment(16'(file_write[s])));
        if (take[s])   file_read[s]  <= 5'(increment(16'(file_read[s])));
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
        if (file_write[s] - file_read[s] + 5'(arrive[s]) - 5'(take[s]) > 5'(SEQUENCE + 1))
          $error("%m: sequence %0d holds more than L + 1 rows", s);
`endif

endmodule
