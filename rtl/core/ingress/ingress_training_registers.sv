// Engine-domain registers of the ingress delay training.
module ingress_training_registers
  import groupby_registers_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            query_active,

  // TRAINING, SYNCHRONIZED
  output logic            training_start,
  input  logic            training_running,
  input  logic            training_done,
  input  logic [7:0]      lanes_in_sync,
  input  logic [7:0][6:0] trained_code,
  input  logic [7:0][6:0] trained_first,
  input  logic [7:0][6:0] trained_last,
  input  logic [7:0]      trained_passed,

  // REGISTER ACCESS
  input  logic            access,
  input  logic            access_write,
  input  logic [15:0]     access_address,
  input  logic [31:0]     access_data,
  output logic            access_selected,
  output logic [31:0]     access_read_data,
  output logic            access_error
);

  // START
  // A start is refused while a query is active, like an ARM while not ready.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) training_start <= 1'b0;
    else        training_start <= access && access_write && access_address == RX_TRAINING_CONTROL_ADDRESS
                                  && access_data[0] && !query_active;

  // REGISTER READ
  logic [2:0] lane;

  assign lane = access_address[4:2];

  always_comb begin
    access_selected  = 1'b1;
    access_read_data = '0;
    access_error     = 1'b0;
    casez (access_address)
      RX_TRAINING_STATUS_ADDRESS: begin
        access_read_data = {8'd0, lanes_in_sync, trained_passed, 6'd0, training_running, training_done};
        access_error     = access_write;
      end
      RX_TRAINING_CONTROL_ADDRESS:
        access_error = !access_write || (access_data[0] && query_active);
      RX_LANE_DELAY_MATCH: begin
        access_read_data = {7'd0, trained_passed[lane], 1'b0, trained_last[lane], 1'b0, trained_first[lane],
                            1'b0, trained_code[lane]};
        access_error     = access_write;
      end
      default: access_selected = 1'b0;
    endcase
  end

endmodule
