r07: whole sign-off on the r06 layout, and the clock tree rebuilt
=================================================================

The routed database of run r06, before its ECO, was filled, written out, streamed to GDS and given timing views, and ``signoff run`` was made on it in full (4 jobs), to find every fault of the later stages before a clean run. The clock tree was then rebuilt three times on the placed database of the next synthesis (tracker gates, nand2_2 switch output) and judged with ``make clock-report`` and ``make mux-phases`` at the clock-tree stage.

Sign-off on the r06 layout
--------------------------

The run stopped short in the netlist checks, because the clock stage gave buffers and nets the same names::

    ERROR: Cannot add cell `\clkbuf_fanout14220' because a signal with the same name was already created

The rest of the run, in the tool's words:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   FAIL  antenna      tie_sg13g2_tielo_44_net on Metal4 at _12_/A (ratio 259.13, at most 200.00)
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  parasitics   228 of 42552 loaded nets have no or partial parasitics: clock_balance14286, ...
   FAIL  electrical   slew/food/fast_1p32V_m40C: 78 pins over; worst u_bank_hi_2.u_macro/A_BIST_BM[2] 0.5943 ns (at most 0.38)
   FAIL  slack        setup/food/slow_1p08V_125C: -0.80073 ns, out_ready to out_data_sg13g2_dfrbpq_1_Q_21/D
                      hold/food/slow_1p08V_125C: -0.34473 ns, u_bank_hi_0.write_data[0] to u_bank_hi_0.u_macro/A_DIN[0]; 134 endpoints

The slack misses are those of a database without its ECO and with clock nets missing parasitics. The others had causes in the flow:

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - fix
   * - netlist unreadable, clock nets without parasitics
     - ``insert_buffer`` was given one name for the buffer and its net
     - nets take the buffer's name with ``_net``
   * - SRAM BIST pins over their slew limit at the typical and fast corners, antenna on a tie net
     - tie cells were placed at the centre of their loads' instances, which for an SRAM pin is the middle of the macro
     - tie cells are placed at the centre of their loads' pins
   * - slew and load over the Liberty limits after extraction (u_interp_hi.value[12], 490 fF)
     - no repair on extracted parasitics
     - the ECO repairs slew and load before timing
   * - one antenna violation left
     - one round of repair after detailed routing
     - up to three rounds

The SRAM netlist check, the fill and the GDS streaming ran without fault.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - tree
     - insertion, food slow (ns)
     - skew (ns)
     - shortest clk_core phase (ns)
   * - r04 (nand2_1 switch output, one tree per branch)
     - 2.614
     - 0.472
     - 4.300 (switch output, low)
   * - nand2_2 and a buf_8 first trunk stage
     - 2.983
     - 0.821
     - 4.292 (latest flop, high)
   * - and repeaters on tree wires over 300 um, buf_4 after each gate
     - 3.389
     - 1.220
     - 4.328
   * - and a tree for each band
     - 2.934
     - 0.742
     - 4.311
   * - and a tree for each 500 um piece of each band
     - 2.641
     - 0.379
     - 4.312

With nand2_2 the switch output is balanced (4.339 and 4.357 ns), but the latest flop then lost 56 ps of high phase. Its clock path, read stage by stage, lost 43 ps in the root gate (slgcp_1 into a buf_16) and 12 ps at a leaf buffer whose input slew was 0.82 ns. That leaf hung on a branch 1,400 um long: the tree builder had given one tree of 929 registers, spread over the die, an H-tree whose west branches fed registers at the east edge. Repeaters fixed the slew but not the length. Cutting each branch into trees no wider than 500 um inside each band removed the long branches, and every gate now drives a buf_4 first. The last row is the tree built in r08.

Not run here: the idle-power estimate of the rebuilt tree (it runs in r08), and any check at the typical corner in the flow, which loads only the slow and fast corners.
