cluster-clock-1 to cluster-clock-3
==================================

The top's clock reached the tile pins at 581 ps at SS in cluster-grt-1, against
345 ps planned, and its own registers arrived 565 to 691 ps, about 100 ps after
the tile registers. These runs rebuilt the trunk and the column trees on the
placed top, with tile views of the tile's clock-tree database (clock pin
13.2 fF, clock tree paths 151 to 261 ps at SS). Figures before global routing
are estimates with M6 clock wires.

Trunk
-----

A walk back from the clock pin of ``u_tile[0]`` showed where the time went. With
the stand-in view of the placed tile, whose clock pin loads 259 fF, the BUFx24
at the pin took 111 ps. The trunk stages took 34 to 64 ps each, one for each
branch of the binary tree.

.. code-block:: text

   trunk buffer        pin buffer     tile pins at SS (estimate)
   BUFx12f RVT, M5     BUFx24 LVT     525 to 528 ps   (259 fF view)
   BUFx12f RVT, M6     BUFx24 LVT     487 to 489 ps   (259 fF view)
   BUFx16f LVT, M6     BUFx24 LVT     408 to 410 ps   (259 fF view)
   BUFx16f LVT, M6     BUFx24 LVT     329 to 334 ps
   BUFx16f LVT, M6     none           320 to 326 ps
   BUFx24 LVT, M6      none           339 to 345 ps
   BUFx24 SLVT, M6     none           298 to 304 ps
   BUFx16f SLVT, M6    none           278 to 283 ps

The LVT trunk with a pin buffer (cluster-clock-2) reached the tile pins at 353
to 375 ps after global routing, 33 ps over its estimate, which leaves too little
for the tile's 246 ps within the cluster's 595 ps. The trunk is now SLVT BUFx16f
with the tile pins on the taps, and the clock nets that drive no register route
on M6 and M7 (``set_routing_layers -clock`` before global routing) in place of
the platform's M4 to M7. SLVT stays out of synthesis.

Column trees
------------

Each column's registers and SRAMs hang on a tree of the tree builder's behind a
short delay line from the tap. The builder balances neither the clock gates'
trees against the free registers nor the columns against each other, so the
gated registers ran 37 ps ahead of the free ones on average and groups spread
over 125 ps. The delay line is now three stages with the clock gates on the tap,
so that every group starts early. ``clock_balance.tcl`` then pads each clock
gate and each column tree with BUFx2 cells until its registers' mean arrival
reaches the middle of the tile registers' arrivals, the tile pins' mean plus the
middle of the views' clock tree paths (538 ps at SS in cluster-clock-3).

.. list-table::
   :header-rows: 1

   * - Run
     - Tile pins SS (ps)
     - Top registers SS (ps)
     - Top registers FF (ps)
     - Hold buffers
   * - cluster-grt-1 (trunk on M5)
     - 581, spread 26.0
     - 565 to 691
     - 
     - about 7,200
   * - cluster-clock-1 (LVT trunk, nine stages)
     - 330, spread 1.7
     - 565 to 691, mean 650
     - 337 to 420
     - 3,385
   * - cluster-clock-2 (six stages)
     - 330, spread 1.7
     - 522 to 647, mean 594
     - 315 to 398
     - not run
   * - cluster-clock-3 (three stages, padded)
     - 332, spread 4.7
     - 487 to 590, mean 532
     - 300 to 371
     - 4,986
   * - cluster-clock-3 after global route
     - 353 to 375, spread 21.2
     - 517 to 621, mean 569
     - 330 to 399
     - 

Most hold buffers sit on the SRAM inputs, whose 50 ps hold time at every
corner the kit's model states. Global route of cluster-clock-3 ended without
overflow after 18.6 minutes of extra iterations. Its setup misses after global
route are scan paths only (``scan_in`` of tile 0 and the chain's first top
flop), which the flow times at 1 GHz because it leaves ``scan_en`` free. The
repair after global route inserted hundreds of buffers on one such scan input
without gain, so it is now bounded at 500 iterations.

