Pass 8: the crossings mended after a reset of one domain
=========================================================

Run pass-8 is a clean clone of commit 93497db in ``/var/cache/smem/rel8/main``, beside a copy of the
locked limits in ``/var/cache/smem/rel8/shared``, on 14 threads::

   make signoff THREADS=14

The clone began empty, and one ``make signoff`` ran every stage, from synthesis to the sign-off
command and the project's own checks, with no commit pulled in and no stage stopped. It started at
17:23:54 and ``make`` exited 0 at 20:33:25, 3 h 10 min later. A clone of the commit before it (cdf8a5f, whose pending row
had a key with a colon) had been started 10 minutes earlier and was stopped in the tree stage, since
the pending file is an input of the verdict. Its synthesis and placement gave the same figures.

Cause and fix
-------------

Both clock-domain handshakes in ``smem_ring_slave`` let a side that left its own reset capture a
request that the other side had raised before or during that reset. After a core reset the core took
the weights in a hold register loaded before a ``WEIGHTS`` write, and after a ring reset the ring
took a counter snapshot from before the reset and set ``STATUS[0]``. Commit 3c7e338 acknowledges
such a request without capture. The core does so with a second acknowledge, ``weights_skip``, which
never sets ``STATUS[1]``. The RTL change gives a new netlist, so every stage ran again on the frozen
outline.

The bench's ``core_reset`` and ``ring_reset`` runs fail on the RTL before the mend and pass after it
(Verilator, outside this run)::

   before: a store turn from cycle 4766 had 16 wins, so a store weight that WEIGHTS no longer holds
           reached the arbiter
   before: CONFLICTS_STORE taken in cycle 7045 read 1196, but the store had lost 1274 cycles by
           cycle 6895, 150 ns before
   after:  snapshot first seen 11.0 ring cycles after the release, in all three read patterns

Layout
------

=======================================  ===================  ===================
Figure                                   pass-6               pass-8
=======================================  ===================  ===================
cells at synthesis                       57,710               57,742
placement: setup, hold (ps)              n/a                  -106.2, -7.1
tree: hold buffers                       5,898                4,982
tree: setup, hold after repair (ps)      +2.1, +2.4           +3.0, +1.6
global route: wire before repair         985,693 um           987,874 um
global route: setup, hold before (ps)    -47.8, -35.4         -74.2, -6.9
global route: slew buffers, hold bufs    994, 2,911           1,009, 2,188
global route: setup, hold after (ps)     +27.0, +7.7          +31.1, +5.4
detailed route                           9 iterations,        9 iterations,
                                         25 min 42 s          43 min 57 s
ECO extraction: setup, hold (ps)         -22.7, -2.6          -28.7, -9.7
ECO swaps: setup, hold, slew             78, 4, 2             122, 201, 0
ECO route                                1 driver, 6 delay    65 delay cells,
                                         cells, 15 nets       133 nets
finish: setup, hold (ps)                 +7.07, +3.01         +5.51, +3.01
=======================================  ===================  ===================

Extraction of the routed layout read hold -9.7 ps at FF, and the threshold swaps left 56 endpoints
under the 3 ps margin. The ECO route stage put a delay cell in front of each of them, mostly data
inputs of the return ports' and store port's registers. Its detailed route stopped three times on
``DRT-1231``, on scan-enable pins of untouched nets next to the new cells::

   ECO route: attempt 1 stopped on DRT-1231 at u_return0.data_q\[270\]$_DFF_P_/SE
   ECO route: attempt 2 stopped on DRT-1231 at u_return0.data_q\[509\]$_DFF_P_/SE
   ECO route: attempt 3 stopped on DRT-1231 at g_slice\[11\].u_slice.g_port\[1\].stage_data_q\[36\]$_DFF_P_/SE

The fourth attempt, the last that ``ECO_ROUTE_ATTEMPTS`` allows, routed clean with those three nets'
wires removed. The second extraction read setup +5.51 ps and hold +2.93 ps, and two cells went to a
slower threshold for hold. In that session OpenSTA then read setup -882.87 ps at one endpoint after
the swaps, on the same parasitics. The finish stage, a new session with its own extraction, read
+5.51 ps and +3.01 ps, and so did sign-off.

Result
------

::

   SIGNOFF PASS smem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff exit 0, own checks exit 0

