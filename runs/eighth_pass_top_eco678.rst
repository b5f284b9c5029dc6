Eighth pass: the top's sixth, seventh and eighth ECO rounds
===========================================================

The record Eighth pass: the top's fifth ECO round left the finished top with
three clock-target misses and one flat-timing miss:

- core_clk skew across the hierarchy 104.4 ps against 100 (88.2 ps after
  the fourth round, so a figure made worse);
- scan_clk skew at the top 96.6 ps against 80;
- scan_clk skew across the hierarchy 209.4 ps against 100;
- flat-timing functional setup at SS -2.4 ps on the core_clk inputs
  ``inv_req_valid`` and ``axi_rvalid``.

No sign-off group had been run on it. This record traces the first and the
last of these, and the top's scan_clk skew, to two causes, and writes one
ECO round for each (rounds 6 and 7). It runs them on the fifth round's routed
top and then runs sign-off's timing group on the result. That group found two
slew misses, which an eighth round mends. The record then signs off the
eighth round's top in groups. Rounds 1 to 5 were skipped as unchanged.

What was read first
-------------------

A probe (``openroad -python``, not a check of the repository) summed each
trunk net's wire by layer in the fourth round's routed database and in the
fifth's. The fifth round had stripped the 35 trunk nets alone and routed
them again at the rule's new 0.08 um spacing. Every pair leg of the core_clk
H-tree had gone down from M6 and M7 to M2, M3 and M4 over much of its
length:

.. code-block:: text

   net                              M2-M4 um, round 4   round 5
   core_clk_trunk_pair00_1_net                 1.6       91.8   (of 103.0)
   core_clk_trunk_pair01_1_net                 0.9       45.3
   core_clk_trunk_pair10_1_net                 5.8       37.2
   core_clk_trunk_pair11_1_net                 1.3       81.9
   scan_clk_trunk_pair00_1_net                 1.0       81.0
   scan_clk_trunk_pair11_1_net                 0.7       49.4

