Rebuild with the partition's scan clock balanced at its muxes
=============================================================

The machine that held every earlier result was replaced, so both levels
were built again from a clean ``build/``. Three changes went in before the
partition's clock tree, each judged at that stage.

Thread counts
-------------

Each level's tools now run at a thread count fixed in ``flow/Makefile.flow``
(8 for the partition, 7 for the top) and hashed with each stage, and
``make signoff-build`` builds both levels as two jobs, so that the
partition's detailed routing and the top's stages share the 15 cores and a
rebuild repeats a run exactly.

Link-input hold inside the partition (withdrawn)
------------------------------------------------

The top holds most of its hold buffers on the port-link inputs, because the
port clocks drive no register of the top and its link inputs count from the
clock's edge at the pin, while the partition's view asks for the partition's
own insertion as hold there. The clock tree stage was run with a flow-only
budget that held the link inputs 20 ps after the edge at the partition's
``pclk`` pin (a virtual clock), so that the partition would pad them itself.

.. code-block:: text

   link_hold_budget: 132 port-link inputs held 20 ps after the pclk pin's edge
   worst slack min -306.7
   [INFO RSZ-0046] Found 1643 endpoints with hold violations.
       final |       1 |      21 |            0 |    +6.0% | -88.085 | -3682.964 | rsp_pa[9]$_DFFE_PP_/D
   tns max -8952.6
   wns max -132.4

Hold repair padded each queue-entry flop of a port apart (each link input
reaches four entries), grew the cell area by 6% and broke setup by 132 ps.
A second session put one chain of ``HB4xp67`` cells behind each port pin
instead, one cell a round. A chain cell took 106 ps at SS on the setup path
(fall, 52 ps input slew) for about a third of that at FF, so the FF hold
need (about 166 ps on ``req_va[60]``) could not be met inside the 330 to
470 ps of setup slack on those ports; after five rounds all 132 ports were
still short. The budget was taken out again, and the link inputs stay
padded at the top.

LVT clock muxes
---------------

The RTL's clock muxes name the kit's RVT ``AO22x2``; the pclk mux took
59.8 ps of the 335.6 ps path to a ``pclk`` register at SS. The clock tree
stage now swaps both muxes to LVT. On the stitched partition the latest
``pclk`` register moved from 353.8 to 335.7 ps at SS, and the stage's hold
repair inserted 1,402 buffers against 1,431.

Scan clock balanced at the muxes
--------------------------------

``scan_clk`` reaches each domain's registers through that domain's mux, and
the ``pclk`` tree is deeper. The stage used to delay the ``core_clk`` root
until both domains' mean latencies met, which put five ``BUFx4`` cells
(120 ps at SS) in front of every ``core_clk`` register, and the top then
delayed its own registers to meet them. The stage now delays the scan input
of the ``core_clk`` mux instead, measuring ``scan_clk`` at each domain's
registers:

.. code-block:: text

   cts: scan_clk reaches pclk registers 67.4 ps after core_clk registers at SS
   cts: scan_clk reaches pclk registers 42.8 ps after core_clk registers at SS
   cts: scan_clk reaches pclk registers 18.7 ps after core_clk registers at SS
   cts: scan_clk reaches pclk registers -5.5 ps after core_clk registers at SS

In a session that stopped after the balance, the ``core_clk`` registers sat
at 95.1 to 224.0 ps at SS (mean 199.6), against 158.7 to 344.1 ps with the
delayed root; ``pclk`` stayed at 295.2 and ``scan_clk`` at 366.0 ps mean.
The top's clock tree stage now reads the partition's own ``core_clk``
insertion from the ``min`` and ``max_clock_tree_path`` arcs of its slow view
(294.5 ps on the view of the delayed root), where it had a fixed 312.9 ps.

Where the pclk insertion goes
-----------------------------

A session on the rebuilt clock tree database walked each register's clock
pin up through buffers to the first other cell and grouped the registers'
latencies at SS:

.. code-block:: text

   pclk free depth7: 560 regs mean 297.1 min 286.1 max 311.2
   pclk gated depth2: 2593 regs mean 292.7 min 286.0 max 311.7
   pclk gated depth3: 3067 regs mean 291.6 min 277.4 max 316.2
   core_clk free depth5: 833 regs mean 199.5 min 194.4 max 219.8
   core_clk gated depth2: 271 regs mean 196.7 min 182.1 max 205.2

Nine in ten ``pclk`` registers sit behind a clock gate (queue, key cache and
micro-TLB entries) with two or three buffer levels below it, and the free
ones carry the tree builder's three delay buffers to meet them. The
``pclk`` insertion, which sets the hold delay that the top adds to every
link input, therefore follows the gated branches' depth.

