Pass 2: closure of the pass-1 misses
====================================

Run pass-2 took commit 4978dbe from a clean clone, beside a copy of the locked limits, through
synthesis, the tree and global routing with the closure changes below, and into detailed routing,
all on 8 threads. The ECO stage's second electrical repair (commit 52d77d0) was pulled in before the
ECO stage. Detailed routing had not converged when the run was stopped, so the ECO stage,
the finish stage, the views and the closing ``signoff`` run did not run. Every figure below is from
the flow's own reports, at placement or global-route parasitics, and none is sign-off's.

::

   make views THREADS=8

.. image:: pass-2.png
   :width: 800

Changes against pass-1
----------------------

* Return swizzle. Each return port decodes the pattern key at its pins and registers it once for each
  of the eight swizzle pairs, as it does the phase, and pair i's muxes read copy i. Synthesis keeps
  every register, so the copies survive. The swizzles grew from 8,224 to 11,204 cells, since the
  selects of different pairs no longer share logic, and synthesis gives 57,708 cells in all.
* Grant loop. The clock gates take the LVT threshold of the registers (``ICGx1_ASAP7_75t_L``).
* Repair. Global routing repairs slew and capacitance, then setup and hold, on its own parasitics. The
  ECO stage repairs on the extracted layout and always runs ahead of fill.
* Hold margins are 5 ps after the tree, 10 ps at global route and 5 ps in the ECO. A margin of 20 ps
  after the tree took 20,416 hold buffers (record hold-margin-20).
* Shift. The ring clock gets ``BUFx12`` stages at its root until its mean arrival at the slow corner is
  within 10 ps of the core clock's, and the functional constraints no longer make the crossings' hold
  false, so the flow repairs the paths that ``shift`` times.
* Power grid. The core M5 straps stop 0.3 um below the macros, the M8 straps are 0.6 um every 10.8 um,
  and the M9 straps every 10.8 um (record grid-trial).

Clock tree
----------

The ring clock took seven ``BUFx12`` stages::

   ring_clk: 7 delay cells at the root, mean arrival 331 ps against 327 ps of clk (slow corner)
   port inputs: 2248 input buffers became HB4xp67_ASAP7_75t_L
   [INFO RSZ-0032] Inserted 4517 hold buffers.
   Design area 15287 um^2 58% utilization.
   worst slack max 2.46
   worst slack min -0.17

Global route and its repair
---------------------------

Global routing reached no overflow after nine rip-up rounds. On its parasitics, before repair, setup
read -65.9 ps (TNS -1,282 ps) and hold -41.4 ps. Electrical repair found 178 slew misses and inserted
310 buffers, setup repair took the 45 missing endpoints to +0.3 ps with 104 resized cells (66 of them
to a faster threshold) and 17 buffers, and hold repair at a 10 ps margin inserted 5,266 hold buffers.
After the incremental route::

   Design area 15723 um^2 60% utilization.
   worst slack max -14.72
   worst slack min 8.10

   Layer   Resource   Demand   Usage (%)   Overflow
   M2      562137     265872   47.30%      0
   M4      679665     352905   51.92%      0
   M6      651179     215922   33.16%      0
   Total   3815067    1511524  39.62%      0

The same groups of endpoints, at placement parasitics after the tree and at global-route parasitics
after the repair (worst setup at SS and worst hold at FF, in ps). Pass-1's extraction is the last
column, since this run has none.

==============================  ============  ============  ============  ============  ==========
Endpoints                       setup, tree   hold, tree    setup, GR     hold, GR      setup,
                                                                                        pass-1 ext.
==============================  ============  ============  ============  ============  ==========
store entry gates (ENA)         +2.5          +110.8        -1.7          +115.5        -95.2
store active gate (ENA)         +6.8          +162.3        +2.9          +147.0        -74.6
slice hold gates (ENA)          +3.7          +149.2        -0.3          +162.3        -103.0
slice loaded and lane gates     +7.6          +126.0        +7.5          +123.8        -68.6
slice hold pending flops (D)    +42.6         +8.4          +21.2         +11.2         -94.8
slice hold data (D)             +144.9        +4.6          -14.7         +9.2          -109.8
slice staging data (D)          +178.6        +20.0         +11.2         +26.1         -87.9
==============================  ============  ============  ============  ============  ==========

