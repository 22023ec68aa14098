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

![Top after routing and ECO, run cluster-eco-1](runs/images/cluster_routed.png)

**The tile is signed off; the top is not.** The tile's whole sign-off run
(tile-signoff-4, commit b96e210) ends in SIGNOFF PASS after a rerouting ECO
that met its three earlier misses. The top is routed to GDS on the tile's
hand-off views, with a clock ECO on the routed database, and its first whole
sign-off run (cluster-signoff-1) fails on setup at SS (-29.1 ps, 6 endpoints),
hold at FF (-11.9 ps, 28 endpoints), slew on 29 pins, clock slew at TT on 48
pins, and an n-well item that the command cannot judge inside a hardened
block. Each stands in `signoff/pending`. The RTL is frozen at commit f24e20c.

The build folder of those runs was lost with its machine. The committed flow
then built the tile again with every stage figure unchanged, and its whole
sign-off run passed again (tile-rebuild-1, tile-signoff-5). The top is being
built again with a buffer at each tile clock pin in the tree (cluster-cts-5)
and the rerouting ECO on its routed database; no whole sign-off run of that
top is on record yet, so the top's figures below are still those of
cluster-signoff-1.

## Targets and results

Figures come from the runs named, which `runs/` records with the commit of
each. Tile figures are from tile-signoff-4 (commit b96e210), which
tile-signoff-5 repeated on the rebuilt tile (commit fa1bc6f). Top figures are
from cluster-signoff-1 and the project's scripts on its run folder
(cluster-checks-1), both on the database of commit b2a2559, with the scripts
of commit 253631b. The README's figures were last updated after commit 1a8298b. The mutant figures of the cluster are from f24e20c.

