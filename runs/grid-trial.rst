Power grid trial
================

Run pass-1 missed the IR limit on both rails (VSS 44.6%, VDD 3.005%) and broke M6.W.2 at the grid's
via stacks. Before a new layout, the grid script was rerun on the final database of pass-1 (the old
grid ripped up, the new one built over the same placement) and ``signoff run --only ir`` was run on
the result, with pass-1's netlist and activity.

Cause
-----

* The core M5 straps stopped at the macros' 2 um halo, 67.25 um (VDD) and 67.43 um (VSS), while the
  top row below the macros reaches 67.50 um. That row's VSS rail had no strap and was fed from its ends,
  which gave 312 mV at ``clk_macro_5_buffer``.
* The M8 straps were 1.6 um wide, and each stacked via from M5 to M8 had an M6 pad as tall as the
  strap (1.574 um). M6.W.2 allows 0.64 um.
* An M5 strap (0.12 um, 3.9 ohm a um) carried the drop of the rows between two M8 straps of one net,
  21.6 um apart, and its drop grows with the square of that distance.

Trials
------

=========================================================  =======  =======  ===============
Grid                                                       VDD      VSS      tallest M6 pad
=========================================================  =======  =======  ===============
pass-1 (M8 1.6 um every 21.6 um, M9 every 21.6 um)         3.005%   44.56%   1.574 um
core straps to the macros, M8 0.6 um every 10.8 um         3.90%    4.97%    0.534 um
the same with M9 every 10.8 um, spread evenly              1.70%    1.70%    0.534 um
=========================================================  =======  =======  ===============

The second grid fixed the top row and the M6 pads, and the core's drop fell to about 12 mV, but the
narrower M8 straps now had to carry the east macro's 2.9 mA about 12 um to the last M9 strap at
x = 244 um, since the macro lies beyond it (27.3 mV on VDD, 34.8 mV on VSS at
``g_slice[15].u_slice.u_sram.u_macro``). With the M9 straps every 10.8 um and spread evenly, both
ends of the macro row lie under one, and the worst points are in the port band
(``clk_registers_3_buffer`` at 55.3, 2.4 um on VDD, 1.70%).

The third grid is the one in ``flow/pdn.tcl``. Drop maps, red at the 3% limit, before and after::

   make drop-maps    # from the last sign-off run's voltage files

.. image:: pass-1-drop-VSS.png
   :width: 520

.. image:: grid-trial-drop-VSS.png
   :width: 520

Not checked here: the deck's M6.W.2 on this trial. A GDS streamed from the trial database lost its
wires (a technology file of another folder), so the deck's result on it is void, and the pad height
was read from the database instead. Sign-off of run pass-2 runs the deck on the real layout.
