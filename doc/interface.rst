Interface
=========

This document specifies what Nouadhibou-ECD shows at its pins and in its registers, and the arithmetic
of every datapath stage exactly enough to build a bit-true model from it. Numbers are for the planned
``NUM_TONES`` = 4. Where another value is allowed (2 or 3), tables indexed by tone shrink and the
addresses of missing tones read zero.

Chip ports
----------

Every signal port has its own pad. Inputs are CMOS inputs without pull resistors, outputs are 16 mA drivers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Side
     - Function
   * - ``adc_d[13:0]``
     - in
     - west
     - ADC word, two's complement, sampled on the rising edge of ``adc_dclk``
   * - ``adc_frame``
     - in
     - west
     - high with the coil 0 word of a pair, low with the coil 1 word
   * - ``adc_dclk``
     - in
     - west
     - ADC data clock, 39.2 MHz, asynchronous to ``clk``
   * - ``dac_d[13:0]``
     - out
     - north
     - excitation word, two's complement, changes just after the rising edge of ``smp_clk``
   * - ``smp_clk``
     - out
     - north
     - sample clock, ``clk`` divided by 6 (19.58 MHz), forwarded to the ADC and the DAC
   * - ``out_d[3:0]``
     - out
     - east
     - output record, one nibble per ``out_clk`` period, changes just after the rising edge
   * - ``out_clk``
     - out
     - east
     - output clock, ``clk`` divided by 4 (29.375 MHz)
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - east
     - SPI slave, mode 0, up to 12.5 MHz
   * - ``spi_miso``
     - out
     - east
     - SPI data out, changes just after the rising edge of ``spi_sclk``
   * - ``irq``
     - out
     - east
     - interrupt, active high, level
   * - ``clk``
     - in
     - south
     - core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - south
     - chip reset, active low, asynchronous
   * - ``enc_a``, ``enc_b``, ``enc_z``
     - in
     - south
     - quadrature encoder, 1,024 lines, and its index, asynchronous
   * - ``test_mode``, ``scan_en``
     - in
     - south
     - test controls, held low in functional use
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - south
     - scan chains; ``scan_out`` is low in functional use

Clocks
------

The core runs on ``clk``. A free-running slot counter counts ``clk`` cycles 0 to 5, and its cycle 0 is
the first cycle of a sample slot. ``smp_clk`` is high during slot cycles 0 to 2 and low during 3 to 5,
so it rises once per slot. An output counter counts 0 to 3, and ``out_clk`` is high during its cycles 0
and 1. Both counters are cleared only by the chip reset, so the forwarded clocks keep running through
every other reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Clears
     - Leaves running
   * - chip
     - ``rst_n`` low
     - everything, registers to their reset values
     - nothing; ``smp_clk`` and ``out_clk`` stop low and restart after the release
   * - datapath
     - ``CONTROL.DP_RESET`` = 1, or the chip reset
     - NCO phases, mixers, CIC filters and rotation of the frontend, resampler, notch, framer and its
       queue, revolution counter
     - register bank of the frontend and the chip, angle tracker, ADC capture, forwarded clocks
   * - ADC capture
     - ``CONTROL.ADC_RESET`` = 1, or the chip reset
     - both sides of the ADC FIFO, the pair assembly, ``ARRIVAL_CYCLE``
     - everything else
   * - SPI frame
     - ``spi_cs_n`` high
     - SPI bit counter and frame state (asynchronously)
     - everything else

While a reset is held, the logic behind it accepts nothing:

* In datapath reset ``dac_d`` is 0 from the first rising edge of ``smp_clk`` in the reset, ``out_d`` is 0, every arriving sample is discarded, and bin events
  are ignored. The first ``sample_slot`` after ``DP_RESET`` returns to 0 is slot 0: every NCO starts at
  phase 0 and the CIC decimation counter at 0. Slot 0 takes the pair read in the slot before it, even where
  that read fell in the reset. The release also starts a background clear.
* In ADC capture reset no pair enters the FIFO and every slot presents ``sample_valid`` = 0. Empty
  slots are not flagged until a pair has been read after the release. The first word with
  ``adc_frame`` high that is sampled after the reset has been released in the ADC clock domain starts
  the first pair.
* A frame whose first rising ``spi_sclk`` edge comes before ``rst_n`` rises is ignored, and one whose first
  edge comes after the core reset is released (the second rising ``clk`` edge after ``rst_n`` rises) is
  served in full. No frame may begin from 10 ns before ``rst_n`` rises until that edge. The SPI
  side's request toggles are cleared by the chip reset straight from the pad, while its bit counter and
  frame state are cleared by ``spi_cs_n`` high.

