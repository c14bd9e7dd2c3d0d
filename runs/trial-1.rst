Trial 1: first synthesis, placement and global route
=====================================================

The first complete RTL (``REPLAY_DEPTH`` 2) went through the whole early flow with 8 threads:
synthesis, floorplan, scan flop replacement, power grid, pins, timing-driven global placement with
repair and legalisation, scan stitching and a trial global route on M2 to M7. Clocks are ideal,
since no tree is built yet. Setup is read at the slow corner (SS, 0.63 V, 100 C) with the 5% early
and late derates of the constraints and 10% on the macros. The macros have only a typical view, so
every figure of a path that starts or ends at a macro is an estimate.

::

   make place
   make groute

.. image:: trial-1.png
   :width: 800

Synthesis
---------

Cells were counted per unit in the hierarchical pass, with every copy of a unit counted. The macro
and the clock gates count as one cell each.

===========================  =======  =======
Unit                         Copies   Cells
===========================  =======  =======
``smem_bank_slice``          16       31,934
``smem_swizzle``             2        8,224
``smem_return_port``         2        4,508
``smem_store_port``          1        2,674
``smem_read_path``           1        2,438
``smem_arbiter``             16       1,800
``smem_ring_slave``          1        962
``smem_conflict_counters``   1        535
``smem_clock_gate``          196      392
``smem`` (top level)         1        37
``smem_sync``                4        24
``smem_sram``                16       16
``smem_reset_sync``          2        14
Total                                 53,558
===========================  =======  =======

The total is 3% above the planned 52,000 at the smallest replay depth. A deeper queue only adds
registers, so ``REPLAY_DEPTH`` stays at 2. The slices hold 60% of the cells, and 13,276 of the
13,280 flops become scan flops. The four that stay are the asynchronously cleared stages of the
two reset synchronisers, two in each.

Floorplan
---------

The standard cells take 8,116 um2, or 9,085 um2 with the scan flops. With the macros and their 2 um
halos (7,436 um2) and a starting utilization of 47%, the outline is 258.768 x 103.680 um, 8% wider
than the plan's estimate of 240 um because the cell area is 23% above its 7,400 um2. The macros sit
at the north edge at a pitch of 16.04 um, each with a 7.68 um channel on its west side, and each
above the read-data pins of its own words. The channels and the band of the macro row have no rows,
so the cells are placed in the 66 um below them.

