cluster-route-2 and cluster-eco-1
=================================

The top was routed from the global route of cluster-grt-3 (commit 502e56b, the
tile's hand-off views of tile-signoff-2) on 8 threads. Detailed routing took
2 hours 48 minutes and ended with no marker. Its peak memory was 16.6 GB.

.. code-block:: text

   pass   markers   minutes
   0       12,709     52.5
   1        1,754     65.6
   2        1,123     26.9
   3           23     15.1
   4 to 6    1, 1, 0   2.2

Most markers of the first pass were on M2 (3,120 end-of-line keep-out, 1,132
shorts), at the SRAMs' input pins, where hold repair had placed about 5,000
buffers. Wire length is 562 mm, of which 125 mm on M6 and 3.7 mm on M7.

ECO
---

The extracted parasitics of the routed top showed hold at FF worse than the
global route's estimate: 370 endpoints missed, the worst by 16.6 ps (the output
FIFO's words and the packet decoder's split registers). The clock tree
reached the tile pins at 253.5 to 293.4 ps at SS, a spread of 40.0 ps where the
global route had shown 18.2 ps. Tiles 8 to 11 are 20 to 35 ps later than the
rest. The top's registers arrived at 417.2 to 559.1 ps.

``eco-cluster`` now runs four steps on the router's database:

- ``eco_names.tcl`` renames the one pad buffer (and its net) whose name held the
  '/' of a clock gate inside a kept module. The parasitics readers took it for
  a hierarchy divider and left that net without parasitics.
- ``eco_parasitics.tcl`` extracts the routed parasitics in a session of its own
  (1.5 minutes).
- ``eco_clock.tcl`` swaps clock cells of late registers to faster flavours
  (6 minutes, 10 rounds, 393 swaps).
- ``eco_swap.tcl`` swaps data cells for slew, setup and hold (2 minutes, 12
  swaps).

.. code-block:: text

   clock eco: slow tile registers 401.9 to 522.4 ps, top registers wanted within 427.4 to 496.9 ps
   clock eco before: slow 417.2 to 559.1 ps, 1571 late, 22 early
   clock eco round 9, 3 swaps: slow 417.2 to 509.2 ps, 2 late, 22 early
   clock eco: setup 15.3 ps at SS, hold -12.3 ps at FF
   eco swap after: setup 15.3 ps at SS, hold -12.1 ps at FF, 12 swaps

.. list-table:: Clock arrivals at SS (FF), ps, in the ECO's own timing
   :header-rows: 1

   * - Sinks
     - Router's database
     - After the ECO
   * - 4,941 top registers
     - 417.2 to 559.1 (277.6 to 379.5)
     - 417.2 to 496.9 (277.6 to 357.9)
   * - 32 SRAM clock pins
     - 450.2 to 533.4
     - 450.2 to 509.2
   * - 16 tile clock pins
     - 253.5 to 293.4 (190.2 to 228.9)
     - unchanged

The clock ECO left 32 hold misses at FF, worst -12.1 ps, against 370 before
it. Most are the row stages' bus registers into the SRAMs' write data
(``g_pair[5].u_row_stage/bus_data_out[22]`` to
``g_pair[5].g_column[1].u_column/g_ram[0].u_ram.u_ram/wd_in[22]``) and scan
inputs of the packet decoder. Their data cells are at the slowest flavour, so
they need delay cells and the rerouting ECO, which has not been run on the
top. The 22 early registers (417.2 ps) lie 10 ps before the window, which the
swaps cannot move. With the tile pins 40 ps apart, the tile registers alone
span 401.9 to 522.4 ps by the views, more than the 100 ps of cluster skew.

