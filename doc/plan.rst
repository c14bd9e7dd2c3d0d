Hatfield-SMEM plan
==================

Design
------

``smem`` takes copy returns on two ports and stores on a third, writes them into a 16 KB shared memory
of 32 four-byte banks, and serves raw 128-byte rows to the load pipeline. It is one flat ASAP7 block at
1.0 GHz with a planned size of 52,000 cells and 16 ``fakeregfile_128x64`` macros, one for each bank
pair. Every macro has its own slice and arbiter, so the only signals that span the block are the
swizzle data, the store broadcast, the weights and the done signals of the grant loop. The ports and
what is seen at them are specified in Hatfield-SMEM interface and are not repeated here.

Units and data flow
-------------------

========================== ====== =================================================================
Unit                       Copies Job
========================== ====== =================================================================
``smem_return_port``       2      input register at the pins, registered ready, completion register
``smem_swizzle``           2      phase mux and XOR butterfly, half a sector a cycle
``smem_store_port``        1      replay queue at the pins, head decode, active beat register
``smem_bank_slice``        16     staging, hold and store request registers, write register, read
                                  bypass, the macro behind ``smem_sram``
``smem_arbiter``           16     one in each slice
``smem_read_path``         1      read input and output registers at the pins
``smem_ring_slave``        1      ring stage, registers, both crossings
``smem_conflict_counters`` 1      lost-arbitration counters in the core domain
``smem_reset_sync``        2      one for each clock domain
========================== ====== =================================================================

* Copy data goes from a port's input register into its swizzle. Phase h moves the 16 words with
  w[1] = h through a 2:1 phase mux and three butterfly stages (stage s swaps 64-bit pairs i and
  i XOR 2^s when k[s] is set) into the staging registers of the slices with m[0] = h. The hold register
  of each slice takes the sector from staging, and the arbiter moves it into the write register.
* The key k (the row bits under the swizzle pattern) is decoded at the pins and registered with the
  sector, once for each of the eight pairs, as is the phase. Pair i's muxes in every stage read copy i,
  so each register drives 66 mux selects near its pair. A single swizzle register drove 528 selects
  across the block and missed setup by 110 ps in run pass-1.
* A store beat waits in the replay queue. The head is decoded (duplicate lanes removed, slice, half and
  row of each lane) into the store request registers of the slices, and its 256 data bits go into the
  active beat register, which is broadcast to every slice's write mux.
* A read goes from the read input register straight north to macro m, which sits above its own pins,
  and back south through the slice's bypass mux to the output register at the pins.
* Each slice reports whether a port or the store beat still has a word pending. AND trees at the
  middle of the block decide when a sector or beat is done, which loads the next one and starts its
  completion. The slices' loss bits are ORed into the counters, and the weights go from the ring slave
  to all 16 arbiters.

Pipelines
---------

Cycle C0 is the cycle in which a transfer is seen at the pins. The tables give the case without
contention.

===== ======================================================================================
Cycle Copy sector
===== ======================================================================================
C0    ``retN_valid`` and ``retN_ready`` high, input register loads
C1    phase 0, staging registers of the even slices load
C2    phase 1, hold registers load (odd slices from the swizzle, even slices from staging)
C3    arbitration and grant, write register loads, pending bits clear, sector done
C4    macro write at the end of the cycle, completion register loads
C5    ``cplN_valid`` and ``cplN_tag`` at the pins
===== ======================================================================================

Acceptance to tag takes 5 cycles against the limit of 6. When the hold register is still busy in
phase 1, the odd slices' staging registers take the words instead and the port marks a complete
sector in staging, which moves into the hold registers as soon as the current sector is done.

===== ======================================================================================
Cycle Store beat
===== ======================================================================================
C0    beat enters the replay queue
C1    head decoded, store request registers and active beat register load, queue pops
C2    arbitration, winners into the write registers, beat done when no lane is left
C3    macro write at the end of the cycle, ``st_done`` register loads
C4    ``st_done`` at the pins
===== ======================================================================================

===== ======================================================================================
Cycle Read of macro m
===== ======================================================================================
C0    ``rd_en[m]`` and ``rd_ready`` high, row into the read input register
C1    macro samples the row at the end of the cycle, slice compares it with the row written
C2    macro data, or the written words, into the output register
C3    ``rd_data`` bits 64m+63:64m and ``rd_valid[m]`` at the pins
===== ======================================================================================

Read latency is 3 cycles for every macro against the limit of 5.

Throughput
----------