Detailed route stopped, and the top rebuilt on the tile's hand-off views
------------------------------------------------------------------------

cluster-route-1 started detailed routing on the global route of cluster-grt-2
(commit 0f7c294) on 8 threads. After 26 minutes its first pass stood at 40%
with 3,685 markers, which put the whole route well past an hour. It was
stopped when the stage report of that global route, read with the tile's new
hand-off views, showed functional setup misses into the tiles:

.. code-block:: text

   u_tile[7]/cfg_data[13] (gsa_tile)     917.09 1016.98  -99.89 (VIOLATED)
   u_tile[6]/cfg_data[13] (gsa_tile)     930.64 1019.04  -88.40 (VIOLATED)
   u_tile[6]/cfg_data[30] (gsa_tile)     919.74  984.36  -64.62 (VIOLATED)

The path from ``g_pair[3].u_row_stage/bus_data_out[13]`` ran through eight
BUFx2 hold buffers (248 ps). Hold repair had put them there against the
stand-in views of the tile, which overstated the hold requirement of the
column inputs by up to 117 ps and understated their setup requirement by up to
258 ps. The top's tree and repair were therefore run again from placement on
the hand-off views (cluster-cts-4). The balance target became 466.5 ps at SS,
from clock tree paths of 148 to 229 ps.

.. code-block:: text

   registers,slow            4941 pins  min  446.2  mean  492.3  max  584.3  spread 138.1 ps
   sram_pins,slow              32 pins  min  476.0  mean  505.6  max  604.2  spread 128.3 ps
   tile_pins,slow              16 pins  min  275.1  mean  277.8  max  280.6  spread   5.5 ps

Repair after the tree left five setup misses, all on scan paths that the flow
times at 1 GHz (worst ``u_tile[0]/scan_in[2]``, -113.8 ps), and no functional
one. It inserted 4,932 hold buffers, most of them on SRAM inputs.

The spread of the top's registers (138 ps at SS) is over the cluster's skew
limit of 100 ps on its own. The late end is the deepest column trees, which
arrive after the target even with no delay stage, so padding cannot balance
them. They need earlier taps on the trunk.

cluster-grt-3, the global route of cluster-cts-4, ran 39 minutes in the router
(its extra iterations lifted the non-default rule from several gated clock
nets to clear local overflow) and 58 minutes in all, and ended without overflow
and with 524 more hold buffers.

.. code-block:: text

   slow setup: worst slack -4.9 ps, total negative slack -4.9 ps, 2 endpoints failing
   slow hold: worst slack 15.0 ps, total negative slack 0.0 ps, 0 endpoints failing
   fast setup: worst slack 227.1 ps, total negative slack 0.0 ps, 0 endpoints failing
   fast hold: worst slack 0.9 ps, total negative slack 0.0 ps, 0 endpoints failing
   registers,slow            4941 pins  min  473.5  mean  528.3  max  611.4  spread 137.9 ps
   tile_pins,slow              16 pins  min  299.1  mean  308.6  max  317.3  spread  18.2 ps

The two setup misses are ``u_tile[0]/scan_in[3]`` (-4.9 ps, a scan path that
only the flow times at 1 GHz) and ``u_tile[7]/cfg_data[16]`` (-0.02 ps). The
tile pins are within the plan's 345 ps and 20 ps. With the tile's
registers 148 to 229 ps after their pin, the tile registers span about 447 to
546 ps, and the cluster's clock reaches 611 ps at the top's latest register,
against 595 ps. Detailed routing of this database has not been started.

.. image:: images/cluster_grt3.png
   :width: 700

Clock ECO, tried on the global route
------------------------------------

A walk back from the latest registers of cluster-grt-3 showed where their time
goes. The trunk and the column roots are SLVT already, but below them the tree
builder's buffers are RVT BUFx24 and the clock gates are RVT ICGx1, which take
70 to 86 ps each into a BUFx24 input:

