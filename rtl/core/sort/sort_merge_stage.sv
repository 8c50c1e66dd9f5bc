// Merge stage of the run sorter, two elements a cycle in and out.
module sort_merge_stage #(
  parameter int    SEQUENCE = 2,          // elements per input sequence, a power of two from 2
  parameter int    WIDTH    = 64,         // key in bits 31:0
  parameter string STORAGE  = "FILE"      // "FILE": LUT RAM only, "BLOCK": block RAM behind LUT RAM
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             enable_in,     // pairs arrive
  input  logic             enable_out,    // the merge advances
  input  logic             in_valid,
  input  logic             in_last,       // pair ends its sequence
  input  logic [WIDTH-1:0] in_pair [2],   // [0] first in sequence order
  output logic             out_valid,
  output logic             out_last,      // pair ends the merged sequence
  output logic [WIDTH-1:0] out_pair [2]
);

  // Each sequence is split by position into an even bank and an odd bank, so a pair
  // is one write to each bank. The merge compares the even head of A with the odd
  // head of B and the odd head of A with the even head of B. A cycle takes one or two
  // elements from each side and always two in all, so the positions taken from A and
  // B have an even sum and these two compares always pair element i of A with
  // element j + 1 of B and element i + 1 of A with element j of B. That is the
  // half-cleaner of a bitonic merge, so the two winners are the two smallest
  // elements left. They are registered and put in order in the cycle after.
  //
  // A bank head past the end of its sequence counts as the largest key. Only an odd
  // position can end a sequence, so the flag lives in the odd bank. The total length
  // of a pair of sequences is even and the merge takes exactly two elements or none,
  // so at most one operand of each compare is ever past its end.
  //
  // FILE keeps each bank in a 16-row LUT RAM, read asynchronously by the compares.
  // BLOCK writes every arriving pair to a region of the block RAM and moves it into
  // the LUT RAM banks through the single read port, which serves the side with fewer
  // rows. The merge takes at most two elements a cycle and the read port returns two,
  // so the read port keeps up with the merge.
  localparam int FRONT_DEPTH  = 16;
  localparam int FRONT_BITS   = 4;
  localparam bit BLOCK        = STORAGE == "BLOCK";
  localparam int REGION_PAIRS = SEQUENCE / 2;
  localparam int REGION_BITS  = (REGION_PAIRS > 1) ? $clog2(REGION_PAIRS) : 1;

  if (STORAGE != "FILE" && STORAGE != "BLOCK") begin : g_bad_storage
    $error("sort_merge_stage: STORAGE must be FILE or BLOCK");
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

  logic [FRONT_BITS:0] front_write [2];      // one pointer for both banks, top bit is the lap
  logic [FRONT_BITS:0] front_read_even [2];
  logic [FRONT_BITS:0] front_read_odd [2];
  logic                in_side;              // arrivals belong to sequence B
  logic [1:0]          done;                 // sequence has given its last element

  logic [1:0]          arrive;
  logic [1:0]          front_load;
  logic [WIDTH-1:0]    load_even;
  logic [WIDTH:0]      load_odd;             // {last, element}
  logic [WIDTH-1:0]    head_even [2];
  logic [WIDTH:0]      head_odd [2];

  assign arrive = {enable_in && in_valid && in_side, enable_in && in_valid && !in_side};

  // BANKS
  for (genvar s = 0; s < 2; s++) begin : g_side
    logic [WIDTH-1:0] bank_even [FRONT_DEPTH];
    logic [WIDTH:0]   bank_odd [FRONT_DEPTH];

    always_ff @(posedge clk)
      if (front_load[s]) begin
        bank_even[front_write[s][FRONT_BITS-1:0]] <= load_even;
        bank_odd[front_write[s][FRONT_BITS-1:0]]  <= load_odd;
      end

    assign head_even[s] = bank_even[front_read_even[s][FRONT_BITS-1:0]];
    assign head_odd[s]  = bank_odd[front_read_odd[s][FRONT_BITS-1:0]];
  end

  // REGION
  logic [FRONT_BITS:0] front_used [2];       // pairs in the banks, counted at the odd bank

  always_comb
    for (int s = 0; s < 2; s++) front_used[s] = front_write[s] - front_read_odd[s];

  if (BLOCK) begin : g_region
    logic [REGION_BITS:0]   region_write [2];
    logic [REGION_BITS:0]   region_read [2];
    logic [2*WIDTH:0]       read_data;
    logic [1:0]             region_empty;
    logic [1:0]             landing;         // read data lands in this side's banks
    logic [1:0]             want_read;
    logic [1:0]             read;

    always_comb begin
      for (int s = 0; s < 2; s++) begin
        region_empty[s] = region_write[s] == region_read[s];
        want_read[s]    = !region_empty[s]
                          && front_used[s] + (FRONT_BITS + 1)'(landing[s]) < (FRONT_BITS + 1)'(FRONT_DEPTH);
      end
      read[0] = want_read[0] && (!want_read[1] || front_used[0] <= front_used[1]);
      read[1] = want_read[1] && !read[0];
    end

    tech_ram_1r1w #(.WIDTH(2 * WIDTH + 1), .DEPTH(2 * REGION_PAIRS)) region (
      .clk          (clk),
      .write_enable (|arrive),
      .write_address({in_side, region_write[in_side][REGION_BITS-1:0]}),
      .write_data   ({in_last, in_pair[1], in_pair[0]}),
      .read_enable  (|read),
      .read_address ({read[1], region_read[read[1]][REGION_BITS-1:0]}),
      .read_data    (read_data)
    );

    assign front_load = landing;
    assign load_even  = read_data[WIDTH-1:0];
    assign load_odd   = read_data[2*WIDTH:WIDTH];

    always_ff @(posedge clk)
      if (!rst_n || flush) begin
        landing <= '0;
        for (int s = 0; s < 2; s++) begin
          region_write[s] <= '0;
          region_read[s]  <= '0;
        end
      end else begin
        landing <= read;
        for (int s = 0; s < 2; s++) begin
          if (arrive[s]) region_write[s] <= (REGION_BITS + 1)'(increment(16'(region_write[s])));
          if (read[s])   region_read[s]  <= (REGION_BITS + 1)'(increment(16'(region_read[s])));
        end
      end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (rst_n && !flush)
        for (int s = 0; s < 2; s++)
          if (arrive[s] && region_write[s] - region_read[s] == (REGION_BITS + 1)'(REGION_PAIRS))
            $error("%m: sequence %0d region overflow", s);
`endif
  end else begin : g_direct
    assign front_load = arrive;
    assign load_even  = in_pair[0];
    assign load_odd   = {in_last, in_pair[1]};
  end

  // MERGE DECISION
  // Keys alone are compared and ties go to sequence A, so the merge is stable.
  logic [1:0] odd_first;                     // next element of the side is in the odd bank
  logic [1:0] present_even;
  logic [1:0] present_odd;
  logic [1:0] beyond_even;
  logic [1:0] beyond_odd;
  logic [1:0] known_even;
  logic [1:0] known_odd;
  logic       go;
  logic       a_wins [2];                    // compare 0: A even, B odd; compare 1: A odd, B even
  logic [1:0] take_even;
  logic [1:0] take_odd;
  logic [1:0] finish;
  logic       pair_end;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      odd_first[s]    = front_read_even[s][0] ^ front_read_odd[s][0];
      present_even[s] = front_write[s] != front_read_even[s];
      present_odd[s]  = front_write[s] != front_read_odd[s];
      beyond_odd[s]   = done[s];
      beyond_even[s]  = done[s] || (odd_first[s] && head_odd[s][WIDTH]);
      known_even[s]   = present_even[s] || beyond_even[s];
      known_odd[s]    = present_odd[s] || beyond_odd[s];
    end
    go = enable_out && &known_even && &known_odd;

    a_wins[0] = beyond_odd[1]  || (!beyond_even[0] && head_even[0][31:0] <= head_odd[1][31:0]);
    a_wins[1] = beyond_even[1] || (!beyond_odd[0]  && head_odd[0][31:0]  <= head_even[1][31:0]);

    take_even = {go && !a_wins[1], go && a_wins[0]};
    take_odd  = {go && !a_wins[0], go && a_wins[1]};
    finish    = {take_odd[1] && head_odd[1][WIDTH], take_odd[0] && head_odd[0][WIDTH]};
    pair_end  = (done[0] || finish[0]) && (done[1] || finish[1]);
  end

  // WINNERS
  // first_second is set when the winner of compare 0 comes second in the merged
  // order on equal keys: it is the later of two elements of one side, or the B
  // element of a mixed pair.
  logic             winner_valid;
  logic             winner_last;
  logic             first_second;
  logic [WIDTH-1:0] winner [2];

  always_ff @(posedge clk)
    if (enable_out) begin
      winner[0]    <= a_wins[0] ? head_even[0] : head_odd[1][WIDTH-1:0];
      winner[1]    <= a_wins[1] ? head_odd[0][WIDTH-1:0] : head_even[1];
      winner_last  <= pair_end;
      first_second <= a_wins[0] ? (a_wins[1] && odd_first[0]) : (a_wins[1] || !odd_first[1]);
    end

  // ORDER
  logic swap;

  assign swap = {winner[1][31:0], !first_second} < {winner[0][31:0], first_second};

  always_ff @(posedge clk)
    if (enable_out) begin
      out_pair[0] <= swap ? winner[1] : winner[0];
      out_pair[1] <= swap ? winner[0] : winner[1];
      out_last    <= winner_last;
    end

  // POINTERS AND FLAGS
  // Cleared synchronously, because a clear that shares the flops' reset pin saves a
  // LUT on every counter bit. The engine reset is held for more than 16 clock
  // cycles, so the stage is empty before it ends.
  always_ff @(posedge clk)
    if (!rst_n || flush) begin
      in_side      <= 1'b0;
      done         <= '0;
      winner_valid <= 1'b0;
      out_valid    <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        front_write[s]     <= '0;
        front_read_even[s] <= '0;
        front_read_odd[s]  <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (front_load[s]) front_write[s]     <= (FRONT_BITS + 1)'(increment(16'(front_write[s])));
        if (take_even[s])  front_read_even[s] <= (FRONT_BITS + 1)'(increment(16'(front_read_even[s])));
        if (take_odd[s])   front_read_odd[s]  <= (FRONT_BITS + 1)'(increment(16'(front_read_odd[s])));
      end
      if (enable_in && in_valid && in_last) in_side <= !in_side;

      // A pair ends when both sequences are used up.
      done <= pair_end ? 2'b00 : done | finish;

      if (enable_out) begin
        winner_valid <= go;
        out_valid    <= winner_valid;
      end
    end

`ifndef SYNTHESIS
  // CAPACITY AND DECISION CHECKS
  // Checks start at the first clock edge in reset, because the state is random before it.
  logic checking;

  initial checking = 1'b0;

  always @(posedge clk) if (!rst_n) checking <= 1'b1;

  always_ff @(posedge clk)
    if (checking && rst_n && !flush) begin
      for (int s = 0; s < 2; s++)
        if (front_load[s] && front_used[s] == (FRONT_BITS + 1)'(FRONT_DEPTH))
          $error("%m: sequence %0d bank overflow", s);
      if (go && ((beyond_even[0] && beyond_odd[1]) || (beyond_odd[0] && beyond_even[1])))
        $error("%m: both operands of a compare are past their sequence");
    end
`endif

endmodule
