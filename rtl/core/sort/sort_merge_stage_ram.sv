// Merge stage of the run sorter with its two sequence buffers in one RAM macro.
module sort_merge_stage_ram #(
  parameter int SEQUENCE = 128,          // rows per input sequence, a power of two
  parameter int WIDTH    = 64            // key in bits 31:0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             enable_in,    // rows arrive
  input  logic             enable_out,   // the merge advances
  input  logic             in_valid,
  input  logic             in_last,      // last row of its sequence
  input  logic [WIDTH-1:0] in_element,
  output logic             out_valid,
  output logic             out_last,     // last row of the merged pair
  output logic [WIDTH-1:0] out_element
);

  localparam int POINTER_BITS = $clog2(SEQUENCE);
  localparam int FRONT_DEPTH  = 16;      // one LUT RAM deep

  // Each sequence is a front file of 16 rows in LUT RAM followed by a region of the
  // block RAM, in FIFO order. The comparator reads the head of each front file
  // asynchronously. An arrival goes to the front file while the region is empty, the
  // file has room and no region row lands there in the same cycle, and to the region
  // otherwise. The single read port refills whichever file holds fewer rows, once
  // it is below 8. A region is read only while it holds rows, so the read address
  // never equals the address being written.
  //
  // A region first takes a row only when its file is full or a landing row blocks the
  // file's write port, and a take removes at most one row per cycle from the two
  // files together while the read port returns one. A file whose region holds rows
  // therefore keeps at least 5 rows, so the merge never waits for the read port and
  // the rows of a sequence beyond its file fit in a region of L. Every row carries
  // the flag that ends its sequence, so the stage needs no position counters.
  logic [WIDTH:0]        arrival;            // {last, element}
  logic [WIDTH:0]        read_data;
  logic [WIDTH:0]        head [2];
  logic [4:0]            front_write [2];    // top bit is the lap, so equal pointers mean empty
  logic [4:0]            front_read [2];
  logic [POINTER_BITS:0] region_write [2];
  logic [POINTER_BITS:0] region_read [2];
  logic                  landing_valid;      // read data holds a row for landing_side
  logic                  landing_side;
  logic                  in_side;            // arrivals belong to sequence B
  logic [1:0]            done;               // sequence has given its last row

  logic [4:0] front_count [2];
  logic [1:0] front_empty;
  logic [1:0] region_empty;
  logic [1:0] landing;
  logic [1:0] arrive;
  logic [1:0] bypass;
  logic [1:0] region_write_enable;
  logic [1:0] want_read;
  logic [1:0] read;
  logic [1:0] ready;
  logic [1:0] take;
  logic [1:0] finish;                        // take of the last row of a sequence
  logic       pair_end;

  assign arrival = {in_last, in_element};
  assign arrive  = {enable_in && in_valid && in_side, enable_in && in_valid && !in_side};

  // SHORT ARITHMETIC
  // Short counters and compares are built from gates, because a carry chain of a few
  // bits takes more slices than the LUTs it replaces.
  function automatic logic [15:0] increment(input logic [15:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 16; i++) begin
      increment[i] = value[i] ^ carry;
      carry        = carry & value[i];
    end
  endfunction

  function automatic logic [4:0] difference(input logic [4:0] minuend, input logic [4:0] subtrahend);
    logic borrow;
    borrow = 1'b0;
    for (int i = 0; i < 5; i++) begin
      difference[i] = minuend[i] ^ subtrahend[i] ^ borrow;
      borrow        = (!minuend[i] && (subtrahend[i] || borrow)) || (subtrahend[i] && borrow);
    end
  endfunction

  function automatic logic not_above(input logic [4:0] left, input logic [4:0] right);
    not_above = 1'b1;
    for (int i = 0; i < 5; i++)
      if (left[i] != right[i]) not_above = right[i];
  endfunction

  // BUFFER CONTROL
  // Bit 4 of a file count means the file is full, and bits 4 and 3 clear mean it holds
  // fewer than 8 rows.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      front_count[s]  = difference(front_write[s], front_read[s]);
      front_empty[s]  = front_write[s] == front_read[s];
      region_empty[s] = region_write[s] == region_read[s];
      landing[s]      = landing_valid && landing_side == s[0];
      bypass[s]       = arrive[s] && region_empty[s] && !landing[s] && !front_count[s][4];
      region_write_enable[s] = arrive[s] && !bypass[s];
      want_read[s]    = !region_empty[s] && front_count[s][4:3] == 2'b00;
    end
    read[0] = want_read[0] && (!want_read[1] || not_above(front_count[0], front_count[1]));
    read[1] = want_read[1] && !read[0];
  end

  tech_ram_1r1w #(.WIDTH(WIDTH + 1), .DEPTH(2 * SEQUENCE)) buffer (
    .clk          (clk),
    .write_enable (|region_write_enable),
    .write_address({in_side, region_write[in_side][POINTER_BITS-1:0]}),
    .write_data   (arrival),
    .read_enable  (|read),
    .read_address ({read[1], region_read[read[1]][POINTER_BITS-1:0]}),
    .read_data    (read_data)
  );

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic [WIDTH:0] storage [FRONT_DEPTH];

    always_ff @(posedge clk)
      if (landing[s] || bypass[s]) storage[front_write[s][3:0]] <= landing[s] ? read_data : arrival;

    assign head[s] = storage[front_read[s][3:0]];
  end

  // MERGE DECISION
  // Keys alone are compared and ties go to sequence A, so the merge is stable.
  always_comb begin
    for (int s = 0; s < 2; s++) ready[s] = !front_empty[s] && !done[s];
    take[0]  = enable_out && ready[0] && (done[1] || (ready[1] && head[0][31:0] <= head[1][31:0]));
    take[1]  = enable_out && ready[1] && (done[0] || (ready[0] && head[1][31:0] <  head[0][31:0]));
    finish   = {take[1] && head[1][WIDTH], take[0] && head[0][WIDTH]};
    pair_end = (done[0] || finish[0]) && (done[1] || finish[1]);
  end

  // POINTERS AND FLAGS
  // Cleared synchronously, because a clear that shares the flops' reset pin saves a
  // LUT on every counter bit. The engine reset is held for more than 16 clock
  // cycles, so the stage is empty before it ends.
  always_ff @(posedge clk)
    if (!rst_n || flush) begin
      landing_valid <= 1'b0;
      landing_side  <= 1'b0;
      in_side       <= 1'b0;
      done          <= '0;
      out_valid     <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        front_write[s]  <= '0;
        front_read[s]   <= '0;
        region_write[s] <= '0;
        region_read[s]  <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (landing[s] || bypass[s]) front_write[s]  <= 5'(increment(16'(front_write[s])));
        if (take[s])                 front_read[s]   <= 5'(increment(16'(front_read[s])));
        if (region_write_enable[s])  region_write[s] <= (POINTER_BITS + 1)'(increment(16'(region_write[s])));
        if (read[s])                 region_read[s]  <= (POINTER_BITS + 1)'(increment(16'(region_read[s])));
      end
      landing_valid <= |read;
      landing_side  <= read[1];
      if (enable_in && in_valid && in_last) in_side <= !in_side;

      // A pair ends when both sequences are used up.
      done <= pair_end ? 2'b00 : done | finish;

      if (enable_out) out_valid <= |take;
    end

  always_ff @(posedge clk)
    if (enable_out) begin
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
      for (int s = 0; s < 2; s++) begin
        logic [POINTER_BITS:0] region_count;
        region_count = region_write[s] - region_read[s];
        if (region_write_enable[s] && region_count == (POINTER_BITS + 1)'(SEQUENCE))
          $error("%m: sequence %0d region overflow", s);
        if ((landing[s] || bypass[s]) && front_count[s] == 5'(FRONT_DEPTH))
          $error("%m: sequence %0d front file overflow", s);
        if (!region_empty[s] && front_count[s] < 5'd5)
          $error("%m: sequence %0d front file below 5 rows while its region holds rows", s);
        if (int'(region_count) + int'(front_count[s]) + int'(landing[s]) > SEQUENCE + 1)
          $error("%m: sequence %0d holds more than L + 1 rows", s);
      end
`endif

endmodule
