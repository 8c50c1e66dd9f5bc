// Hsiao SECDED decoder, syndrome and correction in one cycle.
module secded_decode #(
  parameter int DATA_BITS  = 64,
  parameter int CHECK_BITS = secded_pkg::check_bits(DATA_BITS)
) (
  input  logic [DATA_BITS+CHECK_BITS-1:0] codeword,
  output logic [DATA_BITS-1:0]            data,
  output logic                            corrected,
  output logic                            uncorrectable
);

  localparam int LINES = secded_pkg::line_count(CHECK_BITS);

  logic [CHECK_BITS-1:0] syndrome;
  logic [LINES-1:0]      lines;

  secded_syndrome #(.DATA_BITS(DATA_BITS), .CHECK_BITS(CHECK_BITS)) syndrome_unit (
    .codeword (codeword),
    .syndrome (syndrome)
  );

  secded_predecode #(.DATA_BITS(DATA_BITS), .CHECK_BITS(CHECK_BITS)) predecode_unit (
    .syndrome      (syndrome),
    .lines         (lines),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  secded_correct #(.DATA_BITS(DATA_BITS), .CHECK_BITS(CHECK_BITS)) correct_unit (
    .data           (codeword[DATA_BITS-1:0]),
    .lines          (lines),
    .corrected_data (data)
  );

endmodule
