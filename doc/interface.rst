Falcon-SISO interface
=====================

The detector has three streaming ports, an AHB-Lite slave, a load-switch
control pair and the test ports. Every streaming port is valid/ready on
``det_clk``: a beat moves on a rising edge where both ``valid`` and ``ready``
are high. A sender holds ``valid`` and the data stable until the beat moves.
The bus runs on ``hclk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``det_clk``
     - in
     - 1
     -
     - detector clock, 120 MHz
   * - ``det_rst_n``
     - in
     - 1
     - async
     - detector reset, active low, asserted asynchronously
   * - ``smp_valid``
     - in
     - 1
     - ``det_clk``
     - sample beat valid
   * - ``smp_ready``
     - out
     - 1
     - ``det_clk``
     - sample beat taken
   * - ``smp_head``
     - in
     - 1
     - ``det_clk``
     - beat is a block header
   * - ``smp_data``
     - in
     - 32
     - ``det_clk``
     - one bit's two complex samples, or the header
   * - ``apr_valid``
     - in
     - 1
     - ``det_clk``
     - a-priori beat valid
   * - ``apr_ready``
     - out
     - 1
     - ``det_clk``
     - a-priori beat taken
   * - ``apr_first``
     - in
     - 1
     - ``det_clk``
     - first beat of a pass
   * - ``apr_data``
     - in
     - 24
     - ``det_clk``
     - four 6-bit a-priori LLRs (two steps)
   * - ``ext_valid``
     - out
     - 1
     - ``det_clk``
     - extrinsic beat valid
   * - ``ext_ready``
     - in
     - 1
     - ``det_clk``
     - extrinsic beat taken
   * - ``ext_first``
     - out
     - 1
     - ``det_clk``
     - first beat of a block
   * - ``ext_last``
     - out
     - 1
     - ``det_clk``
     - last beat of a pass
   * - ``ext_data``
     - out
     - 12
     - ``det_clk``
     - two 6-bit extrinsic LLRs (one step)
   * - ``hclk``
     - in
     - 1
     -
     - bus clock, 75 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - bus reset, active low, asserted asynchronously
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, active high, level
   * - ``pwr_en``
     - out
     - 1
     - ``det_clk``
     - load switch on
   * - ``pwr_good``
     - in
     - 1
     - async
     - switched rail good
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - static in shift
     - scan shift enable
   * - ``scan_in[9:0]``
     - in
     - 10
     - see Power and test
     - scan chain inputs
   * - ``scan_out[9:0]``
     - out
     - 10
     - see Power and test
     - scan chain outputs

Samples
-------

A block is one header beat (``smp_head`` = 1) followed by 2,048 data beats
(``smp_head`` = 0), one per code bit in order. Samples and estimates are
signed 8-bit values.

.. list-table::
   :header-rows: 1

   * - beat
     - [7:0]
     - [15:8]
     - [23:16]
     - [31:24]
   * - header
     - ``h1`` I
     - ``h1`` Q
     - ``h2`` I
     - ``h2`` Q
   * - data, bit ``c``
     - sample 0 I
     - sample 0 Q
     - sample 1 I
     - sample 1 Q

The ingress holds two block buffers. While both are full, it takes up to two
beats of the next block (its header and first data beat) into its skid
buffer and then holds ``smp_ready`` low until a buffer frees. ``smp_ready``
is also low while the ports are disabled (power-up, power-down, memory BIST)
and in reset. A header beat in the middle of a block restarts the block in
the same buffer with the new estimates, and a data beat that arrives where a
header is expected is taken and discarded. Both set ``FRAME_ERR``.

A-priori values
---------------

Passes 2 to 4 of every block take 512 beats each. The beats of a pass come in
the order that the detector uses them: windows ascending, steps descending
inside each window. Beat ``j`` of window ``w`` carries steps
``t = 128w + 127 - 2j`` and ``t - 1``:

