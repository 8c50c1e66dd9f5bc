// Self-test of the testbench models: coding, traffic-board loopback and SRAM latency.

module tb_model_selftest;
  import tb_link_pkg::*;
  import tb_state_pkg::*;

  // CLOCKS
  logic clk_word = 1'b0;
  logic clk_sram = 1'b0;
  always #(10.0 / 3.0) clk_word = ~clk_word;
  initial begin
    #1.1;
    forever #(10.0 / 3.0) clk_sram = ~clk_sram;
  end

  // LOOPBACK
  logic [7:0][3:0] lane_word;
  logic [0:0]      return_samples;
  logic            arm = 1'b0;
  logic [7:0]      arm_query_id = 8'h00;
  logic            link_up;

  tb_traffic_board u_board (
    .clk        (clk_word),
    .lane_word  (lane_word),
    .return_bit (return_samples[0]));

  tb_link_receiver #(.LANES(8), .SAMPLES(1), .INGRESS(1'b1)) u_receiver (
    .clk            (clk_word),
    .lane_word      (lane_word),
    .return_samples (return_samples),
    .arm            (arm),
    .arm_query_id   (arm_query_id),
    .link_up        (link_up));

  // EGRESS RECEIVER UNDER A SCRIPTED SENDER
  logic [3:0][3:0] egress_word = '0;
  logic [3:0]      egress_samples;
  logic            egress_link_up;
  bit              egress_bits [4][$];
  bit              egress_disparity [4];
  int              egress_skew [4] = '{2, 0, 3, 1};
  logic [8:0]      egress_symbols [$];         // columns of four, lane 0 first
  logic [31:0]     egress_messages [$];        // {type, sequence, crc} of good return messages
  bit              egress_blank = 1'b0;        // lanes held at 0, as during a tx reset

  tb_link_receiver #(.LANES(4), .SAMPLES(4), .INGRESS(1'b0)) u_egress (
    .clk            (clk_word),
    .lane_word      (egress_word),
    .return_samples (egress_samples),
    .arm            (1'b0),
    .arm_query_id   (8'h00),
    .link_up        (egress_link_up));

  initial
    for (int l = 0; l < 4; l++) begin
      egress_disparity[l] = 1'b0;
      for (int s = 0; s < egress_skew[l]; s++) egress_bits[l].push_back(1'b0);
    end

  always @(posedge clk_word) begin
    logic [9:0] code;
    logic [10:0] encoded;
    logic [8:0] symbol;
    while (egress_bits[0].size() < 8) begin
      for (int l = 0; l < 4; l++) begin
        symbol = (egress_symbols.size() > 0) ? egress_symbols.pop_front() : SYMBOL_COMMA;
        encoded = encode_8b10b(symbol, egress_disparity[l]);
        egress_disparity[l] = encoded[10];
        code = encoded[9:0];
        for (int b = 0; b < 10; b++) egress_bits[l].push_back(code[b]);
      end
    end
    for (int l = 0; l < 4; l++)
      for (int b = 0; b < 4; b++) egress_word[l][b] <= egress_blank ? 1'b0 : egress_bits[l].pop_front();
  end

  // return pair of the egress receiver, one sample in four
  logic [9:0]  return_window = '0;
  int          return_count = 0;
  bit          return_aligned = 1'b0;
  logic [7:0]  return_message [$];
  decode_entry_t return_table [1024];
  initial build_decode_table(return_table);

  always @(posedge clk_word) begin
    return_window = {egress_samples[2], return_window[9:1]};
    if (return_window == COMMA_MINUS || return_window == COMMA_PLUS) begin
      return_aligned = 1'b1;
      return_count = 0;
      return_message.delete();
    end else if (return_aligned && return_count == 9) begin
      return_count = 0;
      return_message.push_back(return_table[return_window][7:0]);
      if (return_message.size() == 4) begin
        if (message_crc(return_message[0], {return_message[1], return_message[2]}) == return_message[3])
          egress_messages.push_back({return_message[0], return_message[1], return_message[2], return_message[3]});
        return_message.delete();
      end
    end else if (return_aligned) return_count++;
  end

  function automatic void egress_batch(input logic [15:0] sequence_number, input logic [7:0] flags,
                                       input logic [7:0] epoch, input logic [7:0] payload [$], input bit corrupt);
    logic [7:0] bytes [$];
    logic [31:0] crc;
    logic [15:0] count;
    count = 16'(payload.size());
    bytes = '{sequence_number[7:0], sequence_number[15:8], 8'h00, flags, count[7:0], count[15:8], epoch, 8'h00};
    foreach (payload[i]) bytes.push_back(payload[i]);
    while (bytes.size() % 4 != 0) bytes.push_back(8'h00);
    crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) crc = crc32_byte(crc, bytes[i]);
    crc = ~crc;
    if (corrupt) bytes[9] = ~bytes[9];
    for (int l = 0; l < 4; l++) egress_symbols.push_back(SYMBOL_START);
    foreach (bytes[i]) egress_symbols.push_back({1'b0, bytes[i]});
    for (int l = 0; l < 4; l++) egress_symbols.push_back(SYMBOL_END);
    egress_symbols.push_back({1'b0, count[7:0]});
    egress_symbols.push_back({1'b0, count[15:8]});
    for (int b = 0; b < 4; b++) egress_symbols.push_back({1'b0, crc[8 * b +: 8]});
    egress_symbols.push_back(9'h000);
    egress_symbols.push_back(9'h000);
    for (int i = 0; i < 8; i++) egress_symbols.push_back(SYMBOL_COMMA);
  endfunction

  function automatic void push_hex(ref logic [7:0] payload [$], input string text);
    int value;
    for (int i = 0; i + 1 < text.len(); i += 3) begin
      void'($sscanf(text.substr(i, i + 1), "%h", value));
      payload.push_back(8'(value));
    end
  endfunction

  // Expected failures are counted and then taken back, so the self-test stays clean.
  int failures_mark;
  int printed_mark;

  function automatic void expect_failures_begin();
    failures_mark = checks_failed;
    printed_mark = failures_printed;
    failures_printed = 1000;
  endfunction

  function automatic void expect_failures_end(input int count, input string what);
    int seen = checks_failed - failures_mark;
    checks_failed = failures_mark;
    failures_printed = printed_mark;
    check(seen == count, $sformatf("%s: %0d receiver failures, %0d expected", what, seen, count));
  endfunction

  task automatic check_egress_receiver();
    logic [7:0]  payload [$];
    tb_record_t  records [$];
    logic [31:0] key;
    int          acks;
    int          naks;
    int          malformed;
    repeat (100) @(posedge clk_word);
    check(egress_link_up, "egress receiver aligned on idle commas");

    // RESTART batch of worked examples and 155 short records, 1,023 bytes; a corrupted
    // batch, its replay and a duplicate; the frame
    push_hex(payload, "01 00 10 fe ff ff ff");
    records.push_back({32'h0000_1000, 32'd1, -64'sd2, 32'hFFFF_FFFE, 32'hFFFF_FFFE});
    push_hex(payload, "05 34 02 fb ff ff ff 07 00 00 00");
    records.push_back({32'h0000_1234, 32'd2, 64'sd2, 32'hFFFF_FFFB, 32'd7});
    push_hex(payload, "09 34 12 d4 fe ff ff 00 94 35 77 64 00 00 00");
    records.push_back({32'h0000_2468, 32'd3, 64'sd1999999800, 32'hFFFF_FED4, 32'h7735_9400});
    push_hex(payload, "0b 00 00 00 01 fe ff ff ff 05 00 00 00 ff ff ff ff");
    records.push_back({32'h0100_2468, 32'd3, 64'sd2, 32'hFFFF_FFFE, 32'd5});
    push_hex(payload, "fc ab ff ff ff ff 00 00 00 80 00 00 00 80 00 00 00 80 01 00 00 80");
    records.push_back({32'h0100_2513, 32'hFFFF_FFFF, 64'h8000_0000_8000_0000, 32'h8000_0000, 32'h8000_0000});
    push_hex(payload, "9f 67 45 23 01 e8 03 00 00 00 80 ff ff ff 7f 00 f8 de ba d0 01");
    records.push_back({32'h0223_6A7A, 32'd1000, 64'sd1995999999999, 32'h8000_0000, 32'h7FFF_FFFF});
    key = 32'h0223_6A7A;
    for (int i = 1; i <= 155; i++) begin
      payload.push_back(8'h00);
      payload.push_back(8'h01);
      for (int b = 0; b < 4; b++) payload.push_back(b == 0 ? 8'(i) : 8'h00);
      key++;
      records.push_back({key, 32'd1, 64'(i), 32'(i), 32'(i)});
    end
    check(payload.size() == 1023, $sformatf("self-test batch of %0d bytes", payload.size()));
    egress_batch(16'd0, 8'h04, 8'h05, payload, 1'b0);
    payload.delete();
    push_hex(payload, "03 00 00 00 03 05 00 00 00 0c 01 04 01 00 00 00 04 00 00 00 05 00 00 00");
    records.push_back({32'h0300_0000, 32'd1, 64'sd5, 32'd5, 32'd5});
    records.push_back({32'h0300_0001, 32'd4, 64'sd10, 32'd1, 32'd4});
    egress_batch(16'd1, 8'h00, 8'h05, payload, 1'b1);
    egress_batch(16'd1, 8'h00, 8'h05, payload, 1'b0);
    egress_batch(16'd1, 8'h00, 8'h05, payload, 1'b0);
    payload.delete();
    for (int b = 0; b < 48; b++) payload.push_back(b == 4 ? 8'h46 : b == 8 ? 8'd163 : 8'h00);
    egress_batch(16'd2, 8'h02, 8'h05, payload, 1'b0);
    repeat (9000) @(posedge clk_word);

    check(received_records.size() == 163, $sformatf("egress receiver: %0d of 163 records", received_records.size()));
    for (int i = 0; i < 163 && i < received_records.size(); i++)
      check(received_records[i] == records[i], $sformatf("egress record %0d: %h, expected %h", i, received_records[i], records[i]));
    check(received_eoq.size() == 1 && received_eoq[0].rows_committed == 32'h46, "egress end-of-query frame");
    check(egress_duplicates == 1 && egress_bad_batches == 1, $sformatf("egress duplicates %0d bad %0d", egress_duplicates, egress_bad_batches));
    check(u_egress.replays_compared == 1, $sformatf("egress replays compared %0d", u_egress.replays_compared));
    acks = 0;
    naks = 0;
    foreach (egress_messages[i]) begin
      if (egress_messages[i][27:24] == KIND_ACK && egress_messages[i][30:28] == 3'd5) acks++;
      if (egress_messages[i][27:24] == KIND_NAK && egress_messages[i][23:8] == 16'd1) naks++;
    end
    check(acks >= 3 && naks == 1, $sformatf("egress return messages: %0d ACK, %0d NAK(1) of %0d", acks, naks, egress_messages.size()));

    // aborted query: a record batch in epoch 6, a sync loss, then the frame as the
    // RESTART batch of epoch 0, which a receiver without sync loss would take as stale
    payload.delete();
    push_hex(payload, "01 00 10 fe ff ff ff 05 34 02 fb ff ff ff 07 00 00 00 09 34 12 d4 fe ff ff 00 94 35 77 64 00 00 00");
    egress_batch(16'd0, 8'h04, 8'h06, payload, 1'b0);
    repeat (1500) @(posedge clk_word);
    egress_blank = 1'b1;
    repeat (40) @(posedge clk_word);
    egress_blank = 1'b0;
    payload.delete();
    for (int b = 0; b < 48; b++) payload.push_back(b == 0 ? 8'h0B : 8'h00);
    egress_batch(16'd0, 8'h06, 8'h00, payload, 1'b0);
    repeat (3000) @(posedge clk_word);
    check(received_eoq.size() == 2 && received_eoq[1].status == 8'h0B, "aborted query frame after a sync loss");
    check(received_record_count.size() == 2 && received_record_count[1] == 3, "aborted query keeps its delivered records");
    for (int i = 0; i < 3 && 163 + i < received_records.size(); i++)
      check(received_records[163 + i] == records[i], $sformatf("aborted query record %0d", i));
    check(u_egress.sync_losses == 1, $sformatf("egress sync losses %0d", u_egress.sync_losses));

    // faults the receiver must report: reserved header bits, a record past the byte
    // count, a first record that is not absolute after a batch closed too early, and
    // a records-sent figure inside a batch
    malformed = u_egress.malformed_records;
    expect_failures_begin();
    payload.delete();
    push_hex(payload, "10 05 01 00 00 00");
    egress_batch(16'd1, 8'h00, 8'h00, payload, 1'b0);
    payload.delete();
    push_hex(payload, "00 05 01 02");
    egress_batch(16'd2, 8'h00, 8'h00, payload, 1'b0);
    payload.delete();
    push_hex(payload, "00 09 01 00 00 00 00 01 02 00 00 00");
    egress_batch(16'd3, 8'h00, 8'h00, payload, 1'b0);
    payload.delete();
    push_hex(payload, "00 05 03 00 00 00");
    egress_batch(16'd4, 8'h00, 8'h00, payload, 1'b0);
    payload.delete();
    for (int b = 0; b < 48; b++) payload.push_back(b == 8 ? 8'h01 : 8'h00);
    egress_batch(16'd5, 8'h02, 8'h00, payload, 1'b0);
    repeat (3000) @(posedge clk_word);
    expect_failures_end(5, "malformed egress records");
    check(u_egress.malformed_records == malformed + 2, $sformatf("malformed records %0d", u_egress.malformed_records - malformed));
    check(received_eoq.size() == 3, "end-of-query frame after the malformed records");

    received_records.delete();
    received_eoq.delete();
    received_record_first.delete();
    received_record_count.delete();
    open_query_first = 0;
  endtask

  // SRAM UNDER A CORE-LIKE DRIVER
  logic [20:0] sram_address = '0;
  logic [35:0] sram_data_out = '0;
  logic        sram_data_enable = 1'b0;
  logic        sram_write_n = 1'b1;
  logic        sram_advance_n = 1'b0;
  logic        sram_enable_n = 1'b1;
  logic [35:0] sram_data_in;
  logic [35:0] sram_sampled;                // what a core flop takes on each edge

  always @(posedge clk_sram) sram_sampled <= sram_data_in;

  tb_sram_model #(.WRITE_DATA_DELAY(2), .READ_LATENCY(6)) u_sram (
    .clk         (clk_sram),
    .address     (sram_address),
    .data_out    (sram_data_out),
    .data_enable (sram_data_enable),
    .write_n     (sram_write_n),
    .advance_n   (sram_advance_n),
    .enable_n    (sram_enable_n),
    .data_in     (sram_data_in),
    .active      (1'b1));

  // CODING CHECKS
  task automatic check_coding();
    logic [7:0]    message [9];
    logic [31:0]   crc;
    logic [7:0]    crc8;
    logic          disparity;
    logic [9:0]    code;
    logic [10:0]   encoded;
    decode_entry_t table_check [1024];
    int            run_length;
    bit            last_bit;
    bit            stream[$];
    int            comma_hits;
    int            conflicts;
    logic [8:0]    symbol;
    string         text;
    int            fd;
    int            length;
    logic [31:0]   expected_crc;
    logic [7:0]    data_bytes [$];
    int            vectors;

    // known answers: CRC-32 and CRC-8/SMBUS of "123456789"
    text = "123456789";
    crc = 32'hFFFF_FFFF;
    crc8 = 8'h00;
    for (int i = 0; i < 9; i++) begin
      crc = crc32_byte(crc, text[i]);
      crc8 = crc8_byte(crc8, text[i]);
    end
    check(~crc == 32'hCBF4_3926, $sformatf("CRC-32 check value %h", ~crc));
    check(crc8 == 8'hF4, $sformatf("CRC-8 check value %h", crc8));

    // CRC-32 against vectors from Python zlib.crc32
    if ($value$plusargs("crc_vectors=%s", text)) begin
      fd = $fopen(text, "r");
      check(fd != 0, "CRC vector file opens");
      vectors = 0;
      while (fd != 0 && !$feof(fd)) begin
        if ($fscanf(fd, "%h %h", length, expected_crc) != 2) break;
        if (vectors == 0 && $test$plusargs("selftest_plant")) expected_crc ^= 32'h1;
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < length; i++) begin
          void'($fscanf(fd, "%h", symbol));
          crc = crc32_byte(crc, symbol[7:0]);
        end
        check(~crc == expected_crc, $sformatf("CRC-32 of a %0d-byte vector %h, zlib %h", length, ~crc, expected_crc));
        vectors++;
      end
      if (fd != 0) $fclose(fd);
      check(vectors > 0, "CRC vectors read");
    end else check(0, "no +crc_vectors file");

    // known 8b/10b codes, written abcdei fghj
    disparity = 1'b0;
    encoded = encode_8b10b({1'b1, 8'hBC}, disparity);
    disparity = encoded[10];
    code = encoded[9:0];
    check(code == COMMA_MINUS && disparity == 1'b1, "K28.5 from RD-");
    encoded = encode_8b10b({1'b1, 8'hBC}, disparity);
    disparity = encoded[10];
    code = encoded[9:0];
    check(code == COMMA_PLUS && disparity == 1'b0, "K28.5 from RD+");
    disparity = 1'b0;
    encoded = encode_8b10b({1'b0, 8'h00}, disparity);
    disparity = encoded[10];
    code = encoded[9:0];
    check(code == reverse_10(10'b100111_0100) && disparity == 1'b0, "D0.0 from RD-");
    disparity = 1'b1;
    encoded = encode_8b10b({1'b0, 8'h00}, disparity);
    disparity = encoded[10];
    code = encoded[9:0];
    check(code == reverse_10(10'b011000_1011) && disparity == 1'b1, "D0.0 from RD+");
    disparity = 1'b0;
    encoded = encode_8b10b({1'b0, 8'hB5}, disparity);
    disparity = encoded[10];
    code = encoded[9:0];
    check(code == reverse_10(10'b101010_1010), "D21.5");
    disparity = 1'b0;
    encoded = encode_8b10b({1'b0, 8'hF1}, disparity);
    disparity = encoded[10];
    code = encoded[9:0];
    check(code == reverse_10(10'b100011_0111), "D17.7 alternate from RD-");
    disparity = 1'b1;
    encoded = encode_8b10b({1'b0, 8'hEB}, disparity);
    disparity = encoded[10];
    code = encoded[9:0];
    check(code == reverse_10(10'b110100_1000), "D11.7 alternate from RD+");
    disparity = 1'b0;
    encoded = encode_8b10b({1'b1, 8'hFB}, disparity);
    disparity = encoded[10];
    code = encoded[9:0];
    check(code == reverse_10(10'b110110_1000) && disparity == 1'b0, "K27.7 from RD-");

    // every code is balanced or corrects the disparity, and decodes to one symbol only
    conflicts = 0;
    for (int i = 0; i < 1024; i++) table_check[i] = '0;
    for (int s = 0; s < 259; s++)
      for (int rd = 0; rd < 2; rd++) begin
        symbol = (s < 256) ? {1'b0, 8'(s)} : (s == 256) ? SYMBOL_COMMA : (s == 257) ? SYMBOL_START : SYMBOL_END;
        disparity = rd[0];
        encoded = encode_8b10b(symbol, disparity);
        disparity = encoded[10];
        code = encoded[9:0];
        if (rd == 0 && !(ones(code, 10) == 5 || ones(code, 10) == 6)) conflicts++;
        if (rd == 1 && !(ones(code, 10) == 5 || ones(code, 10) == 4)) conflicts++;
        if (table_check[code][10:9] != 0 && table_check[code][8:0] != symbol) conflicts++;
        table_check[code] = {2'b11, symbol};
      end
    check(conflicts == 0, $sformatf("8b/10b disparity and uniqueness, %0d conflicts", conflicts));

    // random data stream: run length at most 5 and no comma off the symbol boundary
    disparity = 1'b0;
    for (int i = 0; i < 20000; i++) begin
      encoded = encode_8b10b({1'b0, 8'($urandom)}, disparity);
      disparity = encoded[10];
      code = encoded[9:0];
      for (int b = 0; b < 10; b++) stream.push_back(code[b]);
    end
    run_length = 0;
    last_bit = ~stream[0];
    comma_hits = 0;
    foreach (stream[i]) begin
      run_length = (stream[i] == last_bit) ? run_length + 1 : 1;
      last_bit = stream[i];
      if (run_length > 5) conflicts++;
      if (i >= 9) begin
        for (int b = 0; b < 10; b++) code[b] = stream[i - 9 + b];
        if (code == COMMA_MINUS || code == COMMA_PLUS) comma_hits++;
      end
    end
    check(conflicts == 0, "8b/10b run length at most 5");
    check(comma_hits == 0, $sformatf("no comma in a data stream, %0d found", comma_hits));
  endtask

  // SRAM LATENCY CHECK
  task automatic sram_cycle(input bit enable, input bit write, input logic [20:0] address);
    @(posedge clk_sram);
    sram_enable_n <= !enable;
    sram_write_n <= !write;
    sram_address <= address;
    sram_advance_n <= 1'b0;
  endtask

  task automatic check_sram();
    logic [35:0] captured [16];
    // writes of beats 10 and 11 with data two cycles behind
    fork
      begin
        sram_cycle(1, 1, 21'd10);
        sram_cycle(1, 1, 21'd11);
        sram_cycle(0, 0, 21'd0);
        sram_cycle(0, 0, 21'd0);
      end
      begin
        @(posedge clk_sram);
        @(posedge clk_sram);
        @(posedge clk_sram);
        sram_data_out <= 36'h1_2345_6789;
        sram_data_enable <= 1'b1;
        @(posedge clk_sram);
        sram_data_out <= 36'hA_BCDE_F012;
        @(posedge clk_sram);
        sram_data_enable <= 1'b0;
        sram_data_out <= '0;
      end
    join
    repeat (4) @(posedge clk_sram);

    // read of beat 10, then sample edges 1 to 8 after the launch edge
    sram_cycle(1, 0, 21'd10);
    sram_cycle(1, 0, 21'd11);
    sram_cycle(0, 0, 21'd0);
    for (int e = 3; e <= 9; e++) begin
      @(posedge clk_sram);
      captured[e] = sram_sampled;
    end
    check(captured[6] == 36'h1_2345_6789, $sformatf("SRAM beat 10 on the 6th edge: %h", captured[6]));
    check(captured[7] == 36'hA_BCDE_F012, $sformatf("SRAM beat 11 on the 7th edge: %h", captured[7]));
    check(captured[5] != 36'h1_2345_6789 && captured[8] != 36'hA_BCDE_F012, "SRAM data only on its edge");

    // a double-bit row: row 5 (beats 10 and 11) written again with the event armed
    events.push_back(make_event(EVENT_SRAM_DOUBLE, 5, 7));
    u_sram.start_query(7);
    fork
      begin
        sram_cycle(1, 1, 21'd10);
        sram_cycle(1, 1, 21'd11);
        sram_cycle(0, 0, 21'd0);
        sram_cycle(0, 0, 21'd0);
      end
      begin
        repeat (3) @(posedge clk_sram);
        sram_data_out <= 36'h0;
        sram_data_enable <= 1'b1;
        @(posedge clk_sram);
        @(posedge clk_sram);
        sram_data_enable <= 1'b0;
      end
    join
    repeat (4) @(posedge clk_sram);
    sram_cycle(1, 0, 21'd10);
    sram_cycle(1, 0, 21'd11);
    sram_cycle(0, 0, 21'd0);
    for (int e = 3; e <= 9; e++) begin
      @(posedge clk_sram);
      captured[e] = sram_sampled;
    end
    check($countones(captured[6]) == 1 && $countones(captured[7]) == 1, "SRAM double-bit row flips one bit of each beat");
    void'(events.pop_back());
    u_sram.start_query(0);
  endtask

  // LOOPBACK
  task automatic add_query(input logic [7:0] id, input int batch_count, input int rows_per_batch);
    tb_query_t query;
    tb_batch_t batch;
    query.id = id;
    query.threshold = '0;
    query.first_batch = batches.size();
    query.batch_count = batch_count;
    queries.push_back(query);
    for (int b = 0; b < batch_count; b++) begin
      batch.sequence_number = b;
      batch.flags = (b == batch_count - 1) ? 8'h01 : 8'h00;
      batch.count = rows_per_batch - (b % 3);
      batch.first_row = row_key.size();
      batch.query = queries.size() - 1;
      batches.push_back(batch);
      batch_first_sent.push_back(1'b0);
      for (int r = 0; r < batch.count; r++) begin
        row_key.push_back($urandom);
        row_value.push_back($urandom);
      end
    end
  endtask

  task automatic run_loopback(input int query);
    int first_received;
    int expected_rows;
    int first_row;
    int cycles;
    int mismatches;
    tb_query_t item;
    item = queries[query];
    first_row = batches[item.first_batch].first_row;
    expected_rows = 0;
    for (int b = 0; b < item.batch_count; b++) expected_rows += batches[item.first_batch + b].count;
    first_received = received_records.size();
    armed_query = query;
    @(posedge clk_word);
    arm <= 1'b1;
    arm_query_id <= item.id;
    @(posedge clk_word);
    arm <= 1'b0;
    cycles = 0;
    while (received_records.size() - first_received < expected_rows && cycles < 400000) begin
      @(posedge clk_word);
      cycles++;
    end
    check(received_records.size() - first_received == expected_rows,
          $sformatf("loopback query %0d: %0d of %0d rows in %0d cycles", query, received_records.size() - first_received,
                    expected_rows, cycles));
    mismatches = 0;
    for (int r = 0; r < expected_rows && first_received + r < received_records.size(); r++)
      if (received_records[first_received + r].key != row_key[first_row + r]
          || received_records[first_received + r].min != row_value[first_row + r]) mismatches++;
    check(mismatches == 0, $sformatf("loopback query %0d: %0d rows differ", query, mismatches));
    repeat (2000) @(posedge clk_word);
    check(received_records.size() - first_received == expected_rows, $sformatf("loopback query %0d: no row twice", query));
  endtask

  initial begin
    check_coding();
    check_sram();
    check_egress_receiver();

    // events of the loopback: CRC error on batch 1, batch 3 lost, sixth message corrupted,
    // and in the second query the last batch lost, so only the timeout recovers it
    add_query(8'h21, 6, 40);
    add_query(8'h22, 4, 256);
    events.push_back(make_event(EVENT_CRC_ERROR, 1, 0));
    events.push_back(make_event(EVENT_DROP_BATCH, 3, 0));
    events.push_back(make_event(EVENT_RETURN_ERROR, 5, 0));
    events.push_back(make_event(EVENT_DROP_BATCH, 3, 1));
    events.push_back(make_event(EVENT_CRC_ERROR, 0, 1));
    repeat (200) @(posedge clk_word);
    check(link_up, "loopback lanes aligned on idle commas");
    run_loopback(0);
    check(board_replays >= 2, $sformatf("loopback replays after NAK, %0d", board_replays));
    check(u_board.messages_dropped >= 1, "corrupted return message dropped");
    run_loopback(1);
    check(board_timeouts >= 1, $sformatf("timeout replay of a lost last batch, %0d", board_timeouts));
    check(board_restarts == 2, $sformatf("board restarts %0d", board_restarts));
    check(u_receiver.garbage_symbols == 0, $sformatf("no garbage symbols, %0d", u_receiver.garbage_symbols));

    $display("board: restarts %0d replays %0d timeouts %0d, messages %0d good %0d dropped",
             board_restarts, board_replays, board_timeouts, u_board.messages_good, u_board.messages_dropped);
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0) $fatal(1, "self-test failed");
    $finish;
  end

  initial begin
    #5ms;
    check(0, "self-test watchdog");
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    $fatal(1, "self-test watchdog");
  end

endmodule
