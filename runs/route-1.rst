Route 1: global route after the hold-repaired tree
==================================================

The whole flow ran again from scan replacement at commit b3892b9, after the stitcher began to open and
close every chain in its main clock domain: placement, the clock tree with hold repair allowed 40% of
the instances, and global routing on M2 to M7 with 15% of each layer kept in reserve. The tree stage
gave the same figures as cts-2 (setup -49.4 ps and -342 ps TNS, hold -48.8 ps and -34.0 ns TNS after
18,953 hold buffers, 62% of the core). Global routing then stopped on overflow, so detailed routing did
not start::

   make route

   M2   53.28%   284
   M3   59.95%   846
   M4   60.18%   390
   M5   51.73%   799
   M6   37.57%   391
   M7   15.71%   338
   Total 48.06%  3048
   [ERROR GRT-0116] Global routing finished with congestion.

======================  ================  ================
Figure                  cts-1 trial GR    route-1
======================  ================  ================
routed nets             64,994            86,552
wire length             1,159,889 um      1,324,200 um
layer reserve           25%               15%
overflow                108               3,048
======================  ================  ================

Diagnosis
---------

The overflow is no longer confined to the horizontal layers at the middle cut. The vertical layers M3
and M5 now carry most of it, in the slice band, where the hold buffers sit. The 18,953 hold buffers add
21,500 nets and 14% of wire length to a block whose average use was already 48%, and the smaller
reserve let the router accept a denser first solution that it could not repair. The hold buffers have
one cause, the 150 to 300 ps by which the tree clocks the clock gates and the port trunk ahead of the
slice flops (run cts-2). The next run must therefore fix the tree first:

- balance the gated branches against the ungated leaves, so that scan hops and port inputs need few
  hold buffers and the grant loop's gates are not clocked early;
- go back to a reserve of 25% once the buffer count has fallen.

Not run
-------

Detailed routing, the final database, GDS, views and the whole ``signoff`` run.
