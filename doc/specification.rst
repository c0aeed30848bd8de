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

The ports and registers are specified in the interface document.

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
no bias against ``A``. The rounding term is 0 when ``BM_SHIFT`` is 0.
``BM_SHIFT`` is the configuration field of the same name (default 11), and
the integration notes' Front end section gives its setting for each estimate
magnitude. A start state with ``q = 1`` is the same path turned by 180
degrees, so its component is ``-A``. The bound ``M`` follows from ``SM_W`` (see Metric width): 5 at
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

From release 1.2 the configuration field ``EXT_CLIP`` can clip the value
that leaves the block. The LLR sent for bit ``j`` is

.. code-block:: text

   Lout(j) = clamp(Le(j), -8, 7)     while EXT_CLIP = 1
   Lout(j) = Le(j)                   while EXT_CLIP = 0

The clip acts on both LLRs of every step in all four passes, and on the
output alone, so the metrics and every value inside the block stay as above.
Max-log passes overstate the reliability of their extrinsics, and the
iterations of an outer decoder can lock onto a wrong decision that arrives
with a large magnitude. Software can therefore clip the extrinsics. The
default of 0 keeps release 1.1's output bit for bit. The interface's
Configuration section states which blocks a setting applies to.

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
1,200 cycles from its start to its last extrinsic beat.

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

Extrinsic clip
~~~~~~~~~~~~~~

From release 1.2 the clip sits between the extrinsic unit's output register
and the port unit, ahead of its skid buffer and port register. A beat that
already waits in the port unit is therefore not clipped again, and the port
register's clock-to-output is unchanged. The clip's select is a per-block
copy of the shadow's ``EXT_CLIP`` in the pass controller. The copy is taken
when the block's first beat enters the last stage of the extrinsic
pipeline, one cycle before that beat is pushed into the port unit. The
shadow cannot load from a block's first pass until the BMU has finished its
fourth pass (see Clocks, resets and crossings), so all four passes take the
value that the shadow held when the first pass began. A load during the
fourth pass, while window 7's 128 beats still leave, does not change those
beats.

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

Each handshake holds its data in a register on the source side from the
request until the acknowledge returns. No reset reaches the request, the
acknowledge or their synchronisers, so a reset of the source domain leaves
a transfer in flight to complete with the data that was written. While the
destination domain is in reset it takes nothing. A transfer that it has not
taken, whether raised before the reset or during it, is taken after the
release, and one taken just before the reset is not taken again. Every
transfer is therefore taken exactly once, whichever one side is reset and
whenever. The ``hclk`` side holds the status handshake through a two-flop
copy of ``hresetn``, because the acknowledge needs a synchronous level.
Whenever both resets are asserted at once, as at power-up, each acknowledge
is set, so a transfer not yet taken is dropped and the source side clears
itself through it. The events that the sequencer has not
yet sent are kept through ``det_rst_n`` and cleared only while both resets
are asserted.

The bus side keeps its copy of the status transfer, which clears only at
power-up with both resets asserted, and the level synchronisers have no
reset, so ``hresetn`` alone leaves ``STATUS``,
``BLOCK_COUNT`` and ``MBIST_RESULT`` at the detector's state. A
synchroniser of the detector reset on ``hclk`` masks that copy to the reset
state from ``det_rst_n`` until a status transfer arrives after the shadow
has been reloaded.

``det_rst_n`` is caught at once by a flop with an asynchronous clear and
carried to the ``det_clk`` registers by two more flops, so it takes effect
at the second ``det_clk`` edge and every ``det_clk`` output, the streaming
ports included, changes only on an edge. The release takes three edges.

The configuration has a ``det_clk`` shadow copy, which only ``det_rst_n``
resets. It holds ``BM_SHIFT``, ``GOOD_COUNT`` and ``DRAIN_COUNT`` in 36 bits,
and from release 1.2 also ``EXT_CLIP`` in a 37th bit, which resets to 0. It
is loaded from the bus registers:

- after a configuration write, at the next block boundary (before a block's
  first pass starts), or at once when the switched domain is not on;
- after ``det_rst_n``, before any command is accepted.

``hresetn`` never loads it, and a load that has started when ``hresetn`` is
asserted completes with the written value. The bus side answers a configuration write with
an error while a load is pending, so the registers are stable during a load.

The always-on unit counts detector resets in two bits of Gray code, which clear
only while both resets are asserted. The count crosses to ``hclk`` through a
two-flop synchroniser, and each load carries the count that the bus side saw
when it started the load. The sequencer takes a load as the reload after
``det_rst_n`` only if it carries the current count. A load started before the
latest detector reset, which the handshake still delivers after the release,
updates the shadow but leaves it invalid, so the bus side loads the registers
again. After ``det_rst_n`` the shadow therefore always ends with the bus
registers' values, also when an earlier ``hresetn`` has returned the
registers to their defaults while a load was in flight.

A load at a block boundary takes place only while no block is open and the
BMU is idle. A block is open from the start of its first pass to the start
of its fourth, and the BMU stays busy until the fourth pass's last window has
passed through it. The shadow can therefore load while that window's
extrinsics still leave the block.

A reset of one domain leaves the other running:

