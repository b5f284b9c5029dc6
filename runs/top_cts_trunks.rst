Top clock tree with partition trunks
====================================

The second floorplan's clock tree (Second top floorplan and clock tree)
missed setup by 212 ps from the partitions to the arbiter, and its stage
report put the partitions' ``core_clk`` pins at 448 to 466 ps at SS. This
run found three causes and built the tree again from the same stitched
placement, with the partition's clock-tree views and six threads.

Causes
------

A probe session printed the arrival at each cell of the ``core_clk`` path
at SS:

.. code-block:: text

   u_core_clock_mux.u_mux/A1        235.4 ps   (mux at 418.0, 80.5 um)
   clone_1_u_core_clock_mux.u_mux   at  99.8, 128.0 um
   clone_2_u_core_clock_mux.u_mux   at 739.2, 127.4 um
   core_clk_trunk_half0_1/Y         360.6 ps
   core_clk_trunk_half0_2/Y         382.4 ps   (37.5 um further)
   core_clk_trunk_u_port0_2/Y       514.8 ps

- The tree builder clones a clock mux for each distant group of its sinks
  and moves the mux and each clone to the middle of its group. The
  ``core_clk`` pin then drove about 1 mm of unbuffered wire to the mux and
  two clones, 235 ps before the mux. The muxes are now fixed in place
  beside their pins before the tree is built, so no clone is made.
- The same cloning explains the earlier balancing loop's 750 ps overshoot:
  its delay cells went ahead of the original ``fabric_clk`` mux, which
  drove 12 of the 193 registers, while a clone drove the other 181. The
  arrivals read inside the stage were right.
- The first trunk had four buffers and nets of up to 260 um. Clock wire
  costs about 1 ps/um at SS without repeaters. The partition pins are now
  driven by an H-tree of BUFx16f repeaters at most 90 um apart: from the
  mux to the strip above the SRAMs on the centre line, to the middle of
  each half of the row, of each pair and to each pin. Repeaters 37.5 um
  apart took 22 ps a stage.

Balance
-------

With the mux fixed and the H-tree, the partition pins read 297 ps and the
top's registers 337.6 ps at SS, so the partitions' registers (pin plus the
routed partition's own 312.9 ps) came 270 ps after the top's. A chain of
BUFx2 cells after each mux now delays the top's trees, with the partition
trunk ahead of the core chain: 19 buffers took ``core_clk`` to 616.2 ps
(target 611.4 ps) and 31 took ``fabric_clk`` to 659.9 ps (target
634.3 ps). The first fabric chain stood ahead of its mux, off the
``scan_clk`` path, and scan paths from AHB registers into the core then
missed hold by up to 445 ps. The chain now follows the mux.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Second floorplan
     - This run
   * - Setup after repair
     - -212.1 ps
     - +10.6 ps (repair's own figure)
   * - Hold after repair
     - -161.3 ps after 85 buffers
     - +0.6 ps after 10,646 buffers
   * - ``core_clk`` registers, mean and spread
     - 461.5 ps, 90.6 ps
     - 631.9 ps, 123.4 ps
   * - ``fabric_clk`` registers, mean
     - about 270 ps
     - 675.5 ps
   * - Partition ``core_clk`` pins
     - 448 to 466 ps (report)
     - 252.9 to 274.3 ps
   * - SRAM clock advance (target 30 to 40 ps)
     - -70 to +63 ps
     - -41.6 to +31.5 ps

Most of the hold buffers sit on the port-link inputs. The top has no
register on ``pclk0`` to ``pclk7``, so each link input's budget counts from
the clock's edge, while the partition's view asks for 231 ps of hold at
``req_va`` at SS (its own insertion less its input path). Before repair a
link input missed by 131.7 ps at SS. The top's insertion now misses the
350 ps target by 282 ps, and its spread misses 80 ps, to keep the two
levels within 100 ps of each other. The stage report still shows 215 ps of
excess slew on the ``scan_mode`` net at the moved mux, left to the routing
stage's repair. Hold-buffer area against the 10% budget has not been
measured on this database.
