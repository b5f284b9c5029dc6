Seventh pass: the top's M8 mesh at half the pitch
=================================================

The fifth pass's finished top dropped 2.344% on VSS at sign-off, against
the top's 2% (``signoff run --only layout``, Fifth pass, concluded: the
top's remaining sign-off groups and own checks):

.. code-block:: text

   fail drop/VSS: 2.3444 % (at most 2), 16.4 mV at u_keybind_b0.u_macro (220.664, 55.008)

and its VDD run had no verdict; the third pass had read VDD 2.362%. The
sixth pass kept the fifth pass's grid. This record covers the trial that
decided the seventh pass's grid, and the change.

Where the drop lies
-------------------

The sign-off run's node voltages (``ir/VSS.voltage.csv`` of that run) put
the worst nodes at SRAMs of the band along the south edge: u_keybind_b0
16.4 mV, u_keybind_b1 14.8, u_walkcache_way0 14.7, u_keybind_a1 12.3; the
partitions' nodes read 10.0 to 10.7 mV. The supplies are fed at the M9
straps under the bump columns, which alternate between the nets every
40 um, so each net's columns stand 80 um apart (VSS at 20, 100, 180, 260 um
and on). u_keybind_b0's node at x = 220.7 um lies midway between two VSS
columns, as do u_keybind_b1's (298.1) and u_walkcache_way0's (541.7). M8 is
the only horizontal layer of the mesh, and carried a 1.6 um strap of each
net every 20 um, so the SRAMs' current (5.85 mW each in sign-off's power
list) crossed up to 40 um of M8 and the via stacks at its crossings with
the M5 straps.

The trial
---------

``flow/trials/top_grid_ir.tcl`` takes a placed top, rips its grid up and
builds it again with ``build_top_grid``, the procedure that the pdn stage
now calls (``flow/scripts/top_grid.tcl``, moved there unchanged from the
stage's script but for the band strap's switch below), and solves the
static drop of one net with OpenROAD's ``analyze_power_grid``. Its model:
instance power at the slow corner at an input activity of 0.3, with the ten
SRAMs at 5.85 mW and the eight partitions at 3.71 mW each (the fifth pass's
sign-off figures; their views carry no power of their own), 92.3 mW in all
against sign-off's 121.4 mW; M8 and M9 at 0.401 ohm a square; the net fed
over its M9 pins. It is a trial of the project's own, not the sign-off
check. Four sessions of two threads each on the fifth pass's placed top
(``5_place.odb``), beside the sixth pass's top ECO:

.. list-table::
   :header-rows: 1

   * - M8 mesh
     - VSS drop
     - worst VSS node
     - VDD drop
     - worst VDD node
   * - 1.6 um every 20 um, band strap (as built)
     - 2.44%, 17.0 mV
     - u_keybind_b0
     - 2.02%, 14.1 mV
     - u_l2tlb_way2
   * - 1.6 um every 10 um, no band strap
     - 1.12%, 7.8 mV
     - u_keybind_b0
     - 1.19%, 8.4 mV
     - u_l2tlb_way2

Two scratch sessions of the same model, before the grid moved into its
procedure, read 2.18% on VSS with 2.0 um straps every 20 um, and 1.01%
(VSS) and 1.02% (VDD) with 2.0 um straps every 10 um. Widening the straps
alone (2.0 um is M8's maximum width) took a tenth of the drop off, and
halving the pitch more than half: the stacks from M8 down to the M5 straps
carry much of the drop, and a strap every 10 um doubles them. The as-built
row reads 2.44% on VSS at the same SRAM as sign-off's 2.344%, on less
power in all, so the model stands near sign-off's for the SRAMs; it is a
trial's figure, and sign-off on the seventh pass's finished top is the
judge.

At 10 um the mesh has straps of both nets under the SRAM band's halo, where
at 20 um only one more VDD strap fed the rows under the band (third pass,
clock buffers at 2.36%); that strap is left out (``band_strap 0``).

What it costs
-------------

The top routes signals on M2 to M7; M8 and M9 carry only the grid. Twice
the stacks take more of M6 and M7. On the sixth pass's global route the top
used 8.61% of M6 and 0.20% of M7, with no overflow on any layer
(``build/atu_top/logs/grt.log``, final congestion report), so the stacks
were not judged to need a global-route trial of their own; the seventh
pass's global route is the check.

Changes
-------

- ``flow/scripts/top_grid.tcl``: the top's grid as a procedure,
  ``build_top_grid``, which the pdn stage and the trial call.
- ``flow/atu_top.cfg.tcl``: ``mesh_m8 {width 1.6 pitch 10.0 band_strap 0}``
  (was 1.6 um every 20 um with the band strap).
- ``flow/trials/top_grid_ir.tcl``: the trial.

The change reruns every stage of the top, which reads the configuration;
the partition is unchanged. The seventh pass's top had not been built when
this record was written.

The seventh pass's top to global route
--------------------------------------

``make grt-atu_top`` on this change, in a build folder of its own that
holds a copy of the sixth pass's partition (every partition stage and view
skipped as unchanged): synthesis, floorplan, grid (1.0 min; both nets'
shapes connected), scan, placement and stitching gave the same chains as
the sixth pass (chain 7 of 741 flops ending at ``scan_lockup7``); the clock
tree took 17.8 min and global routing 24.2 min. The global route's lines
against the sixth pass's (``logs/grt.log``):

.. code-block:: text

   pass    usage   overflow  WNS before repair  TNS before repair  WNS after  hold after
   sixth   7.08%   0 / 0 / 0      -112.6 ps        -4,498.7 ps       -9.1 ps    +10.0 ps
   seventh 7.14%   0 / 0 / 0      -138.5 ps        -9,039.4 ps        0.0 ps    +10.0 ps

   route: core_clk registers at 370.7 ps at SS, target 372.4 ps, chain of 1 buffers, change +0
   route: fabric_clk registers at 379.6 ps at SS, target 370.7 ps, chain of 6 buffers, change +0

The doubled stacks took 0.06 points of routing usage and left no
overflow, and timing after the stage's repair was met on global-route
wires, so detailed routing was started on it.

Detailed route
--------------

``make route-atu_top`` (seven threads) on the global-routed top took
148.9 min (the sixth pass's: 133.8), 125.5 min of it in the detailed
router, at a peak of 23.1 GB. The router's violation counts against the
sixth pass's, iteration by iteration (``logs/route.log``):

.. code-block:: text

   iteration        0th     1st    2nd   3rd   4th   5th   6th   7th
   sixth pass     16,062   2,224  1,363   112     7     4     4     0
   seventh pass   16,696   2,211  1,383   237    87     1     1     0

   route: 0 nets break an antenna rule after detailed routing

The routed top, with the partitions along the north and the SRAM band
along the south:

.. image:: pictures/top_route_seventh.png
   :width: 100%

The next stages, the ECO's rounds, finish and GDS, had not run when this
record was written.
