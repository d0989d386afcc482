r02: first placement at four taps
=================================

The first pass of the flow ran synthesis, floorplan, scan replacement and the power grid on the full RTL at TAPS 4, then stopped in the place stage, after global placement and scan stitching, in ``repair_design``.

::

   [ERROR RSZ-0169] ... max capacitance ... A_DOUT

The copy of the RM_IHPSG13_1P_512x64_c2_bm_bist Liberty view that the flow platform ships gives the A_DOUT pins a max capacitance of 6.4e-14 in a library whose capacitance unit is the picofarad, so the limit is effectively zero and no load can meet it. The PDK's own view of the same macro gives 0.064 pF. The same check stopped timing-driven global placement, whose virtual repair reads the limit.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 98,041, of which 51,272 ABC buffers
   * - flops
     - 8,424
   * - clock gates
     - 6 placed by hand, 147 inferred
   * - standard-cell area after ABC buffer removal
     - 899,901 um2, flops at scan-flop area
   * - core
     - 1980.96 x 1527.12 um, spine 412 um
   * - scan chains
     - 8 of 1,052 flops, 7 lockup latches
   * - tie cells from repair_tie_fanout
     - 6,426 tiehi and 1,280 tielo

Three fixes followed. The flow reads a run-time copy of the platform's SRAM Liberty with the A_DOUT limit at 0.064 pF, as in the PDK's view, and no kit file is changed. The tie cells, one per load, are shared between nearby loads. The build moved to TAPS 2 (run r01), because the four-tap netlist is about twice the planned size. Timing, utilization after repair and the layout picture were not reached in this run.
