cts-trial3: insertion delay of the clock tree
=============================================

The clock stage of the flow at ``full-r1`` read 402 ps
of insertion delay at a macro and 81 ps of skew at the slow corner,
late-derated, with placement parasitics (``scripts/check_clock.tcl`` on
``4_cts.odb``). The limits are 350 ps and 80 ps. Six tree-only trials
(``WCB_CTS_TREE_ONLY=1``) on the same placed database looked for the
cause. Arrivals below are late-derated at the slow corner with placement
parasitics and M5 clock wire estimates, read at every ``clk`` sink of each
kind.

The clock path to the latest macro shows where the time goes::

    40.7   40.7 ^ clk (in)
    25.0   65.7 ^ wire10886/Y (BUFx12f_ASAP7_75t_SL)
    67.4  133.2 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
    30.1  163.3 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
    ...
    39.8 1233.8 ^ clkbuf_6_43__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
    46.9 1280.6 ^ clkbuf_macro_15/Y (BUFx12_ASAP7_75t_L)

The first 133 ps are the port and the trunk across the diagonal from the
southwest corner. The register tree's own root buffer sits 2.5 um from the
H-tree root that it alone drives, a stage of 30 ps that does nothing. Below
it come six H-tree levels and the leaf, and the macros' leaf buffers hung
one level below the tree's last-but-one level, so the macros were the
latest sinks.

.. list-table::
   :header-rows: 1
   :widths: 6 40 14 14 14 12

   * - trial
     - change (each keeps the ones above unless said)
     - registers (ps)
     - gated flops (ps)
     - macros (ps)
     - worst
   * - flow
     - ``full-r1`` clock stage, after repair
     - 341 to 396
     - 322 to 370
     - 365 to 402
     - 402
   * - h
     - macros fed from the net into the leaf's driver
     - 341 to 396
     - 322 to 370
     - 323 to 352
     - 396
   * - i
     - sink clusters of 20 within 50 um (the builder chose 10)
     - 341 to 377
     - 320 to 370
     - 326 to 348
     - 377
   * - j
     - as i with clusters of 30 within 60 um
     - 346 to 390
     - 294 to 367
     - 323 to 370
     - 390
   * - l
     - i, and the redundant root stage removed
     - 319 to 356
     - 321 to 371
     - 304 to 327
     - 371
   * - k
     - i with SLVT BUFx12 in the tree
     - 304 to 335
     - 292 to 321
     - 298 to 319
     - 335
   * - m
     - k, and every clock buffer removed that drives only one buffer
       within 5 um (the register root, and one balancing buffer of the
       gates' tree)
     - 285 to 316
     - 293 to 324
     - 279 to 300
     - 324

Clusters of 20 removed about 20 ps from the registers without a level
less, and clusters of 30 spread the leaves too far (skew 96 ps). Removing
the idle root stage helped the registers and macros only, so the gated
flops, whose branches the builder had delayed to match the registers, then
set the insertion delay. No LVT trial came under 350 ps. SLVT buffers took
about 12% off every stage, and with the idle stages removed trial m reads
324 ps of insertion delay and 46 ps of skew.

The next run's clock stage is trial m: SLVT BUFx12 for the tree (the
macros' own leaf buffers and the clock gates stay LVT), clusters of 20
within 50 um, macros fed one level higher, single-load buffer stages
removed. The clock buffers add about 1,000 SLVT cells, under 2% of the
cells against the 28% limit. This changes the plan's LVT clock tree, and
it is not yet measured on a routed design.
