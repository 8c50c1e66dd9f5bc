// Trace capture of one 144-bit probe group into 2,048 samples, with trigger and readout.
module trace_capture
  import groupby_pkg::*;
  import groupby_registers_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // PROBES
  input  logic [7:0][143:0]     probe,
  input  logic                  aborting,            // query state is abort
  input  logic [PARTITIONS-1:0] switched,            // SWITCH_ROW p is set
  input  logic [PARTITIONS-1:0] set_full,            // FIRST_SET_FULL_ROW p is set
  output logic                  trigger_out,

  // REGISTER ACCESS
  input  logic                  access,
  input  logic                  access_write,
  input  logic [15:0]           access_address,
  input  logic [31:0]           access_data,
  output logic                  access_selected,
  output logic [31:0]           access_read_data,
  output logic                  access_error
);

  localparam int WIDTH        = 144;
  localparam int ADDRESS_BITS = 11;
  localparam int SLICES       = 12;
  localparam int SLICE_BITS   = WIDTH / SLICES;

  localparam logic [1:0] SOURCE_MATCH = 2'd0;

  // SETTINGS
  logic [2:0]              probe_select;
  logic                    arm_written;
  logic [1:0]              trigger_source;
  logic [ADDRESS_BITS-1:0] post_count;
  logic [WIDTH-1:0]        mask;
  logic [WIDTH-1:0]        value;
  logic [ADDRESS_BITS-1:0] read_address;

  logic       control_write;
  logic [2:0] word_index;
  logic       mask_word;
  logic       value_word;
  logic       data_word;

  assign control_write = access && access_write && access_address == TRACE_CONTROL_ADDRESS;

  // WORD BLOCKS
  // Words 0 to 4 of the mask, value and data sit at 0x408, 0x420 and 0x440.
  always_comb begin
    word_index = (access_address[6:5] == 2'b00) ? 3'(access_address[4:2] - 3'd2) : access_address[4:2];
    mask_word  = access_address inside {[TRACE_MASK_ADDRESS:TRACE_MASK_LAST]} && access_address[1:0] == 2'b00;
    value_word = access_address inside {[TRACE_VALUE_ADDRESS:TRACE_VALUE_LAST]} && access_address[1:0] == 2'b00;
    data_word  = access_address inside {[TRACE_DATA_ADDRESS:TRACE_DATA_LAST]} && access_address[1:0] == 2'b00;
  end

  function automatic logic [WIDTH-1:0] with_word(input logic [WIDTH-1:0] old, input logic [2:0] index,
                                                 input logic [31:0] data);
    logic [WIDTH-1:0] word = old;
    for (int w = 0; w < 4; w++)
      if (index == 3'(w)) word[32*w +: 32] = data;
    if (index == 3'd4) word[143:128] = data[15:0];
    return word;
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      probe_select   <= '0;
      arm_written    <= 1'b0;
      trigger_source <= SOURCE_MATCH;
      post_count     <= '0;
      mask           <= '0;
      value          <= '0;
      read_address   <= '0;
    end else if (access && access_write) begin
      if (access_address == TRACE_CONTROL_ADDRESS) begin
        probe_select   <= access_data[2:0];
        arm_written    <= access_data[3];
        trigger_source <= access_data[5:4];
        post_count     <= access_data[26:16];
      end
      if (mask_word)  mask  <= with_word(mask, word_index, access_data);
      if (value_word) value <= with_word(value, word_index, access_data);
      if (access_address == TRACE_READ_ADDRESS_ADDRESS) read_address <= access_data[ADDRESS_BITS-1:0];
    end

  // STAGE 1, GATED PROBE REGISTERS
  // Each group is registered through a gate that only the selected group passes, and
  // pairs of groups are ORed into a second register. The gate and the pair stage can
  // then sit near the groups' sources, so only four gated buses, not all eight groups,
  // cross the die to the final OR. A probe select written in this cycle already gates
  // this cycle's sample.
  logic [2:0]                       select_next;
  logic [7:0][WIDTH-1:0]            probe_gated;
  logic [3:0][WIDTH-1:0]            probe_pair;
  logic [WIDTH-1:0]                 mask_held;
  logic [WIDTH-1:0]                 value_held;
  logic                             aborting_early, aborting_held;
  logic [PARTITIONS-1:0]            switched_early, switched_held;
  logic [PARTITIONS-1:0]            set_full_early, set_full_held;
  logic                             arm_early, arm_held;
  logic                             disarm_early, disarm_held;

  assign select_next = control_write ? access_data[2:0] : probe_select;

  for (genvar g = 0; g < 8; g++) begin : g_gate
    always_ff @(posedge clk)
      probe_gated[g] <= (select_next == 3'(g)) ? probe[g] : '0;
  end

  // Groups are paired by where their sources lie: row path and control, partitions 0
  // and 1, partitions 2 and 3, spill and merge.
  always_ff @(posedge clk) begin
    probe_pair[0] <= probe_gated[0] | probe_gated[7];
    probe_pair[1] <= probe_gated[1] | probe_gated[2];
    probe_pair[2] <= probe_gated[3] | probe_gated[4];
    probe_pair[3] <= probe_gated[5] | probe_gated[6];
  end

  // The mask and value follow the samples by one register, so a write still applies
  // from the sample of its own access cycle.
  always_ff @(posedge clk) begin
    mask_held  <= mask;
    value_held <= value;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      aborting_early <= 1'b0;
      switched_early <= '0;
      set_full_early <= '0;
      arm_early      <= 1'b0;
      disarm_early   <= 1'b0;
      aborting_held  <= 1'b0;
      switched_held  <= '0;
      set_full_held  <= '0;
      arm_held       <= 1'b0;
      disarm_held    <= 1'b0;
    end else begin
      aborting_early <= aborting;
      switched_early <= switched;
      set_full_early <= set_full;
      arm_early      <= control_write && access_data[3];
      disarm_early   <= control_write && !access_data[3];
      aborting_held  <= aborting_early;
      switched_held  <= switched_early;
      set_full_held  <= set_full_early;
      arm_held       <= arm_early;
      disarm_held    <= disarm_early;
    end

  // STAGE 2, SELECTED SAMPLE
  // The compare is split into slices whose differences are registered, so the last
  // stage only ORs twelve bits.
  logic [WIDTH-1:0]      selected;
  logic [WIDTH-1:0]      sample;
  logic [SLICES-1:0]     slice_differs;
  logic [SLICES-1:0]     slice_differs_held;
  logic                  aborting_last;
  logic [PARTITIONS-1:0] switched_last;
  logic [PARTITIONS-1:0] set_full_last;
  logic                  event_hit;
  logic                  arm_sample;
  logic                  disarm_sample;

  assign selected = probe_pair[0] | probe_pair[1] | probe_pair[2] | probe_pair[3];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign slice_differs[s] =
      |((selected[s*SLICE_BITS +: SLICE_BITS] ^ value_held[s*SLICE_BITS +: SLICE_BITS]) & mask_held[s*SLICE_BITS +: SLICE_BITS]);
  end

  always_ff @(posedge clk)
    sample <= selected;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slice_differs_held <= '0;
      aborting_last      <= 1'b0;
      switched_last      <= '0;
      set_full_last      <= '0;
      event_hit          <= 1'b0;
      arm_sample         <= 1'b0;
      disarm_sample      <= 1'b0;
    end else begin
      slice_differs_held <= slice_differs;
      aborting_last      <= aborting_held;
      switched_last      <= switched_held;
      set_full_last      <= set_full_held;
      case (trigger_source)
        2'd1:    event_hit <= aborting_held && !aborting_last;
        2'd2:    event_hit <= |(switched_held & ~switched_last);
        2'd3:    event_hit <= |(set_full_held & ~set_full_last);
        default: event_hit <= 1'b0;
      endcase
      arm_sample    <= arm_held;
      disarm_sample <= disarm_held;
    end

  // STAGE 3, CAPTURE CONTROL
  // An arming write restarts the capture at the sample of its own access cycle, which
  // reaches this stage three cycles later.
  logic                    armed;
  logic                    triggered;
  logic                    done;
  logic                    filled;
  logic [ADDRESS_BITS-1:0] trigger_position;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] remaining;

  logic                    hit;
  logic                    writing;
  logic                    triggered_before;
  logic                    fire;
  logic                    last;
  logic [ADDRESS_BITS-1:0] sample_address;

  always_comb begin
    hit              = (trigger_source == SOURCE_MATCH) ? !(|slice_differs_held) : event_hit;
    writing          = arm_sample || (armed && !disarm_sample);
    triggered_before = !arm_sample && triggered;
    sample_address   = arm_sample ? '0 : write_address;
    fire             = writing && !triggered_before && hit;
    last             = fire ? post_count == '0 : writing && triggered_before && remaining == ADDRESS_BITS'(1);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      armed            <= 1'b0;
      triggered        <= 1'b0;
      done             <= 1'b0;
      filled           <= 1'b0;
      trigger_position <= '0;
      write_address    <= '0;
      remaining        <= '0;
    end else begin
      if (arm_sample) begin
        armed            <= 1'b1;
        triggered        <= 1'b0;
        done             <= 1'b0;
        filled           <= 1'b0;
        trigger_position <= '0;
      end else if (disarm_sample)
        armed <= 1'b0;

      if (writing) begin
        write_address <= sample_address + 1'b1;
        if (&sample_address) filled <= 1'b1;
        if (fire) begin
          triggered        <= 1'b1;
          trigger_position <= sample_address;
          remaining        <= post_count;
        end else if (triggered_before)
          remaining <= remaining - 1'b1;
        if (last) begin
          armed <= 1'b0;
          done  <= 1'b1;
        end
      end
    end

  // STAGE 4, RAM WRITE
  logic                    write_enable;
  logic [ADDRESS_BITS-1:0] write_address_held;
  logic [WIDTH-1:0]        write_data;
  logic [WIDTH-1:0]        read_data;

  always_ff @(posedge clk)
    write_data <= sample;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_enable       <= 1'b0;
      write_address_held <= '0;
      trigger_out        <= 1'b0;
    end else begin
      write_enable       <= writing;
      write_address_held <= sample_address;
      trigger_out        <= fire;
    end

  // The read port reads TRACE_READ_ADDRESS every cycle. It skips the cycle in which
  // that address is written, because the macro returns undefined data then, and so
  // keeps the word it read before.
  tech_ram_1r1w #(.WIDTH(WIDTH), .DEPTH(1 << ADDRESS_BITS)) u_ram (
    .clk,
    .write_enable,
    .write_address(write_address_held),
    .write_data,
    .read_enable(!(write_enable && write_address_held == read_address)),
    .read_address,
    .read_data);

  // REGISTER READ
  logic [7:0][31:0] mask_words;
  logic [7:0][31:0] value_words;
  logic [7:0][31:0] data_words;

  assign mask_words  = 256'(mask);
  assign value_words = 256'(value);
  assign data_words  = 256'(read_data);

  always_comb begin
    access_selected  = access_address[15:8] == TRACE_REGISTERS_FIRST[15:8];
    access_read_data = '0;
    access_error     = 1'b0;
    if (access_address == TRACE_CONTROL_ADDRESS)
      access_read_data = {5'd0, post_count, 10'd0, trigger_source, arm_written, probe_select};
    else if (access_address == TRACE_STATUS_ADDRESS) begin
      access_read_data = {5'd0, trigger_position, 12'd0, filled, done, triggered, armed};
      access_error     = access_write;
    end else if (mask_word)
      access_read_data = mask_words[word_index];
    else if (value_word)
      access_read_data = value_words[word_index];
    else if (access_address == TRACE_READ_ADDRESS_ADDRESS)
      access_read_data = {21'd0, read_address};
    else if (data_word) begin
      access_read_data = data_words[word_index];
      access_error     = access_write;
    end else
      access_error = 1'b1;
  end

endmodule
