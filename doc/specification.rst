Redstart-GSA cluster specification
==================================

The Redstart-GSA cluster (``gsa_cluster``) anneals an Ising problem of 2,048
spins by chromatic Gibbs sampling. Sixteen copies of one hardened, logic-only
tile (``gsa_tile``, instances ``u_tile[0]`` to ``u_tile[15]`` from west to
east) stand in one row under a control top. Each tile updates 128 spins. The
top keeps each tile's coupling lists in single-port SRAMs north of the tile,
drives all tiles through the same sweep in lockstep, and talks to the host over
a 64-bit valid/ready stream. The implementation targets ASAP7 at a 1.0 GHz core
clock. A chip carries four clusters, and each anneals its own problem.

The color schedule, the tile-local boundary copies and the update rule follow
the tiled two-color sampler of *A 3mm2 Programmable Bayesian Inference
Accelerator for Unsupervised Machine Perception using Parallel Gibbs Sampling in
16nm*, section "Parallel Gibbs Sampling MRF Accelerator", applied to Ising
spins. Ports, packets and host-visible behaviour are specified in the interface
document (*Redstart-GSA cluster interface*).

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Rule
   * - ``LANES``
     - 8
     - 4, 8 or 12. One SRAM word holds four entries, so a tile has
       ``LANES``/4 SRAMs and a coupling line is ``16 * LANES`` bits.
   * - spins per tile
     - 128
     - fixed
   * - tiles
     - 16
     - fixed, 2,048 spins
   * - lines per tile
     - 256
     - one SRAM depth, 2,048 entries at 8 lanes
   * - schedule entries
     - 64
     - fixed

``LANES`` was set from a trial synthesis of the tile in Yosys with LVT logic
and ABC's delay script: 15,729 cells at 4 lanes, 26,288 at 8 and 37,808 at
12, against the estimate of 24,000. Eight lanes come nearest,
give 64 lines a color at degree 8 and so a 144-cycle sweep, and keep the
segmented sum at eight terms. The flow's synthesis of the same RTL gives
26,594 cells (run tile-place-2).

Problem form
------------

A spin is stored as one bit. A stored 1 counts as +1 and a stored 0 as -1. The
local field of spin ``i`` is

``h(i) = sum over neighbours j of J(i,j) * s(j) + b(i)``

with integer couplings ``J`` from -16 to +15 and biases ``b`` from -128 to
+127. A spin is updated to 1 with probability ``1 / (1 + exp(-2 * beta * h))``,
where ``beta`` is the sweep's inverse temperature.

The coupling graph is two-colored offline: no coupling joins two spins of one
color. Within tile ``t``, color 0 holds the local indices below the tile's split
value ``split(t)`` (0 to 128) and color 1 the rest. A sweep updates all color 0
spins of every tile, then all color 1 spins. An update reads only spins of the
other color, so the order of updates within a color does not change the result.
A list that names a spin of its own color gives an unspecified result. The
offline tool never builds one.

Coupling entries and lines
--------------------------

.. list-table:: Coupling entry (16 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - index
     - 0 to 127 local spin, 128 to 255 west halo spin (index - 128), 256 to 383
       east halo spin (index - 256). 384 to 511 read as a spin of 0.
   * - 13:9
     - coupling
     - signed, -16 to +15
   * - 14
     - end
     - 1 on the last entry of a spin's list
   * - 15
     - reserved
     - written as 0, ignored

A line holds ``LANES`` entries. Lane ``i`` takes entry ``i``, in bits
``16*i+15`` to ``16*i``. In SRAM ``k`` of a tile, word ``a`` holds entries
``4*k`` to ``4*k+3`` of line ``a``.

Each spin of a color has one list of at least one entry. Lists of one color are
packed back to back in ascending spin order, and a list may continue from one
line into the next. Color 0 takes lines 0 to ``n0 - 1`` and color 1 lines
``n0`` to ``n0 + n1 - 1``, where ``n0`` and ``n1`` are the largest line counts
of any tile. A tile with fewer lines pads them. Entries after a color's last
list, up to the end of that color's lines, are ignored, and the offline tool
writes them as 0.

The tile's west halo input of tile 0 and east halo input of tile 15 are tied
to 0 at the top, and the offline tool never names them.

Update arithmetic
-----------------

All widths below are exact. The accumulator and the bias add wrap in 12-bit
two's complement. The scale never wraps.

For each valid line of a color phase the tile keeps a 12-bit accumulator
``acc`` and a spin pointer ``ptr``. On the first line of a color, before that
line is used, ``acc`` is 0 and ``ptr`` is the color's first spin (0 for color 0,
``split`` for color 1). The color's end is ``split`` for color 0 and 128 for
color 1.