Register access by SPI
----------------------

The host is an SPI master in mode 0 (clock idle low). The chip samples ``spi_mosi`` on the rising edge
of ``spi_sclk`` and launches ``spi_miso`` on the rising edge too, so the host samples each MISO bit on
the rising edge after the one that launched it. Bits are sent most significant first. Bit numbers below
count rising edges from 0 after ``spi_cs_n`` falls.

.. list-table::
   :header-rows: 1

   * - Bits
     - Write frame
     - Read frame
   * - 0
     - ``0`` on MOSI (write)
     - ``1`` on MOSI (read)
   * - 1 to 7
     - register address [6:0]
     - register address [6:0]
   * - 8 to 15
     - write data [31:24]
     - turnaround byte: MOSI ignored, MISO low
   * - 16 to 39
     - write data [23:0]
     - read data [31:8] on MISO
   * - 40 to 47
     - ignored
     - read data [7:0] on MISO

A write takes effect once bit 39 has been sampled, and only then. A frame that ends earlier writes
nothing. Extra bits are ignored, one register is accessed per frame, and MISO is low outside the read
data. The value returned by a read is sampled in the core between bits 8 and 15; the first read-data
bit (bit 31) is launched on the rising edge of bit 15 and sampled by the host on the rising edge of bit
16. A read has no side effect.

Addresses 0x00 to 0x3F are the chip's registers and 0x40 to 0x7F are the frontend's, at frontend
address ``cfg_addr`` = address[5:0]. Unlisted addresses read 0 and ignore writes.

Chip registers
--------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0xECD0_0104
     - [31:8] 0xECD001, [3:0] ``NUM_TONES``
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000_0000
     - [0] ``DP_RESET``, [1] ``ADC_RESET``, [2] ``OUT_ENABLE``, [3] ``NOTCH_ENABLE``,
       [8] ``BG_CLEAR`` (write 1 starts a clear, reads 1 while a clear runs)
   * - 0x02
     - ``STATUS``
     - R, W1C
     - 0x0000_0000
     - sticky events, cleared by writing 1: [0] ``FIFO_OVERFLOW``, [1] ``EMPTY_SLOT``,
       [2] ``INDEX_MISMATCH``, [3] ``BIN_OVERRUN``, [4] ``RECORD_DROP``, [5] ``CLEAR_DROP``,
       [6] ``ENCODER_ERROR``, [7] ``THRESHOLD_HIT`` (metal revision only, see below); levels, read
       only: [8] ``REF_VALID``, [9] ``CLEAR_BUSY``
   * - 0x03
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0000
     - [6:0] one enable per sticky event of ``STATUS``, [7] enable of ``THRESHOLD_HIT`` (metal
       revision only)
   * - 0x04
     - ``ADC_TIMING``
     - RW, R
     - 0x0000_0003
     - [2:0] ``READ_CYCLE`` (0 to 5; 6 and 7 act as 5 and read back as written), [10:8] ``ARRIVAL_CYCLE`` (read only)
   * - 0x05
     - ``TRACKER``
     - RW
     - 0x0000_02E6
     - [3:0] ``KP_SHIFT``, [7:4] ``KI_SHIFT``, [8] ``DIRECTION`` (0 forward, count rising),
       [9] ``INDEX_ENABLE``, [27:16] ``INDEX_COUNT``
   * - 0x06
     - ``ANGLE``
     - R
     - 0
     - [31:0] fine spin angle, a full turn is 2^32
   * - 0x07
     - ``POSITION``
     - R
     - 0
     - [11:0] encoder count, [31:16] revolution
   * - 0x08
     - ``NOTCH``
     - RW
     - 0x0000_0084
     - [3:0] ``UPDATE_SHIFT`` (k), [7:4] ``OUTPUT_SHIFT``, [31:16] ``THRESHOLD`` (frozen design: reserved,
       reads 0, writes ignored; after the late change: the residual threshold, see Late change below)

The interrupt is ``irq`` = OR over i of (``STATUS[i]`` AND ``IRQ_ENABLE[i]``), i = 0 to 6, registered.
In the metal revision the OR runs over i = 0 to 7. In the frozen design and the late change, bit 7 of
``STATUS`` and of ``IRQ_ENABLE`` reads 0 and writes to it are ignored.

