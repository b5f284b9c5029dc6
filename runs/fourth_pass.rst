Fourth pass: port-link budgets from the partitions' registers
=============================================================

Both levels were built again from a clean ``build/`` on a new machine with
``make signoff-build`` (partition at 8 threads, top at 7, side by side),
with four changes that the third pass called for (Finish and sign-off of
the top's third pass):

* The top's port-link budgets count from the mean ``pclk<k>`` arrival at
  the partitions' registers, which each partition view's stage now
  measures and writes beside the view (Partition port budgets, section
  Port links at the top). Timed on the views, the top holds no register on
  ``pclk<k>``, so the budgets had counted from the edge at the pin, and
  hold repair padded every link input by the partition's clock tree.
* The ECO, the own hold report and flat timing read the constraints with
  ``scan_en`` held at its port and move the case to the scan flops only
  after: the ECO's shift-mode budget reference at SS had been a register
  13 ps later than sign-off's (577.3 against 564.2 ps), and 50 inputs
  that the ECO had repaired to a 10 ps margin missed hold at sign-off by
  up to 6.6 ps. The ECO also runs ``repair_design`` when the extracted
  wires break a slew or capacitance limit.
* The top's ``scan_clk`` pin sits on the south centre line beside
  ``core_clk``; one more VDD strap on M8 runs over the rows under the SRAM
  band, which had no M8 VDD joined to M9 above them and held the third
  pass's IR hot spot; the finish stage gives every partition instance the
  routed abstract's master.
* The partition's global routing keeps 0.5 of M2, 0.4 of M3 and 0.15 of
  M4 and M5 free, in place of a quarter of every layer.

The stage times below are this machine's (AMD EPYC, 15 cores).

Partition to its clock tree
---------------------------

Synthesis, floorplan, grid, scan and placement took 5.4 minutes, stitching
0.6 and the clock tree 3.0. The clock-tree views put the mean ``pclk``
arrival at the partition's registers at 256.6 ps at SS and 151.8 ps at FF
(``build/atu_top/views_cts/atu_port_*_pclk.tcl``); the placed views, which
have no tree, give 0.

Top to global route
-------------------

Floorplan, grid, scan, placement and stitching took about 14 minutes, the
clock tree 8.0 and global route with its repairs 13.8. The clock-tree
stage's own lines:

.. code-block:: text

   cts: partition core_clk pins at 295.2 295.0 298.2 312.6 293.7 290.3 294.0 293.7 ps at SS
   cts: partition scan_clk pins at 336.5 336.2 339.5 357.8 338.5 331.0 334.8 334.6 ps at SS
   cts: partition core_clk insertion 179.3 ps at SS from its view
   cts: core_clk registers at 481.1 ps after 10 delay buffers
   [INFO RSZ-0032] Inserted 470 hold buffers.

   sinks                        corner  count      min     mean      max   spread
   core_clk registers           slow     5754    465.9    489.5    554.9     88.9
   fabric_clk registers         slow      193    506.1    514.4    592.5     86.3
   scan_clk registers           slow     5947    681.4    705.7    806.4    125.0

The partitions' ``scan_clk`` pins now arrive 331.0 to 357.8 ps at SS,
against 426.8 to 453.6 ps on the third pass, as the probe with the pin
beside ``core_clk`` had read. Global route ended with no overflow, setup
WNS 0 and hold +5.7 ps after repair (``RSZ-0064``: ten endpoints left
within the margin), 39,952 cells and 0 antenna nets.

Hold cells (instances named ``hold<N>``, counted on each database by a
scratch ``openroad -python`` script with the own report's rule):

.. list-table::
   :header-rows: 1

   * - Database
     - Hold cells
     - Hold-cell area
     - Of the cell area
   * - Third pass, after global route
     - 6,623
     - -
     - 10.55%
   * - Fourth pass, after the clock tree
     - 1,877
     - 191.6 um2
     - 3.25% of 5,897.8 um2
   * - Fourth pass, after global route
     - 2,135
     - 217.9 um2
     - 3.66% of 5,945.7 um2

Counted from the partitions' registers, the link inputs no longer ask for
the partition's whole clock tree in hold cells.

Partition: routing with per-layer shares
----------------------------------------

The route stage (global route, its repairs and detailed routing) took
54.9 minutes. Global routing ended with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              124309         68714           55.28%             0 /  0 /  0
   M3              223473        133190           59.60%             0 /  0 /  0
   M4              248488         67851           27.31%             0 /  0 /  0
   M5              240302         58911           24.52%             0 /  0 /  0

Detailed routing went from 10,696 violations after the first pass to
1,431, 1,026, 40, 7, 7 and 0, the same counts as the scratch probe of the
third pass on this clock-tree database. The ECO stage found nothing to
repair (2.3 minutes):

.. code-block:: text

   eco: shift mode at the slow corner, worst setup slack 336.8 ps, hold slack 8.3 ps, 0 slew and 0 capacitance misses
   eco: shift mode at the fast corner, worst setup slack 362.1 ps, hold slack 6.3 ps, 0 slew and 0 capacitance misses
   eco: func mode at the slow corner, worst setup slack 36.8 ps, hold slack 12.9 ps, 0 slew and 0 capacitance misses
   eco: func mode at the fast corner, worst setup slack 231.7 ps, hold slack 6.3 ps, 0 slew and 0 capacitance misses
   eco: no repair, the routed database stands

The finish stage's own report (functional constraints, both corners
loaded) and clock arrivals:

.. code-block:: text

   corner  setup WNS  setup TNS   hold WNS   hold TNS
   slow         36.8        0.0        9.7        0.0
   fast        232.6        0.0        6.3        0.0

   clock      corner  sinks      min     mean      max   spread
   pclk       slow     6220    263.0    279.3    306.4     43.3
   scan_clk   slow     7324    322.8    339.2    382.8     60.0
   core_clk   slow     1104    170.6    187.5    213.1     42.5

The routed views give the mean ``pclk`` arrival at the registers as
252.0 ps at SS, 186.3 ps at TT and 149.4 ps at FF, from sign-off's
``mean_clock_arrival``; the finish report's mean over its ``pclk`` sinks
reads 279.3 ps at SS, and the two were not compared sink by sink.

Top: detailed routing
---------------------

The route stage (cutting the core grid's M5 strap ends back from the
partitions' pins, then detailed routing on the global route's guides) took
60.3 minutes. Violations after each pass: 16,601, 2,395, 1,230, 159, 26,
7, 1, 1 and 0; ``route: 0 nets break an antenna rule after detailed
routing``.

Top: ECO, finish and sign-off
-----------------------------

The ECO's sessions read shift-mode hold -29.0 ps at SS (558 cells changed,
on the port-link inputs against the top's scan_clk reference, 225 slew
misses repaired) and -20.8 ps at FF (353 cells), functional setup -19.4 ps
at SS (13 cells) and hold -0.1 ps at FF (2 cells); the repaired nets routed
from 9,214 violations after the first pass to 0, with 0 antenna nets. The
finish stage found no overlap. Its own report (both corners loaded) reads
setup -267.3 ps at SS and hold +7.7 ps at FF.

