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