#. Gather. Lane ``i`` reads the spin ``s`` named by its index, from the spin
   register or a halo register.
#. Product. ``p(i) = +J(i)`` if ``s`` is 1, else ``-J(i)``, 6 bits signed.
#. Segmented sum. ``first(i)`` is one past the highest lane below ``i`` whose
   end flag is set, or 0 if there is none. ``f(i)`` is the sum of ``p(j)`` for
   ``j`` from ``first(i)`` to ``i``, plus ``acc`` if ``first(i)`` is 0, taken
   modulo 2^12 as a signed value.
#. Target. ``e(i)`` is the number of end flags in lanes below ``i``. A lane
   whose end flag is set ends the list of spin ``target(i) = ptr + e(i)``. It
   writes that spin only if ``target(i)`` is below the color's end.
#. Bias. ``h(i) = f(i) + b(target(i))``, the bias sign-extended, modulo 2^12.
#. Scale. ``x(i) = h(i) * beta``, a 20-bit signed product of the signed
   12-bit ``h`` and the unsigned 8-bit ``beta`` (Q4.4). ``x`` counts in
   sixteenths and is kept whole, since 2,047 times 255 fits 20 bits.
#. Threshold. ``r`` is lane ``i``'s generator state. ``T = table[r[31:26]]``.
#. Compare. The new spin is 1 if ``x(i) > T``, else 0, both signed.
#. Step. The lane's generator state becomes ``xorshift(r)``. A generator steps
   only when its lane writes a spin.
#. Carry. After the line, ``acc`` becomes ``f(LANES-1)`` if lane
   ``LANES-1`` has no end flag, else 0, and ``ptr`` becomes
   ``min(ptr + e(LANES), 128)``, where ``e(LANES)`` counts every end flag of the
   line.

The offline tool refuses a spin whose coupling magnitudes plus its bias
magnitude exceed 2,047, so ``f`` and ``h`` never wrap on an accepted problem.
A problem built another way wraps exactly as stated.

Threshold table
~~~~~~~~~~~~~~~

``table[k] = floor(8 * ln((2k + 1) / (127 - 2k)))``. The entry is the logit of
the uniform sample ``(k + 0.5) / 64`` as a bound on ``2 * beta * h``, given in
the unit of ``x`` (sixteenths of ``beta * h``), so that ``x > table[k]`` holds
with the logistic probability above, quantized to 1/64. Entries 0 to 63:

.. code-block:: text

   -39 -30 -26 -23 -21 -19 -18 -17 -16 -14 -14 -13 -12 -11 -10 -10
    -9  -8  -8  -7  -7  -6  -5  -5  -4  -4  -3  -3  -2  -2  -1  -1
     0   0   1   1   2   2   3   3   4   4   5   6   6   7   7   8
     9   9  10  11  12  13  13  15  16  17  18  20  22  25  29  38

Generators and seeding
~~~~~~~~~~~~~~~~~~~~~~

Each lane of each tile has a 32-bit xorshift generator,
``r ^= r << 13; r ^= r >> 17; r ^= r << 5`` (logical shifts, modulo 2^32).
The ``SEED`` command loads every generator from one 32-bit host seed. Lane
``l`` of tile ``t`` has the global lane number ``g = t * LANES + l`` and
receives

.. code-block:: text

   x = seed ^ (g * 0x9E3779B9)
   x = x ^ (x >> 16)
   x = x * 0x85EBCA6B
   x = x ^ (x >> 13)
   x = x * 0xC2B2AE35
   x = x ^ (x >> 16)
   state = (x == 0) ? 0x6D2B79F5 : x

with every product modulo 2^32. The mix is a bijection of ``x``, so the 128
states differ, and it is nonlinear, so no lane's stream is a shifted copy of
another's. Consecutive states of one xorshift would give exactly that copy,
which is why the seeder does not step a generator to seed its neighbour.
Generator states are not reset. After a core reset, ``START`` is refused until
a ``SEED`` command has completed.

