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