The final stage (fill, report, GDS merged with the tile's GDS of tile-eco-5)
took 10 minutes. Its report reads 8.14% of static drop at SS, with the flow's
stock bump pattern of 140 um pitch in place of the bumps of the floorplan; the
sign-off figure is in the top's sign-off run.

.. image:: images/cluster_routed.png
   :width: 700

cluster-eco-2 (cut off)
-----------------------

The rerouting ECO was run on the top for the first time (commit d755951 with
the stage wiring of 3e4a3ef), from the swap ECO's database of cluster-eco-1, on
8 threads. It was cut off in detailed routing, at 60% of the second pass, when
the machine it ran on was shut down; the build folder went with it, and with it
the run's log. The figures below were read from that log while the run went on.

Before its repairs, ``eco_tree.tcl`` edited the clock:

- Every tile clock pin got a BUFx12f SLVT buffer 3 um above it, and each early
  tile a delay stage or two ahead of it. The trunk's nets to the tile pins had
  been routed on M4 with drops on M3 rather than on M6 and M7, and the nets to
  tiles 8 to 11 came out slower; the end of each drop also showed 70 to 100 ps
  of slew at the pin.
- 15 clock leaves with a sink slew over 60 ps at SS were split.

.. code-block:: text

   tile clock pins, before: 270.7 to 313.0 ps at SS, 178.0 to 214.6 ps at FF (estimates)
   tile clock pins, after:  299.7 to 315.2 ps at SS, 187.7 to 201.1 ps at FF (estimates)
   repair_design: 38 buffers, 33 slew violations repaired
   setup repair: 1 endpoint; hold repair: 68 buffers, 23 resized cells
   worst slack before routing: setup +12.56 ps, hold +10.01 ps (estimates)
   nets routed again: 2,943
   detailed route pass 0: 35.5 minutes, 7,432 markers

The estimates put the tile pins within 15.5 ps of each other at SS and
13.4 ps at FF, against the plan's 20 ps. Nothing of this run stands: the top is
to be built again and the ECO run to its end.

cluster-route-3 and cluster-eco-3
---------------------------------

The rebuilt top (cluster-cts-5, cluster-grt-4) was routed by ``make signoff``'s
build steps, detailed routing on 12 threads (commit 7a67141). It took 2 hours
4 minutes and ended with no marker; peak memory 18.6 GB.

.. code-block:: text

   pass   markers   minutes
   0       12,845     36.2
   1        1,584     46.3
   2        1,072     21.3
   3           41     12.8
   4 to 6   7, 7, 0    0.5

Wire length is 566 mm: 137 mm on M2, 101 on M3, 153 on M4, 48 on M5, 123 on M6
and 4.8 on M7.

The ECO stage then ran its five steps in 79 minutes (commit f804e60):
``eco_names.tcl`` (renamed nothing), the extraction (1 minute),
``eco_clock.tcl`` (6 minutes, 10 rounds, 409 swaps), ``eco_swap.tcl`` (2
minutes, 19 swaps) and the rerouting ECO (69 minutes, 60 of them in detailed
routing on 12 threads).

On the extracted routed database, before any edit, the tile clock pins arrived
at 262.1 to 316.0 ps at SS, 53.9 ps apart: tiles 0 to 7 at 262 to 268 ps,
tiles 8 to 11 at 306 to 316 ps and tiles 12 to 15 at 286 to 297 ps. In the
global route they had been 24.5 ps apart. The west half of the trunk is the
early one; cluster-grt-4 found its longer nets partly on M4 in both halves,
with different lengths. The clock ECO window at SS, from the tile registers
(394.0 to 525.6 ps), asked the top's registers for 430.6 to 489.0 ps; before
the swaps they spread from 416.0 to 566.6 ps with 1,637 late, after them to
520.5 ps with 7 late (SRAM clock pins of columns 0 and 15 and three bus
registers of row stage 7). The swap ECO then read setup -52.5 ps at SS and
hold -28.4 ps at FF.

The rerouting ECO's own log:

.. code-block:: text

   worst slack max -39.38   worst slack min -28.45           (before the edits)
   eco tree: tile clock pins 262.1 to 316.0 ps at SS, 166.0 to 210.0 ps at FF before
   eco tree: 14 tiles get a delay stage at SS or FF or both, e.g. u_tile[0] needs 52.4 ps at SS and 42.2 at FF,
             BUFx4f_ASAP7_75t_SL and HB1xp67_ASAP7_75t_R give 65.5 and 29.4
   eco tree: 15 clock leaves split (worst sink slew before 235.2 ps, clknet_3_4__leaf_clk_gated_7)
   eco tree: tile clock pins 303.8 to 319.0 ps at SS, 185.4 to 210.0 ps at FF after
   repair_design: 45 buffers on 31 nets with slew violations
   repair_timing -setup: no setup violations found
   repair_timing -hold: 1,189 endpoints under the 10 ps margin, 8 hold buffers, 1 resized;
                        RSZ-0064 (unable to repair all hold checks within margin)
   worst slack max 15.02    worst slack min 7.22             (placement estimates on changed nets)
   eco: 3034 nets to route again, 1775 of them only for lying over changed cells

   pass   markers   minutes
   0        8,084     29.5
   1          401     25.9
   2          193      2.7
   3            7      1.7
   4            0      0.2

The figures after the edits are estimates: changed nets are estimated from
placement until the final stage extracts them again. The tile pins' estimated
spread after the edits is 15.2 ps at SS and 24.6 ps at FF (tiles 8 to 11 are
late at FF and had no stage added, since they set the SS target). The whole
sign-off run on the final database gives the measured figures.

cluster-eco-4
-------------

The second ECO round (``make eco2-cluster``, commit 4cbabd4) read the first
round's routed database (cluster-eco-3) with parasitics extracted from it, in
the flow variant ``eco2``, and took 61 minutes on 12 threads: the extraction
in under a minute, then the rerouting ECO with ``eco_leaves.tcl`` as its clock
edit (detailed routing 51 minutes of it). Its own log:

.. code-block:: text

   worst slack max 16.82   worst slack min 0.11               (extracted, before the edits)
   eco leaves: tile clock pins 314.6 to 333.7 ps at SS (spread 19.0), 194.7 to 212.7 ps at FF (spread 18.0)
               on the first round's routed wires
   eco leaves: clknet_1_0__leaf_clk_column_0_net split at the widest gap, 4 of 5 sinks moved, worst slew 94.0 ps
   eco leaves: clknet_1_1__leaf_clk_column_15_net split at the widest gap, 1 of 3 sinks moved, worst slew 88.0 ps
   eco leaves: clknet_3_4__leaf_clk_gated_7 split at the widest gap, 3 of 6 sinks moved, worst slew 80.0 ps
   repair_design: 1 buffer on 1 net with a slew violation
   repair_timing -setup: no setup violations found
   repair_timing -hold: 117 endpoints under the 10 ps margin, 12 hold buffers
   worst slack max 16.28   worst slack min 10.01              (placement estimates on the 9 changed nets)
   eco: 566 nets to route again, 344 of them only for lying over changed cells

   pass   markers   minutes
   0        1,678     23.8
   1           73     23.4
   2 to 6  30, 6, 6, 3, 0   3.5

The first round's tile clock pins, which its own log had estimated at 15.2 ps
apart at SS and 24.6 ps at FF, are 19.0 ps and 18.0 ps apart on their routed
wires, the latest at 333.7 ps at SS. The three leaves that it split
are the three still over 60 ps at SS on their wires; the third is the one whose
three far sinks failed clock slew at TT in cluster-signoff-2, and the cut at
the widest gap moved exactly those three. Hold at FF read 0.11 ps at worst
before the repairs against sign-off's -4.9 ps on the same database; the
repair then found 117 endpoints under its 10 ps margin on the extracted wires,
from an SRAM data input of row pair 5 at 0.11 ps, and its 12 buffers brought
them all to the margin by its own timing. Wire length is
567.5 mm, 0.8 mm more than the first round's.

cluster-eco-5
-------------

The third ECO round (``make eco3-cluster``, commit 2e986a2) read the second
round's routed database (cluster-eco-4) in the flow variant ``eco3``: cells
named as a net renamed (25 cells: the first round's split leaves and the
tile pins' delay stages), the parasitics extracted, then the rerouting ECO
with ``eco_early.tcl`` as its clock edit. 52 minutes on 12 threads, detailed
routing 40 of them. Its own log:

.. code-block:: text

   worst slack max 16.66   worst slack min 0.73               (extracted, before the edits)
   eco early: before, 4973 clock pins, 413.0 to 490.4 ps at SS (312 early), 266.4 to 350.4 ps at FF (75 early)
   eco early: clk_gates_7   (208 clock pins) BUFx16f_SL to BUFx16f_R              421.0 -> 431.3 ps at SS
   eco early: clk_delay_6_1 (152 clock pins) a buffer BUFx4f_R after it            415.4 -> 430.5 ps at SS
   eco early: clk_gates_6   ( 80 clock pins) BUFx16f_SL to BUFx16f_R              269.8 -> 274.5 ps at FF
   eco early: clk_delay_4_1 (175 clock pins) a buffer BUFx4f_R after it            413.0 -> 428.0 ps at SS
   eco early: clk_delay_3_1 ( 86 clock pins) a buffer BUFx4f_SL after it           427.8 -> 435.9 ps at SS
   eco early: clk_delay_2_1 (170 clock pins) a buffer BUFx4f_SL after it           427.9 -> 434.0 ps at SS
   eco early: clk_gates_2   ( 80 clock pins) BUFx16f_SL to BUFx16f_L              272.5 -> 273.9 ps at FF
   eco early: clk_gates_1   ( 79 clock pins) BUFx16f_SL to BUFx16f_R              421.2 -> 431.2 ps at SS
   eco early: after the last splice, 428.0 to 490.4 ps at SS (0 early), 273.9 to 350.4 ps at FF (0 early)
   repair_timing -setup: no setup violations found
   repair_timing -hold: 69 endpoints under the 10 ps margin, 3 hold buffers
   worst slack max 7.67    worst slack min 10.01              (placement estimates on changed nets)
   eco: 282 nets to route again, 147 of them only for lying over changed cells

   pass   markers
   0          722
   1           35
   2            7
   3            0

The window, 428 ps at SS and 273 ps at FF for the earliest top register
(``CLOCK_EARLY_SLOW`` and ``CLOCK_EARLY_FAST``), is the latest tile register
of cluster-checks-3 (521.2 and 366.1 ps) less 93 ps. Each early branch was
moved as a whole at its topmost clock cell below the trunk, four by a slower
flavour of that cell, which keeps its footprint and wires, and four by a
buffer after it. The shift costs setup: the worst setup slack went from 16.7
to 7.7 ps by the round's timing, above the repair's 5 ps margin.

Extracted again after routing (in a session of its own, with the same
constraints), the top's registers and SRAM clock pins arrive at 430.4 to
490.4 ps at SS and 275.2 to 350.4 ps at FF, the tile clock pins at 295.1 to
305.4 ps as before, setup is +7.2 ps and hold +0.8 ps. The final stage took 8
minutes.

The renaming explains the earlier rounds' tile pin figures: their sessions
read parasitics in which each of those 25 nets shared its name with a cell,
and the reader took a node ``NAME:N`` for pin N of the cell and dropped it
(STA-1652, over 1,000 warnings). The second round thus read the tile clock
pins at 314.6 to 333.7 ps where sign-off, which reads the final database
after the same renaming, found 295.1 to 310.9 ps. With the renaming this
round read them as sign-off does, and its extracted worst hold, 0.73 ps,
equals sign-off's figure for cluster-eco-4.

It does not explain the hold gap. The round's hold repair again left the
SRAM data input of row pair 2 (``g_pair[2].u_row_stage/bus_data_out[39]``
into ``g_pair[2].g_column[1].u_column/g_ram[1]``) without a new cell, and
the extracted routed result reads 0.8 ps there while the round's own timing
read 10.0 ps or more. A session on the routed result that ran the same hold
repair (``repair_timing -hold -hold_margin 10``) showed how: the path's
slack went from 0.84 to 10.53 ps with no cell of the path changed, because
the register's clock-to-output grew from 50.3 to 57.3 ps and the buffer
after it from 19.2 to 21.7 ps. The register's output net
(``g_pair[2].u_row_stage/_196_``, to that buffer and to a scan input in row
pair 3) kept its pins, but the repair left it timed on a placement estimate,
6.5 fF of wire against the 3.6 fF of its routed wires. Since its pins did
not change, the ECO does not route it again, and on its wires the added
delay is gone. A hold fix that rests on a net's estimated load in this way
does not survive the route; the ECO rounds do not yet guard against it.

The routed picture of this round was not kept: it was lost with the build
folder when the machine was replaced, before it was committed. The picture
in the README is still that of cluster-eco-4.

cluster-route-4
---------------

The detailed route of cluster-grt-5 (``make signoff``'s build steps, 12
threads) took 48 minutes and ended with no marker:

.. code-block:: text

   pass     0        1       2      3    4   5   6
   markers  13,050   1,847   1,217  45   3   3   0

Wire length is 580.8 mm, 14.8 mm more than cluster-route-3's. The scan chains
now cross each half of the row twice, once into tile 0 and once back from tile
15 (cluster-grt-5).

cluster-eco-6
-------------

The first ECO round on the rebuilt top (cluster-route-4), with the hold rounds
of ``ECO_HOLD_ROUNDS=3``, was run twice and did not finish.

Both runs read the same extraction and made the same clock edit:

.. code-block:: text

   worst slack max 27.55   worst slack min -22.34     (extracted, before the edits)
   eco tree: tile clock pins 263.6 to 313.9 ps at SS, 167.4 to 207.3 ps at FF before
   eco tree: 15 clock leaves split
   eco tree: tile clock pins 299.7 to 313.9 ps at SS, 182.3 to 207.3 ps at FF after
   repair_timing -setup: no setup violations found
   repair_timing -hold: 1,188 endpoints from -53.45 ps, 2 hold buffers, +2.24 ps by its own timing

The first run (commit 30889d6) then read -30.11 ps of hold with every
unchanged net on its extracted wires, and 2.04 ps after one more repair. Its
merged SPEF lost the nodes of the tile clock pins' new delay stages, whose
cells share their nets' names (STA-1652). The run was stopped on the
assumption that this caused the -30 ps, and the second run (commit 254024d)
renamed such cells first (25 cells). The warnings were gone, but round 0 read
the same -30.11 ps, so the assumption was wrong:

.. code-block:: text

   eco hold: 25 cells renamed
   eco hold: round 0, 38435 nets extracted, 1351 estimated, worst hold -30.11 ps
   repair_timing -hold: 309 endpoints, from -30.11 to +10.01 ps by its own timing, 15 hold buffers
   eco hold: round 1, 38161 nets extracted, 1920 estimated, worst hold 2.36 ps
   repair_timing -hold: 15 endpoints, from +2.36 to +10.01 ps by its own timing, no buffer
   eco hold: round 2, 38161 nets extracted, 1920 estimated, worst hold 2.36 ps
   eco hold: round 3, 38161 nets extracted, 1920 estimated, worst hold 2.36 ps
   worst slack max -24.85   worst slack min 2.36

The repair's own timing is thus not that of the wires it leaves. Its first
pass read +2.24 ps where the same database with each unchanged net on its
extracted wires reads -30.11 ps, and later passes report +10.01 ps without
changing a cell. This is the mechanism of cluster-eco-5's one SRAM data input
on a large scale. The rounds do show the true figure, but the repair cannot
reach its margin on it, and the merged view reads -24.85 ps of setup that the
repair's own timing did not show. Whether that setup figure holds on routed
wires was not measured.

The second run's detailed routing (4,405 nets routed again) went from 11,396
markers to 609 and then stopped in its third pass:

.. code-block:: text

   [ERROR DRT-1231] Pin g_pair\[6\].u_row_stage/bus_data_out\[1\]$_DFF_P_/SI does not have access point

A copy of the session stopped after legalization showed that the ECO changed
neither that flop, nor the net on its scan input (``net11059``, from
``hold11060``), nor any cell within 1 um of it. The cause was not found.

The same round without the hold rounds (a copy of ``eco_route.tcl`` without
them, in a flow variant of its own, on the same inputs) gave the repair's
own figures, setup +5.96 ps and hold +2.24 ps, routed 3,309 nets again, went
from 9,929 markers to 614, and stopped in its third pass with the same
DRT-1231 on the same pin. The failure therefore does not come from the hold
rounds. The top's flow now stops in its first ECO round, and ``make signoff``
does not reach the top's GDS until this is solved. The layout picture of
this build was not written, because no stage after the global route
finished.

In the session stopped before routing, the flop's scan input net
(``net11059``) was not among the nets to route again, while its clock net
(a split leaf) and its scan enable net were. A further copy of the round
without the hold rounds therefore also routed again every other signal net of
each cell that had a net to route again (clock, supply and block pins
aside). That added 17,208 nets, 20,517 in all, and the router went on past
its third pass and ended with no marker, 35 minutes for the whole round:

.. code-block:: text

   eco: 17208 more nets on the same cells
   eco: 20517 nets to route again, 1958 of them only for lying over changed cells
   pass     0        1       2     3    4   5   6   7
   markers  15,881   1,259   677   14   2   1   1   0

The rule is in ``eco_route.tcl`` under ``ECO_REROUTE_CELL_NETS``, which only
the top sets. It reroutes about half of the top's signal nets, whose
extracted wires the hold rounds had relied on, and the round with both the
hold rounds and this rule has not run. Its timing after routing was not
extracted.

The round with both rules (``make eco-cluster``, commit 21e8f2d) then ran on
the same inputs. Its hold rounds read as in the second run (-30.11 ps, then
+2.36 ps, setup -24.85 ps in the merged view), it routed 22,709 nets again
(18,304 of them for the new rule), and its detailed routing ended with no
marker:

.. code-block:: text

   pass     0        1       2     3    4   5   6   7
   markers  16,206   1,264   688   30   2   2   8   0

The run's later steps (the extraction for the second round and the rounds
after it) had not ended when these records were written. The second round
then ran (``make eco2-cluster``) and the third stopped in its setup repair;
both are recorded under cluster-eco-7.

cluster-eco-7
-------------

The second and third ECO rounds on the rebuilt top, and its final stage.

The second round (``make eco2-cluster``, commit 21e8f2d) read the first
round's extraction, split six clock leaves and repaired slew with ten
buffers. Its hold rounds went from -9.41 ps to +3.23 ps, and with the
cell-nets rule it routed 5,450 nets again (4,766 for the rule) to no marker:

.. code-block:: text

   worst slack max -0.04   worst slack min 3.23      (extracted, before the edits)
   eco leaves: 6 clock leaves split
   repair_timing -setup: no setup violations found
   eco hold: round 0, 40008 nets extracted, 142 estimated, worst hold -9.41 ps
   eco hold: round 1, 39936 nets extracted, 286 estimated, worst hold -4.19 ps
   eco hold: round 2, 39935 nets extracted, 289 estimated, worst hold 3.23 ps
   eco hold: round 3, 39935 nets extracted, 289 estimated, worst hold 3.23 ps
   worst slack max -20.44   worst slack min 3.23     (merged view)
   pass     0       1     2     3   4   5   6
   markers  7,786   644   344   7   1   1   0

The third round then made six clock branches of the top's early registers
later (``eco early: after the last splice, 4973 clock pins, 429.0 to 496.2 ps
at SS (0 early)``). It read -16.64 ps of setup on the second round's
extraction, at ``u_tile[15]/cfg_data[14]``, 16.6 ps less than the second
round had begun with. Its setup repair stopped at its first move:

.. code-block:: text

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -16.645 | -34.3 | -37.3 | 7 | u_tile\[15\]/cfg_data[14]
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco_route.tcl, 65 GRT-0703

The repair's first move is the removal of a buffer (``Repair move sequence:
UnbufferMove VTSwapSpeed ...``). Inside an incremental global route, removing
a buffer merges the global routes of the two nets that it joined, and that
merge looks for a segment ending at the buffer's pin, which is what GRT-0703
reports missing. A copy of the round whose setup repair was given
``-skip_buffer_removal`` (a flow variant of its own, on the same inputs) met
setup by six threshold swaps:

