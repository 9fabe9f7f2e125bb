Capture reset and SPI budget: closure of release 1.4
====================================================

Release 1.4 carries two repairs into the chip that ships. The ADC capture reset no longer clears a
dropped pair's overflow event that is still crossing into the core, and the SPI inputs are timed from the
falling edge of ``spi_sclk``, on which a mode-0 host launches them. The RTL of the chip level changed, so
the chip was laid out again from synthesis, the late change was made again by its stage on the new chip,
and the alarm again in metal alone on the new late-change chip. The partition's RTL and constraints did
not change, and its layout hashes as in release 1.3 (``9091ac7fe36b2cc2``).

The repairs
-----------

``overflow_toggle`` in ``ecd_adc_capture`` flips on the ``adc_dclk`` edge after the one that samples a
dropped pair's coil 1 word. It was cleared by ``adc_rst_n``, which ``CONTROL.ADC_RESET`` asserts
asynchronously, and its synchronizer and the ``fifo_overflow`` pulse register by ``adc_core_rst_n``, which
the same bit asserts one ``clk`` edge after ``CONTROL`` changes. A capture reset that took effect in the
first clk cycles after a drop cleared both sides, and ``FIFO_OVERFLOW`` was never set. The toggle now
resets with ``adc_chip_rst_n``, a new synchronizer of ``rst_n`` alone on ``adc_clk`` in
``ecd_clock_reset``, and the synchronizer and edge detector with ``core_rst_n``. The other crossings were
read for the same pattern (the SPI request and frame toggles and their synchronizers reset with the chip
reset alone, and the read acknowledge is compared as a level at bit 15 of each frame) and needed no change.

The ADC capture unit bench got the two new inputs and one test, which fills the FIFO at the burst rate
and asserts the capture reset in each of the three clk cycles after the ``adc_dclk`` edge that registers a
drop. On the unit with the new ports but the old reset wiring, all three trials fail and nothing else::

    ERROR at 150320641 ps: capture reset in core cycle 1 after a drop: 0 FIFO_OVERFLOW pulse(s) in it, 0 in all
    ERROR at 151290781 ps: capture reset in core cycle 2 after a drop: 0 FIFO_OVERFLOW pulse(s) in it, 0 in all
    ERROR at 152260921 ps: capture reset in core cycle 3 after a drop: 0 FIFO_OVERFLOW pulse(s) in it, 0 in all
    3 check(s) failed
    BENCH FAIL

With only the toggle, or only the core side, moved to the chip reset, all three trials fail too. With the
mend the bench passes in both simulators. The test finds the drop's edge from the design's ``full`` and
``pair_ready``, since the bench's own occupancy count lags by up to a slot.

``spi_mosi`` and ``spi_cs_n`` had their 35 ns budget against the rising edge of ``spi_clk``. They are now
timed against its falling edge (``-clock_fall``, 35 ns max, 0 ns min), and ``spi_miso`` is unchanged.

What the layout needed
----------------------

Each stage was run again on the build of the one before it; every step below was first tried in a
scratch clone with a build folder of its own.

1. Synthesis of the new RTL gave 15,293 cells (15,250 in release 1.3). The frozen chip's first layout
   missed sign-off's setup by 0.139 ns from ``u_core.u_registers.tracker[7]`` (``KI_SHIFT``) to
   ``u_core.u_tracker.velocity[31]``, with two more velocity bits below zero, where the flow's own final
   report read +0.03 ns. The flow's final repair had stopped early: its worst path was ``enc_z`` to its
   synchronizer, 0.285 ns short of the 2.5 ns bound in the flow and 1.21 ns clear of it at sign-off. The
   flow's extraction puts each bond pad's metal on the port net as 1.62 pF of wire (sign-off reads 0.23 pF
   in all), so the board's buf_8 there took 0.92 ns with a 1.19 ns slew and the pad 1.48 ns, and repair
   judged further steps on other paths not worth their area (RSZ-9933). Release 1.3's chip had the same
   false miss (-0.305 ns in the flow) and met the tracker path by +0.778 ns by chance of placement. The
   flow's SDC now gives the three encoder inputs sign-off's 0.17 ns slew and keeps the driving cell on
   the others. Giving the slew to every data input was tried first: it took the scan inputs' driver delay
   away, which had covered their hold into the partition in the flow's view, and hold repair added 867
   buffers until legalization failed 225 sites short.