.. list-table::
   :header-rows: 1

   * - bits
     - value
   * - [5:0]
     - ``La`` of code bit ``2t``
   * - [11:6]
     - ``La`` of code bit ``2t + 1``
   * - [17:12]
     - ``La`` of code bit ``2(t-1)``
   * - [23:18]
     - ``La`` of code bit ``2(t-1) + 1``

``apr_first`` is high on beat 0 of window 0 of each pass. The beats go into a
ring that holds one pass. ``apr_ready`` falls while the BMU reads the macro
that the ingress would write. Offered a beat every cycle, the port takes a
pass's 512 beats in about 805 cycles, which is still faster than a pass
uses them.
Beats of the next pass are taken only after the previous pass's last
extrinsic beat has been accepted. You must offer a block's a-priori beats
only after you have taken the block's first extrinsic beat (``ext_first``),
which a decoder does anyway, because the a-priori values follow the block's
extrinsics.

Every block that is dropped passes through a detector reset or a power-up.
After either, the ingress is ready and takes and discards every beat until
the next block's first extrinsic beat has been accepted, so beats of the
dropped block that you still hold on offer move and are lost. A beat that
moves at the same edge as that extrinsic beat is discarded too. After that,
the ingress waits as usual for the end of the block's first pass and keeps
the first beat with ``apr_first`` high as beat 0 of pass 2. At other times
``apr_first`` is not checked.

Extrinsics
----------

Each pass sends 1,024 beats, one per step in ascending order:
``ext_data[5:0]`` is ``Le`` of code bit ``2t`` and ``ext_data[11:6]`` of
code bit ``2t + 1``. From release 1.2 both LLRs are clipped while the block
runs with ``EXT_CLIP`` set (see Configuration). ``ext_first`` marks step 0
of a block's first pass, and only that beat. ``ext_last`` marks step 1,023
of every pass, so you count the passes of a block by ``ext_last``. The port
register runs on the ungated clock, so ``ext_ready`` may fall in any cycle.

A block dropped by a power-down or a detector reset ends without the
``ext_last`` of its fourth pass, whether it stops in a pass or between two
passes. The next block starts with ``ext_first``. When ``ext_first`` comes
before the fourth ``ext_last`` of the block you hold, drop that block and
start the new one.

LDPC decoder timing
~~~~~~~~~~~~~~~~~~~

