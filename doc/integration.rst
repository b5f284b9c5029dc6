moated-ATU integration notes
============================

moated-ATU is delivered as one hard macro, ``atu_top``, with its eight port
partitions and ten SRAMs inside. You connect it to the host interface (AXI4
read port, invalidation queue, DMA write bus), to the eight port transport
pipes, to the AHB-Lite fabric and to the test controller. The signals,
messages and registers are specified in the moated-ATU interface, and the
floorplan, clocking and power grid in the moated-ATU plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - You provide
   * - ``core_clk``
     - 1.0 GHz
     - The host-interface PLL output
   * - ``fabric_clk``
     - 500 MHz
     - ``core_clk`` divided by two from the same PLL, rising edges aligned
       with ``core_clk`` at the block's pins
   * - ``pclk0`` to ``pclk7``
     - 781.25 MHz
     - Port k's MAC clock, asynchronous to ``core_clk`` and to the other
       ports
   * - ``scan_clk``
     - 100 MHz
     - The scan clock from the test pin

The block times ``core_clk`` and ``fabric_clk`` as one synchronous pair and
samples registers across them without a synchronizer, so they must come
from one source with aligned rising edges. Its constraints create both
clocks at time zero on their pins and so assume no skew between the two
pins. Skew that you add there comes out of the setup and hold margins of the
paths between the two domains, and the block must be timed again with it. The port links are timed on ``pclk<k>``, and each port's
transport pipe must run on the same clock.

Every clock must run while its reset is asserted, and every reset must be
held low for at least 32 ns, as the moated-ATU interface, section Clocks and
resets, requires. A stopped ``pclk<k>`` holds every invalidation completion
until it runs again. Assertion reaches the logic on the second edge of its clock
after the pin falls, and release on the fourth edge after the pin rises. A
crossing between two domains clears its pointers only after 8 cycles of each
side's clock in reset.

Resets
------

``core_rst_n``, ``fabric_rst_n`` and ``prst_n0`` to ``prst_n7`` are active low
and may be asserted asynchronously. Each is synchronized inside the block,
and any of them can be pulsed alone while the rest of the block runs.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect that you see
   * - ``prst_n<k>``
     - Port k loses the requests it holds without a response and holds
       ``port<k>_req_ready`` low. The other ports, the invalidation queue
       and the AXI port keep running, and an invalidation in progress still
       completes.
   * - ``core_rst_n``
     - Every port holds ``req_ready`` low until its core side is up again,
       then answers the requests it already accepted. AXI reads in flight
       are forgotten. An accepted invalidation without a completion is lost
       and must be reissued. After release the block clears its caches for
       256 ``core_clk`` cycles (``STATUS.sweeping``) before it serves a miss.
   * - ``fabric_rst_n``
     - The registers return to their reset values, so ``CTRL.enable`` is 0
       and every miss is answered with ``DISABLED`` until software writes it
       again. Cached entries stay valid.

The full outcome of each reset is given in the moated-ATU interface, section
Clocks and resets.

AXI read path
~~~~~~~~~~~~~

AXI requires both ends of a link to be reset together. ``core_rst_n`` must
therefore also reset the host interface's AXI read path that serves
``axi_*``. After ``core_rst_n`` the block starts again from read ID 0, and read
data that the host interface still returns for a read issued before the
reset would be taken as the answer to a new read.

Port budgets
------------

The block's constraints assume the following budgets outside it, counted
from the mean arrival of the clock at the block's port registers, so your
flops on these paths must be clocked in balance with them. The minimum input
delay is 30 ps on every input.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay outside the block
   * - ``port<k>_req_*``, ``port<k>_rsp_*``
     - ``pclk<k>``
     - 576 ps
   * - ``axi_*``, ``inv_*``
     - ``core_clk``
     - 500 ps
   * - ``ahb_*``
     - ``fabric_clk``
     - 1,100 ps
   * - ``dma_in_*``, ``dma_out_*``
     - ``core_clk``
     - 500 ps

The port registers of link k lie in the partition ``u_port<k>``, behind
its own ``pclk`` tree, so the link budgets count from their mean arrival, not
from the edge at the ``pclk<k>`` pin.

The hand-off gives each level's constraints as one file a mode and corner,
``<level>_<mode>_<corner>.sdc``, for the modes ``func`` and ``shift`` and the
corners ``slow``, ``typical`` and ``fast``. The functional mode holds
``scan_mode`` and ``scan_en`` at 0 and the shift mode holds both at 1. Each
file is plain SDC with every budget resolved for its corner. The top's link
delays are already moved by the partition's mean ``pclk`` arrival at that
corner, and the clock references name registers of the hand-off netlist. Load
the file of the mode and corner that you time, with that corner's kit
libraries and, at the top, the partition's hand-off Liberty of the same
corner.

Every handshake output comes from a flop, and no path runs from an input
port to an output port, so no combinational loop can form through the block.

Port links
----------

The transport pipe must never make ``port<k>_rsp_ready`` depend on an
invalidation completion. The completion waits for every partition's
acknowledge, and a partition acknowledges only after the responses it has
already formed have left through ``rsp_ready``, so such a dependency
deadlocks the block. A port that holds ``rsp_ready`` low delays the
completion but stops no other port, because miss grants resume before the
completion.

Power
-----

The top's grid is fed from an assumed flip-chip bump grid. The bumps are
pads of 16 x 16 um on a 40 um pitch in both directions, in columns that
alternate between VDD and VSS, so each net has a column every 80 um. The
first column and row are 20 um in from the block's west and south edges. Each
column lies over an M9 strap of its own net, and every pad lands on that
strap. The top's IR analysis takes its supply sources at the M9 strap
points under the centre of each pad, and the top holds 2% of the 3% static
drop budget from those points to the partition pins. If your package has a
different bump pitch or pad size, the top's grid and its IR result must be
redone with your bump map.

The block's supply pins are its M9 straps. M8 and M9 carry only power and
signals route on M7 and below, so no signal of yours may route over the
block on M8 or M9.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - ``port<k>_req_*``, ``pclk<k>``, ``prst_n<k>`` and ``port<k>_rsp_*``,
       above partition k in that order from west to east, port 0 at the
       west end
   * - South, west end
     - ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``, then ``scan_in``,
       ``scan_out``, ``scan_en`` and ``scan_mode``
   * - South, west of the centre
     - ``inv_*``
   * - South, centre
     - ``core_clk``, ``core_rst_n``, ``scan_clk``
   * - South, east of the centre
     - ``axi_*``
   * - West
     - ``dma_in_data``, ``dma_in_ctrl``
   * - East
     - ``dma_out_data``, ``dma_out_ctrl``

The DMA write bus enters on the west edge and leaves on the east edge
exactly two ``core_clk`` cycles later. It has no reset, so its output is
unknown until two cycles after ``core_clk`` starts.

Scan
----

The block has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``, each
through the top and all eight partitions. Scan shift runs on ``scan_clk``
with ``scan_mode`` and ``scan_en`` both 1. In functional operation you must
hold ``scan_mode`` and ``scan_en`` at 0. ``scan_mode`` selects ``scan_clk``
at every clock root, so it must be static and never change while the
functional clocks are running into the block. Every scan flop inverts the
data that it shifts, so a pattern leaves chain i inverted once for every
flop in the chain.
