yosys -import

set root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(BUILD)]} {
  set build [file normalize $::env(BUILD)]/fpga
} else {
  set build $root/build/fpga
}
file mkdir $build

# SOURCES
# Packages are read first. Every other file of the core, the ECP5 wrappers and
# the FPGA top is part of the design.
set packages [lsort [concat [glob -nocomplain $root/rtl/core/*_pkg.sv] [glob -nocomplain $root/rtl/core/*/*_pkg.sv]]]
set sources {}
foreach file [lsort [concat [glob -nocomplain $root/rtl/core/*.sv] [glob -nocomplain $root/rtl/core/*/*.sv] \
                            [glob -nocomplain $root/rtl/tech/ecp5/*.sv] [glob -nocomplain $root/rtl/fpga/*.sv]]] {
  if {[lsearch -exact $packages $file] < 0} {
    lappend sources $file
  }
}

# READ
read_slang {*}$packages {*}$sources $root/flow/ecp5_cells.sv --top groupby_fpga_top

# SYNTHESIS
# Yosys appends ABC's equivalence check (&verify) to the abc9 script by default. It is
# turned off because it took two thirds of the synthesis time, and its verdict only
# reaches the log, since yosys-abc exits with 0 when the check fails.
scratchpad -set abc9.verify 0
synth_ecp5 -nowidelut -top groupby_fpga_top -json $build/groupby_fpga_top.json
tee -o $build/synth_utilisation.txt stat
