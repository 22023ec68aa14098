tile-route-1, tile-eco-1 to tile-eco-4 and tile-signoff-1
=========================================================

The tile was taken from placement to GDS with the halo hold split of case S7
(commit ee7f472): the sending tile holds its halo outputs for 60 ps, so a halo
input needs 40 ps at FF. Hold repair after the tree then closed to -3.3 ps at
FF with 236 hold buffers and 85 resized cells (was -43.7 ps, 427 endpoints).
Global route had no overflow (M2 47.7%, M3 57.6%, M4 16.9%, M5 22.4%).

Detailed route
--------------

tile-route-1 ran on 8 threads and took 1 hour 21 minutes.

.. code-block:: text

   iteration   markers   minutes
   0           9,486     14.7
   1           1,654     21.6
   2           1,174     17.6
   3              64      7.8
   later        8, 8, 0  19.0

ECO
---

The first ECO (tile-eco-1) extracted the routed parasitics in its own session,
then repaired. Its repair ran on estimates from the routing guides, which showed
-4.5 ps of hold where extraction showed -7.0 ps, and its detailed route refused
the deprecated layer flags (DRT-0509). With the parasitics read for each corner,
tile-eco-2 fixed setup by six threshold swaps and added two buffers, but its
incremental detailed route met 367,790 markers halfway through the first pass.
Extraction in the same session drops the router's patches, so extraction moved
to a session of its own. tile-eco-3 then started from 705 markers (metal
spacing on M1 and M2) and stood at 350 after two passes of 6 minutes each, and
was stopped. The cause was not found. That ECO stays in the flow as
``TILE_ECO=route`` and is not run by default.

The default ECO (tile-eco-4, ``flow/lib/eco_swap.tcl``) swaps threshold
flavours only, so every wire stays as routed: the driver of each net over its
slew limit takes a faster flavour, cells on failing setup paths take faster
flavours while FF hold holds, and cells on failing hold paths take slower ones
while SS setup holds.

.. code-block:: text

   eco swap before: setup -16.3 ps at SS, hold -7.0 ps at FF, 0 swaps
   eco swap after slew: setup -16.3 ps at SS, hold -7.0 ps at FF, 1 swaps
   eco swap after setup: setup 0.1 ps at SS, hold -7.0 ps at FF, 11 swaps
   eco swap after: setup 0.1 ps at SS, hold -3.0 ps at FF, 40 swaps

The hold that remains is on halo inputs whose delay cells are already RVT, the
slowest flavour.

Sign-off of the routed tile without ECO
---------------------------------------