Tile
----

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk``
     - in
     - north
     - core clock
   * - ``rst_n``
     - in
     - north
     - synchronous reset, active low, from the top's reset distribution
   * - ``cpl_line[16*LANES-1:0]``
     - in
     - north
     - coupling line, straight from the column's SRAMs
   * - ``cpl_valid``, ``cpl_first``, ``cpl_color``
     - in
     - north
     - the line is valid, is the first of its color phase, and its color
   * - ``cpl_beta[7:0]``
     - in
     - north
     - the line's inverse temperature, unsigned Q4.4
   * - ``cfg_valid``, ``cfg_sel[1:0]``, ``cfg_addr[6:0]``, ``cfg_data[31:0]``
     - in
     - north
     - configuration write, below
   * - ``spin_out[127:0]``
     - out
     - north
     - the spin register
   * - ``stat_active``
     - out
     - north
     - a line is in the tile's pipeline
   * - ``stat_complete``
     - out
     - north
     - the current color's pointer has reached the color's end
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - north
     - scan; the chains are stitched in the layout
   * - ``halo_west_in[127:0]``, ``halo_west_out[127:0]``
     - in, out
     - west
     - spins of the west neighbour, and this tile's spins to it
   * - ``halo_east_in[127:0]``, ``halo_east_out[127:0]``
     - in, out
     - east
     - spins of the east neighbour, and this tile's spins to it

``halo_west_out`` and ``halo_east_out`` are the spin register itself, so an
update reaches the neighbour's halo register one cycle after it is written.

.. list-table:: Tile configuration writes (one per cycle while ``cfg_valid``)
   :header-rows: 1

   * - ``cfg_sel``
     - Target
     - Address and data
   * - 0
     - biases
     - biases ``4a`` to ``4a+3`` for ``a = cfg_addr[6:2]``, bias ``4a+j`` in
       ``cfg_data[8j+7:8j]``
   * - 1
     - spins
     - spins ``32q`` to ``32q+31`` for ``q = cfg_addr[6:5]``, spin ``32q+j`` in
       ``cfg_data[j]``
   * - 2
     - generator state
     - lane ``cfg_addr[3:0]``, state ``cfg_data``; lanes at or above ``LANES``
       are ignored
   * - 3
     - split
     - ``cfg_data[7:0]``, values above 128 are taken as 128

The top never writes the configuration while an anneal runs. If a spin write
met an update of the same spin in one cycle, the configuration write would win.

Pipeline
~~~~~~~~

Edges are counted from the sequencer's issue of a line address.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Step
   * - 0
     - top centre
     - the sequencer issues the line address
   * - 1, 2
     - top
     - address distribution, the same depth to every column
   * - 3
     - SRAM
     - address captured, data out about 0.22 ns later
   * - 4
     - tile north
     - lane entry register
   * - 5
     - tile
     - gather within each source group
   * - 6
     - tile
     - 3:1 select and coupling product
   * - 7
     - tile
     - segmented sum and accumulate
   * - 8
     - tile
     - bias added
   * - 9
     - tile
     - scaled by the inverse temperature
   * - 10
     - tile
     - threshold compare, spin register written
   * - 11
     - neighbour tile
     - halo register written

The gather is cut by source. Each lane's index selects one of 128 bits in
three groups: the west halo register beside the west edge, the local spin
register at the centre and the east halo register beside the east edge. Each
group's result is registered next to its source, and a 3:1 select follows at
the centre. Only ``3 * LANES`` gathered bits cross the tile.

The spins that complete in one line are consecutive, so the bias file is banked
by spin index modulo ``LANES`` and read by the running pointer, and each lane
then selects among ``LANES`` biases by ``e(i)``.

A line's last update is written at edge 10 and reaches the neighbours' halo
registers at edge 11. A gather at edge 5 of a later line sees every update
written up to edge 4 of that line. The sequencer therefore issues the first
line of a color 7 cycles after the last line of the color before, at every
change of color, between sweeps too.

Reset and clock gates
~~~~~~~~~~~~~~~~~~~~~

A core reset clears the spin and halo registers, the lane pipeline's valid
flags, ``acc``, ``ptr`` and sets the split to 64. It keeps the biases and the
generator states.

