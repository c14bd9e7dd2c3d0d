Pass 4: the closing run
=======================

Run pass-4 is run pass-3's clone, on 14 threads, with the flow of the commits below pulled in. Make
redid only the stages whose inputs had changed, from global routing on: synthesis, the floorplan,
the grid, placement and the tree are pass-3's, built from that clean clone, and their inputs are the
same at every later commit. The stages ran at these commits:

==============================  ========  ===============================================================
Stage                           Commit    Change
==============================  ========  ===============================================================
global and detailed route       74b2dc8   repair at global route 40% below the slew limit and 25 ps
                                          beyond setup, delay cells for hold only
ECO, finish, views              48602ce   threshold swaps for setup, hold and slew, no new wire;
                                          extraction in a session of its own
==============================  ========  ===============================================================

The ECO of 118c5a1 and 8d4b5ef ran first on the same routed layout. The one of 8d4b5ef saved the
wires as its extraction had rewritten them, and sign-off's lvs check then found 13 short M2
segments missing from the GDS, which KLayout's DEF reader had joined away::

   Warning: Joining path (or parts of it) because of short-edged begin or end segments
     (layer M2 (20/0), first point 722196,8460) (line=614661, cell=, file=final.def)
   fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS: on M2 at 180.696 2.115 um, ...

The routed database itself has these as separate 3 nm paths, which stream whole. Extraction now
runs in a session of its own (flow/extract.tcl), and the ECO reads its SPEF.

Global route
------------

=======================================  ===================  ===================
Figure                                   pass-3               pass-4
=======================================  ===================  ===================
before repair: setup, hold (ps)          -30.3, -10.0         -30.3, -10.0
slew repair                              54 pins, 99 buffers  628 pins, 983 buffers
setup repair                             29 endpoints         67 endpoints (25 ps margin)
hold buffers                             2,428                2,429
after repair: setup, hold (ps)           -0.1, +8.2           +6.7, +2.8
pins over the slew limit                 2                    0
utilization                              59%                  59%
=======================================  ===================  ===================

Detailed route
--------------

No violation after nine iterations, in 33 min 14 s::

   46610 15433 13485 1399 277 52 23 23 0
   Total wire length = 863258 um.
   Total number of vias = 1003815.

ECO
---

Extraction of the routed layout, then the threshold swaps::

   worst slack max -28.73
   tns max -124.37
   worst slack min 4.25
   ECO setup round 0: 13 failing endpoints, 35 cells to a faster threshold
   ECO setup round 1: 2 failing endpoints, 4 cells to a faster threshold
   ECO setup round 2: 1 failing endpoints, 0 cells to a faster threshold
   ECO slew round 0: 3 pins over the limit, 1 drivers to a faster threshold
   ECO: 39 threshold swaps for setup, 0 for hold, 1 for slew; no cell moved or added
   worst slack max -6.00

The three pins over the limit (321.9 ps against 320) shared one net, and its driver's swap cleared
them. The last setup endpoint is the enable of a store entry gate's clone on the grant loop, whose
path is SLVT throughout: the gate is clocked at 216 ps and the slice flag that launches into it at
378 ps.

The ECO's session read hold +3.34 ps after the swaps, and a fresh session with the same database and
SPEF (the finish stage) read +0.17 ps.

Sign-off
--------

Before the closing run, sign-off's checks alone (``--only``) ran on the final database to find which
rows of ``signoff/pending`` were still true: electrical, IR drop and DRC passed, and slack failed
only at the one endpoint, so those three rows went and the slack row was rewritten (commit 301ce5e).
The closing ``make signoff`` then gave::

   OPEN  slack        41 of 42 items passed, 250 s
           fail setup/func/SS: -0.006004 ns (at least 0), g_slice[0].u_slice.fresh$_SDFF_PP0_/QN to
           u_store.g_entry[1].u_entry_gate.u_gate_clone_3/ENA; 1 of 29887 endpoints miss, by 0.006004 ns in all
   SIGNOFF OPEN smem (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  =====================  =====================
Figure                      pass-1 (sign-off)      pass-4 (sign-off)
==========================  =====================  =====================
setup, func, SS             -109.8 ps (492)        -6.0 ps (1)
hold, func, FF              -22.5 ps (306)         +1.4 ps
hold, shift, SS             -230.2 ps              +21.3 ps
pins over the slew limit    981                    0
IR drop, VSS / VDD          44.6% / 3.0%           1.56% / 1.51%
DRC, judged markers         63 (M6.W.2)            0
port skew, clock slew       42.9 ps, 46.0 ps       35.5 ps, 35.3 ps
placed cells, utilization   68,732, 58.3%          75,824, 59.4%
wire length                 953,316 um             863,259 um
power, copy workload (TT)   162.9 mW               161.0 mW
==========================  =====================  =====================

IR drop maps (red at the 3% limit), VDD then VSS, from sign-off's voltage files (``make drop-maps``):

.. image:: pass-4-drop-VDD.png
.. image:: pass-4-drop-VSS.png

The congestion of the global route that the final layout came from:

.. image:: pass-4-congestion.png
   :width: 800
