Hold margin of 20 ps after the tree
===================================

Run pass-1 repaired hold after the tree with a 5 ps margin on placement parasitics, and extraction
then left -22.5 ps at the fast corner on 306 endpoints, most of them scan hops between clock leaves.
This run, from a clean checkout of commit 59e8ca2, raised the margin after the tree to 20 ps, with
the rest of the closure changes of run pass-2 in place. It was stopped in global routing.

::

   [INFO RSZ-0046] Found 18738 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 20416 hold buffers.
   Design area 16447 um^2 62% utilization.
   worst slack min -21.95

Cause
-----

A scan hop between two flops of one leaf has about 10 to 20 ps of hold slack at the fast corner, so a
20 ps margin puts a buffer on nearly every one of the 13,680 hops. Repair stopped at the buffer cap
with -21.95 ps left (a read-path flop to a slice's hold register by its scan input), and global routing
with the extra 15,900 cells ran 31 extra rip-up rounds without reaching zero overflow, where pass-1
needed nine.

================================  ================  ==================
Figure                            pass-1 (5 ps)     this run (20 ps)
================================  ================  ==================
endpoints that hold repair took   3,799             18,738
hold buffers after the tree       4,787             20,416
design area, utilization          15,358 um2, 58%   16,447 um2, 62%
hold WNS after repair             +1.8 ps           -21.95 ps
global route                      0 overflow        stopped, overflow
                                                    after 31 rounds
================================  ================  ==================

Fix
---

The margin after the tree is 5 ps again. Hold is repaired a second time after global routing, on its
own parasitics with a 10 ps margin, and a third time in the ECO stage on the extracted layout with
5 ps (run pass-2).
