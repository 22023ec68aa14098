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

![Top after routing, four ECO rounds and the sink-slew stage, run cluster-rebuild-4, as signed off in cluster-signoff-12](runs/images/cluster_rebuild4_routed.png)

**The tile is signed off. The top of the present RTL (3289113) passes every
check but one n-well item that the command cannot judge inside a hardened
block.** The tile's whole sign-off run (tile-signoff-4, commit b96e210,
repeated on rebuilt tiles as tile-signoff-5, tile-signoff-6 and, on the flow
of b9b4f96, tile-signoff-9, and on a tile rebuilt from an empty folder with
the cluster bench of a48d041, tile-signoff-11, and with the cluster RTL and
bench of 3289113 and a1e128a, tile-signoff-12) ends in SIGNOFF PASS. The top
was built from synthesis on the tile's views (cluster-rebuild-4): its scan
chains stitched through the top's own flops at both ends of the row, routed,
and taken through four ECO rounds on its routed database (a clock edit with
hold repair, leaf splits, later clock branches for the early top registers,
and threshold swaps for setup with faster capture-side clock cells for hold)
and a stage that moves a register clock pin still over the slew limit to a
leaf of its own. Its whole sign-off run (cluster-signoff-12, commit
73f042e, on the database built at 73f042e) ends in SIGNOFF OPEN:
every check passes, setup at +15.4 ps and hold at +3.8 ps among them, and
the wells item stays open in `signoff/pending` with a reason that starts
with 'tool:'. The project's own checks on it (cluster-checks-8) pass, flat
timing and the flat clock skew among them. The top of the earlier RTL
(f24e20c) had signed off the same way (cluster-signoff-8, cluster-checks-6);
its figures are no longer in the table.

**The host interface's RTL changed at commits a48d041 and 3289113, and the
top is laid out and signed off on the RTL of 3289113.** Four reset defects
were mended at a48d041: a host reset in mid-traffic could run a word that
the host never sent as a command or leave a spin word half written, a
reset's asynchronous assertion reached registers that it does not clear, a
host reset still took a word at its first edge, and a status word dropped
by a host reset lost the causes and reset flag that it reported. Each has a
test that fails on f24e20c and passes on a48d041 (function-4). At 3289113 a
status word that `host_out` held through a core reset no longer leaves
every later `READ_STATUS` unanswered. Its test fails on the RTL of a48d041
and passes on 3289113 (function-5). The changes lie in the top alone
(`gsa_host_if`, `gsa_async_fifo`, `gsa_packet_decoder`), so the tile's RTL
and layout are unchanged. The sign-off run's gate-level simulations of the
bench on the top's final netlist (gatesim, 24 of 24 items) pass in
cluster-signoff-12.

## Targets and results

Figures come from the runs named, which `runs/` records with the commit of
each. Tile figures are from tile-signoff-4 (commit b96e210), which
tile-signoff-5 and tile-signoff-6 repeated on rebuilt tiles (commits fa1bc6f
and 70dbb48) and tile-signoff-12 repeated with the present cluster RTL and
bench. Top figures are from cluster-signoff-12 (the database of
cluster-rebuild-4, whose stages after the second ECO round ran at commits
eb1f7eb, 4d8cb5d and 73f042e; the whole run at commit 73f042e,
with `--record`) and the project's scripts on that database
(cluster-checks-8). The mutant figures of the cluster are from
cluster-signoff-12 and equal those of function-2, function-4 and
function-5. make-signoff-1 (commit 2724211) rebuilt both levels of the
earlier RTL from a clean clone to the databases then signed off and
repeated both verdicts and every script's figure; the present flow has not
run from a clean clone (see below).

