Subband reference aligner: specification
========================================

The subband reference aligner (``sra_aligner``) takes one beam's transmit
reference, splits it into eight subbands, delays and weights each subband so
that it matches that beam's leakage into the receive band, and synthesizes the
cancellation stream that the hub subtracts. The weights adapt by LMS against
the residual subbands that the receive channelizer returns. The block is one
flat level on ASAP7, clocked by ``core_clk`` at 1.000 GHz.

Ports and registers are listed in the interface document (Subband reference
aligner: interface). This document fixes the arithmetic, the timing of the
data path, the clocks and resets, the floorplan and the clock skew schedule.
Where it differs from the architecture plan, this document holds.


Overview of the data path
-------------------------

Work is interleaved by subband. A core frame is 8 ``core_clk`` cycles, and the
cycle with slot number ``s`` (0 to 7) serves one subband in each unit. Four
reference samples enter and four cancellation samples leave in every frame, so
each subband runs at one sample per frame (125 MS/s).

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - reference FIFO
     - ``ref_fifo``
     - 16 words of 48 bits plus a valid flag, crossing from ``ref_clk`` to
       ``core_clk``
   * - analysis filter
     - ``analysis_filter``
     - polyphase prototype of ``8 * TAPS`` taps, hop of 4 samples, one branch
       per cycle
   * - analysis FFT
     - ``fft8``
     - streaming 8-point FFT, subband ``bitrev(s)`` in slot ``s``
   * - delay rings
     - ``ring_bank``, ``ring_sram``
     - one ``fakeram_256x64`` per subband, 512 samples of coarse delay
   * - weight engine
     - ``weight_engine``
     - weighting, LMS update with phase-rate tracking, operand delay lines
   * - residual buffer
     - ``residual_buffer``
     - collects the residuals of one frame for use in the next
   * - synthesis FFT
     - ``ifft8``
     - streaming 8-point inverse FFT
   * - synthesis filter
     - ``synthesis_filter``
     - polyphase overlap-add, 12-bit saturated output
   * - register port
     - ``cfg_port``, ``cfg_regs``
     - handshake in ``cfg_clk``, register file in ``core_clk``
   * - wrappers
     - ``clock_gate``, ``cdc_sync``, ``reset_sync``, ``ring_sram``
     - every clock gate, synchronizer and memory stands behind one of these

``TAPS`` is the number of taps per polyphase branch. It is a parameter of the
top with the range 3 to 5. Throughput does not depend on it. The value used for
implementation is chosen from the trial cell counts and recorded in runs/.


Number formats
--------------

All data are two's complement. A complex value has its real part (I) in the
low half of a word and its imaginary part (Q) in the high half. The following
operators are used throughout, and every unit must implement them bit for bit.

.. list-table::
   :header-rows: 1

   * - operator
     - meaning
   * - ``rnd(v, s)``
     - ``floor((v + 2**(s-1)) / 2**s)`` for ``s >= 1`` (round half up), and
       ``v`` for ``s = 0``
   * - ``satN(v)``
     - ``v`` clamped to ``[-2**(N-1), 2**(N-1) - 1]``
   * - ``C``
     - 23170, which is ``round(2**15 / sqrt(2))``
   * - ``bitrev(s)``
     - the 3-bit index ``s`` with its bits reversed (0 4 2 6 1 5 3 7)

Each operator acts on the I and Q parts separately unless a complex product is
written out.

.. list-table:: Main word widths
   :header-rows: 1

   * - quantity
     - bits (I and Q each)
     - scaling
   * - reference sample ``x``
     - 12
     - input LSB
   * - branch output ``v``
     - 16
     - about twice the input for a smooth prototype
   * - subband sample ``X``
     - 16
     - a tone of amplitude ``A`` at a subband centre gives about ``2A``
   * - ring word
     - 64
     - two subband samples
   * - weight ``w``
     - 28
     - ``2**26`` is 1.0, so 12 guard bits below ``w16``
   * - rounded weight ``w16``
     - 16
     - ``2**14`` is 1.0
   * - LMS operand ``a``
     - 8
     - ``X / 32``
   * - residual ``e``
     - 12
     - as delivered by the channelizer
   * - phase rate ``phi``
     - 24 (real)
     - ``2**24`` is 1 rad per frame, so the LSB is about 1.2 Hz
   * - cancellation sample
     - 12
     - input LSB


Analysis bank
-------------

Analysis frame ``f`` is core frame ``f``. Its four newest samples
``x[4f] .. x[4f+3]`` are the two FIFO words read in that frame (sample 0 of
word ``2f`` first). Each word that the FIFO does not deliver reads as zeros.
The prototype
``h[0 .. 8*TAPS-1]`` holds 16-bit coefficients that the committed generator
``model/coefficients.py`` writes into ``rtl/sra_coeffs_pkg.sv`` and
``model/sra_coeffs.json``. It is a sinc low-pass of ``8*TAPS``
taps, centred between taps ``4*TAPS-1`` and ``4*TAPS``, with its cutoff at
half the subband spacing (31.25 MHz), multiplied by a Kaiser window
with beta 5. This shape is scaled to a target sum and each tap is rounded to
the nearest integer. The difference between the target and the sum of the rounded
taps is then put on the two centre taps one unit at a time, alternating and
starting with tap ``4*TAPS-1``. The target sum of ``h`` is ``2**15``. The
synthesis prototype ``g`` is the same shape with a target sum of 131,040,
131,071 or 131,072 for ``TAPS`` 3, 4 or 5. Each is the integer nearest to
``2**15`` divided by the gain that the chain would have for a constant input
with unit weights and ``g`` equal to ``h``, computed without rounding, and it
gives the chain a gain within 5 ppm of 1.

