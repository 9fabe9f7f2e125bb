Runs
====

One row per run that decided something; the record of each run is the file of the same number.
Slacks are in ns at the slow corner (1.08 V, 125 C) with 5% derates and 250 ps setup uncertainty;
before detailed routing they rest on estimated parasitics and the SRAMs' Liberty.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - frontend
     - synthesis
     - +0.09 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 409,318
   * - 01
     - chip
     - synthesis
     - +0.11 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 284,751
   * - 02
     - frontend
     - global route
     - +0.75
     - 0
     - +0.063
     - none over capacity
     - not routed
     - 507,959
   * - 02
     - chip
     - global route
     - +0.27
     - 0
     - -0.155
     - about 2,000 gcell edges over adjusted capacity
     - not routed
     - 403,423
   * - 03
     - frontend
     - global route
     - +0.64
     - 0
     - +0.061
     - 3 gcell edges over adjusted capacity, none over free tracks
     - not routed
     - 547,664
   * - 03
     - chip
     - global route
     - +0.34
     - 0
     - +0.078
     - 15 gcell edges over adjusted capacity, none over free tracks
     - not routed
     - 453,798
   * - 04
     - chip
     - detailed route
     - -0.30 (flow), +0.35 (sign-off)
     - -5.4 (flow), 0 (sign-off)
     - +0.128 (flow), +0.113 (sign-off)
     - 15 gcell edges over adjusted capacity, none over free tracks
     - 0
     - 458,800
   * - 05
     - frontend
     - GDS, views
     - +0.75 (flow), +0.74 (sign-off)
     - 0
     - +0.048 (flow), +0.038 (sign-off)
     - 1 gcell edge over adjusted capacity, none over free tracks
     - 0
     - 548,230
   * - 05
     - chip
     - GDS with fill and seal ring
     - -0.30 (flow), -0.197 (sign-off, datapath reset)
     - -0.83 (flow), -2.47 (sign-off)
     - +0.108 (flow), +0.096 (sign-off)
     - 654 gcell edges over adjusted capacity, none over free tracks
     - 0
     - 455,790
   * - 06
     - frontend
     - whole sign-off, SIGNOFF FAIL (structure)
     - +0.639
     - 0
     - +0.048
     - none over free tracks
     - 0
     - 547,664
   * - 06
     - chip
     - whole sign-off, SIGNOFF FAIL
     - +0.349
     - 0
     - +0.113
     - none over free tracks
     - 12,834 (GDS without its pad ring)
     - 458,804
   * - 07
     - frontend
     - whole sign-off, SIGNOFF PASS
     - +0.735
     - 0
     - +0.038
     - none over free tracks
     - 0
     - 548,228
   * - 07
     - chip
     - whole sign-off, SIGNOFF FAIL
     - -0.529
     - -0.529
     - +0.100
     - none over free tracks
     - 21,836 (GDS without its pad ring)
     - 461,957
   * - 08
     - chip
     - final (flow), timing sign-off only (e8e86e0)
     - +0.234 (sign-off)
     - 0
     - +0.115 (sign-off)
     - 92 gcell edges over adjusted capacity, none over free tracks
     - not run
     - 463,251
   * - 09
     - chip
     - DRC decks only, layout of e8e86e0
     - n/a
     - n/a
     - n/a
     - n/a
     - 866 (density 5, TopMetal fill spacing 854, then fill fixed)
     - n/a
   * - 10
     - frontend
     - whole sign-off with --release, SIGNOFF FAIL (mutants 21 of 30)
     - +0.735
     - 0
     - +0.038
     - none over free tracks
     - 0
     - 548,228
   * - 12
     - frontend
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +0.735
     - 0
     - +0.038
     - none over free tracks
     - 0
     - 548,228
   * - 12
     - chip
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +0.234
     - 0
     - +0.115
     - none over free tracks
     - 0
     - 463,251
   * - 12
     - eco
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +0.127
     - 0
     - +0.117
     - none over free tracks
     - 0
     - 467,959
   * - 12
     - frontend
     - whole sign-off with --release, SIGNOFF PASS
     - +0.735
     - 0
     - +0.038
     - none over free tracks
     - 0
     - 548,228
   * - 12
     - chip
     - whole sign-off with --release, SIGNOFF PASS
     - +0.234
     - 0
     - +0.115
     - none over free tracks
     - 0
     - 463,251
   * - 13
     - frontend
     - release sign-off from a clean checkout at ``6395721``, SIGNOFF PASS
     - +0.735
     - 0
     - +0.038
     - none over free tracks
     - 0
     - 548,228
   * - 13
     - chip
     - release sign-off from a clean checkout at ``6395721``, SIGNOFF PASS
     - +0.234
     - 0
     - +0.115
     - none over free tracks
     - 0
     - 463,251
   * - 13
     - eco
     - release sign-off from a clean checkout at ``6395721``, SIGNOFF PASS
     - +0.127
     - 0
     - +0.117
     - none over free tracks
     - 0
     - 467,959
   * - 14
     - frontend
     - release 1.1 closure: spare cells, partition tree by design; record written; SIGNOFF PASS
     - +0.522
     - 0
     - +0.106
     - none over free tracks
     - 0
     - 561,018
   * - 14
     - chip
     - release 1.1 closure: spare cells, top balanced to the new partition; record written; SIGNOFF PASS
     - +0.382
     - 0
     - +0.095
     - none over free tracks
     - 0
     - 480,215
   * - 14
     - eco
     - the late change made again on the release 1.1 base; record written; SIGNOFF PASS
     - +0.004
     - 0
     - +0.095
     - none over free tracks
     - 0
     - 487,910
   * - 15
     - frontend
     - release 1.1 sign-off from a clean checkout at ``136454c``, SIGNOFF PASS
     - +0.522
     - 0
     - +0.106
     - none over free tracks
     - 0
     - 561,018
   * - 15
     - chip
     - release 1.1 sign-off from a clean checkout at ``136454c``, SIGNOFF PASS
     - +0.382
     - 0
     - +0.095
     - none over free tracks
     - 0
     - 480,215
   * - 15
     - eco
     - release 1.1 sign-off from a clean checkout at ``136454c``, SIGNOFF PASS
     - +0.004
     - 0
     - +0.095
     - none over free tracks
     - 0
     - 487,910
   * - 16
     - metal
     - metal revision's closure sign-off with ``--record``: every check passed, LVS and levels in a second run after the frontend's
     - +0.135
     - 0
     - +0.095
     - n/a: only the 49 changed nets routed
     - 0
     - 487,910
   * - 16
     - frontend
     - sign-off on the same build, SIGNOFF PASS
     - +0.522
     - 0
     - +0.106
     - none over free tracks
     - 0
     - 561,018
   * - 17
     - frontend
     - release 1.2 sign-off from a clean checkout at ``1ad75a9``, SIGNOFF PASS
     - +0.522
     - 0
     - +0.106
     - none over free tracks
     - 0
     - 561,018
   * - 17
     - chip
     - release 1.2 sign-off from a clean checkout at ``1ad75a9``, SIGNOFF PASS
     - +0.382
     - 0
     - +0.095
     - none over free tracks
     - 0
     - 480,215
   * - 17
     - eco
     - release 1.2 sign-off from a clean checkout at ``1ad75a9``, SIGNOFF PASS
     - +0.004
     - 0
     - +0.095
     - none over free tracks
     - 0
     - 487,910
   * - 17
     - metal
     - release 1.2 sign-off from a clean checkout at ``1ad75a9``, SIGNOFF PASS
     - +0.135
     - 0
     - +0.095
     - n/a: only the 49 changed nets routed
     - 0
     - 487,910
   * - 18
     - all four
     - power breakdown of release 1.2's sign-off runs (run 17's layouts); power check repeated on the
       same layouts with equal figures
     - as run 17
     - as run 17
     - as run 17
     - as run 17
     - as run 17
     - as run 17
   * - 19
     - frontend
     - release 1.3 closure (gates merged, 8x tree with 4x leaves), SIGNOFF PASS, 27.67 mW
     - +0.807
     - 0
     - +0.100
     - none over free tracks
     - 0
     - 515,155
   * - 19
     - chip
     - release 1.3 closure (balance 0.35 ns short, setup repair +0.3 ns, one pin diode), SIGNOFF PASS,
       60.92 mW
     - +0.778
     - 0
     - +0.083
     - none over free tracks
     - 0
     - 479,473
   * - 19
     - eco
     - release 1.3 closure on run 19's chip: SIGNOFF FAIL on clock slew at 7 new registers (220 ps
       against 150), every other check passed, 61.16 mW
     - +0.570
     - 0
     - +0.083
     - none over free tracks
     - 0
     - 484,770
   * - 19
     - eco
     - release 1.3 closure with the stage's choice of leaves fixed, SIGNOFF PASS, 61.14 mW, 2.09%
     - +0.514
     - 0
     - +0.083
     - none over free tracks
     - 0
     - 484,485
   * - 19
     - metal
     - release 1.3 closure of the revision on that chip, SIGNOFF PASS, 61.14 mW
     - +0.500
     - 0
     - +0.083
     - n/a: only the 46 changed nets routed
     - 0
     - 484,485
   * - 20
     - frontend
     - release 1.3 sign-off from a clean checkout at ``6d0ff92``, SIGNOFF PASS
     - +0.807
     - 0
     - +0.100
     - none over free tracks
     - 0
     - 515,155
   * - 20
     - chip
     - release 1.3 sign-off from a clean checkout at ``6d0ff92``, SIGNOFF PASS
     - +0.778
     - 0
     - +0.083
     - none over free tracks
     - 0
     - 479,473
   * - 20
     - eco
     - release 1.3 sign-off from a clean checkout at ``6d0ff92``, SIGNOFF PASS
     - +0.514
     - 0
     - +0.083
     - none over free tracks
     - 0
     - 484,485
   * - 20
     - metal
     - release 1.3 sign-off from a clean checkout at ``6d0ff92``, SIGNOFF PASS
     - +0.500
     - 0
     - +0.083
     - n/a: only the 46 changed nets routed
     - 0
     - 484,485
   * - 21
     - chip
     - release 1.4, first layout of the mended RTL: sign-off's slack missed on the tracker's loop, the
       flow's repair stopped by a false miss at the encoder pads
     - -0.139
     - -0.301
     - not read
     - none over free tracks
     - 0
     - n/a
   * - 21
     - chip
     - release 1.4 closure, encoder inputs at sign-off's slew in the flow, SIGNOFF PASS, 60.78 mW
     - +0.341
     - 0
     - +0.102
     - none over free tracks
     - 0
     - 482,171
   * - 21
     - eco
     - release 1.4 closure, first repair kept past frozen hold misses, SIGNOFF PASS, 61.02 mW, 2.60%
     - +0.218
     - 0
     - +0.103
     - none over free tracks
     - 0
     - 488,502
   * - 21
     - metal
     - release 1.4 closure of the revision, plan searched within reach: SIGNOFF FAIL on a planted
       fault's stale hunk alone, which then passed, 61.03 mW
     - +0.227
     - 0
     - +0.103
     - n/a: only the 46 changed nets routed
     - 0
     - 488,502
   * - 22
     - frontend
     - release 1.4 sign-off in a clean clone at ``9745312``, SIGNOFF PASS
     - +0.807
     - 0
     - +0.100
     - none over free tracks
     - 0
     - 515,155
   * - 22
     - chip
     - release 1.4 sign-off in a clean clone at ``9745312``, SIGNOFF PASS
     - +0.341
     - 0
     - +0.102
     - none over free tracks
     - 0
     - 482,171
   * - 22
     - eco
     - release 1.4 sign-off in a clean clone at ``9745312``, SIGNOFF PASS
     - +0.218
     - 0
     - +0.103
     - none over free tracks
     - 0
     - 488,502
   * - 22
     - metal
     - release 1.4 sign-off in a clean clone at ``9745312``, SIGNOFF PASS
     - +0.227
     - 0
     - +0.103
     - n/a: only the 46 changed nets routed
     - 0
     - 488,502
   * - 23
     - frontend
     - release 1.5 sign-off in a clean clone at ``d7cfffb``, SIGNOFF PASS
     - +0.807
     - 0
     - +0.100
     - none over free tracks
     - 0
     - 515,155
   * - 23
     - chip
     - release 1.5 sign-off in a clean clone at ``d7cfffb``, ring 5 um apart on TopMetal2, SIGNOFF PASS
     - +0.341
     - 0
     - +0.102
     - none over free tracks
     - 0
     - 482,171
   * - 23
     - eco
     - release 1.5 sign-off in a clean clone at ``d7cfffb``, SIGNOFF PASS
     - +0.218
     - 0
     - +0.103
     - none over free tracks
     - 0
     - 488,502
   * - 23
     - metal
     - release 1.5 sign-off in a clean clone at ``d7cfffb``, SIGNOFF PASS
     - +0.227
     - 0
     - +0.103
     - n/a: only the 46 changed nets routed
     - 0
     - 488,502