| Target | Limit | Result | Run |
|---|---|---|---|
| SIGNOFF PASS, tile | pass | SIGNOFF PASS, 26 checks (27 in tile-signoff-6 and tile-signoff-9) | tile-signoff-4, tile-signoff-6, tile-signoff-9 |
| SIGNOFF PASS, top | pass | OPEN: every check passes (drc, ir, slack, clocks, equiv, rtl, gatesim and levels among them) but lvs wells, a limit of the command (see below) | cluster-signoff-12 |
| core clock at SS, tile | 1.0 GHz | met, setup +2.9 ps | tile-signoff-4 |
| hold at FF, tile | 0 | met, +2.9 ps | tile-signoff-4 |
| core clock at SS, top | 1.0 GHz | met, setup +15.4 ps, `g_pair[5].u_row_stage/bus_data_out[0]` to `u_tile[11]/cfg_data[0]` | cluster-signoff-12 |
| hold at FF, top | 0 | met, +3.8 ps, an SRAM address input of row pair 6 (`g_ram[0].u_ram.u_ram/addr_in[1]` of column 1) | cluster-signoff-12 |
| flat timing, SS and FF | met | SS: setup +12.5 ps (top to tile 11), hold +18.6 ps; FF: setup +411.5 ps, hold +3.8 ps | cluster-checks-8 |
| sweep, sustained workload at degree 8 | 160 cycles | 156 cycles | tile-signoff-4 |
| east and west halo pins at the same offset and layer | every pin | all 256 pairs match on the routed tile | tile-checks-1, cluster-checks-8 |
| top timing on tile models against flat | 30 ps | met, all 51,136 boundary slacks within 5.3 ps at SS and FF, both forms counting the port budgets from one register of the top's own; seen to fail at 63.1 ps on a view with one arc 60 ps slower | cluster-checks-8, hierarchy-4 |
| tile utilization | 60% | 59.4%, 3,629.1 um2 of cells in a 6,169 um2 core | tile-signoff-4 |
| tile cells | about 24,000 | 26,598 synthesized, 27,911 placed | tile-signoff-4 |
| channel between tiles | 10 um | 4.59 um | cluster-place-2 |
| tile clock insertion, skew at SS | 350 ps, 80 ps | 210.8 ps at the registers' mean (235.6 ps at the latest), skew 60.0 ps | tile-signoff-4, cluster-checks-8 |
| top to tile clock pins, spread at SS | 345 ps, 20 ps (plan) | met: 301.0 to 316.6 ps, spread 15.6 ps at SS (17.1 ps at FF) | cluster-checks-8 |
| cluster clock insertion, skew at SS, flat | 595 ps, 100 ps | met: 526.8 ps, skew 97.6 ps (top registers from 429.2 ps, tile registers to 526.8 ps); at FF 366.3 ps and 91.8 ps | cluster-checks-8 |
| SLVT share | 28% | tile 1.47%, top with tiles 1.44% | cluster-checks-8 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.24%; top 1.12% (VDD), 1.04% (VSS) at the bumps | tile-signoff-4, cluster-signoff-12 |
| coverage, tile | 90% lines and branches | 99.3% and 99.2% by the tile's own bench | tile-signoff-4 |
| mutants caught, tile | 26 of 30, 14 of 20 | 93.3% of all and 100% of control mutants | tile-signoff-4 |
| mutants caught, cluster | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | function-2, cluster-signoff-12 |
| four-state reset simulation, final netlists | no unknown control output | passes | cluster-checks-8 |
| scan shift through every chain | every flop | tile: 8 chains, 2,762 flops on the final netlist; top: 9 chains, 49,825 flops, the final netlists of the top and all sixteen tiles, 6,448 cycles at 100 MHz in 30 minutes beside the sign-off run | cluster-checks-8 |

## What is closed and what is open

Closed: the specification, interface and review table; the bit-exact reference
model, the self-checking cluster testbench and the tile testbench; the offline
packer and its cases; the RTL of both levels, frozen at f24e20c, and the host
interface's reset mends of a48d041 and 3289113 with their tests, whose
function checks pass (function-4, function-5); constraints
for both modes at both levels; the tile from RTL to GDS with hand-off views
(LEF, Liberty at SS, TT and FF, each written in a session of its own, netlist,
SPEF and SDC), signed off whole in tile-signoff-4 and again with the present
cluster RTL in tile-signoff-12; the view check against the tile's netlist;
the top of the present RTL from RTL to GDS on the tile's views
(cluster-rebuild-4), with its scan chains stitched through the top's own
flops on both sides of the row, four ECO rounds on the routed database (a
clock edit, hold repair and a rerouting ECO that ends with no marker; leaf
splits; later clock branches for the early top registers; threshold swaps
for setup and capture-side clock swaps for hold) and the sink-slew stage;
the top's whole sign-off run, which leaves only the wells item open
(cluster-signoff-12); the project's scripts on both routed levels
(cluster-checks-8): flat timing at SS and FF, the boundary comparison, the
clock report at every level and flat, the SLVT share, the pin and floorplan
checks, the tile cell in the top's GDS, the four-state simulation and the
scan shift simulations; and `make signoff` from a clean clone on the flow of
2724211, which rebuilt every database of both levels of the RTL of f24e20c
equal to the ones then signed off (tile-signoff-6, cluster-signoff-7) and
repeated both sign-off runs and all the scripts with the same results
(make-signoff-1).

