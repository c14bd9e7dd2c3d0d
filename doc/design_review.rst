Design review
=============

The plan was reviewed twice by reading, against the requirements, before the RTL was written. Each
finding below names the case that fails, its severity, the fix now in the specification (or why there
is none), and the testbench run or flow run that covers it. The result column says what that run
showed, and is "not run" until it has been run. Bench results are from the ten testbench runs, and flow results
from run trial-1, its rerun, runs pass-1 to pass-4 and the records of those runs.

First review
------------

Ordinary operation
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A store loses arbitration for any number of cycles and nothing at the pins shows when a read
       of its word will see it.
     - serious
     - ``st_done`` pulses once a beat, in order, when the last lane is written; the interface states
       which reads see which writes.
     - bench ``stores`` (read at 0 to 4 cycles after ``st_done``, with and without copy contention)
     - pass
   * - R2
     - Replay depth 1 with a registered ``st_ready`` accepts a beat every other cycle.
     - serious
     - Depth 2 is the smallest that keeps a beat a cycle; the sizing range starts there.
     - bench ``stores`` (``store_warp_cycles``)
     - pass
   * - R3
     - ``ret0`` wins bank 6 row 5, ``ret1`` and a store lane both want bank 7 row 5, and both are
       merged in.
     - serious
     - Each merged requester is checked against every word already granted in the cycle.
     - bench ``copy_cases``; slice model
     - pass (bench and slice model)
   * - R4
     - "Conflict-free" was undefined at the bank pair; a pitch of 33 words replays half of each beat.
     - serious
     - Conflict-free means no two lanes in one bank pair on different rows; pitch 34 meets it.
     - bench ``stores`` (stride 1, pitch 34, and pitch 33 as a figure)
     - pass (pitch 33: 7 cycles)
   * - R5
     - One completion per copy would pulse before the copy's second sector is written.
     - minor
     - One pulse per sector; the load-store unit counts sectors by tag.
     - bench ``copy_cases``
     - pass
   * - R6
     - Read registers both at the pins and in the slices give a latency of 5 with no margin.
     - minor
     - No slice read registers; latency 3.
     - bench ``reads`` (``read_latency_max_cycles``)
     - pass, 3 cycles
   * - R7
     - A 128-byte sector with row[2] = 1 crosses the middle whole, not half.
     - minor
     - Wording; the wire budget counts whole sectors.
     - bench ``copy_cases``; trial global route
     - pass (bench); global route 0 overflow

