r08: new synthesis through the first ECO round, stopped
=======================================================

``make place cts route eco final gds views`` from synthesis, with the tracker's position gates, the nand2_2 switch output and net names apart from buffer names, but still one clock tree per branch and tie cells placed at their loads' instance centres. It ran in the build folder with 8 threads beside the experiments of r07.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 41,437 cells; 105 clock gates (16 more for the position table)
   * - place
     - 38,331 cells, utilization 57.5%; setup food +0.895, baggage +3.249, shift +7.252 ns (ideal clocks)
   * - cts
     - insertion 2.983 ns and skew 0.821 ns at the slow corner (see r07)
   * - global route
     - no overflow; setup +0.020 ns after repair
   * - detailed route
     - 0 violations, 0 antenna violations
   * - ECO, food slow
     - before: setup +0.600, hold -0.073 ns, 7 slew and 4 load violations; after one round: setup +0.374, hold -0.112 ns, 11 slew and 1 load violation
   * - ECO, food fast
     - before: hold -0.098 ns, 39 slew violations; after one round: hold +0.036 ns, 34 slew violations

One ECO round made food hold worse at the slow corner, because repair judged its 14 new hold buffers without parasitics, and the reroute broke the antenna rule on three nets. The ECO now repeats until the extracted result is clean, with antenna repair in each round. The shift session stopped on a script error (``invalid command name "ted"``), because the ECO script was rewritten while the stage was running, so the run reached no final database. The remaining slew violations at the fast corner are the SRAM bit-mask pins on shared tie nets, which the tie placement by pin addresses in r09.
