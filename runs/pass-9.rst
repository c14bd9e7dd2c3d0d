Pass 9: the bench's ring reset with a full ring stage, signed off from a fresh clone
===================================================================================

Run pass-9 is a clean clone of commit 1e9e870 in ``/var/cache/smem/rel9/main``, beside a copy of the
locked limits in ``/var/cache/smem/rel9/shared``, on 14 threads::

   make signoff THREADS=14

The clone began empty, and one ``make signoff`` ran every stage, from synthesis to the sign-off
command and the project's own checks, with no commit pulled in and no stage stopped. It started at
16:34:51 and ``make`` exited 0 at 20:03:48, 3 h 29 min later. For its first 11 minutes the CI script
ran beside it from another clone of the same commit.

What changed
------------

Commit 1e9e870 changes the testbench, the four-state simulation, its failing cases in the
``Makefile``, the plan and the README. The RTL, the constraints and the flow are those of commit
93497db (run pass-8), so every stage rebuilt the same design.

* Bench run ``ring_reset``: with ``ring_out_ready`` held low, the ring takes one or two packets, so
  that the ring stage is full. The ring is then reset. From the second ring edge after
  ``ring_rst_n`` falls until 12 ring cycles after ``ring_in_ready`` rises, ``ring_out_valid`` must
  stay low, and a ``WEIGHTS`` read must then return 0. There are three cases: two packets with the
  next hop ready from the third ring edge, two with it ready after the release, and one likewise.
* Four-state simulation: the next hop holds ``ring_out_ready`` low until the reset pins rise.
  ``make fourstate-fails`` has a second case, the ring stage's skid flag without its reset, which must
  leave ``ring_out_valid`` unknown.

Both checks fail with the skid flag's clear left out of the ring reset (``smem_ring_slave``), a fault
with which every test in CI had passed. Verilator, outside this run::

   ring reset with 2 packets held in the ring stage, next hop ready after the release: ring_out_valid
   high in 2 of the 24 ring cycles watched from the internal reset, first in the 12th, with no packet
   taken since the reset
   ring_out packet 0ec34868aa34 with no packet in flight

and the four-state case in this run::

   FOURSTATE FAIL: 1 unknown samples in 481 clk and 45 ring_clk cycles
   fourstate-fails-ring_skid: the check failed at ring_out_valid as it must

The three cases pass on the unchanged RTL, in the bench and in both netlists (gatesim, 20 of 20 items)::

   ring reset with 2 packets held in the ring stage, next hop ready from ring edge 3 after the fall:
   ring_in_ready high 6 ring cycles after ring_rst_n rose, ring_out_valid high in 0 of the 24 ring
   cycles watched, WEIGHTS read 000

Result
------

::

   SIGNOFF PASS smem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff exit 0, own checks exit 0

``signoff/pending`` holds the one row of the project's own, ``start_utilization``. The
``runs/signoff.csv`` that the run wrote is the committed one of pass-8, byte for byte, and so the
recorded figures are pass-8's: setup +5.508 ps, hold +2.995 ps, 162.715 mW (estimate), 867,097 um of
wire, 57,742 cells at synthesis, 62,938 timed endpoints. The mutants check drew the same 30 mutants
and read 96.7% of all and 95.0% of control, with the same two survivors, 17 and 93, which the plan's
Verification section explains. The ECO route again stopped three times on ``DRT-1231`` at the same
three scan-enable pins, and routed clean in its fourth and last attempt. Detailed routing took
49 min 26 s.

The layout picture, the congestion map and both IR drop maps that this run drew are pass-8's files
byte for byte (``cmp``), so they are not committed again:

.. image:: pass-8.png

========================  ==================================================================
Own check                 Result in this run
========================  ==================================================================
floorplan                 pass, and fails on a rotated macro (3 failures)
four-state                pass (481 clk and 45 ring_clk cycles), and fails at ``st_ready`` and
                          at ``ring_out_valid`` on its two cases
SLVT share                0.80% (609 of 75,883 cells) within 32%, and fails at a 0.10% limit
scan shift                pass through all 16 chains, and fails on chain 6 with one SI pin open
views                     pass; ``func`` at SS +5.508 ps setup, at FF +3.006 ps hold, equal to the
                          flow's constraints; fails on the fast models at SS and on a setup
                          arc moved by 4 ps
========================  ==================================================================

The sign-off command's checks took 3,083 s against 2,670 s in pass-8; the clocks, constraints,
SDC and exceptions checks took about 51 minutes of that.
