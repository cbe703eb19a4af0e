full-r1: first pass with stitched chains, through global routing
================================================================

RTL of commit 1861ebd, flow of commit 9ab8fb1 (the clock stage at a 10 ps
hold margin). Synthesis, scan swap and floorplan are those of ``place-r6``;
global placement was run again with the chains stitched in its post hook.
The placement stages of this run read the flow SDC of before commit
1763f00, whose crossing bounds also named the synchronizers' SI pins; the
clock stage reads the SDC again, so every later stage has the current one.
The clock stage ran at 8 threads, global routing at 12.

Scan stitching, from ``3_3_scan_chains.rpt``::

    scan_stitch: 16 chains, 16 tie and port cells removed
    chain  clock  flops  first                                              last
    0      clk      815  lb_write_strb\[7\]_reg                             u_rst_sync.release_stage2_reg
    ...
    15     pclk     317  apb_prdata\[4\]_reg                                u_apb_regs.idle_time_reg\[4\]_reg

The clock stage's first run (margin 20 ps) found 11,855 hold endpoints,
almost all scan input paths, and stopped at the repair's 20% buffer limit::

    final |       0 |   12600 |            0 |    +7.7% | -19.083 | -4081.312 | u_axi_ingress.u_w_skid.in_data[224]_reg/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

With a 10 ps margin and a 40% buffer limit::

    [INFO RSZ-0046] Found 2662 endpoints with hold violations.
    final |       0 |    4527 |            0 |    +2.8% |  10.002 |   0.000 | u_line_buffer.u_data_b1_l2.u_macro/wdata_in[39]

Global routing, after its own repair (70 setup endpoints, 238 hold buffers)::

    M2              499889        201355           40.28%             0 /  0 /  0
    M3              708380        275496           38.89%             0 /  0 /  0
    M4              545779        160834           29.47%             0 /  0 /  0
    M5              545836         66847           12.25%             0 /  0 /  0
    M6              375116         48193           12.85%             0 /  0 /  0
    M7              396620          3097            0.78%             0 /  0 /  0
    Total          3071620        755822           24.61%             0 /  0 /  0
    [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - after the clock tree
     - flow (two corners in one session)
     - ``flow/report_stage.tcl`` (one corner a session)
   * - setup, SS
     - WNS +6.1 ps
     - WNS -7.1 ps, TNS -22.5 ps, six ``s_axi_bready`` paths
   * - hold, FF
     - met with 10 ps margin
     - -10.8 ps, 62 scan input paths from gated flops
   * - cells
     - 63,610 standard cells, SLVT 6.4%
     -

The two readings differ because the flow repairs with both corners loaded
in one session, and sign-off reads them one at a time. The misses are for
an ECO on the routed database. Detailed routing was started at 12 threads
and had not finished when this record was written, so this run has no DRC,
GDS or sign-off figures.
