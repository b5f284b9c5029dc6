Eighth pass: sign-off of the top
================================

The record Eighth pass: micro-TLB fills clear the entries they overlap ends
with the top finished to GDS after three ECO rounds and not signed off. This
record runs the top's sign-off groups, a fourth ECO round, the hand-off
views and the own checks on that build folder, with ``signoff`` 1.6d. Each
sign-off group ran with its own ``--out``.

A first look: the scan_mode net
-------------------------------

The third round's slew report at SS (``eco3/reports/eco_slew_func_slow.txt``)
listed the eight partitions' ``scan_mode`` pins at 564.4 to 2,457.0 ps
against 304 (the limit of 320 ps less the ECO's 5% margin), worst at
``u_port7``. One net, ``net28119``, runs from a ``BUFx24`` (``place28119``)
to all eight partitions. Its routed wire, decoded from the database, is
679 um long: M2 78 um, M3 104 um, M4 456 um, M5 39 um and M6 2 um. The
partitions' ``scan_mode`` pins load it with 0.77 fF each (the routed
partition's slow view). The wire's resistance therefore sets the slew. The
round had upsized the driver as far as its family goes, and
``repair_design``, which times the net on its placement estimate, left it
alone. Sign-off's electrical check would fail the top on it. The first timing
group run on the finished top was stopped once this was read (its figures
are not used), and the round below was written.

ECO round 4: repeaters on long nets
-----------------------------------

``flow/atu_top_eco4.cfg.tcl`` runs the rounds' script with
``flow/scripts/eco_repeaters.tcl``, which wraps ``repair_design``. A net with
a pin over the limit and more than 300 um of routed wire gets a chain of
``BUFx4f`` buffers at its loads. The chain takes the loads on each side of
the driver from the farthest inward. Loads within 20 um share a buffer, and
a gap over 150 um gets buffers along it.

The wrapper was tried on the finished top in a scratch session at SS (the
slow libraries, the finish stage's SPEF, the functional constraints). It put
in eight repeaters, and afterwards the only pin over 304 ps was
``place26548/A`` at 307.4 ps, which ``repair_design`` itself then takes.

The round (stage ``eco4``; rounds 1 to 3 were skipped as unchanged):

.. code-block:: text

   eco: func mode at the slow corner, worst setup slack 21.8 ps, hold slack 21.1 ps, 9 slew and 0 capacitance misses
   eco: net net28119, 679 um routed (M2 78, M3 104, M4 456, M5 39, M6 2), driven by place28119: 8 repeaters
   eco: legalization moved 3 of 29 repaired cells more than 10 um, the farthest 41.1 um
   eco: func mode at the slow corner, 9 cells changed, 11 nets to route again
   eco: func mode at the fast corner, worst setup slack 178.8 ps, hold slack 5.5 ps, 0 slew and 0 capacitance misses
   eco: shift mode at the slow corner, worst setup slack 319.0 ps, hold slack 9.0 ps, 0 slew and 0 capacitance misses
   eco: shift mode at the fast corner, worst setup slack 396.0 ps, hold slack 8.2 ps, 0 slew and 0 capacitance misses

The legalizer moved the repeaters, which had been placed on the partitions'
pins, to the rows beside the partitions; 41.1 um was the farthest move.
Detailed routing ended with 257, 15, 11 and then 0 violations, and 0 antenna
nets, in 48.0 minutes. The finish stage (finish report at SS: setup
+21.8 ps, hold +13.4 ps; at FF hold +5.4 ps) and the GDS stage (475 MB)
followed. The first round's judgement of round 3's routed result thus reads
shift-mode hold at +9.0 ps (SS) and +8.2 ps (FF). Round 3 had read round 2's
result at -2.4 ps and +4.6 ps.

Sign-off of the finished top
----------------------------

``signoff run signoff/atu_top.toml --only logic,timing,gatesim -j 5``
(4,452 s):

.. code-block:: text

   PASS  size         2 of 2 items passed, 105 s
   PASS  structure    7 of 7 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  rtl          6 of 6 items passed, 255 s
   PASS  gatesim      22 of 22 items passed, 304 s
   PASS  crossings    4 of 4 items passed, 1009 s
   FAIL  electrical   13 of 14 items passed, 2473 s
           fail pending/*: nothing fails under the pending row atu_top:electrical: remove the row
   PASS  parasitics   3 of 3 items passed, 2475 s
   PASS  slack        42 of 42 items passed, 2476 s
   PASS  corners      11 of 11 items passed, 2476 s
   FAIL  clocks       11 of 13 items passed, 4444 s
           fail slew/func/TT: 80.73 ps (at most 60), u_core.u_walker.g_slot[3].u_slot.key_pasid[17]$_DFFE_PP_/CLK; 9 of 5947 pins over
           fail slew/shift/TT: 80.73 ps (at most 60), u_core.u_walker.g_slot[3].u_slot.key_pasid[17]$_DFFE_PP_/CLK; 9 of 5947 pins over
   PASS  exceptions   3 of 3 items passed, 4444 s
   PASS  constrained  19 of 19 items passed, 4450 s
   OPEN  sdc          28 of 30 items passed, 4452 s
           fail input_delay/func: port0_req_key[0], ... and 1053 more: [0.2843, 0.8303] ns against the mean clock arrival at SS (min at most 0.03, max at least 0.576) [open: tool: ...]
           fail output_delay/func: port0_req_ready, ... and 477 more: [-0.2543, 0.3217] ns against the mean clock arrival at SS (min at most 0, max at least 0.576) [open: tool: ...]

Every pin now meets the slew and capacitance limits, so the pending
row ``atu_top:electrical`` is removed. Worst slack from the slack items
(ns):

.. code-block:: text

   func/SS  setup 0.0218 hold 0.0218   (setup: walker slot 1 state to fill_data[35])
   func/TT  setup 0.1311 hold 0.0176
   func/FF  setup 0.1795 hold 0.0060   (inv_total[25] to ahb_hrdata[25])
   shift/SS setup 0.3177 hold 0.0086
   shift/TT setup 0.3677 hold 0.0094
   shift/FF setup 0.3951 hold 0.0082

Port skew at SS: core_clk 28.6 ps against 50, fabric_clk 25.0 ps against
100, scan_clk 85.0 ps against 500. The clocks check fails on clock-pin slew
at TT. Nine of the 5,947 register clock pins are over 60 ps, the worst at
80.73 ps, on a register of walker slot 3. This is new on this top: the
fifth pass read 59.1 ps. The leaf nets that drive these pins were not
traced through the timing group. A session of the project's own at TT
(final database and the finish stage's SPEF) reads the worst pin's leaf net,
``clknet_leaf_86_core_clock``: one ``BUFx12f`` drives 17 registers of the
four walker slots and a ``CKINVDCx5p33`` load cell, with 17.1 fF of wire.
About half of the registers stand beside the driver (x 424 to 427 um), and
the rest stand 23 to 29 um east of it (x 449 to 455 um). No repair was
tried. The item stands as the pending row ``atu_top:clocks``. The sdc check's two failures are the 'tool:' rows for
the port-link delays. They were tried again as the tool's notes ask, and
sign-off 1.6d reads them as on the fifth pass (inputs 284.3 to 830.3 ps,
outputs -254.3 to 321.7 ps at SS), so the rows stay.

``signoff run signoff/atu_top.toml --only drc,lvs -j 6``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1446 s
   PASS  drc          3 of 3 items passed, 4897 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 499 of the die's 2494 windows; --seed draws others
           note: 143313 markers lie in 18 rules that stock blocks break too, and are not judged

The DRC deck had also passed on round 3's GDS (3,479 s, ``--only drc -j 8``),
on the same 499 windows. The other 1,995 windows were not drawn.

The layout group was started last, once the timing group had ended:
``signoff run signoff/atu_top.toml --only layout -j 6``.

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  power        12 of 12 items passed, 1148 s
   PASS  grid         7 of 7 items passed, 1467 s
   PASS  placement    4 of 4 items passed, 2324 s
   FAIL  ir           2 of 3 items passed, 2978 s
           fail pending/*: nothing fails under the pending row atu_top:ir: remove the row
           note: static, with ideal supplies: VSS over its 33 pin shapes on M9; VDD over its 30 pin shapes on M9
   FAIL  macros       11 of 12 items passed, 3213 s
           fail pending/*: nothing fails under the pending row atu_top:macros: remove the row

Both rails now meet the top's 2% drop. VDD drops 9.31 mV (1.33%) and VSS
10.4 mV (1.49%), from the IR sessions' logs. The fifth pass read VSS at
2.344%, and the seventh pass's M8 mesh at half the pitch is what changed.
The macros check passes with the routed partition's abstract, which the
finish stage now keeps alone. The two pending rows are removed.

The routing item ended after the rest (5,499 s):

.. code-block:: text

   OPEN  routing      5 of 7 items passed, 5499 s
           fail rules/Metal_Spacing/M6: 79 in .../routing/violations.txt: _23290_ and core_clk_trunk_pair01_1_net at 415.760 143.216 um, ...
           fail rules/Metal_Spacing/M7: 5 in .../routing/violations.txt: core_clk_trunk_pair10_1_net and net33213 at 503.152 142.032 um, ...
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Every one of the 84 violations in ``violations.txt`` names a clock trunk
net (``core_clk_trunk_*`` or ``scan_clk_trunk_*``) as one side. The other
markers in the split tiles' reports, on M2 and M3, are not among the
item's violations. The trunks carry the non-default rule of the sixth pass
(0.16 um wide, 0.064 um spacing on M6 and M7, ``flow/scripts/top_cts.tcl``).
The technology LEF's spacing table for M6 and M7 asks 0.072 um for any wire
wider than 0.033 um, so the rule spaces the trunks closer than the kit
allows for their width. Sign-off holds them to the LEF. The router followed
the rule, and its own DRC at the end of every route reported 0 violations.
This is the first finished top with these trunks, since the fifth pass's
routing item never finished. The next top route needs the rule's spacing
at the LEF's value at least. The row ``atu_top:routing`` stands with these
figures.

Hand-off views and constraints
------------------------------

``make views`` (``THREADS=3``; every flow stage skipped as unchanged) wrote
the top's views one corner a session, and the hand-off SDC files of both
levels, one a mode and corner. ``make handoff-check`` then loaded each file
in sta with the hand-off netlist, SPEF and views and nothing else, and every
one passed:

.. code-block:: text

   level     mode   corner   clocks  setup WNS  hold WNS
   atu_port  func   slow          2       52.9      10.5
   atu_port  func   typical       2      175.7      11.9
   atu_port  func   fast          2      227.1       4.9
   atu_port  shift  slow          1      336.8      13.6
   atu_port  shift  typical       1      353.4      17.7
   atu_port  shift  fast          1      362.4       6.6
   atu_top   func   slow         10       21.8      21.8
   atu_top   func   typical      10      131.1      17.6
   atu_top   func   fast         10      179.5       6.0
   atu_top   shift  slow          1      317.7       8.6
   atu_top   shift  typical       1      367.7       9.4
   atu_top   shift  fast          1      395.1       8.1

The top's figures equal sign-off's slack items within 0.1 ps at SS and FF.

Own checks
----------

``make -k own-checks THREADS=4`` on the final databases of both levels:

- ``xcheck``: passed.
- ``scan-sim``: passed.
- ``check-floorplan-final``: passed at both levels (the partition's final
  utilization 58.0%).
- ``port-paths``: no path from an input port to an output port at either
  level.
- ``cell-targets`` and ``report-hold``: passed. Top channels 9.97 to 10.02 um.

.. code-block:: text

   level       func ps  shift ps  buffers  area um2  of cells  budget   SLVT
   atu_port       11.9      11.9     1519    118.08     2.46%    8.0%   1.0%
   atu_top        17.6       9.4     5034    513.77     8.03%   10.0%   1.8%

- ``clock-targets`` (TT, latest register): failed two rows, both scan_clk
  skew.

.. code-block:: text

   level      clock      figure                   registers       ps  limit
   atu_top    core_clk   insertion                     5754    309.0    350
   atu_top    core_clk   skew                          5754     50.4     80
   hierarchy  core_clk   insertion to partitions       8840    346.8    595
   hierarchy  core_clk   skew                         14594     88.2    100
   atu_top    fabric_clk insertion                      193    347.4    350
   atu_top    fabric_clk skew                           193     54.5     80
   hierarchy  pclk0      insertion to partitions       6219    237.6    595
   hierarchy  pclk0      skew                          6219     35.1    100
   atu_port   scan_clk   insertion                     7324    271.9    350
   atu_port   scan_clk   skew                          7324     34.9     80
   atu_top    scan_clk   insertion                     5947    347.5    350
   atu_top    scan_clk   skew                          5947    103.9     80  over
   hierarchy  scan_clk   insertion to partitions      11200    452.2    595
   hierarchy  scan_clk   skew                         17147    208.6    100  over

(pclk1 to pclk7 read as pclk0 within 0.3 ps.) Against the fifth pass, the
top's core_clk insertion fell from 401.9 to 309.0 ps, fabric_clk from 423.3
to 347.4 ps and scan_clk from 584.2 to 347.5 ps, and all three now meet
350 ps. The scan_clk skew still misses, at the top (103.9 ps against 80)
and across the hierarchy (208.6 ps against 100, from 124.2 on the fifth
pass). The partition's scan_clk registers are timed later than its core_clk
ones; at SS the eighth pass's partition read them about 156 ps apart.

- ``flat-timing`` (both final netlists and SPEF, one corner a session):
  failed.

.. code-block:: text

   mode   corner  setup WNS      setup TNS   hold WNS       hold TNS
   func   SS          -51.8        -1802.2       22.8            0.0
   shift  SS          120.3            0.0       -5.1           -5.1
   func   TT          106.4            0.0       11.9            0.0
   shift  TT          222.1            0.0       -8.9           -8.9
   func   FF          160.2            0.0        4.9            0.0
   shift  FF          279.9            0.0      -11.9          -12.8

Functional setup misses at SS with a TNS of -1,802.2 ps. The report lists
five paths a group, six of them over. The worst is -51.8 ps from the port
``port3_rsp_ready`` to ``u_port3/rsp_pa[0]`` (and ``rsp_pa[8]`` at
-51.4 ps), that is, a port link's input budget counted from the partition's
registers. This is the stand-in for the sdc check's 'tool:' rows, and it
now fails. Another listed path is -3.1 ps from ``axi_rvalid`` to
``u_core.u_axi_read.beat_data[279]``. The shift-mode hold misses are
at the output ``ahb_hreadyout`` from its register (-11.9 ps at FF), and
at ``axi_araddr[35]`` and ``axi_araddr[25]`` (-0.5 and -0.4 ps). Sign-off's
timing of the top alone reads that output at +39.6 ps of hold at FF
(output_hold/shift/FF), on its own extraction. The difference between the
two was not traced. None of these paths was repaired.

The worst setup path spends 255 ps at SS in three hold buffers
(``HB4xp67``: ``hold37756``, ``hold36453`` and ``hold34518``) on the top's
port net from ``port3_rsp_ready`` to ``u_port3``. The ECO's hold repairs
put them there. The path arrives at 1,540.7 ps against 1,488.8 ps required,
with the input's 576 ps budget counted from the mean pclk3 arrival at the
partitions' registers. The top's own constraints count that budget from
the pin edge of ``pclk3`` and move it by the partition's mean arrival (the
'tool:' rows above). On them, the functional session at SS did not see this
path as critical. That reading comes from the report and was not tried.
