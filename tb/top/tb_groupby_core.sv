// Top-level testbench of groupby_core against the reference model's expected files.

module tb_groupby_core;
  import tb_link_pkg::*;
  import tb_state_pkg::*;
  import groupby_registers_pkg::*;

  // With TB_FPGA_PINS the core sits in groupby_fpga_top and the far end, the SRAM and
  // the FIFO chip meet it at the pins (tb/fpga/tb_fpga_pins.svh).
`ifndef TB_CORE
`define TB_CORE u_core
`endif

  // REGISTER MAP
  // Addresses of the generated package under the testbench's names
  localparam logic [15:0] BRIDGE_ID      = BRIDGE_ID_ADDRESS;
  localparam logic [15:0] STICKY_STATUS  = STICKY_STATUS_ADDRESS;
  localparam logic [15:0] DOMAIN_RESET   = DOMAIN_RESET_ADDRESS;
  localparam logic [15:0] ENGINE_ID      = ENGINE_ID_ADDRESS;
  localparam logic [15:0] CONTROL        = CONTROL_ADDRESS;
  localparam logic [15:0] QUERY_ID       = QUERY_ID_ADDRESS;
  localparam logic [15:0] STATUS         = STATUS_ADDRESS;
  localparam logic [15:0] THRESHOLD      = THRESHOLD_ADDRESS;
  localparam logic [15:0] ROWS_COMMITTED = ROWS_COMMITTED_ADDRESS;
  localparam logic [15:0] ROWS_SPILLED   = ROWS_SPILLED_ADDRESS;
  localparam logic [15:0] RUNS           = RUNS_ADDRESS;
  localparam logic [15:0] RECORDS_SENT   = RECORDS_SENT_ADDRESS;
  localparam logic [15:0] CAUSE          = CAUSE_ADDRESS;
  localparam logic [15:0] HAVING_CONTROL    = HAVING_CONTROL_ADDRESS;
  localparam logic [15:0] HAVING_VALUE_LOW  = HAVING_VALUE_LOW_ADDRESS;
  localparam logic [15:0] HAVING_VALUE_HIGH = HAVING_VALUE_HIGH_ADDRESS;
  localparam logic [15:0] GROUPS_FILTERED   = GROUPS_FILTERED_ADDRESS;
  localparam logic [15:0] LINK_WAIT         = LINK_WAIT_ADDRESS;
  localparam logic [15:0] PARTITION_BASE = PARTITION_STATISTICS_FIRST;
  localparam logic [15:0] RX_BATCHES     = RX_BATCHES_ADDRESS;
  localparam logic [15:0] RX_CRC_ERRORS  = RX_CRC_ERRORS_ADDRESS;
  localparam logic [15:0] RX_NAKS        = RX_NAKS_ADDRESS;
  localparam logic [15:0] SRAM_CORRECTED = SRAM_CORRECTED_ADDRESS;
  localparam logic [15:0] LINK_STATUS    = LINK_STATUS_ADDRESS;
  localparam logic [15:0] MONITOR_BASE   = MONITOR_STATISTICS_FIRST;
  localparam logic [15:0] VERSION             = VERSION_ADDRESS;
  localparam logic [15:0] MONITOR_CONTROL     = MONITOR_CONTROL_ADDRESS;
  localparam logic [15:0] RX_TRAINING_STATUS  = RX_TRAINING_STATUS_ADDRESS;
  localparam logic [15:0] RX_TRAINING_CONTROL = RX_TRAINING_CONTROL_ADDRESS;
  localparam logic [15:0] RX_LANE_DELAY       = RX_LANE_DELAY_ADDRESS;
  localparam logic [15:0] TRACE_CONTROL       = TRACE_CONTROL_ADDRESS;
  localparam logic [15:0] TRACE_STATUS        = TRACE_STATUS_ADDRESS;
  localparam logic [15:0] TRACE_MASK          = TRACE_MASK_ADDRESS;
  localparam logic [15:0] TRACE_VALUE         = TRACE_VALUE_ADDRESS;
  localparam logic [15:0] TRACE_READ_ADDRESS  = TRACE_READ_ADDRESS_ADDRESS;
  localparam logic [15:0] TRACE_DATA          = TRACE_DATA_ADDRESS;
  localparam logic [15:0] UNMAPPED       = 16'h0F0;

  localparam int STATUS_DOMAIN_RESET = groupby_pkg::STATUS_DOMAIN_RESET;
  localparam int TX_RESUME_CYCLES    = 17;
  localparam int RX_STALE_CYCLES     = 4;

  string case_folder;
  int    query_timeout_us = 3000;
  int    total_timeout_us = 10000;

  // CLOCKS
`ifdef TB_FPGA_PINS
  wire  clk_engine;                       // from the FPGA top's PLLs and dividers
  wire  clk_rx_word;
  wire  clk_tx_word;
  wire  clk_sram;
  logic clk_board_rx = 1'b0;              // the traffic board's word clock
`define TB_RX_CLOCK clk_board_rx
`else
`define TB_RX_CLOCK clk_rx_word
  logic clk_engine = 1'b0;
  logic clk_rx_word = 1'b0;
  logic clk_tx_word = 1'b0;
  logic clk_sram = 1'b0;
`endif
  logic clk_usb = 1'b0;
  bit   clocks_running = 1'b0;
  real  rx_half_period = 10.0 / 3.0;
  bit   rx_clock_stopped = 1'b0;           // the board stops the forwarded clock, low
  real  usb_half_period = 5.0;
  bit   usb_clock_stopped = 1'b0;          // the FIFO chip stops usb_clock, low

