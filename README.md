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

![Final top level of the third pass](runs/pictures/top_final_third.png)

**Status: not signed off.** The partition, built again in the fourth pass
with per-layer global-route shares, gives SIGNOFF PASS (setup +36.8 ps,
hold +4.5 ps); its utilization (60.03%) misses the own band. The top's
fourth pass counts its port-link budgets from the partitions' registers and
is finished to GDS: LVS passes and hold is met in both modes at every
corner, but functional setup misses by 267.3 ps at SS on the partitions'
miss_ready paths, slew, capacitance, clock slew and two grid DRC rules fail,
and the layout group and own checks were not run on it (Fourth pass:
port-link budgets from the partitions' registers). Sign-off's sdc check
fails the moved link delays, which is open as a 'tool:' row with flat timing
as the stand-in. The figures in the table below are from the third pass
unless the row names the fourth. The RTL is frozen at commit de7a270 (moated-ATU plan,
section RTL freeze).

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
| Hold, routed partition | met in both modes | met at SS, TT and FF in both modes (+5.85 ps worst); own report at TT: func +15.2 ps, shift +14.4 ps | `signoff run` on the partition (Rebuild with the partition's scan clock balanced at its muxes); `make report-hold` (Finish and sign-off of the top's third pass) |
| Setup, routed top | met | -2.3 ps at SS (functional, one endpoint); flat timing across both levels -263.6 ps at SS | `signoff run --only logic,timing,gatesim` on the top; `make flat-timing` (Finish and sign-off of the top's third pass) |
| Hold, routed top | met in both modes | functional met (+14.0 ps at SS); shift -6.6 ps at SS, -2.5 ps at FF, -1.8 ps at TT on input ports; own report at TT: func +17.2 ps, shift +8.8 ps | `signoff run --only logic,timing,gatesim` on the top; `make cell-targets` (Finish and sign-off of the top's third pass) |
| Hold buffers | 8% partition, 10% top | 2.51% partition (1,518 cells, 119.9 um2); top 10.75% of its cell area on the final third pass (6,766 cells, 690.5 um2) | `make cell-targets` (Finish and sign-off of the top's third pass) |
| SLVT | at most 25% a level | 0.9% partition, 1.5% top | `make cell-targets` (Finish and sign-off of the top's third pass) |
| Partition utilization | 58% | 60.1% final (4,775 um2 of cells), outside the own check's band of 56 to 60% | `make check-floorplan-final`, `signoff run` (Rebuild with the partition's scan clock balanced at its muxes) |
| Partition outline | about 2:1 | 65 x 130 um | Partition size against the micro-TLB depth |
| Top outline | about 3:1 | 839.8 x 280.8 um | Second top floorplan and clock tree |
| Channels between partitions | at most 12 um | 10 um | Second top floorplan and clock tree |
| Clock skew within a domain | 80 ps | partition at SS: pclk 50.3, core_clk 39.9, scan_clk 58.9 ps (finish report; sign-off's clock skew 58.9 ps); top at TT: core_clk 112.3, fabric_clk 78.9, scan_clk 112.3 ps | finish report and `signoff run` (Rebuild with the partition's scan clock balanced at its muxes); `make clock-targets` (Finish and sign-off of the top's third pass) |
| Insertion within a level | 350 ps | partition at TT, latest register: pclk 234.6, core_clk 150.7, scan_clk 280.9 ps; top at TT: core_clk 450.6, fabric_clk 439.2, scan_clk 555.2 ps, whose trees are delayed to meet the partitions' registers | `make clock-targets` (Finish and sign-off of the top's third pass) |
| Top pin to partition registers | 595 ps | at TT: core_clk 435.5, pclk 247.5 to 249.5, scan_clk 666.9 ps | `make clock-targets` (Finish and sign-off of the top's third pass) |
| Skew across the hierarchy | 100 ps | at TT: core_clk 112.3, fabric_clk 78.9, pclk 47.2, scan_clk 224.0 ps | `make clock-targets` (Finish and sign-off of the top's third pass) |
| Static IR drop | 3% a rail (1% partition, 2% top) | partition 0.17%; top VDD 2.362%, VSS 1.99% | `signoff run` on the partition (Rebuild with the partition's scan clock balanced at its muxes); Finish and sign-off of the top's third pass |
| DRC, LVS | clean | partition passes; top not run | `signoff run` on the partition (Rebuild with the partition's scan clock balanced at its muxes); Finish and sign-off of the top's third pass |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: reference model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement and scan stitching, the top's synthesis, `signoff run --early` at both levels, and the floorplan and scan check |
| `make place` | Both levels through placement |
| `make gds-atu_port`, `make gds-atu_top` | Each level through clock tree, routing, finish and GDS |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` at both levels and every own check |
| `make views` | The hand-off views under `build/handoff`: GDS, LEF, Liberty (SS, TT and FF, each written in a session of its own), netlist, SPEF and SDC of each level; the top's Liberty carries the partitions' views of the same corner |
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

The design is not signed off. The partition gives SIGNOFF PASS; the top's
third pass is finished and most of its `signoff run` has run (Finish and
sign-off of the top's third pass). Each miss is listed with its figure in
`signoff/pending`. In short:

- Top timing in sign-off: setup -2.3 ps at SS in the functional mode on
  one endpoint (`u_core.tlb_result_entry[80]` from the read data of
  `u_l2tlb_way3`), and shift-mode hold on input ports: -6.6 ps at SS on 50
  endpoints (the east pass-through stage, the AXI read beats and
  `broadcast_desc`), -2.5 ps at FF on 19 and -1.8 ps at TT on 10. The ECO's
  own shift-mode sessions had repaired these to a 10 ps margin; why the two
  readings differ was not traced. No further ECO round ran.
- Port-link budgets differ between the top and flat timing. The top, timed
  with the partition's views, finds no register of its own on `pclk0` to
  `pclk7`, so its port-link budgets count from the clock's edge at the pin,
  and its hold repair pads each link input by the partition's insertion
  (about 250 to 300 ps at SS, eight cells below the pin); those pads are
  most of the top's 6,766 hold cells (10.75% of its cell area, against
  10%). Flat timing sees the partitions' registers and counts the same
  budgets from their mean arrival (313.5 ps at SS), where the pads then
  break setup by up to 262.6 ps. The plan's port-link budget counts from
  the mean arrival at the port registers; bringing the top's constraints
  to that reading would drop most pads, and is the next change.
- Flat timing at SS also fails setup by 144.9 ps on the fill bus, where a
  partition's own input hold cell behind a long top net takes 668 ps in
  flat timing; the top, timed through the views, does not see that slew.
  Flat timing at TT and FF was stopped to keep memory for the sign-off run.
- `crossings` at the top first failed on the raw resets into the
  partitions' reset pins, which it does not look past; their synchronizers
  lie inside the partition and pass the partition's own check. Those pins
  now have a crossing entry of their own (scheme `other`, taken on its
  reason and printed as not verified), and the check passes.
- The ECO locked the cells that `repair_timing` resized, so a widened cell
  stayed over its neighbour; the finish stage found three overlaps and
  moved and routed them again (13 nets). The ECO now leaves resized cells
  free; the third pass was built before that change.
- Clock targets at TT (latest register): the top's `core_clk` insertion
  450.6 ps against 350 and skew 112.3 ps against 80, `fabric_clk` 439.2 ps,
  `scan_clk` 555.2 ps; across the hierarchy `core_clk` skew 112.3 ps and
  `scan_clk` 666.9 ps from the pin (595) with 224.0 ps of skew (100). The
  top's trees are delayed to meet the partitions' registers. With the
  `scan_clk` pin moved beside `core_clk`, a probe brought the partitions'
  `scan_clk` pins 96 ps earlier at SS; it needs the top built again.
- The partition's final utilization is 60.1% against 58% (own band 56 to
  60%). Its detailed routing takes 2 h 54 min; a probe with per-layer
  global-route shares (0.5 on M2, 0.4 on M3, 0.15 above) routed the same
  clock-tree database in 1 h 59 min, and is not yet in the flow.
- The ECO stage on a routed partition stopped on DRT-1231 (a scan flop's
  SE pin without an access point) in each of three attempts (Shift-mode
  ECO of the 32-entry partition). The ECO now repeats a route that stops
  so with the wires of that cell stripped too; the cause is not known.
- Top electrical checks: slew over 320 ps on 286 pins at SS (worst
  472.6 ps on a placement buffer of the fill bus) and one output over its
  capacitance limit. The flow repairs slew on global-route estimates and
  the ECO only setup and hold, so no repair saw the routed fill-bus wires;
  a `repair_design` round in the ECO is the fix.
- The top's routing rules have no verdict: the kernel stopped the check's
  tile process for memory while the timing group ran beside it. Its DRC and
  LVS were not started, and the timing group's `clocks`, `sdc`,
  `constrained` and `exceptions` had not ended. Its static drop on VDD is 2.362% against 2% (VSS
  1.99%). `macros` fails because the top's database keeps the partition
  master from the placed partition's abstract, whose SLVT implant
  obstructions differ from the routed partition's LEF.
- The port-to-port check (`make port-paths`) traced every output of both
  placed levels back to its startpoints and found no input port among
  them; on a netlist with a buffered feedthrough (`make port-paths-case`)
  it fails, as it must.
- The own hold report at TT timed every net without its wires until this
  run (it extracted them but never read them back); its earlier TT figures
  (-4.8 ps on the partition, -29.6 and -59.7 ps on the first top) are void.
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
