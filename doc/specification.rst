Falcon-SISO detector specification
==================================

Falcon-SISO is the soft-in soft-out detector of a space-time-coded SOQPSK-TG
telemetry receiver. It is one flat block, ``falcon_siso``, in IHP SG13G2. It
takes the received samples of one 2,048-bit code block with the block's two
channel estimates, runs four max-log forward-backward passes over a 16-state
joint trellis, and sends two extrinsic LLRs per cycle to the LDPC decoder,
which returns a-priori LLRs for the next pass. The detector clock ``det_clk``
runs at 120 MHz (8.333 ns). The AHB-Lite bus clock ``hclk`` runs at 75 MHz and
is asynchronous to it.

The ports and registers are specified in the interface document. This
document gives the signal model, the bit-true arithmetic, the pass schedule,
the memories, the clocks and power domains, and the floorplan.

Signal model
------------

Each antenna sends an SOQPSK-TG signal, which the detector models with a
4-state trellis per antenna. The state ``u`` is the phase quadrant of the
signal in units of 90 degrees, and its low bit ``u[0]`` is always the last
bit sent. A bit ``a`` moves the state to

.. code-block:: text

   next(u, a) = (u + (a xor u[0])) mod 4

so the phase holds while the bit repeats and turns forward 90 degrees
whenever the bit changes (ternary symbol +1). Write ``u = 2q + l``, with
``l`` the last bit and ``q`` the phase half.

The two antennas carry the bit-pair Alamouti code. For code bits
``b0 = c(2t)`` and ``b1 = c(2t+1)`` of step ``t``, antenna 1 sends ``b0`` then
``b1``, and antenna 2 sends ``not b1`` then ``b0``. The joint state is
``s = 4 u1 + u2`` (16 states). One radix-4 step, with input ``(b0, b1)``,
moves it to

.. code-block:: text

   u1' = next(next(u1, b0), b1)
   u2' = next(next(u2, not b1), b0)

Every state has four distinct successors and four predecessors. Every state
reaches all 16 states in three steps, and no fewer.

Waveform table
~~~~~~~~~~~~~~

A bit is sampled twice (``n = 0, 1``). The noiseless sample of a bit that
starts in quadrant ``u`` with ternary symbol ``d`` is ``j^u w(d, n)``, with
the integer table below. The entries approximate the TG phase trajectory at
18% and 82% of the bit, at a constant amplitude of 25, so every waveform has
the same energy.

.. list-table::
   :header-rows: 1

   * - symbol ``d``
     - ``w(d, 0)``
     - ``w(d, 1)``
   * - 0 (bit repeats)
     - 25 + 0j
     - 25 + 0j
   * - +1 (bit changes)
     - 24 + 7j
     - 7 + 24j

The received sample is ``r = (h1 s1 + h2 s2) / 32 + noise``, and the header
of each block carries the channel estimates ``h1`` and ``h2`` on that scale.
Estimates up to a magnitude of about 80 keep the samples within 8 bits.

Bit-true arithmetic
-------------------

All values are two's complement integers. ``>>>`` is an arithmetic shift
right (rounding toward minus infinity), and ``clamp(x, lo, hi)`` saturates.

Correlations
~~~~~~~~~~~~

For antenna ``i``, bit ``k`` (0 or 1) of step ``t`` and sample ``n``, with the
sample ``r = rI + j rQ`` and the estimate ``h = hI + j hQ`` (8 bits each):

.. code-block:: text

   yI = (hI rI + hQ rQ) >>> 6
   yQ = (hI rQ - hQ rI) >>> 6

The rotation ``rot(y, u) = (-j)^u y`` is ``(yI, yQ)``, ``(yQ, -yI)``,
``(-yI, -yQ)`` or ``(-yQ, yI)`` for ``u`` = 0 to 3. The bit term for a start
quadrant ``u`` and bit ``a`` is

.. code-block:: text

   z(k, u, a) = sum over n of (YI c + YQ s),   (YI, YQ) = rot(y(k, n), u),
                (c, s) = w(d, n),   d = a xor u[0]

Branch components
~~~~~~~~~~~~~~~~~

