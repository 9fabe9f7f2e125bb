Power levers of release 1.3
===========================

The levers of the plan were tried in build folders of their own, each a copy of release 1.2's build
with the flow's scripts changed, so that only the stages behind the change ran again. Each was judged on
the routed layout of the flow: setup and hold (``final.slack.rpt``), the insertion and spread of the
clock (``final.clock.rpt``) and the flow's power estimate (``make power-estimate POWER_STAGE=final``).
The estimate reads the stage's database at the typical corner with the extracted wires and the workload's
toggle rates of release 1.2's sign-off run, so pins of new cells take propagated activity. On release
1.2's own layouts it gave 30.78 mW for the partition against sign-off's 35.99 mW, and 29.88 mW for the
top's cells against 33.09 mW. Its clock tree agrees with sign-off's table within 1% (10.71 against 10.60
mW in the partition) while its registers read low (12.2 against 17.4 mW), so it ranks tree levers and
gives no absolute figure. The levers that were kept were then confirmed by sign-off.

The partition
-------------

The breakdown (run record 18) put 10.6 mW in the partition's tree and 3.2 mW in its 826 clock gates.
The tree builder takes the largest buffer in its list for most cells: with 16x in the list it placed 612
of them, and with 8x as the largest it placed 953 cells at 8x. A tighter slew target (``-max_slew``), a
higher load ratio, a separate cluster buffer or a larger skew bound moved the estimate by 0.4 mW at most.
A list of 2x and 4x alone saved most but took the partition's insertion to 1.54 to 1.70 ns. Setting only
the leaves (cells that drive no buffer) to 4x after the builder keeps the upper levels and the insertion.

Synthesis gives one gate to about six registers, so 184 enables hold 826 gates. Merged by enable within
each band (the enable traced back through repair's buffers), 80 gates remain, each at the centre of its
registers with its subtree built below it. The merge keeps every register on the gate of its own enable,
and sign-off's equivalence check proved the netlist against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 10 10 28

   * - Run
     - Partition's tree
     - Estimate, mW
     - Setup / hold, ns
     - Insertion, ns
     - Outcome
   * - 1.2
     - list 4x, 8x, 16x, root 16x (release 1.2)
     - 30.78
     - +0.592 / +0.106
     - 1.315 to 1.482
     - reference
   * - F2
     - list 2x, 4x, 8x, root 8x
     - 28.00
     - +0.627 / +0.105
     - 1.291 to 1.420
     - kept as the base of F16
   * - F3
     - skew bound 0.25 ns in place of 0.15
     - 30.78
     - as 1.2
     - as 1.2
     - dropped: the same tree, the bound does not bind
   * - F6
     - list 2x, 4x, root 4x
     - 26.16
     - +0.795 / +0.106
     - 1.544 to 1.697
     - dropped: insertion
   * - F13
     - F2 with ``-max_slew 0.15``
     - 27.58
     - +0.684 / +0.080
     - 1.279 to 1.404
     - dropped: 0.4 mW for 25 ps of hold
   * - F16
     - F2 with the 8x and 16x leaves set to 4x (483 cells)
     - 26.34
     - +0.512 / +0.097
     - 1.246 to 1.481
     - kept
   * - H1
     - F16 with gates merged by enable within each band (826 to 80)
     - 22.69
     - +0.835 / +0.101
     - 1.556 to 1.787
     - kept; sign-off 27.67 mW

The merged gates' subtrees add a level, so the partition's insertion rose by 0.3 ns past the aim of 1.64
ns that release 1.1 set for it. The top's insertion and flat skew are the limits that bind (at most 3.40
and 0.50 ns), and the top takes the later partition in its balance (below).

The top
-------

The top's tree above the gates is 7.1 mW, most of it the switching of the leaf nets, which the buffer
size does not change. Smaller buffers at the top (2x to 8x, 2x and 4x alone, or leaves at 4x) saved 0.15
to 1.45 mW on the estimate for 0.14 to 0.93 ns of insertion. Balancing short of the latest region on estimated wires, as the
partition does, took 0.26 to 0.6 ns off the top's insertion, because the near regions read 0.8 to 0.9 ns
early on estimated wires and the far ones 0.5 to 0.66 ns, so the tree stage no longer pads a near region
past the far ones. The top's gates (0.23 mW) and its gated subtrees (0.1 mW) are below the reach of a
merge.