.. code-block:: text

   u_packet_decoder.g_split[8].split[3]/CLK                 611.4 ps
     clkbuf_1_0__f_clk_gated_40       BUFx24_ASAP7_75t_R    602.5
     clkbuf_0_clk_gated_40            BUFx24_ASAP7_75t_R    567.2
     u_packet_decoder.g_split[8].u_gate.u_icg  ICGx1_ASAP7_75t_R  496.5
     clkbuf_3_4__f_clk_gates_8_net    BUFx24_ASAP7_75t_R    410.4
     clk_gates_8                      BUFx16f_ASAP7_75t_SL  319.5

The late registers are few groups: the output FIFO words (473 registers at 556
to 564 ps), the bus gates of row stages 4 and 5 (122 at 557 to 594 ps) and one
split register of the packet decoder (8 at 611 ps). ``eco_clock.tcl`` now runs
first in the top's ECO stage. It takes the window that the tile registers
leave (from the tile pins' arrivals and the views' clock tree paths, less 5 ps
at each end) and, round by round, gives the nearest clock cell of each late
register the next faster flavour, unless a register below that cell would then
fall out of the window's early end. The flavours share footprint and pins, so
the routed wires stay.

On the global route of cluster-grt-3 (estimates from the guides, made again
after each round), the trial ran eight rounds and 225 swaps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Window (ps)
     - Top registers and SRAMs before (ps)
     - After (ps)
   * - SS
     - 451.3 to 542.6
     - 473.5 to 611.4, 1,048 late
     - 458.4 to 544.7, 2 late (SRAM clock pins)
   * - FF
     - 299.8 to 421.9
     - 315.5 to 423.7, 2 late
     - 315.5 to 409.9

Setup at SS fell to -28.8 ps and hold at FF to -1.9 ps in the same session.
The threshold-swap ECO that follows mended setup on an earlier trial database
(six rounds) from -17.2 to -1.1 ps and left hold at -1.5 ps, on the guides'
estimates. The two SRAMs of column 0 stay 2 ps late, since only the column's
delay line could still be swapped, and that would take its registers out of
the early end. The routed figures come from the ECO on the detailed route.

cluster-cts-5
-------------

The top was built again on the views of the rebuilt tile (tile-rebuild-1),
after the build folder was lost, by ``make signoff``'s build steps on eight
threads (commit 37313a4). The tree now puts a BUFx12f SLVT buffer 1 um above
each tile clock pin (``CLOCK_TILE_BUFFER``). In cluster-route-2 the trunk's
nets into the tile pins had been routed on M4 with drops on M3, because the
global router gives the clock's layers (M6 and M7 here) only to clock nets that
reach no register clock pin, and the tile's clk is one in its view; those pins
then spread over 40 ps after detailed routing. With the buffer, the tap net
drives only buffers and takes M6 and M7.

Synthesis took 2 minutes, the floorplan 2, placement 11 and the tree with its
repair 5. The stage report on the tree's database (placement estimates, clock
wires on M6):

.. code-block:: text

   slow setup: worst slack -25.2 ps, total negative slack -55.7 ps, 3 endpoints failing
   slow hold: worst slack 26.3 ps, total negative slack 0.0 ps, 0 endpoints failing
   fast setup: worst slack 289.9 ps, total negative slack 0.0 ps, 0 endpoints failing
   fast hold: worst slack 3.0 ps, total negative slack 0.0 ps, 0 endpoints failing
   tile_pins,slow              16 pins  min  276.4  mean  278.6  max  280.2  spread   3.8 ps
   tile_pins,fast              16 pins  min  195.4  mean  197.4  max  198.8  spread   3.3 ps
   registers,slow            4941 pins  min  457.7  mean  483.1  max  582.6  spread 124.9 ps
   sram_pins,slow              32 pins  min  472.7  mean  495.1  max  558.1  spread  85.5 ps