To keep 50 Mbit/s, the decoder must send the first a-priori beat of a pass
within 38 ``det_clk`` cycles of taking the last extrinsic beat of the previous
pass, and it must return a-priori values at twice the scale of the
extrinsics (see the specification's Extrinsics section).

Registers
---------

The registers are 32 bits wide at word offsets on the AHB-Lite slave. Only
word accesses (``hsize`` = 2) are supported. A ``BUSY`` transfer is taken
as ``IDLE``, so only ``htrans[1]`` is read. Every transfer completes
without wait states, except a ``CMD`` write, which takes one wait state
while the slave checks its data. The slave answers with the two-cycle AHB-Lite ERROR response
for an unmapped offset, a write to a read-only register, an access that is
not a word, a ``CMD`` write while a command is pending (at once, without the
wait state), and a configuration write while a configuration load is
pending. The register is then left unchanged. A ``CMD`` write whose data is
not exactly one of bits [2:0] takes its wait state and then gets the ERROR
response. Bits that a register does not list read 0 and ignore writes,
except in ``CMD`` as above.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4653_0001
     - block identifier
   * - 0x004
     - ``CMD``
     - WO, reads 0
     - 0
     - [0] ``PWR_UP``, [1] ``PWR_DOWN``, [2] ``MBIST``; exactly one bit per
       write, otherwise ERROR
   * - 0x008
     - ``STATUS``
     - RO
     -
     - [1:0] ``PWR_STATE`` (0 off, 1 powering up, 2 on, 3 powering down),
       [2] ``BUSY``, [3] ``CMD_PENDING``, [4] ``CFG_PENDING``,
       [5] ``MBIST_RUN``, [6] ``MBIST_DONE``, [7] ``MBIST_FAIL``,
       [8] ``PWR_GOOD``
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``BLOCK_DONE``, [1] ``BLOCK_DROPPED``, [2] ``PWR_ON``,
       [3] ``PWR_OFF``, [4] ``MBIST_END``, [5] ``FRAME_ERR``,
       [6] ``CMD_REJECTED``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [6:0] as ``IRQ_STATUS``, [31:7] read 0
   * - 0x014
     - ``CFG_DET``
     - RW
     - 0x0000_000B
     - [3:0] ``BM_SHIFT``, [4] ``EXT_CLIP`` from release 1.2 (see
       Configuration)
   * - 0x018
     - ``CFG_PWR``
     - RW
     - 0x0400_0040
     - [15:0] ``GOOD_COUNT``, [31:16] ``DRAIN_COUNT``
   * - 0x01C
     - ``BLOCK_COUNT``
     - RO
     - 0
     - [15:0] blocks done, [31:16] blocks dropped, both wrapping
   * - 0x020
     - ``MBIST_RESULT``
     - RO
     - 0
     - [14:0] fail bit per macro: SMP0 to SMP3, AP0, AP1, BM0 to BM3,
       B0 to B4

``STATUS.BUSY`` is 1 while a block is arriving, waiting in a buffer or being
detected, or while its extrinsic beats wait at the port. ``STATUS.MBIST_DONE``
is set when a BIST ends, and cleared when the next one starts and by
``det_rst_n``.

``irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` is high in
both. An event and a W1C write of the same bit in one cycle leave the bit set.

Commands
~~~~~~~~

A ``CMD`` write sets ``CMD_PENDING`` until the detector side has taken the
command. A command that does not fit the state is rejected, which sets
``CMD_REJECTED``: ``PWR_UP`` unless off, ``PWR_DOWN`` unless on, and
``MBIST`` unless on with no block held. A block is held from its header beat
until its last extrinsic beat has been accepted. ``MBIST`` disables the ports
while it runs and sets ``MBIST_END`` when it ends. A command written while
the BIST runs stays pending until the BIST ends, and is then taken. Read
``MBIST_RESULT`` and ``STATUS.MBIST_FAIL`` after ``MBIST_END`` is set,
because ``STATUS.MBIST_DONE`` crosses on its own synchroniser and can be set
one status round before the result arrives. A ``PWR_DOWN`` or a rail loss that loses any block, whether
in a pass, waiting whole in a buffer or still arriving, adds one to the
dropped count and sets ``BLOCK_DROPPED`` once, however many blocks it loses.

Configuration
~~~~~~~~~~~~~

``CFG_DET`` and ``CFG_PWR`` have a copy on the detector side. A write sets
``CFG_PENDING`` until the copy is loaded: at once while the switched domain
is off, otherwise at the next block boundary. ``CFG_PENDING`` also reads 1
from a detector reset (``det_rst_n``) until the copy has been reloaded, and
a configuration write in that time gets the ERROR response. A block therefore runs with one
configuration from its first pass to its last.

.. list-table:: ``CFG_DET`` fields
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - releases
   * - [3:0]
     - ``BM_SHIFT``
     - RW
     - 0xB
     - all
   * - [4]
     - ``EXT_CLIP``
     - RW
     - 0
     - from release 1.2, reads back as written (reads 0 and ignores writes
       in releases 1.0 and 1.1)
   * - [31:5]
     -
     - reads 0, writes ignored
     - 0
     - all

While ``EXT_CLIP`` is 1, the LLRs in ``ext_data`` are clipped as the
specification's Extrinsics section gives. At 0 the extrinsics are those of
release 1.1, bit for bit. ``EXT_CLIP`` reaches the detector in the copy of
``CFG_DET``, so a write starts a load exactly as for ``BM_SHIFT``, and the
resets below act on it as on ``BM_SHIFT``. Every extrinsic beat of a block
carries the setting that the copy held when the block's first pass began. A
write while a block is open therefore leaves that block unchanged and takes
effect from the first block that begins after the load.

The copy may already load while the fourth pass of a block still sends its
last window (see the specification's Clocks, resets and crossings section).
Those beats keep their block's setting.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - bus write and a block start
     - the block starts with the old configuration, or waits for the load
       that is already pending; the write is loaded at the next boundary
   * - second ``CMD`` write while one is pending
     - ERROR response, first command unchanged
   * - configuration write while a load is pending
     - ERROR response, register unchanged
   * - ``EXT_CLIP`` write and a block boundary
     - the block whose first pass began before the copy loaded keeps its
       setting to its last beat, also while ``ext_ready`` is held low across
       the boundary, and the next block whose first pass begins after the
       load takes the new setting
   * - a-priori beats of the next pass and the running pass's extrinsics
     - beats wait (``apr_ready`` low) until the last extrinsic beat of the
       running pass has been accepted
   * - a-priori ingress and the BMU on one a-priori macro
     - the BMU reads first, the ingress writes in a later cycle
   * - ``ext_ready`` low and the running pass
     - the pass stalls after the output buffer fills, and resumes without
       loss when ``ext_ready`` returns
   * - missing a-priori beat and the running pass
     - the pass stalls until the beat is written
   * - ``MBIST`` and streaming traffic
     - ports are disabled while it runs; ``MBIST`` is rejected while a block
       is held, also when its header or its last sample beat moves as the
       command is taken
   * - ``PWR_DOWN`` and a running pass
     - the pass ends at its next slot boundary or when ``DRAIN_COUNT``
       cycles have passed since the command, stalled or not, whichever comes
       first, and its block is dropped. The domain shuts down no sooner than
       two cycles after the ports close.
   * - ``PWR_UP`` and a sender holding ``valid``
     - the beat is taken once, after the clamps have opened
   * - ``PWR_DOWN`` or ``MBIST`` and a beat on offer
     - ``smp_ready`` and ``apr_ready`` fall in the cycle that the command
       closes the ports; a beat that moved before is framed before the
       domain shuts down, so a data beat without a header still sets
       ``FRAME_ERR`` and a header starts a block that counts as dropped
   * - last extrinsic beat of a block and a shutdown or rail loss
     - the block counts as done if its fourth ``ext_last`` moved, at the
       latest at the edge where the clamps close, and as dropped otherwise,
       never as both

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``det_rst_n``
     - domain off, clamps on, ``pwr_en`` low, block lost without a
       ``BLOCK_DROPPED`` event, both block counters cleared, shadow reloaded
       from the bus registers after the reset before any command is taken;
       a command that the sequencer had not taken is taken after the reset
       once the shadow has been reloaded; the bus side
       reads ``PWR_STATE`` = off, reads ``STATUS.PWR_GOOD`` as 0 while
       ``det_rst_n`` is asserted and for a few cycles after it, and keeps
       ``CMD_PENDING`` set for a command written meanwhile; events raised
       before the reset are still set in ``IRQ_STATUS``
   * - ``hresetn``
     - bus registers to their defaults, no command sent, ``IRQ_STATUS`` and
       ``IRQ_ENABLE`` cleared; the detector and its configuration copy keep
       running; a configuration or command write whose crossing has started
       still reaches the detector with the written value; ``IRQ_STATUS`` may
       lose an event raised up to a few ``det_clk`` cycles after the reset
       is asserted, and shows every later one after the release;
       ``hreadyout`` stays high
   * - ``det_rst_n`` and ``hresetn`` asserted at once, as at power-up
     - both rows apply, except that a command or configuration write still
       crossing is dropped and events not yet sent are cleared

The streaming outputs change only on ``det_clk`` edges, also when
``det_rst_n`` is asserted: the reset takes effect at the second edge after
it falls.

Power and test
--------------

``pwr_en`` drives the board's load switch, and ``pwr_good`` is its
asynchronous status. ``test_mode`` and ``scan_en`` are held at 0 in function.
In ``test_mode`` the clamps are open and ``pwr_en`` is high. Chains 0 to 7
run through the switched domain and chain 8 through the always-on domain on
``det_clk``, and chain 9 on ``hclk``. Outside ``test_mode``,
``scan_out[7:0]`` read 0, whether the switched domain is on or off, and
``scan_out[9:8]``, which have no clamp, carry no defined value.
