# moated-ATU

moated-ATU is the memory-key check and address-translation engine of an
eight-port RDMA NIC. Each port's transport pipe sends a request (32-bit key,
64-bit virtual address, length and operation) and gets back, in order, a
52-bit physical address with its page size, or a fault. Eight identical port
partitions (`atu_port`) answer hits at one request per port cycle from a key
cache and a micro-TLB. Misses go to the top (`atu_top`), which caches key
bindings and translations in ten SRAMs and walks the host's four-level
x86-64 page tables over an AXI4 read port. Host invalidations purge every
level before their completion returns. The block is built in ASAP7 at a
1.0 GHz core clock.

![Finished top level of the eighth pass, after its eighth ECO round](runs/pictures/top_final_eco8.png)

**Status: not signed off.** Both levels are laid out on the current RTL
(eighth pass). In that RTL, a micro-TLB fill clears every entry of its PASID
that its page overlaps. Before this change, a page size that the host
changed without a descriptor left two entries matching one address, and the
port answered with the OR of both (commit 1a974dd, needed by the failing
bench run `page_size_change`).

The partition gives SIGNOFF PASS: setup +52.9 ps, hold +2.3 ps,
utilization 58.0% (Eighth pass: micro-TLB fills clear the entries they
overlap).

The top has taken eight ECO rounds, each a stage of its own
(`flow/Makefile.topback`). The last three are recorded in Eighth pass: the
top's sixth, seventh and eighth ECO rounds:

- Round 6 (`flow/scripts/top_eco_reroute.tcl`) routes the clock trunks
  again on M6 and M7, together with the 448 nets beside them.
- Round 7 (`flow/scripts/top_eco_scan_delay.tcl`) puts four buffers on
  scan_clk ahead of the fabric_clk mux. Only shift mode uses that input.
- Round 8 is one round of `eco.tcl`'s sessions. It buffers the four nets
  over the slew limit that sign-off found on round 7's top.

