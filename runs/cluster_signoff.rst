cluster-signoff-1
=================

The first whole ``signoff run signoff/gsa_cluster.toml`` ran on the routed top
of cluster-eco-1 (commit b2a2559), with the tile of tile-eco-5, 8 jobs and
``patience = 3``, beside the tile's own sign-off run. The tile's views, GDS and
run folder were those of tile-signoff-4.

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.029081 ns, g_pair[3].u_row_stage/bus_data_out[30] to u_tile[6]/cfg_data[30]; 6 of 20368 endpoints
                      hold/func/FF: -0.011894 ns, g_pair[5].u_row_stage/bus_data_out[22] to ...g_ram[0].u_ram.u_ram/wd_in[22]; 28 of 20348
                      hold/func/TT: -0.00038 ns, 1 of 20348 (and the same in mode shift)
   FAIL  electrical   slew/func/SS: 29 pins over; worst place7980/A 0.3682 ns (at most 0.32); FF: 52 pins over
   FAIL  clocks       slew/func/TT: 84.976 ps (at most 60), g_pair[4].g_column[1].u_column/g_ram[1].address[6]/CLK; 48 of 5595 pins
   FAIL  lvs          wells: 3088 n-wells reach no tap (fill every row): 844.641,55.35 um, 910.737,55.35 um ...
   ERROR ir           drop/VDD: power.sources: ['M9', 38.16, 34.0] lies on no wire of VDD
   PASS  lock, size, structure, placement, design, equiv, crossings, grid, bench, parasitics, corners, coverage,
         macros, gatesim, power, constrained, exceptions, sdc, routing, mutants, rtl

Each miss and its cause:

- Setup at SS. The row stages' bus registers drive both the tiles'
  configuration inputs and the SRAMs' write data. Hold repair put six BUFx2
  (190 ps) ahead of the split, for the SRAMs' 50 ps hold, so the tile branch
  arrives 49 ps after the tile's 300 ps input budget. Flat timing shows the same
  paths at -24.4 ps into the tile's threshold registers.
- Hold at FF. The same bus registers into the SRAMs' write data, and scan
  inputs of the packet decoder. The clock ECO moved the row stages' bus
  registers 40 to 90 ps earlier; before it, 370 endpoints missed by up to
  16.6 ps in the ECO's own timing.
- Slew. 29 pins at SS behind drivers that have no faster flavour.
- Clock slew at TT, on 48 register clock pins of one column tree's leaf nets.
- Wells. All 3,088 wells lie inside the sixteen tiles (193 each, at the tiles'
  centres). The top traces a hardened block to its pins and does not count the
  taps inside it, which the tile's own run found on every well. This is listed
  as a limit of the sign-off command. The own check
  ``scripts/layout/tile_in_top.py`` stands in: it finds the tile cell of the
  top's GDS equal to the signed-off tile's GDS on every layer, with 16 copies
  placed, and it failed on a tile GDS with one added M2 shape.
- IR. The bump sources in ``signoff/gsa_cluster.bumps.toml`` had been written
  for the die of the stand-in tile views, 0.6 um narrower, and missed every M9
  strap. Written again from the floorplan, ``--only ir`` passed with 1.04% on
  VDD (7.27 mV at ``clkbuf_0_clk_column_12_net``) and 1.01% on VSS, against
  1.5%. ``make signoff`` now rewrites them after the floorplan.

The mutants check kept the two survivors that runs/function.rst argues are
unobservable at the cluster (a halo reset bit and the reset term of
``cfg_accept`` in one tile).

The run ended after 1 hour 40 minutes, most of it in drc, which passed on 396
of the die's 1,980 windows (258,376 markers in 19 rules that stock blocks break
too):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5970 s
   FAIL  levels       gsa_tile: no run of its own has judged this GDS
   PASS  goals        1 of 1 items passed
   figures: ... cell_area_um2=4637.3 wire_length_um=5.6091e+05 power_mw=166.58 setup_slack_ns=-0.029081 hold_slack_ns=-0.011894
   SIGNOFF FAIL gsa_cluster (not signed off): 23 passed; failed: ir, lvs, slack, clocks, electrical, levels

The levels check found no passing run of the tile because the tile's own run
(tile-signoff-4) was still writing its folder when this run began. Run alone
afterwards, ``--only levels`` passed (cluster-levels-1). The figures were
written to ``runs/signoff.csv`` with ``--record``.

Each miss above except the IR sources and levels stands in ``signoff/pending``
with its figure and cause.

Scripts
-------

cluster-checks-1 is the scripts group of ``make signoff`` (``flow/signoff_run.sh
scripts``) on the run folders of tile-signoff-4 and this run, with the flat,
boundary and clock steps run again once fixed. They first failed on 19,262 unannotated
nets: the top's netlist is flat and the names of its kept modules' cells hold
a '/', which the Verilog reader keeps escaped and the SPEF reader does not.
They now read copies of both with '_' in its place.

.. code-block:: text

   flat SS:   setup WNS -24.4 ps TNS -79.0 ps (top to tile), hold WNS 7.3 ps
   flat FF:   setup WNS 266.9 ps, hold WNS -13.4 ps TNS -168.6 ps (inside a level)
              boundary hold at least 67.5 ps tile to tile, 110.1 ps top to tile, 47.8 ps tile to top
   clocks:    tile insertion 235.6 ps, skew 60.0 ps at SS
              top to the farthest tile clock pin 294.0 ps (345), spread 40.1 ps (20, missed)
              flat insertion delay 512.8 ps (595), flat skew 101.6 ps (100, missed)
   CHECK PASS SLVT 1.47% of 27911 cells in gsa_tile, 1.45% of 478481 cells in gsa_cluster
   CHECK PASS: 676 clk and 338 host_clk samples, 48 commands, 55 response words   (four-state, final netlists)
   CHECK PASS: 8 chains, 2762 flops, 642 cycles, every scan flop of gsa_tile on a chain
   CHECK PASS gsa_tile in the top's GDS equals the tile's GDS on every layer, 16 copies placed
   scan shift of the top's final netlists: stopped unfinished after 50 minutes in simulation
   CHECK FAIL 954 boundary slacks differ by more than 30.0 ps and 0 are timed on one side only,
              worst 51.4 ps (SS setup u_tile[7]/halo_east_out[38]), limit 30 ps

The flat skew of 101.6 ps comes from the tile registers alone (411.2 to
512.8 ps); the top's registers (416.7 to 496.6 ps) lie inside that range.
Tiles 8 to 11 are clocked 20 to 35 ps after the rest, which the trunk's
routing added after global route.