* A macro writes 64 bits a cycle, so the 16 macros take at most 128 B a cycle.
* A port's ready is a register. The input register holds a sector for its two phases, and ready is
  high again during the second, so a port takes one sector every two cycles (64 B a cycle). The
  swizzle moves half a sector a cycle to match.
* Two saturated ports supply one sector a cycle. A full sector needs one write in every macro, and the
  round robin alternates the two ports in each slice, so all 16 macros write every cycle: 128 B a
  cycle. The staging registers absorb the offset between the two ports' phases.
* Reads use the macros' read ports, which writes never block: 16 x 8 B = 128 B a cycle.

``st_ready`` is also a register, set from ``count_next < REPLAY_DEPTH``. It must decide at the end of
cycle t whether a beat can be taken in t+1, before it is known whether the head pops in t+1. A beat
taken in C0 stays in the queue until it pops at the end of C1, and a conflict-free beat is done in its
arbitration cycle, so the head pops every cycle.

* Depth 1: the beat of C0 fills the queue, ``st_ready`` is low in C1 and high again in C2. Beats are
  taken in C0, C2, C4 and C6, seven cycles for a 32-thread store.
* Depth 2: at the end of every cycle one beat has arrived and one has popped, so ``count_next`` is 1
  and ``st_ready`` stays high. Beats are taken in C0 to C3, four cycles.

Depth 2 is therefore the smallest that keeps a conflict-free beat a cycle. Depths 3 and 4 only add
room for beats that wait under contention.

The longest wait follows from the weights. In a slice, a requester with a request loses at most
(w_a + 1) + (w_b + 1) cycles in a row, where a and b are the other two, which is 32 cycles at the
largest weights, and it is granted in the next. A copy sector needs one grant in each slice, so it is
done at most 33 cycles after it first arbitrates. A store beat needs one grant for each distinct row
in a slice, at most eight (eight lanes on eight rows of one bank pair), so it is done within
8 x 33 = 264 cycles. A weight of 0 still gives one win a turn, so no requester starves.

The bound holds at every moment, also right after a ``WEIGHTS`` write. A turn ends when the count of
wins reaches or passes w + 1, so a holder whose count already exceeds a newly written, smaller weight
gives up the pointer at its next win. The turn-bound search of ``make model`` tries every turn state,
every weight set and every pattern of the other two requests, and finds no wait longer than the bound.
Run on the rule "equals w + 1" it fails, for example with 17 lost cycles at weights of 0, where the
bound is 2, because a count left above a lowered weight must wrap first.

Floorplan
---------

The outline is a 5:2 rectangle with its long edge south. Its area is the macros with their 2 um
halos plus the cell area over 0.47.

* Macros with halos: 12.36 x 37.60 = 464.7 um2 each, 7,436 um2 for 16.
* Cells: 7,400 um2 (the planning estimate with scan) / 0.47 = 15,745 um2.
* Area 23,181 um2, so the width is sqrt(2.5 x 23,181) = 240.7 um and the height 96.3 um.
* Rounded to the site (0.054 um) and the row (0.27 um): 240.73 x 96.39 um, 4,458 sites by 357 rows.
  The cells then fill 46.9% of the 15,768 um2 outside the macros and halos.

The first synthesis gives the real cell area with scan, which replaces the 7,400 um2 in this rule.
With the measured 9,230 um2 of cells with scan flops (run trial-1 rerun) the rule gave
(7,436 + 9,230 / 0.47) = 27,075 um2 and an outline of 260.496 x 104.220 um, 8% wider than the
estimate below. The figures below are the plan's derivation at 240.7 um; the macro pitch and channels
scale with the width (7.78 um channels at 260 um).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 6d87550. Its netlist has 9,219 um2 of cells with scan flops, and the rule
gives (7,436 + 9,219 / 0.47) = 27,051 um2. The outline is fixed at that value (``OUTLINE_UM`` in the
flow settings, held by the floorplan check):

=========== ========= ========== ===========
Area        Width um  Height um  Area um2
=========== ========= ========== ===========
Die         260.064   104.220    27,103.9
Core        257.904   102.060    26,321.7
=========== ========= ========== ===========

The core is inset by 1.08 um on every side. Later RTL changes need a reason from a report, a review
or a failing test, and keep this outline.

The rule leaves out that inset, about 780 um2. The freeze netlist's cells therefore start at 48.8% of
the 18,886 um2 that the macros and halos leave in the core (floorplan check, run pass-1), against the
47% of the specification. The miss is listed in ``signoff/pending``.

Macro row:

* All 16 macros are R0 (pins on the west edge, M4), in bank-pair order from west to east, their north
  edges 2 um below the die edge (y = 60.79 um).
