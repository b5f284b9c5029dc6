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
