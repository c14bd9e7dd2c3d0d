CTS 2: clock tree with the raised hold-buffer cap
=================================================

The placed database of commit 8d7898f (the CI flow's own placement, with the slice gates of groups
without a reset taking no reset term) went through ``flow/cts.tcl`` on 8 threads, with hold repair
allowed 40% of the instances as buffers. The stage took 22 minutes and wrote its database. No route
was run on it, because the scan stitching changed right after (chains now close in their main
domain), which makes the next run start again from scan replacement.

::

   make cts

Results
-------

=====================================  ==========================  ============================
Figure                                 cts-1                       cts-2
=====================================  ==========================  ============================
slow setup WNS / TNS                   -63.8 ps / -1.5 ns          -49.4 ps / -0.34 ns
hold WNS / TNS (slow and fast)         -44.4 ps / -60.7 ns         -48.8 ps / -25.2 ns
hold buffers                           12,772 (stopped, RSZ-0060)  19,005 (RSZ-0064)
mean ``clk`` latency, slow / fast      474 / 274 ps                461 / 266 ps
design area, utilization               not read                    16,314 um2, 62% of the core
cells without taps and macros          not read                    82,877 (62,386 LVT, 20,056 RVT, 435 SLVT)
=====================================  ==========================  ============================

The SLVT share is 0.5% of cells against the limit of 32%.

The worst setup path still is the store grant loop. It starts at ``fresh`` in slice 0, crosses the
block to the OR of the 16 slices' pending bits, and ends at the enable of a replay-queue entry gate in
the store port at the south pins::

     6   13.0   27.8   91.9  507.3 ^ clkbuf_leaf_3_clk_core_registers/Y (BUFx12_ASAP7_75t_L)
     3    4.6   24.1   50.1  559.4 v g_slice[0].u_slice.fresh$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
     1   24.0   21.1   33.3  881.9 v place4449/Y (BUFx10_ASAP7_75t_SL)
     1    6.9   46.2  126.1 1008.0 v _43637_/Y (OR4x2_ASAP7_75t_SL)
                52.1   16.3 1279.2 ^ u_store.g_entry[1].u_entry_gate.u_gate/ENA (ICGx1_ASAP7_75t_R)
                      -70.6 1229.8   library setup time
                             -49.4   slack (VIOLATED)

The launching flop is clocked at 509 ps and the gate at 1,322 - 1,000 = 322 ps, on the port trunk,
so the tree takes 187 ps of the loop, and the gate's setup another 71 ps. The tool reports a setup
skew of 300 ps (source 534 ps at an arbiter pointer, target 242 ps at a hold gate).

Hold is dominated by the same spread. 13,735 endpoints failed hold before repair, most of them scan
hops between branches and port input registers with a minimum input delay of 0 from the mean arrival.

Diagnosis and next steps
------------------------

- The core tree reaches the slice registers 150 to 300 ps after the clock gates and the port trunk.
  The grant loop's endpoints are gates, so every picosecond of that lead is lost from the loop. The
  next tree should balance the gates' clock pins against their registers' leaves (or clock the loop's
  gates from the same leaf level as the slice flops), which also removes most hold buffers.
- The queue-entry gates of the store port sit on the port trunk, at the far end of the loop. Moving
  the loop's last stage into the slices (the entry shift decided from a registered copy of the
  pending bits) is an RTL change and needs review.

Not run
-------

Routing, the final database and every sign-off check that needs them.
