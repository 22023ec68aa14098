# Redstart-GSA cluster

Redstart-GSA is a chromatic Gibbs-sampling annealer for Ising problems of 2,048
spins, built on ASAP7 for a 1.0 GHz core clock. Sixteen copies of one hardened
tile (`gsa_tile`, 128 spins and eight update lanes each) stand in a row under a
control top (`gsa_cluster`), which keeps the coupling lists in 32 single-port
SRAMs, runs the two-color sweep schedule and talks to the host over a 64-bit
valid/ready stream. The design is specified in the *Redstart-GSA cluster
specification* and its ports and packets in the *Redstart-GSA cluster
interface*, both under `doc/`.

![Cluster after placement on views of the placed tile (run cluster-place-2)](runs/images/cluster_placed.png)

**The design is not signed off.** Both levels are placed at full size with
timing met at placement, and both have a clock tree and a global route with no
overflow. Hold at the fast corner, the top's clock latency, detailed routing,
GDS, hand-off views and the whole sign-off runs are still open.

## Targets and results

Figures come from the runs named, which `runs/` records with the commit of
each. The latest figures are from commit f24e20c.

| Target | Limit | Result | Run |
|---|---|---|---|
| SIGNOFF PASS, tile and top | pass | not run | |
| core clock at SS, tile | 1.0 GHz | +48.2 ps setup at placement, ideal clock | tile-place-3 |
| core clock at SS, top | 1.0 GHz | +178 ps setup at placement, on placed-tile views | cluster-place-2 |
| sweep, sustained workload at degree 8 | 160 cycles | 156 cycles | function-1 |
| east and west halo pins at the same offset and layer | every pin | all 256 pairs match | tile-place-2 |
| top timing on tile models against flat | 30 ps | not run | |
| tile utilization | 60% | 55.0% after placement | tile-place-2 |
| tile cells | about 24,000 | 26,594 synthesized | tile-place-2 |
| top's own cells | about 16,000 | 24,727 synthesized | cluster-place-1 |
| channel between tiles | 10 um | 4.59 um | cluster-place-2 |
| tile clock insertion, skew at SS | 350 ps, 80 ps | 186 to 246 ps, 60 ps (250 ps planned), before extraction | tile-hold-1 |
| tile hold at FF | 0 | -43.7 ps, 427 endpoints | tile-grt-1 |
| top to tile clock pins, spread at SS | 345 ps, 20 ps (plan) | 581 ps, 26 ps | cluster-grt-1 |
| cluster clock insertion, skew | 595 ps, 100 ps | about 830 ps to tile registers (581 + 250), not measured flat | cluster-grt-1 |
| SLVT share, tile | 28% | 1.5% after global route | tile-grt-1 |
| static IR drop | 0.5% tile, 1.5% top | not run | |
| mutants caught, cluster | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | function-2 |
| mutants caught, tile | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | function-2 |

## What is closed and what is open

Closed: the specification, interface and review table; the bit-exact reference
model and the self-checking cluster testbench (eleven runs) and the tile
testbench; the offline packer and its cases; the full RTL of both levels;
constraints for both modes at both levels; both levels through placement, clock
tree and global route, with every scan chain stitched; the four-state reset
simulation and the scan shift simulation, each seen to fail on a planted
fault.

Open: hold at FF in the tile, where the halo inputs' budget cannot hold both
its maximum and its minimum with the halo registers at the mean clock
arrival; the top's clock trunk, which reaches the tile pins at 581 ps against
345 ps planned; detailed routing, GDS and hand-off views at both levels;
every sign-off run beyond `--only` and `--early`, so nothing is yet in
`signoff/pending`; flat timing, the boundary comparison and the clock report
(scripts in `scripts/timing`, each seen to fail on a bad input but run so
far only on stand-in inputs with placement-estimated parasitics; on those,
the tile's own views differ from flat timing by up to 175 ps, see run
hierarchy-1) and the pin check on the routed tile; the IR drop; the scan shift simulation on the final
netlists. Four mutants survive, each judged unobservable at its level in run
function-2.

## Use

The checks that every landing runs are one command, which `.ci/run` calls:

    make -j6 -O ci

It runs the Python tests of the packer and seeding, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the tile's flow through
placement with its floorplan and scan check and `signoff run --early`, the
top's synthesis with `signoff run --early`, and the four-state reset
simulation. `make help` lists the flow's stages.

The project needs the machine's `signoff` command (the sign-off tool, run from
the repository root), OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3. Build products go to `build/`.
