Ranomafana-DERS integration
===========================

``ranomafana_ders`` is delivered as one hard block in IHP SG13G2. It measures 1850.40 x 1428.84 um with its origin at the lower-left corner, holds nine RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs, and uses Metal1 to TopMetal1. TopMetal2 is left to the chip. This document gives what the chip must provide to the block and what it may assume of it. Port behaviour is specified in the Ranomafana-DERS interface document. Figures of the layout are those of run r13, the routed run of commit e047f8c, unless they name another. The block as it stands (run r21, commit f12b45e) is signed off and has the same floorplan, pins and supply straps, with its own placement, clock tree and routing. Release 1.1 (run r20, commit 1c96093) is the last release, and release 1.0 (run r15, commit c9f7cdb) is kept as history.

Pins
----

Every signal pin lies on the die edge, 0.72 um deep and 0.20 um wide, on Metal2 along the south edge and on Metal3 along the west and east edges. The north edge has no pins. South pins lie on Metal2 tracks at multiples of 0.48 um and at least 0.96 um apart, west and east pins on Metal3 tracks at multiples of 0.42 um and at least 0.84 um apart. The bits of a bus are not in order along the edge, so the abstract LEF gives the position of each bit. Positions below are pin centres in um, x along the south edge and y along the west and east edges, from the final database of run r21, where every pin lies where the abstract LEF of run r13 put it.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - position
   * - west
     - Metal3
     - det_hi_data[31:0], det_hi_valid, det_hi_sol
     - 34
     - y 1023.12 to 1050.84
   * - west
     - Metal3
     - det_lo_data[31:0], det_lo_valid, det_lo_sol
     - 34
     - y 376.32 to 404.04
   * - east
     - Metal3
     - out_clk
     - 1
     - y 698.88
   * - east
     - Metal3
     - out_data[31:0], out_valid, out_ready, out_sol, out_eol
     - 36
     - y 699.72 to 729.12
   * - south
     - Metal2
     - ref_food, ref_bag, tck, clk_det, axi_clk
     - 5
     - x 923.52, 924.48, 925.44, 926.40, 927.36
   * - south
     - Metal2
     - rst_det_n, clk_sel, enc_tick, rst_n
     - 4
     - x 867.84, 870.72, 886.08, 981.12
   * - south
     - Metal2
     - scan_en, test_mode
     - 2
     - x 970.56, 971.52
   * - south
     - Metal2
     - scan_in[7:0]
     - 8
     - x 798.72 to 805.44, bit 0 first, 0.96 um pitch
   * - south
     - Metal2
     - scan_out[7:0]
     - 8
     - x 866.88 to 978.24
   * - south
     - Metal2
     - axi_awaddr[12:0]
     - 13
     - x 796.80 to 979.20
   * - south
     - Metal2
     - axi_araddr[12:0]
     - 13
     - x 794.88 to 984.00
   * - south
     - Metal2
     - axi_wdata[31:0]
     - 32
     - x 869.76 to 977.28
   * - south
     - Metal2
     - axi_wstrb[3:0]
     - 4
     - x 868.80 to 951.36
   * - south
     - Metal2
     - axi_rdata[31:0]
     - 32
     - x 880.32 to 982.08
   * - south
     - Metal2
     - axi_bresp[1:0], axi_rresp[1:0]
     - 4
     - bresp x 960.96 (bit 0) and 903.36 (bit 1), rresp x 942.72 (bit 0) and 948.48 (bit 1)
   * - south
     - Metal2
     - axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready, axi_arvalid, axi_arready, axi_rvalid, axi_rready
     - 10
     - x 962.88, 973.44, 952.32, 969.60, 902.40, 983.04, 958.08, 972.48, 976.32, 896.64

That is 240 signal pins, 68 on the west edge, 37 on the east edge and 135 on the south edge. The abstract LEF obstructs Metal1 to TopMetal1 over the whole block up to y = 1421.91 um, so the chip routes over the block on TopMetal2 only. axi_awaddr[1:0] and axi_araddr[1:0] are not read, and axi_bresp[0] and axi_rresp[0] are always 0.

Power
-----

