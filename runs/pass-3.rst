Pass 3: the port band relieved, and the first ECO
=================================================

Run pass-3 took commit 4814044 from a clean clone, beside a copy of the locked limits, on 14
threads::

   make signoff THREADS=14

It carries the partial blockage over the south port band (record pass-2-route). The ECO stage of
commit 6a45a2a, which routes the whole block again after its repair, was pulled into the clone
before that stage began. The ECO made timing worse, so the run was stopped while it built the views,
and the flow was changed at global routing and in the ECO (run pass-4). All figures are the flow's
own, and none is sign-off's.

Placement, tree and global route
--------------------------------

===========================================  =================  =================
Figure                                       pass-2             pass-3
===========================================  =================  =================
placement: setup, hold (ps)                  -84.3, -5.5        -71.9, -4.9
port band (y 5 to 10 um) after the tree      65.2% full         39.1% full
densest 5 um bin of the band after the tree  93%                80%
tree: hold buffers; setup, hold (ps)         4,517; +2.5, -0.2  5,074; +3.2, +1.9
global route before repair: setup, hold      -65.9, -41.4       -30.3, -10.0
slew repair at global route                  310 buffers        99 buffers
hold buffers at global route                 5,266              2,428
global route after repair: setup, hold       -14.7, +8.1        -0.1, +8.2
port band after global route                 77.6%, bin 97%     39.6%, bin 80%
densest pins a um2 in the band               26.4               18.2
global-route wire length (um)                1,030,968          984,190
utilization after global route               60%                59%
===========================================  =================  =================

The ring clock took seven ``BUFx12`` stages again (mean arrival 329 ps against 329 ps of ``clk`` at
the slow corner).

Detailed route
--------------

Detailed routing reached no violation after ten iterations in 39 min 17 s::

   [INFO DRT-0199]   Number of violations = 46097.
   [INFO DRT-0199]   Number of violations = 14845.
   [INFO DRT-0199]   Number of violations = 13033.
   [INFO DRT-0199]   Number of violations = 1413.
   [INFO DRT-0199]   Number of violations = 216.
   [INFO DRT-0199]   Number of violations = 72.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 860367 um.
   [INFO DRT-0267] cpu time = 06:54:33, elapsed time = 00:39:17, memory = 12343.33 (MB), peak = 15191.69 (MB)

Pass-1 took 30 iterations and 59 minutes, and pass-2 had 52 violations left after 27 iterations and
3 h 30 min (on 8 threads).

ECO
---

The ECO stage's extraction of the routed layout gave::

   worst slack max -52.64
   tns max -626.11
   worst slack min 3.00

with 143 pins over the 320 ps slew limit, against 2 at global-route parasitics. Its repair, on
those parasitics, then inserted 276 buffers in 278 nets for slew (140 of them ``HB1xp67`` and 4
``HB2xp67`` delay cells, which the flow had freed for hold repair), resized 150 cells and added 5
more buffers, and read setup +0.28 ps and hold +5.63 ps. It timed its new nets without wires::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The whole block was routed again (no violation left) and extracted::

   worst slack max -177.22
   tns max -6374.80
   worst slack min -23.10
   tns min -2368.92

The worst path runs from ``u_return1.pair_phase_q[0]`` to a slice's hold register through two of
the new delay cells used as repeaters, 127.8 and 209.5 ps, the second with a 444 ps slew.

What followed
-------------

* Global routing's electrical repair now aims 40% below the slew limit, and its setup repair 25 ps
  beyond the target, for the slews (up to 1.5 times) and the setup (52 ps) that extraction added
  here. The delay cells are freed for timing repair only.
* The ECO changes thresholds alone (record eco-trial): on this run's routed layout, before the bad
  ECO, threshold swaps took setup from -52.64 to -0.30 ps with 205 swaps, hold from +3.00 to +3.04
  ps, and left 141 pins over the slew limit, which only the repair at global route can remove.