Every candidate base was then signed off for slack (``signoff run --only slack``) and the late change's
stage run on it, with its own slack check, before it was kept (review W1):

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 16 36

   * - Run
     - Top (partition H1)
     - Top estimate, mW
     - Chip setup / hold, ns
     - Late change
   * - H0
     - as release 1.2
     - 30.07
     - +0.588 / +0.040
     - fails: -0.551 ns into ``u_core.u_notch.exceeded``
   * - H2
     - list 2x to 8x, balance 0.35 ns short
     - 29.32
     - -0.044 / +0.111
     - fails: -0.821 ns into ``exceeded``, recovery -0.772 ns into ``threshold[9]``
   * - H4
     - balance 0.35 ns short
     - 30.05
     - -0.444 / +0.094
     - fails: the frozen chip's own miss
   * - K1
     - H2 with setup repaired to +0.3 ns
     - 29.27
     - +0.406 / +0.102
     - fails: recovery -0.055 ns into ``threshold[9]``
   * - K2
     - H4 with setup repaired to +0.3 ns
     - 30.12
     - +0.614 / +0.094
     - passes: setup +0.264, hold +0.094 ns; 540 added, 123 removed, 0 resized or moved, 2.34%
   * - K4
     - K2 with a diode at one SRAM address input before routing
     - 30.12
     - +0.778 / +0.083
     - passes: setup +0.570, hold +0.083 ns; 2.13%, 0 resized or moved

The partition's new views change the top's synthesis (its latest path starts at the partition's
``iq_data`` outputs), so every candidate is a new netlist and a new placement. The flow repairs setup
without sign-off's 5% derates, and the tracker's loop (``u_core.u_registers.tracker[7]`` to
``u_core.u_tracker.velocity[31]``, about 7 ns of logic) lost up to 0.44 ns to them. Release 1.2 met it
by +0.382 ns on its placement alone. A repair margin of 0.3 ns at the top holds it on every placement
tried (K1, K2). The late change's compare into ``exceeded`` swung from -0.82 to +0.26 ns with the tree
above it. K2 kept the partition of H1, the top's tree as released with the balance 0.35 ns short, and
setup repaired to +0.3 ns. With the sign-off figures of the partition and K2's parasitics, the flat clock
check gives an insertion of 3.196 ns from the pad (3.312 in release 1.2) and a flat skew of 0.468 ns
(0.323), within the floors of 3.40 and 0.50 ns. The partition's early registers set the skew (2.880 ns at
``u_core.u_frontend/u_cic.integrator3[529]``, latest 3.348 ns at the top's DAC output register).

The full sign-off of K2's chip failed one check: the antenna rule on the net into
``u_core.gen_background[2].u_ram.u_macro/A_ADDR[3]``, a Metal2 run of 270 um beside the SRAM column with
a ratio of 268 against 200. The router's own check reads the same net at 164, on Metal3, and its repair
with a 25% margin would have bridged 182 nets. A diode placed beside the pin once routed was joined
through Metal3 and did not lower the Metal2 ratio. A diode beside the pin before global routing (K4,
``ANTENNA_PINS`` in the chip's setup) cleared the check, and K4 is the base kept.

Levers not taken
----------------

- Downsizing of datapath cells with setup to spare was not tried. Repair buffers and logic hold 4.8 mW of
  the partition and 0.7 mW of the top, the share that downsizing can reach, and the tree levers already
  reach the targets. The late change's cone stays untouched (review W1).
- The spare flip-flops stay on the clock (review W4).

Sign-off
--------

The partition's closure run (``signoff run signoff/frontend.toml --record``, on the build of commit
``cd2d678``, whose partition the later commits leave as it is) gave SIGNOFF PASS with 28 checks and the
goals 3 of 3: power 27.674 mW (35.994 in release 1.2), setup +0.807 ns, hold +0.100 ns, 16,594 timed
endpoints and 515,155 um2 of cells (561,018).

The late change and the revision
--------------------------------

