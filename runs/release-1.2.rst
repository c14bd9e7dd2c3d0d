Release 1.2
===========

Release 1.2 of ``smem`` is the design and flow of commit 057aaa0, and the tag ``release-1.2``
marks commit 2fa6011, whose later commits change documents and run records and no input of any
stage. Its figures come from two closing ``make signoff`` runs, each in a clone beside a copy of the
locked limits, on 14 threads::

   make signoff THREADS=14

Run pass-7 is one ``make signoff`` from a fresh clone of 2fa6011: the clone began empty, and make
built every stage, ran the sign-off command and the project's own checks, and exited 0, in 2 h 50
min (record pass-7). Its synthesis netlist, routed databases, final netlist and DEF and SS boundary
model are those of run pass-6 byte for byte, and its sign-off figures are the ones below. Run pass-6 had started empty at commit e5ab33f and built every stage to the finish
stage; commit 057aaa0 was then pulled into it, and make redid the ECO, finish, views, the sign-off
command and the project's own checks (record pass-6). The RTL is that of release 1.0.

Verdict
-------

::

   SIGNOFF PASS smem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` is empty. The design is signed off by the project's sign-off command, in one
``make signoff`` from a fresh clone of the release commit (run pass-7). The times in the table below
are pass-6's; pass-7's are in its record.

Sign-off checks
---------------

=============  ======  ========  ============================================================
Check          Result  Time (s)  Note
=============  ======  ========  ============================================================
lock           pass    0         the locked limits beside the clone, 2 of 2
design         pass    82
bench          pass    81        ten runs; figures in the README's table
coverage       pass    47        lines and branches 100%
mutants        pass    501       96.7% of all, 90.0% of control; three survivors, which the
                                 plan's Verification section explains
gatesim        pass    325
size           pass    32        57,710 cells at synthesis
equiv          pass    138       compared with ``scan_en`` at 0; 13,689 registers, clocks of
                                 13,685 proved
rtl            pass    249
structure      pass    40        10 listed latches (the lockups)
crossings      pass    94        116 crossings
placement      pass    33        utilization 60.1%, 77,385 placed cells
macros         pass    78
grid           pass    52
routing        pass    516       0 router violations, 872,031 um of wire
power          pass    324       162.9 mW on the copy workload at TT (estimate)
ir             pass    413       VSS 1.59%, VDD 1.53% (estimate, 2.0 mW a macro)
drc            pass    479       0 judged markers; 33,690 in the 17 rules that stock blocks
                                 break too; the deck ran on 60 of 297 windows
lvs            pass    237       the kit has no LVS deck: GDS wiring traced to the cells' pins
corners        pass    199
parasitics     pass    192
slack          pass    196       setup +7.1 ps at SS in ``func``; hold +3.2 ps at FF
clocks         pass    2797      port skew 49.4 ps (limit 50), clock slew 47.7 ps at TT
electrical     pass    193       no pin over a limit; worst slew 308.9 ps at SS
sdc            pass    2800
constrained    pass    2797      62,906 timed endpoints
exceptions     pass    2796      6 exceptions over 138 endpoints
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
vt-share               pass: SLVT 0.73% (566 of 77,385 cells) against 32%
vt-share-fails         failed at a 0.10% limit, as it must
scan-shift             pass: 16 chains carry 256 pattern bits in 1,280 cycles
scan-shift-fails       failed on chain 6 alone (1 of 16 chains broken), as it must
check-views            pass at SS and FF: GDS, LEF, both netlists, the boundary model against
                       the flat block, and each mode's SDC (func setup +7.1 ps at SS, hold
                       +3.0 ps at FF)
check-views-fails      failed on the FF model read at SS and on an arc moved by 4 ps, as it must
=====================  ======================================================================

Figures
-------

The README's table of targets quotes this run. Sign-off's timing by mode and corner (setup is the
worst of setup, output setup and recovery):

======  ======  ============  ===========
Mode    Corner  Setup (ps)    Hold (ps)
======  ======  ============  ===========
func    SS      +7.1          +23.4
func    TT      +140.6        +11.9
func    FF      +210.7        +3.2
shift   SS      +591.0        +23.4
shift   TT      +696.9        +11.9
shift   FF      +756.3        +3.3
======  ======  ============  ===========

Clock insertion at SS 362.6 ps (``clk``) and 336.5 ps (``ring_clk``), skew 82.7 ps. The integration
notes quote this run: ``make integration-figures`` ran in the clone after the closing ``make
signoff``.
