// Symbol sync of one 8b/10b line: comma check, then an error score that drops sync.
module line_sync #(
  parameter int SYNC_COMMAS     = 4,      // commas after the one that ends HUNT
  parameter int ERROR_LIMIT     = 4,      // error score that drops sync
  parameter int GOOD_RUN        = 64,     // good symbols that take one point off the score
  parameter bit COMMA_ENDS_HUNT = 1'b0    // a comma ends HUNT, not only a realignment
) (
  input  logic clk,
  input  logic rst_n,
  input  logic symbol_valid,
  input  logic symbol_error,              // code, disparity or misplaced comma
  input  logic symbol_comma,              // comma on the symbol boundary
  input  logic symbol_realigned,          // gearbox took a new alignment on this symbol
  output logic hunting,
  output logic in_sync,
  output logic clean                      // in sync, GOOD_RUN - 1 good symbols since the score last changed
);

  if (SYNC_COMMAS < 1 || ERROR_LIMIT < 2 || GOOD_RUN < 2) begin : bad_limits
    $error("line_sync needs SYNC_COMMAS >= 1, ERROR_LIMIT >= 2 and GOOD_RUN >= 2");
  end

  typedef enum logic [1:0] {HUNT, CHECK, SYNC} sync_state_t;
  sync_state_t state;

  logic [$clog2(SYNC_COMMAS+1)-1:0] commas;
  logic [$clog2(ERROR_LIMIT)-1:0]   score;
  logic [$clog2(GOOD_RUN)-1:0]      good;

  // A realigned symbol was decoded with a guessed disparity, so its errors are not
  // counted. The good count saturates, and it restarts on every score change.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state  <= HUNT;
      commas <= '0;
      score  <= '0;
      good   <= '0;
    end else if (symbol_realigned) begin
      state  <= CHECK;
      commas <= '0;
    end else if (symbol_valid)
      unique case (state)
        HUNT:
          if (COMMA_ENDS_HUNT && symbol_comma) begin
            state  <= CHECK;
            commas <= '0;
          end
        CHECK:
          if (symbol_error) state <= HUNT;
          else if (symbol_comma) begin
            commas <= commas + 1'b1;
            if (commas == $bits(commas)'(SYNC_COMMAS - 1)) begin
              state <= SYNC;
              score <= '0;
              good  <= '0;
            end
          end
        SYNC:
          if (symbol_error) begin
            good <= '0;
            if (score == $bits(score)'(ERROR_LIMIT - 1)) state <= HUNT;
            else                                        score <= score + 1'b1;
          end else if (good != $bits(good)'(GOOD_RUN - 1)) good <= good + 1'b1;
          else if (score != 0) begin
            score <= score - 1'b1;
            good  <= '0;
          end
        default: state <= HUNT;
      endcase

  assign hunting = state == HUNT;
  assign in_sync = state == SYNC;
  assign clean   = in_sync && good == $bits(good)'(GOOD_RUN - 1);

endmodule
