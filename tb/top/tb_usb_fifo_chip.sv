// USB FIFO chip in 32-bit synchronous FIFO mode, with host-side queues and random gaps.
module tb_usb_fifo_chip #(
  parameter int TO_HOST_DEPTH = 4           // words the chip can hold towards the host
) (
  input  logic        clk,                  // usb_clock, which the chip drives
  input  logic        usb_reset_n,          // from the FPGA top, the board reset
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_byte_enable,
  output logic        usb_txe_n,
  output logic        usb_rxf_n,
  input  logic        usb_wr_n,
  input  logic        usb_rd_n,
  input  logic        usb_oe_n
);
  import tb_state_pkg::*;

  // HOST SIDE
  // Words from the host become visible to the FPGA at a cycle of their own, so a
  // command can reach the FPGA split across USB transfers.
  typedef struct {
    logic [31:0] word;
    longint      visible_cycle;
  } host_word_t;

  host_word_t  to_fpga[$];
  logic [31:0] to_host[$];
  logic [31:0] to_host_buffer[$];           // taken from the FPGA, not yet delivered
  longint      cycle = 0;
  bit          gaps = 1'b1;                 // random RXF# and TXE# gaps
  int          words_to_fpga = 0;
  int          words_to_host = 0;
  int          rxf_gap_cycles = 0;
  int          txe_gap_cycles = 0;
  int          rxf_gaps = 0;
  int          txe_gaps = 0;
  int          host_delay = 0;
  int          violations = 0;
  bit          show_words = 1'b0;           // print each word that the FPGA takes

  function automatic void host_send(input logic [31:0] word, input int delay);
    longint visible = cycle + delay;
    if (to_fpga.size() > 0 && to_fpga[$].visible_cycle > visible) visible = to_fpga[$].visible_cycle;
    to_fpga.push_back('{word: word, visible_cycle: visible});
  endfunction

  function automatic int host_available();
    return to_host.size();
  endfunction

  function automatic logic [31:0] host_take();
    return to_host.pop_front();
  endfunction

  function automatic void host_flush();
    to_fpga.delete();
    to_host.delete();
    to_host_buffer.delete();
  endfunction

  function automatic void violation(input string what);
    violations++;
    check(0, $sformatf("USB FIFO chip: %s", what));
  endfunction

  // PINS
  // The chip samples the strobes on the rising edge and changes its outputs half a
  // cycle later, which stands for a clock-to-output time within 1 to 7 ns.
  logic        drive_data = 1'b0;
  logic [31:0] data_out = '0;
  logic        word_ready;
  logic        usb_oe_n_sampled = 1'b1;

  assign usb_data        = drive_data ? data_out : 'z;
  assign usb_byte_enable = drive_data ? 4'hF : 'z;

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
  end

  assign word_ready = to_fpga.size() > 0 && to_fpga[0].visible_cycle <= cycle;

  always @(posedge clk) begin
    cycle++;
    usb_oe_n_sampled <= usb_oe_n;
    // A chip in reset takes no word and judges no strobe, because the FPGA's outputs
    // are known only once the board reset has reached the bridge.
    if (usb_reset_n !== 1'b1) to_host_buffer.delete();
    else begin
      // FPGA READS
      if (!usb_rd_n && usb_oe_n) violation("RD# low while OE# is high");
      if (!usb_rd_n && !usb_rxf_n) begin
        if (!drive_data) violation("RD# low before the chip drives the data lines");
        else if (to_fpga.size() == 0) violation("read with RXF# low and no word");
        else begin
          if (show_words) $display("%t USB FIFO chip: word %h to the FPGA", $realtime, to_fpga[0].word);
          void'(to_fpga.pop_front());
          words_to_fpga++;
        end
      end

      // FPGA WRITES
      if (!usb_wr_n && !usb_oe_n) violation("WR# low while OE# is low");
      if (!usb_wr_n && !usb_txe_n) begin
        if (usb_byte_enable !== 4'hF) violation($sformatf("write with byte enables %b", usb_byte_enable));
        if ($isunknown(usb_data)) violation("write of an unknown word");
        to_host_buffer.push_back(usb_data);
        words_to_host++;
      end

      // HOST TAKES WORDS
      if (to_host_buffer.size() > 0) begin
        if (host_delay > 0) host_delay--;
        else begin
          to_host.push_back(to_host_buffer.pop_front());
          host_delay = gaps ? $urandom_range(0, 3) : 0;
        end
      end
    end
  end

  always @(negedge clk) begin
    // RXF# and TXE# fall only when the chip can take part in a transfer at the next
    // edge, and rise at random for one to six cycles.
    if (gaps && rxf_gap_cycles == 0 && $urandom_range(0, 4) == 0) begin
      rxf_gap_cycles = $urandom_range(1, 6);
      rxf_gaps++;
    end
    if (gaps && txe_gap_cycles == 0 && $urandom_range(0, 4) == 0) begin
      txe_gap_cycles = $urandom_range(1, 6);
      txe_gaps++;
    end
    usb_rxf_n = !(word_ready && rxf_gap_cycles == 0 && usb_reset_n === 1'b1);
    usb_txe_n = !(to_host_buffer.size() < TO_HOST_DEPTH && txe_gap_cycles == 0 && usb_reset_n === 1'b1);
    if (rxf_gap_cycles > 0) rxf_gap_cycles--;
    if (txe_gap_cycles > 0) txe_gap_cycles--;

    // The data lines follow OE# as sampled on the rising edge before.
    drive_data = !usb_oe_n_sampled && usb_reset_n === 1'b1;
    data_out   = (to_fpga.size() > 0) ? to_fpga[0].word : 32'hDEAD_BEEF;
  end

endmodule
