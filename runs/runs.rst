Runs
====

One row a run. Setup and hold are the worst slack at SS (hold at FF where
the run repaired it), in ps; area is the cell area in um2. A dash means the
run did not reach the stage that gives the figure. Each run has its record
in this folder, named in the last column by title.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - UTLB 16
     - atu_port
     - placement
     - +146.9
     - 0
     - -
     - -
     - -
     - 3,306
     - Partition size against the micro-TLB depth
   * - UTLB 32
     - atu_port
     - placement
     - +82.0
     - 0
     - -
     - -
     - -
     - 4,415
     - Partition size against the micro-TLB depth
   * - First top placement
     - atu_top
     - placement
     - +11.3
     - -854 (prst_n bound)
     - -12 (ideal clocks)
     - -
     - -
     - -
     - First placement of the top
   * - First route
     - atu_port
     - GDS, sign-off
     - +100.1
     - 0
     - +3.0 (func); -7.9 (shift, SS)
     - 0
     - 0 router; no deck rule beyond stock
     - 3,583
     - First routed partition
   * - First top clock tree
     - atu_top
     - global route (stopped)
     - -53.9 at global route
     - -686
     - -24.2 at global route
     - 4,805
     - -
     - 5,658
     - First clock tree and global route of the top
   * - 32-entry clock tree, ports on scan_clk
     - atu_port
     - clock tree (stopped, RSZ-0060)
     - -
     - -
     - -84.3 before repair
     - -
     - -
     - -
     - Clock tree of the 32-entry partition
   * - 32-entry clock tree
     - atu_port
     - clock tree
     - 0
     - 0
     - +4.8
     - -
     - -
     - 5,054
     - Clock tree of the 32-entry partition
   * - 32-entry clock tree, stitched within clock branches
     - atu_port
     - clock tree
     - 0
     - 0
     - +7.3
     - -
     - -
     - 4,801
     - Clock tree of the 32-entry partition
   * - 32-entry route
     - atu_port
     - GDS, sign-off
     - +18.9
     - 0
     - func met; -32.6 (shift, SS)
     - 0
     - 0 router; no deck rule beyond stock
     - 4,771
     - Routed 32-entry partition
   * - Second top placement
     - atu_top
     - placement, global route probe
     - +11.9 (ideal clocks)
     - 0
     - -
     - 0
     - -
     - 5,521
     - Second top floorplan and clock tree
   * - Second top clock tree, partitions on the tree
     - atu_top
     - clock tree
     - -146.8
     - -
     - -335.4 after 8,559 buffers
     - -
     - -
     - -
     - Second top floorplan and clock tree
   * - Shift-mode ECO, every register timed
     - atu_port
     - ECO repair at SS; route stopped in its third pass
     - -
     - -
     - -41.1 before repair (276 endpoints, 473 buffers)
     - -
     - 600 after pass 1
     - -
     - Shift-mode ECO of the 32-entry partition
   * - Top clock tree with partition trunks
     - atu_top
     - clock tree
     - +10.6
     - 0
     - +0.6 after 10,646 buffers
     - -
     - -
     - -
     - Top clock tree with partition trunks
   * - First route of the top
     - atu_top
     - detailed route, 18 passes
     - +10.2 (global route)
     - 0
     - -3.8 at FF (global route)
     - 0
     - 245 to 346 after passes 9 to 18, stopped
     - -
     - First route of the top
   * - First route of the top, straps cut back
     - atu_top
     - detailed route, 7 passes
     - -
     - -
     - -
     - 0
     - 0 router, 0 antenna
     - -
     - First route of the top
   * - First ECO of the top
     - atu_top
     - ECO, shift mode at SS (stopped in its route)
     - -5,467.8 (shift, scan_out from pclk7)
     - -37,871
     - +16.2 (shift, SS)
     - -
     - -
     - -
     - First ECO of the routed top
   * - First finish and sign-off of the top
     - atu_top
     - finish, GDS, sign-off (partial)
     - -12.1
     - -37.5
     - -6.5 (FF)
     - -
     - 0 router; decks not finished
     - -
     - First finish, GDS and sign-off of the top
   * - Partition route, shift hold before routing
     - atu_port
     - GDS, sign-off
     - +18.4
     - 0
     - +1.0 (shift, SS); +5.9 (shift, FF)
     - 0
     - 0 router
     - 4,837
     - Partition route with shift-mode hold repaired before routing
   * - Second pass of the top
     - atu_top
     - detailed route, 8 passes
     - -104.2 before repair (global route)
     - -11,559 before repair
     - -8.1 after repair (global route)
     - 0
     - 0 router, 0 antenna
     - -
     - Second pass of the top: views with both clock sets
   * - Partition rebuilt, scan clock balanced at the muxes
     - atu_port
     - GDS, sign-off (SIGNOFF PASS)
     - +22.6
     - 0
     - +5.85 (FF, both modes)
     - 0
     - 0 router, 0 deck
     - 4,775
     - Rebuild with the partition's scan clock balanced at its muxes
   * - Third pass of the top
     - atu_top
     - ECO (stopped in its route)
     - -118.6 before repair (global route); -23.5 (ECO session, SS)
     - -8,324 before repair
     - -6.6 after repair (global route); -18.0 (ECO session, shift, FF)
     - 0
     - 0 router, 0 antenna
     - 6,409 (global route)
     - Rebuild with the partition's scan clock balanced at its muxes
   * - Third pass of the top, finished
     - atu_top
     - GDS, sign-off in groups (no DRC or LVS)
     - -2.3 (sign-off, functional, SS)
     - -2.3
     - -6.6 (sign-off, shift, SS); -2.5 (shift, FF)
     - 0
     - 0 router, 0 antenna
     - 6,423
     - Finish and sign-off of the top's third pass
   * - Fourth pass of the partition
     - atu_port
     - GDS, sign-off (SIGNOFF PASS)
     - +36.8
     - 0
     - +4.5 (sign-off)
     - 0
     - 0 router, 0 deck
     - -
     - Fourth pass: port-link budgets from the partitions' registers
   * - Fourth pass of the top
     - atu_top
     - GDS, sign-off in groups (no layout group)
     - -267.3 (sign-off, functional, SS); -19.4 (ECO session, SS)
     - -
     - +6.6 (sign-off, shift, FF)
     - 0
     - 0 router, 0 antenna; deck: M6.W.2 at 989, M9.W.5 at 21
     - -
     - Fourth pass: port-link budgets from the partitions' registers
   * - Fifth pass of the partition
     - atu_port
     - GDS, sign-off (SIGNOFF PASS)
     - +36.8
     - 0
     - +4.5 (sign-off)
     - 0
     - 0 router, 0 deck
     - 4,815
     - Fifth pass: the top's grid rules, clock leaves and ECO parasitics
   * - Fifth pass of the top
     - atu_top
     - ECO, second round (stopped at the session's end)
     - -72.7 before repair (global route); -31.0 (ECO, routed after one round, functional, SS)
     - -2,750 before repair (global route)
     - +4.5 after repair (global route); +0.6 (ECO, routed after one round, shift, FF; functional FF not judged again)
     - 0
     - 0 router, 0 antenna (route and first ECO route)
     - -
     - Fifth pass: the top's grid rules, clock leaves and ECO parasitics
   * - Fifth pass of the top, ECO reworked
     - atu_top
     - GDS, sign-off in groups (timing and LVS done; DRC and layout group running at the session's end)
     - +11.2 (sign-off, functional, SS); -3.6 (ECO, routed after the first round)
     - 0 (sign-off)
     - +6.3 (sign-off, functional, FF)
     - 0
     - 0 router, 0 antenna (both ECO routes)
     - -
     - Fifth pass, continued: the top's ECO held from functional paths
   * - Fifth pass of the top, remaining sign-off groups
     - atu_top
     - sign-off groups and own checks on the finished top (layout group stopped by the kernel before its routing item)
     - +11.2 (sign-off); +2.6 (flat timing, functional, SS)
     - 0
     - -0.1 (flat timing, shift, FF); +6.3 (sign-off)
     - 0
     - 0 deck (488 of 2,436 windows), LVS 7 of 7
     - -
     - Fifth pass, concluded: the top's remaining sign-off groups and own checks
   * - Sixth pass of the partition
     - atu_port
     - GDS, SIGNOFF PASS (recorded)
     - +31.8
     - 0
     - +0.9 (shift, SS)
     - 0
     - 0 deck (36 of 98 windows), 0 antenna
     - 4,776
     - Sixth pass: the top's clock trunk on wide upper metal, and a larger partition
   * - Sixth pass of the top
     - atu_top
     - ECO, second round (stopped to land)
     - -9.1 (global route); -61.0 (ECO, routed, func SS); -52.6 (after the ECO's first round, routed)
     - -14.5 (global route)
     - +10.0 (global route); -122.4 (ECO, routed, shift SS, before repair)
     - 0
     - 0 (detailed route)
     - -
     - Sixth pass: the top's clock trunk on wide upper metal, and a larger partition
   * - Sixth pass of the top, ECO started again
     - atu_top
     - ECO, first round's second route (stopped for the seventh pass's route)
     - -61.0 (ECO, routed, func SS, as before)
     - -
     - +25.3 (ECO, routed, func SS)
     - -
     - -
     - -
     - Seventh pass: the top's ECO a round a stage
   * - Grid trial of the top
     - atu_top
     - static drop on the fifth pass's placed top, grid built again
     - -
     - -
     - -
     - -
     - -
     - -
     - Seventh pass: the top's M8 mesh at half the pitch
   * - Seventh pass of the top
     - atu_top
     - detailed route (0 violations, 0 antenna, 148.9 min)
     - -138.5 before repair, 0.0 after (global route)
     - -9,039.4 before repair, 0 after (global route)
     - +10.0 after repair (global route)
     - 0
     - 0 (detailed route)
     - -
     - Seventh pass: the top's M8 mesh at half the pitch
   * - Eighth pass of the partition (fill clears overlapping micro-TLB entries)
     - atu_port
     - GDS, sign-off (SIGNOFF PASS)
     - +52.9
     - 0
     - +2.3 (shift, SS)
     - 0
     - 0 router; sign-off drc passes
     - 4,804
     - Eighth pass: micro-TLB fills clear the entries they overlap
   * - Eighth pass of the top
     - atu_top
     - GDS, no sign-off yet (finish report: setup +21.8 SS, hold +5.5 FF)
     - -164.6 before repair, 0.0 after (global route); -17.2 (ECO, routed, func SS); +16.3 (after the ECO's second round, routed)
     - -
     - +10.0 after repair (global route); -2.4 (after the ECO's second round, routed, shift SS)
     - 0
     - 0 (detailed route)
     - -
     - Eighth pass: micro-TLB fills clear the entries they overlap
   * - Eighth pass of the top, ECO round 4 and sign-off
     - atu_top
     - GDS, sign-off in groups (not signed off: clocks, sdc 'tool:' rows; routing: 84 spacing violations at the clock trunks' non-default spacing; IR, grid, placement, power, macros pass)
     - +21.8 (sign-off, func SS)
     - 0
     - +6.0 (sign-off, func FF)
     - 0
     - 0 router; sign-off drc and lvs pass; 84 trunk spacing violations in sign-off's routing check
     - -
     - Eighth pass: sign-off of the top
   * - Eighth pass of the top, ECO round 5
     - atu_top
     - GDS, no sign-off yet (finish report: setup +20.2 SS, hold +4.7 FF; flat timing -2.4 func SS)
     - +20.2 (finish report, SS)
     - 0
     - +4.7 (finish report, FF)
     - 0
     - 0 (detailed route)
     - -
     - Eighth pass: the top's fifth ECO round
   * - Eighth pass of the top, ECO rounds 6 and 7
     - atu_top
     - GDS; sign-off timing group on round 7 (electrical: 2 slew misses at SS; slack, clocks pass; sdc 'tool:' rows open)
     - +20.1 (finish report, SS)
     - 0
     - -4.7 (finish report, SS, scan_en to SE; sign-off slack passes)
     - 0
     - 0 (detailed route, each round)
     - -
     - Eighth pass: the top's sixth, seventh and eighth ECO rounds
   * - Eighth pass of the top, ECO round 8 and sign-off
     - atu_top
     - GDS; sign-off in groups cut short by the machine running out of memory (logic, gatesim, crossings, placement, power, grid pass; timing group again alone: slack, electrical, parasitics, corners pass; clocks, sdc, constrained, exceptions not finished; drc, lvs, ir, macros, routing not run)
     - +20.1 (sign-off, func SS); +3.6 (flat timing, func SS)
     - 0
     - +6.0 (sign-off, FF); -4.7 (finish report, scan_en to SE)
     - 0
     - 0 (detailed route); sign-off drc not run
     - -
     - Eighth pass: the top's sixth, seventh and eighth ECO rounds
   * - Eighth pass of the top, sign-off of ECO round 8
     - atu_top
     - sign-off check by check, no whole run (clocks, constrained, exceptions, macros, IR, DRC and LVS pass; routing: 3 M6 spacing violations; sdc 'tool:' rows open)
     - +20.1 (sign-off, func SS)
     - 0
     - +6.0 (sign-off, FF)
     - 0
     - 3 (sign-off routing check, M6 spacing at the trunks); sign-off drc passes
     - -
     - Eighth pass: sign-off of the top's eighth ECO round
