Runs
====

Setup and hold are at the slow and fast corners with OCV and ideal clocks until a tree is built.
Figures from the macros' typical-only view are estimates.

==============  ==============  =========  ==========  =========  ========  =====  ==============
Run             Stage reached   WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC    Outline (um)
==============  ==============  =========  ==========  =========  ========  =====  ==============
trial-1         global route    -135.7     -28,346     -8.7       0         n/a    258.8 x 103.7
trial-1 rerun   global route    -61.1      -2,890      -6.7       0         n/a    260.5 x 104.2
place-3         placement       -47.6      -1,204      -7.0       n/a       n/a    260.5 x 104.2
cts-1           CTS, trial GR   -63.8      -1,500      -44.4      108       n/a    260.5 x 104.2
cts-2           CTS             -49.4      -335        -48.8      n/a       n/a    260.5 x 104.2
route-1         global route    -49.4      -342        -48.8      3,048     n/a    260.5 x 104.2
pass-1          sign-off        -109.8     -15,750     -22.5      0         63     260.1 x 104.2
hold-margin-20  CTS, GR halted  +2.6       0           -22.0      n/a       n/a    260.1 x 104.2
grid-trial      IR on pass-1    n/a        n/a         n/a        n/a       n/a    260.1 x 104.2
pass-2          detailed route  -14.7      -22.6       +8.1       0         52     260.1 x 104.2
pass-2 GR 5 ps  global route    -21.3      -23.0       +1.4       0         n/a    260.1 x 104.2
pass-2 route    5 DR rounds     n/a        n/a         n/a        0         5,598  260.1 x 104.2
eco-trial       ECO, pass-1     -51.2      n/a         +5.0       n/a       n/a    260.1 x 104.2
pass-3          ECO             -177.2     -6,374.8    -23.1      0         0      260.1 x 104.2
pass-4          sign-off        -6.0       -6.0        +1.4       0         0      260.1 x 104.2
pass-5a         ECO             +0.45      0           +1.2       0         0      260.1 x 104.2
pass-5          sign-off        +14.2      0           +1.6       0         0      260.1 x 104.2
eco-route       ECO, pass-5     +14.1      0           +1.7       0         0      260.1 x 104.2
pass-6          sign-off        +7.1       0           +3.2       0         0      260.1 x 104.2
pass-7          sign-off        +7.1       0           +3.2       0         0      260.1 x 104.2
pass-8          sign-off        +5.5       0           +3.0       0         0      260.1 x 104.2
pass-9          sign-off        +5.5       0           +3.0       0         0      260.1 x 104.2
==============  ==============  =========  ==========  =========  ========  =====  ==============

WNS, TNS and hold are read on the placed database for the trial runs, and after the tree's setup
repair for cts-1 (hold after its stopped hold repair). For pass-1 they are sign-off's, with extracted
parasitics, and DRC counts the markers in the windows that the deck ran on. For hold-margin-20 they are
the tree stage's after its repair, and its global route was stopped with overflow after 31 extra
rounds. The grid trial rebuilt only the power grid of pass-1's final database and ran sign-off's IR
check (1.70% a rail). For pass-2 they are the flow's own at global-route parasitics after that stage's
repair, and DRC is the router's own count after its 27th iteration. pass-2 GR 5 ps reran that
stage from the same tree with a 5 ps hold margin; its record is pass-2's. pass-2 route ran detailed
routing on pass-2's global route for five iterations to read where the markers lie (record
pass-2-route). eco-trial gives the ECO stage's repair estimate on pass-1's routed layout, before its
routing trials failed. For pass-3 the figures are the ECO stage's extraction after it routed the block
again; before the ECO, extraction read setup -52.6 ps, TNS -626.1 ps and hold +3.0 ps, and DRC is the
router's count. For pass-4, the closing run of release 1.0, they are sign-off's, with DRC counting the
judged markers; its TNS is the flow's own after the ECO. For pass-5a, a trial of the grant loop's gates at the
leaves, they are the ECO stage's after its swaps, and DRC is the router's count; 26 pins were left
over the slew limit there. For pass-5, the closing run of release 1.1, they are sign-off's, as
for pass-4; its open item is six pins over the slew limit. eco-route ran the new ECO route stage on
pass-5's ECO database: its figures are the flow's extraction after the second swap pass, and DRC is the
router's count. For pass-6, the closing run of release 1.2, they are sign-off's, as for pass-4; its
verdict is SIGNOFF PASS, and its TNS is the flow's own after the ECO. pass-7 is one ``make
signoff`` from a fresh clone of the release-1.2 commit; the files of it that were compared (netlists,
routed databases, DEF, boundary model) are pass-6's byte for byte, and so are its figures. pass-8, the
closing run of release 1.3, is one ``make signoff`` from a fresh clone after the crossings were mended
(RTL change); its figures are sign-off's, as for pass-4, and its TNS is the flow's own after the ECO. pass-9 is one
``make signoff`` from a fresh clone after the bench gained a ring reset with a full ring stage (no RTL
or flow change); its sign-off figures and pictures are pass-8's, byte for byte. Each run has its own record, except place-3, the CI flow's placement at commit 8d7898f (slice gates
without a reset term), whose figures are the placement step's own closing lines.