- ``det_rst_n`` returns the sequencer to its reset state (domain off, clamps
  on, switched reset held, ``pwr_en`` low) and the shadow to its defaults.
  From release 1.2 it also clears the per-block copy of ``EXT_CLIP``.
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

Port budgets
------------

Every port budget is counted from the mean arrival of the port's clock at
the block's port registers, and every port register must lie within 500 ps
of that mean. Inputs are driven by an ``sg13g2_buf_4`` and outputs drive
15 fF. The table gives the budget outside the block and what it leaves
inside, which is the period less the outside budget and the setup
uncertainty. The 5% derate, the register's own offset from the mean and its
setup or clock-to-output come out of what is left.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside, in / out (ns)
     - inside, in / out (ns)
   * - samples
     - ``smp_valid``, ``smp_head``, ``smp_data`` / ``smp_ready``
     - ``det_clk``
     - 3.3 / 3.3
     - 8.333 - 3.3 - 0.25 = 4.78 / 4.78
   * - a-priori
     - ``apr_valid``, ``apr_first``, ``apr_data`` / ``apr_ready``
     - ``det_clk``
     - 4.2 / 3.8
     - 8.333 - 4.2 - 0.25 = 3.88 / 8.333 - 3.8 - 0.25 = 4.28
   * - extrinsics
     - ``ext_ready`` / ``ext_valid``, ``ext_first``, ``ext_last``,
       ``ext_data``
     - ``det_clk``
     - 4.2 / 3.8
     - 3.88 / 4.28
   * - load switch
     - ``pwr_en``
     - ``det_clk``
     - output 3.8
     - 4.28
   * - AHB-Lite
     - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready`` / ``hreadyout``, ``hresp``, ``hrdata``,
       ``irq``
     - ``hclk``
     - 6.0 / 6.7
     - 13.333 - 6.0 - 0.4 = 6.93 / 13.333 - 6.7 - 0.4 = 6.23
   * - scan, chains 0 to 8
     - ``scan_in[8:0]`` / ``scan_out[8:0]``
     - ``det_clk``
     - 40% of the period, 3.33 / 3.33 (16 / 16 in shift)
     - 4.75 / 4.75 (23.6 / 23.6 in shift)
   * - scan, chain 9
     - ``scan_in[9]`` / ``scan_out[9]``
     - ``hclk``
     - 5.33 / 5.33 (16 / 16 in shift)
     - 7.60 / 7.60 (23.6 / 23.6 in shift)

Every input has a minimum delay of 0, so the path from a port to its
register must be longer than the register's hold time plus the 50 ps hold
uncertainty, counted from the mean arrival.

The streaming budgets leave the inside too little for logic, so every
streaming port is registered: a port buffer and a register right behind each
input, and a register (through its clamp, for switched outputs) and a port
buffer in front of each output. The wires are set by the floorplan. The
sample pins lie 215.46 um above the north row's south edge
(1,141.56 - 926.10 um), so their wires run at least that far down the
channel to band A. The a-priori
and extrinsic pins lie under the south row's gap, at least 159.65 um below
band B. The bus ports reach the registers across the 166.56 um column.

The bus clock's routed paths ran far longer than placement estimated,
through the column's detours (run 12: ``hrdata`` +0.77 ns after the tree,
-1.20 ns on the global routes, -2.57 ns extracted). Placement and the tree
stage therefore repair ``hclk`` setup with 1.5 ns of uncertainty over the
constraints' 0.4 ns, and take it off again before each report, so that every
reported figure keeps the constraints' own budget.

