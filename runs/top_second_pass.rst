Second pass of the top: views with both clock sets
===================================================

The top was built again from its floorplan, on partition views that carry
the scan clock's arcs, with its shift mode timed on ``scan_clk`` and with the
kit's hold buffers free for repair.

Changes
-------

The partition's views are now written from its flow constraints, in which
``scan_mode`` and ``scan_en`` are free. A view of the routed partition at SS
then has arcs on all three clock pins:

.. list-table::
   :header-rows: 1

   * - Pins
     - Functional-mode view
     - Flow-mode view
   * - ``req_*``, ``fill_data`` setup and hold
     - ``pclk`` or ``core_clk``
     - the same, and ``scan_clk``
   * - ``scan_in`` setup and hold
     - none (held at 0)
     - ``pclk`` and ``scan_clk``
   * - ``scan_out`` clock to output
     - ``pclk`` and ``core_clk``
     - the same, and ``scan_clk`` (473 ps at a small load)

In shift mode the top no longer creates ``pclk0`` to ``pclk7``, and the port
links are timed on ``scan_clk`` with the shift budget that sign-off lists
for them. In functional mode the partitions' ``scan_in`` pins are held at 0.
In the flow's own mode, where both clock sets run, the scan hops into the
partitions are not timed between two different functional clocks.

The first early run of the top on these views failed ``constrained``: the
partitions' ``scan_clk`` pins had no clock in the functional mode and their
``pclk`` pins none in shift. A second constraint file, read by sign-off
alone, holds the idle clock at 0 in each mode, and the early run then
passed ``constrained``, ``sdc`` and ``exceptions``.

Hold repair may now use ``HB1xp67`` to ``HB4xp67``. At FF, ``HB4xp67``
gives 31.6 ps for 0.102 um2 against 14.1 ps for 0.073 um2 from ``BUFx2``
(LVT, the kit's tables at a small load), and repair chose ``HB4xp67`` for
every hold cell.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - This run
   * - Hold before repair, clock tree (SS and FF)
     - -131.7 ps on a link input at SS
     - -247.6 ps (``u_port6/req_va[17]``)
   * - Hold cells after the clock tree
     - 10,646
     - 6,837 ``HB4xp67`` (697.8 um2)
   * - Hold cells after global route
     - 20,898 (1,523.5 um2)
     - 7,101 ``HB4xp67`` (724.7 um2)
   * - Setup before repair, global route
     - -102.6 ps
     - -104.2 ps (TNS -11.6 ns)
   * - Hold after repair, global route
     - -3.8 ps at FF
     - -8.1 ps
   * - Overflow, global route
     - 0
     - 0 (M2 16.8%)
   * - Partition ``core_clk`` pins at SS
     - 252.9 to 274.3 ps
     - 291.7 to 313.9 ps
   * - Top ``core_clk`` and ``fabric_clk`` registers at SS
     - 631.9 and 675.5 ps
     - 614.9 and 649.9 ps after the delay chains

Repair reported "Inserted 8 hold buffers" at the clock tree and 2 at
global route although it placed thousands of ``HB4xp67`` cells; the counts
above are read from the databases (cells named ``hold*``). Both repairs
ended with RSZ-0064 ("Unable to repair all hold checks within margin").

Detailed route
--------------

With seven threads beside the partition's route, detailed routing reached
0 violations in eight passes and 2 h 13 min, with the M5 strap ends cut
back as before:

.. code-block:: text

   trim_straps: cut 74 M5 strap ends back to 2.0 um from the partitions' pin edges and removed 340 via and pad shapes
   [INFO DRT-0199]   Number of violations = 18150.
   [INFO DRT-0199]   Number of violations = 2954.
   [INFO DRT-0199]   Number of violations = 1450.
   [INFO DRT-0199]   Number of violations = 112.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 nets break an antenna rule after detailed routing

ECO
---

The ECO stage read the routed top with the routed partition's new views,
one mode and corner a session, each after a fresh extraction:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Cells changed
   * - shift, SS
     - +397.4 ps
     - -19.0 ps
     - 24
   * - shift, FF
     - +415.4 ps
     - -14.5 ps
     - 351
   * - functional, SS
     - -686.0 ps (``scan_out[6]``)
     - +23.5 ps
     - 116
   * - functional, FF
     - +24.3 ps
     - -16.6 ps
     - 3

The shift mode now meets setup by about 400 ps, where the first pass read
-5,467.8 ps on ``scan_out``. The shift-mode sessions held ``scan_en`` only
on the SE pins whose names ``get_pins`` found: odb escapes a bus bit's
brackets, and most flops were missed with STA-0363, which leaves their
functional D pins timed in shift. The ECO now takes the SE pins as the own
hold report does; these figures are from the run before that change.

The functional miss at SS is the top's bound on ``scan_out``, one
``core_clk`` period from ``u_port7``'s ``pclk`` pin, of which the
partition's view already takes 946 ps before the chain crosses the die.
Nothing samples ``scan_out`` in that mode, and the bound is now two periods
(for the next build). The repairs' 926 nets went to one detailed route at
the end of the stage, which was still running when this record was written.

Stopped
-------

The machine that held this run was shut down while the ECO's detailed
route of the 926 repaired nets was in its first pass (about 960 violations
at 80% of the pass, 23 minutes in). No ECO database, finish, GDS or
sign-off of the second pass exists; the next top is built from synthesis
with the constraint and synthesis changes named above.
