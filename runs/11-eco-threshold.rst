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

Rerouted nets
-------------

Sign-off's frozen check counts 1,059 nets whose routing differs from the frozen chip, against 452 added
and 144 removed cells. ``scripts/eco_nets.py`` compares the two DEFs net by net and sorts them by cause,
with the list of nets whose wires the stage destroyed (``eco_ripped.rpt``, which the stage now writes).
Before the change, the stage destroyed the wires of every net that the patch had touched and of every net
of a new cell. It now keeps the pins of each net as they were when its wires were routed, and destroys
the wires only where they differ.

.. list-table::
   :header-rows: 1

   * - Group
     - Before
     - After
   * - Nets named by the stage for routing
     - 711 (709 nets, and the supplies ``VDD`` and ``VSS`` of removed cells, which have no signal wires)
     - 709
   * - (a) a pin added, removed or moved: pins changed, new nets, removed nets
     - 853 (257, 452, 144)
     - 853 (257, 452, 144)
   * - (b) no pin change, wires destroyed by the stage
     - 0
     - 0
   * - (c) no pin change, rerouted by the detailed router
     - 206
     - 206
   * - Nets with changed wiring, as sign-off counts them
     - 1,059
     - 1,059

The ECO's DEF was the same, byte for byte, before and after the change, so the share (2.18%) and
``cells_moved = 0`` are unchanged. No frozen net lost its wires by the stage's own choice. The 206
nets of group (c) are moved by the detailed router. 171 of them change within 5 um of a new cell's
origin (median 1.0 um), where a new cell sits under their Metal1 or Metal2 wires or blocks a pin's
access. 34 change within 1 um of a new wire of a group (a) net, mostly the long nets of inserted
buffers, where spacing moved them. One (``reset_tree_net_40``) changes 62 um from the nearest new
cell and 1.7 um from new wiring. The router takes no fixed or kept status of a wire into account, so
the stage can't hold these. The ECO is therefore not metal-only.

The counts were made by ``scripts/eco_nets.py`` on the frozen layout of run 12 and the ECO layouts
of the stage before and after the change. ``make test-eco-nets`` runs the script on two small
hand-written DEFs with one net of each group, and on a DEF with a line that is not DEF, which must fail.
