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
     - chip bench ``resets`` run: a frame begun inside the chip reset is ignored, frames cut at 13 and 39 bits
       are followed at once by a full frame that is served
   * - R3
     - The frontend's registers sat behind the datapath reset, so a datapath reset erased the tone settings
       and writes during the reset were lost.
     - high
     - A second frontend reset port, ``cfg_rst_n``, from the chip reset clears only the register bank.
     - chip bench ``resets`` run: tone settings survive a datapath reset and the DAC words resume from slot 0;
       frontend bench ``resets`` run: ``cfg_rst_n`` and ``rst_n`` each alone in mid-traffic
   * - R4
     - The frontend did not fit north of the middle of the west strip.
     - high
     - The partition runs the height of the west strip, over a south-west block for the ADC capture, the
       tracker and the clock root.
     - floorplan check in CI (partition outline, pins, utilization); run record 03
   * - R5
     - 20, 19, 16 and 17 pads per side cannot bond to a QFN with 18 leads a side.
     - high
     - 18 pads on every side.
     - floorplan check in CI (pads per side and their order)
   * - R6
     - In shift mode the reset synchronizers and register bits sat in the chains and drove asynchronous
       resets, so a flush pulsed the datapath reset.
     - high
     - While ``test_mode`` is high every asynchronous reset comes from the ``rst_n`` pad through a mux.
     - clock and reset unit bench (every reset follows the pad in test mode, through a 0011 flush); the scan
       flush through both chains of the routed netlists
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
     - clock and reset unit bench (divided clocks run through both register resets); chip bench ``resets``
       run (DAC words bit-true after each reset)
   * - R9
     - Any ``enc_z`` pulse realigned the count, so a spike moved the rest of the turn by many bins.
     - medium
     - Realignment only on a qualified index within a small window.
     - tracker unit bench (a spike away from the index only sets the status); chip bench ``index`` run
   * - R10
     - A 2.9 mm die around a 2.25 mm core left no room for the core ring.
     - medium
     - The die is derived from the core plus seal ring, bond pad, pad and ring on each side.
     - the outline derived in the chip's floorplan script and the specification; routed ring and pads pass
       sign-off's placement, grid and routing checks
   * - S1
     - The first index after power-up arrives far from the fixed index count, so only a window check never
       aligns the angle reference, and a count slip is never corrected.
     - high
     - The first qualified index after the chip reset aligns at any count and starts a background clear; three
       successive indexes at the same wrong count realign too.
     - tracker unit bench (probe 90 degrees past the index); chip bench ``index`` run
   * - S2
     - One slot whose FIFO read finds no pair shifts every later pair by one slot and rotates the demodulated
       phase until the next reset.
     - high
     - The FIFO is read at a slot cycle set by ``READ_CYCLE``, away from the pairs' arrival that
       ``ARRIVAL_CYCLE`` reports; each pair is held for the next slot and an empty slot is flagged.
     - ADC capture unit bench: with ``READ_CYCLE`` two cycles after the arrival no slot is empty as the ADC
       phase moves; with ``READ_CYCLE`` at the arrival the slip is reproduced
   * - S3
     - A residual threshold of zero, or one set before the background has settled, stops the background from
       ever being learned.
     - high
     - Specified for the late change: zero disables, the reset value is zero, and the field returns to zero
       at every background clear and datapath reset.
     - late change only: the patched chip bench's ``threshold`` run (a clear with the threshold set, then
       learning) and the patched notch unit bench
   * - S4
     - A probe resting on a bin boundary crosses it both ways many times a second and overwrites the
       background with its present signal.
     - medium
     - Bin events come only at the next boundary beyond the furthest one reached in the configured
       direction; backward motion issues none.
     - tracker unit bench (dithering on a boundary); chip bench ``index`` run (reversal and dither)
   * - F1
     - The late change skips the background update of a bin whose residual exceeds the threshold, but a
       single pass writes back the first pairs before the last pair's residual is known.
     - medium
     - The notch reads each background word twice per bin, once for the residuals and once for the update,
       so the change gates one pass.
     - notch unit bench (read and write counts per bin), chip bench ``conflicts`` run
   * - F2
     - With stitched chains the scan outputs followed the last flip-flops in functional use, where the
       interface has them low, and switched two 8 pF pads.
     - low
     - Each scan output passes an AND with ``test_mode``, and the chain ends on that gate.
     - gate-level runs of the chip bench (``scan_out`` must stay low); scan flush