Frontend registers
------------------

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00 + t
     - ``FTW[t]``
     - RW
     - 0
     - [31:0] frequency tuning word of tone t; the tone is ``FTW`` x 19.583 MHz / 2^32
   * - 0x04 + t
     - ``AMPLITUDE[t]``
     - RW
     - 0
     - [15:0] unsigned amplitude of tone t in the excitation
   * - 0x08 + t
     - ``REFERENCE[t]``
     - RW
     - 0x0000_7FFF
     - [15:0] ``REF_COS``, [31:16] ``REF_SIN``, signed, scaled by 2^15
   * - 0x0C
     - ``FRONTEND_ID``
     - R
     - 0x0000_0004
     - [3:0] ``NUM_TONES``

Conflicts on one register or resource
-------------------------------------

* A write of 1 to a ``STATUS`` bit in the same cycle as the event that sets it leaves the bit set.
* A write of ``BG_CLEAR`` = 1, a datapath reset release or an index realignment while a clear runs
  restarts the sweep at bin 0.
* Any frontend register may be written at any time, and a read in the same cycle as a write to the same
  address returns the old value. Each register is read by the datapath at a fixed point, so a write takes
  effect from the first read after it. ``FTW[t]`` is read in slot cycle 1 + t of slot s and sets
  phase_t(s + 1). ``AMPLITUDE[t]`` is read in slot cycle 2 + t of slot s for dac(s). ``REFERENCE[t]`` is
  read once per decimation, 11 + 32t cycles after the ``sample_slot`` of slot 64m + 63.
* ``READ_CYCLE`` is taken once per slot, at the end of slot cycle 5, so a write in mid-slot never gives two
  reads or none in one slot.
* The notch and the framer share the output grid memories. In a cycle in which both access one of them,
  the notch's write is done and the framer's read is retried in the next cycle.
* A bin whose resampled values reach the notch while a background clear runs or waits to start is dropped, no record is
  sent for it, and ``CLEAR_DROP`` is set. A clear that is requested while the notch works on a bin
  starts once that bin's last background write is done. So a clear never races with a
  read-modify-write of the background.

Late change: residual threshold
-------------------------------

The late change, built as an ECO on the signed-off chip, gives ``NOTCH.THRESHOLD`` (bits 31:16) a
meaning. Everything in this section applies to the ECO only; in the frozen design the field reads 0 and
writes to it are ignored. With ``THRESHOLD`` = 0 the ECO behaves exactly as the frozen design, bit for
bit at every pin.

Field
   ``THRESHOLD`` is an unsigned 16-bit value, read and written with the rest of ``NOTCH``. Its reset value
   is 0, and 0 disables it. It returns to 0:

   * at the chip reset;
   * in every cycle in which ``CONTROL.DP_RESET`` is 1, so a write to it while the datapath is held in
     reset is lost and a read returns 0;
   * in the cycle after every background clear request: a write of ``BG_CLEAR`` = 1, a datapath reset
     release or an index realignment. A ``NOTCH`` write that lands in the same cycle as a clear request
     sets ``UPDATE_SHIFT`` and ``OUTPUT_SHIFT`` and leaves ``THRESHOLD`` at 0.

   A background therefore always starts to learn with the threshold off, and the host sets a threshold
   once the background has settled. A read returns the field as it stands, not the copy that a bin in
   flight uses.

Residual magnitude
   The magnitude of a bin is the largest \|o\| over its 16 output residuals o: the I and Q values of each
   pair (t, c) after ``OUTPUT_SHIFT`` and ``sat_16``, exactly as they are written to the output grid and
   sent in the record. \|o\| is taken in 17 bits, so that \|-32768\| = 32768. The bin exceeds the threshold
   when ``THRESHOLD`` is not 0 and some \|o\| > ``THRESHOLD``; a residual equal to the threshold does not
   exceed it.

Update
   A bin that exceeds the threshold with ``NOTCH_ENABLE`` = 1 runs its update pass as before, reading each
   background word again, but writes none of them: its background is left as it was, for all eight pairs.
   A bin that does not exceed it is updated as in Datapath arithmetic. The output grid, the record (flags
   included), ``bin_done`` timing and every status bit are the same either way.

Taking effect
   ``THRESHOLD`` is taken once per bin, at the bin's admission, with the shifts and ``NOTCH_ENABLE``. A
   write that lands while a bin's two passes are under way takes effect from the next bin admitted after
   it. A clear request that zeroes the field while a bin is in flight does not change the copy that the
   bin took: that bin finishes with it, and the clear starts once the bin's update pass has ended, as for
   any bin (Conflicts on one register or resource). Bins that arrive while the clear runs or waits are
   dropped as before, so the first bin learned after a clear always sees the threshold at 0 unless the
   host has written it since.

