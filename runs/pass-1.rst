Pass 1: first full pass to GDS and the whole sign-off
=====================================================

The frozen RTL went from a clean checkout through every stage of the flow to GDS and the hand-off
views, and then through the whole ``signoff`` run and the project's own checks. The checkout was
made at commit 6d87550 and followed the fixes that the run itself asked for, up to commit 77964d2,
in the same folder. Each stage that a fix touched was redone, and make's content hashes kept the
others. Synthesis to the clock tree ran on 7 threads, global routing on 8, detailed routing on 14.

::

   make signoff

.. image:: pass-1.png
   :width: 800

Synthesis and floorplan
-----------------------

Synthesis gives 54,715 cells (12,624 um2 with the macros). With the scan flops the cells take
9,219 um2, and the utilization rule gives the outline of 260.064 x 104.220 um that is now frozen.
Placement (ideal clocks) ends at 55% of the core with setup WNS -47.6 ps and TNS -1,204 ps.

Clock tree
----------

The tree of runs cts-2 and route-1 split ``clk`` at the root into a core branch and a port-band
trunk. The builder balanced the two with 84 delay buffers, which gave every register about 100 ps
more insertion than it needed. Since the 5% OCV derates act on the whole clock path on both sides
of a check, the port inputs (minimum input delay 0 from the mean arrival) then missed hold by a
median of 50 ps before repair. Scan hops between neighbours on different gated branches and the
ungated registers on one die-wide buffer added the rest. This pass builds one tree from the clock
pin, groups the ungated registers by location behind buffers of their own, hangs each macro one
level above its write register's leaf, reorders the scan chains by leaf after the tree, and turns
input buffers that feed only register data pins into ``HB4xp67`` delay cells. Hold repair may use
the ``HB`` delay cells.

=======================================  ===================  ===================
Figure (placement parasitics)            cts-2                pass-1
=======================================  ===================  ===================
mean ``clk`` latency, slow / fast        461 / 266 ps         350 / 203 ps
scan hops between leaves                 not counted          9,908 before, 2,187 after
hold TNS before repair                   -181 ns (fast)       -77.9 ns
endpoints that hold repair took on      13,735 (10 ps)       3,799 (5 ps margin)
hold buffers                             19,005               4,787
setup WNS / TNS after repair             -49.4 ps / -335 ps   -11.4 ps / -22.7 ps
hold WNS after repair                    -48.8 ps             +1.8 ps
design area, utilization                 16,314 um2, 62%      15,358 um2, 58%
=======================================  ===================  ===================

Global route
------------

At a flat reserve of 25% the middle cut ran short of horizontal tracks: 367 overflow on M2, M4 and
M6 after five rip-up rounds, while M7 was 18% used. M4 and M6 serve few pins, so they now keep 15%
and 10%, and the other layers 25%. A trial of that setting left 32 overflow after five rounds, and
the stage itself then converged to no overflow. The congestion map shows the crossbar band in the
middle of the block as the full region.

.. image:: pass-1-congestion.png
   :width: 800

At global-route parasitics the worst setup path is the store grant loop, from ``fresh`` in slice 2
across the block to an entry gate of the store port's replay queue (slow corner)::

      405.2  405.2   clock network delay (propagated)
     47.4  452.6 v g_slice[2].u_slice.fresh$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
    167.7  989.2 v _43639_/Y (OR4x1_ASAP7_75t_SL)
      8.2 1244.0 ^ u_store.g_entry[1].u_entry_gate.u_gate_clone_1/ENA (ICGx1_ASAP7_75t_R)
      216.5 1216.5   clock network delay (propagated)
     -66.6 1134.2   library setup time
                            -109.8   slack (VIOLATED)

The gate is clocked 189 ps before the launching flop, because it sits at the top of its own subtree,
and its setup takes another 67 ps. Hold reads -15.3 ps at the fast corner.

Detailed route
--------------

Detailed routing on M2 to M7 reached no violation after 30 iterations (52,307 after the first, 2,841
after the fourth). The first attempt then stopped in the fill step (DPL-0050: no filler of the RVT
kind), before the database was written, so fill moved to the finish stage with fillers of all three
thresholds, and routing ran again on 14 threads.

Final database
--------------

The finish stage placed 225,352 fillers, wrote the database, netlist and DEF, extracted the layout
and streamed the GDS with the macros as empty cells. At the flow's own extraction setup WNS is
-109.8 ps and TNS -15.8 ns at the slow corner, and hold WNS -22.5 ps at the fast corner. The design
area is 15,358 um2, 58% of the core.

.. image:: pass-1-clock.png
   :width: 800

Sign-off
--------

