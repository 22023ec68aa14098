Whole build and sign-off
========================

make-signoff-1
--------------

``make signoff`` was run in a clean clone of the repository with an empty
build folder, on a machine of 15 cores and 47 GB. It started at commit
82f069c and was moved to 4fd786f before the tile's ECO read the changed file.
The top's first detailed route was stopped by the kernel for want of memory
while two sign-off runs of another build ran beside it. The clone was then
moved to commit 2724211 and ``make signoff`` run again in the same folder.
The stages that had finished were kept, since none of their inputs had
changed, and the run went on from the top's detailed route. Beside that
second part ran only the short timing probes of hold-reference-1 and the two
one-thread global routes of trunk-layers-1.

Every database and GDS came out as signed off:

.. list-table::
   :header-rows: 1

   * - result
     - against the build of cluster-signoff-7 and tile-signoff-6
   * - tile ``6_final.odb``
     - equal byte for byte
   * - tile ``6_final.gds``
     - equal record for record apart from the dates
   * - top ``5_1_grt.odb``, ``5_2_route.odb``, ``5_3_fillcell.odb``
     - equal byte for byte
   * - top ECO rounds 1 to 3 (``5_4_eco_route.odb`` of each)
     - equal byte for byte
   * - top ``6_final.odb``
     - equal byte for byte
   * - top ``6_final.gds``
     - equal record for record apart from the dates

Stage times in minutes, from ``build/signoff/history.tsv``:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - threads or jobs
   * - tile, synthesis to final
     - 82.3
     - 4
   * - tile views, one session a corner
     - 3.8
     - 4
   * - top, synthesis to the tree
     - 7.0
     - 8
   * - top, global route
     - 30.3
     - 8
   * - top, detailed route
     - 49.5 (52.0 before it was stopped)
     - 12
   * - top, ECO rounds 1, 2 and 3
     - 35.4, 24.6, 24.8
     - 12
   * - top, ECO round 4 and final
     - 1.1 and 4.4
     - 8
   * - ``signoff run``, tile
     - 11.8
     - 4
   * - ``signoff run``, top
     - 41.4
     - 8
   * - project scripts, 12 steps
     - 61.6
     - 
   * - total
     - 378.0, or 6 hours 18 minutes, without the stopped route
     - 

The first part ran from 19:40 to 22:36 and the second took 254.6 minutes.
The summary of the second part:

.. code-block:: text

   signoff-tile   PASS    11.8  SIGNOFF PASS gsa_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   signoff-cluster FAIL   41.4  SIGNOFF OPEN gsa_cluster (not signed off): 28 passed; open: lvs; not applicable: lock, frozen, antenna, rebuilt, faults
   flat-ss        PASS     5.8  flat timing at SS: setup WNS 9.4 ps, hold WNS 20.2 ps
   flat-ff        PASS     6.7  flat timing at FF: setup WNS 411.5 ps, hold WNS 3.1 ps
   boundary       PASS    18.0  51136 boundary slacks agree, worst 4.3 ps (SS hold u_tile[0]/cpl_beta[1]), limit 30 ps
   clocks         PASS     8.0  clock targets met at every level and corner
   slvt-cluster   PASS     0.0  SLVT 1.45% of 479036 cells in gsa_cluster, limit 28%
   tile-in-top    PASS     1.2  gsa_tile in the top's 6_final.gds equals the tile's 6_final.gds on every layer
   scan-cluster   PASS    19.2  9 chains, 49741 flops, 6447 cycles, every scan flop of gsa_cluster on a chain
   total          FAIL   254.6  1 of 28 steps failed

The one failed step is the top's sign-off, which is open on the wells item
alone, as in cluster-signoff-7, with setup +12.4 ps and hold +3.1 ps. The
other eleven scripts passed with the figures of cluster-checks-5. The lock
check was not applicable in that clone's location, so nothing was compared
there; the runs in the project's own checkout compare it (cluster-signoff-7,
tile-signoff-6). The make command ends with an error because a step failed.