Metal revision: threshold alarm
-------------------------------

The metal revision is the late change's chip with a threshold alarm added in the metal and via layers
alone, built from spare cells. It keeps everything of the late change and adds the two register bits
below. With ``THRESHOLD`` = 0 and ``IRQ_ENABLE[7]`` never written to 1, every pin behaves as on the late
change's chip, bit for bit. The only other visible difference is that ``IRQ_ENABLE[7]`` reads back what
was written.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Reset
     - Function
   * - ``STATUS[7]``
     - ``THRESHOLD_HIT``
     - R, W1C
     - 0
     - sticky, set once for every bin that exceeds a non-zero ``THRESHOLD``
   * - ``IRQ_ENABLE[7]``
     - enable
     - RW
     - 0
     - enables ``THRESHOLD_HIT`` onto ``irq``

Event
   A bin exceeds the threshold as defined under Late change: residual threshold, whatever
   ``NOTCH_ENABLE`` is. The event is the single cycle in which ``bin_done`` is 1 and the notch's register
   ``exceeded`` is 1. Both are register outputs, and ``bin_done`` is defined under Datapath arithmetic,
   Notch. ``exceeded`` is cleared only at the next bin's admission, which
   cannot come before the cycle after ``bin_done``, and is set in the cycle after each residual over
   the threshold. At ``bin_done`` it therefore holds the answer of the whole bin, its last residual
   included, in both settings. Because the bit is set at ``bin_done`` and not while the bin's residuals
   are compared, a clear written while the bin is still in flight is undone only at that bin's
   ``bin_done``, once, and never by a later cycle of the same bin.

Clear and conflicts
   Writing ``STATUS`` with bit 7 at 1 clears the bit, as for bits 0 to 6. An event in the same cycle as
   the clearing write wins, so the bit stays set. Only a chip register write clears it: a frontend write
   (addresses 0x40 to 0x7F) with data bit 7 at 1 leaves it as it is, even at 0x42, whose low six bits
   equal those of ``STATUS``. Likewise a frontend read at 0x42 or 0x43 returns the frontend's register
   with no part of either new bit in it.

Reset
   Both bits are reset by the chip reset only. ``CONTROL.DP_RESET`` and ``CONTROL.ADC_RESET`` leave
   them as they are. While the datapath is held in reset no bin completes, so no event occurs.

Interrupt
   ``irq`` is registered, so it rises in the cycle after the bit and its enable are both 1, and it falls
   in the cycle after the clear or after the enable is written to 0.

Datapath arithmetic
-------------------

All values are two's complement unless stated. ``>>>`` is an arithmetic shift right, ``sat_n`` clamps to
the n-bit signed range, and additions of phases and counts wrap.

Sample slots and the ADC FIFO
   Slot index s counts ``sample_slot`` strobes from 0 after the datapath reset. ADC words are paired in
   the ADC clock domain: a word with ``adc_frame`` high is coil 0, the next word with ``adc_frame`` low is
   coil 1, and the pair enters an 8-pair FIFO. A word with ``adc_frame`` low that does not follow a coil 0
   word is dropped, and a second word with ``adc_frame`` high replaces the first. A pair arriving
   at a full FIFO is dropped and sets ``FIFO_OVERFLOW``. A pair enters the FIFO, or is dropped at a full
   FIFO, on the ``adc_dclk`` edge after the one that samples its coil 1 word. A capture reset before that
   edge discards it with the pair assembly. In slot cycle ``READ_CYCLE`` the core reads one
   pair if the FIFO holds one and presents it at the next ``sample_slot`` with ``sample_valid`` = 1.
   Otherwise that slot has ``sample_valid`` = 0, its sample counts as (0, 0), and ``EMPTY_SLOT`` is set
   once a pair has been read since the last ADC capture or datapath reset. ``ARRIVAL_CYCLE`` is the slot
   cycle in which the core last saw the FIFO become non-empty, so the host can set ``READ_CYCLE`` at
   least two cycles after it.

Sine and cosine
   The table has 256 entries S[i] = round(32767 x sin(2 pi (i + 0.5) / 1024)), i = 0 to 255. For a phase
   p (32 bits), let a = p[31:22], q = a[9:8] and i = a[7:0]. sin(p) is S[i], S[255 - i], -S[i] and
   -S[255 - i] for q = 0, 1, 2 and 3. cos(p) = sin(p + 2^30).

