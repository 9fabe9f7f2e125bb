Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases
through it. Each finding below has its failing case, its severity, the change made and the test or run
that covers it. A second set of cases, found later by reading the plan and the requirements, follows in
the same form (S1 to S4).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With four tones, one shared sine and cosine generator of one angle per cycle had to give 8 angles per
       6-cycle slot. The slot stretched to 8 cycles and the ADC FIFO overflowed after about 32 slots.
     - high
     - The mixers use the excitation phase itself (4 angles per slot). The reference offset is a rotation of
       each I/Q pair after the CIC, which is exact because the filter is linear.
     - chip bench ``workload`` run: ``adc_sample_cycles`` must be at most 6 with no FIFO overflow
   * - R2
     - ``rst_n`` synchronized into ``spi_clk`` released only after two ``spi_sclk`` edges, so the first frame
       after every reset lost two bits. An aborted frame left the bit counter misaligned.
     - high
     - The SPI bit counter and frame state are cleared asynchronously while ``spi_cs_n`` is high, and the
       register file ignores a frame begun before its reset ended.
     - chip bench ``reset_chip`` and ``spi`` runs (first frame after reset, aborted frame then a full one)
   * - R3
     - The frontend's registers sat behind the datapath reset, so a datapath reset erased the tone settings
       and writes during the reset were lost.
     - high
     - A second frontend reset port, ``cfg_rst_n``, from the chip reset clears only the register bank.
     - chip bench ``reset_datapath`` run (tone settings survive, DAC resumes)
   * - R4
     - The frontend did not fit north of the middle of the west strip.
     - high
     - The partition runs the height of the west strip, over a south-west block for the ADC capture, the
       tracker and the clock root.
     - floorplan check (partition outline and utilization) in CI
   * - R5
     - 20, 19, 16 and 17 pads per side cannot bond to a QFN with 18 leads a side.
     - high
     - 18 pads on every side.
     - floorplan check (pads per side and order) in CI
   * - R6
     - In shift mode the reset synchronizers and register bits sat in the chains and drove asynchronous
       resets, so a flush pulsed the datapath reset.
     - high
     - While ``test_mode`` is high every asynchronous reset comes from the ``rst_n`` pad through a mux.
     - clock and reset unit bench (test-mode reset bypass); shift-mode case analysis in the constraints
   * - R7
     - The encoder chain was exactly 6 cycles and left nothing for the pad delay.
     - medium
     - Step and phase error are registered together, and the encoder pad paths carry a tight maximum delay.
     - tracker unit bench: ``encoder_latency_cycles`` at most 6
   * - R8
     - Paced by ``sample_valid``, an ADC capture reset stopped the DAC. Paced by its own counter, each datapath
       reset moved the slot phase against ``smp_div_clk``.
     - medium
     - A ``sample_slot`` strobe from the divider counter paces the NCOs and mixers.
     - chip bench ``reset_adc`` and ``reset_datapath`` runs (DAC keeps running, slot phase kept)
   * - R9
     - Any ``enc_z`` pulse realigned the count, so a spike moved the rest of the turn by many bins.
     - medium
     - Realignment only on a qualified index within a small window.
     - tracker unit bench (index spike), chip bench ``index`` run
   * - R10
     - A 2.9 mm die around a 2.25 mm core left no room for the core ring.
     - medium
     - The die is derived from the core plus seal ring, bond pad, pad and ring on each side.
     - floorplan check (die and core outline) in CI
   * - S1
     - The first index after power-up arrives far from the fixed index count, so only a window check never
       aligns the angle reference, and a count slip is never corrected.
     - high
     - The first qualified index after the chip reset aligns at any count and starts a background clear; three
       successive indexes at the same wrong count realign too.
     - tracker unit bench (probe 90 degrees past the index), chip bench ``index`` run
   * - S2
     - One slot whose FIFO read finds no pair shifts every later pair by one slot and rotates the demodulated
       phase until the next reset.
     - high
     - The FIFO is read at a slot cycle set by ``READ_CYCLE``, away from the pairs' arrival that
       ``ARRIVAL_CYCLE`` reports; each pair is held for the next slot and an empty slot is flagged.
     - chip bench ``reset_adc`` run (arrival cycle, no empty slot in steady state)
   * - S3
     - A residual threshold of zero, or one set before the background has settled, stops the background from
       ever being learned.
     - high
     - Specified for the late change: zero disables, the reset value is zero, and the field returns to zero
       at every background clear and datapath reset.
     - not built yet: the late change's bench
   * - S4
     - A probe resting on a bin boundary crosses it both ways many times a second and overwrites the
       background with its present signal.
     - medium
     - Bin events come only at the next boundary beyond the furthest one reached in the configured
       direction; backward motion issues none.
     - tracker unit bench (dithering on a boundary), chip bench ``reversal`` run