``signoff run signoff/smem.toml -j 14 --record`` on the final database::

   PASS  size, structure, coverage, design, bench, crossings, mutants
   FAIL  antenna, placement, grid, macros, equiv, parasitics, corners, rtl, lvs, gatesim, power,
         routing, clocks, record: each passed every item but its pending row, which the run
         before it needed
   PASS  sdc, constrained, exceptions, goals
   OPEN  electrical   1 of 13 items passed
   OPEN  slack        35 of 42 items passed
   OPEN  drc          3 of 4 items passed
   OPEN  ir           0 of 2 items passed
   N/A   lock         no locked files beside the clean checkout (CI compares them)

   fail setup/func/SS: -0.10977 ns, u_return0.swizzle_q[1]$_DFF_P_/QN to
        g_slice[15].u_slice.g_port[0].hold_data_q[10]$_DFF_P_/D; 492 of 29877 endpoints miss, by 15.75 ns in all
   fail hold/func/SS: -0.007671 ns, g_slice[7].u_slice.g_port[1].hold_data_q[19]$_DFF_P_/QN to
        u_store.active_data[108]$_DFF_P_/SI; 4 of 29773 endpoints miss
   fail hold/func/FF: -0.022476 ns, g_slice[4].u_slice.write_data_q[43]$_DFF_P_/QN to
        u_store.active_data[84]$_DFF_P_/SI; 306 of 29773 endpoints miss, by 1.37 ns in all
   fail hold/shift/SS: -0.23018 ns, u_ring.weights_hold[5]$_DFF_P_/QN to
        u_ring.weights_core[5]$_SDFF_PP0_/D; 18 of 29877 endpoints miss
   fail hold/shift/FF: -0.15684 ns, the same path; 318 of 29877 endpoints miss, by 3.488 ns in all
   fail slew/func/SS: 981 pins over; worst place5924/A 0.6292 ns (at most 0.32)
   fail capacitance/func/SS: 3 pins over; worst input11921/Y 26.66 fF (at most 23.04)
   fail drop/VSS: 44.56 % (at most 3), 312 mV at clk_macro_5_buffer (233.82, 67.5)
   fail drop/VDD: 3.0049 % (at most 3), 21 mV at clk_macro_15_buffer (154.062, 66.69)
   fail rule/M6.W.2: 63 of 'Max. vertical width of M6 : 640nm' at (190.08, 3.08), (190.27, 6.28),
        (103.68, 3.08) and 60 more

Setup is met at the typical and fast corners and in ``shift``. Causes, as read from the reports and
the layout:

- Setup. The worst paths are the return ports' swizzle registers to the far slices' hold registers,
  which cross the block, and the store grant loop, whose replay-queue entry gates are clocked about
  190 ps before the slice flops that launch into them.
- Hold at FF. Scan hops between flops on different clock leaves (2,187 remain after the reorder)
  and a few data paths; the flow repaired hold at placement parasitics with a 5 ps margin and ran no
  repair after routing.
- Hold in ``shift``. Both clocks run together in ``shift``, and the functional data pins of the ring
  slave's crossing registers (weights and snapshot) are timed between them, about 200 ps apart in
  insertion. The functional crossing exceptions are in the ``func`` constraints only.
- Slew and capacitance. The store beat broadcast (``store_beat_data``) is driven by an ``INVx2`` to
  nine loads across the block, and three ``HB4xp67`` input delay cells drive long wires. No
  electrical repair runs after hold repair or after routing.
- IR drop. The M5 straps end at y = 67.25 um (VDD) and 67.43 um (VSS), so the top row below the
  macros, where the macro clock buffers were legalised, reaches the grid only through the rails.
- DRC. The M8 straps lie at y = 3.08 and 6.28 um for the first pair, and the grid's via stacks from
  M5 to M8 give M6 pads as tall as the 1.6 um straps, which M6.W.2 forbids. The deck ran on 60 of the
  die's 297 windows.

The constraint audits then passed (clocks, sdc, constrained, exceptions, after 46 minutes), as did
the goals, and the run wrote ``runs/signoff.csv``. Its verdict was FAIL only because
``signoff/pending`` still held rows of the earlier runs for checks that now pass; those rows are
removed. Main figures::

   power_mw=162.85 setup_slack_ns=-0.10977 hold_slack_ns=-0.23018 timed_endpoints=62020
   synth_cells=54717 cell_area_um2=10814 wire_length_um=9.5332e+05 exceptions=8

Power is on the copy workload's activity with 2.0 mW a macro, an estimate.

Own checks
----------

Run from the repository on the final database of this pass::

   PASS outline 260.06 x 104.22 um, utilization 0.575 of 18886 um2 left by macros and halos
   PASS 16 macros R0 at the north edge, pins west, channels 7.72 to 7.73 um, halos clear
   PASS 3842 pins on their edges and layers in the order of flow/pin_order.txt
   PASS signal pins on M1 to M7, supply pins on M8 and M9, no signal net with special wires
   PASS 16 scan chains of 854 to 855 flops hold all 13676 scan flops
   VT PASS SLVT share 0.60% within 32.00%
   SCAN SHIFT PASS: 16 chains carry 256 pattern bits in 1280 cycles

The floorplan check first failed on this database for two faults of its own, which are now fixed: it
counted fill into the utilization (0.907), and it did not follow a scan chain through the hold
buffers and delay cells that repair puts into it. Routed wires above M7 are sign-off's routing check,
so the floorplan check no longer reads them.

Not run
-------

- The ECO stage (``make eco``), which would repair hold and electrical misses on the routed database.
- A second whole ``signoff`` run with the pending rows of this one, which would give an open verdict
  rather than a failing one.