``signoff run --only logic,timing,gatesim -j 5`` and ``--only drc,lvs -j 7``
ran side by side on the final top:

.. code-block:: text

   PASS  size, structure, equiv, rtl, gatesim, crossings, parasitics, corners, exceptions, constrained
   fail setup/func/SS: -0.26731 ns, miss_ready[6]$_SDFF_PN0_/QN to u_core.request_pasid[12]$_DFFE_PP_/D; 286 of 15534 endpoints miss
   fail slew/func/SS: 218 pins over; worst _34312_/D 0.8253 ns (at most 0.32)
   fail capacitance/func/SS: 53 pins over; worst wire31218/Y 44.16 fF (at most 23.04)
   fail slew/func/TT (clocks): 223.45 ps (at most 60), u_fabric_reset_sync.sync_stage1$_DFF_PN0_/CLK; 17 of 5947 pins over
   fail input_delay/func: [0.282, 0.828] ns against the mean clock arrival at SS (the tool: row)
   PASS  lvs          7 of 7 items passed, 1038 s
   fail rule/M6.W.2: 989 of 'Max. vertical width of M6 : 640nm' at (450.78, 65.28) ...
   fail rule/M9.W.5: 21 of 'Max. width of M9 : 2000nm' at (456.00, 140.40) ...

Hold is met in both modes at every corner (worst +6.6 ps, shift at FF).
The setup miss, the slew and capacitance on the ECO's wire buffers, the
clock slew at the AHB reset synchronizer and the two grid rules were not
traced before the session ended; the layout group (placement, macros,
grid, routing, power, IR) and the own checks on the final top were not run.
