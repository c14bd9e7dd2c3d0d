# Hatfield-SMEM

`smem` is the shared memory of a GPU shader core: a 16 KB array of 32 four-byte banks in 16
`fakeregfile_128x64` macros, written by two asynchronous-copy return ports through a swizzle
crossbar and by an eight-lane store port, and read a 128-byte row a cycle by the load pipeline. A
weighted round-robin arbiter per bank pair merges non-overlapping writes of one row in a cycle, and a
register-ring slave holds the weights and conflict counters. It is one flat ASAP7 block at 1.0 GHz.

![Placed trial netlist](runs/trial-1.png)

The design is **not signed off**. The RTL, testbench, models and flow through the clock tree are in
place; routing, GDS and the whole `signoff` run are the open work (see Status).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with 5% OCV | 1,000 ps, uncertainty 30 ps setup, 10 ps hold | setup WNS -47.6 ps after placement (ideal clocks); -49 ps setup and -49 ps hold after the tree | place-3, cts-2 |
| Read latency, every macro | at most 5 cycles | 3 cycles at all 16 macros | bench `reads` |
| Copy acceptance to tag | at most 6 cycles | 5 cycles | bench `copy_cases` |
| Copy write rate, both ports saturated | at least 128 B/cycle | 128 B/cycle | bench `copy_workload` |
| Read rate | at least 128 B/cycle | 128 B/cycle | bench `reads` |
| Conflict-free 32-thread store | at most 4 cycles | 4 cycles (pitch 33: 7, no goal) | bench `stores` |
| Replay queue depth | 1 to 4, nearest 52,000 cells | 2 (53,558 cells at first synthesis) | trial-1 |
| Cells | about 52,000 | 54,843 at synthesis, 62,191 placed, 82,877 after the tree (19,005 hold buffers) | trial-1 rerun, cts-2 |
| Starting utilization | 47% of the area left by macros and halos | 47% (outline 260.5 x 104.2 um), 52.8% placed | trial-1 rerun |
| Scan | 16 chains within 10% | 16 chains of 854 to 855 flops, 8 lockup latches, every chain shifts its pattern | scan shift on the placed database |
| Pins | order of `flow/pin_order.txt`, south on M5 and M7 | floorplan check passes | trial-1 rerun |
| SLVT share | at most 32% of cells | 0.5% after the tree | cts-2 |
| Static IR drop | at most 3% per rail | not run | |
| Global route | no overflow | 0 before the tree, 3,048 after it with 18,953 hold buffers | trial-1 rerun, route-1 |

Bench figures are from the ten testbench runs on the RTL at the commit that carries this README. The
macros have only a typical timing view, so any figure of a path through a macro is an estimate.

## Status

- The specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`) are written; the Murphi models run with `make model`.
- All ten testbench runs pass, with coverage and mutants as `signoff` judges them.
- The flow runs through scan stitching, placement, the clock tree and its repair. The store grant
  loop misses setup by 49 ps after the tree, because the tree clocks the loop's gates up to 300 ps
  ahead of the slice flops, and hold repair needs 19,005 buffers for the same reason (`runs/cts-2.rst`).
  With those buffers global routing overflows by 3,048 (`runs/route-1.rst`), so the tree is the next
  work.
- `signoff` checks passed so far: lock, design, bench, coverage, mutants (28 of 30, and 17 of 20 in control logic), and
  on the placed database the early run (sdc, constrained, exceptions, taps), crossings and structure.
- The project's own checks that run: the floorplan check, the four-state reset simulation, the SLVT
  share and the scan shift simulation (all 16 chains of 854 or 855 flops carry a 256-bit pattern on the
  placed database), each with a case that makes it fail.
- Not yet run: detailed routing, GDS, the whole `signoff` run, power and IR drop. The open items stand
  in `signoff/pending`.
- The RTL is not frozen, so the outline (260.496 x 104.220 um) is not yet part of the limits.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys (with its
built-in `read_slang`), Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` also needs `rumur` (Debian package).

## Use

The test command, which CI runs:

    make ci

It runs the turn-bound search and the four-state reset simulation with its failing case, then
`signoff run signoff/smem.toml --only lock,design,bench,mutants,coverage` and, side by side, the flow
through placement (`make place`), the floorplan check with its failing case, and
`signoff run --early` on the placed database. It takes about 20 minutes on 12 threads.

Other targets: `make synth`, `make floorplan`, `make place`, `make groute`, `make cts`, `make route`,
`make finish`, `make views`, `make eco`, `make test` (bench only), `make fourstate`, `make vt-share`,
`make scan-shift`,
`make model` (outside CI), and `make signoff`, which builds every stage to GDS and runs the whole
`signoff` command and the project's own checks. Build products go to `build/`.