With ``b0 = 4f + 4 - 8*TAPS``, the branch outputs of frame ``f`` are::

    v_f[b] = sat16(rnd(sum_{t=0}^{TAPS-1} h[b + 8t] * x[b0 + b + 8t], 11))    b = 0..7

with ``x[n] = 0`` for ``n < 0``. Odd frames are rotated by 4 ahead of the FFT,
so that a tone at a subband centre gives a constant subband sample::

    z_f[b] = v_f[(b + 4 * (f mod 2)) mod 8]

The FFT is the radix-2 decimation-in-frequency graph below, in natural input
order. Products by ``W8**1`` and ``W8**3`` are rounded as written; all other
products are exact, and the adders keep full width.

1. For ``i = 0..3``: ``p[i] = z[i] + z[i+4]`` and ``p[i+4] = (z[i] - z[i+4]) * W8**i``.
2. For each half ``o`` in {0, 4} and ``i`` in {0, 1}: ``q[o+i] = p[o+i] + p[o+i+2]``
   and ``q[o+i+2] = (p[o+i] - p[o+i+2]) * W4**i``, where ``W4**1 = -j``.
3. For ``i = 0..3``: ``r[2i] = q[2i] + q[2i+1]`` and ``r[2i+1] = q[2i] - q[2i+1]``.
4. ``X_f[bitrev(m)] = sat16(rnd(r[m], 3))``.

With ``u = a + jb``, the rounded twiddle products are::

    u * W8**1 = rnd((a + b) * C, 15) + j rnd((b - a) * C, 15)
    u * W8**3 = rnd((b - a) * C, 15) + j rnd(-(a + b) * C, 15)

and ``u * W8**2 = u * W4**1 = b - ja``. ``X_f[k]`` is sample ``f`` of subband
``k``.


Delay rings
-----------

Ring ``k`` stores subband ``k`` in one ``fakeram_256x64``. Sample ``f`` lives in
word ``(f >> 1) mod 256``, in bits 31:0 when ``f`` is even and 63:32 when odd.
An even sample waits in a holding register and is written with its odd
partner, so each ring takes one write every second frame and one read for the
weighting in every frame. No arbitration is needed because the slot table is
fixed.

The weighting of analysis frame ``f`` uses ``X_{f-D}[k]``, where ``D`` is the
subband's ``coarse_delay`` (0 to 511) in force at that weighting. Every ``D``
in that range returns the right sample. Samples that are not in the SRAM yet
(``D`` of 0 or 1) come from the holding register or the incoming sample. A
count of samples written since the core reset marks older words as unwritten,
and ``X_{f-D}`` reads as zero when ``f - D`` lies before the reset.

Each macro's clock passes through a clock gate of its own, enabled by the
ring's registered chip enable, the same flop that drives the macro's
``ce_in``. A ring is accessed in 3 of every 16 cycles (one read set up in each
frame and one write in every second frame), and the macro's Liberty charges
1.345 pJ on every clock edge whatever ``ce_in`` is, so a free-running macro
clock would cost 2.7 mW per ring at 1 GHz. The gate's latch is open while the
clock is low, so the chip enable, launched one cycle before the access,
passes exactly the edge at which the macro samples ``ce_in`` high. Between
accesses the macro sees no edge and keeps its read data, as it would with
``ce_in`` low, so the function is the same as with a free-running clock.
While the core reset is asserted the gate is on, as every gate is. An access
set up in the cycle before the reset still takes its edge, and every later
edge in reset finds ``ce_in`` low. The unit test of the ring bank checks every
macro edge of the eight rings against this rule, across a core reset in
mid-traffic and the first cycle after it.


Weighting and cancellation
--------------------------

For subband ``k`` and analysis frame ``f``::

    w16     = sat16(rnd(w, 12))
    y_f[k]  = sat16(rnd(w16 * X_{f-D}[k], 14))        complex product
    a_f[k]  = sat8(rnd(X_{f-D}[k], 5))                LMS operand

The complex product is ``(wI*xI - wQ*xQ) + j(wI*xQ + wQ*xI)`` at full width
before rounding. ``w`` is the subband's weight in force at the weighting, as
defined in the timing section below.

The synthesis bank inverts the analysis. The inverse FFT takes the subbands in
the same bit-reversed slot order and uses the decimation-in-time graph::

    c0[m] = y_f[bitrev(m)]                                   m = 0..7
    c1[2i] = c0[2i] + c0[2i+1],  c1[2i+1] = c0[2i] - c0[2i+1]          i = 0..3
    c2[o+i] = c1[o+i] + c1[o+i+2] * W4**-i,
    c2[o+i+2] = c1[o+i] - c1[o+i+2] * W4**-i                o in {0, 4}, i in {0, 1}
    Z_f[i] = c2[i] + c2[i+4] * W8**-i,
    Z_f[i+4] = c2[i] - c2[i+4] * W8**-i                     i = 0..3

with ``W4**-1 = W8**-2 = +j`` (``u * j = -b + ja``) and the rounded products::

    u * W8**-1 = rnd((a - b) * C, 15) + j rnd((a + b) * C, 15)
    u * W8**-3 = rnd(-(a + b) * C, 15) + j rnd((a - b) * C, 15)

``Z_f`` is saturated to 19 bits (``sat19``), a limit that no input reaches.
With 12-bit input samples, ``|X|`` stays below about 7,200 and ``|y|`` below
about 20,200 even with the weight at its limit, and ``|Z_f|`` therefore below
``8 * 20,200 = 161,600``, under ``2**18``, at every ``TAPS`` from 3 to 5.

