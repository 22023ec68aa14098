Redstart-GSA cluster interface
==============================

The cluster is configured, started and read over one 64-bit valid/ready stream
in each direction, both on ``host_clk``. Every transfer in either direction
belongs to a packet: one header word followed by as many payload words as the
header's length field states. Three registered status outputs on ``clk`` report
whether an anneal runs, has finished or has met an error. The arithmetic and
timing of the anneal itself are specified in *Redstart-GSA cluster
specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``host_clk``
     - in
     -
     - host stream clock, 500 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``host_rst_n``
     - in
     - async
     - host reset, active low
   * - ``host_in_data[63:0]``, ``host_in_valid``
     - in
     - ``host_clk``
     - command words
   * - ``host_in_ready``
     - out
     - ``host_clk``
     - a word is taken at each rising edge with valid and ready high
   * - ``host_out_data[63:0]``, ``host_out_valid``
     - out
     - ``host_clk``
     - response words
   * - ``host_out_ready``
     - in
     - ``host_clk``
     - a word is taken at each rising edge with valid and ready high
   * - ``stat_busy``
     - out
     - ``clk``
     - an anneal or seeding runs
   * - ``stat_done``
     - out
     - ``clk``
     - the last anneal has finished; cleared by the next ``START``
   * - ``stat_error``
     - out
     - ``clk``
     - an error cause is set; cleared by ``READ_STATUS``
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - 0 in function mode, 1 in scan shift
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - shift
     - chains 0 to 7 on ``clk``, chain 8 on ``host_clk``

Both streams follow the usual rules: a word once presented with valid high
stays unchanged until it is taken, and valid never waits for ready.

Packets
-------

