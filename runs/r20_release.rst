r20: release run of release 1.1
===============================

Release 1.1 is commit 1c96093. Its build was made by ``make signoff THREADS=8`` in a fresh clone of its parent c5a6ac2 at /work/rel11, beside the locked limits, with an empty build folder (01:41 to 04:33 for every stage from synthesis to GDS and views). The two commits differ only in the bench case ``test=powerup`` (model/make_cases.py and tests/cases/powerup/script.hex), which no stage of the flow reads.

That first run's sign-off command failed its gate-level simulation in the new case, from one random register start:

::

    FAIL  gatesim      19 of 20 items passed, 831 s
            fail final/test=powerup: fails from seed3: BENCH FAIL 1 errors, after: ERROR 1800.000 ns 0 out_clk edges in 1200 ns, expected a period of 40 ns

The case judged clk_core inside the power-up reset, where it expected tck on clk_core while test_mode was high. From that start the test clock switch kept its reference side, whose clock stops while rst_n is low, so clk_core stayed low until the release. The interface promises nothing about clk_core inside the reset, so the check was the bench's error, and commit 1c96093 removes it. The case still sets the tck-side enable inside the reset and judges clk_core after it: the bench passes 16 of 16 items, the planted DR-13 fault still fails the case (``clk_core did not start after rst_n``), and the gate-level simulation of the same build passed 20 of 20 items. The first run was stopped in its DRC.

The release clone of 1c96093 was placed at the same path, /work/rel11, and took the build folder of the first run with its sign-off output moved away. make reran no stage and began with the sign-off command (05:02), because every content stamp was unchanged. A clone at another path (/work/rel11b) reran every stage from the floorplan on, because the stamps hash the absolute path of the constraints (a weakness of the stamps, listed in the README). The layout is the closure run r19's: final.odb and final.def of this build are byte for byte those of r19, and of the 140 figures in the sign-off report 139 are equal to r19's; the one that differs is the wall time of the RTL simulation (5.04 s against 3.33 s).

Sign-off
--------

make's own command (``signoff run signoff/ranomafana_ders.toml -D build=build --out build/signoff/ranomafana_ders -j 8``, 05:02 to 06:02) and the release command (``signoff run signoff/ranomafana_ders.toml -D build=build --release --out build/signoff/release -j 5``, from 05:03 on the same build) both compared the lock. Their other checks (design, size, coverage, structure, placement, antenna, equiv, crossings, grid, macros, parasitics, corners, routing, power, constrained, exceptions, sdc, mutants, ir, rtl, goals) passed as well; frozen, rebuilt and levels had nothing to judge. The release run planted all 22 faults, the four release faults among them (clock_buffer_swapped for clock-report, trunk_buffer_weak for mux-phases, read_gate_held for idle-power and antenna_diodes_removed for antenna-strict), and caught each; DR-13 was caught by the bench: ``caught by bench:run/test=powerup: BENCH FAIL watchdog, after: ERROR 3501.000 ns clk_core did not start after rst_n``.

make's command:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 38 s
    PASS  electrical   28 of 28 items passed, 522 s
    PASS  slack        57 of 57 items passed, 525 s
    PASS  clocks       33 of 33 items passed, 943 s
    PASS  gatesim      20 of 20 items passed, 1053 s
    PASS  lvs          10 of 10 items passed, 1203 s
    PASS  drc          3 of 3 items passed, 3105 s
    PASS  faults       18 of 18 items passed, 279 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ranomafana_ders: 31 passed; not applicable: frozen, rebuilt, levels

The release command:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 135 s
    PASS  electrical   28 of 28 items passed, 856 s
    PASS  slack        57 of 57 items passed, 859 s
    PASS  drc          3 of 3 items passed, 1375 s
    PASS  gatesim      20 of 20 items passed, 1604 s
    PASS  clocks       33 of 33 items passed, 1680 s
    PASS  lvs          10 of 10 items passed, 1753 s
    PASS  faults       22 of 22 items passed, 2896 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ranomafana_ders: 31 passed; not applicable: frozen, rebuilt, levels

