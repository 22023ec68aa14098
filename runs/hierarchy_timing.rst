hierarchy-1
===========

The hierarchy timing scripts were run on stand-in inputs, because no level
has been signed off yet: the tile's clock-tree database with
placement-estimated parasitics, views written from it by
``write_timing_model`` without the clock port's driving cell, and the placed
top with a rough clock tree built for the run. Every figure here is an
estimate.

.. code-block:: text

   CHECK PASS SLVT 1.41% of 27517 cells                     (tile, 4_cts)
   CHECK FAIL flat timing at SS: setup WNS -295.3 ps, hold WNS -344.4 ps
   CHECK FAIL 11483 boundary slacks differ by more than 30.0 ps ...
              worst 175.4 ps (SS hold u_tile[13]/spin_out[88])

The flat failures come from the rough top clock tree (tile clock pins 841 to
1,125 ps apart by 284 ps), not from the tile. The tile alone has 183 to 263 ps
of clock latency at SS with 79.4 ps of skew. Halo paths had +138.7 ps of
setup and -106.1 ps of hold flat at SS, which agrees with the hold misses at
the halo inputs in tile-grt-1.

The boundary comparison matters for the exit criterion of 30 ps. Tracing
``u_tile[5]/spin_out[103]`` showed three causes. The view ignores the slew at
the tile's clock pin (at 230 ps of slew the first clock buffer takes 158 ps
instead of 38 ps). It gives 27 ps of slew at ``spin_out`` where flat timing
gives 81 to 121 ps, so the wire from the output buffer to the pin seems to be
missing. It carries no on-chip variation, and the top then derates the arc
delays but not the fixed setup and hold values. The coupling-line pins agreed
within 34 ps. The hand-off views need a tree built to the plan, the routed
tile's parasitics and these three effects checked before the comparison can
pass.

Each check was seen to fail on a bad input: a tile SPEF read twice and
another left out (25,964 loaded nets without parasitics), one view arc made
60 ps slower, a missing view, and a netlist with every third LVT cell renamed
to SLVT (29.34%). No make target runs these checks yet.

hierarchy-2
===========

The scripts ran again on the signed tile (the run folder of tile-signoff-2,
extracted parasitics, hand-off views) and on a stand-in of the top: its
database after the tree on the hand-off views (cluster-cts-4), exported by
``export.tcl`` with placement estimates. The top's clock nets are then
estimated with the platform's average clock wire (51 ohm/um) and not with the
M6 and M7 that they route on (12 ohm/um), so the top's clock figures below are
too slow by about 140 ps at the tile pins (the flow puts them at 278 ps after
the tree and 299 to 317 ps after global route). Every top figure here is an
estimate.

.. code-block:: text

   CHECK FAIL flat timing at SS: setup WNS -116.0 ps        (scan_in[2] -> u_tile[0] ... /SI)
   CHECK FAIL flat timing at FF: hold WNS -37.5 ps
   CHECK FAIL 1618 boundary slacks differ by more than 30.0 ps ... worst 71.7 ps
              (SS setup u_tile[7]/halo_east_out[38]), limit 30 ps
   tile insertion delay 234.4 ps, skew 59.5 ps at SS: met
   flat insertion delay 723.2 ps, target 595 ps, missed; flat skew 150.6 ps, target 100 ps, missed

Flat setup fails only on scan paths from ``scan_in`` and from tile 15 into the
first flops of the top's chains, which the function mode times at 1 GHz. The
boundary paths themselves have slack to spare in flat timing (tile to tile
setup at least 230.8 ps at SS, hold at least 68.7 ps at FF; top to tile hold at
least 104.6 ps at FF; tile to top hold at least 23.5 ps at FF). The hold miss
at FF lies inside a level. The boundary comparison now differs by at most
72 ps, against 175 ps in hierarchy-1, and the view is the pessimistic side on
the worst halo paths (385 ps of slack on the views, 455 ps flat). The view
check on the tile alone agrees within 0.5 ps (tile-checks-1), so the
difference comes from the top's side: the stand-in's clock estimate, and the
slews and loads that the views were written at. The comparison has to be run
again on the routed top.

hierarchy-3
===========

