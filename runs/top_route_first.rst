First route of the top
======================

The top's clock-tree database (Top clock tree with partition trunks) was
routed with the partition's clock-tree views, six threads for global
routing and repair and twelve for detailed routing.

Global route
------------

Global routing needed its extra iterations but ended without overflow:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2             4964566        876083           17.65%             0 /  0 /  0
   M4             4604465        579784           12.59%             0 /  0 /  0
   M6             4628457        408462            8.83%             0 /  0 /  0
   Total         30758537       2342884            7.62%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1451250 um

On global-route wires the top first read -102.6 ps of setup (TNS
-12.4 ns) and -26.9 ps of hold. Repair left setup at +10.2 ps at SS and
hold at -3.8 ps at FF, from ``dma_in_data[50]`` into the pass-through's
east stage, after 21 more hold buffers.

Detailed route
--------------

The stage's detailed route stopped at once:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers are already set when the stage opens its database, so the
options were dropped. The stage was split into a global-route stage, which
ends with ``7_grt.odb``, and a detailed-route stage, so that the global
route did not have to run again. The detailed route then ran from the saved
global route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20529.     (first pass, 33 minutes)

Its later passes had not finished when this record was written, so the top
has no routed database, and no ECO, finish, GDS or sign-off run. The first
pass left 1.7 times the partition's first-pass violations (12,049), on a
die with a third of the partition's M2 usage. Where they lie has not been
read; the hold-buffer groups at the partitions' link pins are the first
place to look.