2. The late change's first repair, on estimated wires, took the threshold compare from -0.962 to
   +0.453 ns and then took it all back (RSZ-9930, 'it cost hold slack'), because a frozen scan path
   (``u_core.u_tracker.angle[2]`` to ``u_core.u_registers.tracker[7]/SCD``) misses hold by 7 ps on
   estimated wires and its cells are locked. The extracted rounds left the compare at -0.488 ns. The
   stage now sets hold false paths to the ends that miss hold but are not new misses while setup repair
   runs, and takes them off before hold repair; the compare then reached +0.477 ns in the stage's report.
3. The revision's plan stopped three times on the new late-change chip. Address bit 1 now joins the low
   bits a gate before the decode gates that take bits 5 to 2, and from two copies; the IRQ_ENABLE write
   strobe already drives 8 loads; and the register file, between islands ``spare_c2_r0`` to
   ``spare_c2_r2`` with one of ``spare_c2_r1``'s flip-flops under a held via stack, left seven drive-1
   nets past the 250 um reach. The plan now takes the copy of bit 1 at the fan-in of the most decode gates,
   gives way to the strobe's complement with the enable load's data inputs swapped, places the two
   flip-flops apart where one island lacks a second, lets the interrupt gate read the hit repeater's 4x
   output, moves groups between islands while that shortens nets past the reach, and hands a far net's
   new loads to a stronger copy of its value or to a spare 4x buffer. Each change is in the commit that
   made it, with the plan's hand-made cases (early, spread and crowded are new). The revision then
   took 20 spares and routed 46 nets on Metal1 to Metal4::

       metal plan: 56 pins, 20 spares in 5 islands, 3 cells in place, 14 nets of the layout joined
       metal plan: 22 cells, 46 nets, 0 failures
       metal revision: 46 nets to route (18 new), 0 pruned, 0 left without loads
       nets changed outside the change list: 0
       nets whose wiring on Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2 changed: 0

The closure runs
----------------

