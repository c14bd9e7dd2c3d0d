Hatfield-SMEM integration
=========================

``smem`` is the shared memory of one shader core: 16 KB in 16 ``fakeregfile_128x64`` macros, written
by two copy return ports and a store port and read a row a cycle by the load pipeline, with a
register-ring slave for its weights and counters. It is one flat ASAP7 block of 260.064 x 104.220 um,
and the chip places 24 copies of it. Release 1.3 (run pass-8) is signed off: its closing sign-off
run gave SIGNOFF PASS, with one target of the project's own missed (section Known misses and open
items). Release 1.3 mends the register ring's crossings after a reset of one domain, which release
1.2 had wrong (Hatfield-SMEM design review, row D13).

Every figure here is from run pass-8, the closing run of release 1.3, and is printed by ``make
integration-figures`` from its views, its view check and its sign-off run, unless another command is
named. Figures that rest on the macro's typical-only view are estimates.

Views
-----

``make views`` builds the hand-off views from the final database into ``build/smem/views``. They are
built, not committed. Each corner and each mode is a session of its own, so ``make -j3 views
THREADS=1`` runs them side by side.

========================= ==========================================================================
File                      Contents
========================= ==========================================================================
``smem.gds``              layout, the macros as references to an empty ``fakeregfile_128x64``
``smem.lef``              abstract: outline, pins, obstructions, M9 supply pins
``smem_SS.lib`` (TT, FF)  boundary model for max analysis at each corner, from extracted parasitics
``smem_SS_min.lib``       the same for min analysis (TT and FF alike)
``smem_SS.spef`` (TT, FF) parasitics of the final layout
``smem.v``                netlist without fill and taps
``smem_pwr.v``            netlist with ``VDD`` and ``VSS`` ports and every cell's supply pins, fill
                          and taps included, for LVS
``smem_func.sdc``         constraints of mode ``func``, standing alone
``smem_shift.sdc``        constraints of mode ``shift``, standing alone
``smem_pins.txt``         each pin's edge, layer and placed position, in the pin order
========================= ==========================================================================

``make check-views`` (with ``-j4``) loads the views as we expect the parent to: the GDS in KLayout,
the LEF and both netlists in OpenROAD, and the Liberty and SDC in OpenSTA. It holds the boundary
model against the flat netlist at SS and FF (section Boundary model). ``make check-views-fails``
shows it failing on the FF models read at SS and on one setup arc moved by 4 ps.

Outline and placement
---------------------

* The LEF macro ``smem`` is a ``BLOCK`` of 260.064 x 104.220 um with its origin at the south-west
  corner of the die. The outline is frozen with the RTL.
* Every copy is placed R0. The long edge faces south against the load-store unit, and the pins run
  by word from west to east, so a mirrored copy would reverse the word order. The LEF states no
  symmetry.
* The 16 macros inside are placed R0. In ``smem.gds`` each is a reference to the cell
  ``fakeregfile_128x64``, which is empty because the kit has no layout for it. The parent must
  supply that cell's layout when it streams the chip, once for all 384 references.
* The parent's LVS reads ``smem_pwr.v`` and treats ``fakeregfile_128x64`` as a black box.

Pins
----

The block has 3,842 signal pins. 3,700 are on the south edge (2,467 on M5 and 1,233 on M7, from
x = 1.068 to 258.252 um) and 142 on the north edge (71 on each layer, from x = 8.028 to 251.152 um).

The order follows the rule of Hatfield-SMEM interface and of Hatfield-SMEM plan, section Floorplan.

* South edge, word 0 at the west end: each word w holds the bits of word w of ``ret0_data``,
  ``ret1_data`` and ``rd_data`` side by side and both mask bits, a quarter of store lane w/4
  spread among them, and after every even word the ``rd_en``, ``rd_row`` and ``rd_valid`` pins of
  its macro.
* The sector controls of both ports, both completions, ``st_valid``, ``st_ready``, ``st_done`` and
  ``rd_ready`` sit between words 15 and 16.
* North edge: the ring, ``clk``, ``ring_clk``, both resets and ``scan_en`` in the middle 12% of the
  width, and ``scan_in[k]`` and ``scan_out[k]`` over the k-th sixteenth.

``flow/pin_order.tcl`` writes this order into ``flow/pin_order.txt``, which the floorplan places
from. ``smem_pins.txt`` gives the placed result, written by ``flow/pin_positions.tcl`` from the
final database. After three comment lines it has one line a pin, in the order of
``flow/pin_order.txt`` (south edge west to east, then north edge west to east)::

   # pin edge layer x y
   ret0_mask[0] south M5 1.0680 0.1500
   ret1_mask[0] south M7 1.1040 0.1500

