# Hatfield-SMEM

`smem` is the shared memory of a GPU shader core: a 16 KB array of 32 four-byte banks in 16
`fakeregfile_128x64` macros, written by two asynchronous-copy return ports through a swizzle
crossbar and by an eight-lane store port, and read a 128-byte row a cycle by the load pipeline. A
weighted round-robin arbiter per bank pair merges non-overlapping writes of one row in a cycle, and a
register-ring slave holds the weights and conflict counters. It is one flat ASAP7 block at 1.0 GHz.

![Placed trial netlist](runs/trial-1.png)

The design is **not signed off**. The RTL, testbench and flow through global placement are in
place; the clock tree, routing and the full `signoff` run are the open work (see Status).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with 5% OCV | 1,000 ps, uncertainty 30 ps setup, 10 ps hold | WNS -61 ps after placement (ideal clocks) | trial-1 rerun |
| Read latency, every macro | at most 5 cycles | 3 cycles at all 16 macros | bench `reads` |
| Copy acceptance to tag | at most 6 cycles | 5 cycles | bench `copy_cases` |
| Copy write rate, both ports saturated | at least 128 B/cycle | 128 B/cycle | bench `copy_workload` |
| Read rate | at least 128 B/cycle | 128 B/cycle | bench `reads` |
| Conflict-free 32-thread store | at most 4 cycles | 4 cycles (pitch 33: 7, no goal) | bench `stores` |
| Replay queue depth | 1 to 4, nearest 52,000 cells | 2 (53,558 cells at first synthesis) | trial-1 |
| Cells | about 52,000 | 54,843 at synthesis, 62,191 placed | trial-1 rerun |
| Starting utilization | 47% of the area left by macros and halos | 47% (outline 260.5 x 104.2 um), 52.8% placed | trial-1 rerun |
| Scan | 16 chains within 10% | 16 chains of 829 to 830 flops, lockup latches at domain changes | trial-1 |
| Pins | order of `flow/pin_order.txt`, south on M5 and M7 | floorplan check passes | trial-1 rerun |
| SLVT share | at most 32% of cells | 0% at placement | trial-1 rerun |
| Static IR drop | at most 3% per rail | not run | |
| Global route | no overflow | 0 overflow | trial-1 rerun |

Bench figures are from the ten testbench runs on the RTL at the commit that carries this README. The
macros have only a typical timing view, so any figure of a path through a macro is an estimate.

## Status

- The specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`) are written; the Murphi models run with `make model`.
- All ten testbench runs pass, with coverage and mutants as `signoff` judges them.
- The flow runs through scan stitching, placement and a trial global route. Setup at placement misses
  by 61 ps in the store grant loop (see `runs/`).
- Not yet run: clock tree, detailed routing, GDS, the whole `signoff` run, power and IR drop, the scan
  shift simulation and the four-state simulation. The open items stand in `signoff/pending`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys (with its
built-in `read_slang`), Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` also needs `rumur` (Debian package).

## Use

The test command, which CI runs:

    make ci

It runs `signoff run signoff/smem.toml --only lock,design,bench,mutants,coverage`, and side by side the
flow through placement (`make place`), the floorplan check with its failing case, and
`signoff run --early` on the placed database.

Other targets: `make synth`, `make floorplan`, `make place`, `make groute`, `make cts`, `make route`,
`make finish`, `make views`, `make test` (bench only), `make model` (outside CI). Build products go
to `build/`.