The three setup misses are scan inputs of tile 0 (``u_tile[0]/scan_in[3]``,
``[1]`` and ``[6]``), paths that the flow's SDC times at the functional clock
because it leaves the scan enable free. Hold repair added 3,945 buffers. The
top registers' late end (582.6 ps) is what the clock ECO on the routed
database narrows.

The placed top of this build, from which the tree was built (the layout
picture that the placement stage writes):

.. image:: images/cluster_cts5_placed.png
   :width: 700

cluster-grt-4
-------------

The global route of cluster-cts-5 took 70 minutes: 45 in the router, most of it
in extra iterations that again lifted the non-default rule from gated clock
nets, and 18 in the hold repair that follows. It ended without overflow:

.. code-block:: text

   M2 12.73%, M3 6.94%, M4 13.23%, M5 4.12%, M6 9.54%, M7 0.36%, total overflow 0
   repair_design: 118 buffers on 80 nets with slew violations
   setup repair: 84 endpoints, worst u_tile[0]/scan_in[1] from -299.3 to -282.0 ps
   hold repair: 1,185 endpoints from -119.0 ps to -92.4 ps, 1,049 hold buffers

The stage report on its database (estimates from the guides):

.. code-block:: text

   slow setup: worst slack -284.9 ps, total negative slack -290.1 ps, 2 endpoints failing
   slow hold: worst slack -7.8 ps, total negative slack -7.8 ps, 1 endpoints failing
   fast setup: worst slack 164.0 ps, total negative slack 0.0 ps, 0 endpoints failing
   fast hold: worst slack -92.5 ps, total negative slack -314.5 ps, 6 endpoints failing
   tile_pins,slow              16 pins  min  306.2  mean  314.8  max  330.7  spread  24.5 ps
   tile_pins,fast              16 pins  min  226.0  mean  233.9  max  248.5  spread  22.6 ps
   registers,slow            4941 pins  min  488.0  mean  525.6  max  655.3  spread 167.4 ps

The worst setup and hold paths are scan paths, which the flow's SDC times at
1 GHz because it leaves the scan enable free: the scan inputs of tile 0 and
the scan input of ``g_pair[7].u_row_stage/bus_tile_out[2]`` behind a tile's
scan output. The setup miss at tile 0's scan inputs grew from -24.4 ps at the
tree to -299.3 ps here, and has not been looked into.

The buffer at each tile pin did not narrow the tile pins at this stage: they
spread over 24.5 ps at SS, against 18.2 ps in cluster-grt-3 without it, and
arrive 6 ps later on average. The drops' layers are therefore not the whole
cause of the spread; where the rest comes from has not been looked into. The
rerouting ECO's clock edit is meant to balance the tile pins on the routed
database. The top's latest register (655.3 ps) is over the cluster's 595 ps,
which the clock ECO on the routed database is meant to narrow. Detailed routing of this database
started at 16:46 and was cut off by the end of that session; it was started again
from the same global route, on twelve threads, at 17:57 of the next.