Of 51,136 boundary slacks compared at SS and FF, 954 differ from flat timing by
more than 30 ps. The ten largest, the only ones that the comparison prints,
are on the halo paths between tiles 7 and 8, where the top on the views reads
50 ps less setup slack than flat timing (424.4 against 475.7 ps). The views give each tile one clock tree delay for every register, while
the tile's registers spread over 60 ps, and tile 8's clock pin is 26 ps later
than tile 7's. The difference was 71.7 ps on the stand-in top of hierarchy-2.

cluster-signoff-2
-----------------

The second whole ``signoff run signoff/gsa_cluster.toml``, on the rebuilt top
(cluster-route-3, cluster-eco-3, final stage of commit 02631c1), with 12 jobs
beside the tile's run folder of tile-signoff-5 (``SIGNOFF_LEVELS=gsa_cluster
SIGNOFF_JOBS=12 make signoff``). It took 63 minutes; drc ran through nearly all of
it (3,784 s).

.. code-block:: text

   FAIL  slack        hold/func/FF: -0.004944 ns, g_pair[6].g_column[0].u_column/g_ram[0].address[1] to ...g_ram[0].u_ram.u_ram/addr_in[1];
                      3 of 20348 endpoints (and the same in mode shift); pending rows for setup at SS and hold at TT
                      that nothing fails under any more
         setup/func/SS +0.015179 ns (u_tile[15]/scan_out[0] to g_pair[0].g_column[0].u_column/cfg_valid, a scan path)
         hold/func/TT  +0.009475 ns, hold/func/SS +0.024777 ns
   FAIL  electrical   the pending row for slew, under which nothing fails any more (worst slew 0.268 ns at SS)
   OPEN  clocks       slew/func/TT: 77.821 ps (at most 60), g_pair[7].u_row_stage/bus_tile_out[2]$_DFF_P_/CLK; 3 of 5595 pins
   OPEN  lvs          wells: 3088 n-wells reach no tap, all inside the tiles (tried again, unchanged)
   PASS  ir           drop/VDD 1.154 %, drop/VSS 1.2497 % (at most 1.5)
   PASS  drc          3 of 3 items passed, 3784 s, on 396 of 1,980 windows
   FAIL  record       power_mw 222.27, recorded as 166.58; setup_slack_ns 0.015179, recorded as -0.029081
   PASS  lock, size, design, placement, structure, crossings, grid, parasitics, equiv, corners, macros, bench,
         coverage, gatesim, constrained, exceptions, sdc, power, routing, mutants, rtl, levels, goals
   figures: ... cell_area_um2=4728.7 wire_length_um=5.6743e+05 power_mw=222.27 setup_slack_ns=0.015179
            hold_slack_ns=-0.004944 timed_endpoints=40904
   SIGNOFF FAIL gsa_cluster (not signed off): 25 passed; failed: slack, electrical, record; open: lvs, clocks

Setup now passes at every corner and mode, and so does slew. What is left:

- Hold at FF, 3 endpoints. Two are address registers of one SRAM in column 12
  (``g_pair[6].g_column[0]``): the rerouting ECO split their leaf net
  (``clknet_4_10_0_clk_column_12_net``) and moved the SRAM's clock pin onto the
  new buffer, which reaches it 54 ps after the launching registers' clock, so
  the SRAM's 50 ps hold is missed by 4.9 ps. The third is
  ``u_packet_decoder.bus_data[29]`` to ``seed_value[24]`` at -3.1 ps. The ECO
  timed the nets it changed by placement estimates and read +7.2 ps of hold
  before routing.
- Clock slew at TT on three bus registers of row stage 7. Their leaf net was
  split, but the split sorts the sinks by position and cuts them into halves:
  the seven sinks 28 to 46 um east of the driver went to the new buffer, and
  these three, 57 to 84 um west, stayed (read from the final database).
- The wells item, a limit of the command (pending, 'tool:').
- The record: power and setup slack moved with the rebuild. The figures were
  recorded again from a ``--only power,slack --record`` run of the same
  database (its own output folder). Power rose from 166.6 mW
  (cluster-signoff-1) to 222.3 mW with the same tile power for each copy; the
  cause has not been looked into.

