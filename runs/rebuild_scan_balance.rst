Rebuild with the partition's scan clock balanced at its muxes
=============================================================

The machine that held every earlier result was replaced, so both levels
were built again from a clean ``build/``. Three changes went in before the
partition's clock tree, each judged at that stage.

Thread counts
-------------

Each level's tools now run at a thread count fixed in ``flow/Makefile.flow``
(8 for the partition, 7 for the top) and hashed with each stage, and
``make signoff-build`` builds both levels as two jobs, so that the
partition's detailed routing and the top's stages share the 15 cores and a
rebuild repeats a run exactly.

Link-input hold inside the partition (withdrawn)
------------------------------------------------

The top holds most of its hold buffers on the port-link inputs, because the
port clocks drive no register of the top and its link inputs count from the
clock's edge at the pin, while the partition's view asks for the partition's
own insertion as hold there. The clock tree stage was run with a flow-only
budget that held the link inputs 20 ps after the edge at the partition's
``pclk`` pin (a virtual clock), so that the partition would pad them itself.

.. code-block:: text

   link_hold_budget: 132 port-link inputs held 20 ps after the pclk pin's edge
   worst slack min -306.7
   [INFO RSZ-0046] Found 1643 endpoints with hold violations.
       final |       1 |      21 |            0 |    +6.0% | -88.085 | -3682.964 | rsp_pa[9]$_DFFE_PP_/D
   tns max -8952.6
   wns max -132.4

Hold repair padded each queue-entry flop of a port apart (each link input
reaches four entries), grew the cell area by 6% and broke setup by 132 ps.
A second session put one chain of ``HB4xp67`` cells behind each port pin
instead, one cell a round. A chain cell took 106 ps at SS on the setup path
(fall, 52 ps input slew) for about a third of that at FF, so the FF hold
need (about 166 ps on ``req_va[60]``) could not be met inside the 330 to
470 ps of setup slack on those ports; after five rounds all 132 ports were
still short. The budget was taken out again, and the link inputs stay
padded at the top.

LVT clock muxes
---------------

The RTL's clock muxes name the kit's RVT ``AO22x2``; the pclk mux took
59.8 ps of the 335.6 ps path to a ``pclk`` register at SS. The clock tree
stage now swaps both muxes to LVT. On the stitched partition the latest
``pclk`` register moved from 353.8 to 335.7 ps at SS, and the stage's hold
repair inserted 1,402 buffers against 1,431.

Scan clock balanced at the muxes
--------------------------------

``scan_clk`` reaches each domain's registers through that domain's mux, and
the ``pclk`` tree is deeper. The stage used to delay the ``core_clk`` root
until both domains' mean latencies met, which put five ``BUFx4`` cells
(120 ps at SS) in front of every ``core_clk`` register, and the top then
delayed its own registers to meet them. The stage now delays the scan input
of the ``core_clk`` mux instead, measuring ``scan_clk`` at each domain's
registers:

.. code-block:: text

   cts: scan_clk reaches pclk registers 67.4 ps after core_clk registers at SS
   cts: scan_clk reaches pclk registers 42.8 ps after core_clk registers at SS
   cts: scan_clk reaches pclk registers 18.7 ps after core_clk registers at SS
   cts: scan_clk reaches pclk registers -5.5 ps after core_clk registers at SS

In a session that stopped after the balance, the ``core_clk`` registers sat
at 95.1 to 224.0 ps at SS (mean 199.6), against 158.7 to 344.1 ps with the
delayed root; ``pclk`` stayed at 295.2 and ``scan_clk`` at 366.0 ps mean.
The top's clock tree stage now reads the partition's own ``core_clk``
insertion from the ``min`` and ``max_clock_tree_path`` arcs of its slow view
(294.5 ps on the view of the delayed root), where it had a fixed 312.9 ps.
