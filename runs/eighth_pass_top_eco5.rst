Eighth pass: the top's fifth ECO round
======================================

The record Eighth pass: sign-off of the top left the finished top with five
misses that the top's own timing does not show or did not mend: flat-timing
setup at SS on the port link ``port3_rsp_ready`` (-51.8 ps) and from
``axi_rvalid`` (-3.1 ps), flat-timing shift hold at the output
``ahb_hreadyout`` (-11.9 ps at FF), clock-pin slew at TT (80.7 ps on
``clknet_leaf_86_core_clock``), and sign-off's Metal Spacing at the clock
trunks (84 places on M6 and M7). This record traces them on that build
folder, writes a fifth ECO round for them (``flow/scripts/top_eco_flat.tcl``,
``flow/scripts/top_eco_change.tcl``, ``flow/atu_top_eco5.cfg.tcl``) and runs
it on the fourth round's routed top. Rounds 1 to 4 were skipped as
unchanged.

What was read first
-------------------

Probes on the finished top, each a session of ``sta`` or ``openroad`` with
the final netlists and SPEF (flat) or the final database, sign-off's SPEF and
the routed partition's views (the top alone), one mode and corner a session:

- Port links. 1,528 of the 1,536 link nets carry one to three ``HB4xp67``
  hold buffers (482 one, 1,042 two, 4 three). They answer the top's shift-mode
  hold: the first ECO round read -103.8 ps at SS on ``port3_req_va[35]``,
  where the partition's shift-mode view asks 297.2 ps of hold after its
  ``scan_clk`` pin, against inputs counted 30 ps after the mean scan_clk
  arrival at the top's own registers.
- ``port3_rsp_ready`` carries three (``hold37756``, ``hold36453``,
  ``hold34518``: 74.4, 79.2 and 89.6 ps at SS, 37.2, 39.2 and 44.3 ps at FF).
  Its figures, top alone against flat:

  ============================  ==========  ========
  Check                          Top alone   Flat
  ============================  ==========  ========
  functional setup at SS          +53.5      -51.8
  shift-mode hold at SS           +91.1     +165.6
  shift-mode hold at FF           +39.6      +78.3
  functional hold at FF          +125.3     (met)
  ============================  ==========  ========

  The 105 ps of setup between the two: flat timing launches the input from
  the mean pclk3 arrival at the partition's registers (320.0 ps at SS) plus
  576 ps, the top alone from the clock's source plus 830.3 ps (576 ps moved
  by the partition view's mean, 254.3 ps), 65.7 ps earlier; and the view's
  setup arc at the pin (108.7 ps) is 38.3 ps smaller than the partition's
  path from the pin to ``rsp_pa[0]`` less its clock (146.8 ps in flat
  timing). Shift-mode hold reads 39 ps better in flat timing, whose scan_clk
  mean includes the partitions' later registers.
- No swap of a hold buffer mends that link alone: every buffer and hold cell
  of the kit runs 1.7 to 1.9 times slower at SS than at FF (Liberty tables,
  20 ps input slew, 1.2 fF), so 60 ps of setup at SS costs about 32 ps of
  hold at FF, where the top alone has 39.6 ps.
- ``ahb_hreadyout`` in flat shift mode at FF: the output's budget counts from
  the mean scan_clk arrival over both levels (a ``u_port6`` register at
  297.3 ps), its register is clocked at 218.6 ps through ``fabric_clk``'s
  tree, and its path is 74.8 ps long.
- ``axi_rvalid``: the flat path runs through ``place22115`` (``BUFx6f``, 52
  loads, 126.6 ps of slew at SS) and a ``NOR2x1`` of 108.1 ps.
- ``clknet_leaf_86_core_clock``: its driver (``BUFx12f``) has 60.0 ps at its
  input at TT, 25 um from its own driver, which drives eleven leaf buffers
  over 16.7 fF of wire; eight of its 17 registers stand 23 to 29 um east of
  it, next to that driver.
- The trunk rule in the database: 0.16 um wide with 0.064 um spacing on M6
  and M7, and no spacing on the other layers.

The round
---------