Antenna 1 sees its bits as ``(a0, a1) = (b0, b1)`` and antenna 2 as
``(a0, a1) = (not b1, b0)``. For each antenna, the branch-metric unit (BMU)
computes eight components from a start state with ``q = 0``, indexed by the
last bit ``l`` and the antenna's two bits:

.. code-block:: text

   P(l, a0, a1) = z(0, l, a0) + z(1, next(l, a0), a1)
   A(l, a0, a1) = clamp((P + 2^(BM_SHIFT-1)) >>> BM_SHIFT, -M, M)

The shift rounds to nearest, so that ``-A`` of a state with ``q = 1`` carries
no bias against ``A``. ``BM_SHIFT`` is the configuration field of the same
name (default 11, which suits estimates of magnitude 40 to 80). A start
state with ``q = 1`` is the same path turned by 180 degrees, so its component
is ``-A``. The bound ``M`` follows from ``SM_W`` (see Metric width): 5 at
``SM_W`` = 9 and 15 at ``SM_W`` = 10.

Cross term
~~~~~~~~~~

The two antennas' signals add at the receiver, so the squared distance has a
term that couples them, ``Re(h1 s1 conj(h2 s2)) / 32``. It depends on the
estimates and on both antennas' paths, not on the samples, so it is computed
once a block from the header as a table of 16 entries. With
``c = h1 conj(h2)``:

.. code-block:: text

   cI = h1I h2I + h1Q h2Q
   cQ = h1Q h2I - h1I h2Q

For each ``(l1, l2, b0, b1)``, the antennas start in quadrants ``l1`` and
``l2`` (``q = 0``) and send ``(b0, b1)`` and ``(not b1, b0)``. For every bit
``k`` and sample ``n`` of the step, with ``u1``, ``u2`` the quadrants at the
start of the bit and ``d1``, ``d2`` its symbols,

.. code-block:: text

   v = j^(u1 - u2) w(d1, n) conj(w(d2, n))          (exact complex integer)
   x(k, n) = cI vI - cQ vQ                          (the real part of c v)
   X(l1, l2, b0, b1) = clamp((2^(10+BM_SHIFT) - sum over k, n of x(k, n)) >>> (11 + BM_SHIFT), -M, M)

The shift of 11 puts the term on the scale of ``P``: 6 bits from the
correlations and 5 bits from the receive scale of 32. It also rounds to
nearest. The sum needs 28 signed bits. The table is indexed
``i = 8 l1 + 4 l2 + 2 b0 + b1`` and packed into 96 bits, entry ``i`` at bits
``[6i+5 : 6i]``. Turning either antenna by 180 degrees negates the term, so a
branch from ``q1``, ``q2`` uses ``sgn(q1) sgn(q2) X``.

Branch metric
~~~~~~~~~~~~~

With ``La0`` and ``La1`` the a-priori LLRs (6 bits, -32 to 31) of ``b0`` and
``b1``, the metric of the branch from state ``s`` with input ``(b0, b1)`` is

.. code-block:: text

   g(s, b0, b1) = sgn(q1) A1(l1, b0, b1) + sgn(q2) A2(l2, not b1, b0)
                  + sgn(q1) sgn(q2) X(l1, l2, b0, b1)
                  + b0 (La0 >>> 1) + b1 (La1 >>> 1)

with ``sgn(0) = +1`` and ``sgn(1) = -1``. The a-priori values enter at half
weight so that the state metrics stay within 9 bits (see Metric width). A
block's first pass uses ``La = 0`` on every bit.

Recursions
~~~~~~~~~~

State metrics are ``SM_W``-bit unsigned values taken modulo ``2^SM_W`` and
are never normalised. The comparison ``x > y`` of two metrics is the sign of
``(x - y) mod 2^SM_W`` read as a signed ``SM_W``-bit value. The forward and
backward recursions of step ``t`` are

