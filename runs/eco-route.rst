ECO route: larger drivers on the routed layout
==============================================

Run pass-5 left six pins over the 320 ps slew limit at SS, on two routed nets whose drivers were
already SLVT (record pass-5). The fix that was left needed a larger driver on the routed layout and a
detailed route of the changed nets, which had stopped on ``DRT-1231`` in the ECO trials (record
eco-trial, trial 2). This trial ran the new ECO route stage (``flow/eco_route.tcl`` and
``flow/eco_route.sh``, commit e5ab33f) on pass-5's ECO database and its extraction, in a scratch
folder, on 12 and then 7 threads. Its figures are the flow's own extraction, not sign-off's.

Stage
-----

1. After the threshold swaps, each net with a pin over the slew limit has its driver set to the next
   larger drive of the same function, threshold and pins (``AO22x1`` to ``AO22x2``), one step a round,
   timed on the net's extracted parasitics.
2. Every other placed cell is locked, and the detailed placer legalises only the resized ones.
3. The wires of each net on a resized cell are removed, and the incremental global route gives them
   guides.
4. The detailed router starts from the routed layout. If it stops with ``DRT-1231`` (a pin without
   access point), ``flow/eco_route.sh`` adds that pin to a list whose nets also lose their wires, and
   runs the stage again in a new session, at most four times.
5. The make rule then extracts the new layout and runs the threshold swaps again on it.

Attempts
--------

=======  ==========================================================  ============================================
Attempt  Routing                                                     Result
=======  ==========================================================  ============================================
1        7 nets without wires                                        ``[ERROR DRT-1231] Pin
                                                                     g_slice\[10\].u_slice.g_port\[1\].hold_data_q\[56\]$_DFF_P_/SE
                                                                     does not have access point``, 40% into the
                                                                     first iteration; the net was not touched
1b       the same session: that net's wires removed, the router      began with the 63 violations that attempt 1
         called again                                                had at its stop, and ended with 63 after
                                                                     64 iterations
2        a new session: 8 nets without wires (the seven and the      no violation after 17 iterations; 0 antenna
         scan-enable net of that pin)                                violations; 10 min 15 s of routing on
                                                                     7 threads
=======  ==========================================================  ============================================

Attempt 1b shows that the router does not recover in the session where it stopped, so
``flow/eco_route.sh`` starts a new session for each attempt. A run of the script itself on 7 threads
stopped on the same pin in its first attempt, wrote that pin to the list, and started the second;
it was stopped there, since attempt 2 above is the same session.

Result
------

Slews at SS in the flow's extraction, before (pass-5's ECO database) and after (attempt 2, then the
second swap pass), worst of rise and fall:

==================================  ==========================  ==========================
Pin                                 pass-5                      ECO route
==================================  ==========================  ==========================
``_78154_/C`` (net ``_33684_``)     335.1 ps, AO22x1 SLVT       215.9 ps, AO22x2 SLVT
``_77042_/C`` (net ``_33684_``)     335.1 ps                    215.9 ps
``place8522/A`` (net ``net8523``)   330.8 ps, BUFx2 SLVT        284.7 ps, BUFx3 SLVT
``_50360_/A1`` (net ``net8523``)    326.2 ps                    279.3 ps
``_48491_/A1`` (net ``net8523``)    324.2 ps                    276.4 ps
``_48768_/A1`` (net ``net8523``)    322.0 ps                    274.4 ps
==================================  ==========================  ==========================

The ECO's second pass read::

   worst slack max 14.10
   tns max 0.00
   worst slack min 1.66
   tns min 0.00
   ECO hold round 0: 3 endpoints under 3 ps, 0 cells to a slower threshold

against +14.15 and +1.62 ps before the resizing, and no pin over a slew, capacitance or fanout limit.
The three hold endpoints under 3 ps have no cell whose setup slack keeps 30 ps.

Run pass-6 at e5ab33f: a hold endpoint that no swap can mend
-------------------------------------------------------------

Run pass-6 began as a clean clone of e5ab33f (record pass-6). Its global route differed from pass-5's
(setup +27.0 ps and hold +7.7 ps after repair, against +13.1 and +6.3), and so did its routed layout.
The stage's figures there, in the flow's extraction, on 14 threads:

====================================  =====================================================
Step                                  Result
====================================  =====================================================
first swap pass                       setup -22.7 to +7.1 ps (78 cells faster), hold -2.6 to
                                      -0.6 ps (4 cells slower), slew 4 pins to 2 (2 drivers
                                      faster)
ECO route, attempt 1                  ``place7396`` BUFx2 to BUFx3 (SLVT); stopped on
                                      ``[ERROR DRT-1231] Pin u_read.g_macro\[5\].data_q\[52\]$_DFF_P_/SE
                                      does not have access point``, again a scan enable pin of a
                                      net that was not touched
ECO route, attempt 2                  3 nets without wires; no violation after 2 iterations,
                                      4 min 26 s of routing; 0 antenna violations
second swap pass                      7 cells slower for hold; setup +7.1 ps, hold -1.3 ps
finish stage                          hold -1.3 ps at FF, ``scan_in[6]`` to
                                      ``g_slice[6].u_slice.bypass_data[11]$_DFF_P_/SI``
====================================  =====================================================

The path that misses runs from a scan input through two hold buffers and the port buffer, all three
``BUFx2`` RVT, into a register's scan input, which sign-off times in ``func`` as well. RVT is the
slowest threshold that the swaps use, so no swap could slow it. In run pass-5 the finish stage and
sign-off read the same hold slack (+1.62 and +1.6 ps), so the make was stopped in the views stage,
before the sign-off command.

Delay cells for hold (commit 057aaa0)
-------------------------------------

The ECO route stage now gives each endpoint that is still under the 3 ps hold margin after the swaps
an ``HB1xp67`` delay cell in front of its pin, placed at its instance, if the pin keeps 30 ps of setup
slack. The delay cells are legalised and routed with the resized drivers. On pass-6's layout at
e5ab33f (a scratch copy, on 4 threads), before routing::

   worst slack max 7.07
   worst slack min -1.31
   ECO route: eco_hold_026468 (HB1xp67_ASAP7_75t_L) in front of g_slice[6].u_slice.bypass_data[11]$_DFF_P_/SI, hold -1.308453 ps, setup 395.756592 ps
   ...
   ECO route: eco_hold_526473 (HB1xp67_ASAP7_75t_L) in front of u_read.g_macro[7].row_q[2]$_DFF_P_/D, hold 2.922218 ps, setup 443.079590 ps
   worst slack max 7.07
   worst slack min 3.01
   ECO route: 1 cells resized, 6 delay cells added, 15 nets routed again

Run pass-6 then went on from the ECO in the same clone at 057aaa0 (record pass-6).
