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

![Final top level of the fifth pass](runs/pictures/top_final_fifth.png)

**Status: not signed off.** The RTL changed after the last finished top:
a micro-TLB fill now clears every entry of its PASID that its page
overlaps, because a page size changed by the host without a descriptor
left two entries matching one address, and the port answered with the OR of
both (commit 1a974dd, needed by the failing bench run `page_size_change`).
The eighth pass lays both levels out again on that RTL, from an empty build
folder. Its partition gives SIGNOFF PASS (setup +52.9 ps, hold +2.3 ps,
utilization 58.0%; Eighth pass: micro-TLB fills clear the entries they
overlap). Its top was routed with no violation, taken through three ECO rounds and
finished to GDS just before this work landed (finish report: setup +21.8 ps
at SS, hold +5.5 ps at FF), but it has not been signed off, and its
hand-off constraints and own checks have not run.

The last finished top is the fifth pass's, on the RTL before the change. It
passed these sign-off checks: slack (every mode and corner; worst setup
+11.2 ps, functional at SS, and worst hold +6.3 ps, functional at FF),
clocks, constrained, exceptions, DRC on the windows that sign-off draws,
LVS, placement, grid and power. Flat timing across both levels met setup
everywhere (+2.6 ps, functional at SS) and missed hold by 0.1 ps at one
pass-through register in shift mode at FF. Still open at the top from that
pass:

- one pin 1.1 ps over the slew limit at SS;
- the static drop on VSS, 2.344% against 2% (VDD was not judged);
- the partition master's LEF obstructions (macros check);
- the routing rules check, whose run the kernel stopped for want of memory;
- the sdc check's port-link delays, a 'tool:' row with flat timing as the
  stand-in;
- five of the own clock targets: the top's insertion of 401.9 ps (core_clk)
  against 350, and scan_clk skew.