Paths of cluster-grt-4, read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst paths and the clock nets of the global route were read in a session
of their own (``report_checks -format full_clock_expanded`` on the guides'
estimates, and the guides' length on each layer from the database).

Tile 0's scan inputs. All ports stand within 100 um of the middle of the north
edge (``flow/gsa_cluster/pins.tcl``), so ``scan_in[1]`` enters at x = 548 um
while chain 1 begins at tile 0, whose scan input is at about x = 126 um. The
path crosses about 420 um through six placement buffers, on M2 and M3 in the
guides (net8855: 159 um on each), and reaches the tile pin with a slew of
332 ps; the last wire alone takes 110.6 ps. At the tree the same wires were
estimated from placement with the platform's wire values, which gave -25.2 ps;
the guides' layers give -284.9 ps. The flow's SDC and sign-off's function mode both time
the scan inputs at the core clock with a 1% budget, so this path counts at
sign-off. Placing the scan ports of chains 0 to 7 near tile 0 would shorten it
and would change the floorplan; the rerouting ECO repairs it on the routed
database instead.

The FF hold miss at ``g_pair[7].u_row_stage/bus_tile_out[2]``. The capture
clock's leaf net (``clknet_3_4__leaf_clk_gated_7``) drives 13 registers from
x = 930 um, ten of them within 46 um and three of them, the ``bus_tile_out``
registers, 57 to 84 um to the west. Its guides run 141 um on M2 and 154 um on
M3, and the far registers see a clock slew of 446.6 ps (SS) with 148.6 ps of
wire delay. The tree is built on clock wires estimated at M6, while the global
router gives a net into register clock pins the signal layers; the leaf's
length, not its layer alone, makes the slew. The rerouting ECO splits leaves
whose sinks see more than 60 ps at SS.

The tile pin spread. The trunk's nets into its taps were given M6 and M7 as
meant, but the longer trunk nets run partly on M4, against the range M6 to M7
that ``global_route.tcl`` sets for clock nets that drive no register:

.. code-block:: text

   net                     M4    M5    M6    M7   (um of guide)
   clk_trunk_root_net      94     7   171     3
   clk_trunk_0_7_2_net    232     0    32     0
   clk_trunk_8_15_2_net   199     0    65     0
   clk_trunk_0_3_1_net    100     0    32     0
   clk_trunk_8_15_1_net    99     0    32     0
   clk_trunk_12_12_1_net    4    61     0     0
   clk_trunk_4_7_1_net      0     0   132     0

The two halves of the trunk carry different lengths of M4: the first stage
of the east half (``clk_trunk_8_15_1``) took 76.3 ps with its input wire, that
of the west half 63.8 ps (falling edge, SS). Why the router left the clock range on those nets was not found
(none has a non-default rule or a port); the rerouting ECO's clock edit adds
delay stages to the early tiles on the routed database, and the routed spread
is what counts.


cluster-grt-5
-------------

``make signoff`` rebuilt the top from synthesis on the views of tile-rebuild-2
(commit 70dbb48 for the build group, with the scan stitching of commit 50ca8f1
read at placement). Synthesis, floorplan, bumps and placement took 5 minutes,
the tree 2 and the global route 31 on eight threads.

The new stitching sends each chain from its input port through every eighth
of the top's flops west of the middle into tile 0, and from tile 15 through
every eighth east of the middle to its output port:

.. code-block:: text

   scan chains of 615, 615, 615, 615, 615, 615, 615, 614, 630 flops
   placement, ideal clocks:  u_tile[0]/scan_in[1] slack 373.3 ps (from a top flop)
                             scan_in ports into top flops, 826.9 ps or more; scan_out ports 682.4 ps or more
   tree:                     tile clock pins 276.4 to 280.1 ps at SS, 3.8 ps apart (195.4 to 198.7 at FF)

The global route again ended without overflow:

.. code-block:: text

   M2 12.72%, M3 7.98%, M4 13.30%, M5 4.29%, M6 9.41%, M7 0.37%, total overflow 0
   repair_design: 119 buffers on 80 nets with slew violations
   setup repair: from -123.8 ps (u_tile[14]/cfg_data[8]) to +0.2 ps
   hold repair: 949 endpoints, 355 hold buffers, worst -7.6 ps at an SRAM data input

.. list-table::
   :header-rows: 1

   * - Global route
     - cluster-grt-4 (ports into tile 0)
     - cluster-grt-5 (ports through top flops)
   * - worst setup after repair
     - -282.0 ps, ``u_tile[0]/scan_in[1]``
     - +0.2 ps
   * - hold endpoints, buffers
     - 1,185, 1,049
     - 949, 355
   * - worst hold after repair (FF)
     - -92.4 ps
     - -7.6 ps
   * - time
     - 70 minutes
     - 31 minutes

The scan inputs of tile 0 had needed 280 ps that the port budget could not
give, and the hold repair had padded paths that setup then limited. The
detailed route followed.