Open:

- Row stage 4's bus clock gate lies in column 8 and is clocked on that
  column's gate net with the control band's gates (paths-grt-1), so its bus
  registers are clocked about 60 to 100 ps after the other row stages'.
  cluster-rebuild-4's global route read -10.4 ps at SS on a configuration
  input of tile 9 for it, and the first ECO round's clock edit closed the
  path (+19.7 ps after it). A gate net of its own for each row stage's gate
  in the trunk script would remove the cause; it changes the tree and was
  not tried.
- The wells item at the top. The command counts the n-wells inside the
  sixteen tiles but not the tiles' taps. The row stays pending with a reason
  that starts with 'tool:'; it was tried again in cluster-signoff-2 to
  cluster-signoff-5, in cluster-signoff-7, in make-signoff-1 and in
  cluster-signoff-8 to cluster-signoff-12 (signoff 1.6d) and is unchanged. The own check
  `scripts/layout/tile_in_top.py` stands in and finds the tile cell in the
  top's GDS equal to the tile's signed-off GDS on every layer, 16 copies
  placed (cluster-checks-8).
- The top's functional comparison holds tile 0's eight scan inputs at 0.
  The stitching now feeds them from the last west flop of each chain, where
  the RTL feeds them from the scan ports, and the command's list of inserted
  scan names only ports, so equiv and rtl found them differing (and rtl then
  matched four recoded state registers of the packet decoder to nothing).
  The tile reads those inputs only at scan inputs that `scan_en` at 0
  deselects, as the tile's own equiv and rtl show with its `scan_in` listed
  as inserted; the top's comparison does not check this for itself.
- Hold margins are thin: +3.8 ps at FF at sign-off on the top
  (cluster-signoff-12) and +2.9 ps on the tile, against flow margins of
  10 ps at the top and 5 ps at the tile. On cluster-rebuild-4 the fourth
  round's threshold swaps left an SRAM address input at -0.8 ps, since every
  data cell of its path was of the slowest flavour already; a faster leaf
  buffer on the SRAM's side of the clock mended it (commit 4d8cb5d). That
  step keeps a swap only where worst hold and setup do not fall, both timed
  in function mode; shift mode is judged at sign-off only. Each ECO round's hold repair times
  its own changes on placement estimates; with `ECO_HOLD_ROUNDS` the round
  puts every unchanged net back on its extracted wires and repairs again,
  which found the repair 19 to 32 ps off in each round (cluster-eco-6,
  cluster-eco-7), but the repair cannot reach its margin on that view:
  further passes report +10 ps by their own timing without changing a cell.
  The fourth round read hold 6 ps worse than sign-off on the same database
  because its swap script, like the first round's clock script, read the
  constraints before the parasitics and so took the port budgets from
  another register than sign-off does; the difference lay on the scan
  inputs, 22 ps there (hold-reference-1). Both scripts now read the
  parasitics first (commit 410af4b): the first three rounds came out
  unchanged, the fourth read hold as sign-off and made none of its two hold
  swaps, and sign-off repeated every figure (cluster-eco-9,
  cluster-signoff-8). At the tile, sign-off's worst
  hold endpoint read +5.4 ps in the ECO's own timing and +2.9 ps once routed:
  the ECO routes again every net whose wires lie over changed cells, clock
  leaves among them (58 of 386 at the tile), after its last timing, and the
  leaf that clocks that endpoint reached the flop 1.7 ps later and with
  3.2 ps more slew (eco-hold-3). Rerouted clock nets are not timed again at
  the tile; at the top the fourth round times them. A trial that kept every
  clock net's wires routed clean and read hold +3.67 ps at the tile, the rest
  of the gap lying in the routes of changed nets (eco-hold-4). In the flow
  (commit 944fda1) it rebuilt the tile, which signed off with hold +3.7 ps
  (tile-signoff-7, and tile-signoff-8 and tile-signoff-10 from an empty
  build folder). The tops built on that tile's views have not signed off:
  the first stopped in its second ECO round (cluster-eco-10, next item),
  and the second, with the grid-contact rule, missed hold at FF by 0.7 ps
  at the write enable of one SRAM (cluster-signoff-10). Its third round's
  repair read that endpoint at -3.0 ps after each pass and changed no cell,
  and its fourth round found no slower flavour on the path that kept setup.
  The flow therefore routes clock nets again at both levels (commits
  b2dee7b, 122ebd7) and builds the signed-off tile and top.