The block has one supply. VDD and VSS are its TopMetal1 vertical straps, and the SRAMs' array and periphery supplies are joined to VDD inside. The supply is 1.2 V nominal, timed from 1.08 V at 125 C (slow) to 1.32 V at -40 C (fast).

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - straps
     - width
     - x of strap centres
     - y extent
   * - VDD
     - TopMetal1
     - 18
     - 3.0 um
     - 82.68 to 1782.68 um, 100 um pitch
     - 7.34 to 1421.50 um
   * - VSS
     - TopMetal1
     - 19
     - 3.0 um
     - 32.68 to 1832.68 um, 100 um pitch
     - 7.34 to 1421.50 um (6.93 to 1421.91 um at x = 832.68, 932.68 and 1032.68)

VDD and VSS straps therefore alternate every 50 um. The chip must feed them with horizontal TopMetal2 straps, joined by TopVia2 to every block strap of the same net at each crossing. The static drop figure of the block assumes the straps below, which give 126 VDD crossings and 133 VSS crossings. The drop analysis feeds each net at the crossing points themselves, so its figure depends on the positions of the straps and not on their width.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - centre lines, y from the block's lower edge
     - pitch
     - width
   * - VDD
     - TopMetal2
     - 100, 300, 500 ... 1300 um
     - 200 um
     - 10 um
   * - VSS
     - TopMetal2
     - 200, 400, 600 ... 1400 um
     - 200 um
     - 10 um

The static drop may be at most 3% per rail from those crossings, and the chip's own drop to them belongs to the chip's budget. In run r13 the sign-off workload (``test=workload``) draws 54.45 mW in food mode at the typical corner (1.2 V, 25 C), and the static drop at that power is 0.101% (1.22 mV) on VDD and 0.099% (1.18 mV) on VSS.

The block holds no TopMetal2 or TopVia2 shape (``make tm2-check``, run r13), so the chip may place TopMetal2 anywhere over it. Rule TM2.bR of the kit's layout rules (IHP SG13G2 Open Source Layout Rules, Rev. 0.4, section 5.25 TopMetal2) asks for a minimum space of 5.0 um between TopMetal2 lines if at least one line is wider than 5.0 um and the parallel run is more than 50.0 um. Each 10 um strap is such a line, so any TopMetal2 that the chip runs beside one for more than 50 um must keep 5.0 um from it. The block contains no metal fill on any layer, and its density was not checked in sign-off. Fill and the density rules over the block's area are left to the chip.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - period
     - requirement
   * - ref_food
     - 8.6957 ns (115 MHz)
     - clk_core in food mode
   * - ref_bag
     - 12.5 ns (80 MHz)
     - clk_core in baggage mode
   * - clk_det
     - 16.0 ns (62.5 MHz) at least
     - from the detector-link receivers, in either mode
   * - tck
     - 40.0 ns (25 MHz) at least
     - scan shift only, static otherwise

The reference selected by clk_sel must run whenever the block is out of reset, and both references must run through a change of clk_sel, because the switch waits for a falling edge of the old clock and then of the new one. Both references must also run while rst_n is low at power-up, for at least two periods each, because each side of the reference switch clears its enable only on its own clock's falling edge. The constraints take these four clocks at 50% duty cycle, and give every clock a setup uncertainty of 3% of its period and a hold uncertainty of 0.05 ns. In food and baggage mode the constraints hold tck low.

The stream and the host port are timed to the forwarded clocks, and the framer and the host must launch and sample on these pins, not on ref_food or ref_bag.

.. list-table::
   :header-rows: 1

   * - forwarded clock
     - edge
     - food
     - baggage
     - shift
   * - out_clk (clk_core)
     - east
     - 115 MHz from ref_food
     - 80 MHz from ref_bag
     - tck
   * - axi_clk (clk_reg)
     - south
     - 57.5 MHz
     - 40 MHz
     - tck

In food and baggage mode clk_reg rises with every other rising edge of clk_core and is high for half a clk_core period, so axi_clk is high for a quarter of its own period. Both forwarded clocks stop while rst_n is low and test_mode is low.

clk_sel may change only between output lines with no AXI transaction in flight, and the result is undefined otherwise. During the change clk_core, and with it out_clk and axi_clk, stops for at most two periods of each reference. test_mode may change only while rst_n is low.

Resets
------