The boundary comparison by path search (``scripts/timing/boundary.sh`` as of
commit 7df0abb: the worst path through each tile pin rather than the pin's
slack property, and the tile's port couplings grounded in the flat session)
ran for the first time on a routed top: the run folder of cluster-signoff-2
(its layout and parasitics) and the tile's run folder of tile-signoff-5, with
the hand-off views of tile-rebuild-1. The four sessions ran at once on one
thread each beside the top's sign-off run; the two on the views took 2
minutes, the two flat sessions 28 and 29.

.. code-block:: text

   51136 slacks compared at SS and FF, 2240 untimed on both sides, 0 timed on one side only
   CHECK FAIL 16 boundary slacks differ by more than 30.0 ps and 0 are timed on one side only,
              worst 32.6 ps (FF setup u_tile[0]/scan_in[6]), limit 30 ps

The comparison by the pins' slack property had found 954 slacks over 30 ps,
worst 51.4 ps, on the earlier top (cluster-checks-1). All 16 that remain are
the setup slacks of tile 0's eight scan inputs at SS and FF, which come
straight from the top's ports. Flat, each is 31.8 to 31.9 ps worse at SS and
32.6 ps worse at FF than on the views, and its hold slack 23 to 25 ps better,
the same for all eight chains:

.. code-block:: text

   corner  pin                      setup views / flat    hold views / flat
   SS      u_tile[0]/scan_in[1]      17.90 / -13.93       549.37 / 572.42
   SS      u_tile[0]/scan_in[6]     215.14 / 183.24       417.13 / 441.53
   FF      u_tile[0]/scan_in[6]     514.81 / 482.21       248.05 / 272.62

A shift of one sign in setup and the other in hold, equal on every chain, is
what a later input-delay reference gives. The SDC counts port budgets from the
register whose clock arrival is nearest the mean of all registers
(``at_mean_arrival``); in the flat session the tiles' registers count in that
mean, and on the views they do not, so the two sessions time the ports against
different registers. A session of each form at SS that loaded the same files
and read the SDC, run apart from the check, printed the chosen registers and
the mean:

.. code-block:: text

   views  mean 458.4 ps over 4,989 register clock pins, reference g_pair[3].u_row_stage line_data_out[6]
   flat   mean 485.1 ps over 49,165 register clock pins, reference u_tile[8]/u_bias_file.g_word[23].stored[23]

The means differ by 26.7 ps at SS. Tile pins reached only from the tiles or the
top's registers differ by at most 30 ps. The check stays failed: it compares
port paths under different budgets, and the harness does not yet hold both
sessions to one reference register. It was not run on a bad input in this
form.

Flat, ``u_tile[0]/scan_in[1]`` misses setup at SS by 13.9 ps under the flat
session's reference; sign-off, which times the top on the views, gives it
+17.9 ps.

hierarchy-4
===========

The boundary comparison with one reference register for both sessions
(``top_reference.tcl``, commit 99753da) ran on the same inputs as
hierarchy-3: the run folder of cluster-signoff-2, the tile's run folder of
tile-signoff-5 and the hand-off views of tile-rebuild-1, four sessions of one
thread beside the top's second ECO round. Both forms chose the same register
at each corner, over the same 4,973 registers outside the tiles:

.. code-block:: text

   SS clk reference: g_pair[7].g_column[0].u_column_lane_valid$_SDFF_PP0_/CLK, mean 458.86 ps over 4973 registers
                     on the views, 458.86 ps over 4973 flat
   SS host_clk reference: u_host_if.u_in_fifo.g_word[3].word_data[10]$_DFF_P_/CLK, mean 205.67 ps over 654 registers
   FF clk reference: g_pair[7].u_row_stage_return_half_out$_DFF_P_/CLK, mean 308.09 ps over 4973 registers
   FF host_clk reference: u_host_if.u_in_fifo.g_word[5].word_data[21]$_DFF_P_/CLK, mean 113.03 ps over 654 registers

   corner check pin                                top      flat difference  other end
   SS     hold  u_tile[15]/scan_out[4]           406.2     401.6        4.6  top
   SS     setup u_tile[15]/scan_out[4]           350.2     354.7        4.5  top
   SS     hold  u_tile[6]/scan_out[7]            418.1     413.9        4.2  u_tile[7]/scan_in[7]
   51136 slacks compared at SS and FF, 2240 untimed on both sides, 0 timed on one side only
   CHECK PASS 51136 boundary slacks agree, worst 4.6 ps (SS hold u_tile[15]/scan_out[4]), limit 30 ps

Tile 0's scan inputs, 32.6 ps apart in hierarchy-3, now agree within the
4.6 ps of the worst pin. The first attempt of this run ended without a verdict
in both flat sessions (``invalid command name "}"``), because ``boundary.tcl``
was edited while they were reading it; the harness reported it as a failure
(``sta ended without a verdict``), and the run was started again.

The comparison's own test of the reference was seen to fail on two altered
copies of these tables: a flat reference register renamed at SS, and a register
count changed at FF.

The check was then seen to fail on a bad input: the same run with a copy of
the SS view in which the four delay tables of ``halo_east_out[0]`` are 60 ps
slower (``slow_arc.py``), which every tile's view carries:

.. code-block:: text

   SS     setup u_tile[3]/halo_east_out[0]       454.7     517.8       63.1  u_tile[4]/halo_west_in[0]
   SS     setup u_tile[4]/halo_west_in[0]        454.7     517.8       63.1  u_tile[3]/halo_east_out[0]
   CHECK FAIL 60 boundary slacks differ by more than 30.0 ps and 0 are timed on one side only,
              worst 63.1 ps (SS setup u_tile[3]/halo_east_out[0]), limit 30 ps
