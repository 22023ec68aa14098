cluster-place-1 and cluster-place-2
===================================

The top was synthesized with the tiles and SRAMs as black boxes and placed in a
die of one row of sixteen R0 tiles, with each tile's two SRAMs north of it,
one mirrored so that both pin edges face the column channel between them.

Two synthesis faults were found in the first placements and fixed before
cluster-place-1. Flat synthesis merged equal registers across columns, so one
flop drove the reset of all sixteen tiles and end tiles shared distribution
registers (-302 ps). Each ``gsa_column`` and ``gsa_row_stage`` is now kept as a
module of its own. The stock adder map built a 16-bit counter as a ripple
chain (-99 ps), and the adder map is now empty, as in the tile.

cluster-place-1, on a tile estimated at 60.0 x 105.0 um, missed setup by
15.5 ps on eight paths, all from ``u_tile[15]`` scan outputs across about
500 um to the ports at the north centre. The RTL connects those outputs
straight to the ports until the top's own flops are stitched onto the chain
ends. cluster-place-2 used views written from the placed tile and met setup by
178 ps, with the die 1,093.7 x 180 um because it follows the real tile width
(61.5 um) and keeps about 16 um of cell rows at each end of the row.

.. code-block:: text

   die 1093.70 x 180.00 um
   standard cells 24980, 3393 um2; macros 126894 um2
   clk worst setup slack 178.0 ps
   host_clk worst setup slack 441.3 ps

``signoff run signoff/gsa_cluster.toml --early`` gave SIGNOFF PARTIAL on the
synthesized netlist and on the placed database. The floorplan check passed,
and failed as intended on a copy with ``u_tile[5]`` moved 8 um.

.. image:: images/cluster_placed.png
   :width: 600