- The flat clock skew at SS is 97.6 ps against the 100 ps target
  (cluster-checks-8), 11.3 ps more than the previous top's: the tile
  registers end at 526.8 ps, the top's earliest registers start at 429.2 ps,
  where the third round's clock edit sets them (`CLOCK_EARLY_SLOW`).
- The same hold repair cost setup: it left the third round's merged view
  23.7 ps short and sign-off 7.2 ps short (cluster-signoff-6), which the
  fourth round's threshold swaps mended. The repair's setup guard runs on
  its own timing and does not see this. On cluster-rebuild-4 the third
  round's merged view read setup at -30.1 ps and hold at -21.2 ps on scan
  inputs of row stage 0's bus registers, where the routed wires read
  -1.7 ps of setup and no hold miss on those inputs; the merged view's
  estimates of changed nets are far from the routed result at this top.
- The rerouting ECO routes every other signal net of a cell that has a net to
  route again (`ECO_REROUTE_CELL_NETS`), the cure for a DRT-1231 stop whose
  cause was not found (cluster-eco-6); at the top that is 4,000 to 18,000
  extra nets a round. Its setup repair removes no buffer
  (`ECO_KEEP_BUFFERS`), the cure for a GRT-0703 stop in the merge of two
  nets' global routes, whose cause was not found either (cluster-eco-7).
  The first cure does not hold on every database: the top built on the
  views of the tile that keeps clock wires stopped with DRT-1231 on a flop's
  scan enable in its second round, with this rule set, whether the round
  routed clock nets again or kept them (cluster-eco-10). A probe of those
  stops (drt-access-1) found the cause: in both, a kept wire meets the
  failing pin's M2 shape exactly on a line of the global-route grid that is
  an edge of the router's third-pass workers, with every access point of the
  pin on the other side of the line. The rule that routes such nets again
  is in the ECO route (`ECO_REROUTE_GRID_CONTACTS`, commit cc823e1, with a
  unit test in `tests/test_grid_contacts.py`). On the views of the tile that
  keeps clock wires it routed every round of the top clean, adding 167, 819
  and 895 nets to the three rounds (cluster-rebuild-2). The top's second
  round on the RTL of a48d041 stopped with DRT-1231 without it
  (cluster-rebuild-3), so the top's flow sets it in every round that routes
  (commits 8f0c4a7, 2b305e2); the tile's flow does not. The cell-nets rule
  stays, since no run has shown that the grid rule alone suffices.
- The rule that routes again the nets whose wires lie over changed cells
  counts M2 wires and the kit's V1 and V2 vias, but not vias that the
  router makes for a block (such as those of a non-default rule). The
  grid-contact rule counts both. Whether any routed database holds such
  vias on a kept net was not looked at.
- The VSS drop of the top of cluster-rebuild-2 peaked at 1.57% under two
  column-12 clock buffers placed side by side at the end of a row, where the
  signed-off top peaks at 1.19%. The cause was not looked into, since that
  top is not in the flow.
- The routed trunk: the longer trunk nets run partly on M4, outside the clock
  layer range. The global router's iterations that remove overflow put them
  there; its first pass kept them on M6 (trunk-layers-1). A trunk kept on M6
  and M7 needs a new top and was not tried.
