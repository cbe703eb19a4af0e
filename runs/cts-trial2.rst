cts-trial2: where the clock gates and macros hang on the tree
==============================================================

Five tree-only trials on the placed database of ``place-r6`` (unstitched
chains, same RTL), each with ``WCB_CTS_TREE_ONLY=1`` so that
``flow/cts_post.tcl`` stops before repair. All build the tree from the
southwest clock pin with LVT BUFx12 and M5 clock wire estimates. Arrivals
are the late (5% derated) arrivals at the slow corner with placement
parasitics, read per clock pin with ``get_property arrival_max_rise``.

.. list-table::
   :header-rows: 1
   :widths: 8 42 16 16 18

   * - trial
     - where gates and macros hang
     - flops (ps)
     - macros (ps)
     - gate input slew
   * - a
     - stock: gates and macros together on the builder's macro tree
     - 301 to 346
     - 347 to 363
     - n/a
   * - c
     - gates and macros taken off, gates hung on the last-but-one level,
       driving their banks directly (ICGx2/x4)
     - 300 to 390
     - 315 to 332
     - 68 ps
   * - d
     - as c, gates sized by output slew (87 reached ICGx8DC)
     - 302 to 362
     - 315 to 332
     - 115 ps
   * - e
     - gates one level higher, each with its own leaf buffers (groups of
       twelve flops)
     - 300 to 372
     - 330 to 343
     - 132 ps
   * - g
     - stock tree for the gates, macros off the tree and hung with a leaf
       buffer each pin on the last-but-one level
     - 299 to 349
     - 334 to 358
     - 23 ps

Trial c showed that a gate driving a whole bank is too weak: the 23-flop
slot banks under ICGx2 reached 166 ps of clock-pin slew, and the 38-flop
CAM banks spread too far for any gate size (85 ps at ICGx8DC in d). Putting
the gates one level higher with buffers of their own (e) fixed the bank
slew but loaded the few nets of that level with up to four gates each, so
the gate inputs saw up to 132 ps and the gated flops arrived 30 ps late.
There are only about fifteen nets at that level, too few for 96 gates at
two each (a first run of e with that limit stopped with FLW-0921).

The flow therefore keeps the tree builder's own handling of the gates (it
balances each gated branch, two buffer levels below the gate) and only
moves the macros, as in g. The skew over all clk sinks in g is 59 ps and
the largest late arrival 358 ps, at a macro. That is 8 ps over the
specification's 350 ps insertion delay with the late derate counted (341 ps
without it), so the insertion delay stays a listed risk for the routed
design.

What was not tried: a hand-placed trunk ahead of the tree builder. In
trial a the clock pin's own input buffer (25 ps) and the builder's root
buffer for its register tree (47 ps into 1.5 fF) are a fifth of the
insertion delay, and a trunk would remove neither.
