Pass 7: one make signoff from a fresh clone of release 1.2
==========================================================

Run pass-7 is a clean clone of commit 2fa6011, the commit that the tag ``release-1.2`` marks, in
``/var/cache/smem/rel7/main``, beside a copy of the locked limits in ``/var/cache/smem/rel7/shared``,
on 14 threads::

   make signoff THREADS=14

The clone began empty, with no ``build`` folder, and one ``make signoff`` ran every stage, from
synthesis to the sign-off command and the project's own checks, with no commit pulled in and no
stage stopped. It started at 00:44:38 and ``make`` exited 0 at 03:35:02, 2 h 50 min later. The
stages' inputs are those of commit 057aaa0; later commits change only documents and run records.

Result
------

::

   SIGNOFF PASS smem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff exit 0, own checks exit 0

``signoff/pending`` is empty, and the ``runs/signoff.csv`` that the run wrote is the committed one,
byte for byte.

Same layout as pass-6
---------------------

The files of this run that were compared are pass-6's, byte for byte: ``md5sum`` gave the same sums
in both clones for ``synth.v``, ``route_global.odb``, ``route.odb``, ``final.v``, ``final.def`` and the SS boundary
model ``smem_SS.lib``. The stage logs read pass-6's figures again:

==============================================  ==========================================
Stage                                           Figure (pass-7, as pass-6)
==============================================  ==========================================
tree: hold buffers; setup, hold after repair    5,898; +2.09 ps, +2.35 ps
global route: wire before repair                985,693 um
global route: slew repair, hold buffers         994 buffers; 2,911 hold buffers
global route: setup, hold after repair          +27.01 ps, +7.69 ps
detailed route: vias; antenna violations        1,018,966; 0
ECO extraction: setup, hold                     -22.67 ps, -2.55 ps
ECO swaps                                       78 for setup, 4 for hold, 2 for slew
ECO route                                       1 driver resized, 6 delay cells, 15 nets
                                                routed again, the second attempt clean after
                                                ``DRT-1231`` at ``u_read.g_macro[5].data_q[52]``/SE
finish: setup, hold                             +7.07 ps, +3.01 ps
==============================================  ==========================================

So global routing repeated exactly here, where pass-5 and pass-6, two clones of the same tree, had
differed (985,823 and 985,693 um). What made those two differ was not found.

Sign-off's figures are pass-6's: setup +7.1 ps at SS in ``func`` and hold +3.2 ps at FF; no pin
over the slew limit, worst 308.9 ps at SS; IR drop 1.59% on VSS and 1.53% on VDD (estimate); 0
judged DRC markers; LVS clean; port skew 49.4 ps against 50, clock slew 47.7 ps; 77,385 placed
cells at 60.1%; SLVT 0.73%; 162.9 mW on the copy workload at TT (estimate). Record pass-6 gives
them in full, with its timing by mode and corner. The pictures that ``flow/pictures.tcl`` and
``flow/drop_map.py`` made from this run's databases and IR files have the same ``md5sum`` as
``pass-6.png``, ``pass-6-congestion.png``, ``pass-6-drop-VDD.png`` and ``pass-6-drop-VSS.png``, so
none is committed again:

.. image:: pass-6.png

Stage times
-----------

From the dates of each stage's output, on 14 threads:

======================================  ==========
Stage                                   Time
======================================  ==========
synthesis, floorplan, grid, pins        2 min
placement and scan stitching            8 min
tree                                    7.5 min
global route and repair                 26 min
detailed route                          27.5 min
ECO (two route attempts)                20.5 min
finish                                  0.3 min
views and GDS                           13 min
sign-off command                        55 min
own checks                              11 min
======================================  ==========

The sign-off command's shared timing session (clocks, sdc, constrained and exceptions) took 3,288 s
(55 min), against 47 minutes in pass-6 on the same database; why it took longer was not looked into.

Own checks
----------

As in pass-6, and each failing case failed as it must::

   FLOORPLAN CHECK PASSED
   FOURSTATE PASS: no unknown control output in 481 clk and 45 ring_clk cycles
   VT PASS SLVT share 0.73% within 32.00%
   SCAN SHIFT PASS: 16 chains carry 256 pattern bits in 1280 cycles
   VIEWS PASS func  SS max slack 7.069 ps, flow constraints 7.069 ps
   VIEWS PASS func  FF min slack 3.005 ps, flow constraints 3.005 ps
   check-floorplan-fails: the check failed as it must
   fourstate-fails: the check failed as it must
   vt-share-fails: the check failed as it must
   scan-shift-fails: the check failed as it must
   check-views-fails: the check failed as it must

What was not kept
-----------------

After the run, ``make pictures`` was started in the clone with ``THREADS=4``. The thread count is
part of the detailed route's inputs, so make began that stage again and rewrote
``logs/route.log`` and ``route.hash`` before the command was stopped, 30 minutes in. ``route.odb``
was not written (its date stayed 01:55:42, and its sum is pass-6's), and ``route.hash`` was set back
to the 14-thread content. The detailed route's figures above were read from its log before that
happened; its iteration count and its own time are lost with the log, and the stage time comes from
the dates of its output. The integration figures were not made again in this clone: its views are
pass-6's byte for byte, and ``doc/integration.rst`` quotes pass-6.
