// Testbench of trace capture: captures against a cycle record of the probes and events.
`timescale 1ns/1ps
module tb_trace_capture #(
  parameter int SEED = 1
);
  import groupby_pkg::PARTITIONS;

  localparam logic [15:0] TRACE_CONTROL      = groupby_registers_pkg::TRACE_CONTROL_ADDRESS;
  localparam logic [15:0] TRACE_STATUS       = groupby_registers_pkg::TRACE_STATUS_ADDRESS;
  localparam logic [15:0] TRACE_MASK         = groupby_registers_pkg::TRACE_MASK_ADDRESS;
  localparam logic [15:0] TRACE_VALUE        = groupby_registers_pkg::TRACE_VALUE_ADDRESS;
  localparam logic [15:0] TRACE_READ_ADDRESS = groupby_registers_pkg::TRACE_READ_ADDRESS_ADDRESS;
  localparam logic [15:0] TRACE_DATA         = groupby_registers_pkg::TRACE_DATA_ADDRESS;
  localparam longint      DEPTH              = 2048;
  localparam longint      SPACING            = 4;       // idle cycles after every access

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  logic [7:0][143:0]     probe = '0;
  logic                  aborting = 1'b0;
  logic [PARTITIONS-1:0] switched = '0;
  logic [PARTITIONS-1:0] set_full = '0;
  logic                  trigger_out;
  wire                   access_clock = clk;

  `include "register_access.svh"

  trace_capture u_dut (
    .clk, .rst_n, .probe, .aborting, .switched, .set_full, .trigger_out,
    .access, .access_write, .access_address, .access_data,
    .access_selected, .access_read_data, .access_error);

  // CYCLE RECORD
  // Cycle n runs from the rising edge that starts it to the one that ends it. Every
  // probe and event input of cycle n is driven 1 ns after its starting edge, clear of
  // the sampling edge, and recorded under n. Bits 31:0 of
  // each group carry the cycle number and bits 143:140 the group, the rest is random.
  longint                cycle = 0;
  logic [7:0][143:0]     probe_record [longint];
  logic [8:0]            event_record [longint];   // set_full, switched, aborting
  logic [2:0]            pending_event = '0;       // 0 none, 1 abort, 2 switch, 3 set-full
  int                    event_partition = 0;
  logic                  event_fall = 1'b0;
  longint                trigger_cycles [$];

  function automatic logic [143:0] random_group(input int group, input longint at);
    logic [143:0] word;
    for (int i = 0; i < 144; i += 32) word[i +: 32] = $urandom;
    word[31:0]    = at[31:0];
    word[143:140] = 4'(group);
    return word;
  endfunction

  always @(posedge clk) begin
    longint                next;
    logic [7:0][143:0]     groups;
    logic                  next_aborting;
    logic [PARTITIONS-1:0] next_switched;
    logic [PARTITIONS-1:0] next_set_full;

    next          = cycle + 1;
    next_aborting = aborting;
    next_switched = switched;
    next_set_full = set_full;
    #1;
    for (int g = 0; g < 8; g++) groups[g] = random_group(g, next);
    case (pending_event)
      3'd1: next_aborting = !event_fall;
      3'd2: next_switched[event_partition] = !event_fall;
      3'd3: next_set_full[event_partition] = !event_fall;
      default: ;
    endcase
    pending_event <= '0;

    probe_record[next] = groups;
    event_record[next] = {next_set_full, next_switched, next_aborting};
    probe    <= groups;
    aborting <= next_aborting;
    switched <= next_switched;
    set_full <= next_set_full;
    cycle    <= next;
  end

  always @(negedge clk)
    if (rst_n && trigger_out) trigger_cycles.push_back(cycle);

  // Raises or lowers an event level from the next cycle on.
  task automatic drive_event(input int source, input int partition, input bit fall);
    @(negedge clk);
    pending_event   <= 3'(source);
    event_partition = partition;
    event_fall      <= fall;
  endtask

  // ACCESS CYCLE
  // The cycle record's number of the cycle whose closing edge took the last access.
  longint access_cycle;

  always @(posedge clk) if (access) access_cycle = cycle;

  task automatic write_mask_value(input logic [143:0] mask, input logic [143:0] value);
    for (int w = 0; w < 5; w++) begin
      write_register(TRACE_MASK + 16'(4 * w), 32'(mask >> (32 * w)));
      write_register(TRACE_VALUE + 16'(4 * w), 32'(value >> (32 * w)));
    end
  endtask

  function automatic logic [31:0] control_word(input int select, input bit arm, input int source,
                                               input int post_count);
    return {5'd0, 11'(post_count), 10'd0, 2'(source), arm, 3'(select)};
  endfunction

  // REFERENCE
  // The expected capture of one arming, from the cycle record.
  function automatic bit hit(input longint n, input int select, input int source,
                             input logic [143:0] mask, input logic [143:0] value);
    logic [8:0] now = event_record[n];
    logic [8:0] previous = event_record.exists(n - 1) ? event_record[n - 1] : '0;
    case (source)
      0: return ((probe_record[n][select] ^ value) & mask) == '0;
      1: return now[0] && !previous[0];
      2: return |(now[4:1] & ~previous[4:1]);
      default: return |(now[8:5] & ~previous[8:5]);
    endcase
  endfunction

  function automatic longint first_hit(input longint from, input longint last_cycle, input int select,
                                       input int source, input logic [143:0] mask,
                                       input logic [143:0] value);
    for (longint n = from; n <= last_cycle; n++)
      if (hit(n, select, source, mask, value)) return n;
    return -1;
  endfunction

  task automatic read_sample(input int address, output logic [143:0] sample);
    logic [31:0] word;
    write_register(TRACE_READ_ADDRESS, 32'(address));
    for (int w = 0; w < 5; w++) begin
      read_register(TRACE_DATA + 16'(4 * w), word);
      if (w < 4) sample[32 * w +: 32] = word;
      else begin
        sample[143:128] = word[15:0];
        check(word[31:16] == '0, "TRACE_DATA 4 upper half not 0");
      end
    end
  endtask

  // Checks status, trigger_out and the RAM after a capture that armed at cycle armed_at
  // and ended with the sample of cycle last (or was disarmed before cycle last + 1).
  task automatic check_capture(input string name, input longint armed_at, input longint trigger,
                               input longint last, input int select, input bit completed,
                               input int every);
    logic [31:0]  status;
    logic [143:0] sample;
    longint       written = last - armed_at + 1;
    int           checked = 0;

    read_register(TRACE_STATUS, status);
    check(status[0] == 1'b0, $sformatf("%s: still armed, status 0x%h", name, status));
    check(status[1] == (trigger >= 0), $sformatf("%s: triggered %0d, expected %0d", name, status[1], trigger >= 0));
    check(status[2] == completed, $sformatf("%s: done %0d, expected %0d", name, status[2], completed));
    check(status[3] == (written >= DEPTH), $sformatf("%s: filled %0d after %0d samples", name, status[3], written));
    if (trigger >= 0)
      check(status[26:16] == 11'((trigger - armed_at) % DEPTH),
            $sformatf("%s: trigger position %0d, expected %0d", name, status[26:16], (trigger - armed_at) % DEPTH));

    check(trigger_cycles.size() == (trigger >= 0 ? 1 : 0),
          $sformatf("%s: trigger_out high in %0d cycles", name, trigger_cycles.size()));
    if (trigger >= 0 && trigger_cycles.size() > 0)
      check(trigger_cycles[0] == trigger + 4,
            $sformatf("%s: trigger_out in cycle %0d, expected %0d", name, trigger_cycles[0], trigger + 4));

    // Address a holds the newest written sample n with (n - armed_at) mod 2,048 = a.
    for (longint a = 0; a < DEPTH; a++) begin
      longint n;
      if (a % every != 0 && a != (trigger - armed_at) % DEPTH && a != (last - armed_at) % DEPTH) continue;
      if (a >= written) continue;
      n = armed_at + a + (written - 1 - a) / DEPTH * DEPTH;
      read_sample(int'(a), sample);
      check(sample == probe_record[n][select],
            $sformatf("%s: address %0d holds cycle %0d group %0d, expected cycle %0d group %0d",
                      name, a, sample[31:0], sample[143:140], n, select));
      checked++;
    end
    $display("%s: armed at %0d, trigger %0d, last sample %0d, %0d samples compared",
             name, armed_at, trigger, last, checked);
  endtask

  // CASES
  task automatic run_match(input string name, input int select, input int post_count,
                           input logic [143:0] mask, input int delay, input int every);
    logic [143:0] value = '0;
    longint       armed_at;
    longint       trigger;
    logic [31:0]  status;

    // The value names a cycle, through bits 31:0 of the group.
    value[31:0] = 32'(cycle + 2 * 10 * (SPACING + 1) + 40 + delay);
    write_mask_value(mask, value);
    trigger_cycles.delete();
    write_register(TRACE_CONTROL, control_word(select, 1'b1, 0, post_count));
    armed_at = access_cycle;
    do read_register(TRACE_STATUS, status); while (status[0]);
    trigger = first_hit(armed_at, cycle, select, 0, mask, value);
    check(trigger >= 0, $sformatf("%s: no trigger found in the record", name));
    check_capture(name, armed_at, trigger, trigger + longint'(post_count), select, 1'b1, every);
  endtask

  task automatic run_event(input string name, input int source, input int select,
                           input int post_count, input int partition);
    longint      armed_at;
    longint      trigger;
    logic [31:0] status;

    int decoy = source % 3 + 1;

    drive_event(source, partition, 1'b0);
    repeat (5) @(posedge clk);
    trigger_cycles.delete();
    write_register(TRACE_CONTROL, control_word(select, 1'b1, source, post_count));
    armed_at = access_cycle;
    repeat (30) @(posedge clk);

    // A level that falls fires nothing, another source's rise fires nothing, and the
    // rise after them fires.
    drive_event(source, partition, 1'b1);
    repeat (3) @(posedge clk);
    drive_event(decoy, 1, 1'b0);
    repeat (3) @(posedge clk);
    drive_event(decoy, 1, 1'b1);
    repeat (3) @(posedge clk);
    drive_event(source, partition, 1'b0);
    repeat (3) @(posedge clk);
    drive_event(source, partition, 1'b1);
    do read_register(TRACE_STATUS, status); while (status[0]);
    trigger = first_hit(armed_at, cycle, select, source, '0, '0);
    check(trigger > armed_at + 30, $sformatf("%s: event found at cycle %0d", name, trigger));
    check_capture(name, armed_at, trigger, trigger + longint'(post_count), select, 1'b1, 16);
  endtask

  initial begin
    logic [31:0]  word;
    logic         error;
    logic [143:0] mask;
    longint       armed_at;
    longint       disarmed_at;
    longint       trigger;
    logic [31:0]  status;
    logic [15:0]  unmapped [5];
    logic [15:0]  outside [3];

    unmapped = '{16'h041C, 16'h0438, 16'h0454, 16'h04FC, 16'h0402};
    outside  = '{16'h03FC, 16'h0500, 16'h0000};
    void'($urandom(SEED));
    access_spacing = int'(SPACING);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // RESET VALUES AND ACCESS RULES
    for (int w = 0; w < 5; w++) begin
      read_register(TRACE_MASK + 16'(4 * w), word);
      check(word == '0, "TRACE_MASK not 0 after reset");
    end
    read_register(TRACE_STATUS, word);
    check(word == '0, $sformatf("TRACE_STATUS 0x%h after reset", word));
    bus(1'b1, TRACE_STATUS, 32'h1, word, error);
    check(error, "write of TRACE_STATUS answered without an error");
    bus(1'b1, TRACE_DATA + 16'd8, 32'h1, word, error);
    check(error, "write of TRACE_DATA 2 answered without an error");
    foreach (unmapped[i]) begin
      bus(1'b0, unmapped[i], '0, word, error);
      check(selected && error && word == '0,
            $sformatf("unmapped address 0x%h answered 0x%h, error %0d", unmapped[i], word, error));
    end
    foreach (outside[i]) begin
      bus(1'b0, outside[i], '0, word, error);
      check(!selected, $sformatf("address 0x%h outside the block selected", outside[i]));
    end
    write_register(TRACE_MASK + 16'd16, 32'hFFFF_FFFF);
    read_register(TRACE_MASK + 16'd16, word);
    check(word == 32'h0000_FFFF, $sformatf("TRACE_MASK 4 reads 0x%h", word));
    write_register(TRACE_READ_ADDRESS, 32'hFFFF_FFFF);
    read_register(TRACE_READ_ADDRESS, word);
    check(word == 32'h0000_07FF, $sformatf("TRACE_READ_ADDRESS reads 0x%h", word));
    write_register(TRACE_CONTROL, control_word(5, 1'b0, 2, 1234));
    read_register(TRACE_CONTROL, word);
    check(word == control_word(5, 1'b0, 2, 1234), $sformatf("TRACE_CONTROL reads 0x%h", word));

    // MATCH TRIGGER
    mask = '0;
    mask[31:0] = '1;
    run_match("match, post-trigger count 100", 3, 100, mask, 200, 1);
    run_match("mask 0, post-trigger count 0", 6, 0, '0, 0, 1);
    run_match("match, post-trigger count 2,047, wrap", 1, 2047, mask, 3000, 1);
    run_match("match, post-trigger count 0 after a wrap", 7, 0, mask, 2500, 8);
    run_match("match, post-trigger count 1", 0, 1, mask, 50, 64);

    // EVENT TRIGGERS
    run_event("abort event", 1, 2, 0, 0);
    run_event("switch event, partition 2", 2, 4, 300, 2);
    run_event("set-full event, partition 3", 3, 5, 40, 3);

    // MASK WRITE WHILE ARMED
    // The capture arms on a group number that no sample carries, and a write of
    // TRACE_VALUE 4 then names this group, so the sample of that write's cycle fires.
    mask = '0;
    mask[143:140] = '1;
    write_mask_value(mask, {4'hF, 140'd0});
    trigger_cycles.delete();
    write_register(TRACE_CONTROL, control_word(2, 1'b1, 0, 20));
    armed_at = access_cycle;
    repeat (40) @(posedge clk);
    read_register(TRACE_STATUS, status);
    check(status[1:0] == 2'b01, $sformatf("value write while armed: status 0x%h before the write", status));
    write_register(TRACE_VALUE + 16'd16, 32'h0000_2000);
    trigger = access_cycle;
    repeat (30) @(posedge clk);
    check_capture("value write while armed", armed_at, trigger, trigger + 20, 2, 1'b1, 1);

    // DISARM
    write_mask_value(mask, {4'hF, 140'd0});
    trigger_cycles.delete();
    write_register(TRACE_CONTROL, control_word(4, 1'b1, 0, 10));
    armed_at = access_cycle;
    repeat (2500) @(posedge clk);
    write_register(TRACE_CONTROL, control_word(4, 1'b0, 0, 10));
    disarmed_at = access_cycle;
    check_capture("disarm after a wrap", armed_at, -1, disarmed_at - 1, 4, 1'b0, 4);

    // RESET
    write_register(TRACE_CONTROL, control_word(0, 1'b1, 0, 10));
    repeat (20) @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    read_register(TRACE_STATUS, word);
    check(word == '0, $sformatf("TRACE_STATUS 0x%h after a reset while armed", word));

    finish_checks();
  end

  initial begin
    #50ms;
    $display("ERROR time-out");
    $display("FAIL time-out");
    $finish;
  end

endmodule
