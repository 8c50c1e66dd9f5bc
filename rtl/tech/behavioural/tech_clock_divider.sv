// Clock divider model with an engine-side phase strobe.
module tech_clock_divider #(
  parameter int DIVIDE = 4               // even, at least 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk,
  output logic phase                     // high in the clk cycle after each divided_clk rising edge
);

  localparam int COUNT_BITS = $clog2(DIVIDE);

  logic [COUNT_BITS-1:0] count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count       <= '0;
      divided_clk <= 1'b0;
      phase       <= 1'b0;
    end else begin
      count       <= (count == COUNT_BITS'(DIVIDE - 1)) ? '0 : count + 1'b1;
      divided_clk <= (count < COUNT_BITS'(DIVIDE / 2));
      phase       <= (count == 0);
    end

endmodule
