# Redstart-GSA cluster

Redstart-GSA is a chromatic Gibbs-sampling annealer for Ising problems of 2,048
spins, built on ASAP7 for a 1.0 GHz core clock. Sixteen copies of one hardened
tile (`gsa_tile`, 128 spins and eight update lanes each) stand in a row under a
control top (`gsa_cluster`), which keeps the coupling lists in 32 single-port
SRAMs, runs the two-color sweep schedule and talks to the host over a 64-bit
valid/ready stream. The design is specified in the *Redstart-GSA cluster
specification* and its ports and packets in the *Redstart-GSA cluster
interface*, both under `doc/`.

![Tile after routing, as signed off in run tile-signoff-4](runs/images/tile_routed.png)

![Top after routing and two ECO rounds, run cluster-eco-4, as signed off in cluster-signoff-4; the picture of the third round, cluster-eco-5, was not kept](runs/images/cluster_routed.png)

**The tile is signed off; the top last passed every check but one n-well
item that the command cannot judge inside a hardened block, on a database
that the committed flow no longer builds.** The tile's whole sign-off run
(tile-signoff-4, commit b96e210, repeated on rebuilt tiles as tile-signoff-5
and tile-signoff-6) ends in SIGNOFF PASS. The top was rebuilt on those views with
a buffer at each tile clock pin and three ECO rounds on its routed database.
Its fifth whole sign-off run (cluster-signoff-5, database of commit 2e986a2)
ends in SIGNOFF OPEN: every check passes, setup at +7.2 ps and hold at
+0.8 ps among them, and the wells item stays open in `signoff/pending` with a
reason that starts with 'tool:'. Of the project's own checks on the top, flat
setup at SS misses, and the clock report on the third round's database has
not run to the end (see below). The build folder of these runs was lost when
the machine was replaced. From an empty folder, `make signoff` rebuilt the
tile with every figure as before and the top through detailed routing, with
its scan chains now stitched through the top's own flops at both ends and
hold rounds in its ECO (cluster-grt-5, cluster-route-4). The top's first ECO
round stopped in the router (DRT-1231, cluster-eco-6). A rule that routes
every net of a touched cell again got a copy of that round past it, but the
committed flow has not yet taken the rebuilt top to GDS, and the top's
figures below come from cluster-signoff-5. The RTL is frozen at commit f24e20c.

## Targets and results

Figures come from the runs named, which `runs/` records with the commit of
each. Tile figures are from tile-signoff-4 (commit b96e210), which
tile-signoff-5 and tile-signoff-6 repeated on rebuilt tiles (commits fa1bc6f
and 70dbb48). Top figures are
from cluster-signoff-5 (the database of the third ECO round, commit 2e986a2,
figures recorded in commit 70dbb48) and the project's scripts on it
(cluster-checks-4, which ended after the boundary comparison); the rows that
cluster-checks-4 did not reach keep the figures of cluster-signoff-4 and
cluster-checks-3 on the second round's database (commit 4cbabd4; scripts of
commits 99753da and 8cc4b90) and say so. The README's figures were last
updated after commit 0231b86. The mutant figures of the cluster are
from f24e20c.