The late change's stage, unchanged, made the ECO on K4's chip: 2.13% of instances, no start cell moved
or resized. The revision's stage made its net plan by query on that chip (review W2). On the new base the
query met four cases that release 1.2's chip did not have, and each became a rule of the plan:

- The upper address term sits behind a repair buffer: the copy at the decode gates is taken.
- The net of ``bin_done``, driven at 1, would pass the 250 um reach with the repeater: its first buffered
  copy within reach is tapped.
- One island's spare flip-flop has its reset pin under a via stack from Metal5, which stays with the held
  layers: the router shorted against it, so such flip-flops are not taken and the flip-flops move with
  the IRQ_ENABLE[7] load to an island whose flip-flops are free of it.
- The compare gate now sits beside ``exceeded`` (4 um of wire against 211 um), and the 4x repeater that
  raised the compare in release 1.2 cost it 0.58 ns: the repeater goes in only past 100 um of wire.

Release 1.2's chip still gives release 1.2's table row for row. The revision takes 19 spares and changes
46 nets (17 new, 25 extended, 1 joined, 2 cut back, 1 tie net left without loads), nothing on Via4 and
above, and the threshold compare holds +0.556 ns (``--only slack``).


The chip's closure run (``signoff run signoff/chip.toml --record``, commit ``d7e73b4`` with the build of
K4) gave SIGNOFF PASS with 30 checks and the goals 7 of 7, and the own checks passed 7 of 7:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 17)
     - Release 1.3 closure
     - Floor or target
   * - Power, partition
     - 35.99 mW
     - 27.67 mW
     - at most 33.6 mW
   * - Power, chip
     - 69.08 mW
     - 60.92 mW
     - at most 64.9 mW
   * - Setup, frontend / chip
     - +0.522 / +0.382 ns
     - +0.807 / +0.778 ns
     - at least +0.10 ns
   * - Hold, frontend / chip
     - +0.106 / +0.095 ns
     - +0.100 / +0.083 ns
     - at least +0.05 ns
   * - Insertion from the ``clk`` pad cell, slow / fast
     - 3.312 / 1.495 ns
     - 3.219 / 1.448 ns
     - at most 3.40 ns
   * - Flat skew, slow / fast
     - 0.323 / 0.202 ns
     - 0.492 / 0.284 ns
     - at most 0.50 ns
   * - Static IR drop, chip / frontend
     - 0.53% / 0.59%
     - 0.54% / 0.43%
     - 2% / 1%
   * - Electromigration, chip / frontend, of the limit
     - 47.2% / 55.0%
     - 47.1% / 45.4%
     - 100%
   * - Cell area, frontend / chip
     - 561,018 / 480,215 um2
     - 515,155 / 479,473 um2
     -
   * - Utilization, start / final
     - 53.1% / 57.4%
     - 53.1% / 56.5%
     -

The flat skew keeps 8 ps of its floor: the partition's gated subtrees reach its earliest registers 0.2
ns before the top's latest. The figures come from ``build/signoff/NAME/report.json`` and the own checks'
``FIGURE`` lines of the same build.

The breakdown after
-------------------

``make power-breakdown POWER_RUNS="frontend chip"`` on the closure runs, in mW, against run record 18:

