r21: five-line window, tick toggle, stamps over common.tcl
==========================================================

Run r21 lays out release 1.1 with three fixes and with the column-map range flags of ECO 1, which are synthesized with the block from this run on (commit 9e2b4f2). It was made by ``make views THREADS=8`` in /work/main beside the locked limits, with an empty build folder, from 15:45 on, and it reached its final database in three steps: the first ECO stage stopped, the second gave a layout that passed the sign-off command but not the clock-report check (r21a below), and a new stage after the ECO fixed that. The layout that r21 names is the last one, built by commit f12b45e.

Faults and fixes
----------------

Selected line overwritten at the full detector rate (45aaa0c). W counts complete lines, and line W has usually begun when the tick is taken. An output line ends at most 1,124 clk_core cycles after its tick, 9.77 us in food and 14.05 us in baggage, and a detector line at the full rate takes 8.19 us, so lines W + 1 and W + 2 can both start inside it and write the slots of W - 7 and W - 6. The tracker searched from W - 6. It now searches from W - 5 (line_count + 3). Line W + 3 starts at least 16.38 us after the tick, so lines W - 5 to W - 1 survive a line that starts at once in both modes. The rows may now be up to two detector lines apart, with one line of margin. The bench case at the end of ``test=baggage`` fails on the old tracker (tests/faults/dr17_six_line_window.patch):

::

    caught by bench:run/test=baggage: BENCH FAIL after 1025 errors, after: ERROR 360700.700 ns line 9 (tick 37) column 0:
    expected hi 4598 lo 59f5, got hi 4f1f lo 59f5

Encoder tick lost in a clock switch (45aaa0c). clk_core stops for up to 42.4 ns when clk_sel changes, longer than enc_tick's minimum high or low phase of 30 ns, and enc_tick was sampled only by clk_core. enc_tick now clocks a toggle flop (tick_toggle, cleared by rst_n, out of scan), and the tracker takes a tick at each change of the toggle's synchronized level, which holds for the 2 us between ticks. The constraints declare enc_tick as a 40 ns clock and bound the toggle's path into u_tick_sync like an asynchronous input. The limits give enc_tick no clock, so the sign-off configuration gives it one in food and baggage (the shift entry for every clock binds it there), and the rst_n clear of the toggle is listed as a crossing of scheme other with its reason, since a reset synchronizer on enc_tick would lose the first two ticks. The cases at the end of ``test=clocks`` fail on the old sampler (tests/faults/tick_sampled_by_core.patch):

::

    caught by bench:run/test=clocks: BENCH FAIL after 5121 errors, after: ERROR 268451.700 ns line 9 (tick 18) column 0:
    expected hi 8b9e lo 5ea6, got hi 5281 lo 3127

Stamps without constraints/common.tcl (0179f00). Every stamp that lists a mode SDC now hashes common.tcl too, from the floorplan to the final database and the views. No test covers it.

ECO stage
---------

The first pass stopped in the fifth ECO session (shift, fast corner): two hold buffers left overflow in the incremental global route (``[ERROR GRT-0116] Global routing finished with congestion``). The same session on the same database, with overflow allowed and judged by the detailed router, routed with 0 violations. Commit 1170a51 makes that the rule, and the stage was run again from the routed database. The first four sessions gave the same figures as before.

::

    food typ   before: setup 2.031 ns, hold -0.088 ns ... round 2: setup 1.954 ns, hold 0.091 ns, router violations 0
    food slow  before: setup -0.177 ns, hold 0.177 ns ... round 2: setup 0.104 ns, hold 0.137 ns, router violations 0
    food fast  before: setup 3.068 ns, hold -0.019 ns ... round 1: setup 3.068 ns, hold 0.068 ns, router violations 0
    shift slow before: setup 7.164 ns, hold -0.326 ns ... round 1: setup 7.162 ns, hold 0.092 ns, router violations 0
    shift fast before: setup 7.686 ns, hold -0.081 ns ... round 1: setup 7.683 ns, hold 0.066 ns, router violations 0

r21a: late clock branches
-------------------------

The layout from that ECO (r21a) passed the sign-off command with ``signoff run --record`` (``SIGNOFF PASS ranomafana_ders: 30 passed; not applicable: frozen, rebuilt, levels, record``, setup +0.104 ns, hold +0.065 ns), and every own check but one:

::

    CHECK clock-report FAIL insertion_food_ns 2.8152 insertion_baggage_ns 2.8241 (limit 2.7) core_skew_food_ns 0.6764 ... (limit 0.6)

Three sinks, u_output.delay_first[7:5], came out at 2.815 ns, and the next at 2.678 ns. Their leaf buffer sat at the end of a long wire from clkbuf_3_1__f_clock_band_net13814, a buf_8 with 0.317 pF of load and a 0.243 ns edge, and the slow edge made the leaf buffer slow too (0.33 ns). Commit f12b45e adds a stage after the ECO (flow/insertion.tcl) that times every clk_core sink as the check does and, for each sink over 2.65 ns, upsizes the buffer with the slowest edge on its path where that edge is over 0.15 ns:

::

    before: latest clk_core sink 2.8152 ns, 55 sinks over 2.65 ns
    upsized clkbuf_3_1__f_clock_band_net13814 from sg13g2_buf_8, edge 0.243 ns, for u_output.delay_first[5]_sg13g2_dfrbpq_1_Q/CLK at 2.8152 ns
    upsized wire14038 from sg13g2_buf_8, edge 0.162 ns, for u_output.delay_first[6]_sg13g2_dfrbpq_1_Q/CLK at 2.8150 ns
    upsized clkbuf_2_2__f_clock_band_net13813 from sg13g2_buf_8, edge 0.244 ns, for u_output.delay_last[1]_sg13g2_dfrbpq_1_Q/CLK at 2.6592 ns
    after: 3 buffers upsized, 26 nets rerouted, latest clk_core sink 2.6290 ns, 0 sinks over 2.65 ns

The earlier clock at u_output.storage[13][13] took setup on the out_ready input path from +0.104 to +0.025 ns, the block's worst.

Sign-off
--------

``signoff run signoff/ranomafana_ders.toml -D build=build --out build/signoff/ranomafana_ders -j 8 --record`` on the final layout, 18:38 to 18:59, with the lock compared, wrote runs/signoff.csv:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed
    PASS  crossings    12 of 12 items passed
    PASS  slack        57 of 57 items passed, 144 s
    PASS  clocks       33 of 33 items passed, 288 s
    PASS  faults       19 of 19 items passed, 103 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ranomafana_ders: 30 passed; not applicable: frozen, rebuilt, levels, record

``make signoff THREADS=8`` then reran no stage, since every stamp was unchanged, and its sign-off command (19:00 to 19:20) compared the figures with that record:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 16 s
    PASS  crossings    12 of 12 items passed, 84 s
    PASS  slack        57 of 57 items passed, 157 s
    PASS  clocks       33 of 33 items passed, 277 s
    PASS  drc          3 of 3 items passed, 1085 s
    PASS  faults       19 of 19 items passed, 109 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ranomafana_ders: 31 passed; not applicable: frozen, rebuilt, levels

Own checks (``make -k checks THREADS=4`` beside the --record run, and again by make signoff after its sign-off command, with the same lines):

::

    CHECK reset-xcheck PASS unknown_samples 0 of 678
    CHECK scan-flush PASS failing_chains 0 lengths 853 853 853 853 853 853 852 852 cycles 949 tck_period_ns 40.0
    CHECK clock-report PASS insertion_food_ns 2.6290 insertion_baggage_ns 2.6378 (limit 2.7) core_skew_food_ns 0.4902 (limit 0.6)
    CHECK idle-power PASS idle_over_load_pct 8.59 (limit 15) idle_mw 3.294 load_mw 38.327
    CHECK mux-phases PASS shortest_phase_ns 4.3190 (limit 4.3, high/low)
    CHECK tm2-check PASS topmetal2_shapes 0 (layer 134) topvia2_shapes 0 (layer 133)
    CHECK antenna-strict PASS 0 gate polygons over a metal or via limit
    CHECK views-check PASS 12 slack pairs, worst difference 0.0001 ns (shift fast min input), block loaded as a top at 3 corners

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r20 (release 1.1)
     - r21a
     - r21
   * - setup, food slow (ns)
     - +0.049 (map_write to u_regs.sticky[5])
     - +0.104 (out_ready to u_output.storage[13][13])
     - +0.025 (the same path)
   * - setup, baggage and shift slow (ns)
     - +2.461, +7.147
     - +2.294, +7.152
     - +2.215, +7.152
   * - hold, fast, every mode (ns)
     - +0.065
     - +0.065
     - +0.066
   * - clk_core insertion, food and baggage slow (ns)
     - 2.522, 2.516
     - 2.815, 2.824
     - 2.629, 2.638
   * - clk_core skew (ns)
     - 0.466
     - 0.676
     - 0.490
   * - clock pin slew, typical (ps)
     - 104.6
     - 126.0
     - 126.0
   * - shortest clk_core phase, slow and fast (ns)
     - 4.322, 4.335
     - 4.319, 4.340
     - 4.319, 4.340
   * - idle over full load, food
     - 8.92% (3.381 of 37.921 mW)
     - 8.60% (3.295 of 38.304 mW)
     - 8.59% (3.294 of 38.327 mW)
   * - static IR drop
     - 0.133%
     - 0.164%
     - 0.164%
   * - cells after synthesis, buffers and ties aside
     - 31,684
     - 32,132
     - 32,132
   * - placed cells, cell area (um2)
     - 44,567, 797,583
     - 45,335, 808,996
     - 45,335, 809,061
   * - scan
     - 8 x 844, 24 lockup latches
     - 853 x 6 and 852 x 2, 26 lockup latches
     - the same
   * - crossings
     - 11 of 11
     - 12 of 12
     - 12 of 12

Unchecked and open
------------------

The stamp fix has no test. The rst_n clear of the tick toggle is listed as a crossing of scheme other, which the sign-off command takes on its reason and does not verify. A line that waits in the queue behind an active line can still lose its lines to the writer at the full rate, which OVERRUN reports (interface, section Ticks and output lines). In RTL simulation the baggage-to-food stops are 19 to 28 ns long, shorter than a 30 ns phase, so that direction checks only a tick that rises inside the stop. The first ``signoff run --release`` on the final layout (19:46 to 20:14) failed its faults check on one item, ``error trunk_buffer_weak: the command fails without the fault``: the mux-phases fault was planted in the clock tree database, where this layout's check fails without it (``shortest_phase_ns 4.3000``, six sinks, which the ECO raises to 4.319 ns). The fault is now planted in the final database (commit 6a0de7d), and the second release run (20:16 to 20:47) passed:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       23 of 23 items passed, 1118 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ranomafana_ders: 31 passed; not applicable: frozen, rebuilt, levels