Limits, errors and mode changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - A port accepts a sector at the edge that applies reset, then drops it with no tag.
     - serious
     - Every ready is forced low by its domain's synchronised reset.
     - bench ``core_reset``, ``ring_reset``
     - pass
   * - E2
     - Toggle handshakes lose the weights after an even number of writes and a core reset.
     - serious
     - Four-phase request and acknowledge, repeated continuously, both ends reset to idle.
     - bench ``core_reset``, ``ring_reset``
     - pass
   * - E3
     - A pending bit behind a closed clock gate survives a core reset and writes stale data.
     - serious
     - Every clock-gate enable is ORed with the domain's synchronised reset.
     - bench ``core_reset``; four-state simulation
     - pass (bench; four-state simulation in CI)
   * - E4
     - A weight of 0 starves a requester, and all weights 0 grant nothing.
     - serious
     - A field value w gives w+1 wins a turn; the longest wait is stated.
     - bench ``mixed_zero``, ``mixed_max``; slice model
     - pass
   * - E5
     - Replay depth 1 fails the four-cycle store.
     - serious
     - As R2.
     - bench ``stores``
     - pass
   * - E6
     - Lockup latches in one direction only lose hold in ``shift``.
     - minor
     - A ``DLLx1`` at every change of clock domain in a chain, both directions.
     - ``shift`` hold at the fast corner; scan shift simulation
     - scan shift passes on the final netlist (run pass-1); ``shift`` hold fails at 318 endpoints at
       FF, scan hops between clock leaves and the ring slave's crossing data pins among them
   * - E7
     - A new beat passes an older queued lane on one word.
     - minor
     - Beats arbitrate in acceptance order; the next loads only when the head is done.
     - bench ``stores``; message model
     - pass
   * - E8
     - A sector with mask 0 has no pending bits and loses its tag.
     - minor
     - The port keeps a sector-valid bit, so the tag returns.
     - bench ``copy_cases``
     - pass

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - B1
     - Store arbitration straight from the port register is about 1,030 to 1,100 ps at SS.
     - serious
     - The head beat's requests load into the slices a cycle earlier; arbitration reads slice
       registers only.
     - placed timing at SS with OCV (trial run record); sign-off slack
     - pass in run pass-5: -61 ps after placement; the store loop is among the setup misses of
       -110 ps in run pass-1, and in run pass-4 it is the one setup miss left at sign-off, -6.0 ps at
       one store entry gate's enable. With the loop's gates moved to the leaves of their branches
       (run pass-5a), setup at SS is +14.2 ps at sign-off in run pass-5, its worst endpoint a slice
       hold gate on the same loop
   * - B2
     - A whole sector a cycle needs about 2,570 wires at the middle against about 2,025 tracks.
     - serious
     - Half a sector a cycle per port, chosen so that at most eight words cross each way.
     - trial global route (overflow and congestion map); global route of run pass-1
     - pass: 0 overflow, also in pass-1 with 15% reserve on M4 and 10% on M6
   * - B3
     - Centring the macro row leaves macro 0 half a channel.
     - minor
     - The row is offset so that every macro has a full channel.
     - floorplan check
     - pass
   * - B4
     - The ring slave does not fit the middle channel.
     - minor
     - It is placed at the top of the slice band under macros 7 and 8.
     - floorplan check; layout picture
     - not checked
   * - B5
     - The unit count gives 26,000 to 35,000 cells against 52,000 planned.
     - minor
     - The plan carries a per-unit estimate; the measured gap is reported, never padded.
     - first synthesis cell count (trial run record)
     - 53,558 cells, 3% over

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - ``rst_n`` falls just before an edge while a write register loads; its flops leave reset on
       different sides of the edge and the macro writes a row that nobody addressed.
     - serious
     - Two ordinary flops follow the asynchronously cleared ones in each synchroniser, so the internal
       reset asserts on a clock edge too.
     - bench ``core_reset``; crossings check (reset scheme)
     - pass (bench; crossings on the placed database)
   * - S2
     - ``rd_en`` in the first cycle after ``rst_n`` rises is lost while the core is still in reset, and
       a ring packet is lost while ``ring_rst_n`` is synchronised.
     - serious
     - ``rd_ready`` and ``ring_in_ready`` outputs and a ``ring_out_ready`` input; a transfer needs valid
       and ready.
     - bench ``core_reset``, ``ring_reset``
     - pass
   * - S3
     - A read and a write of one row at one edge return old data only in the testbench's own macro
       model; the real macro may return either, or a mixture.
     - serious
     - The slice substitutes the written words, so the read returns the new data; the testbench's macro
       model returns neither old nor new data for such a read.
     - bench ``reads``
     - pass
   * - S4
     - A short core reset during a snapshot exchange clears the held counters while the ring captures
       them.
     - serious
     - The core's snapshot register is not reset, and after a core reset the core holds its request low
       for at least 40 cycles and until the acknowledge has fallen.
     - bench ``core_reset``; ring slave unit simulation
     - pass

Found during design
-------------------