``x`` and ``y`` are the centre of the pin shape in um from the block's south-west corner. The view
check compares every line with the LEF and with the pin order.

Routing over the block
----------------------

* Signals use M1 to M7 inside the block (routing on M2 to M7), and M8 and M9 carry power.
* The LEF obstructs M1 to M8 over the whole outline. The parent routes nothing across the block
  below M9 and reaches each pin from outside the edge, on the pin's layer.
* M9 holds only the supply straps. Over the block the parent may put on M9 only its own supply
  straps, on top of the block's straps of the same net.

Supplies
--------

``VDD`` and ``VSS`` are the LEF's supply pins, vertical straps on M9 that run from y = 1.071 to
103.149 um, the extent of the core. The grid inside is set in ``flow/config.mk`` and built by
``flow/pdn.tcl``:

* Rails on M1 and M2 in every row, ``PDN_RAIL_PITCH_UM`` (0.54 um) apart.
* Vertical M5 straps in ``VDD`` and ``VSS`` pairs, ``PDN_M5_WIDTH_UM`` (0.12 um) wide, every
  ``PDN_M5_PITCH_UM`` (10.8 um) over the logic and every ``PDN_MACRO_M5_PITCH_UM`` (2.16 um) across
  the macros' M4 supply stripes. Over the logic they end ``PDN_MACRO_SOUTH_HALO_UM`` (0.3 um) below
  the macros.
* Horizontal M8 straps, ``PDN_M8_WIDTH_UM`` (0.6 um) wide, a ``VDD`` and a ``VSS`` strap every
  ``PDN_M8_PITCH_UM`` (10.8 um).
* Vertical M9 straps, ``PDN_M9_WIDTH_UM`` (1.6 um) wide, a ``VDD`` and a ``VSS`` strap every
  ``PDN_M9_PITCH_UM`` (10.8 um), spread evenly. M4 and M6 carry no power.

The parent must connect each net on all 24 of its straps in every copy, with M9 straps of its own that run
over the block's straps, or from bumps above them. The pins stop 1.07 um short of the north and south
die edges, so a parent strap that ends at the block's edge does not reach them.

The specification's limit for static IR drop is 3% a rail, and the levels of the hierarchy share it,
since their drops add. Sign-off feeds the block ideally at the 24 strap shapes of each net, so its figure is the
block's own share, with each macro taken as 2.0 mW (an estimate).

==== ============================= ========================================================
Rail Drop in the block             Where
==== ============================= ========================================================
VDD  1.494% (10.5 mV)              ``clk_registers_13_buffer``, (109.026, 3.51) um
VSS  1.5346% (10.7 mV)             ``clkbuf_0_g_slice[7].u_slice.g_port[0].hold_clk``, (119.934, 41.04) um
==== ============================= ========================================================

The block uses about half of the budget, which leaves the parent about 1.5% a rail. In run pass-1
the M5 straps of an earlier grid did not reach the top row below the macros, and ``VSS`` dropped
44.56% there (record grid-trial).

Clocks and port budgets
-----------------------

``clk`` (1.0 GHz) and ``ring_clk`` (100 MHz) enter on the north edge and are asynchronous to each
other in ``func``, where the block bounds its crossings itself. In ``shift`` both run at 100 MHz and
are timed together. The insertion delay below is the arrival of the rising edge at each register's
clock pin, midway between its early and late arrival with the block's 5% OCV, from the final
database with its extracted parasitics. Clock gates and macros are left out.

============ ====== ========= ========== ========= ==========
Clock        Corner Mean (ps) Least (ps) Most (ps) Registers
============ ====== ========= ========== ========= ==========
``clk``      SS     337.1     305.7      373.6     13,458
``clk``      TT     247.6     222.6      280.4     13,458
``clk``      FF     197.5     176.0      228.4     13,458
``ring_clk`` SS     330.4     320.6      340.4     243
``ring_clk`` TT     242.8     235.2      250.7     243
``ring_clk`` FF     193.7     187.4      200.4     243
============ ====== ========= ========== ========= ==========

The port budgets count from the mean, and the parent balances its own clock against it: a parent
register whose clock arrives at the block's mean has the whole outside budget for its path to the
pin. Sign-off's own mean arrival agrees (337.1, 247.6 and 197.5 ps for ``clk``). The ring clock's
root delay brings its mean within 7 ps of the core clock's at every corner, for ``shift``. The
latest port register at SS in sign-off's clocks check, ``u_store.g_entry[1].addr_q[41]`` at
369.1 ps, lies 32.0 ps after the mean, against sign-off's limit of 50.

