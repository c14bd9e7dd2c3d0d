Hatfield-SMEM protocol models
=============================

In each bank slice three requesters compete for the macro's write port. They
are the two copy return ports, each with its sector in the hold registers, and
the head store beat, whose lanes wait in the slice's request registers. A
weighted round robin picks a winner and merges every other requester whose
words lie in the winner's row and overlap nothing granted before it. A port
takes its next sector into the hold registers only when no slice has a pending
word of the last one, and the store loads its next beat from the replay queue
only when the active beat is done. We check these rules with two Murphi models
before the RTL is written. Both run with rumur on four threads, with the
generated C compiled by ``gcc -O2 -mcx16``.

Both models have the smallest size at which requests collide. There are two
bank pairs (two slices), two banks a slice, two rows, both return ports, and a
store port with two lanes. Rows, the two banks of a slice and, in the message
model, the slices are Murphi scalarsets, so one state stands for its mirror
images. Every field that holds nothing is undefined.

Message model
-------------

``model/smem_messages.m`` describes transfers and their acknowledges. The
load-store unit sends sectors on both return ports and beats on the store
port, and it receives completion tags and ``st_done``. Each return port holds
one accepted sector ahead of its hold registers. The store port holds up to
``REPLAY_DEPTH`` beats ahead of the active beat. A hold load writes the sector's
pending words and row into both slices in one step, and the active beat's
decode writes every enabled lane that no higher lane overrides on the same
word into its slice's request registers. The contents of a transfer are drawn
at that load, as in the slice model below. Both slices arbitrate in one step. A slice reports to the
port when its last word of the port's request is granted, and the port
completes the request when every slice has reported.

Any requester with a request may win a slice, and the others are merged after
it by the specification's rule. This covers every weight setting and every
state of the round-robin pointer, so the message model has no weights. A slice
writes only the winner's row.

The model has no word values. Instead, the request in the hold or active
registers keeps a written bit for each of its words, set when the slice writes
that word in the request's own row. A write is accepted only from the request
that its requester has in the hold or active registers. A value that follows
it in a word therefore comes from another requester's request in flight, and
the specification allows either order between requesters.

.. list-table:: Checks of the message model
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check (assertion text in quotes)
   * - Ownership
     - "two requesters granted one word in one cycle", "write by a requester
       that does not hold the grant", "write of a sector that is not in the
       hold registers", "write of a beat that is not active"
   * - Data
     - "sector completed with a word unwritten", "beat completed with a lane
       unwritten", "a lower lane wrote over a higher lane of its beat"
   * - Order
     - "completion out of acceptance order", "st_done out of beat order"
   * - Unexpected message
     - "hold load over a pending word", "store load over a pending lane",
       "clear report that the port does not expect", "completion with no
       sector outstanding", "st_done with no beat outstanding"
   * - Deadlock
     - rumur's deadlock check, see below

The load-store unit may stop sending at any time and starts again once nothing
is outstanding. While it is stopped every step moves a request forward, so a
request that never completes leaves a state without a successor, which rumur
reports as a deadlock. The run at ``REPLAY_DEPTH`` 1 checks the same
properties.

The message model leaves out the weights and the pointer (above), all cycle
timing, and the input and staging registers, which it replaces by one slot. The
swizzle is left out because the model draws a sector by the banks it writes,
which is the sector after the swizzle. Reads, the ring, the conflict counters
and resets are not modelled.

Slice model
-----------

``model/smem_slice.m`` steps the write pipeline of two slices one clock cycle
at a time. Slice 0 takes phase 0 of the swizzle and slice 1 phase 1.

.. list-table:: Registers of the slice model
   :header-rows: 1
   :widths: 30 20 50

   * - Register
     - Copies
     - Fields
   * - Input register
     - one a port
     - valid, phase, tag
   * - Staging registers ``S_e``, ``S_o``
     - one a port
     - tag of the sector held, ``S_full``
   * - Hold registers
     - port and slice
     - pending bits, row, tag of the data held, and per port ``hold_valid``
       and the hold tag
   * - ``ready``
     - ports and store
     - registered ready
   * - Replay queue
     - store
     - count, at most ``REPLAY_DEPTH`` (2)
   * - Active beat
     - store
     - valid, tag
   * - Store request registers
     - slice and lane
     - pending, bank, row, and per slice the tag of the beat
   * - Arbiter
     - slice
     - ``ptr``, ``used``

