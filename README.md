# Hatfield-SMEM

`smem` is the shared memory of a GPU shader core: a 16 KB array of 32 four-byte banks in 16
`fakeregfile_128x64` macros, written by two asynchronous-copy return ports through a swizzle
crossbar and by an eight-lane store port, and read a 128-byte row a cycle by the load pipeline. A
weighted round-robin arbiter per bank pair merges non-overlapping writes of one row in a cycle, and a
register-ring slave holds the weights and conflict counters. It is one flat ASAP7 block at 1.0 GHz.

![Final layout of run pass-1](runs/pass-1.png)

The design is **not signed off**. The RTL is frozen, and the first full pass (run pass-1) went from a
clean checkout through every stage to GDS and the hand-off views, and through the whole `signoff`
run. What fails stands in `signoff/pending` with its figure and cause, and the table below gives the
targets against the measured figures.

## Targets and results

The run is pass-1 (`runs/pass-1.rst`), made from a clean checkout of commit 6d87550 with the fixes that
it asked for, up to commit 77964d2. Bench figures are from the ten testbench runs on the frozen RTL.
The macros have only a typical timing view, so any figure of a path through a macro, and the power
and IR drop with 2.0 mW a macro, are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1,000 ps, uncertainty 30 ps setup, 10 ps hold | setup WNS -109.8 ps (492 endpoints), hold WNS -22.5 ps at FF (306 endpoints) in `func`; not met | pass-1, 77964d2 |
| Ring clock and scan shift | 10 ns | `shift` hold -230 ps at SS on the ring-to-core data pins; not met | pass-1, 77964d2 |
| Read latency, every macro | at most 5 cycles | 3 cycles at all 16 macros | bench `reads`, 77964d2 |
| Copy acceptance to tag | at most 6 cycles | 5 cycles | bench `copy_cases`, 77964d2 |
| Sustained copy write rate | at least 128 B/cycle | 128 B/cycle | bench `copy_workload`, 77964d2 |
| Read rate | at least 128 B/cycle | 128 B/cycle | bench `reads`, 77964d2 |
| Conflict-free 32-thread store | at most 4 cycles | 4 cycles (pitch 33: 7, no limit) | bench `stores`, 77964d2 |
| SLVT share | at most 32% of cells | 0.60% (415 of 68,732 cells without taps, fill and macros) | pass-1, 77964d2 |
| Static IR drop, 2.0 mW a macro | at most 3% a rail | 44.6% on VSS and 3.0% on VDD, at the row below the macros that the M5 straps miss; not met | pass-1, 77964d2 |
| Utilization | 47% of the area left by macros and halos at the start | 47% at the floorplan, 57.5% after routing (fill left out) | pass-1, 77964d2 |
| Cells | about 52,000 planned | 54,715 at synthesis, 68,732 after routing (4,787 hold buffers) | pass-1, 77964d2 |
| Scan chains | 16, balanced within 10% | 16 chains of 854 to 855 flops, 8 lockup latches; every chain shifts its pattern in the final netlist | pass-1, 77964d2 |
| Pin order | `flow/pin_order.txt`, south pins on M5 and M7 | 3,842 pins on their edges and layers in the written order (floorplan check on the final database) | pass-1, 77964d2 |
| Power, copy workload | none | 162.85 mW (estimate, with 2.0 mW a macro) | pass-1, 77964d2 |
| Outline | frozen at RTL freeze | die 260.064 x 104.220 um, core 257.904 x 102.060 um | pass-1, 6d87550 |

## RTL freeze

The RTL is frozen at commit 6d87550. The outline is what 47% of the area left by the macros and their
2 um halos gives for its netlist, and `OUTLINE_UM` in `flow/config.mk` now holds it:

| Area | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 260.064 | 104.220 | 27,103.9 |
| Core | 257.904 | 102.060 | 26,321.7 |

Later RTL changes need a reason from a report, a review or a failing test. Coverage runs in CI.

## Status

- `signoff` on the final database of pass-1 passes design, bench, coverage, mutants, gatesim, size,
  equiv, rtl, structure, crossings, placement, macros, grid, routing (no router violation), antenna,
  power, lvs, corners, parasitics, clocks, sdc, constrained, exceptions and goals, and wrote
  `runs/signoff.csv`. Lock was not compared in that run, since the clean checkout had no locked files
  beside it; CI compares them. The run's verdict was FAIL only because `signoff/pending` still held
  rows of the earlier runs for checks that now pass; those rows are gone.
- Open in that run: slack (setup -109.8 ps in `func` at SS, hold -22.5 ps at FF, and `shift` hold on
  the ring-to-core data pins), electrical (981 pins over the 320 ps slew limit, 3 delay cells over
  their load), IR drop (VSS 44.6%, VDD 3.0%), drc (M6 wider than 640 nm at the grid's M5-to-M8 via
  stacks). Each stands in `signoff/pending` with its figure and cause.
- The project's own checks on the final database pass: the floorplan check (frozen outline,
  utilization, macros, pin order, layers, chain balance), the SLVT share and the scan shift
  simulation; the four-state reset simulation passes in CI. Each has a case that makes it fail.
- Next: extend the M5 straps over the top row and narrow the grid's M6 pads, electrical repair after
  hold repair and after global routing, a post-route ECO round for hold, and the store grant loop and
  the return swizzle paths for setup, which may need the loop's last stage moved into the slices.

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

Other targets: `make synth`, `make floorplan`, `make place`, `make groute`, `make cts`, `make route`
(global and detailed), `make finish` (fill, final database, netlist, parasitics and GDS), `make views`
(LEF, Liberty at three corners, netlist, SPEF, SDC), `make eco` (a repair round on the routed
database, not yet run), `make pictures`, `make test` (bench only), `make fourstate`, `make vt-share`,
`make scan-shift`, `make model` (outside CI), and `make signoff`, which builds every stage to GDS and
the views, runs the whole `signoff` command with `--record`, and then the project's own checks on the
final database. It took about four hours on up to 14 threads in run pass-1, most of it in detailed
routing. Build products go to `build/`.
