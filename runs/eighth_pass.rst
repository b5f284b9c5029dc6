Eighth pass: micro-TLB fills clear the entries they overlap
===========================================================

The eighth pass lays both levels out again on the RTL in which a micro-TLB
fill clears every valid entry of its PASID that its page overlaps. The build
machine was replaced before it began, so every stage ran from the committed
files into an empty build folder (``make signoff-build``, eight threads for
the partition and seven for the top, side by side).

The failing case
----------------

When the host rewrote a page directory entry as a 2 MiB page without a
descriptor, a walk of a fresh page of the region filled the large page
beside a cached 4 KiB entry, and a lookup of the old page matched both.
The hit select ORs the matching entries, so the port answered with a
physical address that neither translation maps. The bench run
``page_size_change``, on the previous RTL:

.. code-block:: text

   port 3 got      status 0 pa 7bfffd5407740 size 1
   port 3 expected status 0 pa 7b39f41007740 size 1
   BENCH FAIL port 3 response mismatch at 1215182

The old entry was 09c72955f1740 with size 0, so the answer is the OR of the
two. Under a 1 GiB page the run read size code 3, which is no page size.
The fill now drives the invalidation comparators with its own PASID, page
and order, and clears what they match as it writes its victim. On this RTL
every old page answers with the new large page once it has been filled, on
all eight ports and at seeds 1 to 8.

