Router watch of the sign-off place and route
============================================

Until now `flow/pnr` stopped nextpnr after a fixed 75 minutes (`PNR_LIMIT`). A rerun of
`make release` from a clean checkout at b2d00c1 reproduced R4's place-and-route figures
on all four seeds exactly, but `make pnr-seeds` took 4,073 s and seed 1's router 3,133 s,
so that seed finished about seven minutes inside the limit. A more loaded machine would
have failed the release on a router that converges.

A converging router1 run lowers the count of arcs left (the fourth field of its progress
lines, printed every 1,000 iterations) steadily to 0. We read the 25 converged router
logs still on this machine (release runs R2 to R4, whose router times match their
records, one earlier four-seed release run, and one four-seed and five single-seed runs of
earlier work) for the longest time between two new least counts:

| Runs | Router1 time | Longest gap to a new least count |
|---|---|---|
| earlier release run (4 seeds) | 1,563 to 1,890 s | 71 s |
| R2 (4 seeds, alone) | 1,572 to 1,770 s | 54 s |
| R3 (4 seeds, shared) | 2,351 to 2,978 s | 77 s |
| R4 (4 seeds, shared) | 2,111 to 2,797 s | 143 s (seed 1) |
| nine runs of earlier work | 1,380 to 2,284 s | 48 s |

The gaps grow with the load, as the router time does, and the longest, 143 s, came in
R4's seed 1 while eight seeds shared the machine. The runs that did not converge in
earlier work (runs/fpga_pnr.md, runs P, R and S) were left with 16,836 to 66,292 arcs after
4,000 s or more, and their logs are gone, so their gaps were not measured.

`flow/pnr` now starts nextpnr in the background and reads its progress every 30 s
(`PNR_POLL`). It stops the run only when:

| Setting | Default | Stops the run when |
|---|---|---|
| `PNR_STALL` | 15 minutes | the router has found no new least count of arcs left for that long, or has started with no progress line for that long |
| `PNR_PLACE_LIMIT` | 60 minutes | routing has not started, where placement took about 15 minutes |
| `PNR_LIMIT` | 300 minutes | always, as a backstop |

15 minutes is six times the longest gap seen, so a converging router is not stopped
even at several times R4's load, and a router that stalls is stopped within 15 minutes
of its last progress instead of at a fixed time. The backstop is four times the
longest router time recorded (3,133 s plus placement) and bounds a router that keeps
finding new least counts without ending. The nextpnr command and its options are
unchanged, and `flow/check_pnr_settings` still passes on them.

`flow/check_pnr_watch` (in `make checks`, 55 s) runs `flow/pnr` on three stand-in routers
that print progress lines: one whose count stops falling, one that never leaves
placement, and one that converges over 30 s with a new least count every 3 s against a
6 s watch. The first two must be stopped with their reasons and the third must run to
its end (it then fails on the missing report, which the check expects). With the stall
test planted out of a copy of `flow/pnr` (the gap compared with 100,000 s), the check
failed on the stalling router:

```
FAIL: stall router, expected 'not routed, router found no fewer than 3800 arcs left', got: .../seed7/report.json: report missing
PASS: place router: FAIL: seed 7 not routed, placement not ended after 0.1 minutes
PASS: converge router: .../seed7/report.json: report missing
```

Not checked: the watch has not yet stopped a real nextpnr run, and the progress-line
format is that of the installed nextpnr-ecp5, which the stand-in copies.
