Frontend at a release: its own bench as the sign-off bench
==========================================================

The frontend passed the whole sign-off on the layout of ``e8e86e0`` (the same layout as run 07: setup
+0.735 ns, hold +0.038 ns, SIGNOFF PASS, 28 checks). The same configuration run with ``--release``
failed one check::

    FAIL  mutants      1 of 2 items passed
          fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL frontend (not signed off): 27 passed; failed: mutants

At a release an extra bench does not count. The partition's own bench, with random tone words,
samples and references, was an extra bench, and the design's bench was the chip bench, which reaches
the partition only through the whole chip.

Fix
---

The partition's own bench (``tb/ecd_frontend_tb.sv``, five runs) is now the design's bench of the
frontend, and the extra bench is gone. The chip bench still covers the partition inside the chip at the
chip level. The I/O and SRAM entries of the frontend's configuration, which only the chip bench needed,
went with it.

.. list-table::
   :header-rows: 1

   * - Figure (``--only bench,coverage,mutants``)
     - Chip bench with the extra bench
     - Chip bench alone (release)
     - Partition's bench alone
   * - Mutants, all
     - 27 or 28 of 30
     - 21 of 30
     - 28 of 30 (93%)
   * - Mutants, control logic
     - 20 of 20
     - not reported
     - 20 of 20
   * - Lines / branches covered
     - 99.2% / 99.5%
     - not run
     - 99.2% / 99.5%

The two survivors (a comparison bit that the limit's value makes equivalent, and ``block_sum``'s reset
value, which is never read) are argued in the surviving-mutants notes beside the benches. The release
run on the new arrangement is in the run table.
