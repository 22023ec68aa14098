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

function-4
==========

Four defects of the host interface were reported against the RTL of f24e20c:
a host reset in mid-traffic let FIFO words load the data bus and run as
commands, left a spin or bias word half written, and took a word at its first
``host_clk`` edge; a reset's asynchronous assertion reached registers that it
does not clear; and a status word dropped by a host reset took its causes and
reset flag with it. The cluster bench gained the run ``host_reset_phase``
(five sections, at many phases of ``host_clk`` against ``clk``) and a check
on every run that ``host_in_ready`` is 0 once ``host_rst_n`` falls. The
four-state simulation gained eight phases with a reset falling in mid-cycle
during traffic and a check that ``in_write``, ``out_flush``, ``out_open`` and
``in_fifo_pop`` change only at an edge of their own clock.

On the RTL of f24e20c, each new test fails. Lines from the bench (seed 5):

.. code-block:: text

   ERROR: host_in_ready high 1 ps after host_rst_n fell at 1148.0 ns
   ERROR: split of tile 5 is 100 after a WRITE_LINES header cut by a host reset, expected 64
   ERROR: response to READ_LINES after a WRITE_LINES cut by a host reset at payload word 6 differs from the model
   ERROR: response to READ_SPINS after a host reset 88.36 ns into the response differs from the model
   ERROR: reset flag 0 after a host reset dropped the RESET status (0 of its words taken)
   ERROR: OPCODE cause 0 after a host reset dropped the status word that reported it (0 of its words taken)
   ERROR: stat_error 0 after a host reset dropped the status word that reported the OPCODE cause

and from the four-state simulation:

.. code-block:: text

   XCHECK FAIL at 589.660 ns: u_host_if.in_write changed between host_clk edges, the last at 589.370 ns
   XCHECK FAIL at 589.660 ns: u_host_if.out_open changed between clk edges, the last at 589.500 ns
   CHECK FAIL: at 144.090 ns: u_host_if.out_flush changed between host_clk edges, the last at 143.370 ns, 26 failures in all

The mend (commit a48d041) closes the FIFO word gates to everything but a
push, sends the second half of a configuration word whose first half went
out, takes each reset's assertion through a second two-flop synchronizer for
the registers that the reset does not clear, gates ``host_in_ready`` with the
host reset synchronizer and registers each taken word once, and sets the
causes and reset flag of a dropped status word again, with a toggle from the
host side for each status word taken. On that commit
``signoff run signoff/gsa_cluster.toml --only lock,design,bench,coverage,mutants -j 6``
passed in 20 minutes beside the tile's detailed route:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  mutants      2 of 2 items passed, 970 s
         note: survivor 12 (all): rtl/tile/gsa_tile_halo.sv:16: bit 16 of a constant inverted in 'halo <= '0;'
         note: survivor 111 (control): rtl/tile/gsa_tile.sv:85: '!reset' stuck at 1, in the logic of u_tile[12].cfg_accept
   figures: bench_sweep_cycles=156 rtl_simulation_s=20.7 lines 99.0% branches 98.7%

Mutants stand at 29 of 30 and 19 of 20, with the two survivors that
function-2 argues. A first run on the mended RTL before the new bench run
drew one more survivor, a bit of the causes that a dropped status word sets
again (``reported_causes``), which the new run catches. The four-state
simulation passes on the mended RTL with 426 changes of the four qualifiers,
each at an edge, and fails with the fault patch
``tests/xcheck/faults/async_out_flush.patch``. Gate-level simulation of the
new run and its netlist forms were not run here; they run in the sign-off
runs of a top built from this RTL.

function-5
==========

The mend of a48d041 counted status words taken at ``host_out`` with a toggle
on the host side and status words made with a flag in the decoder. A core
reset clears the decoder's flag, but a status word loaded into ``host_out``
before the reset kept its mark (``out_status``) and was counted when the
host took it after the reset's handshake. From then on the two counts
differed by one, and every later ``READ_STATUS`` sent its header and waited
for good. The same held for the word of a ``RESET`` status held through a
second core reset.

The cluster bench's run ``host_reset_phase`` gained the part ``held``: a
status word held for 10, 150 and 2,000 host cycles through a core reset,
and a ``RESET`` status word held for 20 and 600 through a second one, each
followed by a ``READ_STATUS`` that must be answered within 100 host cycles
with the reset flag at 0. On e7ae25e (the RTL of a48d041) it fails:

.. code-block:: text

   2598.0 ns ERROR: READ_STATUS after a status word held 10 host_clk cycles through a core reset not answered within 100 host_clk cycles, 1 of its 2 words taken
   2915.0 ns ERROR: READ_STATUS after a RESET status word held 20 host_clk cycles through a core reset not answered within 100 host_clk cycles, 1 of its 2 words taken

The mend (commit 3289113) clears ``out_status`` while ``core_reset_seen``
is high, so a word loaded before a core reset no longer counts when it is
taken. On the bench of a1e128a, with that RTL,
``signoff run signoff/gsa_cluster.toml --only lock,design,bench,coverage,mutants -j 3``
passed in 30 minutes beside the top's placement and global route and the
tile's sign-off run:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 367 s
   PASS  coverage     3 of 3 items passed, 381 s
   PASS  mutants      2 of 2 items passed, 1445 s
         note: survivor 12 (all): rtl/tile/gsa_tile_halo.sv:16: bit 16 of a constant inverted in 'halo <= '0;'
         note: survivor 111 (control): rtl/tile/gsa_tile.sv:85: '!reset' stuck at 1, in the logic of u_tile[12].cfg_accept
   figures: bench_sweep_cycles=156 rtl_simulation_s=27.0 lines 99.0% branches 98.7%

Mutants stand at 29 of 30 and 19 of 20 with the two survivors that
function-2 argues. Gate-level simulation of the new part runs in the sign-off
runs of a top built from this RTL.
