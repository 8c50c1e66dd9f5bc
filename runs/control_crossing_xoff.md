# Refused CONTROL write, synchronizer sources and the XOFF threshold

Three faults of the RTL at be42270 had no check that failed on them. Each check below
was written from the Interface note, the Clock and reset plan and the Specification,
run on be42270 first, and then run again after the RTL fixes were merged (3ba2279).

- A CONTROL write of 0x3 (ARM and ABORT) while a query is active was answered with
  `response_error` = 1, as the Interface note requires in section "Requests that meet
  on one register", but its ABORT still ended the query with HOST_ABORT.
- `query_control` decoded `query_active`, `ingress_disarm` and `hold_xoff` from its
  state, and `egress_return` selected `return_up` from `phase_sync` with a multiplexer.
  All four reached a `cdc_sync` with no flop in their own domain, against the 2-flop
  level of the Clock and reset plan, section "Crossings".
- `ingress_link` and `ingress_receiver` defaulted `XOFF_FREE` to 320. Only
  `groupby_core` set 384, so the ingress unit testbench ran at 320.

## Checks

- Case `host_arm_abort_while_active` (CI). After batch 2 of a spill query has been
  sent, the host writes CONTROL = 0x3 and expects `response_error` = 1. It then reads
  STATUS and CAUSE, which must show the query active, not in the abort state and
  without the HOST_ABORT bit. The query must end exact against the model with status 0,
  and CAUSE and STICKY_STATUS must read 0 at its end. The new event `host_arm_abort`
  is taken by the model with no effect on the results.
- `flow/check_cdc_sources` (`make checks`). Yosys elaborates `groupby_core` with
  `read_slang --keep-hierarchy`, marks every `cdc_sync` module `keep_hierarchy` and
  flattens the rest. Each bit of every `data_in` is traced through buffers to its
  driver. A flop or a constant passes, also behind inverters, because a gate of one
  input cannot glitch. Every other driver fails with the instance, the bit and the
  driving cell. The check fails when Yosys fails, cannot be started or finds no
  `cdc_sync`.
- Ingress unit testbench. On every rx cycle in which only the free count decides XOFF
  (armed, buffer running, no `hold_xoff`, no training), the XOFF bit of the message
  must equal the free count of the cycle before compared with 384. Query B stalls the
  engine and must check the level at both 383 and 384 free entries.

## Results

| Check | be42270 | after the merge, 3ba2279 |
|---|---|---|
| `host_arm_abort_while_active` | FAIL, 290 passed, 54 failed | PASS, 665 passed, 0 failed |
| `flow/check_cdc_sources` | FAIL, 4 of 165 bits in 38 instances | PASS, 166 bits in 39 instances |
| ingress unit, main run | FAIL, 256 errors | PASS |

At 3ba2279 `make checks` passes every check, and `make unit UNIT_JOBS=2` passes every
unit except ingress, whose corner run fails (section "Open").

On be42270 the case saw the engine already in abort at the first read after the
refused write, and the query end with HOST_ABORT:

```
135420400000 query 0 CONTROL = 0x3 written while active, then STATUS 00010006 CAUSE 00000000
142600400000 FAIL query 0 end-of-query status 1, expected 0
144400400000 FAIL query 0 CAUSE at the end (0130) = 00000002, expected 00000000
```

After the merge the same read shows STATUS 0x0001_0002 (active, ingest) and the query
ends exact.

On be42270 the crossing check named these drivers:

```
u_egress_link.status_to_engine.data_in[2] (u_egress_link.return_pair.return_up): driven by $bmux cell (rtl/core/egress/egress_return.sv:187)
u_ingress_link.control_to_rx.data_in[0] (hold_xoff): driven by $logic_or cell (rtl/core/query_control.sv:345)
u_ingress_link.control_to_rx.data_in[1] (ingress_disarm): driven by $reduce_or cell (rtl/core/query_control.sv:134), behind $logic_not cell (rtl/core/query_control.sv:344)
u_register_bridge.u_engine_sync.data_in[0] (query_active): driven by $logic_or cell (rtl/core/query_control.sv:342)
FAIL: 4 bits not driven by a flop, 38 cdc_sync instances, 165 bits: 154 from a flop, 7 through inverters after a flop, 0 constant
```

After the merge it names no driver. The 39th instance is the new `engine_up_to_tx` of
`egress_link`, fed by a flop.

```
PASS: 39 cdc_sync instances, 166 bits: 159 from a flop, 7 through inverters after a flop, 0 constant
```

The seven inverted bits are the resets of the other domains in `u_domain_reset_sync`
and `u_register_bridge.u_reset_sync`. Each is a `reset_branch` flop, inverted at the
branch output and again at the synchronizer input. With a single inverter allowed
instead, these seven bits would fail. The check also failed on a copy of the RTL with a
syntax error in `cdc_sync` (`yosys exited 1`), on a copy with the module renamed (no
`cdc_sync` instance), and with `yosys` missing from the path.

On be42270 the ingress unit testbench first failed at 207.24 us in query B, with the
unit at its default of 320:

```
ERROR 207235708: XOFF = 0 with 383 entries free
FAIL: 256 errors
```

## Open

- After the merge the ingress unit's corner run fails at seed 1 with
  `deskew: 65 bits of skew gave a slipped column`, so `make unit` fails on the ingress
  unit. The XOFF check raises no error in that run. The same error appears with the
  testbench of be42270 on the RTL of be42270 at seed 8, so a lane 65 bits late can
  leave a slipped column through the deskew on either RTL. The added check's process
  most likely moved the random stream so that seed 1 now reaches it, which was not
  traced further. With the
  corner gate bypassed in a scratch copy of the run script, the rest of the ingress run
  passed, its fourteen planted faults were caught and the sequence-wrap run passed.
  The planted fault `deskew_full_while_hunting_ignored` is caught by the same 65-bit
  error line, so its catch no longer shows that the fault caused it.
- The XOFF check compares against the receiver's own free count, so a wrong free count
  is not seen by it.
- The crossing check reads the elaborated RTL, not the synthesized netlist, and covers
  only `cdc_sync` inputs. Held data, the asynchronous reset requests and the phase hold
  to the monitor clock are outside it.
- The case covers only an ARM and ABORT written while not ready. The same write while
  ready is not in this case.