NCOs and excitation
   Each tone has a 32-bit phase. Slot s uses phase_t(s), then phase_t(s + 1) = phase_t(s) + ``FTW[t]``,
   with phase_t(0) = 0. The excitation word of slot s is
   dac(s) = sat_14((sum over t of ``AMPLITUDE[t]`` x sin(phase_t(s)) + 2^17) >>> 18), and the frontend
   presents it once per slot on ``exc_data`` with ``exc_valid``, in slot cycle 3 of slot s + 1. ``dac_d``
   shows dac(s) from the rising edge of ``smp_clk`` that starts slot s + 2 until the next one.

Mixers
   With the slot's sample (x_0, x_1) (14 bits each), for each tone t and coil c:
   I_tc(s) = (x_c x cos(phase_t(s)) + 2^5) >>> 6 and Q_tc(s) = (-(x_c x sin(phase_t(s))) + 2^5) >>> 6,
   24 bits each.

CIC filters
   Each of the 16 streams has three integrators and three combs of 42 bits. Per slot, in this order of
   evaluation with the old values on the right: i3 = i3 + i2, i2 = i2 + i1, i1 = i1 + x(s). After the
   update of every slot s with s mod 64 = 63, with v = i3: c1 = v - v', c2 = c1 - c1', c3 = c2 - c2',
   where primes are the values saved at the previous decimation (all 0 after the datapath reset). The
   CIC output is y = c3[41:10], 32 bits.

Reference rotation
   For each tone t and coil c, with (I, Q) the CIC outputs of that pair and (rc, rs) = (``REF_COS[t]``,
   ``REF_SIN[t]``): I' = sat_32((I x rc - Q x rs + 2^14) >>> 15) and
   Q' = sat_32((I x rs + Q x rc + 2^14) >>> 15).

IQ stream order
   The frontend presents the 16 rotated words of one decimation on ``iq_data`` with ``iq_valid``, one
   word per cycle at most, in stream order 0 to 15, where stream = 4t + 2c + q and q is 0 for I and 1 for
   Q. The last word of one decimation comes before the first of the next.

