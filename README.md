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

![Top after routing and ECO, run cluster-eco-3, as signed off in cluster-signoff-2](runs/images/cluster_routed.png)

**The tile is signed off; the top is not.** The tile's whole sign-off run
(tile-signoff-4, commit b96e210, repeated on the rebuilt tile as
tile-signoff-5) ends in SIGNOFF PASS. The top was rebuilt on those views with
a buffer at each tile clock pin and the rerouting ECO on its routed database.
Its second whole sign-off run (cluster-signoff-2, final stage of commit
02631c1) meets setup at every corner and slew, and fails on hold at FF
(-4.9 ps on 3 endpoints), clock slew at TT on 3 register clock pins (77.8 ps
against 60), two pending rows that nothing fails under any more, the recorded
figures (since recorded again) and an n-well item that the command cannot
judge inside a hardened block. Each miss stands in `signoff/pending`. The RTL
is frozen at commit f24e20c.

## Targets and results

Figures come from the runs named, which `runs/` records with the commit of
each. Tile figures are from tile-signoff-4 (commit b96e210), which
tile-signoff-5 repeated on the rebuilt tile (commit fa1bc6f). Top figures are
from cluster-signoff-2 (the rebuilt top, final stage of commit 02631c1) and
the boundary comparison on its run folder (hierarchy-3, scripts of commit
7df0abb); flat timing is from cluster-checks-2 on the rebuilt top; the clock report and
the SLVT share are still those of cluster-checks-1 on the earlier top (database of commit b2a2559, scripts of
commit 253631b), since the scripts have not yet run to their end on the
rebuilt top. The README's figures were last updated after commit 8ec8d3b. The mutant figures of the cluster are from f24e20c.