.. code-block:: text

   0*  | 0 | 0 | 0 | 0 | 0 | +0.0% | -16.645 | -34.3 | -37.3 | 7 | u_tile\[15\]/cfg_data[14]
   13* | 0 | 6 | 0 | 0 | 0 | +0.0% |   6.710 |   0.0 |   0.0 | 7 | u_tile\[6\]/cfg_data[2]
   [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT

The rerouting ECO now takes ``ECO_KEEP_BUFFERS``, which the top sets: its
setup repair then removes no buffer (commit 4fd786f). The tile does not set
it, and the tile's first ECO round, which removes one buffer, is unchanged.
Why the merged route has no segment at that pin was not found.

With that commit, ``make eco-cluster eco2-cluster eco3-cluster
final-cluster`` ran again from the routed database. The first and second
rounds, whose setup repairs found nothing to repair, wrote databases equal
byte for byte to those of commit 21e8f2d (36 and 25 minutes). The third
round (35 minutes) met setup as its copy had, and then:

.. code-block:: text

   eco hold: round 0, 40193 nets extracted, 45 estimated, worst hold -16.95 ps
   eco hold: round 1, 40144 nets extracted, 143 estimated, worst hold 3.15 ps
   eco hold: round 2, 40144 nets extracted, 143 estimated, worst hold 3.15 ps
   eco hold: round 3, 40144 nets extracted, 143 estimated, worst hold 3.15 ps
   worst slack max -23.71   worst slack min 3.15     (merged view)
   eco: 4381 nets to route again, 234 of them only for lying over changed cells
   pass     0       1     2     3   4   5   6
   markers  5,287   392   190   4   1   1   0

Wire length is 582.0 mm. The final stage then wrote this database's GDS in
5 minutes, and cluster-signoff-6 timed it.

In each round the hold repair, which by its own timing keeps 5 ps of setup,
leaves setup 20 to 24 ps short in the merged view (-0.04 to -20.44 ps in the
second round, +6.71 to -23.71 ps in the third), and the third round began
16.6 ps short on the second round's extracted wires. Which of these figures
holds on the routed wires is sign-off's to say (cluster-signoff-6).

cluster-eco-8
-------------

The fourth ECO round (``make eco4-cluster``, commit 8a1c82d): threshold swaps
alone (``eco_swap.tcl``) on the third round's routed database, with
parasitics extracted from it and the cluster's constraints with 10 ps more
setup and 2 ps more hold uncertainty (``eco_margin.sdc``). Every wire stays as
routed, so the round routes nothing and took 5 minutes with the final stage:

.. code-block:: text

   eco swap before: setup -17.2 ps at SS, hold -5.0 ps at FF, 0 swaps
   eco swap after slew: setup -17.2 ps at SS, hold -5.0 ps at FF, 0 swaps
   eco swap after setup: setup 2.4 ps at SS, hold -5.0 ps at FF, 5 swaps
   eco swap after: setup 2.4 ps at SS, hold -1.5 ps at FF, 7 swaps

Less the margins, the round's own extraction read setup at -7.2 ps before the
swaps, as sign-off had (cluster-signoff-6), and +12.4 ps after them. It read
hold at -3.0 ps before, where sign-off had read +3.1 ps on the same
database, and +0.5 ps after two swaps to slower cells; the hold swaps stop
where setup would fall under its worst figure. The layout picture of this
database is ``runs/images/cluster_routed.png``.

hold-reference-1
----------------

The round's hold figure and sign-off's differ on the scan input ports, not on
the registers. The cluster's constraints give every port budget from the
register nearest the clock's mean arrival (``at_mean_arrival``), and that
register is chosen when the constraints are read. ``eco_swap.tcl`` and
``eco_clock.tcl`` read the constraints before the extracted parasitics, so
they choose it on clock latencies without wires, and a different register
than sign-off, which reads its parasitics first. OpenSTA was run on the
signed-off database with sign-off's libraries, parasitics and constraints
in function mode, at FF alone and with SS and FF loaded together, reading
the constraints before or after the parasitics (short scripts outside the
repository, on the database and run folder of cluster-signoff-7, commit
2724211):

.. list-table::
   :header-rows: 1

   * - corners
     - constraints read
     - register for the port budgets of clk
     - worst hold at FF
     - ``scan_in[0]`` to ``u_readout.push_data[5]`` (SI)
   * - FF
     - after the parasitics, as sign-off
     - ``g_pair[7].g_column[0].u_column/g_ram[0].enable``
     - +3.09 ps, an SRAM chip enable
     - +22.54 ps
   * - SS and FF
     - after the parasitics
     - ``g_pair[5].g_column[1].u_column/g_ram[0].write``
     - +3.09 ps, the same endpoint
     - +23.98 ps
   * - SS and FF
     - before the parasitics, as the swap round
     - ``g_pair[1].u_row_stage/return_valid_out``
     - +0.45 ps, that scan input
     - +0.45 ps
   * - FF
     - before the parasitics
     - ``g_pair[2].u_row_stage/line_data_out[12]``
     - -1.85 ps, that scan input
     - -1.85 ps

The first row reproduces sign-off's figure and endpoint. The third gives the
+0.5 ps that the round read after its swaps. Its two hold swaps were
``scan_in_buffer_0`` and ``scan_in_buffer_4``, from LVT to RVT, on scan input
paths that sign-off reads 22 ps clear. They cost no setup and are kept. The
rerouting ECO (``eco_route.tcl``) reads its parasitics first and chooses as
sign-off does. Reading the parasitics first in the other two scripts was
tried on a copy of the clean build of make-signoff-1, outside the repository.
The first round's databases came out equal byte for byte, so the second and
third rounds did not run again, and the fourth round read hold +1.1 ps with
its 2 ps margin, as sign-off, and made only its five setup swaps. The change
leaves the two scan input buffers as they were and so changes the signed-off
database. It landed in commit 410af4b and was built and signed off in
cluster-eco-9 and cluster-signoff-8.

trunk-layers-1
--------------

The longer trunk nets leave the clock's layers in global routing, not in
detailed routing. The block holds M6 to M7 for clock nets, and every trunk net
is a clock net that reaches no register, so the router gives it that range.
The global route was run twice more on the tree's database of cluster-grt-5
(``4_cts.odb``, constraints, layer settings and pin access as in the flow), on
one thread each: once with the flow's 30 iterations to remove overflow, once
with none and the congestion allowed. Guide length by layer:

.. list-table::
   :header-rows: 1

   * - net
     - no overflow iteration
     - 30 overflow iterations
   * - ``clk_trunk_0_7_2_net``
     - M6 264 um
     - M4 232 um, M6 32 um
   * - ``clk_trunk_8_15_2_net``
     - M6 264 um
     - M4 199 um, M6 65 um
   * - ``clk_trunk_8_15_1_net``
     - M6 131 um
     - M4 99 um, M6 32 um
   * - ``clk_trunk_0_7_1_net``
     - M6 133 um
     - M4 67 um, M6 66 um
   * - ``clk_trunk_root_net``
     - M6 265 um, M7 12 um
     - the same

The first pass, which keeps every net in its range, leaves 6,048 overflows,
2,838 of them on M6. The iterations that remove them reroute the trunk nets
through M4 as well, and end with none (27 minutes on one thread). The routed
database of cluster-eco-8 still has 126 to 233 um of these four nets on M4.
The tile clock pin buffers and the clock ECO balance what this costs, so the
tile pins meet their spread (cluster-checks-5). Keeping the trunk on M6 and
M7 would need room on M6 along its path or the trunk routed ahead of the
other nets, and either means a new top; it was not tried.

cluster-eco-9
-------------

The read-order change of hold-reference-1 (commit 410af4b: ``eco_clock.tcl``
and ``eco_swap.tcl`` read the extracted parasitics before the constraints),
built in the kept build folder of main with ``make final-cluster``. The
content stamps ran the first ECO round again, since its scripts had changed,
then the fourth round and the final stage; the second and third rounds did
not run, because their inputs came out byte-identical. The first round took 36
minutes on eight threads (its detailed route on twelve), the fourth round 1
minute and the final stage 5. The first round's clock, swap and rerouted
databases equal byte for byte those that make-signoff-1 built before the
change, and the fourth round's database equals that of the same change tried
on a copy of that build. The
fourth round read, with its margins of 10 ps on setup and 2 ps on hold:

.. code-block:: text

   eco swap before: setup -17.2 ps at SS, hold 1.1 ps at FF, 0 swaps
   eco swap after slew: setup -17.2 ps at SS, hold 1.1 ps at FF, 0 swaps
   eco swap after setup: setup 2.4 ps at SS, hold 1.1 ps at FF, 5 swaps
   eco swap after: setup 2.4 ps at SS, hold 1.1 ps at FF, 5 swaps

Less the margins that is setup +12.4 ps and hold +3.1 ps, sign-off's figures
(cluster-signoff-8), where cluster-eco-8 had read hold -3.0 ps before its
swaps. Against the database of cluster-eco-8, only two cells differ:
``scan_in_buffer_0`` and ``scan_in_buffer_4`` stay ``BUFx2_ASAP7_75t_L``,
which that round had swapped to ``BUFx2_ASAP7_75t_R``. Every wire is the same.
The layout picture ``runs/images/cluster_routed.png`` is this database's.


cluster-eco-10
--------------

The top built from an empty build folder on the views of tile-rebuild-4
(commit 31d2afd), on the flow that keeps clock nets' wires under the ECO
route's rule for wires over changed cells (commit 944fda1, made for the tile
in eco-hold-4). Synthesis to the tree took 7 minutes on eight threads, the
global route 23 (591 hold buffers, no overflow, 657,107 um of wire), the
detailed route 38 on twelve, and the first ECO round 31. The first round
routed clean with clock wires kept:

