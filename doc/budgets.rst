Partition port budgets
======================

The partition ``atu_port`` is timed alone, with the top's share of every
boundary path written into its constraints as input and output delay. This
page derives those delays. You need them when you change the partition's
ports or clocks, and the top must meet the complementary share on its side.
Every delay counts from the mean clock arrival at the partition's port
registers, as the top's budgets do.

Port link on ``pclk``
---------------------

A port link has a 1,280 ps cycle. The transport pipe takes 576 ps outside the
block, and setup uncertainty takes 3% of the period (38.4 ps), which leaves
666 ps inside ``atu_top``. The top's port buffer and the short wire from its
north edge to the partition's pins take about 60 ps of that. The partition's
constraints therefore carry 576 + 60 = 636 ps outside its pins, which leaves
1,280 - 636 - 38.4 = 605.6 ps from a pin to the first or last flop inside it.

Port links at the top
---------------------

The top's constraints give each port link the specification's 576 ps outside
the block, counted from the mean ``pclk<k>`` arrival at the port registers,
which all lie in ``u_port<k>``. Timed on the partitions' views, the top holds
no register on ``pclk<k>``, and sign-off's ``at_mean_arrival`` then returns
the clock alone, which counts from the edge at the pin, while each view's
arcs carry the partition's own clock tree. Counted from the pin, the links'
30 ps minimum input delay asked for hold cells worth the whole tree (about
300 ps at SS) on every link input, and flat timing, which counts from the
registers, then failed setup on the same paths by up to 263 ps (sign-off
record "Finish and sign-off of the top's third pass").

Each view's stage therefore measures the mean ``pclk`` arrival at the
partition's registers at its corner, as sign-off measures a budget's
reference, and writes it beside the view (``atu_port_CORNER_pclk.tcl``). The
top's constraints move the link budgets by that mean, M:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay from the ``pclk<k>`` pin, max / min (ps)
     - Output delay from the ``pclk<k>`` pin, max / min (ps)
   * - ``port<k>_req_*`` inputs, ``port<k>_rsp_*`` outputs
     - 576 + M / 30 + M
     - 576 - M / 0 - M

A session with only one corner's view, as every sign-off session, takes that
corner's mean; a flow session with the slow and the fast view takes the slow
one's, which is exact for setup at SS and leaves the inputs' hold at FF to the
partition's own closure against 30 ps from its mean. In flat timing the
partitions are netlists, ``at_mean_arrival`` finds their registers, and the
budgets stand as written. Sign-off's ``sdc`` check compares the delays as
written with the specification's, so the moved link delays stand in the
pending list with this reason.

Core-side ports on ``core_clk``
-------------------------------

The miss, fill and acknowledge ports are registered at both ends. Of the
1,000 ps cycle, 970 ps remain after 30 ps of setup uncertainty. The top's side
crosses up to 300 um of wire to the arbiter or from the fill bus, so it gets
60% (582 ps), and the partition's side, one flop and its wire to the pin,
gets 40% (388 ps).

Budgets in the constraints
--------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
     - Left inside the partition (ps)
   * - ``req_*``, ``rsp_*``
     - ``pclk``
     - 636 / 30
     - 636 / 0
     - 605.6
   * - ``miss_*``, ``fill_*``, ``inv_ack``
     - ``core_clk``
     - 582 / 30
     - 582 / 0
     - 388
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 5,000 / 30
     - 5,000 / 0
     - 4,700

The minimum input delay of 30 ps is the specification's for every input, and
it is not raised by the top's buffer, so hold is checked against the fastest
arrival. Outputs are held to a minimum output delay of 0 ps.

In the shift mode every port is timed against ``scan_clk`` with the same
delays, because the top also shifts on ``scan_clk``. The scan ports are
half a scan cycle on each side, since each chain segment ends in a lockup
latch that passes data on the falling edge.

Asynchronous inputs and crossings
---------------------------------

The resets ``prst_n`` and ``core_rst_n`` enter reset synchronizers. They get
no input delay and no hold check, and their path to the synchronizers is
bounded by the partition's share of their domain's cycle: 606 ps for
``prst_n`` and 388 ps for ``core_rst_n``, counted without clock latency.

Paths between ``pclk`` and ``core_clk`` run only through the Gray-pointer
FIFOs and their synchronizers. Each direction is bounded to one ``core_clk``
period (1,000 ps) without clock latency, so that a pointer's bits and the
word that it announces arrive within one cycle of the faster clock. They have
no hold check, because the synchronizers decide when the word is read.
