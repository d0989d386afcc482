r06: band-ordered scan chains, routed
=====================================

``make place cts route`` with the band-ordered scan stitch, on the synthesized netlist of run r03 (same content stamp), with 8 OpenROAD threads. Placement, the clock tree and both routing passes completed, and the routed database has no router violation.

The scan stitch now walks the flops serpentine inside each floorplan band, south to north, and passes between bands only through the spine. The eight chains are equal cuts of that path, so a chain may span bands but never crosses a macro row.

.. list-table::
   :header-rows: 1

   * - scan links
     - r05 stitch
     - band stitch
   * - links crossing a macro row
     - 720
     - 0
   * - links with over 200 um vertical
     - 1,404
     - 10
   * - total length
     - 1.18 m
     - 0.162 m
   * - chains
     - 8 x 844, 7 lockup latches
     - 8 x 844, 22 lockup latches

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - place
     - setup food +0.628, baggage +3.048, shift +7.240 ns (ideal clocks); scan_en buffered (1,214 buffers, largest fanout 8)
   * - cts
     - insertion 2.139 to 2.620 ns at the slow corner, spread 0.481 ns; 111 hold delay cells; food slow setup +0.361, hold +0.038; shift hold -0.242 (scan_in[0] to the scan input of ``u_reset_det.stage_2``)
   * - global route
     - no overflow (a five-iteration probe shows 6, on Metal4 and Metal5); 3.47 m of wire against 5.49 m before; 122 antenna violations fixed with 147 diodes; setup +0.021 ns after repair
   * - detailed route
     - 0 violations at iteration 18 (13,448, 3,276, ... 19, 0); a second pass after 105 more diodes, 0 violations; 2.83 m of wire; nothing on TopMetal2
   * - ECO, food
     - slow corner setup -0.408 to +0.037 ns and hold to +0.049 ns with 22 hold buffers, fast corner hold +0.036 ns; the reroute ends with 0 violations

Two faults were left in this database. One antenna violation remains on a tie-low net (``tie_sg13g2_tielo_44_net``). ``read_spef`` warns on more than 1,000 pins of the fanout-split clock buffers (STA-1652), which the clock stage names like their nets, so those clock nets carry no parasitics and the routed clock figures (a post-route skew of 0.847 ns) can't be trusted until the names differ. The shift ECO, fill, the final database and the GDS had not finished when this record was written, and no whole sign-off run has been made.