The odd-frame rotation is undone, ``v'_f[b] = Z_f[(b - 4 * (f mod 2)) mod 8]``,
and frame ``f`` is spread over the output positions ``b0 + i``
(``i = 0 .. 8*TAPS-1``) with the synthesis prototype ``g``. The four samples
that frame ``f`` completes are::

    out_f[r] = sat12(rnd(sum_{j=0}^{2*TAPS-1} g[r + 4j] * v'_{f-j}[(r + 4j) mod 8], 16))    r = 0..3

with ``v'`` of frames before the reset taken as zero. ``out_f[0..3]`` is
cancellation block ``f``. The group delay of the two banks is ``8*TAPS - 4``
input samples.


Weight update
-------------

Each subband keeps a weight ``w`` (28-bit I and Q) and a phase rate ``phi``
(24-bit), both zero after a core reset. ``w_Q`` and ``phi_Q`` denote the values
in force in core frame ``Q``. In every core frame the weight engine makes one
pass of the update for each subband. When the update is enabled (see below),
the pass in core frame ``Q`` is::

    c       = e * conj(a)                       e: residual that arrived in core frame Q-2
                                                a: a_{Q-12-L}[k], L = loop_delay
    c'      = c * exp(-j * pi/4 * loop_phase)   see below
    g       = sat28(rnd(c' * 2**16, step_shift))
    g16     = sat16(rnd(g, 8))
    pe      = w16I * g16Q - w16Q * g16I         w16 from w_Q
    phi_Q+1 = sat24(phi_Q + rnd(pe, 8 + rate_shift))
    rot     = rnd(-phi_Q+1 * w16Q, 12) + j rnd(phi_Q+1 * w16I, 12)
    w_Q+1   = sat28(w_Q + rot + g)

``c`` is exact: ``(eI*aI + eQ*aQ) + j(eQ*aI - eI*aQ)``. The correlation
does not depend on the weight, so ``c``, ``c'`` and ``g`` of the update in core
frame ``Q`` are formed ahead, in core frame ``Q-1``, and use the
``loop_delay``, ``loop_phase`` and ``step_shift`` in force in that frame. The
rest of the pass uses ``rate_shift``, ``freeze`` and ``enable`` in force in
core frame ``Q``. The loop-phase rotation
is applied in two exact-or-rounded steps. For odd ``loop_phase`` the value is
first multiplied by ``exp(-j*pi/4)``, ``u -> rnd((a + b) * C, 15) + j rnd((b - a) * C, 15)``.
Then it is turned by ``-pi/2`` (``u -> b - ja``) ``floor(loop_phase / 2)``
times.

The rotation term is a small-angle form of ``w * exp(j * phi)``. It is zero
when ``phi`` is zero, so a weight without updates never drifts by rounding.

When the update is not enabled, ``w_Q+1 = w_Q`` and ``phi_Q+1 = phi_Q``. The
update is enabled in core frame ``Q`` only when all of these hold:

- ``enable`` in the control register is set;
- the subband's ``freeze`` bit is clear;
- a residual for the subband arrived in core frame ``Q-2``;
- no delay hold is running (below).

A weight written by the host during core frame ``Q`` sets ``w_Q+1`` to the
written 16-bit value shifted left by 12 and ``phi_Q+1`` to zero. It replaces
any update of that subband in that frame.


Loop delay, loop phase and the delay hold
-----------------------------------------

``loop_delay`` (0 to 31) is the number of core frames between a cancellation
block leaving the block and the residual of that block arriving, so it covers
the subtractor, converters and the channelizer outside. The operand of an
update is the operand of the weighting that produced the cancellation block
the residual belongs to. The weight engine keeps the operands of every subband
in a delay line of 8-bit I and Q, so the operand never has to be read from the
ring again. This is why every coarse delay from 0 to 511 adapts with any loop
delay.

``loop_phase`` (0 to 7) turns the correlation by ``-45 * loop_phase`` degrees.
It corrects the phase that the outer loop adds to a subband. A latency of
``m`` input samples turns a tone at the centre of subband ``k`` by
``-k * m * 45`` degrees, which ``loop_phase = (-k * m) mod 8`` corrects. LMS
diverges once the error passes 90 degrees, so the host sets ``loop_phase`` for
each subband when it calibrates the loop. The frame parity of the analysis
bank restarts with each core reset, so the parity against the channelizer can
change there. The host must calibrate ``loop_phase`` again after a core reset
before it sets ``enable``, and the core reset clears ``enable``.

After a write to ``coarse_delay`` or ``loop_delay`` of a subband takes effect
in core frame ``Q``, that subband makes no update in core frames ``Q`` to
``Q + 6 + max(L_old, L_new)``. The residuals that arrive in that time belong
to blocks weighted with the old delay or paired with operands on the old
timeline.


Residual buffer
---------------

A residual is accepted in every cycle in which ``res_valid`` is high, for the
subband given by ``res_index``. The residuals that arrive in core frame ``P``
are used by the updates of core frame ``P+2``, whatever the slot of arrival
and whatever the slot order, so one loop delay aligns every subband. Frame
``P+1`` computes their correlations ahead of the weight loop. A second
residual for the same subband in the same core frame replaces the first and
counts one residual overrun.


Timing of the data path
-----------------------

The core slot counter starts at slot 0 in the first ``core_clk`` cycle after
the synchronized core reset is released, and core frame numbers count from
there. The schedule below is fixed. Units may add pipeline stages, but must
pad to it exactly, because the port timing, the residual alignment and the
weight timing are specified against it.

.. list-table:: Schedule for analysis frame f
   :header-rows: 1

   * - event
     - core frame
     - slot
   * - FIFO read of word ``2f`` (samples ``4f``, ``4f+1``)
     - ``f``
     - 0
   * - FIFO read of word ``2f+1`` (samples ``4f+2``, ``4f+3``)
     - ``f``
     - 4
   * - ``fft8`` output ``X_f[bitrev(s)]``
     - ``f + 4``
     - ``s``
   * - weighting of ``X_f``, which uses ``w_{f+5}``
     - ``f + 5``
     - per unit
   * - cancellation sample ``out_f[r]`` on ``canc_data``
     - ``f + 10``
     - ``2r + 1``

A residual that arrives in core frame ``P`` is therefore used in core frame
``P + 2`` with the operand of analysis frame ``P - 10 - loop_delay``, written
``a_{Q-12-L}`` above for ``Q = P + 2``. Host writes served by the core in core
frame ``Q`` take effect from core frame ``Q + 1``, and reads return the values
in force in the frame in which they are served.

Inside the block the units hand data on at fixed points, which lets each unit
be built and tested alone.

.. list-table:: Internal hand-over points for analysis frame f
   :header-rows: 1

   * - signal
     - from, to
     - core frame
     - slot
   * - FIFO word ``2f`` and ``2f+1``
     - ``ref_fifo``, ``analysis_filter``
     - ``f``
     - 1 and 5
   * - ``X_f[bitrev(s)]``
     - ``fft8``, ``ring_bank``
     - ``f + 4``
     - ``s``
   * - ``X_{f-D}[bitrev(s)]`` captured by the select stage
     - ``ring_bank``, ``weight_engine``
     - ``f + 5``
     - end of ``s``
   * - ``y_f[bitrev(s)]``
     - ``weight_engine``, ``ifft8``
     - ``f + 6``
     - ``s``
   * - ``Z_f[i]``
     - ``ifft8``, ``synthesis_filter``
     - ``f + 8``
     - ``i``
   * - ``out_f[r]``
     - ``synthesis_filter``, ``canc_data``
     - ``f + 10``
     - ``2r + 1``

A value "in slot s" is on the register outputs during that cycle. The select
stage register of the weight engine captures at the clock edge that ends the
slot. The weight loop visits subband ``bitrev(s)`` in slot ``s``, like every
other unit.

``canc_valid`` is high in the four output cycles of block ``f`` when analysis
frame ``f`` took both of its words from the FIFO, and low otherwise.
``canc_data`` is zero whenever ``canc_valid`` is low. Analysis frames without
FIFO data (before priming ends, or while the FIFO primes again) are computed
with zero input and leave no valid block. The throughput is one reference
sample in and one cancellation sample out every two core cycles.


Reference FIFO
--------------

The FIFO holds 16 words. A word is the 48 bits of ``ref_data`` and a valid flag.
After a FIFO reset the write side waits for the first cycle with ``ref_valid``
high. From then on it writes one word in every ``ref_clk`` cycle, with zero
data and the flag clear in cycles where ``ref_valid`` is low, so a gap in the
stream never shifts the latency. A word read with its flag clear sets the
sticky ``ref_gap`` status bit.

The read side primes first. At the start of each core frame with an even
number it checks the level that it sees through the synchronized Gray write
pointer, and when the level is 4 or more it starts reading at slot 0 of that
frame, with the first word written after the FIFO reset. Because the level is
judged only every 16 cycles, the level after priming lies between 4 and 7
words, depending on the phase of ``ref_clk``, and then stays there while the
clocks are locked. The plan's 8 words would leave no room for that, so the
FIFO has 16. From then on it reads one word in slots 0 and 4 of every frame.
If it
finds the FIFO empty at a read, it sets ``fifo_underflow`` and primes again.
If it sees a level of 12 or more at a read, it sets ``fifo_overflow``, drops
words until the level is 4, reads the first word kept in that slot and reads
on. The write side never waits for the read side, so no read pointer crosses
back to ``ref_clk``. Starting on even frames keeps the
frame parity of the first sample fixed, so the output does not depend on how
long priming took.


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``core_clk``
     - 1.000 ns
     - hub synthesizer, enters at the SW corner
     - all of the data path, register file, FIFO read side
   * - ``ref_clk``
     - 4.000 ns
     - forwarded with the reference, phase unknown
     - FIFO write side
   * - ``cfg_clk``
     - 8.000 ns
     - hub control fabric
     - register port handshake

The three clocks are asynchronous to each other. Setup uncertainty is 3% of
each period and hold uncertainty 8 ps. In mode ``shift`` every clock pin runs
at 10 ns with ``scan_en`` held at 1.

.. list-table:: Crossings
   :header-rows: 1

   * - from
     - to
     - signals
     - scheme
   * - ``ref_clk``
     - ``core_clk``
     - FIFO write pointer (Gray)
     - 2-flop ``cdc_sync`` per bit
   * - ``ref_clk``
     - ``core_clk``
     - FIFO words
     - qualified by the synchronized write pointer
   * - ``cfg_clk``
     - ``core_clk``
     - request level, held address, write flag and data
     - 2-flop ``cdc_sync`` on the request, data held while it is high
   * - ``core_clk``
     - ``cfg_clk``
     - acknowledge level, held read data
     - 2-flop ``cdc_sync`` on the acknowledge, data held while it is high
   * - reset pins
     - the domains that each reset clears
     - ``core_rst_n`` into ``core_clk``, ``ref_clk`` and ``cfg_clk``,
       ``ref_rst_n`` into ``ref_clk`` and ``core_clk``, ``cfg_rst_n`` into
       ``cfg_clk``
     - ``reset_sync`` in each domain

No register in ``ref_clk`` takes data from ``core_clk`` or ``cfg_clk``, and
none in ``cfg_clk`` from ``ref_clk``. The paths from the registers that the
table names and from the reset pins are bounded by
``set_max_delay -ignore_clock_latency`` of 1.0 ns with ``set_false_path -hold``.
Every other path between two clocks is timed in full, and no clock groups are
used. The flow's own mode, which leaves ``scan_en`` free and refers it to
``core_clk``, bounds its paths into the ``ref_clk`` and ``cfg_clk`` scan
enables in the same way. Both sign-off modes hold ``scan_en``.


Resets
------

The three reset pins are active low and asynchronous at the pins. ASAP7 has no
scan flop with an asynchronous reset, so every reset inside is synchronous.
Each pin enters a ``reset_sync`` (two flops, so the reset is asserted and
released two clock edges after the pin changes) in its own domain, and its copies for other domains are made by
further ``reset_sync`` instances there. Every gated register bank sees its
domain's reset, because ``clock_gate`` ORs the synchronized reset into its
enable.

.. list-table:: What each reset does alone
   :header-rows: 1

   * - reset
     - clears
     - what the other domains see
     - minimum length
   * - ``core_rst_n``
     - every core register: configuration, weights, phase rates, ring
       counts, operand lines, residual buffer, status (``SATURATION`` too
       in release 1.4), frame counter. Not the
       held read data of the register port.
     - both FIFO sides reset, the write side waits for ``ref_valid`` again;
       ``cfg_ack`` cannot rise, and requests wait until the reset ends
     - 40 ns
   * - ``ref_rst_n``
     - FIFO write side
     - FIFO read side resets and primes again, and sets ``fifo_underflow``
       if it was delivering words; the rest of the core runs on with zero
       input, ``canc_valid`` low
     - 20 ns
   * - ``cfg_rst_n``
     - register port handshake, ``cfg_ack`` and ``cfg_rdata``
     - the core drops its acknowledge once it sees the request fall; no
       register changes
     - 40 ns

The minimum lengths come from the slowest clock that each reset must reach.
The core reset must reach the ``cfg_clk`` domain through two synchronizer
stages and be seen there for at least one edge (3 cycles of 8 ns), and the
ref reset must cross to ``core_clk`` and clear both FIFO pointers (3 cycles of
4 ns on the write side). Five cycles of the slowest clock are specified, which
also covers one cycle of phase uncertainty. The cfg reset must hold the
request low long enough for the core to drop its acknowledge and for that to
return (about 4 cycles of 8 ns). A reset held for its minimum length clears
everything listed, whatever the state before it, and the first access after it
ends is served.

The data path is fully determined by its inputs from the reset on. Registers
that the reset does not clear (pipeline stages, ring contents) are either
overwritten before they reach an output or masked by the written-sample
counts. The delay lines and outputs of the inverse FFT's butterfly stages are
cleared by the core reset although every sample in them is overwritten within
a frame. Their gate netlist feeds sign bits back through the line, and
without the reset a four-state simulation keeps an unknown start value there
for good.


Register port
-------------

The port is a four-phase handshake in ``cfg_clk``. ``cfg_port`` registers the
request and forwards a request level, with the held address, write flag and
data, to ``cfg_regs`` through a synchronizer. The core performs the access,
holds the read data in a register that only a new request changes, and raises
its acknowledge level. ``cfg_port`` synchronizes the acknowledge, captures the
read data, and raises ``cfg_ack``. When the host drops ``cfg_req``, the request
level falls, the core drops its acknowledge, and ``cfg_port`` drops
``cfg_ack`` and waits for the synchronized acknowledge to fall before it takes
the next request. A whole access takes about 6 ``cfg_clk`` cycles.

``cfg_port`` takes a request at the first ``cfg_clk`` edge at which
``cfg_req`` is high, ``cfg_ack`` is low and its synchronized copy of the
core's acknowledge is low. The core serves the access in slot 0 of the first
core frame whose slot 0 starts at or after the second ``core_clk`` edge after
that ``cfg_clk`` edge, or one frame later when the request synchronizer
resolves late (plus any wait for the core reset). A write is in force
from the next core frame. A read returns the values in force in the serving
frame, captured at the end of its slot 7, and the acknowledge rises after
that. The register map and the outcome of colliding requests are in the
interface document.

The register file stands at the west edge, far from the weight engine, so
the weight engine keeps its own copies of each subband's ``loop_delay``,
``loop_phase``, ``step_shift`` and ``rate_shift`` beside the logic that uses
them, registered one cycle after the register file, and reads them one cycle
after each visit, so every setting still takes effect in the frame given
above. Only the one-bit ``enable``, ``freeze`` and delay-change flags still
come straight from the register file.

Release 1.4 adds ``SATURATION`` at 0x04, which tells the host which subband's
loop saturated. The weight engine already registers ``saturated_event`` at
the edge that writes the saturating update into the bank. Beside it, it now
registers ``saturated_subband``, the index of the bank written at that edge,
which it encodes from the one-hot bank write select. ``cfg_regs`` decodes the
pair into one event per subband and keeps eight sticky bits. Their clear is
taken at the serve edge from the held request, exactly as the ``STATUS``
clear, and an event in that cycle keeps its bit. Reads go through the same
read value and held read data as every register, and the core reset clears
the bits. ``STATUS.weight_saturated`` is unchanged, so it is set whenever a
``SATURATION`` bit is. The change is made on the routed block of release 1.3
as a functional ECO (see Functional ECO of release 1.4).


Clock gating and scan
---------------------

Every register bank with an enable is gated by a ``clock_gate`` around an
ASAP7 ``ICGx*`` cell, with the domain's synchronized reset ORed into the
enable and ``scan_en`` on the gate's SE pin. The eight per-subband banks of
the weight engine each run at one eighth of the clock, and each ring macro
has a gate of its own (see Delay rings). In mode ``shift`` every gate is on,
so every flop and every macro sees every shift edge. OpenSTA passes no
clock through a gate whose SE pin is held at 1 by case analysis, so a
session that reads the ``shift`` constraints leaves the gated registers and
the macro inputs untimed. The hold-buffer plan, which times mode ``shift``
with ``scan_en`` free, and the sign-off command are the sessions that time
them, and the flow check excuses them by finding each clock pin's gate
through its Liberty clock role.

Full scan: every flop becomes an ``SDFH`` scan flop after synthesis. Chains do
not mix clocks, so there are no lockup latches. The ``core_clk`` flops form
several chains balanced in length, and ``ref_clk`` and ``cfg_clk`` one chain
each, stitched by location after placement. A chain enters each offset group
of the skew schedule once, and no chain ends on the first stage of a
synchronizer. The scan ports (``scan_en``, ``scan_in``, ``scan_out``) stand in
the RTL, with the outputs tied low until the chains are stitched.


Floorplan
---------

The outline is a rectangle, wider than tall, at most 1.3:1, sized by the first
synthesis for 54% utilization (standard cells and macros over the core area).
Data flow west to east, and the floorplan follows them.

.. list-table::
   :header-rows: 1

   * - region
     - content
   * - west edge
     - ``ref_fifo``, ``cfg_port``, ``cfg_regs``, clock and reset entry
   * - west of centre
     - ``analysis_filter``, ``fft8``
   * - just west of the rings
     - ``ifft8``, ``synthesis_filter``
   * - two rows of four macros, flush with the north and south edges, east half
     - rings 0 to 7
   * - band between the ring rows, against the east edge
     - ``weight_engine``, ``residual_buffer``

In each ring row the macros stand in mirrored pairs, so that the pins of a
pair face a shared channel of about 10 um. A macro's pins run along one edge,
with the read data at one end and the address, write enable and clock at the
other. The north row stands as MY, R0 and the south row, mirrored in y, as
R180, MX, so the read data of every ring face the band between the rows, where
the ring select and the weight engine are, and every clock pin lies at the
outer core edge. The channel holds the ring's holding, address and
half-word-select registers and the hold buffers of the macro inputs. Soft
blockages keep other logic out of the channel mouths.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west, lowest
     - M4
     - ``core_clk``, ``core_rst_n``
   * - west, middle
     - M4
     - ``ref_clk``, ``ref_rst_n``, ``ref_data``, ``ref_valid``
   * - west, upper
     - M4
     - ``cfg_clk``, ``cfg_rst_n`` and the ``cfg_`` port
   * - east, middle
     - M4
     - ``res_`` inputs and ``canc_`` outputs
   * - south, west end
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out``

Signals use M1 to M7. M8 and M9 carry power only.

Every output port is driven by a buffer that stands at its pin. The timing
model of the hand-off views leaves out the delay that the outside load adds
through the wire between that buffer and the pin, so the wire is kept short.

Main sizes
~~~~~~~~~~

The planned size is the count of the trial synthesis at ``TAPS`` 3, the
smallest value that the architecture accepts: 79,296 cells, of which 14,607
are flops, in 10,683 um2 of standard cells. The first estimate of about 50,000
cells was low, mostly in the weight engine and its operand delay lines (4,736
flops). A synthesis of the same RTL with the hierarchy kept (89,959 cells,
since no logic is shared across unit boundaries) gives the shares by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - share of cells
   * - ``weight_engine``
     - 51.5%
   * - ``synthesis_filter``
     - 16.4%
   * - ``analysis_filter``
     - 9.8%
   * - ``fft8``
     - 6.0%
   * - ``ifft8``
     - 5.9%
   * - ``ring_bank``
     - 3.6%
   * - ``ref_fifo``
     - 3.1%
   * - ``cfg_regs``, ``cfg_port``, ``residual_buffer``, ``frame_timer`` and resets
     - 3.7%

With the eight macros (``8 * 16.72 * 42.0 = 5,618`` um2) the cells take
16,301 um2, so 54% gives a core of about 30,200 um2, 198.3 x 153.4 um at an
aspect of 1.29. Two ring rows of four macros in pairs need
``4 * 16.72 + 2 * 10 + 4`` um, about 91 um of width, so the rings start near x = 110 um and the band between the
rows is about 70 um tall. The placement records in runs/ give the figures of
each run.

Routed block
~~~~~~~~~~~~

Run make-signoff-12 (release 1.3) gives the sizes of the routed block. It
has 91,480 cells (taps and filler not counted) in 13,245.5 um2 of standard
cells, 24% more than the 10,701.8 um2 of its synthesized netlist (79,436
cells). Scan flops, the clock tree, the electrical repair and 11,176 hold
buffers account for the growth. With the macros the cells take
(13,245.5 + 5,617.9) / 30,409.4 = 62.0% of the core, up from 54% at the
floorplan. Sign-off counts the tap cells too and gives 62.4%. Hold buffers
take 6.15% of the standard-cell area against the budget of 8%, and 5.64% of
the cells are SLVT against the limit of 28%.

The worst stage at SS has 32.7 ps to spare after derates and uncertainty,
so it uses about 782 of the 815 ps that the timing budget leaves for logic
and wire. It is the operand-line read of the weight engine, from a local
copy of a loop delay into a correlation operand register
(``u_weight_engine.local_loop_delay[30]`` to
``u_weight_engine.correlation_operand_q[7]``). The routed tree realizes
the skew schedule as below, with insertion at most 330.6 ps (limit 350 ps)
and 56.9 ps of skew beyond the offsets (limit 80 ps). The macro offset is
measured at the macro clock pins, behind their gates.

.. list-table::
   :header-rows: 1

   * - group
     - table
     - realized (mean)
     - worst member from the table
   * - ring macros
     - -60 ps
     - -63.5 ps
     - 5.8 ps
   * - loop operands
     - -40 ps
     - -40.1 ps
     - 8.6 ps

Functional ECO of release 1.4
-----------------------------

Release 1.4 is release 1.3's final database with the ``SATURATION`` register
added by ``eco/saturation.tcl``. The RTL, scripts and databases of release
1.3 stay as they are, so ``make`` still rebuilds release 1.3 exactly, and the
ECO starts from its final database. Flat synthesis names gates by a counter,
so the patched netlist cannot be matched gate by gate, and the fan-in cone of
the read-data registers is the whole read multiplexer. The ECO therefore
makes the change from an explicit list of 69 cells and finds every net and
pin that it joins by query.

.. list-table:: Cells of the ECO
   :header-rows: 1

   * - part
     - cells
     - function
   * - subband of the bank write
     - 3 ``AND4x1``, 3 ``INVx1``, 3 ``SDFHx1``
     - ``saturated_subband``, the OR encode of the write select, from the
       ``QN`` outputs of ``write_select``
   * - event per subband
     - 4 ``INVx1``, 8 ``AND4x1``
     - ``saturated_event`` decoded by ``saturated_subband``
   * - clear at the serve edge
     - ``AND4x1``, ``AND3x1``, ``NOR2x1``, ``AND4x1``
     - a write to 0x04 from the held request, gated by the enable of the
       access clock gate (serve or reset)
   * - sticky bits
     - 8 ``AOI21x1``, 8 ``OA21x2``, 8 ``SDFHx1``
     - ``saturation``: kept unless cleared, set by an event, cleared by the
       core reset
   * - read of 0x04
     - 2 ``AND4x1``, ``INVx1``, ``NAND3x1``, 8 ``NOR2x1``, 8 ``OR2x2``
     - the address decode and one OR term in front of the D pin of each
       read-data flop of bits 7:0

Address 0x04 reads zero in release 1.3, so the new D of a read-data flop is
its old D OR the read of its ``SATURATION`` bit. The access gate's enable is
serve OR the core reset, and it can stand for serve because the sticky bits
are cleared in reset anyway. Every flop of the start is an ``SDFH`` with only
a ``QN`` output, so the list takes the inverted values and the gates are
chosen for that. The new flops are ``SDFHx1`` at LVT, as their neighbours, and
carry the RTL's register names. The sticky bits sit on the ``core_clk`` leaf
of ``STATUS`` and the subband on the leaf of ``saturated_event``, both leaves
of the free tree with no offset. Each group is stitched into the core chain of
the nearest chained flop, after a flop whose successor is not in the same
offset group. The cells go into free sites beside their loads in place of
filler, with every start cell locked. The equivalence check of sign-off
proves the result against the synthesized patched RTL.

The detailed router reworks the whole die when every net has a routing
guide, so the ECO routes only the new and changed nets. In its first
iteration the router routes only the nets that have a guide and keeps the
wires of the others. From the second on it also reworks a net without
guides that lies in one of its markers, and in run make-signoff-13 it
stopped there with DRT-1231 on a flop that the ECO had not touched.
``eco/held_route.tcl`` reads the ECO database's DEF into a scratch session,
turns the wire of every other net into special wires with the same shapes
and patches, and globally routes the listed nets, so that their guides avoid
the held wires. ``eco/guided_route.tcl`` then clears every guide of the ECO
database, gives the listed nets the scratch guides and runs the detailed
router there. The held wires stay regular wires, so the router judges the
new ones against them by the rules that sign-off applies, corner spacing
and end-of-line keep-outs included. Against special wires it had laid 46
corners that broke the corner-spacing rule without a marker of its own
(runs/eco-saturation-probes.rst). Every held net with M1 or M2 across a new flop is routed too, because
the flop has M2 inside. The router's report also holds markers of the start
that it cannot clear on nets without guides, so the routed database is
checked by the router's own check, in tiles, against the same box of the
start, and the held nets of every new marker are routed too on a second try.
If neither try is clean, the one with fewer new markers goes on and its
markers are recorded as open. The count of router patches on the held nets
must come out unchanged.

The new paths are then timed on extracted parasitics, and each new
endpoint under 12 ps of FF hold gets a delay buffer, whose nets are routed
the same way. The session that extracts never writes the database, because
extraction drops the router's patches from the wires in its session. Filler,
extraction, reports, GDS and views then follow as in the main flow.


Clock tree and skew schedule
----------------------------

The tree starts at ``core_clk`` on the west edge near the SW corner and is built
by the tree builder from the root, with clock wire RC estimated on M5 and above
and a non-default rule, so that gated branches are balanced with the rest.
The rule doubles the spacing of the trunk nets and keeps the minimum width,
since the kit's width table allows no double-width wire. The leaf nets that
reach the register pins keep the default rule.
Insertion delay stays at most 350 ps to every sink at SS, offsets included, and
skew at most 80 ps beyond the scheduled offsets. Each offset is realized within
20 ps in the routed tree at SS.

.. list-table:: Skew schedule
   :header-rows: 1

   * - group
     - sinks
     - offset
     - reason
   * - ring macros
     - the 8 SRAM clock pins
     - -60 ps
     - The macro inputs need 50 ps of hold at every corner, and FF hold of the
       macro is as large as SS. An early macro clock covers most of it, so a
       channel needs about two hold buffers per input instead of five. The read
       path gains 60 ps, and the address and data registers beside the macro
       have setup to spare.
   * - loop operands
     - the registers that launch the phase-error and rotation products
     - -40 ps
     - The loop has exactly 8 stages, so a long product stage cannot be split
       further. Its operand registers are fed by the two shortest stages
       (select and phase-rate update), which lend the time.

The schedule is one table in ``flow/skew_schedule.tcl``, written once per
module type and expanded over the eight rings and the per-subband registers.
Before the tree the SDC models it as clock latencies. After the tree, the macro
clock pins and the loop-operand registers are joined to tree nets whose arrival
is the offset earlier than the mean. The macros get one driver per pair, in the
channel beside the two clock pins at the outer edge, fed from a balanced
four-leaf net. A driver at the channel mouth would leave about 45 um of pair
net, and the north clock pins saw 100 to 110 ps of slew at TT in run
make-signoff-1. Macro clock pins are held to the same 60 ps at TT as register
clock pins, by the clock report.

Each pair driver feeds the clock pins of the two macro gates of its channel,
and each gate stands beside its macro's clock pin and drives that pin alone.
The tree stage takes the gates' clock pins, not the macro pins, off the tree
and hangs them on the pair nets. The gates are ``ICGx8DC`` cells, set by the
tree stage and never sized afterwards, because an ``ICGx1`` gives about 240 ps
of slew at TT into the 25 fF macro pin. The gate's delay (about 50 ps at SS)
is part of the -60 ps offset, so the gate's own clock pin arrives about 110 to
135 ps before the mean register arrival at SS. Its enable comes from an
ordinary register and from the core reset net, with about 700 ps of setup
slack, and hold at the enable eases with the earlier clock. The pair drivers
and the feed stay the drivers of the macro group in the schedule: every
script that looks up a schedule pin's driver steps back through the gate, and
no delay buffer goes between a gate and its macro.

No offset goes on a register
that faces a port. An offset made of buffer delay shrinks at FF to about 0.6 of
its SS value, and the hold budget allows for that.


Timing budget
-------------

A ``core_clk`` stage at SS has 1000 ps less 30 ps of uncertainty, 24 ps of
setup and about 10 ps of clock derate, then 5% data derate. Every flop is a
scan flop (``SDFHx1``, 69 to 82 ps clock-to-output at SS), which leaves about
815 ps for logic and wire. A 16 x 16 product with its final adder takes 700 to
840 ps before wire, so every product takes two stages: compression, then the
final adder.

The ring read path is the macro's 218 ps access (240 ps with the 10% derate),
the half-word select beside the ring and the 8:1 ring select ahead of the first
register, about 560 ps in all. The early macro clock adds 60 ps to it.

The weight loop has exactly 8 stages from one visit of a subband to the next:
select, phase-error product (two stages), phase-rate update, rotation product
(two stages), add, and saturate into the bank. The correlation ``g`` does not
depend on the weight, so it is computed ahead in its own pipeline.

The SLVT share is held to 28% of the cells, so the base library is LVT with
SLVT only on critical cells. Hold buffers stay under 8% of the standard-cell
area.

Hold at FF is kept at +10 ps or more inside the block in both sign-off modes,
because a block timed flat inside a chip reads hold 4 to 6 ps worse than the
block alone. Three steps keep it, cheapest last in the flow. Global routing
repairs hold to 15 ps in the flow constraints. A trial pass of the detailed
router then gives parasitics close to the final ones (global-route estimates
read some port paths 16 ps better than the routed block), and each sign-off
mode is timed on them at FF in a session of its own. Every endpoint still
under 13 ps gets RVT buffers in front of it, as its setup allows, and the
drivers of the skew schedule are set to RVT, where the routed ECO has always
trimmed them. After detailed routing the ECO makes data cells one threshold
slower wherever hold is under 12 ps.


Power
-----

Standard-cell rails run on M1 and M2, straps on M5 and M6 (over the macros too,
reaching their M4 supply pins), and a grid on M8 and M9 carries the block's
supply pins. For IR analysis the block is fed at the hub's bumps: each rail's
bumps are 50 um apart, VDD and VSS staggered by 25 um, and the sources are the
M9 strap points under them. Each macro draws 1.5 mW at full load. The static
drop stays at most 3% on VDD and on VSS.

The block draws at most 62 mW at TT in mode ``func`` on the workload run of
the top-level testbench, as the sign-off command computes it from the routed
netlist, its parasitics and the run's activity, with 1.5 mW added for each
macro. Release 1.2 (run make-signoff-11) drew 77.7 mW, of which the ring
macros took 34.6 mW (22.6 mW from the macro Liberty, almost all of it clock
edges). Gating each macro's clock to its accesses takes 13/16 of the
21.5 mW of clock-edge power off, and run make-signoff-12 (release 1.3)
draws 60.3 mW, with 17.3 mW in the macros. Both macro figures rest on the
macro's typical Liberty view. The register banks that hold their value for
cycles at a time were already gated in release 1.2, and the free-running
banks that remain take new data in most cycles (run power-1.2 gives the
table).