| Target | Limit | Result | Run |
|---|---|---|---|
| SIGNOFF PASS, tile | pass | SIGNOFF PASS, 26 checks (27 in tile-signoff-6) | tile-signoff-4, tile-signoff-6 |
| SIGNOFF PASS, top | pass | OPEN: every check passes (drc, ir, slack, clocks and levels among them) but lvs wells, a limit of the command (see below) | cluster-signoff-5 |
| core clock at SS, tile | 1.0 GHz | met, setup +2.9 ps | tile-signoff-4 |
| hold at FF, tile | 0 | met, +2.9 ps | tile-signoff-4 |
| core clock at SS, top | 1.0 GHz | met, setup +7.2 ps (the path's name was not read before the report was lost) | cluster-signoff-5 |
| hold at FF, top | 0 | met, +0.8 ps (an SRAM data input of row pair 2, by the round's own extraction) | cluster-signoff-5, cluster-eco-5 |
| flat timing, SS and FF | met | SS: setup -15.3 ps on tile 0's scan input 1 from its port (the flat port reference register, see below), hold +15.1 ps; FF: setup +247.7 ps, hold +0.8 ps | cluster-checks-4 |
| sweep, sustained workload at degree 8 | 160 cycles | 156 cycles | tile-signoff-4 |
| east and west halo pins at the same offset and layer | every pin | all 256 pairs match on the routed tile | tile-checks-1, cluster-checks-3 |
| top timing on tile models against flat | 30 ps | met, every boundary slack within 4.6 ps at SS and FF (51,136 in cluster-checks-3), both forms counting the port budgets from one register of the top's own; seen to fail at 63.1 ps on a view with one arc 60 ps slower | cluster-checks-4, cluster-checks-3, hierarchy-4 |
| tile utilization | 60% | 59.4%, 3,629.1 um2 of cells in a 6,169 um2 core | tile-signoff-4 |
| tile cells | about 24,000 | 26,598 synthesized, 27,911 placed | tile-signoff-4 |
| channel between tiles | 10 um | 4.59 um | cluster-place-2 |
| tile clock insertion, skew at SS | 350 ps, 80 ps | 210.8 ps at the registers' mean (235.6 ps at the latest), skew 60.0 ps | tile-signoff-4, cluster-checks-3 |
| top to tile clock pins, spread at SS | 345 ps, 20 ps (plan) | met on the second round's database: 295.1 to 310.9 ps, spread 15.9 ps at SS (18.2 ps at FF); the third round's own extraction reads 295.1 to 305.4 ps at SS, not yet the clock report's | cluster-checks-3, cluster-eco-5 |
| cluster clock insertion, skew at SS, flat | 595 ps, 100 ps | not measured on the third round's database (the clock report did not run to the end); on the second round's, 521.2 ps and skew 108.2 ps (missed by 8.2 ps: 148 top registers of row pairs 2 and 3 early), at FF 366.1 ps and 99.7 ps; the third round moved the top's registers to 430.4 to 490.4 ps at SS by its own extraction | cluster-checks-3, cluster-eco-5 |
| SLVT share | 28% | tile 1.47%, top with tiles 1.45% (second round's database) | cluster-checks-3 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.24%; top 1.154% (VDD), 1.250% (VSS) at the bumps on the second round's database; cluster-signoff-5's ir passed, its figures were not read before the report was lost | tile-signoff-4, cluster-signoff-4, cluster-signoff-5 |
| coverage, tile | 90% lines and branches | 99.3% and 99.2% by the tile's own bench | tile-signoff-4 |
| mutants caught, tile | 26 of 30, 14 of 20 | 93.3% of all and 100% of control mutants | tile-signoff-4 |
| mutants caught, cluster | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | function-2, cluster-signoff-1 |
| four-state reset simulation, final netlists | no unknown control output | passes (second round's database) | cluster-checks-3 |
| scan shift through every chain | every flop | tile: 8 chains, 2,762 flops on the final netlist; top: 9 chains, 49,741 flops, the final netlists of the second round's top and all sixteen tiles, 6,447 cycles at 100 MHz in 28 minutes | cluster-checks-3 |

## What is closed and what is open

Closed: the specification, interface and review table; the bit-exact reference
model, the self-checking cluster testbench and the tile testbench; the offline
packer and its cases; the RTL of both levels, frozen at f24e20c; constraints
for both modes at both levels; the tile from RTL to GDS with hand-off views
(LEF, Liberty at SS, TT and FF, each written in a session of its own, netlist,
SPEF and SDC), signed off whole in tile-signoff-4; the rerouting ECO, which
ends with no marker; the view check against the tile's netlist; the top from
RTL to GDS on the tile's views, with a clock edit and a rerouting ECO on the
routed database, a second ECO round on that round's extracted parasitics
(cluster-eco-4) and a third that makes the early top registers' clock
branches later and renames cells that share a net's name before extraction
(cluster-eco-5); five whole sign-off runs of the top, the last two of which
leave only the wells item open; the project's scripts on both routed levels,
including the boundary comparison with both forms held to one port reference
register; `make signoff`, which rebuilds both levels and runs the command and
the project's checks, though it has not yet run from end to end; it rebuilt
the tile (tile-rebuild-1) and the top to GDS (cluster-grt-4, cluster-route-3,
cluster-eco-3, cluster-eco-4, cluster-eco-5), signed the top off again and
ran the scripts on it (cluster-checks-3, and cluster-checks-4 as far as the
boundary comparison).

Open:

- The top's first ECO round on the rebuilt database stopped in detailed
  routing with DRT-1231, no access point to the scan input of
  `g_pair[6].u_row_stage/bus_data_out[1]`, a flop whose scan input net kept
  its wires while its clock and scan enable nets were routed again, with and
  without the hold rounds (cluster-eco-6). Routing every other signal net of
  such a cell again (`ECO_REROUTE_CELL_NETS`, now set at the top) let a copy
  of that round without the hold rounds end with no marker, at the cost of
  20,517 nets routed again instead of 3,309. The round with both rules, the
  second and third rounds and the final stage have not run on the rebuilt
  top, so it has no GDS or sign-off run on its current flow.
- The wells item at the top. The command counts the n-wells inside the
  sixteen tiles but not the tiles' taps. The row stays pending with a reason
  that starts with 'tool:'; it was tried again in cluster-signoff-2 to
  cluster-signoff-5 (signoff 1.6d) and is unchanged. The own check
  `scripts/layout/tile_in_top.py` stands in and finds the tile cell in the
  top's GDS equal to the tile's signed-off GDS (cluster-checks-3; not run on
  the third round's database).
- Flat setup at SS misses by 15.3 ps on tile 0's scan input 1 from the top's
  port (cluster-checks-4; 13.5 ps in cluster-checks-3). Flat, the SDC counts
  the port budgets from a tile register, nearest the mean of all 49,165
  registers; on the views, which sign-off times, the mean covers the top's
  registers, and the path passes (the top's worst setup slack is +7.2 ps).
  It is the scan input's token budget in function mode (1% of the period),
  across 420 um of the top and four hold delay cells in the tile. The top's
  scan stitching has since been changed so that each chain passes through
  the top's own flops west of the middle on its way from its port to the
  first tile, and east of it on the way back from the last tile, so no port
  path crosses the row. On the rebuilt top the setup repair at global route
  now ends at +0.2 ps where it had left -282.0 ps on tile 0's scan input,
  with 355 hold buffers instead of 1,049 (cluster-grt-5), but flat timing has
  not run on a routed database with it.
- The flat clock skew after the third ECO round is not measured: the clock
  report of cluster-checks-4 did not run to the end. On the second round's
  database it was 108.2 ps at SS against 100 (cluster-checks-3), with 148 of
  the top's registers in row pairs 2 and 3 early; the third round made those
  branches later (cluster-eco-5: top registers from 413.0 to 430.4 ps at SS
  at the earliest, by its own extraction). With the tile registers' latest
  arrival of cluster-checks-3, 521.2 ps, that would leave about 90.8 ps, an
  estimate from two runs and not the report's figure.
- Hold at FF passes by only 0.8 ps at sign-off, on an SRAM data input of row
  pair 2, while each ECO round's own timing read 10 ps or more there after its
  hold repair. The cause was found in cluster-eco-5: the repair left the
  register's output net, whose pins it did not change, timed on a placement
  estimate (6.5 fF of wire against 3.6 fF routed), so the added delay that it
  counted on is not there once the net keeps its routed wires. The rerouting
  ECO now gives every net that the repair left with its pins its extracted
  parasitics back and repairs hold again on them (`ECO_HOLD_ROUNDS`, three
  rounds at the top). On the rebuilt top's first round (cluster-eco-6) they
  showed the repair 32 ps off (+2.24 ps by its own timing, -30.11 ps on the
  extracted wires) and brought hold to +2.36 ps, short of the 10 ps margin,
  because each further repair again reads +10.01 ps on its own timing without
  changing a cell. On the tile the same view read 4.96 ps where sign-off reads
  2.9 ps (eco-hold-2).
- The routed trunk: before the ECO the rebuilt top's tile pins spread over
  53.9 ps, the west half of the trunk being early, which the ECO's delay
  stages brought to 15.9 ps. cluster-grt-4 found the longer trunk nets partly
  on M4 against the clock layer range; the cause was not found.
- `make signoff` from a clean checkout has not run from end to end. Started
  on an empty folder at commit 70dbb48, it rebuilt the tile to its views in
  79 minutes and the top through detailed routing in another 86 (tile-rebuild-2,
  cluster-grt-5, cluster-route-4), and then stopped in the first ECO round,
  before the rule above was added.
  The top's records before cluster-grt-5 stand on databases that are no
  longer kept.

RTL freeze was declared at commit f24e20c, after the tile's sign-off runs
called for no RTL change. Later RTL changes need a reason from a report, a
review or a failing test. The tile's final cell area is 3,629.1 um2 (run
tile-signoff-4). At 60% utilization that asks for a core of 6,049 um2; the
tile's core is 6,169 um2 (59.4%) in a 61.506 x 106.110 um die, which is kept.

## Use

The checks that every landing runs are one command, which `.ci/run` calls:

    make -j6 -O ci

It runs the Python tests of the packer and seeding, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the tile's flow through
placement with its floorplan and scan check and `signoff run --early`, the
top's synthesis with `signoff run --early`, and the four-state reset
simulation. `make help` lists the flow's stages.

The whole build and sign-off is another command, which runs outside CI:

    make signoff

It takes the tile to GDS and views, the top to GDS on those views, runs
`signoff run` whole at both levels, and then the project's own checks: flat
timing at SS and FF, the boundary comparison, the clock report, the SLVT share,
the pin check, and the four-state and scan simulations on the final netlists.
Each step's result, time and log go to `build/signoff/summary.txt`. A stage
of either level runs again only when the content of its inputs, its settings
in the level's `config.mk` or the tile views that it reads have changed, so a
kept build folder goes on from the last finished stage. The tile runs on four
threads and the top on eight, its detailed route and rerouting ECO on twelve;
a stage repeats exactly only at the same count. It has not yet run from end to end.
The stage times depend on the machine. On the machine of tile-rebuild-2 the
tile took 79 minutes from synthesis to its views on four threads (detailed
route 51), the top from synthesis through its tree 7 minutes on eight, its
global route 31 and its detailed route 48 on twelve (cluster-grt-5,
cluster-route-4), and the tile's whole sign-off run 16 minutes with 4 jobs
(tile-signoff-6). The top's ECO rounds, final stage, sign-off run and the
scripts have not run on that machine. On earlier machines they took 79, 61
and 52 minutes for the three ECO rounds, 8 for the final stage, 63 for the
top's sign-off run with 12 jobs and 102 for the scripts, 28 of them the top's
scan simulation (cluster-eco-3 to cluster-eco-5, cluster-signoff-2,
cluster-checks-3), where the tile's detailed route alone took 2 hours 31
minutes. `build/signoff/history.tsv` keeps each step's time across
runs. `SIGNOFF_LEVELS=gsa_cluster make signoff` signs off the top alone and
keeps the tile's run folder, which the top's run reads; the tile's run must
then be one on the same tile GDS and RTL.

The project needs the machine's `signoff` command (the sign-off tool, run from
the repository root), OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3. Build products go to `build/`.
