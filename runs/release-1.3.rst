Release 1.3
===========

Release 1.3 of ``smem`` mends both clock-domain crossings after a reset of one domain (review row
D13). Its design and flow are those of commit 93497db, which differs from release 1.2 in the ring
slave's RTL, the testbench and its model, the crossings' entry in the sign-off configuration, two
comments in the flow, and the project's own pending row. The commits after it change only documents
and run records, and the tag ``release-1.3`` marks the last of them. The outline is unchanged.

Run pass-8 is one ``make signoff`` from a fresh clone of 93497db, beside a copy of the locked
limits, on 14 threads::

   make signoff THREADS=14

The clone began empty, and make built every stage, ran the sign-off command and the project's own
checks, and exited 0, in 3 h 10 min (record pass-8).

Verdict
-------

::

   SIGNOFF PASS smem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` holds one row of the project's own, which no check of the command judges:

=================  ==========================================================================
Key                Reason
=================  ==========================================================================
start_utilization  missed: 48.8% at the start against 47%; the sizing rule left out the core's
                   1.08 um inset, and the outline is frozen
=================  ==========================================================================

The design is signed off by the project's sign-off command, with that miss listed.

Sign-off checks
---------------

=============  ======  ========  ============================================================
Check          Result  Time (s)  Note
=============  ======  ========  ============================================================
lock           pass    0         the locked limits beside the clone, 3 of 3
design         pass    88
bench          pass    83        ten runs; figures in the README's table
coverage       pass    48        lines and branches 100%
mutants        pass    551       96.7% of all, 95.0% of control; two survivors, which the
                                 plan's Verification section explains
gatesim        pass    333
size           pass    33        57,742 cells at synthesis
equiv          pass    186       compared with ``scan_en`` at 0; 13,698 registers, clocks of
                                 13,693 proved
rtl            pass    277
structure      pass    40        8 listed latches (the lockups)
crossings      pass    89        117 crossings
placement      pass    34        utilization 59.8%, 75,883 placed cells
macros         pass    80
grid           pass    56
routing        pass    528       0 router violations, 867,097 um of wire
power          pass    377       162.7 mW on the copy workload at TT (estimate)
ir             pass    499       VSS 1.53%, VDD 1.49% (estimate, 2.0 mW a macro)
drc            pass    536       0 judged markers; 33,247 in the 15 rules that stock blocks
                                 break too; the deck ran on 60 of 297 windows
lvs            pass    248       the kit has no LVS deck: GDS wiring traced to the cells' pins
corners        pass    198
parasitics     pass    186
slack          pass    195       setup +5.5 ps at SS in ``func``; hold +3.0 ps at FF
clocks         pass    2657      port skew 32.0 ps (limit 50), clock slew 46.6 ps at TT
electrical     pass    187       no pin over a limit; worst slew 299.4 ps at SS
sdc            pass    2661
constrained    pass    2657      62,938 timed endpoints
exceptions     pass    2656      6 exceptions over 137 endpoints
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
check-floorplan        pass: outline, utilization 0.595 of the area left by macros and halos,
                       16 macros R0, 3,842 pins in order, layers, 16 chains of 855 or 856 flops
check-floorplan-fails  failed on a macro turned to MY, as it must
fourstate              pass: no unknown control output in 481 clk and 45 ring_clk cycles
fourstate-fails        failed on a ready flop without reset, as it must
vt-share               pass: SLVT 0.80% (609 of 75,883 cells) against 32%
vt-share-fails         failed at a 0.10% limit, as it must
scan-shift             pass: 16 chains carry 256 pattern bits in 1,280 cycles
scan-shift-fails       failed on chain 6 alone (1 of 16 chains broken), as it must
check-views            pass at SS and FF: GDS, LEF, both netlists, the boundary model against
                       the flat block, and each mode's SDC (func setup +5.5 ps at SS, hold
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
func    SS      +5.5          +11.3
func    TT      +208.6        +9.2
func    FF      +284.1        +3.0
shift   SS      +612.4        +11.3
shift   TT      +718.3        +9.2
shift   FF      +775.5        +3.0
======  ======  ============  ===========

Clock insertion at SS 337.1 ps (``clk``) and 331.1 ps (``ring_clk``), skew 68.1 ps. The integration
note quotes this run: ``make integration-figures`` ran in the clone after the closing ``make
signoff``.
