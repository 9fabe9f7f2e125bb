Clock plan over both levels
===========================

One tree carries ``core_clk`` from the ``clk`` pad at the south-west corner to the partition's clock
pin, the 12 SRAM clock pins and the top's registers. The partition's registers count flat: their
arrival is the arrival at the partition's pin plus the partition's own tree (1.69 to 1.82 ns at the
slow corner, 0.66 to 0.71 ns at the fast corner, from its routed database). The limits are 3.5 ns of
insertion from the pad and 0.6 ns of skew over every ``core_clk`` sink of both levels. The flow's
final report (``build/chip/final.clock.rpt``) gives both, at the slow corner with late derates and
at the fast corner with early ones, from the extracted wires.

Cause
-----

The earlier figures (3.25 ns, 0.68 ns) rested on estimated parasitics. With the routed wires the
stock tree reached the top's registers 4.49 ns after the clock port, with 0.55 ns of flat skew. Two
faults of the flow hid this: ``extract_parasitics`` does not hand its result to the timer, so the
final stage had timed the chip without wires, and the partition's Liberty views had been written
without them too. Both now read the SPEF back. Of the 4.49 ns, 1.07 ns lies ahead of the pad: the
board's driving cell of the constraints charges 1.6 pF that the extraction counts on the pad's net
(port, bond pad and pad pin metal). Sign-off's extraction leaves that net out, so the figures below
give insertion from the pad's own pin as well.

Attempt with region taps
------------------------

The stock tree sends the sinks near the pad up to a root near the middle of the die and pads them
back to the far ones, 20 levels deep. The first plan replaced the top of the tree: the pad drives
the partition's pin and a root buffer, the root drives one tap buffer for each region (the west strip
south and north of the first SRAM row, and each band in each SRAM column), the tree builder works on
the root and on each tap, and delay buffers even out the regions' mean arrivals afterwards.

.. list-table::
   :header-rows: 1

   * - Version
     - Delay buffers
     - Insertion from the port (ns)
     - Flat skew, slow (ns)
   * - Partition pin on the root net
     - 122
     - not routed
     - not routed (the builder gave the pin no head start)
   * - Partition pin on the pad, taps balanced
     - 25
     - 4.67
     - 1.25
   * - Clock gates on the root, each gate balanced
     - 615
     - 4.50
     - 0.66
   * - Stock tree, ``-max_skew`` 0.3, buffer distance 900 um
     - 0
     - 4.49 to 4.61
     - 0.55 to 0.61

The taps were balanced on estimated wires, and the gated branches (the SRAM read gates carry 64
registers each, 0.6 to 0.9 ns below the gate) and the chains of delay buffers changed by more than
the balance when extracted. The plan was dropped.

Fix
---

The tree builder keeps the whole tree, sees the partition's clock-tree insertion in its Liberty view
and starts the partition's pin about 1.6 ns ahead of the top's registers, and balances gated
branches against free ones. Its skew bound is 0.15 ns instead of 0.3: the flat budget of 0.6 ns
must hold the partition's own 0.13 ns and the 0.1 to 0.3 ns that routing added after the tree. The
distance between buffers is left to the builder: at 900 um the tree wandered up to 1,455 um north
and back for sinks beside the pad, and at 300 um it grew to 33 levels and 4.9 ns.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - Before
     - After
   * - Insertion from the pad / port (ns)
     - 3.42 / 4.49
     - 2.82 / 3.89
   * - Flat skew, slow / fast (ns)
     - 0.55 / 0.19
     - 0.27 / 0.13
   * - Top-level registers and SRAMs (ns)
     - 3.94 to 4.49
     - 3.62 to 3.89
   * - Partition pin; its registers (ns)
     - 2.41; 4.10 to 4.23
     - 2.03; 3.67 to 3.81
   * - Tree levels, buffers
     - 20, 1,123
     - 16, 1,171

The divided clocks are built below their test multiplexers from the divider registers in the
south-west block. At the slow corner ``smp_div_clk`` reaches its 16 registers at 5.76 to 5.82 ns and
the 14 DAC registers on port paths lie within 35 ps of their mean; ``out_div_clk`` reaches its 6 at
5.71 to 5.83 ns and the 4 output registers lie at their mean. ``core_clk``'s 5 registers on port
paths (encoder synchronizers, ``irq``, the partition's scan inputs, flat) lie within 47 ps of their
mean. Hold after the final repair is +0.108 ns in the flow (0.1 ns margin, both corners). Sign-off's
figures are in the record of run 05.

Not checked
-----------

The project's own flat-timing and clock-tree scripts were not run here. The figures moved with the
RTL during this work: on three netlists of the day the same settings gave 2.82 to 3.23 ns from the
pad and 0.27 to 0.37 ns of flat skew, and the buffer distance of 900 um had given 3.52 ns and
0.40 ns on one of them.
