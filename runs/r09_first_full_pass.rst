r09: first full pass to GDS and the whole sign-off
==================================================

``make place cts route eco final gds views`` from synthesis in a fresh build folder, 8 OpenROAD threads, then ``signoff run signoff/ranomafana_ders.toml --record`` (8 jobs) and ``make checks`` on the result. The ECO's food fast session stopped in its second round (RSZ-0074, no tree from the global routes for one net) after its first round had been written and extracted. The script was changed to give such a round up, and the two shift sessions and the stages after them were run from that database with the changed script, which leaves the same result as a run of the whole stage.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 41,437 cells, 105 clock gates
   * - place
     - 38,331 cells, 714,298 um2, utilization 57.5% of the core less the macros; setup food +0.896, baggage +3.249, shift +7.252 ns (ideal clocks); 8 chains of 844 flops, 27 lockup latches, no scan link across a macro row
   * - cts
     - 68 tree roots, 1,364 buffers; insertion 2.641 ns and skew 0.379 ns at the slow corner (placement parasitics)
   * - global route
     - no overflow; setup +0.004 ns after repair, with both corners loaded
   * - detailed route
     - 0 violations after 14 iterations; 2.64 m of wire, nothing on TopMetal2; 95 diodes at global route and 79 after detailed routing
   * - ECO
     - see below
   * - final
     - 19 antenna violations from the ECO's reroutes, 49 diodes, then 0; plain fill; 1,426 delay cells in all, 464 of them on SRAM input paths (576 of the 2,556 SRAM inputs, tie-offs included, have one)

.. list-table:: ECO sessions, one corner each
   :header-rows: 1

   * - session
     - before
     - after
   * - food, typical
     - setup +2.118, hold -0.114 ns; 4 slew, 2 load violations; 11 clock drivers over 0.14 ns
     - two rounds: hold +0.091 ns; 0 slew, 1 load; 4 clock drivers over 0.14 ns
   * - food, slow
     - setup +0.092, hold +0.173 ns; 13 slew, 1 load
     - two rounds: setup +0.485, hold +0.138 ns; 4 slew, 0 load
   * - food, fast
     - hold -0.034 ns; 4 slew
     - one round: hold +0.003 ns; the second stopped on RSZ-0074
   * - shift, slow
     - hold -0.267 ns (scan inputs)
     - two rounds: hold +0.127 ns
   * - shift, fast
     - hold -0.063 ns
     - one round: hold -0.000 ns; the second given up on RSZ-0074

Sign-off
--------

The run's last line::

    SIGNOFF FAIL ranomafana_ders (not signed off): 26 passed; failed: crossings, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The verdict is FAIL rather than OPEN because the three misses were entered in signoff/pending after the run had started; a run of those three checks alone with the new rows (``--only crossings,clocks,electrical`` on the same database) ends::

    SIGNOFF PARTIAL ranomafana_ders (not signed off): 0 passed; open: crossings, clocks, electrical; ...

so every miss is on the pending list. The whole run's figures are 41,864 placed cells, 781,758 um2 of cell area, 2.625 m of wire, 56.4 mW in the workload window, setup slack +0.285 ns and hold slack +0.017 ns over every mode and corner; runs/signoff.csv holds them. Timing passed in every mode at the slow, typical and fast corners, with extracted parasitics, along with parasitics, corners, antenna, routing, LVS, power, IR drop, gate-level simulation of the final netlist, equivalence and the RTL match. What failed:

.. code-block:: text

   FAIL  crossings    fail synchroniser/enc_tick: stage 1 of 2 (enc_tick_sg13g2_inv_1_A_Y_sg13g2_dfrbpq_1_D) must feed one
                      flip-flop of its own clock and nothing else, and feeds ..., scan_lockup_2_...
                      fail reset/rst_n: stage 1 of 2 (u_reset_det.stage_1_sg13g2_dfrbpq_1_Q) ... feeds scan_lockup_0_0, u_reset_det.stage_2
   FAIL  electrical   slew/food/slow_1p08V_125C: 3 pins over; worst u_interp_lo.coefficient[11]_sg13g2_dfrbpq_1_Q/D 2.925 ns (at most 2.507)
                      capacitance/food/slow_1p08V_125C: 1 pins over; worst u_interp_hi.value[1]_sg13g2_dfrbpq_1_Q/Q 303.8 fF (at most 300)
                      slew/food/fast_1p32V_m40C: 4 pins over; worst u_bank_hi_3.u_macro/A_BM[45] 0.4034 ns (at most 0.38)
                      port_buffers: 10 ports meet logic with no buffer or pad between: clk_sel, out_ready, rst_det_n, rst_n, scan_in[1] and 5 more
   FAIL  clocks       slew/food/typ_1p20V_25C: 209.47 ps (at most 150), u_fifo_lo.acknowledge_core_sg13g2_dfrbpq_1_Q/CLK; 14 of 6785 pins over

Causes, as read from the reports:

- crossings: the scan stitch follows two synchronizer first stages with a lockup latch, so each first stage feeds more than its second stage. The stitch recognises first stages by name, and the encoder synchronizer's first stage carries its net's name. The stitch has to find first stages by structure and never put a latch after one.
- port_buffers: the flow puts no buffer at the inputs.
- slew and load: one net detoured far beyond its global route and kept 2.9 ns of slew through two ECO rounds; the SRAM bit-mask pins sit on tie nets of eight loads, which repair doesn't buffer; one flop output is 1% over its load limit.
- clock slew: the ECO upsizes tree buffers that drive a pin over 0.14 ns at the typical corner, but four of them were buf_16 already, and their loads need splitting.

The project's own checks
------------------------

.. code-block:: text

   CHECK reset-xcheck PASS unknown_samples 0 of 678
   CHECK scan-flush PASS failing_chains 0 lengths 844 844 844 844 844 844 844 844 cycles 940 tck_period_ns 40.0
   CHECK clock-report PASS insertion_food_ns 2.6129 insertion_baggage_ns 2.6136 (limit 2.7) core_skew_food_ns 0.4319 (limit 0.6) clock_path_slew none set in any mode
   CHECK idle-power PASS idle_over_load_pct 14.96 (limit 15) idle_mw 5.871 load_mw 39.243 standard cells, food mode
   CHECK mux-phases PASS shortest_phase_ns 4.3080 (limit 4.3) slow nand 4.3370/4.3590 flop 4.3080/4.3880 fast nand 4.3450/4.3510 flop 4.3300/4.3660
   CHECK tm2-check PASS topmetal2_shapes 0 (layer 134) topvia2_shapes 0 (layer 133)

Idle power and the switching phase pass with 0.04 points and 8 ps to spare. The mux-phases probe is the clk_core flop with the latest clock arrival, one flop, and the clock-path slew check has nothing to judge, because the constraints set no clock-path slew limit (sign-off's own clock check holds the pins to 150 ps at the typical corner). The floorplan target check (``make check``) gives 57.5% on the placed database and eight chains of 844.

Not done in this run: a ``make signoff`` from a clean checkout in one piece (the stages ran from synthesis in a fresh folder, with the ECO resumed as described), and the fixes listed above, which change the scan stitch and the floorplan stage and so need a new pass from global placement.
