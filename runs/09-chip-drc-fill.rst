Chip DRC on the GDS with its pad ring
=====================================

The chip's GDS of the layout of ``e8e86e0``, with its pad ring restored by the stream, went through the
kit's decks alone (``signoff run signoff/chip.toml --only drc``, 64 minutes with four jobs beside other
runs). The main rule deck, the front-end, well and extra rule decks found nothing. The density deck and
the fill spacing rules did::

    fail rule/M2.j: 1 of 'Min. global Metal2 density [%]: 35.00'
    fail rule/M2Fil.h: 4 of 'Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip
         area [%]: 25.00' at (400.00, 800.00), (400.00, 2000.00), (400.00, 2400.00) and 1 more
    fail rule/TM1Fil.c: 497 of 'Min. TopMetal1:filler space to TopMetal1 is 3.0 um' at (2250.75, 2891.50) ...
    fail rule/TM2Fil.c: 357 of 'Min. TopMetal2:filler space to TopMetal2 is 3.0 um' at (1863.75, 2927.50) ...

The TopMetal1 marker at the die's corners of the earlier run did not come back, and no rule was
waived.

Causes
------

* Metal2. The pad ring is half of the die, and the I/O cells draw little Metal2 (0 to 10% in most of
  them, none in the corner and filler cells), while the fill kept out of every pad. Metal2 reached 32.4%
  of the die. The 800 um windows over the west edge hold the west pads and the partition, whose cells
  leave little room for fill (8.4% drawn Metal2 and 11.0% fill inside the partition), and came to 23 to
  25%.
* Fill spacing. The bond pads and I/O cells draw the upper metals up to their outlines. The fill kept
  out of their outlines, but their shapes were not counted as drawn metal, so fill stood right at the
  bond pads' edges, between them.

Fix
---

``flow/lib/fill.py`` now fills Metal2 inside the I/O cells as well, clear of their own Metal2 and not
under the bond pads, and packs Metal1 and Metal2 at the fill's minimum space of 0.42 um. The pads' metal
counts as drawn metal on the upper layers. Where a macro's or pad's shapes are not read, its outline is
kept at the rule's space instead.

A separation check of fill against drawn metal on the first repacked fill found 8,452 Metal2 errors at
the SRAMs' edges, where the SRAMs draw Metal2 up to their outline. The outline margin above came from
that check.

.. list-table::
   :header-rows: 1

   * - Figure (own density and separation scripts on test fills)
     - Before
     - Metal2 in the I/O cells
     - Packed, pad metal counted
   * - Metal2, global
     - 32.4%
     - 41.4%
     - see the whole run
   * - Metal2, lowest 800 um window
     - 23%
     - 25.1%
     - see the whole run
   * - Metal1, global / lowest window
     - 36.8% / 28.3%
     - 36.3% / not measured
     - not measured / 33.2%
   * - TopMetal1 and TopMetal2 fill within 3 um of drawn metal
     - 497 and 357 (deck)
     - not measured
     - 0 and 0

The deck's verdict on the fixed fill comes from the whole run of the chip (run record 11).