An earlier attempt of this run on the ECO's database before the final stage
renamed cells ended in errors: Yosys refused the final netlist, since 25 cells
of the clock ECO (the split leaves' buffers and the tile delay stages) had the
names of nets, and the same 25 nets had no parasitics. ``final_names.tcl``
now renames such cells in the final stage. That attempt was stopped after its
timing checks.

cluster-checks-2 (unfinished)
-----------------------------

The scripts group of the same ``make signoff`` began on the run folders of
cluster-signoff-2 and tile-signoff-5 (flat timing as of commit 253631b, which
later commits did not change) and was still running at the end of the
session. Flat timing at SS, 11 minutes:

.. code-block:: text

   setup SS WNS     -13.9 ps  TNS        -13.9 ps
   hold  SS WNS      24.8 ps  TNS          0.0 ps
   top to tile  setup     -13.9  scan_in[1] -> u_tile[0]/u_bias_file.g_word[10].stored[2]$_DFF_P_/SI
   tile to top  setup      19.1  u_tile[15]/u_bias_file.g_word[14].stored[4]$_DFF_P_/QN -> g_pair[0].g_column[0].u_column_cfg_valid$_SDFF_PP0_/SI
   tile to top  hold       99.0  u_tile[11]/u_control.complete$_SDFFE_PP0P_/QN -> g_pair[5].u_row_stage_complete_out$_DFF_P_/D
   CHECK FAIL flat timing at SS: setup WNS -13.9 ps

The one miss is tile 0's scan input 1 from its port, the path that
hierarchy-3 found 31.8 ps worse flat than on the views because the SDC's port
reference register differs between the two forms. Flat timing at FF, 11
minutes:

.. code-block:: text

   setup FF WNS     244.5 ps  TNS          0.0 ps
   hold  FF WNS      -4.9 ps  TNS        -12.9 ps
   tile to tile hold       79.3  u_tile[7]/u_spins.spins[110]$_SDFFE_PP0P_/QN -> u_tile[8]/u_west.halo[110]$_SDFF_PP0_/D
   top to tile  hold       87.2  g_pair[3].u_row_stage_bus_select_out[0]$_DFF_P_/QN -> u_tile[7]/g_lane[5].u_generator.state[2]$_DFF_P_/D

The hold miss at FF is the top's own, the same as sign-off's (an SRAM's
address inputs in column 12, -4.9 ps); boundary paths hold by 79.3 ps or
more. The boundary comparison, the clock report, the SLVT share, the pin
checks and the simulations had not ended.

cluster-scan-1
--------------

The scan shift simulation of the top ran again on the final netlists of
cluster-signoff-1 and tile-signoff-4 (commit 221dd2e), with nothing else on its
core, and passed. The Icarus model with all sixteen tile netlists took 107 s to
compile and 1,912 s to simulate 6,447 shift cycles at 100 MHz (832 MB).

.. code-block:: text

   chain 0: length 6134, not inverting, 296 bits checked, 0 wrong
   chain 3: length 6151, inverting, 296 bits checked, 0 wrong
   chain 8: length 630, not inverting, 296 bits checked, 0 wrong
   CHECK PASS: 9 chains, 49741 flops, 6447 cycles, every scan flop of gsa_cluster on a chain

Chains 0 to 7 run through all sixteen tiles (tile chains of 345 or 346
flops each, about 600 of the top's own) and chain 8 holds the host clock's flops.

cluster-lvs-2
-------------

The wells item was tried again with ``signoff run signoff/gsa_cluster.toml
--only lvs`` (signoff 1.6d) on the database of cluster-signoff-1. The result is
unchanged: 3,088 n-wells reach no tap, all inside the tiles, while the same
report says that the tiles were traced to their pins and not checked inside.
The pending row keeps its reason.

cluster-signoff-3
-----------------

The top's database after the second ECO round (cluster-eco-4, final stage of
commit 4cbabd4) was first run for slack, clocks and power alone (5 minutes, 12
jobs, its own output folder):

.. code-block:: text

   FAIL  slack        42 of 43 items passed: nothing fails under the pending row for hold at FF
   FAIL  clocks       16 of 17 items passed: nothing fails under the pending row for slew at TT
   PASS  power        222.31 mW
   figures: power_mw=222.31 setup_slack_ns=0.016665 hold_slack_ns=0.000732

Both misses of cluster-signoff-2 were gone, and their two rows were removed
from ``signoff/pending``. A ``--only power,slack --record`` run (8 minutes)
wrote the power and slack figures to ``runs/signoff.csv``. The whole
``signoff run signoff/gsa_cluster.toml`` then took 77 minutes on 9 jobs beside
the project's scripts (drc 4,585 s on 396 windows):

.. code-block:: text

   PASS  slack        42 of 42 items passed (setup +16.7 ps at SS, a scan path from tile 15 into the top's
                      first chain; hold +0.7 ps at FF)
   PASS  clocks       16 of 16 items passed
   PASS  ir, drc, routing, electrical, equiv, rtl, mutants, gatesim, bench, levels, goals and the rest:
         28 passed
   OPEN  lvs          wells: 3088 n-wells reach no tap, all inside the tiles (pending, 'tool:')
   FAIL  record       cell_area_um2: 4741.2, recorded as 4637.3 (within 92.7)
   figures: cell_area_um2=4741.2 wire_length_um=5.6753e+05 power_mw=222.31 setup_slack_ns=0.016665
            hold_slack_ns=0.000732 timed_endpoints=40904
   SIGNOFF FAIL gsa_cluster (not signed off): 28 passed; failed: record; open: lvs

The one failure is the record: the cell area on record was still that of
cluster-signoff-1, which cluster-signoff-2's 4,728.7 um2 had met by 1.3 um2
and the second round's hold buffers and leaf copies now pass by 12.5 um2. A
``--only size,placement,routing --record`` run (11 minutes) wrote the cell
area and wire length of this database, and the whole run was started again
(cluster-signoff-4).

Power, 222.31 mW, as the power check counts it on this database: 90.6 mW from
the SRAMs' own Liberty view (each 2.69 mW of internal power, the view's
1.345 pJ on every clock edge, which no enable gates, and 0.13 mW of leakage),
64.0 mW of the specification's 2 mW for each SRAM on top of that, 55.3 mW
for the sixteen tiles (3.457 mW each, from the tile's own run), and 12.4 mW
of the top's standard cells (clock tree 7.5, registers 4.0, logic 1.0). The
breakdown of cluster-signoff-1's 166.6 mW was not kept, so the rise is not
traced to a part.

cluster-checks-3
----------------

``flow/signoff_run.sh scripts`` (the scripts group of ``make signoff``, commit
8cc4b90 for the comparison's table reader, 99753da for the rest) on the run
folders of cluster-signoff-3 and tile-signoff-5, beside that sign-off run and
the next; 102 minutes in all:

.. code-block:: text

   step                     result  seconds
   flat-ss                  FAIL     658   setup WNS -13.5 ps (scan_in[1] -> u_tile[0]/...stored[2]/SI), hold WNS +24.8 ps
   flat-ff                  PASS     622   setup WNS 247.5 ps, hold WNS 0.7 ps
   boundary                 PASS    1779   51136 boundary slacks agree, worst 4.6 ps (SS hold u_tile[15]/scan_out[4])
   clocks                   FAIL     925   flat skew at SS 108.2 ps over 100
   slvt-tile                PASS       2   SLVT 1.47% of 27911 cells
   slvt-cluster             PASS       3   SLVT 1.45% of 479358 cells
   pins-tile                PASS       2   all checks passed
   floorplan-check-cluster  PASS      18   all checks passed
   tile-in-top              PASS     168   gsa_tile in the top's GDS equals the tile's GDS on every layer
   xcheck-cluster           PASS     223   676 clk and 338 host_clk samples, 48 commands, 55 response words
   scan-tile                PASS      32   8 chains, 2762 flops, 642 cycles
   scan-cluster             PASS    1705   9 chains, 49741 flops, 6447 cycles (compile 81 s, simulation 1,624 s)
   total                    FAIL    6137   2 of 12 steps failed

The clock report at SS:

.. code-block:: text

   tile   tile registers      2762    175.6    210.8    235.6     60.0
   top    top registers       4941    413.0    458.9    490.4     77.5
   top    sram clock pins       32    427.6    462.7    488.3     60.6
   top    tile clock pins       16    295.1    303.0    310.9     15.9
   top to the farthest tile clock pin          310.9 ps, target  345 ps, met
   spread between tile clock pins               15.9 ps, target   20 ps, met
   flat   tile registers     44192    444.6    488.0    521.2     76.6
   flat insertion delay                        521.2 ps, target  595 ps, met
   flat skew                                   108.2 ps, target  100 ps, missed

At FF the tile pins spread 18.2 ps (farthest 227.5 ps) and the flat skew is
99.7 ps. The tile pins now meet the plan's 20 ps at both corners. The flat
skew at SS misses by 8.2 ps: 148 of the top's registers arrive before
421.2 ps (521.2 less 100), all in row pairs 2 and 3, nearest the clock root
(the earliest, ``g_pair[2].g_column[0].u_column_g_ram[0].fetch``, at
413.0 ps), while the latest tile registers are in tiles 0 and 7 at 521.2 ps.
The clock ECO only makes late registers' clock cells faster; it does not slow
early ones.

Flat setup at SS misses only on tile 0's scan inputs from the top's ports, as
in cluster-checks-2. Flat, the SDC counts port budgets from a tile register
(the mean of all 49,165 registers); on the views, and in the boundary
comparison, which holds both forms to one register of the top's own, the path
passes. The path is the scan input's token budget in function mode (1% of the
period): 320 ps of buffers across 420 um at the top and four hold delay cells
(HB4, 540 ps) inside the tile, which the tile's hold repair placed for the
scan input's hold.

cluster-signoff-4
-----------------

The whole ``signoff run signoff/gsa_cluster.toml`` again on the same database
(cluster-eco-4, final stage of commit 4cbabd4), after the cell area and wire
length had been recorded (commit 92a9da4): 66 minutes on 11 jobs, drc 3,963 s
on 396 windows.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks, ir, drc, routing, electrical, equiv, rtl, mutants, gatesim, bench, coverage, levels, goals,
         record and the rest: 29 passed
   OPEN  lvs          wells: 3088 n-wells reach no tap, all inside the sixteen tiles (pending, 'tool:')
   figures: cell_area_um2=4741.2 wire_length_um=5.6753e+05 power_mw=222.31 setup_slack_ns=0.016665
            hold_slack_ns=0.000732 timed_endpoints=40904 exceptions=12 excepted_endpoints=684
   SIGNOFF OPEN gsa_cluster (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna,
                rebuilt, faults

Every check passes but the wells item, which the command cannot judge inside a
hardened block and which ``scripts/layout/tile_in_top.py`` stands in for
(cluster-checks-3). Setup is +16.7 ps at SS (a scan path from tile 15 into the
top's first chain) and hold +0.7 ps at FF (an SRAM data input of row pair 2,
``g_pair[2].u_row_stage/bus_data_out[39]`` into
``g_pair[2].g_column[1].u_column/g_ram[1]``, whose register is clocked through
the row stage's clock gate and whose SRAM from the ungated column tree). The
second ECO round's own timing had read +10.0 ps of hold after its repair on
the same wires; both buffers on this path come from the first round, so the
path was timed on extracted parasitics there, and the 9 ps between the two
figures is not explained.

cluster-signoff-5
-----------------

The top's database after the third ECO round (cluster-eco-5, final stage of
commit 2e986a2). A ``--only power,slack,size,placement,routing,clocks
--record`` run first wrote this database's figures to ``runs/signoff.csv``
(commit 70dbb48); all six checks passed:

.. code-block:: text

   figures: setup_slack_ns=0.007167 hold_slack_ns=0.000845 cell_area_um2=4747.76 wire_length_um=567511
            power_mw=222.306

The whole ``signoff run signoff/gsa_cluster.toml`` then ran on 11 jobs and
ended in SIGNOFF OPEN with 29 checks passed and only the wells item open, as
in cluster-signoff-4: 3,088 n-wells reach no tap, all inside the sixteen
tiles, the pending row's 'tool:' reason unchanged. Setup is +7.2 ps at SS and
hold +0.8 ps at FF. Of the step times, lvs took 1,428 s and mutants 1,468 s.

The run folder and its log were lost with the build folder when the machine
was replaced, before the run's report was read in full: its IR figures, its
worst setup and hold paths by name, drc's time and the run's whole length
were not read, and no excerpt of its report is kept. The verdict, the check
counts and the figures above were read from its log while the session ran;
the recorded figures are those of ``runs/signoff.csv``.

cluster-checks-4 (unfinished)
-----------------------------

``SIGNOFF_CLUSTER_RUN=build/signoff/gsa_cluster_q5 flow/signoff_run.sh
scripts`` (commit 2e986a2) on the third ECO round's database, with the tile's
run folder of tile-signoff-5. Read from its log while it ran:

.. code-block:: text

   step       result  figures
   flat-ss    FAIL    setup WNS -15.3 ps (scan_in[1] -> tile 0's scan input, as before), hold WNS +15.1 ps;
                      top to tile setup +5.0 ps
   flat-ff    PASS    setup WNS 247.7 ps, hold WNS 0.8 ps
   boundary   PASS    every boundary slack within 4.6 ps of flat timing, 30 minutes

The clock report, the SLVT share, the pin and floorplan checks, the
tile-in-top comparison and both simulations had not ended when the session
was cut off, and the machine and its build folder were replaced before the
next session. These steps have no result on this database. In particular
the flat clock skew after the third round is not measured: from the round's
own extraction, the top's registers arrive at 430.4 to 490.4 ps at SS, and
if the tile registers' latest arrival is still cluster-checks-3's 521.2 ps the
flat skew would be about 90.8 ps, but that figure is an estimate from two
runs, not the clock report's.

The flat setup miss at SS on tile 0's scan input grew from 13.5 to 15.3 ps.
The path was not read in full before the log was lost, so the change is not
traced; the third round made the top's early clock branches later, which
moves the mean clock arrival near which the flat SDC picks its port
reference register.

cluster-signoff-6
-----------------

The rebuilt top's database after its third ECO round (cluster-eco-7, final
stage of commit 4fd786f), with the new scan stitching. A ``--only
power,slack,size,placement,routing,clocks --record`` run (6 minutes) wrote
its figures to ``runs/signoff.csv`` (commit 35af7ab) and failed on one
setup endpoint:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 92 s
         fail setup/func/SS: -0.007233 ns (at least 0), g_pair[3].u_row_stage/bus_data_out[2]$_DFF_P_/QN
              to u_tile[6]/cfg_data[2]; 1 of 20368 endpoints miss, by 0.007233 ns in all
   figures: cell_area_um2=4718.2 wire_length_um=5.8203e+05 power_mw=222.26 setup_slack_ns=-0.007233
            hold_slack_ns=0.003091

This is the endpoint whose setup the third round's repair had brought to
+6.7 ps by its own timing before its hold rounds, which then read -23.7 ps in
the merged view (cluster-eco-7). The whole run that had started beside the
project's scripts was stopped, and the fourth ECO round (cluster-eco-8)
followed.

cluster-signoff-7
-----------------

The top's database after the fourth ECO round (cluster-eco-8, built at
commit 8a1c82d), with the tile's run folder of tile-signoff-6. A ``--only
power,slack,size,placement,routing,clocks --record`` run (8 minutes) wrote its
figures to ``runs/signoff.csv`` (commit 4dc4e08); all six checks passed:

.. code-block:: text

   setup/func/SS  0.012366 ns, g_pair[7].u_row_stage/bus_data_out[1]$_DFF_P_/QN to u_tile[15]/cfg_data[1]
   hold/func/FF   0.003091 ns, g_pair[0].g_column[1].u_column/g_ram[0].enable$_SDFF_PP0_/QN
                  to g_pair[0].g_column[1].u_column/g_ram[0].u_ram.u_ram/ce_in
   hold/func/SS   0.020208 ns, g_pair[4].u_row_stage/bus_data_out[17]$_DFF_P_/QN
                  to g_pair[4].u_row_stage/g_delay.data_delay[16]$_DFF_P_/SI
   setup/shift/SS 0.43485 ns
   port_skew/func/SS/clk 0.024178 ns (at most 0.05); port_skew/func/SS/host_clk 0.016727 ns (at most 0.1)
   figures: cell_area_um2=4718.2 wire_length_um=5.8203e+05 power_mw=222.26 setup_slack_ns=0.012366
            hold_slack_ns=0.003091

The first whole run beside it (commit 8a1c82d) failed two checks that the
new scan stitching had brought, which no whole run had met before:

.. code-block:: text

   FAIL  equiv   fail macros: 8 of 9616 macro inputs differ from the synthesised netlist: u_tile[0]/scan_in[0], ...
   FAIL  rtl     fail registers: 4 of 5601 registers' next states differ from the RTL: u_packet_decoder.state[0], ...
                 fail macros: 8 of 9616 macro inputs differ from the RTL: u_tile[0]/scan_in[0], ...

Each chain now reaches tile 0 from the last of the top's west flops, where the
RTL and the synthesized netlist feed tile 0's ``scan_in`` from the ports. The
register item followed from it: ``points.txt`` lists the four state
registers as unmatched and four registers of the final netlist,
``_22193_`` to ``_22196_`` (the packet decoder's recoded state machine, so
named by synthesis), as found only there. Listing ``u_tile[0]/scan_in*``
among the ``[[inserted]]`` ports (commit d0ae06a) stopped equiv with an
error, since that list takes only ports:

.. code-block:: text

   ERROR equiv   error run: [[inserted]] ports: u_tile[0]/scan_in* matches no port of the final netlist

The configuration now holds ``u_tile[0]/scan_in`` at 0 beside ``scan_en``
(commit 47858cf). The tile reads these inputs only at its scan flops' scan
inputs, which ``scan_en`` at 0 deselects; the tile's own equiv and rtl pass
with its ``scan_in`` listed as inserted (tile-signoff-6). With that, equiv
alone passed in 28 s, and the whole run (commit 47858cf, 8 jobs) gave:

cluster-checks-5
----------------

``SIGNOFF_TILE_RUN=build/signoff/tile6 SIGNOFF_CLUSTER_RUN=build/signoff/gsa_cluster_q8
flow/signoff_run.sh scripts`` (commit 8a1c82d) on the fourth ECO round's
database, with the run folders of cluster-signoff-7's record run and
tile-signoff-6. Every step passed, in 62 minutes:

.. code-block:: text

   flat-ss     PASS   6.0  flat timing at SS: setup WNS 9.4 ps, hold WNS 20.2 ps
   flat-ff     PASS   5.9  flat timing at FF: setup WNS 411.5 ps, hold WNS 3.1 ps
   boundary    PASS  16.2  51136 boundary slacks agree, worst 4.3 ps (SS hold u_tile[0]/cpl_beta[1]), limit 30 ps
   clocks      PASS   8.2  clock targets met at every level and corner
   slvt-tile   PASS   0.0  SLVT 1.47% of 27911 cells in gsa_tile, limit 28%
   slvt-cluster PASS  0.1  SLVT 1.45% of 479036 cells in gsa_cluster, limit 28%
   pins-tile   PASS   0.0  all checks passed on the tile's 6_final.odb
   floorplan-check-cluster PASS 0.2  all checks passed on the top's 6_final.odb
   tile-in-top PASS   1.3  gsa_tile in the top's 6_final.gds equals the tile's 6_final.gds on every layer
   xcheck-cluster PASS 2.3 676 clk and 338 host_clk samples, 48 commands, 55 response words
   scan-tile   PASS   0.4  8 chains, 2762 flops, 642 cycles, every scan flop of gsa_tile on a chain
   scan-cluster PASS 21.7  9 chains, 49741 flops, 6447 cycles, every scan flop of gsa_cluster on a chain

Flat timing at SS no longer misses on tile 0's scan inputs (-15.3 ps in
cluster-checks-4): with the chains stitched through the top's west flops, no
scan port path crosses the row, and the worst setup path is now a top
register into tile 15 at +9.4 ps. The clock report at SS:

