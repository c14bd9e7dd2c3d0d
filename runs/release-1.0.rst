Release 1.0
===========

Release 1.0 of ``smem`` is the design and flow of commit 301ce5e. Its figures come from the closing ``make signoff`` of run
pass-4, in a clone beside a copy of the locked limits, on 14 threads::

   make signoff THREADS=14

The clone started empty at commit 4814044 (run pass-3) and was brought forward to 301ce5e by
fast-forward pulls. Make rebuilt each stage whose inputs had changed (record pass-4 lists them), and
the final ``make signoff`` at 301ce5e found every stage up to date and ran the sign-off command and
the project's own checks. Commits after 301ce5e change documents, run records and two targets of
the Makefile (``scan-shift-fails`` and ``integration-figures``), and no input of any stage.

Verdict
-------

::

   SIGNOFF OPEN smem (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item is the row of ``signoff/pending``: setup -6.0 ps at SS in ``func``, at one of
29,887 endpoints, the enable of a store entry gate's clone on the store grant loop. Three attempts
are recorded (records pass-2, pass-3 and pass-4). The design is not signed off.

Sign-off checks
---------------

=============  ======  ========  ============================================================
Check          Result  Time (s)  Note
=============  ======  ========  ============================================================
lock           pass    0         the locked limits beside the clone, 2 of 2
design         pass    89
bench          pass    100       ten runs; figures in the README's table
coverage       pass    61        lines and branches 100%
mutants        pass    647       96.7% of all, 90.0% of control; three survivors, which the
                                 plan's Verification section explains
gatesim        pass    364
size           pass    42        57,710 cells at synthesis
equiv          pass    186       compared with ``scan_en`` at 0
rtl            pass    357
structure      pass    52        10 listed latches (the lockups)
crossings      pass    116       116 crossings
placement      pass    45        utilization 59.4%, 75,824 placed cells
macros         pass    97
grid           pass    66
routing        pass    669       0 router violations, 863,259 um of wire
power          pass    527       161.0 mW on the copy workload at TT (estimate)
ir             pass    657       VSS 1.56%, VDD 1.51% (estimate, 2.0 mW a macro)
drc            pass    627       0 judged markers; 33,860 in the 16 rules that stock blocks
                                 break too; the deck ran on 60 of 297 windows
lvs            pass    326       the kit has no LVS deck: GDS wiring traced to the cells' pins
corners        pass    253
parasitics     pass    245
slack          open    250       setup -6.0 ps at SS in ``func`` (1 endpoint); hold +1.4 ps
clocks         pass    2574      port skew 35.5 ps, clock slew 35.3 ps at TT
electrical     pass    245
sdc            pass    2579
constrained    pass    2574      62,040 timed endpoints
exceptions     pass    2573      6 exceptions over 138 endpoints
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

``make signoff`` then ran the project's own checks on the final database:

=====================  ======================================================================
Check                  Result
=====================  ======================================================================
check-floorplan        pass: outline, utilization 0.590 of the area left by macros and halos,
                       16 macros R0, 3,842 pins in order, layers, 16 chains of 855 flops
check-floorplan-fails  failed on a macro turned to MY, as it must
fourstate              pass: no unknown control output in 481 clk and 45 ring_clk cycles
fourstate-fails        failed on a ready flop without reset, as it must
vt-share               pass: SLVT 0.56% (428 of 75,824 cells) against 32%
vt-share-fails         failed at a 0.10% limit, as it must
scan-shift             pass: 16 chains carry 256 pattern bits in 1,280 cycles
scan-shift-fails       did not run: its patch named a lockup net of the pass-1 netlist, so it
                       opened no pin and the target stopped (exit 2 for the own checks). With
                       the net found by pattern (commits 3192148 and 6cda543) it failed on
                       chain 6 alone, as it must, on the same netlist
check-views            pass at SS and FF, 3,837 pins within 3 ps; GDS, LEF and both netlists
check-views-fails      failed on the FF model read at SS and on an arc moved by 4 ps, as it must
=====================  ======================================================================

Figures
-------

The README's table of targets quotes this run. Sign-off's timing by mode and corner:

======  ======  ============  ===========
Mode    Corner  Setup (ps)    Hold (ps)
======  ======  ============  ===========
func    SS      -6.0          +21.3
func    TT      +163.3        +8.6
func    FF      +232.5        +1.4
shift   SS      +592.8        +21.3
shift   TT      +701.9        +8.6
shift   FF      +761.1        +1.4
======  ======  ============  ===========

Clock insertion at SS 350.7 ps (``clk``) and 336.4 ps (``ring_clk``), skew 72.9 ps. The boundary
figures and the supply figures of the integration notes come from this run (``make
integration-figures``).