.. code-block:: text

   eco hold: round 0, 38807 nets extracted, 1139 estimated, worst hold -8.03 ps
   eco hold: round 3, 38562 nets extracted, 1645 estimated, worst hold -1.36 ps
   eco: 16203 more nets on the same cells
   eco: 19893 nets to route again, 2045 of them only for lying over changed cells
   markers  15,220, 1,162, 641, 27, 2, 1, 1, 0

The second round (six leaf splits, hold rounds from -11.18 ps to -2.95 ps in
its own timing, 3,217 nets to route again, 197 of them for lying over changed
cells and 2,908 beside them on the same cells) stopped in its detailed
route's third pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6079.
   [INFO DRT-0199]   Number of violations = 507.
   [ERROR DRT-1231] Pin u_schedule.g_entry\[52\].value\[6\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_schedule.g_entry\[30\].value\[0\]$_DFF_P_/SE does not have access point
   Error: eco_route.tcl, 292 DRT-1231

A probe on the round's input database read the two flops: neither is
clocked by a leaf that the round split (their leaves are
``clknet_1_1__leaf_clk_gated_90`` and ``clknet_1_0__leaf_clk_gated_66``),
and over the second lie M2 wires and V1 vias of three clock nets of its own
clock gate (``clk_gated_66``, ``clknet_0_clk_gated_66``,
``clknet_1_0__leaf_clk_gated_66``), which the rule now keeps. Over the first
lie signal wires only. The cause was therefore not found; this is the stop of
cluster-eco-6 again, on another pair of pins.

Every top build before had routed clock nets again under that rule, so the
rule was brought back for the top alone (``ECO_COVER_CLOCK_NETS`` in its
configuration, commit 4a72cf2), the tile keeping its clock wires. The tile's
ECO ran again on the changed script and came out byte-identical (18 minutes),
so its views did not change. The top's first round then ran again (47
minutes, beside a CI run) and routed clean:

.. code-block:: text

   eco hold: round 3, 38562 nets extracted, 1645 estimated, worst hold -1.36 ps
   eco: 16551 more nets on the same cells
   eco: 20401 nets to route again, 2205 of them only for lying over changed cells
   markers  15,718, 1,230, 670, 20, 0

The second round (the same six leaf splits, hold rounds from -11.09 ps,
3,310 nets to route again, 180 of them for lying over changed cells and 3,019
beside them) stopped in the same place on one of the same pins:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5704.
   [INFO DRT-0199]   Number of violations = 447.
   [ERROR DRT-1231] Pin u_schedule.g_entry\[30\].value\[0\]$_DFF_P_/SE does not have access point

Keeping clock wires is therefore not the cause: the stop comes with this top
database, built on the tile views of tile-rebuild-4, whichever rule the ECO
route uses for clock nets. Its cause was not found. Both changes were taken
back (commit b2dee7b): the ECO route is again that of ecb9a52, and the flow
again builds the tile of tile-signoff-6 and the top of cluster-signoff-8, as
it did before commit 944fda1; that was not rebuilt in this session. The
tile that keeps its clock wires (tile-signoff-7, tile-signoff-8, hold +3.7 ps
against +2.9 ps) waits for a top ECO that routes on its views.

drt-access-1
------------

