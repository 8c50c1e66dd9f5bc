yosys -import

set root [file normalize [file join [file dirname [info script]] ../..]]
if {[info exists ::env(BUILD)]} {
  set build [file normalize $::env(BUILD)]/gate/ecp5
} else {
  set build $root/build/gate/ecp5
}
file mkdir $build

# SOURCES
# The core with the ECP5 wrappers of its RAMs and clocks, read as the FPGA build reads them.
set packages [lsort [concat [glob -nocomplain $root/rtl/core/*_pkg.sv] [glob -nocomplain $root/rtl/core/*/*_pkg.sv]]]
set sources {}
foreach file [lsort [concat [glob -nocomplain $root/rtl/core/*.sv] [glob -nocomplain $root/rtl/core/*/*.sv] \
                            [glob -nocomplain $root/rtl/tech/ecp5/*.sv]]] {
  if {[lsearch -exact $packages $file] < 0} {
    lappend sources $file
  }
}

# READ
read_slang {*}$packages {*}$sources $root/flow/ecp5_cells.sv --top groupby_core

source [file join $root tb/gate/observed.tcl]

# SYNTHESIS
# ABC's equivalence check is off, as in flow/synth.tcl: it took most of the time and
# its verdict never stops the flow.
scratchpad -set abc9.verify 0
synth_ecp5 -nowidelut -top groupby_core
tee -o $build/netlist_cells.txt stat

# NETLIST
yosys rename groupby_core groupby_core_netlist
write_verilog -noattr $build/groupby_core_netlist.v