**Sign-off of the eighth round's top, check by check.** The groups ran
with `--only`, one or two at a time, since the machine has 47 GB and no
swap (Eighth pass: the top's sixth, seventh and eighth ECO rounds; Eighth
pass: sign-off of the top's eighth ECO round). No whole run was made, so
there is no verdict, and `levels`, `goals`, `faults`, `rebuilt` and
`record` were not checked on this top; the function group (`lock`,
`design`, `bench`, `coverage`, `mutants`) runs in `make ci` on the RTL. On this top:

- pass: size, structure, equivalence, RTL match, gatesim, crossings,
  placement, power, grid, macros, IR (VSS 1.48%, VDD 1.33% against 2%),
  slack (setup +20.1 ps, functional, SS; hold +6.0 ps, FF), electrical,
  parasitics, corners, clocks (clock-pin slew 54.6 ps against 60),
  constrained and exceptions, DRC (the kit's deck on the 499 windows that
  sign-off draws of 2,494) and LVS (7 of 7)
- open: the routing rules, on three M6 spacing violations at the clock
  trunks (gaps of 0.032 um against 0.072), all laid by the eighth round's
  route. The fourth round's 84 trunk violations are gone.
- open as 'tool:' rows: the sdc check's two port-link rows.

The own checks on the eighth round's top:

- flat timing across both levels meets setup and hold in both modes at
  SS, TT and FF (worst functional setup +3.6 ps at SS, shift-mode hold
  +5.1 ps at FF);
- the clock targets meet all but scan_clk skew across the hierarchy
  (164.3 ps against 100);
- the hold report passes (top hold buffers 8.03% against 10%).

The hand-off views and constraints were built on the eighth round's top
(`make views`), and `make handoff-check` loads and times all twelve SDC
files. Each miss stands in `signoff/pending` with its figure.

The RTL was frozen at commit de7a270 (moated-ATU plan, section RTL freeze).
It has changed since only in commit 1a974dd.

## Targets and results

The last column names the run behind each figure: a record in `runs/`, by
its title, or a run of `signoff` on the commit that holds this table, by its
check. Partition figures come from the eighth pass (Eighth pass: micro-TLB fills
clear the entries they overlap), unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | 100% | 100% | `signoff --only bench`, both levels |
| Hit latency | at most 6 port cycles | 4 | `signoff --only bench`, both levels |
| Testbench runs | all pass | 11 of 11 at both levels; partition bench 2 of 2 | `signoff run` on the partition (eighth pass); `make ci` on commit 8e6f33e |
| Mutants caught | 26 of 30, 14 of 20 in control | top 27 / 16; partition 30 / 18 with the partition bench, 27 / 18 without it | `signoff --only mutants` in `make ci` on commit 8e6f33e |
| Line / branch coverage | 90% | 99.5% / 99.2% (top), 100% / 100% (partition) | `signoff --only coverage` in `make ci` on commit 8e6f33e |
| Cells per partition | about 25,000 | 22,534 placed (UTLB_ENTRIES 32) | Partition size against the micro-TLB depth |
| Cells at the top | about 18,000 | 39,736 placed, 12,163 of them buffers | Second top floorplan and clock tree |
| Setup at SS, placed partition | met | pclk +136.2 ps, core_clk +169.8 ps (eighth pass) | Eighth pass: micro-TLB fills clear the entries they overlap |
| Setup at SS, placed top | met | core_clk +11.9 ps, fabric_clk +61.3 ps (ideal clocks) | Second top floorplan and clock tree |
| Setup, routed partition | met | +52.9 ps, worst over modes and corners (functional, SS) | `signoff run` on the partition, `runs/signoff.csv` (Eighth pass: micro-TLB fills clear the entries they overlap) |
| Hold, routed partition | met in both modes | met at SS, TT and FF in both modes (+2.3 ps worst, shift at SS); own report at TT: func +11.9 ps, shift +11.9 ps | `signoff run` on the partition; `make report-hold` (Eighth pass: micro-TLB fills clear the entries they overlap) |
| Setup, routed top | met | sign-off: met in both modes at every corner, worst +20.1 ps (functional, SS); flat timing across both levels: met in both modes at every corner, worst +3.6 ps (functional, SS) | `signoff run --only timing` on the eighth round's top; `make flat-timing` (Eighth pass: the top's sixth, seventh and eighth ECO rounds) |
| Hold, routed top | met in both modes | sign-off: met in both modes at every corner, worst +6.0 ps (FF); flat timing: met in both modes at every corner, worst +5.1 ps (shift, FF); own report at TT: func +13.7 ps, shift +9.4 ps; the finish report's flow constraints, with `scan_en` free, read -4.7 ps at SS and -1.1 ps at FF from `scan_en` to three scan-enable pins, which neither sign-off mode times (Open items) | `signoff run --only timing` on the eighth round's top; `make flat-timing`, `make report-hold` (Eighth pass: the top's sixth, seventh and eighth ECO rounds) |
| Hold buffers | 8% partition, 10% top | 2.46% partition (1,519 cells, 118.1 um2); top 8.03% of its cell area (5,036 cells, 514.0 um2) | `make report-hold` (Eighth pass: micro-TLB fills clear the entries they overlap; Eighth pass: the top's sixth, seventh and eighth ECO rounds) |
| SLVT | at most 25% a level | 1.0% partition, 1.8% top (eighth pass) | `make report-hold` (Eighth pass: micro-TLB fills clear the entries they overlap; Eighth pass: sign-off of the top) |
| Partition utilization | 58% | 58.0% final (the own check's band is 56 to 60%, and it passes) | `make check-floorplan-final-atu_port` (Eighth pass: micro-TLB fills clear the entries they overlap) |
| Partition outline | about 2:1 | 66.3 x 132.6 um | Sixth pass: the top's clock trunk on wide upper metal, and a larger partition |
| Top outline | about 3:1 | 839.8 x 280.8 um | Second top floorplan and clock tree |
| Channels between partitions | at most 12 um | 10 um | Second top floorplan and clock tree |
| Clock skew within a domain | 80 ps | partition at TT: pclk 35.1, core_clk and scan_clk 34.9 ps or less; top at TT: core_clk 43.2, fabric_clk 54.7, scan_clk 54.4 ps | `make clock-targets` (Eighth pass: the top's sixth, seventh and eighth ECO rounds) |
| Insertion within a level | 350 ps | partition at TT, latest register: scan_clk 271.9 ps and below; top at TT: core_clk 303.6, fabric_clk 348.6, scan_clk 341.6 ps | `make clock-targets` (Eighth pass: the top's sixth, seventh and eighth ECO rounds) |
| Top pin to partition registers | 595 ps | at TT: core_clk 349.2, pclk 237.5 to 237.9, scan_clk 451.6 ps | `make clock-targets` (Eighth pass: the top's sixth, seventh and eighth ECO rounds) |
| Skew across the hierarchy | 100 ps | at TT: core_clk 88.8, fabric_clk 54.7, pclk 35.0 to 35.1, scan_clk 164.3 ps (over) | `make clock-targets` (Eighth pass: the top's sixth, seventh and eighth ECO rounds) |
| Register clock-pin slew | at most 60 ps at TT | top 54.6 ps | `signoff run --only clocks,sdc,constrained,exceptions` on the top (Eighth pass: sign-off of the top's eighth ECO round) |
| Routing rules | clean | partition passes (eighth pass); top: no open or short; 3 M6 spacing violations at the clock trunks | `signoff run --only macros,routing,antenna,ir` on the top (Eighth pass: sign-off of the top's eighth ECO round) |
| Static IR drop | 3% a rail (1% partition, 2% top) | partition VSS 0.22%, VDD 0.23%; top VSS 1.48%, VDD 1.33% | `signoff run` on the partition (Eighth pass: micro-TLB fills clear the entries they overlap); `signoff run --only macros,routing,antenna,ir` on the top (Eighth pass: sign-off of the top's eighth ECO round) |
| DRC, LVS | clean | partition passes (eighth pass); top: the DRC deck finds nothing on the 499 windows that sign-off draws of 2,494, and LVS passes (7 of 7) | `signoff run` on the partition (Eighth pass: micro-TLB fills clear the entries they overlap); `signoff run --only drc,lvs` on the top (Eighth pass: sign-off of the top's eighth ECO round) |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: reference model tests, the hand-off check's two cases, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement and scan stitching, the top's synthesis, `signoff run --early` at both levels, and the floorplan and scan check |
| `make place` | Both levels through placement |
| `make gds-atu_port`, `make gds-atu_top` | Each level through clock tree, routing, finish and GDS |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` at both levels and every own check |
| `make views` | The hand-off views under `build/handoff`: GDS, LEF, Liberty (SS, TT and FF, each written in a session of its own), netlist and SPEF of each level, and its constraints as one plain SDC file a mode and corner with every budget resolved (`flow/Makefile.handoff`); the top's Liberty carries the partitions' views of the same corner. It ends with `make handoff-check` |
| `make handoff-check` | Loads each hand-off SDC file in `sta` with the hand-off netlist, SPEF and views and the kit's libraries alone, and fails on anything but plain SDC commands or on a load error; `make handoff-check-case` (in `make ci`) shows it passing a plain file and failing one that reads the environment and a helper script |
| `make own-checks` | Flat timing, clock targets, cell targets, the port-to-port check, the four-state check and the scan shift simulation |
| `make model` | The two Murphi models (outside CI, about three minutes) |
| `make model-counterexamples` | Each model with one fixed rule turned off, expected to fail |
| `make xcheck` | Four-state reset check of `atu_top` in Icarus |
| `make scan-sim` | Scan shift simulation through every chain of the final netlists |

`make` runs each flow stage only when the content of its inputs has changed.
`build/` holds every result and is never committed. Each level's tools run
at a thread count fixed in `flow/Makefile.flow` (8 for the partition, 7 for
the top) and hashed with every stage, since runs repeat exactly only at a
fixed count; `make signoff` runs the partition and the top as two jobs side
by side. `THREADS` sets only the cores that `signoff run` takes.

## Tools

The project needs the installed tools and nothing else from outside: Yosys
with its built-in `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, `rumur` (Debian) for the protocol models, Python 3 with
`pytest`, and `signoff`, the machine's sign-off command, which judges every
level (`signoff/atu_port.toml`, `signoff/atu_top.toml`). Only its
`SIGNOFF PASS` counts as signed off.

## Documents

The documents are in `doc/`, in reStructuredText.

| Document | Contents |
|---|---|
| moated-ATU plan | The specification: units, pipelines, memories, resets, clocking, floorplan, grid, scan and the main sizes |
| moated-ATU interface | Ports, messages, host-memory formats, registers and what happens where requests meet |
| Partition port budgets | The partition's port budgets |
| moated-ATU integration notes | What a chip integrator must provide and connect |
| Design review | The review table: each fault of the plan, its fix and the run that covers it |
| Protocol models | The Murphi models, their sizes and findings |

## Open items

The design is not signed off. The partition gives SIGNOFF PASS on the
eighth pass, on the current RTL (Eighth pass: micro-TLB fills clear the
entries they overlap). The eighth pass's top after its eighth ECO round was
signed off check by check, with no whole run (Eighth pass: sign-off of the
top's eighth ECO round). What each level misses stands in
`signoff/pending` with its figures. In short:

- Routing rules at the top: three M6 spacing violations, each a gap of
  0.032 um (against 0.072) beside a 0.16 um clock trunk wire. The eighth
  round's detailed route laid them, beside `core_clk_trunk_pair01_1_net`
  (twice, by `net37789`, a net of that round's slew repair) and beside
  `scan_clk_trunk_root_net`; its own check read 0 violations. The sixth
  round, which routes the trunks together with their neighbours, left
  none. Routing them so once more cleared the three gaps in a trial
  outside the flow (Eighth pass: sign-off of the top's eighth ECO round);
  it is not yet a flow round, and sign-off has not judged it.
- Top clock targets (`make clock-targets`, TT): scan_clk skew across the
  hierarchy is 164.3 ps against 100. The top's registers take scan_clk at
  287.2 to 341.6 ps, and its insertion may not pass 350 ps. The partitions'
  registers take it at 384.9 to 451.6 ps: the trunk reaches their pins at
  140 to 164 ps (`u_port3` and `u_port4` 20 ps later, on legs of 32 and
  35 um of M4), and inside a partition scan_clk takes 237 to 272 ps. There,
  it leaves the pclk mux 49 ps after pclk does, and three balancing buffers
  on the pclk tree's ungated branch add 61 ps. With the partition as it is,
  no change at the top alone can meet 100 ps. The partition's clock tree
  must be laid out again, then the top; that has not been done. The fifth
  pass read 124.2 ps here, with the top's scan_clk insertion at 584 ps
  against 350. Every other clock target meets: core_clk skew across the
  hierarchy 88.8 ps, the top's scan_clk skew 54.4 ps.
- The finish report reads the flow's constraints, in which `scan_en` is
  free. It reads hold -4.7 ps at SS (TNS -8.5 ps) and -1.1 ps at FF from
  the input `scan_en` to the scan-enable pins of three AHB registers. Round
  7 clocks those registers later in shift mode. Both of sign-off's modes
  hold `scan_en` by case analysis, so neither sign-off nor flat timing
  times these paths. They were not mended.
- Code repeated across ECO rounds: the route-retry loop (DRT-1231) is
  repeated in `flow/scripts/top_eco_flat.tcl`,
  `flow/scripts/top_eco_reroute.tcl` and
  `flow/scripts/top_eco_scan_delay.tcl`, since a change to a round's script
  reruns that round and every later one.
- Top port links against the partitions' views: the top alone reads a
  link's functional setup at SS about 100 ps wider than flat timing counts
  it from the partitions' registers, and its shift-mode hold about 40 ps
  tighter. The fourth round's sessions therefore put one to three
  `HB4xp67` on 1,528 of the 1,536 link nets. The fifth round judges the
  links in both pictures; the constraints themselves still count the
  budgets as before.
- Slew at the top: the ECO's `repair_design` times nets on placement
  estimates, so after the repairs the ECO upsizes the drivers of the slew
  misses that remain, and a long net whose wire sets the slew takes a
  repeater chain (`flow/scripts/eco_repeaters.tcl`). Sign-off's extracted
  slew can still exceed the limit where the estimate did not: the eighth
  round buffers the two such nets that sign-off found on the seventh
  round's top. Sign-off's electrical check passes on the eighth round's
  top.
- ECO estimates against routed results: each round's repair is judged on
  the next round's extraction. The repair's own slacks start from other
  figures than the session's extracted report (read from the logs, not
  tried), which points to `repair_timing` estimating nets again from their
  placement.
- Port-link budgets: sign-off reads the top's moved link delays against the
  pin of `pclk<k>`, since the partitions' views hold no register. This is
  open as a 'tool:' row, with flat timing across both levels as the
  stand-in. It was tried again with signoff 1.6d on the eighth round's top
  (Eighth pass: sign-off of the top's eighth ECO round), and reads
  unchanged.
- The ECO stage on a routed partition stopped on DRT-1231 (a scan flop's
  SE pin without an access point) in each of three attempts on an earlier
  pass (Shift-mode ECO of the 32-entry partition). The ECO repeats a route
  that stops so with the wires of that cell stripped too; the cause is not
  known.
- The port-to-port check (`make port-paths`) traced every output of both
  placed levels back to its startpoints and found no input port among
  them on the eighth pass; on a netlist with a buffered feedthrough
  (`make port-paths-case`) it fails, as it must.
- The own hold report at TT timed every net without its wires until the
  third pass (it extracted them but never read them back); its earlier TT
  figures (-4.8 ps on the partition, -29.6 and -59.7 ps on the first top)
  are void.
- Surviving mutants, from the runs of `signoff --only mutants` in `make ci`
  on commit 8e6f33e: top 27 of 30 and 16 of 20 in control, partition 30 of
  30 and 18 of 20. The partition bench (`tb/atu_port_tb.sv`, an extra bench in
  `signoff/atu_port.toml`) drives the partition's core-side ports in the
  top's place and counts `inv_ack` pulses against the invalidations taken,
  which no top port shows. It catches the three partition mutants that added
  acknowledges: the acknowledge FIFO's write-side pointer clear, one bit of
  its write-pointer synchronizer, and the control's acknowledge state kept
  through a core reset. Sign-off does not count an extra bench at a release,
  where the partition falls back to 27 of 30. Two partition mutants survive.
  The fill FIFO's write side ready while closed differs only when a crossing
  reset is shorter than its eight-cycle hold, which the 32 ns minimum reset
  rules out. The miss FIFO's write side taking a word in the first cycle of
  its reset writes a word that the read side, closed from the second core
  edge after the pin falls, never reads. None of the six top survivors
  changes a top output. The early release of one partition's core-side reset
  synchronizer comes one cycle before the top's, while the partition's
  crossing is still closed. The lost clear of a fill FIFO's read-pointer
  synchronizer and the lost close term of an acknowledge FIFO differ only for
  a reset shorter than eight cycles. The arbiter's slot release needs a grant
  whose miss falls without its handshake, and a core side drops `miss_valid`
  only in a core reset, on the edge that also resets the arbiter. The
  inverted close flag and the write enable stuck at 1 in acknowledge FIFOs
  add an acknowledge when a crossing reopens, or delay one by a `pclk`
  cycle. The invalidation engine collects acknowledges only from the
  broadcast on, and a partition that has just left reset holds no formed
  response, so it acknowledges within a few cycles, long before the sweep of
  more than 512 cycles ends. The partition bench catches both acknowledge
  FIFO changes when they are made by hand in a copy of the partition's RTL.
  For the top survivors this is reasoning, not a proof: the `port_reset` and
  `core_reset` runs of the mutants on early release, lost clear, close flag
  and close term, with `+trace`, print the same responses and reads as the
  design without a mutant, and no formal check was run.
  The seventh top survivor is new on the current RTL: on an AXI error beat,
  walk slot 3's address register takes the next-level address instead of
  keeping its own. The status and state machine still see the error, and
  every path to the next read writes the address again. `make
  proof-walk-slot` (in `make ci`) proves the slot and this mutant alike at
  every output, the read address while a read is offered, from equal states;
  the read address does differ in cycles without a read, which its second
  task shows, and sign-off's own proof, which counts every output in every
  cycle, leaves the mutant standing. `pages_faults` gives an error response
  to a read of every walk slot.
