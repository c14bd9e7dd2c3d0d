ECO trials on pass-1's routed database
======================================

The ECO stage (flow/eco.tcl) had never run. Before the closing run reached it, it ran on run pass-1's
routed database, the only routed layout there was, in a clone of the flow at the commits named, on 4
to 6 threads. These runs test the stage. Their timing figures are for pass-1's layout, not the
closing one.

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
4      all wires removed, then a fresh global route with     see below
       the stage's reserves, overflow left to the detailed
       router, and a detailed route of the whole block
=====  ===================================================  ==============================================

Trial 2 shows that the router cannot start from a routed layout with only the changed nets removed,
even for 74 nets, and trial 1 that the incremental route does not serve either. The stage therefore
routes the whole block again when the repair changed anything (trial 4, commit of this record), and
leaves the routed layout as it stands when the repair changed nothing.