- `make signoff` from a clean clone has not run on the present flow, whose
  last whole run from an empty folder is make-signoff-1 (commit 2724211).
  The present flow (commit 686323a) differs from that of b9b4f96 by the
  grid-contact rule, which the top's ECO rounds set, the fourth round's
  capture-side swaps and the sink-slew stage. The signed-off top
  (cluster-rebuild-4) was built on it from synthesis in a kept build folder,
  on the tile of tile-rebuild-7, stage by stage as the flow changed: its
  database was written at 73f042e, and 686323a changes only two log lines
  of the new stages, so the content stamps at the present commit run the
  sink-slew stage, the fourth round and the final stage again. Whether
  they then write the same database was not run. The top took about 7 hours
  20 minutes of stages on this machine (global route 35 minutes, detailed
  route 106, ECO rounds 74, 67 and 59, sink-slew stage 70 with a sign-off
  run beside it, fourth round and final stage 12).
  The flow of b9b4f96 ran in a kept build folder, by
  the same steps (`flow/signoff_run.sh build`, then the sign-off run and the
  scripts): the content stamps kept the tile's stages up to its detailed
  route, which the flow of tile-rebuild-4 had built from an empty folder
  with the same scripts, and ran the tile's ECO, final stage and views and
  every stage of the top again. The tile and top came out with every figure
  of the signed-off builds (tile-rebuild-5, cluster-rebuild-1), and the
  sign-off runs and scripts repeated theirs (tile-signoff-9,
  cluster-signoff-9, cluster-checks-7). The tile's ECO to its views took
  21 minutes, the top 3 hours 18 minutes, the top's sign-off run 46 and the
  scripts about an hour beside it. The databases of the signed-off builds
  were lost with their folder, so the comparison is by figures and by the
  top's routed picture, which came out byte-identical, not by databases.
  This build is the first of both ECO rounds on their shared procedures
  (commit f7609bf) and on the stamps that list the tile's views and the
  constraints (commits 06b4c4e, 73954db).
- The sink-slew stage routes again 1,075 nets to move one register's clock
  pin, 1,064 of them for the grid-contact rule, and took 70 minutes. The
  second round's leaf split, which keeps a macro's clock pin on the driver
  with the registers that launch into it and judges its splits on placement
  estimates, is the cause that left that pin at 61.9 ps at TT
  (cluster-signoff-11); the split rule itself is unchanged. The stage's
  script repeats the rerouting ECO's rules for the nets over new cells and
  its route steps (`flow/lib/eco_route.tcl`) instead of sharing them, since
  that file is an input of the first three rounds' content stamps and any
  change to it builds those rounds again.
- The top's records before cluster-grt-5 stand on databases that are no
  longer kept.

RTL freeze was declared at commit f24e20c, after the tile's sign-off runs
called for no RTL change. Later RTL changes need a reason from a report, a
review or a failing test. The host interface changed at a48d041 for the
defects that the tests of function-4 show on f24e20c, and at 3289113 for the one that
the test of function-5 shows on a48d041. The tile's final cell area is 3,629.1 um2 (run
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
a stage repeats exactly only at the same count. From a clean clone of commit
2724211 and an empty build folder it took 378 minutes of stages, 6 hours 18
minutes, and every database came out equal to the one then signed off
(make-signoff-1); the present flow changes the first and fourth ECO rounds'
scripts, which took 36 and 1 minutes in cluster-eco-9. The tile took 82 minutes from synthesis to final on four
threads and 4 more for its views. The top took 7 minutes through its tree on
eight threads, 30 for its global route, 50 for its detailed route on twelve,
35, 25 and 25 for its first three ECO rounds, and 6 for the fourth round with
the final stage. The tile's sign-off run took 12 minutes with 4 jobs, the
top's 41 with 8, and the scripts 62, 19 of them the top's scan simulation.
The stage times depend on the machine. Runs side by side must leave room in
memory: the top's detailed route peaks near 20 GB, and the kernel stopped
one that ran beside two of the top's sign-off runs on this 47 GB machine.
`build/signoff/history.tsv` keeps each step's time across runs. `SIGNOFF_LEVELS=gsa_cluster make signoff` signs off the top alone and
keeps the tile's run folder, which the top's run reads; the tile's run must
then be one on the same tile GDS and RTL.

The project needs the machine's `signoff` command (the sign-off tool, run from
the repository root), OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3. Build products go to `build/`.
