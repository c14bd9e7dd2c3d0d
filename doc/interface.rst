Hatfield-SMEM interface
=======================

``smem`` is the shared memory of one shader core: 16 KB in 32 banks of four bytes, written by two
copy return ports and a store port, and read a row at a time by the load pipeline. This note gives
what is seen at the ports and in the ring registers, precisely enough to build a model or a testbench
from it. Cycle numbers count edges of ``clk``. Cycle 0 of a transfer is the cycle in which it is seen
at the pins (valid and ready both high), and a value "at the pins in cycle n" is stable for the whole
of cycle n.

Ports
-----

All ports except ``ring_*`` belong to ``clk``. Every output is driven by a register, gated at most by
the synchronised reset of its own domain.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== =====================================================================
Port            Dir   Bits   Meaning
=============== ===== ====== =====================================================================
``clk``         in    1      core clock, 1.0 GHz
``rst_n``       in    1      core reset, active low, may change at any time
``ring_clk``    in    1      ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``  in    1      ring reset, active low, may change at any time
``scan_en``     in    1      scan shift enable, 0 in functional operation
``scan_in``     in    16     scan chain inputs
``scan_out``    out   16     scan chain outputs (0 until the chains are stitched)
=============== ===== ====== =====================================================================

Copy return ports (N = 0, 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ================================================================
Port                Dir   Bits   Meaning
=================== ===== ====== ================================================================
``retN_valid``      in    1      a sector is offered
``retN_ready``      out   1      the port takes the sector at this edge
``retN_data``       in    1024   word w in bits 32w+31:32w
``retN_mask``       in    32     bit w set: word w is written
``retN_row``        in    7      row of every word of the sector
``retN_swizzle``    in    2      0 none, 1 32-byte, 2 64-byte, 3 128-byte pattern
``retN_tag``        in    8      copy tag, returned on completion
``cplN_valid``      out   1      one pulse per committed sector
``cplN_tag``        out   8      the sector's tag, valid with ``cplN_valid``
=================== ===== ====== ================================================================

Store port
~~~~~~~~~~

=============== ===== ====== ======================================================================
Port            Dir   Bits   Meaning
=============== ===== ====== ======================================================================
``st_valid``    in    1      a beat of up to eight lanes is offered
``st_ready``    out   1      the port takes the beat at this edge
``st_lane_en``  in    8      lane l is written
``st_addr``     in    96     lane l word address in bits 12l+11:12l
``st_data``     in    256    lane l data in bits 32l+31:32l
``st_done``     out   1      one pulse per beat, when its last lane is written
=============== ===== ====== ======================================================================

Read port
~~~~~~~~~

=============== ===== ====== ======================================================================
Port            Dir   Bits   Meaning
=============== ===== ====== ======================================================================
``rd_en``       in    16     bit m: read a row of macro m
``rd_row``      in    112    row for macro m in bits 7m+6:7m
``rd_ready``    out   1      reads are taken; low while the core is in reset
``rd_data``     out   1024   bank b in bits 32b+31:32b, so macro m drives bits 64m+63:64m
``rd_valid``    out   16     bit m: bits 64m+63:64m hold the row read three cycles earlier
=============== ===== ====== ======================================================================

Register ring
~~~~~~~~~~~~~

==================== ===== ====== =================================================================
Port                 Dir   Bits   Meaning
==================== ===== ====== =================================================================
``ring_in_valid``    in    1      a packet arrives from the previous hop
``ring_in_ready``    out   1      the packet is taken at this edge of ``ring_clk``
``ring_in_packet``   in    48     the packet
``ring_in_node``     in    5      this block's node number, static
``ring_out_valid``   out   1      a packet goes to the next hop
``ring_out_ready``   in    1      the next hop takes it at this edge of ``ring_clk``
``ring_out_packet``  out   48     the packet
==================== ===== ====== =================================================================

Addressing
----------

A word address has 12 bits. Bank = addr[4:0] and row = addr[11:5]. Macro m holds banks 2m (macro bits
31:0) and 2m+1 (bits 63:32) of every row, so one macro row is a bank pair and one row of the block is
128 bytes. Memory contents are undefined after power-up.

A sector places word w of ``retN_data`` in bank w XOR (k << 2) of row ``retN_row``, where
k = ``retN_row[2:0]`` masked by 000, 001, 011 or 111 for the swizzle values 0, 1, 2 and 3. A word never
leaves its row, and bank[1:0] always equals w[1:0].

Transfers
---------

A transfer takes place at a rising edge of its clock at which valid (or ``rd_en[m]``) and ready are both
high. Ready does not depend on valid in the same cycle, and the sender must not wait for ready before
raising valid. Valid may fall, and the offer may change, before the transfer takes place.

Copy return ports
~~~~~~~~~~~~~~~~~

* A port takes at most one sector every two cycles. With no contention ``retN_ready`` is high in the
  cycle after the one after an accepted sector, so a port that is always offered a sector accepts in
  cycles 0, 2, 4 and so on.
* The words whose mask bit is set are written. A sector whose mask is 0 writes nothing and still
  completes.
* ``cplN_valid`` pulses for one cycle per accepted sector, with its ``cplN_tag``, in the port's
  acceptance order. Without contention the pulse is at the pins in cycle 5 of the sector.
* The load-store unit counts a copy's sectors by tag. Tags need not be unique.

Store port
~~~~~~~~~~

* A beat writes ``st_data`` lane l to the word at lane l's address, for each lane whose
  ``st_lane_en`` bit is set. When two enabled lanes of a beat have the same address, the higher lane is
  written and the lower one is not.
* The port holds up to ``REPLAY_DEPTH`` beats (2 as delivered) beyond the one being written. With no
  contention and ``REPLAY_DEPTH`` 2 or more it accepts a beat every cycle.
* ``st_done`` pulses for one cycle per accepted beat, in acceptance order, when every lane of the beat
  is written. A beat with no lane enabled still gives its pulse. Without contention the pulse is at the
  pins in cycle 4 of the beat.
* A beat is conflict-free when no two of its enabled lanes fall in one macro (bank pair) on different
  rows. Conflict-free beats with no contention are written in the cycle they reach the banks, so a
  32-thread store of four conflict-free beats is accepted in four consecutive cycles and gives four
  consecutive ``st_done`` pulses. A column access at a row pitch of 34 words is conflict-free, and one at
  a pitch of 33 words is not.

Read port
~~~~~~~~~

* A read of macro m is taken in a cycle in which ``rd_en[m]`` and ``rd_ready`` are high. All 16 macros
  can be read in one cycle, each at its own row, which is 128 bytes a cycle.
* The row arrives three cycles later: a read taken in cycle 0 gives ``rd_valid[m]`` high and the row in
  ``rd_data[64m+63:64m]`` at the pins in cycle 3. Reads are never stalled.
* While ``rd_valid[m]`` is low, bits 64m+63:64m of ``rd_data`` hold their last value. The one
  exception is the first cycle of a core reset, in which a read that was due may load its row with
  ``rd_valid[m]`` low.

Visibility and order
--------------------

Each word write is committed at one edge of ``clk``. A read whose row is at the pins in cycle t
returns every write committed at the end of cycle t+1 or earlier, and no later one. A read and a write
of one row that meet at one edge therefore return the new data.

* ``cplN_valid`` or ``st_done`` at the pins in cycle D means that every word of that sector or beat was
  committed by the end of cycle D-1. Every read sent in cycle D-2 or later returns the data, unless a
  later write to the same word has been committed.
* A read sent in cycle D-3 or earlier may return the old or the new data of a word of that sector or
  beat.

Where requests meet
~~~~~~~~~~~~~~~~~~~

======================================== ===================================================================
Case                                     Outcome
======================================== ===================================================================
two lanes of one beat on one word        the higher lane's data is written, the lower lane's never is
two beats on one word                    beats are written in acceptance order, so the later beat's data stays
two sectors of one port on one word      sectors are written in acceptance order, so the later sector's data stays
a copy and a store on one word           the order is free; the word holds one of the two values, and from both
                                         completions on the same value is read until the next write
``ret0`` and ``ret1`` on one word        the order is free, as for a copy and a store
two copies, or a copy and a store, on    written in one cycle when their words do not overlap, else one after
one row                                  the other; the outcome per word is as above
a read and a write of one row            the read returns the new data of the written words at the edge where
at one edge                              they meet, and the old data of the other words
a sector with mask 0                     nothing is written; the tag is returned in order
a beat with no lane enabled              nothing is written; ``st_done`` pulses in order
======================================== ===================================================================

Arbitration and waiting
~~~~~~~~~~~~~~~~~~~~~~~

Each macro has its own arbiter over three requesters: ``ret0``, ``ret1`` and the store port. A requester
asks for one row of the macro at a time. The arbiter grants, in each cycle, a winner in weighted
round-robin order and then, in round-robin order after the winner, every other requester whose words lie
in the winner's row and overlap no word already granted in that cycle. The round-robin order is
``ret0``, ``ret1``, store. A weight field w (WEIGHTS register) gives the requester w+1 wins a turn, and
a turn also ends when a lowered weight has already been used up. When the holder of the turn does not
ask, the next asking requester in that order wins and starts its own turn. A requester that asks for a
row of a macro loses at most (w_a + 1) + (w_b + 1) cycles in a row, where w_a and w_b are the other two
requesters' weights, and is granted in the cycle after at the latest. At any weights it is therefore
granted within 33 cycles. A sector needs one grant in each macro it writes, and a beat one grant for
each distinct row that it writes in a macro.

Losing requests wait in the block. Nothing is visible at the ports but the later completion and the
ports' ready, which falls when a port's holding registers are full.

Ring
----

The ring slave is one register stage of the core's register ring, on ``ring_clk``. It takes a packet
when ``ring_in_valid`` and ``ring_in_ready`` are high and passes it on, one hop later, on
``ring_out_*``. When the next hop holds ``ring_out_ready`` low the packet waits, and ``ring_in_ready``
falls once a second packet is waiting. Packets leave in the order they arrived.

Packet
~~~~~~

========== ========= =============================================================================
Bits       Field     Meaning
========== ========= =============================================================================
47:43      node      the block the request is for
42:41      kind      0 read request, 1 write request, 2 read response, 3 write acknowledge
40         error     set in a response to an unknown address or to a write of a read-only register
39:32      address   register address
31:0       data      write data, read data, or the data of an acknowledge
========== ========= =============================================================================

A request (kind 0 or 1) whose node equals ``ring_in_node`` is answered in place: it leaves the block as
a response of the same node and address, kind 2 or 3. A read response carries the register as it was
before the edge that took the request, and a write acknowledge carries the request's 32 data bits. Every
error response carries data 0. The error bit of a request is ignored. Every other packet, responses
included, leaves unchanged.

Registers
~~~~~~~~~

======= =================== ==== ======= ==========================================================
Address Name                Type Reset   Contents
======= =================== ==== ======= ==========================================================
0x00    ``WEIGHTS``         rw   0       [3:0] ``ret0``, [7:4] ``ret1``, [11:8] store; [31:12] read 0
0x01    ``CONFLICTS_RET0``  ro   0       cycles in which ``ret0`` lost in at least one macro
0x02    ``CONFLICTS_RET1``  ro   0       the same for ``ret1``
0x03    ``CONFLICTS_STORE`` ro   0       the same for the store port
0x04    ``STATUS``          ro   0       [0] a counter snapshot has arrived since the ring reset,
                                         [1] the core has taken the present ``WEIGHTS`` value,
                                         [31:2] read 0
======= =================== ==== ======= ==========================================================

The counters are kept in the core, count modulo 2^32, and are cleared by a core reset. The ring reads a
snapshot of them, which the core sends again after every exchange, so a counter read is at most 150 ns
old. During a core reset a counter read returns the last snapshot from before the reset, and for 150 ns
after the reset ends it may still do so. Until the first snapshot after a ring reset has arrived
(``STATUS[0]`` = 0) the counters read 0. A new ``WEIGHTS`` value reaches the arbiters within 10 ring
cycles. ``STATUS[1]`` sets when the core takes the value of an exchange that started after the last
``WEIGHTS`` write, and a write or a ring reset clears it. A core reset does not clear ``STATUS[1]``,
although the core then holds weights of 0 until the ring sends ``WEIGHTS`` again. While the core is out
of reset, ``STATUS[1]`` sets within 10 ring cycles after the write, and ``STATUS[0]`` within 11 ring
cycles after the ring leaves reset. A write to a read-only or unknown address writes nothing and returns
error = 1, and a read of an unknown address returns 0 with error = 1.

Resets
------

Each reset input is synchronised in its own domain. The block enters and leaves reset on edges of the
domain's clock: the internal reset asserts at the second edge after the pin falls and releases at the
fourth edge after it rises. A pulse on the pin shorter than a cycle still gives at least two cycles of
reset.

* No port takes a transfer while the logic behind it is in reset: ``retN_ready``, ``st_ready`` and
  ``rd_ready`` are low while the core is in reset, and ``ring_in_ready`` and ``ring_out_valid`` while the
  ring is. They rise again at the earliest one cycle after the internal reset releases.
* A core reset drops all work in flight. A sector, beat or read taken before the internal reset
  asserted gives no completion, ``st_done``, tag or ``rd_valid``, and any of its words may or may not
  have been written. No write or completion of such work appears after the reset. Memory contents
  survive, and nothing else is written during or because of the reset.
* A core reset clears the conflict counters and sets the core's copy of the weights to 0 until the ring
  sends ``WEIGHTS`` again, which it does within 10 ring cycles after the core leaves reset. The ring
  domain and its registers are untouched.
* A ring reset empties the ring stage, drops the packets in it, and sets ``WEIGHTS`` and ``STATUS`` to 0.
  The core takes the weights of 0 at the next exchange. Core traffic, the counters and memory are
  untouched.
* An access in the first cycle in which ready is high again after either reset is taken normally.

Scan
----

``scan_en`` high shifts the 16 chains from ``scan_in`` to ``scan_out`` at up to 100 MHz on both
clocks. The flops hold only QN, so each chain inverts at every stage; the shift simulation accounts for
that. Functional operation requires ``scan_en`` low.
