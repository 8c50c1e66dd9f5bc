// 8b/10b decoder with running disparity and code and disparity checks.
module line_decoder_8b10b
  import line_code_pkg::*;
#(
  parameter bit SPLIT = 1'b0          // a stage ahead of the 6b lookup, for a fast word clock
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       symbol_valid,
  input  logic [9:0] symbol,          // bit 0 is 'a', received first
  input  logic       symbol_flagged,  // an error found ahead of the decoder, a misplaced comma
  output logic       data_valid,      // two cycles after symbol_valid, three with SPLIT
  output logic [7:0] data,
  output logic       control,
  output logic       code_error,
  output logic       disparity_error,
  output logic       error            // code, disparity or flagged, one register
);

  // The decoder looks each sub-block up in the encoder tables, so the two cannot
  // disagree. After an error the running disparity follows the received symbol, and
  // the balanced sub-blocks 000111, 111000, 0011 and 1100 set it as the unbalanced
  // ones do, so one line error costs at most two disparity errors.
  logic       disparity;
  logic [5:0] six;                    // abcdei from the left
  logic [3:0] four;                   // fghj from the left

  always_comb begin
    for (int i = 0; i < 6; i++) six[5-i]  = symbol[i];
    for (int i = 0; i < 4; i++) four[3-i] = symbol[6 + i];
  end

  // 6B CLASS TABLE
  // Every class of the 6b sub-block is read from one table of all 64 values, built at
  // elaboration, so each flag is a single 6-input function of the symbol bits.
  typedef struct packed {
    logic       known;                // a 5b/6b code at either disparity, or K.28
    logic       k28;
    logic [4:0] x;
    logic       up;                   // ends positive: four ones or 000111
    logic       down;                 // ends negative: two ones or 111000
    logic       want_negative;        // legal only at negative running disparity
    logic       want_positive;
    logic       group_negative;       // x is 17, 18 or 20
    logic       group_positive;       // x is 11, 13 or 14
    logic       group_control;        // x is 23, 27, 29 or 30
    logic       k28_positive;         // 110000, after which K.28 inverts its 3b code
  } six_class_t;

  localparam int SIX_CLASS_BITS = $bits(six_class_t);

  function automatic six_class_t classify_six(input logic [5:0] value);
    six_class_t result;
    result     = '0;
    result.k28 = value == 6'b001111 || value == 6'b110000;
    result.k28_positive = value == 6'b110000;
    for (int i = 0; i < 32; i++) begin
      logic [5:0] negative, positive;
      negative = code_6b(5'(i));
      positive = ($countones(negative) != 3 || negative == 6'b111000) ? ~negative : negative;
      if (value == negative || value == positive) begin
        result.x     = 5'(i);
        result.known = 1'b1;
      end
    end
    if (result.k28) begin
      result.x     = 5'd28;
      result.known = 1'b1;
    end
    result.up             = $countones(value) == 4 || value == 6'b000111;
    result.down           = $countones(value) == 2 || value == 6'b111000;
    result.want_negative  = $countones(value) == 4 || value == 6'b111000;
    result.want_positive  = $countones(value) == 2 || value == 6'b000111;
    result.group_negative = result.x inside {5'd17, 5'd18, 5'd20};
    result.group_positive = result.x inside {5'd11, 5'd13, 5'd14};
    result.group_control  = result.x inside {5'd23, 5'd27, 5'd29, 5'd30};
    return result;
  endfunction

  function automatic logic [63:0][SIX_CLASS_BITS-1:0] six_classes();
    logic [63:0][SIX_CLASS_BITS-1:0] table_value;
    for (int v = 0; v < 64; v++) table_value[v] = classify_six(6'(v));
    return table_value;
  endfunction

  localparam logic [63:0][SIX_CLASS_BITS-1:0] SIX_CLASSES = six_classes();

  // STAGE 0, WITH SPLIT
  // Each class is a function of all six bits, and a mapper that trades depth for area
  // can chain its LUTs deep. With SPLIT the table is looked up for the four values of
  // the first two bits from the other four, into registers, and stage 1 selects among
  // them, so no stage is more than a lookup of four bits or a four-way select deep.
  six_class_t six_class;
  logic       lookup_valid, lookup_flagged;
  logic [3:0] four_in;

  if (SPLIT) begin : split
    logic       valid_0, flagged_0;
    logic [1:0] six_high_0;
    logic [3:0] four_0;
    six_class_t cofactor_0 [4];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        valid_0    <= 1'b0;
        flagged_0  <= 1'b0;
        six_high_0 <= '0;
        four_0     <= '0;
        cofactor_0 <= '{default: '0};
      end else begin
        valid_0 <= symbol_valid;
        if (symbol_valid) begin
          six_high_0 <= six[5:4];
          flagged_0  <= symbol_flagged;
          four_0     <= four;
          for (int j = 0; j < 4; j++) cofactor_0[j] <= SIX_CLASSES[{2'(j), six[3:0]}];
        end
      end

    assign lookup_valid   = valid_0;
    assign lookup_flagged = flagged_0;
    assign six_class      = cofactor_0[six_high_0];
    assign four_in        = four_0;
  end else begin : direct
    assign lookup_valid   = symbol_valid;
    assign lookup_flagged = symbol_flagged;
    assign six_class      = SIX_CLASSES[six];
    assign four_in        = four;
  end

  // STAGE 1: SUB-BLOCK LOOKUP
  // K.28 takes the alternate 3b codes of x.1, x.2, x.5 and x.6, which are the plain
  // codes inverted after 110000. Stage 1 looks up the plain code and whether the 4b
  // block is one of those four from the 4b block alone, and 110000 from the 6b block
  // alone, and stage 2 inverts the code where both hold.
  logic [2:0] y_plain;
  logic       y_flippable;

  always_comb begin
    case (four_in)
      4'b1011, 4'b0100: y_plain = 3'd0;
      4'b1001:          y_plain = 3'd1;
      4'b0101:          y_plain = 3'd2;
      4'b1100, 4'b0011: y_plain = 3'd3;
      4'b1101, 4'b0010: y_plain = 3'd4;
      4'b1010:          y_plain = 3'd5;
      4'b0110:          y_plain = 3'd6;
      default:          y_plain = 3'd7;
    endcase
    y_flippable = four_in inside {4'b1001, 4'b0101, 4'b1010, 4'b0110};
  end

  // Registered sub-block classes: ones in the 6b and 4b blocks, the alternating
  // neutral codes, and the 5b groups that select or signal the alternate 7.
  logic       valid_1, known_1, k28_1, six_up_1, six_down_1, six_want_negative_1, six_want_positive_1;
  logic       four_up_1, four_down_1, four_want_negative_1, four_want_positive_1, four_illegal_1;
  logic       primary_1, alternate_1, group_negative_1, group_positive_1, group_control_1;
  logic       flippable_1, six_k28_positive_1, flagged_1;
  logic [2:0] y_plain_1;
  logic [4:0] x_1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_1              <= 1'b0;
      known_1              <= 1'b0;
      k28_1                <= 1'b0;
      six_up_1             <= 1'b0;
      six_down_1           <= 1'b0;
      six_want_negative_1  <= 1'b0;
      six_want_positive_1  <= 1'b0;
      four_up_1            <= 1'b0;
      four_down_1          <= 1'b0;
      four_want_negative_1 <= 1'b0;
      four_want_positive_1 <= 1'b0;
      four_illegal_1       <= 1'b0;
      primary_1            <= 1'b0;
      alternate_1          <= 1'b0;
      group_negative_1     <= 1'b0;
      group_positive_1     <= 1'b0;
      group_control_1      <= 1'b0;
      flippable_1          <= 1'b0;
      six_k28_positive_1   <= 1'b0;
      flagged_1            <= 1'b0;
      y_plain_1            <= '0;
      x_1                  <= '0;
    end else begin
      valid_1 <= lookup_valid;
      if (lookup_valid) begin
        known_1              <= six_class.known;
        k28_1                <= six_class.k28;
        six_up_1             <= six_class.up;
        six_down_1           <= six_class.down;
        six_want_negative_1  <= six_class.want_negative;
        six_want_positive_1  <= six_class.want_positive;
        four_up_1            <= $countones(four_in) == 3 || four_in == 4'b0011;
        four_down_1          <= $countones(four_in) == 1 || four_in == 4'b1100;
        four_want_negative_1 <= $countones(four_in) == 3 || four_in == 4'b1100;
        four_want_positive_1 <= $countones(four_in) == 1 || four_in == 4'b0011;
        four_illegal_1       <= four_in == 4'b0000 || four_in == 4'b1111;
        primary_1            <= four_in == 4'b1110 || four_in == 4'b0001;
        alternate_1          <= four_in == 4'b0111 || four_in == 4'b1000;
        group_negative_1     <= six_class.group_negative;
        group_positive_1     <= six_class.group_positive;
        group_control_1      <= six_class.group_control;
        flippable_1          <= y_flippable;
        flagged_1            <= lookup_flagged;
        six_k28_positive_1   <= six_class.k28_positive;
        y_plain_1            <= y_plain;
        x_1                  <= six_class.x;
      end
    end

  // STAGE 2: DISPARITY AND CODE CHECKS
  logic middle, is_control, code_bad, disparity_bad, disparity_next;

  always_comb begin
    middle         = six_up_1 ? 1'b1 : six_down_1 ? 1'b0 : disparity;
    disparity_next = four_up_1 ? 1'b1 : four_down_1 ? 1'b0 : middle;
    is_control     = k28_1 || (alternate_1 && group_control_1);
    code_bad       = !known_1 || four_illegal_1
                     || (alternate_1 && !is_control && (middle ? !group_positive_1 : !group_negative_1))
                     || (primary_1 && (k28_1 || (middle ? group_positive_1 : group_negative_1)));
    disparity_bad  = (six_want_negative_1 && disparity) || (six_want_positive_1 && !disparity)
                     || (four_want_negative_1 && middle) || (four_want_positive_1 && !middle);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      disparity       <= 1'b0;
      data_valid      <= 1'b0;
      data            <= '0;
      control         <= 1'b0;
      code_error      <= 1'b0;
      disparity_error <= 1'b0;
      error           <= 1'b0;
    end else begin
      data_valid <= valid_1;
      if (valid_1) begin
        disparity       <= disparity_next;
        data            <= {y_plain_1 ^ {3{six_k28_positive_1 && flippable_1}}, x_1};
        control         <= is_control;
        code_error      <= code_bad;
        disparity_error <= disparity_bad;
        error           <= code_bad || disparity_bad || flagged_1;
      end
    end

endmodule