.. list-table:: Header word, both directions
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - opcode (a response repeats its command's)
   * - 55:40
     - length, the number of payload words that follow
   * - 39:0
     - arguments (commands); in responses, the result code in bits 39:32 and
       0 elsewhere

A command whose opcode is unknown, or whose length does not suit its opcode,
is skipped whole by its length and answered with an error response. Every
command gets exactly one response, and responses leave in command order. An
error response has the command's opcode, its result code and length 0.

.. list-table:: Commands
   :header-rows: 1

   * - Opcode
     - Name
     - Arguments
     - Length
     - Response payload
   * - 0x01
     - ``WRITE_LINES``
     - tile ``[35:32]``, first line ``[7:0]``
     - ``m * LANES/4``, ``m >= 1``, ``first + m <= 256``
     - none
   * - 0x02
     - ``READ_LINES``
     - tile ``[35:32]``, first line ``[7:0]``, count ``[16:8]``, 1 to 256,
       ``first + count <= 256``
     - 0
     - ``count * LANES/4`` words
   * - 0x03
     - ``WRITE_BIASES``
     - tile ``[35:32]``
     - 16
     - none
   * - 0x04
     - ``WRITE_SPINS``
     - tile ``[35:32]``
     - 2
     - none
   * - 0x05
     - ``READ_SPINS``
     - none
     - 0
     - 32 words
   * - 0x06
     - ``WRITE_SPLIT``
     - tile ``[35:32]``, split ``[7:0]``, 0 to 128
     - 0
     - none
   * - 0x07
     - ``WRITE_LINE_COUNTS``
     - ``n0 [8:0]``, ``n1 [24:16]``, each at least 1, ``n0 + n1 <= 256``
     - 0
     - none
   * - 0x08
     - ``WRITE_SCHEDULE``
     - first entry ``[5:0]``
     - ``m >= 1``, ``first + 8m <= 64``
     - none
   * - 0x09
     - ``SEED``
     - seed ``[31:0]``
     - 0
     - none, sent when every generator is loaded
   * - 0x0A
     - ``START``
     - sweeps per entry ``[15:0]`` (at least 1), last entry ``[21:16]``
     - 0
     - none, sent when the first line issues
   * - 0x0B
     - ``READ_STATUS``
     - none
     - 0
     - 1 word, the status word
   * - 0x0C
     - ``READ_SCHEDULE``
     - none
     - 0
     - 8 words
   * - 0x0D
     - ``READ_CONFIG``
     - none
     - 0
     - 3 words

Arguments and fields not listed are ignored, and the tile field ranges over 0
to 15.

.. list-table:: Payload layouts
   :header-rows: 1

   * - Command
     - Word ``w``
   * - ``WRITE_LINES``, ``READ_LINES``
     - word ``w`` of line ``first + w / (LANES/4)``, entries ``4k`` to
       ``4k+3`` where ``k = w mod (LANES/4)``, entry ``4k+j`` in bits
       ``16j+15:16j``
   * - ``WRITE_BIASES``
     - biases ``8w`` to ``8w+7``, bias ``8w+j`` in bits ``8j+7:8j``, two's
       complement
   * - ``WRITE_SPINS``
     - spins ``64w`` to ``64w+63``, spin ``64w+j`` in bit ``j``
   * - ``READ_SPINS``
     - spins ``64(w mod 2)`` to ``64(w mod 2)+63`` of tile ``w / 2``
   * - ``WRITE_SCHEDULE``, ``READ_SCHEDULE``
     - entries ``first + 8w`` to ``first + 8w + 7``, entry ``first + 8w + j``
       in bits ``8j+7:8j`` (``READ_SCHEDULE`` starts at entry 0)
   * - ``READ_CONFIG``
     - word 0: ``n0 [8:0]``, ``n1 [24:16]``, other bits 0; words 1 and 2: the
       split of tile ``8(w-1)+j`` in bits ``8j+7:8j``

.. list-table:: Result codes
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - ``OK``
     -
   * - 1
     - ``BUSY``
     - a write, a read of spins or lines, ``SEED`` or ``START`` while an anneal
       or seeding runs
   * - 2
     - ``LENGTH``
     - the length does not suit the opcode, or runs past the last line or
       schedule entry
   * - 3
     - ``ARGUMENT``
     - an argument out of range
   * - 4
     - ``OPCODE``
     - unknown opcode
   * - 5
     - ``RESET``
     - the status response that follows a core reset
   * - 6
     - ``UNSEEDED``
     - ``START`` before a ``SEED`` has completed since the core reset

Every code other than ``OK`` and ``RESET`` sets its error cause and
``stat_error``. A refused command changes no state. A command that breaks
several rules gets the first code in the order ``OPCODE``, ``LENGTH``,
``ARGUMENT``, ``BUSY``, ``UNSEEDED``, so that a malformed command is reported
as such whether or not an anneal runs.

Status word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - busy: an anneal or seeding runs
   * - 1
     - done: the last anneal finished
   * - 2
     - error: some error cause is set
   * - 3
     - seeded: a ``SEED`` has completed since the core reset
   * - 4
     - reset: a core reset has happened since the last status word
   * - 5
     - seeding runs
   * - 7:6
     - 0
   * - 8 to 13
     - error causes: ``BUSY``, ``LENGTH``, ``ARGUMENT``, ``OPCODE``, underrun
       (a tile's lists covered too few spins of a color), ``UNSEEDED``
   * - 15:14
     - 0
   * - 31:16
     - sweeps completed in the current or last anneal, saturating at 65,535
   * - 37:32
     - schedule entry of the current or last sweep
   * - 63:38
     - 0

A status word reports the causes and the reset flag and clears them. Where a
host reset drops that word before it is taken at ``host_out``, they are set
again, and ``stat_error`` with them. A cause that arises in the cycle of the
clear is kept.

Configuration state
-------------------

.. list-table::
   :header-rows: 1

   * - State
     - Written by
     - After a core reset
   * - coupling lines (SRAM)
     - ``WRITE_LINES``
     - kept
   * - biases
     - ``WRITE_BIASES``
     - kept
   * - generator states
     - ``SEED``
     - kept, but ``START`` is refused until the next ``SEED``
   * - spins
     - ``WRITE_SPINS``, the anneal
     - 0
   * - splits
     - ``WRITE_SPLIT``
     - 64
   * - ``n0``, ``n1``
     - ``WRITE_LINE_COUNTS``
     - 64 each
   * - schedule
     - ``WRITE_SCHEDULE``
     - every entry 0x10 (1.0)

Requests that meet
------------------

The decoder executes one command at a time, in arrival order, and is the only
writer of configuration state. The table lists every pair of requests that can
meet on one resource.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a configuration write, ``SEED``, ``READ_SPINS`` or ``READ_LINES``
       while an anneal or seeding runs
     - refused with ``BUSY``; state and SRAMs unchanged. A command meets a
       running seeding only where a host reset has dropped the ``SEED``'s
       response, and ``READ_STATUS``, ``READ_SCHEDULE`` and ``READ_CONFIG``
       are answered at once there.
   * - a command behind a ``SEED``
     - waits until the ``SEED``'s response has been sent
   * - ``START`` while an anneal or seeding runs
     - refused with ``BUSY``; the running anneal goes on
   * - ``READ_STATUS``, ``READ_SCHEDULE`` or ``READ_CONFIG`` while an anneal
       runs
     - answered at once, with the state at the time of the read
   * - two writes of one location
     - the later command's value stands
   * - a write and a later read of one location
     - the read returns the written value
   * - the end of an anneal and a ``READ_STATUS``
     - the order is free; the word shows busy or done, never both
   * - an error cause arising as a status word clears the causes
     - the new cause is kept
   * - a ``READ_STATUS`` while an earlier status word has not been taken at
       ``host_out``
     - its status word is made once the earlier one has been taken, or once
       a host reset has dropped it
   * - a full response path (``host_out_ready`` low)
     - the decoder waits; commands queue, and ``host_in_ready`` falls when the
       input FIFO is full; nothing is dropped

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Each domain's internal reset is bridged into the other domain
through a synchronizer, and a domain leaves reset only after the other domain
has seen it, so that neither side of a FIFO can miss the other's reset.

.. list-table:: Core reset (``rst_n``) alone
   :header-rows: 1

   * - Item
     - Effect
   * - anneal, seeding
     - stopped; ``stat_busy``, ``stat_done`` and ``stat_error`` are 0 from the
       first ``clk`` edge after ``rst_n`` falls until the reset ends
   * - ``host_in_ready``
     - falls within three ``host_clk`` edges of ``rst_n`` falling, from a
       ``host_clk`` register. Words taken before it falls still count for
       packet framing, and every packet that they begin is discarded, also
       where ``rst_n`` has already risen again.
   * - command in progress
     - the packet that the reset interrupted is discarded to its end, also
       its words that arrive after the reset; packets queued behind it are lost
   * - ``host_out``
     - a word already presented stays until taken. A response that had begun
       to leave is completed to its stated length, and every word of it that
       ``host_out`` loads from the fourth ``host_clk`` edge after ``rst_n``
       falls is zero. Words loaded before that edge may be the response's
       own. Responses not yet begun are dropped.
   * - first response after the reset
     - a ``READ_STATUS`` response with code ``RESET`` and the reset flag set,
       sent without a command. Each core reset is followed by its own
       ``RESET`` status, after any response that it cut, also when that
       response is the ``RESET`` status of an earlier reset.
   * - state
     - as in the configuration table. The error causes, done, the sweeps
       completed and the schedule entry are 0.

.. list-table:: Host reset (``host_rst_n``) alone
   :header-rows: 1

   * - Item
     - Effect
   * - ``host_in_ready``
     - 0 from ``host_rst_n`` falling until the reset ends. It is gated by the
       host domain's reset synchronizer, whose assertion is asynchronous.
   * - ``host_out_valid``
     - 0 from the first ``host_clk`` edge after ``host_rst_n`` falls until the
       reset ends
   * - command in progress
     - dropped. Words of it that the decoder has already applied stay applied.
   * - commands taken before the reset, behind the one in progress
     - each is dropped, or executed whole or for its leading words. None is
       answered.
   * - responses
     - the response in flight and all queued responses are dropped
   * - anneal, seeding
     - go on; ``stat_*`` are not affected

After either reset ends, ``host_in_ready`` rises once both domains are out of
reset, within 24 ``host_clk`` cycles of the later release, and the word
presented in that first cycle is taken and executed like any other. The first
response after a host reset alone answers the first command after it.
``stat_*`` report from the first ``clk`` edge after the core leaves reset.
