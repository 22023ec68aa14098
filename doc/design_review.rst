Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second reading of the plan later added
cases S1 to S6. Every case from R1 to S6 held for the plan as first written.
Case S7 came from the tile's back end (run tile-grt-1) and changes the plan's
split of the halo hold budget; that change has not been reviewed apart from
the runs named. The fix
column says what the specification now requires, and the last column names the
bench run, test or flow run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``n0`` and ``n1`` are the largest line counts of any tile. Tiles split
       76/52 and 52/76 give ``n0 = n1 = 76`` and a 168-cycle sweep, and a random
       degree-8 graph gives about 154 cycles, 164 with closure stages.
     - serious
     - A sweep is ``n0 + n1 + 16`` cycles. The offline tool packs every tile
       within ``n0 + n1 <= 144 - 2s`` lines (``s <= 2``), and the decoder
       refuses ``n0 + n1`` above 256.
     - bench ``workload`` (sweep figure and largest tile's lines), bench
       ``config`` (257 lines refused), offline tool tests
   * - R2
     - Clock gates closed while idle drop bias, seed and split writes, and a
       zero seed freezes its generator.
     - serious
     - Those gates open on their own write enables. The lane pipeline's gate
       opens while lines are in flight.
     - bench ``sweeps`` (first sweep after idle writes of biases, seeds and split)
   * - R3
     - With no gap between sweeps, the next sweep's first gathers miss the
       previous sweep's last updates.
     - serious
     - The 7-cycle issue gap applies at every change of color, between sweeps
       too.
     - bench ``sweeps`` (each multi-sweep anneal compared with the model)
   * - R4
     - A row that mixes R0 and MY tiles puts like-named halo pins face to face.
     - minor
     - A row abuts only in one orientation, and the cluster places all tiles
       in R0.
     - pin check on the routed tile (tile-checks-1), cluster floorplan check
   * - R5
     - A core reset in mid-packet loses packet framing for good, and a
       withdrawn response word hangs the host.
     - serious
     - Every header carries its length, the host side counts packet words,
       an interrupted packet is discarded to its end, a presented word stays
       until taken, and a ``RESET`` status response follows.
     - bench ``core_reset``, ``host_reset``, ``host_reset_phase`` (a status
       word held at ``host_out`` through a core reset)
   * - R6
     - Gated registers miss a synchronous reset, and stale lines write over
       the next anneal.
     - serious
     - The reset is ORed into every gate enable but the bias file's, and lasts
       the distribution depth plus two cycles.
     - bench ``core_reset`` (reset in mid-anneal, then a new anneal), four-state reset simulation
   * - R7
     - 128 couplings of -16 on spins of 0 wrap the 12-bit field to -2,048.
     - serious
     - The offline tool refuses a spin whose coupling and bias magnitudes
       exceed 2,047. The hardware keeps the stated wrap.
     - bench ``case`` on the ``bound`` and ``wrap`` cases, offline tool tests
   * - R8
     - A split or spin write during an anneal has no defined outcome.
     - minor
     - Every configuration write during an anneal is refused with ``BUSY``.
     - bench ``busy``
   * - R9
     - With VDD and VSS alternating on one 50 um grid, the top alone drops an
       estimated 2.4%.
     - serious
     - Each rail has its own 50 um grid of 16 um pads, offset by 25 um, and
       the 2% is split 0.5% tile and 1.5% top.
     - sign-off ``ir`` of the tile (tile-signoff-4, 0.24%) and of the top with
       the bumps as sources (cluster-ir-1, 1.04%)
   * - R10
     - The clock trunk to the end tiles needs about 300 ps, leaving too little
       of 595 ps after a 350 ps tile tree.
     - serious
     - The tile tree is held to 250 ps, the top reaches every tile pin within
       345 ps with 20 ps of spread.
     - sign-off ``clocks`` of the tile (tile-signoff-4), the clock report at
       each level and flat (cluster-checks-1: tile pins within 294.0 ps but
       40.1 ps apart, flat skew 101.6 ps, both missed); the tree rebuilt with
       a buffer at each tile pin (cluster-cts-5: 276.4 to 280.2 ps at the
       tree; cluster-grt-4: 306.2 to 330.7 ps at global route, 24.5 ps apart;
       cluster-eco-3: 262.1 to 316.0 ps routed, then delay stages); the clock
       report on the second ECO round's database (cluster-checks-3: tile pins
       295.1 to 310.9 ps, 15.9 ps apart at SS and 18.2 ps at FF, met; flat
       insertion 521.2 ps met, flat skew 108.2 ps at SS missed by 8.2 ps,
       99.7 ps at FF); the third ECO round, which makes early top branches
       later (cluster-eco-5: top registers 430.4 to 490.4 ps at SS by its own
       extraction, against 413.0 before); the top's sign-off ``clocks``
       (cluster-signoff-3, cluster-signoff-4 and cluster-signoff-5: pass).
       The clock report on the third round's database did not run to the end
       (cluster-checks-4). On the fourth round's database it did
       (cluster-checks-5, repeated in cluster-checks-6): tile pins 291.3 to
       305.6 ps, 14.3 ps apart at SS; flat insertion 515.3 ps and flat skew
       86.3 ps at SS, 363.3 ps and 87.0 ps at FF, all met (cluster-signoff-8).
       On the present top (cluster-rebuild-4, cluster-checks-8): tile pins
       301.0 to 316.6 ps, 15.6 ps apart at SS; flat insertion 526.8 ps and
       flat skew 97.6 ps at SS, 366.3 ps and 91.8 ps at FF, all met; the
       top's sign-off ``clocks`` passes (cluster-signoff-12).
   * - R11
     - The halo budget counted the sending half from the tile's clock pin.
     - minor
     - Both halves count from the registers' mean clock arrival.
     - tile constraints, view check against the tile netlist (tile-checks-1),
       boundary comparison with flat timing (cluster-checks-1: tile to tile
       halo setup differed by up to 51.4 ps; cluster-checks-3, by path search
       with both forms on one port reference register: every boundary slack
       within 4.6 ps; cluster-checks-4, the same on the third ECO round's
       database; cluster-checks-6: all 51,136 boundary slacks within
       4.3 ps at SS and FF; cluster-checks-8 on the present top: within
       5.3 ps)
   * - R12
     - The SRAMs' M4 supply stripes under an M1 to M4 obstruction have no path
       to the top grid.
     - minor
     - M5 straps cross each SRAM and tie to M6.
     - sign-off ``macros`` and ``grid`` at the top (cluster-signoff-1, both
       pass)
   * - S1
     - ``host_in_ready`` cleared asynchronously by the core reset can fall
       inside the host's setup window, so host and block disagree on whether a
       word was taken and framing is lost.
     - serious
     - ``host_in_ready`` is a ``host_clk`` register, cleared from the
       synchronized core reset, and the host side counts every word it takes,
       so both sides always agree.
     - bench ``reset_phase`` (core reset at several phases of ``host_clk``
       while words stream)
   * - S2
     - A 12-bit scaled field wraps for fields that the offline tool accepts
       (140 times 15.94 is 2,231).
     - serious
     - The scale keeps the whole 20-bit product and never wraps.
     - bench ``case`` on the ``bound`` case (field 2,047 at inverse temperatures up to 8.0)
   * - S3
     - A core reset ORed into the bias file's gates loads the configuration bus
       into every bias, although biases are said to survive.
     - serious
     - The bias gates leave the reset out, and bias write enables are 0 in
       reset.
     - bench ``core_reset`` (anneal after a core reset without reloading
       biases)
   * - S4
     - After a core reset in mid-response the host cannot tell the ``RESET``
       status word from spin data.
     - serious
     - Responses are packets with a length. A response that had begun to
       leave is completed with zero words before the status response.
     - bench ``core_reset``
   * - S5
     - Seeding lanes with successive states of one xorshift makes each lane's
       stream its neighbour's, one step later.
     - serious
     - Each lane's state is a nonlinear mix of seed and lane number.
     - seeding test (lane correlation, with the successive-state seeding
       shown to fail it)
   * - S6
     - A spin read during an anneal returns a mixture that was never a state.
     - minor
     - Spin and line reads during an anneal are refused with ``BUSY``.
     - bench ``busy``
   * - S7
     - With the halo inputs' minimum at 80 ps before the mean clock, a halo
       input needed 106 ps at FF before its register, which at SS takes more
       than the 239 ps of setup room left in its 350 ps share (tile-grt-1).
     - serious
     - The sending tile holds its halo outputs for 60 ps, so a halo input
       needs 40 ps at FF. The skew allowance of 100 ps is unchanged.
     - tile constraints, sign-off ``slack`` of the tile (tile-signoff-4, met
       after halo delay cells), flat timing (cluster-checks-1, tile to tile
       hold at least 67.5 ps at FF)
