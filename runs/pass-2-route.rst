Pass 2, detailed route: where the router's markers lie
=======================================================

Run pass-2's detailed routing fell from 61,725 markers to 52 in 27 iterations and 3 h 30 min on 8
threads, against 30 iterations and 59 minutes for pass-1 on 14 threads, and was stopped there (record
pass-2). Its marker report is written only at the end, so the stage was run again on pass-2's
global-route database, 10 threads, ending after iteration 4 with the report::

   detailed_route -output_drc drc_iter4.rpt -droute_end_iter 4 -verbose 1

The counts repeat those of the 8-thread run at every iteration::

   [INFO DRT-0199]   Number of violations = 61725.
   [INFO DRT-0199]   Number of violations = 27427.
   [INFO DRT-0199]   Number of violations = 25934.
   [INFO DRT-0199]   Number of violations = 8719.
   [INFO DRT-0199]   Number of violations = 5598.

Where
-----

``make marker-map`` (flow/marker_map.py) counts the markers and draws them, red at 20 in a 2 um tile:

.. image:: pass-2-markers.png
   :width: 800

::

   5598 markers
   by row (y from, um): 0: 1893, 5: 3363, 10: 24, 15: 16, 20: 3, 25: 1, 30: 98, 35: 131, 40: 57, ...
   by column (x from, um): 60: 519, 80: 755, 100: 1233, 120: 235, 140: 919, 160: 1168, 180: 752, ...
   by type: Lef58EolKeepOut M4: 1032, Lef58EolKeepOut M2: 744, Short M2: 659, Lef58EolKeepOut M3: 563

5,256 of the 5,598 markers (94%) lie in the south port band, below y = 10 um, between x = 60 and
200 um, where the return, store and read ports' 3,700 pins are.

Cause
-----

The band is fuller than pass-1's, and its pins are denser. Counted on the two runs' global-route
databases, in 5 x 5 um bins:

=================================  ===========  ===========
South port band (y < 10 um)        pass-1       pass-2
=================================  ===========  ===========
densest bin, pins a um2            22.4         26.4
cell pins, y 5 to 10 um            22,991       26,752
hold buffers                       1,957        3,977
=================================  ===========  ===========

3,443 of pass-2's hold buffers in the band drive the D pins of the return and store port registers,
whose inputs have a minimum delay of 0 from the mean clock arrival. The port buffers (3,656), the input
delay cells (2,238) and these hold buffers all come after global placement, and legalisation puts
each next to its pin, so the band, which global placement had left half full, ends at 78% on average
and up to 91% in a bin.

Fix
---

Global placement now sees a partial blockage over the 10 um band (``PORT_BAND_UM``), at 60% of its
area (``PORT_BAND_DENSITY_PCT``), and the blockage is removed before legalisation, so the cells that
come later find room. Global placement alone, without timing, on pass-2's netlist and 3 threads:

====================  ==================
Blockage              Band fill (cells)
====================  ==================
none                  50% (8,541)
60%                   33% (5,497)
45%                   25% (4,251)
30%                   18% (2,906)
====================  ==================

60% is taken, which leaves room for the later cells at about pass-1's fill. Run pass-3 carries it.
