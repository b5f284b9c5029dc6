Routed 32-entry partition
=========================

The stitched partition with UTLB_ENTRIES 32 (from Clock tree of the 32-entry
partition) was routed, finished and streamed with eight threads, and went
through ``signoff run signoff/atu_port.toml``.

Detailed routing took 165 minutes. The first three passes each took 25 to
40 minutes, because M2 and M3 carry half their capacity after global routing
(48% and 53%) while M4 and M5 carry 21% and 17%:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12049.
   [INFO DRT-0199]   Number of violations = 2130.
   [INFO DRT-0199]   Number of violations = 1429.
   [INFO DRT-0199]   Number of violations = 69.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

The ECO stage found nothing to repair in either mode with its own
constraints (shift hold +8.3 ps at its 5 ps margin). Sign-off then failed
only on hold in the shift mode, apart from four pending rows that no longer
failed:

.. code-block:: text

   fail hold/shift/SS: -0.03258 ns, fill_data[4] to fill_write_data[4]$_DFF_P_/D;
        192 of 14633 endpoints miss
   fail hold/shift/TT: -0.022812 ns
   fail hold/shift/FF: -0.014383 ns

In the shift mode every port budget counts from one ``scan_clk`` register.
Sign-off took ``u_miss_fifo.storage[1][34]``, on the ``pclk`` tree, whose
clock arrives at 330.7 ps at SS, while ``fill_write_data`` sits on the gated
``core_clk`` tree at 427.9 ps. The ECO's session, with both corners loaded,
had counted from a later register. The shift repair now keeps 45 ps of hold
margin. Its rerun inserted 211 hold buffers on 2,650 endpoints, but it
changed 4,335 cells and so stripped 5,919 nets, which the router then took
as a new route of the whole block. The first detailed route stopped on
DRT-1231 at ``u_key_cache.entry_length[3][0]/SE``, and the stage repeated
the repair with that cell's wires stripped too. The repeat had 2,770
violations after its first pass and was still in its second when this
record was written, so every figure below is from the database before it.
The 4,335 changed cells were later found to be all new (Shift-mode ECO of
the 32-entry partition), and that record also gives the real cause of the
shift-mode miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, worst over modes and corners (sign-off)
     - +18.9 ps
   * - Hold at SS (sign-off)
     - func met; shift -32.6 ps (192 endpoints)
   * - Hold at TT (own report)
     - func +1.1 ps, shift -27.3 ps
   * - Hold buffers
     - 1,584 cells, 115.5 um2, 2.42% of the cell area (budget 8%)
   * - SLVT
     - 0.9% of cells
   * - Utilization
     - 60.0% (58% target)
   * - Clock insertion at SS, mean
     - ``pclk`` 290.2 ps, ``core_clk`` 312.9 ps, ``scan_clk`` 358.2 ps
   * - Clock spread at SS
     - ``pclk`` 50.2 ps, ``core_clk`` 64.9 ps, ``scan_clk`` 108.9 ps
   * - Power, sign-off
     - 3.74 mW
   * - DRC, LVS
     - pass (36 of 91 windows drawn; 14,137 markers in rules that stock
       blocks also break)

Passed in sign-off: lock, placement, size, grid, design, parasitics,
electrical, corners, equiv, lvs, routing, crossings, bench, coverage,
clocks, constrained, exceptions, sdc, power, ir, drc, gatesim, rtl and
mutants. The project's own scan shift ran through all eight chains of the
top's stitched netlist with this partition's final netlist and passed.

.. image:: pictures/port_route_32.png