.. code-block:: text

   alpha(t+1, s') = max over branches (s, b) into s'  of  alpha(t, s) + g(t, s, b)
   beta(t, s)     = max over branches (s, b) out of s of  g(t, s, b) + beta(t+1, s')

where the additions are modulo ``2^SM_W`` with ``g`` sign-extended. Ties give
the same value, so the order of comparison does not change any result. Each
pass starts with ``alpha(0, s) = 0``. The backward recursion of window ``w``
(steps ``128w`` to ``128w + 127``) starts from ``beta(128(w+1), s)``:

- zero for window 7 (the block's end) and for every window of a block's first
  pass;
- otherwise the metrics that window ``w + 1`` of the previous pass computed at
  step ``128(w+1)``, unchanged.

Extrinsics
~~~~~~~~~~

For step ``t``, the metrics are first made relative to state 0:

.. code-block:: text

   ar(s) = (alpha(t, s) - alpha(t, 0)) mod 2^SM_W,   read as signed SM_W bits
   br(s) = (beta(t+1, s) - beta(t+1, 0)) mod 2^SM_W, read as signed SM_W bits
   m(s, b) = ar(s) + g(t, s, b) + br(s')               (exact, SM_W + 2 bits)

For bit ``j`` of the step (``b0`` or ``b1``), ``M1`` and ``M0`` are the
maxima of ``m`` over the 32 branches with that bit at 1 and at 0, and

.. code-block:: text

   Le(j) = clamp(M1 - M0 - (La(j) >>> 1), -32, 31)

The extrinsic is in branch-metric units, which are half the a-priori units.
The LDPC decoder is expected to return a-priori values at twice the scale of
the extrinsics it receives. The reference model's LDPC stand-in does exactly
that, ``La = clamp(2 Le, -32, 31)`` for the next pass.

Metric width
~~~~~~~~~~~~

Modulo comparison is exact while the spread of the compared values stays
below ``2^(SM_W-1)``. Every state is reached from the best state of three
steps earlier, so the spread of the state metrics is at most three times the
branch-metric spread ``D``. An ACS compares a metric plus a branch metric,
so the condition is

.. code-block:: text

   3D + D < 2^(SM_W - 1)

The branch-metric spread is at most ``6M`` from the channel and cross terms
(three terms, each ``+-M``) plus 32 from the a-priori terms (two values of
at most 16 at half weight, which covers two saturated values on one branch).
``M`` is therefore ``floor((floor((2^(SM_W-1) - 1) / 4) - 32) / 6)``.

.. list-table::
   :header-rows: 1

   * - ``SM_W``
     - largest ``D``
     - ``M``
     - check
   * - 8
     - 31
     - none
     - the a-priori terms alone reach 32
   * - 9
     - 63
     - 5
     - 4 x 62 = 248 < 256
   * - 10
     - 127
     - 15
     - 4 x 122 = 488 < 512

The relative metrics of the extrinsic unit are within ``3D`` (186 at
``SM_W`` = 9), so they fit ``SM_W`` signed bits. The branch-metric word
stores ``A`` in 6-bit fields so that one word format serves both accepted
widths. At 8 bits the betas would also need only four macros. ``SM_W`` is a
top-level parameter, default 9. The reference model checks the spread on
every step.

Pass schedule
-------------

A block is 1,024 radix-4 steps, cut into eight windows of 128 steps. A pass
runs in nine slots of 129 cycles, 128 steps and one cycle in which the
backward array loads its starting metrics:

- In slot ``w`` (0 to 7) the BMU reads the samples and a-priori values of
  window ``w`` in descending step order, writes the branch-metric word of each
  step into half ``w mod 2`` of the branch-metric RAM and feeds the same word
  to the backward array. The backward array writes ``beta(t+1)`` at the address
  of step ``t`` into half ``w mod 2`` of the beta RAM, and at the end of the
  window saves ``beta(128w)`` as the boundary metrics of the next pass.
- In slot ``w + 1`` the forward array reads the branch-metric words and betas
  of window ``w`` in ascending order and continues alpha from window
  ``w - 1``. The extrinsic unit computes both extrinsics of every step and
  sends them in natural bit order.

A pass therefore takes 1,161 cycles plus pipeline fill. The fill is at most
39 cycles: sample read and BMU, beta write-to-read turnaround, extrinsic
trees and output register, each counted once a pass. A pass takes at most
1,200 cycles from its start to its last extrinsic beat, and the design takes
1,178.

Start rules:

- A block's first pass starts when the block's last sample word is written,
  the BMU has been released by the previous pass, and no configuration load
  is pending.
- Passes 2 to 4 start when the previous pass's last extrinsic beat has been
  accepted at the port and their first a-priori beat has been written. The
  LDPC decoder needs the last extrinsic before it can send any a-priori value
  of the next pass, so an earlier start would only hold the arrays in a stall
  that the decoder cannot end.

The a-priori port carries the values in the order that the BMU uses them:
windows ascending, steps descending inside each window. At 50 Mbit/s a block
arrives every 4,915 cycles. Four passes of at most 1,200 cycles leave 115
cycles for the LDPC decoder's three turnarounds, so you must keep the
decoder's turnaround, from the last extrinsic beat to the first a-priori beat
of the next pass, within 38 cycles.

Stall
~~~~~

A full extrinsic output buffer or a missing a-priori beat stops the pass with
one registered stall. The extrinsic port register and its skid buffer run on
the ungated clock and take ``ext_ready`` directly, so a beat is neither lost
nor sent twice. The BMU, both ACS arrays and the extrinsic trees are held by
the registered stall through one clock gate per unit, so that their lag stays
fixed. Each streaming macro's ``MEN`` is gated by the same stall, so no read
is issued while its capture register is held.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - contents
     - addressing
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - SMP0 to SMP3
     - samples of two blocks; buffer ``k`` is SMP(2k) and SMP(2k+1)
     - word ``t`` (step ``t``) in macro ``2k + t[9]``, row ``t[8:0]``; bits
       [31:0] hold bit ``2t``, bits [63:32] bit ``2t+1``
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - AP0, AP1
     - a-priori ring of one pass (512 beats) and the boundary metrics
     - beat ``i`` of a pass in macro ``i[6]`` (window parity), row
       ``{i[8:7], i[5:0]}``; boundary ``w`` (1 to 7) in macro ``w mod 2``,
       rows ``256 + 8w`` to ``256 + 8w + 4``
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - BM0 to BM3
     - branch-metric words of two windows (128 bits)
     - step ``t`` of window ``w`` at row ``128 (w mod 2) + p``, where ``p`` is
       ``t[6:0]`` when ``w[1]`` is 0 and ``127 - t[6:0]`` when it is 1
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - B0 to B4
     - ``beta(t+1)`` of two windows (16 x ``SM_W`` bits)
     - as the branch-metric words

Each half of the two-port RAMs is written with window ``w + 2`` while window
``w`` is still being read during the forward lag. Because the address
direction alternates from one use of a half to the next, the writer follows
the reader through the same rows, 128 cycles minus the lag behind it, so no
cycle reads and writes one row. The two-port macros have no collision logic.

Branch-metric word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [6i+5 : 6i], i = 0 to 7
     - ``A1(l, a0, a1)``, index ``i = 4l + 2a0 + a1``, signed
   * - [6i+53 : 6i+48], i = 0 to 7
     - ``A2(l, a0, a1)``, signed
   * - [101:96]
     - ``La0``
   * - [107:102]
     - ``La1``
   * - [127:108]
     - zero

The beta word holds ``beta(t+1, s)`` at bits ``[SM_W(s+1)-1 : SM_W s]``; the
bits above ``16 SM_W`` are zero. A boundary is stored as five 32-bit words,
the low word first.

The slow-corner clock-to-output of the macros is 6.42 ns (512x64), 6.39 ns
(512x32) and 5.25 ns (256x32) against the 8.333 ns period, so every ``DOUT``
goes straight into a capture register at the macro, with no logic in between.
The macro clock pins are clocked about 0.8 ns ahead of the registers around
them. That covers most of the input hold time (1.05 ns on ``DIN`` and ``BM``,
0.85 ns on ``ADDR`` and the enables at the slow corner) and adds to the read
margin. Delay cells at the macro pins mend the rest. ``A_DLY`` and ``B_DLY``
are tied to 1.

Clocks, resets and crossings
----------------------------

``det_clk`` feeds the always-on sequencer, the ``det_clk`` side of the
crossings and the switched-domain clock gate in ``u_aon``, whose output is
the root of the switched tree. ``hclk`` feeds only the bus registers and the
``hclk`` side of the crossings. Commands cross from ``hclk`` as
request/acknowledge handshakes. Single status bits cross through two-flop
synchronisers. The power state, the block counters, the memory BIST result
and the events cross together through one repeating handshake, about every
16 ``det_clk`` cycles, and each event is held until it has been sent, so none
is lost. ``pwr_good`` is synchronised
in ``det_clk``.

The configuration has a ``det_clk`` shadow copy, which only ``det_rst_n``
resets. It is loaded from the bus registers:

- after a configuration write, at the next block boundary (before a block's
  first pass starts), or at once when the switched domain is not on;
- after ``det_rst_n``, before any command is accepted.

``hresetn`` never loads it. The bus side answers a configuration write with
an error while a load is pending, so the registers are stable during a load.

A reset of one domain leaves the other running:

- ``det_rst_n`` returns the sequencer to its reset state (domain off, clamps
  on, switched reset held, ``pwr_en`` low) and the shadow to its defaults.
  A block in progress is lost. The bus side then reads the power state as off,
  and the shadow is reloaded from the bus registers before a command is
  accepted.
- ``hresetn`` returns the bus registers to their defaults and sends no command.
  The detector and its sequencer keep their state and the shadow keeps its
  values. Status registers show the real state. After ``hresetn`` you must
  rewrite the configuration registers, because they read their defaults
  while the detector still runs with the old values.

``hreadyout`` stays high in reset. No valid/ready port accepts a transfer
while the logic behind it is in reset or off.

Power domains
-------------

The always-on domain (``VDD_AON``) holds ``u_aon``: bus registers,
sequencer, crossings, clamps and the switched clock gate. Everything else,
the 15 macros included, is in ``u_core`` on ``VDD_SW``, which the board's
load switch cuts. ``VSS`` is shared.

Power-up, on the ``PWR_UP`` command:

#. raise ``pwr_en``;
#. wait until the synchronised ``pwr_good`` has been high for ``GOOD_COUNT``
   cycles;
#. start the switched clock, with the switched reset still held;
#. release the switched reset on the fourth clock edge;
#. one cycle later, open the clamps;
#. one cycle later, enable the ports (``port_en``).

The switched reset is already asserted when the rail comes up, so it has no
falling edge. In silicon the held reset clears the switched flops, but in an
event-driven simulation a flop with an asynchronous reset acts only on an
edge. The four clock edges with the reset held make the simulation agree.

The ingress units keep their ready low and ignore their valid inputs until
``port_en`` is high, so a beat that a sender holds valid across power-up is
taken exactly once, after the clamps have opened. After a reset the
a-priori ingress discards beats until one with ``apr_first`` set.

Power-down, on the ``PWR_DOWN`` command:

#. drop ``port_en``, so that no new block is taken;
#. let the running pass end at its next slot boundary, or wait at most
   ``DRAIN_COUNT`` cycles if it is stalled; a block in progress is flagged as
   dropped and gets no ``ext_last``;
#. close the clamps, stop the switched clock, assert the switched reset and
   drop ``pwr_en``.

A fall of the synchronised ``pwr_good`` while the domain is on takes the
last step at once and flags a block in progress as dropped.

The clamps are AND gates (kit cells behind ``iso_clamp``) on every output of
``u_core``. While off they hold every block output and every internal status
signal at 0.

Test
----

Ten scan chains stay inside one domain and one clock: eight in ``u_core`` on
``det_clk``, one in ``u_aon`` on ``det_clk`` and one on ``hclk``.
``test_mode`` bypasses the sequencer's switched reset and clock gate, forces
the clamp enable off (clamp enable = isolation and not ``test_mode``) and
holds ``pwr_en`` high, so that shifting through the sequencer's flops can
neither close the clamps nor cut the rail. The clock gates of ``u_core`` are
opened by ``scan_en``.

The memory BIST controller runs March C- on all 15 macros in parallel
through their BIST ports, started with the ``MBIST`` command while the
domain is on and no block is held. Each macro has its own comparator beside
it, and its fail bit is reported in ``MBIST_RESULT``.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - domain
     - job
   * - sample ingress
     - ``smp_ingress``
     - SW
     - skid buffer, header beat, packs two bits into a 64-bit word, writes
       the free block buffer
   * - a-priori ingress
     - ``apr_ingress``
     - SW
     - skid buffer, writes the a-priori ring
   * - branch metrics
     - ``bm_unit``, ``cross_unit``
     - SW
     - correlations, branch components, branch-metric word; pipelined; the
       cross-term table of each block from its header
   * - add-compare-select
     - ``acs_array`` (x2), ``acs_node``
     - SW
     - 16 states, radix 4, one step per cycle, modulo metrics
   * - extrinsic output
     - ``ext_unit``, ``ext_port``
     - SW
     - 64 branch sums, four 32-input max trees, subtraction, saturation;
       port register and skid buffer on the ungated clock
   * - pass control
     - ``pass_ctrl``
     - SW
     - slots, windows, passes, block buffers, RAM addressing, boundary
       metrics, stall
   * - memory BIST
     - ``mbist_ctrl``, ``mbist_cmp``
     - SW
     - March C- through the BIST ports, one comparator per macro
   * - memory wrappers
     - ``sram_sp512x64``, ``sram_sp512x32``, ``sram_tp256x32``
     - SW
     - one wrapper per macro type, ``*_DLY`` tied to 1, BIST ports passed
   * - bus and registers
     - ``ahb_regs``
     - AON
     - AHB-Lite slave, registers, interrupt
   * - power sequencer
     - ``pwr_seq``
     - AON
     - load switch, clamps, switched clock gate and reset, configuration
       shadow
   * - crossings
     - ``sync_2ff``, ``handshake_sync``, ``reset_sync``
     - AON
     - every ``hclk``/``det_clk`` crossing and ``pwr_good``
   * - clamps, clock gates
     - ``iso_clamp``, ``clock_gate``
     - AON and SW
     - kit cells behind wrappers

Floorplan
---------

The outline is a wide rectangle of about 4:1, with the demodulator front end
to the north, the LDPC decoder to the south, and the bus and power control to
the west. Signals route on Metal1 to Metal5. The macros block Metal1 to
Metal4 and Metal5 runs horizontally, so no signal crosses a macro row north
to south. It must use a channel between macros or a row's open end, and that
decides the plan:

.. code-block:: text

    north edge: smp_* pins above the centre channel
   +--------+---------------------- always-on strip ----------------------+
   | AON    | SMP0   SMP1  |ch|  SMP2   SMP3   AP1        (pins south)    |
   | column |              band A: sample ingress and capture            |
   | bus    |  open  AP0   BM0   BM1 |ch| BM2   BM3     (pins south)   open |
   | regs   |       band B: BMU, arrays, extrinsic unit, pass control     |
   | seq    | B0   B1   |gap|   B2   B3   B4              (pins north)    |
   +--------+---------------------- always-on strip ----------------------+
    west edge: clocks, resets, AHB, irq, pwr_*, scan    south edge: apr_*, ext_* in the gap

The core size follows from the synthesised netlist. Its cells and the
macros (1.63 mm2) cover 52% of the core, and the width is four times the
height:

.. code-block:: text

   core area = (cell area + macro area) / 0.52
   height    = sqrt(core area / 4),   width = 4 x height

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - logic cell area
     - 0.989 mm2 (71,695 cells at ``SM_W`` = 9)
     - synthesis of run record 7
   * - core
     - 4,494 x 1,126 um (aspect 3.99)
     - floorplan of run record 7
   * - utilisation
     - 57% after placement
     - run record 7
   * - centre channels
     - 100 um in the north row, 60 um in the middle row, 100 um south pin gap
     - floorplan settings
   * - other macro channels
     - 40 um, with soft blockages at their mouths
     - floorplan settings
   * - always-on frame
     - a west column drawn at 16% utilisation (about 185 um) and strips two
       rows high along the north and south edges; always-on cells padded by
       two sites on each side
     - floorplan settings, run record 9
   * - middle row offset
     - the middle row starts 400 um east of the column
     - floorplan settings, run record 8

The north and middle rows face their pins south, and the south row faces
its pins north (``MX``), all toward band B. About 210 nets of the sample word
and its control reach the BMU through the middle row's centre channel. The
sample pins sit above the north row's centre channel, and the a-priori and
extrinsic pins in the south row's gap, under the extrinsic unit. The bus,
power, clock, reset and scan pins gather at the middle of the west edge, so
that the always-on logic behind them stays together in its column.

The middle row faces the west ports, so it starts 400 um in from the column
and leaves an opening for the wires between the column and the core. With
the row flush against the column, these wires crossed over AP0 and the
global route overflowed there. The column's cells gather at the ports, so
they are padded and the column is drawn wide, to keep its own wiring
routable.

Clock tree
~~~~~~~~~~

``det_clk`` enters on the west edge. The switched tree hangs behind the
always-on clock gate, and the five unit clock gates in ``u_core`` hang behind
it in turn. The tree builder balances every branch under ``det_clk``, so the
always-on registers, the ungated switched registers and the gated ones reach
the same mean arrival. Leaves are clusters of at most eight sinks, the kit's
fanout limit, and a small tree that the builder leaves with wider leaves (the
two ``hclk`` leaves of 16) is split behind one more buffer level.

The tree is an H-tree over the whole core, not the trunk along band B that
the first plan named. Its insertion delay is large (about 6.2 ns at the slow
corner), because the gated branch of the BMU pipeline is 17 levels deep and
the builder delays the shallower branches to match. Setup and hold are met
with it after repair, and the derates apply only to the part of the path
after the common point.

The macro clock pins are clocked about 0.8 ns ahead of the registers around
them at the slow corner, to cover input hold (see Memories). The main tree
is built without them. Their own tree, ``macro_clk``, is fed from the
switched clock through delay cells, added one at a time until the mean lead
over the capture registers is within the target. Port registers on all
three edges must stay within 500 ps of the mean arrival, because the port
budgets count from it.

Power grid
~~~~~~~~~~

Each domain has its own Metal1 rails and its own straps on Metal5,
TopMetal1 and TopMetal2. ``VSS`` is shared and joined in metal. The macros'
supply pins on Metal4 are crossed by Metal5 straps. Each of the three nets
is fed from four TopMetal2 taps. Every buffer that the flow adds on an
always-on net is placed in the always-on region.

Partitions
----------

The top, ``falcon_siso``, has exactly two instances, ``u_aon`` and
``u_core``. Placement regions, the UPF and the power-aware simulation find
the domains by these names. The top's inputs go straight to the unit that
reads them. Every output of ``u_core`` passes through a clamp in ``u_aon``,
including those that go on to a top port.

.. list-table:: ``u_core`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - switched clock, from the always-on clock gate
   * - ``rst_n``
     - in
     - 1
     - switched reset, asynchronous assertion, released on ``det_clk``
   * - ``port_en``
     - in
     - 1
     - the ingress units may raise ready
   * - ``drain_req``
     - in
     - 1
     - end the running pass at its next slot boundary and take no new pass
   * - ``cfg_bm_shift``
     - in
     - 4
     - ``BM_SHIFT`` from the configuration copy
   * - ``cfg_upd_req``
     - in
     - 1
     - a configuration load waits for a block boundary
   * - ``mbist_start``
     - in
     - 1
     - one-cycle pulse that starts March C-
   * - ``smp_*``, ``apr_*`` inputs, ``ext_ready``
     - in
     -
     - from the top ports
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     -
     - from the top ports
   * - ``smp_ready``, ``apr_ready``, ``ext_valid``, ``ext_first``, ``ext_last``, ``ext_data[11:0]``
     - out
     -
     - to the top ports through clamps
   * - ``scan_out[7:0]``
     - out
     - 8
     - to the top ports through clamps
   * - ``core_busy``
     - out
     - 1
     - a block is held in a buffer or a pass is running
   * - ``core_drained``
     - out
     - 1
     - ``drain_req`` is high and no pass is running
   * - ``blk_done``
     - out
     - 1
     - one-cycle pulse when a block's last extrinsic beat is accepted
   * - ``frame_err``
     - out
     - 1
     - one-cycle pulse on a sample framing error
   * - ``cfg_upd_gnt``
     - out
     - 1
     - answers ``cfg_upd_req`` at a block boundary, and no first pass starts
       while both are high
   * - ``mbist_busy``, ``mbist_done``
     - out
     - 1 each
     - March C- running; one-cycle pulse at its end
   * - ``mbist_fail``
     - out
     - 15
     - fail bit per macro, held until the next start

All of these are on ``det_clk``. While the domain is off the clamps read 0 on
every output, so ``u_aon`` never waits on ``cfg_upd_gnt`` or
``core_drained`` unless the domain is on.