========================================= ======== ======== ===============================
Ports                                     Outside  Minimum  Clock
========================================= ======== ======== ===============================
``ret0_*``, ``ret1_*``, ``st_*`` inputs   400 ps   0        ``clk``
``rd_en``, ``rd_row``                     350 ps   0        ``clk``
all ``clk`` outputs                       400 ps   0        ``clk``
``scan_in``, ``scan_out``                 400 ps   0        ``clk``
``ring_in_*``, ``ring_out_ready`` inputs  5,000 ps 0        ``ring_clk`` (half its period)
``ring_out_*``, ``ring_in_ready`` outputs 5,000 ps 0        ``ring_clk``
========================================= ======== ======== ===============================

Every input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loaded by 3 fF.
Uncertainty is 30 ps for setup and 10 ps for hold. ``constraints/common.tcl`` holds these figures.
In ``smem_func.sdc`` and ``smem_shift.sdc`` the mean appears as the clock pin of the register
nearest it, named by ``-reference_pin``.

Boundary model
--------------

The Liberty views describe the block at its pins, in mode ``func``, for ``clk`` and ``ring_clk``.
Inputs have setup and hold arcs and outputs clock-to-output arcs, all against the rising edge at the
block's clock pin. They were written with the boundary undriven, so the setup and hold arcs are single
values for a sharp edge at the pin, and clock-to-output is a table of the load on the pin.

* Read ``smem_<corner>.lib`` for max analysis and ``smem_<corner>_min.lib`` for min analysis (in
  OpenSTA, ``read_liberty -max`` and ``-min``). The two differ only in clock-to-output, which is the
  longest path in the first and the shortest in the second. Outputs gated by the reset differ most,
  since their longest path starts at the reset synchroniser.
* The setup and hold arcs hold the block's own 5% OCV. The clock-to-output arcs hold none, and take
  the parent's 5% on cell delays like any cell, so the parent must not exempt the block's instances
  from its derates.
* ``rst_n``, ``ring_rst_n`` and ``scan_en`` have no arcs (sections Resets and Scan).

The view check reads each model in a wrapper of the block's ports with the parent's 5%, and the
final netlist with its SPEF and the standalone SDC. Every setup and hold time and every longest and
shortest clock-to-output of every pin must agree within 3 ps. At the inputs the two agree within
0.01 ps. At the outputs the model writer's tables lie up to 2.0 ps below the flat block at the 3 fF
load (on ``ring_out_packet`` at FF), so the model is that much optimistic for setup and pessimistic
for hold there. 3 ps leaves room for that.

The worst pin of each interface, against the rising edge at the block's clock pin (a negative setup
time means that the data may arrive after the edge, since the registers are clocked later):

============ ==== ================================= =================================
Interface    Dir  Setup or longest output, SS (ps)  Hold or shortest output, FF (ps)
============ ==== ================================= =================================
``ret0``     in   137.0 (``ret0_valid``)            162.8 (``ret0_data[570]``)
``ret0``     out  719.4 (``ret0_ready``)            254.8 (``ret0_ready``)
``ret1``     in   150.0 (``ret1_valid``)            162.5 (``ret1_data[668]``)
``ret1``     out  693.3 (``ret1_ready``)            244.1 (``ret1_ready``)
``cpl0``     out  648.8 (``cpl0_valid``)            229.7 (``cpl0_tag[0]``)
``cpl1``     out  628.9 (``cpl1_valid``)            227.8 (``cpl1_tag[6]``)
``st``       in   44.5 (``st_valid``)               162.8 (``st_data[125]``)
``st``       out  707.5 (``st_ready``)              244.5 (``st_done``)
``rd``       in   -78.9 (``rd_en[4]``)              162.2 (``rd_row[45]``)
``rd``       out  785.4 (``rd_ready``)              212.1 (``rd_valid[4]``)
``ring_in``  in   312.1 (``ring_in_packet[39]``)    158.7 (``ring_in_packet[25]``)
``ring_in``  out  569.6 (``ring_in_ready``)         256.2 (``ring_in_ready``)
``ring_out`` in   -7.5 (``ring_out_ready``)         151.7 (``ring_out_ready``)
``ring_out`` out  594.2 (``ring_out_packet[32]``)   230.9 (``ring_out_packet[9]``)
``scan``     in   -156.3 (``scan_in[9]``)           167.1 (``scan_in[14]``)
``scan``     out  474.1 (``scan_out[5]``)           213.2 (``scan_out[2]``)
============ ==== ================================= =================================

