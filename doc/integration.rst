Integration notes
=================

Ranomafana-DERS is delivered as one hard block, ``ranomafana_ders``, with its GDS, LEF, Liberty views, final netlist, SPEF and one SDC per mode. These notes give what the chip must provide around it. The port behaviour is specified in the interface document, and the implementation in the plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - requirement
   * - ref_food
     - 115 MHz
     - free-running whenever the block is out of reset
   * - ref_bag
     - 80 MHz
     - free-running whenever the block is out of reset
   * - clk_det
     - 62.5 MHz at most
     - from the detector-link receivers; it must run while rst_n or rst_det_n is asserted, because the FIFO flush completes on it
   * - tck
     - 25 MHz
     - scan only; may be static in operation

The stream and the AXI port are timed to the forwarded clocks out_clk (east edge) and axi_clk (south edge). The framer and the host must sample and launch on these pins, not on ref_food or ref_bag, because clk_core follows clk_sel and clk_reg's phase is set inside the block. clk_sel may change only between output lines with no AXI transaction in flight, and test_mode only while rst_n is asserted.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget outside the block
   * - det_hi_*, det_lo_*
     - west
     - clk_det
     - input arrives at most 7.2 ns after clk_det
   * - out_*
     - east
     - out_clk
     - 3.5 ns (food) and 5.0 ns (baggage) in each direction
   * - axi_*
     - south
     - axi_clk
     - 50% of the clk_reg period in each direction
   * - rst_n, rst_det_n, clk_sel, enc_tick
     - south
     - none
     - asynchronous, synchronized in the block; 8.0 ns from pin to the first synchronizer stage
   * - test_mode, scan_en, scan_in, scan_out
     - south
     - tck
     - 50% of the tck period in shift

Inputs are assumed to be driven by an sg13g2_buf_4 or stronger, and outputs to see at most 20 fF.

Power
-----

The supply pins are the block's TopMetal1 vertical straps, VDD and VSS, at 1.2 V nominal. The block routes nothing on TopMetal2, so the chip's TopMetal2 straps may cross it anywhere. The chip is expected to run horizontal TopMetal2 straps over the block, each 10 um wide, with a VDD strap centred 100 um and a VSS strap 200 um above the block's lower edge in every 200 um of height, and to join them to the block's TopMetal1 straps with vias at every crossing. The block's TopMetal1 straps are 3 um wide and alternate between VDD and VSS every 50 um. The block's static IR-drop limit of 3% per rail is measured from those crossings, and the chip's own drop to them belongs to the chip's budget.

Resets
------

rst_n and rst_det_n are active low and asynchronous. The minimum low times are 50 ns for rst_n and 64 ns for rst_det_n, and the first cycle in which each port accepts a transfer after a reset is given in the interface document. A detector reset alone leaves the output stream and the host port undisturbed.
