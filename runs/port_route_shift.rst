Partition route with shift-mode hold repaired before routing
=============================================================

The partition was routed again from its clock-tree database (32-entry
clock tree, stitched within clock branches), after three ECO attempts on the
first routed database had stopped on DRT-1231 (Shift-mode ECO of the
32-entry partition).

Change
------

The route stage adds the shift mode's hold budgets, minimum delays on
``scan_clk`` from the mean arrival of every register, to the flow's budgets
on the core-side and link ports before it repairs on global-route wires.
Hold repair may use ``HB1xp67`` to ``HB4xp67``. The ECO now starts a repair
only on a miss.

Global and detailed route
-------------------------

.. code-block:: text

   worst slack min -45.1
   [INFO RSZ-0046] Found 492 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 356 hold buffers.
   worst slack min 10.0
   [INFO DRT-0199]   Number of violations = 11927.
   [INFO DRT-0199]   Number of violations = 1977.
   [INFO DRT-0199]   Number of violations = 1464.
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 19:24:00, elapsed time = 02:50:41
   route: 0 nets break an antenna rule after detailed routing

Global route ended without overflow (M2 48.4%, M3 53.3%). The repair placed
all 356 new hold cells as ``HB4xp67``. With the clock tree's 1,431
``BUFx2`` hold buffers the routed block holds 1,787 hold cells
(140.7 um2, 2.9% of its 4,837 um2 of cells).

ECO
---

The ECO stage's sessions on the routed database, with extracted wires and
every register timed in shift mode:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - shift, SS
     - +335.4 ps
     - +1.0 ps
   * - shift, FF
     - +361.8 ps
     - +5.9 ps
   * - functional, SS
     - +18.4 ps
     - +22.9 ps
   * - functional, FF
     - +217.6 ps
     - +10.0 ps

The first run of the ECO repaired the shift mode up to its 10 ps margin
(4 cells at SS, 55 at FF) and began to route 117 nets over the whole block.
It was stopped there, since each earlier ECO route on this block had
stopped on DRT-1231, and the stage now repairs only a miss. Its second run
left the routed database as it was.

Sign-off
--------

``signoff run signoff/atu_port.toml -j 6 --record`` on the finished
partition passed every check but ``slack`` and ``record``, which failed
only because their pending rows from the first routed partition had no miss
left under them. With those rows removed, a second full run (six cores,
34 minutes beside the top's ECO) passed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  crossings    5 of 5 items passed, 161 s
   PASS  lvs          7 of 7 items passed, 182 s
   PASS  grid         7 of 7 items passed, 214 s
   PASS  equiv        5 of 5 items passed, 368 s
   PASS  parasitics   3 of 3 items passed, 457 s
   PASS  electrical   13 of 13 items passed, 457 s
   PASS  slack        36 of 36 items passed, 459 s
   PASS  corners      11 of 11 items passed, 459 s
   PASS  routing      5 of 5 items passed, 1209 s
   PASS  bench        15 of 15 items passed, 1210 s
   PASS  coverage     3 of 3 items passed, 1215 s
   PASS  power        4 of 4 items passed, 1242 s
   PASS  exceptions   3 of 3 items passed, 1328 s
   PASS  clocks       13 of 13 items passed, 1329 s
   PASS  constrained  19 of 19 items passed, 1329 s
   PASS  sdc          22 of 22 items passed, 1330 s
   PASS  ir           2 of 2 items passed, 1508 s
   PASS  gatesim      20 of 20 items passed, 1815 s
   PASS  drc          3 of 3 items passed, 1820 s
   PASS  rtl          5 of 5 items passed, 1860 s
   PASS  mutants      2 of 2 items passed, 2014 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS atu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its figures include setup slack +18.4 ps and hold slack +5.9 ps over both
modes and all three corners, 4,795.9 um2 of cells and 3.73 mW. The project's
own hold report at TT still reads -19.4 ps in shift mode on the functional
D pins of ``miss_page`` flops, which sign-off does not time while
``scan_en`` selects SI, and the partition's ``scan_clk`` spread misses
80 ps; both stay in ``signoff/pending``.

.. image:: pictures/port_route_shift.png

The picture is the GDS stage's own, scaled down: the fill covers the core,
with the link pins on the north edge.