At commit ``0bd2746``, on one build: ``signoff run signoff/frontend.toml -j 8 --record`` (on the
partition's unchanged layout, ahead of the layout changes of steps 1 to 3), then ``signoff run
signoff/NAME.toml -j 8 --record`` for ``chip``, ``eco`` and ``metal``, then the own checks of the three
chips::

    SIGNOFF PASS frontend: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF FAIL metal (not signed off): 31 passed; failed: faults; not applicable: rebuilt, record
    0 of 7 own checks failed        (frozen chip)
    0 of 7 own checks failed        (late change's chip)
    0 of 7 own checks failed        (revision's chip)

The revision's one failure was a planted fault of review M2, ``metal_event_from_exceeded``, whose patch
of ``ecd_core`` no longer applied at its old line numbers ('the fault's build failed, which is no
catch'); the revision's rule applies patches with no offset. With the hunk moved by four lines,
``signoff run signoff/metal.toml --only faults`` gave 2 of 2 on the same build, and the release run of
run record 22 judged the revision whole. The record check wrote every figure and compared none, as a
run with ``--record`` does.

The DEFs hash ``9091ac7fe36b2cc2`` (frontend), ``e493782977888a62`` (chip), ``cba7e62cdfae6870``
(late change, the revision's start hash) and ``00f91a50a0e1910d`` (revision). A second clone at the same
commit, built from an empty folder, gave the same four hashes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip 1.3
     - Chip 1.4
     - ECO 1.3
     - ECO 1.4
     - Metal 1.3
     - Metal 1.4
   * - Power at the workload, mW
     - 60.92
     - 60.78
     - 61.14
     - 61.02
     - 61.14
     - 61.03
   * - Setup, slow corner, ns
     - +0.778
     - +0.341
     - +0.514
     - +0.218
     - +0.500
     - +0.227
   * - Hold, every corner, ns
     - +0.083
     - +0.102
     - +0.083
     - +0.103
     - +0.083
     - +0.103
   * - Cell area, um2
     - 479,473
     - 482,171
     - 484,485
     - 488,502
     - 484,485
     - 488,502
   * - Cells at synthesis
     - 15,250
     - 15,293
     - 15,569
     - 15,605
     - 15,533
     - 15,541
   * - Static IR drop
     - 0.54%
     - 0.45%
     - 0.54%
     - 0.45%
     - 0.54%
     - 0.45%
   * - Mutants caught, all / control
     - 27 / 18
     - 26 / 18
     - 27 / 18
     - 26 / 18
     - 27 / 18
     - 26 / 18
   * - Changed cells of the late change (sign-off's count)
     -
     -
     - 2.09%
     - 2.60% (568 added, 142 removed)
     -
     -

The worst setup path of the frozen chip is still the tracker's loop, from ``tracker[6]`` to
``velocity[31]`` (+0.341 ns). That of the late change's chip is the threshold compare into
``u_core.u_notch.exceeded`` (+0.218 ns), 0.296 ns less than in release 1.3 and above the late change's
floor of +0.004 ns. On the revision the same path holds +0.227 ns, 9 ps more than on the late change's
chip, against the revision's floor of +0.05 ns, so the revision takes no margin from it. Power fell by
0.14, 0.12 and 0.11 mW on the three chips. The own checks give a flat skew of 0.452 ns on the frozen
chip and 0.459 ns on the other two (floor 0.50 ns), an insertion from the ``clk`` pad cell of 3.110 and
3.117 ns (floor 3.40 ns), electromigration at 38.8% of the limit on the chip (47.1% in release 1.3) and
45.4% on the partition, scan chains of 4,595 and 4,594 flip-flops (4,612 and 4,610 with the late
change), and an encoder latency of 36.0 ns with the pad. One chip mutant more survives
(26 of 30, the limit 26); the draw follows the RTL, which changed.

SPI inputs against the falling edge
-----------------------------------

At 12.5 MHz a bit at the 35 ns maximum reaches the pin 75 ns after the rising edge, 5 ns before the
edge that samples it. In the frozen chip's sign-off (``timing/func``) the worst SPI input paths are:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
   * - ``spi_cs_n`` recovery at the frame's registers
     - +2.332 ns
     - +3.285 ns
     - +3.841 ns
   * - ``spi_mosi`` setup (``u_core.u_spi.shift_data[0]``)
     - +3.984 ns
     - more than the recovery
     - more than the recovery
   * - ``spi_cs_n`` removal
     - +41.52 ns
     - +40.88 ns
     - +40.51 ns

The late change's and the revision's chips time the same constraints and pass them (their slack
checks passed in the runs above).

Worst paths
-----------

The worst setup and hold path of each chip, mode and corner of the closure runs, written by
``scripts/worst_paths.py`` from ``build/signoff/NAME/timing/MODE/CORNER``; the partition's are release
1.3's (run record 20). Slacks in ns.

=====  ============  ======  =======  ==================================================  ======================================================
Level  Mode, check   Corner  Slack    From                                                To
=====  ============  ======  =======  ==================================================  ======================================================
chip   func, setup   slow    +0.3413  ``u_core.u_registers.tracker[6]$_DFFE_PN1P_``       ``u_core.u_tracker.velocity[31]$_DFF_PN0_``
chip   func, setup   typ     +1.6850  ``enc_z``                                           ``u_core.u_tracker.u_sync_z.stage1$_DFF_PN0_``
chip   func, setup   fast    +1.9891  ``enc_z``                                           ``u_core.u_tracker.u_sync_z.stage1$_DFF_PN0_``
chip   func, hold    slow    +0.2965  ``u_core.u_notch.grid_word[200]$_DFFE_PN0P_``       ``u_core.gen_output[3].u_ram.u_macro``
chip   func, hold    typ     +0.1772  ``u_core.u_notch.grid_word[200]$_DFFE_PN0P_``       ``u_core.gen_output[3].u_ram.u_macro``
chip   func, hold    fast    +0.1022  ``u_core.u_notch.write_data[37]$_DFFE_PN0P_``       ``u_core.gen_background[6].u_ram.u_macro``
chip   shift, setup  slow    +2.3480  ``enc_a``                                           ``IO_BOND_u_pad_enc_a/pad``
chip   shift, setup  typ     +2.4033  ``enc_a``                                           ``IO_BOND_u_pad_enc_a/pad``
chip   shift, setup  fast    +2.4377  ``enc_a``                                           ``IO_BOND_u_pad_enc_a/pad``
chip   shift, hold   slow    +0.3658  ``spare_c8_r6_dff_1``                               ``u_core.gen_output[2].u_ram.read_data[56]$_DFF_PN0_``
chip   shift, hold   typ     +0.1974  ``spare_c8_r8_dff_1``                               ``u_core.gen_output[3].u_ram.read_data[57]$_DFF_PN0_``
chip   shift, hold   fast    +0.1078  ``u_core.u_tracker.angle[2]$_DFF_PN0_``             ``u_core.u_registers.tracker[7]$_DFFE_PN1P_``
eco    func, setup   slow    +0.2176  ``u_core.u_notch.output_shift_bin[2]$_DFFE_PN0P_``  ``u_core.u_notch.exceeded$_DFFE_PN0P_``
eco    func, setup   typ     +1.6850  ``enc_z``                                           ``u_core.u_tracker.u_sync_z.stage1$_DFF_PN0_``
eco    func, setup   fast    +1.9891  ``enc_z``                                           ``u_core.u_tracker.u_sync_z.stage1$_DFF_PN0_``
eco    func, hold    slow    +0.2965  ``u_core.u_notch.grid_word[200]$_DFFE_PN0P_``       ``u_core.gen_output[3].u_ram.u_macro``
eco    func, hold    typ     +0.1772  ``u_core.u_notch.grid_word[200]$_DFFE_PN0P_``       ``u_core.gen_output[3].u_ram.u_macro``
eco    func, hold    fast    +0.1026  ``u_core.u_notch.write_data[37]$_DFFE_PN0P_``       ``u_core.gen_background[6].u_ram.u_macro``
eco    shift, setup  slow    +2.3480  ``enc_a``                                           ``IO_BOND_u_pad_enc_a/pad``
eco    shift, setup  typ     +2.4033  ``enc_a``                                           ``IO_BOND_u_pad_enc_a/pad``
eco    shift, setup  fast    +2.4377  ``enc_a``                                           ``IO_BOND_u_pad_enc_a/pad``
eco    shift, hold   slow    +0.3658  ``spare_c8_r6_dff_1``                               ``u_core.gen_output[2].u_ram.read_data[56]$_DFF_PN0_``
eco    shift, hold   typ     +0.1975  ``spare_c8_r8_dff_1``                               ``u_core.gen_output[3].u_ram.read_data[57]$_DFF_PN0_``
eco    shift, hold   fast    +0.1026  ``u_core.u_tracker.angle[2]$_DFF_PN0_``             ``u_core.u_registers.tracker[7]$_DFFE_PN1P_``
metal  func, setup   slow    +0.2268  ``u_core.u_notch.output_shift_bin[2]$_DFFE_PN0P_``  ``u_core.u_notch.exceeded$_DFFE_PN0P_``
metal  func, setup   typ     +1.6850  ``enc_z``                                           ``u_core.u_tracker.u_sync_z.stage1$_DFF_PN0_``
metal  func, setup   fast    +1.9891  ``enc_z``                                           ``u_core.u_tracker.u_sync_z.stage1$_DFF_PN0_``
metal  func, hold    slow    +0.2965  ``u_core.u_notch.grid_word[200]$_DFFE_PN0P_``       ``u_core.gen_output[3].u_ram.u_macro``
metal  func, hold    typ     +0.1772  ``u_core.u_notch.grid_word[200]$_DFFE_PN0P_``       ``u_core.gen_output[3].u_ram.u_macro``
metal  func, hold    fast    +0.1026  ``u_core.u_notch.write_data[37]$_DFFE_PN0P_``       ``u_core.gen_background[6].u_ram.u_macro``
metal  shift, setup  slow    +2.3480  ``enc_a``                                           ``IO_BOND_u_pad_enc_a/pad``
metal  shift, setup  typ     +2.4033  ``enc_a``                                           ``IO_BOND_u_pad_enc_a/pad``
metal  shift, setup  fast    +2.4377  ``enc_a``                                           ``IO_BOND_u_pad_enc_a/pad``
metal  shift, hold   slow    +0.3658  ``spare_c8_r6_dff_1``                               ``u_core.gen_output[2].u_ram.read_data[56]$_DFF_PN0_``
metal  shift, hold   typ     +0.1975  ``spare_c8_r8_dff_1``                               ``u_core.gen_output[3].u_ram.read_data[57]$_DFF_PN0_``
metal  shift, hold   fast    +0.1026  ``u_core.u_tracker.angle[2]$_DFF_PN0_``             ``u_core.u_registers.tracker[7]$_DFFE_PN1P_``
=====  ============  ======  =======  ==================================================  ======================================================

Not checked
-----------

- The partition's sign-off ran once on this build, before the chip's layout changes; its layout, RTL
  and constraints are release 1.3's.
- The plan's search and its step for far nets are exercised only by the revision's real base, not by a
  hand-made case.
- ``make base-compare`` and the stricter antenna deck were not run.