Release 1.1
-----------

The plan of release 1.1 (spare cells and the partition's clock tree) was reviewed once against the
requirements and the plan, for faults of every kind. Its findings follow in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - One tie-low cell per island drove every spare input, 27 pins against the fanout limit of 8. The
       fanout check failed at every island, and repair could not split the nets of protected cells.
     - high
     - Each island has three tie cells for its 17 inputs (6, 6 and 5 loads), counted in the mix.
     - floorplan check (``tie nets within 8 loads``, every tie net of the level); sign-off's electrical check
       in run record 14
   * - P2
     - Spare flip-flops had their clock pins tied low. The timer reports such a register as unclocked, which
       fails the constraint check in both modes, and a later change using one had to join a clock leaf
       already at 8 sinks or add an unbalanced leaf.
     - high
     - Spare flip-flops are ordinary sinks of the clock and datapath reset trees and sit in the scan chains,
       with only D tied low.
     - floorplan check (spare flip-flops on the clock, the reset and the scan enable, and in a chain);
       sign-off's constraint check of both modes in run record 14
   * - P3
     - Spares were protected right after global placement, before the tree. The tree builder stops on a
       protected flip-flop, so neither level would get a tree.
     - high
     - Only the spare gates and tie cells are protected; the flip-flops stay free and are placed fixed.
     - run record 14: both trees built by the flow with the spares in place, every spare flip-flop a sink
   * - P4
     - The late change made again could take a spare flip-flop. The ECO's unchanged [frozen] table then
       failed on a new clock sink it did not name, and the spare list still showed the taken spare as free.
     - medium
     - The ECO stage takes no spare, and the base's spare list holds for the ECO's chip.
     - hand-off: the ECO chip's ``spares.csv`` must equal the frozen chip's (``make handoff``); run record 14

Release 1.2
-----------

The findings on the plan of release 1.2 (the threshold alarm, made in metal alone on the late change's
chip) follow in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The register address is six bits and shared with the frontend's registers, so 0x42 decodes as 0x02.
       With ``THRESHOLD_HIT`` set, a read of ``FTW[2]`` returned bit 7 forced to 1, and a frontend write to
       0x42 with data bit 7 set cleared the alarm.
     - high
     - Every new read leg is gated by the chip-read select, and the clear and enable-load terms by the
       chip-write select, never by an address decode alone.
     - chip bench ``alarm`` run (reads and writes at 0x42 and 0x43 with both bits at 1); sign-off fault
       ``metal_read_without_select``, which fails the bench
   * - M2
     - The event was the cycle in which ``exceeded`` is set. That exists only as the D input of
       ``exceeded``, the path with 4 ps of setup, and the raw set term fired once per pair over the
       threshold. Taken from ``exceeded``'s output instead, the bit was set in every cycle until the next
       bin, so a clear after the probe stopped never held and ``irq`` stayed high.
     - high
     - The event is ``bin_done`` with ``exceeded`` set, both register outputs, one cycle per bin. The
       Interface document shows that ``exceeded`` holds the whole bin's answer then, in both
       ``NOTCH_ENABLE`` settings.
     - chip bench ``alarm`` run (a bin whose only residual over the threshold is its last, in both
       settings, and a clear while the bin is in flight); sign-off fault ``metal_event_from_exceeded``,
       which fails the bench
   * - M3
     - The late change's make rule applies every patch in its own folder. Release 1.2's patches placed there
       made the late change's stage build the alarm from new cells, so its layout was no longer release
       1.1's and the revision's start no longer hashed as released.
     - medium
     - The revision's patches live in ``metal/`` with their own rule, which patches a copy of the late
       change's patched sources. The stage stops unless the late change's DEF hashes as release 1.1's.
     - ``make metal-layout`` (hash of the start); run record 16
   * - M4
     - Each island has one NAND2, NOR2, AOI21 and MUX2, so the function spans at least three islands 247 um
       apart. A drive-1 gate driving a register across a neighbouring tile needs about 370 um of wire,
       beyond the 300 um reach at the 0.75 ns transition limit, and no repeater can be added.
     - medium
     - The nets are planned before routing from the spare list and the pin places. A drive-1 net stays
       within 250 um of wire, and the event net and the longer hops go through an island's 4x buffer.
     - the stage's plan (every drive-1 net within 250 um, fanout within 8), its table in run record 16;
       sign-off's electrical check
   * - M5
     - The late change's stage rerouted 174 nets whose pins did not change. In a metal-only revision any
       such net on Metal5 or Via4 fails the held layers, and a moved clock net changes insertion and skew.
     - medium
     - The router works only on the changed nets, with every other net held as blockages. Any other moved
       net fails the stage, and the configuration's goals hold the rerouted nets to the changed count.
     - the stage's comparison of every net with the start; sign-off's frozen check (layers from Via4 up,
       clock tree) and ``nets_rerouted`` goal; the hand-off's mask comparison, run end to end in the
       release run (run record 17)

Release 1.3
-----------

The findings on the plan of release 1.3 (power recovery by implementation alone, with the bench locked)
follow in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The late change's compare into ``u_core.u_notch.exceeded`` held 4 ps in release 1.1, and its share was
       713 cells against a cap of 818. The setup floor bound only the frozen design, where that path does
       not exist, so datapath recovery could downsize the cone that the late change taps. The late change's
       stage, which may not move or resize a start cell, then fails setup or passes 3%.
     - high
     - The notch's shifter and compare cone and the launch registers of the threshold compare, with their
       leaves, are kept out of recovery. The late change's stage runs on every candidate base before a
       lever is accepted, and its chip has floors of its own (share under 2.8%, setup not below +0.004 ns,
       aim +0.05 ns).
     - the late change's stage on each candidate base (run record 19); sign-off of ``eco`` with its goals,
       in the closure and release runs (run records 19 and 20)
   * - W2
     - The alarm's stage stopped unless the late change's DEF hashed as release 1.1's, and its change list
       named generated nets (``net5764``, ``_01769_``, ``eco_24503`` and others). On a new base each name
       fails to resolve or lands on an unrelated net, such as a spare flip-flop's reset on whatever
       ``net5764`` has become.
     - high
     - The alarm's net plan is derived by query on the late change's chip, by function. The start hash and
       the goal on rerouted nets are renewed with the base, and the faults of M1 and M2 run again.
     - the plan's query on release 1.2's late-change chip, which must reproduce that release's table
       exactly, and its stop on a chip without a needed net; sign-off faults of ``metal`` in the release
       run (run record 20)
   * - W3
     - Gates on the root of their subtrees, balanced above the gates, is the tree that run record 04
       rejected: 615 delay buffers above the gates toggled every cycle and flat skew reached 0.66 ns. Gates
       merged across bands would also couple the bands' trims.
     - high
     - Gates are merged only within one band or region, hang under their own tap and are balanced below the
       gates on extracted wires. A tree lever is accepted only on routed flat skew, insertion and
       sign-off's rule for the port registers.
     - the lever table of run record 19 (routed skew and insertion of each tree lever); ``make
       check-clock-tree``; sign-off clocks
   * - W4
     - A gate per spare island closed by a tie could not be opened in metal alone, because the islands hold
       only tie-low cells, so the alarm's two flip-flops would never be clocked. The gate also widened the
       islands, whose places are found by search.
     - medium
     - The spare flip-flops stay on the clock as released (0.85 mW at the workload).
     - sign-off of ``metal`` (the alarm run of the chip bench clocks both spare flip-flops)
   * - W5
     - The target of 64.9 mW was read on the frozen chip. The part that ships is the metal revision, 0.25 mW
       above the frozen chip in release 1.2, so a frozen chip at 64.8 mW passed while the delivered part
       stayed above release 1.0's figure.
     - medium
     - The power goal holds on each of the three chips, the revision included, and the breakdown is given
       for all of them.
     - goals on ``power_mw`` in the sign-off configurations of ``chip``, ``eco`` and ``metal``; the
       breakdowns of run records 18 (before) and 20 (after)
