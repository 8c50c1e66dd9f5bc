// One sampling phase of the egress return pair: comma alignment, 8b/10b decode and sync.
module egress_return_phase (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sample,          // this phase's sample, one bit per cycle
  output logic       symbol_valid,
  output logic [7:0] symbol_data,
  output logic       symbol_control,
  output logic       symbol_error,
  output logic       in_sync,
  output logic       clean            // in sync and seven good symbols since the score last changed
);

  logic [8:0] window;                 // the nine bits before this cycle's sample
  logic [9:0] window_next;
  logic [3:0] bit_count;
  logic       comma, boundary, realign;

  assign window_next = {sample, window};
  assign comma       = window_next == 10'b0101111100 || window_next == 10'b1010000011;
  assign realign     = !in_sync && comma && bit_count != 4'd9;
  assign boundary    = bit_count == 4'd9 || realign;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      window    <= '0;
      bit_count <= '0;
    end else begin
      window    <= window_next[9:1];
      bit_count <= boundary ? 4'd0 : bit_count + 1'b1;
    end

  // The symbol is registered ahead of the decoder, and a comma off the boundary while
  // in sync is charged to the next symbol, whose error the decoder reports with it.
  logic       boundary_1, stray_pending;
  logic [9:0] symbol_1;
  logic       stray_1;                       // a misplaced comma charged to symbol_1

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      boundary_1    <= 1'b0;
      symbol_1      <= '0;
      stray_pending <= 1'b0;
      stray_1       <= 1'b0;
    end else begin
      boundary_1 <= boundary;
      if (boundary) begin
        symbol_1      <= window_next;
        stray_pending <= 1'b0;
      end else if (comma && in_sync) stray_pending <= 1'b1;
      stray_1       <= boundary && stray_pending;
    end

  line_decoder_8b10b decoder (
    .clk, .rst_n, .symbol_valid(boundary_1), .symbol(symbol_1), .symbol_flagged(stray_1),
    .data_valid(symbol_valid), .data(symbol_data), .control(symbol_control),
    .code_error(), .disparity_error(), .error(symbol_error)
  );

  // PHASE SYNC
  // HUNT ends on the first decoded K28.5, which the bit counter has already taken as
  // the boundary, so this phase needs no realignment flag.
  logic is_comma;

  assign is_comma = symbol_control && symbol_data == 8'hBC;

  line_sync #(
    .SYNC_COMMAS(3), .ERROR_LIMIT(4), .GOOD_RUN(8), .COMMA_ENDS_HUNT(1'b1)
  ) sync (
    .clk, .rst_n,
    .symbol_valid, .symbol_error, .symbol_comma(is_comma), .symbol_realigned(1'b0),
    .hunting(), .in_sync, .clean
  );

endmodule