A probe of the DRT-1231 stop of cluster-eco-10, on the input databases of
its two second rounds (kept outside the repository), with OpenROAD's
database commands and a reading of the router's source: the
error comes from a detailed-route worker that finds a pin of a net in its
box, by a wire of that net that touches the pin there, while none of the
pin's access points lies inside the box (``FlexDRWorker``'s term setup in
OpenROAD). In both databases the wire that reaches the failing pin meets
the pin's M2 shape exactly on a line of the global-route grid (570 nm
cells), and every access point of the pin lies on the other side of it:

.. code-block:: text

   pin                                      net      pin's M2 shape (x)   wire on M2 from (x)   grid line
   u_schedule.g_entry[52].value[6]/SI       _02831_  583559 to 583682     583677, 583680        583680 (cell 1024)
   u_schedule.g_entry[30].value[0]/SE       net8997  590647 to 591665     591633, 591660        591660 (cell 1038)

Both lines are 2 modulo 7 in grid cells, the edges of the workers of the
router's third pass, the pass in which both rounds stopped. Counted on the
two databases, 1,040 and 1,037 nets have a kept wire that meets one of its
pins' M2 shapes in a strip that reaches a grid line; both failing nets are
among them.

A trial then ran the second round of cluster-eco-10 (its rerun with clock
nets routed again, whose input database had been kept) on a copy of the ECO
route script outside the repository, which adds those nets to the nets to
route again, with the views of tile-rebuild-4:

.. code-block:: text

   eco hold: round 0, 40158 nets extracted, 97 estimated, worst hold -11.09 ps
   eco: 3019 more nets on the same cells
   eco: 846 more nets that meet a pin on a grid line
   eco: 4156 nets to route again, 180 of them only for lying over changed cells
   markers  7,337, 636, 255, 7, 3, 3, 0

The repair is that of the stopped round; the detailed route passed the
third pass and ended with no marker, in 81 minutes on three threads (the
stopped round ran on twelve, so the two routes are not the same run
otherwise). This is one trial on one database: the rule is not in the flow,
and the third and fourth rounds and the final stage did not run on it.

cluster-rebuild-1
-----------------

The top rebuilt from synthesis on the views of tile-rebuild-5, by
``flow/signoff_run.sh build`` on commit b9b4f96 (the flow of b2dee7b), in
the build folder of cluster-eco-10, whose stamps ran every stage of the top
again because the tile's views had changed. The tile's sign-off run
(tile-signoff-9) and, in its first hour, the trial of drt-access-1 on three
threads ran beside it. Stage times in minutes:

.. code-block:: text

   synthesis to tree  8.2    global route  34.7    detailed route  53.5
   ECO rounds         38.3, 28.2, 28.1 and 1.3    final stage  5.2

Every stage repeated the figures of the build that cluster-signoff-8 signed
off (cluster-grt-5, cluster-route-4, cluster-eco-6 to cluster-eco-9):

.. code-block:: text

   global route       119 slew buffers on 80 nets, 355 hold buffers, no overflow, 657,827 um
   detailed route     markers 13,050, 1,847, 1,217, 45, 3, 3, 0
   first round        hold rounds to +2.36 ps, 22,709 nets routed again (18,304 for the cell-nets rule)
                      markers 16,206, 1,264, 688, 30, 2, 2, 8, 0
   second round       hold rounds -9.41 to +3.23 ps, 5,450 nets routed again (4,766 for the rule)
                      markers 7,786, 644, 344, 7, 1, 1, 0
   third round        hold rounds -16.95 to +3.15 ps, 4,381 nets routed again
                      markers 5,287, 392, 190, 4, 1, 1, 0
   fourth round       setup -17.2 to +2.4 ps at SS with its margin, hold 1.1 ps at FF, 5 swaps

The routed picture that the final stage draws is equal byte for byte to
``runs/images/cluster_routed.png`` (cluster-eco-9). The databases of that
build were lost with their folder, so the two were compared by these
figures and the picture, not by the databases.

cluster-rebuild-2
-----------------

The top built from an empty build folder on the views of tile-rebuild-6, by
``flow/signoff_run.sh build`` on commit 91a4998. Its ECO rounds route again
clock nets over changed cells (``ECO_COVER_CLOCK_NETS``), as every top build
did, and every kept net whose wiring meets one of its pins' M2 shapes in a
strip that holds a line of the global-route grid
(``ECO_REROUTE_GRID_CONTACTS``, the cause that drt-access-1 found). Up to
the second round this is the build of cluster-eco-10, which stopped there.
Stage times in minutes:

.. code-block:: text

   synthesis to tree  8.3    global route  26.0    detailed route  44.7
   ECO rounds         36.6, 30.2, 32.0 and 1.3    final stage  5.1

The global route repeated cluster-eco-10's (591 hold buffers, no overflow,
657,107 um), and the first round's repair and its cell-nets rule did as that
build's rerun with clock nets routed again. Every round then routed to no
marker, the second past the third pass where cluster-eco-10 stopped twice:

.. code-block:: text

   detailed route     markers 13,162, 1,686, 1,195, 6, 0
   first round        hold rounds -8.03 to -1.36 ps, 20,568 nets routed again
                      (16,551 for the cell-nets rule, 167 for grid contacts)
                      markers 15,791, 1,263, 682, 34, 5, 5, 0
   second round       six leaf splits, hold rounds -11.09 to -2.93 ps, 4,847 nets routed again
                      (3,709 for the cell-nets rule, 819 for grid contacts)
                      markers 7,749, 666, 334, 0
   third round        four later clock branches, hold -3.01 ps in every round, 3,034 nets routed again
                      (1,915 for the cell-nets rule, 895 for grid contacts)
                      markers 5,454, 440, 169, 2, 1, 1, 0
   fourth round       setup -3.9 to +3.2 ps at SS with its 10 ps margin, hold -2.7 ps at FF
                      with its 2 ps margin, one swap

The third round's hold repair left one endpoint short in its own timing, the
write enable of an SRAM of column 0 in row pair 2
(``g_pair[2].g_column[0].u_column/g_ram[0].u_ram.u_ram/we_in``, -3.01 ps).
The resizer reported it met after each pass without changing a cell, so
the round's later passes read the same figure. The fourth round found no
slower flavour on that path that kept setup, so the top leaves the flow
about 0.7 ps short of hold at FF by that round's own timing, which
cluster-signoff-10 confirmed. The routed picture of this top:

