First whole sign-off of both levels
===================================

The frontend and then the chip went through the whole sign-off command on the routed, filled GDS of
run 05, in both modes at the slow, typical and fast corners. The frontend took 15 minutes and the chip
35, of which DRC took 34 (eight cores).

Frontend
--------

26 checks passed. Two failed::

    FAIL  structure    4 of 6 items passed
          fail unread_input: test_mode
          fail drivers: 2 nets with drivers that can fight: scan_out[0], scan_out[1]
    ERROR record       0 of 1 items passed

The partition declares ``test_mode`` for the plan's port list but has nothing for it to act on; the
configuration now allows it, with that reason. The scan stitching had moved each ``scan_out`` port to
its chain's last flip-flop but left the RTL's constant behind a port buffer on a net of the port's name,
so the netlist written from the layout drove the port twice. The stitching now removes the buffer and
its tie cell too. The record check needs ``runs/signoff.csv``, which a run with ``--record`` writes.

Chip
----

24 checks passed, setup +0.349 ns and hold +0.113 ns among them. Failed::

    FAIL  gatesim      6 of 12 items passed
          fail final/test=workload: ERROR cycle 27: scan_out is 01 in functional use
    ERROR power, ir    the workload fails on the final netlist
    FAIL  lvs, drc     gds/cells: sg13g2_Corner has no layout in the GDS, and 459 more
    FAIL  drc          AFil.g, GFil.g, M1.j, M2.j, M3.j (global density), M2Fil.c, M3Fil.c (fill to
                       metal spacing), M2Fil.h, M3Fil.h (window density): 12,834 markers
    FAIL  levels       the frontend's run was not PASS

The stitched chains drove the ``scan_out`` pads in functional use, where the interface has them low:
each scan output now passes an AND with ``test_mode`` (``ecd_scan_gate``) and the chain ends on that
gate. The pad-ring cells had no layout in that GDS, and the first metal fill was too sparse and too
close to drawn metal; the stream now reads the I/O library's views and fails on a master without one,
and the fill was redrawn (run 05).

Not checked here: the project's own scripts, which ran on the next layout.