| Target | Limit | Result | Run |
|---|---|---|---|
| SIGNOFF PASS, tile | pass | SIGNOFF PASS, 26 checks | tile-signoff-4 |
| SIGNOFF PASS, top | pass | FAIL, 25 passed (drc, ir and levels among them); failed: slack (hold at FF), electrical (a pending row that nothing fails under), record (figures moved with the rebuild, recorded again); open: clocks (slew at TT), lvs wells (a limit of the command, see below) | cluster-signoff-2 |
| core clock at SS, tile | 1.0 GHz | met, setup +2.9 ps | tile-signoff-4 |
| hold at FF, tile | 0 | met, +2.9 ps | tile-signoff-4 |
| core clock at SS, top | 1.0 GHz | met, setup +15.2 ps (a scan path from tile 15 into the top's first chain) | cluster-signoff-2 |
| hold at FF, top | 0 | -4.9 ps on 3 endpoints: two SRAM address inputs whose SRAM clock the ECO's leaf split made 54 ps later, and one packet decoder register at -3.1 ps | cluster-signoff-2 |
| flat timing, SS and FF | met | rebuilt top at SS: setup -13.9 ps (tile 0's scan input 1 from its port, timed flat from another port reference register), hold +24.8 ps; at FF setup +244.5 ps, hold -4.9 ps inside the top (the SRAM address inputs of the sign-off miss), boundary paths hold by 79.3 ps or more. Earlier top: SS setup -24.4 ps (row-stage paths), hold +7.3 ps; FF setup +266.9 ps, hold -13.4 ps inside a level | cluster-checks-2, cluster-checks-1 |
| sweep, sustained workload at degree 8 | 160 cycles | 156 cycles | tile-signoff-4 |
| east and west halo pins at the same offset and layer | every pin | all 256 pairs match on the routed tile | tile-checks-1, cluster-checks-1 |
| top timing on tile models against flat | 30 ps | missed: 16 of 51,136 boundary slacks differ by more than 30 ps, worst 32.6 ps, all tile 0's scan inputs from the ports, whose budgets count from a different reference register flat (mean 485.1 ps) than on the views (458.4 ps); 954 and 51.4 ps by the pins' slack property on the earlier top | hierarchy-3, cluster-checks-1 |
| tile utilization | 60% | 59.4%, 3,629.1 um2 of cells in a 6,169 um2 core | tile-signoff-4 |
| tile cells | about 24,000 | 26,598 synthesized, 27,911 placed | tile-signoff-4 |
| channel between tiles | 10 um | 4.59 um | cluster-place-2 |
| tile clock insertion, skew at SS | 350 ps, 80 ps | 210.8 ps at the registers' mean (235.6 ps at the latest), skew 60.0 ps | tile-signoff-4, cluster-checks-1 |
| top to tile clock pins, spread at SS | 345 ps, 20 ps (plan) | rebuilt top: 262.1 to 316.0 ps (spread 53.9 ps) after detailed routing, 303.8 to 319.0 ps (spread 15.2 ps at SS, 24.6 ps at FF) by the ECO's estimate after its delay stages, not yet measured by the clock report; earlier top 294.0 ps, spread 40.1 ps | cluster-eco-3, cluster-checks-1 |
| cluster clock insertion, skew at SS, flat | 595 ps, 100 ps | 512.8 ps, skew 101.6 ps (missed by 1.6 ps, from the tile registers' spread) | cluster-checks-1 |
| SLVT share | 28% | tile 1.47%, top with tiles 1.45% | cluster-checks-1 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.24%; top 1.154% (VDD), 1.250% (VSS) at the bumps | tile-signoff-4, cluster-signoff-2 |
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
RTL to GDS on the tile's views, with a clock edit and a rerouting ECO on the
routed database; two whole sign-off runs of the top; the project's scripts on both routed levels;
`make signoff`, which rebuilds both levels and runs the command and the
project's checks, though it has not yet run from end to end; it rebuilt the
tile (tile-rebuild-1) and the top to GDS (cluster-grt-4, cluster-route-3,
cluster-eco-3) and signed the top off again (cluster-signoff-2).

Open:

- The top's misses in `signoff/pending` (cluster-signoff-2): hold at FF on
  three endpoints (-4.9 ps) and clock slew at TT on three register clock pins
  (77.8 ps). Both come from the rerouting ECO's leaf splits: one moved an
  SRAM's clock pin onto the new buffer, 54 ps behind its address registers,
  and one split a leaf by halves of its sorted sinks and left the three far
  sinks on the old driver. A second ECO round on the routed database, with a
  split by location and hold repair on extracted parasitics, is to mend them.
- The wells item at the top. The command counts the n-wells inside the
  sixteen tiles but not the tiles' taps. The row stays pending with a reason
  that starts with 'tool:'; it was tried again in cluster-signoff-2 (signoff
  1.6d) and is unchanged. The own check `scripts/layout/tile_in_top.py`
  stands in and finds the tile cell in the top's GDS equal to the tile's
  signed-off GDS.
- The boundary comparison misses by 2.6 ps on 16 slacks, all tile 0's scan
  inputs from the ports (hierarchy-3). The flat session and the session on the
  views time the ports from different reference registers, because the SDC
  counts port budgets from the register nearest the mean clock arrival and the
  tiles' registers count in that mean only flat. The harness does not yet hold
  both to one reference, and this form of the check has not yet been seen to
  fail on a bad input.
- The project's scripts have not yet run to their end on the rebuilt top:
  flat timing at SS and FF has (cluster-checks-2), while the boundary
  comparison in `make signoff`, the clock report, the SLVT share, the pin checks and the four-state and scan
  simulations have not, so their top figures are those of the earlier top
  (cluster-checks-1), including the tile pins' 40.1 ps spread there.
- The routed trunk: before the ECO the rebuilt top's tile pins spread over
  53.9 ps, the west half of the trunk being early. cluster-grt-4 found the
  longer trunk nets partly on M4 against the clock layer range; the cause was
  not found.
- `make signoff` from a clean checkout has not run from end to end in one
  session. Its stages were run across sessions from a kept build folder.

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
From the stage times on record it takes about twelve hours: the tile to its
views 3 hours 35 minutes on four threads (detailed route 2 hours 31 minutes,
ECO 33, in tile-rebuild-1), the top from synthesis through its tree 20 minutes
on eight (cluster-cts-5), global route 70 minutes (cluster-grt-4), detailed
route 2 hours 4 minutes on twelve (cluster-route-3), the ECO 79 minutes and
the final stage 9 (cluster-eco-3), the tile's sign-off run 42 minutes
(tile-signoff-5), the top's 63 minutes with 12 jobs (cluster-signoff-2, drc
on 396 windows), and the scripts about 45 minutes plus 34 for the top's scan
simulation (cluster-scan-1). `build/signoff/history.tsv` keeps each step's time across
runs. `SIGNOFF_LEVELS=gsa_cluster make signoff` signs off the top alone and
keeps the tile's run folder, which the top's run reads; the tile's run must
then be one on the same tile GDS and RTL.

The project needs the machine's `signoff` command (the sign-off tool, run from
the repository root), OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3. Build products go to `build/`.
