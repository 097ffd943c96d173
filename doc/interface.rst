Subband reference aligner: interface
====================================

``sra_aligner`` takes the transmit reference of one beam on ``ref_clk``,
returns the cancellation stream on ``core_clk`` and adapts its eight subband
weights from the residuals that the receive channelizer sends back. The host
sets it up through a 32-bit register port on ``cfg_clk``. The arithmetic and
the internal schedule are in the specification (Subband reference aligner:
specification).


Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - main clock, 1.000 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ref_clk``
     - in
     - 1
     -
     - reference clock, 250 MHz, forwarded with ``ref_data``
   * - ``ref_rst_n``
     - in
     - 1
     - async
     - reference reset, active low
   * - ``ref_data``
     - in
     - 48
     - ``ref_clk``
     - two samples per cycle, sample 0 in bits 23:0 and sample 1 in 47:24,
       each with I in its low 12 bits and Q in its high 12 bits
   * - ``ref_valid``
     - in
     - 1
     - ``ref_clk``
     - ``ref_data`` holds two new samples
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 125 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - request
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - write when high, read when low
   * - ``cfg_addr``
     - in
     - 8
     - ``cfg_clk``
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - access done
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data
   * - ``res_data``
     - in
     - 24
     - ``core_clk``
     - residual subband sample, I in bits 11:0, Q in 23:12
   * - ``res_index``
     - in
     - 3
     - ``core_clk``
     - subband of ``res_data``
   * - ``res_valid``
     - in
     - 1
     - ``core_clk``
     - ``res_data`` and ``res_index`` are valid in this cycle
   * - ``canc_data``
     - out
     - 24
     - ``core_clk``
     - cancellation sample, I in bits 11:0, Q in 23:12, zero while
       ``canc_valid`` is low
   * - ``canc_valid``
     - out
     - 1
     - ``core_clk``
     - ``canc_data`` holds a sample of a valid block
   * - ``scan_en``
     - in
     - 1
     - all
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - all
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - all
     - scan chain outputs

``SCAN_CHAINS`` is 8. Bits 0 to 5 are the six ``core_clk`` chains, bit 6 is
the ``ref_clk`` chain and bit 7 the ``cfg_clk`` chain. In the RTL,
``scan_en`` drives only the test enable of the clock gates, the scan outputs
are tied low and ``scan_in`` drives nothing. The chains are stitched after
placement.

The port timing budgets below are measured from the mean clock arrival at the
registers. Inputs are driven by ``BUFx4_ASAP7_75t_R``, and every output is
loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``ref_data``, ``ref_valid``
     - ``ref_clk``
     - 1.6 ns
     -
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - 4.0 ns
     -
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     -
     - 4.0 ns
   * - ``res_data``, ``res_index``, ``res_valid``
     - ``core_clk``
     - 0.45 ns
     -
   * - ``canc_data``, ``canc_valid``
     - ``core_clk``
     -
     - 0.40 ns
   * - ``scan_in``, ``scan_out`` (mode ``shift``)
     - each chain's clock at 10 ns
     - 3.0 ns
     - 3.0 ns


Normal operation
----------------

After the resets, the host writes the coarse delay, loop delay, loop phase and
step sizes of each subband, optionally presets the weights, and then sets
``enable``. The reference stream starts with the first cycle of
``ref_valid``.

A core frame is 8 ``core_clk`` cycles, numbered as slots 0 to 7. Once the
FIFO has primed, the block delivers one cancellation sample every two
``core_clk`` cycles, in slots 1, 3, 5 and 7 of each core frame, and the
channelizer returns residual subbands on the ``res_`` port. The four samples
of a block are consecutive output samples. Block ``f`` leaves in core frame
``f + 10``, and a residual that arrives in core frame ``P`` updates its weight
in core frame ``P + 2``.

As an example, take ``TAPS`` at 4, unit weights in every subband, zero delays
and a reference tone at the centre of subband 2 (125 MHz). ``canc_data`` then
carries the same tone at about the input amplitude, delayed by 28 input
samples through the banks plus the fixed pipeline.


