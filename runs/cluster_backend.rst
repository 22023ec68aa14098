cluster-cts-1 and cluster-grt-1
===============================

The top's own flops were swapped for scan flops after the floorplan, with the
synchronizers kept as plain flops, and stitched after global placement into
chains 0 to 7 behind tile 15 (614 or 615 flops each) and chain 8 on
``host_clk`` (630 flops). The tile was represented by views of its placed
database with the planned tile latency as an ideal latency (250, 185 and 140
ps at SS, TT and FF; the TT and FF values are scaled estimates, not
measurements).

The clock tree is a balanced binary trunk in the control band with one tap a
column. Each tap drives a BUFx24 at the tile's clock pin and a nine-stage
delay line into the column's own tree, and the clock gates leave the delay
line five stages early. Three trees were tried. Sixteen column trees behind
six to ten delay stages put the column registers 237 ps apart at SS, with the
gated registers 110 to 190 ps after the free ones, and hold repair was stopped
at 4,425 endpoints. One builder's tree for every register spread them by
372 ps. The third, with the early gate taps, was kept.

.. code-block:: text

   tile clock pins   556 / 353 ps mean (SS / FF), spread 2.3 / 1.9 ps
   top registers     772 / 443 ps mean, spread 116 / 77 ps
   SRAM clock pins   797 / 463 ps mean, spread 136 / 114 ps
   after global route: tile clock pins 581 / 383 ps, spread 26.0 / 19.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree and repair
     - after global route
   * - SS setup WNS
     - -58.9 ps, one endpoint
     - -7.6 ps, one endpoint
   * - SS hold WNS
     - +20.1 ps
     - +22.8 ps
   * - FF setup WNS
     - +227.1 ps
     - +216.7 ps
   * - FF hold WNS
     - +0.5 ps
     - +8.4 ps
   * - overflow
     - 
     - 0
   * - hold buffers
     - 6,105
     - about 7,200

The one setup failure is the scan input of chain 0's first flop, fed from tile
15 across the whole row. The flow leaves ``scan_en`` free and so times that
path at 1 GHz, while sign-off times it only in the shift mode at 100 MHz. The
nearest functional paths have +2.3 and +2.6 ps at SS after global route.

The clock misses its plan. The trunk alone takes about 445 ps at SS on M5, so
the tile pins are reached at 581 ps against 345 ps planned, and the spread
between tile pins grew to 26 ps at SS after global route against 20 ps. With
the tile's own 250 ps, the cluster would reach about 830 ps against the limit
of 595 ps. The trunk must move to M6 and M7 with wider wires and fewer
repeater stages, as the plan assumed (0.5 ps/um), and the column delay lines
must shrink with it. Detailed routing was started on this database but had
not finished when this record was written, so no routed figures, DRC count or
GDS exist for the top.

.. image:: images/cluster_grt.png
   :width: 600
