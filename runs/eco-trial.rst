ECO trials
==========

The ECO stage (flow/eco.tcl) had never run. Its first three trials ran on run pass-1's routed
database, the only routed layout there was, in a clone of the flow at the commits named, on 4 to 6
threads. Trial 4 is the ECO stage of run pass-3 on its own layout, and the threshold swaps ran on
that layout too, on 8 threads. Timing figures are for the layout named, not the closing one.

Extraction and repair
---------------------

The stage's own OpenRCX extraction gave pass-1's sign-off figures again, and one round of repair
took setup from -109.8 to -51.2 ps and hold from -230.2 to +5.0 ps (commit 4814044)::

   worst slack max -109.77
   worst slack min -230.18
   [INFO RSZ-0034] Found 713 slew violations.
   [INFO RSZ-0038] Inserted 625 buffers in 681 nets.
   [INFO RSZ-0094] Found 122 endpoints with setup violations.
   [INFO RSZ-0051] Resized 176 instances: 45 up, 0 up match, 0 down, 131 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 683 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 999 hold buffers.
   worst slack max -51.20
   worst slack min 5.02

Routing
-------

=====  ===================================================  ==============================================
Trial  Routing after the repair                             Result
=====  ===================================================  ==============================================
1      wires of the 3,594 changed nets removed, incremental  incremental global route 30 min; detailed route
       global route, detailed route                          at 1,156,063 markers 30% into its first
                                                             iteration, stopped
2      no repair; wires of 74 two-pin nets removed,          incremental global route 8 s; detailed route
       incremental global route, detailed route              stopped: ``[ERROR DRT-1231] Pin
                                                             g_slice\[5\].u_slice.write_data_q\[22\]$_DFF_P_/SE
                                                             does not have access point``, a net that was
                                                             not touched
3      a fresh global route, then all wires removed          ``[ERROR GRT-0116] Global routing finished with
                                                             congestion``: it had routed only the 1,626 nets
                                                             without wires (``Routed nets: 1626``), around
                                                             the wires of the rest
4      all wires removed, then a fresh global route with     run pass-3, on its own layout: routed with no
       the stage's reserves, overflow left to the detailed   violation, but setup -177.2 ps and hold
       router, and a detailed route of the whole block       -23.1 ps after extraction, from -52.6 and +3.0
=====  ===================================================  ==============================================

Trial 2 shows that the router cannot start from a routed layout with only the changed nets removed,
even for 74 nets, and trial 1 that the incremental route does not serve either. Trial 4 routed, but
the repair ahead of it had timed its new nets without wires (``EST-0027``) and had used 144 delay
cells as repeaters, so the new route missed setup by 177 ps (record pass-3).

Threshold swaps
---------------

The kit's LVT, RVT and SLVT cells of one function and size share their outline and pins, so a swap
leaves every wire valid and needs no routing. The stage now swaps alone: the cells of each failing
setup path take the next faster threshold, and the cells of each failing hold path the next slower
one where their setup slack keeps 30 ps, in rounds. The repair of OpenROAD restricted to threshold
swaps (``repair_timing -sequence vt_swap``) stopped on a segmentation fault in the global router's
callback (``grt::GlobalRouter::addDirtyNet``), so flow/eco.tcl makes the swaps itself. On pass-3's
routed layout and its extraction (commit 118c5a1, 8 rounds)::

   worst slack max -52.64
   worst slack min 3.00
   ECO setup round 0: 40 failing endpoints, 139 cells to a faster threshold
   ECO setup round 1: 4 failing endpoints, 18 cells to a faster threshold
   ...
   ECO setup round 7: 1 failing endpoints, 1 cells to a faster threshold
   ECO: 205 threshold swaps for setup, 0 for hold; no cell moved or added
   worst slack max -0.30
   worst slack min 3.04

The one endpoint left is a store entry gate of the grant loop. The stage now allows 16 rounds.
Pins over the slew limit went from 143 to 141: slew is repaired at global route, with the margin of
record pass-3.