Each cycle computes requests, the winner, the turn and the merge in both
slices, then ``done_now``, ``hold_take``, the phase 0 and phase 1 moves, the
hold loads from ``{S_e, bus}`` or ``{S_e, S_o}``, the transfers, ``ready``,
``st_done_now`` and ``load_go``, all by the specification's rules. Tags
count from the oldest transfer outstanding and move down by one at each
completion, so they add no states. A sector's mask and row and a beat's lanes
are drawn right after the edge at which they enter the hold or active
registers. Nothing reads them earlier, so this gives the same behaviours as
drawing them at the pins.

.. list-table:: Checks of the slice model
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check (assertion text in quotes)
   * - Two writers (R3)
     - "two requesters granted one word in one cycle", "two lanes of one beat
       written to one word"
   * - No lost word or tag
     - "hold load over a pending word", "staging register overwritten", "hold
       loads halves of two sectors", "write of data that do not belong to the
       held sector", "completion out of acceptance order", and every tag,
       including that of a sector with mask 0 (E8), returns (deadlock check)
   * - Store order (E7)
     - "write of data that do not belong to the active beat", "store load over
       a pending lane", "st_done out of beat order"
   * - Bounded wait (E4)
     - "a requester waited longer than the weights allow"
   * - Ready
     - "ready high while the input register is full", "ready high while the
       replay queue is full"
   * - Deadlock
     - as in the message model

The wait is checked without a counter. For every requester that has a request
and is not granted, the model computes from ``ptr``, ``used`` and the weights
how many more cycles it can be denied. That is the rest of the current turn,
plus the next requester's whole turn if the waiting one is not next, so it is
at most (w_a+1)+(w_b+1). A count left above a lowered weight allows the
holder one more win. The check asserts that the figure was above zero and has
fallen. Weights (0, 0, 0) and (0, max, max) are the two start states.

The slice model leaves out the following.

* The write register and the macro write, one cycle after the grant, and the
  completion and ``st_done`` registers, two cycles after done. These are fixed
  delays, so a tag always reaches the pins after the writes of its sector. R3
  is checked at the grant and the tag at done.
* The swizzle's XOR, which does nothing with two bank pairs (j is always 0).
  The phases are modelled.
* Data bits, which are replaced by tags.
* The four-bit weight field. The model's field has one bit, and its maximum,
  1, gives the longest turn that the field allows, as 15 does in the block. A
  four-bit field did not finish within five minutes, at over 14 million
  states even with one store lane.
* Single-word patterns of a sector in slice 1. A sector has both words of
  slice 1 or none, and the single-word merge cases run in slice 0, which
  arbitrates in the same way. Store lanes go to any word.
* ``WEIGHTS`` writes while traffic runs. A separate run
  (``make model-weight-writes``) lets the ring write any weights between any
  two cycles, with one store lane to stay within five minutes. The turn-bound
  search covers the arbiter alone at four-bit weights.
* Resets, reads and the read bypass, the ring and the conflict counters.

Results
-------

``make model`` runs the three checks, ``make model-weight-writes`` the run
with ``WEIGHTS`` writes and ``make model-faults`` the broken variants. Each
verifier is stopped after 300 s, which counts as a failure. The figures below
are from one run on the shared 15-core machine, with four threads.

.. list-table::
   :header-rows: 1
   :widths: 26 30 14 10 20

   * - Run
     - Variant
     - States
     - Time
     - Result
   * - ``messages``
     - replay depth 2
     - 7,817,040
     - 164 s
     - pass
   * - ``messages_depth1``
     - replay depth 1
     - 5,211,360
     - 112 s
     - pass
   * - ``slice``
     - weights (0,0,0), (0,1,1)
     - 7,661,088
     - 225 s
     - pass
   * - ``messages_merge``
     - ``BUG_MERGE``
     - about 87,000
     - 1 s
     - fails, two requesters granted one word in one cycle
   * - ``messages_empty``
     - ``BUG_EMPTY``
     - under 4,000
     - 0 s
     - fails, deadlock
   * - ``slice_merge``
     - ``BUG_MERGE``
     - about 125,000
     - 1 s
     - fails, two requesters granted one word in one cycle
   * - ``slice_weight``
     - ``BUG_WEIGHT``
     - about 1,500
     - 0 s
     - fails, a requester waited longer than the weights allow
   * - ``slice_weight_writes``
     - ``WEIGHT_WRITES``, one store lane
     - 9,233,952
     - 227 s
     - pass
   * - ``slice_turn``
     - ``BUG_TURN``, ``WEIGHT_WRITES``
     - about 890,000
     - 9 s
     - fails, a requester waited longer than the weights allow

