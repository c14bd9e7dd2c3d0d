Pass 5: the closing run of release 1.1
======================================

Run pass-5 is a clean clone of commit ada06ca in ``/var/cache/smem/rel5/main``, beside a copy of the
locked limits in ``/var/cache/smem/rel5/shared``, on 14 threads::

   make signoff THREADS=14

Synthesis, the floorplan, the grid, placement, the tree, global and detailed routing ran from the
empty clone at ada06ca. The finish stage's fresh session then read setup -2.0 ps at the output port
``ret1_ready``, which the ECO had read at +9.6 ps (section ECO), and the make was stopped before the
sign-off command began. Five commits followed, each pulled into the clone, and make redid the ECO and
everything after it:

==========  ================================================================================
Commit      Change
==========  ================================================================================
167dbaf     the ECO and finish stages read the extraction before the constraints
3e3fc90     ECO hold swaps on every path under 3 ps
148b875     ECO hold swaps read each cell's setup slack from OpenSTA's cell
9342305     ECO: every path expanded before a round's first swap
fcc841a     ``signoff/pending``: the slack row goes, an electrical row stands
==========  ================================================================================

The last of them changes no stage input. The final ``make signoff`` at fcc841a rebuilt the views and
ran the sign-off command and the project's own checks; the stages up to detailed routing are those
of the clean clone at ada06ca, whose inputs are the same at fcc841a. This is not one ``make signoff``
from a fresh clone of the final commit: the ECO and what follows were made again in the same clone.

Tree
----

The tree stage moved 79 gates to 512 leaf gates (record pass-5a) and gave the same figures as in
pass-5a: 5,898 hold buffers, setup +2.1 ps and hold +2.4 ps after repair, 15,416 um2 of cells.

Global route
------------

=======================================  ===================  ===================
Figure                                   pass-5a              pass-5
=======================================  ===================  ===================
before repair: setup, hold (ps)          -51.5, -32.4         -51.5, -32.4
slew repair                              611 pins, 936 bufs   611 pins, 936 bufs
setup repair                             to +24.1 (25 ps)     to +40.0 (40 ps)
hold buffers                             2,821                2,837
design repair after timing repair        none                 154 pins, 254 buffers
after repair: setup, hold (ps)           +16.9, +6.3          +13.1, +6.3
pins over the slew limit                 9                    0
utilization                              60%                  60%
=======================================  ===================  ===================

The second design repair placed ``BUFx16f`` RVT buffers on the slice broadcast and reset nets, which
took setup from +40.0 to +13.1 ps together with the hold buffers.

Detailed route
--------------

No violation after eight optimization iterations, in 36 min 13 s::

   Total wire length = 874670 um.
   Total number of vias = 1027685.

ECO
---

Extraction of the routed layout read setup -22.0 ps (TNS -365.8 ps) and hold +1.3 ps before any swap.
The first ECO (ada06ca) read the constraints before the extraction::

   ECO setup round 0: 79 endpoints under 5 ps, 184 cells to a faster threshold
   ECO slew round 0: 11 pins over the limit, 4 drivers to a faster threshold
   ECO slew round 1: 6 pins over the limit, 0 drivers to a faster threshold
   worst slack max 9.57
   worst slack min 1.26

The finish stage's fresh session read -1.99 ps at ``ret1_ready``, on the same path: its output budget
counts from the register nearest the mean clock arrival, which the sign-off's SDC helper picks when
the constraints are read. Both sessions read them before any parasitics, so each picked a register
by arrivals without wires: ``u_store.active_data[134]`` at 378.0 ps in the ECO and
``g_slice[0].u_slice.g_port[1].hold_data_q[0]`` at 366.5 ps in the finish stage. Sign-off reads the
parasitics first. From 167dbaf both stages do too, and they agree. The ECO at 9342305::

   worst slack max -22.02
   worst slack min 0.53
   ECO setup round 0: 80 endpoints under 5 ps, 192 cells to a faster threshold
   ECO hold round 0: 5 endpoints under 3 ps, 4 cells to a slower threshold
   ECO hold round 1: 3 endpoints under 3 ps, 0 cells to a slower threshold
   ECO slew round 0: 11 pins over the limit, 4 drivers to a faster threshold
   ECO slew round 1: 6 pins over the limit, 0 drivers to a faster threshold
   ECO: 192 threshold swaps for setup, 4 for hold, 4 for slew; no cell moved or added
   worst slack max 14.15
   worst slack min 1.62

and the finish stage read the same, +14.15 and +1.62 ps. Its hold round had never had an endpoint
before, and two faults showed on the way: a lookup from a database pin to OpenSTA's that does not
exist (148b875), and an assertion in OpenSTA when a path found before a swap was expanded after it
(9342305).

Six pins stay over the 320 ps slew limit, on two nets whose drivers are SLVT: an ``AO22x1`` that
drives 60 um to two loads (335 ps) and a placement buffer ``BUFx2`` that drives 103 um to ten
(331 ps). Both were under the repair's target of 192 ps at global route. They are the electrical row
of ``signoff/pending``.

The grant loop
--------------

=====================================  =======================  ===========================
Figure (slow corner)                   pass-4, sign-off         pass-5, finish stage
=====================================  =======================  ===========================
worst endpoint of the loop             store entry gate, ENA    slice hold gate leaf, ENA
its slack                              -6.0 ps                  +14.2 ps
gate's clock, launching flag's clock   216 ps, 378 ps           282 ps, 380 ps
the gate's setup time                  41 ps (ICGx1, SLVT)      61 ps (ICGx5, enable slew
                                                                185 ps)
=====================================  =======================  ===========================

The leaf gate gains 64 ps of clock against the launching flag and gives 20 ps of it back in setup
time, since its enable now reaches every leaf gate of its branch through a slower net.

Sign-off
--------

::

   OPEN  electrical   11 of 13 items passed, 294 s
           fail slew/func/SS: 6 pins over; worst _78154_/C 0.3351 ns (at most 0.32), _77042_/C 0.3351 ns (at most 0.32)
           fail slew/shift/SS: 6 pins over; worst _78154_/C 0.3351 ns (at most 0.32), _77042_/C 0.3351 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 299 s
   SIGNOFF OPEN smem (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  =====================  =====================
Figure                      pass-4 (sign-off)      pass-5 (sign-off)
==========================  =====================  =====================
setup, func, SS             -6.0 ps (1)            +14.2 ps
hold, func, FF              +1.4 ps                +1.6 ps
setup, shift, SS            +592.8 ps              +598.0 ps
pins over the slew limit    0                      6 (2 nets), worst 335 ps
IR drop, VSS / VDD          1.56% / 1.51%          1.59% / 1.51%
DRC, judged markers         0                      0
port skew, clock slew       35.5 ps, 35.3 ps       35.8 ps, 44.0 ps
insertion of clk at SS      350.7 ps               344.1 ps
placed cells, utilization   75,824, 59.4%          77,300, 60.1%
SLVT share                  0.56%                  0.84%
wire length                 863,259 um             874,671 um
power, copy workload (TT)   161.0 mW               163.0 mW
==========================  =====================  =====================

The clocks, sdc, constrained and exceptions checks share one timing session, which took 67 minutes
(43 in pass-4).

IR drop maps (red at the 3% limit), VDD then VSS, from sign-off's voltage files (``make drop-maps``):

.. image:: pass-5-drop-VDD.png
.. image:: pass-5-drop-VSS.png

The layout by unit, and the congestion of the global route that it came from:

.. image:: pass-5.png
.. image:: pass-5-congestion.png
   :width: 800