`ifndef TB_FPGA_PINS
  initial begin
    wait (clocks_running);
    #3.1;
    forever #10.0 clk_engine = ~clk_engine;
  end
`endif

  initial begin
    wait (clocks_running);
    #0.7;
    forever begin
      #(rx_half_period);
      if (!rx_clock_stopped || `TB_RX_CLOCK) `TB_RX_CLOCK = ~`TB_RX_CLOCK;
    end
  end

`ifndef TB_FPGA_PINS
  // tx and SRAM run at 150 MHz from other sources, so they slide against each other
  initial begin
    wait (clocks_running);
    #1.9;
    forever #(10.0 / 3.0 * (1.0 + 37.0e-6)) clk_tx_word = ~clk_tx_word;
  end

  initial begin
    wait (clocks_running);
    #2.3;
    forever #(10.0 / 3.0 * (1.0 - 23.0e-6)) clk_sram = ~clk_sram;
  end
`endif

  initial begin
    wait (clocks_running);
    #4.4;
    forever begin
      #(usb_half_period);
      if (!usb_clock_stopped || clk_usb) clk_usb = ~clk_usb;
    end
  end

  // CORE
  logic             board_reset_n = 1'b1;
  bit               board_reset_released = 1'b0;   // the bus monitors start here
  logic             engine_pll_locked = 1'b1;
  logic             rx_pll_locked = 1'b1;
  logic             tx_pll_locked = 1'b1;
  logic [7:0][3:0]  rx_lane_word;
  logic             rx_return_bit;
  logic [3:0][3:0]  tx_lane_word;
  logic [3:0]       tx_return_samples;
  logic [20:0]      sram_address;
  logic [35:0]      sram_data_out;
  logic             sram_data_enable;
  logic             sram_write_n;
  logic             sram_advance_n;
  logic             sram_enable_n;
  logic [35:0]      sram_data_in;
  logic             request_valid;
  logic             request_ready;
  logic             request_write;
  logic [15:0]      request_address;
  logic [31:0]      request_data;
  logic             response_valid;
  logic [31:0]      response_data;
  logic             response_error;
  logic             usb_domain_reset_n;
  logic             engine_ready;
  logic             query_active;
  logic             trigger_out;
  logic [7:0][6:0]  rx_lane_delay;

`ifndef TB_FPGA_PINS
  groupby_core u_core (.*);
`endif

  // HOST ACCESS PATH
  // The testbench host either drives the register bus itself or, with +usb_host or a
  // usb_host event, sends every access as words through the FIFO chip model and the
  // USB FIFO bridge of the FPGA top.
  bit          usb_host = 1'b0;
  logic        host_request_valid = 1'b0;
  logic        host_request_write = 1'b0;
  logic [15:0] host_request_address = '0;
  logic [31:0] host_request_data = '0;
  logic        host_request_ready;
  logic        host_response_valid;
  logic [31:0] host_response_data;
  logic        host_response_error;

  wire  [31:0] usb_data;
  wire  [3:0]  usb_byte_enable;
  logic        usb_txe_n;
  logic        usb_rxf_n;
  logic        usb_wr_n;
  logic        usb_rd_n;
  logic        usb_oe_n;
  logic        bridge_request_valid;
  logic        bridge_request_write;
  logic [15:0] bridge_request_address;
  logic [31:0] bridge_request_data;

  tb_usb_fifo_chip u_usb_chip (
    .clk(clk_usb), .usb_reset_n(board_reset_n), .usb_data, .usb_byte_enable, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n);

`ifndef TB_FPGA_PINS
  logic [31:0] usb_data_in;
  logic        usb_txe_seen_n;
  logic        usb_rxf_seen_n;
  logic [31:0] usb_data_out_next;
  logic        usb_drive_next;
  logic        usb_wr_n_next;
  logic        usb_rd_n_next;
  logic        usb_oe_n_next;

  tb_usb_pads u_usb_pads (
    .clk_usb, .rst_usb_n(usb_domain_reset_n),
    .data_in(usb_data_in), .txe_seen_n(usb_txe_seen_n), .rxf_seen_n(usb_rxf_seen_n),
    .data_out_next(usb_data_out_next), .drive_next(usb_drive_next),
    .wr_n_next(usb_wr_n_next), .rd_n_next(usb_rd_n_next), .oe_n_next(usb_oe_n_next),
    .usb_data, .usb_byte_enable, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n);

  usb_fifo_bridge u_usb_bridge (
    .clk_usb, .rst_usb_n(usb_domain_reset_n),
    .data_in(usb_data_in), .txe_seen_n(usb_txe_seen_n), .rxf_seen_n(usb_rxf_seen_n),
    .data_out_next(usb_data_out_next), .drive_next(usb_drive_next),
    .wr_n_next(usb_wr_n_next), .rd_n_next(usb_rd_n_next), .oe_n_next(usb_oe_n_next),
    .request_valid(bridge_request_valid), .request_ready(usb_host && request_ready),
    .request_write(bridge_request_write), .request_address(bridge_request_address),
    .request_data(bridge_request_data), .response_valid(usb_host && response_valid),
    .response_data, .response_error);

  assign request_valid   = usb_host ? bridge_request_valid : host_request_valid;
  assign request_write   = usb_host ? bridge_request_write : host_request_write;
  assign request_address = usb_host ? bridge_request_address : host_request_address;
  assign request_data    = usb_host ? bridge_request_data : host_request_data;
`endif

  // USB host driver: one command in the chip at a time, its response taken as two words.
  localparam logic [7:0] RESPONSE_MARK = 8'hA5;

  bit          usb_pending = 1'b0;
  bit          usb_pending_write;
  logic [15:0] usb_pending_address;
  logic        usb_response_valid = 1'b0;
  logic [31:0] usb_response_data = '0;
  logic        usb_response_error = 1'b0;
  logic [31:0] usb_response_header;
  logic [31:0] usb_response_word;
  int          usb_lost_responses = 0;

  assign host_request_ready  = usb_host ? !usb_pending && usb_domain_reset_n === 1'b1 : request_ready;
  assign host_response_valid = usb_host ? usb_response_valid : response_valid;
  assign host_response_data  = usb_host ? usb_response_data : response_data;
  assign host_response_error = usb_host ? usb_response_error : response_error;

  always @(posedge clk_usb) begin
    usb_response_valid <= 1'b0;
    if (usb_host && usb_domain_reset_n !== 1'b1) begin
      // The chip is flushed with the host's detach, and a command in flight is lost.
      u_usb_chip.host_flush();
      if (usb_pending) begin
        usb_pending        <= 1'b0;
        usb_response_valid <= 1'b1;
        usb_response_data  <= '0;
        usb_response_error <= 1'b1;
        usb_lost_responses++;
        $display("%t USB host: command to %h lost with the usb reset", $realtime, usb_pending_address);
      end
    end else if (usb_host && host_request_valid && host_request_ready) begin
      u_usb_chip.host_send({host_request_write, 15'd0, host_request_address}, $urandom_range(0, 3));
      if (host_request_write) u_usb_chip.host_send(host_request_data, $urandom_range(0, 12));
      usb_pending         <= 1'b1;
      usb_pending_write   <= host_request_write;
      usb_pending_address <= host_request_address;
    end else if (usb_pending && u_usb_chip.host_available() >= 2) begin
      usb_response_header = u_usb_chip.host_take();
      usb_response_word = u_usb_chip.host_take();
      if (usb_response_header[31:24] != RESPONSE_MARK || usb_response_header[23:17] != 0
          || usb_response_header[15:0] != usb_pending_address)
        check(0, $sformatf("USB response header %h to a command for %h", usb_response_header, usb_pending_address));
      if (usb_pending_write && usb_response_word != 0)
        check(0, $sformatf("USB response to a write of %h carries data %h", usb_pending_address, usb_response_word));
      usb_pending        <= 1'b0;
      usb_response_valid <= 1'b1;
      usb_response_data  <= usb_response_word;
      usb_response_error <= usb_response_header[16];
    end
  end
  // END OF HOST ACCESS PATH

  // FAR END AND MEMORY
  logic egress_link_up;

`ifdef TB_FPGA_PINS
`include "tb_fpga_pins.svh"
`else
  tb_traffic_board u_board (
    .clk        (clk_rx_word),
    .lane_word  (rx_lane_word),
    .return_bit (rx_return_bit),
    .lane_delay (rx_lane_delay));

  tb_link_receiver #(.LANES(4), .SAMPLES(4), .INGRESS(1'b0)) u_egress (
    .clk            (clk_tx_word),
    .lane_word      (tx_lane_word),
    .return_samples (tx_return_samples),
    .arm            (1'b0),
    .arm_query_id   (8'h00),
    .link_up        (egress_link_up));

  // egress discard, for the least records-sent figure after an abort
  always @(posedge u_core.egress_flush or negedge u_core.rst_egress_tx_n) egress_discard();

  tb_sram_model #(
    .WRITE_DATA_DELAY (groupby_pkg::SRAM_WRITE_DATA_DELAY),
    .READ_LATENCY     (groupby_pkg::SRAM_READ_LATENCY)
  ) u_sram (
    .clk         (clk_sram),
    .address     (sram_address),
    .data_out    (sram_data_out),
    .data_enable (sram_data_enable),
    .write_n     (sram_write_n),
    .advance_n   (sram_advance_n),
    .enable_n    (sram_enable_n),
    .data_in     (sram_data_in),
    .active      (sram_model_active));
`endif

  // KNOWN CONTROL OUTPUTS AFTER RESET
  // Meaningful in a four-state simulator. Verilator runs two-state with random initial
  // values, so there the check is that results do not depend on them.
  bit x_check = 1'b0;
  bit sram_model_active = 1'b0;

  always @(posedge clk_engine)
    if (x_check && $isunknown({engine_ready, query_active, trigger_out})) check(0, "unknown engine control output");
  always @(posedge clk_rx_word)
    if (x_check && $isunknown(rx_return_bit)) check(0, "unknown rx_return_bit");
  always @(posedge clk_tx_word)
    if (x_check && $isunknown(tx_lane_word)) check(0, "unknown tx_lane_word");
  always @(posedge clk_sram)
    if (x_check && $isunknown({sram_enable_n, sram_write_n, sram_advance_n, sram_data_enable})) check(0, "unknown SRAM control");
  always @(posedge clk_usb)
    if (x_check && $isunknown({request_ready, response_valid})) check(0, "unknown register-bus control");

  // REGISTER BUS
  // The request handshake runs in a clocked block, because a task that resumes on a
  // clock edge already sees that edge's register updates in Verilator.
  typedef struct packed {
    bit          poll;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    bit          in_engine_reset;                // accepted while DOMAIN_RESET bit 0 was known set
    bit          releasing;                      // accepted after its clearing, before a clean answer
    longint      accept_cycle;
  } bus_tag_t;

  bus_tag_t    bus_tags[$];                      // accepted requests awaiting their response
  int          bus_outstanding = 0;
  int          bus_responses = 0;                // requests of bus_access
  int          bus_accepted = 0;
  int          all_accepted = 0;
  int          all_responses = 0;
  int          response_wait = 0;
  bit          bus_start = 1'b0;
  bit          bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data;
  logic [31:0] bus_data;
  bit          bus_error;
  bit          presented_poll = 1'b0;
  longint      usb_cycle = 0;

  // Host poll mode: STATUS reads back to back whenever no other request is waiting.
  bit          poll_enable = 1'b0;
  bit          poll_pause = 1'b0;
  bit          poll_plusarg = 1'b0;
  int          poll_accepted = 0;
  int          poll_responses = 0;
  int          poll_reset_errors = 0;
  int          poll_release_errors = 0;
  int          poll_reset_crossing = 0;          // of poll_reset_errors, answered later than the next cycle
  logic [15:0] poll_states = '0;                 // STATUS states seen by polls
  int          engine_reset_phase = 0;           // 0 running, 1 held, 2 cleared without a clean answer yet
  longint      release_accept_cycle = -1;
  longint      first_poll_after_release = -1;

  function automatic void take_poll_response(input bus_tag_t tag, input logic [31:0] data, input bit error);
    poll_responses++;
    if (error) check(data == 0, $sformatf("poll answered with an error and data %h", data));
    if (tag.in_engine_reset) begin
      check(error, $sformatf("STATUS poll accepted during an engine reset answered without error (%h)", data));
      if (error) poll_reset_errors++;
      if (error && usb_cycle - tag.accept_cycle > 1) poll_reset_crossing++;
    end else if (tag.releasing && engine_reset_phase == 2) begin
      if (error) poll_release_errors++;
      else engine_reset_phase = 0;
    end else
      check(!error, "STATUS poll outside an engine reset answered with response_error");
    if (!error) poll_states[data[3:0]] = 1'b1;
  endfunction

  always @(posedge clk_usb) begin
    bus_tag_t tag;
    usb_cycle++;
    // Responses count from the board reset's release, as engine accesses do.
    if (host_response_valid && board_reset_released) begin
      if (bus_tags.size() == 0) check(0, "register response without an outstanding request");
      else begin
        tag = bus_tags.pop_front();
        bus_outstanding--;
        all_responses++;
        response_wait = 0;
        if (tag.poll) take_poll_response(tag, host_response_data, host_response_error);
        else begin
          bus_data = host_response_data;
          bus_error = host_response_error;
          bus_responses++;
          if (tag.write && tag.address == DOMAIN_RESET && tag.data[0]) engine_reset_phase = 1;
        end
      end
    end
    if (host_request_valid && host_request_ready) begin
      tag = '{poll: presented_poll, write: host_request_write, address: host_request_address, data: host_request_data,
              in_engine_reset: engine_reset_phase == 1, releasing: engine_reset_phase == 2,
              accept_cycle: usb_cycle};
      if (!presented_poll && host_request_write && host_request_address == DOMAIN_RESET && !host_request_data[0]
          && engine_reset_phase == 1) begin
        engine_reset_phase = 2;
        release_accept_cycle = usb_cycle;
        first_poll_after_release = -1;
      end
      if (presented_poll) begin
        poll_accepted++;
        if (engine_reset_phase == 2 && first_poll_after_release < 0) first_poll_after_release = usb_cycle;
      end else bus_accepted++;
      bus_tags.push_back(tag);
      bus_outstanding++;
      all_accepted++;
      host_request_valid <= 1'b0;
    end else if (bus_start && !host_request_valid) begin
      bus_start = 1'b0;
      presented_poll = 1'b0;
      host_request_valid <= 1'b1;
      host_request_write <= bus_write;
      host_request_address <= bus_address;
      host_request_data <= bus_write_data;
    end else if (poll_enable && !poll_pause && !host_request_valid) begin
      presented_poll = 1'b1;
      host_request_valid <= 1'b1;
      host_request_write <= 1'b0;
      host_request_address <= STATUS;
      host_request_data <= '0;
    end
    if (bus_outstanding > 1) check(0, "two register requests outstanding");
    if (bus_outstanding > 0) begin
      response_wait++;
      if (response_wait == 50000) check(0, $sformatf("no response to register %h within 50,000 cycles", bus_tags[0].address));
    end
  end

  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int responses_before;
    int accepted_before;
    int cycles;
    responses_before = bus_responses;
    accepted_before = bus_accepted;
    bus_write = write;
    bus_address = address;
    bus_write_data = data;
    bus_start = 1'b1;
    cycles = 0;
    while (bus_accepted == accepted_before && cycles < 100000) begin
      @(posedge clk_usb);
      cycles++;
    end
    if (bus_accepted == accepted_before) begin
      check(0, $sformatf("register request %h not accepted", address));
      read_data = '0;
      error = 1'b1;
      return;
    end
    cycles = 0;
    while (bus_responses == responses_before && cycles < 100000) begin
      @(posedge clk_usb);
      cycles++;
    end
    check(bus_responses == responses_before + 1,
          $sformatf("exactly one response to register %s %h", write ? "write" : "read", address));
    read_data = bus_data;
    error = bus_error;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit          error;
    bus_access(1'b1, address, data, unused, error);
    check(error == expect_error, $sformatf("write %h = %h response_error %0d, expected %0d", address, data, error, expect_error));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bus_access(1'b0, address, '0, data, error);
    check(!error, $sformatf("read %h response_error", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    check(data === expected, $sformatf("%s (%h) = %h, expected %h", name, address, data, expected));
  endtask

  // POLLS
  // A poll reads one register, gap clk_usb cycles apart, until the value under mask
  // equals expected, or until it has made the reads of the access limit or spent the
  // time limit (0 leaves a limit open). A poll with a message fails that check when it
  // ends unmatched, as a register map step when step is given as well.
  typedef enum {
    POLL_ERRORS_CHECKED,                  // each read is a check that it answered without error
    POLL_ERRORS_END,                      // an error answer ends the poll
    POLL_ERRORS_RETRIED                   // an error answer is read again
  } poll_errors_t;

  typedef struct {
    logic [31:0] data;                    // of the last read
    bit          error;
    bit          matched;
    int          reads;
    realtime     duration;
  } poll_t;

  task automatic poll_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input int access_limit, input realtime time_limit, input int gap,
                               input poll_errors_t errors, input string what, output poll_t poll,
                               input string step = "");
    realtime start;
    string   message;
    start = $realtime;
    poll.reads = 0;
    forever begin
      bus_access(1'b0, address, '0, poll.data, poll.error);
      poll.reads++;
      if (errors == POLL_ERRORS_CHECKED) check(!poll.error, $sformatf("read %h response_error", address));
      poll.matched = !poll.error && (poll.data & mask) == expected;
      if (poll.matched || (poll.error && errors == POLL_ERRORS_END)) break;
      if ((access_limit > 0 && poll.reads >= access_limit) || (time_limit > 0 && $realtime - start >= time_limit)) break;
      repeat (gap) @(posedge clk_usb);
    end
    poll.duration = $realtime - start;
    if (what == "") return;
    message = $sformatf("%s: register %h read %h", what, address, poll.data);
    if (poll.error) message = {message, " with response_error"};
    message = {message, $sformatf(" after %0d reads in %0.1f us, expected %h under mask %h", poll.reads,
                                  poll.duration / 1000.0, expected, mask)};
    if (step != "") map_check(poll.matched, step, message);
    else check(poll.matched, message);
  endtask

  // Ready and not active, within 2 ms.
  task automatic wait_engine_ready(input string what, output bit ok, input string step = "");
    poll_t poll;
    poll_register(STATUS, 32'h0001_0010, 32'h0000_0010, 0, 2000000.0, 50, POLL_ERRORS_RETRIED, what, poll, step);
    ok = poll.matched;
  endtask

  // HAVING SETTINGS
  // The testbench keeps what the HAVING registers hold and writes each of them before an
  // ARM only where the query's H line differs. An engine reset returns them to 0, so a query with
  // the filter off after it runs on the reset values, and its frame shows them.
  logic [7:0]  having_control_held = 8'h0;
  logic [63:0] having_value_held = 64'h0;
  logic [31:0] groups_filtered_held = 32'h0;   // GROUPS_FILTERED after the last query

  task automatic write_having(input int query);
    tb_query_t item = queries[query];
    if (item.having_control == having_control_held && item.having_value == having_value_held) return;
    if (item.having_control != having_control_held) write_register(HAVING_CONTROL, {24'h0, item.having_control});
    if (item.having_value[31:0] != having_value_held[31:0]) write_register(HAVING_VALUE_LOW, item.having_value[31:0]);
    if (item.having_value[63:32] != having_value_held[63:32]) write_register(HAVING_VALUE_HIGH, item.having_value[63:32]);
    having_control_held = item.having_control;
    having_value_held = item.having_value;
    expect_register(HAVING_CONTROL, {24'h0, item.having_control}, "HAVING_CONTROL");
    expect_register(HAVING_VALUE_LOW, item.having_value[31:0], "HAVING_VALUE_LOW");
    expect_register(HAVING_VALUE_HIGH, item.having_value[63:32], "HAVING_VALUE_HIGH");
  endtask

  // QUERY EVENTS
  int engine_reset_query = -1;
  int events_finished_query = -1;

  task automatic pulse_domain_reset(input tb_domain_t domain, input int query);
    logic [31:0] data;
    bit          error;
    int          bit_index;
    int          first_access;
    bit          poll_was_enabled;
    logic [31:0] rx_batches_held;
    realtime     start;
    case (domain)
      DOMAIN_ENGINE: bit_index = 0;
      DOMAIN_RX:     bit_index = 1;
      DOMAIN_TX:     bit_index = 2;
      DOMAIN_SRAM:   bit_index = 3;
      default:       bit_index = -1;
    endcase
    if (bit_index < 0) begin
      check(0, "a USB-domain reset cannot be applied at the core boundary");
      return;
    end
    first_access = query_event_argument(EVENT_FIRST_ACCESS, query, 0);
    if (domain == DOMAIN_TX && first_access[2]) u_egress.resume_on_lanes = 1'b1;

    // Refused writes go last before an engine reset in poll mode, so that a replay of
    // the request held in the crossing would show in QUERY_ID or THRESHOLD 3.
    if (domain == DOMAIN_ENGINE && poll_enable) begin
      poll_pause = 1'b1;
      write_register(QUERY_ID, 32'h5A, 1'b1);
      write_register(THRESHOLD_LAST, 32'h155, 1'b1);
      poll_pause = 1'b0;
    end
    write_register(DOMAIN_RESET, 32'(1) << bit_index);
    repeat (200) @(posedge clk_usb);
    if (domain == DOMAIN_ENGINE) begin
      bus_access(1'b0, ENGINE_ID, '0, data, error);
      check(error, "engine register access during an engine reset gets response_error");
    end
    if (domain == DOMAIN_RX && first_access[1]) read_register(RX_BATCHES, rx_batches_held);

    // first access after the engine reset: polls from the first cycle the bus allows
    poll_was_enabled = poll_enable;
    if (domain == DOMAIN_ENGINE && first_access[0]) poll_enable = 1'b1;
    write_register(DOMAIN_RESET, 32'h0);
    // The reset ends 18 cycles of the domain's clock after the bit clears, and this
    // write's response comes one clk_usb cycle after that.
    if (domain == DOMAIN_TX && first_access[2]) u_egress.resume_countdown = TX_RESUME_CYCLES;
    if (domain == DOMAIN_RX && first_access[1]) begin
      u_board.stale_countdown = RX_STALE_CYCLES;
      u_board.stale_stream = 1'b1;
    end
    // access in the first cycle after the release; either answer is legal, but exactly one
    bus_access(1'b0, ENGINE_ID, '0, data, error);
    check(error || data == ENGINE_ID_RESET, $sformatf("ENGINE_ID right after a reset = %h", data));
    if (domain == DOMAIN_ENGINE) begin
      having_control_held = 8'h0;
      having_value_held = 64'h0;
      link_wait_held = 24'(LINK_WAIT_RESET);
    end

    // HAVING writes from the first cycles after an engine reset, while the tables are
    // swept, are refused only while the crossing flushes. The first one answered cleanly
    // must be stored, and every read before it must show the reset value.
    if (domain == DOMAIN_ENGINE && !first_access[0]) begin
      bit write_error = 1'b1;
      int refused = 0;
      logic [31:0] status_word;
      while (write_error && refused < 1000) begin
        bus_access(1'b1, HAVING_VALUE_HIGH, 32'h8000_0001, data, write_error);
        bus_access(1'b0, HAVING_VALUE_HIGH, '0, data, error);
        if (write_error) begin
          check(data == 32'h0, $sformatf("HAVING_VALUE_HIGH %h after a write refused in the engine reset's flush", data));
          refused++;
        end
      end
      check(!write_error && !error && data == 32'h8000_0001,
            $sformatf("HAVING_VALUE_HIGH %h, error %0d after a write answered %s after the engine reset", data, error,
                      write_error ? "with an error 1,000 times" : "cleanly"));
      bus_access(1'b0, STATUS, '0, status_word, error);
      having_value_held[63:32] = 32'h8000_0001;
      $display("%t HAVING_VALUE_HIGH write after the engine reset: %0d refused in the flush, then taken with STATUS %h",
               $realtime, refused, status_word);
    end

    if (domain == DOMAIN_ENGINE && first_access[0]) begin
      start = $realtime;
      while (engine_reset_phase != 0 && $realtime - start < 100000.0) @(posedge clk_usb);
      check(engine_reset_phase == 0, "STATUS polls after the engine reset never answered without error");
      check(first_poll_after_release >= 0 && first_poll_after_release - release_accept_cycle <= 2,
            $sformatf("first poll accepted %0d cycles after the DOMAIN_RESET clearing write", first_poll_after_release - release_accept_cycle));
      $display("%t first access after the engine reset: poll accepted %0d clk_usb cycles after the clearing write, %0d error answers before a clean one",
               $realtime, first_poll_after_release - release_accept_cycle, poll_release_errors);
      poll_enable = poll_was_enabled;
    end
    if (domain == DOMAIN_RX && first_access[1]) begin
      repeat (300) @(posedge clk_usb);
      u_board.stale_stream = 1'b0;
      check(u_board.stale_batches > 6, $sformatf("only %0d stale batches sent across the rx reset", u_board.stale_batches));
      repeat (1000) @(posedge clk_usb);
      expect_register(RX_BATCHES, rx_batches_held, "RX_BATCHES after stale batches in the first cycles after the rx reset");
    end
    if (domain == DOMAIN_TX && first_access[2]) begin
      start = $realtime;
      while (u_egress.resume_on_lanes && $realtime - start < 20000.0) @(posedge clk_usb);
      check(!u_egress.resume_on_lanes, "egress return pair did not resume after the tx reset");
    end
  endtask

  // The board stops the forwarded clock. The abort, its frame and the sweep must
  // complete while it is stopped, and ready must wait for its return.
  int rx_clock_stop_query = -1;

  task automatic stop_rx_clock(input int query, input int microseconds);
    logic [31:0] status;
    logic [31:0] link;
    bit          error;
    bit          ready_seen = 1'b0;
    bit          frame_seen = 1'b0;
    bit          clock_reported = 1'b0;
    int          eoq_before;
    realtime     stop_start;
    realtime     frame_time;
    poll_t       poll;
    eoq_before = received_eoq.size();
    rx_clock_stop_query = query;
    rx_clock_stopped = 1'b1;
    stop_start = $realtime;
    $display("%t forwarded clock stopped for %0d us", $realtime, microseconds);
    while ($realtime - stop_start < microseconds * 1000.0) begin
      bus_access(1'b0, STATUS, '0, status, error);
      check(!error, "STATUS read while the forwarded clock is stopped");
      if (status[4]) ready_seen = 1'b1;
      if (!frame_seen && received_eoq.size() > eoq_before) begin
        frame_seen = 1'b1;
        frame_time = $realtime;
      end
      repeat (100) @(posedge clk_usb);
    end
    read_register(LINK_STATUS, link);
    check(!link[1], $sformatf("LINK_STATUS %h shows the rx clock present while it is stopped", link));
    bus_access(1'b0, STATUS, '0, status, error);
    if (status[4]) ready_seen = 1'b1;
    if (!frame_seen && received_eoq.size() > eoq_before) begin
      frame_seen = 1'b1;
      frame_time = $realtime;
    end
    check(!ready_seen, "STATUS.ready while the forwarded clock is stopped");
    if (microseconds >= 100) begin
      check(frame_seen, $sformatf("no end-of-query frame within the %0d us stop of the forwarded clock", microseconds));
      check(!status[16] && status[3:0] == 1 && !status[4],
            $sformatf("STATUS %h at the end of the clock stop, expected idle, not active, not ready", status));
    end
    if (frame_seen)
      $display("%t end-of-query frame %0.1f us after the clock stopped", $realtime, (frame_time - stop_start) / 1000.0);
    rx_clock_stopped = 1'b0;
    poll_register(STATUS, 32'h10, 32'h10, 0, 200000.0, 10, POLL_ERRORS_RETRIED,
                  "STATUS.ready within 200 us of the forwarded clock's return", poll);
    $display("%t ready %0.2f us after the forwarded clock returned", $realtime, poll.duration / 1000.0);
  endtask

  // REGISTER CROSSING MONITOR
  // Every engine access must belong to its own request sent into the crossing, so an
  // access replayed or invented by a reset of either side of the crossing fails here.
  int          engine_requests = 0;
  int          engine_accesses = 0;
  logic [15:0] engine_request_address;

  always @(posedge clk_usb)
    if (request_valid && request_ready && request_address >= USB_REGISTERS_END && `TB_CORE.u_register_bridge.usb_running) begin
      engine_requests++;
      engine_request_address = request_address;
    end

  // Accesses count from the board reset's release. Before the reset has had a clock
  // edge the bridge holds power-up values, which can show an access at the first edge.
  always @(posedge clk_engine)
    if (`TB_CORE.engine_access && board_reset_released) begin
      engine_accesses++;
      if (engine_accesses > engine_requests || `TB_CORE.engine_address != engine_request_address)
        check(0, $sformatf("engine access %0d to %h without its own host request (%0d accepted, last %h)",
                           engine_accesses, `TB_CORE.engine_address, engine_requests, engine_request_address));
    end

  // The far end may see a batch cut only during an engine or tx reset, which starts at
  // a DOMAIN_RESET write with bit 0 or 2 set and ends at the write that clears both.
  bit reset_cut_plant = 1'b0;                    // a planted fault that hides the resets from the far end

  always @(posedge clk_usb)
    if (request_valid && request_ready && request_write && request_address == DOMAIN_RESET && board_reset_released
        && !reset_cut_plant) begin
      if (request_data[0] || request_data[2]) begin
        if (!u_egress.lanes_reset_level) u_egress.lanes_reset_count++;
        u_egress.lanes_reset_level = 1'b1;
      end else u_egress.lanes_reset_level = 1'b0;
    end

  // The FIFO chip stops usb_clock. The usb domain must be reset by the clock detector
  // alone, the query must run on to exact results, and STICKY_STATUS must show every
  // cause that the engine holds unread in CAUSE as soon as the bus takes a request
  // again. After a host abort in the same query, the stop waits until STATUS shows the
  // query ended, so the cause is set just before the usb reset and never read. On the
  // last batch of a query the stop waits for the query's first record, so it falls in
  // the merge.
  task automatic stop_usb_clock(input int query, input int batch, input int microseconds);
    logic [31:0] cause_before;
    logic [31:0] status_before;
    logic [31:0] data;
    bit          error;
    bit          ready_in_reset = 1'b0;
    bit          reset_seen = 1'b0;
    int          error_answers = 0;
    int          reset_state;
    int          stop_sram_writes;
    int          stop_sram_reads;
    int          stop_records;
    int          reset_sram_writes;
    int          reset_sram_reads;
    int          reset_records;
    longint      release_cycle;
    realtime     stop_start;
    realtime     reset_time;
    realtime     start;
    poll_t       poll;

    start = $realtime;
    if (query_event_argument(EVENT_HOST_ABORT, query, -1) >= 0)
      poll_register(STATUS, 32'h0001_FF00, 32'h0000_0100, 0, 200000.0, 0, POLL_ERRORS_CHECKED, "", poll);
    if (batch == queries[query].batch_count - 1)
      while (received_records.size() == open_query_first && $realtime - start < 2000000.0) @(posedge clk_usb);
    read_register(CAUSE, cause_before);
    read_register(STATUS, status_before);
    // The usb reset must find the request toggle at 1, so that it changes it, which
    // the engine side must not take for a request.
    if (!`TB_CORE.u_register_bridge.request_toggle) read_register(STATUS, status_before);
    if (query_event_argument(EVENT_HOST_ABORT, query, -1) >= 0)
      check(cause_before[1], $sformatf("CAUSE %h lacks HOST_ABORT before the usb clock stop", cause_before));

    usb_clock_stopped = 1'b1;
    stop_start = $realtime;
    stop_sram_writes = u_sram.writes;
    stop_sram_reads = u_sram.reads;
    stop_records = received_records.size();
    $display("%t usb_clock stopped for %0d us in state %0d, CAUSE %h", $realtime, microseconds,
             status_before[3:0], cause_before);
    while ($realtime - stop_start < microseconds * 1000.0) begin
      #100;
      if (!usb_domain_reset_n && !reset_seen) begin
        reset_seen = 1'b1;
        reset_time = $realtime;
        reset_state = int'(`TB_CORE.u_query_control.state);
        reset_sram_writes = u_sram.writes - stop_sram_writes;
        reset_sram_reads = u_sram.reads - stop_sram_reads;
        reset_records = received_records.size() - stop_records;
      end
      if (!usb_domain_reset_n && request_ready) ready_in_reset = 1'b1;
    end
    check(reset_seen, $sformatf("no usb-domain reset within the %0d us stop of usb_clock", microseconds));
    check(!ready_in_reset, "request_ready high during the usb-domain reset");
    if (reset_seen)
      $display("%t usb-domain reset %0.2f us after usb_clock stopped in engine state %0d; SRAM writes, SRAM reads and records since the stop: %0d, %0d, %0d at the reset, %0d, %0d, %0d at the end",
               $realtime, (reset_time - stop_start) / 1000.0, reset_state, reset_sram_writes, reset_sram_reads, reset_records,
               u_sram.writes - stop_sram_writes, u_sram.reads - stop_sram_reads, received_records.size() - stop_records);

    // first access after the reset ends, presented before the release
    usb_clock_stopped = 1'b0;
    fork
      begin
        while (!usb_domain_reset_n) @(posedge clk_usb);
        release_cycle = usb_cycle;
      end
    join_none
    bus_access(1'b0, STICKY_STATUS, '0, data, error);
    check(!error, "STICKY_STATUS read after the usb reset answered with an error");
    check(data == cause_before,
          $sformatf("STICKY_STATUS %h in the first read after the usb reset, expected CAUSE %h", data, cause_before));
    $display("%t first access after the usb reset: answered %0d clk_usb cycles after the release, STICKY_STATUS %h",
             $realtime, usb_cycle - release_cycle, data);
    check(usb_cycle - release_cycle <= 8, $sformatf("first request answered %0d cycles after the usb reset ended",
                                                    usb_cycle - release_cycle));

    // engine registers answer once the register crossing has been flushed
    poll_register(ENGINE_ID, 32'h0, 32'h0, 100, 0, 0, POLL_ERRORS_RETRIED, "", poll);
    error_answers = poll.matched ? poll.reads - 1 : poll.reads;
    check(!poll.error && poll.data == ENGINE_ID_RESET, $sformatf("ENGINE_ID after the usb reset = %h", poll.data));
    $display("%t engine registers answer after %0d error answers", $realtime, error_answers);
    // the read above has acknowledged every posted cause, so the engine drops them
    expect_register(CAUSE, 32'h0, "CAUSE once STICKY_STATUS has been read");
    expect_register(STICKY_STATUS, cause_before, "STICKY_STATUS, which a read leaves as it is");
    if (query_event_argument(EVENT_HOST_ABORT, query, -1) < 0) begin
      read_register(STATUS, data);
      check(data[16] || data[15:8] == 0, $sformatf("STATUS %h after the usb reset, the query must run on", data));
    end
  endtask

  // HOST ABORT IN THE MERGE
  // The host writes ABORT once the receiver has committed k record batches of the
  // query. The engine state in the cycle before the abort state shows where it landed.
  int         merge_abort_query = -1;
  int         merge_abort_state = -1;        // engine state left for the abort, -1 before it
  int         merge_abort_batches = -1;      // record batches received before the abort
  string      merge_abort_cause = "host ABORT";
  logic [3:0] engine_state_sampled = '0;
  bit         planted_abort_state = 1'b0;

  always @(posedge clk_engine) begin
    if (`TB_CORE.u_query_control.state == 4'd6 && engine_state_sampled != 4'd6 && armed_query == merge_abort_query
        && merge_abort_state < 0)
      merge_abort_state = int'(engine_state_sampled);
    engine_state_sampled = `TB_CORE.u_query_control.state;
  end

  task automatic abort_in_merge(input int query, input int batches_wanted);
    int      received = 0;
    int      next = 0;
    realtime start = $realtime;
    merge_abort_query   = query;
    merge_abort_state   = -1;
    merge_abort_batches = batches_wanted;
    merge_abort_cause   = "host ABORT";

    // With no batch to wait for, the abort waits for the merge to start instead
    if (batches_wanted == 0)
      while (`TB_CORE.u_query_control.state != 4'd4 && $realtime - start < query_timeout_us * 1000.0)
        @(posedge clk_usb);
    while (received < batches_wanted && $realtime - start < query_timeout_us * 1000.0) begin
      while (next < received_batches.size()) begin
        if (received_batches[next].query == query && !received_batches[next].flags[FLAG_EOQ]) received++;
        next++;
      end
      if (received < batches_wanted) @(posedge clk_usb);
    end
    check(received >= batches_wanted, $sformatf("query %0d: %0d of the %0d record batches before the host abort received",
                                                query, received, batches_wanted));
    write_register(CONTROL, 32'h2);
    $display("%t query %0d host ABORT written after %0d record batches, %0d records received", $realtime, query,
             received, received_records.size() - open_query_first);
  endtask

  // An abort after k record batches must have found the merge running. Before the last
  // record batch has arrived the merge may already have judged its last group, so an
  // abort after all but the last batch may find the finish state as well.
  function automatic void check_abort_in_merge(input int query);
    int expected_state = planted_abort_state ? 5 : 4;
    if (query != merge_abort_query) return;
    if (!planted_abort_state && merge_abort_state == 5 && merge_abort_batches == expected_batch_count[query] - 1)
      expected_state = 5;
    if (planted_abort_state) begin
      planted_abort_state = 1'b0;
      $display("planted fault: host abort expected in engine state %0d", expected_state);
    end
    check(merge_abort_state == expected_state,
          $sformatf("query %0d %s took effect in engine state %0d, expected %0d", query, merge_abort_cause, merge_abort_state, expected_state));
    $display("%t query %0d %s took effect in engine state %0d", $realtime, query, merge_abort_cause, merge_abort_state);
  endfunction

  // ABORT WITH A BATCH ON THE LANES
  // Once the far end holds k record batches of the query, the abort is started at the
  // next start column it sees, and the far end's place in that batch is taken when the
  // engine enters the abort state, or for an engine or tx reset when the reset is
  // requested. The batch must then still have 16 columns to go, so that the flush or
  // the reset reaches the framer before the batch's end column. Only those two resets
  // may cut the batch, and they must.
  localparam realtime RETURN_HELD_NS = 20000.0;

  int          lanes_abort_margin = 16;          // a planted fault raises it beyond any batch

  int          lanes_abort_query = -1;
  int          lanes_abort_columns = -3;        // columns to the end column at the abort, -3 before it
  logic [15:0] lanes_abort_sequence;
  realtime     lanes_abort_time;

  always @(posedge clk_engine)
    if (lanes_abort_query >= 0 && lanes_abort_columns == -3
        && (`TB_CORE.u_query_control.state == 4'd6 || u_egress.lanes_reset_level)) begin
      lanes_abort_columns = u_egress.columns_to_end();
      lanes_abort_sequence = u_egress.frame_sequence();
      lanes_abort_time = $realtime;
    end

  task automatic abort_on_lanes(input int query, input tb_event_t item);
    int      received = 0;
    int      next = 0;
    int      starts;
    int      cuts;
    string   cause;
    bit      cutting = item.second_argument == LANES_ABORT_RESET && item.domain inside {DOMAIN_ENGINE, DOMAIN_TX};
    realtime start = $realtime;
    while (received < item.argument && $realtime - start < query_timeout_us * 1000.0) begin
      while (next < received_batches.size()) begin
        if (received_batches[next].query == query && !received_batches[next].flags[FLAG_EOQ]) received++;
        next++;
      end
      if (received < item.argument) @(posedge clk_usb);
    end
    check(received >= item.argument, $sformatf("query %0d: %0d of the %0d record batches before the abort received",
                                               query, received, item.argument));
    starts = u_egress.start_columns;
    while (u_egress.start_columns == starts && $realtime - start < query_timeout_us * 1000.0) @(posedge clk_tx_word);
    // A reset request is taken as the reset itself, so it waits for the batch's header.
    if (cutting) while (u_egress.columns_to_end() == -2) @(posedge clk_tx_word);

    lanes_abort_query   = query;
    lanes_abort_columns = -3;
    cuts                = u_egress.cuts_excused;
    // an engine reset ends the query without the abort state
    if (item.domain == DOMAIN_ENGINE) engine_reset_query = query;
    else begin
      merge_abort_query   = query;
      merge_abort_state   = -1;
      merge_abort_batches = item.argument;
    end
    case (item.second_argument)
      LANES_ABORT_HOST: begin
        cause = "host ABORT";
        write_register(CONTROL, 32'h2);
      end
      LANES_ABORT_RETURN: begin
        cause = "egress return pair constant 0";
        u_egress.return_held = 1'b1;
        drop_unsent_acks();
      end
      default: begin
        case (item.domain)
          DOMAIN_ENGINE: cause = "DOMAIN_RESET of the engine domain";
          DOMAIN_RX:     cause = "DOMAIN_RESET of the rx domain";
          DOMAIN_TX:     cause = "DOMAIN_RESET of the tx domain";
          default:       cause = "DOMAIN_RESET of the sram domain";
        endcase
        pulse_domain_reset(item.domain, query);
      end
    endcase
    merge_abort_cause = cause;
    $display("%t query %0d: %s started at a start column after %0d record batches", $realtime, query, cause, received);

    start = $realtime;
    while (lanes_abort_columns == -3 && $realtime - start < 100000.0) @(posedge clk_usb);
    check(lanes_abort_columns >= lanes_abort_margin,
          $sformatf("query %0d: the abort found %0s, not a batch with at least %0d columns to go", query,
                    (lanes_abort_columns == -3) ? "no abort state within 100 us"
                    : (lanes_abort_columns == -1) ? "no batch on the lanes"
                    : (lanes_abort_columns == -2) ? "a batch whose header had not arrived"
                    : $sformatf("%0d columns left", lanes_abort_columns), lanes_abort_margin));
    if (lanes_abort_columns >= 0 && cutting)
      $display("%t query %0d: reset requested with batch %h on the lanes, %0d columns before its end column", lanes_abort_time,
               query, lanes_abort_sequence, lanes_abort_columns);
    else if (lanes_abort_columns >= 0)
      $display("%t query %0d: abort state entered with batch %h on the lanes, %0d columns before its end column",
               lanes_abort_time, query, lanes_abort_sequence, lanes_abort_columns);
    if (cutting) begin
      check(u_egress.cuts_excused > cuts, $sformatf("query %0d: the %s did not cut the batch on the lanes", query, cause));
      $display("%t query %0d: %0d batch cut during the reset", $realtime, query, u_egress.cuts_excused - cuts);
    end
    if (item.second_argument == LANES_ABORT_RETURN) begin
      while ($realtime - lanes_abort_time < RETURN_HELD_NS) @(posedge clk_usb);
      u_egress.return_held = 1'b0;
      $display("%t query %0d: egress return pair sends messages again", $realtime, query);
    end
    lanes_abort_query = -1;
  endtask

  // ACKs whose 50 bits were still leaving when the return pair went to 0 never reach the
  // sender, so they are taken out of the list that bounds records sent.
  localparam realtime MESSAGE_NS = 340.0;

  function automatic void drop_unsent_acks();
    while (egress_ack_time.size() > 0 && egress_ack_time[egress_ack_time.size() - 1] > $realtime - MESSAGE_NS) begin
      void'(egress_ack_time.pop_back());
      void'(egress_ack_batches.pop_back());
    end
  endfunction

  // ARM AND ABORT WHILE ACTIVE
  // CONTROL = 0x3 while not ready is refused as a whole, so the query must run on and
  // end exactly with no cause. STATUS and CAUSE are read at once to show it.
  task automatic arm_and_abort_while_active(input int query);
    logic [31:0] status, cause;
    write_register(CONTROL, 32'h3, 1'b1);
    read_register(STATUS, status);
    read_register(CAUSE, cause);
    $display("%t query %0d CONTROL = 0x3 written while active, then STATUS %h CAUSE %h", $realtime, query, status, cause);
    check(status[16] && status[3:0] != 4'd6 && status[15:8] == 8'd0,
          $sformatf("query %0d STATUS %h after the refused CONTROL = 0x3, expected active and not aborting", query, status));
    check(!cause[1], $sformatf("query %0d CAUSE %h has HOST_ABORT after the refused CONTROL = 0x3", query, cause));
  endtask

  // No cause may be left by the refused write once the query has ended.
  task automatic check_no_cause(input int query);
    if (query_event_argument(EVENT_HOST_ARM_ABORT, query, -1) < 0) return;
    expect_register(CAUSE, 32'h0, $sformatf("query %0d CAUSE at the end", query));
    expect_register(STICKY_STATUS, 32'h0, $sformatf("query %0d STICKY_STATUS at the end", query));
  endtask

  task automatic run_events(input int query);
    int batch;
    link_wait_events(query);
    foreach (events[i]) begin
      if (events[i].query != query) continue;
      if (events[i].kind == EVENT_HOST_ABORT_MERGE) begin
        abort_in_merge(query, events[i].argument);
        continue;
      end
      if (events[i].kind == EVENT_ABORT_ON_LANES) begin
        abort_on_lanes(query, events[i]);
        continue;
      end
      if (!(events[i].kind inside {EVENT_HOST_ABORT, EVENT_RESET, EVENT_RX_CLOCK_STOP, EVENT_USB_CLOCK_STOP,
                                   EVENT_HOST_ARM_ABORT})) continue;
      batch = event_batch(events[i]);
      if (batch < 0) begin
        check(0, $sformatf("event batch %0d not in query %0d", events[i].argument, query));
        continue;
      end
      while (!batch_first_sent[batch]) @(posedge clk_usb);
      if (events[i].kind == EVENT_HOST_ARM_ABORT) begin
        arm_and_abort_while_active(query);
        continue;
      end
      if (events[i].kind == EVENT_HOST_ABORT) write_register(CONTROL, 32'h2);
      else if (events[i].kind == EVENT_RX_CLOCK_STOP) stop_rx_clock(query, events[i].second_argument);
      else if (events[i].kind == EVENT_USB_CLOCK_STOP) stop_usb_clock(query, batch, events[i].second_argument);
      else begin
        if (events[i].domain == DOMAIN_ENGINE) engine_reset_query = query;
        pulse_domain_reset(events[i].domain, query);
      end
    end
  endtask

  // SCOREBOARD
  function automatic string record_text(input tb_record_t record);
    return $sformatf("%h %h %h %h %h", record.key, record.count, record.sum, record.min, record.max);
  endfunction

  function automatic void compare_records(input int query, input int first, input int count, input bit exact);
    int expected_first = expected_record_first[query];
    int expected_count = expected_record_count[query];
    int mismatches = 0;
    if (exact)
      check(count == expected_count, $sformatf("query %0d: %0d records received, %0d expected", query, count, expected_count));
    else if (expected_count == 0) return;
    else
      check(count <= expected_count, $sformatf("query %0d: %0d records exceed the exact output of %0d", query, count, expected_count));
    for (int i = 0; i < count && i < expected_count; i++) begin
      if (received_records[first + i] !== expected_records[expected_first + i]) begin
        if (mismatches < 5)
          check(0, $sformatf("query %0d record %0d: got %s expected %s", query, i,
                             record_text(received_records[first + i]), record_text(expected_records[expected_first + i])));
        else checks_failed++;
        mismatches++;
      end else begin
        checks_passed++;
        if (check_names) $display("%t check: query %0d record %0d", $realtime, query, i);
      end
    end
  endfunction

  // Table elements drained by the partitions, tagged with the armed query.
  always @(posedge clk_engine)
    for (int p = 0; p < 4; p++)
      if (`TB_CORE.drain_valid[p] && `TB_CORE.drain_ready[p]) begin
        drained_query.push_back(armed_query);
        drained_slots.push_back({`TB_CORE.drain_element[p].partition, 16'(`TB_CORE.drain_element[p].slot), `TB_CORE.drain_element[p].key});
        if (`TB_CORE.drain_element[p].partition != 2'(p))
          check(0, $sformatf("partition %0d drains an element of partition %0d", p, `TB_CORE.drain_element[p].partition));
      end

  function automatic string slot_text(input tb_slot_t slot);
    return $sformatf("partition %0d slot %0d key %h", slot.partition, slot.slot, slot.key);
  endfunction

  // Every expected element drained exactly once and nothing else, or for an aborted
  // query whose tables the model lists, a subset of them at most once each.
  function automatic void check_slots(input int query, input bit exact);
    int       first = expected_slot_first[query];
    int       count = expected_slot_count[query];
    int       seen [tb_slot_t];
    int       drained = 0;
    int       unexpected = 0;
    int       duplicates = 0;
    int       missing = 0;
    if (!exact && count == 0) return;
    for (int i = first; i < first + count; i++) seen[expected_slots[i]] = 0;
    foreach (drained_slots[i]) begin
      if (drained_query[i] != query) continue;
      drained++;
      if (!seen.exists(drained_slots[i])) begin
        if (unexpected < 5) $display("%t FAIL query %0d drained %s, not in the model's tables", $realtime, query, slot_text(drained_slots[i]));
        unexpected++;
      end else begin
        if (seen[drained_slots[i]] == 1 && duplicates < 5)
          $display("%t FAIL query %0d drained %s twice", $realtime, query, slot_text(drained_slots[i]));
        if (seen[drained_slots[i]] >= 1) duplicates++;
        seen[drained_slots[i]]++;
      end
    end
    if (exact)
      for (int i = first; i < first + count; i++)
        if (seen[expected_slots[i]] == 0) begin
          if (missing < 5) $display("%t FAIL query %0d did not drain %s", $realtime, query, slot_text(expected_slots[i]));
          missing++;
        end
    check(unexpected == 0 && duplicates == 0 && missing == 0,
          $sformatf("query %0d table drain: %0d elements, %0d expected, %0d unexpected, %0d twice, %0d missing",
                    query, drained, count, unexpected, duplicates, missing));
  endfunction

  function automatic int received_eoq_batch(input int query);
    int found = -1;
    foreach (received_batches[i])
      if (received_batches[i].query == query && received_batches[i].flags[FLAG_EOQ]) found = i;
    return found;
  endfunction

  // The data batches of a query against the model's, batch by batch: all of them for a
  // completed query, a prefix for an aborted one.
  function automatic void check_batches(input int query, input bit exact);
    int               first = expected_batch_first[query];
    int               count = expected_batch_count[query];
    int               received = 0;
    int               mismatches = 0;
    int               difference;
    tb_egress_batch_t got;
    tb_egress_batch_t want;
    foreach (received_batches[i]) begin
      got = received_batches[i];
      if (got.query != query || got.flags[FLAG_EOQ]) continue;
      if (received >= count) begin
        received++;
        continue;
      end
      want = expected_batches[first + received];
      difference = -1;
      for (int b = 0; b < got.byte_count && b < want.byte_count && difference < 0; b++)
        if (received_batch_bytes[got.first_byte + b] !== expected_batch_bytes[want.first_byte + b]) difference = b;
      if (difference < 0 && got.byte_count != want.byte_count) difference = (got.byte_count < want.byte_count) ? got.byte_count : want.byte_count;
      // RESTART marks sequence 0 and no other flag is set on a data batch
      if (difference >= 0 || got.sequence_number != want.sequence_number || got.flags != ((got.sequence_number == 0) ? 8'h04 : 8'h00)) begin
        if (mismatches < 5)
          $display("%t FAIL query %0d batch %0d: sequence %0d flags %h, %0d bytes, expected sequence %0d, %0d bytes, first difference at byte %0d",
                   $realtime, query, received, got.sequence_number, got.flags, got.byte_count, want.sequence_number, want.byte_count, difference);
        mismatches++;
      end
      received++;
    end
    if (exact)
      check(received == count && mismatches == 0,
            $sformatf("query %0d egress: %0d batches received, %0d expected, %0d differ", query, received, count, mismatches));
    else
      check(received <= count && mismatches == 0,
            $sformatf("query %0d egress after an abort: %0d batches received, %0d differ from a prefix of %0d", query, received, mismatches, count));
  endfunction

  // The end-of-query frame of a completed query follows its last batch and carries the
  // model's status block.
  function automatic void check_status_block(input int query);
    int         index = received_eoq_batch(query);
    int         difference = -1;
    int         batches = 0;
    logic [7:0] block[$];
    block = expected_status_block[query];
    if (index < 0 || block.size() != 48) begin
      check(0, $sformatf("query %0d: no end-of-query batch from the receiver or no expected status block", query));
      return;
    end
    for (int i = 0; i < index; i++)
      if (received_batches[i].query == query && !received_batches[i].flags[FLAG_EOQ]) batches++;
    check(received_batches[index].sequence_number == 16'(batches) && received_batches[index].flags == ((batches == 0) ? 8'h06 : 8'h02),
          $sformatf("query %0d end-of-query frame sequence %0d flags %h after %0d batches", query,
                    received_batches[index].sequence_number, received_batches[index].flags, batches));
    for (int b = 0; b < 48 && difference < 0; b++)
      if (received_batches[index].byte_count != 48 || received_batch_bytes[received_batches[index].first_byte + b] !== block[b])
        difference = b;
    check(difference < 0, $sformatf("query %0d end-of-query status block differs from byte %0d", query, difference));
  endfunction

  // After an abort the frame counts the records of the batches acknowledged before it
  // was built. It must therefore end a prefix of the received batches, and that prefix
  // may not be longer than what the receiver's ACKs can have covered by then, nor
  // shorter than what they must have covered before the sender discarded the rest.
  bit planted_records_sent = 1'b0;
  bit planted_records_sent_zero = 1'b0;

  function automatic void check_records_sent(input int query, input logic [31:0] records_sent);
    int index = received_eoq_batch(query);
    int batches = 0;
    int limit;
    int least;
    longint total = 0;
    bit found;
    string totals = "";
    if (index < 0) begin
      check(0, $sformatf("query %0d: the receiver reported no end-of-query batch", query));
      return;
    end
    for (int i = 0; i < index; i++)
      if (received_batches[i].query == query && !received_batches[i].flags[FLAG_EOQ]) batches++;
    limit = (batches < received_batches[index].acknowledged) ? batches : received_batches[index].acknowledged;
    least = (limit < received_batches[index].acknowledged_early) ? limit : received_batches[index].acknowledged_early;
    check((received_batches[index].sequence_number == 16'(batches) && received_batches[index].flags == ((batches == 0) ? 8'h06 : 8'h02))
          || (received_batches[index].sequence_number == 0 && received_batches[index].flags == 8'h06),
          $sformatf("query %0d end-of-query frame sequence %0d flags %h after %0d batches", query,
                    received_batches[index].sequence_number, received_batches[index].flags, batches));
    if (planted_records_sent) begin
      records_sent++;
      planted_records_sent = 1'b0;
      $display("planted fault: records sent %0d", records_sent);
    end
    if (planted_records_sent_zero && least > 0) begin
      records_sent = 0;
      planted_records_sent_zero = 1'b0;
      $display("planted fault: records sent 0 after %0d batches acknowledged early", least);
    end

    // totals of the least to the most batches that the frame can count
    found = least == 0 && records_sent == 0;
    if (least == 0) totals = "0";
    batches = 0;
    for (int i = 0; i < index && batches < limit; i++) begin
      if (received_batches[i].query != query || received_batches[i].flags[FLAG_EOQ]) continue;
      if (received_batches[i].records == 32'hFFFF_FFFF) break;
      total += received_batches[i].records;
      batches++;
      if (batches < least) continue;
      totals = (totals.len() == 0) ? $sformatf("%0d", total) : $sformatf("%s %0d", totals, total);
      if (total == records_sent) found = 1'b1;
    end
    check(found, $sformatf("query %0d end-of-query records sent %0d, not one of the batch-end totals {%s} of %0d to %0d batches acknowledged in time for the frame",
                           query, records_sent, totals, least, limit));
    $display("%t query %0d records sent %0d after the abort, %0d to %0d batches acknowledged in time for the frame",
             $realtime, query, records_sent, least, limit);
  endfunction

  // The frame repeats the HAVING settings that the query ran with.
  bit planted_having_settings = 1'b0;

  function automatic void check_frame_having(input int query, input tb_eoq_t eoq);
    logic [63:0] value = queries[query].having_value;
    if (planted_having_settings) begin
      value[63] = !value[63];
      planted_having_settings = 1'b0;
      $display("planted fault: having settings %h", value);
    end
    check(eoq.having_control == queries[query].having_control && eoq.having_value == value,
          $sformatf("query %0d frame HAVING settings %h %h, expected %h %h", query, eoq.having_control, eoq.having_value,
                    queries[query].having_control, value));
  endfunction

  // After an abort, groups filtered is the figure of the cycle before it. The merge judges
  // groups in key order, so it covers at least the dropped groups below the last key of
  // the batches that records sent counts, and at most every dropped group of the query.
  bit planted_groups_filtered = 1'b0;

  task automatic check_groups_filtered_after_abort(input int query, input tb_eoq_t eoq);
    int          least = 0;
    int          most = expected_status[query].groups_filtered;
    int          first = expected_batch_first[query];
    logic [31:0] filtered = eoq.groups_filtered;
    bit          boundary = eoq.records_sent == 0;
    for (int b = 0; b < expected_batch_count[query]; b++)
      if (expected_batches[first + b].total == eoq.records_sent) begin
        least = expected_batches[first + b].filtered_below;
        boundary = 1'b1;
      end
    if (planted_groups_filtered) begin
      filtered = most + 1;
      planted_groups_filtered = 1'b0;
      $display("planted fault: groups filtered %0d", filtered);
    end
    check(boundary, $sformatf("query %0d records sent %0d is no batch end of the model's batches", query, eoq.records_sent));
    check(filtered >= least && filtered <= most,
          $sformatf("query %0d end-of-query groups filtered %0d after the abort, expected %0d to %0d", query, filtered, least, most));
    expect_register(GROUPS_FILTERED, eoq.groups_filtered, "GROUPS_FILTERED after the abort, as in the frame");
    groups_filtered_held = eoq.groups_filtered;
    $display("%t query %0d groups filtered %0d after the abort, bounds %0d to %0d", $realtime, query, filtered, least, most);
  endtask

  // Monitor figures of a query that ended without an abort, from expected_monitors.txt,
  // whose blocks follow the stimulus order. A missing file or block fails.
  bit monitor_plant = 1'b0;

  task automatic check_monitors(input int query);
    int          fd;
    string       line;
    string       path;
    int          block = -1;
    int          found = 0;
    int          p;
    logic [31:0] expected [8];
    logic [31:0] last, least, most, windows, occupancy;
    logic [15:0] base;
    path = {case_folder, "/expected_monitors.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check(0, $sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd) && block <= query) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (line.len() > 0 && line[0] == "Q") begin
        block++;
        continue;
      end
      if (block != query || line.len() == 0 || line[0] != "M") continue;
      if ($sscanf(line, "M %h %h %h %h %h %h %h %h %h %h", p, last, least, most, windows, occupancy,
                  expected[4], expected[5], expected[6], expected[7]) != 10 || p < 0 || p > 3) begin
        check(0, $sformatf("unparsed line in %s: %s", path, line));
        continue;
      end
      expected[0] = last;
      expected[1] = {5'd0, most[10:0], 5'd0, least[10:0]};
      expected[2] = windows;
      expected[3] = occupancy ^ 32'(monitor_plant && query == 0 && p == 0);
      base = MONITOR_BASE + WINDOW_HITS_STRIDE * 16'(p);
      for (int word = 0; word < 8; word++)
        expect_register(base + 16'(4 * word), expected[word], $sformatf("query %0d monitor %0d word %0d", query, p, word));
      found++;
    end
    $fclose(fd);
    check(found == 4, $sformatf("query %0d: %0d of 4 monitor lines in %s", query, found, path));
  endtask

  task automatic check_query(input int query, input int eoq_index, input int record_first, input int record_count);
    tb_status_t    expected;
    tb_partition_t partition;
    tb_eoq_t       eoq;
    logic [31:0]   data;
    logic [15:0]   offset;
    int            crc_events = 0;
    int            nak_events = 0;
    expected = expected_status[query];
    // A line error in a start column hides its batch, which the next batch's gap NAK answers
    foreach (events[i])
      if (events[i].query == query && events[i].kind inside {EVENT_CRC_ERROR, EVENT_LINE_ERROR}) begin
        nak_events++;
        if (!(events[i].kind == EVENT_LINE_ERROR && events[i].second_argument == 0)) crc_events++;
      end

    if (eoq_index >= 0) begin
      eoq = received_eoq[eoq_index];
      check(eoq.status == expected.status, $sformatf("query %0d end-of-query status %0d, expected %0d", query, eoq.status, expected.status));
    end else if (query != engine_reset_query && query != frameless_query)
      check(0, $sformatf("query %0d ended without an end-of-query frame", query));

    // an engine reset returns the last status code to 0 and leaves only its sticky bit
    if (query == engine_reset_query)
      check(expected.status == STATUS_DOMAIN_RESET, $sformatf("query %0d ended by an engine reset, expected status %0d", query, expected.status));
    read_register(STATUS, data);
    if (query == engine_reset_query)
      check(data[15:8] == 0, $sformatf("query %0d STATUS last code %0d after an engine reset", query, data[15:8]));
    else
      check(data[15:8] == expected.status, $sformatf("query %0d STATUS last code %0d, expected %0d", query, data[15:8], expected.status));
    check(data[4] && !data[16], $sformatf("query %0d STATUS %h not ready and idle at the end", query, data));

    // an engine reset returns QUERY_ID and the thresholds to their reset values, nothing else writes them
    if (query == engine_reset_query) begin
      expect_register(QUERY_ID, 32'h0, "QUERY_ID after an engine reset");
      for (int p = 0; p < 4; p++) expect_register(THRESHOLD + 16'(4 * p), 32'd1024, $sformatf("THRESHOLD %0d after an engine reset", p));
      expect_register(HAVING_CONTROL, 32'h0, "HAVING_CONTROL after an engine reset");
      expect_register(HAVING_VALUE_LOW, having_value_held[31:0], "HAVING_VALUE_LOW after an engine reset");
      expect_register(HAVING_VALUE_HIGH, having_value_held[63:32], "HAVING_VALUE_HIGH after an engine reset");
      expect_register(GROUPS_FILTERED, 32'h0, "GROUPS_FILTERED after an engine reset");
      groups_filtered_held = 32'h0;
    end else begin
      expect_register(HAVING_CONTROL, {24'h0, queries[query].having_control}, "HAVING_CONTROL at the end of the query");
      expect_register(HAVING_VALUE_LOW, queries[query].having_value[31:0], "HAVING_VALUE_LOW at the end of the query");
      expect_register(HAVING_VALUE_HIGH, queries[query].having_value[63:32], "HAVING_VALUE_HIGH at the end of the query");
      expect_register(QUERY_ID, {24'h0, queries[query].id}, "QUERY_ID at the end of the query");
      for (int p = 0; p < 4; p++)
        expect_register(THRESHOLD + 16'(4 * p), (queries[query].threshold[p] > 1024) ? 32'd1024 : queries[query].threshold[p],
                        $sformatf("THRESHOLD %0d at the end of the query", p));
    end

    if (expected.status != 0) begin
      check_abort_in_merge(query);
      compare_records(query, record_first, record_count, 1'b0);
      check_slots(query, 1'b0);
      check_batches(query, 1'b0);
      if (eoq_index >= 0) begin
        check_records_sent(query, eoq.records_sent);
        check_frame_having(query, eoq);
        check_groups_filtered_after_abort(query, eoq);
      end
      read_register(STICKY_STATUS, data);
      if (query == engine_reset_query)
        check(data[16], $sformatf("query %0d STICKY_STATUS %h lacks the engine reset bit", query, data));
      else
        check(data[expected.status], $sformatf("query %0d STICKY_STATUS %h lacks bit %0d", query, data, expected.status));
      foreach (events[i])
        if (events[i].query == query && events[i].kind inside {EVENT_RESET, EVENT_ABORT_ON_LANES}
            && events[i].domain inside {DOMAIN_RX, DOMAIN_TX, DOMAIN_SRAM})
          check(data[16 + int'(events[i].domain)], $sformatf("query %0d STICKY_STATUS %h lacks the domain reset bit %0d", query, data, 16 + int'(events[i].domain)));
      if (query == rx_clock_stop_query)
        check(data[17], $sformatf("query %0d STICKY_STATUS %h lacks the rx reset bit after the clock loss", query, data));
      write_register(STICKY_STATUS, data);
      expect_register(STICKY_STATUS, 32'h0, "STICKY_STATUS after clearing");
      return;
    end

    check_no_cause(query);
    compare_records(query, record_first, record_count, 1'b1);
    check_slots(query, 1'b1);
    check_batches(query, 1'b1);
    if (eoq_index >= 0) begin
      check_status_block(query);
      check(eoq.rows_committed == expected.rows_committed, $sformatf("query %0d frame rows_committed %h, expected %h", query, eoq.rows_committed, expected.rows_committed));
      check(eoq.records_sent == expected.records, $sformatf("query %0d frame records_sent %h, expected %h", query, eoq.records_sent, expected.records));
      check(eoq.rows_spilled == expected.rows_spilled, $sformatf("query %0d frame rows_spilled %h, expected %h", query, eoq.rows_spilled, expected.rows_spilled));
      check(32'(eoq.runs) == expected.runs, $sformatf("query %0d frame runs %h, expected %h", query, eoq.runs, expected.runs));
      for (int p = 0; p < 4; p++)
        check(eoq.switch_row[p] == expected_partitions[4 * query + p].switch_row,
              $sformatf("query %0d frame switch row %0d = %h, expected %h", query, p, eoq.switch_row[p], expected_partitions[4 * query + p].switch_row));
      check_frame_having(query, eoq);
      check(eoq.groups_filtered == expected.groups_filtered,
            $sformatf("query %0d frame groups filtered %0d, expected %0d", query, eoq.groups_filtered, expected.groups_filtered));
    end
    expect_register(ROWS_COMMITTED, expected.rows_committed, "ROWS_COMMITTED");
    expect_register(ROWS_SPILLED, expected.rows_spilled, "ROWS_SPILLED");
    expect_register(RUNS, expected.runs, "RUNS");
    expect_register(RECORDS_SENT, expected.records, "RECORDS_SENT");
    expect_register(GROUPS_FILTERED, expected.groups_filtered, "GROUPS_FILTERED");
    groups_filtered_held = expected.groups_filtered;
    expect_register(RX_BATCHES, queries[query].batch_count, "RX_BATCHES (each batch committed once)");
    read_register(RX_CRC_ERRORS, data);
    check(data >= crc_events, $sformatf("query %0d RX_CRC_ERRORS %0d, at least %0d injected", query, data, crc_events));
    read_register(RX_NAKS, data);
    check(data >= nak_events, $sformatf("query %0d RX_NAKS %0d, at least %0d CRC or line errors injected", query, data, nak_events));
    // no single-bit error is injected, so nothing may have been corrected
    expect_register(SRAM_CORRECTED, 32'h0, "SRAM_CORRECTED");
    read_register(LINK_STATUS, data);
    check(data[0] && data[2], $sformatf("query %0d LINK_STATUS %h, rx and tx link up", query, data));
    for (int p = 0; p < 4; p++) begin
      partition = expected_partitions[4 * query + p];
      offset = SWITCH_ROW_STRIDE * 16'(p);
      if (!partition.present) begin
        check(0, $sformatf("query %0d has no expected partition %0d", query, p));
        continue;
      end
      expect_register(SWITCH_ROW_ADDRESS + offset, partition.switch_row, $sformatf("SWITCH_ROW %0d", p));
      expect_register(FIRST_SET_FULL_ROW_ADDRESS + offset, partition.first_set_full, $sformatf("FIRST_SET_FULL_ROW %0d", p));
      expect_register(HITS_ADDRESS + offset, partition.hits, $sformatf("HITS %0d", p));
      expect_register(INSERTS_ADDRESS + offset, partition.inserts, $sformatf("INSERTS %0d", p));
      expect_register(REFUSED_THRESHOLD_ADDRESS + offset, partition.refused_threshold, $sformatf("REFUSED_THRESHOLD %0d", p));
      expect_register(REFUSED_SET_FULL_ADDRESS + offset, partition.refused_set_full, $sformatf("REFUSED_SET_FULL %0d", p));
      expect_register(OCCUPANCY_ADDRESS + offset, partition.occupancy, $sformatf("OCCUPANCY %0d", p));
      expect_register(CORRECTED_ADDRESS + offset, 32'h0, $sformatf("CORRECTED %0d", p));
    end
    check_monitors(query);
  endtask

  // The sram domain is reset while idle and released just before the ARM, so that the
  // query's spill writes are the first accesses after the reset.
  task automatic reset_sram_before_arm(input int query);
    logic [31:0] data;
    int          writes_before;
    realtime     release_time;
    poll_t       poll;
    write_register(DOMAIN_RESET, 32'h8);
    repeat (100) @(posedge clk_usb);
    read_register(STATUS, data);
    check(!data[4], $sformatf("STATUS %h ready while the sram domain is in reset", data));
    write_register(CONTROL, 32'h1, 1'b1);
    read_register(STICKY_STATUS, data);
    check(data == 0, $sformatf("STICKY_STATUS %h after a reset of the idle sram domain", data));
    writes_before = u_sram.writes;
    write_register(DOMAIN_RESET, 32'h0);
    release_time = $realtime;
    poll_register(STATUS, 32'h10, 32'h10, 0, 100000.0, 0, POLL_ERRORS_RETRIED, "STATUS.ready after the sram reset", poll);
    $display("%t ready %0.2f us after the sram reset was released", $realtime, poll.duration / 1000.0);
    fork
      begin
        while (u_sram.writes == writes_before && $realtime - release_time < 1000000.0) @(posedge clk_sram);
        $display("%t first spill write %0d clk_sram cycles after the sram reset was released", $realtime,
                 int'(($realtime - release_time) / (20.0 / 3.0)));
      end
    join_none
  endtask

  // RATE MEASUREMENT
  realtime last_record_time = 0.0;
  int      records_seen = 0;

  always @(posedge clk_engine)
    if (received_records.size() != records_seen) begin
      records_seen = received_records.size();
      last_record_time = $realtime;
    end

  // Rate of a query from the first start column to its last record, for the full-length runs.
  task automatic report_rate(input int query, input int record_count);
    longint  rows;
    realtime elapsed;
    rows = expected_status[query].rows_committed;
    if (!u_board.query_first_row_time.exists(query) || record_count == 0) return;
    elapsed = last_record_time - u_board.query_first_row_time[query];
    $display("rate query %0d: %0d rows, %0d records, first row %0.3f us, last record %0.3f us, %0.2f M rows/s, xoff %0d columns",
             query, rows, record_count, u_board.query_first_row_time[query] / 1000.0, last_record_time / 1000.0,
             rows * 1000.0 / elapsed, u_board.xoff_columns.exists(query) ? u_board.xoff_columns[query] : 0);
  endtask

  // REGISTER MAP CASE
  // A register_map event runs these steps around its query, by bit of its argument:
  // 0 reset values, reads, writes and errors while idle, 1 refusals while active,
  // 2 CAUSE and STICKY_STATUS of an aborted query, 3 training restart and DOMAIN_RESET
  // after the query.
  typedef enum {REGISTER_RO, REGISTER_RW, REGISTER_WO, REGISTER_RW1C} register_kind_t;

  typedef struct {
    logic [15:0]    address;
    string          name;
    register_kind_t kind;
    logic [31:0]    reset_value;
    logic [31:0]    compare_mask;                // bits whose value after reset is known
    logic [31:0]    write_mask;                  // bits that an RW register stores
  } register_entry_t;


  // Training with no skew at the far end passes every sweep point of every lane, so
  // each lane is centred at (0 + 124) / 2.
  localparam logic [31:0] TRAINED_STATUS = 32'h00FF_FF01;
  localparam logic [31:0] TRAINED_LANE   = 32'h017C_003E;

  localparam logic [15:0] UNMAPPED_ADDRESSES [27] = '{
    16'h002, 16'h010, 16'h014, 16'h080, 16'h0F0, 16'h0FC,
    16'h10E, 16'h14C, 16'h150, 16'h180, 16'h1FC,
    16'h328, 16'h33C, 16'h360, 16'h3A0, 16'h3FC,
    16'h41C, 16'h438, 16'h43C, 16'h454, 16'h480, 16'h4FC,
    16'h500, 16'h800, 16'h1000, 16'h8000, 16'hFFFC};

  register_entry_t register_map[$];
  int              trigger_cycles = 0;
  int              register_map_misses [string];  // failed checks by step and register

  always @(posedge clk_engine) if (trigger_out === 1'b1) trigger_cycles++;

  function automatic void map_check(input bit ok, input string step, input string what);
    if (!ok) register_map_misses[step]++;
    check(ok, what);
  endfunction

  function automatic void add_register(input logic [15:0] address, input string name, input register_kind_t kind,
                                       input logic [31:0] reset_value, input logic [31:0] compare_mask = '1,
                                       input logic [31:0] write_mask = '0);
    register_map.push_back('{address: address, name: name, kind: kind, reset_value: reset_value,
                             compare_mask: compare_mask, write_mask: write_mask});
  endfunction

  function automatic void build_register_map();
    string partition_names [8] = '{"SWITCH_ROW", "FIRST_SET_FULL_ROW", "HITS", "INSERTS", "REFUSED_THRESHOLD",
                                   "REFUSED_SET_FULL", "OCCUPANCY", "CORRECTED"};
    string monitor_names [8] = '{"WINDOW_HITS", "WINDOW_RANGE", "WINDOWS", "MONITOR_OCCUPANCY", "QUARTER_ROW",
                                 "HALF_ROW", "THREE_QUARTER_ROW", "FULL_ROW"};
    string link_names [8] = '{"RX_BATCHES", "RX_CRC_ERRORS", "RX_NAKS", "RX_DUPLICATES", "TX_BATCHES",
                              "TX_REPLAYS", "SRAM_CORRECTED", "LINK_STATUS"};
    register_map.delete();
    add_register(BRIDGE_ID, "BRIDGE_ID", REGISTER_RO, BRIDGE_ID_RESET);
    add_register(STICKY_STATUS, "STICKY_STATUS", REGISTER_RW1C, 32'h0);
    add_register(DOMAIN_RESET, "DOMAIN_RESET", REGISTER_RW, 32'h0, '1, 32'hF);
    add_register(VERSION, "VERSION", REGISTER_RO, VERSION_RESET);
    add_register(ENGINE_ID, "ENGINE_ID", REGISTER_RO, ENGINE_ID_RESET);
    add_register(CONTROL, "CONTROL", REGISTER_WO, 32'h0);
    add_register(QUERY_ID, "QUERY_ID", REGISTER_RW, 32'h0, '1, 32'hFF);
    add_register(STATUS, "STATUS", REGISTER_RO, 32'h0000_0011);
    for (int p = 0; p < 4; p++)
      add_register(THRESHOLD + 16'(4 * p), $sformatf("THRESHOLD %0d", p), REGISTER_RW, THRESHOLD_RESET, '1, THRESHOLD_FIELDS);
    add_register(ROWS_COMMITTED, "ROWS_COMMITTED", REGISTER_RO, 32'h0);
    add_register(ROWS_SPILLED, "ROWS_SPILLED", REGISTER_RO, 32'h0);
    add_register(RUNS, "RUNS", REGISTER_RO, 32'h0);
    add_register(RECORDS_SENT, "RECORDS_SENT", REGISTER_RO, 32'h0);
    add_register(CAUSE, "CAUSE", REGISTER_RO, 32'h0);
    add_register(MONITOR_CONTROL, "MONITOR_CONTROL", REGISTER_RW, 32'h1, '1, 32'h1);
    add_register(HAVING_CONTROL, "HAVING_CONTROL", REGISTER_RW, 32'h0, '1, 32'h1F);
    add_register(HAVING_VALUE_LOW, "HAVING_VALUE_LOW", REGISTER_RW, 32'h0, '1, 32'hFFFF_FFFF);
    add_register(HAVING_VALUE_HIGH, "HAVING_VALUE_HIGH", REGISTER_RW, 32'h0, '1, 32'hFFFF_FFFF);
    add_register(GROUPS_FILTERED, "GROUPS_FILTERED", REGISTER_RO, 32'h0);
    add_register(LINK_WAIT, "LINK_WAIT", REGISTER_RW, LINK_WAIT_RESET, '1, LINK_WAIT_FIELDS);
    for (int p = 0; p < 4; p++)
      for (int word = 0; word < 8; word++)
        add_register(PARTITION_BASE + SWITCH_ROW_STRIDE * 16'(p) + 16'(4 * word), $sformatf("%s %0d", partition_names[word], p), REGISTER_RO,
                     (word < 2) ? 32'hFFFF_FFFF : 32'h0);
    for (int p = 0; p < 4; p++)
      for (int word = 0; word < 8; word++)
        add_register(MONITOR_BASE + WINDOW_HITS_STRIDE * 16'(p) + 16'(4 * word), $sformatf("%s %0d", monitor_names[word], p), REGISTER_RO,
                     (word >= 4) ? 32'hFFFF_FFFF : 32'h0);
    // Idle link: rx clock present, tx up, XOFF sent while not armed, no XOFF received.
    // Rx link up needs a start column for the deskew, so it is 0 until the first batch
    // and left out.
    for (int word = 0; word < 8; word++)
      add_register(RX_BATCHES + 16'(4 * word), link_names[word], REGISTER_RO, (word == 7) ? 32'h0000_000E : 32'h0,
                   (word == 7) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
    add_register(RX_TRAINING_STATUS, "RX_TRAINING_STATUS", REGISTER_RO, TRAINED_STATUS);
    add_register(RX_TRAINING_CONTROL, "RX_TRAINING_CONTROL", REGISTER_WO, 32'h0);
    for (int lane = 0; lane < 8; lane++)
      add_register(RX_LANE_DELAY + 16'(4 * lane), $sformatf("RX_LANE_DELAY %0d", lane), REGISTER_RO, TRAINED_LANE);
    add_register(TRACE_CONTROL, "TRACE_CONTROL", REGISTER_RW, 32'h0, '1, 32'h07FF_003F);
    add_register(TRACE_STATUS, "TRACE_STATUS", REGISTER_RO, 32'h0);
    for (int word = 0; word < 5; word++)
      add_register(TRACE_MASK + 16'(4 * word), $sformatf("TRACE_MASK %0d", word), REGISTER_RW, 32'h0, '1,
                   (word == 4) ? 32'h0000_FFFF : 32'hFFFF_FFFF);
    for (int word = 0; word < 5; word++)
      add_register(TRACE_VALUE + 16'(4 * word), $sformatf("TRACE_VALUE %0d", word), REGISTER_RW, 32'h0, '1,
                   (word == 4) ? 32'h0000_FFFF : 32'hFFFF_FFFF);
    add_register(TRACE_READ_ADDRESS, "TRACE_READ_ADDRESS", REGISTER_RW, 32'h0, '1, 32'h7FF);
    // sample RAM contents are undefined after power-up
    for (int word = 0; word < 5; word++)
      add_register(TRACE_DATA + 16'(4 * word), $sformatf("TRACE_DATA %0d", word), REGISTER_RO, 32'h0, 32'h0);
  endfunction

  task automatic expect_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                               input logic [31:0] expected, input logic [31:0] mask, input bit expected_error,
                               input string what);
    logic [31:0] read_data;
    bit          error;
    bus_access(write, address, data, read_data, error);
    map_check(error == expected_error && (read_data & mask) == (expected & mask), what,
          $sformatf("%s: %s %h%s answered %h, error %0d, expected %h under mask %h, error %0d", what,
                    write ? "write" : "read", address, write ? $sformatf(" = %h", data) : "",
                    read_data, error, expected, mask, expected_error));
  endtask

  // Every register at its value after reset, or as left by the steps before.
  task automatic read_register_map(input string what);
    foreach (register_map[i])
      if (register_map[i].kind == REGISTER_WO)
        expect_access(1'b0, register_map[i].address, '0, 32'h0, '1, 1'b1, {what, " ", register_map[i].name});
      else
        expect_access(1'b0, register_map[i].address, '0, register_map[i].reset_value, register_map[i].compare_mask,
                      1'b0, {what, " ", register_map[i].name});
  endtask

  // Done and not running
  task automatic wait_training(input string what);
    poll_t poll;
    poll_register(RX_TRAINING_STATUS, 32'h3, 32'h1, 0, 400000.0, 200, POLL_ERRORS_END,
                  $sformatf("%s: RX_TRAINING_STATUS, training not done within 400 us", what), poll, {"training done ", what});
    $display("%t %s: training done %0.1f us after the first look", $realtime, what, poll.duration / 1000.0);
  endtask

  function automatic logic [31:0] stored_threshold(input logic [31:0] value);
    return (value > 32'd1024) ? 32'd1024 : value;
  endfunction

  bit planted_having_register = 1'b0;            // +tb_plant=having_register expects operator 6 taken

  task automatic register_map_idle(input int query);
    logic [31:0] threshold_values [10] = '{32'd0, 32'd1, 32'd1000, 32'd1023, 32'd1024, 32'd1025, 32'h7FF,
                                         32'h800, 32'h0001_0005, 32'hFFFF_FFFF};
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    logic [31:0] stored_having_control = 32'h0;
    logic [31:0] data;
    bit          error;
    int          triggers_before;
    $display("%t register map: reads, writes and errors while idle", $realtime);
    build_register_map();
    wait_training("after power-up");
    read_register_map("after reset");

    // RO writes are ignored with an error, unmapped addresses answer with an error
    foreach (register_map[i])
      if (register_map[i].kind == REGISTER_RO)
        expect_access(1'b1, register_map[i].address, 32'hFFFF_FFFF, 32'h0, '1, 1'b1, {"RO ", register_map[i].name});
    foreach (UNMAPPED_ADDRESSES[i]) begin
      expect_access(1'b0, UNMAPPED_ADDRESSES[i], '0, 32'h0, '1, 1'b1, "unmapped");
      expect_access(1'b1, UNMAPPED_ADDRESSES[i], 32'hFFFF_FFFF, 32'h0, '1, 1'b1, "unmapped");
    end
    read_register_map("after RO and unmapped writes");

    // RW registers store their fields, the rest reads 0
    foreach (register_map[i]) begin
      if (register_map[i].kind != REGISTER_RW || register_map[i].address == DOMAIN_RESET) continue;
      if (register_map[i].address inside {[THRESHOLD : THRESHOLD_LAST], HAVING_CONTROL}) continue;
      foreach (patterns[j]) begin
        // The words of one write and one read are printed, for the C register test.
        u_usb_chip.show_words = register_map[i].address == QUERY_ID && j == 1;
        expect_access(1'b1, register_map[i].address, patterns[j], 32'h0, '1, 1'b0, {"RW ", register_map[i].name});
        expect_access(1'b0, register_map[i].address, '0, patterns[j] & register_map[i].write_mask, '1, 1'b0,
                      {"RW readback ", register_map[i].name});
        u_usb_chip.show_words = 1'b0;
      end
      expect_access(1'b1, register_map[i].address, register_map[i].reset_value, 32'h0, '1, 1'b0, {"RW ", register_map[i].name});
    end
    // THRESHOLD clamps at 1,024 on the whole written word
    foreach (threshold_values[j]) begin
      expect_access(1'b1, THRESHOLD + THRESHOLD_STRIDE, threshold_values[j], 32'h0, '1, 1'b0, "THRESHOLD 1");
      expect_access(1'b0, THRESHOLD + THRESHOLD_STRIDE, '0, stored_threshold(threshold_values[j]), '1, 1'b0, "THRESHOLD 1 clamp");
    end
    for (int p = 0; p < 4; p++) expect_access(1'b1, THRESHOLD + 16'(4 * p), 32'(100 + p), 32'h0, '1, 1'b0, "THRESHOLD");
    for (int p = 0; p < 4; p++)
      expect_access(1'b0, THRESHOLD + 16'(4 * p), '0, 32'(100 + p), '1, 1'b0, $sformatf("THRESHOLD %0d of its own", p));
    for (int p = 0; p < 4; p++) expect_access(1'b1, THRESHOLD + 16'(4 * p), 32'd1024, 32'h0, '1, 1'b0, "THRESHOLD");

    // HAVING_CONTROL stores bits 4:0, and a write with operator 6 or 7 is refused as a whole
    for (int code = 0; code < 32; code++) begin
      logic [31:0] stored;
      bit          refused;
      refused = (code[4:2] >= 3'd6) ^ (planted_having_register && code == 24);
      stored = (code[4:2] < 3'd6) ? 32'(code) : stored_having_control;
      expect_access(1'b1, HAVING_CONTROL, {27'h5A5_A5A5, 5'(code)}, 32'h0, '1, refused,
                    $sformatf("HAVING_CONTROL write of %h", {27'h5A5_A5A5, 5'(code)}));
      expect_access(1'b0, HAVING_CONTROL, '0, stored, '1, 1'b0, $sformatf("HAVING_CONTROL after a write of code %h", code));
      stored_having_control = stored;
    end
    expect_access(1'b1, HAVING_CONTROL, 32'h0, 32'h0, '1, 1'b0, "HAVING_CONTROL");
    expect_access(1'b1, HAVING_CONTROL, 32'h0000_0017, 32'h0, '1, 1'b0, "HAVING_CONTROL enable, SUM, <>");
    expect_access(1'b1, HAVING_CONTROL, 32'h0000_001D, 32'h0, '1, 1'b1, "HAVING_CONTROL enable, COUNT, operator 7");
    expect_access(1'b0, HAVING_CONTROL, '0, 32'h0000_0017, '1, 1'b0, "HAVING_CONTROL kept after the refused operator 7");
    expect_access(1'b1, HAVING_CONTROL, 32'h0, 32'h0, '1, 1'b0, "HAVING_CONTROL");

    // DOMAIN_RESET keeps bits 3:0 only, ABORT while idle has no effect and no error
    expect_access(1'b1, DOMAIN_RESET, 32'hFFFF_FFF0, 32'h0, '1, 1'b0, "DOMAIN_RESET upper bits");
    expect_access(1'b0, DOMAIN_RESET, '0, 32'h0, '1, 1'b0, "DOMAIN_RESET upper bits readback");
    expect_access(1'b1, CONTROL, 32'h2, 32'h0, '1, 1'b0, "ABORT while idle");
    expect_access(1'b0, STATUS, '0, 32'h0000_0011, '1, 1'b0, "STATUS after ABORT while idle");
    expect_access(1'b0, STICKY_STATUS, '0, 32'h0, '1, 1'b0, "STICKY_STATUS after ABORT while idle");

    // an armed capture with a mask of 0 triggers on its first sample
    triggers_before = trigger_cycles;
    expect_access(1'b1, TRACE_CONTROL, 32'h0000_0008, 32'h0, '1, 1'b0, "TRACE_CONTROL arm");
    repeat (20) @(posedge clk_usb);
    expect_access(1'b0, TRACE_STATUS, '0, 32'h0000_0006, '1, 1'b0, "TRACE_STATUS after an immediate trigger");
    map_check(trigger_cycles - triggers_before == 1, "trigger_out after the arm", $sformatf("trigger_out high for %0d engine cycles after the arm, expected 1",
                                                          trigger_cycles - triggers_before));
    expect_access(1'b1, TRACE_CONTROL, 32'h0, 32'h0, '1, 1'b0, "TRACE_CONTROL disarm");
    expect_access(1'b0, TRACE_STATUS, '0, 32'h0000_0006, '1, 1'b0, "TRACE_STATUS kept after the disarm");
    for (int word = 0; word < 5; word++)
      expect_access(1'b0, TRACE_DATA + 16'(4 * word), '0, 32'h0, 32'h0, 1'b0, "TRACE_DATA after the capture");
  endtask

  task automatic register_map_active(input int query);
    logic [31:0] threshold;
    threshold = stored_threshold(queries[query].threshold[0]);
    $display("%t register map: refusals while active", $realtime);
    expect_access(1'b0, STATUS, '0, 32'h0001_0000, 32'h0001_0000, 1'b0, "STATUS active after the ARM");
    expect_access(1'b1, QUERY_ID, {24'h0, ~queries[query].id}, 32'h0, '1, 1'b1, "QUERY_ID write while active");
    expect_access(1'b1, THRESHOLD, 32'd5, 32'h0, '1, 1'b1, "THRESHOLD write while active");
    expect_access(1'b1, HAVING_CONTROL, 32'h0000_0013, 32'h0, '1, 1'b1, "HAVING_CONTROL write while active");
    expect_access(1'b1, HAVING_VALUE_LOW, 32'h1234_5678, 32'h0, '1, 1'b1, "HAVING_VALUE_LOW write while active");
    expect_access(1'b1, HAVING_VALUE_HIGH, 32'h8765_4321, 32'h0, '1, 1'b1, "HAVING_VALUE_HIGH write while active");
    expect_access(1'b1, LINK_WAIT, 32'h0000_0001, 32'h0, '1, 1'b1, "LINK_WAIT write while active");
    expect_access(1'b1, GROUPS_FILTERED, 32'h1, 32'h0, '1, 1'b1, "GROUPS_FILTERED write while active");
    expect_access(1'b1, CONTROL, 32'h1, 32'h0, '1, 1'b1, "ARM while active");
    expect_access(1'b1, RX_TRAINING_CONTROL, 32'h1, 32'h0, '1, 1'b1, "RX_TRAINING_CONTROL while active");
    expect_access(1'b1, MONITOR_CONTROL, 32'h1, 32'h0, '1, 1'b0, "MONITOR_CONTROL write while active");
    expect_access(1'b1, DOMAIN_RESET, 32'h0, 32'h0, '1, 1'b0, "DOMAIN_RESET write of 0 while active");
    expect_access(1'b0, QUERY_ID, '0, {24'h0, queries[query].id}, '1, 1'b0, "QUERY_ID after the refused write");
    expect_access(1'b0, THRESHOLD, '0, threshold, '1, 1'b0, "THRESHOLD 0 after the refused write");
    expect_access(1'b0, HAVING_CONTROL, '0, {24'h0, queries[query].having_control}, '1, 1'b0, "HAVING_CONTROL after the refused write");
    expect_access(1'b0, HAVING_VALUE_LOW, '0, queries[query].having_value[31:0], '1, 1'b0, "HAVING_VALUE_LOW after the refused write");
    expect_access(1'b0, HAVING_VALUE_HIGH, '0, queries[query].having_value[63:32], '1, 1'b0, "HAVING_VALUE_HIGH after the refused write");
    expect_access(1'b0, LINK_WAIT, '0, LINK_WAIT_RESET, '1, 1'b0, "LINK_WAIT after the refused write");
    expect_access(1'b0, STATUS, '0, 32'h0001_0000, 32'h0001_0000, 1'b0, "STATUS still active after the refusals");
  endtask

  // Before the query's own check reads and clears STICKY_STATUS.
  task automatic register_map_cause(input int query);
    logic [31:0] bit_mask;
    poll_t       poll;
    bit_mask = 32'(1) << expected_status[query].status;
    $display("%t register map: CAUSE and STICKY_STATUS after status %0d", $realtime, expected_status[query].status);
    expect_access(1'b0, CAUSE, '0, bit_mask, '1, 1'b0, "CAUSE before STICKY_STATUS is read");
    expect_access(1'b0, CAUSE, '0, bit_mask, '1, 1'b0, "CAUSE after a read of CAUSE");
    expect_access(1'b0, STICKY_STATUS, '0, bit_mask, '1, 1'b0, "STICKY_STATUS after the abort");
    expect_access(1'b1, STICKY_STATUS, 32'h0, 32'h0, '1, 1'b0, "STICKY_STATUS write of 0");
    expect_access(1'b1, STICKY_STATUS, ~bit_mask, 32'h0, '1, 1'b0, "STICKY_STATUS write of the other bits");
    expect_access(1'b0, STICKY_STATUS, '0, bit_mask, '1, 1'b0, "STICKY_STATUS after writes that clear other bits");
    poll_register(CAUSE, '1, 32'h0, 20, 0, 0, POLL_ERRORS_RETRIED, "CAUSE, expected to fall once STICKY_STATUS was read",
                  poll, "CAUSE falls after the read");
  endtask

  task automatic register_map_after(input int query);
    bit ok;
    $display("%t register map: training restart and DOMAIN_RESET", $realtime);
    expect_access(1'b0, CAUSE, '0, 32'h0, '1, 1'b0, "CAUSE after the query");
    expect_access(1'b0, STICKY_STATUS, '0, 32'h0, '1, 1'b0, "STICKY_STATUS after the query");

    expect_access(1'b1, RX_TRAINING_CONTROL, 32'h1, 32'h0, '1, 1'b0, "RX_TRAINING_CONTROL while idle");
    expect_access(1'b0, RX_TRAINING_STATUS, '0, 32'h2, 32'h2, 1'b0, "RX_TRAINING_STATUS running");
    expect_access(1'b0, LINK_STATUS, '0, 32'h0, 32'h1, 1'b0, "LINK_STATUS rx link down while training");
    wait_training("after RX_TRAINING_CONTROL");
    for (int lane = 0; lane < 8; lane++)
      expect_access(1'b0, RX_LANE_DELAY + 16'(4 * lane), '0, TRAINED_LANE, '1, 1'b0, "RX_LANE_DELAY after a restart");

    expect_access(1'b1, DOMAIN_RESET, 32'hF, 32'h0, '1, 1'b0, "DOMAIN_RESET of every domain");
    having_control_held = 8'h0;
    having_value_held = 64'h0;
    link_wait_held = 24'(LINK_WAIT_RESET);
    expect_access(1'b0, DOMAIN_RESET, '0, 32'hF, '1, 1'b0, "DOMAIN_RESET readback");
    repeat (200) @(posedge clk_usb);
    expect_access(1'b0, ENGINE_ID, '0, 32'h0, '1, 1'b1, "ENGINE_ID in the engine reset");
    expect_access(1'b0, STATUS, '0, 32'h0, '1, 1'b1, "STATUS in the engine reset");
    expect_access(1'b0, BRIDGE_ID, '0, BRIDGE_ID_RESET, '1, 1'b0, "BRIDGE_ID in the engine reset");
    expect_access(1'b0, VERSION, '0, VERSION_RESET, '1, 1'b0, "VERSION in the engine reset");
    expect_access(1'b1, DOMAIN_RESET, 32'h0, 32'h0, '1, 1'b0, "DOMAIN_RESET release");
    expect_access(1'b0, DOMAIN_RESET, '0, 32'h0, '1, 1'b0, "DOMAIN_RESET readback after the release");
    wait_engine_ready("engine ready after the release of DOMAIN_RESET", ok, "ready after DOMAIN_RESET");
    wait_training("after the rx reset");
    read_register_map("after DOMAIN_RESET");
  endtask
  // END OF REGISTER MAP CASE

  // INGRESS DELAY TRAINING
  // In a case with lane timing, every query waits for a finished training and checks
  // each lane's code against the passing range that the board's own skew gives. The
  // plusargs alone change only the board, for runs of other cases on skewed lanes.
  localparam int TRAINING_BUDGET_CYCLES = 20000;
  localparam int CENTRE_TOLERANCE       = 6;

  bit              training_plant = 1'b0;     // +tb_plant=training_centre moves every expected centre
  longint          rx_cycle = 0;
  longint          training_start_cycle = 0;  // last rx reset release or host start
  longint          last_delay_change = -1;
  bit              rx_in_reset = 1'b1;
  logic [7:0][6:0] previous_lane_delay = '0;
  longint          unsafe_at_arm = 0;

  always @(posedge clk_rx_word) begin
    rx_cycle++;
    if (!`TB_CORE.rst_rx_n) rx_in_reset = 1'b1;
    else if (rx_in_reset) begin
      rx_in_reset = 1'b0;
      training_start_cycle = rx_cycle;
    end
    if (rx_lane_delay != previous_lane_delay) last_delay_change = rx_cycle;
    previous_lane_delay = rx_lane_delay;
  end

  function automatic longint unsafe_sample_total();
    longint total = 0;
    for (int l = 0; l < 8; l++) total += u_board.unsafe_samples[l];
    return total;
  endfunction

  // Runs of safe sweep points (0, 4, ..., 124) with the most points, lowest first. Each
  // is widened to its whole run of safe codes. The centre check takes any of them.
  function automatic void safe_centres(input int lane, ref int centres[$], ref int points[$], ref string text);
    int run_first = -1;
    int most = 0;
    int first, last;
    int sweep_first[$];
    int sweep_last[$];
    centres.delete();
    points.delete();
    text = "";
    for (int code = 0; code <= 128; code += 4) begin
      if (code <= 124 && u_board.code_is_safe(lane, code)) begin
        if (run_first < 0) run_first = code;
        continue;
      end
      if (run_first >= 0) begin
        sweep_first.push_back(run_first);
        sweep_last.push_back(code - 4);
        if (code - run_first > most) most = code - run_first;
      end
      run_first = -1;
    end
    foreach (sweep_first[i]) begin
      if (sweep_last[i] + 4 - sweep_first[i] != most) continue;
      first = sweep_first[i];
      last = sweep_last[i];
      while (first > 0 && u_board.code_is_safe(lane, first - 1)) first--;
      while (last < 127 && u_board.code_is_safe(lane, last + 1)) last++;
      centres.push_back((first + last) / 2);
      points.push_back(sweep_first[i] << 8 | sweep_last[i]);
      if (text != "") text = {text, ", "};
      text = {text, $sformatf("%0d to %0d (points %0d to %0d)", first, last, sweep_first[i], sweep_last[i])};
    end
  endfunction

  function automatic void setup_lane_timing();
    string text;
    int    lane = 0;
    int    value = 0;
    if (lane_timing_given) begin
      u_board.skew_model = 1'b1;
      for (int l = 0; l < 8; l++) u_board.skew_ps[l] = lane_skew_ps[l];
      u_board.unsafe_ps = lane_unsafe_ps;
    end
    if ($value$plusargs("lane_skew_ps=%s", text)) begin
      u_board.skew_model = 1'b1;
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text[i] == ",") begin
          if (lane < 8) u_board.skew_ps[lane] = value;
          lane++;
          value = 0;
        end else value = value * 10 + int'(text[i] - "0");
      end
      check(lane == 8, $sformatf("+lane_skew_ps=%s gives %0d skews, 8 needed", text, lane));
    end
    if ($value$plusargs("unsafe_ps=%d", value)) begin
      u_board.skew_model = 1'b1;
      u_board.unsafe_ps = value;
    end
    // +force_lane_delay=N holds every lane's delay line at code N, whatever the core drives
    if ($value$plusargs("force_lane_delay=%d", value)) begin
      u_board.skew_model = 1'b1;
      u_board.forced_delay = value;
    end
    if (!u_board.skew_model) return;
    for (int l = 0; l < 8; l++)
      check(u_board.skew_ps[l] >= 0 && u_board.skew_ps[l] <= 5000, $sformatf("lane %0d skew %0d ps out of the model's range", l, u_board.skew_ps[l]));
    $display("lane timing: skew %0d %0d %0d %0d %0d %0d %0d %0d ps, unsafe zone %0d ps",
             u_board.skew_ps[0], u_board.skew_ps[1], u_board.skew_ps[2], u_board.skew_ps[3], u_board.skew_ps[4],
             u_board.skew_ps[5], u_board.skew_ps[6], u_board.skew_ps[7], u_board.unsafe_ps);
    if (u_board.forced_delay >= 0) $display("lane timing: every delay line held at code %0d", u_board.forced_delay);
  endfunction

  task automatic check_training(input string label);
    logic [31:0] status;
    logic [31:0] lane_word;
    int          first, last, code;
    int          centres[$];
    int          points[$];
    string       ranges;
    bit          near;
    longint      duration;
    poll_t       poll;
    poll_register(RX_TRAINING_STATUS, 32'h3, 32'h1, 0, 1000000.0, 200, POLL_ERRORS_CHECKED,
                  $sformatf("%s: RX_TRAINING_STATUS, training not done within 1 ms", label), poll);
    status = poll.data;
    check(status[15:8] == 8'hFF, $sformatf("%s: RX_TRAINING_STATUS %h, lanes passed %b", label, status, status[15:8]));
    check(status[23:16] == 8'hFF, $sformatf("%s: RX_TRAINING_STATUS %h, lanes in sync %b", label, status, status[23:16]));

    // the delay lines settle within 256 cycles of the last code
    repeat (300) @(posedge clk_rx_word);
    duration = last_delay_change - training_start_cycle;
    check(duration >= 0 && duration <= TRAINING_BUDGET_CYCLES,
          $sformatf("%s: last code change %0d clk_rx_word cycles after the training start, budget %0d", label, duration, TRAINING_BUDGET_CYCLES));
    $display("%t %s: training done, last code change %0d clk_rx_word cycles after its start", $realtime, label, duration);

    for (int l = 0; l < 8; l++) begin
      read_register(RX_LANE_DELAY + 16'(4 * l), lane_word);
      code = lane_word[6:0];
      first = lane_word[14:8];
      last = lane_word[22:16];
      safe_centres(l, centres, points, ranges);
      near = 1'b0;
      foreach (centres[i]) begin
        if (training_plant) centres[i] += 2 * CENTRE_TOLERANCE + 1;
        if (code >= centres[i] - CENTRE_TOLERANCE && code <= centres[i] + CENTRE_TOLERANCE) near = 1'b1;
      end
      $display("%t lane %0d: skew %0d ps, longest safe range %s; trained points %0d to %0d, code %0d",
               $realtime, l, u_board.skew_ps[l], ranges, first, last, code);
      check(lane_word[24], $sformatf("%s: RX_LANE_DELAY %0d = %h, lane not passed", label, l, lane_word));
      check(first % 4 == 0 && last % 4 == 0 && first <= last && code == (first + last) / 2,
            $sformatf("%s: RX_LANE_DELAY %0d = %h, code not the centre of its sweep points", label, l, lane_word));
      // Samples outside the unsafe zones are exact and those inside are random, so the
      // passing points must be exactly the safe ones, the lower run on a tie.
      check(points.size() > 0 && ((first << 8) | last) == points[0],
            $sformatf("%s: lane %0d passing points %0d to %0d, the safe ones are %s", label, l, first, last, ranges));
      if (training_plant) ranges = {ranges, ", planted: centres moved up by 13"};
      check(centres.size() > 0 && near,
            $sformatf("%s: lane %0d code %0d, not within %0d of the centre of %s", label, l, code, CENTRE_TOLERANCE, ranges));
      check(int'(rx_lane_delay[l]) == code,
            $sformatf("%s: lane %0d rx_lane_delay %0d, RX_LANE_DELAY code %0d", label, l, rx_lane_delay[l], code));
      check(u_board.forced_delay >= 0 || u_board.tap[l] == code,
            $sformatf("%s: lane %0d delay line at %0d, code %0d", label, l, u_board.tap[l], code));
    end
  endtask

  // Before the first query a host start repeats the training on the same lanes.
  task automatic lane_timing_before_query(input int query);
    logic [31:0] data;
    bit          error;
    if (!lane_timing_given) return;
    check_training($sformatf("before query %0d", query));
    if (query == 0) begin
      bus_access(1'b0, RX_TRAINING_CONTROL, '0, data, error);
      check(error && data == 0, $sformatf("RX_TRAINING_CONTROL read %h with response_error %0d, expected 0 with an error", data, error));
      write_register(RX_TRAINING_CONTROL, 32'h1);
      training_start_cycle = rx_cycle;
      read_register(RX_TRAINING_STATUS, data);
      check(data[1:0] == 2'b10, $sformatf("RX_TRAINING_STATUS %h right after a host start, expected running and not done", data));
      read_register(LINK_STATUS, data);
      check(!data[0], $sformatf("LINK_STATUS %h, rx link up while a training runs", data));
      check_training("host start");
    end
    unsafe_at_arm = unsafe_sample_total();
  endtask

  // A start is refused while a query is active.
  task automatic lane_timing_after_arm(input int query);
    logic [31:0] status;
    logic [31:0] data;
    bit          error;
    if (!lane_timing_given) return;
    read_register(STATUS, status);
    if (!status[16]) return;
    bus_access(1'b1, RX_TRAINING_CONTROL, 32'h1, data, error);
    read_register(STATUS, status);
    check(error || !status[16], $sformatf("query %0d: RX_TRAINING_CONTROL start accepted while active", query));
    $display("%t query %0d: training start while active answered with response_error %0d", $realtime, query, error);
  endtask

  // Trained codes keep every sample out of the unsafe zones, unless an rx reset retrains.
  task automatic lane_timing_after_query(input int query);
    bit retrained = 1'b0;
    if (!lane_timing_given) return;
    foreach (events[i])
      if (events[i].query == query && (events[i].kind == EVENT_RX_CLOCK_STOP
          || (events[i].kind == EVENT_RESET && events[i].domain == DOMAIN_RX))) retrained = 1'b1;
    if (retrained) return;
    check(unsafe_sample_total() == unsafe_at_arm,
          $sformatf("query %0d: %0d samples fell in an unsafe zone during the query", query, unsafe_sample_total() - unsafe_at_arm));
  endtask

  // LANE SLIP
  // A lane_slip event makes one lane later by a number of bits from before the ARM
  // until the query has ended, and the lane realigns on the idle commas in between.
  // Beyond the deskew queues no lock is taken, so the receiver must not see any batch
  // of the query.
  localparam realtime LANE_REALIGN_NS = 20000.0;

  function automatic int lane_slip_event(input int query);
    foreach (events[i]) if (events[i].query == query && events[i].kind == EVENT_LANE_SLIP) return i;
    return -1;
  endfunction

  task automatic lane_slip_before_arm(input int query);
    int          index = lane_slip_event(query);
    logic [31:0] data;
    if (index < 0) return;
    u_board.slip_lane(int'(events[index].argument), int'(events[index].second_argument));
    #(LANE_REALIGN_NS);
    read_register(RX_TRAINING_STATUS, data);
    check(data[23:16] == 8'hFF, $sformatf("query %0d: lanes in sync %b after lane %0d slipped", query, data[23:16],
                                           events[index].argument));
    read_register(LINK_STATUS, data);
    check(!data[0], $sformatf("query %0d: LINK_STATUS %h, rx link up after the slip with no start column sent", query, data));
    $display("%t query %0d: lane %0d slipped by %0d bits before the ARM", $realtime, query, events[index].argument,
             events[index].second_argument);
  endtask

  task automatic lane_slip_after_query(input int query);
    int          index = lane_slip_event(query);
    logic [31:0] data;
    string       slip;
    if (index < 0) return;
    slip = $sformatf("query %0d, lane %0d slipped by %0d bits", query, events[index].argument, events[index].second_argument);
    expect_register(ROWS_COMMITTED, expected_status[query].rows_committed, {slip, ": ROWS_COMMITTED"});
    expect_register(RX_BATCHES, 32'h0, {slip, ": RX_BATCHES"});
    expect_register(RX_CRC_ERRORS, 32'h0, {slip, ": RX_CRC_ERRORS, a slipped column reached the receiver"});
    expect_register(RX_NAKS, 32'h0, {slip, ": RX_NAKS, a slipped column reached the receiver"});
    u_board.slip_lane(int'(events[index].argument), -int'(events[index].second_argument));
    #(LANE_REALIGN_NS);
    read_register(RX_TRAINING_STATUS, data);
    check(data[23:16] == 8'hFF, $sformatf("%s: lanes in sync %b after the lane came back", slip, data[23:16]));
  endtask

  // TRACE CAPTURE
  // A trace event arms the capture before the query. The testbench keeps its own copy
  // of the partition probe group every engine cycle from the arm write on, and after the
  // query compares the whole buffer with it, aligned on the switch it saw itself.
  localparam int TRACE_DEPTH         = 2048;
  localparam int TRACE_WRITE_LATENCY = 4;    // the sample of cycle n is written at the end of cycle n+4

  bit           trace_plant = 1'b0;          // +tb_plant=trace_alignment shifts the expected samples by one
  bit           trace_recording = 1'b0;
  bit           trace_armed_before = 1'b0;
  int           trace_probe = 1;
  logic [143:0] trace_expected [$];          // one per engine cycle from the arm write on
  longint       trace_arm_issued = -1;       // indices into trace_expected
  longint       trace_arm_answered = -1;
  longint       trace_switch_index = -1;
  longint       trace_set_full_index = -1;
  longint       trace_out_index = -1;
  int           trace_out_cycles = 0;
  logic [3:0]   previous_switched = '0;
  logic [3:0]   previous_set_full = '0;

  function automatic logic [3:0] partitions_switched();
    for (int p = 0; p < 4; p++) partitions_switched[p] = `TB_CORE.partition_statistics[p][0] != 32'hFFFF_FFFF;
  endfunction

  function automatic logic [3:0] partitions_set_full();
    for (int p = 0; p < 4; p++) partitions_set_full[p] = `TB_CORE.partition_statistics[p][1] != 32'hFFFF_FFFF;
  endfunction

  // Groups 1 to 4, the pipeline of partition group - 1
  function automatic logic [143:0] partition_probe(input int p);
    logic [143:0] sample = '0;
    sample[31:0]    = `TB_CORE.partition_entry[p].row.key;
    sample[63:32]   = `TB_CORE.partition_entry[p].index;
    sample[70:64]   = `TB_CORE.partition_entry[p].left_set;
    sample[77:71]   = `TB_CORE.partition_entry[p].right_set;
    sample[78]      = `TB_CORE.partition_entry[p].marker;
    sample[79]      = `TB_CORE.partition_valid[p];
    sample[80]      = `TB_CORE.partition_ready[p];
    sample[112:81]  = `TB_CORE.spill_row[p].key;
    sample[113]     = `TB_CORE.spill_valid[p];
    sample[114]     = `TB_CORE.spill_ready[p];
    sample[115]     = `TB_CORE.spill_marker[p];
    sample[116]     = `TB_CORE.drain_valid[p];
    sample[117]     = `TB_CORE.drain_ready[p];
    sample[118]     = `TB_CORE.drain_done[p];
    sample[129:119] = `TB_CORE.occupancy[p];
    sample[130]     = `TB_CORE.lookup_valid[p];
    sample[131]     = `TB_CORE.lookup_error[p];
    sample[132]     = `TB_CORE.table_uncorrectable[p];
    sample[133]     = `TB_CORE.sweep_busy[p];
    sample[134]     = `TB_CORE.partition_statistics[p][0] != 32'hFFFF_FFFF;
    sample[135]     = `TB_CORE.partition_statistics[p][1] != 32'hFFFF_FFFF;
    return sample;
  endfunction

  // The values of cycle n are those seen at the edge that ends it.
  always @(posedge clk_engine) begin
    logic [3:0] switched;
    logic [3:0] set_full;
    switched = partitions_switched();
    set_full = partitions_set_full();
    if (trace_recording) begin
      trace_expected.push_back(partition_probe(trace_probe - 1));
      if (trace_switch_index < 0 && trace_arm_answered >= 0 && (switched & ~previous_switched) != 0)
        trace_switch_index = trace_expected.size() - 1;
      if (trace_set_full_index < 0 && trace_arm_answered >= 0 && (set_full & ~previous_set_full) != 0)
        trace_set_full_index = trace_expected.size() - 1;
      if (trigger_out) begin
        trace_out_cycles++;
        trace_out_index = trace_expected.size() - 1;
      end
    end
    previous_switched = switched;
    previous_set_full = set_full;
  end

  task automatic trace_before_arm(input int query);
    int probe, source, post;
    int found = -1;
    foreach (events[i]) if (events[i].query == query && events[i].kind == EVENT_TRACE) found = i;
    if (found < 0) return;
    probe = events[found].argument;
    source = events[found].second_argument;
    post = events[found].third_argument;
    if (probe < 1 || probe > 4 || source != 2) begin
      check(0, $sformatf("trace event %0d %0d %0d: only partition groups with the switch trigger are checked", probe, source, post));
      return;
    end
    trace_probe = probe;
    for (int w = 0; w < 5; w++) write_register(TRACE_MASK + 16'(4 * w), 32'h0);
    for (int w = 0; w < 5; w++) write_register(TRACE_VALUE + 16'(4 * w), 32'h0);
    if (!trace_armed_before) expect_register(TRACE_STATUS, 32'h0, "TRACE_STATUS before the first arm");
    trace_armed_before = 1'b1;
    trace_expected.delete();
    trace_switch_index = -1;
    trace_set_full_index = -1;
    trace_out_index = -1;
    trace_out_cycles = 0;
    trace_arm_answered = -1;
    @(posedge clk_engine);
    trace_recording = 1'b1;
    trace_arm_issued = trace_expected.size();
    write_register(TRACE_CONTROL, {5'd0, 11'(post), 10'd0, 2'(source), 1'b1, 3'(probe)});
    trace_arm_answered = trace_expected.size();
    $display("%t trace armed: group %0d, trigger source %0d, post-trigger count %0d, arm written in engine cycles %0d to %0d of the record",
             $realtime, probe, source, post, trace_arm_issued, trace_arm_answered);
  endtask

  task automatic trace_after_query(input int query);
    logic [31:0]  status;
    logic [31:0]  data;
    logic [143:0] sample;
    logic [143:0] expected;
    int           found = -1;
    int           post;
    int           position;
    int           last_address;
    int           valid;
    int           mismatches = 0;
    longint       first_index;
    longint       last_index;
    longint       index;
    poll_t        poll;
    foreach (events[i]) if (events[i].query == query && events[i].kind == EVENT_TRACE) found = i;
    if (found < 0) return;
    post = events[found].third_argument;

    poll_register(TRACE_STATUS, 32'h4, 32'h4, 0, 200000.0, 100, POLL_ERRORS_CHECKED, "", poll);
    status = poll.data;
    trace_recording = 1'b0;
    check(status[2] && status[1] && !status[0],
          $sformatf("query %0d: TRACE_STATUS %h after %0d reads in %0.1f us, expected done and triggered, not armed",
                    query, status, poll.reads, poll.duration / 1000.0));
    check(trace_switch_index >= 0, $sformatf("query %0d: the testbench saw no switch after the arm", query));
    if (!status[2] || trace_switch_index < 0) return;
    position = status[26:16];

    // trigger position against the arm and the switch
    first_index = trace_switch_index - position;
    while (first_index > trace_arm_answered) first_index -= TRACE_DEPTH;
    check(first_index >= trace_arm_issued && first_index <= trace_arm_answered,
          $sformatf("query %0d: trigger position %0d puts sample 0 at engine cycle %0d of the record, the arm was written in cycles %0d to %0d",
                    query, position, first_index, trace_arm_issued, trace_arm_answered));
    check(trace_out_cycles == 1 && trace_out_index == trace_switch_index + TRACE_WRITE_LATENCY,
          $sformatf("query %0d: trigger_out high for %0d cycles, last in cycle %0d, switch in cycle %0d", query,
                    trace_out_cycles, trace_out_index, trace_switch_index));
    last_index = trace_switch_index + post;
    check(last_index < trace_expected.size(), $sformatf("query %0d: capture ended before the testbench record", query));
    check(status[3] == (last_index - first_index + 1 >= TRACE_DEPTH),
          $sformatf("query %0d: TRACE_STATUS %h filled, %0d samples written since the arm", query, status, last_index - first_index + 1));
    $display("%t trace: TRACE_STATUS %h, switch in engine cycle %0d of the record (first set-full %0d), trigger position %0d, sample 0 at cycle %0d, trigger_out at cycle %0d",
             $realtime, status, trace_switch_index, trace_set_full_index, position, first_index, trace_out_index);

    // every written sample against the record
    last_address = (position + post) % TRACE_DEPTH;
    valid = (last_index - first_index + 1 >= TRACE_DEPTH) ? TRACE_DEPTH : last_address + 1;
    for (int age = 0; age < valid; age++) begin
      write_register(TRACE_READ_ADDRESS, 32'((last_address - age + TRACE_DEPTH) % TRACE_DEPTH));
      for (int w = 0; w < 5; w++) begin
        read_register(TRACE_DATA + 16'(4 * w), data);
        if (w < 4) sample[32 * w +: 32] = data;
        else begin
          sample[143:128] = data[15:0];
          if (data[31:16] != 0) mismatches++;
        end
      end
      index = last_index - age + (trace_plant ? 1 : 0);
      expected = (index >= 0 && index < trace_expected.size()) ? trace_expected[index] : 'x;
      if (sample !== expected) begin
        if (mismatches < 5)
          $display("%t FAIL trace address %0d (cycle %0d of the record): read %h, recorded %h", $realtime,
                   (last_address - age + TRACE_DEPTH) % TRACE_DEPTH, index, sample, expected);
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("query %0d: %0d of %0d trace samples differ from the testbench record", query,
                                     mismatches, valid));
    $display("%t trace: %0d samples read back, %0d differ", $realtime, valid, mismatches);
    trace_expected.delete();
  endtask

  // LINK WAITS
  // A query with link events or its own LINK_WAIT gets the board and far-end conditions
  // of its events, and its decision is timed in engine cycles: from the ARM to the abort
  // for the rx wait, from the first egress batch at the far end to the abort for the tx
  // wait, and from the abort to the end for the frame rule.
  localparam int          LINK_SYNC_ALLOWANCE  = 8;
  localparam int          FRAME_GIVE_UP_CYCLES = 65536;
  localparam int          FRAME_SEND_CYCLES    = 1000;     // abort flush, a batch on the wire and the frame
  localparam int          FAR_END_CYCLES       = 16;       // tx lanes and the far end's framer, either way
  localparam int          EDGE_REACH           = 50;       // a link up this close to the expiry tests the edge
  localparam int          STALE_FRAME_WATCH_US = 250;      // twice the sender's replay timeout
  localparam int          FAILED_LANE_SKEW_PS  = 50;
  localparam int          FAILED_LANE_UNSAFE_PS = 1666;
  localparam int          STATUS_HOST_ABORT    = groupby_pkg::STATUS_HOST_ABORT;
  localparam int          STATUS_RX_CLOCK_LOST = groupby_pkg::STATUS_RX_CLOCK_LOST;
  localparam int          STATUS_RX_LINK_WAIT  = groupby_pkg::STATUS_RX_LINK_WAIT;
  localparam int          STATUS_TX_LINK_WAIT  = groupby_pkg::STATUS_TX_LINK_WAIT;

  logic [23:0] link_wait_held = 24'(LINK_WAIT_RESET);   // as the register holds it
  int          frameless_query = -1;                    // its far end takes no batch, so no frame arrives
  realtime     stale_frame_time = -1.0;
  realtime     end_time = 0.0;
  string       link_plant = "";

  longint      engine_cycle = 0;
  longint      arm_cycle = -1;
  longint      abort_cycle = -1;
  longint      end_cycle = -1;
  longint      rx_up_cycle = -1;                        // first cycle of the query with rx link up
  longint      board_start_cycle = -1;
  realtime     abort_time = 0.0;
  int          link_state_last = 0;
  bit          link_active_last = 1'b0;

  always @(posedge clk_engine) begin
    int state_now;
    state_now = int'(`TB_CORE.u_query_control.state);
    engine_cycle++;
    if (state_now == 2 && link_state_last == 1) begin
      arm_cycle = engine_cycle;
      abort_cycle = -1;
      end_cycle = -1;
      rx_up_cycle = -1;
    end
    if (arm_cycle >= 0 && rx_up_cycle < 0 && end_cycle < 0 && `TB_CORE.rx_link_up === 1'b1) rx_up_cycle = engine_cycle;
    if (state_now == 6 && link_state_last != 6) begin
      abort_cycle = engine_cycle;
      abort_time = $realtime;
    end
    if (link_active_last && !query_active) begin
      end_cycle = engine_cycle;
      end_time = $realtime;
    end
    link_state_last = state_now;
    link_active_last = query_active;
  end

  function automatic int link_event(input tb_event_kind_t kind, input int query);
    foreach (events[i]) if (events[i].kind == kind && events[i].query == query) return i;
    return -1;
  endfunction

  function automatic bit rx_never_up(input int query);
    return link_event(EVENT_RX_LANE_SKEW, query) >= 0 || link_event(EVENT_RX_LANES_SILENT, query) >= 0
        || link_event(EVENT_RX_LANE_FAILED, query) >= 0;
  endfunction

  function automatic bit link_wait_query(input int query);
    foreach (events[i])
      if (events[i].query == query && events[i].kind inside {EVENT_RX_LANE_SKEW, EVENT_RX_LANES_SILENT, EVENT_RX_LANE_FAILED,
          EVENT_RX_CLOCK_STOP_TRAINING, EVENT_RX_BOARD_LATE, EVENT_TX_RECEIVER_DEAD, EVENT_TX_XOFF_HOLD,
          EVENT_HOST_ABORT_TX_WAIT}) return 1;
    return queries[query].link_wait != 24'(LINK_WAIT_RESET);
  endfunction

  // Engine time that the events of a query add to its time-out, in microseconds.
  function automatic int link_wait_extra_us(input int query);
    int extra;
    if (!link_wait_query(query)) return 0;
    extra = int'(queries[query].link_wait) / 50 + 200;
    if (link_event(EVENT_RX_BOARD_LATE, query) >= 0) extra += events[link_event(EVENT_RX_BOARD_LATE, query)].argument / 50;
    if (link_event(EVENT_TX_RECEIVER_DEAD, query) >= 0) extra += 2 * FRAME_GIVE_UP_CYCLES / 50 + STALE_FRAME_WATCH_US;
    if (link_event(EVENT_TX_XOFF_HOLD, query) >= 0) extra += events[link_event(EVENT_TX_XOFF_HOLD, query)].second_argument;
    return extra;
  endfunction

  function automatic int link_wait_extra_total_us();
    int total = 0;
    for (int q = 0; q < queries.size(); q++) total += link_wait_extra_us(q);
    return total;
  endfunction

  task automatic wait_training_done(input string what, output logic [31:0] status);
    poll_t poll;
    poll_register(RX_TRAINING_STATUS, 32'h3, 32'h1, 0, 400000.0, 200, POLL_ERRORS_CHECKED,
                  $sformatf("%s: RX_TRAINING_STATUS, training not done within 400 us", what), poll);
    status = poll.data;
  endtask

  // The lane samples in an unsafe zone at every sweep point, so the training fails it.
  task automatic fail_lane(input int query, input int lane);
    logic [31:0] status;
    logic [31:0] data;
    int          failed = (link_plant == "failed_lane") ? (lane + 1) % 8 : lane;
    bit          unsafe_everywhere = 1'b1;
    u_board.skew_model = 1'b1;
    u_board.skew_ps[lane] = FAILED_LANE_SKEW_PS;
    u_board.lane_unsafe_ps[lane] = FAILED_LANE_UNSAFE_PS;
    for (int code = 0; code < 128; code += 4) if (u_board.code_is_safe(lane, code)) unsafe_everywhere = 1'b0;
    check(unsafe_everywhere, $sformatf("query %0d: lane %0d safe at a sweep point, so it cannot fail the training", query, lane));
    write_register(RX_TRAINING_CONTROL, 32'h1);
    wait_training_done($sformatf("query %0d, lane %0d failing", query, lane), status);
    check(status[15:8] == ~(8'(1) << failed) && !status[16 + lane],
          $sformatf("query %0d: RX_TRAINING_STATUS %h after the training with lane %0d failing, expected passed %b", query,
                    status, lane, ~(8'(1) << failed)));
    for (int l = 0; l < 8; l++) begin
      read_register(RX_LANE_DELAY + 16'(4 * l), data);
      check(data == ((l == failed) ? 32'h0000_0040 : TRAINED_LANE),
            $sformatf("query %0d: RX_LANE_DELAY %0d = %h after the training with lane %0d failing", query, l, data, lane));
    end
    $display("%t query %0d: lane %0d failed the training, RX_TRAINING_STATUS %h", $realtime, query, lane, status);
  endtask

  // The host restarts the training on the repaired lane, and every lane passes.
  task automatic repair_lane(input int query, input int lane);
    logic [31:0] status;
    logic [31:0] data;
    u_board.lane_unsafe_ps[lane] = -1;
    write_register(RX_TRAINING_CONTROL, 32'h1);
    wait_training_done($sformatf("after query %0d, lane %0d repaired", query, lane), status);
    check(status[15:8] == 8'hFF, $sformatf("RX_TRAINING_STATUS %h after lane %0d was repaired", status, lane));
    for (int l = 0; l < 8; l++) begin
      read_register(RX_LANE_DELAY + 16'(4 * l), data);
      check(data == TRAINED_LANE, $sformatf("RX_LANE_DELAY %0d = %h after lane %0d was repaired", l, data, lane));
    end
    $display("%t lane %0d repaired and trained, RX_TRAINING_STATUS %h", $realtime, lane, status);
  endtask

  task automatic link_wait_before_arm(input int query);
    logic [23:0] wait_cycles;
    logic [31:0] data;
    int          found;
    wait_cycles = queries[query].link_wait;
    if (wait_cycles != link_wait_held) write_register(LINK_WAIT, {8'h0, wait_cycles});
    link_wait_held = wait_cycles;
    if (!link_wait_query(query)) return;
    expect_register(LINK_WAIT, {8'h0, wait_cycles} + 32'(link_plant == "link_wait_register"), "LINK_WAIT before the ARM");

    found = link_event(EVENT_RX_LANE_SKEW, query);
    if (found >= 0) begin
      u_board.add_lane_lag(events[found].argument, events[found].second_argument);
      $display("%t query %0d: lane %0d lags by %0d bits", $realtime, query, events[found].argument, events[found].second_argument);
    end
    found = link_event(EVENT_RX_LANES_SILENT, query);
    if (found >= 0) begin
      u_board.silent_lanes = events[found].argument[7:0];
      u_board.silent_random = events[found].second_argument[0];
      $display("%t query %0d: lanes %b send %0s", $realtime, query, u_board.silent_lanes,
               u_board.silent_random ? "random data symbols" : "constant 0");
    end
    found = link_event(EVENT_RX_LANE_FAILED, query);
    if (found >= 0) fail_lane(query, events[found].argument);
    if (link_event(EVENT_RX_BOARD_LATE, query) >= 0) u_board.switch_off();
    if (rx_never_up(query) || link_event(EVENT_RX_BOARD_LATE, query) >= 0) begin
      repeat (500) @(posedge clk_usb);
      read_register(LINK_STATUS, data);
      check(!data[0] && data[1], $sformatf("query %0d: LINK_STATUS %h before the ARM, expected the rx link down with its clock", query, data));
    end
    if (link_event(EVENT_RX_CLOCK_STOP_TRAINING, query) >= 0) write_register(RX_TRAINING_CONTROL, 32'h1);
    if (link_event(EVENT_TX_RECEIVER_DEAD, query) >= 0) begin
      u_egress.dead_first_start = -1.0;
      u_egress.dead_first_end = -1.0;
      u_egress.dead_batches = 0;
      u_egress.receiver_dead = 1'b1;
      frameless_query = query;
      stale_frame_time = -1.0;
    end
  endtask

  // Settings are refused while the query is active.
  task automatic link_wait_after_arm(input int query);
    if (!rx_never_up(query)) return;
    write_register(LINK_WAIT, 32'h0000_0001, 1'b1);
    expect_register(LINK_WAIT, {8'h0, queries[query].link_wait}, "LINK_WAIT after a write refused while active");
  endtask

  // The far end raises XOFF once it holds the given record batches and keeps it for longer
  // than the wait, while it acknowledges what arrives.
  task automatic hold_far_end_xoff(input int query, input int batches_wanted, input int microseconds);
    int      received = 0;
    int      taken_before;
    int      during;
    int      total;
    int      allowed = (link_plant == "xoff_hold") ? -1 : 2;
    realtime start = $realtime;
    while (received < batches_wanted && $realtime - start < query_timeout_us * 1000.0) begin
      received = 0;
      foreach (received_batches[i]) if (received_batches[i].query == query && !received_batches[i].flags[FLAG_EOQ]) received++;
      if (received < batches_wanted) @(posedge clk_tx_word);
    end
    taken_before = 0;
    foreach (received_batches[i]) if (received_batches[i].query == query) taken_before++;
    u_egress.xoff_hold_cycles = microseconds * 150;
    $display("%t query %0d: far end holds XOFF for %0d us after %0d record batches", $realtime, query, microseconds, received);
    while (u_egress.xoff_hold_cycles > 0) @(posedge clk_tx_word);
    total = 0;
    foreach (received_batches[i]) if (received_batches[i].query == query) total++;
    during = total - taken_before;
    check(during <= allowed, $sformatf("query %0d: %0d batches taken during the XOFF hold, at most %0d", query, during, allowed));
    check(taken_before + during < expected_batch_count[query] + 1,
          $sformatf("query %0d: the XOFF hold held back no batch (%0d of %0d taken by its end)", query, taken_before + during,
                    expected_batch_count[query] + 1));
    check(microseconds * 50 > int'(queries[query].link_wait),
          $sformatf("query %0d: XOFF held %0d engine cycles, not longer than LINK_WAIT %0d", query, microseconds * 50,
                    queries[query].link_wait));
    $display("%t query %0d: XOFF released, %0d batches taken during the hold, %0d of %0d taken_before it", $realtime, query,
             during, taken_before, expected_batch_count[query] + 1);
  endtask

  // Events timed from the ARM, run in the query's event thread.
  task automatic link_wait_events(input int query);
    logic [31:0] data;
    int          found;
    realtime     start;
    if (!link_wait_query(query)) return;
    found = link_event(EVENT_RX_BOARD_LATE, query);
    if (found >= 0) begin
      while (engine_cycle < arm_cycle + longint'(events[found].argument)) @(posedge clk_engine);
      u_board.board_off = 1'b0;
      board_start_cycle = engine_cycle;
      $display("%t query %0d: traffic board starts %0d engine cycles after the ARM", $realtime, query,
               board_start_cycle - arm_cycle);
    end
    found = link_event(EVENT_RX_CLOCK_STOP_TRAINING, query);
    if (found >= 0) begin
      while (engine_cycle < arm_cycle + 50 * longint'(events[found].argument)) @(posedge clk_engine);
      read_register(RX_TRAINING_STATUS, data);
      check(data[1:0] == ((link_plant == "training_running") ? 2'b01 : 2'b10),
            $sformatf("query %0d: RX_TRAINING_STATUS %h before the clock stop, expected the training running", query, data));
      stop_rx_clock(query, events[found].second_argument);
    end
    found = link_event(EVENT_TX_XOFF_HOLD, query);
    if (found >= 0) hold_far_end_xoff(query, events[found].argument, events[found].second_argument);
    found = link_event(EVENT_HOST_ABORT_TX_WAIT, query);
    if (found >= 0) begin
      start = $realtime;
      while (u_egress.dead_first_end < 0.0 && $realtime - start < query_timeout_us * 1000.0) @(posedge clk_engine);
      check(u_egress.dead_first_end >= 0.0, $sformatf("query %0d: no egress batch reached the far end for the host abort", query));
      repeat (events[found].argument) @(posedge clk_engine);
      write_register(CONTROL, 32'h2);
      $display("%t query %0d: host ABORT written %0.0f engine cycles after the first egress batch reached the far end",
               $realtime, query, ($realtime - u_egress.dead_first_end) / 20.0);
    end
  endtask

  // The status that the frame or STATUS reports picks the outcome of a link up next to
  // the expiry, which is then checked in full.
  task automatic link_wait_outcome(input int query, input int eoq_index);
    logic [31:0] data;
    logic [7:0]  reported;
    if (!expected_alternative[query].present) return;
    if (link_plant == "edge_outcome") begin
      expected_status[query].status ^= 8'h01;
      expected_alternative[query].status ^= 8'h01;
      $display("planted fault: both outcomes of query %0d changed", query);
    end
    read_register(STATUS, data);
    reported = (eoq_index >= 0) ? received_eoq[eoq_index].status : data[15:8];
    if (reported == expected_alternative[query].status && reported != expected_status[query].status)
      expected_status[query] = expected_alternative[query];
    $display("%t query %0d: the link came up next to the expiry and the query ended with status %0d (%0s)", $realtime,
             query, reported, (reported == 0) ? "exact results" : "aborted");
  endtask

  // Figures of an abort before the first commit or after a complete ingest, in the frame
  // and the registers.
  task automatic check_abort_figures(input int query, input int eoq_index);
    tb_status_t  expected = expected_status[query];
    tb_eoq_t     eoq;
    logic [31:0] data;
    logic [31:0] rows = expected.rows_committed + 32'(link_plant == "abort_figures");
    if (eoq_index >= 0) begin
      eoq = received_eoq[eoq_index];
      check(eoq.rows_committed == rows && eoq.rows_spilled == expected.rows_spilled && 32'(eoq.runs) == expected.runs
            && eoq.records_sent == expected.records && eoq.groups_filtered == expected.groups_filtered,
            $sformatf("query %0d abort figures in the frame: rows %0d spilled %0d runs %0d records %0d filtered %0d, expected %0d %0d %0d %0d %0d",
                      query, eoq.rows_committed, eoq.rows_spilled, eoq.runs, eoq.records_sent, eoq.groups_filtered,
                      rows, expected.rows_spilled, expected.runs, expected.records, expected.groups_filtered));
      for (int p = 0; p < 4; p++)
        check(eoq.switch_row[p] == expected_partitions[4 * query + p].switch_row,
              $sformatf("query %0d abort frame switch row %0d = %h, expected %h", query, p, eoq.switch_row[p],
                        expected_partitions[4 * query + p].switch_row));
    end
    expect_register(ROWS_COMMITTED, rows, "ROWS_COMMITTED after the abort");
    expect_register(ROWS_SPILLED, expected.rows_spilled, "ROWS_SPILLED after the abort");
    expect_register(RUNS, expected.runs, "RUNS after the abort");
    expect_register(RECORDS_SENT, expected.records, "RECORDS_SENT after the abort");
    read_register(GROUPS_FILTERED, data);
    check(data <= expected.groups_filtered, $sformatf("query %0d GROUPS_FILTERED %0d after the abort, at most %0d", query,
                                                      data, expected.groups_filtered));
    expect_register(RX_BATCHES, expected.rows_committed == 0 ? 32'h0 : queries[query].batch_count,
                    "RX_BATCHES after the abort");
    if (expected.rows_committed != 0)
      for (int p = 0; p < 4; p++) begin
        expect_register(PARTITION_BASE + 16'(32 * p + 8), expected_partitions[4 * query + p].hits, $sformatf("HITS %0d after the abort", p));
        expect_register(PARTITION_BASE + 16'(32 * p + 12), expected_partitions[4 * query + p].inserts, $sformatf("INSERTS %0d after the abort", p));
      end
  endtask

  // Cause bits, windows and figures, before the query's own check clears STICKY_STATUS.
  task automatic link_wait_checks(input int query, input int eoq_index);
    tb_status_t  expected;
    logic [31:0] sticky;
    longint      wait_cycles = longint'(queries[query].link_wait);
    longint      up;
    longint      low, high;
    real         from_start, from_end;
    if (!link_wait_query(query)) return;
    link_wait_outcome(query, eoq_index);
    expected = expected_status[query];
    expect_register(LINK_WAIT, {8'h0, queries[query].link_wait}, "LINK_WAIT at the end of the query");
    read_register(STICKY_STATUS, sticky);
    check(sticky[13:12] == (((expected.status == STATUS_RX_LINK_WAIT) ? 2'b01 : (expected.status == STATUS_TX_LINK_WAIT) ? 2'b10 : 2'b00)
                            ^ ((link_plant == "cause_kept") ? 2'b10 : 2'b00)),
          $sformatf("query %0d STICKY_STATUS %h: link-wait bits 13:12 %b with status %0d", query, sticky, sticky[13:12], expected.status));
    up = (rx_up_cycle < 0) ? -1 : rx_up_cycle - arm_cycle;

    // rx wait
    if (expected.status == STATUS_RX_LINK_WAIT) begin
      low = wait_cycles - 1;
      high = wait_cycles + LINK_SYNC_ALLOWANCE;
      if (link_plant == "rx_wait_window") begin
        low += 2 * LINK_SYNC_ALLOWANCE;
        high += 2 * LINK_SYNC_ALLOWANCE;
      end
      check(abort_cycle >= arm_cycle + low && abort_cycle <= arm_cycle + high,
            $sformatf("query %0d: RX_LINK_WAIT %0d engine cycles after the ARM, expected %0d to %0d for LINK_WAIT %0d",
                      query, abort_cycle - arm_cycle, low, high, wait_cycles));
      check(up < 0 || up + LINK_SYNC_ALLOWANCE >= wait_cycles,
            $sformatf("query %0d: RX_LINK_WAIT although the rx link came up %0d cycles after the ARM, %0d before the expiry",
                      query, up, wait_cycles - up));
      $display("%t query %0d: RX_LINK_WAIT %0d engine cycles after the ARM (LINK_WAIT %0d), rx link %0s", $realtime, query,
               abort_cycle - arm_cycle, wait_cycles, (up < 0) ? "never up" : $sformatf("up at %0d", up));
      check_abort_figures(query, eoq_index);
    end
    if (expected.status == STATUS_RX_CLOCK_LOST && link_event(EVENT_RX_CLOCK_STOP_TRAINING, query) >= 0) begin
      check(wait_cycles == 0 || abort_cycle < arm_cycle + wait_cycles,
            $sformatf("query %0d: RX_CLOCK_LOST %0d cycles after the ARM, not before the rx wait's expiry", query, abort_cycle - arm_cycle));
      $display("%t query %0d: RX_CLOCK_LOST %0d engine cycles after the ARM, rx wait %0d", $realtime, query,
               abort_cycle - arm_cycle, wait_cycles);
      check_abort_figures(query, eoq_index);
    end

    // a link that came up, in time or late
    if (expected.status == 0 && (link_event(EVENT_RX_BOARD_LATE, query) >= 0)) begin
      check(up >= 0 && up >= board_start_cycle - arm_cycle,
            $sformatf("query %0d: rx link up at %0d, before the board started at %0d", query, up, board_start_cycle - arm_cycle));
      if (wait_cycles == 0)
        check(up > longint'(LINK_WAIT_RESET) + ((link_plant == "late_link_up") ? up : 0),
              $sformatf("query %0d: rx link up %0d cycles after the ARM, not after the reset wait of %0d", query, up, LINK_WAIT_RESET));
      else if (expected_alternative[query].present)
        check(up <= wait_cycles + LINK_SYNC_ALLOWANCE,
              $sformatf("query %0d: exact although the rx link came up %0d cycles after the expiry", query, up - wait_cycles));
      else
        check(up + LINK_SYNC_ALLOWANCE < wait_cycles - ((link_plant == "late_link_up") ? up : 0),
              $sformatf("query %0d: rx link up %0d cycles after the ARM, not inside LINK_WAIT %0d by the allowance", query, up, wait_cycles));
      $display("%t query %0d: rx link up %0d engine cycles after the ARM, %0d after the board started, LINK_WAIT %0d%0s",
               $realtime, query, up, up - (board_start_cycle - arm_cycle), wait_cycles,
               (wait_cycles == 0) ? "" : $sformatf(", %0d cycles before the expiry", wait_cycles - up));
    end
    if (expected_alternative[query].present)
      check(up >= 0 && up >= wait_cycles - EDGE_REACH && up <= wait_cycles + EDGE_REACH,
            $sformatf("query %0d: rx link up %0d cycles after the ARM, not within %0d of the expiry at %0d", query, up,
                      EDGE_REACH, wait_cycles));

    // tx wait and the frame rule
    if (query == frameless_query) begin
      check(eoq_index < 0, $sformatf("query %0d: its end-of-query frame (status %0d) reached the far end %0.1f us after the query had ended without it",
                                     query, (eoq_index < 0) ? 0 : received_eoq[eoq_index].status,
                                     (stale_frame_time - end_time) / 1000.0));
      check(u_egress.dead_first_start >= 0.0, $sformatf("query %0d: no egress batch reached the far end", query));
      from_start = (abort_time - u_egress.dead_first_start) / 20.0;
      from_end = (abort_time - u_egress.dead_first_end) / 20.0;
      if (expected.status == STATUS_TX_LINK_WAIT) begin
        if (link_plant == "tx_wait_window") wait_cycles += 4 * FAR_END_CYCLES;
        // The wait counts from the start of the first send, so it includes the batch's sending time.
        check(from_start >= wait_cycles - FAR_END_CYCLES && from_start <= wait_cycles + LINK_SYNC_ALLOWANCE + FAR_END_CYCLES,
              $sformatf("query %0d: TX_LINK_WAIT %0.0f engine cycles after the first batch's start column at the far end, expected %0d to %0d",
                        query, from_start, wait_cycles - FAR_END_CYCLES, wait_cycles + LINK_SYNC_ALLOWANCE + FAR_END_CYCLES));
        $display("%t query %0d: TX_LINK_WAIT %0.0f engine cycles after the first egress batch started at the far end, %0.0f after it ended (LINK_WAIT %0d)",
                 $realtime, query, from_start, from_end, wait_cycles);
      end else begin
        check(expected.status == STATUS_HOST_ABORT, $sformatf("query %0d: status %0d with a dead far end", query, expected.status));
        $display("%t query %0d: host abort %0.0f engine cycles after the first egress batch started at the far end (LINK_WAIT %0d)",
                 $realtime, query, from_start, wait_cycles);
        check(wait_cycles == 0 || from_start + FRAME_GIVE_UP_CYCLES > wait_cycles,
              $sformatf("query %0d: the abort ends before a running tx wait would expire, so the case shows nothing", query));
      end
      low = FRAME_GIVE_UP_CYCLES + ((link_plant == "frame_rule_end") ? 2 * FRAME_SEND_CYCLES : 0);
      high = low + FRAME_SEND_CYCLES;
      check(end_cycle >= abort_cycle + low && end_cycle <= abort_cycle + high,
            $sformatf("query %0d: the abort ended %0d engine cycles after it began, expected %0d to %0d by the frame rule",
                      query, end_cycle - abort_cycle, low, high));
      $display("%t query %0d: the abort ended %0d engine cycles after it began, with %0d batches seen by the far end",
               $realtime, query, end_cycle - abort_cycle, u_egress.dead_batches);
      check_abort_figures(query, eoq_index);
    end
  endtask

  // The board and the far end are made whole again for the next query.
  task automatic link_wait_after_query(input int query);
    int found;
    if (!link_wait_query(query)) return;
    if (link_event(EVENT_RX_LANE_SKEW, query) >= 0) u_board.remove_lane_lag();
    u_board.silent_lanes = '0;
    u_board.board_off = 1'b0;
    found = link_event(EVENT_RX_LANE_FAILED, query);
    if (found >= 0) repair_lane(query, events[found].argument);
  endtask

  // Planted faults of the link-wait checks
  function automatic bit link_wait_plant(input string plant);
    if (!(plant inside {"link_wait_register", "rx_wait_window", "abort_figures", "edge_outcome", "failed_lane",
                        "training_running", "late_link_up", "tx_wait_window", "frame_rule_end", "cause_kept", "xoff_hold"}))
      return 0;
    link_plant = plant;
    return 1;
  endfunction

  // QUERY SEQUENCE
  task automatic run_query(input int query);
    tb_query_t   item;
    int          eoq_before;
    int          record_first;
    int          record_count;
    bit          ok;
    logic [31:0] data;
    realtime     start;
    item = queries[query];
    $display("%t query %0d (id %h): %0d batches, expected status %0d", $realtime, query, item.id,
             item.batch_count, expected_status[query].status);

    wait_engine_ready($sformatf("engine ready before query %0d", query), ok);
    if (!ok) return;

    // register map case: steps while idle
    if (query_event_argument(EVENT_REGISTER_MAP, query, 0) & 1) register_map_idle(query);

    write_register(QUERY_ID, {24'h0, item.id});
    for (int p = 0; p < 4; p++) write_register(THRESHOLD + 16'(4 * p), item.threshold[p]);
    for (int p = 0; p < 4; p++)
      expect_register(THRESHOLD + 16'(4 * p), (item.threshold[p] > 1024) ? 32'd1024 : item.threshold[p], $sformatf("THRESHOLD %0d", p));
    write_having(query);

    if (query_event_argument(EVENT_FIRST_ACCESS, query, 0) & 8) reset_sram_before_arm(query);
    lane_timing_before_query(query);
    lane_slip_before_arm(query);
    trace_before_arm(query);

    link_wait_before_arm(query);
    u_sram.start_query(query);
    eoq_before = received_eoq.size();
    record_first = open_query_first;
    armed_query = query;
    poll_enable = poll_plusarg || query_event_argument(EVENT_HOST_POLL, query, 0) != 0;
    write_register(CONTROL, 32'h1);
    // The ARM clears the figure of the query before. No group can be judged before the
    // first batch is committed, so the next read must see 0.
    if (groups_filtered_held != 0) expect_register(GROUPS_FILTERED, 32'h0, "GROUPS_FILTERED right after the ARM");
    // register map case: refusals while active
    if (query_event_argument(EVENT_REGISTER_MAP, query, 0) & 2) register_map_active(query);
    lane_timing_after_arm(query);
    link_wait_after_arm(query);

    fork
      begin
        run_events(query);
        events_finished_query = query;
      end
    join_none

    // end of the query: its frame, or the engine reset and the sweep after it
    start = $realtime;
    while (received_eoq.size() == eoq_before && !(engine_reset_query == query && engine_ready)
           && !(frameless_query == query && end_cycle > arm_cycle)
           && $realtime - start < (query_timeout_us + link_wait_extra_us(query)) * 1000.0)
      repeat (100) @(posedge clk_usb);
    // The far end takes batches again once a frame on the wire at the end has passed, and
    // no frame of the ended query may come after it.
    if (frameless_query == query) begin
      repeat (200) @(posedge clk_usb);
      u_egress.receiver_dead = 1'b0;
      for (int cycle = 0; cycle < STALE_FRAME_WATCH_US * 100; cycle++) begin
        @(posedge clk_usb);
        if (received_eoq.size() > eoq_before && stale_frame_time < 0.0) stale_frame_time = $realtime;
      end
    end
    if (received_eoq.size() == eoq_before && engine_reset_query != query && !(frameless_query == query && end_cycle > arm_cycle)) begin
      check(0, $sformatf("query %0d: no end-of-query frame within %0d us", query, query_timeout_us + link_wait_extra_us(query)));
      read_register(STATUS, data);
      $display("STATUS %h at the time-out", data);
      finish_run();
    end
    while (events_finished_query != query) @(posedge clk_usb);

    wait_engine_ready($sformatf("engine ready after query %0d", query), ok);

    // register map case: causes before the query's own check
    if (query_event_argument(EVENT_REGISTER_MAP, query, 0) & 4) register_map_cause(query);
    link_wait_checks(query, (received_eoq.size() > eoq_before) ? eoq_before : -1);

    if (received_eoq.size() > eoq_before) begin
      record_count = received_record_count[eoq_before];
      record_first = received_record_first[eoq_before];
      check(received_eoq.size() == eoq_before + 1, $sformatf("query %0d: one end-of-query frame", query));
      check_query(query, eoq_before, record_first, record_count);
      report_rate(query, record_count);
    end else begin
      // no frame after an engine reset; close the receiver's record list here
      record_count = received_records.size() - open_query_first;
      open_query_first = received_records.size();
      check_query(query, -1, record_first, record_count);
    end
    // register map case: after the query
    if (query_event_argument(EVENT_REGISTER_MAP, query, 0) & 8) register_map_after(query);
    lane_timing_after_query(query);
    lane_slip_after_query(query);
    link_wait_after_query(query);
    trace_after_query(query);
    if (poll_enable)
      $display("%t polls up to query %0d: %0d accepted, %0d answered, %0d errors during the engine reset (%0d from the crossing), states seen %b",
               $realtime, query, poll_accepted, poll_responses, poll_reset_errors, poll_reset_crossing, poll_states);
    poll_enable = 1'b0;
  endtask

  // With +tb_dump the received batches and the drained elements are written in the
  // format of the expected files, for a diff against the model.
  function automatic void dump_received();
    int       fd;
    int       total;
    tb_slot_t slots[$];
    string    line;
    fd = $fopen({case_folder, "/received_batches.txt"}, "w");
    for (int q = 0; q < queries.size(); q++) begin
      $fdisplay(fd, "Q %02h", queries[q].id);
      total = 0;
      foreach (received_batches[i]) begin
        if (received_batches[i].query != q) continue;
        if (!received_batches[i].flags[FLAG_EOQ]) begin
          total += received_batches[i].records;
          $fdisplay(fd, "B %04h %03h %03h %08h", received_batches[i].sequence_number, received_batches[i].byte_count[11:0],
                    received_batches[i].records[11:0], total);
        end
        line = "";
        for (int b = 0; b < received_batches[i].byte_count; b++) begin
          line = {line, $sformatf("%02h", received_batch_bytes[received_batches[i].first_byte + b])};
          if (!received_batches[i].flags[FLAG_EOQ] && (b % 32 == 31 || b == received_batches[i].byte_count - 1)) begin
            $fdisplay(fd, "D %s", line);
            line = "";
          end
        end
        if (received_batches[i].flags[FLAG_EOQ]) $fdisplay(fd, "F %s", line);
      end
    end
    $fclose(fd);
    fd = $fopen({case_folder, "/drained_slots.txt"}, "w");
    for (int q = 0; q < queries.size(); q++) begin
      $fdisplay(fd, "Q %02h", queries[q].id);
      slots.delete();
      foreach (drained_slots[i]) if (drained_query[i] == q) slots.push_back(drained_slots[i]);
      slots.sort() with ({item.partition, item.slot});
      foreach (slots[i]) $fdisplay(fd, "T %0h %03h %08h", slots[i].partition, slots[i].slot, slots[i].key);
    end
    $fclose(fd);
  endfunction

  function automatic int first_completed_query();
    foreach (expected_status[q]) if (expected_status[q].status == 0) return q;
    return -1;
  endfunction

  function automatic int first_aborted_query_with_records();
    foreach (expected_status[q]) if (expected_status[q].status != 0 && expected_record_count[q] > 0) return q;
    return -1;
  endfunction

  // MAIN
  task automatic finish_run();
    if ($test$plusargs("tb_dump")) dump_received();
    if (planted_records_sent) check(0, "+tb_plant=records_sent found no aborted query with an end-of-query frame");
    if (planted_groups_filtered) check(0, "+tb_plant=groups_filtered_abort found no aborted query with an end-of-query frame");
    if (planted_having_settings) check(0, "+tb_plant=having_settings found no end-of-query frame");
    if (planted_records_sent_zero) check(0, "+tb_plant=records_sent_zero found no aborted query with a batch acknowledged early enough");
    if (planted_abort_state) check(0, "+tb_plant=abort_state found no host abort in the merge");
    $display("board: restarts %0d replays %0d timeouts %0d, return messages %0d good %0d dropped, sync losses %0d",
             board_restarts, board_replays, board_timeouts, u_board.messages_good, u_board.messages_dropped,
             u_board.return_sync_losses);
    $display("egress: batches %0d bad %0d duplicates %0d, sync losses %0d realignments %0d, corrupted messages %0d",
             egress_batches, egress_bad_batches, egress_duplicates, u_egress.sync_losses, u_egress.realignments,
             u_egress.corrupted_messages);
    $display("sram: writes %0d reads %0d unwritten reads %0d", u_sram.writes, u_sram.reads, u_sram.unwritten_reads);
    check(all_accepted == all_responses + bus_outstanding && bus_outstanding <= 1,
          $sformatf("%0d register requests accepted, %0d answered", all_accepted, all_responses));
    $display("register bus: %0d requests accepted, %0d answered, %0d polls", all_accepted, all_responses, poll_accepted);
    // USB host mode
    if (usb_host) begin
      $display("USB FIFO chip: %0d words to the FPGA, %0d to the host, %0d RXF# gaps, %0d TXE# gaps, %0d lost responses",
               u_usb_chip.words_to_fpga, u_usb_chip.words_to_host, u_usb_chip.rxf_gaps, u_usb_chip.txe_gaps, usb_lost_responses);
      check(u_usb_chip.words_to_fpga > 0 && u_usb_chip.words_to_host > 0 && u_usb_chip.rxf_gaps > 0 && u_usb_chip.txe_gaps > 0,
            "USB host mode carried words both ways with RXF# and TXE# gaps");
    end
    foreach (register_map_misses[what]) $display("register map miss: %s (%0d)", what, register_map_misses[what]);
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0 || checks_passed == 0) $fatal(1, "testbench failed");
    $finish;
  endtask

  initial begin
    string plant;
    int drift_ppm;
    int usb_ppm;
    int rows;
    bit ok;
    logic [31:0] data;
    bit error;

    check_names = $test$plusargs("check_names");
    if (!$value$plusargs("case=%s", case_folder)) begin
      $display("FAIL no +case=FOLDER");
      $fatal(1, "no case");
    end
    ok = read_stimulus({case_folder, "/stimulus.txt"});
    ok = ok && read_expected(case_folder);
    if (!ok) begin
      check(0, "case files");
      finish_run();
    end

    // A planted fault shows that the scoreboard catches a wrong record, status, slot or batch.
    if ($value$plusargs("tb_plant=%s", plant)) begin
      if (plant == "record" && expected_records.size() > 0) expected_records[expected_records.size() / 2].sum[0] ^= 1'b1;
      else if (plant == "status") expected_status[0].status ^= 8'h01;
      else if (plant == "partition" && first_completed_query() >= 0) expected_partitions[4 * first_completed_query()].hits += 1;
      else if (plant == "slot" && expected_slots.size() > 0) expected_slots[expected_slots.size() / 2].key[0] ^= 1'b1;
      else if (plant == "batch" && expected_batch_bytes.size() > 0) expected_batch_bytes[expected_batch_bytes.size() / 2] ^= 8'h01;
      else if (plant == "records_sent") planted_records_sent = 1'b1;
      else if (plant == "groups_filtered" && first_completed_query() >= 0) expected_status[first_completed_query()].groups_filtered += 1;
      else if (plant == "groups_filtered_abort") planted_groups_filtered = 1'b1;
      else if (plant == "having_settings") planted_having_settings = 1'b1;
      else if (plant == "having_register") planted_having_register = 1'b1;
      else if (plant == "records_sent_zero") planted_records_sent_zero = 1'b1;
      else if (plant == "record_prefix" && first_aborted_query_with_records() >= 0)
        expected_records[expected_record_first[first_aborted_query_with_records()]].sum[0] ^= 1'b1;
      else if (plant == "abort_state") planted_abort_state = 1'b1;
      else if (plant == "monitor") monitor_plant = 1'b1;
      else if (plant == "training_centre" && lane_timing_given) training_plant = 1'b1;
      else if (plant == "trace_alignment" && global_event_argument(EVENT_TRACE, -1) >= 0) trace_plant = 1'b1;
      else if (link_wait_plant(plant)) ;
      else if (plant == "resend_overlap" && global_event_argument(EVENT_FAR_END_NAK_FIRST, 0) != 0) u_egress.overlap_plant = 1'b1;
      else if (plant == "lanes_abort_margin" && global_event_argument(EVENT_ABORT_ON_LANES, -1) >= 0) lanes_abort_margin = 1000;
      else if (plant == "reset_cut" && global_event_argument(EVENT_ABORT_ON_LANES, -1) >= 0) reset_cut_plant = 1'b1;
      else begin
        check(0, $sformatf("unknown or unusable +tb_plant=%s", plant));
        finish_run();
      end
      $display("planted fault: %s", plant);
    end
    setup_lane_timing();
    poll_plusarg = $test$plusargs("host_poll");
    usb_host = $test$plusargs("usb_host") || global_event_argument(EVENT_USB_HOST, 0) != 0;
    // The chip model draws no random number in direct mode, so the other random streams
    // of a case stay as they were without it.
    u_usb_chip.gaps = usb_host;
    if (usb_host) $display("register accesses through the USB FIFO chip model and usb_fifo_bridge");
    rows = row_key.size();
    if (!$value$plusargs("query_timeout_us=%d", query_timeout_us)) query_timeout_us = 3000 + rows / 4;
    if (!$value$plusargs("timeout_us=%d", total_timeout_us))
      total_timeout_us = 1000 + queries.size() * (query_timeout_us + 4000) + link_wait_extra_total_us();

    drift_ppm = global_event_argument(EVENT_DRIFT, 0);
    rx_half_period = 10.0 / 3.0 * (1.0 + drift_ppm * 1.0e-6);
    // In poll mode clk_usb slides against clk_engine, so that requests meet the engine
    // reset and the abort at every phase of the register crossing.
    if (!$value$plusargs("usb_ppm=%d", usb_ppm)) usb_ppm = (poll_plusarg || global_event_argument(EVENT_HOST_POLL, 0) != 0) ? 71 : 0;
    usb_half_period = 5.0 * (1.0 + usb_ppm * 1.0e-6);
    $display("case %s: %0d queries, %0d batches, %0d rows, %0d events, rx drift %0d ppm, usb drift %0d ppm",
             case_folder, queries.size(), batches.size(), rows, events.size(), drift_ppm, usb_ppm);

    fork
      begin
        #(total_timeout_us * 1000.0);
        check(0, $sformatf("watchdog: run exceeded %0d us", total_timeout_us));
        finish_run();
      end
    join_none

    // reset, asserted after time zero so that asynchronous resets see an edge
    #1;
    board_reset_n = 1'b0;
    engine_pll_locked = 1'b0;
    rx_pll_locked = 1'b0;
    tx_pll_locked = 1'b0;
    clocks_running = 1'b1;
    // The port is judged only once the reset has had clock edges to act on, because
    // registers without an edge on their asynchronous reset keep their initial value
    // until the first clock edge in simulation.
    repeat (3) @(posedge clk_sram);
    sram_model_active = 1'b1;
    #200;
    engine_pll_locked = 1'b1;
    rx_pll_locked = 1'b1;
    tx_pll_locked = 1'b1;
    #300;
    board_reset_n = 1'b1;
    board_reset_released = 1'b1;
    repeat (20) @(posedge clk_engine);
    x_check = 1'b1;

    // bridge
    expect_register(BRIDGE_ID, BRIDGE_ID_RESET, "BRIDGE_ID");
    bus_access(1'b0, UNMAPPED, '0, data, error);
    check(error && data == 0, "unmapped address reads 0 with response_error");
    wait_engine_ready("engine ready after reset", ok);
    expect_register(ENGINE_ID, ENGINE_ID_RESET, "ENGINE_ID");

    for (int q = 0; q < queries.size(); q++) run_query(q);

    check(received_eoq.size() <= queries.size(), "no end-of-query frame beyond the queries");
    finish_run();
  end

endmodule