The state count at which a failing run stops changes from run to run, because
four threads search at once. The whole ``make model`` takes about eight
minutes with compilation.

Decisions
---------

* A requester with a request is denied in at most (w_a+1)+(w_b+1) cycles in a
  row, 32 with two weights of 15, and is granted in the next cycle at the
  latest.
* A turn ends at the win that brings its count to w+1 or past it, so a count
  left above a lowered weight ends the turn at the holder's next win. The
  bound then holds from the first cycle after a ``WEIGHTS`` write.
* A sector whose mask is 0 is done in the cycle after it enters the hold
  registers and returns its tag in acceptance order. A beat whose
  ``lane_en`` is 0 gives ``st_done`` in the same way.
* When a copy and a store, or both return ports, write one word, the later
  write stays, and either order is allowed. Within one requester the order is
  acceptance order, and within a beat the higher lane wins.
* Store writes reach the macros in beat order everywhere, not only per word,
  because only the active beat has pending lanes.

Counterexamples
---------------

With the specification's rules both models pass. Each broken variant fails
with the trace below, and each trace becomes a testbench case.

Merge against the winner only (``BUG_MERGE``, both models).
  Both return ports accept a sector in one cycle and the store a beat in the
  next. At the end of the third cycle both sectors enter the hold registers
  and the beat becomes active. In slice 0, ret0 has only bank 0 pending and
  ret1 only bank 1, both in row 0, and the beat's lane 1 writes bank 1 in
  row 0. With ``ptr`` at ret0, ret0 wins, ret1
  is merged because it does not overlap ret0, and the store is merged too
  because it does not overlap ret0, although it overlaps ret1. This is R3 of
  the design review. Testbench case ``merge_three_requesters``: exactly this
  pattern in one slice in one cycle, then a read of the word, which must hold
  ret1's or the store's value, with both the tag and ``st_done`` returned.

Sector without words (``BUG_EMPTY``, message model).
  ret0 accepts one sector whose mask is 0, and the load-store unit stops
  sending. The sector sits in the hold registers with no pending word, no
  slice reports it, and no step is left. This is E8. Testbench case
  ``copy_empty_sector``: a sector with mask 0 between two full sectors on one
  port, whose three tags must return in order.

Weight 0 never wins (``BUG_WEIGHT``, slice model).
  With weights (0, 0, 0) the store accepts two beats, and the first has one
  lane in slice 0. The arbiter finds no requester with a non-zero weight and
  grants nothing, so ``ptr`` and ``used`` stay as they were and the store
  comes no nearer its turn. This is E4. Testbench case ``weights_zero``:
  three requesters conflicting in one bank pair with weights (0, 0, 0) and
  (0, 15, 15), where each requester must be granted within its bound.

Turn that ends only at exactly w+1 (``BUG_TURN`` with ``WEIGHT_WRITES``, slice model).
  The weights are (0, 1, 1). A store beat has two lanes in slice 0, both on
  bank 1, one in row 1 and one in row 0. The store wins row 1 and keeps the
  turn with a count of 1. ret1 then holds a sector with bank 1 of row 0 in
  slice 0, and the ring writes weights (0, 0, 0). In the next cycle the store
  wins row 0, and ret1 overlaps it, so it is not merged. Under the rule "the
  turn ends when the count equals w+1" the count of 2 does not end the turn,
  and ret1 comes no nearer its turn. With four-bit fields a store at weight 15
  and a count of 8 keeps the turn for nine more wins after the ring writes
  weights (0, 0, 0), where ret1's bound is two cycles. The specification's
  rule ends the turn at that win, and the run with ``WEIGHTS`` writes passes.
  Testbench case ``weights_write_during_turn`` (in the ``arbitration`` run):
  the store holds turns at weight 15 against conflicting ret1 sectors, and
  the ring writes weights (0, 0, 0) at 18 points spread over the turn. The
  winner of every cycle is rebuilt from the pins. ret1 must never lose more
  than the 16 wins of one store turn in a row, at least three writes must cut
  a store turn short, and after the new weights are acknowledged no requester
  may lose more than two cycles in a row. On a copy of the RTL with the
  "equals" rule the case fails with 17 lost cycles.
