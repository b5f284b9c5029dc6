Eighth pass: sign-off of the top's eighth ECO round
===================================================

The record Eighth pass: the top's sixth, seventh and eighth ECO rounds ends
with the eighth round's top finished to GDS and judged by sign-off only in
part: the machine ran out of memory with three groups and two own checks
running side by side. This record runs the groups that had not given a
result on that top, one or two at a time, rebuilds the hand-off views on
it, and reads the causes of the two misses that remain. Nothing in the
layout changed: every flow stage up to the GDS was skipped as unchanged
(content hashes, ``flow/stage.py``). ``signoff`` is version 1.6d; each run
had its own ``--out``.

Runs
----

.. code-block:: text

   run                                                            cores  alongside
   signoff run --only clocks,sdc,constrained,exceptions           4      make views, then the layout items
   make views (top views, hand-off SDC files, make handoff-check) 4      the timing items
   signoff run --only macros,routing,antenna,ir                   4      the timing items
   signoff run --only drc,lvs                                     8      nothing (second try)

A first ``--only drc,lvs`` run was started beside the timing items and
``make views``. Its own Python session grew to 31 GB, and the kernel killed
it (out of memory, 47 GB and no swap) after 12 of its windows; it gave no
result. The layout items were then started beside the timing items, and
``drc,lvs`` was run again once both had ended, with nothing beside it.

Together with the earlier runs on the same top (logic, gatesim, crossings,
placement, power and grid; the timing group's electrical, parasitics,
slack and corners, in the record named above), every check of the layout,
timing, logic and decks groups has now given a result on this top.

Timing items
------------

.. code-block:: text

   PASS  clocks       13 of 13 items passed, 3952 s
   PASS  exceptions   3 of 3 items passed, 3952 s
   PASS  constrained  19 of 19 items passed, 3956 s
   OPEN  sdc          28 of 30 items passed, 3959 s

The clocks check's figures: clock-pin slew 54.6 ps (at most 60 at TT), the
latest register clock arrival 403.9 ps (scan_clk, shift, SS), skew 66.6 ps,
and port skew 29.9 ps. The two open sdc items are the port-link 'tool:' rows
of ``signoff/pending``: sign-off reads the link delays as inputs 284.3 to
830.3 ps and outputs -254.3 to 321.7 ps at SS, as on the seventh round's
top. The constrained check notes that the reset inputs are timed by
``set_max_delay`` alone, with no port budget.

Layout items
------------

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  ir           2 of 2 items passed, 3375 s
   PASS  macros       11 of 11 items passed, 4079 s
   OPEN  routing      5 of 6 items passed, 5096 s

Static drop is 1.48% on VSS (10.4 mV) and 1.33% on VDD (9.3 mV), against
2% at the top, with ideal supplies on the rails' 33 and 30 pin shapes on M9.
The routing check finds no open and no short among 51,366 signal nets, and
three spacing violations on M6 (``violations.txt``):

.. code-block:: text

   Metal Spacing/M6: core_clk_trunk_pair01_1_net and net37789 at 355.244 143.792 um
   Metal Spacing/M6: core_clk_trunk_pair01_1_net and net37789 at 419.000 143.216 um
   Metal Spacing/M6: fabric_clk_feed_2_net and scan_clk_trunk_root_net at 417.972 1.200 um

The fourth round's top had 84 such violations at the trunks; the fifth and
sixth rounds' routes removed them. A probe (``openroad``, not a check of the
repository) read the M6 wires of these four nets at the three places in the
databases of rounds 5 to 8. Each violation is a gap of 0.032 um between a
0.16 um trunk wire and another M6 wire, against the technology LEF's
0.072 um for wires wider than 0.033 um:

.. code-block:: text

   net                            M6 wire (x0 y0 x1 y1, um)                   first in
   core_clk_trunk_pair01_1_net    350.592 143.616 390.240 143.776             round 6
   net37789                       354.688 143.808 355.804 143.840             round 8
   core_clk_trunk_pair01_1_net    415.132 143.232 422.444 143.392             round 6
   net37789                       418.508 143.168 419.488 143.200             round 8
   scan_clk_trunk_root_net        417.724 1.024 422.752 1.184                 round 5
   fabric_clk_feed_2_net          416.860 1.216 418.220 1.376                 round 8

``net37789`` does not exist before round 8: it is one of the nets that the
round's ``repair_design`` made when it buffered four nets over the slew
limit. The seventh round's database has no M6 wire of
``fabric_clk_feed_2_net`` at that place. All three gaps were therefore laid
by the eighth round's detailed route, whose own check read 0 violations. The
sixth round, which routed the trunks together with their neighbours, left
none. Routing ``net37789`` and ``fabric_clk_feed_2_net`` again with the
trunks in the sixth round's manner is the mend. It was tried outside the
flow: ``flow/scripts/top_eco_reroute.tcl`` with ``flow/atu_top_eco6.cfg.tcl``
and 7 threads, on a copy of the eighth round's database in a scratch
folder. It stripped the 35 trunks and 401 nets beside them, both nets
above among them, and routed them (detailed route 42 minutes, peak 21.7 GB) to 0
violations by the router's count. A probe then measured every M6 and M7
gap between a trunk wire wider than 0.033 um and another net's wire on the
same layer: it finds the three violations above on the eighth round's
database (each pair from both sides), and none on the trial's. The probe
measures those gaps alone, not sign-off's rules. The trial is not a flow
round: it was not finished, extracted or judged by sign-off, and the top
in the build is the eighth round's. The violations stand in
``signoff/pending`` (``atu_top:routing``).

