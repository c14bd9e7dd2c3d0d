CTS 1: first clock tree and a trial global route
================================================

The placed database of the trial-1 rerun (before the slice's clock-gate reset change) went through
``flow/cts.tcl`` with 4 threads, and a trial global route ran on the tree without timing repair, on
4 threads beside it. Neither reached detailed routing, so this run has no DRC count, final database
or sign-off figures.

::

   make -f Makefile -f flow/backend.mk BUILD_DIR=build/backend cts
   make -f Makefile -f flow/backend.mk BUILD_DIR=build/backend route    # on the tree before repair

The tree
--------

The first attempts put the clock gates on one tree and the ungated registers on another, and the
builder balanced them with chains of up to 16 delay buffers (mean latency 557 to 603 ps). The deepest
branch was the return port's one input gate, which drives 1,073 registers across the whole width. The
script now clones any gate with more than 96 registers by column, splits the port registers (104
sinks on a trunk of their own) from the core at the root, and hangs each macro's clock pins on its
slice's write-gate leaf after the tree is built. The builder stopped on CTS-0118 with its dummy-load
inverter, so the tree is built with ``-dont_use_dummy_load``.

============================================  ===============================
Figure                                        Value
============================================  ===============================
mean ``clk`` latency, slow / typical / fast   474 / 346 / 274 ps
registers around the mean, typical            -33 to +38 ps (13,049 registers)
port registers around the mean, typical       -12.1 to -4.8 ps (4,112 registers)
clock-pin slew at the registers, typical      within 60 ps
clock-pin slew at the macros, typical         about 117 ps
============================================  ===============================

The port-register spread was read by a script at the typical corner only. The macros' clock buffers
were legalised about 34 um south of their pins, because the channels have no rows, which gives the
117 ps slew.

Timing after the tree
---------------------

================  =======================  ======================  ===========================
Check             Before repair            After setup repair      After hold repair (stopped)
================  =======================  ======================  ===========================
slow setup        -281 ps, -48.9 ns, 470   -63.8 ps, -1.5 ns, 14
slow hold         -104 ps, -233.8 ns
fast hold         -70.7 ps, -220.3 ns                              -44.4 ps, -60.7 ns
================  =======================  ======================  ===========================

The worst setup endpoints are clock-gate enables of the grant loop (hold, store and lane gates). The
gates are clocked 100 to 230 ps ahead of their registers, against the 50 ps that the plan allowed,
so the gating check takes the margin that the loop had at placement.

Hold repair stopped with the tool's own line::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12772 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Most hold endpoints are scan hops (QN to SI) between clock branches up to about 70 ps apart, and port
input registers, whose minimum input delay of 0 counts from the mean arrival.

Global route on the tree
------------------------

The route took 57 minutes and 50 extra iterations and ended with GRT-0116::

   M2   52.37%   14
   M4   59.01%   30
   M6   39.15%   51
   Total 47.63%  108

The overflow sits at x 120 to 160 um, the middle cut, with the slice band under macros 7 and 8 and the
middle of the south pins. The placed trial had no overflow; the tree, the repair buffers and the gate
clones push it over.

Fixes for the next run
----------------------

- Hold repair may use up to 40% of the instances as buffers (``HOLD_BUFFER_PCT``).
- The global router keeps 15% of each layer in reserve in place of 25% (``LAYER_ADJUSTMENT``).
- Still to do: stitch the chains by clock leaf so that scan hops stay within one branch, rows or
  buffers at the top of the channels for the macros' clock pins, and less gate lead in the grant loop.

Not run
-------

Detailed routing, the final database, GDS, views, the ECO stage and the ``signoff`` timing run. The
view and GDS scripts were tried only on an unrouted copy.