| Target | Limit | Result | Run |
|---|---|---|---|
| SIGNOFF PASS, tile | pass | SIGNOFF PASS, 26 checks | tile-signoff-4 |
| SIGNOFF PASS, top | pass | FAIL, 23 passed (drc among them); failed: slack, electrical, clocks, lvs wells (a limit of the command, see below), ir (stale bump file, since fixed, cluster-ir-1) and levels (the tile's run was still going when the top's began; it passes alone, cluster-levels-1) | cluster-signoff-1 |
| core clock at SS, tile | 1.0 GHz | met, setup +2.9 ps | tile-signoff-4 |
| hold at FF, tile | 0 | met, +2.9 ps | tile-signoff-4 |
| core clock at SS, top | 1.0 GHz | -29.1 ps on 6 paths from the row stages' bus registers into tile configuration inputs | cluster-signoff-1 |
| hold at FF, top | 0 | -11.9 ps on 28 endpoints, SRAM write data and scan inputs | cluster-signoff-1 |
| flat timing, SS and FF | met | SS setup -24.4 ps (the same row-stage paths), hold +7.3 ps; FF setup +266.9 ps, hold -13.4 ps inside a level (boundary paths hold by 47.8 ps or more) | cluster-checks-1 |
| sweep, sustained workload at degree 8 | 160 cycles | 156 cycles | tile-signoff-4 |
| east and west halo pins at the same offset and layer | every pin | all 256 pairs match on the routed tile | tile-checks-1, cluster-checks-1 |
| top timing on tile models against flat | 30 ps | missed: 954 of 51,136 boundary slacks differ by more than 30 ps, worst 51.4 ps (SS setup, tile 7 to tile 8 halo), the views being the pessimistic side | cluster-checks-1 |
| tile utilization | 60% | 59.4%, 3,629.1 um2 of cells in a 6,169 um2 core | tile-signoff-4 |
| tile cells | about 24,000 | 26,598 synthesized, 27,911 placed | tile-signoff-4 |
| channel between tiles | 10 um | 4.59 um | cluster-place-2 |
| tile clock insertion, skew at SS | 350 ps, 80 ps | 210.8 ps at the registers' mean (235.6 ps at the latest), skew 60.0 ps | tile-signoff-4, cluster-checks-1 |
| top to tile clock pins, spread at SS | 345 ps, 20 ps (plan) | 294.0 ps, spread 40.1 ps (missed; tiles 8 to 11 late); the rebuilt tree with a buffer at each tile pin: 276.4 to 280.2 ps at the tree, 306.2 to 330.7 ps (spread 24.5 ps) at global route | cluster-checks-1, cluster-cts-5, cluster-grt-4 |
| cluster clock insertion, skew at SS, flat | 595 ps, 100 ps | 512.8 ps, skew 101.6 ps (missed by 1.6 ps, from the tile registers' spread) | cluster-checks-1 |
| SLVT share | 28% | tile 1.47%, top with tiles 1.45% | cluster-checks-1 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.24%; top 1.04% (VDD), 1.01% (VSS) at the bumps | tile-signoff-4, cluster-ir-1 |
| coverage, tile | 90% lines and branches | 99.3% and 99.2% by the tile's own bench | tile-signoff-4 |
| mutants caught, tile | 26 of 30, 14 of 20 | 93.3% of all and 100% of control mutants | tile-signoff-4 |
| mutants caught, cluster | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | function-2, cluster-signoff-1 |
| four-state reset simulation, final netlists | no unknown control output | passes | cluster-checks-1 |
| scan shift through every chain | every flop | tile: 8 chains, 2,762 flops on the final netlist; top: 9 chains, 49,741 flops, the final netlists of the top and all sixteen tiles, 6,447 cycles at 100 MHz in 34 minutes | cluster-checks-1, cluster-scan-1 |

## What is closed and what is open

Closed: the specification, interface and review table; the bit-exact reference
model, the self-checking cluster testbench and the tile testbench; the offline
packer and its cases; the RTL of both levels, frozen at f24e20c; constraints
for both modes at both levels; the tile from RTL to GDS with hand-off views
(LEF, Liberty at SS, TT and FF, each written in a session of its own, netlist,
SPEF and SDC), signed off whole in tile-signoff-4; the rerouting ECO, which
ends with no marker; the view check against the tile's netlist; the top from
RTL to GDS on the tile's views, with a clock ECO on the routed database; the
top's first whole sign-off run; the project's scripts on both routed levels;
`make signoff`, which rebuilds both levels and runs the command and the
project's checks, though it has not yet run from end to end; it rebuilt the
tile (tile-rebuild-1) and the top as far as global route (cluster-grt-4).

Open:

- The top's misses in `signoff/pending`. The row-stage paths need the
  rerouting ECO on the top, which would move the SRAMs' hold buffers behind
  the branch to the tiles and add delay cells for hold. Slew and clock slew
  need splits that only that ECO can make.
- The wells item at the top. The command counts the n-wells inside the
  sixteen tiles but not the tiles' taps. The row stays pending with a reason
  that starts with 'tool:'. The own check `scripts/layout/tile_in_top.py`
  stands in and finds the tile cell in the top's GDS equal to the tile's
  signed-off GDS.
- The tile clock pins spread 40.1 ps after detailed routing, against the
  plan's 20 ps, which puts the flat skew 1.6 ps over 100 ps.
- `make signoff` from a clean checkout; about thirteen hours are estimated
  from the stage times below. It has run the tile to its views and the top
  through global route; a stop ends it, and a kept build goes on from the last
  finished stage.
- The top's rerouting ECO (cluster-eco-2) was cut off in detailed routing
  when its machine was shut down, and the build folder was lost with it. The
  tile was built again (tile-rebuild-1) and the top is being built after it;
  its global route (cluster-grt-4) ended without overflow, its detailed route
  was running when the session ended, and its rerouting ECO, final stage,
  sign-off run and the project's scripts are still to run.
- In that global route the tile pins spread over 24.5 ps at SS (18.2 ps in
  cluster-grt-3), though the tree now buffers each tile pin, and the scan
  inputs of tile 0 miss setup by 285 ps at 1 GHz (24 ps at the tree). The flow's SDC times scan paths at the functional
  clock; the cause of the jump has not been looked into.
- The boundary comparison reads each tile pin's slack property. Its required
  time can carry the clock reconvergence credit of the endpoint's worst path,
  which need not run through the pin; this comes from reasoning and an
  unfinished trial, not from a measurement on a routed top. A path search
  through each pin is on the branch `boundary-path-search` and has not been
  run on a routed top.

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
From the stage times on record it takes about thirteen hours: the tile to its
views 3 hours 35 minutes on four threads (detailed route 2 hours 31 minutes,
ECO 33, in tile-rebuild-1), the top from synthesis through its tree 20 minutes
on eight (cluster-cts-5), then global route about an hour (cluster-grt-3),
detailed route about three (cluster-route-2) and the rerouting ECO about one
and a half (its detailed route's first pass took 35 minutes in cluster-eco-2,
which was cut off), the tile's sign-off run 42 minutes (tile-signoff-5), the
top's 1 hour 40 minutes (cluster-signoff-1, drc on 396 windows), and the
scripts about 45 minutes plus 34 for the top's scan simulation
(cluster-scan-1). `build/signoff/history.tsv` keeps each step's time across
runs. `SIGNOFF_LEVELS=gsa_cluster make signoff` signs off the top alone and
keeps the tile's run folder, which the top's run reads; the tile's run must
then be one on the same tile GDS and RTL.

The project needs the machine's `signoff` command (the sign-off tool, run from
the repository root), OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3. Build products go to `build/`.
