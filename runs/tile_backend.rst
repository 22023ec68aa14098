tile-cts-2, tile-hold-1 and tile-grt-1
======================================

The first tree (tile-cts-1) was three levels of BUFx24 RVT buffers at 40 to
56 ps each at SS, with three more under the lane pipeline gate, which clocked
1,033 registers. That gate was split in the RTL into five gates on the same
enable (entry and gathers 163 registers, control and bias read 248, accumulate
250, and the update lanes in two halves of about 200). With SLVT BUFx12f and
BUFx16f buffers, a BUFx16f root, clock gates clustered twelve at a time within
60 um and the clock wire RC of M5, insertion fell from 341-364 ps to
206-246 ps at SS. The cluster bench and the tile's lock, design, bench,
coverage and mutants checks passed on the changed RTL.

Hold repair was then given the HB delay cells and a 5 ps margin (15 ps did
not converge). The ungated registers had been padded to 31 ps after the mean
arrival at FF, and three of those delay buffers were removed, which raised SS
skew from 40 to 60 ps (limit 80).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS
     - Hold FF (ps)
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
     - Utilization
     - SLVT
   * - tile-cts-2, before padding removal
     - +18.5
     - -104.0 ps
     - -107.8
     - 205.7-245.7 / 126.0-160.7
     - 40.0 / 34.7
     - 57.1%
     - 1.5%
   * - tile-hold-1 (4_cts)
     - +2.5
     - clean
     - -43.7, TNS -9,126, 355 endpoints
     - 185.9-245.7 / 116.0-153.8
     - 59.8 / 37.8
     - 58.8%
     - 1.4%
   * - tile-grt-1 (5_1_grt)
     - +12.7
     - clean
     - -43.7, TNS -10,923, 427 endpoints
     - same
     - same
     - 59.0%
     - 1.5%

Figures are the flow's, with placement estimates and M5 clock wire RC, not
extracted parasitics. Global route had no overflow on M2 to M5 (M2 47.6%, M3
57.3%, M4 16.6%, M5 22.5%) and 202,633 um of wire.

Hold at FF is not closed. 256 of the misses are the halo inputs. Their budget
is 650 ps at most and -80 ps at least. ``halo_west_in[11]`` needs 106 ps from
the port to its register at FF to meet hold, and only 239 ps of setup room is
left at SS, where the same cells run 2.2 to 2.5 times slower, so with the halo
registers at the mean clock arrival both bounds cannot be met. The halo split
of the plan (350 ps a side, minimums covering 100 ps of skew at FF) has to be
revisited with the measured skew, or the receiving side needs a faster path
with its own delay. The other 100 or so misses (coupling line, inverse
temperature, scan inputs) have setup room, and repair ran out of its
iteration bound before reaching them.

Detailed routing was started and stopped during its second pass. Its first
pass took 43 minutes on a machine loaded to 15-22 on 15 cores and ended with
9,566 violations. No routed database, GDS, hand-off views or sign-off run of
the final tile exist yet.