These were found while the plan was derived, the units were simulated and the trial netlist was
placed, after both reviews.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - D1
     - A turn that ends only when the win count equals w + 1 lets a holder whose count is above a newly
       lowered weight keep the pointer until the count wraps (32 lost cycles at weights 0, 15 and 0,
       against a bound of 17).
     - serious
     - The turn ends when the count reaches or passes w + 1.
     - turn-bound search and slice model (``make model``); bench ``arbitration``
     - pass
   * - D2
     - A two-cycle core reset while the ring's request and the core's acknowledge are both high: the
       acknowledge falls and rises again for the old request, and the ring starts a new exchange
       while the core's synchroniser still holds the old one.
     - minor
     - Each side keeps its request low for a hold-off after every fall, not only after its reset.
     - ring slave unit simulation at core periods of 1 to 9 ns (a unit test, not kept)
     - pass
   * - D3
     - The store grant loop missed by 136 ps after placement; its last 230 ps were the beat-load
       select, mapped as four AO221 cells after the 16-slice OR.
     - serious
     - The load only opens the clock gate of a loaded copy of the request and sets a select flag.
     - placed timing at SS with OCV; sign-off slack
     - pass in run pass-5: -61 ps after placement, -95 ps on the entry gates at sign-off in run
       pass-1, -6.0 ps at one entry gate at sign-off in run pass-4, after LVT gates, repair at global
       route with 25 ps of margin and the ECO's threshold swaps. Each gate of the loop was clocked one
       to three tree buffers ahead of its registers; after the tree, the 79 gates under 100 ps of
       enable slack now move to the leaves of their branches (512 leaf gates), and setup at SS is
       +14.2 ps at sign-off in run pass-5
   * - D4
     - A read due in the first cycle of a core reset still loads its row while ``rd_valid`` is low.
     - minor
     - The interface states this one exception to ``rd_data`` holding its value.
     - bench ``core_reset``
     - pass
   * - D5
     - The fallback floorplan (macros ordered by swizzle class) does not halve the return crossing
       under the phase rule, since both phases already cross with half their words.
     - minor
     - None: global route of the trial netlist has no overflow, so the fallback is not needed.
     - trial global route
     - pass: 0 overflow
   * - D6
     - The port band's own clock trunk (a root branch of its own, balanced against the core branch)
       added two root stages and 84 balancing delay buffers, about 100 ps of insertion on every
       register. With 5% OCV on the whole clock path, the port inputs, whose minimum delay is 0 from
       the mean arrival, then missed hold by a median of 50 ps, and repair needed about 19,000
       buffers (runs cts-2, route-1).
     - serious
     - One tree from the clock pin, with the port registers in it, ungated registers in location
       groups and the scan chains reordered by leaf after the tree. The plan's clocking section
       states the change.
     - clock tree stage; sign-off clocks check (port-register rule)
     - pass: 4,787 hold buffers and setup -11 ps after the tree, and sign-off's clocks check passes
       on the final database (run pass-1)
   * - D7
     - One swizzle register in each return port drove the butterfly's selects in all eight pairs, 528
       mux selects across the block, and the far slices' hold registers missed setup by 110 ps at
       sign-off (run pass-1).
     - serious
     - The pattern key is decoded at the pins and registered once for each pair, as is the phase, and
       pair i's muxes read copy i. Latency is unchanged.
     - bench (all ten runs); sign-off slack
     - pass: no return swizzle path misses setup at sign-off in run pass-4 (-109.8 ps in pass-1)
   * - D8
     - In ``shift`` both clocks run from one source, and the ring slave's crossing registers were
       timed between a ring tree of about 110 ps and a core tree of about 230 ps at the fast corner.
       Hold missed by 230 ps at SS and 157 ps at FF (run pass-1). The functional hold exceptions on
       the crossings hid the same paths from the flow's repair.
     - serious
     - The ring clock gets ``BUFx12`` stages at its root until its mean arrival is within 10 ps of the
       core clock's, and the crossings keep their hold checks in ``func``, so the flow repairs them.
     - sign-off slack in ``shift`` at SS and FF
     - pass: seven stages bring the ring clock's mean to 329 ps against 329 ps (slow corner), and
       sign-off finds no hold miss in ``shift`` at any corner in run pass-4
   * - D9
     - The south port band took a buffer at every port, a delay cell at most inputs and most hold
       buffers after global placement, about 10,000 cells legalised next to their pins. It ended 78%
       full and up to 97% in a 5 um bin, and detailed routing left 94% of its markers there and had
       not converged after 3 h 30 min (runs pass-2, pass-2-route).
     - serious
     - Global placement sees a partial blockage that fills the lowest 10 um to at most 60%, removed
       before legalisation. The plan's floorplan section states it.
     - detailed routing; sign-off routing and drc
     - pass: 55% full and 80% at most after global routing, and detailed routing clean after nine
       iterations in 33 minutes (run pass-4)
   * - D10
     - Weak drivers on long routed nets: after timing repair at global route and after detailed
       routing, 26 pins were over the 320 ps slew limit, up to 416 ps on a ``BUFx3`` that drives
       130 um (run pass-5a).
     - serious
     - Design repair runs once more at the end of the global-route stage, and the ECO gives each
       violator's driver a faster threshold, then a larger drive with a detailed route of only its
       nets (record eco-route).
     - sign-off electrical
     - pass: no pin over the limit at sign-off, worst 308.9 ps at SS (run pass-6); in run pass-5, 6
       pins on two nets up to 335 ps were left after both drivers went to SLVT
   * - D11
     - The port budgets count from the register nearest the mean clock arrival when the constraints
       are read. The ECO and finish stages read them before the parasitics, so each picked a
       register by arrivals without wires, and the two read one output port at +9.6 and -2.0 ps on
       one layout (run pass-5).
     - serious
     - Both stages read the extraction first, as sign-off does.
     - sign-off slack
     - pass: the ECO, the finish stage and sign-off read setup +14.2 ps at SS in run pass-5
   * - D12
     - A scan input's hold path into a slice register runs through three ``BUFx2`` cells that are RVT
       already, so no threshold swap can slow it: hold -1.3 ps at FF after the ECO (run pass-6 at
       e5ab33f).
     - serious
     - The ECO route stage puts an ``HB1xp67`` delay cell in front of each endpoint still under 3 ps
       of hold, where the pin keeps 30 ps of setup, and routes only the changed nets (record
       eco-route).
     - sign-off slack
     - pass: six delay cells; hold +3.2 ps at FF at sign-off (run pass-6)
   * - D13
     - A side that leaves its own reset captures a request that the other side raised before or during
       that reset. After a core reset the core took a weights value that ``WEIGHTS`` no longer held,
       for 40 to 60 cycles, and after a ring reset ``STATUS[0]`` set on a snapshot from before the
       reset, so ``CONFLICTS_STORE`` read a count over 500 ns old.
     - serious
     - A request found high on leaving reset is acknowledged without capture, by a second weights
       acknowledge that never sets ``STATUS[1]`` (plan, section Resets).
     - bench ``core_reset`` and ``ring_reset``
     - pass: both runs pass in the sign-off of run pass-8, and their new checks fail on the RTL
       before the fix (record pass-8)
