Metal revision: the threshold alarm
===================================

Release 1.2 adds ``STATUS[7]`` ``THRESHOLD_HIT`` and ``IRQ_ENABLE[7]`` to the late change's chip of
release 1.1 as a revision in the metal and via layers below Metal5, built from the spare cells of release
1.1 (Interface document, Metal revision: threshold alarm). This record is the closure run of the
revision.

The build folder was empty (the machine's cache had been replaced). ``make flow``, ``make eco-layout
eco-gds``, ``make metal-synth metal-layout`` and ``make metal-gds`` rebuilt every layout from committed
files, with the scripts of commit ``e18da12``. The frontend's, the frozen chip's and the late change's
DEFs hash as in run record 15 (``a384c6210508d07a``, ``afe8177c154fe958`` and ``e48877502b99dd29``), and
the revision's stage checked the last of these before it started. The revision's DEF hashes
``a81b2943f9f1e80f``, its GDS ``26987baee7c7f146``.

Then ``signoff run signoff/metal.toml -j 12 --record`` ran once on the whole revision, followed by
``signoff run signoff/frontend.toml -j 12``, ``make metal-own-checks`` and ``signoff run
signoff/metal.toml -j 12 --only power,levels,lvs --record``::

    SIGNOFF FAIL metal (not signed off): 30 passed; failed: lvs, levels; not applicable: rebuilt, record
    SIGNOFF PASS frontend: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    0 of 7 own checks failed        (revision's chip)
    SIGNOFF PARTIAL metal (not signed off): 3 passed (power, levels, lvs); not applicable: record

The first run failed two checks, both for one cause: the frontend's own sign-off had not yet run on this
build. ``levels`` said ``ecd_frontend: no run of its own has judged this GDS``, and ``lvs`` gave 24 of 25
items with ``inside/ecd_frontend: nothing shows that this macro is clean``. The same run's power (33.35 mW)
left the partition out. After the frontend's run (SIGNOFF PASS, with the figures of run record 15), the
second run of the revision judged ``power``, ``levels`` and ``lvs`` again and renewed the recorded power.
The own checks first failed ``check-em`` once, for the same cause (no current files of the frontend's ir
run), and passed when run again after it. The whole sign-off of all four configurations in one build is
the release run, which is still to come.

The first run's checks, as it printed them (its report is ``build/signoff/metal/report.json``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  placement    3 of 3 items passed, 153 s
    PASS  crossings    12 of 12 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  bench        13 of 13 items passed, 165 s
    PASS  grid         11 of 11 items passed, 166 s
    PASS  antenna      1 of 1 items passed, 178 s
    PASS  parasitics   3 of 3 items passed, 188 s
    PASS  electrical   19 of 19 items passed, 191 s
    PASS  slack        42 of 42 items passed, 192 s
    PASS  corners      12 of 12 items passed, 198 s
    PASS  constrained  19 of 19 items passed, 242 s
    PASS  clocks       19 of 19 items passed, 243 s
    PASS  sdc          24 of 24 items passed, 243 s
    PASS  exceptions   3 of 3 items passed, 243 s
    PASS  frozen       12 of 12 items passed, 247 s
    PASS  macros       11 of 11 items passed, 254 s
    PASS  coverage     3 of 3 items passed, 384 s
    PASS  rtl          6 of 6 items passed, 400 s
    PASS  routing      6 of 6 items passed, 501 s
    PASS  gatesim      16 of 16 items passed, 562 s
    PASS  power        5 of 5 items passed, 818 s
    PASS  mutants      2 of 2 items passed, 895 s
    PASS  ir           2 of 2 items passed, 915 s
    PASS  drc          3 of 3 items passed, 3350 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 150 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The frozen check compared the revision's DEF with the late change's: 0 changes in base layers, clock
tree, ports, pins, pin order, outline and each of Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2.
The goals gave 0 cells added, removed, resized and moved, and 49 nets rerouted (at most 49).

Before and after
----------------

Against the late change's chip of release 1.1 (run record 14 for its figures, run record 15 for its
release). The revision's figures are those of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Late change, release 1.1
     - Metal revision
     - Source
   * - Cells added, removed, resized, moved
     - (the ECO: 581, 132, 0, 0 against the frozen chip)
     - 0, 0, 0, 0
     - sign-off frozen, goals
   * - Nets rerouted
     - (the ECO: 1,059 against the frozen chip)
     - 49 (at most 49)
     - sign-off goals, ``nets_rerouted``
   * - Base layers, clock tree, ports, pins, outline, Via4 and every layer above
     - 
     - 0 changes each
     - sign-off frozen
   * - Setup slack, slow corner, func
     - +0.004 ns
     - +0.135 ns
     - sign-off slack
   * - Hold slack, fast corner
     - +0.095 ns
     - +0.095 ns
     - sign-off slack
   * - Flat timing over both levels
     - setup +0.004 ns, hold +0.095 ns
     - setup +0.135 ns, hold +0.095 ns
     - ``make metal-own-checks``
   * - Clock insertion from the ``clk`` pad, slow and fast; skew
     - 3.325 ns, 1.496 ns; 0.335 ns
     - 3.325 ns, 1.496 ns; 0.335 ns
     - ``make metal-own-checks``
   * - Scan chains, flush
     - 4,611 and 4,609; passes
     - 4,611 and 4,609; passes, with the two spare flip-flops now in use in their places
     - ``make metal-own-checks``
   * - Encoder edge to angle
     - 36.0 ns
     - 36.02 ns
     - ``make metal-own-checks``
   * - DC electromigration, worst of the limit
     - 47.2% chip
     - 47.2% chip, 55.0% frontend
     - ``make metal-own-checks``
   * - Outputs unknown after reset, four states
     - 0
     - 0 on the revised RTL and netlist
     - ``make metal-own-checks``
   * - Wire length
     - 2,696,760 um
     - 2,701,789 um
     - sign-off figures
   * - Power at the workload
     - 69.34 mW
     - 69.34 mW
     - sign-off power
   * - Static IR drop
     - 0.53%
     - 0.46%
     - sign-off ir
   * - Coverage, lines and branches
     - 96.8% / 95.0%
     - 96.8% / 95.0% (1,145 of 1,183; 645 of 679)
     - sign-off coverage
   * - Mutants, all and control
     - 27 / 18
     - 27 of 30 / 18 of 20, the survivors those argued in ``tb/surviving_mutants.rst`` (3, 4, 28, 91, 95)
     - sign-off mutants
   * - Faults of review M1 and M2
     - 
     - 2 of 2 fail the bench
     - sign-off faults
   * - DRC, LVS, antenna
     - clean
     - DRC 0, antenna 0; LVS clean in the second run
     - sign-off drc, lvs, antenna
   * - Equivalence of the routed netlist with the revised RTL
     - 
     - equivalent (``make metal-equiv``, 18 s)
     - equivalence proof

The wire length grew by 5,029 um, of which the 18 new nets take most; the event net alone is 1,431 um.

The threshold compare
---------------------

In release 1.1 the late change's compare into ``u_core.u_notch.exceeded`` ended in ``eco_24503``
(``sg13g2_o21ai_1``) driving 36 fF at a 0.57 ns transition, with 4 ps of setup slack. The revision moves
the register's D pin to a spare ``sg13g2_buf_4`` of island ``spare_c5_r3`` on a new net
(``metal_threshold_compare``, 39 um), and the buffer drives the old net ``eco_net_12756`` to the
register. On the routed revision the gate drives 11.9 fF at 0.23 ns (0.282 ns of delay), the buffer
46.7 fF at 0.10 ns (0.286 ns), and the path from ``u_core.u_notch.output_shift_bin[3]`` to
``u_core.u_notch.exceeded`` is the chip's worst with +0.135 ns at the slow corner, above the +50 ps aim.
The buffer lies about 250 um from the register, so its own delay is now most of what was gained; a
buffer nearer the gate would gain more, but the nearest island with a free 4x buffer is this one.

Net plan
--------

``metal_route.py plan`` wrote the plan from the spare list (``spares_start.csv``) and the pin places
before any routing: ``build/metal/chip/plan_cells.csv`` and ``plan_nets.csv``, copied here. Every
drive-1 net is within 250 um of estimated and of routed wire, and every net holds 8 loads or fewer,
tie nets included (``metal plan: 23 cells, 49 nets, 0 failures``). The two flip-flops keep their
clock pins and scan positions; their reset pins move from the spare island's leaf to ``net5764``, a leaf
of the register file's chip reset, which goes from 6 to 8 loads. Every read leg passes through
``metal_read_select``, formed from the register file's decode of chip reads, and the clear and the enable
load take ``net3318`` and ``_02530_``, the register file's write strobes of ``STATUS`` and ``IRQ_ENABLE``
(review M1). The equivalence proof of the routed netlist with the revised RTL and the bench's alarm case,
with frontend frames at 0x42 and 0x43, cover these choices.

Cells, each with its new function:

.. list-table::
   :header-rows: 1

   * - Instance
     - Island
     - Cell
     - Function
     - Inputs
     - Output
   * - ``spare_c2_r1_dff_0``
     - spare_c2_r1
     - ``sg13g2_sdfrbpq_1``
     - THRESHOLD_HIT register
     - ``D=metal_hit_next RESET_B=net5764``
     - 
   * - ``spare_c2_r1_dff_1``
     - spare_c2_r1
     - ``sg13g2_sdfrbpq_1``
     - IRQ_ENABLE[7] register
     - ``D=metal_enable_next RESET_B=net5764``
     - 
   * - ``spare_c2_r1_buf_4``
     - spare_c2_r1
     - ``sg13g2_buf_4``
     - THRESHOLD_HIT repeater
     - ``A=spare_c2_r1_dff_0_scan``
     - ``X=metal_hit_copy``
   * - ``spare_c2_r1_xor2``
     - spare_c2_r1
     - ``sg13g2_xor2_1``
     - IRQ_ENABLE[7] repeater
     - ``A=spare_c2_r1_dff_1_scan``
     - ``X=metal_enable_copy``
   * - ``spare_c2_r1_mux2``
     - spare_c2_r1
     - ``sg13g2_mux2_1``
     - IRQ_ENABLE[7] load
     - ``S=_02530_ A0=spare_c2_r1_dff_1_scan A1=u_core.u_registers.command_data\[7\]``
     - ``X=metal_enable_next``
   * - ``spare_c2_r1_nand2``
     - spare_c2_r1
     - ``sg13g2_nand2_1``
     - STATUS[7] clear
     - ``A=net3318 B=u_core.u_registers.command_data\[7\]``
     - ``Y=metal_clear_n``
   * - ``spare_c2_r0_nand2``
     - spare_c2_r0
     - ``sg13g2_nand2_1``
     - read decode of 0x02 and 0x03
     - ``A=_01769_ B=net1889``
     - ``Y=metal_read_decode_n``
   * - ``spare_c2_r1_nor2``
     - spare_c2_r1
     - ``sg13g2_nor2_1``
     - read select
     - ``A=metal_read_decode_n B=_01766_``
     - ``Y=metal_read_select``
   * - ``spare_c2_r2_mux2``
     - spare_c2_r2
     - ``sg13g2_mux2_1``
     - read bit
     - ``S=net1885 A0=metal_enable_copy A1=metal_hit_copy``
     - ``X=metal_read_bit``
   * - ``spare_c2_r1_a21oi``
     - spare_c2_r1
     - ``sg13g2_a21oi_1``
     - read data bit 7
     - ``A1=metal_read_select A2=metal_read_bit B1=_01895_``
     - ``Y=metal_read_data_n``
   * - ``spare_c2_r1_inv_0``
     - spare_c2_r1
     - ``sg13g2_inv_1``
     - read data bit 7
     - ``A=metal_read_data_n``
     - ``Y=metal_read_data``
   * - ``u_core.u_registers.read_data\[7\]$_DFFE_PN0P_``
     - (in place)
     - ``sg13g2_sdfrbpq_1``
     - read data register
     - ``D=metal_read_data``
     - 
   * - ``spare_c2_r0_a21oi``
     - spare_c2_r0
     - ``sg13g2_a21oi_1``
     - interrupt
     - ``A1=spare_c2_r1_dff_0_scan A2=spare_c2_r1_dff_1_scan B1=_12580_``
     - ``Y=metal_irq_n``
   * - ``spare_c2_r0_inv_0``
     - spare_c2_r0
     - ``sg13g2_inv_1``
     - interrupt
     - ``A=metal_irq_n``
     - ``Y=metal_irq_next``
   * - ``u_core.u_registers.irq$_DFF_PN0_``
     - (in place)
     - ``sg13g2_sdfrbpq_2``
     - interrupt register
     - ``D=metal_irq_next``
     - 
   * - ``spare_c6_r5_buf_4``
     - spare_c6_r5
     - ``sg13g2_buf_4``
     - bin_done repeater
     - ``A=u_core.u_notch.bin_done``
     - ``X=metal_bin_done``
   * - ``spare_c4_r4_nand2``
     - spare_c4_r4
     - ``sg13g2_nand2_1``
     - event
     - ``A=metal_bin_done B=u_core.u_notch.exceeded``
     - ``Y=metal_event_n``
   * - ``spare_c4_r4_inv_0``
     - spare_c4_r4
     - ``sg13g2_inv_1``
     - event
     - ``A=metal_event_n``
     - ``Y=metal_event_local``
   * - ``spare_c4_r4_buf_4``
     - spare_c4_r4
     - ``sg13g2_buf_4``
     - event repeater
     - ``A=metal_event_local``
     - ``X=metal_event``
   * - ``spare_c2_r2_a21oi``
     - spare_c2_r2
     - ``sg13g2_a21oi_1``
     - STATUS[7] next state
     - ``A1=metal_hit_copy A2=metal_clear_n B1=metal_event``
     - ``Y=metal_hit_next_n``
   * - ``spare_c2_r2_inv_0``
     - spare_c2_r2
     - ``sg13g2_inv_1``
     - STATUS[7] next state
     - ``A=metal_hit_next_n``
     - ``Y=metal_hit_next``
   * - ``eco_24503``
     - (in place)
     - ``sg13g2_o21ai_1``
     - threshold compare
     - 
     - ``Y=metal_threshold_compare``
   * - ``spare_c5_r3_buf_4``
     - spare_c5_r3
     - ``sg13g2_buf_4``
     - threshold compare repeater
     - ``A=metal_threshold_compare``
     - ``X=eco_net_12756``

Nets, with loads and wire before and after (the routed length is that of the final DEF):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver cell
     - Loads before
     - Loads after
     - Estimated um
     - Routed um
   * - ``_01766_``
     - ``sg13g2_nand2_1``
     - 2
     - 3
     - 114
     - 108
   * - ``_01769_``
     - ``sg13g2_and2_1``
     - 4
     - 5
     - 173
     - 174
   * - ``_01895_``
     - ``sg13g2_inv_1``
     - 1
     - 1
     - 91
     - 88
   * - ``_02530_``
     - ``sg13g2_inv_1``
     - 7
     - 8
     - 199
     - 205
   * - ``_12580_``
     - ``sg13g2_nand4_1``
     - 1
     - 1
     - 161
     - 99
   * - ``eco_net_12756``
     - ``sg13g2_buf_4``
     - 1
     - 1
     - 453
     - 256
   * - ``metal_bin_done``
     - ``sg13g2_buf_4``
     - 0
     - 1
     - 663
     - 680
   * - ``metal_clear_n``
     - ``sg13g2_nand2_1``
     - 0
     - 1
     - 156
     - 200
   * - ``metal_enable_copy``
     - ``sg13g2_xor2_1``
     - 0
     - 1
     - 157
     - 167
   * - ``metal_enable_next``
     - ``sg13g2_mux2_1``
     - 0
     - 1
     - 18
     - 18
   * - ``metal_event``
     - ``sg13g2_buf_4``
     - 0
     - 1
     - 1095
     - 1431
   * - ``metal_event_local``
     - ``sg13g2_inv_1``
     - 0
     - 1
     - 5
     - 5
   * - ``metal_event_n``
     - ``sg13g2_nand2_1``
     - 0
     - 1
     - 10
     - 10
   * - ``metal_hit_copy``
     - ``sg13g2_buf_4``
     - 0
     - 2
     - 176
     - 181
   * - ``metal_hit_next``
     - ``sg13g2_inv_1``
     - 0
     - 1
     - 164
     - 198
   * - ``metal_hit_next_n``
     - ``sg13g2_a21oi_1``
     - 0
     - 1
     - 2
     - 2
   * - ``metal_irq_n``
     - ``sg13g2_a21oi_1``
     - 0
     - 1
     - 2
     - 2
   * - ``metal_irq_next``
     - ``sg13g2_inv_1``
     - 0
     - 1
     - 120
     - 126
   * - ``metal_read_bit``
     - ``sg13g2_mux2_1``
     - 0
     - 1
     - 158
     - 181
   * - ``metal_read_data``
     - ``sg13g2_inv_1``
     - 0
     - 1
     - 85
     - 86
   * - ``metal_read_data_n``
     - ``sg13g2_a21oi_1``
     - 0
     - 1
     - 2
     - 4
   * - ``metal_read_decode_n``
     - ``sg13g2_nand2_1``
     - 0
     - 1
     - 164
     - 167
   * - ``metal_read_select``
     - ``sg13g2_nor2_1``
     - 0
     - 1
     - 6
     - 7
   * - ``metal_threshold_compare``
     - ``sg13g2_o21ai_1``
     - 0
     - 1
     - 34
     - 39
   * - ``net1885``
     - ``sg13g2_inv_1``
     - 1
     - 2
     - 171
     - 172
   * - ``net1889``
     - ``sg13g2_inv_1``
     - 6
     - 7
     - 193
     - 190
   * - ``net3318``
     - ``sg13g2_buf_1``
     - 5
     - 6
     - 207
     - 208
   * - ``net5764``
     - ``sg13g2_buf_1``
     - 6
     - 8
     - 166
     - 163
   * - ``reset_tree_net_4``
     - ``sg13g2_buf_2``
     - 6
     - 5
     - 285
     - 285
   * - ``reset_tree_net_9``
     - ``sg13g2_buf_4``
     - 6
     - 5
     - 548
     - 547
   * - ``spare_c2_r0_tie_0_net``
     - ``sg13g2_tielo``
     - 6
     - 5
     - 34
     - 32
   * - ``spare_c2_r0_tie_1_net``
     - ``sg13g2_tielo``
     - 6
     - 4
     - 25
     - 20
   * - ``spare_c2_r0_tie_2_net``
     - ``sg13g2_tielo``
     - 5
     - 2
     - 16
     - 11
   * - ``spare_c2_r1_dff_0_scan``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - 3
     - 186
     - 185
   * - ``spare_c2_r1_dff_1_scan``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - 4
     - 238
     - 237
   * - ``spare_c2_r1_tie_0_net``
     - ``sg13g2_tielo``
     - 6
     - 0
     - 31
     - 0
   * - ``spare_c2_r1_tie_1_net``
     - ``sg13g2_tielo``
     - 6
     - 1
     - 25
     - 15
   * - ``spare_c2_r1_tie_2_net``
     - ``sg13g2_tielo``
     - 5
     - 1
     - 15
     - 11
   * - ``spare_c2_r2_tie_0_net``
     - ``sg13g2_tielo``
     - 6
     - 3
     - 35
     - 30
   * - ``spare_c2_r2_tie_1_net``
     - ``sg13g2_tielo``
     - 6
     - 5
     - 25
     - 24
   * - ``spare_c2_r2_tie_2_net``
     - ``sg13g2_tielo``
     - 5
     - 2
     - 15
     - 11
   * - ``spare_c4_r4_tie_0_net``
     - ``sg13g2_tielo``
     - 6
     - 5
     - 31
     - 28
   * - ``spare_c4_r4_tie_1_net``
     - ``sg13g2_tielo``
     - 6
     - 5
     - 25
     - 20
   * - ``spare_c4_r4_tie_2_net``
     - ``sg13g2_tielo``
     - 5
     - 3
     - 15
     - 15
   * - ``spare_c5_r3_tie_2_net``
     - ``sg13g2_tielo``
     - 5
     - 4
     - 15
     - 15
   * - ``spare_c6_r5_tie_2_net``
     - ``sg13g2_tielo``
     - 5
     - 4
     - 15
     - 15
   * - ``u_core.u_notch.bin_done``
     - ``sg13g2_sdfrbpq_1``
     - 2
     - 3
     - 172
     - 172
   * - ``u_core.u_notch.exceeded``
     - ``sg13g2_sdfrbpq_2``
     - 3
     - 4
     - 332
     - 335
   * - ``u_core.u_registers.command_data\[7\]``
     - ``sg13g2_sdfrbpq_1``
     - 3
     - 5
     - 96
     - 96


Nets changed
------------

The stage's net list (``build/metal/chip/nets.csv``) names 49 nets: 18 new, 27 extended from their kept
wiring, 1 joined to its kept wiring on the held layers (``eco_net_12756``, which has Metal5 wiring), 2 cut
back to their kept pins (``reset_tree_net_4`` and ``reset_tree_net_9``, which lost the two flip-flops'
reset pins) and 1 tie net left without loads (``spare_c2_r1_tie_0_net``, whose driver stays). The
stage's comparison of every net with the start found 0 nets changed outside the list and 0 changes on
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. Sign-off counts the same 49 nets as rerouted.

Masks
-----

``scripts/mask_compare.py`` compared the revision's GDS with the late change's, flattened, layer by
layer (run by hand on this build with the hand-off's options; the hand-off runs it again)::

    masks that differ: Metal1 (8/0), Metal2 (10/0, 10/22), Via1 (19/0), Via2 (29/0), Metal3 (30/0, 30/22), Via3 (49/0), Metal4 (50/0, 50/22)
    57 layers, 47 equal, 10 differ, each within the allowed set

Only Metal1 to Metal4 and Via1 to Via3 differ, so the target of the release (no mask from Via4 up) is met
and no attempt needed Metal5. The fill of Metal2, Metal3 and Metal4 was redone around the new wiring;
Metal1 took no new fill.

Routing attempts
----------------

The stage reached its present form in three attempts on the layout of release 1.1, whose logs were not
kept:

1. The router's top layer at Metal5: the router laid new Metal5 on 6 nets, which the held layers forbid.
2. The top layer at Metal4: ``eco_net_12756``, which reaches the register on Metal5, could not be
   extended on its kept wiring, and the router rerouted the whole net (DRT-9675), Metal5 included.
3. Each net with held wiring gets an anchor pin at its nearest kept wire below Metal5, and the router
   joins the new branch there. This routed every net on Metal1 to Metal4. One further fix kept the
   router's wiring inside the boxes whose other wiring it had seen, after a first full sign-off of this
   form found shorts outside them in routing, DRC and LVS.

Worst paths
-----------

The worst setup and hold path of each mode at each corner, from the reports of the runs above. The
chip's and the late change's come with the release run.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode, check
     - Corner
     - Slack (ns)
     - Path
   * - metal
     - func, setup
     - slow
     - +0.135
     - ``u_core.u_notch.output_shift_bin[3]`` to ``u_core.u_notch.exceeded``
   * - metal
     - func, setup
     - typ
     - +1.663
     - ``enc_z`` to ``u_core.u_tracker.u_sync_z.stage1``
   * - metal
     - func, setup
     - fast
     - +1.976
     - ``enc_z`` to ``u_core.u_tracker.u_sync_z.stage1``
   * - metal
     - func, hold
     - slow
     - +0.257
     - ``u_core.u_notch.grid_word[199]`` to the SRAM ``u_core.gen_output[3].u_ram.u_macro``
   * - metal
     - func, hold
     - typ
     - +0.153
     - ``u_core.u_notch.grid_word[199]`` to the SRAM ``u_core.gen_output[3].u_ram.u_macro``
   * - metal
     - func, hold
     - fast
     - +0.095
     - ``u_core.u_notch.grid_word[199]`` to the SRAM ``u_core.gen_output[3].u_ram.u_macro``
   * - metal
     - shift, setup
     - slow
     - +1.560
     - ``enc_z`` to the pin ``ANTENNA_1/A``
   * - metal
     - shift, setup
     - typ
     - +1.898
     - ``enc_z`` to the pin ``ANTENNA_1/A``
   * - metal
     - shift, setup
     - fast
     - +2.119
     - ``enc_z`` to the pin ``ANTENNA_1/A``
   * - metal
     - shift, hold
     - slow
     - +0.351
     - ``spare_c8_r6_dff_1`` to ``u_core.gen_output[2].u_ram.read_data[57]``
   * - metal
     - shift, hold
     - typ
     - +0.186
     - ``spare_c8_r6_dff_1`` to ``u_core.gen_output[2].u_ram.read_data[57]``
   * - metal
     - shift, hold
     - fast
     - +0.095
     - ``u_core.u_notch.update_shift_bin[0]`` to ``u_core.u_notch.valid_b``
   * - frontend
     - func, setup
     - slow
     - +0.522
     - ``u_mixer.sample[22]`` to ``u_mixer.gen_coil[1].u_quadrature.high_product[21]``
   * - frontend
     - func, setup
     - typ
     - +2.264
     - ``cfg_addr[4]`` to ``u_registers.cfg_rdata[23]``
   * - frontend
     - func, setup
     - fast
     - +3.224
     - ``cfg_addr[4]`` to ``u_registers.cfg_rdata[23]``
   * - frontend
     - func, hold
     - slow
     - +0.359
     - ``u_cic.comb1_delay[497]`` to ``u_cic.comb1_delay[455]``
   * - frontend
     - func, hold
     - typ
     - +0.195
     - ``u_cic.comb1_delay[497]`` to ``u_cic.comb1_delay[455]``
   * - frontend
     - func, hold
     - fast
     - +0.109
     - ``u_cic.comb1_delay[497]`` to ``u_cic.comb1_delay[455]``
   * - frontend
     - shift, setup
     - slow
     - +20.975
     - ``cfg_addr[4]`` to ``clockgate$_20``
   * - frontend
     - shift, setup
     - typ
     - +22.051
     - ``cfg_addr[4]`` to ``clockgate$_20``
   * - frontend
     - shift, setup
     - fast
     - +22.676
     - ``cfg_addr[4]`` to ``clockgate$_20``
   * - frontend
     - shift, hold
     - slow
     - +0.342
     - ``spare_c0_r7_dff_1`` to ``u_cic.integrator2[462]``
   * - frontend
     - shift, hold
     - typ
     - +0.184
     - ``spare_c0_r7_dff_1`` to ``u_cic.integrator2[462]``
   * - frontend
     - shift, hold
     - fast
     - +0.106
     - ``spare_c0_r1_dff_1`` to ``u_cic.integrator3[279]``
