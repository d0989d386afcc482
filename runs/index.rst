Runs
====

Each row is one run of the flow or of the sign-off command. Timing is at the slow corner in food mode unless the row says otherwise, and before the clock tree it uses ideal clocks and placement parasitics. Records of the runs that decided something are beside this file, and signoff.csv holds the main figures of the last whole sign-off run, written by ``signoff run --record`` (run r21).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01, TAPS 2 to 6
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 657,144 (TAPS 2) to 1,575,501 (TAPS 6)
     - r01_taps.rst
   * - r02, TAPS 4
     - global placement, stopped in repair_design
     - not reached
     - not reached
     - not reached
     - n/a
     - n/a
     - 899,901 after ABC buffer removal
     - r02_first_place.rst
   * - r03, TAPS 2
     - detailed placement
     - +0.534 (baggage +3.029, shift +7.240)
     - 0
     - -0.538
     - n/a
     - n/a
     - 710,615
     - r03_place_taps2.rst
   * - r04, TAPS 2
     - clock tree
     - +0.406 (fast +3.031)
     - 0
     - +0.059 (shift -0.222)
     - n/a
     - n/a
     - not recorded
     - r04_cts.rst
   * - r05, TAPS 2
     - global route, stopped
     - +0.007 on the experiment copy
     - not recorded
     - not recorded
     - 20,625 (probe)
     - n/a
     - not recorded
     - r05_route_congestion.rst
   * - r06, TAPS 2
     - detailed route, food ECO
     - -0.738 routed, +0.037 after the food ECO
     - not recorded
     - +0.049 after the food ECO
     - 0
     - 0 router violations, 1 antenna
     - not recorded
     - r06_route.rst
   * - r07, sign-off of the r06 layout and tree rebuilds
     - whole sign-off (r06 database without its ECO); clock tree (four trees)
     - -0.801 (sign-off, food slow)
     - -1.354 (5 endpoints)
     - -0.345 (134 endpoints)
     - n/a
     - 0 (drc), 1 antenna
     - not recorded
     - r07_signoff_trial_and_tree.rst
   * - r08, new synthesis
     - ECO, stopped on a script edit
     - +0.374 (food slow, after one ECO round)
     - 0
     - -0.112
     - 0
     - 0 router violations
     - not recorded
     - r08_first_tree_eco.rst
   * - r09, first full pass
     - GDS, whole sign-off, own checks
     - +0.285 (sign-off, food slow; baggage +2.563, shift +7.222)
     - 0
     - +0.017 (fast)
     - 0
     - 0 router violations, 0 antenna
     - 781,758 cell area in the final database (sign-off figure)
     - r09_first_full_pass.rst
   * - r10, make signoff of a clean checkout
     - GDS, whole sign-off, own checks (idle-power fails)
     - +0.328 (sign-off, food slow; baggage +2.656, shift +7.262)
     - 0
     - +0.033 (fast)
     - 0
     - 0 router violations, 0 antenna
     - 783,922 cell area in the final database (sign-off figure)
     - r10_clean_pass.rst
   * - r11, tree trials on one placement
     - clock tree (six trials)
     - not recorded
     - not recorded
     - not recorded
     - n/a
     - n/a
     - not recorded
     - r11_idle_power_and_tree.rst
   * - r12, clean build of commit 52adc21
     - detailed routing, stopped for the phase misses at its tree
     - -0.012 (global route, after repair)
     - not recorded
     - not recorded
     - not recorded
     - not reached
     - not recorded
     - r11_idle_power_and_tree.rst
   * - r13, closure pass, make signoff of a clean checkout
     - GDS, whole sign-off, own checks (clock-report fails at one sink)
     - +0.050 (sign-off, food slow; baggage +2.631, shift +7.186)
     - 0
     - +0.058 (fast)
     - 0
     - 0 router violations, 0 antenna
     - 779,463 cell area in the final database (sign-off figure)
     - r13_closure.rst
   * - faults on the r13 build
     - planted faults, ``signoff run --only faults`` and the three release faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - faults_r13.rst
   * - r14, tree trials on r13's placement
     - clock tree (five trials), typical-corner ECO session on r13's routed database
     - not recorded
     - not recorded
     - not recorded
     - n/a
     - n/a
     - not recorded
     - r14_tree_trials.rst
   * - r15, release 1.0, make signoff of a clean checkout and signoff run --release
     - GDS, whole sign-off (fails slack, clocks, electrical), own checks pass
     - +0.227 (sign-off, food slow; baggage +2.580, shift +7.171)
     - 0
     - -0.016 (shift, fast, scan_out[0])
     - 0
     - 0 router violations, 0 antenna
     - 779,129 cell area in the final database (sign-off figure)
     - r15_release.rst, r15_idle_power.rst, r15_clock_switch.rst
   * - r16, make signoff of a clean checkout of 402055e
     - stopped in the ECO stage (the session ended); its routed database served no decision
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - none
   * - r17a, make signoff of a clean checkout of d3e9b24 (first pass of r17)
     - GDS, sign-off stopped after its timing checks
     - -0.095 (sign-off, food slow, map_write to u_regs.sticky[5])
     - -0.095
     - passes (shift fast output hold, clk_det port skew and fanout pass)
     - 0
     - 0 router violations; antenna-strict 249.0 against 200
     - not recorded
     - r17_closure.rst
   * - r17, closure run, make signoff of a clean checkout, final build of 44174f7
     - GDS, signoff run --record, own checks
     - +0.311 (sign-off, food slow; baggage +2.645, shift +7.180)
     - 0
     - +0.014 (shift, fast, scan_out[2])
     - 0
     - 0 router violations, DRC and LVS pass; antenna-strict 249.0 against 200
     - 780,889 cell area in the final database (sign-off figure)
     - r17_closure.rst
   * - r18, tie cells with antenna diodes (bf23d13), beside r17
     - GDS, whole sign-off (fails one setup endpoint without the ECO's parasitic scale, and stale pending rows)
     - -0.147 (sign-off, food slow, same endpoint as r17a)
     - -0.147
     - passes
     - 0
     - 0 router violations, DRC and LVS pass; antenna-strict 229.4 against 200
     - 2,065,523 at placement
     - r18_antenna_trial.rst
   * - r18b, r18's ECO database through the new last ECO session (02258a2), finish and GDS, beside r19
     - GDS and antenna-strict only
     - not timed
     - not timed
     - not timed
     - n/a
     - 0 router violations; antenna-strict worst 200.3 (a hold buffer at input port axi_wstrb[1]), no SRAM gate over 200
     - not recorded
     - r18b_antenna_trial.rst
   * - r19, closure run, make signoff of a clean checkout of 02258a2 (SRAM input diodes)
     - GDS, signoff run --record, own checks; then a plain signoff run at 06647df (empty pending)
     - +0.049 (sign-off, food slow, map_write to u_regs.sticky[5]; next +0.271; baggage +2.461, shift +7.147)
     - 0
     - +0.065 (every mode, fast)
     - 0
     - 0 router violations, DRC and LVS pass; antenna-strict 0 gate polygons over 200
     - 797,583 cell area in the final database (sign-off figure)
     - r19_closure.rst, r19_idle_power.rst, r19_clock_switch.rst
   * - r20, release run of release 1.1 (1c96093): make signoff and signoff run --release beside the locked limits, on the build of its parent c5a6ac2 from an empty folder
     - GDS, views, both sign-off runs, own checks
     - +0.049 (the same as r19, every figure)
     - 0
     - +0.065 (every mode, fast)
     - 0
     - 0 router violations, DRC and LVS pass; antenna-strict 0 gate polygons over 200
     - 797,583 cell area in the final database (sign-off figure); final.odb the same bytes as r19's
     - r20_release.rst, r20_idle_power.rst, r20_clock_switch.rst
   * - r21a, make views in /work/main from an empty build folder: the five-line window, the tick toggle and the range flags; the ECO pass with the flow of 05a70ac stopped in its fifth session (GRT-0116), and the stage was run again with the flow of 1170a51
     - GDS, views, signoff run --record, own checks
     - +0.104 (sign-off, food slow, out_ready to u_output.storage[13][13]; baggage +2.294, shift +7.152)
     - 0
     - +0.065 (every mode, fast)
     - 0
     - 0 router violations, DRC and LVS pass; clock-report fails (2.815 ns insertion, 0.676 ns skew)
     - 808,996 cell area in the final database (sign-off figure)
     - r21_window_tick.rst
   * - r21, r21a's ECO database through the stage for late clock branches (f12b45e), finish, GDS and views
     - GDS, views, signoff run --record, own checks, make signoff
     - +0.025 (sign-off, food slow, the same path; baggage +2.215, shift +7.152)
     - 0
     - +0.066 (every mode, fast)
     - 0
     - 0 router violations, DRC and LVS pass; antenna-strict 0 gate polygons over 200
     - 809,061 cell area in the final database (sign-off figure)
     - r21_window_tick.rst, r21_idle_power.rst, r21_clock_switch.rst