* The width left for channels is 240.73 - 16 x 8.36 - 2 = 104.97 um (the 2 um is macro 15's east
  halo), so each macro gets a channel of 6.56 um on its west side and the pitch is 14.92 um. Macro m
  is placed at x = 6.56 + 14.92 m, which gives macro 0 a full channel as well.
* A channel holds 182 M3, 136 M5 and 102 M7 tracks for the 210 signal pins of its macro (0.144 um
  apart, 0.05 to 31.8 um above the macro's south edge). Only 2.56 um of it lies outside the halos, and
  no cells are planned there.

Bands, from north to south:

* Slice band, y = 26 to 58.8 um. Slice m lies under macro m in a 14.92 um column (489 um2) and holds
  about 300 um2 of cells, its 510 flops within 40 um of wire from the macro pins. The hold buffers for
  the macro's 50 ps hold are placed here. The ring slave sits at the top of the band under macros 7
  and 8, next to the north pins.
* Crossbar band, y = 12 to 26 um: the swizzles, the store decode and active beat register, the
  counters and the repeaters, about 1,000 um2 of cells in 3,370 um2. Its wires use M4 and M6 over the
  whole height south of the macros.
* Port band, y = 0 to 12 um: the input and output registers at their pins, about 4,100 flops and
  1,700 um2 of cells in 2,889 um2, all on one clock trunk. Global placement fills its lowest 10 um to
  at most 60% (a partial blockage), because the port buffers, the input delay cells and most hold
  buffers come after it and are legalised next to their pins. Without it the lowest 10 um ended 78%
  full after global routing, up to 97% in a 5 um bin, and detailed routing left 94% of its markers
  there (run pass-2); with it, 55% and 80% (run pass-3).

The south edge carries 3,700 pins on M5 and M7, ordered by the rule in Hatfield-SMEM interface.

* Each word w: 32 bits each of ``ret0_data``, ``ret1_data`` and ``rd_data``, and both mask bits, 98
  pins, 3,136 for 32 words.
* Each store lane, placed with words 4l to 4l+3: enable, 12 address and 32 data bits, 45 pins, 360 in
  all.
* Each macro, with words 2m and 2m+1: ``rd_en``, ``rd_row`` and ``rd_valid``, 9 pins, 144 in all.
* At the middle, between words 15 and 16: the sector controls of both ports (19 each), both
  completions (9 each), ``st_valid``, ``st_ready``, ``st_done`` and ``rd_ready``, 60 pins.

The edge has 240.73 / 0.048 = 5,015 M5 tracks and 240.73 / 0.064 = 3,761 M7 tracks. With pins on every
second track of each layer there are 4,388 places, so the pins take 84%. A macro slot of 14.92 um
holds 227.5 pins on average against 272 places, and 253 places once a 1 um gap is left for the power
straps. The north edge carries 142 pins (clocks, resets, scan and the ring) above macros 7 and 8.

Wire budget
~~~~~~~~~~~

Wires that cross the middle of the block in the worst case:

* Return data: at most 8 words cross each way per phase per port, when k[2] is set and the last
  butterfly stage swaps the west and east halves. Both phases use the same wires, so a port needs
  2 x 256 = 512 and the two ports 1,024, with 32 pending bits beside them: 1,056.
* Store: the 256 bits of the active beat, which go across the whole width, and 8 x 13 lane address and
  enable bits: 360.
* Control, about 100: weights 12, row, phase and valid of each swizzle 20, the done and load signals,
  24 pending-left and 24 loss bits into the middle, the butterfly selects, reset, scan enable and the
  scan chains that cross.

That is about 1,516 wires. The horizontal tracks at a cut through a macro near the middle are:

* over the logic, 96.39 - 33.60 = 62.79 um: 1,308 on M4 (0.048 um pitch) and 981 on M6 (0.064 um),
* over the macro, 33.6 um with M1 to M4 blocked: 525 on M6,
* 2,814 in all, 2,110 after the router's 25% derate, and about 2,020 after the M6 tracks taken by the
  M5 to M8 via stacks where a cut meets a strap.

The crossing takes 75% of what is left. With the butterfly built stage by stage, every cut between
two pair slots carries the same 512 wires a port, so the middle stands for all cuts. The power grid
must leave M4 and M6 to signals, and the global route of the first netlist decides.

The fallback is to order the macros by swizzle class. Because bank[1] = w[1], macro m only ever holds
words with w[1] = m[0], so with the even macros west and the odd macros east a word's half of the
block no longer depends on the swizzle. Our arithmetic gives less than the fallback promises:

* With the present phase rule (w[1] = h), phase 0 sends the 8 even-class words of the east half west
  and phase 1 the 8 odd-class words of the west half east. That is still 256 wires each way a port,
  512 in all, with no gain.
* With one bank of each pair per phase (w[0] = h), 4 words cross each way in each phase on shared
  wires, 256 a port, which halves the return data at the middle.
* The read data of the 8 macros that then sit in the other half from their pins crosses the middle as
  well, 8 x 64 = 512 bits, and M6 over the macros has only 394 derated tracks for them. The middle
  still carries about 1,500 wires.

The fallback is therefore kept only for an overflow that is local to M4 over the logic. For an
overflow at the middle the next step is a lower starting utilization, which adds about 27 derated
tracks for each um of height. A change of phase rule changes the architecture and is reviewed first.

Timing budgets
--------------

Budgets are at SS (0.63 V, 100 C) in LVT, with 5% OCV on cells and nets, 10% on the macro and 30 ps of
setup uncertainty. Every flop is an ``SDFHx1`` after scan insertion. Delays come from the SS Liberty
at an input slew of 20 ps (2 fF) or 30 ps (4 fF).

============== ============ ====== ====== =====================================
Cell           Arc          2 fF   4 fF   Note
============== ============ ====== ====== =====================================
``DFFHQNx1``   CLK to QN    65     80     setup 12
``SDFHx1``     CLK to QN    67     82     setup 24
``NAND2xp5``   A to Y       26     45     35 at 3 fF, taken as one gate level
``AO22x1``     A1 to Y      36     47
``BUFx4``      A to Y       33     39     63 at 24 fF
``ICGx1``      CLK to GCLK  24            enable setup 45
============== ============ ====== ====== =====================================

The platform bars the xp cells from synthesis, so ``NAND2xp5`` only sets the size of a gate level.
Wire RC is taken from the platform's layer settings: M4 20.3 ohm and 0.189 fF a um, M5 19.3 and
0.172, M6 11.9 and 0.176, M7 12.5 and 0.147. 120 um of M6 is 1.42 kohm and 21 fF (0.38 RC = 11 ps),
75 ps with a ``BUFx4`` driving it. 100 um of M5 is 1.93 kohm and 17 fF, 70 ps with a ``BUFx4``.

Grant-to-hold loop, from a slice at one end of the row to the hold registers at the other:

====================================================================== =====
Step                                                                   ps
====================================================================== =====
clock to QN of a pending, row or pointer register                      82
request, winner, row match and merge to grant, 6 levels                210
pending left after the grants, 2 levels (the store's, a port needs 1)  70
``BUFx4`` and 120 um of M6 to the middle                               75
AND over 16 slices, 4 levels                                           140
``BUFx4`` and 120 um of M6 to the farthest slice                       75
hold take, local buffer to the slice's gates and pending muxes         75
sum of cells and wires                                                 727
with 5% OCV                                                            763
``ICGx1`` enable setup                                                 45
clock gate's lead over its registers (one tree buffer)                 50
skew and OCV of the clock paths                                        30
setup uncertainty                                                      30
total                                                                  918
====================================================================== =====

The loop has 82 ps of slack in LVT. It closes only because the hold registers sit behind clock gates,
so a done signal drives 16 gates and 32 pending muxes a port rather than 1,168 hold flops. As load
enables on those flops it would need a five-level fan-out tree and reach about 1,060 ps. The arbiter's
inputs are all registers of the slice, and the row matches between the three requesters are computed
in parallel with the winner. If placed timing falls short, the loop's cells go to SLVT first, which
is about 15% faster a level (``NAND2xp5`` at 3 fF, 30 against 35 ps).

Read path, address to the farthest macro about 100 um north (C0 to C1):

=============================================================== =====
Step                                                            ps
=============================================================== =====
clock to QN of the read input register at the pins              82
``BUFx4`` and 100 um of M5 to ``raddr_in``                      70
three hold buffers at the macro pin (``BUFx2``, 30 each)        90
with 5% OCV                                                     254
macro setup, 50 with 10% derate (estimate)                      55
skew and uncertainty                                            60
total (estimate)                                                369
=============================================================== =====

Read path, data to the output register at the pins (C1 to C2):

=============================================================== =====
Step                                                            ps
=============================================================== =====
macro clock to data, 218 with 10% derate (estimate)             240
``BUFx4`` at the macro pin                                      41
bypass mux, ``AO22x1``                                          40
``BUFx4`` and 100 um of M5 south                                70
cells and wires with 5% OCV                                     159
output register setup                                           24
skew and uncertainty                                            60
total (estimate)                                                483
=============================================================== =====

Both halves of the read path rest on the macro's typical-only model, so their slack (631 and 517 ps)
is an estimate. Each half has a full cycle, which is why the macro needs no register in the slice.

Port budgets count from the mean clock arrival at the port registers. With 400 ps outside and 30 ps
of uncertainty, 570 ps remain inside, and 540 ps once the 30 ps that a register may lie from the mean
is taken off. Row addresses have 350 ps outside and 590 ps inside.

============================================================= ====== ====== ======
Path                                                          budget used   slack
============================================================= ====== ====== ======
return or store data bit, pin to input register (setup 24)    540    66     474
``retN_valid`` at the middle to the 16 input-register gates   540    295    245
``rd_en`` to the read input register                          590    103    487
output register to ``rd_data``                                540    128    412
ready register to ``retN_ready`` (gated by the reset)         540    165    375
============================================================= ====== ====== ======

The ring ports have half the ring period outside, 5,000 ps, and a single register stage inside.

The weights (12 bits, ring to core) and the counter snapshot (96 bits, core to ring) cross by
four-phase request and acknowledge, with the data held stable while the request is high and captured
on the synchronised request. The core answers a weights request with one of two acknowledges, one
after a capture and one without (section Resets), each through its own synchroniser. The request passes
a two-flop ``smem_sync``, so the capture comes at least two destination edges after the request leaves
(2 ns in the core, 20 ns in the ring). The data, requests and acknowledges are bounded by one core
period (``set_max_delay 1000 -ignore_clock_latency`` in the SDC's picoseconds), which keeps the data
settled well before the earliest capture. The crossings keep their hold checks. ``rst_n`` and
``ring_rst_n`` get the same bound to the synchronisers' clear pins.

Clocking
--------

* ``clk`` enters at the north middle, above the channel between macros 7 and 8, and runs down that
  channel on M5 to the top of the slice band.
* One tree from the clock pin feeds the slices (about 8,200 flops), the crossbar band, the port band
  and the core side of the ring slave. The macros' clock pins are disconnected before the tree is
  built and then hung, through a buffer of their own, on the net one level above the leaf of their
  slice's write register, because the buffer's wire up the macro edge adds about 50 ps.
* A clock gate with more than 96 registers is cloned, one clone for each group of registers by
  location, each placed at the centre of its group. Registers without a gate are grouped by location
  (at most 48 within 40 um), each group behind a buffer of its own, so that their branches are as
  deep as the gated ones.
* The port band has no trunk of its own. A separate port branch added two root stages and 84
  balancing delay buffers, about 100 ps more insertion on every register, and with 5% OCV on the
  whole clock path that cost hold at every port input. Its registers sit in the common tree within
  10 ps of the mean arrival.
* After the tree the scan chains are reordered inside each clock domain so that neighbours share a
  leaf, and input buffers that feed only register data pins become ``HB4xp67`` delay cells. Hold
  repair may use the ``HB`` delay cells, which the platform otherwise bars.
* Port registers must lie within 30 ps of their mean clock arrival at every corner, and clock slew at
  the registers must be at most 60 ps at the typical corner.
* The tree is built with M5 wire parasitics (``set_wire_rc -clock -layer M5``, 19.3 ohm and 0.172 fF a
  um) in place of the platform's 51.4 ohm a um. We planned for about 300 ps of insertion delay on
  ``clk``. The tree gives about 350 ps at the slow corner and 200 ps at the fast one before routing.
* ``ring_clk`` enters beside ``clk`` and has a small tree of two levels for the ring-domain flops of
  the ring slave. Its root then gets ``BUFx12`` stages until its mean arrival at the slow corner is
  within 10 ps of ``clk``'s (seven in the trial of run pass-2). In ``shift`` both clocks come from one
  source, so the crossing registers are timed between the two trees, and in pass-1 the short ring tree
  (about 110 ps against 230 ps at the fast corner) missed hold there by 157 ps. The ring ports' budgets
  count from the ring clock's own mean arrival, so the added insertion costs them nothing.
* Every register group with a load enable sits behind a ``smem_clock_gate`` (``ICGx1``, enable ORed
  with the domain's synchronised reset, SE on ``scan_en``). A port's input register has one gate
  in the RTL, and a slice has one for each register group, about 170 gates in all before cloning.
  The tree stage gives the gates the LVT threshold of the registers, because the grant loop ends at
  gate enables and the RVT gate's setup (67 ps at the slow corner) sat on its worst path.
* A gate at the root of its branch is clocked one to three tree buffers before its registers, and
  so before the registers that launch into its enable: 162 ps at the slow corner on the store loop's
  worst gate in run pass-4. After the tree, every gate whose enable has less than 100 ps of setup slack
  (the grant loop's store, lane, loaded, hold and tag gates, 79 of 243 in run pass-5) moves to the
  leaves of its branch: each leaf buffer becomes an ``ICGx5`` on the same enable and test enable, and
  the root gate becomes a buffer. The registers keep their arrival, each new gate is clocked one gate
  delay before them, and the enable fans out to the leaf gates of the branch.
* In ``shift`` both clocks run at 100 MHz and are timed together. ``scan_en`` is held at 1 there and at
  0 in ``func`` by case analysis.
* A ``DLLx1`` lockup latch sits at every change of clock domain in a chain, in both directions.

Power
-----

* Rails on M1 and M2 in every row, 0.018 um wide.
* Vertical M5 straps in VDD and VSS pairs, 0.12 um wide every 10.8 um over the logic and every 2.16 um
  over the macros, where they cross the macros' M4 supply stripes. The pins keep 0.1 um clear of the
  M5 straps, so every pin escapes straight into the core.
* The core straps stop 0.3 um below the macros rather than at their 2 um placement halo, so that the
  top row under the macros reaches a strap. In run pass-1 they stopped short of it, and that row's VSS
  rail was fed only from its ends (44.6% drop).
* Horizontal M8 straps 0.6 um wide, a VDD and a VSS strap every 10.8 um. The stacked vias from M5 to M8
  give M6 pads as tall as the M8 strap, and the deck allows at most 0.64 um (M6.W.2, broken at every
  stack in run pass-1 with 1.6 um straps).
* Vertical M9 straps 1.6 um wide, a VDD and a VSS strap every 10.8 um, spread evenly so that both ends
  of the macro row lie under one. They are the block's supply pins. M4 and M6 carry no power.
* Static IR drop is at most 3% a rail, 21 mV at the typical corner's 0.7 V, and in a hierarchy the
  chip's grid adds its own drop on top. The resistance of an M5 strap (3.9 ohm a um) dominates, and
  its drop grows with the square of the distance between M8 straps, which is why the M8 straps are
  dense. On the pass-1 placement the grid gave 1.70% on each rail (trial of run pass-2), against 3.90%
  and 4.97% at the east macro with M9 straps every 21.6 um.
* Each macro is taken as 2.0 mW, 2.9 mA, an estimate because the macros have no power model, so the
  grid keeps a margin below the limit.

DFT
---

* All flops are scan flops except the first two of each reset synchroniser, which have an asynchronous
  clear. The estimate below gives about 13,000, so 16 chains of 812 or 813 flops, balanced within 10%
  by count.
* Our odb script swaps in ``SDFHx1`` after the floorplan and stitches the chains by location after
  global placement, about one macro slot a chain. ``SDFHx1`` has only QN, so every chain inverts at
  each stage.
* The ring-domain flops form one contiguous segment of one chain, which then has one ``DLLx1`` lockup
  each way. No chain ends on a synchroniser's first stage.
* Clock gates take ``scan_en`` on SE, so gated registers shift. A load takes 813 cycles at 10 ns, about
  8.1 us.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and ``ring_rst_n`` for ``ring_clk``,
asynchronous at the pin.

* ``smem_reset_sync`` has two flops cleared asynchronously by the raw reset, followed by two ordinary
  flops. Every reset, clock-gate enable and ready gating uses the last flop, so assertion and release
  are both synchronous, and all registers of a domain enter reset at one edge.
* All other flops reset synchronously, because ASAP7 scan flops have no reset pin. Only control state
  is reset. Data registers and memory contents are not.
* Every ready is forced low by its domain's synchronised reset, and every clock-gate enable is ORed
  with it, so a synchronous reset also reaches gated flops.
* A core reset alone drops all work in flight without completion or tag and clears the counters and the
  core's copy of the weights, which the ring sends again at its next exchange. The core's snapshot
  register is not reset, and after a core reset the core holds its request low for at least 40 core
  cycles and until the synchronised acknowledge is low. The ring domain is untouched.
* A ring reset alone empties the ring stage and sets ``WEIGHTS`` and ``STATUS`` to 0. Its weights
  request stays low for at least 2 ring cycles before the exchange restarts, and its hold register is
  not reset. Core traffic, counters and memory are untouched.
* A request that a side finds high when it leaves its own reset was raised before or during that
  reset, so its hold register may carry a value that is no longer current. The side acknowledges it
  without capture and captures only a request that rises after it has seen the request low. Its
  synchroniser shows the other side two edges after the release, and a low is believed from then on.
  The core answers such a weights request with ``weights_skip``, which the ring takes as an
  acknowledge but which never sets ``STATUS[1]``. The ring answers such a snapshot request with its
  ordinary acknowledge and leaves ``STATUS[0]`` clear, so the first snapshot that it takes was made
  after its release.

The bounds of the interface follow from the handshakes. A change crosses a synchroniser and reaches the
logic behind it at the third destination edge, which is at most 3 ns in the core and 30 ns in the
ring.

* A new ``WEIGHTS`` value is in the arbiters within 10 ring cycles. At worst the write meets an
  exchange that started at the same edge with the old value. The ring sees its acknowledge 3 ring
  cycles later, keeps the request low for 3 more until the acknowledge's fall has crossed back, and
  the core captures the new value 3 ns after the next rise, 6 ring cycles and 3 ns after the write.
  ``STATUS[1]`` sets at the third ring edge after the capture, the 9th after the write, so a read
  taken at the 10th edge returns 1.
* After a core reset the core holds the weights again within 10 ring cycles. At worst the request is
  high when the core leaves reset. The core raises ``weights_skip`` 3 ns after the release, the ring
  drops the request at the third ring edge after that and raises it again 3 ring cycles later, and the
  core captures 3 ns after the rise, at most 7 ring cycles after the release.
* ``STATUS[0]`` sets within 11 ring cycles after the ring leaves reset. At worst the core's request is
  high at the release. The ring acknowledges it at the third ring edge, the core drops it 3 ns later
  and raises it with a new snapshot 41 core cycles after that, 74 ns after the release, and the ring
  captures it at the tenth ring edge. A read taken at the 11th edge returns ``STATUS[0]`` = 1, as
  the bench's ``ring_reset`` run reads it.

The port-level behaviour is given in Hatfield-SMEM interface, section Resets.

Cell estimate and sizing
------------------------

Flops follow from the widths, the other cells from the logic each unit needs, with a 2:1 mux or an
AND-OR term taken as one cell. The estimate is for the synthesised netlist at ``REPLAY_DEPTH`` 2.

=============================== ====== ========= ========= ============
Unit                            Copies Flops     Other     Total cells
=============================== ====== ========= ========= ============
``smem_bank_slice``             16     510       806       21,056
``smem_return_port``            2      1,112     110       2,444
``smem_swizzle``                2      0         2,160     4,320
``smem_store_port``             1      984       990       1,974
``smem_read_path``              1      1,185     75        1,260
``smem_ring_slave``             1      350       420       770
``smem_conflict_counters``      1      99        340       439
``smem_reset_sync``             2      4         0         8
top-level logic                 1      0         100       100
total (estimate)                       13,010    19,361    32,371
planned size                                               52,000
measured at first synthesis                                53,558
=============================== ====== ========= ========= ============

* Slice flops: staging 73 (64 data, 2 pending, 7 row) and hold 73 for each port, 292 in all, store
  requests 8 lanes x 9 (pending, half, row), 72, arbiter 6, write register 74, read bypass 66. Others:
  write data mux 330, arbiter and merge 250, hold and staging muxes 90, bypass 75, pending and loss
  logic 45, 8 clock gates with their ORs 16.
* Return port flops: input register 1,097 (valid, phase, 1,024 data, 32 mask, 7 row, 24 key in eight
  copies, 8 tag), 8 phase copies, staging and hold tags 16, completion path 18, ready, staging full and
  hold valid 3. The estimate was made with one 2-bit swizzle register, and the key copies came with
  run pass-2.
* Swizzle: 528 mux cells (16 words and their mask bits) for the phase and 528 for each of three
  butterfly stages, plus select buffers.
* Store port flops: queue 2 x 360, active beat 257, ready, count, pointers and done 7. Other cells:
  lane de-duplication 448 (28 lane pairs of 12-bit compares), head mux 360, decode 170,
  control 12.
* Read path flops: input register 128, valid stage 16, output register 1,040, ready 1.

The flow adds cells that synthesis does not count: about 6,900 hold buffers at the macro inputs (3 on
each of 144 inputs of 16 macros, an estimate from the macro's typical-only hold), about 2,700
repeaters on the long wires and the clock tree. With them the cell area comes to about 7,600 um2,
close to the 7,400 um2 used for the outline.

The estimate is 38% short of 52,000, and ``REPLAY_DEPTH`` cannot close that gap. Each entry adds 360
flops and about 360 mux cells, 2% of the block. The rule for the first synthesis:

* ``REPLAY_DEPTH`` may be 1 to 4. Depth 1 fails the four-cycle store, so the choice is 2, 3 or 4,
  whichever count is nearest 52,000.
* If the count is still off, the planned size is corrected in this specification to the measured
  figure. No logic is added to reach a size.

The first synthesis (run trial-1) counted 53,558 cells at depth 2, 3% above the planned size, with
the slices at 31,934 and the swizzles at 8,224, both well above this estimate because the mapped
AND-OR and mux cells of ASAP7 are smaller than the terms counted here. Deeper queues only move the
count further from 52,000, so ``REPLAY_DEPTH`` is 2. The planned size of 52,000 stands, within 3% of
the measured count.

The sign-off limits give ``cells = 104000``, which is twice the 52,000 of the requirements. This
specification keeps 52,000 as the planned size.

Verification
------------

The testbench is self-checking against the reference model and has ten runs, under 40 s together.
Its figures and their bounds are those of the sign-off goals.

================== ===================================================================================
Run or check       Covers
================== ===================================================================================
``copy_workload``  both ports saturated with full sectors and random swizzles,
                   ``copy_write_bytes_per_cycle``, ``copy_latency_cycles``, activity for power
``copy_cases``     merge of two requesters in one row, mask 0, row[2] = 1 on both ports at the 128 B
                   pattern, each sector readable when its completion appears
``reads``          a read at every macro, ``read_latency_max_cycles``, ``read_bytes_per_cycle``, a read
                   and a write of one row at one edge, reads 0 to 4 cycles after a completion
``stores``         stride 1 and pitch 34 (``store_warp_cycles``), pitch 33 as a figure without a goal,
                   two beats on one word, duplicate lanes, a beat with no lane enabled
``mixed_zero``     random traffic with weights (0, 0, 0), checked against the longest wait
``mixed_max``      random traffic with weights (0, 15, 15) and random weights
``core_reset``     valid held across the reset edge, reset with partial sectors pending, weights after
                   one, two and three writes, a ring read during the reset, an access in the first
                   cycle after it, and the same first grant in all 16 arbiters after a reset,
                   whatever the grants before it
``ring_reset``     the same for the ring domain, and no new weights in force before the earliest cycle
                   that the ring reset's release, the two-cycle hold-off and the synchroniser allow;
                   a ring reset while a stalled next hop leaves one or two packets in the ring
                   stage, after which no packet leaves until a new one is taken
``ring``           register access, errors, forwarding and back-pressure
``arbitration``    in every macro at weights (0, 0, 2) and (1, 1, 13), each copy port against store
                   beats of eight rows with every completion at the cycle that the weighted turns give,
                   a turn taken over an unfinished one, each pair of requesters merged on one row and
                   serialised on one word, and the exact conflict counters after each part
Murphi models      ``make model``, outside CI: a message model at replay depths 1 and 2 and a cycle
                   model of the slice pipeline at depth 2, both at two bank pairs, two rows and both
                   ports, checking ownership, data, order, bounded waits and deadlock
gate level         the testbench on the synthesised and the final netlist
coverage, mutants  mutants from the first landing whose testbench passes, coverage from RTL freeze (both
                   in CI)
own scripts        scan shift simulation through every chain, four-state Icarus simulation (no control
                   output unknown after reset, with the next hop holding ``ring_out_ready`` low until the
                   reset pins rise), SLVT share at most 32%, and the floorplan check
                   (frozen outline, utilization, halos, macro orientation, pin order and sides,
                   routing layers, chain balance). Port-register skew and insertion delay are
                   sign-off's own clocks check, so no script repeats them.
================== ===================================================================================

Two mutants survive the mutants check (run pass-8). One can't be told apart at the ports, and the
other changes only timing that the interface leaves open:

* Slice 15's write enable without its reset (mutant 17) raises the write enable for the first reset
  cycle only, with a write mask of zero, so nothing is written and the bypass is reset too.
* The hold-off counter with its bit 1 forced (mutant 93) starts the weights request one ring cycle
  earlier after a ring reset. The request has still been low for two ring cycles, and the interface
  bounds the exchange only from above, so the outputs change only within what it allows.

The testbench runs the depth that is configured, since it overrides no parameter. Depth 1 is checked
for deadlock in the message model; its store rate follows from the derivation above and is not
measured. The models, what they leave out, their run times and their counterexamples are described in
Hatfield-SMEM protocol models. Each counterexample is a testbench case: the three-requester merge
(R3) and the sector with mask 0 (E8) in ``copy_cases``, weights of 0 (E4) in ``mixed_zero`` and
``mixed_max``, and a weight lowered in mid-turn in ``arbitration``.