Decks
-----

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1046 s
   PASS  drc          3 of 3 items passed, 3128 s

The DRC deck ran on 499 of the die's 2,494 windows, which sign-off draws
(``--seed`` draws others), and found nothing in the rules that it judges.
143,649 markers lie in 18 rules that sign-off notes stock blocks break too,
and does not judge. ASAP7 has no LVS deck: sign-off traced the GDS's metal
and vias to the cells' pins, with the SRAMs taken as their LEF pins and the
partitions traced to their pins and not inside.

Hand-off views
--------------

``make views`` rebuilt the top's three timing views and its six hand-off SDC
files on this top; the partition's were unchanged and skipped. ``make
handoff-check`` then loaded each of the twelve SDC files in ``sta`` with the
hand-off netlist, SPEF and views and the kit's libraries alone. Every file
loads and times:

.. code-block:: text

   level     mode   corner   clocks  setup WNS  hold WNS
   atu_port  func   SS       2        52.9      10.5
   atu_top   func   SS       10       20.1      21.8
   atu_port  func   TT       2       175.7      11.9
   atu_top   func   TT       10      130.4      13.7
   atu_port  func   FF       2       227.1       4.9
   atu_top   func   FF       10      179.6       6.0
   atu_port  shift  SS       1       336.8      13.6
   atu_top   shift  SS       1       320.1       9.8
   atu_port  shift  TT       1       353.4      17.7
   atu_top   shift  TT       1       369.5       9.4
   atu_port  shift  FF       1       362.4       6.6
   atu_top   shift  FF       1       396.4       6.0

scan_clk skew across the hierarchy
----------------------------------

``make clock-targets`` on this top reads scan_clk skew across both levels
at 164.3 ps against 100 (TT, latest register). Its latency dumps give each
register's scan_clk arrival in shift mode, at the top with the partitions'
netlists and wires (flat) and in the partition alone. Their difference is
the arrival at each partition's ``scan_clk`` pin:

.. code-block:: text

   partition  registers  flat arrival (ps)   pin arrival, mean (ps)
   u_port0    1400       389.5 to 430.9       144.9
   u_port1    1400       390.2 to 431.7       145.6
   u_port2    1400       389.1 to 430.2       144.6
   u_port3    1400       408.2 to 451.6       163.7
   u_port4    1400       406.0 to 449.6       161.5
   u_port5    1400       393.4 to 435.7       148.9
   u_port6    1400       384.9 to 425.8       140.3
   u_port7    1400       387.2 to 428.4       142.6
   top        5947       287.2 to 341.6

The legs of the scan_clk trunk to ``u_port3`` and ``u_port4`` run 32.0 and
35.0 um on M4, where the other legs run under 3 um (the same probe, on the
eighth round's database), which accounts for their 20 ps. Inside the
partition, scan_clk reaches its registers at 237.0 to 271.9 ps. A probe's
clock path at TT in shift mode to ``u_utlb.valid[2]`` (the routed
partition, its SPEF) shows where (the hold check's capture path, late
arrivals): scan_clk passes two ``BUFx12`` on its way to the pclk mux, and
leaves the mux at 95.1 ps, against 46.1 ps for ``pclk`` in the functional
mode. Three balancing buffers of the pclk tree's ungated branch then take
60.6 ps ahead of its register tree, and the register takes the edge at
289.7 ps (240.7 ps in the functional mode).

The top's own registers may take scan_clk no later than 350 ps (insertion
within a level); their spread is 54.4 ps. Skew of 100 ps would need every
partition register at no more than about 387 ps, so each partition pin at
about 115 ps with the partition as it is. The top alone cannot reach that
with its trunk, whose pins arrive at 140 ps at best. The miss needs the
partition's clock tree laid out again (shorter scan_clk and pclk paths),
then the top; neither was done. The row ``clock_targets_atu_top`` in
``signoff/pending`` gives these figures.

Not run
-------

- A whole ``signoff run`` of the top, which alone gives a verdict and checks
  ``levels``, ``goals``, ``faults``, ``rebuilt`` and ``record``. The groups
  above ran with ``--only``, so each verdict reads SIGNOFF PARTIAL.
- The function group on this top (``lock``, ``design``, ``bench``,
  ``coverage``, ``mutants``): ``make ci`` runs it on each commit, on the RTL
  alone.
- The own checks were not run again: the layout is the one they ran on in
  the record named above.
