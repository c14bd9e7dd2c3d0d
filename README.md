# Hatfield-SMEM

`smem` is the shared memory of a GPU shader core: a 16 KB array of 32 four-byte banks in 16
`fakeregfile_128x64` macros, written by two asynchronous-copy return ports through a swizzle
crossbar and by an eight-lane store port, and read a 128-byte row a cycle by the load pipeline. A
weighted round-robin arbiter per bank pair merges non-overlapping writes of one row in a cycle, and a
register-ring slave holds the weights and conflict counters. It is one flat ASAP7 block at 1.0 GHz.

![Placed cells of run pass-5, the closing run, by unit](runs/pass-5.png)

Placed cells of run pass-5, the closing run, by unit: slices green and yellow in turn (macro n is
numbered and has its slice's colour), return ports cyan, store port magenta, read path red, ring
slave blue, conflict counters dark magenta, other logic grey, pins pink. Buffers and fill are hidden,
which leaves the port band along the south edge dark: global placement filled it to at most 60%, and
the port buffers, delay cells and hold buffers came after. Flat synthesis keeps unit names only on
registers, clock gates and macros, so the crossbar logic and the swizzles are grey.

Release 1.1 (run pass-5) is **not signed off**: its closing `make signoff` gave `SIGNOFF OPEN`, with
27 checks passed and one open row in `signoff/pending`. Six pins on two routed nets are over the 320
ps slew limit at SS, the worst at 335 ps, after three attempts (pending row and `runs/pass-5.rst`).
Setup and hold pass in both modes at every corner: the store grant loop, which missed by 6.0 ps in
release 1.0, has +14.2 ps now that its clock gates sit at the leaves of their branches
(`runs/pass-5a.rst`). The project's own checks pass, each with its failing case. The run began as a
clean clone of commit ada06ca; the ECO and every stage after it were made again in that clone after
four flow commits, so it is not one `make signoff` from a fresh clone of the final commit
(`runs/pass-5.rst`).

## Targets and results

Figures are from the closing `make signoff` of run pass-5 (`runs/pass-5.rst`, `runs/release-1.1.rst`)
at commit fcc841a, on the final database with sign-off's own extraction, unless the row names another
source. Bench figures are from the ten testbench runs of that sign-off run. The macros have only a
typical timing view, so any figure of a path through a macro, and the power and IR drop with 2.0 mW
a macro, are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1,000 ps, uncertainty 30 ps setup, 10 ps hold | setup +14.2 ps at SS in `func` (store grant loop, a slice hold gate), met; TT +190.3 ps, FF +243.6 ps; hold +1.6 ps at FF, +16.2 ps at SS, +10.1 ps at TT | pass-5, fcc841a |
| Ring clock and scan shift | 10 ns | `shift`: setup +598.0 ps at SS, hold +1.6 ps at FF, met; ring clock mean 335.9 ps against 344.1 ps of `clk` at SS | pass-5, fcc841a |
| Read latency, every macro | at most 5 cycles | 3 cycles at all 16 macros | bench `reads`, pass-5 |
| Copy acceptance to tag | at most 6 cycles | 5 cycles | bench `copy_cases`, pass-5 |
| Sustained copy write rate | at least 128 B/cycle | 128 B/cycle | bench `copy_workload`, pass-5 |
| Read rate | at least 128 B/cycle | 128 B/cycle | bench `reads`, pass-5 |
| Conflict-free 32-thread store | at most 4 cycles | 4 cycles (pitch 33: 7, no limit) | bench `stores`, pass-5 |
| SLVT share | at most 32% of cells | 0.84% (650 of 77,300 cells; LVT 66,613, RVT 10,037) | `make vt-share`, pass-5 |
| Static IR drop, 2.0 mW a macro | at most 3% a rail | 1.59% on VSS (11.1 mV), 1.51% on VDD (10.6 mV) (estimate) | pass-5, fcc841a |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 6 pins over the 320 ps slew limit at SS on two nets, worst 335 ps, not met (`signoff/pending`); no pin over a capacitance or fanout limit | pass-5, fcc841a |
| DRC, routing | no class of error beyond a stock block's | 0 judged markers (35,146 in the 17 rules that stock blocks break too), router clean, LVS (pins and wiring) clean | pass-5, fcc841a |
| Clocks | port registers within 50 ps of the mean, clock slew at most 60 ps at TT | port skew 35.8 ps, clock slew 44.0 ps, insertion 344.1 ps at SS, skew 74.8 ps | pass-5, fcc841a |
| Utilization | 47% of the area left by macros and halos at the start | 47% at the floorplan; 60.1% of the core in the final layout | pass-5, fcc841a |
| Cells | about 52,000 planned | 57,710 at synthesis, 77,300 placed in the final layout | pass-5, fcc841a |
| Scan chains | 16, balanced within 10% | 16 chains of 855 flops, 10 lockup latches; every chain shifts its pattern in the final netlist | pass-5, `make scan-shift` |
| Pin order | `flow/pin_order.txt`, south pins on M5 and M7 | 3,842 pins on their edges and layers in the written order (floorplan check) | pass-5 |
| Power, copy workload | none | 163.0 mW at TT (estimate, with 2.0 mW a macro) | pass-5, fcc841a |
| Outline | frozen at RTL freeze, die area at most 27,104 um2 | die 260.064 x 104.220 um (27,103.9 um2), core 257.904 x 102.060 um | pass-5, fcc841a |

## RTL freeze and release

The RTL was frozen at commit 6d87550 with the outline below, which `OUTLINE_UM` in `flow/config.mk`
holds and the floorplan check enforces. Run pass-2 changed the RTL once, for a reason from sign-off:
each return port registers the swizzle key once for each of the eight pairs (review row D7). The
outline is unchanged.

| Area | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 260.064 | 104.220 | 27,103.9 |
| Core | 257.904 | 102.060 | 26,321.7 |

Release 1.1 is the design and flow of commit fcc841a, whose closing `make signoff` (run pass-5,
`runs/pass-5.rst`, `runs/release-1.1.rst`) gave the figures above. The RTL is that of release 1.0.
The flow differs in the tree stage (the grant loop's gates at the leaves), the global-route stage
(design repair once more after timing repair, 40 ps of setup margin) and the ECO (parasitics read
before the constraints, hold swaps under 3 ps, setup swaps under 5 ps). Later commits change only
documents and run records, and the git tag `release-1.1` marks the last of them. It is not signed
off, for the six pins of the pending row. Release 1.0 (commit 301ce5e, run pass-4,
`runs/release-1.0.rst`) missed setup by 6.0 ps at one endpoint.

## Status

- Passed at sign-off (pass-5): lock, design, bench, coverage, mutants (96.7% and 90.0%, three survivors
  that the plan's Verification section explains), gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc,
  constrained, exceptions and goals. Not applicable: frozen, antenna (the kit has no antenna rules),
  rebuilt, levels, faults and record.
- Open: electrical, six pins over the 320 ps slew limit at SS on two routed nets, worst 335 ps
  (`signoff/pending`). Three attempts are recorded: repair at global route 40% below the limit
  (pass-4), design repair once more at the end of that stage (pass-5) and driver threshold swaps in
  the ECO (pass-4, pass-5). What is left needs a buffer or a larger driver on the routed layout, and
  so an incremental detailed route, which stopped on DRT-1231 in the ECO trial.
- The project's own checks on the final database pass: floorplan, four-state reset, SLVT share, scan
  shift through all 16 chains, and the view check at SS and FF, each with its failing case
  (`runs/release-1.1.rst`).
- The integration note (`doc/integration.rst`) still quotes run pass-4; its figures were not made
  again from run pass-5.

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

It runs the turn-bound search and the four-state reset simulation with its failing case, then
`signoff run signoff/smem.toml --only lock,design,bench,mutants,coverage` and, side by side, the flow
through placement (`make place`), the floorplan check with its failing case, and
`signoff run --early` on the placed database. It takes about 15 minutes.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route` (global and
detailed), `make eco` (threshold swaps on the extracted routed layout), `make finish` (fill, final database, netlist,
parasitics and GDS), `make views`, `make check-views` and `make check-views-fails`,
`make integration-figures`, `make pictures`, `make drop-maps` (IR drop maps from the last sign-off
run), `make marker-map` (the detailed router's markers by location), `make test` (bench only), `make fourstate`, `make vt-share`, `make scan-shift`, `make model`
(outside CI), and `make signoff`, which builds every stage to GDS and the views, runs the whole
`signoff` command with `--record`, and then the project's own checks and the view check on the final
database. On 14 threads, run pass-5 went from synthesis to the end of detailed routing in 1 h 38 min
(36 minutes of it detailed routing, and global routing about 37 with another run beside it for
most of it); the ECO, finish and views take about 30 minutes, and the sign-off run took 70.
Build products go to `build/`.
