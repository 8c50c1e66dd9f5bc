// Egress record coder: field lengths and field contents of the compact group record.
module egress_record_coder
  import groupby_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         enable,

  input  logic         in_valid,
  output logic         in_ready,
  input  record_t      in_record,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [31:0]  out_key,
  output logic [31:0]  out_key_delta,        // key minus the key of the record before it
  output logic [1:0]   out_key_length,       // bytes - 1 of the full key
  output logic [1:0]   out_delta_length,     // bytes - 1 of the difference
  output logic [5:0]   out_header,           // header bits 7:2
  output logic [31:0]  out_count,            // count field, zero below class 3
  output logic [2:0]   out_count_length,     // 0 to 4 bytes
  output logic [127:0] out_values,           // value fields, zero above their length
  output logic [4:0]   out_length_full,      // record bytes with the full key
  output logic [4:0]   out_length_delta,     // record bytes with the difference
  output logic         busy
);

  function automatic logic [1:0] unsigned_length(input logic [31:8] value);
    if (value[31:24] != '0)      return 2'd3;
    else if (value[23:16] != '0) return 2'd2;
    else if (value[15:8] != '0)  return 2'd1;
    else                         return 2'd0;
  endfunction

  // STAGE ADVANCE
  logic a_valid, b_valid, c_valid;
  logic a_move, b_move, c_move;

  assign c_move    = enable && (!c_valid || out_ready);
  assign b_move    = enable && b_valid && c_move;
  assign a_move    = enable && a_valid && (!b_valid || c_move);
  assign in_ready  = enable && (!a_valid || !b_valid || c_move);
  assign out_valid = c_valid;
  assign busy      = a_valid || b_valid || c_valid;

  // INPUT REGISTER
  record_t     a_record;
  logic [31:0] previous_key;

  always_ff @(posedge clk)
    if (in_valid && in_ready) a_record <= in_record;

  // DIFFERENCE AND REST
  // The difference is taken from the record before in the stream. The packer uses it
  // only when that record is in the same batch.
  logic               [31:0] b_key, b_delta, b_count;
  logic signed        [31:0] b_min, b_max;
  logic signed        [63:0] b_rest;
  logic               [1:0]  b_class;

  always_ff @(posedge clk)
    if (a_move) begin
      b_key   <= a_record.key;
      b_delta <= a_record.key - previous_key;
      b_count <= a_record.count;
      b_min   <= a_record.min;
      b_max   <= a_record.max;
      b_rest  <= a_record.sum - {{32{a_record.min[31]}}, a_record.min} - {{32{a_record.max[31]}}, a_record.max};
      b_class <= (a_record.count == 32'd1) ? 2'd0 :
                 (a_record.count == 32'd2) ? 2'd1 :
                 (a_record.count == 32'd3) ? 2'd2 : 2'd3;
    end

  // LENGTHS AND FIELDS
  logic [1:0]   rest_code, count_code;
  logic [2:0]   count_bytes;
  logic [63:0]  rest_field;
  logic [127:0] values;
  logic [4:0]   values_length;

  always_comb begin
    if (b_rest[63:31] == '0 || b_rest[63:31] == '1) begin
      rest_code  = 2'd0;
      rest_field = {32'd0, b_rest[31:0]};
    end else if (b_rest[63:39] == '0 || b_rest[63:39] == '1) begin
      rest_code  = 2'd1;
      rest_field = {24'd0, b_rest[39:0]};
    end else if (b_rest[63:47] == '0 || b_rest[63:47] == '1) begin
      rest_code  = 2'd2;
      rest_field = {16'd0, b_rest[47:0]};
    end else begin
      rest_code  = 2'd3;
      rest_field = b_rest;
    end

    count_code  = unsigned_length(b_count[31:8]);
    count_bytes = (b_class == 2'd3) ? 3'(count_code) + 3'd1 : 3'd0;

    unique case (b_class)
      2'd0:    begin values = {96'd0, b_min};              values_length = 5'd4; end
      2'd1:    begin values = {64'd0, b_max, b_min};       values_length = 5'd8; end
      default: begin
        values        = {rest_field, b_max, b_min};
        values_length = 5'd12 + (rest_code == 2'd3 ? 5'd4 : 5'(rest_code));
      end
    endcase
  end

  always_ff @(posedge clk)
    if (b_move) begin
      out_key          <= b_key;
      out_key_delta    <= b_delta;
      out_key_length   <= unsigned_length(b_key[31:8]);
      out_delta_length <= unsigned_length(b_delta[31:8]);
      out_header       <= {(b_class[1] ? rest_code : 2'd0), (b_class == 2'd3 ? count_code : 2'd0), b_class};
      out_count        <= (b_class == 2'd3) ? b_count : 32'd0;
      out_count_length <= count_bytes;
      out_values       <= values;
      out_length_full  <= 5'(count_bytes) + values_length + 5'(unsigned_length(b_key[31:8])) + 5'd2;
      out_length_delta <= 5'(count_bytes) + values_length + 5'(unsigned_length(b_delta[31:8])) + 5'd2;
    end

  // VALID FLAGS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      a_valid      <= 1'b0;
      b_valid      <= 1'b0;
      c_valid      <= 1'b0;
      previous_key <= '0;
    end else if (clear) begin
      a_valid      <= 1'b0;
      b_valid      <= 1'b0;
      c_valid      <= 1'b0;
      previous_key <= '0;
    end else begin
      if (in_valid && in_ready) a_valid <= 1'b1;
      else if (a_move)          a_valid <= 1'b0;
      if (a_move)               b_valid <= 1'b1;
      else if (b_move)          b_valid <= 1'b0;
      if (b_move)               c_valid <= 1'b1;
      else if (c_move)          c_valid <= 1'b0;
      if (a_move)               previous_key <= a_record.key;
    end

endmodule
