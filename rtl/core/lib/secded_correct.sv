// Hsiao SECDED correction of a field of the data bits from the predecoded syndrome.
module secded_correct #(
  parameter int DATA_BITS  = 64,
  parameter int CHECK_BITS = secded_pkg::check_bits(DATA_BITS),
  parameter int FIRST_BIT  = 0,                  // data bit of data[0]
  parameter int WIDTH      = DATA_BITS,
  parameter int LINES      = secded_pkg::line_count(CHECK_BITS)
) (
  input  logic [WIDTH-1:0] data,
  input  logic [LINES-1:0] lines,
  output logic [WIDTH-1:0] corrected_data
);

  localparam secded_pkg::matrix_t COLUMNS = secded_pkg::columns(DATA_BITS, CHECK_BITS);
  localparam int GROUPS = LINES / 8;

  // Each data bit needs one 4-input function of three group lines and its own value.
  logic [WIDTH-1:0] flip;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      logic [3*GROUPS-1:0] column;
      column = '0;
      column[CHECK_BITS-1:0] = COLUMNS[FIRST_BIT + i][CHECK_BITS-1:0];
      flip[i] = 1'b1;
      for (int g = 0; g < GROUPS; g++)
        flip[i] &= lines[8*g + int'(column[3*g +: 3])];
    end
  end

  assign corrected_data = data ^ flip;

endmodule
