Sixth pass: the top's clock trunk on wide upper metal, and a larger partition
==============================================================================

The fifth pass's finished top missed the clock targets that the project's
own check measures (``make clock-targets``, at TT on the final netlists and
SPEF of both levels):

.. code-block:: text

   level      clock      figure                   registers       ps  limit
   atu_top    core_clk   insertion                     5754    401.9    350  over
   atu_top    core_clk   skew                          5754     58.0     80
   hierarchy  core_clk   insertion to partitions       8832    434.9    595
   hierarchy  core_clk   skew                         14586     91.0    100
   atu_top    fabric_clk insertion                      193    423.3    350  over
   atu_top    scan_clk   insertion                     5947    584.2    350  over
   atu_top    scan_clk   skew                          5947    110.7     80  over
   hierarchy  scan_clk   skew                         17147    124.2    100  over

and its partition filled 60.03% of its core against 58%. This record
covers the trials that decided the sixth pass's changes, and the changes.

Where the top's insertion goes
------------------------------

The top's registers are delayed by a chain of buffers after the core_clk
mux until they meet the partitions' registers, at the partition pins' mean
arrival plus the partition's own insertion from its slow view (179.3 ps at
SS). The top's insertion is therefore set by how fast the trunk reaches the
partition pins. On the fifth pass the trunk's nets were routed on M4 and M5
(from the final DEF: 940 um of trunk wire on M4, 314 um on M5, 38 um on M6,
none on a non-default rule), with seven buffers from the mux to each pin,
and the clock-tree stage's log gave the pins 295 ps at SS on placement
estimates.

Trials on the fifth pass's clock-tree database, each a global route of the
whole top with ``-congestion_iterations 10`` and the partition pins' arrival
at SS on global-route wires (four scratch sessions, two threads each):

.. list-table::
   :header-rows: 1

   * - Trial
     - core_clk pins at SS (ps)
     - at FF (ps)
   * - as built (clock layers M4 to M7)
     - 268.7 to 293.5
     - 193.7 to 214.4
   * - clock layers M6 to M7
     - 239.8 to 259.3
     - 166.5 to 181.8
   * - M6 to M7, trunk nets at 0.16 um (rule ``clock_trunk``)
     - 210.7 to 226.1
     - 137.2 to 148.4
   * - the same with one repeater a leg (centre and half legs lose one)
     - 185.2 to 198.8
     - 120.0 to 129.7

The kit's width table allows 0.032, 0.16, 0.288 and wider on M6 and M7, so
double width is not drawable there; 0.16 um takes M6's resistance from
about 11.9 to 2.4 ohm/um. The global router holds only the clock nets
that drive no register to the clock layer range. In the guides of the
sixth pass's own global route (below), the tree's inner core_clk nets lie
on M6 and M7 apart from their pin stacks (M4 and M5 on the fifth pass),
while its 259 leaf nets lie on M1 to M3 exactly as on the fifth pass (31%,
49% and 18% of their guide boxes on M1, M2 and M3 on both).

Changes
-------

- ``flow/atu_top.cfg.tcl``: ``clock_layers`` M6 to M7.
- ``flow/scripts/top_cts.tcl``: the trunk nets get the ``clock_trunk`` rule
  (0.16 um wide, 0.064 um apart on M6 and M7), and repeaters stand up to
  180 um apart (``trunk_step``), which gives one repeater a leg.
