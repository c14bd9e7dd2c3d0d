# Hatfield-SMEM

`smem` is the shared memory of a GPU shader core: a 16 KB array of 32 four-byte banks in 16
`fakeregfile_128x64` macros, written by two asynchronous-copy return ports through a swizzle
crossbar and by an eight-lane store port, and read a 128-byte row a cycle by the load pipeline. A
weighted round-robin arbiter per bank pair merges non-overlapping writes of one row in a cycle, and a
register-ring slave holds the weights and conflict counters. It is one flat ASAP7 block at 1.0 GHz.

![Placed cells of run pass-8, the closing run, by unit](runs/pass-8.png)

Placed cells of run pass-8, the closing run, by unit: slices green and yellow in turn (macro n is
numbered and has its slice's colour), return ports cyan, store port magenta, read path red, ring
slave blue, conflict counters dark magenta, other logic grey, pins pink. Buffers and fill are hidden,
which leaves the port band along the south edge dark: global placement filled it to at most 60%, and
the port buffers, delay cells and hold buffers came after. Flat synthesis keeps unit names only on
registers, clock gates and macros, so the crossbar logic and the swizzles are grey.

Release 1.3 is signed off by the project's sign-off command, in one `make signoff` from a fresh
clone (run pass-8, `runs/pass-8.rst`): `SIGNOFF PASS` with 28 checks passed and the project's own
checks passing, each with its failing case. One target of the project's own, the starting
utilization, is missed (section Status). Release 1.3 mends both clock-domain crossings after a reset of one domain: a side that leaves its
own reset no longer captures a request that the other side raised before or during that reset
(review row D13).

## Targets and results

Figures are from the closing `make signoff` of run pass-8 (`runs/pass-8.rst`, `runs/release-1.3.rst`),
a fresh clone of commit 93497db, on the final database with sign-off's own extraction, unless the row
names another source. Bench figures are from the ten testbench runs of that sign-off run. The macros have only a typical timing view, so any figure of a
path through a macro, and the power and IR drop with 2.0 mW a macro, are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1,000 ps, uncertainty 30 ps setup, 10 ps hold | setup +5.5 ps at SS in `func` (a leaf gate of the store port's active gate), met; TT +208.6 ps, FF +284.1 ps; hold +3.0 ps at FF, +11.3 ps at SS, +9.2 ps at TT | pass-8, 93497db |
| Ring clock and scan shift | 10 ns | `shift`: setup +612.4 ps at SS, hold +3.0 ps at FF, met; ring clock mean 331.1 ps against 337.1 ps of `clk` at SS | pass-8, 93497db |
| Read latency, every macro | at most 5 cycles | 3 cycles at all 16 macros | bench `reads`, pass-8 |
| Copy acceptance to tag | at most 6 cycles | 5 cycles | bench `copy_cases`, pass-8 |
| Sustained copy write rate | at least 128 B/cycle | 128 B/cycle | bench `copy_workload`, pass-8 |
| Read rate | at least 128 B/cycle | 128 B/cycle | bench `reads`, pass-8 |
| Conflict-free 32-thread store | at most 4 cycles | 4 cycles (pitch 33: 7, no limit) | bench `stores`, pass-8 |
| SLVT share | at most 32% of cells | 0.80% (609 of 75,883 cells; LVT 66,605, RVT 8,669) | `make vt-share`, pass-8 |
| Static IR drop, 2.0 mW a macro | at most 3% a rail | 1.53% on VSS (10.7 mV), 1.49% on VDD (10.5 mV) (estimate) | pass-8, 93497db |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over a limit; worst slew 299.4 ps at SS against 320, worst capacitance 21.0 fF against 23.0 | pass-8, 93497db |
| DRC, routing | no class of error beyond a stock block's | 0 judged markers (33,247 in the 15 rules that stock blocks break too), router clean, LVS (pins and wiring) clean | pass-8, 93497db |
| Clocks | port registers within 50 ps of the mean, clock slew at most 60 ps at TT | port skew 32.0 ps, clock slew 46.6 ps, insertion 337.1 ps at SS, skew 68.1 ps | pass-8, 93497db |
| Utilization | 47% of the area left by macros and halos at the start | missed: 48.8% at the start (run pass-1), since the die was sized without the core's 1.08 um inset; 59.8% of the core in the final layout | pass-1; pass-8, 93497db |
| Cells | about 52,000 planned | 57,742 at synthesis, 75,883 placed in the final layout | pass-8, 93497db |
| Scan chains | 16, balanced within 10% | 16 chains of 855 or 856 flops, 8 lockup latches; every chain shifts its pattern in the final netlist | pass-8, `make scan-shift` |
| Pin order | `flow/pin_order.txt`, south pins on M5 and M7 | 3,842 pins on their edges and layers in the written order (floorplan check) | pass-8 |
| Power, copy workload | none | 162.7 mW at TT (estimate, with 2.0 mW a macro) | pass-8, 93497db |
| Outline | frozen at RTL freeze, die area at most 27,104 um2 | die 260.064 x 104.220 um (27,103.9 um2), core 257.904 x 102.060 um | pass-8, 93497db |

## RTL freeze and release

The RTL was frozen at commit 6d87550 with the outline below, which `OUTLINE_UM` in `flow/config.mk`
holds and the floorplan check enforces. The RTL has changed twice since, each time for a failing
case: run pass-2 made each return port register the swizzle key once for each of the eight pairs
(review row D7), and release 1.3 mends the ring slave's crossings after a reset of one domain (D13).
The outline is unchanged.

| Area | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 260.064 | 104.220 | 27,103.9 |
| Core | 257.904 | 102.060 | 26,321.7 |

Release 1.3 is the design and flow of commit 93497db, whose closing `make signoff` from a fresh
clone (run pass-8, `runs/release-1.3.rst`) gave the figures above. It differs from release 1.2 in the
ring slave's RTL, the testbench and its model, the crossings' entry in `signoff/smem.toml`, two
comments in the flow and the pending row. Commit 1e9e870 adds to the bench a ring reset with the
ring stage held full, and to the four-state simulation a next hop that holds `ring_out_ready` low
until the reset pins rise, with a second failing case; it changes no RTL, constraint or flow script.
Run pass-9, one `make signoff` from a fresh clone of 1e9e870 (`runs/pass-9.rst`), gave `SIGNOFF
PASS` again with pass-8's figures and pictures, byte for byte. The commits after 1e9e870 change only
documents and run records, and the git tag `release-1.3.1` marks the last of them; `release-1.3`
marks the records of pass-8. The flow is release 1.2's, and no
script of an earlier ECO lies outside it. Release 1.2 (commit 057aaa0, runs pass-6 and pass-7,
`runs/release-1.2.rst`) had the crossing fault of D13. Release 1.1 (commit fcc841a, run pass-5,
`runs/release-1.1.rst`) left six pins over the slew limit, and release 1.0 (commit 301ce5e, run
pass-4, `runs/release-1.0.rst`) missed setup by 6.0 ps at one endpoint.

## Status

- Passed at sign-off (pass-8, and again in pass-9 with the added bench case): lock, design, bench, coverage, mutants (96.7% and 95.0%, two survivors
  that the plan's Verification section explains), gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, electrical,
  clocks, sdc, constrained, exceptions and goals: `SIGNOFF PASS`. Not applicable: frozen, antenna (the
  kit has no antenna rules), rebuilt, levels, faults and record.
- Missed: the starting utilization (see the targets table), listed in `signoff/pending` as
  `start_utilization`. The outline is frozen, so the miss stays.
- The project's own checks on the final database pass: floorplan, four-state reset, SLVT share, scan
  shift through all 16 chains, and the view check at SS and FF, each with its failing cases
  (`runs/release-1.3.rst`; in pass-9 the four-state check has two, `runs/pass-9.rst`).
- Thin margins: setup +5.5 ps at SS, hold +3.0 ps at FF. The ECO route needed the last of its four
  attempts (`DRT-1231` three times), so a layout with more delay cells could stop the run there.
- The integration note (`doc/integration.rst`) quotes run pass-8, from `make integration-figures` in
  its clone after the closing `make signoff`.

## Hand-off views

`make views` builds them from the final database into `build/smem/views`, and `make check-views`
loads them as the parent does and holds the boundary model against the flat block at SS and FF.
`doc/integration.rst` is the integration note for the team that places the block.

| File | Contents |
|---|---|
| `smem.gds` | layout, the macros as references to an empty `fakeregfile_128x64`, which the parent supplies |
| `smem.lef` | abstract: outline, pins on their edges and layers, obstructions on M1 to M8, M9 supply pins |
| `smem_SS.lib`, `_TT`, `_FF` and `_min` | boundary model for `clk` and `ring_clk` from extracted parasitics |
| `smem.v`, `smem_pwr.v` | final netlist, plain and with supply pins |
| `smem_SS.spef`, `_TT`, `_FF` | parasitics of the final layout |
| `smem_func.sdc`, `smem_shift.sdc` | constraints of each mode, numbers only |
| `smem_pins.txt` | each pin's edge, layer and placed position, in the pin order |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys (with its
built-in `read_slang`), Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` also needs `rumur` (Debian package).

## Use

The test command, which CI runs:

    make ci

It runs the turn-bound search and the four-state reset simulation with its two failing cases, then
`signoff run signoff/smem.toml --only lock,design,bench,mutants,coverage` and, side by side, the flow
through placement (`make place`), the floorplan check with its failing case, and
`signoff run --early` on the placed database. It takes about 15 minutes.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route` (global and
detailed), `make eco` (threshold swaps on the extracted routed layout; then larger drivers for nets still over the slew limit and delay cells for hold endpoints still under 3 ps, with a detailed route of only the changed nets; then a second extraction and swap pass), `make finish` (fill, final database, netlist,
parasitics and GDS), `make views`, `make check-views` and `make check-views-fails`,
`make integration-figures`, `make pictures`, `make drop-maps` (IR drop maps from the last sign-off
run), `make marker-map` (the detailed router's markers by location), `make test` (bench only), `make fourstate`, `make vt-share`, `make scan-shift`, `make model`
(outside CI), and `make signoff`, which builds every stage to GDS and the views, runs the whole
`signoff` command with `--record`, and then the project's own checks and the view check on the final
database. On 14 threads, run pass-8 went from synthesis to the end of detailed routing in 87
minutes (47.5 of them detailed routing); the ECO took 35.5 minutes with its four route attempts, the
finish stage and views 12.5, the sign-off run 44.5 and the own checks 9.5: 3 h 10 min in all.
Build products go to `build/`.