No port path passes through a macro, so none of these figures rests on the macro's typical view.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Both are active low
and asynchronous at the pin, and each is synchronised in its own domain. The internal reset asserts
at the second edge after the pin falls and releases at the fourth edge after it rises, and a pulse
shorter than a cycle still gives two cycles of reset. Hatfield-SMEM interface, section Resets, is
the rule. What the parent sees:

============== ======================== ===================================================
Reset alone    Ready low in reset       Effect
============== ======================== ===================================================
``rst_n``      ``ret0_ready``,          Work in flight is dropped with no completion,
               ``ret1_ready``,          ``st_done``, tag or ``rd_valid``, and its words may
               ``st_ready``,            or may not be written. Memory survives, the
               ``rd_ready``             conflict counters clear, and the core's weights are
                                        0 until the ring sends them again, within 10 ring
                                        cycles. The ring domain is untouched.
``ring_rst_n`` ``ring_in_ready``,       The ring stage and its packets are dropped, and
               ``ring_out_valid``       ``WEIGHTS`` and ``STATUS`` read 0. Core traffic,
                                        counters and memory are untouched.
============== ======================== ===================================================

Each ready rises at the earliest one cycle after its internal reset releases, and an access in the
first cycle in which ready is high is taken normally.

The resets have no arcs in the boundary model. Inside the block they reach only the clear pins of
their synchronisers, bounded by 1,000 ps from the pin. The longest path is 48.3 ps for ``rst_n`` and
39.4 ps for ``ring_rst_n`` at SS (26.1 and 20.6 ps at FF). The parent times its reset nets as
asynchronous.

Scan
----

* 16 chains from ``scan_in[k]`` to ``scan_out[k]``, with chain k's ports over the k-th sixteenth of
  the north edge. The chains hold 855 or 856 flops each, and 8 ``DLLx1`` lockup latches sit at the
  changes of clock domain, two in each of chains 6 to 9.
* Shifting runs at up to 100 MHz on both clocks with ``scan_en`` at 1. The flops have only QN, so
  every chain inverts at each stage. ``make scan-shift`` shifts a pattern through every chain of the
  final netlist.
* ``scan_en`` is held at 1 in ``shift`` and at 0 in ``func`` by case analysis, so it has no timing
  arc in either mode or in the Liberty. The parent must change it with the clocks stopped, or at
  least 717.8 ps before the next rising edge at SS (the worst path to an ``SE`` pin with its setup,
  driven by a ``BUFx4``). At FF it needs 373.1 ps.
* In ``shift`` the budgets of ``func`` apply to every port, and half the ring period to the ring
  ports.

Power
-----

On the copy workload, with the activity of the testbench run, the block draws 162.71 mW at TT
(sign-off run of pass-8). The figure is an estimate, since the macros have only a typical view.

Known misses and open items
---------------------------

Sign-off passed every check that applies. One target of the project's own is missed: the cells
start at 48.8% of the area that the macros and halos leave, against 47%, because the die was sized
without the core's 1.08 um inset. The outline is frozen, and the parent sees nothing of it. The
thinnest margins at sign-off are setup +5.5 ps at SS in ``func`` (a leaf gate of the store port's
active gate) and hold +3.0 ps at FF (``st_data[138]`` into a store entry register).

Open items of the views:

* In ``shift``, OpenSTA passes no edge through a clock gate whose ``SE`` is held at 1, so the
  registers behind the gates are not timed there. With ``smem_shift.sdc``, 13,403 of the 13,689 scan
  inputs have no hold check in OpenSTA (``make check-views``), where sign-off, which times them,
  finds no hold miss. The parent's own ``shift`` timing in OpenSTA misses the same paths.
* The kit has one set of extraction rules, so the three SPEF files hold the same parasitics.
* Hold in ``func`` is met at sign-off with 3.0 ps to spare at FF. The sign-off command's notes
  on this kit (``signoff help closing``) report hold inside a block 4 to 6 ps worse in a top's flat
  timing than in the block alone, so the parent should time the block flat before it relies on the
  boundary model for hold.

Regenerating the figures
------------------------

::

   make views -j3 THREADS=1          # views from build/smem/final.odb
   make check-views -j4              # view check, with its figures
   make check-views-fails            # the check failing on its two cases
   make integration-figures          # every figure of these notes, from the views, the view
                                     # check's flat timing and the sign-off run in build/signoff/smem
   make signoff                      # the sign-off run that integration-figures reads

``make integration-figures`` reads the sign-off report from ``SIGNOFF_OUT`` (``build/signoff/smem``).
The misses above are the rows of ``signoff/pending``.
