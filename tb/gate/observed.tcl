# OBSERVED SIGNALS
# The top-level testbench watches these signals inside the core. Each is made an output
# of the netlist, under its name with observed_ in front and dots as underscores, so
# synthesis keeps it. Note that this keeps the query control state register out of FSM
# re-encoding.
set observed {
  engine_access
  engine_address
  drain_valid
  drain_ready
  drain_element
  drain_done
  rst_rx_n
  partition_valid
  partition_entry
  partition_ready
  partition_statistics
  spill_valid
  spill_ready
  spill_row
  spill_marker
  occupancy
  lookup_valid
  lookup_error
  table_uncorrectable
  sweep_busy
  u_register_bridge.usb_running
  u_register_bridge.request_toggle
  u_query_control.state
  egress_flush
  rst_egress_tx_n
  rx_link_up
}
yosys cd groupby_core
foreach wire $observed {
  set port observed_[string map {. _} $wire]
  yosys rename $wire $port
  expose w:$port
}
yosys cd ..