``det_rst_n``, ``pwr_good``, ``hresetn`` into the ``det_clk`` synchroniser
of the event flags, and every crossing between the two clocks have a delay
limit of 8 ns, under one ``det_clk`` period, in place of a clocked check. Data held in a handshake then settles before its request is seen on
the other side.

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
taken exactly once, after the clamps have opened. Their ready falls in the
cycle that ``port_en`` falls. After a reset the a-priori ingress takes and
discards beats until the next block's first extrinsic beat has been
accepted (see the interface's A-priori values section).

Power-down, on the ``PWR_DOWN`` command:

#. drop ``port_en``, so that no new block is taken;
#. let the running pass end at its next slot boundary or when
   ``DRAIN_COUNT`` cycles have passed since the command, whichever comes
   first; a block in progress is flagged as dropped and gets no
   ``ext_last``;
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
opened by ``scan_en``. No chain ends on a synchroniser's first stage, and
each always-on chain ends on a flop with an asynchronous reset, so that
``scan_out[9:8]`` are known from the first cycles of either reset.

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
       port register and skid buffer on the ungated clock, and from release
       1.2 the ``EXT_CLIP`` clip ahead of the port unit
   * - pass control
     - ``pass_ctrl``
     - SW
     - slots, windows, passes, block buffers, RAM addressing, boundary
       metrics, stall, and from release 1.2 the per-block ``EXT_CLIP`` copy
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

    north edge: smp_* pins over the channel between SMP1 and SMP2
   +--------+------------------------ always-on strip ------------------------+
   | AON    | SMP0  SMP1 |ch| SMP2  SMP3  AP1          (pins south)      open |
   | column |           band A: sample ingress and capture                    |
   | bus    |  open  AP0 | BM0 | BM1 |ch| BM2 | BM3    (pins south)      open |
   | regs   |     band B: BMU, arrays, extrinsic unit, pass control           |
   | seq    | B0  B1 |gap| B2  B3  B4                   (pins north)     open |
   +--------+------------------------ always-on strip ------------------------+
    west edge: clocks, resets, AHB-Lite, irq, pwr_*, scan
    south edge: apr_*, ext_* over the gap between B1 and B2

Every number in this section follows from the settings in
``flow/common.tcl`` and the netlist, and the floorplan stage prints the
results.

Outline
~~~~~~~

The core was sized from the synthesised netlist at 52% utilisation of its
cells and macros, four times as wide as it is high, and then fixed in
numbers at RTL freeze, so that a change of synthesis cannot move it. The
cells of run 13's netlist covered 0.999 mm2 (73,040 cells) and the 15
macros cover 1.626 mm2:

.. code-block:: text

   core area = (0.999 + 1.626) mm2 / 0.52          = 5.049 mm2
   width     = sqrt(4 x 5.049 mm2)                  = 4,494.0 um
             -> whole sites of 0.48 um              = 4,494.24 um (9,363 sites)
   height    = 5.049 mm2 / 4,494.24 um              = 1,123.4 um = 297.2 rows of 3.78 um
             -> an even number of rows              = 298 rows = 1,126.44 um
   die       = core + 10.08 um a side in x and 7.56 um a side in y
             = 4,514.40 x 1,141.56 um               = 5,153,458 um2

The even row count makes both always-on strips end on a ground rail. The
core's aspect is 3.99, and the die stays 6,542 um2 under the specification's
die-area goal of 5,160,000 um2. Run 16's synthesis keeps register arrays by
word and gives 0.991 mm2 in 72,137 cells, which starts the same core at
51.7%. Scan, tie cells, port buffers and repair add about five points by the
end of placement, and the floorplan check holds placed utilisation between
50% and 62%. Run 13 ended routing at 59%.

.. list-table:: Macros
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (mm2)
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - 784.48 x 191.34
     - 0.600
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2
     - 416.64 x 191.34
     - 0.159
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 9
     - 702.83 x 136.97
     - 0.866
   * - total
     - 15
     -
     - 1.626

Macro rows and channels
~~~~~~~~~~~~~~~~~~~~~~~

The macros stand in three rows. Each row is placed west to east from the
switched region's west edge, 2.88 um east of the always-on column
(x = 205.92 um), after the row's west gap. Every IHP macro has its pins on its
south edge in ``R0``. The north and middle rows keep ``R0``, and the south
row is mirrored (``MX``), so that every row faces its pins toward band B or
band A.

The rows' places follow from the strips and the macros' heights. The switched rows
run from y = 15.12 to 1,126.44 um, and 7.56 um (two rows) is kept between
each outer macro row and its strip:

.. code-block:: text

   south row   y = 15.12 + 7.56                                  = 22.68 um
   north row   y = 1,126.44 - 7.56 - 191.34 = 927.54, on a row   = 926.10 um
   free height   = 926.10 - 22.68 - 136.97 - 191.34              = 575.11 um
   middle row  y = 926.10 - 0.25 x 575.11 - 191.34 = 590.98, on a row = 589.68 um

Band A, between the middle and north rows, is therefore 145.08 um high over
AP0 and 199.45 um over the BM macros. Band B, between the south and middle
rows, is 430.03 um high, because it holds the arrays, the BMU and the
extrinsic unit.

.. list-table::
   :header-rows: 1

   * - row
     - y (um)
     - macros, west to east
     - orientation
     - west gap, then channels after each macro (um)
     - east end (um)
   * - north
     - 926.10
     - SMP0, SMP1, SMP2, SMP3, AP1
     - ``R0``, pins south
     - 40, then 40, 100, 40, 40
     - 4,021.44
   * - middle
     - 589.68
     - AP0, BM0, BM1, BM2, BM3
     - ``R0``, pins south
     - 300, then 100, 100, 140, 100
     - 4,174.67
   * - south
     - 22.68
     - B0, B1, B2, B3, B4
     - ``MX``, pins north
     - 40, then 40, 100, 40, 40
     - 3,981.23

A channel is at least 40 um, wider where a bus or the ports pass:

- The north row's 100 um channel after SMP1 (x = 1,855.78 to 1,955.78 um)
  holds the 35 sample pins and carries their wires down to band A.
- The south row's 100 um gap after B1 (x = 1,692.19 to 1,792.19 um) holds
  the 43 a-priori and extrinsic pins, under the extrinsic unit.
- Every middle-row channel is 100 or 140 um. The wires between bands A and B
  can cross that row only there or at its ends. Run 15 counted 488 nets
  crossing it, 169 of them from the BMU. Its 440 um of channels hold about
  917 vertical tracks of 0.48 um on each of Metal2 and Metal4. With 40 um
  channels, run 9's global route left about 1,600 overflow on vertical
  wires across that row.
- The middle row starts 300 um east of the switched region's west edge,
  because it faces the west ports. With the row near the column, the bus and control wires between
  the column and the core crossed over AP0, where the global route
  overflowed (run 8).

The rows end 483, 330 and 523 um short of the core's east edge (run 40's
floorplan log), which
leaves each row an open end. A channel has no cell rows, the rows are cut
4 um around every macro, and soft blockages 15.12 um deep keep the placer
out of the channel mouths. Rows between an outer macro row and its strip
are removed too.