After placement the cells (with port buffers, repair buffers and taps) take 51.7% of the area left by
the macros and halos, and 69% of the rows (the placer's own figure). The floorplan check passes on the placed database::

   PASS outline 258.77 x 103.68 um, utilization 0.517 of 18615 um2 left by macros and halos
   PASS 16 macros R0 at the north edge, pins west, channels 7.67 to 7.68 um, halos clear
   PASS 3842 pins on their edges and layers in the order of flow/pin_order.txt
   PASS signal pins and wires on M1 to M7, supply pins on M8 and M9
   PASS 16 scan chains of 829 to 830 flops hold all 13276 scan flops

The chains have four lockup latches, one for each change between ``clk`` and ``ring_clk``.

Placement timing
----------------

Setup fails by 136 ps at 396 endpoints, all of them store request registers and their clock gates
in the slices::

   worst slack max -135.69
   tns max -28345.50
      119 g_slice[*].u_slice.store_lanes[*]$_SDFF_PP0_
      112 g_slice[*].u_slice.store_row[*]$_DFF_P_
      101 g_slice[*].u_slice.waiting[*]$_SDFF_PP0_

The worst path is the grant loop of the store beat. It starts at a copy hold row in slice 0, where
the merge compares the store request's row with the winner's, and then collects the pending store
lanes of all 16 slices in the store port, near the middle. The resulting beat-done signal loads the
next beat into every slice, and the path ends in slice 11 after a four-deep select of the next
request row (slow corner, placement parasitics)::

    2    1.6   33.6   60.9   60.9 v g_slice[0].u_slice.g_port[0].hold_row_q[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    1   23.0   26.4   35.3  433.6 ^ place4662/Y (BUFx10_ASAP7_75t_L)
    1    3.7   60.8   82.2  515.8 v _45109_/Y (INVx1_ASAP7_75t_L)
    1    6.4   67.9   80.1  595.9 v _43968_/Y (OR4x1_ASAP7_75t_L)
    1    0.7   22.9   62.8  658.7 v _43969_/Y (OR5x1_ASAP7_75t_L)
    2    2.1   28.5   42.5  701.2 v _43972_/Y (OR3x1_ASAP7_75t_L)
   27   21.4   61.9   90.6  852.2 ^ place4609/Y (BUFx5_ASAP7_75t_L)
                14.1    0.0 1082.6 v g_slice[11].u_slice.store_row[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            -135.7   slack (VIOLATED)

About 300 ps of this path is wire and buffering across the block, out to the store port and back.
The copy ports' own loop (hold pending bits to the hold load enables) is not among the failing
endpoints.

The read path has margin. From the macro's clock (218 ps typical, 240 ps with the derate) through
the bypass select to the output register the slack is 597 ps, from ``rd_row`` to the input register
564 ps, and from the output register to ``rd_data`` 366 ps.

Hold at the fast corner reads -8.7 ps with ideal clocks, which the clock tree stage will replace.

Global route
------------

The router needed 27 extra rip-up iterations and 28 minutes, and then left no overflow on any layer.
The crossbar band in the middle of the block is near full, as the congestion map shows.

=====  ===========  ======
Layer  Direction    Usage
=====  ===========  ======
M2     horizontal   50.5%
M3     vertical     52.9%
M4     horizontal   56.6%
M5     vertical     46.2%
M6     horizontal   39.1%
M7     vertical     13.4%
=====  ===========  ======

Setup after global route read -1,168 ps. Every path of that size runs through one tie-high cell
with 2,281 loads, whose wire gives an 8 ns transition.

Problems found
--------------

- The tie net. Synthesis mapped each unit on its own, so constants at unit ports never reached
  the logic inside, and one tie cell drove 2,281 pins. Synthesis now optimizes across the hierarchy
  (``-hieropt``), which leaves 6 tie-high and 48 tie-low loads and 999 fewer cells, and placement
  splits the remaining tie cells near their loads.
- The scan enable. Its case analysis made repair skip it, so 13,473 pins hung on one net. Releasing
  it for all of placement gave a chain of 40 buffers and a false 1.4 ns path at 1 GHz, and a fanout
  limit on the whole design split 653 nets and made the grant loop 90 ps worse. The enable is now
  released for one repair with a fanout limit of 24 on its port alone, which builds a tree of about
  1,350 buffers and 500 to 650 ps and leaves every other net as it was.
- The SI pins were open until stitching, which left 13,276 unconstrained endpoints once the flow
  checked for them. Each scan flop now shifts into itself until the chains are stitched.
- The placement step returned an error code after it had written its database, with no message.
  It did not happen again, and the Makefile now deletes a stage's database on any error.
- The store grant loop misses by 136 ps, as above.

Rerun
-----

The same flow, with the fixes above, was run again on the RTL of the next landing, in which the
slices changed (16 more clock gates and 400 more flops). The grant loop now ends at the
clock gate enables of the slices' store request registers, and the ICG's 60 ps setup is part of
the miss. The OR across the slices and its return to all 16 slices take about 440 ps after placement
and 620 ps with the global-route parasitics.

===================================  ==================  ==================
Figure                               Trial 1             Rerun
===================================  ==================  ==================
Cells (hierarchical count)           53,558              54,843
Scan flops                           13,276              13,676
Outline (um)                         258.768 x 103.680   260.496 x 104.220
Utilization of the area left         51.7%               52.8%
Largest tie net                      2,281 loads         48 loads
Scan enable                          one net, 13,473     a tree
Setup WNS, placed (ps)               -135.7              -61.1
Setup TNS, placed (ps)               -28,346             -2,890
Failing endpoints, placed            396                 80
Hold WNS, fast, ideal clocks (ps)    -8.7                -6.7
Global-route overflow                0 (27 iterations)   0 (25 iterations)
Setup WNS, global route (ps)         -1,168              -255
Setup TNS, global route (ps)         -111,562            -30,175
Lockup latches                       4                   4
===================================  ==================  ==================

Not run
-------

No clock tree, detailed route, hold repair, shift-mode timing or grid analysis was run, and
``signoff run --early`` was not run on either database. In shift mode OpenSTA leaves the registers
behind clock gates untimed, because the gates' SE pin is held at 1, so the flow's own shift-mode
check is not clean there.
