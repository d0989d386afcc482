r19: closure run, make signoff of a clean checkout
==================================================

``make signoff THREADS=8`` in a fresh clone of commit 02258a2 with build/ empty, 18:31 to 20:41. Against the closure run r17 it adds the SRAM tie cells with a diode beside each (e7c0355, built before only in r18) and an antenna diode at every SRAM input but the clock (02258a2, flow/sram_diodes.tcl), for the stricter antenna reading that r17 failed. Every stage from synthesis to GDS and views ran on that commit.

When make reached its sign-off command (20:41), that command was stopped after its first checks had passed (gatesim was the last to report), so make went on to ``make -k checks`` (THREADS=8) and ended with ``Error 1`` for the stopped command; the same command then ran with ``--record`` on the same build (``signoff run signoff/ranomafana_ders.toml -D build=build --out build/signoff/ranomafana_ders -j 6 --record``, 20:52 to 21:31), so that the record is written by the run whose verdict it carries. runs/signoff.csv is that record. signoff/pending still held the antenna-strict row in that run; the row was then removed (06647df), the clone moved to that commit (flow unchanged, so no stage is stale) and a plain ``signoff run ... --out build/signoff/plain -j 8`` ran on the same build with the empty pending list (21:38 to 22:13):

::

    PASS  drc          3 of 3 items passed, 1768 s
    PASS  faults       18 of 18 items passed, 172 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ranomafana_ders: 30 passed; not applicable: lock, frozen, rebuilt, levels

Placement
---------

The route stage's first lines: ``SRAM input diodes: 2538 SRAM input pins, 2538 diodes added``; after the global-route repair, 2 more where hold buffers split a net; the ECO's last session added 3. Legalising the 2,538 moved a cell by at most 82.4 um. Global route after repair read setup -0.014 and hold -0.008 ns (both corners loaded), inside the 0.1 ns gate to detailed routing; detailed routing ended with 0 violations.

Sign-off (the --record run)
---------------------------

::

    PASS  antenna      1 of 1 items passed, 78 s
    PASS  electrical   28 of 28 items passed, 408 s
    PASS  slack        57 of 57 items passed, 409 s
    PASS  lvs          10 of 10 items passed, 766 s
    PASS  clocks       33 of 33 items passed, 918 s
    PASS  ir           2 of 2 items passed, 939 s
    PASS  drc          3 of 3 items passed, 1910 s
    PASS  faults       18 of 18 items passed, 191 s
    SIGNOFF PASS ranomafana_ders: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The lock is not applicable in a clone without the locked limits beside it; ``signoff lock`` from the project folder passes. The four release faults are planted only by ``--release`` and were not run on this build.

The worst setup path is the one r17a missed: ``map_write_sg13g2_dfrbpq_1_Q`` to ``u_regs.sticky[5]_sg13g2_dfrbpq_1_Q``, +0.0492 ns at the slow corner in food; the next is +0.2707 ns (out_ready to u_output.storage[4][9]). The ECO's slow session ended at +0.055 ns on that path, with sign-off's capacitance scale, 6 ps from sign-off's figure.

ECO sessions (capacitance scaled as sign-off scales it):

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
   * - food, typical
     - setup +2.137, hold +0.035 ns, 3 clock drivers over 0.13 ns
     - clean after two rounds, hold +0.082 ns
   * - food, slow
     - setup +0.068, hold +0.158 ns, 23 nets near a slew or load limit
     - clean after two rounds, setup +0.055 ns
   * - food, fast
     - hold -0.060 ns
     - hold +0.050 ns after one round; the second round was given up (RSZ-0074)
   * - shift, slow
     - hold -0.345 ns
     - clean after one round, hold +0.117 ns
   * - shift, fast
     - hold -0.021 ns
     - clean after one round, hold +0.064 ns

Own checks (``make -k checks`` inside make):

::

    CHECK reset-xcheck PASS unknown_samples 0 of 678 out_clk_edges 115 axi_clk_edges 58 (min 100 and 50 in the last 1000 ns) unknown_clock_samples 0
    CHECK scan-flush PASS failing_chains 0 lengths 844 844 844 844 844 844 844 844 cycles 940 tck_period_ns 40.0
    CHECK clock-report PASS insertion_food_ns 2.5218 insertion_baggage_ns 2.5162 (limit 2.7) core_skew_food_ns 0.4655 core_skew_baggage_ns 0.4655 ...
    CHECK idle-power PASS idle_over_load_pct 8.92 (limit 15) idle_mw 3.381 load_mw 37.921 standard cells, food mode
    CHECK mux-phases PASS shortest_phase_ns 4.3220 (limit 4.3, high/low); slow 4569 clk_core probes (0 failing) ... 999 clk_reg sinks not held to the limit, shortest 4.2960; fast ... shortest 4.3270
    CHECK tm2-check PASS topmetal2_shapes 0 (layer 134) topvia2_shapes 0 (layer 133) in ranomafana_ders ...
    CHECK antenna-strict PASS 0 gate polygons over a metal or via limit, 0 over 1.1 times it, worst 0.000 of the limit; other rules 0
    CHECK views-check PASS 12 slack pairs, worst difference 0.0000 ns (   ), block loaded as a top at 3 corners

The antenna-strict report holds its 31 rule categories and no item; the deck found 6,366 diode polygons in the GDS. ``make idle-power-baggage`` for information: 9.24% (2.575 of 27.851 mW). The records runs/r19_idle_power.rst and runs/r19_clock_switch.rst are written by ``make records RUN=r19 COMMIT=02258a2`` from these outputs.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - r17
     - r19
   * - idle power, food
     - 8.95%
     - 8.92%
   * - insertion delay, clk_core, slow (clock-report)
     - 2.545 ns
     - 2.522 ns
   * - skew, clk_core and clk_reg
     - 0.498 ns
     - 0.466 ns
   * - shortest clk_core phase, slow and fast
     - 4.324, 4.333 ns (clk_reg sinks 4.303)
     - 4.322, 4.327 ns (clk_reg sinks, not held to the limit: 4.296)
   * - clock pin slew, typical
     - 104.9 ps
     - 104.6 ps
   * - setup, food slow
     - +0.311 ns
     - +0.049 ns, one path; next +0.271 (baggage +2.461, shift +7.147)
   * - hold, fast
     - +0.014 ns (shift, scan_out[2]); food and baggage +0.060 ns
     - +0.065 ns in every mode
   * - port skew, slow
     - clk_core 0.213, clk_reg 0.122, clk_det 0.219 ns
     - clk_core 0.203, clk_reg 0.112, clk_det 0.202 ns (tck in shift 0.242)
   * - power (workload, food), IR drop
     - 54.7 mW, 0.148%
     - 54.8 mW, 0.133%
   * - placed cells, cell area, utilisation, wire
     - 41,536, 780,889 um2, 82.2%, 2.591 m
     - 44,567, 797,583 um2, 82.8%, 2.596 m
   * - antenna-strict
     - 249.0 worst, 2 over 1.1 times the limit
     - 0 gate polygons over 200

From r17, cell area rose by 16,694 um2 and placed cells by 3,031; the 2,543 SRAM input diodes and the 461 SRAM tie-cell diodes of e7c0355 make 16,350 um2 of it (5.44 um2 each). Setup at the slow corner fell from +0.311 to +0.049 ns on map_write to u_regs.sticky[5], a path of small cells on long wires from a clk_reg register; the flow repairs setup only below zero (setup_margin 0.0 in flow/settings.tcl), so the ECO left the path at +0.068 ns before and +0.055 ns after its rounds. It is met, with less room than in r17. The routed picture is runs/routed.png.
