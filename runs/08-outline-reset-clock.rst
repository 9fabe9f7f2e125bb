Frozen outline, datapath reset tree and clock branches
======================================================

Three changes to the layout scripts, each judged on the chip's layout of the flow and then by the
sign-off's timing checks (``--only slack,electrical,clocks,exceptions,constrained``). The RTL is that
of the freeze; the layouts are those of commits ``e2b14c6`` (first version) and ``e8e86e0``.

Outline as constants
--------------------

The floorplans sized die and core from the cell area at each run, so any change of the netlist could
move the frozen outline. Both now take the outline as constants: die 3,027 um square, core 2,226.24 x
2,222.64 um at (400.32, 400.68), partition 415.68 x 2,018.52 um at (440.64, 532.98). The derivation
stays in the specification (Floorplan). The floorplans report the utilization that the cells reach in
the frozen outline (chip 53.1% against the start of 53%, partition 60.0%), and the floorplan check
compares die, core and the partition's box with the specification's figures. On a DEF whose die was
made 1 um wider it failed::

    FAIL die 0.00 0.00 3028.00 3027.00 (frozen: 0 0 3027 3027)
    check_floorplan: 1 checks failed

Datapath reset tree
-------------------

The release register ``u_core.u_clock_reset.datapath_active`` drives, through its test bypass, 2,910
reset pins of the top and the partition's ``rst_n``. Repair had built a chain of single buffers along
the net, and the sign-off of run 07 failed setup into the partition's pin by 0.529 ns and recovery into
background memory 2's read registers by 0.055 ns. The net now gets a tree of its own after global
placement (``flow/lib/reset_tree.tcl``): the buffers that placement put on it are removed, the release
register and its bypass are placed beside the partition's ``rst_n`` pin, a root buffer drives that pin
and the tree, and the reset pins are split by place into leaves of 8 (the cells' fanout limit) with four
branches a buffer above them. The tree's nets are kept from repair.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Run 07
     - Layout of ``e8e86e0``
   * - Setup at placement (ns)
     - -0.847
     - +0.381
   * - Worst slack through the reset source (ns)
     - -0.529 (sign-off)
     - +4.767 (flow, extracted)
   * - Tree
     - chain built by repair
     - 854 buffers, 7 levels with the root
   * - Arrival at the reset pins (ns from the clock port)
     - not measured
     - 5.099 to 6.979 (spread 1.880)

The first version left the partition's pin on the bypass mux's own net, and its slew of 0.840 ns broke
the limit of 0.75 ns; the root buffer mended it.

Clock branches
--------------

The stock tree over all sinks (run record 04) sent even the registers beside the ``clk`` pad through
the middle of the die. It reached them 17 levels deep, latest of all, and its insertion moved by half
a nanosecond between layouts of the same flow. The clock script (``flow/chip/clock.tcl``) now builds
the top of the tree from the floorplan. Two root buffers beside the pad drive one branch per region.
The regions are the south-west block, the west channel, the partition's pin, band 1 and the two SRAM
columns' halves of bands 2 and 3, found from the partition's edges, the SRAM columns and the gaps
between SRAM rows. Each branch is a chain of ``sg13g2_buf_16`` every 500 um along the channels to a
tap at the middle of its sinks, and the tree builder works below each tap. Delay cells at the
branches' starts bring each region's mean arrival to the latest one, the partition counting the mean
of its own tree from its Liberty view (1.64 to 1.78 ns). Balanced on estimated wires, the far branches
came out 0.2 to 0.35 ns early once routed. The final stage therefore evens the regions out again on
the extracted wires and routes the few new cells incrementally. The clock muxes' test inputs get a
branch of their own without balance delay. Behind the balanced south-west branch, shift mode had
reached the output-port registers 1.61 ns after their mean, against the limit of 1.2 ns.

Arrivals by region, late at the slow corner from the clock port, including 1.07 ns of the board's
driver on the pad's net (flow extraction)::

    region              sinks   before (run of the session's start)   after (e8e86e0)
                                mean   range                           mean   range
    band 1                198   4.403  4.269 to 4.536                  4.052  3.979 to 4.088
    band 2 A             1620   4.383  4.306 to 4.467                  4.097  3.951 to 4.210
    band 2 B              555   4.393  4.285 to 4.544                  4.115  3.979 to 4.144
    band 3 A              260   4.284  4.153 to 4.412                  4.089  3.994 to 4.126
    band 3 B              414   4.291  4.195 to 4.393                  4.104  4.020 to 4.156
    partition (pin+1.71)    1   4.308                                  4.064
    south-west block      177   4.615  4.267 to 4.782                  4.070  4.005 to 4.100
    west channel           63   4.300  4.260 to 4.364                  4.118  4.080 to 4.161

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 07
     - Layout of ``e2b14c6``
     - Layout of ``e8e86e0``
   * - Insertion from the pad, slow (ns)
     - 3.5
     - 3.953
     - 3.035
     - 3.135
   * - Flat skew, slow / fast (ns)
     - 0.6
     - 0.695 / not given
     - 0.463 / 0.126
     - 0.260 / 0.131

The first version was balanced on estimated wires only; the second adds the balance on the extracted
wires, which cost 0.1 ns of insertion and halved the skew. Sign-off's timing checks on the second
layout pass: setup +0.234 ns, hold +0.115 ns, clocks 19 of 19 items (port skew in shift mode
included), electrical 19 of 19. Run record 04 counts as the first attempt at region taps; this is the
second, and it meets both limits with 0.365 ns and 0.340 ns in hand.