``flow/scripts/top_eco_flat.tcl`` copies the fourth round's routed database,
extracts it (``eco.tcl``'s extraction step) and writes its netlist, then
times every port of the top in ten sessions side by side: flat timing of
both levels (the extraction and the routed partition's netlist and SPEF,
``scripts/flat_timing.tcl``'s loading) in both modes at SS, TT and FF, and
the top alone in both modes at SS and FF, opened as ``eco.tcl`` opens a
repair session. Each session writes, for each port, its setup and hold
slack, the buffer chain between the port and the cell that it serves, and
each buffer's delay. A port that drives nothing, or is held by case
analysis, is marked unused: its slack properties held no figure
(``ahb_haddr[31]`` read -1,505 ps of setup with no path through it).

``flow/scripts/top_eco_change.tcl`` then makes the changes that the header
of ``top_eco_flat.tcl`` lists, in a session at TT on the same extraction,
and the round runs ``eco.tcl``'s sessions (repairs at SS and FF in both
modes, hold margin 4 ps), strips the trunks (``top_eco_trunk.tcl``) and
routes. What the change step chose, on all three runs (the judgement does
not change between them):

.. code-block:: text

   link port3_rsp_ready: setup -51.8 ps at SS in flat timing, estimated 6.5 after: hold37756 (HB4xp67_ASAP7_75t_L) to BUFx6f_ASAP7_75t_SL; hold estimated after: flat_func_SS 177.9, flat_func_TT 129.7, flat_func_FF 100.2, flat_shift_SS 107.2, flat_shift_TT 72.1, flat_shift_FF 51.1, top_func_slow 169.1, top_func_fast 98.1, top_shift_slow 32.7, top_shift_fast 12.4
   links: 1 hold buffers changed; 33 link nets within 100.0 ps of functional setup at SS in flat timing join the guard list
   port ahb_hreadyout (output): 16.9 ps short of the hold floor in flat timing at worst; 1 HB2xp67_ASAP7_75t_L inserted
   port axi_araddr[47] (output): 3.3 ps short of the hold floor in flat timing at worst; 1 HB1xp67_ASAP7_75t_L inserted
   (and HB1xp67 on 12 more axi_araddr and axi_arid outputs, 0.2 to 5.5 ps short)
   port axi_rvalid: place22115 (BUFx6f_ASAP7_75t_L, 126.6 ps of slew on its worst path in flat timing) to BUFx12_ASAP7_75t_L
   clock net clknet_leaf_27_core_clock: 65.0 ps at its worst pin at TT; 2 of its 15 sinks, 29.6 to 31.3 um from clkbuf_leaf_27_core_clock (BUFx12f_ASAP7_75t_SL), moved to clkbuf_leaf_27_core_clock_split at 343.7 72.6 um
   clock net clknet_leaf_86_core_clock: 80.7 ps at its worst pin at TT; 7 of its 18 sinks, 22.1 to 29.0 um from clkbuf_leaf_86_core_clock (BUFx12f_ASAP7_75t_SL), moved to clkbuf_leaf_86_core_clock_split at 451.6 78.5 um
   trunk rule on M6: width 160, spacing 64 to 80 (database units)
   trunk rule on M7: width 160, spacing 64 to 80 (database units)

The first run of the round
--------------------------

The change step stopped with EST-0104 (inconsistent parasitics state) in
``insert_buffer`` after the link's ``replace_cell``; the hold buffers are
now made in the database directly. The trunk rule's spacing was first set
on every layer of the rule, where all but M6 and M7 have none; it is now set
only where the rule spaces the trunks. Both were found by running the change
step alone on the judged reports before the round was run again.

The run that followed (commit 3436bae) routed clean: detailed routing read
6,185 violations after its first pass (166 "Rect Only" on each of M6 and
M7, shorts and end-of-line rules on M2 to M4 around the repaired nets), 425
after the second, and 0 in the end. But ``eco.tcl``'s four sessions changed
1,007 cells: one slew miss on a stripped net started the shift sessions,
which then mended every endpoint under the shift mode's 10 ps of hold. The
finish report read setup -55.8 ps at SS (TNS -370.3 ps), from
``miss_ready[3]`` through two new ``HB4xp67`` (``hold37895``,
``hold38881``) to ``u_core.request_page[1]``.

The second run (commit 0d4beb1, hold margin 4 ps in the round's sessions)
again routed clean and read -59.4 ps (TNS -398.1 ps). Inside
``repair_timing``, the shift session at SS found 351 hold misses, worst
-88.3 ps at ``u_port3/fill_data[116]``, where its own report before the
repair read +8.1 ps, and the session at FF 872 (worst -42.4 ps at
``u_port3/fill_type[1]``). The trunks had been stripped before the
sessions, so each session estimated them from their placement, on M5
rather than their wide M6 and M7 wire, and every partition's clock pins
moved. The buffers that followed undid the link's repair: two more
``HB4xp67`` (``hold38324``, ``hold38860``) on ``port3_rsp_ready``, whose
setup at SS the top alone then read at -51.0 ps, -46.2 ps on
``port4_rsp_ready``, -31.8 ps from ``fill_type[1]`` to ``u_port7``. The trunks
are now stripped after the sessions (commit 1c4a3ff).

The third run
-------------

On commit 1c4a3ff the round's sessions read (``eco.tcl``'s own lines):

.. code-block:: text

   eco: func mode at the slow corner, worst setup slack 20.2 ps, hold slack 20.6 ps, 0 slew and 0 capacitance misses
   eco: func mode at the fast corner, worst setup slack 179.9 ps, hold slack -2.6 ps, 0 slew and 0 capacitance misses
   eco: func mode at the fast corner, 2 cells changed, 4 nets to route again
   eco: shift mode at the slow corner, worst setup slack 317.7 ps, hold slack 8.0 ps, 0 slew and 0 capacitance misses
   eco: shift mode at the fast corner, worst setup slack 395.1 ps, hold slack 4.2 ps, 0 slew and 0 capacitance misses

The functional session at FF put in two hold buffers for the -2.6 ps that
the leaf splits left; the others found nothing to repair. The trunk step
then set the rule's spacing to 0.08 um on M6 and M7 and stripped the 35
trunk nets. Detailed routing read 731, 94, 47 and then 0 violations, and 0
antenna nets, in 46.3 minutes. The finish stage's report (the constraints
read with both modes' clocks, the finish stage's own extraction):

