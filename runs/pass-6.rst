Pass 6: the closing run of release 1.2
======================================

Run pass-6 is a clean clone of commit e5ab33f in ``/var/cache/smem/rel6/main``, beside a copy of the
locked limits in ``/var/cache/smem/rel6/shared``, on 14 threads::

   make signoff THREADS=14

Synthesis, the floorplan, the grid, placement, the tree, global and detailed routing, the ECO and the
finish stage ran from the empty clone at e5ab33f, whose ``signoff/pending`` was empty. The finish
stage read hold -1.31 ps at FF on a scan input's path that no threshold swap could mend (record
eco-route), and in run pass-5 the finish stage and sign-off had read the same hold slack, so the make
was stopped in the views stage, before the sign-off command began. Commit 057aaa0 (delay cells for
hold in the ECO route stage) was pulled into the clone, and make redid the ECO and everything after
it. Its stages up to detailed routing are those of e5ab33f, whose inputs are the same at 057aaa0. As
in pass-5, this is not one ``make signoff`` from a fresh clone of the final commit.

Tree
----

The tree stage gave pass-5's figures again: 80 gates at the leaves, 5,898 hold buffers, setup +2.1 ps
and hold +2.4 ps after repair, 15,416 um2 of cells.

Global route
------------

The first global route differed from pass-5's on the same tree (985,693 um of wire against 985,823),
and so did everything after it:

=======================================  ===================  ===================
Figure                                   pass-5               pass-6
=======================================  ===================  ===================
before repair: setup, hold (ps)          -51.5, -32.4         -47.8, -35.4
slew repair                              611 pins, 936 bufs   632 pins, 994 bufs
hold buffers                             2,837                2,911
design repair after timing repair        154 pins, 254 bufs   128 pins, 210 bufs
after repair: setup, hold (ps)           +13.1, +6.3          +27.0, +7.7
utilization                              60%                  60%
=======================================  ===================  ===================

Detailed route
--------------

No violation after nine iterations, in 25 min 42 s::

   Total wire length = 872017 um.
   Total number of vias = 1018966.

ECO
---

Extraction of the routed layout read setup -22.7 ps (TNS -94.6 ps) and hold -2.6 ps. At 057aaa0::

   ECO setup round 0: 35 endpoints under 5 ps, 78 cells to a faster threshold
   ECO hold round 0: 3 endpoints under 3 ps, 4 cells to a slower threshold
   ECO hold round 1: 1 endpoints under 3 ps, 0 cells to a slower threshold
   ECO slew round 0: 4 pins over the limit, 2 drivers to a faster threshold
   ECO slew round 1: 2 pins over the limit, 0 drivers to a faster threshold
   worst slack max 7.07
   worst slack min -0.63

The ECO route stage then resized one driver and added six delay cells::

   ECO route: place7396 BUFx2_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL (net net7396)
   ECO route: eco_hold_026468 (HB1xp67_ASAP7_75t_L) in front of g_slice[6].u_slice.bypass_data[11]$_DFF_P_/SI, hold -1.308453 ps, setup 395.756592 ps
   (five more, hold +2.3 to +2.9 ps)
   worst slack max 7.07
   worst slack min 3.01
   ECO route: 1 cells resized, 6 delay cells added, 15 nets routed again

Its first detailed route stopped on ``DRT-1231`` at ``u_read.g_macro\[5\].data_q\[52\]$_DFF_P_/SE``,
a net that it had not touched, as at e5ab33f. The second, in a new session without that net's wires,
had no violation after two iterations (4 min 12 s of routing) and no antenna violation. The second
extraction and swap pass read setup +7.07 ps and hold +3.01 ps and swapped nothing, and the finish
stage read the same.

Sign-off
--------

::

   PASS  electrical   13 of 13 items passed, 193 s
   PASS  slack        42 of 42 items passed, 196 s
   SIGNOFF PASS smem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  =====================  =====================
Figure                      pass-5 (sign-off)      pass-6 (sign-off)
==========================  =====================  =====================
setup, func, SS             +14.2 ps               +7.1 ps
hold, func, FF              +1.6 ps                +3.2 ps
setup, shift, SS            +598.0 ps              +591.0 ps
pins over the slew limit    6 (2 nets), worst 335  0, worst 308.9 ps
IR drop, VSS / VDD          1.59% / 1.51%          1.59% / 1.53%
DRC, judged markers         0                      0
port skew, clock slew       35.8 ps, 44.0 ps       49.4 ps, 47.7 ps
insertion of clk at SS      344.1 ps               362.6 ps
placed cells, utilization   77,300, 60.1%          77,385, 60.1%
SLVT share                  0.84%                  0.73%
wire length                 874,671 um             872,031 um
power, copy workload (TT)   163.0 mW               162.9 mW
==========================  =====================  =====================

The worst setup endpoint is a leaf gate of the store port's active gate (``u_store.u_active_gate.u_gate_leaf_6/ENA``,
from ``g_slice[7].u_slice.fresh``), and the worst hold endpoint a read path register
(``u_read.g_macro[3].data_q[49]``, +3.2 ps at FF). The scan input's path that missed at e5ab33f now
has its delay cell. Port skew is 49.4 ps against the limit of 50, at
``u_store.g_entry[0].data_q[254]`` (412.0 ps against a mean of 362.6 ps at SS): the tree is pass-5's,
but the mean arrival of ``clk`` rose by 18.5 ps with this run's global-route repair. It is the
thinnest margin of the run. The clocks, sdc, constrained and exceptions checks share one timing
session, which took 47 minutes.

Own checks
----------

``make signoff`` exited 0 (``signoff exit 0, own checks exit 0``). SLVT share 0.73% (566 of 77,385
cells); 16 chains carry 256 pattern bits in 1,280 cycles; the view check read func setup +7.1 ps at
SS and hold +3.0 ps at FF on the flat block, as the flow's constraints do. Each failing case failed as
it must.

IR drop maps (red at the 3% limit), VDD then VSS, from sign-off's voltage files (``flow/drop_map.py``,
as ``make drop-maps`` runs it):

.. image:: pass-6-drop-VDD.png
.. image:: pass-6-drop-VSS.png

The layout by unit, and the congestion of the global route that it came from (``flow/pictures.tcl``,
as ``make pictures`` runs it):

.. image:: pass-6.png
.. image:: pass-6-congestion.png
   :width: 800
