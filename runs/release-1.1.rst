Release 1.1
===========

Release 1.1 of ``smem`` is the design and flow of commit fcc841a. Its figures come from the closing
``make signoff`` of run pass-5, in a clone beside a copy of the locked limits, on 14 threads::

   make signoff THREADS=14

The clone started empty at commit ada06ca and built every stage to detailed routing there. Commits
167dbaf, 3e3fc90, 148b875, 9342305 and fcc841a were then pulled into it, and make redid the ECO,
finish, views, the sign-off command and the project's own checks (record pass-5 says why). The
stages to detailed routing have the same inputs at fcc841a as at ada06ca. The RTL is that of release
1.0. Commits after fcc841a change documents and run records, and no input of any stage.

Verdict
-------

::

   SIGNOFF OPEN smem (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item is the row of ``signoff/pending``: six pins over the 320 ps slew limit at SS, in
both modes, on two routed nets, the worst at 335 ps::

   fail slew/func/SS: 6 pins over; worst _78154_/C 0.3351 ns (at most 0.32), _77042_/C 0.3351 ns (at most 0.32)
   fail slew/shift/SS: 6 pins over; worst _78154_/C 0.3351 ns (at most 0.32), _77042_/C 0.3351 ns (at most 0.32)

Three attempts are recorded (records pass-4, pass-5a and pass-5). The design is not signed off.

Sign-off checks
---------------

=============  ======  ========  ============================================================
Check          Result  Time (s)  Note
=============  ======  ========  ============================================================
lock           pass    0         the locked limits beside the clone, 2 of 2
design         pass    91
bench          pass    100       ten runs; figures in the README's table
coverage       pass    51        lines and branches 100%
mutants        pass    701       96.7% of all, 90.0% of control; three survivors, which the
                                 plan's Verification section explains
gatesim        pass    443
size           pass    32        57,710 cells at synthesis
equiv          pass    279       compared with ``scan_en`` at 0; 13,689 registers, clocks
                                 through the 512 leaf gates proved as enables
rtl            pass    410
structure      pass    44        10 listed latches (the lockups)
crossings      pass    121       116 crossings
placement      pass    39        utilization 60.1%, 77,300 placed cells
macros         pass    235
grid           pass    67
routing        pass    693       0 router violations, 874,671 um of wire
power          pass    448       163.0 mW on the copy workload at TT (estimate)
ir             pass    588       VSS 1.59%, VDD 1.51% (estimate, 2.0 mW a macro)
drc            pass    659       0 judged markers; 35,146 in the 17 rules that stock blocks
                                 break too; the deck ran on 60 of 297 windows
lvs            pass    358       the kit has no LVS deck: GDS wiring traced to the cells' pins
corners        pass    299
parasitics     pass    293
slack          pass    299       setup +14.2 ps at SS in ``func``; hold +1.6 ps at FF
clocks         pass    3995      port skew 35.8 ps, clock slew 44.0 ps at TT
electrical     open    294       6 pins over the slew limit at SS in each mode (pending row)
sdc            pass    4003
constrained    pass    3996      62,906 timed endpoints
exceptions     pass    3995      6 exceptions over 138 endpoints
goals          pass    0
frozen         n/a               the configuration freezes nothing
antenna        n/a               the kit has no antenna rules
rebuilt        n/a               no view is listed
levels         n/a               no hardened block inside
faults         n/a               no planted fault is listed
record         n/a               19 figures written to runs/signoff.csv
=============  ======  ========  ============================================================

Own checks
----------

``make signoff`` then ran the project's own checks on the final database, and they exited 0:

=====================  ======================================================================
Check                  Result
=====================  ======================================================================
check-floorplan        pass: outline, utilization 0.600 of the area left by macros and halos,
                       16 macros R0, 3,842 pins in order, layers, 16 chains of 855 flops
check-floorplan-fails  failed on a macro turned to MY, as it must
fourstate              pass: no unknown control output in 481 clk and 45 ring_clk cycles
fourstate-fails        failed on a ready flop without reset, as it must
vt-share               pass: SLVT 0.84% (650 of 77,300 cells) against 32%
vt-share-fails         failed at a 0.10% limit, as it must
scan-shift             pass: 16 chains carry 256 pattern bits in 1,280 cycles
scan-shift-fails       failed on chain 6 alone (1 of 16 chains broken), as it must
check-views            pass at SS and FF: GDS, LEF, both netlists, the boundary model against
                       the flat block, and each mode's SDC (func setup +14.2 ps at SS, hold
                       +1.6 ps at FF, as sign-off)
check-views-fails      failed on the FF model read at SS and on an arc moved by 4 ps, as it must
=====================  ======================================================================

Figures
-------

The README's table of targets quotes this run. Sign-off's timing by mode and corner:

======  ======  ============  ===========
Mode    Corner  Setup (ps)    Hold (ps)
======  ======  ============  ===========
func    SS      +14.2         +16.2
func    TT      +190.3        +10.1
func    FF      +243.6        +1.6
shift   SS      +598.0        +16.2
shift   TT      +706.5        +10.1
shift   FF      +765.5        +1.6
======  ======  ============  ===========

Clock insertion at SS 344.1 ps (``clk``) and 335.9 ps (``ring_clk``), skew 74.8 ps. The clock slew
rose from 35.3 ps (pass-4) to 44.0 ps, at a register behind a leaf gate. The integration notes still
quote run pass-4; ``make integration-figures`` was not run on this run's views.
