
  // NETLIST
  // Unpacked arrays leave synthesis with element 0 in the top bits, so they are
  // declared here as packed arrays with ascending ranges.
  logic                                 engine_access;
  logic [15:0]                          engine_address;
  logic [PARTITIONS-1:0]                drain_valid;
  logic [PARTITIONS-1:0]                drain_ready;
  table_element_t [0:PARTITIONS-1]      drain_element;
  logic [PARTITIONS-1:0]                drain_done;
  logic                                 rst_rx_n;
  logic [PARTITIONS-1:0]                partition_valid;
  partition_entry_t [0:PARTITIONS-1]    partition_entry;
  logic [PARTITIONS-1:0]                partition_ready;
  logic [0:PARTITIONS-1][0:7][31:0]     partition_statistics;
  logic [PARTITIONS-1:0]                spill_valid;
  logic [PARTITIONS-1:0]                spill_ready;
  row_t [0:PARTITIONS-1]                spill_row;
  logic [PARTITIONS-1:0]                spill_marker;
  logic [0:PARTITIONS-1][10:0]          occupancy;
  logic [PARTITIONS-1:0]                lookup_valid;
  logic [PARTITIONS-1:0]                lookup_error;
  logic [PARTITIONS-1:0]                table_uncorrectable;
  logic [PARTITIONS-1:0]                sweep_busy;
  logic                                 observed_usb_running;
  logic                                 observed_request_toggle;
  logic [3:0]                           observed_query_state;
  logic                                 egress_flush;
  logic                                 rst_egress_tx_n;
  logic                                 rx_link_up;

  groupby_core_netlist u_netlist (
    .*,
    .observed_engine_access                   (engine_access),
    .observed_engine_address                  (engine_address),
    .observed_drain_valid                     (drain_valid),
    .observed_drain_ready                     (drain_ready),
    .observed_drain_element                   (drain_element),
    .observed_drain_done                      (drain_done),
    .observed_rst_rx_n                        (rst_rx_n),
    .observed_partition_valid                 (partition_valid),
    .observed_partition_entry                 (partition_entry),
    .observed_partition_ready                 (partition_ready),
    .observed_partition_statistics            (partition_statistics),
    .observed_spill_valid                     (spill_valid),
    .observed_spill_ready                     (spill_ready),
    .observed_spill_row                       (spill_row),
    .observed_spill_marker                    (spill_marker),
    .observed_occupancy                       (occupancy),
    .observed_lookup_valid                    (lookup_valid),
    .observed_lookup_error                    (lookup_error),
    .observed_table_uncorrectable             (table_uncorrectable),
    .observed_sweep_busy                      (sweep_busy),
    .observed_u_register_bridge_usb_running   (observed_usb_running),
    .observed_u_register_bridge_request_toggle(observed_request_toggle),
    .observed_u_query_control_state           (observed_query_state),
    .observed_egress_flush                    (egress_flush),
    .observed_rst_egress_tx_n                 (rst_egress_tx_n),
    .observed_rx_link_up                      (rx_link_up));

  // UNIT SIGNALS
  // The top-level testbench reads these by their names inside the RTL units.
  if (1) begin : u_register_bridge
    logic usb_running;
    logic request_toggle;

    assign usb_running    = observed_usb_running;
    assign request_toggle = observed_request_toggle;
  end

  if (1) begin : u_query_control
    logic [3:0] state;

    assign state = observed_query_state;
  end

endmodule
