# Hatfield-SMEM

`smem` is the shared memory of a GPU shader core: a 16 KB array of 32 four-byte banks in 16
`fakeregfile_128x64` macros, written by two asynchronous-copy return ports through a swizzle
crossbar and by an eight-lane store port, and read a 128-byte row a cycle by the load pipeline. A
weighted round-robin arbiter per bank pair merges non-overlapping writes of one row in a cycle, and a
register-ring slave holds the weights and conflict counters. It is one flat ASAP7 block at 1.0 GHz.

![Placed cells of run pass-2 after global routing, by unit](runs/pass-2.png)

Placed cells of run pass-2 after global routing, by unit: slices green and yellow in turn (macro n is numbered and has its
slice's colour), return ports cyan, store port magenta, read path red, ring slave blue, conflict
counters dark magenta, other logic grey, pins pink. Flat synthesis keeps unit names only on
registers, clock gates and macros, so the crossbar logic and the swizzles are grey.

The design is **not signed off**. The last whole `signoff` run is run pass-1's, and its misses
(setup, hold, slew, IR drop and one DRC rule) stand in `signoff/pending` with their figures and
causes. The flow now carries a fix for each: run pass-2 took them through global routing, with setup
-14.7 ps and hold +8.1 ps at global-route parasitics and no overflow, but its detailed routing had
not converged (52 violations after 27 iterations) when the run was stopped. No layout with
these fixes has been extracted or signed off, and release 1.0 has not been made.

## Targets and results

Sign-off figures are from run pass-1 (`runs/pass-1.rst`), a clean checkout of commit 6d87550 with
the fixes that it asked for, up to commit 77964d2. Figures of run pass-2 (`runs/pass-2.rst`, commit
4978dbe) are the flow's own, at the parasitics of the stage named, and are not sign-off's. Bench
figures are from the ten testbench runs. The macros have only a typical timing view, so any figure of
a path through a macro, and the power and IR drop with 2.0 mW a macro, are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1,000 ps, uncertainty 30 ps setup, 10 ps hold | sign-off: setup -109.8 ps (492 endpoints), hold -22.5 ps at FF (306 endpoints) in `func`; not met | pass-1, 77964d2 |
| | | global-route parasitics after repair: setup -14.7 ps, TNS -22.6 ps, hold +8.1 ps | pass-2, 4978dbe |
| Ring clock and scan shift | 10 ns | sign-off: `shift` hold -230 ps at SS on the ring-to-core data pins; not met | pass-1, 77964d2 |
| | | ring clock mean 331 ps against 327 ps of `clk` at SS after its root delay, crossings' hold repaired in `func` (global route +8.1 ps) | pass-2, 4978dbe |
| Read latency, every macro | at most 5 cycles | 3 cycles at all 16 macros | bench `reads`, 4978dbe |
| Copy acceptance to tag | at most 6 cycles | 5 cycles | bench `copy_cases`, 4978dbe |
| Sustained copy write rate | at least 128 B/cycle | 128 B/cycle | bench `copy_workload`, 4978dbe |
| Read rate | at least 128 B/cycle | 128 B/cycle | bench `reads`, 4978dbe |
| Conflict-free 32-thread store | at most 4 cycles | 4 cycles (pitch 33: 7, no limit) | bench `stores`, 4978dbe |
| SLVT share | at most 32% of cells | 0.60% at sign-off; 0.27% (210 of 77,547) after global route | pass-1, 77964d2; pass-2, 4978dbe |
| Static IR drop, 2.0 mW a macro | at most 3% a rail | 44.6% on VSS and 3.0% on VDD at sign-off; not met | pass-1, 77964d2 |
| | | present grid over pass-1's placement: 1.70% on each rail (sign-off's IR check alone) | grid trial, 9492d24 |
| DRC, routing | no class of error beyond a stock block's | 63 markers of M6.W.2 at the grid's via stacks, router clean; not met | pass-1, 77964d2 |
| | | M6 pads of the present grid 0.534 um tall (limit 0.64); router at 52 violations when stopped | pass-2, 4978dbe |
| Utilization | 47% of the area left by macros and halos at the start | 47% at the floorplan; 57.5% after routing in pass-1, 60% after global route in pass-2 | pass-1, pass-2 |
| Cells | about 52,000 planned | 57,708 at synthesis, 77,547 after global route with 9,783 hold buffers | pass-2, 4978dbe |
| Scan chains | 16, balanced within 10% | 16 chains of 854 to 855 flops, 8 lockup latches; every chain shifts its pattern in the final netlist | pass-1, 77964d2 |
| Pin order | `flow/pin_order.txt`, south pins on M5 and M7 | 3,842 pins on their edges and layers in the written order (floorplan check) | pass-1, 77964d2 |
| Power, copy workload | none | 162.85 mW (estimate, with 2.0 mW a macro) | pass-1, 77964d2 |
| Outline | frozen at RTL freeze, die area at most 27,104 um2 | die 260.064 x 104.220 um (27,103.9 um2), core 257.904 x 102.060 um | pass-1, 6d87550 |

## RTL freeze and release

The RTL was frozen at commit 6d87550 with the outline below, which `OUTLINE_UM` in `flow/config.mk`
holds and the floorplan check enforces. Run pass-2 changed the RTL once, for a reason from sign-off:
each return port registers the swizzle key once for each of the eight pairs (review row D7). The
outline is unchanged.

| Area | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 260.064 | 104.220 | 27,103.9 |
| Core | 257.904 | 102.060 | 26,321.7 |

Release 1.0 follows the closing `make signoff` from a clean clone and names its commit and run. It
has not been made.

## Status

- Closed at sign-off (pass-1): design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
  crossings, placement, macros, grid, routing, antenna, power, lvs, corners, parasitics, clocks, sdc,
  constrained, exceptions and goals. The mutants check leaves three survivors, which the plan's
  Verification section explains.
- Open, each in `signoff/pending` with its figure, cause and the fix now in the flow: slack, electrical,
  IR drop and DRC.
- Fixes in the flow since pass-1, none signed off yet: swizzle key copies, LVT clock gates, repair on
  global-route parasitics and in a routed ECO stage, a ring clock root delay for `shift`, and the
  power grid of record grid-trial. Run pass-2 took them to detailed routing.
- Next: find where pass-2's detailed routing stuck (9,783 hold buffers against 4,787 in pass-1, and
  up to 92% cell density in the port band) and relieve it, then run the ECO stage for the first time,
  and the closing `make signoff`.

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
detailed), `make eco` (repair on the extracted layout, not yet run), `make finish` (fill, final database, netlist,
parasitics and GDS), `make views`, `make check-views` and `make check-views-fails`,
`make integration-figures`, `make pictures`, `make drop-maps` (IR drop maps from the last sign-off
run), `make test` (bench only), `make fourstate`, `make vt-share`, `make scan-shift`, `make model`
(outside CI), and `make signoff`, which builds every stage to GDS and the views, runs the whole
`signoff` command with `--record`, and then the project's own checks and the view check on the final
database. In run pass-1 it took about four hours on up to 14 threads, most of it in detailed routing.
Build products go to `build/`.
