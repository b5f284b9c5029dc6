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

![Routed top level](runs/pictures/top_route_third.png)

**Status: not signed off.** The RTL, testbench, protocol models and the flow
are in place at both levels. Both levels were built again from a clean
`build/` (Rebuild with the partition's scan clock balanced at its muxes). The partition, whose scan clock is now balanced at its
clock muxes so that its `core_clk` registers sit about 120 ps earlier at SS,
gives SIGNOFF PASS in a full `signoff run`; two of the project's own checks
still miss on it (hold at TT in the shift mode, -4.8 ps, and utilization,
60.1%). The top's third pass, synthesised with its register names kept and
clocked against the partition's new insertion, is routed with no violation;
its ECO found 155 cells to repair and was stopped while routing them, so
the top's final database, GDS and sign-off figures below still come from
its first pass (First finish, GDS and sign-off of the top). The design is
signed off only when both levels pass and every own check passes. The RTL
is frozen at commit de7a270: a later RTL change needs a reason from a
report, a review or a failing test (moated-ATU plan, section RTL freeze).

## Targets and results

The last column names the run behind each figure: a record in `runs/`, by
its title, or a run of `signoff` on the commit that holds this table, by its
check. Partition figures come from the rebuilt partition (Rebuild with the
partition's scan clock balanced at its muxes), unless the row names another
run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | 100% | 100% | `signoff --only bench`, both levels |
| Hit latency | at most 6 port cycles | 4 | `signoff --only bench`, both levels |
| Testbench runs | all pass | 10 of 10 at both levels | `signoff --only bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | top 27 / 17, partition 27 / 18 | `signoff --only mutants` |
| Line / branch coverage | 90% | 99.5% / 99.2% (top) | `signoff --only coverage` |
| Cells per partition | about 25,000 | 22,534 placed (UTLB_ENTRIES 32) | Partition size against the micro-TLB depth |
| Cells at the top | about 18,000 | 39,736 placed, 12,163 of them buffers | Second top floorplan and clock tree |
| Setup at SS, placed partition | met | pclk +97 ps, core_clk +175 ps | Partition size against the micro-TLB depth |
| Setup at SS, placed top | met | core_clk +11.9 ps, fabric_clk +61.3 ps (ideal clocks) | Second top floorplan and clock tree |
| Setup, routed partition | met | +22.6 ps, worst over modes and corners | `signoff run` on the partition, `runs/signoff.csv` (Rebuild with the partition's scan clock balanced at its muxes) |
| Hold, routed partition | met in both modes | met at SS, TT and FF in both modes (+5.85 ps worst); own report at TT: func +1.3 ps, shift -4.8 ps on a scan hop, which sign-off times at +11.9 ps | `signoff run` on the partition; `make report-hold` (Rebuild with the partition's scan clock balanced at its muxes) |
| Hold buffers | 8% partition, 10% top | 2.51% partition (1,518 cells, 119.9 um2); top 676.0 um2 of HB4xp67, 10.55% of its cell area after global route of the third pass (20.97% on the first pass's final top) | `make report-hold` (Rebuild with the partition's scan clock balanced at its muxes); Rebuild with the partition's scan clock balanced at its muxes; First finish, GDS and sign-off of the top |
| SLVT | at most 25% a level | 0.9% partition, 1.3% top (first pass) | `make report-hold`; First finish, GDS and sign-off of the top |
| Partition utilization | 58% | 60.1% final (4,775 um2 of cells), outside the own check's band of 56 to 60% | `make check-floorplan-final`, `signoff run` (Rebuild with the partition's scan clock balanced at its muxes) |
| Partition outline | about 2:1 | 65 x 130 um | Partition size against the micro-TLB depth |
| Top outline | about 3:1 | 839.8 x 280.8 um | Second top floorplan and clock tree |
| Channels between partitions | at most 12 um | 10 um | Second top floorplan and clock tree |
| Clock skew within a domain | 80 ps | partition at SS: pclk 50.3, core_clk 39.9, scan_clk 58.9 ps (finish report; sign-off's clock skew 58.9 ps); top at TT: core_clk 79.6, fabric_clk 81.2, scan_clk 104.4 ps | finish report and `signoff run` (Rebuild with the partition's scan clock balanced at its muxes); `make clock-targets` on the first pass's top |
| Insertion within a level | 350 ps | partition, mean register arrival at TT: pclk 199.3, core_clk 137.7, scan_clk 246.0 ps (sign-off); top at TT: core_clk 541.8, fabric_clk 566.4, scan_clk 678.2 ps on the first pass, whose trees are delayed to meet the partitions; the third pass delays the top's core_clk registers to 480.5 ps at SS, against 614.9 ps on the second | `signoff run` (Rebuild with the partition's scan clock balanced at its muxes); `make clock-targets` on the first pass's top; Rebuild with the partition's scan clock balanced at its muxes |
| Top pin to partition registers | 595 ps | at TT on the first pass: core_clk 520.3, pclk 257.0 to 257.7, scan_clk 727.5 ps; not measured on a finished third pass | `make clock-targets` on the first pass's top |
| Skew across the hierarchy | 100 ps | at TT on the first pass: core_clk 122.8, fabric_clk 81.2, pclk 49.8, scan_clk 153.8 ps; not measured on a finished third pass | `make clock-targets` on the first pass's top |
| Static IR drop | 3% a rail (1% partition, 2% top) | partition 0.17%; top not run | `signoff run` on the partition (Rebuild with the partition's scan clock balanced at its muxes) |
| DRC, LVS | clean | partition passes | `signoff run` on the partition (Rebuild with the partition's scan clock balanced at its muxes) |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: reference model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement and scan stitching, the top's synthesis, `signoff run --early` at both levels, and the floorplan and scan check |
| `make place` | Both levels through placement |
| `make gds-atu_port`, `make gds-atu_top` | Each level through clock tree, routing, finish and GDS |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` at both levels and every own check |
| `make views` | The hand-off views under `build/handoff`: GDS, LEF, Liberty, netlist, SPEF and SDC of the partition; GDS, netlist, SPEF and SDC of the top |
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

The design is not signed off. The partition gives SIGNOFF PASS; the top
has not had a full `signoff run` on a finished second pass. Each miss is
listed with its figure in `signoff/pending`. In short:

- The partition's own hold report at TT reads -4.8 ps in the shift mode,
  on a scan hop from `u_fill_fifo.read_gray[0]` to the SI pin of
  `u_fill_fifo.storage[1][4]`, whose clocks arrive 48 ps apart; sign-off's
  own shift-mode hold at TT reads +11.9 ps on the same database. The report
  holds each scan flop's SE pin at 1 rather than the port, so that every
  register behind a clock gate is timed, and extracts its own parasitics;
  which of the two differences gives the 16.7 ps has not been traced. The
  partition's final utilization is 60.1% against 58% (own band 56 to 60%);
  its `scan_clk` spread at SS fell from 109.8 to 58.9 ps with the scan clock
  balanced at the muxes.
- The ECO stage on a routed partition stopped on DRT-1231 (a scan flop's
  SE pin without an access point) in each of three attempts, with and
  without free sites around the new cells (Shift-mode ECO of the 32-entry
  partition). The route stage now repairs shift-mode hold before detailed
  routing, and the ECO repairs only a miss, so the partition's ECO needed
  no route. The cause of DRT-1231 is not known.
- The top's hold cells are `HB4xp67`, which gives the same delay as
  `BUFx2` cells in about a third less area: 6,623 cells and 676.0 um2
  after global route of the third pass, 10.55% of the top's cell area
  against 10%. Most of them pad the port-link inputs, whose budget counts
  from the `pclk` edge at the top while the partition's link registers are
  clocked about 275 ps later at SS. Padding those inputs inside the
  partition was tried and withdrawn: the partition's hold repair padded
  every queue-entry flop apart (+6% area, -132 ps setup), and one chain
  per port could not meet hold at FF within the ports' setup slack at SS
  (Rebuild with the partition's scan clock balanced at its muxes). Nine in
  ten `pclk` registers sit behind clock gates with two or three buffer
  levels below them, and that depth sets the delay that each link input
  needs.
- The top's first pass read -5,467.8 ps of shift-mode setup on
  `scan_out`, launched by `pclk7`, because the partition's views carried
  only functional arcs. The views now carry arcs on `pclk`, `core_clk` and
  `scan_clk`; in shift mode the top creates no port clock and times the
  port links on `scan_clk`, and sign-off holds the idle clock of each mode
  at 0 (moated-ATU plan, Clocks). On the third pass's routed database the
  ECO's sessions read shift-mode setup +306.0 ps at SS and hold -5.7 ps
  (SS) and -18.0 ps (FF), functional setup -23.5 ps at SS and functional
  hold +9.5 ps at FF, and changed 155 cells; `scan_out`, now bounded at two
  `core_clk` periods in the functional mode, no longer misses. The repairs'
  detailed route was stopped in its first pass, so the third pass has no
  final database, GDS or sign-off.
- The top's `core_clk` insertion (541.8 ps at TT on the first pass)
  misses 350 ps, because its trees are delayed to meet the partitions'
  registers, and the skew across the hierarchy (122.3 ps) misses 100 ps.
  SRAM clock advance ranged from -41.6 to +31.5 ps against 30 to 40 ps.
  With the partition's `core_clk` registers about 120 ps earlier, the third
  pass delays the top's `core_clk` registers to 480.5 ps at SS, against
  614.9 ps on the second; it has not been measured at TT on a finished top.
  The partitions' `scan_clk` pins arrive 137 ps after their `core_clk` pins,
  because the `scan_clk` pin sits on the south edge about 280 um from the
  centre line where its H-tree turns north.
- Flat timing on the first pass's final netlists failed in both modes on
  the constraints that the second pass replaces (a scan hop timed as a
  crossing in the functional mode, and the port links on `pclk0` to `pclk7`
  in shift); its figures are in `signoff/pending` until the second pass is
  finished and timed again.
- The top's structure check passes with its 32 constant outputs and 92
  unread inputs listed with reasons from the moated-ATU interface, and
  equiv passes with the partitions' `scan_in` pins held at their RTL value
  of 0 in the functional comparison (both on the first pass's final top).
  `[[inserted]]` ports still take only the top's own ports. `rtl` fails on
  nine registers: synthesis recoded the arbiter's two-bit slot register
  into one-hot bits, which the walker slots read, and folded bit 0 of each
  cache controller's `fill_entry_held` to a constant. Synthesis now runs
  without FSM recoding and keeps those flops, which gives every listed
  register its RTL name and width in a synthesis of the top (5,939 flops)
  and leaves the partition's netlist byte for byte the same. The third
  pass is built with it, but has no final database to compare yet.
- The static IR drop at the top, named in the review table, has not run.
  The port-to-port check (`make port-paths`) traced every output of both
  placed levels back to its startpoints and found no input port among them;
  on a netlist with a buffered feedthrough (`make port-paths-case`) it
  fails, as it must.
- Surviving mutants, from the last runs of `signoff --only mutants`
  (top 27 of 30 and 17 of 20 in control, partition 27 of 30 and 18 of 20).
  At the top: an early release of one partition's core-side reset
  synchronizer, a lost clear of a pointer synchronizer, a slot release in
  the arbiter, and three in partitions' acknowledge FIFOs (a close flag
  inverted, a write enable stuck at 1, a close term stuck at 0). In the
  partition: two bits of the acknowledge FIFO's close hold and write-pointer
  synchronizer, one in the control's acknowledge state, one in the fill
  FIFO's write side and one in the miss FIFO's reset. Reading the RTL, none
  of them changes an output that the specification defines under the
  stated resets and protocols (the arbiter's release needs a grant whose
  miss falls without its handshake, which only a partition reset on another
  clock could cause; the acknowledge mutants add pulses or a cycle's delay
  that the invalidation engine's OR and the unstated completion latency
  hide). This is reasoning, not a proof, and no formal check was run.
