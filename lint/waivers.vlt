`verilator_config
// Package constants are shared by units that use only some of them.
lint_off -rule UNUSEDPARAM -file "*groupby_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*groupby_registers_pkg.sv"
// Unused outputs are left open on purpose.
lint_off -rule PINCONNECTEMPTY
// Pipeline records carry fields that the last stage no longer needs.
lint_off -rule UNUSEDSIGNAL -file "*partition.sv" -match "*'stage3'*"
lint_off -rule UNUSEDSIGNAL -file "*partition.sv" -match "*'base'*"
lint_off -rule UNUSEDSIGNAL -file "*partition.sv" -match "*'result_check'*"
// Error injection takes plain integers from the testbench.
lint_off -rule UNUSEDSIGNAL -file "*tech_ram_1r1w.sv" -match "*function variable*"
// Domain resets are also synchronized as levels, to abort a query and to answer the host.
lint_off -rule SYNCASYNCNET -file "*groupby_core.sv"
// A reset synchronizer reads its own output to time the stretch, and the detectors
// in reset control take these outputs as their asynchronous resets.
lint_off -rule SYNCASYNCNET -file "*reset_control.sv"
// Only bit 0 of MONITOR_CONTROL is defined.
lint_off -rule UNUSEDSIGNAL -file "*monitor_unit.sv" -match "*'access_data'*"
// Only bit 0 of RX_TRAINING_CONTROL is defined.
lint_off -rule UNUSEDSIGNAL -file "*ingress_training_registers.sv" -match "*'access_data'*"
// The HAVING operator field keeps its register name, and Verilator renames the
// C++ keyword in its own output.
lint_off -rule SYMRSVDWORD -file "*groupby_pkg.sv" -match "*'operator'*"
