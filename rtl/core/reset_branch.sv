// Reset branch: re-times a synchronized domain reset with one register near its loads.
module reset_branch (
  input  logic clk,
  input  logic rst_n,                      // domain reset, released synchronously
  output logic branch_rst_n
);

  // Branches of one domain are identical registers, so synthesis would merge them
  // into one and bring back the long reset net.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) branch_rst_n <= 1'b0;
    else        branch_rst_n <= 1'b1;

endmodule
