// Four-state idle run of the core from board reset, with every output checked for x or z.
`timescale 1ns / 1ps
module tb_fourstate;

  // CLOCKS
  // Periods of the top-level testbench: engine 50 MHz, words 150 MHz, USB 100 MHz.
  reg clk_engine = 1'b0;
  reg clk_rx_word = 1'b0;
  reg clk_tx_word = 1'b0;
  reg clk_sram = 1'b0;
  reg clk_usb = 1'b0;
  reg clocks_running = 1'b0;

  initial forever #10.0 if (clocks_running) clk_engine = ~clk_engine; else #10.0;
  initial forever #3.333 if (clocks_running) clk_rx_word = ~clk_rx_word; else #3.333;
  initial forever #3.334 if (clocks_running) clk_tx_word = ~clk_tx_word; else #3.334;
  initial forever #3.332 if (clocks_running) clk_sram = ~clk_sram; else #3.332;
  initial forever #5.0 if (clocks_running) clk_usb = ~clk_usb; else #5.0;

  // INPUTS
  // The links and the bus stay idle, and the SRAM data bus reads 0.
  reg board_reset_n = 1'b1;
  reg engine_pll_locked = 1'b1;
  reg rx_pll_locked = 1'b1;
  reg tx_pll_locked = 1'b1;
  reg [31:0] rx_lane_word = 32'd0;
  reg [3:0] tx_return_samples = 4'd0;
  reg [35:0] sram_data_in = 36'd0;
  reg request_valid = 1'b0;
  reg request_write = 1'b0;
  reg [15:0] request_address = 16'd0;
  reg [31:0] request_data = 32'd0;

  // OUTPUTS
  wire rx_return_bit;
  wire [55:0] rx_lane_delay;
  wire [15:0] tx_lane_word;
  wire [20:0] sram_address;
  wire [35:0] sram_data_out;
  wire sram_data_enable;
  wire sram_write_n;
  wire sram_advance_n;
  wire sram_enable_n;
  wire request_ready;
  wire response_valid;
  wire [31:0] response_data;
  wire response_error;
  wire usb_domain_reset_n;
  wire engine_ready;
  wire query_active;
  wire trigger_out;

  groupby_core u_core (
    .clk_engine(clk_engine), .clk_rx_word(clk_rx_word), .clk_tx_word(clk_tx_word),
    .clk_sram(clk_sram), .clk_usb(clk_usb),
    .board_reset_n(board_reset_n), .engine_pll_locked(engine_pll_locked),
    .rx_pll_locked(rx_pll_locked), .tx_pll_locked(tx_pll_locked),
    .rx_lane_word(rx_lane_word), .rx_return_bit(rx_return_bit), .rx_lane_delay(rx_lane_delay),
    .tx_lane_word(tx_lane_word), .tx_return_samples(tx_return_samples),
    .sram_address(sram_address), .sram_data_out(sram_data_out), .sram_data_enable(sram_data_enable),
    .sram_write_n(sram_write_n), .sram_advance_n(sram_advance_n), .sram_enable_n(sram_enable_n),
    .sram_data_in(sram_data_in),
    .request_valid(request_valid), .request_ready(request_ready), .request_write(request_write),
    .request_address(request_address), .request_data(request_data),
    .response_valid(response_valid), .response_data(response_data), .response_error(response_error),
    .usb_domain_reset_n(usb_domain_reset_n),
    .engine_ready(engine_ready), .query_active(query_active), .trigger_out(trigger_out)
  );

  // CHECK
  // Control outputs must be known on every edge of the fastest clock once checking
  // starts. Data outputs are judged only while their qualifier is asserted, because
  // an idle SRAM data bus or register response carries no meaning.
  localparam SIGNALS = 27;
  integer settle_cycles;
  integer idle_cycles;
  integer engine_cycle = 0;
  integer failures = 0;
  integer last_unknown = -1;
  integer unknown_count [0:SIGNALS-1];
  integer first_unknown [0:SIGNALS-1];
  reg [8*20-1:0] signal_name [0:SIGNALS-1];
  reg checking = 1'b0;
  reg released = 1'b0;
  integer s;
  integer lane;

  initial
    for (s = 0; s < SIGNALS; s = s + 1) begin
      unknown_count[s] = 0;
      first_unknown[s] = -1;
    end

  task automatic check_output(input integer index, input [8*20-1:0] name, input qualified, input [35:0] value);
    begin
      signal_name[index] = name;
      if (qualified !== 1'b0 && ^value === 1'bx) begin
        if (unknown_count[index] == 0) first_unknown[index] = engine_cycle;
        unknown_count[index] = unknown_count[index] + 1;
        failures = failures + 1;
      end
    end
  endtask

  wire [172:0] all_outputs = {rx_return_bit, rx_lane_delay, tx_lane_word, sram_address, sram_data_out, sram_data_enable,
                              sram_write_n, sram_advance_n, sram_enable_n, request_ready, response_valid,
                              response_data, response_error, usb_domain_reset_n, engine_ready,
                              query_active, trigger_out};

  always @(posedge clk_engine) if (released) engine_cycle <= engine_cycle + 1;

  always @(clk_sram) if (released && ^all_outputs === 1'bx) last_unknown = engine_cycle;

  always @(clk_sram) if (checking) begin
    // control
    check_output(0, "rx_return_bit", 1'b1, rx_return_bit);
    check_output(1, "tx_lane_word[3:0]", 1'b1, tx_lane_word[3:0]);
    check_output(2, "tx_lane_word[7:4]", 1'b1, tx_lane_word[7:4]);
    check_output(3, "tx_lane_word[11:8]", 1'b1, tx_lane_word[11:8]);
    check_output(4, "tx_lane_word[15:12]", 1'b1, tx_lane_word[15:12]);
    check_output(5, "sram_data_enable", 1'b1, sram_data_enable);
    check_output(6, "sram_write_n", 1'b1, sram_write_n);
    check_output(7, "sram_advance_n", 1'b1, sram_advance_n);
    check_output(8, "sram_enable_n", 1'b1, sram_enable_n);
    check_output(9, "request_ready", 1'b1, request_ready);
    check_output(10, "response_valid", 1'b1, response_valid);
    check_output(11, "response_error", 1'b1, response_error);
    check_output(12, "usb_domain_reset_n", 1'b1, usb_domain_reset_n);
    check_output(13, "engine_ready", 1'b1, engine_ready);
    check_output(14, "query_active", 1'b1, query_active);
    check_output(15, "trigger_out", 1'b1, trigger_out);
    for (lane = 0; lane < 8; lane = lane + 1)
      check_output(19 + lane, {"rx_lane_delay[", 8'd48 + lane[7:0], "]"}, 1'b1, rx_lane_delay[lane*7 +: 7]);

    // qualified data
    check_output(16, "sram_address", !sram_enable_n, sram_address);
    check_output(17, "sram_data_out", sram_data_enable, sram_data_out);
    check_output(18, "response_data", response_valid, response_data);
  end

  // BAD INPUT
  // +inject=NAME forces that output to x halfway through the idle run, to show the check fails.
  reg [8*32-1:0] inject;

  // RESET AND RUN
  initial begin
    if (!$value$plusargs("settle=%d", settle_cycles)) settle_cycles = 0;
    if (!$value$plusargs("idle=%d", idle_cycles)) idle_cycles = 4000;
    if (!$value$plusargs("inject=%s", inject)) inject = "";

    // Reset is asserted after time zero, so asynchronous resets see an edge.
    #1;
    board_reset_n = 1'b0;
    engine_pll_locked = 1'b0;
    rx_pll_locked = 1'b0;
    tx_pll_locked = 1'b0;
    clocks_running = 1'b1;
    #200;
    engine_pll_locked = 1'b1;
    rx_pll_locked = 1'b1;
    tx_pll_locked = 1'b1;
    #300;
    @(negedge clk_engine);
    board_reset_n = 1'b1;
    released = 1'b1;

    repeat (settle_cycles) @(posedge clk_engine);
    checking = 1'b1;
    repeat (idle_cycles / 2) @(posedge clk_engine);
    if (inject == "trigger_out") force trigger_out = 1'bx;
    if (inject == "sram_enable_n") force sram_enable_n = 1'bz;
    if (inject == "tx_lane_word") force tx_lane_word[9] = 1'bx;
    if (inject == "rx_lane_delay") force rx_lane_delay[23] = 1'bx;
    repeat (4) @(posedge clk_engine);
    release trigger_out;
    release sram_enable_n;
    release tx_lane_word[9];
    release rx_lane_delay[23];
    repeat (idle_cycles - idle_cycles / 2 - 4) @(posedge clk_engine);

    for (s = 0; s < SIGNALS; s = s + 1)
      if (unknown_count[s] != 0)
        $display("FAIL %0s unknown in %0d samples, first at engine cycle %0d after reset",
                 signal_name[s], unknown_count[s], first_unknown[s]);
    $display("last unknown output bit, idle data buses included, at engine cycle %0d after reset, checked from cycle %0d to %0d",
             last_unknown, settle_cycles, settle_cycles + idle_cycles);
    $display("outputs: engine_ready=%b query_active=%b usb_domain_reset_n=%b sram_enable_n=%b request_ready=%b",
             engine_ready, query_active, usb_domain_reset_n, sram_enable_n, request_ready);
    $display("rx_lane_delay codes, lane 7 first: %0d %0d %0d %0d %0d %0d %0d %0d",
             rx_lane_delay[55:49], rx_lane_delay[48:42], rx_lane_delay[41:35], rx_lane_delay[34:28],
             rx_lane_delay[27:21], rx_lane_delay[20:14], rx_lane_delay[13:7], rx_lane_delay[6:0]);
    if (failures == 0)
      $display("PASS four-state idle run, no unknown output");
    else
      $display("FAIL four-state idle run, %0d unknown output samples", failures);
    $finish;
  end

endmodule