.. image:: images/cluster_rebuild2_routed.png

cluster-rebuild-3
-----------------

The first top on the RTL of a48d041, which mends four reset defects of the
host interface (function-4), built by ``flow/signoff_run.sh build`` on
commit 70205b1 from an empty build folder, on the views of tile-rebuild-7
and the flow of 122ebd7. By the RTL the host interface and decoder gained
about 85 flops: 65 that register each taken host word, three two-flop reset
synchronizers, the status-taken toggle with its synchronizer and status
flags, and nine status registers in the decoder. Stage times in minutes on this machine, which
is slower than that of cluster-rebuild-2:

.. code-block:: text

   synthesis 1.6   floorplan 1.6   placement 7.6   tree 3.9   global route 42.2

Placement read setup +7.1 ps at SS and 68.4% utilization of the core. The
tree stage inserted 2,308 hold buffers and ended with setup +0.12 ps and
hold +9.54 ps in its own timing (10 ps hold margin). The global route had no
overflow (7.35% of the resources used, 659,924 um of wire against 657,107 um
in cluster-rebuild-2) and inserted 416 hold buffers, where cluster-rebuild-2
inserted 591. Its hold repair ended short of its margin:

.. code-block:: text

   final |  0 | 416 |  0 | +0.0% | -7.405 | -13.979 | g_pair[1].g_column[0].u_column/g_ram[0].write$_SDFF_PP0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The global route's setup repair left the worst path where it began. The
stage report on its database (``make stage-report-cluster STAGE=5_1_grt``,
parasitics from the global route) reads:

.. code-block:: text

   slow setup: worst slack -41.8 ps, total negative slack -125.4 ps, 7 endpoints failing
   slow hold: worst slack 24.1 ps, total negative slack 0.0 ps, 0 endpoints failing
   fast hold: worst slack -7.3 ps, total negative slack -10.5 ps, 2 endpoints failing
   u_tile[9]/cfg_data[27] (gsa_tile)     807.01  848.80  -41.79 (VIOLATED)
   u_tile[9]/cfg_addr[6] (gsa_tile)      858.18  881.30  -23.12 (VIOLATED)
   u_tile[9]/cfg_addr[5] (gsa_tile)      841.94  861.16  -19.22 (VIOLATED)

Every failing setup endpoint is a configuration input of tile 9, which the
RTL change did not touch. The full paths were read in the next session by a
timing script outside the repository on the global route's database
(parasitics from the global route, SS), and the cause is the launching
register's clock (paths-grt-1 below). The signed-off top of
the earlier RTL left its ECO rounds at setup +12.4 ps, its worst endpoint
also a tile's configuration input (``u_tile[15]/cfg_data[1]``,
cluster-signoff-8). Its global route's figures were not compared with these.

The detailed route on twelve threads began at 22:53 UTC. It ran beside a
clean-clone CI run for half an hour and passed through these marker counts
in its first 1 hour 50 minutes:

.. code-block:: text

   detailed route     markers 13,473, 1,879, 1,079, 61, 6, 5, 5

cluster-rebuild-2 routed the earlier RTL's top with 13,162, 1,686, 1,195, 6
and 0. The build was still in its detailed route when this record was
written, and it stops there: the ECO rounds, the final stage, the top's
sign-off run and the scripts have not run on this RTL, and no routed picture
of this top exists yet. The placed top (``make report-cluster`` on its
placement, setup +7.1 ps at SS):

.. image:: images/cluster_rebuild3_placed.png

paths-grt-1
-----------

The setup misses of cluster-rebuild-3's global route, read with OpenSTA on
its database (``5_1_grt.odb``, parasitics estimated from the global route,
SS) by short scripts outside the repository; no cell or wire was changed.
The worst path:

.. code-block:: text

   g_pair[4].u_row_stage/bus_data_out[27]$_DFF_P_/CLK   clock arrival 673.1 ps
     u_bus_gate.u_icg/CLK 432.3, GCLK 518.6 (ICGx1, 9.2 fF, slew 142.9 ps)
   .../QN 779.7 -> _473_ (INVx4) 800.5 -> wire 48.3 ps, slew 154.9 ps
   u_tile[9]/cfg_data[27]                               arrival 848.8 ps
   u_tile[9]/clk 290.7 ps, tile setup 486.4 ps, required 807.0, slack -41.8 ps

The same register reaches tile 8 through a buffer that the repair added
(pin slew 33.5 ps, tile setup 440.6 ps, slack +6.7 ps). The clock arrivals
at the 64 bus data registers of each row stage, and at each stage's bus
clock gate, at SS:

.. code-block:: text

   row stage   registers          gate CLK   gate GCLK
   0           518.4 to 549.9     339.6      377.9
   1           532.8 to 549.2     363.8      401.4
   2           555.1 to 572.5     333.1      413.6
   3           568.3 to 577.5     337.1      418.5
   4           671.3 to 687.3     432.3      518.6
   5           556.2 to 571.7     338.1      414.6
   6           523.3 to 542.4     353.8      391.7
   7           530.6 to 554.5     391.5      428.4

Row stage 4's registers are clocked about 100 ps after the others'. The
trunk (``flow/gsa_cluster/clock.tcl``) hangs every clock gate on the gate
net of the column in which the gate lies. Row stage 4's bus gate was placed
at x = 568.5 um, inside column 8, where the control band's gates also lie:
that column's gate net carries 90 gates (the output FIFO's word gates, the
decoder's and the host interface's among them) under nine buffers in two
levels, while each other row stage's gate is the only gate of its column's
net (none to three buffers). The gate's clock pin thus arrives 41 to 99 ps
after the other row stages' gates, and its ICGx1, which the flow may not
resize (``ICG*`` is in the don't-use list), drives the gated tree's root
BUFx24 with a 143 ps slew. Every other tile's configuration inputs read
+0.9 to +42.8 ps.

The build went on to its detailed route and ECO rounds unchanged, whose
repairs buffer the data leg and whose first clock edit takes faster flavours
for the clock cells of late registers. A row stage's gate that joins the
control band's gate net is a weakness of the trunk script that this build
keeps; giving each row stage's gate a net of its own would change the tree
and every stage after it.
