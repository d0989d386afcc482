r03: placement at two taps
==========================

``make place`` from synthesis at TAPS 2, on the RTL of commit b2ad81c, with 8 OpenROAD threads. It ran in 5 min 53 s and gives the placed database that the clock tree starts from.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synth
     - 35 s
     - 42,670 cells, 9,619 of them ABC buffers, 6,760 flops, 89 inferred clock gates
   * - floorplan
     - 25 s
     - 673,699 um2 of cells with scan flops, core 1838.40 x 1417.50 um, spine 269.44 um
   * - scan
     - 3 s
     - 6,752 flops replaced, 83 gate test enables moved to scan_en
   * - pdn
     - 10 s
     - Metal1 rails, Metal5 straps (2 um, 37.8 um pitch), TopMetal1 straps, both nets connected
   * - global
     - 2 min 59 s
     - timing-driven, 8 chains of 844 flops with 7 lockup latches, tie cells shared
   * - place
     - 1 min 05 s
     - repair_design added 66 buffers on 79 nets, repair_timing found no setup violation

Timing at the slow corner, ideal clocks, placement parasitics, 5% derate and 3% uncertainty:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - food
     - +0.534 ns
     - 0
     - -0.538 ns
     - -46.2 ns
   * - baggage
     - +3.029 ns
     - 0
     - -0.538 ns
     - -46.2 ns
   * - shift
     - +7.240 ns
     - 0
     - -0.538 ns
     - -46.2 ns

The worst food path runs from ``u_tracker.state[3]`` to ``u_tracker.previous[31]``, the tracker's divider step: a 21-bit ripple subtract of about 14 nand3 stages. ``state[3]`` drives 0.14 pF with a 0.87 ns slew, so the path is the first to watch after the clock tree. Every hold miss is an SRAM input (worst ``u_bank_lo_0.write_data[5]`` into ``u_bank_lo_2.u_macro``), which is left to hold repair after the tree as the plan budgets.

::

   Startpoint: u_tracker.state[3]_sg13g2_dfrbpq_1_Q
   Endpoint: u_tracker.previous[31]_sg13g2_dfrbpq_1_Q
      7.51   data arrival time
      8.04   data required time
      0.53   slack (MET)

The placed design has 37,960 cells (macros not counted), 710,615 um2 of cells and 56.6% utilization of the core less the macros. One tie cell now serves up to eight nearby loads (the Liberty's default_max_fanout): 1,280 tie-low loads sit on 160 cells and 5,528 tie-high loads on 691, where one cell per load would have added 6,808. ``signoff run --early`` on the placed database passes lock, constrained, exceptions and sdc in every mode.

Not checked in this run: timing with a built clock tree, hold after repair, routing, and the placed database against the full sign-off.
