r04: clock tree
===============

``flow/cts.tcl`` on the placed database of run r03, with 8 OpenROAD threads, in about 7 minutes. Timing is read one mode and corner per session with placement parasitics, because a session with both corners loaded mixes their generated-clock latencies.

The two clock switches and the link clock mux are placed at the south clock pins and the six root gates together at the die centre, by query, and held there. Three sg13g2_buf_16 form the trunk up the spine. Each root gate drives one buffer for the gates below it and one for its registers, and a gate whose registers spread over several floorplan bands gets a buffer in each band. The tree builder then makes 28 trees with ``-clk_nets``, leaf clusters of at most eight sinks (the Liberty's fanout limit) and 400 um between buffers. 42 buffers split first stages that drove 16 to 32 loads, and 26 raise the trees that came out below the 2.4 ns aim. No clock net has a fanout over eight.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - clk_core and clk_reg insertion from the block pin, food
     - 2.14 to 2.61 ns, mean 2.46
     - 0.97 to 1.28 ns
   * - spread of arrivals (skew)
     - 0.47 ns
     - 0.31 ns
   * - clock buffers
     - 1,360 (1,140 buf_8 from the tree builder)
     -

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - food
     - +0.406
     - +0.059
     - +3.031
     - +0.021
   * - baggage
     - +2.598
     - +0.059
     - +4.829
     - +0.021
   * - shift
     - +7.246
     - -0.222
     - +7.705
     - -0.222

Hold repair with both corners loaded inserted 862 sg13g2_dlygate4sd3_1, about 210 of them at SRAM inputs. That is fewer than the plan's 750, because the macro's hold at these clock slews is about 0.70 ns rather than 1.38. 216 sit on paths to output ports, where only the two-corner session reports a hold miss (-0.79 ns), so the ECO stage repairs one corner per session. The one shift miss is from scan_in to the scan input of ``u_reset_det.stage_2``.

The placed database left scan_en unbuffered (6,841 loads), because repair at placement held it at 0 by case analysis. This stage frees it and repairs it (1,217 buffers in 14 nets). Still over the slew limit are two SRAM BIST tie nets of ``u_map`` (0.95 and 0.98 ns against 0.60) and six SRAM address pins (0.60 to 0.63 ns).

The project's own checks on this database (placement parasitics, so estimates): insertion 2.614 ns in food and 2.589 ns in baggage, skew 0.472 ns (make clock-report, PASS), and idle over full-load power 17.1% (6.75 mW against 39.4 mW, make idle-power, FAIL). The clock-switch simulation with the database's delays gives a shortest clk_core phase of 4.300 ns at the slow corner, the low phase at ``u_mux_test.u_nand_out/Y`` (make mux-phases, FAIL at the limit).