.. code-block:: text

   corner  setup WNS  setup TNS   hold WNS   hold TNS
   slow         20.2        0.0       13.5        0.0
   fast        175.2        0.0        4.7        0.0

The GDS stage followed.

The own checks on the finished top
----------------------------------

``make flat-timing`` (``build/flat_timing/summary.txt``):

.. code-block:: text

   mode   corner  setup WNS      setup TNS   hold WNS       hold TNS
   func   SS           -2.4           -5.4       22.8            0.0
   shift  SS          120.3            0.0       21.3            0.0
   func   TT          102.6            0.0       11.9            0.0
   shift  TT          222.1            0.0       10.6            0.0
   func   FF          156.5            0.0        4.7            0.0
   shift  FF          279.9            0.0        2.9            0.0

Every port link now meets; ``port3_rsp_ready`` no longer appears among the
worst paths. The five setup misses at SS are core_clk inputs:
``inv_req_valid`` to ``u_core.inv_page_keep[0]`` (-2.4 ps) and ``[32]``
(-1.2 ps), and ``axi_rvalid`` to three ``beat_data`` registers (-1.1 ps at
worst). Their budgets count from the mean core_clk arrival over both levels,
which the rerouted trunks moved later (below). Shift-mode hold, -11.9 ps at
FF after the fourth round, now meets at every corner.

``make clock-targets`` fails on three items:

.. code-block:: text

   atu_top    core_clk   insertion                     5754    301.6    350
   hierarchy  core_clk   insertion to partitions       8840    362.0    595
   hierarchy  core_clk   skew                         14594    104.4    100  over
   atu_top    scan_clk   insertion                     5947    339.9    350
   atu_top    scan_clk   skew                          5947     96.6     80  over
   hierarchy  scan_clk   skew                         17147    209.4    100  over

core_clk across the hierarchy was 88.2 ps after the fourth round and is
over its target now: the partitions' registers take core_clk 15.2 ps later
(362.0 against 346.8 ps), which can only come from the trunks, the one part
of those paths that the round routed again, at the wider spacing. The trunk
routes were not compared with the fourth round's. The top's scan_clk skew
improves (103.9 to 96.6 ps), and across the hierarchy it reads 209.4 ps
against 208.6.

``make report-hold``: top hold buffers 8.03% of the cell area (5,036 cells,
514.0 um2) against 10%, SLVT 1.8%; own hold at TT func +13.7 ps, shift
+9.3 ps. PASS.

A probe at TT on the finish SPEF (a session of ``openroad`` reading every
register clock pin's slew in the functional mode, not a check of the
repository) read 5,947 pins, none over 60 ps, worst 53.39 ps at
``u_core.u_walker.g_slot[1].u_slot.port[1]$_DFFE_PP_/CLK``.

``make check-floorplan-final`` passes at both levels (top outline 850.61 x
282.96 um, partition channels 9.97 to 10.02 um).

Not run on this top: sign-off (none of its groups), ``make views`` and the
hand-off check, scan-sim, xcheck and the port-path check. ``make
cell-targets`` passes (top outline 850.61 x 282.96 um, ratio 3.006; eight
partitions in one row; hold report at both levels). The picture of the finished top is
``runs/pictures/top_final_eco5.png``. That file is the GDS stage's KLayout
drawing, which holds only the die outline. The record Eighth pass: the
top's sixth, seventh and eighth ECO rounds draws its top from the final
database instead.