Register port handshake
-----------------------

1. The host drives ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` and raises
   ``cfg_req``. It holds all four until it sees ``cfg_ack``.
2. The block performs the access and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid from the cycle in which ``cfg_ack`` is high until
   ``cfg_ack`` falls. After a write, ``cfg_rdata`` is zero.
3. The host drops ``cfg_req``.
4. The block drops ``cfg_ack``. The host may raise ``cfg_req`` again in the
   cycle after it sees ``cfg_ack`` low. The block takes a request at the
   first ``cfg_clk`` edge at which ``cfg_req`` is high, ``cfg_ack`` is low
   and its synchronized copy of the core's acknowledge is low. That copy
   falls two ``cfg_clk`` edges after ``cfg_ack``, so the earliest edge that
   can take the next request is the third after the fall of ``cfg_ack``.

``cfg_ack`` does not rise while ``cfg_req`` is low or during a ``cfg_clk``
reset.


Register map
------------

Addresses are 8-bit word addresses. Unused addresses read as zero and ignore
writes, but accesses to them are still acknowledged. Fields not listed read as
zero.

.. list-table:: Global registers
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - description
   * - 0x00
     - ``ID``
     - R
     - 31:8 ``0x535241``, 7:0 ``TAPS``
     - constant
     - identifies the block and its taps per branch
   * - 0x01
     - ``CONTROL``
     - RW
     - 0 ``enable``
     - 0
     - allows weight updates in all subbands
   * - 0x02
     - ``STATUS``
     - R, W1C
     - see below
     - 0
     - sticky events, a bit is cleared by writing 1 to it
   * - 0x03
     - ``OVERRUNS``
     - R, W clears
     - 15:0
     - 0
     - count of residual overruns, saturating at 65535 and cleared by any
       write
   * - 0x04
     - ``SATURATION``
     - R, W1C
     - 7:0, bit ``k`` for subband ``k``
     - 0
     - sticky saturation events of each subband, a bit is cleared by
       writing 1 to it (release 1.4)

.. list-table:: STATUS bits
   :header-rows: 1

   * - bit
     - name
     - kind
     - set when
   * - 0
     - ``fifo_underflow``
     - sticky
     - the FIFO read side finds it empty at a read, or is reset by the ref
       reset while it is delivering words
   * - 1
     - ``fifo_overflow``
     - sticky
     - the read side sees a level of 12 or more at a read
   * - 2
     - ``ref_gap``
     - sticky
     - a word written while ``ref_valid`` was low is read
   * - 3
     - ``res_overrun``
     - sticky
     - a residual replaces an unused one of the same subband and frame
   * - 4
     - ``weight_saturated``
     - sticky
     - an update of any subband saturates its weight or its phase rate
   * - 8
     - ``primed``
     - live
     - the FIFO read side is delivering words

``SATURATION`` is added in release 1.4. Bit ``k`` is set by the same event
that sets ``weight_saturated``, when that event comes from an update of
subband ``k``, so ``weight_saturated`` is set whenever a ``SATURATION`` bit
is, and each register keeps its bits until they are cleared in that
register. A host that sees ``weight_saturated`` reads ``SATURATION`` once to
find the subbands, in place of eight weight reads. In release 1.3, address
0x04 is unused and reads zero.

The registers of subband ``k`` (0 to 7) lie at ``0x20 + 8k`` plus the offset
below, so ``WEIGHT`` of subband 3 is at 0x3B.

.. list-table:: Per-subband registers
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
     - description
   * - 0
     - ``COARSE``
     - RW
     - 8:0 ``coarse_delay``
     - 0
     - coarse delay in subband samples, 0 to 511
   * - 1
     - ``LOOP``
     - RW
     - 4:0 ``loop_delay``, 10:8 ``loop_phase``
     - 0
     - outer loop delay in core frames, correlation turn in steps of -45
       degrees
   * - 2
     - ``STEP``
     - RW
     - 4:0 ``step_shift``, 12:8 ``rate_shift``, 16 ``freeze``
     - 0
     - LMS step as a right shift, phase-rate gain as a right shift, hold
       the weight and phase rate
   * - 3
     - ``WEIGHT``
     - RW
     - 15:0 I, 31:16 Q
     - 0
     - a read returns the rounded weight ``w16`` in force, and a write
       presets the weight (``w = value << 12``) and clears the phase rate
   * - 4
     - ``RATE``
     - R
     - 31:0 ``phi`` sign-extended
     - 0
     - the phase rate in force

The core serves a request in slot 0 of a core frame. Writes take effect from
the next core frame, and reads return the values in force in the serving
frame.


When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - weight write while LMS updates the same subband
     - the written value wins. The update of that frame is discarded, and the
       next update starts from the written value with a zero phase rate
   * - weight readback while LMS updates
     - the value in force in the frame of the read. Which frame serves it
       depends on the crossing (a window of one frame), so a host that needs
       a fixed value freezes the subband first
   * - read after a write to the same register
     - returns the written value (unless an update changed a weight since),
       because the host waits for the acknowledge of the write
   * - write to ``coarse_delay`` or ``loop_delay`` in mid-traffic
     - the cancellation path uses the new coarse delay from the next core
       frame. Updates of that subband stop for ``7 + max(old, new loop
       delay)`` frames, so that no residual made with the old delay meets
       an operand of the new one
   * - two residuals of one subband in one core frame
     - the later one is used and the earlier one is dropped.
       ``res_overrun`` is set and ``OVERRUNS`` counts one
   * - residual while the subband is frozen or ``enable`` is clear
     - collected and counted as usual, but makes no update
   * - request during a core reset
     - waits, is performed on the reset values after the reset ends, and is
       then acknowledged
   * - read completed in the core just before a core reset
     - may still be acknowledged with the value read before the reset,
       because the held read data is outside the core reset
   * - request during a cfg reset
     - not acknowledged during the reset. A ``cfg_req`` still high when the
       reset ends is taken as a new request
   * - core reset after the core acknowledged an access, before the host
       finished the handshake
     - the core may perform the access once more after the reset. Writes
       leave the same value, and reads have no side effects
   * - status event or overrun beside an access
     - the event counts from the core edge at which its register takes it,
       up to three core cycles after its cause. A saturation event is taken
       in the core frame after its update
   * - write-1-to-clear of ``STATUS``, or of ``SATURATION`` in release 1.4,
       beside an event
     - every event taken at or after the serve edge (the core edge that
       ends slot 0 of the serving frame) keeps its bit
   * - write to ``OVERRUNS`` beside an overrun
     - the overruns taken at or after the serve edge are counted
   * - read of ``STATUS`` or ``OVERRUNS``, or of ``SATURATION`` in release
       1.4, beside an event
     - returns the bits and the count taken before the edge that ends slot 7
       of the serving frame
   * - ``ref_valid`` low for some cycles after the stream has started
     - zero samples are written in place of the missing words at unchanged
       latency, and ``ref_gap`` is set when they are read
   * - ``res_valid`` during a core reset
     - ignored

Resets
------

``core_rst_n`` and ``cfg_rst_n`` must be held low for at least 40 ns, and
``ref_rst_n`` for at least 20 ns. The specification (section Resets) lists
what each reset clears on its own.

The core reset clears ``STATUS``, ``OVERRUNS`` and ``SATURATION``, and the
cfg reset alone leaves them.

``canc_valid`` is low from the core reset until the first block with FIFO
data, which needs the FIFO to prime again. After a ref reset alone, the block
keeps its configuration and weights, and ``canc_valid`` falls while the FIFO
primes again. The ref reset sets ``fifo_underflow`` only if the FIFO read side
is delivering words when the reset reaches it. A ref reset before the FIFO has
primed, or one that outlasts a core reset, does not set it.