The global routes that the fifth round gave the trunks still lay on M6 and
M7 (the probe read ``core_clk_trunk_pair00_1_net``'s guides). A second probe
counted 158 other nets with M6 or M7 wire inside those guides' gcells: the
neighbours kept their wires, placed for the old 0.064 um spacing, and the
router took the trunks down where the wider rule no longer fitted. That
explains the 15.2 ps by which core_clk reached the partitions' registers
later. The same lateness moved the mean core_clk arrival over both levels,
from which the budgets of the core_clk inputs count in flat timing.

``make clock-targets`` on the fifth round's top (its latency dump) splits
the top's registers in shift mode by their functional clock:

.. code-block:: text

   functional clock   registers   shift-mode scan_clk arrival at TT
   fabric_clk              193    243.3 to 292.0 ps
   core_clk               5754    295.9 to 339.9 ps

In shift mode scan_clk reaches both of the top's clock muxes from the
centre line. In the functional mode fabric_clk reaches its mux over the
feed leg of about 306 um from its pin, so the tree behind that mux starts
later there. The top's scan_clk spread is the gap between the two groups.

The sixth round: the trunks routed again with their neighbours
--------------------------------------------------------------

``flow/scripts/top_eco_reroute.tcl`` (configuration
``flow/atu_top_eco6.cfg.tcl``) routes every net globally, takes each trunk's
guides on M6 and M7 widened by 1 um, and strips the 35 trunks and every
other net with an M6 or M7 wire inside them: 448 nets. One detailed route
follows (``eco.tcl``'s route step), read 6,341, 296, 138, 33 and then 0
violations, and 0 antenna nets, in 47.8 minutes. The trunks after it
(``reports/eco_reroute_trunks_after.txt``):

.. code-block:: text

   net                              M2-M4 um, round 4   round 5   round 6
   core_clk_trunk_pair00_1_net                 1.6       91.8      21.0
   core_clk_trunk_pair01_1_net                 0.9       45.3       2.5
   core_clk_trunk_pair10_1_net                 5.8       37.2       7.0
   core_clk_trunk_pair11_1_net                 1.3       81.9       4.0
   scan_clk_trunk_pair00_1_net                 1.0       81.0       2.5
   scan_clk_trunk_pair10_1_net                48.5       58.8      12.2
   scan_clk_trunk_pair11_1_net                 0.7       49.4       2.5

The make run went on to the finish and GDS stages on this round's
database. The finish report read setup +20.1 ps at SS, hold +13.1 ps at SS
and +6.0 ps at FF. On that top, ``make clock-targets`` read core_clk skew
across the hierarchy 88.3 ps (partitions' registers at 348.7 ps), the top's
scan_clk skew 98.9 ps, and scan_clk across the hierarchy 208.9 ps.
``make flat-timing`` read functional setup at SS +3.6 ps, but shift-mode
hold at FF -0.4 ps on the output ``ahb_hreadyout`` (+2.9 ps on the fifth
round). Its budget counts from the mean scan_clk arrival over both
levels, and the faster trunks move that mean.

The seventh round: scan_clk delayed ahead of the fabric mux
-----------------------------------------------------------

``flow/scripts/top_eco_scan_delay.tcl`` (configuration
``flow/atu_top_eco7.cfg.tcl``) extracts the sixth round's database and opens
it in shift mode at TT with the routed partition's view. It then puts
``BUFx2_ASAP7_75t_SL`` buffers one at a time on the scan_clk input of the
fabric_clk mux (``u_fabric_clock_mux.u_mux/B1``). Only shift mode uses that
input. After each buffer it predicts each register's arrival: the
extracted arrival plus the change that placement estimates give. It keeps
the longest chain that lowers the spread with the latest register at
345 ps at most, 5 ps inside the specification's 350 ps. Its report
(``reports/eco_scan_delay.txt``):

.. code-block:: text

   shift mode at TT, extracted: 5947 top register clock pins at 242.6 to 341.6 ps, spread 98.9 ps
   worst shift-mode slack at TT, extracted: setup 369.5 ps, hold 8.6 ps
   1 buffers: 193 pins later by the chain, predicted 253.6 to 341.6 ps, spread 88.0 ps
   2 buffers: 193 pins later by the chain, predicted 264.5 to 341.6 ps, spread 77.1 ps
   3 buffers: 193 pins later by the chain, predicted 275.4 to 341.6 ps, spread 66.2 ps
   4 buffers: 193 pins later by the chain, predicted 286.3 to 341.6 ps, spread 55.3 ps
   5 buffers: 193 pins later by the chain, predicted 297.1 to 348.6 ps, spread 51.4 ps
   chain: 4 BUFx2_ASAP7_75t_SL on u_fabric_clock_mux.u_mux/B1; predicted spread 55.3 ps, latest 341.6 ps

Before the round was run, a probe on the fifth round's extraction in shift
mode at FF read the hold slack into the 193 registers. From the top's
other registers it was +88.4 ps at worst, from the inputs +59.3 ps
(``scan_in[7]``), and from the AHB registers to the outputs +54.2 ps.
A first trial of the round's session on a copy of that database stopped
after ``remove_buffers`` was given a name that the resizer had numbered
differently. It then removed 19,302 buffers: with a name that it does not
find, it removes every buffer. The round now names the buffers itself and
takes a rejected buffer out through the database, never through
``remove_buffers``.

The four buffers were placed with every other cell locked, at 416.3 to
416.9 um and 1.6 to 2.4 um (the mux stands at 425.3 um and 1.6 um), and their nets and the mux pin's old net were routed in one
detailed route: 0 violations, 0 antenna nets, 44.5 minutes.

The seventh round's top
-----------------------

The finish stage's report (the flow's constraints, in which ``scan_en`` is
free, with both modes' clocks; its own extraction):

.. code-block:: text

   corner  setup WNS  setup TNS   hold WNS   hold TNS
   slow         20.1        0.0       -4.7       -8.5
   fast        174.6        0.0       -1.1       -1.1

The three hold misses are from the input ``scan_en`` to the scan-enable pins
of three AHB registers (``u_ahb_regs.wait_count[1]``, ``ahb_hreadyout``,
``u_ahb_regs.pending_word``). The seventh round clocks them 62 ps later at
SS in shift mode, against a ``scan_en`` budget that counts from the mean
scan_clk arrival. ``scan_en`` is held by case analysis in both of
sign-off's modes (0 in the functional mode, 1 in shift), so neither
sign-off nor flat timing times these paths. They are listed as a miss of
the flow's own report, and were not mended.

``make flat-timing`` (``build/flat_timing/summary.txt``):

.. code-block:: text

   mode   corner  setup WNS      setup TNS   hold WNS       hold TNS
   func   SS            3.6            0.0       22.8            0.0
   shift  SS          122.6            0.0       20.9            0.0
   func   TT          106.5            0.0       11.9            0.0
   shift  TT          223.7            0.0       10.2            0.0
   func   FF          160.4            0.0        4.9            0.0
   shift  FF          281.2            0.0        5.4            0.0

``make clock-targets`` fails on one item:

.. code-block:: text

   atu_top    core_clk   insertion                     5754    303.6    350
   atu_top    core_clk   skew                          5754     43.2     80
   hierarchy  core_clk   insertion to partitions       8840    348.7    595
   hierarchy  core_clk   skew                         14594     88.3    100
   atu_top    fabric_clk insertion                      193    348.5    350
   atu_top    scan_clk   insertion                     5947    341.8    350
   atu_top    scan_clk   skew                          5947     54.5     80
   hierarchy  scan_clk   insertion to partitions      11200    451.5    595
   hierarchy  scan_clk   skew                         17147    164.2    100  over

scan_clk across the hierarchy is still over: the partitions' registers take
scan_clk at up to 451.5 ps, and the top's at 287 ps at the earliest. The
partition clocks its scan_clk registers about 156 ps after its core_clk
registers at SS (271.9 ps of insertion at TT against 148.5 ps for
core_clk). The top cannot close that gap under its own insertion limit of
350 ps. The fifth pass read 124.2 ps here, with the top's scan_clk
insertion at 584 ps against 350. Both levels would need the partition's
clock tree laid out again, which was not done.

``make report-hold`` passes: top hold buffers 8.03% of the cell area (5,036
cells, 514.0 um2), SLVT 1.8%, own hold at TT func +13.7 ps, shift +9.3 ps.

``make xcheck``, ``make port-paths``, ``make scan-sim`` (eight chains of
8,005 flops, 0 wrong bits), ``make cell-targets`` and ``make
check-floorplan-final`` pass.

``signoff run signoff/atu_top.toml --only logic,timing,gatesim -j 5`` on
this top passed size, structure, equiv, rtl, gatesim, crossings,
parasitics, slack (42 of 42; worst setup +20.1 ps, worst hold +6.0 ps) and
corners, and failed electrical on two
pins over the 320 ps slew limit at SS in both modes:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst _34472_/A2 0.3801 ns (at most 0.32), place26632/A 0.3538 ns (at most 0.32)

The clocks check found nothing failing under the pending row
``atu_top:clocks`` (register clock-pin slew at TT), which it asks to be
removed; the row is gone. The sdc check's two port-link rows stay open as
'tool:' rows, read as before (inputs 284.3 to 830.3 ps, outputs -254.3 to
321.7 ps at SS). Exceptions and constrained pass.

The two nets are 175.6 um (from ``place27092``, ``BUFx2_ASAP7_75t_L``) and
204.3 um (from ``place26633``, ``BUFx3_ASAP7_75t_L``) long, nearly all on
M6. Neither was among the nets that the sixth round routed. On the fifth
round's top the same check passed (``signoff run --only logic,timing,gatesim``
at the start of this record's work; its clocks check also found nothing
failing under the pending row). The nets' coupling to the rerouted trunks beside
them was not measured.

A trial round gave the two drivers the SLVT flavour of the same cell, which
shares the layout and needs no routing. Its functional session at SS read
345.0 and 333.1 ps after the swap, against the 304 ps that eco.tcl's
sessions allow (320 ps less 5%), and the trial was dropped.

The eighth round
----------------

The eighth round is one round of ``eco.tcl``'s sessions
(``flow/atu_top_eco8.cfg.tcl``: the fifth round's settings, hold margin
4 ps). The functional session at SS read 5 slew misses and
``repair_design`` buffered 4 nets; the other three sessions found nothing
to repair:

.. code-block:: text

   eco: func mode at the slow corner, worst setup slack 20.1 ps, hold slack 21.1 ps, 5 slew and 0 capacitance misses
   eco: 0 repeaters on 4 nets over the slew limit, those longer than 300.0 um
   eco: func mode at the slow corner, 4 cells changed, 8 nets to route again
   eco: func mode at the fast corner, worst setup slack 178.9 ps, hold slack 6.0 ps, 0 slew and 0 capacitance misses
   eco: shift mode at the slow corner, worst setup slack 320.1 ps, hold slack 9.7 ps, 0 slew and 0 capacitance misses
   eco: shift mode at the fast corner, worst setup slack 396.4 ps, hold slack 6.0 ps, 0 slew and 0 capacitance misses

The route read 214, 15, 15, 6, 6 and then 0 violations, and 0 antenna
nets, in 45.1 minutes. The finish report reads as on the seventh round's
top: setup +20.1 ps at SS, hold -4.7 ps at SS (TNS -8.5 ps) and -1.1 ps
at FF, on the same three ``scan_en`` paths.

The own checks on the eighth round's top:

- ``make flat-timing`` meets setup and hold in both modes at every corner:

  .. code-block:: text

     mode   corner  setup WNS      setup TNS   hold WNS       hold TNS
     func   SS            3.6            0.0       22.8            0.0
     shift  SS          122.6            0.0       20.5            0.0
     func   TT          106.5            0.0       11.9            0.0
     shift  TT          223.7            0.0        9.8            0.0
     func   FF          160.4            0.0        4.9            0.0
     shift  FF          281.2            0.0        5.1            0.0

- ``make clock-targets`` fails only on scan_clk skew across the hierarchy,
  164.3 ps against 100. The other figures: the top's core_clk insertion
  303.6 ps and skew 43.2 ps, fabric_clk 348.6 and 54.7 ps, scan_clk 341.6 and
  54.4 ps; into the partitions, core_clk 349.2 ps, pclk 237.5 to 237.9 ps
  and scan_clk 451.6 ps; core_clk skew across the hierarchy 88.8 ps.
- ``make report-hold`` passes: top hold buffers 8.03% (5,036 cells,
  514.0 um2), own hold at TT func +13.7 ps, shift +9.4 ps.

The picture is the eighth round's final database drawn by
``flow/scripts/top_image.tcl`` (``IMAGE_STAGE=final``), scaled to 2,400
pixels wide. The picture that the fifth round's record names
(``runs/pictures/top_final_eco5.png``) is the GDS stage's KLayout drawing,
which holds only the die outline:

.. image:: pictures/top_final_eco8.png
   :width: 100%

Sign-off
--------

Three groups were started side by side on the eighth round's top:
``signoff run signoff/atu_top.toml --only logic,timing,gatesim -j 4``,
``--only drc,lvs -j 5`` and ``--only layout -j 5``, each with its own
``--out``. ``make clock-targets`` and ``make flat-timing`` were then
started beside them. The machine ran out of memory (47 GB, no swap), and
the kernel killed sign-off's sessions. What finished before that:

.. code-block:: text

   PASS  size         2 of 2 items passed, 80 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  rtl          6 of 6 items passed, 226 s
   PASS  gatesim      22 of 22 items passed, 260 s
   PASS  crossings    4 of 4 items passed, 1535 s
   PASS  placement    4 of 4 items passed, 395 s
   PASS  power        12 of 12 items passed, 1571 s
   PASS  grid         7 of 7 items passed, 1934 s

The timing group's other items ended with "openroad exited with -9". The
drc and lvs group and the layout group's ir, macros and routing items
gave no result. None of these counts as run.

The timing group was then run again alone, with nothing beside it
(``signoff run signoff/atu_top.toml --only timing -j 5``, its own
``--out``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1862 s
   PASS  parasitics   3 of 3 items passed, 1864 s
   PASS  slack        42 of 42 items passed, 1864 s
   PASS  corners      11 of 11 items passed, 1864 s

Its timing reports read setup +20.1 ps (functional, SS) and hold +6.0 ps
(FF, both modes) at worst. Round 8's buffers leave no pin over the slew
limit. The group's clocks, sdc, constrained and exceptions items had not
finished after about 60 minutes, when work stopped, and the run was ended
without them. On the seventh round's top these four read as given above.

