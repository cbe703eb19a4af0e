rebuild-1362f44
===============

The whole flow and sign-off from a fresh ``git clone`` of commit 1362f44,
whose stage and view inputs equal those of release 2.0's design files
(commit 2555a83) and whose testbench adds the axi run's case of ``rst_n``
falling while a DMA response is owed behind a closed line (run record
``bench-mutants``, section mutants-4). ``build/`` was linked to an empty
folder, and ``make signoff NUM_CORES=12`` ran with an empty ``HOME``, alone
on the machine, from 07:46 to 09:58 on 2026-12-27 (2 h 12 min).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - result
   * - synthesis to global route
     - 07:46 to 08:23
   * - detailed route
     - 64.3 min, 27.0 GB peak; 24,783, 3,214, 2,230, 77, 6, 6 and 0
       violations, the same sequence as release-2.0
   * - timing ECO, fill, final report, GDS
     - 08:27 to 09:30
   * - sign-off (``signoff run signoff/wcb.toml -j 12``)
     - 09:30 to 09:51, SIGNOFF PASS, 28 checks; not applicable: lock,
       frozen, antenna, rebuilt, levels, faults
   * - own checks
     - all pass, to 09:58

Sign-off log, excerpt::

    PASS  bench        15 of 15 items passed, 169 s
    PASS  gatesim      22 of 22 items passed, 734 s
    PASS  mutants      2 of 2 items passed, 878 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wcb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every figure in the ``wcb`` rows of ``signoff.csv`` (release 2.0's) is
equal in this run's ``report.json``: setup +5.143 ps at SS, hold
+2.853 ps at FF, 42.665 mW, 58,666 synthesized cells, 439,541 um of wire.
So are the figures that the README quotes for release 2.0: 62,246 placed
cells, SLVT 6.69%, drop 7.83 mV on VSS and 10.80 mV on VDD, slew
314.1 ps at FF, clock insertion 277.6 ps and skew 53.0 ps at SS (own clock
check), mutants 26 of 30 and 19 of 20 with the same five
survivors. Gate-level simulation ran the testbench with the new case on the
synthesized and final netlists and passed. The views, their read-back and
``signoff run --release`` were not run on this build.
