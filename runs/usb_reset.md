# USB-domain reset

The usb domain is now reset alone when `clk_usb` stops, the register crossing has the
flush handshake, and each abort cause is a four-phase handshake between `CAUSE` in the
engine and `STICKY_STATUS` at the USB side. These runs are top-level cases in Verilator
5.046 (`tb/run_case`, seed 1, random initial values) on commit 60886a6, which still has
the old partition and egress
RTL with the new model, so only cases whose records do not depend on the table
geometry were used.

## Results

| Case | usb_clock stop | Reset after the stop | Engine at the reset | Result |
|---|---|---|---|---|
| usb_reset_during_ingest, query 0 | 20 us after batch 26 | 2.60 us | ingest, 260 SRAM writes since the stop (2,000 by its end) | 256 records exact, 938 checks passed |
| usb_reset_during_ingest, query 1 | 5 us after batch 0 | 2.60 us | ingest | 198 records exact |
| usb_reset_during_merge, query 0 | 30 us after the first record | 2.60 us | merge, 64 records since the stop (192 by its end) | records exact, 1,301 checks passed |
| usb_reset_keeps_cause, query 0 | 20 us after HOST_ABORT ended the query | 2.60 us | sweep, CAUSE = 0x0000_0002 | first STICKY_STATUS read 0x0000_0002, 556 checks passed |

In every stop `request_ready` stayed low during the reset, the first request was
answered 7 `clk_usb` cycles after the release, and engine registers answered after 3
error answers (about 0.3 us of register-crossing flush). The reset, register and
abort cases (engine, rx, tx, sram, forwarded-clock loss, host abort, both poll cases,
first access after resets) and eleven more CI cases pass on that commit.
`set_full_below_threshold` fails with 12 mismatches (ROWS_SPILLED 0x10B against
0x64), because the old single-hash tables refuse other keys than the two-choice model.

## The run that changed the cause design

The first design set a `STICKY_STATUS` bit on each rise of the engine's cause level,
and the host cleared `CAUSE` and `STICKY_STATUS` apart. `first_access_after_resets`
then failed twice ("query 2 STICKY_STATUS 00040000 lacks bit 11"): the testbench
clears only `STICKY_STATUS`, so bit 11 of `CAUSE` stayed up from query 0 and the
DOMAIN_RESET of query 2 never rose again. The bit is now acknowledged by the host's
read or clear of `STICKY_STATUS`, falls in `CAUSE`, and rises again for the next
cause. The case passed after the change.

## Planted faults

Each fault was planted in the working tree for one run of usb_reset_keeps_cause, in its
own build folder, and taken out again.

| Fault | Result |
|---|---|
| usb reset request without `usb_clock_lost` | failed: "no usb-domain reset within the 20 us stop of usb_clock" |
| STICKY_STATUS not set again during the first cycles after a usb reset | failed: "STICKY_STATUS 00000000 in the first read after the usb reset, expected CAUSE 00000002" |
| engine side no longer takes the request toggle as served during the flush | passed at first, since the toggle was 0 at the stop. After the testbench gained the engine-access monitor and a stop that finds the toggle at 1, failed: "engine access 42 to 010c without its own host request" |

Not run: synthesis and place and route of the whole design, the Icarus four-state run
and gate-level simulation with these changes. The three changed modules were
synthesized out of context with `synth_ecp5` only to check that they read and map
(register_bridge 253 LUT4 and 330 flops, reset_control 73 LUT4 and 90 flops).
