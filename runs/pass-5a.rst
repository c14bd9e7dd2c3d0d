Pass 5a: the grant loop's gates at the leaves
=============================================

Run pass-5a tried commit bfe2c2e, on 14 threads, in a clone that took pass-4's database up to
placement, whose inputs are the same at that commit. It ran the tree stage, global and detailed
routing and the ECO. A clean clone at the same commit ran beside it and was stopped in detailed
routing once the ECO's result was known; its tree stage gave the same figures, and its global route
differed a little (below).

Cause
-----

In pass-4 the one setup miss at sign-off was the enable of a store entry gate, and 15 of the next 20
endpoints were gate enables of the same loop. A gate sat at the root of its gated branch, so the tree
clocked it one to three buffers ahead of its registers, and so ahead of the slice flags that launch
into its enable. Sign-off's worst path, at SS::

   g_slice[0].u_slice.fresh$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)         0.3781
   ...
   u_store.g_entry[1].u_entry_gate.u_gate_clone_3/ENA (ICGx1_ASAP7_75t_SL)   1.1590   data arrival time
   u_store.g_entry[1].u_entry_gate.u_gate_clone_3/CLK (ICGx1_ASAP7_75t_SL)   1.2163
   library setup time                                                        -0.0411
   -0.0060   slack (VIOLATED)

The gate was clocked at 216 ps and the launching flag at 378 ps. The registers behind that gate were
clocked at about 379 ps, and their outgoing paths had 76 ps of slack or more (entry 0), so the gate
could move later while they stayed where they were.

Fix
---

After the tree, each gate whose enable has less than 100 ps of setup slack moves to the leaves of its
branch (flow/cts.tcl, GATES AT THE LEAVES). Each leaf buffer becomes an ``ICGx5`` on the same enable
and test enable, and the root gate becomes a buffer. Right after the tree, before repair, 79 of the
243 gates were under 50 ps and the next one had 123 ps. The 79 are the grant loop's store entry and
active gates, the slices' lane, loaded and hold gates and the return ports' hold and done tag gates.
They became 512 leaf gates.

The same worst gate at the tree stage, with placement parasitics and before timing repair:

=====================================  ==================  ==========================
Figure (slow corner)                   pass-4 (root gate)  pass-5a (leaf gate)
=====================================  ==================  ==========================
gate's clock arrival                   200.3 ps            255.9 ps
setup time of the gate                 49.6 ps             57.7 ps (enable slew 101 ps)
required time                          1,129.3 ps          1,176.9 ps
=====================================  ==================  ==========================

Results
-------

=======================================  ===================  ===================
Figure                                   pass-4               pass-5a
=======================================  ===================  ===================
tree stage: hold buffers                 5,074                5,898
tree stage after repair: setup, hold     +3.2, +1.9 ps        +2.1, +2.4 ps
global route before repair               -30.3, -10.0 ps      -51.5, -32.4 ps
global route slew repair                 628 pins, 983 bufs   611 pins, 936 bufs
global route hold buffers                2,429                2,821
global route after repair: setup, hold   +6.7, +2.8 ps        +16.9, +6.3 ps
pins over the slew limit, global route   0                    9 (3 nets)
detailed route                           clean, 9 iterations  clean, 7 iterations
wire length                              863,258 um           872,753 um
extraction: setup (endpoints), hold      -28.7 ps (13), +4.3  -25.5 ps (71), +1.2
after the ECO's swaps: setup             -6.0 ps              +0.45 ps (145 swaps)
pins over the slew limit after the ECO   0                    26
=======================================  ===================  ===================

The clean clone at the same commit read -47.8 and -35.4 ps before repair at global route, and +19.7
and +7.7 ps after it, with 2,895 hold buffers: the two clones' tree databases gave the same figures,
but their global routes were not the same.

Detailed routing took 56 minutes on a machine that the clean clone shared.

After the swaps the worst endpoint is a slice hold gate's leaf, at +0.5 ps: the leaf gate is clocked
at 294 ps, the launching register at 382 ps, and the enable reaches 18 leaf gates through a ``BUFx2``
at 117 ps of slew, which raises the gate's setup to 58 ps. The loop's gate endpoints are met, but 26
pins stay over the 320 ps slew limit after the ECO, and their drivers are SLVT already. The worst is
a ``BUFx3`` driving 130 um to two slices' staging registers of one return word (416 ps). Three of
those nets were over the limit at global route already (391 ps): timing repair and the incremental
routes after design repair had left them there.

Decision
--------

The leaf gates stay. Commit ada06ca runs design repair once more at the end of the global-route stage,
raises that stage's setup margin from 25 to 40 ps for the 42 ps that extraction took here, and lets the
ECO's setup swaps take every path under 5 ps. Run pass-5 is the clean-clone ``make signoff`` at that
commit.
