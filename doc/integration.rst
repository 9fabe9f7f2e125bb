Integration notes
=================

Nouadhibou-ECD is delivered as a complete die with its pad ring, for the 72-lead QFN of the part it
replaces. These notes give the pad list, what the board must provide, the bring-up sequence and the
hand-off views. The pins and registers are specified in the Interface document.

Pad list
--------

Every side holds 18 pads. Pads are listed in the order of the pad ring: the south and north sides from
west to east, the west and east sides from south to north. Core supplies are 1.2 V (``VDD``, ``VSS``)
and I/O supplies 3.3 V (``IOVDD``, ``IOVSS``).

.. list-table::
   :header-rows: 1

   * - Side
     - Pads in order
   * - south
     - ``clk``, ``VDD``, ``VSS``, ``rst_n``, ``enc_a``, ``enc_b``, ``enc_z``, ``IOVDD``, ``IOVSS``, ``test_mode``,
       ``scan_en``, ``scan_in[0]``, ``scan_in[1]``, ``VDD``, ``VSS``, ``scan_out[0]``, ``scan_out[1]``, ``IOVSS``
   * - west
     - ``adc_d[0]`` to ``adc_d[6]``, ``adc_dclk``, ``VDD``, ``VSS``, ``adc_frame``, ``adc_d[7]`` to ``adc_d[13]``
   * - north
     - ``dac_d[0]`` to ``dac_d[6]``, ``smp_clk``, ``VDD``, ``VSS``, ``IOVDD``, ``dac_d[7]`` to ``dac_d[13]``
   * - east
     - ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``,
       ``VDD``, ``VSS``, ``out_d[0]`` to ``out_d[3]``, ``out_clk``, ``IOVDD``, ``IOVSS``

The supply pad instances are named after their side (``u_pad_vdd_south0`` and so on), and the signal pads
after their port (``u_pad_clk``, ``gen_pad_adc_d[3].u_pad``). Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``.

Board
-----

* ``clk`` is the 117.5 MHz core clock. Everything else is timed from it except the ADC data clock and the
  SPI clock.
* The ADC is clocked from ``smp_clk`` (19.58 MHz) and returns its data on ``adc_dclk`` at twice that rate,
  coil 0 with ``adc_frame`` high and coil 1 with it low. Data must be valid from 11.5 ns to 2 ns before the
  rising edge of ``adc_dclk`` at the pin.
* The DAC takes ``dac_d`` on the rising edge of ``smp_clk``; the chip leaves it 20 ns of setup.
* The receiver of the output port samples ``out_d`` on the rising edge of ``out_clk``; the chip leaves it
  15 ns of setup.
* Loads of up to 8 pF on data outputs and 10 pF on ``smp_clk`` and ``out_clk`` are allowed for.
* ``test_mode`` and ``scan_en`` must be tied low on the board, and ``scan_in`` may be tied low.

Bring-up
--------

1. Hold ``rst_n`` low for at least 4 cycles of ``clk`` with ``clk`` running, then release it. ``smp_clk``
   and ``out_clk`` start at once.
2. Read ``ID`` (0xECD0_0104 with four tones) to check the SPI link.
3. Set ``CONTROL.DP_RESET`` and ``CONTROL.ADC_RESET``, program the frontend's ``FTW``, ``AMPLITUDE`` and
   ``REFERENCE`` registers and the chip's ``TRACKER`` and ``NOTCH`` fields.
4. Clear ``CONTROL.ADC_RESET``, read ``ADC_TIMING.ARRIVAL_CYCLE`` and set ``READ_CYCLE`` two or more
   cycles after it (modulo 6).
5. Clear ``CONTROL.DP_RESET`` and set ``OUT_ENABLE`` and ``NOTCH_ENABLE``. The release starts a background
   clear, and the first qualified index aligns the angle reference and starts another.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``: GDS, LEF, Liberty of each corner,
the final netlist, SPEF and the SDC of each mode.
