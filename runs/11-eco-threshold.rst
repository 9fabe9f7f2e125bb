Late change as an ECO on the signed-off chip
============================================

The residual threshold of the Interface document (Late change: residual threshold) went in as an ECO
on the chip's routed database: the RTL, model and bench changes as patches in ``eco/`` applied to a copy,
the patched chip synthesized by the chip's own rule, and a scripted stage (``flow/chip/eco.tcl``) that
carries the difference into the routed database with every frozen cell locked. The frontend's database
and GDS are read as they stand.

Patch
-----

``scripts/eco_patch.py`` compares the routed netlist with the patched one register by register, in
functional mode (``scan_en`` at 0, scan outputs not compared), looking through buffers and inverter pairs
and proving merges of differently built logic with z3. Against the frozen synthesis netlist the routed
one differs at 0 of 7,128 points; against the patched netlist at 65: the 33 new registers (16
``threshold``, 16 ``threshold_bin``, ``exceeded``), the 16 background memories' enable and write pins
and the 16 upper read-data bits. The patch adds 274 cells and removes 144.

The stage places the new cells beside the cells they connect to, stitches the 33 new scan flip-flops at
the two chains' ends (4,528 and 4,526 flip-flops), puts each new clock and reset pin on the nearest leaf
of its tree that has room under the fanout limit, repairs only the endpoints that the patch made worse,
and routes again only the nets whose pins changed.

Count of the change
-------------------

The share counts every cell that the ECO added, removed, resized or moved against the frozen chip
level's own instances without fill cells: 27,283, pads, SRAMs and the partition's instance included,
the partition's own cells not. Sign-off's frozen check counts the same cells (``cells_added``,
``cells_removed``, ``cells_resized``, ``cells_moved``), and the ECO's configuration holds their sum
below 3% as a goal.

.. list-table::
   :header-rows: 1

   * - Version of the stage (layouts of the same frozen database)
     - Added
     - Removed
     - Share
     - Flat skew, slow
     - Datapath reset tree
   * - First: each pin on the patch's first copy of its signal
     - 616
     - 144
     - 2.79%
     - 0.645 ns
     - 39 levels, a chain of slew buffers to a far leaf
   * - Nearest leaf with room, clock pins on flip-flop leaves only
     - 452
     - 144
     - 2.18%
     - 0.259 ns (frozen 0.260)
     - 8 levels

In the first version a pin counted the net that the patch had first given it as its own nearest
pin, so new flip-flops stayed on far leaves. Some were on a leaf of SRAMs and clock gates, which is a
level earlier than the flip-flops. No cell was resized or moved in either version.

Results
-------

The figures of the whole sign-off of the ECO's configuration and of its own checks are in the run
table and the README, from the clean ``make signoff`` run.
