tile-cts-1
==========

The first clock tree of the tile missed its plan. Insertion delay at the slow
corner was 341 to 364 ps with BUFx12f, BUFx16f and BUFx24 buffers (skew 23 ps),
and 359 to 412 ps with the first settings, against 250 ps planned and the
350 ps limit. The path runs from the port's driving cell through three levels
to the clock gates, through the gate, and through three more levels under the
lane pipeline gate, which alone clocks 1,033 registers. The ungated registers
were padded to match it.

Hold repair after the tree did not converge. About 4,400 endpoints failed,
most of them from the -80 ps input minimums that cover 100 ps of skew, and
repair inserted one BUFx2 at a time because the platform's don't-use list
bars the HB delay cells. The run was stopped after ten minutes at -108 ps.

The next run splits the lane pipeline gate in the RTL, sets the clock wire RC
on M5, writes the views without the clock port's driving cell, and frees the
delay cells for hold repair.