The grant loop, which ends at the gate enables and the hold pending flops, is within 2 ps at global
route, where pass-1's extraction missed it by about 100 ps. The worst path is now a return port's
key copy (``u_return1.key_q[0][9]``) to a slice's hold register, -14.7 ps at global route. The copy
drives an inverter with 8 loads, then buffers with 27 and 63, which is more than the 66 selects of
one pair in one stage, and its register is clocked 50 ps after the hold register. Why the mapped
netlist gives one key bit that many loads was not traced in this run.

The loop's worst path at global route, from a slice's fresh flag to a replay-queue entry gate
(slow corner, abridged)::

      391.0  391.0   clock network delay (propagated)
     53.9  444.9 ^ g_slice[15].u_slice.fresh$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
     49.3  584.8 v _58062_/Y (OR4x1_ASAP7_75t_L)
     66.9  892.7 v _46622_/Y (OR4x2_ASAP7_75t_SL)
     43.0  984.2 v _46626_/Y (OR3x2_ASAP7_75t_SL)
     35.7 1146.9 ^ wire16506/Y (BUFx12f_ASAP7_75t_SL)
     14.1 1161.0 ^ u_store.g_entry[1].u_entry_gate.u_gate/ENA (ICGx1_ASAP7_75t_L)
      230.3 1230.3   clock network delay (propagated)
     -49.5 1159.4   library setup time
                              -1.6   slack (VIOLATED)

The gate is still clocked 161 ps before the launching flop, since it sits above its own subtree. The
LVT gate's setup is 49.5 ps where the RVT gate's was 79.5 ps on pass-1's worst loop path, and repair
on global-route parasitics took the rest, mostly by sizing and faster thresholds on the 16-slice OR.
The read path, which shares the slices, keeps its margin. Pass-1's column here reads the flow's own
extraction, and the table above reads sign-off's parasitics, which gave the same worst slack:

==============================  ===================  ===================  ==============
Worst setup at SS (ps)          pass-2, tree         pass-2, GR           pass-1, ext.
==============================  ===================  ===================  ==============
read output registers           +512.2               +490.9               +481.6
macro read rows                 +615.9               +552.7               +557.9
==============================  ===================  ===================  ==============

At global route 71 pins were over the 320 ps slew limit (worst 470 ps at ``u_return0.data_q[567]``,
behind a port input delay cell), because the hold buffers and delay cells came after the electrical
repair. The ECO stage now repairs slew again after its timing repair (commit 52d77d0). The SLVT share
is 0.27% (210 of 77,547 cells), and the congestion map shows the crossbar band and the port band as
the full regions.

.. image:: pass-2-congestion.png
   :width: 800

Detailed route
--------------

Violations after each iteration: 61,725, 27,427, 25,934, 8,719, 5,598, 4,430, 3,439, 2,834, 2,281,
1,639, 923, 657, 531, 438, 386, 359, 323, 323, 206, 193, 125, 110, 89, 84, 69, 69, 52, 52. Pass-1 had 2,841
after its fourth iteration and ended at none after 30; this run had 5,598 after its fourth, and
from the twelfth on each iteration took 5 to 8 minutes on one busy worker, while the others were
idle. The run was stopped after the 27th iteration, 3 hours 30 minutes into detailed routing. The
summary after the 15th iteration::

   Viol/Layer     M2   V2   M3   V3   M4   V4   M5   V5   M6
   Short          47    5   22    0   16    1    2    0    0
   eolKeepOut     54    0   34    0   72    0   18    0    6

The cause is not established. The run has 9,783 hold buffers, twice pass-1's 4,787, and in 10 um bins
of the globally routed database the ten densest bins all lie in the port band (y below 10 um), at 82
to 92% cell density with 123 to 248 hold buffers a bin, where pass-1's densest bins were at 85 to 90%
with 80 to 114. The port inputs have a minimum delay of 0, so their hold buffers crowd next to the
input registers at the pins. A rerun of the global-route stage from the same tree with a 5 ps hold
margin inserted 3,053 hold buffers in place of 5,266 and ended at setup -21.3 ps and hold +1.4 ps,
but its densest port-band bin was still at 91%, so the margin at global route is not what crowds the
band. This is read from the placement, not from the router's markers, which it writes only at its
end.

Not run
-------

The ECO stage, fill, the final database, GDS, the views, ``make signoff`` and the own checks on the
final database. The next run should find where the router's last violations lie before it changes
anything, and then relieve that region, for example the port band with padding or a density limit, or
with port input delay cells that take more of the hold than one ``HB4xp67``. ``signoff/pending`` still holds the misses of run pass-1, whose database is the last
one signed off, with a note of the fix now in the flow for each.