tile-signoff-1 ran the whole ``signoff run signoff/gsa_tile.toml`` on the
router's database (before any ECO) in 24 minutes with 6 jobs.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 27 pins over; worst _46304_/A 0.331 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.011951 ns, cfg_addr[5] to u_spins.spins[16]$_SDFFE_PP0P_/D; 1 of 5570 endpoints
                      output_setup/func/SS: -0.00709 ns, u_spins.spins[33] to halo_west_out[33]; 5 of 394 endpoints
                      hold/func/FF: -0.010375 ns, halo_west_in[7] to u_west.halo[7]$_SDFF_PP0_/D; 45 of 5570 endpoints
   FAIL  sdc          input_delay/func: halo_east_in[0] and 255 more: [-0.04, 0.65] ns (min at most -0.08)
   ERROR record       runs/signoff.csv has no row for gsa_tile
   PASS  lvs, drc (0 markers beyond the stock classes), ir (0.24%), power (3.46 mW), gatesim, equiv, bench,
         coverage (lines 99.3%, branches 99.2% by the tile's own bench), mutants (90.0%), clocks, routing

The slew miss is one net of 27 loads. The sdc miss came from the tile's own
port budget entries, in which a later entry may only tighten the first: the
first entry now carries the halo inputs' 40 ps minimum. Clock latency at SS is
209.5 ps (mean at the registers), skew 59.5 ps and clock slew 32.8 ps;
utilization is 59.1% with 3,612.6 um2 of cells in a 61.506 x 106.110 um die.

Sign-off after the ECO
----------------------

tile-signoff-2 ran the whole command on the final database, the router's
database after the swap ECO (commit 0f7c294), with ``--record``, in 34 minutes
with 5 jobs beside the top's detailed route.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 19 pins over; worst _46304_/A 0.3243 ns (at most 0.32)
                      slew/func/FF: 38 pins over; worst _46304_/A 0.3501 ns (at most 0.32)
   FAIL  slack        output_setup/func/SS: -0.003548 ns, u_spins.spins[84] to halo_east_out[84]; 4 of 394 endpoints
                      hold/func/FF: -0.006317 ns, halo_west_in[7] to u_west.halo[7]$_SDFF_PP0_/D; 45 of 5570 endpoints
   PASS  sdc, lvs, drc, ir (0.24%), power (3.46 mW), gatesim, equiv, bench, coverage, mutants (90.0%),
         clocks, crossings, routing, grid
   SIGNOFF FAIL gsa_tile (not signed off): 24 passed; failed: slack, electrical

The ECO cleared the internal setup miss and narrowed the others. The slew miss
is one net of 27 loads driven by a BUFx10 SLVT, already the fastest flavour;
splitting it, and delay cells for the halo inputs, need an ECO with new cells,
whose routing is open (tile-eco-3). The three misses stand in
``signoff/pending``. The pending list was written after this run had started,
so the run reports FAIL and not OPEN; a run of ``electrical`` and ``slack``
alone with the list in place reports both as open (SIGNOFF PARTIAL, 0 passed,
open: slack, electrical).

tile-signoff-3 ran the whole command again on the same database (commit
502e56b, 27 minutes with 6 jobs) with the pending list in place:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        26 of 30 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN gsa_tile (not signed off): 25 passed; open: slack, electrical

The project's own checks on the final tile (tile-checks-1) all passed:

.. code-block:: text

   all checks passed on build/gsa_tile/results/asap7/gsa_tile/base/6_final.odb   (pins, with ROUTED=1)
   CHECK PASS SLVT 1.48% of 27713 cells in gsa_tile, limit 28%
   CHECK PASS: 8 chains, 2762 flops, 642 cycles, every scan flop of gsa_tile on a chain
   CHECK PASS view agrees with the netlist, worst -0.5 ps (SS cfg_addr[4] rise setup), limit 30 ps
   CHECK PASS view agrees with the netlist, worst -0.5 ps (FF cfg_addr[4] rise setup), limit 30 ps

Rerouting ECO
-------------

tile-eco-5 made the rerouting ECO clean, and it is now the tile's default
(``TILE_ECO=route``). Its first pass, run again from a saved database, left
1,068 markers, which had three causes:

- With wires in the database, the router's first three passes never rip up a
  net that has them. 182 of 210 new or resized cells lay under M2 wires or V1
  and V2 vias of untouched nets, and 489 markers stood between a rerouted net
  and an untouched one.
- On reading, the router puts the tree's non-default rule on every via of a
  clock net, also on the pin vias it had tapered to the default rule. At double
  spacing these met the M1 and M2 rails (about 340 markers, all 142 on M1).
- tile-eco-3 was stopped after pass 2, before the first pass that may rip up
  routed nets.

The SS output setup miss came from the reference register of the port budgets.
The database's SDC fixes the register chosen when the tree was built, which on
the routed tile arrives 3.6 ps after the mean at SS, while sign-off takes the
register nearest each corner's mean. Reading the SDC again after the routed
parasitics picks a register within 0.1 ps of the mean at both corners, and the
flow then agrees with sign-off within 0.6 ps.

``flow/lib/eco_route.tcl`` now repairs slew with a 20 ps margin (net3238 went
from 78 loads to 14 and buffers), setup at SS with a 5 ps margin, and hold at
FF. Each halo register short of the hold margin gets a buffer at its D pin,
which is made slower (HB1, HB2, HB3) until hold is met or SS setup would fall
under its margin: 129 BUFx2, 6 HB2 and 1 HB1. Unchanged cells are locked
during legalization. A net is routed again when its pins, cells or places
changed, or when its M2 wires or V1 and V2 vias lie over a changed cell (985
nets, 569 of them for that reason alone). The clock rules come off for the
route and go back after it. 199 cells were added, 1 removed and 11 resized.

.. code-block:: text

   eco: 136 halo inputs with a delay cell
   worst slack max 5.28      (before the route; -11.34 before the repair)
   worst slack min 2.99      (-10.05)
   markers by pass: 4042, 154, 65, 4, 4, 0

The ECO took 36 minutes on 4 threads (detailed route about 27), a second run
gave a byte-identical database, and the final stage and views another 10. The
views agree with the netlist within 0.5 ps at SS and FF. Sign-off of slack,
electrical and drc on a copy of the build:

.. list-table::
   :header-rows: 1

   * - Item
     - Swap ECO (tile-signoff-2)
     - Rerouting ECO (tile-eco-5)
   * - output setup, SS
     - -3.5 ps, 4 of 394 endpoints
     - +5.8 ps
   * - hold, FF
     - -6.3 ps, 45 of 5,570 endpoints
     - +2.9 ps
   * - setup, SS
     - +4.4 ps
     - +2.9 ps
   * - output hold, FF
     - +5.5 ps
     - +4.1 ps
   * - slew, SS / FF
     - 19 / 38 pins over, worst 0.324 / 0.350 ns
     - 0 over, worst 0.264 / 0.238 ns
   * - drc
     - 0
     - 0

The margins are thin: FF hold and SS setup are both 2.9 ps, and hold inside the
tile may read a few ps worse in flat timing at the top.

Sign-off after the rerouting ECO
--------------------------------

tile-signoff-4 ran the whole command on the database of tile-eco-5 (commit
b96e210, 25 minutes with 6 jobs, beside the top's sign-off run), with the
pending list empty and ``--record``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed        (36 of 77 windows; 9767 stock markers)
   PASS  ir           2 of 2 items passed        (0.24%)
   PASS  mutants      2 of 2 items passed        (93.3% of all, 100% of control mutants)
   figures: setup_slack_ns=0.002899 hold_slack_ns=0.002913 cell_area_um2=3629.1 utilisation_pct=59.4
            clock_latency_ns=0.2108 clock_skew_ns=0.0600 clock_slew_ps=32.4 power_mw=3.457
   SIGNOFF PASS gsa_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. image:: images/tile_routed.png
   :width: 300

tile-rebuild-1
--------------

The build folder was lost with the machine that held it, so the tile was built
again by ``make signoff``'s build steps (commit fa1bc6f) on four threads, where
tile-route-1 had routed on eight. Since b96e210 the tile's flow differs only by
a hook of the rerouting ECO that the tile does not use and a plain pattern for
the same 256 halo ports. Every figure that the records of tile-route-1 and
tile-eco-5 give came out the same:

.. code-block:: text

   hold repair after the tree     236 hold buffers, worst -3.71 ps at FF before routing
   global route                   no overflow; M2 47.69%, M3 57.56%, M4 16.86%, M5 22.44%
   detailed route, markers        9,486, 1,654, 1,174, 64, 8, 8, 0
   ECO before / after repair      setup -11.34 / +5.28 ps, hold -10.05 / +2.99 ps
   ECO                            136 halo inputs with a delay cell, 985 nets routed again
   ECO detailed route, markers    4,042, 154, 65, 4, 4, 0

Times on four threads, with nothing else running but the top's synthesis at
the end: placement 6 minutes, tree and hold repair 7, global route 7, detailed
route 2 hours 31 minutes, ECO 33, final stage 3 and the three views 9 (each
corner in a session of its own). From synthesis to views the tile takes about
3 hours 35 minutes.

tile-signoff-5
--------------

The whole command on the rebuilt tile (tile-rebuild-1), 42 minutes with 4 jobs
beside the top's flow, without ``--record``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed   (36 of 77 windows; 9767 stock markers)
   PASS  mutants      2 of 2 items passed   (all: 90.0% by the design's own bench alone)
   PASS  record       17 of 17 items passed
   figures: ... cell_area_um2=3629.1 ... setup_slack_ns=0.002899 hold_slack_ns=0.002913 ...
   SIGNOFF PASS gsa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup, hold, area and the other figures equal those of tile-signoff-4, so the
committed flow rebuilds the signed-off tile. The record item, which compares
the figures with ``runs/signoff.csv``, now applies and passes. The mutants
check's two survivors are the test enable of lane 0's clock gate in the
generator (``g_lane[0].u_generator.u_gate``) stuck at 1 and the east halo
register's reset stuck at 0. ``runs/function.rst`` argues the halo reset
unobservable, and a clock gate's test enable stuck at 1 of the same kind; that
argument was not repeated for the generator's gate. (function-3 later found that
the first survivor's mutant sits at the accumulate stage's gate,
``u_sum_gate``, and that the name is only one of those of the shared
``test_enable`` net.)

tile-rebuild-2
--------------

The build folder was lost again with its machine, and ``make signoff`` rebuilt
the tile from an empty folder (commit 70dbb48, four threads, with the top's
flow starting only after the views). Every figure of tile-rebuild-1 came out
the same, so the tile's flow still rebuilds the signed-off tile:

.. code-block:: text

   hold repair after the tree     236 hold buffers, worst -3.71 ps at FF before routing
   global route                   M2 47.69%, M3 57.56%
   detailed route, markers        9,486, 1,654, 1,174, 64, 8, 8, 0 (158,811 um of wire)
   ECO before / after repair      setup -11.34 / +5.28 ps, hold -10.05 / +2.99 ps
   ECO                            136 halo inputs with a delay cell, 985 nets routed again
   ECO detailed route, markers    4,042, 154, 65, 4, 4, 0

On this machine the same steps took 79 minutes from synthesis to the three
views: synthesis 1, floorplan 1, placement 2, tree and hold repair 2, global
route 3, detailed route 51, ECO 13, final stage 1 and views 3. The detailed
route took 2 hours 31 minutes in tile-rebuild-1 on four threads too, so the
stage times on record depend on the machine.

eco-hold-1 and eco-hold-2
-------------------------

The rerouting ECO's hold rounds (``ECO_HOLD_ROUNDS``, set only at the top)
were first run on the rebuilt tile's routed database, in a flow variant of
their own with ``ECO_HOLD_ROUNDS=3``, beside the tile's own ECO. The tile
serves as a test of the mechanism before the top's rebuild reaches its ECO.

In eco-hold-1 the round read a SPEF that held only the 27,774 nets whose pins
the repair had left as they were:

.. code-block:: text

   eco hold: round 0, 27774 unchanged nets on extracted wires, worst hold -17.64 ps
   eco hold: round 3, 27769 unchanged nets on extracted wires, worst hold -17.64 ps

Reading a SPEF drops the parasitics of every net that the file lacks, as a
probe on one net showed (0.12 fF of wire after the whole extraction, none
after the subset, 0.14 fF once estimated again). The 416 changed nets were
then timed as bare pins, and no repair could meet that. The run was stopped.

In eco-hold-2 each round writes the placement estimates of all nets
(``estimate_parasitics -spef_file``), and ``flow/lib/spef_merge.py`` puts the
extraction of the unchanged nets into that file, in its units, one file for
each corner:

.. code-block:: text

   worst slack max 5.28    worst slack min 2.99       (repair's own timing)
   eco hold: round 0, 27774 nets extracted, 416 estimated, worst hold 4.96 ps
   worst slack max 4.38    worst slack min 4.96       (after the round)

Hold read 4.96 ps, within 0.5 ps of the tile's 5 ps margin, so no further
repair ran, and the routed result was byte-identical to that of the tile's
own ECO (same markers, 4,042 to 0). On that database sign-off reads 2.9 ps of
hold, on a halo input (``halo_east_in[27]`` into ``u_east.halo[27]``), and
setup 2.9 ps. The round's figures are therefore not sign-off's, and the 2 ps
of hold between them was not traced in this run. At the top, where the
repair left a register's output net on a 6.5 fF estimate against 3.6 fF
routed (cluster-eco-5), the round is meant to find such a net before routing.

eco-hold-3
----------

The 2 ps between eco-hold-2's figure and sign-off's were traced with OpenSTA
on the tile's databases (short scripts outside the repository). The tile's ECO
script was run again from the same routed database (``5_3_fillcell.odb`` of
the signed-off tile, commit 1b1a5b2 with ``ECO_HOLD_ROUNDS=3``, in a work
folder of its own) with report lines added after its hold repair and after
the first merged read, and stopped there; the signed-off database was timed
with sign-off's parasitics of tile-signoff-6. Both the ECO's views hold the
flow's constraints without a mode (scan enable free) and SS and FF together;
sign-off holds function mode at FF alone.

.. list-table::
   :header-rows: 1

   * - view
     - worst hold at FF
     - ``halo_east_in[27]`` to ``u_east.halo[27]`` (sign-off's worst)
   * - the repair's own timing, before routing
     - +3.00 ps, ``cfg_addr[2]`` to ``g_lane[1].u_generator.state[2]``
     - +5.40 ps
   * - merged view of round 0 (eco-hold-2)
     - +4.96 ps, the same endpoint
     - +5.40 ps
   * - routed database, sign-off's parasitics, SS and FF, no mode
     - +2.73 ps, ``scan_en`` to ``u_accumulate.members[42]`` (SE)
     - +2.75 ps
   * - routed database, sign-off's parasitics, FF alone, function mode
     - +2.91 ps, as sign-off
     - +2.91 ps

The ECO's own worst endpoint reads +10.37 ps once routed, and sign-off's worst
endpoint read +5.40 ps in both of the ECO's views, above the 5 ps margin. That path
lost its slack in the route, on the capture side: its leaf clock net
``clknet_leaf_8_clk_regs`` has the same pins before and after the ECO, but the
ECO routed it again because its wires lie over new or resized cells (the rule
for M2 wires and V1 and V2 vias over changed cells in ``eco_route.tcl``). Its
M4 grew from 0.7 um to 7.3 um, its M2 fell from 19.5 um to 13.0 um and its vias
rose from 83 to 91. Both of the ECO's views timed the net on its earlier
wires, since the rule chooses the nets after the repair:

.. code-block:: text

                                   before the route   routed
   wire to u_east.halo[27]/CLK      3.02 ps            4.86 ps
   clock at the flop, slew          17.9 ps            21.1 ps
   capture clock at the flop       124.20 ps          125.92 ps
   library hold time                 6.64 ps            8.00 ps
   port budgets' register          121.41 ps          121.88 ps   (two corners)
   data path                        64.84 ps           64.79 ps
   slack                            +5.40 ps           +2.75 ps

Of the tile's 386 clock nets, 58 changed their wires in the ECO, all of them
leaf nets; no clock net changed its pins or its sinks' places. The merged view's 2 ps over the repair's own
timing lie on its own worst path, in nets that the repair had tried and put
back (``input11`` from 6.99 to 7.77 fF, ``_43717_`` from 10.41 to 11.05 fF),
which the repair times on estimates and the merged view on their wires.

The tile was not rebuilt for this: its +2.9 ps stand at sign-off, and a
changed tile needs new views and a new top. The top's rerouting rounds follow
the same rule; its fourth round (threshold swaps, no routing) times the third
round's routed and extracted result, and its figure matched sign-off's
(hold-reference-1). A cure would time the rerouted clock nets after the
route, as that round does, or choose those nets before the repair.

eco-hold-4
----------

A trial of the cure, outside the repository: the tile's ECO run again from
the same routed database (commit ba56bbf's ``eco_route.tcl``, four threads,
in a work folder of its own), with one line added that leaves every clock
net out of the rule for wires over changed cells. The repair is unchanged (the
same figures as the tile's own ECO: setup +5.28 ps, hold +2.99 ps by its own
timing). The route then took 927 nets in place of 985, the 58 clock leaves
fewer, and ended with no marker (3,766 markers after the first pass, as
against 4,042); no clock net changed its wires. The result was extracted
with sign-off's rules and via resistances and timed in OpenSTA in function
mode, FF alone for hold and SS alone for setup:

.. list-table::
   :header-rows: 1

   * - database
     - worst hold at FF
     - ``u_east.halo[27]``
     - worst setup at SS
   * - signed-off tile (tile-signoff-6)
     - +2.91 ps, ``halo_east_in[27]`` to ``u_east.halo[27]``
     - +2.91 ps
     - +2.90 ps
   * - trial, clock nets keep their wires
     - +3.67 ps, output ``halo_west_out[110]``
     - +5.70 ps
     - +3.65 ps, ``g_lane[2].u_generator.threshold[3]``

The halo input gains 2.8 ps, and the worst hold moves to a halo output, which
the repair's own timing had at +5.19 ps and which its changed nets, routed
after that timing, take to +3.67 ps. Keeping the clock wires therefore buys
0.8 ps at the tile, and the rest of the gap lies in the routes of changed
nets, which only a timing after the route sees. The trial's database was not
signed off, its drc and the other modes were not run, and the flow is
unchanged: the change would rebuild the tile and so the top.

tile-signoff-6
--------------

The whole command on the tile of tile-rebuild-2, 16 minutes with 4 jobs beside
the top's flow, into a folder of its own:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 342 s
   PASS  clocks       10 of 10 items passed, 494 s
   PASS  drc          3 of 3 items passed, 874 s
   PASS  mutants      2 of 2 items passed, 966 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=26598 cell_area_um2=3629.1 wire_length_um=1.5911e+05 power_mw=3.4572
            setup_slack_ns=0.002899 hold_slack_ns=0.002913 timed_endpoints=11928
   SIGNOFF PASS gsa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every figure equals tile-signoff-4 and tile-signoff-5.

tile-rebuild-3
--------------

The cure of eco-hold-4 in the flow (commit 944fda1): the rerouting ECO's rule
for wires over changed cells now leaves every clock net out, so that no clock
net is routed again after the repair's last timing; a clock net whose own
pins change is still routed again. Main's kept build folder ran the tile's
ECO again from the same routed database (the stages before it kept their
content stamps), on four threads, then the final stage and the three views:

.. code-block:: text

   ECO before / after repair      setup -11.34 / +5.28 ps, hold -10.05 / +2.99 ps
   ECO                            136 halo inputs with a delay cell
   eco: 927 nets to route again, 511 of them only for lying over changed cells
   ECO detailed route, markers    3,766, 132, 62, 4, 4, 0

The repair is that of tile-rebuild-2; the route takes 58 nets fewer, the
clock leaves. The ECO's database is equal byte for byte to the trial's of
eco-hold-4, and a probe that compares the wires of each of the 386 clock nets
between the routed database and the ECO's found none changed. The ECO took 14
minutes, the final stage 1 and the views 3.

Of the hand-off views, the LEF and the netlist are equal to those of
tile-rebuild-2 byte for byte; the three Liberty files, the three SPEF files
and the SDC differ. In the SDC the port budgets' reference register is now
``u_control.lane_target[50]``, the register whose clock arrival lies nearest
the mean, which the changed clock wires moved.

tile-signoff-7
--------------

The whole command on the tile of tile-rebuild-3 (commit 06b4c4e), 16 minutes
with 4 jobs beside the top's placement and tree:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 432 s
   PASS  clocks       10 of 10 items passed, 568 s
   PASS  drc          3 of 3 items passed, 828 s
   PASS  mutants      2 of 2 items passed, 973 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=26598 cell_area_um2=3629.1 wire_length_um=1.591e+05 power_mw=3.4577
            setup_slack_ns=0.003648 hold_slack_ns=0.003671 timed_endpoints=11928
   SIGNOFF PASS gsa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Against tile-signoff-6:

.. list-table::
   :header-rows: 1

   * - figure
     - tile-signoff-6
     - tile-signoff-7
   * - setup at SS, function mode
     - +2.90 ps, ``cfg_addr[0]`` to ``g_lane[2].u_generator.threshold[3]``
     - +3.65 ps, the same path
   * - output setup at SS
     - +5.75 ps, ``halo_east_out[61]``
     - +4.94 ps, the same output
   * - hold at FF, registers
     - +2.91 ps, ``halo_east_in[27]`` to ``u_east.halo[27]``
     - +4.68 ps, ``u_accumulate.segment[0]`` to the scan input of
       ``u_bias_file.lane_bias[31]``
   * - output hold at FF
     - +4.14 ps, ``halo_west_out[110]``
     - +3.67 ps, the same output
   * - clock insertion at SS (registers' mean), skew
     - 210.8 ps, 60.0 ps
     - 210.9 ps, 60.1 ps
   * - port skew at SS
     - 35.2 ps
     - 35.3 ps
   * - clock slew at TT
     - 32.4 ps
     - 32.9 ps
   * - IR drop, VDD
     - 0.240%
     - 0.241%
   * - power on the workload at TT
     - 3.457 mW
     - 3.458 mW

The halo input that held sign-off's worst hold gains 1.8 ps, as eco-hold-4
found, and the worst hold is now the halo output, 0.5 ps lower than before:
that net is routed after the repair's last timing. The mutants check reports
29 of 30 caught. Its list (``mutants/mutants.csv``) differs from
tile-signoff-6's in three ways: mutant 5 (the test enable of the sum gate's
clock gate in lane 0 held at 1) is proved equivalent where tile-signoff-6
counted it as a survivor, mutant 30 is new to the list, and five mutants are
caught by other tests. By the design's own bench alone it reports 93.3% of
all mutants (90.0% in tile-signoff-6) and 95.0% of control mutants. Why the
command drew and judged these differently on the same RTL was not looked into.

tile-rebuild-4
--------------

The build folder was lost with the machine, so the whole flow ran again from
an empty folder on commit 31d2afd (the flow of 73954db, which adds the
constraints to the content stamps of the later stages), on four threads:
synthesis to the final stage in 73.4 minutes and the three views in 3.1. The
ECO read and did as tile-rebuild-3:

.. code-block:: text

   ECO before / after repair      setup -11.34 / +5.28 ps, hold -10.05 / +2.99 ps
   ECO                            136 halo inputs with a delay cell
   eco: 927 nets to route again, 511 of them only for lying over changed cells
   ECO detailed route, markers    3,766, 132, 62, 4, 4, 0

The SDC of the views takes its port budgets from ``u_control.lane_target[50]``,
as in tile-rebuild-3. The databases of tile-rebuild-3 were lost with the
folder, so the two builds were compared by their figures only, not byte for
byte.

tile-signoff-8
--------------

The whole command on the tile of tile-rebuild-4 (commit 31d2afd), 16 minutes
with 4 jobs, the first 6 minutes beside the top's synthesis, placement and
tree and the rest beside its global route:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 405 s
   PASS  clocks       10 of 10 items passed, 493 s
   PASS  ir           2 of 2 items passed, 796 s
   PASS  drc          3 of 3 items passed, 854 s
   PASS  mutants      2 of 2 items passed, 990 s
         note: all: 90.0% by the design's own bench alone, which is what binds at a release
         note: survivor 5 (all): rtl/lib/gsa_clock_gate.sv:8: g_lane[0].u_generator.u_gate.test_enable stuck at 1 at pin SE of u_sum_gate.u_icg
         note: survivor 8 (all): rtl/tile/gsa_tile_halo.sv:16: reset stuck at 0 as the condition of 'halo <= '0;', in the logic of u_east.halo
         note: control: 95.0% by the design's own bench alone, which is what binds at a release
   figures: synth_cells=26598 cell_area_um2=3629.1 wire_length_um=1.591e+05 power_mw=3.4577
            setup_slack_ns=0.003648 hold_slack_ns=0.003671 timed_endpoints=11928
   SIGNOFF PASS gsa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every timing, clock, IR and power figure equals tile-signoff-7: setup +3.65 ps,
hold +3.67 ps at ``halo_west_out[110]``, clock skew 60.1 ps, port skew 35.3 ps,
clock slew 32.9 ps, IR drop 0.241% (VDD) and 0.238% (VSS), 3.458 mW. The
mutants check judged mutant 5 (the same change as tile-signoff-7's mutant 5)
a survivor again, as tile-signoff-5 and tile-signoff-6 did, where
tile-signoff-7 proved it equivalent; tile-signoff-7's list was lost with the
build folder, so the two lists were not compared line by line; with mutant 8 that gives 28 of 30 by all
benches and 90.0% by the design's own bench, the bar being 26 of 30. Both
survivors are the two that the function runs argue unobservable (the
accumulate stage's clock gate held open in test, the halo register's lost
reset). The command's proof of mutant 5 thus ends one way or the other from
run to run on the same RTL; the project does not count either outcome as a
proof of its own.

The top built on this tile's views stopped in its second ECO round
(cluster-eco-10), and the flow went back to the ECO route that builds the
tile of tile-signoff-6 (commit b2dee7b). The signed-off tile is again that
one; this record and tile-signoff-7 stand for a tile that the present flow
does not build.

tile-rebuild-5
--------------

The flow of commit b2dee7b, whose ECO routes again the clock nets over changed
cells, run by ``flow/signoff_run.sh build`` on commit b9b4f96 in the build
folder of tile-rebuild-4, on four threads. The content stamps kept every stage
up to the detailed route and ran the ECO, the final stage and the three views
again, 17 minutes for the ECO and final stage and 4 for the views:

.. code-block:: text

   ECO before / after repair      setup -11.34 / +5.28 ps, hold -10.05 / +2.99 ps
   ECO                            136 halo inputs with a delay cell
   eco: 985 nets to route again, 569 of them only for lying over changed cells
   ECO detailed route, markers    4,042, 154, 65, 4, 4, 0

These are tile-rebuild-2's figures; the route takes again the 58 clock
leaves that tile-rebuild-4 kept. The views' SDC takes its port budgets from
``g_lane[2].u_update.field[1]``. The databases of tile-rebuild-2 were lost with
their folder, so the two builds were compared by their figures only.

tile-signoff-9
--------------

The whole command on the tile of tile-rebuild-5 (commit b9b4f96), 19 minutes
with 4 jobs, beside the top's synthesis, placement, tree and global route:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 558 s
   PASS  clocks       10 of 10 items passed, 850 s
   PASS  ir           2 of 2 items passed, 732 s
   PASS  drc          3 of 3 items passed, 1025 s
   PASS  mutants      2 of 2 items passed, 1175 s
         note: all: 90.0% by the design's own bench alone, which is what binds at a release
         note: survivor 5 (all): rtl/lib/gsa_clock_gate.sv:8: g_lane[0].u_generator.u_gate.test_enable stuck at 1 at pin SE of u_sum_gate.u_icg
         note: survivor 8 (all): rtl/tile/gsa_tile_halo.sv:16: reset stuck at 0 as the condition of 'halo <= '0;', in the logic of u_east.halo
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=26598 cell_area_um2=3629.1 wire_length_um=1.5911e+05 power_mw=3.4572
            setup_slack_ns=0.002899 hold_slack_ns=0.002913 timed_endpoints=11928
   SIGNOFF PASS gsa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every figure equals tile-signoff-6: setup +2.90 ps, hold +2.91 ps at FF, clock
insertion 210.8 ps at the registers' mean, skew 60.0 ps, port skew 35.2 ps,
clock slew 32.4 ps, IR drop 0.240%, 3.457 mW. The present flow thus builds the
signed-off tile again. The mutants check judged mutant 5 a survivor, as in
tile-signoff-5, -6 and -8.

tile-rebuild-6
--------------

The flow of commit cc823e1, whose tile ECO again keeps the clock wires over
changed cells (the rule of tile-rebuild-3 and tile-rebuild-4), from an empty
build folder on commit 91a4998, on four threads: synthesis to the detailed
route in 67 minutes, the ECO and final stage in 17 and the three views in 4.
The grid-contact rule of the same commit is set for the top alone, so the
tile's ECO does not use it:

.. code-block:: text

   ECO before / after repair      setup -11.34 / +5.28 ps, hold -10.05 / +2.99 ps
   ECO                            136 halo inputs with a delay cell
   eco: 927 nets to route again, 511 of them only for lying over changed cells
   ECO detailed route, markers    3,766, 132, 62, 4, 4, 0

These are tile-rebuild-4's figures, and the views' SDC takes its port budgets
from ``u_control.lane_target[50]`` as there. The routed picture is equal
byte for byte to the one that tile-rebuild-4 drew (commit c97fd9e).

tile-signoff-10
---------------

The whole command on the tile of tile-rebuild-6 (commit 91a4998), 20 minutes
with 4 jobs, beside the top's synthesis, placement, tree and global route:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 94 s
   PASS  clocks       10 of 10 items passed, 472 s
   PASS  ir           2 of 2 items passed, 832 s
   PASS  drc          3 of 3 items passed, 995 s
   PASS  mutants      2 of 2 items passed, 1162 s
         note: all: 90.0% by the design's own bench alone, which is what binds at a release
         note: survivor 5 (all): rtl/lib/gsa_clock_gate.sv:8: g_lane[0].u_generator.u_gate.test_enable stuck at 1 at pin SE of u_sum_gate.u_icg
         note: survivor 8 (all): rtl/tile/gsa_tile_halo.sv:16: reset stuck at 0 as the condition of 'halo <= '0;', in the logic of u_east.halo
         note: control: 95.0% by the design's own bench alone, which is what binds at a release
   figures: synth_cells=26598 cell_area_um2=3629.1 wire_length_um=1.591e+05 power_mw=3.4577
            setup_slack_ns=0.003648 hold_slack_ns=0.003671 timed_endpoints=11928
   SIGNOFF PASS gsa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every timing, clock, IR and power figure equals tile-signoff-8: setup +3.65 ps,
hold +3.67 ps, clock insertion 210.9 ps at the registers' mean, skew 60.1 ps,
port skew 35.3 ps, clock slew 32.9 ps, IR drop 0.241%, 3.458 mW. The mutants
check kept the same two survivors.

The top built on this tile's views (cluster-rebuild-2) routed every ECO
round clean but missed hold at FF by 0.7 ps in its sign-off run
(cluster-signoff-10), so the flow went back to the ECO route that builds
the tile of tile-signoff-9 (commit 122ebd7). This record, like
tile-signoff-8, stands for a tile that the present flow does not build.

tile-rebuild-7
--------------

The build folder was gone again, so the flow of commit 122ebd7 (the ECO route
of b9b4f96) rebuilt the tile from an empty folder on commit 1a9d496, on four
threads, while the host interface's RTL changed in the top. The tile's RTL
did not change. Synthesis to the detailed route took 2 hours 23 minutes, the
ECO and final stage 28 minutes and the three views 6:

.. code-block:: text

   detailed route, markers        9,486, 1,654, 1,174, 64, 8, 8, 0
   ECO before repair              setup -11.34 ps, hold -10.05 ps; setup +5.28 ps after
   ECO                            136 halo inputs with a delay cell
   eco: 985 nets to route again, 569 of them only for lying over changed cells
   ECO detailed route, markers    4,042, 154, 65, 4, 4, 0

These are the figures of tile-rebuild-5. The detailed route alone took
2 hours, against 51 minutes in tile-rebuild-2 with the same markers, so this
machine is slower.

tile-signoff-11
---------------

The whole command on the tile of tile-rebuild-7 (commit 70205b1), 45 minutes
with 3 jobs beside the top's placement, tree and global route. The tile's
gate-level and mutant runs use the cluster bench with its new run
``host_reset_phase``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 1386 s
   PASS  drc          3 of 3 items passed, 2399 s
   PASS  gatesim      22 of 22 items passed, 2426 s
   PASS  mutants      2 of 2 items passed, 2674 s
         note: survivor 5 (all): rtl/lib/gsa_clock_gate.sv:8: g_lane[0].u_generator.u_gate.test_enable stuck at 1 at pin SE of u_sum_gate.u_icg
         note: survivor 8 (all): rtl/tile/gsa_tile_halo.sv:16: reset stuck at 0 as the condition of 'halo <= '0;', in the logic of u_east.halo
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=26598 cell_area_um2=3629.1 wire_length_um=1.5911e+05 power_mw=3.4524
            setup_slack_ns=0.002899 hold_slack_ns=0.002913 timed_endpoints=11928
   SIGNOFF PASS gsa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup +2.90 ps, hold +2.91 ps, cell area and wire length equal tile-signoff-4
and tile-signoff-9, and the mutants check keeps its two survivors, so the
tile in the flow signs off again after the top's RTL change. Power reads
3.452 mW against 3.457 mW in tile-signoff-9. The tile's bench runs inside the
cluster bench, whose RTL and runs changed, and that difference in activity
was not traced further.

tile-signoff-12
---------------

The whole command on the same tile (tile-rebuild-7, whose stages the content
stamps kept), with the cluster RTL of 3289113 and the cluster bench of
a1e128a, whose run ``host_reset_phase`` gained the part ``held``
(function-5). 44 minutes with 3 jobs beside the top's placement, tree and
global route:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 1561 s
   PASS  gatesim      22 of 22 items passed, 2418 s
   PASS  drc          3 of 3 items passed, 2449 s
   PASS  mutants      2 of 2 items passed, 2650 s
         note: survivor 5 (all): rtl/lib/gsa_clock_gate.sv:8: g_lane[0].u_generator.u_gate.test_enable stuck at 1 at pin SE of u_sum_gate.u_icg
         note: survivor 8 (all): rtl/tile/gsa_tile_halo.sv:16: reset stuck at 0 as the condition of 'halo <= '0;', in the logic of u_east.halo
   figures: synth_cells=26598 cell_area_um2=3629.1 wire_length_um=1.5911e+05 power_mw=3.4524
            setup_slack_ns=0.002899 hold_slack_ns=0.002913 timed_endpoints=11928
   SIGNOFF PASS gsa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every figure equals tile-signoff-11's, power at 3.452 mW among them, so the
power difference against tile-signoff-9 does not come from the new part.