``signoff/pending`` holds one row, the project's own ``start_utilization`` (48.8% at the start
against 47%), which no check of the command judges. The ``runs/signoff.csv`` that the run wrote is
committed with this record.

=======================================  =====================  =====================
Sign-off figure                          pass-6                 pass-8
=======================================  =====================  =====================
setup, ``func`` at SS                    +7.1 ps                +5.5 ps
hold, ``func`` at FF                     +3.2 ps                +3.0 ps
setup, ``shift`` at SS                   +591.0 ps              +612.4 ps
port skew, ``clk`` at SS (limit 50)      49.4 ps                32.0 ps
clock slew at TT (limit 60)              47.7 ps                46.6 ps
clock insertion at SS, skew              362.6 ps, 82.7 ps      337.1 ps, 68.1 ps
worst slew at SS (limit 320)             308.9 ps               299.4 ps
IR drop, VDD and VSS (estimate)          1.53%, 1.59%           1.49%, 1.53%
judged DRC markers                       0                      0
placed cells, utilization                77,385, 60.1%          75,883, 59.8%
SLVT share                               0.73%                  0.80%
power, copy workload at TT (estimate)    162.9 mW               162.7 mW
wire                                     872,031 um             867,097 um
crossings                                116                    117
mutants caught, all and control          96.7%, 90.0%           96.7%, 95.0%
=======================================  =====================  =====================

The worst setup path is again a leaf gate of the store port's active gate
(``g_slice[2].u_slice.fresh`` to ``u_store.u_active_gate.u_gate_leaf_6/ENA``), and the worst hold
path is ``st_data[138]`` into a store entry register, one of the endpoints that got a delay cell.
The latest port register of ``clk`` is ``u_store.g_entry[1].addr_q[41]`` at 369.1 ps against a
mean of 337.1 ps. Two of pass-6's three mutant survivors remain (17 and 93). Draw 108 is now a
clock-gate mutant, which ``core_reset`` catches, and no mutant in the new crossing logic survived. The scan chains hold 855 or 856 flops with 8 lockup latches, against 10 in pass-6.

.. image:: pass-8.png

.. image:: pass-8-congestion.png

IR drop on VDD and VSS, red at the 3% limit:

.. image:: pass-8-drop-VDD.png

.. image:: pass-8-drop-VSS.png

Stage times
-----------

From the dates of each stage's output, on 14 threads:

======================================  ==========
Stage                                   Time
======================================  ==========
synthesis, floorplan, grid, pins        2 min
placement and scan stitching            7.5 min
tree                                    8.5 min
global route and repair                 22 min
detailed route                          47.5 min
ECO (four route attempts)               35.5 min
finish and GDS                          3 min
views                                   9.5 min
sign-off command                        44.5 min
own checks                              9.5 min
======================================  ==========

Own checks
----------

Each passed, and each failing case failed as it must::

   PASS outline 260.06 x 104.22 um, utilization 0.595 of 18886 um2 left by macros and halos
   PASS 16 scan chains of 855 to 856 flops hold all 13689 scan flops
   FLOORPLAN CHECK PASSED
   FOURSTATE PASS: no unknown control output in 481 clk and 45 ring_clk cycles
   VT PASS SLVT share 0.80% within 32.00%
   SCAN SHIFT PASS: 16 chains carry 256 pattern bits in 1280 cycles
   VIEWS PASS func  SS max slack 5.508 ps, flow constraints 5.508 ps
   VIEWS PASS func  FF min slack 3.006 ps, flow constraints 3.006 ps
   check-floorplan-fails: the check failed as it must
   fourstate-fails: the check failed as it must
   vt-share-fails: the check failed as it must
   scan-shift-fails: the check failed as it must
   check-views-fails: the check failed as it must

After the run
-------------

``make integration-figures`` ran in the clone with the view check's logs taken as up to date
(``-o``), so that make rebuilt nothing, and ``doc/integration.rst`` quotes it. The pictures were made
by ``flow/pictures.tcl`` and ``flow/drop_map.py`` in the clone, outside make, for the same reason.

Open points
-----------

* The ECO route needed the last of its four attempts. A layout with more delay cells next to flops
  could run out of attempts and stop the run.
* Setup at SS has 5.5 ps to spare and hold at FF 3.0 ps, both thinner than in pass-6.
* In the ECO's second pass OpenSTA read -882.87 ps of setup after two threshold swaps, which a new
  session on a new extraction does not see. The cause was not looked into.
