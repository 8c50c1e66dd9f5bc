// Exhaustive single-bit and random double-bit check of the SECDED codes.
module secded_tb;

  int unsigned errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR: %s", message);
  endtask

  // CODE UNDER TEST
  for (genvar code = 0; code < 3; code++) begin : code_case
    localparam int DATA_BITS  = (code == 0) ? 64 : (code == 1) ? 198 : 160;   // SRAM row, key word, payload word
    localparam int CHECK_BITS = secded_pkg::check_bits(DATA_BITS);
    localparam int WORD_BITS  = DATA_BITS + CHECK_BITS;

    logic [DATA_BITS-1:0]  data;
    logic [CHECK_BITS-1:0] check;
    logic [WORD_BITS-1:0]  codeword;
    logic [WORD_BITS-1:0]  received;
    logic [DATA_BITS-1:0]  decoded;
    logic                  corrected;
    logic                  uncorrectable;

    secded_encode #(.DATA_BITS(DATA_BITS)) encoder (.data, .check, .codeword);
    secded_decode #(.DATA_BITS(DATA_BITS)) decoder (.codeword(received), .data(decoded), .corrected, .uncorrectable);

    task automatic run();
      int unsigned checked;
      checked = 0;
      if (CHECK_BITS != ((DATA_BITS == 64) ? 8 : 9)) fail($sformatf("%0d data bits take %0d check bits", DATA_BITS, CHECK_BITS));

      data = '0;
      #1;
      received = codeword;
      #1;
      if (codeword != '0 || decoded != '0 || corrected || uncorrectable) fail("all-zero word is not a clean codeword");

      for (int trial = 0; trial < 200; trial++) begin
        for (int i = 0; i < DATA_BITS; i += 32) data[i +: 32] = $urandom;
        #1;
        received = codeword;
        #1;
        if (decoded != data || corrected || uncorrectable) fail($sformatf("%0d bits: clean word flagged", DATA_BITS));

        for (int b = 0; b < WORD_BITS; b++) begin
          received = codeword;
          received[b] = ~received[b];
          #1;
          checked++;
          if (decoded != data || !corrected || uncorrectable)
            fail($sformatf("%0d bits: single error in bit %0d not corrected", DATA_BITS, b));
        end

        for (int n = 0; n < 50; n++) begin
          int first;
          int second;
          first  = $urandom_range(WORD_BITS - 1);
          second = (first + 1 + $urandom_range(WORD_BITS - 2)) % WORD_BITS;
          received = codeword;
          received[first]  = ~received[first];
          received[second] = ~received[second];
          #1;
          checked++;
          if (corrected || !uncorrectable)
            fail($sformatf("%0d bits: double error in bits %0d and %0d not detected", DATA_BITS, first, second));
        end
      end
      $display("secded %0d+%0d: %0d error patterns checked", DATA_BITS, CHECK_BITS, checked);
    endtask
  end

  initial begin
    code_case[0].run();
    code_case[1].run();
    code_case[2].run();
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