.. list-table:: Tile clock gates
   :header-rows: 1

   * - Registers
     - Gate enable
   * - biases
     - bias write. The reset is left out, because a bias has no reset value
       and an open gate during reset would load the configuration bus.
   * - generator states
     - state write, or an update by that lane
   * - split
     - split write, or reset
   * - lane pipeline
     - ``cpl_valid`` or any stage valid, or reset. Five gates share this
       enable, each clocking a fifth of the pipeline, so that no gate drives
       a thousand registers through a deep tree.

Every gate takes ``scan_en`` or ``test_mode`` as its test enable. The tile
registers ``rst_n`` once, so it enters and leaves reset one cycle after the
port, and it takes no configuration write while that register holds the
reset.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``gsa_host_if``
     - host stream in both directions, two asynchronous FIFOs of 64-bit words,
       packet framing and reset bridging
   * - ``gsa_packet_decoder``
     - commands, configuration writes, reads, error responses
   * - ``gsa_sequencer``
     - sweeps, color phases, line addresses, the gap between colors
   * - ``gsa_schedule``
     - 64 entries of inverse temperature, unsigned Q4.4
   * - ``gsa_seeder``
     - one generator state for every lane of every tile from the host seed
   * - ``gsa_readout``
     - spin readout over a pipelined 64-bit path along the row
   * - ``gsa_column`` (x16)
     - one tile's SRAMs, their address and write registers, its ``cpl_`` and
       ``cfg_`` pipeline
   * - ``gsa_sram_256x64``
     - wrapper of ``fakeram_256x64``, ``LANES``/4 for each tile
   * - ``gsa_clock_gate``, ``gsa_sync``
     - wrappers of the ICG cell and of a two-flop synchronizer

Sequencer and sweep timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

All tiles read the same line address in every cycle. An anneal runs
``(last + 1) * per_entry`` sweeps, where ``START`` gives ``last`` (0 to 63) and
``per_entry`` (1 to 65,535). Sweep ``k``, counted from 0, uses schedule entry
``k / per_entry``, and its inverse temperature travels with each line.

In a sweep the sequencer issues lines 0 to ``n0 - 1`` as color 0 in
consecutive cycles, waits, and issues lines ``n0`` to ``n0 + n1 - 1`` as color
1. The first line of each color phase carries ``cpl_first``. With the first
line at cycle 0:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - last color 0 line issued
     - ``n0 - 1``
   * - first color 1 line issued
     - ``n0 + 6``
   * - last color 1 line issued
     - ``n0 + n1 + 5``
   * - last halo register written
     - ``n0 + n1 + 16``
   * - next sweep's first line issued
     - ``n0 + n1 + 12``

A sweep therefore takes ``n0 + n1 + 16`` cycles from its first line to its last
halo write, and back-to-back sweeps start every ``n0 + n1 + 12`` cycles. At an
average degree of exactly 8 a color needs 512 entries, or 64 lines at 8 lanes,
and a sweep takes 144 cycles against the limit of 160. The largest tile sets
``n0`` and ``n1``, so the figure holds only for a balanced partition. The
offline tool packs every tile within ``n0 + n1 <= 144 - 2s`` lines, where
``s`` (at most 2) is the number of stages that closure adds between the SRAM
and the halo register. That leaves 1,120 entries a tile, 9% over the average.

A tile's ``stat_complete`` gives the result of a color phase from 8 to 13
cycles after the phase's last line is issued, until the next phase's first line
reaches the tile's accumulate stage. The sequencer samples it in that window
through its own pipeline registers. A tile that is not complete has lists that
cover too few spins, and the sequencer then sets the error cause ``underrun``.

``stat_busy`` rises at the edge at which the first line of an anneal is
issued, and ``stat_done`` rises, with ``stat_busy`` falling, at the edge at which
the last sweep's last halo register is written. An anneal of ``N`` sweeps
therefore keeps ``stat_busy`` high for ``(N - 1) * (n0 + n1 + 12) + n0 + n1 +
16`` cycles.

Floorplan
---------

