Shift-mode ECO of the 32-entry partition
========================================

Sign-off failed the routed partition (Routed 32-entry partition) on hold in
the shift mode only, by 32.6 ps at SS on 192 endpoints from ``fill_data`` to
``fill_write_data``. The ECO stage had seen +8.3 ps on the same database and
repaired nothing.

Cause
-----

The shift mode holds ``scan_en`` at 1. The partition's 49 ICG cells take
``scan_en`` on their SE pins, and OpenSTA passes no rising edge through an
ICG cell whose SE pin is held at 1. A session of the flow therefore timed
only 1,400 of the partition's 7,324 registers in the shift mode, while
sign-off times all of them. The untimed registers include
``fill_write_data``, and they also drop out of the mean that picks the
reference register of every shift-mode port budget. A probe session on the
routed database, at SS alone:

.. list-table::
   :header-rows: 1

   * - ``scan_en`` held at
     - Registers timed
     - Mean ``scan_clk`` arrival
     - Worst hold
   * - the port (as the SDC says)
     - 1,400
     - 379.0 ps
     - +14.4 ps
   * - the scan flops' SE pins
     - 7,324
     - 358.2 ps
     - -41.1 ps (``fill_write_data[4]``)

The second row matches sign-off's figure and endpoints within the
difference of the two extractions.

Fix
---

The ECO stage now holds ``scan_en`` at 1 on the scan flops' SE pins (and on
the partitions' ``scan_en`` pins at the top) instead of at the port, so that
every register is timed, and it repairs each mode at one corner a session,
as sign-off times it. The shift-mode hold margin went back from 45 ps to
10 ps. The own hold report at TT and the flat timing script hold
``scan_en`` the same way.

The earlier rerun with 45 ps of margin (Routed 32-entry partition) changed
4,335 cells. A probe that repeated it found no old cell moved or resized:
all 4,335 were new, although RSZ-0032 reported 211 hold buffers. The
record's suspicion of a failed placement lock was wrong.

Result
------

At SS the repair found 276 endpoints and inserted 473 hold buffers, which
left 951 nets to route again. Detailed routing then ran over the whole
block:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1358.     (pass 0, 36 minutes)
   [INFO DRT-0199]   Number of violations = 600.      (pass 1, about 40 minutes)
   [ERROR DRT-1231] Pin u_fill_fifo.storage\[0\]\[173\]$_DFFE_PP_/SE does not have access point

The stage's retry (strip that cell's wires and repeat) would have started
the route again from its first pass, so the run was stopped there, after
about 100 minutes, to leave the machine to the top. The partition's routed
database, GDS and views are still those of Routed 32-entry partition, and
its shift-mode hold miss stands. Nothing after the repair was measured: the
fast-corner and functional-mode steps did not run.

The route of 473 buffers cost as much as a third of the block's first
route, because M2 and M3 are half full. The next partition run should give
the router room on M4 and M5 and repair shift-mode hold before routing, with
every register timed.

Second attempt with the retry
-----------------------------

The ECO was run again on the same routed database in a scratch folder, with
five threads for detailed routing beside the top's route, to see whether
the stage's retry carries it through. The repair was the same (276
endpoints, 473 buffers). Each attempt stopped on another scan flop's SE pin:

.. code-block:: text

   eco: shift mode at the slow corner, 473 cells changed, 946 nets to route again
   [ERROR DRT-1231] Pin u_key_cache.entry_length\[3\]\[0\]$_DFF_P_/SE does not have access point
   eco: shift mode at the slow corner, 473 cells changed, 951 nets to route again
   [INFO DRT-0199]   Number of violations = 1358.
   [INFO DRT-0199]   Number of violations = 600.
   [ERROR DRT-1231] Pin u_fill_fifo.storage\[0\]\[173\]$_DFFE_PP_/SE does not have access point
   eco: shift mode at the slow corner, 473 cells changed, 956 nets to route again

The first stop came seven minutes into the first pass, the second at the
start of the third pass after about an hour. The third attempt was stopped
in its first pass, after 2 h 15 min in all, when the top's route had to run
again on every core (First route of the top, second run). Stripping the
wires of one cell at a time costs a whole route per pin; the next attempt
should strip every SE net's wires near the new buffers at once, or repair
shift-mode hold before routing as the previous section proposes. The
partition's databases and views are unchanged.

Third attempt, with the kit's hold buffers
------------------------------------------

Hold repair was then allowed the kit's hold buffers (``HB1xp67`` to
``HB4xp67``), and each new ECO cell was given a free site on either side
during legalisation, in case a buffer placed against a scan flop had taken
the SE pin's access. On the same routed database the repair needed far
fewer cells:

.. code-block:: text

   eco: shift mode at the slow corner, worst setup slack 331.6 ps, hold slack -41.1 ps
   [INFO RSZ-0046] Found 276 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 183 hold buffers.
   eco: shift mode at the slow corner, 224 cells changed, 448 nets to route again

Detailed routing stopped in its first pass on the same pin as the first
attempt, ``u_key_cache.entry_length[3][0]$_DFF_P_/SE``, so the padding did
not touch the cause. The run was stopped during its retry.

Repair before routing
---------------------

The route stage now adds the shift mode's hold budgets (minimum input and
output delays on ``scan_clk`` from the mean arrival of every register) to
the flow's budgets on the core-side and link ports, so that hold repair on
global-route wires covers these inputs and detailed routing takes the
buffers with the rest. On the clock-tree database the added budgets read
-41.5 ps on ``fill_write_data[42]``, the endpoint that sign-off had found.
The partition is routed again from its clock-tree database.
