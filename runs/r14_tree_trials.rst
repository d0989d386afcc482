r14: switching phase and insertion trials at the tree stage
============================================================

Run r13 missed two clock targets. Its shortest clk_core phase was 4.285 ns against 4.3 ns, a high phase on the trees that the tree builder grew below two of the tracker position table's write-enable gates, and one sink reached 2.742 ns of insertion against 2.7 ns because the typical-corner ECO gave its slow pins a buf_8 stage of their own. The trials below started from r13's placed database (commit e047f8c) and ran ``flow/cts.tcl`` with 4 threads, then the clock report and ``make mux-phases`` on the tree database with estimated parasitics (``SDF_STAGE=cts``). The ECO trial ran the typical-corner session of ``flow/eco.tcl`` on r13's routed database.

Phase at the switch output
--------------------------

The mux-phases table of r13 put every failing sink under the two gates ``abc_buffer_679…`` and ``abc_buffer_1585…`` (20 registers each), whose trees the builder grows because a gate with more than 16 registers gets no leaf buffers. A buf_16 beside such a gate now drives its tree. The first trial (gd300) gave every such gate one, and the clk_reg gate ``u_regs.finish_read`` (34 registers, already among the latest trees) went to 2.737 ns, so gd300b restricts the buffer to clk_core gates.

With the gate trees mended, the shortest high phase moved to the free and root-gated branches, and the switch output itself read 4.328 ns high against 4.368 ns low. The slow Liberty shows why. Each nand2_1 inside the two switches falls 25 to 36 ps slower than it rises at its load, and the first and third NAND of the four in the path take that from the high phase at the output. A nand2_2 falls 16 to 22 ps slower. The trials sized the inner NANDs up and tried the first trunk stage at two sizes, since the load on the output NAND sets how much its fall lags.

.. list-table:: tree stage, slow corner (fast corner in brackets), 4,569 clk_core sinks
   :header-rows: 1

   * - trial
     - change
     - switch output high/low (ns)
     - shortest high (ns)
     - shortest low (ns)
     - insertion, latest sink (ns)
   * - r13 tree
     - as built in r13
     - 4.327/4.369
     - 4.302
     - n/a
     - 2.594
   * - gd300
     - buf_16 beside every gate that grows a tree, balance buffers chosen by phase
     - 4.326/4.370
     - 4.304 (4.330)
     - 4.348 (4.345)
     - 2.737 (clk_reg)
   * - gd300b
     - as gd300, clk_core gates only
     - 4.328/4.368
     - 4.306 (4.333)
     - 4.346 (4.342)
     - 2.595
   * - gd300c
     - gd300b, four inner NANDs nand2_2, first trunk stage buf_16
     - 4.376/4.320
     - 4.328 (4.338)
     - 4.306 (4.329)
     - 2.524
   * - gd300d
     - gd300b, reference switch NANDs only, first trunk stage buf_16
     - 4.364/4.332
     - 4.322 (4.339)
     - 4.319 (4.331)
     - 2.549
   * - gd300e (built)
     - gd300b, four inner NANDs nand2_2, first trunk stage buf_8
     - 4.364/4.332
     - 4.329 (4.338)
     - 4.328 (4.337)
     - 2.519 (clk_core 2.515)

gd300e balances the two phases at the slow corner, and the larger NANDs also took 0.07 ns from the insertion delay. The clk_reg sinks, which the check reports but does not hold to the clk_core limit, read 4.300 ns in gd300e (4.259 ns in gd300b). Idle power at the tree stage, an estimate with placement parasitics, was 8.55% (gd300), 8.33% (gd300b) and 8.44% (gd300c), against r13's final 8.37%.

The ECO's slow clock pins
-------------------------

The typical-corner ECO builds every clock pin to 130 ps. Where a buf_16 still gave a slower pin, r13 moved those pins to a new buf_8 below it, which put a 0.21 ns stage in front of a sink that was already among the latest. The ECO now places a twin of the buf_16 on the same input net at the centre of the slow pins and moves them to it, so that no stage is added. On r13's routed database the session ended clean::

    round 1: rerouted 345 nets, setup 2.240 ns, hold 0.076 ns, slew 1, capacitance 1, clock drivers over 0.13 ns 2, ...
    round 2: rerouted 37 nets, setup 2.241 ns, hold 0.080 ns, slew 0, capacitance 0, clock drivers over 0.13 ns 0, ...

Its latest sink then read 2.566 ns (an SRAM clock pin) with the ECO's own typical-corner extraction, which is not the sign-off extraction, so the figure only shows that no late stage was added.

Not checked here
----------------

The trials stop at the tree stage. Extraction after routing took 17 ps from the shortest phase in r13, and the sign-off figures come from the release run that builds this flow.
