// Hsiao SECDED code construction shared by the encoder and the decoder.
package secded_pkg;

  localparam int MAX_DATA_BITS  = 256;
  localparam int MAX_CHECK_BITS = 10;

  typedef logic [MAX_CHECK_BITS-1:0]          column_t;
  typedef column_t [MAX_DATA_BITS-1:0]        matrix_t;

  // smallest r with 2^(r-1) - r odd-weight columns of weight 3 or more
  function automatic int check_bits(input int data_bits);
    int bits = 4;
    while ((1 << (bits - 1)) - bits < data_bits) bits++;
    return bits;
  endfunction

  // Data columns take odd weights 3, 5, 7 in ascending numeric order, so the
  // code is fixed by the data width alone and matches across units.
  function automatic matrix_t columns(input int data_bits, input int check_count);
    matrix_t result = '0;
    int count = 0;
    for (int weight = 3; weight <= check_count; weight += 2)
      for (int value = 0; value < (1 << check_count); value++)
        if ($countones(value) == weight && count < data_bits) begin
          result[count] = column_t'(value);
          count++;
        end
    return result;
  endfunction

  // one-hot lines of the syndrome, eight for each group of three bits
  function automatic int line_count(input int check_count);
    return 8 * ((check_count + 2) / 3);
  endfunction

  // syndromes of a single-bit error, one bit per syndrome value
  function automatic logic [(1 << MAX_CHECK_BITS)-1:0] correctable(input int data_bits, input int check_count);
    logic [(1 << MAX_CHECK_BITS)-1:0] result = '0;
    matrix_t matrix = columns(data_bits, check_count);
    for (int i = 0; i < data_bits; i++) result[matrix[i]] = 1'b1;
    for (int c = 0; c < check_count; c++) result[1 << c] = 1'b1;
    return result;
  endfunction

endpackage
