# Register map from one table

The register addresses were typed separately in the RTL decoders, the top-level
testbench, the model and the Interface note, and the firmware had no header. The map now
lives in `registers/register_map.toml` (revision 5, with `LINK_WAIT`, status codes 0 to 13
and the HAVING operators), and `registers/generate` writes from it:

| Output | Contents |
|---|---|
| `rtl/core/groupby_registers_pkg.sv` | addresses, strides, counts, reset values, field positions, bounds and casez items of the decoded ranges and blocks |
| `sw/include/groupby_registers.h` | the same for the firmware with the prefix `GROUPBY_`, block addresses as macros of their index, the USB FIFO command and response words, status codes, HAVING operators |
| `model/registers.py` | status codes, HAVING operators, addresses and fields, for the model |
| Interface note, section "Register map" | the three register tables between marker comments, now with a Reset column |

The engine's status codes and HAVING operators stay in `groupby_pkg`, where the units and
their unit testbenches take them, and the check compares them with the table. The
decoders of query control, the register bridge, trace capture, the monitors and the
training registers, the top-level testbench's register names and the model's status codes
now come from the generated files. The only literal addresses left in `rtl/core` and
`tb/top` are the testbench's unmapped addresses, which are not registers.

## Checks

`make checks` runs `registers/generate --check`, which writes every output into
`build/checks/registers`, compares each with the file in the tree and fails on any
difference. It also fails on a field whose bits overlap another field of its register, an
address that two registers share, a line that TOML cannot parse, an unknown key, a
register outside its domain's range, a `VERSION` that does not carry the revision, status
codes or operators of `groupby_pkg` that differ from the table, and an unmapped address of
the top-level testbench that is a register. It then builds the C test
`sw/test/command_words.c` with `gcc -std=c99 -Wall -Wextra -Werror -pedantic`.

`make sim` ends with `make command-words`. The C test builds the words of a write of
`QUERY_ID` = 0xA5A5_5A5A and a read of `QUERY_ID` with the header, and
`sw/test/compare_command_words` compares them with the words that the FIFO chip model
handed to `usb_fifo_bridge` for the same two accesses of the `register_map` case, which
prints them. The testbench forms its command words on its own, so the comparison holds
the header against an independent writer whose words the bridge decodes.

## Seen failing

Each check was run once on a bad input, with `groupby_pkg` carrying codes 12 and 13:

| Input | Result |
|---|---|
| `LINK_WAIT_ADDRESS` edited to 16'h014C in the generated package | `FAIL rtl/core/groupby_registers_pkg.sv differs from what registers/generate writes`, with the line |
| `OPERATOR` of `HAVING_CONTROL` at bits 4:1 in a copy of the table | `FAIL register map: register HAVING_CONTROL field OPERATOR: bits 4:1 overlap field FIELD` |
| `LINK_WAIT` at 0x144 in a copy of the table | `FAIL register map: register LINK_WAIT: address 0x144 collides with GROUPS_FILTERED` |
| `acces = "RO"` added to `RUNS` | `FAIL register map: register RUNS: unknown key acces` |
| `access "RO"` added to `RUNS` | `FAIL register map: unparsed line: Expected '=' after a key in a key/value pair (at line 298, column 8)` |
| `groupby_pkg` before the link waits (codes to 11) | `FAIL register map: rtl/core/groupby_pkg.sv: status_t differs from the table: table has RX_LINK_WAIT 12, TX_LINK_WAIT 13, package has nothing else` |
| 0x148 put back among the testbench's unmapped addresses | `FAIL register map: tb/top/tb_groupby_core.sv: unmapped addresses that are registers: 0x148 (LINK_WAIT)` |
| C test built against a header with the write bit at 30 | `FAIL command words: the C test builds 40000108 a5a55a5a 00000108, the testbench sent 80000108 a5a55a5a 00000108` |

The good run reads `command words: the C test and the testbench agree on 3 words
(80000108 a5a55a5a 00000108)`.

## Same design, same results

Main at 73cbccc (with the link waits) was run beside the converted tree, each in its own
build folder.

| Run | Main 73cbccc | Converted |
|---|---|---|
| `make sim JOBS=2` / `JOBS=3` | 42 cases pass, 87,394 checks | 42 cases pass, 87,394 checks, every case's count equal (`register_map` 2,402) |
| `yosys -c tb/gate/synth.tcl` (generic netlist of `groupby_core`) | 135,362 cells | 135,362 cells, netlist file byte-identical |
| `flow/equiv_check 73cbccc` | | proven for `query_control`, `register_bridge`, `trace_capture`, `monitor_unit`, `ingress_training_registers` |
| `make sim` after merging main 6ca1779 (USB bridge and HAVING gaps, no change under `rtl/core`) | 42 cases pass, 87,394 checks | 42 cases pass, 87,394 checks, every case's count equal |

The first conversion left 29 fewer cells (135,333). The cause was the form of the
decoders, not their function: a casez pattern of the four `THRESHOLD` addresses and a
page compare in the bridge in place of `request_address < 16'h0100`. Query control now
lists the four addresses and the bridge compares against `USB_REGISTERS_END`, as the
literals did, and the netlist is the same again. The three smaller modules, converted
first, gave a byte-identical netlist against 9206d92.

`make lint` is clean, `make checks` passes and the model tests pass (315). `make unit
UNIT_JOBS=2` passed trace, monitor, cdc, sram, sort and hash, while partition, egress,
ingress and merge failed to build with `No space left on device` on the shared disk. Run
again one at a time after space was freed, all four pass with every plant caught. The
ECP5 synthesis, the pin-level simulation and the gate-level smoke test were not run for
this change.
