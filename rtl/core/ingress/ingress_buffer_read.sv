// Engine side of the batch buffer: fetches two committed entries per cycle from the two banks.
module ingress_buffer_read
  import groupby_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                running,          // crossing out of its flush
  input  logic                clear,
  input  logic [10:0]         visible_entries,  // committed entries published by the receive side
  output logic [9:0]          fetched_pairs_gray, // fetched entries halved, gray coded

  output logic [1:0]          read_enable,      // per bank
  output logic [8:0]          read_address [2],
  input  logic [71:0]         read_data [2],

  output logic [1:0]          out_valid,
  output ingress_entry_t      out_entry [2],
  input  logic                out_ready
);

  localparam int QUEUE = 8;

  // FETCH
  // Entry e lives in bank e[0] at row e[9:1]. Up to two entries are fetched while the
  // queue has room for everything in flight, so read_ready never reaches the RAMs.
  // The distance from the fetched count to the visible one is compared in the cycle
  // before, into flags for one to four entries, and the fetches of that cycle, the
  // pending count now, are taken off by choosing the flag. The visible count is thus a
  // cycle older, which only delays a fetch, because it grows while running.
  ingress_entry_t queue [QUEUE];
  logic [2:0]     head, tail;
  logic [3:0]     count;
  logic [1:0]     fetch_count, pending_count;
  logic           pending_first_bank;
  logic [10:0]    fetched_entries, fetched_plus_one, fetched_plus_two;
  logic [10:0]    distance;
  logic [4:1]     ahead;                // distance of the cycle before at least 1 to 4
  logic [1:0]     available;            // entries beyond those fetched, 2 meaning two or more
  logic           room;                 // queue and fetches in flight hold 4 entries or fewer
  logic [9:0]     second;

  // The sums that a cycle may need are formed from the registers in parallel, and the
  // fetch and pop counts only choose among them, so no carry chain follows a decision.
  assign distance         = visible_entries - fetched_entries;
  assign fetched_plus_one = fetched_entries + 11'd1;
  assign fetched_plus_two = fetched_entries + 11'd2;
  assign second           = fetched_plus_one[9:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) ahead <= '0;
    else
      for (int k = 1; k <= 4; k++) ahead[k] <= distance[10:3] != '0 || distance[2:0] >= 3'(k);

  always_comb begin
    unique case (pending_count)
      2'd0:    available = ahead[2] ? 2'd2 : 2'(ahead[1]);
      2'd1:    available = ahead[3] ? 2'd2 : 2'(ahead[2]);
      default: available = ahead[4] ? 2'd2 : 2'(ahead[3]);
    endcase
    room = 1'b0;
    for (int c = 0; c <= 4; c++)
      for (int p = 0; p <= 4 - c && p <= 2; p++)
        if (count == 4'(c) && pending_count == 2'(p)) room = 1'b1;
    fetch_count = 2'd0;
    if (running && room)
      fetch_count = available;
  end

  always_comb begin
    read_enable     = '0;
    read_address[0] = '0;
    read_address[1] = '0;
    if (fetch_count != 0) begin
      read_enable[fetched_entries[0]]  = 1'b1;
      read_address[fetched_entries[0]] = fetched_entries[9:1];
    end
    if (fetch_count == 2'd2) begin
      read_enable[second[0]]  = 1'b1;
      read_address[second[0]] = second[9:1];
    end
  end

  always_ff @(posedge clk) begin
    if (pending_count != 0)    queue[tail]        <= read_data[pending_first_bank][64:0];
    if (pending_count == 2'd2) queue[tail + 3'd1] <= read_data[!pending_first_bank][64:0];
  end

  // OUTPUT
  logic [1:0] pop_count;
  logic [2:0] head_next;                // head + 1, a register
  logic [3:0] count_less [3];           // count with the pending entries, less 0, 1 or 2 popped

  for (genvar k = 0; k < 3; k++) begin : count_sums
    assign count_less[k] = count + 4'(pending_count) - 4'(k);
  end

  assign out_entry[0] = queue[head];
  assign out_entry[1] = queue[head_next];
  assign out_valid[0] = running && count != 0;
  assign out_valid[1] = running && count >= 4'd2 && !queue[head].marker && !queue[head_next].marker;
  assign pop_count    = out_ready ? 2'(out_valid[0]) + 2'(out_valid[1]) : 2'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetched_entries    <= '0;
      fetched_pairs_gray <= '0;
      pending_count      <= '0;
      pending_first_bank <= 1'b0;
      head               <= '0;
      head_next          <= 3'd1;
      tail               <= '0;
      count              <= '0;
    end else if (clear) begin
      fetched_entries    <= '0;
      fetched_pairs_gray <= '0;
      pending_count      <= '0;
      head               <= '0;
      head_next          <= 3'd1;
      tail               <= '0;
      count              <= '0;
    end else begin
      fetched_entries    <= fetch_count[1] ? fetched_plus_two : fetch_count[0] ? fetched_plus_one : fetched_entries;
      fetched_pairs_gray <= fetched_entries[10:1] ^ (fetched_entries[10:1] >> 1);
      pending_count      <= fetch_count;
      pending_first_bank <= fetched_entries[0];
      tail  <= tail + 3'(pending_count);
      unique case (pop_count)
        2'd0:    count <= count_less[0];
        2'd1: begin
          head      <= head_next;
          head_next <= head_next + 3'd1;
          count     <= count_less[1];
        end
        default: begin
          head      <= head + 3'd2;
          head_next <= head_next + 3'd2;
          count     <= count_less[2];
        end
      endcase
    end

`ifndef SYNTHESIS
  // Flops start at random values in simulation, so the checks below judge only cycles
  // after a reset has been seen.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reset_seen <= 1'b1;

  // A fetch never passes the visible count of the cycle.
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && reset_seen && !clear && fetch_count != 2'd0 && distance < 11'(fetch_count))
      $error("%m: fetch of %0d entries with %0d visible", fetch_count, distance);

  // The second head is the head plus one.
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && reset_seen && head_next != head + 3'd1)
      $error("%m: second head %0d with head %0d", head_next, head);
`endif

endmodule