The tile is a rectangle at 60% utilization, taller than wide, so that each side
edge holds its 256 halo pins at ease and the halo registers stand about 30 um
from the centre. Lane entry registers and the configuration decode stand along
the north edge, the spin register and its gather group at the centre, each halo
register bank with its gather group along its own edge, and the adder, update
units, bias file and generators in the southern half. The clock pin is at the
middle of the north edge. North pins are on M5 and halo pins on M4.
``halo_east_out[k]`` stands at the same offset and layer as
``halo_west_in[k]``, and ``halo_east_in[k]`` as ``halo_west_out[k]``, so a
row of tiles that share one orientation abuts pin to pin. The cluster places
all sixteen in R0.

The top is one row of sixteen tile columns at a pitch of the tile width plus a
channel of at most 10 um. North of each tile stand its SRAMs, one mirrored,
with their pin edges facing a logic channel above the tile's north pins, where
the column logic sits. A control band along the north edge holds the host
interface, decoder, sequencer, schedule and seeder at the centre, and the
distribution registers along its length. The cluster's ports are on the north
edge near the centre. Top signals use M1 to M7 and cross the tiles on M6 and
M7. M8 and M9 carry power.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``host_clk`` at 500 MHz, asynchronous to it. Both
run at 100 MHz in scan shift. ``clk`` enters at the middle of the north edge and
runs along a trunk in the control band with one tap a column, which feeds the
tile's clock pin, its SRAMs and the column logic. The tile's tree is held to
250 ps of insertion delay (limit 350 ps) and 80 ps of skew. The top reaches
every tile's clock pin within 345 ps, with 20 ps of spread between tile pins,
so the whole cluster stays within 595 ps and 100 ps.

Port budgets count from the mean clock arrival of a level's registers. A halo
path has 350 ps on each side of the abutment at SS. For hold at FF, the sending
tile holds its halo outputs for 60 ps after its clock and the receiving tile
allows for a clock up to 100 ps earlier than its own, so each halo input needs
40 ps before its register. Every other input allows 80 ps, from 20 ps at the
sending register.

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Registers are reset synchronously from the synchronizer's
output, because ASAP7 has no scan flop with an asynchronous reset. The
internal core reset is held for at least the depth of the reset distribution
plus two cycles, and the synchronized reset is ORed into every gate enable
except those of the bias file and the generators, whose contents a reset keeps,
and those of the FIFO words. A word gate of the input or output FIFO opens only
on a push to that word, because an open gate during a reset would load words
that the other side may still read.

The ``stat_*`` registers, and the host interface's registers that a reset
clears, take the reset directly from its synchronizer. Every other register
sees a reset's assertion only through a second synchronizer in its own clock
domain, two flops after the reset synchronizer, so that it steps whole on a
clock edge when the reset falls at any phase. The core's reset distribution
starts from that second synchronizer. Each word taken at ``host_in`` is registered once before it
enters the input FIFO. The host reset closes ``host_in_ready`` at once, so its
asynchronous assertion reaches only the one flop that records whether a word
was taken. Reset bridging between the two domains is specified in the
interface document.

Power
-----

The tile's grid has M1 and M2 rails and M5 straps, which are its supply pins.
The top's grid uses M8 and M9 straps, dropping through M6 and M7 to the tile
straps, and through M5 straps over the SRAMs to their M4 supply stripes. Static
drop is held to 2% per rail in total: 0.5% inside the tile and 1.5% from the
bumps to the tile pins. Each rail has 16 um pads on its own 50 um grid, the two
grids offset by 25 um in both directions. Each SRAM counts 2 mW beyond what its
Liberty states.

Cells are LVT, with RVT for flops and the top's column trees. The tile's clock
buffers and the top's clock trunk are SLVT. Elsewhere SLVT is used only where a
path needs it, and it stays below 28% of cells.

Test
----

Every flop outside the synchronizers is a scan flop. The tile has eight chains.
At the top, chain ``k`` of tile ``t`` feeds chain ``k`` of tile ``t + 1``, and
the top's own flops form chains of about the same length. Chain ``k`` runs
from ``scan_in[k]`` through an eighth of the top's flops west of the middle of
the row into the first tile, and from the last tile through an eighth of those
east of the middle to ``scan_out[k]``, so that no scan port path crosses the
row. In ``shift``,
``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. In ``func``
both are 0. Clock gates take ``scan_en`` or ``test_mode`` as their test
enable.

Freeze
------

The RTL was frozen at commit f24e20c, once the tile's sign-off run (tile-signoff-2)
called for no change to it. A later RTL change needs a reason from a report, a
review or a failing test.
