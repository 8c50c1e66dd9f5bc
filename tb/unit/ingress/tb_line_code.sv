// Testbench of the 8b/10b coder pair and the CRC blocks against models written apart from them.
`timescale 1ns/1ps
module tb_line_code;

  logic clk = 0, rst_n = 0;
  always #5 clk = ~clk;

  int errors = 0;
  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // REFERENCE 8B/10B
  // Both running-disparity columns are typed out, abcdei and fghj from the left.
  typedef struct { logic [5:0] minus, plus; } pair6_t;
  typedef struct { logic [3:0] minus, plus; } pair4_t;
  pair6_t table6 [33];     // entry 32 is K.28
  pair4_t table4 [8];
  pair4_t table4_alternate, table4_k28 [8];

  initial begin
    table6[0]  = '{6'b100111, 6'b011000}; table6[1]  = '{6'b011101, 6'b100010};
    table6[2]  = '{6'b101101, 6'b010010}; table6[3]  = '{6'b110001, 6'b110001};
    table6[4]  = '{6'b110101, 6'b001010}; table6[5]  = '{6'b101001, 6'b101001};
    table6[6]  = '{6'b011001, 6'b011001}; table6[7]  = '{6'b111000, 6'b000111};
    table6[8]  = '{6'b111001, 6'b000110}; table6[9]  = '{6'b100101, 6'b100101};
    table6[10] = '{6'b010101, 6'b010101}; table6[11] = '{6'b110100, 6'b110100};
    table6[12] = '{6'b001101, 6'b001101}; table6[13] = '{6'b101100, 6'b101100};
    table6[14] = '{6'b011100, 6'b011100}; table6[15] = '{6'b010111, 6'b101000};
    table6[16] = '{6'b011011, 6'b100100}; table6[17] = '{6'b100011, 6'b100011};
    table6[18] = '{6'b010011, 6'b010011}; table6[19] = '{6'b110010, 6'b110010};
    table6[20] = '{6'b001011, 6'b001011}; table6[21] = '{6'b101010, 6'b101010};
    table6[22] = '{6'b011010, 6'b011010}; table6[23] = '{6'b111010, 6'b000101};
    table6[24] = '{6'b110011, 6'b001100}; table6[25] = '{6'b100110, 6'b100110};
    table6[26] = '{6'b010110, 6'b010110}; table6[27] = '{6'b110110, 6'b001001};
    table6[28] = '{6'b001110, 6'b001110}; table6[29] = '{6'b101110, 6'b010001};
    table6[30] = '{6'b011110, 6'b100001}; table6[31] = '{6'b101011, 6'b010100};
    table6[32] = '{6'b001111, 6'b110000};
    table4[0] = '{4'b1011, 4'b0100}; table4[1] = '{4'b1001, 4'b1001};
    table4[2] = '{4'b0101, 4'b0101}; table4[3] = '{4'b1100, 4'b0011};
    table4[4] = '{4'b1101, 4'b0010}; table4[5] = '{4'b1010, 4'b1010};
    table4[6] = '{4'b0110, 4'b0110}; table4[7] = '{4'b1110, 4'b0001};
    table4_alternate = '{4'b0111, 4'b1000};
    table4_k28[0] = '{4'b1011, 4'b0100}; table4_k28[1] = '{4'b0110, 4'b1001};
    table4_k28[2] = '{4'b1010, 4'b0101}; table4_k28[3] = '{4'b1100, 4'b0011};
    table4_k28[4] = '{4'b1101, 4'b0010}; table4_k28[5] = '{4'b0101, 4'b1010};
    table4_k28[6] = '{4'b1001, 4'b0110}; table4_k28[7] = '{4'b0111, 4'b1000};
  end

  // Returns the symbol in wire order (bit 0 sent first) and updates rd (1 = positive).
  function automatic logic [9:0] reference_encode(input logic [7:0] byte_value, input bit k, inout bit rd);
    int x = byte_value[4:0], y = byte_value[7:5];
    logic [5:0] six;
    logic [3:0] four;
    bit rd_middle;
    pair4_t column;
    six = (k && x == 28) ? (rd ? table6[32].plus : table6[32].minus) : (rd ? table6[x].plus : table6[x].minus);
    rd_middle = ($countones(six) == 3) ? rd : !rd;
    if (k && x == 28) column = table4_k28[y];
    else if (k || (y == 7 && ((!rd_middle && x inside {17, 18, 20}) || (rd_middle && x inside {11, 13, 14}))))
      column = table4_alternate;
    else column = table4[y];
    four = rd_middle ? column.plus : column.minus;
    rd = ($countones(four) == 2) ? rd_middle : !rd_middle;
    return {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  function automatic bit legal_k(input logic [7:0] b);
    return b[4:0] == 28 || (b[7:5] == 7 && b[4:0] inside {23, 27, 29, 30});
  endfunction

  // DEVICES UNDER TEST
  logic       encode_enable, encode_control, encode_code_error;
  logic [7:0] encode_data;
  logic [9:0] encode_symbol;
  line_encoder_8b10b encoder (
    .clk, .rst_n, .enable(encode_enable), .data(encode_data), .control(encode_control),
    .symbol(encode_symbol), .code_error(encode_code_error)
  );

  logic       decode_valid_in, decode_valid, decode_control, decode_code_error, decode_disparity_error;
  logic [9:0] decode_symbol;
  logic [7:0] decode_data;
  logic       decode_flagged = 0, decode_error;
  line_decoder_8b10b decoder (
    .clk, .rst_n, .symbol_valid(decode_valid_in), .symbol(decode_symbol), .symbol_flagged(decode_flagged),
    .data_valid(decode_valid), .data(decode_data), .control(decode_control),
    .code_error(decode_code_error), .disparity_error(decode_disparity_error), .error(decode_error)
  );

  // The combined error is the code and disparity errors with the flag of the symbol.
  logic flagged_1 = 0, flagged_2 = 0;
  int   flagged_symbols = 0;
  always @(posedge clk) begin
    if (decode_valid_in) flagged_1 <= decode_flagged;
    if (decoder.valid_1) flagged_2 <= flagged_1;
    if (decode_valid) begin
      if (decode_error !== (decode_code_error || decode_disparity_error || flagged_2))
        fail($sformatf("combined error %b with code %b, disparity %b and flag %b",
                       decode_error, decode_code_error, decode_disparity_error, flagged_2));
      if (flagged_2) flagged_symbols++;
    end
  end

  // The decoder with its split stage must give every output of the plain one a cycle
  // later, from the same symbols, through every reset.
  logic       split_valid, split_control, split_code_error, split_disparity_error, split_error;
  logic [7:0] split_data;
  logic [12:0] plain_late;
  int         split_symbols = 0;
  line_decoder_8b10b #(.SPLIT(1'b1)) decoder_split (
    .clk, .rst_n, .symbol_valid(decode_valid_in), .symbol(decode_symbol), .symbol_flagged(decode_flagged),
    .data_valid(split_valid), .data(split_data), .control(split_control),
    .code_error(split_code_error), .disparity_error(split_disparity_error), .error(split_error)
  );

  always @(posedge clk or negedge rst_n)
    if (!rst_n) plain_late <= '0;
    else begin
      plain_late <= {decode_valid, decode_data, decode_control, decode_code_error, decode_disparity_error, decode_error};
      if ({split_valid, split_data, split_control, split_code_error, split_disparity_error, split_error} !== plain_late)
        fail($sformatf("split decoder gives %h, the plain one %h a cycle before",
                       {split_valid, split_data, split_control, split_code_error, split_disparity_error, split_error}, plain_late));
      if (split_valid) split_symbols++;
    end

  logic       staged_advance = 0, staged_control = 0, staged_code_error;
  logic [7:0] staged_data = '0;
  logic [9:0] staged_symbol;
  line_encoder_8b10b_staged staged (
    .clk, .rst_n, .advance(staged_advance), .data(staged_data), .control(staged_control),
    .symbol(staged_symbol), .code_error(staged_code_error)
  );

  logic [31:0] crc64_in, crc64_out, crc32_in, crc32_out;
  logic [63:0] crc64_data;
  logic [31:0] crc32_data;
  logic [7:0]  crc8_in, crc8_out, crc8_data;
  crc32 #(.BYTES(8)) crc_wide   (.crc_in(crc64_in), .data(crc64_data), .crc_out(crc64_out));
  crc32 #(.BYTES(4)) crc_narrow (.crc_in(crc32_in), .data(crc32_data), .crc_out(crc32_out));
  crc8      crc_message (.crc_in(crc8_in), .data(crc8_data), .crc_out(crc8_out));

  // Sends the stream from a reset decoder, at positive disparity after a lead-in D0.1,
  // with one bit of one symbol inverted. Returns the symbols flagged from it on, the
  // distance of the last flagged one from it, and whether a symbol before it was
  // flagged, a byte from two symbols after it was wrong or the final running disparity
  // differs from the sender's.
  task automatic neutral_stream(input logic [7:0] values [$], input int start, input int position, input int bit_index,
                                output int flagged, output int last, output bit wrong);
    bit         rd = 0;
    int         sent = 0, received = 0, corrupted;
    logic [7:0] expected [$];
    flagged = 0;
    last = -1;
    wrong = 0;
    corrupted = position + start;
    @(negedge clk);
    decode_valid_in = 0;
    rst_n = 0;
    #1 rst_n = 1;
    if (start != 0) expected.push_back(8'h20);
    foreach (values[i]) expected.push_back(values[i]);
    while (received < expected.size()) begin
      @(negedge clk);
      decode_valid_in = sent < expected.size();
      if (decode_valid_in) begin
        decode_symbol = reference_encode(expected[sent], 0, rd);
        if (sent == corrupted) decode_symbol[bit_index] = ~decode_symbol[bit_index];
        sent++;
      end
      @(posedge clk); #1;
      if (decode_valid) begin
        if (decode_code_error || decode_disparity_error) begin
          if (received < corrupted) wrong = 1;
          else begin
            flagged++;
            last = received - corrupted;
          end
        end
        if (received > corrupted + 1 && (decode_control || decode_data != expected[received])) wrong = 1;
        received++;
      end
    end
    decode_valid_in = 0;
    if (decoder.disparity != rd) wrong = 1;
  endtask

  // CRC over a byte string through the two widths
  byte unsigned message [$];
  function automatic logic [31:0] expected_crc(input int which);
    case (which)
      0: return 32'hCECE_E288;   // zlib.crc32(bytes(range(16)))
      1: return 32'h9AE0_DAAF;   // zlib.crc32(b"12345678")
      2: return 32'h928E_10A3;   // zlib.crc32(bytes(range(1, 25)))
      default: return 32'h7BD5_C66F;   // zlib.crc32(bytes([255] * 8 + [0] * 8))
    endcase
  endfunction

  task automatic load_message(input int which);
    message = {};
    case (which)
      0: for (int i = 0; i < 16; i++) message.push_back(i);
      1: message = {8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38};
      2: for (int i = 1; i < 25; i++) message.push_back(i);
      default: begin
        for (int i = 0; i < 8; i++) message.push_back(8'hFF);
        for (int i = 0; i < 8; i++) message.push_back(8'h00);
      end
    endcase
  endtask

  initial begin
    #12 rst_n = 1;

    // CRC-32
    for (int which = 0; which < 4; which++) begin
      logic [31:0] state;
      load_message(which);
      if (message.size() % 8 == 0) begin
        state = 32'hFFFF_FFFF;
        for (int w = 0; w < message.size() / 8; w++) begin
          for (int b = 0; b < 8; b++) crc64_data[8*b +: 8] = message[8*w + b];
          crc64_in = state;
          #1 state = crc64_out;
        end
        if (~state != expected_crc(which)) fail($sformatf("crc32 of 8 bytes, vector %0d: %h", which, ~state));
      end
      state = 32'hFFFF_FFFF;
      for (int w = 0; w < message.size() / 4; w++) begin
        for (int b = 0; b < 4; b++) crc32_data[8*b +: 8] = message[4*w + b];
        crc32_in = state;
        #1 state = crc32_out;
      end
      if (~state != expected_crc(which)) fail($sformatf("crc32 of 4 bytes, vector %0d: %h", which, ~state));
    end

    // CRC-8 of "123456789" is F4 for this polynomial.
    begin
      logic [7:0] state = 8'h00;
      string text = "123456789";
      for (int i = 0; i < text.len(); i++) begin
        crc8_in = state; crc8_data = text[i];
        #1 state = crc8_out;
      end
      if (state != 8'hF4) fail($sformatf("crc8 check value %h", state));
    end

    // EVERY CODE AT BOTH DISPARITIES
    // The encoder is walked to each disparity with a single unbalanced code (D.0.0
    // flips the disparity twice, so D.0.1 is used, which flips it once).
    for (int pass = 0; pass < 2; pass++)
      for (int value = 0; value < 512; value++) begin
        bit k = value[8];
        bit rd;
        logic [9:0] want;
        if (k && !legal_k(value[7:0])) continue;
        @(negedge clk);
        rd = encoder.disparity;
        if (rd != pass) begin
          encode_data = 8'h20; encode_control = 0; encode_enable = 1;
          @(negedge clk);
          rd = encoder.disparity;
        end
        want = reference_encode(value[7:0], k, rd);
        encode_data = value[7:0]; encode_control = k; encode_enable = 1;
        #1;
        if (encode_symbol !== want)
          fail($sformatf("encode %s%0d.%0d rd %0d: %b, want %b", k ? "K" : "D", value[4:0], value[7:5], rd, encode_symbol, want));
        if (encode_code_error) fail("encoder flags a legal code");
      end
    encode_enable = 0;

    // RANDOM STREAM THROUGH BOTH
    begin
      bit rd = 0;
      int run = 0, sum = -1;   // negative running disparity sits at -1
      logic last_bit = 0;
      logic [8:0] sent [$];
      @(negedge clk);
      rst_n = 0; #1 rst_n = 1;
      for (int n = 0; n < 20000; n++) begin
        automatic logic [7:0] value = $urandom;
        automatic bit k = ($urandom_range(9) == 0);
        if (k) value = ($urandom_range(3) == 0) ? 8'hBC : {3'd7, 5'(($urandom_range(3) == 0) ? 23 : ($urandom_range(1) ? 27 : 29))};
        @(negedge clk);
        encode_data = value; encode_control = k; encode_enable = 1;
        #1;
        if (encode_symbol !== reference_encode(value, k, rd)) fail("stream encode mismatch");
        for (int i = 0; i < 10; i++) begin
          run = (encode_symbol[i] == last_bit) ? run + 1 : 1;
          last_bit = encode_symbol[i];
          sum += encode_symbol[i] ? 1 : -1;
          if (run > 5) fail("run length above 5");
          if (sum > 3 || sum < -3) fail("running digital sum out of bounds");
        end
        decode_symbol = encode_symbol; decode_valid_in = 1;
        decode_flagged = $urandom_range(7) == 0;
        sent.push_back({k, value});
        @(posedge clk); #1;
        if (decode_valid) begin
          automatic logic [8:0] want = sent.pop_front();
          if ({decode_control, decode_data} !== want) fail($sformatf("decode %h, want %h", {decode_control, decode_data}, want));
          if (decode_code_error || decode_disparity_error) fail("decoder flags a legal stream");
        end
      end
      decode_flagged = 0;
    end

    // STAGED ENCODER
    // A random stream with gaps between advances, and control bytes with no K code,
    // which must leave as K28.5. The symbol of a byte is out three advances later.
    // The first byte after reset must meet negative running disparity.
    begin
      bit rd = 0;
      int checked = 0, substituted = 0;
      logic [8:0] pending [$];
      @(negedge clk);
      rst_n = 0; #1 rst_n = 1;
      for (int n = 0; n < 20000; n++) begin
        automatic logic [7:0] value = $urandom;
        automatic bit k = ($urandom_range(9) == 0);
        automatic bit illegal;
        if (k && $urandom_range(1)) value = {3'd7, 5'(($urandom_range(3) == 0) ? 23 : ($urandom_range(1) ? 30 : 29))};
        illegal = k && !legal_k(value);
        @(negedge clk);
        staged_advance = 0;
        if ($urandom_range(2) == 0) @(negedge clk);
        if (pending.size() == 3) begin
          automatic logic [8:0] sent = pending.pop_front();
          automatic logic [9:0] want;
          want = reference_encode(sent[7:0], sent[8], rd);
          if (staged_symbol !== want) fail($sformatf("staged encode: %b, want %b", staged_symbol, want));
          checked++;
        end
        substituted += illegal;
        pending.push_back(illegal ? {1'b1, 8'hBC} : {k, value});
        staged_data = value; staged_control = k; staged_advance = 1;
        #1;
        if (staged_code_error !== illegal) fail($sformatf("staged code_error %0d for %s%h", staged_code_error, k ? "K" : "D", value));
      end
      @(negedge clk);
      staged_advance = 0;
      $display("staged encoder: %0d symbols checked, %0d illegal control bytes sent as K28.5", checked, substituted);
      if (substituted == 0) fail("no illegal control byte reached the staged encoder");
    end

    // CORRUPTED SYMBOLS ARE FLAGGED
    // Every single-bit error of every legal code is caught as a code or disparity
    // error, or turns into another legal code, which only the CRC can catch.
    begin
      int caught = 0, aliased = 0;
      // Both decoders drain first, so no earlier symbol reaches a disparity set below.
      @(negedge clk);
      decode_valid_in = 0;
      repeat (4) @(negedge clk);
      for (int pass = 0; pass < 2; pass++)
        for (int value = 0; value < 512; value++) begin
          bit k = value[8];
          bit rd = pass;
          logic [9:0] good;
          if (k && !legal_k(value[7:0])) continue;
          good = reference_encode(value[7:0], k, rd);
          for (int b = 0; b < 10; b++) begin
            @(negedge clk);
            decode_symbol = good ^ (10'd1 << b); decode_valid_in = 1;
            @(negedge clk);
            decode_valid_in = 0;
            decoder.disparity = pass[0];
            decoder_split.disparity = pass[0];    // its second stage comes a cycle later
            @(posedge clk); #1;
            if (decode_code_error || decode_disparity_error) caught++;
            else aliased++;
          end
        end
      $display("single-bit errors: %0d flagged, %0d decode to another legal code", caught, aliased);
      if (caught <= aliased) fail("too few corrupted symbols flagged");
    end

    // LINE ERROR IN A NEUTRAL STREAM
    // D.x.3 and D.7.y end a sub-block with 1100, 0011, 111000 or 000111, which sets the
    // running disparity. After one corrupted symbol the decoder must agree with the
    // sender again by the end of the next symbol, so each single-bit error in such a
    // stream costs at most two flagged symbols and none from the second symbol after it.
    begin
      logic [7:0] streams [4][$];
      string      names [4] = '{"D22.3", "D19.3", "D7.y", "D.x.3 and D.7.y"};
      int         trials = 0, worst = 0;
      streams[0] = {};
      streams[1] = {};
      streams[2] = {};
      streams[3] = {};
      for (int n = 0; n < 24; n++) begin
        streams[0].push_back(8'h76);
        streams[1].push_back(8'h73);
        streams[2].push_back({3'(n), 5'd7});
        streams[3].push_back(($urandom_range(1) == 0) ? {3'd3, 5'($urandom_range(31))} : {3'($urandom_range(7)), 5'd7});
      end
      for (int stream = 0; stream < 4; stream++) begin
        int stream_worst = 0;
        for (int start = 0; start < 2; start++)
          for (int position = 2; position < 8; position++)
            for (int b = 0; b < 10; b++) begin
              int flagged, last;
              bit wrong;
              neutral_stream(streams[stream], start, position, b, flagged, last, wrong);
              trials++;
              if (flagged > stream_worst) stream_worst = flagged;
              if (flagged > 2 || last > 1 || wrong)
                fail($sformatf("%s stream at %s disparity, bit %0d of symbol %0d inverted: %0d symbols flagged, the last %0d after it%s",
                               names[stream], start ? "positive" : "negative", b, position, flagged, last,
                               wrong ? ", and a wrong byte, disparity or earlier flag" : ""));
            end
        $display("neutral stream %s: at most %0d symbols flagged after one inverted bit", names[stream], stream_worst);
        if (stream_worst > worst) worst = stream_worst;
      end
      $display("neutral streams: %0d single-bit errors, at most %0d symbols flagged after one", trials, worst);
    end

    // KNOWN CODE
    begin
      bit rd = 0;
      if (reference_encode(8'hBC, 1, rd) !== 10'b0101111100) fail("K28.5 at negative disparity is not 0011111010");
    end

    $display("split decoder: %0d symbols compared with the plain one, %0d flagged", split_symbols, flagged_symbols);
    if (split_symbols == 0) fail("split decoder compared on no symbol");
    if (flagged_symbols == 0) fail("no flagged symbol reached the combined error");

    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