The sixth pass took on the partition's utilization and the top's clocks:
a larger partition for 58%, the top's clock trunk on wide M6 and M7 wire,
the fabric_clk mux on the centre line, and an ECO slew margin (Sixth pass:
the top's clock trunk on wide upper metal, and a larger partition). The
seventh pass changed the top's grid: the M8 mesh at half the pitch, where a
grid trial of the project's own read VSS 1.12% and VDD 1.19% against 2.44%
and 2.02% as built (Seventh pass: the top's M8 mesh at half the pitch;
`flow/trials/top_grid_ir.tcl`, which runs at commit 06c3b7a on the fifth
pass's placed top); and the top's ECO runs one round a stage, so that a
stopped session keeps its finished rounds (Seventh pass: the top's ECO a
round a stage). Neither pass finished its top. The eighth pass's top
carries all of these. Each miss stands in `signoff/pending` with its
figure. The top's figures in the table below are from the fifth pass
unless the row names another run. The RTL was frozen at commit de7a270
(moated-ATU plan, section RTL freeze) and has changed since only in commit
1a974dd.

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
| Setup, routed top | met | fifth pass: met in both modes at every corner, worst +11.2 ps (functional, SS); functional +127.3 ps at TT, +177.8 ps at FF; flat timing across both levels on the fifth pass: +2.6 ps (functional, SS), every mode and corner met | `signoff run --only logic,timing,gatesim` on the top (Fifth pass, continued: the top's ECO held from functional paths); `make flat-timing` (Fifth pass, concluded: the top's remaining sign-off groups and own checks) |
| Hold, routed top | met in both modes | fifth pass: met in both modes at every corner, worst +6.3 ps (functional, FF); shift +8.7 ps at SS, +8.0 ps at FF; flat timing across both levels: met but shift mode at FF, -0.1 ps at one pass-through register; own report at TT: func +18.3 ps, shift +12.6 ps | `signoff run --only logic,timing,gatesim` on the top (Fifth pass, continued: the top's ECO held from functional paths); `make flat-timing` (Fifth pass, concluded: the top's remaining sign-off groups and own checks); `make cell-targets` (Fifth pass, continued: the top's ECO held from functional paths) |
| Hold buffers | 8% partition, 10% top | 2.46% partition (1,519 cells, 118.1 um2); top 5.90% of its cell area on the fifth pass's final top (3,551 cells, 362.4 um2; own hold at TT: func +18.3 ps, shift +12.6 ps) | `make report-hold` (Eighth pass: micro-TLB fills clear the entries they overlap); `make cell-targets` (Fifth pass, continued: the top's ECO held from functional paths) |
| SLVT | at most 25% a level | 1.0% partition (eighth pass), 1.5% top (third pass) | `make report-hold` (Eighth pass: micro-TLB fills clear the entries they overlap); `make cell-targets` (Finish and sign-off of the top's third pass) |
| Partition utilization | 58% | 58.0% final (the own check's band is 56 to 60%, and it passes) | `make check-floorplan-final-atu_port` (Eighth pass: micro-TLB fills clear the entries they overlap) |
| Partition outline | about 2:1 | 66.3 x 132.6 um | Sixth pass: the top's clock trunk on wide upper metal, and a larger partition |
| Top outline | about 3:1 | 839.8 x 280.8 um | Second top floorplan and clock tree |
| Channels between partitions | at most 12 um | 10 um | Second top floorplan and clock tree |
| Clock skew within a domain | 80 ps | partition at SS: pclk 47.9, core_clk 26.5, scan_clk 56.6 ps (finish report); top at TT on the fifth pass: core_clk 58.0, fabric_clk 69.3, scan_clk 110.7 ps | finish report (Eighth pass: micro-TLB fills clear the entries they overlap); `make clock-targets` (Fifth pass, concluded: the top's remaining sign-off groups and own checks) |
| Insertion within a level | 350 ps | partition at TT, latest register, fifth pass: pclk 226.9, core_clk 152.3, scan_clk 271.4 ps; top at TT on the fifth pass: core_clk 401.9, fabric_clk 423.3, scan_clk 584.2 ps, whose trees are delayed to meet the partitions' registers | `make clock-targets` (Fifth pass, concluded: the top's remaining sign-off groups and own checks) |
| Top pin to partition registers | 595 ps | at TT on the fifth pass: core_clk 434.9, pclk 238.7 to 239.4, scan_clk 559.9 ps | `make clock-targets` (Fifth pass, concluded: the top's remaining sign-off groups and own checks) |
| Skew across the hierarchy | 100 ps | at TT on the fifth pass: core_clk 91.0, fabric_clk 69.3, pclk 37.4, scan_clk 124.2 ps | `make clock-targets` (Fifth pass, concluded: the top's remaining sign-off groups and own checks) |
| Static IR drop | 3% a rail (1% partition, 2% top) | partition VSS 0.22%, VDD 0.23%; top on the fifth pass: VSS 2.344% (VDD not judged: its session was stopped to keep the machine's memory); third pass VDD 2.362%, VSS 1.99%; the project's own grid trial (not sign-off) on the seventh pass's mesh: VSS 1.12%, VDD 1.19% | `signoff run` on the partition (Eighth pass: micro-TLB fills clear the entries they overlap); `signoff run --only layout` on the top (Fifth pass, concluded: the top's remaining sign-off groups and own checks); `flow/trials/top_grid_ir.tcl` (Seventh pass: the top's M8 mesh at half the pitch) |
| DRC, LVS | clean | partition passes (eighth pass); top on the fifth pass: the DRC deck finds nothing on the 488 windows that sign-off draws of 2,436, and LVS passes (7 of 7) | `signoff run` on the partition (Eighth pass: micro-TLB fills clear the entries they overlap); `signoff run --only drc` and `--only drc,lvs` on the top (Fifth pass, concluded: the top's remaining sign-off groups and own checks; Fifth pass, continued: the top's ECO held from functional paths) |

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
entries they overlap). The eighth pass's top, on the current RTL, was
finished to GDS just before this work landed; its sign-off, hand-off
constraints (`make views`) and own checks have not run. The last finished top is the fifth pass's, on the RTL before
the micro-TLB change, with a reworked ECO (Fifth pass, continued: the top's
ECO held from functional paths); its misses are in `signoff/pending` with
their figures. In short:

- Top setup and hold: met in both modes at every corner by sign-off on the
  fifth pass (worst setup +11.2 ps, functional at SS; worst hold +6.3 ps,
  functional at FF). The ECO's sessions each time one mode at one corner;
  the shift session's hold repair had put an 82 ps hold buffer on the port
  net of `axi_rvalid`, ahead of the fan-out to 512 functional registers,
  and the functional session at SS now lists the nets with less than
  100 ps of setup slack, which the other sessions' hold repairs leave alone
  first. That put 1,414 hold endpoints' delay on their own branches; the
  top's hold cells are 5.90% of its cell area (3,551 cells, budget 10%).
  About 25 ps still separates each ECO repair's estimate from the routed
  result (setup +21.8 to -3.6 ps in the first round, shift-mode hold at SS
  +10 to -15.2 ps); the cause is not traced, and two rounds closed it here
  only with the 20 ps setup and 10 ps shift-mode hold margins.
- Top slew: one pin over the limit at SS on the fifth pass (`_34341_/A2`,
  321.1 ps against 320), against 218 on the fourth. The ECO's
  `repair_design` times nets on placement estimates (201 to 242 ps for
  nets extracted at 327 to 354 ps), so after the repairs the ECO upsizes
  the drivers of the slew misses that remain; the sixth pass's ECO judges
  slew 5% below the limit and runs a third round.
- Top clock targets on the fifth pass (`make clock-targets`, TT): core_clk
  insertion 401.9 ps and fabric_clk 423.3 ps against 350, scan_clk
  insertion 584.2 ps and skew 110.7 ps, and scan_clk skew across the
  hierarchy 124.2 ps against 100. The top's registers are delayed to the
  partitions' registers, so the trunk to the partition pins sets the top's
  insertion; on global-route wires the sixth pass's wide trunk brings the
  top's core_clk registers about 100 ps earlier at SS. Within the
  partition, scan_clk reaches its registers about 120 ps after core_clk
  (271.4 against 152.3 ps at TT), which alone spreads scan_clk across the
  hierarchy; that is not yet addressed.
- Top IR drop on the fifth pass: VSS 2.344% against 2%; VDD was not judged,
  and the routing rules check was stopped by the kernel for want of memory
  (Fifth pass, concluded: the top's remaining sign-off groups and own
  checks). The grid and its DRC pass.
- Flat timing on the fifth pass: shift-mode hold at FF misses by 0.1 ps at
  one pass-through register, which sign-off's timing of the top alone
  reads as met (+8.0 ps worst); the difference is not traced.
- The top's database held the partition master from the placed
  partition's abstract, whose SLVT obstructions differ from the routed
  LEF that sign-off reads (macros check). The finish stage now keeps the
  routed abstract's master alone; no finished top has been judged with it.
- On the sixth pass's routed top, the ECO's first round found 1,144 pins
  over the slew limit less 5% (global routing had one over the limit),
  worst the partitions' `scan_mode` pins at up to 2,567 ps on one net whose
  extraction matches the fifth pass's; the cause is not yet traced.
- Port-link budgets: sign-off reads the top's moved link delays against the
  pin of `pclk<k>`, since the partitions' views hold no register; this is
  open as a 'tool:' row, with flat timing across both levels as the
  stand-in. Tried again with signoff 1.6d on the fifth pass: unchanged.
- The ECO stage on a routed partition stopped on DRT-1231 (a scan flop's
  SE pin without an access point) in each of three attempts on an earlier
  pass (Shift-mode ECO of the 32-entry partition). The ECO repeats a route
  that stops so with the wires of that cell stripped too; the cause is not
  known.
- The port-to-port check (`make port-paths`) traced every output of both
  placed levels back to its startpoints and found no input port among
  them on the fifth pass; on a netlist with a buffered feedthrough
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
