r15: release run, make signoff of a clean checkout
==================================================

``make signoff THREADS=8 SIGNOFF_FLAGS="--release --record"`` in a fresh clone of commit c9f7cdb, with build/ empty, from 08:19 to 11:02: every stage from synthesis to GDS and views, then the sign-off command and the project's own checks. The pass builds the clock changes chosen in run r14 (larger NANDs inside the clock switches, a buf_16 beside each clk_core write-enable gate whose tree the builder grows, balance buffers chosen by their tree's phases, the ECO's twin driver in place of the slow-pin split) and carries the hand-off views, the planted faults and the records of the idle power and the clock switches.

The sign-off command refused the two flags together (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so make ran only the own checks. ``signoff run --release`` then ran on the same build from the clone (10:28 to 11:04), and ``signoff run --record`` from a second clone of the same commit linked to the same build. Neither clone has the locked limits beside it, so both read the lock as not applicable.

The release run failed. Three checks of the command fail on this layout, and the record compares with r13's figures:

::

    FAIL  electrical   19 of 28 items passed, 356 s
            fail fanout/food/slow_1p08V_125C: 1 pins over; worst clkbuf_2_2_0_clock_band_net13679/X 9 (at most 8)
    FAIL  slack        56 of 57 items passed, 360 s
            fail output_hold/shift/fast_1p32V_m40C: -0.015509 ns (at least 0), u_regs.read_address[10]_sg13g2_dfrbpq_1_Q/Q to scan_out[0]; 1 of 82 endpoints miss, by 0.01551 ns in all
    FAIL  clocks       29 of 33 items passed, 680 s
            fail port_skew/food/slow_1p08V_125C/clk_det: 0.99503 ns (at most 0.5), u_fifo_lo.beat_valid_sg13g2_dfrbpq_1_Q/CLK at 1.434, mean 2.429; 15 of 68 port registers over
    PASS  faults       21 of 21 items passed, 956 s
    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 1606, recorded as 1602 (within 0.02)
            fail setup_slack_ns: 0.22706, recorded as 0.050027 (within 0.174)
    SIGNOFF FAIL ranomafana_ders (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels

The fanout and port-skew misses are in the electrical and clocks checks at every mode that times them (the port skew at the slow and typical corners). DRC, LVS, antennas, routing, crossings, equivalence, gate-level simulation, IR drop, power and all 21 planted faults pass, the three release faults among them.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - r13
     - r15
   * - clock-report, insertion food and baggage
     - FAIL 2.742, 2.747 ns
     - PASS 2.552, 2.547 ns
   * - clock-report, skew
     - FAIL 0.6205 ns
     - PASS 0.503 ns
   * - mux-phases, slow
     - FAIL 4.285 ns, 73 of 4,569 clk_core sinks under 4.3 ns
     - PASS 4.328 ns high (u_tracker.position[200]) and 4.328 ns low (u_output.delay_first[8]), no sink under 4.3 ns
   * - mux-phases, fast
     - 4.323 ns
     - 4.335 ns
   * - idle-power
     - PASS 8.37% (3.155 of 37.688 mW)
     - PASS 8.74% (3.304 of 37.821 mW)
   * - reset-xcheck
     - PASS 0 of 678
     - PASS 0 of 678
   * - scan-flush
     - PASS 8 x 844
     - PASS 8 x 844
   * - tm2-check
     - PASS
     - PASS
   * - views-check
     - n/a
     - FAIL with the views of commit c9f7cdb (the shift SDC did not finish a timing session); PASS with the view writer of commit d2ba23d on a copy of this build: 12 port slack pairs, views equal to the database, block loaded as a top at three corners

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - r13
     - r15
   * - idle power
     - 8.37%
     - 8.74%
   * - insertion delay, clk_core, slow
     - 2.742 ns
     - 2.552 ns
   * - skew, clk_core and clk_reg
     - 0.6205 ns
     - 0.503 ns
   * - shortest clk_core phase, slow and fast
     - 4.285, 4.323 ns
     - 4.328, 4.335 ns
   * - clock pin slew, typical
     - 105.5 ps
     - 103.2 ps
   * - setup, food slow
     - +0.050 ns
     - +0.227 ns (baggage +2.580, shift +7.171)
   * - hold, fast
     - +0.058 ns
     - -0.016 ns (shift, scan_out[0]); food and baggage +0.050 ns
   * - port skew, clk_det, slow
     - 0.116 ns
     - 0.995 ns
   * - power (workload, food), IR drop
     - 54.5 mW, 0.101%
     - 54.6 mW, 0.122%
   * - placed cells, cell area, wire
     - 41,565, 779,463 um2, 2.596 m
     - 41,373, 779,129 um2, 2.588 m

Causes
------

Port skew of clk_det. The change that put a buf_16 beside the clk_core write-enable gates also took every other gate with more than 16 registers off the balance list, because the line that lists a gate's tree for balancing moved inside the clk_core branch. The clk_det trees below the FIFO's write-enable gates (65 registers each) were then left at their own latency, and the balance target of clk_det came from the three band trees alone (1.5 to 1.6 ns at the tree stage, against 2.2 to 2.4 ns in r13). The FIFO's ungated port registers (beat_valid among them) sit on those band trees, 1 ns ahead of the beat registers behind the gate. The tree trials of r14 reported clk_core and clk_reg only, so they did not show it.

Fanout. The ECO's twin driver is one more load on the net of the buffer it copies, and in this run that net already had eight.

Output hold in shift. The ECO session for shift at the fast corner read +0.047 ns, called it clean and repaired nothing, while sign-off read -0.016 ns on the path from the chain end u_regs.read_address[10] to scan_out[0].

Fixes made after this run and not yet built through routing: the gates go back on the balance list (checked at the tree stage, trial gd300f from this run's placement: 175 leaf trees balanced, clk_det at 2.40 to 2.52 ns, clk_core unchanged at 2.519 ns), the twin is placed only where its driver has room under the fanout limit, and otherwise the slow pins move to the nearest sibling buffer with room (the typical-corner ECO session on this run's routed database then ends clean, with no clock buffer over 8 loads against 9 in r15, and adds no buffer stage), and an ECO session ends clean only with hold at 0.06 ns or more.

Not checked
-----------

The record run (10:28 to about 11:15) ended ``SIGNOFF FAIL ranomafana_ders (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, record`` and wrote runs/signoff.csv, which is committed. The own checks ran with the scripts of commit c9f7cdb, views-check again with the view writer of commit d2ba23d on a copy of this build. The routed picture is runs/routed.png.
