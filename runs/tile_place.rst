tile-place-1 and tile-place-2
=============================

The tile was synthesized at full size (``LANES`` 8) with an empty adder map,
``-noabc`` and LVT logic, every flop swapped for its scan twin after the
floorplan and stitched into eight chains after global placement. The core was
sized from the first synthesis: 3,190 um2 of cells grown 15% for scan, tree and
repair, plus taps, at 60%, gives 6,170 um2, laid out 59.35 x 103.95 um inside a
61.506 x 106.11 um die.

The lane count was set at the first synthesis. A trial synthesis in Yosys
with ABC's delay script gave 15,729 cells at 4 lanes, 26,288 at 8 and 37,808
at 12, so 8 lanes stand nearest the 24,000 estimate and stay.

The first placement met setup by 11.1 ps. Its worst path ran from the line
pointer into the banked bias file. The tile RTL was still being written, and
tile-place-1 ran on a state of it that was never committed. The second
placement, on the committed RTL, met setup by 49.9 ps. Its worst register path
is the bias read, from the pointer through four placement buffers of fanout
24 to 65, at +115.8 ps. The worst paths of
tile-place-2 are the halo outputs, because the spin register's flop has only
QN and an INVx1 of fanout four drives the port buffer.

.. code-block:: text

   kind          cells        um2
   flop           2762     1006.7
   logic         19407     2103.1
   tap            1157       33.7
   total         27090     3392.4
   core 6169.0 um2, utilization 55.0%
   Vt L    23097 cells, 89.1%
   Vt R     2836 cells, 10.9%
   worst slack max 49.9
   worst slack min -83.1

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-place-1
     - tile-place-2
   * - worst setup slack (ps)
     - +11.1
     - +49.9
   * - cells, taps included
     - 26,690
     - 27,090
   * - utilization
     - 54.7%
     - 55.0%
   * - SLVT share
     - 0%
     - 0%

``signoff run signoff/gsa_tile.toml --early`` on the placed database of
tile-place-2 gave SIGNOFF PARTIAL with lock, placement (taps), exceptions,
constrained and sdc passing in both modes. The floorplan check passed, and
failed as intended on a copy with one east halo pin moved by 0.096 um.
Hold was not repaired, since clocks are ideal before the tree.

tile-place-3 is the placement that CI made from a clean clone of commit
f24e20c, after the lane pipeline gate was split in five. It met setup by
48.2 ps with 27,113 cells (46 clock gates), the same figures as the
back-end run's own placement of that RTL.

.. image:: images/tile_placed.png
   :width: 240