rst_n and rst_det_n are active low. Both assert asynchronously and are released inside the block by a two-stage synchronizer in each clock domain, so neither needs a timing relation to any clock. The interface document (section Resets) gives what each reset clears and the first transfer after it.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - first transfer after release
   * - rst_n
     - 50 ns
     - AXI at the third rising edge of axi_clk, detector beats from the 16th rising edge of clk_det
   * - rst_det_n
     - 64 ns
     - detector beats from the 12th rising edge of clk_det, with the output stream and AXI undisturbed
   * - both
     - 64 ns
     - as rst_n, counted from the later release

At power-up the chip holds rst_n low with test_mode and scan_en low and tck static. rst_n then also clears the tck side of the test clock switch, so clk_core starts from the selected reference whatever state the flops power up in, once both references have run through the power-up reset. The testbench runs both references and clk_det through every reset, and the counts above are not given for a clock that stops during reset. After rst_n rises, enc_tick must be low for at least 50 ns before the first tick counts.

Port budgets
------------

An input budget is the latest (max) and earliest (min) arrival at the block's pin after the reference edge. An output budget is the time left to the chip after the block's pin (max) and the hold the chip's receiver may need (min). Detector and scan inputs count from the mean arrival of their clock at the block's registers, stream and AXI ports from the forwarded clock pins. The min budget is 0 ns for every timed port in every mode.

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - food
     - baggage
     - shift
   * - det_hi_*, det_lo_* (in)
     - clk_det, tck in shift
     - 7.2 ns
     - 7.2 ns
     - 20.0 ns
   * - out_ready (in), out_data, out_valid, out_sol, out_eol (out)
     - out_clk
     - 3.5 ns
     - 5.0 ns
     - 20.0 ns
   * - axi_* (in and out)
     - axi_clk
     - 8.6957 ns (50% of clk_reg)
     - 12.5 ns (50% of clk_reg)
     - 20.0 ns
   * - test_mode, scan_en, scan_in (in), scan_out (out)
     - tck
     - test_mode and scan_en held 0, scan ports not timed to a clock
     - as food
     - 20.0 ns, test_mode and scan_en held 1
   * - rst_n, rst_det_n, clk_sel (in)
     - none
     - asynchronous
     - asynchronous
     - asynchronous, rst_n and rst_det_n held 1
   * - enc_tick (in)
     - enc_tick
     - clock of the tick toggle, declared at 40 ns
     - as food
     - as food

Inputs are timed with an sg13g2_buf_4 as the driver and outputs into 20 fF, so the chip must buffer a larger load near the pin. Every input that switches has a buffer beside its pin inside the block, except ref_food, ref_bag, clk_det, tck and test_mode.

Test
----

In operation test_mode and scan_en are held low and tck static. scan_in is read only while scan_en is high, and scan_out[i] follows the last flop of chain i in every mode.

Every flop except the eight of the two clock switches and the tick toggle is a scan flop, 6,822 in all, stitched into eight chains from scan_in[i] to scan_out[i]. A lockup latch (sg13g2_dllrq_1, transparent while the launching clock is low) sits wherever a chain passes from one clock-tree branch to another, and it adds no shift cycle. No chain is inverted. The figures below come from the final layout of run r21, where the scan-flush check shifts a pattern through every chain and finds it after exactly the chain's length.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - lockup latches
   * - 0
     - 853
     - 4
   * - 1
     - 853
     - 1
   * - 2
     - 853
     - 5
   * - 3
     - 853
     - 4
   * - 4
     - 853
     - 3
   * - 5
     - 853
     - 2
   * - 6
     - 852
     - 2
   * - 7
     - 852
     - 5

To shift, the tester holds rst_n and rst_det_n low and, while they are low, raises test_mode and scan_en. The reference selected by clk_sel must run while rst_n is low, because the test switch releases the functional clock only on that clock's falling edge. The tester then raises both resets and holds them high for the whole shift, because test_mode bypasses the reset synchronizers and a reset pulse would clear the chains. In shift tck clocks every register, through clk_core, clk_reg (scan_en holds every clock gate open) and the detector write side. The scan-flush check leaves 16 tck cycles after rst_n rises before the first shift cycle, and a shorter lead-in was not checked. Each chain then fills in 853 tck cycles at most, with scan_in, scan_en and test_mode arriving and scan_out read within the shift budgets above.

Capture with test_mode high and scan_en low is not a signed-off mode. No constraints cover it, and no test patterns or fault coverage are given.