.. list-table::
   :header-rows: 1

   * - Group
     - Frontend, 1.2
     - Frontend, 1.3
     - Chip's top, 1.2
     - Chip's top, 1.3
   * - Clock tree above the gates (taps to leaves)
     - 4.953
     - 2.092
     - 7.092
     - 7.235
   * - Clock tree below the gates
     - 5.232
     - 2.868
     - 0.096
     - 0.097
   * - Roots, trunk, branches, taps and trims
     - 0.420
     - 0.375
     - 1.534
     - 1.530
   * - Clock gates
     - 3.190 (826)
     - 0.211 (80)
     - 0.229
     - 0.231
   * - Registers
     - 17.271
     - 17.223
     - 10.463
     - 10.453
   * - Spare flip-flops
     - 0.174
     - 0.174
     - 0.681
     - 0.681
   * - Repair buffers and logic
     - 4.755
     - 4.731
     - 0.733
     - 0.776
   * - Pads
     -
     -
     - 11.812
     - 11.813
   * - Total (the chip with the partition's own run)
     - 35.994
     - 27.674
     - 69.085
     - 60.918

The partition gives the whole gain, 8.3 mW: 2.98 mW from its gates and 5.27 mW from its trees. The top's
tree stays within 0.15 mW of release 1.2, and its setup repair with 0.3 ns in hand cost 0.04 mW of
logic.

The late change's closure
-------------------------

The late change's run (``signoff run signoff/eco.toml --record`` on the same build) failed one check of
32: ``clocks``, with a clock slew of 220 ps against 150 ps at seven of the 33 new registers
(``u_core.u_registers.threshold[9]`` the worst). Every other check passed, the goals 10 of 10 among them:
power 61.16 mW, setup +0.570 ns (the threshold compare), hold +0.083 ns, 2.20% of instances changed, none
moved or resized. The rows it wrote to the sign-off record were not kept.

The stage places its new registers at the mean of the pins that they join, and the legaliser moves 147
cells over 12 rows for want of room beside the register file (``threshold[11]`` by 323 um). The clock pin
of ``threshold[9]`` then sits on a leaf of the south-west region 700 um away
(``clknet_leaf_0_clock_tap_south_west_net``), whose wire gives the slew. Release 1.2's stage met the
same kind of move (195 cells, up to 380 um) and one register on a leaf 700 um away, within the limit.
The stage is kept as it is, so the base must give the new registers room or nearer leaves; the setup
repair with 0.3 ns in hand, which adds cells in the register file, is the first suspect. The revision's
closure waits for a late-change chip that passes.

The late change's stage
-----------------------

The seven registers were not short of leaves. On the new base, 28 of the 32 register leaves within 400
um of the register file had room (113 free pins), and the stage's rule of the nearest leaf with room
would have found one within about 120 um. Its log and the patch show why it did not. The patch names
every leaf of the clock for each new register's clock pin, and the stage first connects each pin to the
first leaf named, ``clknet_leaf_0_clock_tap_south_west_net`` (five registers by the clock pad), and then
lets the pins choose in turn, each leaving that leaf just before its own choice. The pins that had not
chosen yet still hung on the first leaf, close to the register file: they counted there as loads and as
the nearest pins. Once only two were left, that leaf had room, and its nearest pin was the other
threshold register, so ``threshold[8]`` and ``threshold[9]``, the last two in the patch, took it. The
second pass, which moves a pin to the nearest leaf of the same region tree, found the same leaf for the
same reason. Legalisation then moved the other five along the same rows, and their leaves gave the rest
of the seven slews over 150 ps.

The fault is the stage's, not the base's. Release 1.2's late-change chip (release 1.1's layout) has the
same two registers on the first leaf named there, ``clknet_leaf_0_clock_tap_band_3_a_net``, 700 to 800
um from its buffer, within the slew limit by chance; run record 14 did not see it. No base lever would
remove it: any base whose first-named leaf has room sends the last registers to it.

The stage now takes every pin with a choice off the first net named before any pin chooses (commit
``5d3065c``). The patches and every other rule of the stage are unchanged. On the same base (K4) the
stage changed 2.02% of instances (449 added, 121 removed, none resized or moved; 2.13% before), every
new register sits within 123 um of its leaf's buffer, and sign-off's clock slew is at most 67 ps
(``u_core.u_registers.threshold[5]``). The threshold compare reads +0.514 ns, against +0.570 ns with the
old choice; the 56 ps were not traced to a cell or wire.

Closure of the late change
--------------------------

