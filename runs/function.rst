function-1
==========

``signoff run signoff/gsa_cluster.toml --only lock,design,bench,mutants``
passed all four checks in 15 minutes 43 seconds on four cores.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        15 of 15 items passed, 78 s
   PASS  mutants      2 of 2 items passed, 939 s
   figures: bench_sweep_cycles=156

The sustained workload (2,048 spins, average degree 8, degrees 3 to 14) is
packed into ``n0 = n1 = 70`` lines, and its sweep takes 156 cycles against the
limit of 160. The largest tile is tile 5 with 70 and 66 lines.

Three mutants survived. Two cannot be seen at the cluster's ports: a bit of
the halo registers' reset value, which the next edge overwrites with the
neighbour's spin register (also reset), and a term that refuses configuration
writes while the tile's registered reset holds, which the top never sends.
The third, a lane-7 target decode bit in one tile's spin register, needs a
list pattern that the bench does not draw. A test for it is still open.

function-2
==========

The lane-7 survivor got a directed problem in the cluster bench (every even
spin's list ends on lane 7 and sets the spin for certain at an inverse
temperature of 255, and odd tiles have a split of 1 so that spin 1 is read in
the same phase). The tile's own testbench joined the tile's sign-off as an
extra bench, reading every bias bit across the bias file's row wrap and
resetting in mid-update. ``signoff run --only lock,design,bench,coverage,mutants``
then passed at both levels in the CI run of commit f24e20c from a clean clone
(21 minutes for the whole of CI), with coverage of 99.0% of lines and 98.7%
of branches at the cluster and 25.7 s of RTL simulation for all runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - cluster, all
     - 28 of 30
     - 29 of 30
   * - cluster, control
     - 19 of 20
     - 19 of 20
   * - tile, all
     - 27 of 30 (cluster bench alone)
     - 28 of 30
   * - tile, control
     - 19 of 20
     - 20 of 20

Four survivors remain, and each was judged unobservable at its level by the
argument below, not by a proof that finished.

- The halo register's reset (a lost reset at the tile, one bit of the reset
  constant at the cluster). A valid line at the gather stage in cycle c+1
  needs a line entered in cycle c, so the tile was out of reset in cycle c-1,
  and the halo bit it gathers was loaded from the neighbour in that cycle. No
  valid line reads a halo value written under reset.
- The reset term of ``cfg_accept`` in one tile, at the cluster level. The
  column's ``cfg_valid`` register is cleared one cycle before the tile's
  registered reset rises, and after the reset the host interface cannot
  deliver a write within the tile's last reset cycle, because the ready
  signal and the FIFO words cross two-flop synchronizers first. The tile
  testbench catches the same mutant at the tile level.
- The test enable of the accumulate stage's clock gate stuck at 1, at the
  tile level. Whenever a line is in flight the gate is open, and the only
  state carried between lines, the accumulator, waits for its valid flag. The
  sign-off tool's proof ran out of time on it.

At a release, extra benches do not count, so the tile level is then judged by
the cluster bench alone, which leaves the bias file and generator mutants as
survivors (the bars still hold at 90% and 95%).

function-3
==========

``signoff run signoff/gsa_tile.toml --only mutants -j 3`` on commit 70dbb48,
on a new machine, passed in 263 s with the same two survivors as
tile-signoff-5:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 263 s
         note: all: 90.0% by the design's own bench alone, which is what binds at a release
         note: survivor 5 (all): rtl/lib/gsa_clock_gate.sv:8: g_lane[0].u_generator.u_gate.test_enable
               stuck at 1 at pin SE of u_sum_gate.u_icg
         note: survivor 8 (all): rtl/tile/gsa_tile_halo.sv:16: reset stuck at 0 as the condition of
               'halo <= '0;', in the logic of u_east.halo
         note: control: 95.0% by the design's own bench alone, which is what binds at a release

Survivor 5 is not the generator's gate, as tile-signoff-5's record read it.
The command names the mutated signal by one of the names of the tile's
``test_enable`` net, which reaches every clock gate, and the mutant itself
sits at the SE pin of ``u_sum_gate.u_icg``: in the mutated netlist
(``mutants/mutated.v``) only that gate's SE is driven by ``test_enable`` ORed
with the mutant's select, while the generators' gates keep ``test_enable``
alone. ``u_sum_gate`` clocks the accumulate stage, so this is the survivor
that function-2 argues unobservable. A generator gate held open would step
its xorshift state in every cycle without a lane write and change the
thresholds that follow, but no mutant of this draw puts one there, so that
was not run.
