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
timing met at placement. Clock trees, routing, hand-off views and the sign-off
runs are still open.

## Targets and results

Figures come from commit 4af841c and the runs named, which `runs/` records.

| Target | Limit | Result | Run |
|---|---|---|---|
| SIGNOFF PASS, tile and top | pass | not run | |
| core clock at SS, tile | 1.0 GHz | +49.9 ps setup at placement, ideal clock | tile-place-2 |
| core clock at SS, top | 1.0 GHz | +178 ps setup at placement, on placed-tile views | cluster-place-2 |
| sweep, sustained workload at degree 8 | 160 cycles | 156 cycles | function-1 |
| east and west halo pins at the same offset and layer | every pin | all 256 pairs match | tile-place-2 |
| top timing on tile models against flat | 30 ps | not run | |
| tile utilization | 60% | 55.0% after placement | tile-place-2 |
| tile cells | about 24,000 | 26,594 synthesized | tile-place-2 |
| top's own cells | about 16,000 | 24,727 synthesized | cluster-place-1 |
| channel between tiles | 10 um | 4.59 um | cluster-place-2 |
| tile clock insertion, skew | 350 ps, 80 ps | 341 to 364 ps, 23 ps (250 ps planned) | tile-cts-1 |
| cluster clock insertion, skew | 595 ps, 100 ps | not built | |
| SLVT share | 28% | 0% at placement | tile-place-2 |
| static IR drop | 0.5% tile, 1.5% top | not run | |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | function-1 |

## What is closed and what is open

Closed: the specification, interface and review table; the bit-exact reference
model and the self-checking cluster testbench (eleven runs); the offline packer
and its cases; the full RTL of both levels; constraints for both modes at both
levels; both levels through placement, with the tile's scan chains stitched.

Open: the tile's clock tree misses its 250 ps plan, and hold repair after it
did not converge; routing, GDS and hand-off views at both levels; the top's
own scan chains and clock trunk; every sign-off run beyond `--only` and
`--early`; flat timing and the boundary comparison; the IR drop. A lane-7
target decode mutant in the tile survives the bench.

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
