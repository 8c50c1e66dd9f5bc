// SRAM pads: I/O registers on clk_sram and the inverted forwarded SRAM clock.
module fpga_sram_pads (
  input  logic        clk_sram,

  // CORE SIDE
  input  logic [20:0] core_address,
  input  logic [35:0] core_data_out,
  input  logic        core_data_enable,
  input  logic        core_write_n,
  input  logic        core_advance_n,
  input  logic        core_enable_n,
  output logic [35:0] core_data_in,

  // PADS
  output logic        sram_clock,
  output logic [20:0] sram_address,
  inout  wire  [35:0] sram_data,
  output logic        sram_write_n,
  output logic        sram_advance_n,
  output logic        sram_enable_n
);

  // FORWARDED CLOCK
  // D0 low and D1 high put the rising SRAM clock edge half a cycle after the edge
  // that launches address and data.
  ODDRX1F clock_register (.SCLK(clk_sram), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clock));

  // BANK STAGE
  // One fabric register stage on each side of the I/O registers takes the route
  // between the core and the banks (2 and 3 on the right, 8 at the bottom) out of
  // the pad paths. Address, controls and write data pass it alike, so the write
  // data delay is unchanged. A read takes two more cycles, one each way, which
  // SRAM_READ_LATENCY counts.
  logic [23:0] control_stage;
  logic [35:0] data_out_stage;
  logic        data_enable_stage;
  logic [35:0] data_in_stage;
  logic [35:0] data_in_registered;

  always_ff @(posedge clk_sram) begin
    control_stage     <= {core_enable_n, core_advance_n, core_write_n, core_address};
    data_out_stage    <= core_data_out;
    data_enable_stage <= core_data_enable;
    data_in_stage     <= data_in_registered;
  end

  assign core_data_in = data_in_stage;

  // OUTPUT REGISTERS
  logic [23:0] control_out;

  assign {sram_enable_n, sram_advance_n, sram_write_n, sram_address} = control_out;

  for (genvar i = 0; i < 24; i++) begin : g_control
    OFS1P3DX control_register (.D(control_stage[i]), .SP(1'b1), .SCLK(clk_sram), .CD(1'b0), .Q(control_out[i]));
  end

  // DATA
  // The output enable has one register per bit, so each pad's tristate control is
  // a short local route.
  logic [35:0] data_out;
  logic [35:0] data_in;
  logic [35:0] drive;

  always_ff @(posedge clk_sram) drive <= {36{data_enable_stage}};

  for (genvar i = 0; i < 36; i++) begin : g_data
    OFS1P3DX out_register (.D(data_out_stage[i]), .SP(1'b1), .SCLK(clk_sram), .CD(1'b0), .Q(data_out[i]));
    IFS1P3DX in_register (.D(data_in[i]), .SP(1'b1), .SCLK(clk_sram), .CD(1'b0), .Q(data_in_registered[i]));
    assign sram_data[i] = drive[i] ? data_out[i] : 1'bz;
    assign data_in[i]   = sram_data[i];
  end

endmodule