Always-on region and fences
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The always-on region is a frame on three sides, one exclusive region of
three boxes:

- a west column over the whole core height, x = 10.08 to 203.04 um;
- a south strip of two rows, y = 7.56 to 15.12 um, over the whole width;
- a north strip of two rows, y = 1,126.44 to 1,134.00 um, over the whole
  width.

The column is drawn at 16% utilisation of its rows, and at least 40 um wide.
With the always-on cells of run 40's netlist (its floorplan log):

.. code-block:: text

   width = 34,227 um2 / 0.16 / (1,126.44 - 2 x 7.56) um = 192.5 um
         -> whole sites                                = 192.96 um (402 sites)

The bus registers and crossings gather at the west ports. Drawn at 35%,
the column's wiring overflowed (run 8), so from run 9 on it is drawn at 16%
and its cells are padded by two sites on each side. A gap of
2.88 um (six sites) without rows lies between the column and the switched
rows, x = 203.04 to 205.92 um. It keeps the two domains' Metal1 rails
apart, and their n-wells: the kit's cells draw their n-well 0.24 to
0.30 um past their sides, and n-wells on different supplies need 1.8 um
of p-well between them (the kit's rule NW.b1), so the gap leaves at least
2.28 um.

The always-on group holds every cell of ``u_aon`` and every cell of the top
that drives an always-on cell or an output port. It is found again after
every repair, so a buffer that the flow adds on an always-on net or at an
output is placed in the region, and each cell is then tied to its domain's
rails. The switched cells have no fence of their own, and the exclusive
region keeps them out of the frame. Fill, antenna and tap cells take the
rail of the place where they land.

Global placement sees the column alone as the always-on region. The placer
spreads a region's cells over the region's bounding box, which for the whole
frame is the whole core, and legalisation then packed run 13's column cells
at 80 to 130% of its rows between y = 450 and 800 um, where the global route
overflowed. The cells on a net to a north or south port stay free during
global placement. The strips are put back and the group is found again
before legalisation, which moves those cells into their strip. With the
column alone, the global route of run 15's trial placement had no overflow,
against 129 on run 13's placement.

Placement
~~~~~~~~~

- Each macro's read capture registers are held 12 um outside its ``DOUT``
  pins through global placement and released for legalisation, because the
  slow read leaves time only for a short wire (608 registers, run 7).
- The BIST data net drives 608 macro pins across the die. Before global
  placement it is built as a buffer tree: its loads in groups of at most
  eight, by 300 um bands of y and then by x, each group behind an
  ``sg13g2_buf_4`` at its centre, level by level until the driver has eight
  loads or fewer. Left to the placer's repair it became a chain of 28 single
  buffers, about 10 ns long on placement's estimate, and the tree had 89
  buffers in three levels (both in run 15's trials).
- After the scan chains are stitched, an ``sg13g2_buf_4`` goes between every
  port that switches and the logic (run 13 had 68 ports wired straight to
  logic). See Port buffers below.
- The global placer runs timing-driven at a target density of 60% and stops
  at 10% overflow.

Port buffers
~~~~~~~~~~~~

Each port buffer is moved to its pin and legalised into the always-on
fence there, and its port net is kept out of every repair, so that no hold
cell can go between the port and its buffer. The buffer itself may still be
sized, and later legalisation moves it only as far as a larger size needs. Every edge
of the core belongs to the always-on domain (the west column and the north
and south strips), so a buffer on the switched logic's input sits on
``VDD_AON`` and drives into the switched domain. Left to the placer, run 21's
port buffers stood 240 to 340 um inside the core, and the hold cells that
later went on the port nets up to 670 um away, so that long Metal4 port
wires broke the antenna rule on ``smp_data[2]``. In run 22 the farthest
port buffer is 41.5 um from its pin (Manhattan), most of it the depth of
the strip.

Spare cells
~~~~~~~~~~~

A functional change after the base layers are fixed must be made on the
metal layers alone, so placement adds groups of spare cells once global
placement has put the units in their places. Each group holds the cells
below, and its own tie cells.

.. list-table:: One spare group
   :header-rows: 1

   * - cells
     - count
     - use
   * - ``sg13g2_inv_1``, ``sg13g2_buf_1``
     - 2, 1
     - polarity and drive
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2, 2
     - enables and address decode
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1, 1
     - qualifiers without an inversion
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1, 1
     - a sign, a compare or an adder bit in the datapath
   * - ``sg13g2_mux2_1``
     - 2
     - a register read-mux bit or a select in the datapath
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1, 1
     - a read-mux bit or a hold term in one cell
   * - ``sg13g2_sdfrbpq_1``
     - 3
     - a register bit with its reset, or a two-stage synchroniser and one
       bit; the design's own scan flop, so that it can join a chain
   * - ``sg13g2_tielo``
     - 6
     - ties, at most eight inputs each (the kit's fanout limit)

The mix follows the two changes that this design is expected to need. A new
register field of four bits in ``u_ahb_regs`` takes four flops, two or three
decode gates, four read-mux bits, and four more flops with their enables
where the field crosses to ``det_clk``. A small change in the extrinsic
path takes a few XOR, AND-OR and mux cells on one LLR of six bits.

Every input of a spare is tied low, so each flop is held in reset with its
clock tied. The outputs are open, no spare is in a scan chain, and each
group sits on its own domain's rail: ``u_core.spare_*`` on ``VDD_SW`` and
``u_aon.spare_*`` on ``VDD_AON``. The gates, the tie cells and the tie nets
are marked ``dont_touch``, so no repair sizes, buffers, removes or uses
them. The flops are left free, because a ``dont_touch`` flop stops the tree
builder, and no repair touches a flop without a timing path. Release 1.2
drew 28 gates and 3 flops from release 1.1's groups (see Releases), and
releases 1.3 and 1.4 use none.

The groups are placed in two passes:

#. 1.2% of the logic cells (buffers, inverters and ties aside), in groups of
   18 logic cells, are shared out among the switched units and the three
   always-on boxes by their logic cells. Every box and every unit of 1% or
   more gets one group at least. A unit's groups go at the medians of
   equal slices of its cells along its longer side.
#. While a register is farther than 180 um from every group of its own
   domain, one more group goes at the median of the registers around the
   farthest one. These groups cover the capture registers beside the
   macros and the ports.

.. list-table:: Spare groups in run 40 (release 1.5)
   :header-rows: 1

   * - area
     - domain
     - groups
   * - ``u_bm_unit``
     - switched
     - 16
   * - ``u_ext_unit``
     - switched
     - 9
   * - ``u_fwd_array``, ``u_bwd_array``
     - switched
     - 6, 6
   * - ``u_cross_unit``, ``u_pass_ctrl``, ``u_core``
     - switched
     - 1 each
   * - reach of registers
     - switched
     - 35
   * - column, north strip, south strip
     - always-on
     - 1 each
   * - reach of registers
     - always-on
     - 2
   * - total
     -
     - 80 groups, 1,440 spare logic cells (2.0% of sign-off's
       71,242 logic cells in run 41)

One change can draw on these spares, in both domains: within 200 um of any
register there are at least 15 gates and 3 flops of its own domain, and
within 400 um at least 30 gates and 6 flops (the placement of run 40,
release 1.5, ``spare_cells.txt`` in the build folder, measured from each
group's centre; runs 29 and 35 gave the same figures with 78 and 81
groups).
The integration notes list every group with its place.

Clock tree
~~~~~~~~~~

``det_clk`` enters on the west edge. The switched tree hangs behind the
always-on clock gate, and the five unit clock gates of ``u_core`` hang
behind it in turn. The tree builder balances every branch under
``det_clk``, so the always-on registers, the ungated switched registers and
the gated ones reach the same mean arrival. Port registers on all three
edges must stay within 500 ps of that mean, because the port budgets count
from it.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - buffers
     - ``sg13g2_buf_16`` at the root, ``buf_4``, ``buf_8`` and ``buf_16``
       in the tree
     -
   * - leaf clusters
     - at most eight sinks within 60 um
     - the kit's fanout limit
   * - distance between buffers
     - 400 um
     - at 100 um the gated BMU branch was 17 to 18 levels deep. At 400 um it
       is 6 to 7, and the mean register insertion fell from 6.03 to 4.45 ns
       before repair (run 10)
   * - small trees
     - a net over eight clock loads is split behind one more buffer level
     - the builder leaves ``hclk``'s two leaves with 16 loads each
   * - routing
     - Metal3 to Metal5, with the builder's non-default rules
     -

The builder draws an H-tree over the whole core. Setup and hold are repaired
after it, and the derates apply only to the part of a path after the common
point.

Macro clock tree
~~~~~~~~~~~~~~~~

The 24 macro clock pins (one on each single-port macro, two on each
two-port macro) are clocked ahead of the registers around them. They are
taken off the main tree before it is built. In the next session they get a
tree of their own, ``macro_clk``, fed through delay cells from the switched
clock's root, and then a trim buffer on each pin that leads its own
registers by too much.

The lead is about 0.8 ns at the slow corner. It follows from the macros'
read and input hold:

.. list-table::
   :header-rows: 1

   * - quantity (slow corner)
     - value
   * - ``DOUT`` after the macro clock, 512x64 with 5% derate
     - 6.42 x 1.05 = 6.74 ns
   * - left for the wire to the capture register and its setup
     - 8.333 - 0.25 - 6.74 = 1.34 ns, or 2.14 ns with a 0.8 ns lead
   * - ``DIN`` and ``BM`` hold, with 0.05 ns uncertainty
     - 1.05 + 0.05 = 1.10 ns
   * - data delay still needed at those pins with a 0.8 ns lead
     - 1.10 - 0.80 = 0.30 ns, from the launching register, its wire and
       delay cells
   * - ``DIN`` and ``BM`` setup
     - -0.31 to -0.94 ns, which returns part of the lead to the write paths

A larger lead would take more from the paths into the macros, and a smaller
one would need delay cells on most of the macros' data and address pins.

The tree stage sees wires only as placement estimates them, and run 13's
routed macro pins led their registers by about 0.27 ns less than that
estimate (0.658 ns estimated mean, 0.27 to 0.54 ns per macro extracted). The
stage therefore aims at 0.8 + 0.25 = 1.05 ns, each pin against its own
capture registers:

#. Delay steps (``sg13g2_buf_4``, at most 12) go in ahead of the
   macro tree while the smallest pin lead is at least 1.15 ns. A cell that
   takes it under 1.05 ns comes out again.
#. A pin that leads by 1.10 ns or more gets an ``sg13g2_buf_1`` between it
   and its leaf net, one a round, for at most six rounds.

In run 15's trial the pins led by 0.942 to 1.314 ns after the tree and 0.943
to 1.085 ns after 26 trim buffers, with no delay cell. The clock-tree check
holds each routed pin to 0.8 ns within 0.2 ns. Hold repair at the macro pins
mends what is left, with the delay cells that the rest of the flow keeps
out.

Timing views of the flow
~~~~~~~~~~~~~~~~~~~~~~~~

From placement on, the flow times the standard cells with the flow
platform's Liberty (revision 0.1.3), which sign-off reads, rather than the
kit's ``libs.ref`` copy (revision 0.1.4), whose delay tables and pin
capacitances differ. Synthesis still maps against the kit's copy, so the
netlist is the one that fixed the outline. Wires are timed at sign-off's
corners: sign-off extracts with the kit's nominal rules and scales the
capacitance by 1.12 at the slow corner and 0.88 at the fast one (the
``*C_UNIT`` lines of its SPEF files). The flow scales its wire estimates and
every SPEF that it reads alike.

Up to run 18b the flow timed on the kit's Liberty and the nominal
capacitance. Run 18b's final database read -0.16 ns there and -0.35 ns in
sign-off; read again with sign-off's Liberty and scale, it gives -0.350 ns
and -2.52 ns in all, sign-off's own figures, so the flow's repair from run
20 on aims at the slack that sign-off judges.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

The ECO stage runs in two passes. The first times the routed database on
its own extraction, changes the clock and the repair buffers as below, then
buffers weak drivers, sizes, repairs hold and routes again. The second pass
does the same on the first pass's routed result and its extraction, except
that it leaves the tree as the first pass set it and delays the clock of
each capture register that still fails (useful skew). Each change counts
from what the extraction shows, not from a fixed list.

.. list-table::
   :header-rows: 1

   * - change
     - rule
   * - repair-buffer chains
     - three or more single-load ``rebuffer`` cells in a row within 40 um
       come out, and their loads join the chain's input net
   * - always-on branch
     - delay buffers come out of the chain from the ``det_clk`` port until
       its registers arrive within 0.35 ns of the mean of all ``det_clk``
       registers, and none more than 0.4 ns ahead of it
   * - macro clock pins
     - a pin that leads its own capture registers by more than 0.95 ns
       (0.98 ns in the second pass) gets an ``sg13g2_buf_1`` between it and
       its leaf net, and a pin under 0.65 ns loses such a trim
   * - clock sinks
     - the sinks of a leaf net over 170 ps of slew at the slow corner (about
       150 ps at typical) get an ``sg13g2_buf_8`` amid them
   * - port registers
     - a port register over 0.38 ns from the mean of all its clock's
       flip-flops is brought nearer, as described below
   * - weak drivers
     - a single- or double-drive cell on a failing path with over 0.6 ns of
       output slew at slow gets an ``sg13g2_buf_8`` beside it, which takes
       its loads; two rounds a pass
   * - useful skew (second pass)
     - an ``sg13g2_buf_1`` goes between a capture register's clock pin and
       its leaf net, one a register a round for at most six rounds, while
       the register's setup slack is under 0.10 ns and the paths that it
       launches keep at least 0.3 ns; registers on port paths, behind macro
       outputs or in the always-on domain keep their clock

Port registers furthest out are handled first. Each register over 0.45 ns,
with up to seven others over 0.38 ns within 100 um on the same gated branch
and supply, gets a new ``sg13g2_buf_8`` leaf. The leaf is fed from the
clock net of that branch, within 400 um, whose arrival plus about 0.15 ns
lies nearest the mean. A new leaf takes one free load of a net above the
leaves, where moving its registers one by one would take eight. Each other
register over the bound moves to the clock net within 200 um (else 400 um)
of its own branch and supply whose sinks arrive nearest the mean: a leaf, a
net above the leaves, or a new leaf with a free load. Registers on a
clock gate's branch stay on it, so that the gate's enable still applies.

Slew repair in the ECO keeps three tenths of the slew limit, and slew repair
on the global routes two fifths, so that single-drive gates on long nets
are buffered. Capacitance keeps a tenth and a fifth. Hold is repaired with
0.15 ns of margin in each pass. Nets whose pins a pass changes are left out
of the extraction that it reads and are timed on placement's estimate until
the next extraction.

Each pass then checks the antenna rule and repairs it with diodes from the
router, in up to two rounds with a ratio margin of 10% and 20%, and routes
again. A gate that still breaks the rule gets an ``sg13g2_antennanp`` beside
its pin by script, and its net is routed once more. The check counts a
memory input's own wire through the scaled gate areas of the flow's memory
views (see Rules beyond sign-off's deck).

Two short stages follow the passes. The first times the second pass's
routed database on its own extraction, with the incremental global routes
loaded, and works in this order:

#. It sizes up the gates of the paths under +0.20 ns at slow
   (``repair_timing``, sizing only). Gates only grow.
#. It buffers each single- or double-drive gate on a path under +0.15 ns
   whose net's loads see over 0.35 ns of slew at slow, with an
   ``sg13g2_buf_8`` beside the driver that takes the wire, in up to five
   rounds, and then sizes again. The ECO passes judge a weak driver by the
   slew at its own pin, which a long wire's resistance hides.
#. It chains ``sg13g2_buf_1`` trims onto each macro clock pin that still
   leads its capture registers by over 0.97 ns (the clock-tree check's
   measure, the midpoint of the early and late arrivals), as many as bring
   the lead to about 0.90 ns, in up to five rounds. A pin takes no more
   trims than leave 0.05 ns of hold slack at the inputs that it clocks,
   since each trim delays their hold check as much. The macros' timing
   models relate each input to the clock pin of its prefix (``A_DIN`` to
   ``A_CLK``, ``A_BIST_DIN`` to ``A_BIST_CLK``).
#. It moves each port register over 0.42 ns from the mean of all its
   clock's flip-flops to a nearer clock net, by the rule of the ECO passes,
   but adds no leaf, because no hold repair follows.
#. It swaps each x1 flop that launches a ``det_clk`` path under +0.05 ns
   for the x2 flop of the same function.
#. It delays the clock of each switched capture register under +0.35 ns
   by one ``sg13g2_buf_1`` between its clock pin and its leaf net, or two
   under +0.25 ns, where the paths that it launches keep 0.3 ns and its
   data input keeps 0.15 ns of hold at both corners beyond 0.10 ns a trim.
   Port registers, the macros' capture registers and the always-on
   registers keep their clock. The stage's new nets are timed on the
   placement estimate, which reads better than their extraction, while a
   trim beside its register is estimated well.
#. It legalises the new and changed cells with every other cell held in
   place, and routes the touched nets again.

A third pass of the ECO stage does not serve here, because it trims the
macro clock pins again and moves the misses elsewhere. The second stage
extracts the result and routes again each net whose extracted resistors
leave a pin apart. The detailed router can join two wires of a net through
the shape of a pin, which LVS reads as one net and the extraction as two,
so the timer and sign-off would otherwise see partial parasitics.

Power grid
~~~~~~~~~~

Each domain has its own Metal1 rails on its own rows and its own straps on
TopMetal1 and TopMetal2. ``VSS`` is shared and joined in metal. Each of the
three nets is fed from four TopMetal2 taps.

.. list-table::
   :header-rows: 1

   * - grid
     - layer
     - nets
     - width / spacing / pitch (um)
     - where
   * - both
     - Metal1
     - the domain's supply and ``VSS``
     - 0.44 rails
     - every row, along the cells' supply pins
   * - switched
     - TopMetal1
     - ``VDD_SW``, ``VSS``
     - 2.2 / 2.0 / 75.6
     - vertical pairs across the core, joined to the rails by via stacks
   * - switched
     - TopMetal2
     - ``VDD_SW``, ``VSS``
     - 10.0 / 5.0 / 75.6
     - 15 horizontal pairs over the whole core width
   * - macros
     - Metal5
     - ``VDD_SW``, ``VSS``
     - 2.0 / 1.6 / 20.16
     - over each macro, joined to its Metal4 supply pins and to TopMetal1
   * - always-on
     - TopMetal1
     - ``VDD_AON``, ``VSS``
     - 2.2 / 2.0 / 25.2
     - two pairs down the column
   * - always-on
     - TopMetal1
     - ``VDD_AON``
     - 2.2 / 2.0 / 75.6
     - across the switched rows from strip to strip, joined only to
       always-on rows
   * - always-on
     - TopMetal2
     - ``VDD_AON``, ``VSS``
     - 2.0 / 2.0, one pair a strip
     - along each strip

The pitch of 75.6 um is 20 rows. Switched and always-on straps share
TopMetal1 and TopMetal2, and the always-on TopMetal1 straps cross the
switched rows without touching them. No signal uses TopMetal2. Outside the
macros, Metal5 carries only the via stacks, because a Metal5 strap along
each strip's rail made a wall of via stacks under the north and south port
wires (89 of run 11's routing violations).

The taps lie at the eighths of the die width (564.3, 1,692.9, 2,821.5 and
3,950.1 um), alternately in the north and south halves. ``VDD_SW`` and
``VSS`` are tapped on the fifth and the twelfth switched TopMetal2 pair
from the south, and ``VDD_AON`` on the strips' TopMetal2 straps. The
integration notes list the coordinates.

IR budget
~~~~~~~~~

The specification's limit is a static drop of 2% on each rail at 1.25 times
the power of back-to-back four-pass detection. Static drop is linear in
current, and so in power at a fixed supply:

.. code-block:: text

   limit at 1.25 x workload power   2% of 1.2 V = 24 mV
   limit at workload power          24 mV / 1.25 = 19.2 mV = 1.6%

The specification's limits hold 1.6%, and sign-off measures at the
workload's power. The drop of a chip's grid up to the taps adds to the
block's, so the chip must keep its own share outside this figure.

The switched TopMetal2 straps are 10 um wide because most of the budget
went at the taps. Run 11's sign-off current file put 23 mA into one 2 um
strap segment beside a tap, with 18 mV of drop between the tap and the
cells beside it, nearly the whole 19.2 mV. TopMetal2 carries no signal,
so a wider strap costs no tracks. At 10 um a strap has a fifth of the
resistance, and each TopMetal1 crossing holds five times the TopVia2 cuts.
The pairs then cover 15 x 25 um = 375 um of the 1,126 um core height.
The two straps of a pair stand 5 um apart: beside a TopMetal2 line wider
than 5 um, over a run of more than 50 um, the kit's rules want 5 um of
space (TM2.bR).

.. list-table::
   :header-rows: 1

   * - figure
     - 2 um straps
     - 10 um straps
   * - ``VDD_SW`` mean drop, run 14 (estimate)
     - 16.2 mV
     - 4.4 mV
   * - ``VDD_SW`` worst drop, run 14 (estimate)
     - 25.1 mV (2.09%)
     - 16.6 mV (1.38%)
   * - sign-off, run 13
     - 2.56% ``VDD_SW``, 2.58% ``VSS``, 0.81% ``VDD_AON``
     - not yet run

Run 14's figures come from OpenROAD's drop analysis of placed databases at
a uniform activity of 0.1 (118 mW on ``VDD_SW``), not from sign-off, and run
13's rest on sign-off's workload power, which is an estimate from activity
without cell delays.

Rules beyond sign-off's deck
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off runs the kit's main deck on the whole GDS, leaves the kit's extra
rules out on a block of this size, and judges antennas by the router's
check, which sees of a memory only what its view states. Three rules of
the kit need more than that here, and the layout is drawn for each:

.. list-table::
   :header-rows: 1

   * - rule
     - where it binds
     - what the layout does
     - checked by
   * - NW.b1: 1.8 um of p-well between n-wells of different nets
     - the always-on column's east edge, where the two domains' rows face
       each other
     - 2.88 um without rows between the column and the switched rows (see
       Always-on region and fences)
     - own check ``kit_rules``: the kit's main deck and extra rules on
       windows of the final GDS, six of them down the column's edge
   * - TM2.bR: 5 um beside a TopMetal2 line wider than 5 um, over a run of
       more than 50 um
     - the switched grid's 10 um TopMetal2 pairs
     - the straps of a pair stand 5 um apart (see Power grid)
     - sign-off's own deck ``signoff/rules/topmetal2_wide_space.drc`` on
       the whole GDS; the kit's main deck measures the rule as the
       separation between TopMetal2 and its own wide part, which reports
       nothing where the two overlap
   * - antenna: cumulative metal over gate area at most 200, a diode
       counting only from the metal that joins it
     - every memory input: the memory's own Metal1 and Metal2 already give
       its gates a ratio of up to 82.4 (two-port) or 70.2 (single-port)
     - the flow reads copies of the memory views whose input gate areas
       are scaled by (200 - the view's ANTENNAMAXAREACAR) / 200, so that
       the router's check and its repair hold the wire outside the memory
       to what the rule leaves; a diode stands beside each memory input
       and each gate that a memory drives before global routing, and a
       gate that repair leaves gets a diode beside its pin
     - own check ``kit_rules``: a copy of the kit's antenna deck, in which
       a diode counts only from the metal layer that joins it, on the whole
       GDS with the memories' own wire and gates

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
     - a block is held, from its header beat in the sample skid buffer, or
       a pass is running; a data beat outside a block does not count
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

Releases
--------

Release 1.2 added the ``EXT_CLIP`` field (see Extrinsics and Extrinsic clip
above, and the interface's Configuration section) to release 1.1 on the
metal layers alone, from 28 spare gates and 3 spare flops, with every cell
in its place. Its change script, patch and sign-off configuration are kept
in ``eco/`` and run at the commit that the README names for release 1.2.

Release 1.3 carries ``EXT_CLIP`` in the RTL, as ordinary logic: bit 4 of
the ``CFG_DET`` bus register, bit 36 of the configuration shadow
(``u_cfg_sync.dst_data[36]``, reset to 0 by ``det_rst_n``) and the
per-block copy in pass control (reset by the switched reset). It also
changes the crossings, the reset synchroniser, the ingress ready, the
a-priori ingress after a reset, ``ext_first``, the MBIST and drain decisions
and the block counts, as the sections above and the interface describe.
Release 1.3 is laid out anew from its RTL, with release 1.1's floorplan,
spare groups and flow.

Release 1.4 changes the handshake crossings (no reset reaches a request,
an acknowledge or their synchronisers), the bus side's status copy (no
``hresetn`` reset), the held-block signal (a data beat outside a block is
not held) and the configuration load (it carries the detector reset count,
and only a load of the current count validates the shadow), as the
sections above and the interface describe. It is laid out anew from its
RTL with release 1.3's floorplan and the flow as this document describes
it, with new spare groups. Releases 1.0 to 1.3 stay signed off and can be
rebuilt from their own commits.

Release 1.5 keeps release 1.4's RTL and lays it out anew for the kit rules
that sign-off's deck does not judge here (see Rules beyond sign-off's
deck): the gap between the always-on column and the switched rows is six
sites, the switched TopMetal2 pairs stand 5 um apart, and the flow counts
each memory input's own wire in its antenna check and repair.

The reference model can run the nominal cases with the clip off and on, and
it reports the final-pass bit error rate of each, as an estimate from the
model alone.
