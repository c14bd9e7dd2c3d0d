Runs
====

Setup and hold are at the slow and fast corners with OCV and ideal clocks until a tree is built.
Figures from the macros' typical-only view are estimates.

=============  ==============  =========  ==========  =========  ========  =====  ==============
Run            Stage reached   WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC    Outline (um)
=============  ==============  =========  ==========  =========  ========  =====  ==============
trial-1        global route    -135.7     -28,346     -8.7       0         n/a    258.8 x 103.7
trial-1 rerun  global route    -61.1      -2,890      -6.7       0         n/a    260.5 x 104.2
=============  ==============  =========  ==========  =========  ========  =====  ==============

WNS, TNS and hold are read on the placed database. The record trial-1.rst has both runs.