Figures against r19
-------------------

Every figure of both sign-off reports equals r19's but the wall time of the RTL simulation. The figures that the release asked to reproduce, and those of the own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r20
   * - setup slack (food, slow)
     - +0.049235 ns
     - +0.049235 ns
   * - hold slack (fast)
     - +0.064776 ns
     - +0.064776 ns
   * - excepted endpoints
     - 1604
     - 1604
   * - power, workload in food
     - 54.754 mW
     - 54.754 mW
   * - placed cells, cell area
     - 44,567, 797,583 um2
     - 44,567, 797,583 um2
   * - clk_core insertion (clock-report, food, baggage)
     - 2.5218, 2.5162 ns
     - 2.5218, 2.5162 ns
   * - skew (clock-report)
     - 0.4655 ns
     - 0.4655 ns
   * - shortest clk_core phase (mux-phases, slow, fast)
     - 4.3220, 4.3350 ns
     - 4.3220, 4.3350 ns
   * - idle over full load (food; baggage for information)
     - 8.92%; 9.24%
     - 8.92%; 9.24%
   * - final database (final.odb)
     - 
     - the same bytes as r19's

The mux-phases line is the same, character for character, as r19's. The README had given 4.327 ns at the fast corner as the clk_core figure; that is the clk_reg sinks' shortest phase there, and the clk_core sinks' is 4.3350 ns (runs/r19_clock_switch.rst has it right). The README now gives 4.335 ns.

runs/signoff.csv is not renewed: the record bar passed (20 of 20), and its figures are r19's, which this run reproduced.

Own checks
----------

make's ``make -k checks`` on the release layout, after its sign-off command (06:02 to 06:50):

::

    CHECK reset-xcheck PASS unknown_samples 0 of 678 out_clk_edges 115 axi_clk_edges 58 (min 100 and 50 in the last 1000 ns) unknown_clock_samples 0
    CHECK scan-flush PASS failing_chains 0 lengths 844 844 844 844 844 844 844 844 cycles 940 tck_period_ns 40.0
    CHECK clock-report PASS insertion_food_ns 2.5218 insertion_baggage_ns 2.5162 (limit 2.7) core_skew_food_ns 0.4655 core_skew_baggage_ns 0.4655 all_sink_skew_food_ns 0.4655 all_sink_skew_baggage_ns 0.4655 (limit 0.6) clock_path_slew
    CHECK idle-power PASS idle_over_load_pct 8.92 (limit 15) idle_mw 3.381 load_mw 37.921 standard cells, food mode
    CHECK mux-phases PASS shortest_phase_ns 4.3220 (limit 4.3, high/low); slow 4569 clk_core probes (0 failing), nand 4.3640/4.3320, high 4.3220 at u_tracker.position[200]_sg13g2_dfrbpq_1_Q/CLK under clkbuf_2_3__f_abc_buffer_1202_X_sg
    CHECK tm2-check PASS topmetal2_shapes 0 (layer 134) topvia2_shapes 0 (layer 133) in ranomafana_ders; TM2.bR (5 um beside wide TopMetal2 lines over 50 um) holds trivially with no TopMetal2
    CHECK antenna-strict PASS 0 gate polygons over a metal or via limit, 0 over 1.1 times it, worst 0.000 of the limit; other rules 0
    CHECK views-check PASS 12 slack pairs, worst difference 0.0000 ns (   ), block loaded as a top at 3 corners

``make idle-power-baggage`` for information: 9.24% (2.575 of 27.851 mW). ``make records RUN=r20 COMMIT=1c96093`` wrote runs/r20_idle_power.rst and runs/r20_clock_switch.rst. The port slacks read back by views-check are the same as r19's to the last digit (doc/integration.rst, section Hand-off views), and runs/routed.png, the release build's picture, is the same file as r19's.

Not run
-------

A clean rebuild of commit 1c96093 itself from an empty build folder was not run: the release build is its parent's, as said above, and a second full build could not finish inside the session. ``signoff run --record`` was not run, since the record bar passed with r19's record. tb/random_starts.sh was not run on this build.