.. code-block:: text

   top    top registers       4941    429.1    463.9    496.1     67.1
   top    sram clock pins       32    444.0    467.3    493.0     48.9
   top    tile clock pins       16    291.3    298.8    305.6     14.3
   flat   tile registers     44192    440.6    483.6    515.3     74.7
   flat insertion delay                        515.3 ps, target  595 ps, met
   flat skew                                    86.3 ps, target  100 ps, met

At FF the flat figures are 363.3 ps and 87.0 ps, and the tile pins spread over
16.9 ps. The flat skew at SS, 108.2 ps in cluster-checks-3, is met after the
third round's clock edit made the early top registers' branches later.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
         note: compared only with scan_en = 0, u_tile[0]/scan_in = 0
   PASS  rtl          7 of 7 items passed, 1155 s
         note: not a full proof: 3 of 26484 compare points rest on 20000 random cycles
               (u_packet_decoder.ram_select[1], u_readout.ram[1], u_seeder.write_lane[3])
   PASS  ir           drop/VDD 1.0397 % (at most 1.5), 7.28 mV at clkbuf_leaf_4_clk_column_8_net
                      drop/VSS 1.1909 % (at most 1.5), 8.34 mV at clkbuf_0_clk_column_12_net
   OPEN  lvs          6 of 7 items passed, 557 s   (wells, as in cluster-signoff-5)
   PASS  mutants      all 96.667 % (29 of 30), control 95 % (19 of 20), 1572 s
   PASS  drc          3 of 3 items passed, 2537 s, on 396 of 1,980 windows
   PASS  levels       gsa_tile build/signoff/tile6/report.json says PASS
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN gsa_cluster (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna,
                rebuilt, faults

The run took 42 minutes on 8 jobs. With the four state registers matched
again, rtl's register item passes, which supports the reading above that the
rewired inputs had caused it. The wells item is unchanged, and its pending
row now names this run.

cluster-signoff-8
-----------------

``SIGNOFF_LEVELS=gsa_cluster SIGNOFF_TILE_RUN=build/signoff/tile6 make
signoff-checks`` (commit 975501c) on the database of cluster-eco-9, with the
tile's run folder of tile-signoff-6. The whole sign-off run took 37 minutes on
8 jobs and ends as cluster-signoff-7 did:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 72 s
         note: compared only with scan_en = 0, u_tile[0]/scan_in = 0
   PASS  slack        42 of 42 items passed, 74 s
   PASS  clocks       16 of 16 items passed, 170 s
   PASS  ir           2 of 2 items passed, 428 s
   OPEN  lvs          6 of 7 items passed, 519 s
         fail wells: 3088 n-wells reach no tap (fill every row) ... [open: tool: ...]
   PASS  rtl          7 of 7 items passed, 1050 s
   PASS  mutants      2 of 2 items passed, 1457 s
   PASS  drc          3 of 3 items passed, 2215 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: cell_area_um2=4718.2 wire_length_um=5.8203e+05 power_mw=222.26 setup_slack_ns=0.012366
            hold_slack_ns=0.003091 timed_endpoints=40904
   SIGNOFF OPEN gsa_cluster (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna,
                rebuilt, faults

Every figure equals cluster-signoff-7's: setup +12.4 ps at SS
(``g_pair[7].u_row_stage/bus_data_out[1]`` to ``u_tile[15]/cfg_data[1]``),
hold +3.1 ps at FF on the same SRAM chip enable, IR drop 1.04% (VDD) and
1.19% (VSS), port skew 24.2 ps for ``clk`` at SS, mutants 29 of 30 and 19 of
20. The two scan input buffers that the change left in LVT lie on paths that
neither figure reads: OpenSTA on this run's database and FF parasitics, in
function mode at FF alone with the parasitics read first (a short script
outside the repository), reads ``scan_in[0]`` to ``u_readout.push_data[5]``
(SI) at +19.0 ps through ``scan_in_buffer_0``, where hold-reference-1 read
+22.5 ps with that buffer in RVT, and the worst hold at +3.09 ps on the SRAM
chip enable, as sign-off. The wells item was tried again with the run and is
unchanged with signoff 1.6d; its pending row now names this run.

cluster-checks-6
----------------

The scripts of the same ``make signoff-checks`` (commit 975501c) on the
database of cluster-eco-9, with the run folders of cluster-signoff-8 and
tile-signoff-6. Every step passed, in 50 minutes:

.. code-block:: text

   flat-ss     PASS   4.3  flat timing at SS: setup WNS 9.4 ps, hold WNS 20.2 ps
   flat-ff     PASS   4.6  flat timing at FF: setup WNS 411.5 ps, hold WNS 3.1 ps
   boundary    PASS  13.0  51136 boundary slacks agree, worst 4.3 ps (SS hold u_tile[0]/cpl_beta[1]), limit 30 ps
   clocks      PASS   6.2  clock targets met at every level and corner
   slvt-tile   PASS   0.0  SLVT 1.47% of 27911 cells in gsa_tile, limit 28%
   slvt-cluster PASS  0.0  SLVT 1.45% of 479036 cells in gsa_cluster, limit 28%
   pins-tile   PASS   0.0  all checks passed on the tile's 6_final.odb
   floorplan-check-cluster PASS 0.1  all checks passed on the top's 6_final.odb
   tile-in-top PASS   1.1  gsa_tile in the top's 6_final.gds equals the tile's 6_final.gds on every layer
   xcheck-cluster PASS 1.9 676 clk and 338 host_clk samples, 48 commands, 55 response words
   scan-tile   PASS   0.2  8 chains, 2762 flops, 642 cycles, every scan flop of gsa_tile on a chain
   scan-cluster PASS 18.2  9 chains, 49741 flops, 6447 cycles, every scan flop of gsa_cluster on a chain

Every figure equals cluster-checks-5's, the clock report's rows at SS among
them (top registers 429.1 to 496.1 ps, tile clock pins 291.3 to 305.6 ps, flat
insertion 515.3 ps and skew 86.3 ps). The summary counts 1 of 13 steps as
failed: the sign-off step, whose verdict is OPEN and not PASS.


cluster-signoff-9
-----------------

``SIGNOFF_LEVELS=gsa_cluster SIGNOFF_TILE_RUN=build/signoff/gsa_tile
flow/signoff_run.sh signoff`` (commit b9b4f96's flow, the step that ``make
signoff-checks`` runs first) on the database of cluster-rebuild-1, with the
tile's run folder of tile-signoff-9. The whole run took 46 minutes on 8 jobs,
beside the project's scripts (cluster-checks-7), and ends as cluster-signoff-8
did:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 88 s
   PASS  slack        42 of 42 items passed, 95 s
   PASS  clocks       16 of 16 items passed, 254 s
   PASS  ir           2 of 2 items passed, 546 s
   OPEN  lvs          6 of 7 items passed, 630 s
         fail wells: 3088 n-wells reach no tap (fill every row) ... [open: tool: ...]
   PASS  rtl          7 of 7 items passed, 1290 s
   PASS  mutants      2 of 2 items passed, 1592 s
   PASS  drc          3 of 3 items passed, 2774 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: cell_area_um2=4718.2 wire_length_um=5.8203e+05 power_mw=222.26 setup_slack_ns=0.012366
            hold_slack_ns=0.003091 timed_endpoints=40904
   SIGNOFF OPEN gsa_cluster (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna,
                rebuilt, faults

Every figure equals cluster-signoff-8's: setup +12.4 ps at SS
(``g_pair[7].u_row_stage/bus_data_out[1]`` to ``u_tile[15]/cfg_data[1]``),
hold +3.1 ps at FF, IR drop 1.04% (VDD) and 1.19% (VSS), port skew 24.2 ps
for ``clk`` at SS, clock slew 57.0 ps at TT, mutants 29 of 30 and 19 of 20.
The wells item was tried again and is unchanged with signoff 1.6d; its
pending row now names this run.

cluster-checks-7
----------------

The scripts of ``flow/signoff_run.sh scripts`` (the steps of ``make
signoff-checks`` after the sign-off run; commit b9b4f96) on the database of
cluster-rebuild-1, with the run folders of cluster-signoff-9 and
tile-signoff-9, started once that run's parasitics were written and run
beside it. Every step passed, in 70.5 minutes:

.. code-block:: text

   flat-ss     PASS   6.2  flat timing at SS: setup WNS 9.4 ps, hold WNS 20.2 ps
   flat-ff     PASS   6.5  flat timing at FF: setup WNS 411.5 ps, hold WNS 3.1 ps
   boundary    PASS  18.6  51136 boundary slacks agree, worst 4.3 ps (SS hold u_tile[0]/cpl_beta[1]), limit 30 ps
   clocks      PASS   9.9  clock targets met at every level and corner
   slvt-tile   PASS   0.0  SLVT 1.47% of 27911 cells in gsa_tile, limit 28%
   slvt-cluster PASS  0.1  SLVT 1.45% of 479036 cells in gsa_cluster, limit 28%
   pins-tile   PASS   0.0  all checks passed on the tile's 6_final.odb
   floorplan-check-cluster PASS 0.2  all checks passed on the top's 6_final.odb
   tile-in-top PASS   1.5  gsa_tile in the top's 6_final.gds equals the tile's 6_final.gds on every layer
   xcheck-cluster PASS 2.4 676 clk and 338 host_clk samples, 48 commands, 55 response words
   scan-tile   PASS   0.3  8 chains, 2762 flops, 642 cycles, every scan flop of gsa_tile on a chain
   scan-cluster PASS 24.7  9 chains, 49741 flops, 6447 cycles, every scan flop of gsa_cluster on a chain

Every figure equals cluster-checks-6's, the clock report's rows among them
(at SS: tile registers 175.6 to 235.6 ps, skew 60.0 ps; top registers 429.1
to 496.1 ps; tile clock pins 291.3 to 305.6 ps, spread 14.3 ps; flat
insertion 515.3 ps and skew 86.3 ps; at FF flat 363.3 ps and 87.0 ps). The
steps took longer than cluster-checks-6's 50 minutes because they ran beside
the sign-off run.

cluster-signoff-10
------------------

The whole command on the top of cluster-rebuild-2 (commit 91a4998, the tile
run of tile-signoff-10), 38 minutes with 12 jobs:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 169 s
         fail hold/func/FF: -0.000673 ns (at least 0), g_pair[2].g_column[0].u_column/g_ram[0].write$_SDFF_PP0_/QN
              to g_pair[2].g_column[0].u_column/g_ram[0].u_ram.u_ram/we_in; 1 of 20348 endpoints miss
         fail hold/shift/FF: -0.000673 ns (at least 0), the same endpoint
   FAIL  ir           1 of 2 items passed, 673 s
         fail drop/VSS: 1.5651 % (at most 1.5), 11 mV at clkbuf_4_14_0_clk_column_12_net (855.576, 151.74)
   OPEN  lvs          6 of 7 items passed, 888 s
         fail wells: 3088 n-wells reach no tap (fill every row) ... [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1408 s
   PASS  drc          3 of 3 items passed, 2258 s
   figures: cell_area_um2=4712.8 wire_length_um=5.8155e+05 power_mw=222.28 setup_slack_ns=0.013184
            hold_slack_ns=-0.000673
   SIGNOFF FAIL gsa_cluster (not signed off): 27 passed; failed: ir, slack; open: lvs; not applicable: frozen,
                antenna, rebuilt, faults

Against cluster-signoff-9 on the signed-off top:

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-signoff-9
     - cluster-signoff-10
   * - setup at SS
     - +12.4 ps
     - +13.2 ps
   * - hold at FF
     - +3.1 ps (an SRAM chip enable)
     - -0.7 ps (an SRAM write enable)
   * - IR drop, VDD and VSS
     - 1.04% and 1.19%
     - 1.07% and 1.57%
   * - port skew for ``clk`` at SS
     - 24.2 ps
     - 32.3 ps
   * - cells of the top
     - 4,718.2 um2
     - 4,712.8 um2

The hold miss is the endpoint that the third ECO round of cluster-rebuild-2
left at -3.0 ps in its own timing, the SRAM's 50 ps hold requirement read
with the round's 2 ps margin taken off. The VSS peak lies under two clock
buffers of column 12 (``clkbuf_4_14_0`` and ``clkbuf_4_15_0``) that stand
side by side at the end of a row; only eight cells read over 8.33 mV, the
signed-off top's peak. Neither miss was repaired, because no scripted stage
could be added and signed off in the session; the flow went back to the
signed-off tile and top instead (commit 122ebd7). The wells item was tried
again and is unchanged with signoff 1.6d. The project's scripts were not run
on this top.

cluster-signoff-11
------------------

The whole command on the top of cluster-rebuild-4 after its fourth round
with the capture-side swaps (commit 4d8cb5d; the tile's run folder of
tile-signoff-12), 16:23 to 17:43 UTC with 12 jobs, 79 minutes of it in drc
beside the sink-slew stage's route:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 189 s
   FAIL  clocks       14 of 16 items passed, 356 s
         fail slew/func/TT: 61.86 ps (at most 60), g_pair[7].g_column[1].u_column/g_ram[1].address[3]$_DFF_P_/CLK; 1 of 5681 pins over
         fail slew/shift/TT: the same pin
   PASS  ir           2 of 2 items passed, 1004 s
   OPEN  lvs          6 of 7 items passed, 1321 s
         fail wells: 3088 n-wells reach no tap (fill every row) ... [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1378 s
   PASS  rtl          7 of 7 items passed, 1631 s
   PASS  drc          3 of 3 items passed, 4725 s
   FAIL  record       17 of 18 items passed, 0 s
         fail excepted_endpoints: 692, recorded as 684 (within 0.02)
   figures: synth_cells=24909 cell_area_um2=4759.4 wire_length_um=5.7783e+05 power_mw=222.25
            setup_slack_ns=0.015383 hold_slack_ns=0.003754 timed_endpoints=41244 excepted_endpoints=692
   SIGNOFF FAIL gsa_cluster (not signed off): 27 passed; failed: clocks, record; open: lvs; not applicable: frozen,
                antenna, rebuilt, faults

Every other check passed, among them setup +15.4 ps at SS
(``g_pair[5].u_row_stage/bus_data_out[0]`` to ``u_tile[11]/cfg_data[0]``),
hold +3.8 ps at FF (the SRAM address input that the capture swap mended),
IR drop 1.12% (VDD) and 1.04% (VSS), port skew 25.6 ps for ``clk`` at SS,
mutants 29 of 30 and 19 of 20, lines 99.0% and branches 98.7%, and the
gate-level bench runs of the host interface's new parts. The clock slew miss
and its cause are in cluster-rebuild-4 (``runs/cluster_route.rst``); the sink
slew stage mends it. The record item compares the count of endpoints under
timing exceptions with the figure recorded at 4dc4e08 on the RTL of f24e20c:
the host interface of 3289113 has eight more, so the next whole run records
its figures (``--record``). The wells item was tried again with signoff 1.6d
and is unchanged.

cluster-signoff-12
------------------

``signoff run signoff/gsa_cluster.toml -j 12 --record`` on the top of
cluster-rebuild-4 after the sink-slew stage and the fourth round run again
on it (database built at 73f042e; run at 73f042e, whose signoff
configuration, constraints, RTL and bench 686323a leaves as they are; the
tile's run folder of tile-signoff-12), 18:13 to 19:28 UTC beside the
project's scripts (cluster-checks-8), drc 3,947 s of it:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 252 s
   PASS  bench        16 of 16 items passed, 373 s
   PASS  clocks       16 of 16 items passed, 507 s
   PASS  gatesim      24 of 24 items passed, 568 s
   PASS  ir           2 of 2 items passed, 1226 s
   OPEN  lvs          6 of 7 items passed, 1592 s
         fail wells: 3088 n-wells reach no tap (fill every row) ... [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1639 s
   PASS  rtl          7 of 7 items passed, 1900 s
   PASS  drc          3 of 3 items passed, 3947 s
   figures: synth_cells=24909 cell_area_um2=4759.8 wire_length_um=5.778e+05 power_mw=222.26
            setup_slack_ns=0.015432 hold_slack_ns=0.003754 timed_endpoints=41244 excepted_endpoints=692
   SIGNOFF OPEN gsa_cluster (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna,
                rebuilt, faults, record

Every other check passed as well: lock, size, placement, structure,
design, equiv, crossings, grid, parasitics, electrical, corners,
exceptions, constrained, sdc, macros, power, coverage, routing, levels and
goals. The figures:

- setup +15.4 ps at SS, ``g_pair[5].u_row_stage/bus_data_out[0]`` to
  ``u_tile[11]/cfg_data[0]``;
- hold +3.8 ps at FF in function and shift mode, the SRAM address input
  ``g_pair[6].g_column[1].u_column/g_ram[0].u_ram.u_ram/addr_in[1]`` that
  the capture-side swap mended;
- clock slew at TT 50.3 ps at worst
  (``g_pair[2].g_column[1].u_column/g_ram[0].address[7]$_DFF_P_/CLK``),
  where cluster-signoff-11 read 61.86 ps at the register that the sink-slew
  stage moved;
- port skew for ``clk`` 25.3 ps at SS, 30.0 ps at TT and 35.4 ps at FF;
- IR drop 1.12% (VDD) and 1.04% (VSS) at the bumps;
- mutants 29 of 30 and 19 of 20, lines 99.0% and branches 98.7%;
- power 222.26 mW, cell area of the top 4,759.8 um2, wire length 577.8 mm.

The bench's gate-level runs include the host interface's reset parts of
function-4 and the part 'held' of function-5. With ``--record`` the run
wrote its figures to ``runs/signoff.csv`` in place of those recorded at
4dc4e08 on the RTL of f24e20c, so the record item is not compared in this
run. The wells item was tried again with signoff 1.6d and is unchanged; its
pending row names this run.

cluster-checks-8
----------------

The scripts of ``flow/signoff_run.sh scripts`` (the steps of ``make
signoff-checks`` after the sign-off run; commit 73f042e) on the database of
cluster-rebuild-4, with the run folders of cluster-signoff-12 and
tile-signoff-12, started once that run's parasitics were written and run
beside it. Every step passed, in 108.7 minutes:

.. code-block:: text

   flat-ss     PASS  14.1  flat timing at SS: setup WNS 12.5 ps, hold WNS 18.6 ps
   flat-ff     PASS  14.0  flat timing at FF: setup WNS 411.5 ps, hold WNS 3.8 ps
   boundary    PASS  27.4  51136 boundary slacks agree, worst 5.3 ps (SS hold u_tile[0]/cpl_beta[1]), limit 30 ps
   clocks      PASS  13.7  clock targets met at every level and corner
   slvt-tile   PASS   0.0  SLVT 1.47% of 27911 cells in gsa_tile, limit 28%
   slvt-cluster PASS  0.1  SLVT 1.44% of 479336 cells in gsa_cluster, limit 28%
   pins-tile   PASS   0.0  all checks passed on the tile's 6_final.odb
   floorplan-check-cluster PASS 0.3  all checks passed on the top's 6_final.odb
   tile-in-top PASS   2.7  gsa_tile in the top's 6_final.gds equals the tile's 6_final.gds on every layer, 16 copies placed
   xcheck-cluster PASS 5.6 2182 clk and 1091 host_clk samples, 192 commands, 329 response words
   scan-tile   PASS   0.7  8 chains, 2762 flops, 642 cycles, every scan flop of gsa_tile on a chain
   scan-cluster PASS 30.1  9 chains, 49825 flops, 6448 cycles, every scan flop of gsa_cluster on a chain

The clock report at SS: tile registers 175.6 to 235.6 ps (skew 60.0 ps, as
before, since the tile is unchanged); the top's registers 429.2 to 497.6 ps;
the tile clock pins 301.0 to 316.6 ps, 15.6 ps apart (17.1 ps at FF); flat
insertion 526.8 ps and flat skew 97.6 ps against 100 ps (366.3 ps and
91.8 ps at FF). The flat skew is 11.3 ps more than the previous top's
(86.3 ps in cluster-checks-6): the tile registers now end at 526.8 ps, where
they ended at 515.3 ps, while the top's earliest registers stay at 429 ps,
where the third round's clock edit puts them. The flat worst setup path runs
from ``g_pair[5].u_row_stage/bus_data_out[0]`` to a spin register of tile
11, the sign-off run's worst endpoint. The four-state simulation prints that
it does not check the host interface's reset qualifiers on a netlist, which
keeps no such signal names; the bench's assertion on them runs on RTL. The
steps ran beside the sign-off run, so their times are longer than alone.