The bench's other new checks come from the mutation checks on this RTL. A
key-cache replacement check in ``workload`` catches a partition mutant that
stepped the round-robin pointer over odd entries. ``pages_faults`` now
gives a bus error to a read of every walk slot. The top's new survivor
(slot 3's address register on an error beat) was proved equivalent to the
design by ``make proof-walk-slot``.

.. list-table::
   :header-rows: 1

   * - Check
     - Sixth pass
     - This pass
   * - Bench runs, each level
     - 10 of 10
     - 11 of 11
   * - Partition mutants, all / control
     - 30 / 18
     - 30 / 18
   * - Top mutants, all / control
     - 27 / 17
     - 27 / 16 (the new survivor proved equivalent)

Partition
---------

Synthesis gave 22,723 cells (22,438 on the sixth pass). Placement put
4,428.4 um2 of cells in the 8,359 um2 core (53.5%, against 53.2% on the
sixth pass), with setup at SS of +136.2 ps on pclk and +169.8 ps on
core_clk. The new worst path at placement is the fill's clear, from the
fill FIFO's word to a micro-TLB valid bit, on the one-period bound of the
crossing (+116.4 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass
     - This pass
   * - Clock tree stage
     - -
     - 2.9 min, 1,267 hold buffers
   * - Global route
     - 0 overflow
     - 0 overflow, 38.8% usage, hold +10.0 ps after repair
   * - Detailed route
     - 11,973 to 0 in 7 passes, 2 h 54 min (rebuild)
     - 10,947, 1,505, 1,098, 26, 4, 3, 3, 0 in 71 min; 0 antenna nets
   * - ECO, first round
     - setup +33.6 ps, hold +14.1 ps, two cells
     - func setup +52.9 ps (SS), hold +4.9 ps (FF); shift hold +5.7 (SS), +4.9 ps (FF); nothing to repair
   * - Finish report at SS, mean and spread
     - -
     - pclk 283.4 and 47.9 ps, core_clk 189.1 and 26.5 ps, scan_clk 345.4 and 56.6 ps

``signoff run signoff/atu_port.toml -j 8 --record`` took 16 minutes beside
the top's detailed routing:

.. code-block:: text

   SIGNOFF PASS atu_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup +52.9 ps (functional, SS, from the fill FIFO's read pointer to a
micro-TLB entry's clock gate), hold +2.3 ps (shift, SS), IR drop 0.22% on
VSS and 0.23% on VDD, port skew within 11.6 ps. ``make
check-floorplan-final-atu_port`` reads 58.0% utilization and passes, and
``make report-hold`` reads +11.9 ps in both modes at TT with 1,519 hold
cells (2.46% of the cell area).

.. image:: pictures/port_final_eighth.png

The hand-off constraints of the finished partition, six files by mode and
corner (``make handoff-sdc-atu_port-*``), each loaded in ``sta`` with the
final netlist and SPEF and the kit's libraries alone (``scripts/handoff_check.tcl``):

.. code-block:: text

   func slow:    PASS 2 clocks, worst setup slack 52.9, worst hold slack 10.5
   func typical: PASS 2 clocks, worst setup slack 175.7, worst hold slack 11.9
   func fast:    PASS 2 clocks, worst setup slack 227.1, worst hold slack 4.9
   shift slow:   PASS 1 clocks, worst setup slack 336.8, worst hold slack 13.6
   shift typical: PASS 1 clocks, worst setup slack 353.4, worst hold slack 17.7
   shift fast:   PASS 1 clocks, worst setup slack 362.4, worst hold slack 6.6

These equal the ECO's own figures at SS and FF in each mode.

Top
---

The top started on the placed partition's views and took its clock tree and
routing on the partition's clock-tree views, as before. The seventh pass's
grid (M8 mesh at 10 um) and the ECO a round a stage are in this build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh pass
     - This pass
   * - Placement, setup at SS (ideal clocks)
     - -
     - core_clk +17.0 ps, fabric_clk +49.6 ps; 39,563 cells, 5,529.6 um2
   * - Clock tree, core_clk registers at SS, mean and spread
     - -
     - 490.7 and 94.5 ps; partition core_clk pins 248.7 to 270.2 ps (11.0 min)
   * - Global route
     - 0 overflow, 7.14% usage; setup -138.5 ps before repair, 0.0 after; hold +10.0 ps
     - 0 overflow, 7.23% usage; setup -164.6 ps before repair, 0.0 after; hold +10.0 ps (26.2 min)
   * - Detailed route
     - 0 violations, 0 antenna nets, 148.9 min
     - 16,144, 2,270, 1,409, 160, 75, 0 in 73.7 min of routing (84.4 min for the stage); 0 antenna nets; peak 23.9 GB

.. image:: pictures/top_route_eighth.png

Detailed routing took half the seventh pass's time on this machine; the
partition's took 71 minutes against 2 h 54 min on the rebuild.

The ECO's rounds (``eco-atu_top-r1`` onwards) read the routed top with the
routed partition's views, one mode and corner a session. Each round judges
what the one before it routed:

.. list-table::
   :header-rows: 1

   * - Session
     - Round 1, on the routed top
     - Round 2, on round 1's routed result
   * - func, SS
     - setup -17.2 ps, hold +14.3 ps; 1,095 pins over the slew limit less 5%; 666 cells changed
     - setup -13.9 ps, hold +17.8 ps; 37 slew pins; 60 cells changed
   * - func, FF
     - setup +179.8 ps, hold -7.5 ps; 39 cells changed
     - setup +179.8 ps, hold +6.4 ps; no repair
   * - shift, SS
     - hold -103.8 ps; 2,161 cells changed
     - hold -3.6 ps; no cell changed
   * - shift, FF
     - hold -18.9 ps; 202 cells changed
     - hold -18.9 ps
   * - Route of the repaired nets
     - 17,253, 783, 432, 64, 31, 7, 2, 2, 0 in 50 min; 0 antenna nets; no pin without access
     - 3,468, 73, 36, 1, 1, 0 in 38.6 min; 0 antenna nets; no pin without access

Round 1 took 79.6 minutes and round 2 48.4. The worst slew pins of round 1 were the eight
partitions' ``scan_mode`` pins (2,106 ps at ``u_port7`` against 304), on one
net that a ``BUFx6f`` drives across the partition row; its upsizing left
them for round 2 to judge. Round 2's shift-mode miss at SS lies on the
port-link inputs into the partitions (``port1_req_key[27]`` to
``u_port1``, -3.6 ps), whose nets carry functional paths under 100 ps of
setup slack at SS, so the hold repair leaves them alone. The shift miss at
FF read the same -18.9 ps before and after round 1, from ``dma_in_data[301]``
into the east pass-through stage. Round 1's hold repair in that session
began at -20.6 ps on ``u_keybind_a1.u_macro/wd_in[45]`` and ended at +10.0
ps without naming this endpoint, and round 2's began at the same -20.6 ps on
the same pin. The repair thus times other slacks than the session's report,
which reads the extracted wires. ``repair_timing`` appears to estimate the
nets again from their placement, which is a likely cause of the gap between
the ECO's estimates and the routed results seen since the fourth pass; this
was read from the logs and not tried. Round 3 read the shift mode at FF at
+4.6 ps, so round 2's repairs at FF (17 cells) mended the endpoint.

Round 3, on round 2's routed result: functional setup +16.3 ps and hold
+17.9 ps at SS, hold +5.4 ps at FF; shift-mode hold -2.4 ps at SS and +4.6
ps at FF. 15 pins were over the slew limit less 5% at SS, among them the
``scan_mode`` net, whose driver was by then a ``BUFx24``, the strongest of
its family, which the ECO leaves as it is. Round 3 changed 65 cells in all
and routed them.

Round 3 took 48.2 minutes and routed with 0 violations. The finish stage
(3.5 min) and the GDS stage (1.2 min, 475 MB, 198 cells) then ran, so the
top of this pass is finished. The finish report, with both clock sets free
as in the flow's constraints:

.. code-block:: text

   corner  setup WNS  setup TNS   hold WNS   hold TNS
   slow         21.8        0.0       13.5        0.0
   fast        177.7        0.0        5.5        0.0

core_clk registers at SS: mean 350.6 ps, spread 54.8 ps; scan_clk 400.8
and 123.8 ps; fabric_clk 376.6 and 66.9 ps. The GDS stage's picture of the
top shows only the die's outline (the drawing does not open the hierarchy),
so it is not committed; the detailed route's picture above stands for the
layout. No sign-off run, hand-off constraints or own check has been run on
this finished top yet.

The record Eighth pass: sign-off of the top continues from here.