The SRAMs' BIST port is not used, and no port reaches it. The ties below are made with kit tie cells, each serving at most four SRAM pins. The column-map SRAM can be read and written over AXI (MAP[x]), while the line-buffer banks are reached only through the detector inputs and the output stream. No memory test is provided.

.. list-table::
   :header-rows: 1

   * - SRAM pins
     - tied to
   * - A_BIST_EN, A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR[8:0], A_BIST_DIN[63:0], A_BIST_BM[63:0]
     - 0 (sg13g2_tielo)
   * - A_DLY
     - 1 (sg13g2_tiehi), the setting recommended in the kit's datasheet of the macro (section Macro Interface Signal List)

Hand-off views
--------------

``make views`` builds the hand-off set in the build folder (``build/ranomafana_ders`` by default):

- the GDS of the block
- the final netlist, without and with supply pins
- the abstract LEF
- Liberty timing models at the slow, typical and fast corners
- SPEF at each corner
- one SDC for each mode (food, baggage, shift)

The files are ``final.gds``, ``final.v``, ``final_supply.v``, ``ranomafana_ders.lef``, ``ranomafana_ders_<corner>.lib``, ``final_<corner>.spef`` and ``ranomafana_ders_<mode>.sdc``. The GDS contains the full layout of the nine SRAM macros, so the chip does not merge them again. The flow has one set of extraction rules, so the three SPEF files hold the same extraction, and sign-off scales it at each corner. The abstract has its signal pins on the block edges (Metal2 at the bottom, Metal3 on the left and right), its VDD and VSS pins on the TopMetal1 straps, obstructions over the whole outline from Metal1 to TopMetal1 that leave each pin clear by one routing pitch, and nothing on TopMetal2. Each Liberty model is written in a session with its corner alone, from the food constraints without driving cells. The models contain the block's timing derates, so the chip must not derate them again.

Each SDC is written by ``write_sdc``, so it sources nothing. Sign-off times one corner a session, and ``at_mean_arrival`` picks the reference register of the port delays from the corner it has loaded, while OpenSTA keeps one reference pin for a port and clock. The SDC is therefore written at the slow and at the fast corner and merged. Every port delay keeps the slow corner's register, and each ``-min`` delay is moved by the difference between the two registers' early clock arrivals at the fast corner (24.7 ps for clk_det in food and baggage and for tck in shift). Setup at the slow corner and hold at the fast corner then time as in sign-off. Hold at the slow corner does not, because it counts from the slow corner's register with the fast corner's move: in run r13 the views read input hold at the slow corner 24.7 ps better than the database (0.5088 ns against 0.4841 ns in food and baggage, 0.4215 ns against 0.3968 ns in shift), and output hold in shift 24.7 ps worse (0.5475 ns against 0.5722 ns). Setup at the fast corner agreed in every mode.

Ports held by case analysis (test_mode and scan_en, and tck or the resets) are written without a reference pin, since their values never change. In shift, test_mode selects the clock of the test mux ahead of the tck reference register, and a fresh timing session that read its delay with the reference pin did not finish within 180 s, against 25 s without it.

``make views-check`` reads the set back in fresh OpenROAD sessions, one corner a session, and compares the worst port slacks with those of the final database within 0.001 ns. It also loads the LEF and the Liberty models as a top would, in a wrapper netlist, at all three corners. On the layout of run r21 the check passed with every slack pair equal to 0.1 ps and the block loaded as a top at every corner.

.. list-table:: Port slacks read back, run r21 final database (ns)
   :header-rows: 1

   * - mode
     - corner, check
     - inputs, database
     - inputs, views
     - outputs, database
     - outputs, views
   * - food
     - slow, setup
     - 0.2669
     - 0.2669
     - 0.8605
     - 0.8605
   * - food
     - fast, hold
     - 0.1265
     - 0.1265
     - 0.7500
     - 0.7500
   * - baggage
     - slow, setup
     - 2.4572
     - 2.4572
     - 3.8709
     - 3.8709
   * - baggage
     - fast, hold
     - 0.1265
     - 0.1265
     - 0.7500
     - 0.7500
   * - shift
     - slow, setup
     - 7.4520
     - 7.4520
     - 11.4866
     - 11.4866
   * - shift
     - fast, hold
     - 0.1253
     - 0.1254
     - 0.1180
     - 0.1180