Angle tracker
   ``enc_a``, ``enc_b`` and ``enc_z`` each pass a two-flop synchronizer. The decoder counts x4 on the
   synchronized (a, b): the sequence 00, 10, 11, 01, 00 (A leading) is +1 per step and the reverse is -1.
   A change of both bits at once is no step and sets ``ENCODER_ERROR``. The count has 12 bits. In every
   cycle, all registers updated together from their old values:

   * count = count + step
   * e = ({count + step, 20'b0} - angle), 32 bits, signed
   * velocity = velocity + (e >>> ``KI_SHIFT``), 32 bits, using the old e
   * angle = angle + velocity + (e >>> ``KP_SHIFT``), using the old velocity and old e

   An encoder edge at the pad reaches the angle register within 4 core cycles plus the pad delay: up to one
   cycle to the first synchronizer stage, the second stage, the count and error register and the angle
   register. The requirement allows 6. The synchronizers leave the chip reset at 0 rather than at the
   encoder's state, so the decoder starts 3 cycles after the reset ends, and an encoder at rest then gives
   no step, error or index.

Index
   A qualified index is a rising edge of (z AND a AND b) on the synchronized inputs while
   ``INDEX_ENABLE`` is 1. With d = count - ``INDEX_COUNT`` (signed 12 bits):

   * The first qualified index after the chip reset, whatever d is, loads count with ``INDEX_COUNT``,
     angle with {``INDEX_COUNT``, 20'b0} and e with 0, sets ``REF_VALID`` and starts a background clear.
   * Later, if \|d\| <= 4, count is loaded with ``INDEX_COUNT`` and the loop pulls the angle along.
   * Otherwise ``INDEX_MISMATCH`` is set and the index is counted if d equals the d of the previous
     mismatch (else the count of such indexes restarts at 1). At 3 successive mismatches with the same
     d the tracker realigns as at the first index, including the background clear.

   In a cycle with both a step and a qualified index, d is taken from the count after that cycle's step,
   and an index that loads the count forms that cycle's e from the loaded count.

Bin events
   The bin is angle[31:23] (8 encoder counts). The tracker remembers the last bin that issued an event.
   With ``DIRECTION`` = 0 an event is issued when the bin equals that bin + 1 (mod 512), with
   ``DIRECTION`` = 1 when it equals that bin - 1. Backward motion issues no event, so a probe resting on a
   boundary gives at most one event. After a realignment the remembered bin is the new bin, without an
   event. The revolution counter (16 bits) counts every event for bin 0, including events that are later
   dropped, and the record of bin 0 carries the count after that event.

Resampler
   A 6-bit slot counter n advances at every ``sample_slot``. When stream 0 of a decimation arrives, its
   block time T = n is saved. A bin event in a cycle with slot counter n takes f = (n - T) mod 64, using
   T after any update in that cycle, so an event in the cycle in which stream 0 arrives takes f = 0 against
   the block that has just begun to arrive. After the next block has arrived in full, each stream gives
   v = sat_32(p + (((y - p) x f) >>> 6)), where p is the stream's value in the block before the event and
   y its value in the block after it. Before the first block after the datapath reset, p is 0 and T is 0.
   A bin event that arrives while an earlier one still waits for its block is dropped and sets
   ``BIN_OVERRUN``. An event waits until stream 0 of the next block arrives, and an event in that cycle is
   taken.

Notch
   For bin b the engine makes two passes over the pairs (t, c) in the order (0, 0), (0, 1), (1, 0), and so
   on. In the residual pass it reads the background word {Q_bg, I_bg} (32 bits each) of memory 2t + c at
   address b and computes per component r = sat_32(v - bg). The residual leaves as
   o = sat_16(r >>> ``OUTPUT_SHIFT``), and the output grid memory of tone t gets, at address b,
   {o(Q, c=1), o(I, c=1), o(Q, c=0), o(I, c=0)}. In the update pass, only with ``NOTCH_ENABLE`` = 1, it
   reads each background word again, forms r in the same way and writes back sat_32(bg + (r >>> k)),
   computed in 33 bits (k = ``UPDATE_SHIFT``). The shifts and ``NOTCH_ENABLE`` are taken once per bin. A
   background clear writes 0 to every address of every background memory. The notch's register
   ``bin_done`` is 1 for exactly one cycle per bin, two cycles after the bin's last residual with
   ``NOTCH_ENABLE`` = 0 and one cycle after its last update write with ``NOTCH_ENABLE`` = 1.

Output record
   When ``OUT_ENABLE`` is 1 each finished bin joins a queue of 4 that includes the record being sent; a
   bin that finds it full is dropped and sets ``RECORD_DROP``. Clearing ``OUT_ENABLE`` stops new bins from
   joining, and queued records are still sent. Records follow each other without idle nibbles when the
   queue holds more than one. A bin that finds the queue empty starts its record on ``out_d`` within two
   ``out_clk`` periods after its ``bin_done``. The framer reads the bin's four output-grid words and sends one record, nibble
   by nibble, most significant first, with ``out_d`` at 0 between records:

   .. list-table::
      :header-rows: 1

      * - Field
        - Nibbles
        - Value
      * - sync
        - 4
        - 0xAC35
      * - bin
        - 3
        - {3'b000, b}
      * - revolution
        - 4
        - revolution counter at the bin event
      * - flags
        - 1
        - [0] ``REF_VALID``, [1] ``NOTCH_ENABLE``, both as taken at the bin's admission, [3:2] 0
      * - payload
        - 16 per tone
        - for each tone from 0, its output-grid word from bit 63 down
      * - CRC
        - 4
        - CRC-16 (polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR) over the bits
          from bin to the end of the payload

   A record of four tones has 80 nibbles and takes 2.72 us.

Frontend partition ports
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - datapath reset, from the chip's synchronizer, active low
   * - ``cfg_rst_n``
     - in
     - chip reset for the register bank, active low
   * - ``sample_slot``
     - in
     - one-cycle strobe in slot cycle 0
   * - ``sample_valid``, ``sample_coil0[13:0]``, ``sample_coil1[13:0]``
     - in
     - the slot's sample, valid with ``sample_slot``
   * - ``cfg_write``, ``cfg_read``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``
     - in
     - one-cycle strobes; a write takes effect at that edge, and ``cfg_rdata`` holds the read value
       from the next cycle until the next read
   * - ``cfg_rdata[31:0]``
     - out
     - read data
   * - ``exc_valid``, ``exc_data[13:0]``
     - out
     - the slot's excitation word, once per slot; ``exc_data`` holds between strobes and is 0 after the
       datapath reset
   * - ``iq_valid``, ``iq_stream[3:0]``, ``iq_data[31:0]``
     - out
     - one rotated CIC output per strobe; ``iq_data`` holds between strobes and is 0 after the datapath
       reset
   * - ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - test controls and two scan segments
