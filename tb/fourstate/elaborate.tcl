yosys -import

set root [file normalize [file join [file dirname [info script]] ../..]]
set output [lindex $::argv 0]

# SOURCES
# The core and the behavioural clock cells. The behavioural RAM models use $urandom,
# which Yosys cannot elaborate, so they are left as black boxes here and Icarus reads
# them from their own files.
set packages [lsort [concat [glob -nocomplain $root/rtl/core/*_pkg.sv] [glob -nocomplain $root/rtl/core/*/*_pkg.sv]]]
set sources {}
foreach file [lsort [concat [glob -nocomplain $root/rtl/core/*.sv] [glob -nocomplain $root/rtl/core/*/*.sv] \
                            [glob -nocomplain $root/rtl/tech/behavioural/*.sv]]] {
  if {[lsearch -exact $packages $file] < 0} {
    lappend sources $file
  }
}

# ELABORATE
# Processes only, with no optimisation, so that no undefined value is taken as a don't-care.
read_slang {*}$packages {*}$sources --top groupby_core --blackboxed-module tech_ram_1r1w --blackboxed-module tech_ram_2clk
yosys proc
# write_verilog has no form for the bitwise multiplexer
yosys bwmuxmap
write_verilog -noattr $output