Partition: clock tree, routing and finish
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition route with shift-mode hold repaired before routing
     - This run
   * - Hold before repair, clock tree stage
     - -45.7 ps
     - -21.7 ps
   * - Hold buffers, clock tree stage
     - 1,431
     - 1,200
   * - Hold buffers, global route (shift budgets)
     - 356
     - 318
   * - Detailed route
     - 11,927 to 0 in 7 passes, 2 h 51 min
     - 11,973 to 0 in 7 passes, 2 h 54 min
   * - ECO (own sessions, every register timed)
     - no repair
     - no repair; shift hold +11.5 ps (SS), +5.8 ps (FF); func setup +22.6 ps
   * - Finish report at SS: ``core_clk`` registers, mean and spread
     - about 313 ps mean
     - 187.6 ps, 39.9 ps
   * - Finish report at SS: ``pclk`` and ``scan_clk`` spread
     - 52.6 and 109.8 ps
     - 50.3 and 58.9 ps
   * - Utilization (own floorplan check, final)
     - 60%
     - 60.1%, against the check's band of 56 to 60%

``route: 0 nets break an antenna rule after detailed routing``. The
partition's hold report at TT (``make report-hold``) reads +1.3 ps in the
functional mode and -4.8 ps in the shift mode, on a scan hop
(``u_fill_fifo.read_gray[0]`` to ``u_fill_fifo.storage[1][4]/SI``, clocks
at 171.7 and 219.7 ps); 1,518 hold cells, 119.9 um2, 2.51% of the cell area.

.. image:: pictures/port_route_scan_balance.png

Partition sign-off
------------------

``signoff run signoff/atu_port.toml -j 8`` on the rebuilt partition, beside
the top's detailed routing, took 27 minutes:

.. code-block:: text

   SIGNOFF PASS atu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup +22.6 ps (functional, SS), hold +5.85 ps (FF, both modes), shift hold
at TT +11.9 ps, clock skew 58.9 ps, port skew 43.4 ps, IR drop 0.17%,
utilisation 60.05%. Its main figures are in ``runs/signoff.csv``.

Top: third pass
---------------

The top was synthesised again (register names and encodings kept, FSM
recoding off) with ``scan_out`` bounded at two ``core_clk`` periods in the
functional mode, placed on the placed partition's views, and given its
clock tree and routing on the new clock-tree views of the partition.

.. code-block:: text

   cts: partition core_clk pins at 295.2 295.0 298.2 312.6 293.7 290.3 294.0 293.7 ps at SS
   cts: partition scan_clk pins at 432.3 432.1 435.3 453.6 434.4 426.8 430.6 430.4 ps at SS
   cts: partition core_clk insertion 179.3 ps at SS from its view
   cts: core_clk registers at 332.8 ps at SS, target 475.8 ps
   cts: core_clk registers at 480.5 ps after 10 delay buffers
   cts: fabric_clk registers at 504.7 ps after 19 delay buffers

The top's ``core_clk`` registers are now delayed to 480.5 ps at SS, where
the second pass delayed them to 614.9 ps, with 10 delay buffers in place
of 19. The ``scan_clk`` pins of the partitions sit 137 ps later than their
``core_clk`` pins, because the ``scan_clk`` pin lies on the south edge at
14 to 20% of the die's width and its H-tree first runs about 280 um to the
centre line; placing that pin beside ``core_clk`` is the next change for
the scan clock's targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - Hold cells after the clock tree (``HB4xp67``)
     - 6,837 (697.8 um2)
     - 6,416 and one ``BUFx2`` (654.9 um2, 10.28% of 6,367.6 um2)
   * - Hold cells after global route
     - 7,101 (724.7 um2)
     - 6,623 and one ``BUFx2`` (676.0 um2, 10.55% of 6,409.1 um2)
   * - Setup before repair, global route
     - -104.2 ps
     - -118.6 ps (TNS -8.3 ns), met after repair
   * - Hold after repair, global route
     - -8.1 ps
     - -6.6 ps
   * - Overflow, global route
     - 0
     - 0
   * - Detailed route
     - 18,150 to 0 in 8 passes, 2 h 13 min
     - 17,762, 2,692, 1,355, 95, 15, 15, 0 in 2 h 17 min; 0 antenna nets

.. image:: pictures/top_route_third.png

The ECO stage read the routed top with the routed partition's views, one
mode and corner a session, with the SE pins held in the shift mode:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Cells changed
   * - shift, SS
     - +306.0 ps
     - -5.7 ps
     - 53
   * - shift, FF
     - +379.9 ps
     - -18.0 ps
     - 89
   * - functional, SS
     - -23.5 ps
     - +22.2 ps
     - 13
   * - functional, FF
     - +140.1 ps
     - +9.5 ps
     - none

``scan_out`` no longer misses setup in the functional mode (-686.0 ps on
the second pass). The 334 repaired nets went to one detailed route, which
was stopped in its first pass, so this pass has no
ECO database, finish, GDS or sign-off yet.
