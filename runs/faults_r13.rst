Planted faults on the r13 build
===============================

Each [[fault]] of signoff/ranomafana_ders.toml was planted by ``signoff run --only faults -j 4`` in copies of the project and of a copy of run r13's build folder. The ordinary faults ran from the project folder. The three release faults (clock-report, mux-phases, idle-power) ran from a second folder with a copy of the configuration that held only them, without ``release = true``, because ``--release`` refuses ``--only``. Both runs ended ``PASS faults``, 18 of 18 and 3 of 3. Other jobs shared the 15 cores, at a load average of about 8 during the ordinary run and 15 to 25 during the release run.

Own checks
----------

A fault of an own check damages one built file in the copy and runs the make target, which must fail with the text given as says. clock-report and mux-phases fail on the final layout of r13 (signoff/pending), so their faults use the clock tree database, where the clean copy gives insertion 2.594 ns, skew 0.341 ns and a shortest clk_core phase of 4.302 ns. ``make check`` is run with ``-o`` on placed.odb, because the placement stamps hold the absolute path of the constraints and make would otherwise rebuild the placement in the copy.

.. list-table::
   :header-rows: 1

   * - fault
     - planted
     - result
   * - divider_reset_removed
     - RESET_B of the divider enable flop tied high in final.v
     - reset-xcheck FAIL, 670 of 678 samples unknown, no axi_clk edge
   * - scan_link_broken
     - SCD of a scan flop moved to its own Q net in final.odb
     - scan-flush FAIL, chain 4 breaks after 240 flops
   * - scan_enable_lost
     - SCE of a scan flop inside a chain moved to a tie-low net in final.odb
     - scan-flush FAIL, failing_chains 1 in the flush simulation
   * - topmetal2_shape
     - a 20 um square on TopMetal2 (134/0) in the top cell of final.gds
     - tm2-check FAIL, topmetal2_shapes 1
   * - macro_moved
     - u_map.u_macro moved 20 um to the right in placed.odb
     - ``make check`` fails, 150 cells in the keep-out of u_map
   * - clock_buffer_swapped (release)
     - the buf_16 trunk buffer that drives clk_core swapped for a buf_1 in cts.odb
     - clock-report FAIL, insertion 3.011 ns (food) against 2.7 ns
   * - switch_nand_weak (release)
     - u_mux_test.u_nand_out swapped from nand2_2 to nand2_1 in cts.odb
     - mux-phases FAIL, shortest phase 4.281 ns at the slow corner, 96 sinks under 4.3 ns
   * - read_gate_held (release)
     - GATE of u_gate_read_hi.u_icg tied high in final.v
     - idle-power FAIL, 30.51% (11.499 mW against 37.688 mW)

Design review findings
----------------------

Each serious finding that the bench covers has a patch in tests/faults that plants its failing case in the RTL, and names the bench run that the review gives. DR-6 is covered by idle-power and not by the bench, so read_gate_held stands for it.

.. list-table::
   :header-rows: 1

   * - finding
     - patch
     - caught by
   * - DR-1
     - dr1_overrun_not_flagged, the readers' OVERRUN is dropped
     - ``test=back_pressure``, STATUS reads 0x3 against 0xF
   * - DR-2
     - dr2_writer_buffer_not_refilled, the writer pops only into an empty buffer
     - ``test=baggage``, pixel mismatches from line 5
   * - DR-3
     - dr3_window_follows_last_tap, the window follows the last tap
     - ``test=sweeps`` (every run fails)
   * - DR-4
     - dr4_taps_wrap, taps are not clamped and wrap at the line ends
     - ``test=sweeps`` (8 of 9 runs fail)
   * - DR-5
     - dr5_fifo_read_on_free_clock, the FIFO read side runs on clk_core
     - ``test=review`` (every run fails)
   * - DR-7
     - dr7_axi_clk_not_clk_reg, axi_clk forwards clk_core
     - bench, one out_clk edge between two axi_clk edges
   * - DR-12
     - dr12_switch_enable_reset, rst_n clears the switch output enables
     - ``test=clocks``, an out_clk high phase of 0.200 ns, and ``test=resets``
   * - DR-13
     - dr13_tck_enable_not_cleared, rst_n no longer clears the tck-side enable
     - tb/random_starts.sh, 72 of 144 runs fail (the bench passes)
   * - DR-14
     - dr14_position_by_line_count, a line's position is the one before plus a tick
     - ``test=review`` (every run fails)
   * - DR-15
     - dr15_cut_line_takes_slot, a flushed partial line moves the writer's slot
     - ``test=review`` and ``test=resets``
   * - DR-16
     - dr16_detector_reset_in_core, rst_det_n resets the FIFO core side and the writer directly
     - ``test=resets`` and ``test=review``, LOST not set
   * - DR-17
     - dr17_five_line_window, the search covers lines W - 5 to W - 1
     - ``test=review`` and five other runs
   * - DR-18
     - dr18_tick_not_queued, a tick during a line sets MISSED_LINE instead of queueing
     - ``test=errors`` and ``test=review``

The bench passes with the DR-13 patch. Its failing case needs the tck-side enable to power up high, which none of the bench's runs gives, while the random-start runs do in 72 of 144 (clk_core did not start after rst_n). The first DR-2 patch, which only kept the second buffer entry from refilling while a word left, did not slow the writer enough and passed the bench, so the patch was changed to the one-word buffer of the failing case.

Timing
------

The ordinary run took 314 s. Each bench patch took 44 to 56 s after one clean bench run of 55 s that all of them share, and scan_enable_lost took longest, 108 s after a clean scan-flush of 86 s. The release run took 1,068 s. A command fault runs its target on a clean copy and then on the damaged one, and the two idle-power runs (609 s and 446 s) set that length. The clean and planted runs took 211 and 241 s for clock-report and 436 and 329 s for mux-phases.