- The fabric_clk mux moves beside ``scan_clk`` on the centre line, and a
  trunk leg feeds it from the fabric_clk pin at the west end. From the west
  end, scan_clk reached the AHB registers through the fabric mux about
  70 ps after the core registers in shift mode (``scan_lockup7``, on the
  last AHB register of chain 7, was the top's latest scan_clk sink at
  584.2 ps at TT; the core's registers lay from 473.5 ps). The tree
  builder's repair of long clock nets had put three buffers on the pin's
  net to the moved mux in a first trial; the stage removes them and lays
  the leg in their place.
- ``flow/scripts/top_route.tcl``: once routed globally, the core_clk and
  fabric_clk chains are cut or lengthened again on global-route wires,
  since the clock-tree stage times every clock net as M5 wire and so sizes
  the core chain about 100 ps too long. The chain is edited with the
  resizer's ``remove_buffers`` and ``insert_buffer``: a first version that
  edited it with odb calls made the next ``repair_design`` stop with

  .. code-block:: text

     [ERROR EST-0104] inconsistent parasitics state
     Error: top_route.tcl, 195 EST-0104

  and a trial session's ``insert_buffer`` stopped with a segmentation fault
  in ``dpl::Opendp::pointOffMacro`` where the detailed placer had not run
  yet, so the step legalizes first.
- The clock helpers that both stages use moved to
  ``flow/scripts/top_clock.tcl``.

The sixth pass's clock-tree stage on the fifth pass's stitched database
(a scratch run of the changed script, four threads): 35 trunk buffers
(38 before), the fabric feed from 110.1 to 411.7 um along the south edge
with three buffers removed, setup met and hold -6.9 ps on estimates after
repair (+3.5 ps on the fifth pass), 88,335 um2 of cells. The global routing
stage then, on the same scratch database:

.. code-block:: text

   route: core_clk registers at 476.7 ps at SS, target 370.6 ps, chain of 10 buffers, change -7
   route: core_clk registers at 377.8 ps at SS, target 370.6 ps, chain of 3 buffers, change +0
   route: fabric_clk registers at 416.5 ps at SS, target 377.8 ps, chain of 9 buffers, change -3
   route: fabric_clk registers at 373.2 ps at SS, target 377.8 ps, chain of 6 buffers, change +0

so on global-route wires the top's core_clk registers come about 100 ps
earlier at SS than on the fifth pass. The trial was stopped in the stage's
timing repair, after ``repair_design`` had run without EST-0104, to free the
machine; its routed result and the clock targets on it are not known.

The partition outline
---------------------

``flow/atu_port.cfg.tcl``: the outline grows from 65 x 130 um to 66.3 x
132.6 um, from the fifth pass's final area (4,822.5 um2 of cells and taps)
over 58%; see the plan, section Partition area and outline. The top's
floorplan sizes the die from the partition row, so the top grows with it.

On the sixth pass (``make gds-atu_port routed-views-atu_port``, eight
threads, beside the other runs of the session): the floorplan check at
placement passed (``make check-floorplan-ci``: 66.30 x 132.60 um, 2.000:1;
53.2% of the core in cells and taps, band 52 to 59%), and so did ``signoff
run --early`` on both levels (``make early-ci``). The route stage ended with
4,818 um2 of cells (57.6% of the 8,366 um2 core, taps not counted; 4,815 um2
and 60% on the fifth pass), setup met and hold +10.0 ps on its own report,
and no antenna violation. The ECO's first round at SS found setup +33.6 ps,
hold +14.1 ps and 10 pins over the slew limit less 5%; its repair changed
two cells, and no slew miss was left for the upsizing step. Shift-mode hold
at FF read +1.1 ps, which needs no repair.
Its route of those nets was still running when the session stopped, so the
partition has no final database, sign-off or final utilization on this
pass yet.

The ECO's slew margin
---------------------

``flow/scripts/eco.tcl``: the ECO judges slew against the cells' 320 ps
less 5% (as a design-wide ``set_max_transition``), since the fifth pass's
top ended with ``_34341_/A2`` at 321.1 ps by sign-off's extraction, a BUFx2
driving 153 um of wire to an AO22, which the ECO's own extraction had read
as met; and a third round judges the second round's routed result.

The sixth pass's own top, to global routing
-------------------------------------------

``make route-atu_top`` on the sixth pass, seven threads (the partition's
stages ran beside it, and the partition's detailed route was still running):

- Floorplan: die 850.608 x 282.960 um (3.006:1), from the 66.3 um
  partitions.
- Clock tree (``reports/cts_clock.txt``): the partition core_clk pins at
  284.7 to 306.8 ps at SS on placement estimates, the core chain nine
  buffers long, the fabric feed from 111.7 to 417.0 um with three of the
  tree builder's buffers removed.
- Global routing, before repair: no overflow; the chains were cut again on
  global-route wires,

  .. code-block:: text

     route: core_clk registers at 483.6 ps at SS, target 371.7 ps, chain of 9 buffers, change -8
     route: core_clk registers at 369.8 ps at SS, target 371.7 ps, chain of 1 buffers, change +0
     route: fabric_clk registers at 422.2 ps at SS, target 369.8 ps, chain of 9 buffers, change -3
     route: fabric_clk registers at 379.4 ps at SS, target 369.8 ps, chain of 6 buffers, change +0

  and setup read -112.6 ps at SS (TNS -5.8 ns) before repair, against
  -72.7 ps on the fifth pass.
- Global routing, after repair: setup -9.1 ps at SS (TNS -14.5 ps, on the
  arbiter's port pointer from ``u_port0``), hold +10.0 ps, one slew miss
  (``_34504_/A``, 336.4 ps against 320), 0 antenna violations. The fifth
  pass met setup here (0.0) with hold +4.5 ps.

The detailed route stage started and was stopped a minute in, because the
machine's 47 GB were nearly spent (the partition's detailed route had
grown to 19 GB beside sign-off's layout group on the fifth pass's top).
The global route stage's database stands, so the next ``make`` starts the
top at its detailed route. Clock targets, sign-off and flat timing on the
sixth pass have not run.

The sixth pass's partition, finished
------------------------------------

``make gds-atu_port routed-views-atu_port`` carried on from the ECO stage
(eight threads, beside the top's detailed route). The ECO stage took 114.2
minutes for the two cells of its first round. Its route of the three nets
ran the detailed router over the whole partition, which met 393 to 472
spacing markers on M1 and M2 in its first iterations, and it stopped twice
on ``DRT-1231`` (``miss_key_index[21]$_SDFF_PP0_/D`` without an access
point). The stage then stripped the wires of five nets around that pin and
routed again to 0 violations. Its second round found nothing to repair:

.. code-block:: text

   eco: shift mode at the fast corner, worst setup slack 362.3 ps, hold slack 5.0 ps, 0 slew and 0 capacitance misses
   eco: round 2 found nothing to repair, the routed database stands

Finish (2.1 min), GDS (0.2 min) and the three routed views (1.1 to 1.2
min each, one session a corner) followed. The finish report's clock
arrivals at SS are pclk 261.6 to 304.4 ps, core_clk 171.0 to 200.1 ps and
scan_clk 328.9 to 377.4 ps. Scan_clk still reaches the registers about
160 ps after core_clk at SS (about 120 ps at TT on the fifth pass).

``signoff run signoff/atu_port.toml -j 6`` on this partition failed only
its record check, since the larger outline moves the die and core areas
(die 8,791.4 um2 against 8,450, core 8,359 um2 against 8,020.4). It was run
again with ``--record``:

.. code-block:: text

   SIGNOFF PASS atu_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass
     - Sixth pass
   * - Die, um
     - 65 x 130
     - 66.3 x 132.6
   * - Utilization (sign-off's utilisation_pct)
     - 60.03%
     - 57.64%
   * - Setup, worst (functional, SS)
     - +36.8 ps
     - +31.8 ps
   * - Hold, worst
     - +4.5 ps
     - +0.9 ps (shift, SS)
   * - Clock skew (sign-off)
     - 58.9 ps
     - 48.3 ps
   * - Static IR drop
     - 0.17%
     - 0.20%
   * - Power
     - 3.71 mW
     - 3.73 mW
   * - Wire length
     - 191,339 um
     - 192,152 um

``make check-floorplan-final-atu_port`` passed (66.30 x 132.60 um, 2.000:1,
57.6% of the core in cells and taps, eight chains of 908 flops), and ``make
report-hold HOLD_LEVELS=atu_port`` read hold at TT +10.3 ps (func) and
+9.0 ps (shift), with hold buffers at 2.57% of the cell area (1,537 cells,
122.5 um2). Both sign-off runs above predate the partition's extra bench
(``tb/atu_port_tb.sv``). A third whole run on commit 42c71c4, which holds
it, gave the same verdict and figures:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2524 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS atu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its mutants check caught 30 of 30 and 18 of 20 in control; the survivors
are 93 and 104, both in the crossing FIFOs' reset paths. The picture is
``runs/pictures/port_final_sixth.png``.

The sixth pass's top, detailed route and ECO
--------------------------------------------

``make route-atu_top`` (seven threads): the detailed route took 133.8
minutes and ended with 0 violations (16,062 at the first iteration) and no
antenna violation; its peak memory was 22.8 GB. The picture of the routed
top is ``runs/pictures/top_route_sixth.png``.

The ECO stage started on the routed partition's views. Its first round, on
the routed wires:

.. code-block:: text

   eco: func mode at the slow corner, worst setup slack -61.0 ps, hold slack 25.3 ps, 1144 slew and 0 capacitance misses
   eco: legalization moved 103 of 682 repaired cells more than 10 um, the farthest 43.7 um
   eco: func mode at the slow corner, 662 cells changed, 1203 nets to route again
   eco: func mode at the fast corner, worst setup slack 185.0 ps, hold slack -12.1 ps, 0 slew and 0 capacitance misses
   eco: shift mode at the slow corner, worst setup slack 521.4 ps, hold slack -122.4 ps, 0 slew and 0 capacitance misses
   eco: shift mode at the fast corner, worst setup slack 541.2 ps, hold slack -43.7 ps, 0 slew and 0 capacitance misses

Global routing had ended with one slew miss against 320 ps; the ECO found
1,144 pins over 304 ps (the limit less 5%). The worst are the partitions'
``scan_mode`` pins, 823 to 2,567 ps from west to east on one BUFx6f net
(``net28298``) that runs about 750 um along the partitions' south edges,
mostly on M2 and M3 by its guides. Its extraction from the routed database
gives 115.2 fF and 16.6 kOhm summed over its resistors, and a session of
its own (the SS libraries, the routed partition's slow view, this
extraction read as SPEF) reads the same 823.3 and 2,567.4 ps at
``u_port0/scan_mode`` and ``u_port7/scan_mode``. The fifth pass's final top
held the same net (a BUFx6f, 123.6 fF, 16.9 kOhm), and sign-off's
electrical check reported no miss on it. The net is held constant in both
sign-off modes (``scan_mode`` at 0 or 1 by the constraints), which may be
why sign-off does not judge it, but the ECO's functional session reads the
same constraints and still reports it. Global routing's estimate had no
miss on it either. The cause of the difference is not yet traced. The first round's route stopped once on ``DRT-1231``
(``u_core.u_axi_read.beat_data[297]$_DFFE_PP_/SE`` without an access
point) and routed clean with five more nets stripped. The second round
judged that routed result:

.. code-block:: text

   eco: func mode at the slow corner, worst setup slack -52.6 ps, hold slack 24.4 ps, 53 slew and 0 capacitance misses
   eco: func mode at the slow corner, 46 cells changed, 122 nets to route again
   eco: func mode at the fast corner, worst setup slack 172.6 ps, hold slack 6.9 ps, 0 slew and 0 capacitance misses

The first round's setup repair had ended at +5.8 ps on its own estimate,
so about 58 ps separates that estimate from the routed result, against
about 25 ps on the fifth pass. The stage was stopped in the second round's
shift-mode repair so that this work could land between runs. The top has
no ECO database, finish, GDS, sign-off, clock targets or flat timing on the
sixth pass, and the next ``make`` starts it again at its ECO stage.