The late change's closure run (``signoff run signoff/eco.toml --record`` on the same build, commit
``de0b08c``) gave SIGNOFF PASS with 31 checks and the goals 10 of 10, and ``make eco-own-checks``
passed 7 of 7:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 17)
     - Release 1.3 closure
     - Floor or target
   * - Power
     - 69.34 mW
     - 61.14 mW
     - at most 64.9 mW
   * - Setup (the threshold compare into ``u_core.u_notch.exceeded``)
     - +0.004 ns
     - +0.514 ns
     - at least +0.004 ns, aim +0.05 ns
   * - Hold
     - +0.095 ns
     - +0.083 ns
     - at least +0.05 ns
   * - Instances changed (sign-off's count)
     - 2.61%
     - 2.09%
     - under 2.8%
   * - Cells resized or moved
     - 0
     - 0
     - 0
   * - Insertion from the ``clk`` pad cell, slow / fast
     - 3.325 / 1.496 ns
     - 3.220 / 1.448 ns
     - at most 3.40 ns
   * - Flat skew, slow / fast
     - 0.335 / 0.203 ns
     - 0.493 / 0.285 ns
     - at most 0.50 ns
   * - Static IR drop (VDD)
     - 0.53%
     - 0.54%
     - 2%
   * - Electromigration, chip / frontend, of the limit
     - 47.2% / 55.0%
     - 47.1% / 45.4%
     - 100%
   * - Worst clock slew
     -
     - 67 ps
     - 150 ps

The flat skew keeps 7 ps of its floor, as the frozen chip's keeps 8. ``make power-breakdown
POWER_RUNS=eco`` puts 10.62 mW on the top's registers (10.45 in the frozen chip), 0.68 mW on the spare
flip-flops as before, and 0.0002 mW on the late change's logic at the workload.

Closure of the revision
-----------------------

The revision's stage, unchanged, found its plan on the new late-change chip (the start hash renewed to
that chip's DEF, ``9524474a``): 19 spares and 46 nets (17 new, 29 changed), the same counts as on K4's
late-change chip. Its closure run (``signoff run signoff/metal.toml --record``, commit
``e9cdb56`` with the same build) gave SIGNOFF PASS with 32 checks and the goals 11 of 11, the planted
faults of reviews M1 and M2 failing the bench, and ``make metal-own-checks`` passed 7 of 7:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 17)
     - Release 1.3 closure
     - Floor or target
   * - Power
     - 69.34 mW
     - 61.14 mW
     - at most 64.9 mW, aim 62 mW
   * - Threshold compare into ``u_core.u_notch.exceeded``
     - +0.135 ns
     - +0.500 ns
     - at least +0.05 ns
   * - Hold
     - +0.095 ns
     - +0.083 ns
     - at least +0.05 ns
   * - Cells added, removed, resized or moved
     - 0
     - 0
     - 0
   * - Nets rerouted
     - 49
     - 46
     - the plan's count
   * - Insertion from the ``clk`` pad cell, slow / fast
     - 3.325 / 1.496 ns
     - 3.220 / 1.448 ns
     - at most 3.40 ns
   * - Flat skew, slow / fast
     - 0.335 / 0.203 ns
     - 0.493 / 0.285 ns
     - at most 0.50 ns
   * - Static IR drop (VDD)
     - 0.53%
     - 0.54%
     - 2%
   * - Electromigration, chip, of the limit
     - 47.2%
     - 47.1%
     - 100%

The revision's layers held: sign-off's frozen check found its base layers, clock tree, ports, pins and
every shape on Via4 and above those of the late change's chip. The threshold compare reads 14 ps less
than on the late change's chip (+0.500 against +0.514 ns). The two paths have the same cells; the launch
clock reaches ``u_core.u_notch.output_shift_bin[0]`` 12 ps later, nearly all of it in
``clock_branch_band_2_b_3`` (0.194 against 0.182 ns). Its input net, ``clock_branch_band_2_b_2_net``,
is not among the revision's changed nets, but sign-off's slow-corner extraction gives it 94.0 fF against
83.0 fF on the late change's chip: 15.2 fF of it is coupling to the revision's new net ``metal_event``
(the event repeater's output, which runs from island ``spare_c5_r4`` to the ``STATUS[7]`` next-state gate
in island ``spare_c2_r2``), less 4 fF of ground capacitance on the same wire. In release 1.2 the revision
raised the compare from +0.004 to +0.135 ns through a spare buffer, and its plan asked that no revision
take margin from that path. This one takes 14 ps of +0.514 ns and keeps ten times the aim of +0.05 ns;
the stage routes its nets beside held wires at the layers' own spacing and has no rule that keeps them
off a clock branch.

``make power-breakdown POWER_RUNS=metal`` gives the revision 3 uW more than the late change's chip, in
its clock (9.562 against 9.559 mW); sign-off's split of clock, sequential, combinational, macro and pad
power is otherwise the late change's to within 1 uW.
