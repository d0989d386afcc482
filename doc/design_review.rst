Design review
=============

The plan was reviewed against the requirements before design work started, and again later for a second set of cases. Each row gives a failing case that was worked through the plan, its severity, the change made to the plan, and the test or run that covers it. Bench runs are named by their plusargs (for example ``test=workload``), and own scripts by their make target.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A selected line is overwritten while it is read. At the detector's full rate a line arrives every 8.19 us and an output line lasts 8.90 us (food) or 12.8 us (baggage), so a line selected six or seven lines back is passed by the writer in mid-line, and nothing is flagged. Back-pressure stretches any line the same way.
     - serious
     - Lines W - 5 to W - 1 only, and OVERRUN when the writer reaches a word of a line in use before the reader has fetched it. W counts complete lines and line W has usually begun at the tick, so lines W + 1 and W + 2 can both start within an output line of 9.77 us (food) or 14.05 us (baggage) and overwrite W - 7 and W - 6, while W + 3 starts at least 16.38 us after the tick (see DR-17).
     - ``test=baggage`` (both streams at full rate with out_ready high and the tick when 200 of line W's words are stored: a target between W - 6 and W - 5 is out of range with OVERRUN clear, and four lines between W - 5 and W - 4 give every pair exact with OVERRUN and RANGE clear; then a food line with the tick at word 236 and A = W - 5), ``test=back_pressure`` (lag at the edge of the range, and a held out_ready that must set OVERRUN)
   * - DR-2
     - The writer is slower than the detector. Two pops per word with a one-word buffer give 0.333 words per cycle in baggage against 0.391 needed, so the FIFO overflows within about 140 cycles.
     - serious
     - Two beats are packed into a word on the clk_det side, the FIFO holds 8 words of 65 bits, and the writer has a two-word buffer that can be refilled in the cycle a word leaves it.
     - ``test=baggage`` at full rate with line A or B in the bank being written, steps 1.0, 1.33 and 1.99, no LOST
   * - DR-3
     - The window advances when the source position crosses a word boundary. With four taps and c mod 4 = 0 the tap c - 1 has already left the window, so one column in four is wrong.
     - serious
     - The window advances when the first tap, c - floor((TAPS - 1) / 2), enters the next word.
     - ``test=sweeps`` over every alignment and fraction, compared with the model
   * - DR-4
     - An unsigned u10.12 source position wraps at the line ends (step 1.03 reaches 1024.85, read as 0.85), so edge columns take pixels from the far end.
     - serious
     - Positions are s14.12, wide enough for any register values, taps are clamped to 0 to 1023 and the window stops at word 255.
     - ``test=sweeps`` (negative START, STEP 1.03 and 1.99, corr -0.5 at column 0 and +1.5 at column 1023)
   * - DR-5
     - With the FIFO read pointer on the free branch and the writer gated, the first word after a gap is popped before the writer's gate passes an edge and is lost.
     - serious
     - The FIFO read side shares the write gate with the writer and pops only in a gated cycle. Only the empty detection runs on the free branch.
     - ``test=review`` (a line after a long gap, first beat at every alignment to the gate enable)
   * - DR-6
     - Detector lines are not tied to ticks, so with the writer behind the datapath gates the gates stay open in line gaps and idle clock power is about 85% of full load.
     - serious
     - Six root gates (write and read per energy, map, divider), SRAM clocks on the free branch with A_MEN low when idle, and write-enable gates on host-written flops and FIFO storage.
     - ``make idle-power`` on the final netlist, windows from ``test=workload``
   * - DR-7
     - The stream and AXI ports are timed to internal clocks that the chip never sees, so the host can't know the phase of clk_reg and the framer can't follow a clock switch.
     - serious
     - out_clk and axi_clk are forwarded, with generated clocks on their ports, and the port budgets count from them.
     - signoff timing (sdc, slack) in food and baggage; the bench samples the ports on out_clk and axi_clk
   * - DR-8
     - Gate-enable flops on an early branch would be clk_core sinks about 1.4 ns ahead of the leaves, which breaks the skew limit and the hold of their paths to the leaves.
     - moderate
     - Enable flops are ordinary leaf flops, each enable is raised one cycle ahead, and the enable path has one period less the gate's lead.
     - ``make clock-report`` (insertion and skew), signoff gating setup and hold
   * - DR-9
     - Sources at the chip's TopMetal2 crossings leave out the chip's own strap drop, while the levels share the limit.
     - moderate
     - None needed. The block is the only level and holds the whole 3% from its supply pins, and the integration notes give the strap pitch and leave the chip's own drop to the chip.
     - signoff ir with sources at the stated crossings
   * - DR-10
     - An AND-OR or mux2 clock switch loses about 30 ps of low phase per switch at the slow corner, so two switches give 4.29 ns against the 4.3 ns limit.
     - moderate
     - NAND-NAND switches from kit cells.
     - ``make mux-phases`` (netlist simulation with the layout's delays, slow and fast, both directions)
   * - DR-11
     - SRAM input hold is 1.01 to 1.38 ns at the slow corner, so every one of about 750 SRAM inputs needs about 0.8 ns of delay.
     - moderate
     - One delay cell per SRAM input is budgeted in the channels, the SRAM clock pins keep their Liberty slew limit, and useful skew stays inside the skew limit.
     - signoff hold at the slow and fast corners in every mode, with the count of delay cells recorded
   * - DR-12
     - rst_n clears a clock switch enable asynchronously, so a reset 0.2 ns after a ref_food rising edge leaves a 0.2 ns clk_core pulse.
     - serious
     - Only the first synchronizer stages take rst_n, each output enable clears on its own clock's falling edge, and the test switch ignores rst_n while test_mode is high.
     - ``test=clocks`` (rst_n at random phases, out_clk phases measured), ``make mux-phases``
   * - DR-13
     - tck is static in the field. A tck-side enable that powers up at 1 never clears, because it waits for a tck falling edge, and the glitch-free switch then keeps clk_core off through every reset.
     - serious
     - While test_mode is low, rst_n clears both stages of the tck side asynchronously. With tck static this can't shorten a clk_core phase.
     - ``test=powerup`` (the tck-side enable set at power-up through test_mode and tck, tck stopped low, test_mode falling inside rst_n; clk_core must follow ref_food with tck static and with tck running), which fails with the planted DR-13 fault; ``tb/random_starts.sh`` (random register starts)
   * - DR-14
     - A belt position advanced by a fixed step per tick drifts against the detector's own line rate. A 0.1% belt slowdown moves the selection three lines in about 2,460 ticks and out of the buffer, after which every line is wrong.
     - serious
     - Each stored line carries the belt position at its arrival, and the pair and weight are found by comparing the output line's belt position with those, so nothing accumulates.
     - ``test=review`` (belt speed changed by 10% during the run, selection stays legal and exact)
   * - DR-15
     - A detector reset alone discards partial lines on both sides. With the pairing kept in line counts, the two energies can end one belt line apart for good, with no error flagged.
     - serious
     - The pairing is carried by the stored belt positions and DELAY_HI and DELAY_LO, not by line numbers, so a lost line on either side doesn't move it.
     - ``test=review`` (a detector reset between lines, pairs exact afterwards)
   * - DR-16
     - rst_det_n clears clk_core flops of the FIFO and writer asynchronously, so a reset near a clk_core edge can corrupt a writer request inside the SRAM's hold window and damage a complete line.
     - serious
     - rst_det_n reaches clk_core only through a synchronizer, and a four-phase flush handshake clears the read side and then the write side, each on its own clock. The minimum reset lengths follow from that sequence.
     - ``test=resets`` (rst_det_n in mid-traffic and at every cycle offset of a transfer), signoff crossings
   * - DR-17
     - With legal lines W - 5 to W - 1, rows four lines apart can't both be inside the range at any belt position, and at 3.5 lines half of the output lines are illegal.
     - serious
     - Legal lines W - 5 to W - 1, overrun detected per word, and a limit of two lines between the rows, which leaves one line for jitter. A sixth line, W - 6, can't be admitted, because line W + 2 can overwrite it during the output line (DR-1).
     - ``test=review`` (rows two lines apart at the edge of the range)
   * - DR-18
     - An encoder tick during an active output line (back-pressure stretches a line past the next tick) has no defined result, so the framer and the model can't agree.
     - moderate
     - Every tick advances the belt position. One tick is queued with its own selection, and a further one sets MISSED_LINE and produces no line.
     - ``test=errors``, ``test=review``
   * - DR-28
     - An encoder tick of the minimum width is lost in a clock switch. clk_core stops for up to 42.4 ns when clk_sel changes, longer than enc_tick's minimum high or low phase of 30 ns, so a tick that rises after the last edge of the old reference and falls before the first edge of the new one is never sampled, and N stays one low for every later selection. A low phase inside the stop hides the next rising edge in the same way.
     - serious
     - enc_tick clocks a toggle flop, cleared by rst_n, and the toggle's level is synchronized into clk_core, where the tracker takes a tick at each change. The level holds for the 2 us between ticks, so a stop can't hide it.
     - ``test=clocks`` (a 30 ns high phase and a 30 ns low phase of enc_tick inside the stop of food-to-baggage switches, and ticks rising inside baggage-to-food stops, each followed by a line compared with the model)

The findings that needed a layout run were judged on the first full pass (run r09), on the pass of run r10 and on the closure pass of run r13, each a ``make signoff`` of a clean checkout from r10 on. DR-8: clk_core insertion delay 2.742 ns at the slow corner at one sink in r13 and 2.592 ns at the next, skew 0.6205 ns (2.674 and 0.496 ns in r10, ``make clock-report``); the gating setup and hold checks pass in every sign-off run. DR-9: static drop 0.101% in r13 (0.118% in r10) with sources at the stated crossings. DR-10 and DR-12: the shortest clk_core phase during switches at every clk_core sink is 4.285 ns at the slow corner in r13, with 73 sinks under 4.3 ns behind the tracker position table's write-enable gates, and 4.323 ns at the fast corner in r13. r10 was measured at one probe flop (4.303 ns), and measured again at every sink it reads 4.182 ns (``make mux-phases``, run r11). DR-11: hold passes in every mode at the slow, typical and fast corners in r13 (+0.058 ns at the fast corner).

Write-enable gates for idle power
---------------------------------

Run r10 read 15.03% idle power against the 15% limit. The change that followed widened the write-enable clock gates to every enabled register of the register file, the coefficient tables and the tracker, and to the FIFO beat and pair registers, and made the FIFO take a beat only while det_valid is high. The change was read against the plan before it was built. The findings and what was done with them are below.

.. list-table::
   :header-rows: 1

   * - ID
     - finding
     - severity
     - action
     - covered by
   * - DR-19
     - Five of the register name patterns matched no flop (the register file drives those outputs from plain assignments), and the host write-data register was caught only because the flattened netlist kept the mapper's port name for it. A later edit could drop it from gating without notice.
     - minor
     - Units are picked by source file (register_file.sv, coefficient_table.sv, line_tracker.sv) and only the FIFO registers by name. Synthesis puts 2,633 flops behind 134 gates, against 2,166 behind 105 before.
     - synthesis log (CLOCK_GATE pass)
   * - DR-20
     - The plan said the tracker's belt counter stays on the free branch and named a mapper write word that doesn't exist, and "every register group of eight or more flops" overstated the change, because registers behind the map, read and write root gates keep their enable muxes.
     - minor
     - The plan names the gated units and registers, and the belt fraction as the tracker register that stays free.
     - doc/plan.rst
   * - DR-21
     - The beat register now loads only on det_valid. beat_data and beat_sol are read only while beat_valid is high, when both versions hold the same value, and flush, reset and the half-pair drop act on the valid flags and pointers alone. The beat register stays unknown in netlist simulation until the first beat.
     - note
     - None. A random co-simulation of the old and new FIFO over about 404,000 words and 509 detector resets showed no mismatch, and a 24-cycle bounded equivalence run in Yosys found no difference; neither script is kept in the project. reset-xcheck passes on the new synthesized netlist.
     - bench runs, signoff equiv, ``make reset-xcheck``
   * - DR-22
     - No synchronizer, Gray pointer or reset synchronizer is caught by the new selection, the FIFO storage keeps its qualified crossing, and the enables that come from another unit or a port stay synchronous to the gate's clock.
     - note
     - None.
     - signoff crossings
   * - DR-23
     - The new gates' enables have 5.8 to 8.1 ns of setup slack with ideal clocks. Inferred gates are clocked 0.4 to 1.1 ns ahead of their flops in r10, which takes that much from the enable path.
     - note
     - Gate-enable setup and hold are read in every mode on the routed layout.
     - signoff timing
   * - DR-24
     - The clock tree had little room in r10 (insertion 2.674 ns against 2.7), the clk_reg tree gains about 16 gate loads, and the plan said every clock gate drives a buf_4 first while the flow does so only for root gates. Inferred gates drive their leaf buffers directly.
     - minor
     - The plan says root gates. Insertion, skew and phase are read after the tree and on the routed layout.
     - ``make clock-report``, ``make mux-phases``

Column-map range flags
----------------------

MAP_RANGE_HI and MAP_RANGE_LO in STATUS were designed as ECO 1 on the release 1.1 layout, with the range check in the column mapper and the two sticky bits in the register file. From run r21 on they are synthesized with the block, and the ECO's scripts stay at commit 2663e71. The change was read against the interface, and the patched column mapper and register file were each simulated in a bench of their own. The mapper ran with credit stalls, host map traffic, STEP writes during lines, back-to-back lines and rst_n in mid-line, and every column pair of 3,780 lines was checked against the line's source positions, and against the map and STEP where no host write fell in the line, with no mismatch. The register file was checked with an event in and after both clk_core cycles of a write-1-to-clear, for five strobe patterns. The check module's netlist was proven equal to its RTL in Yosys, and timing was read on the final database of run r19 in food at the slow corner with sign-off's capacitance scale. Neither bench is kept in the project.

.. list-table::
   :header-rows: 1

   * - ID
     - finding
     - severity
     - action
     - covered by
   * - DR-25
     - The ECO session does not take the delivered change. It is given a netlist of map_range_check alone, whose clock and reset ports are clk and reset_n, while it maps only clk_map, clk_core and reset_core_n, so its insert stage stops with FLW-0108 (input clk has no source) on the final database of run r19. Past that, map_range_hi and map_range_lo would have no destination, because only status_read_data is ORed into axi_rdata. The register file's part (the two STATUS flops, map_range_write_seen, the lane 1 clear and the read of bits 11:10) is in no ECO netlist.
     - serious
     - The ECO netlist must carry the whole change with the port names that the session maps, or the session must map the module's own ports and take the register file's part from a netlist of its own. Equivalence of the ECO layout with the patched RTL then shows that nothing is missing.
     - No longer applies to the layout: run r21 synthesizes the whole change with the block, and signoff rtl compares that layout with the RTL
   * - DR-26
     - The lane 1 clear reads write_pending, which is the register map_write. Its output net starts the block's worst setup path, map_write to u_regs.sticky[5] at +0.049 ns in food at the slow corner, and the ECO's repair rounds hold the start cells on that path. On the final database of run r19 with the 1.12 capacitance scale, 5.6 fF more at the flop's output leaves +0.012 ns, 11.2 fF gives -0.025 ns and 22.4 fF gives -0.098 ns. The limit of about 7 fF is one gate input with some 25 um of wire, against 72 um of wire on the net now.
     - moderate
     - The new clear takes write_pending from the branch behind place11794, which has +3.53 ns, or from a copy of the register, and never from the flop's own output net. The path to sticky[5] is read again on the ECO layout.
     - signoff slack (setup, food, slow corner) on run r21's layout, which synthesizes the change: the worst path there is out_ready to u_output.storage[13][13] at +0.025 ns, so the map_write path has at least that
   * - DR-27
     - The interface (section Column mapping) says that only the corr differences of the column map set MAP_RANGE_HI and MAP_RANGE_LO, but the bits depend on STEP as well. With corr(1) - corr(0) = 0x999 (0.6 pixels) and every other difference zero, STEP 1.0 gives advances of 1.6 and 1.0 pixels and leaves MAP_RANGE_HI clear, while STEP 1.5 gives 2.1 pixels at column 1 and sets it. A model built from that sentence would leave STEP out of the check.
     - minor
     - The interface now says that a flat column map (every corr(x) equal) never sets the bits, because STEP (u1.12) stays below 2 pixels, and that a map legal at one STEP can break the rule at a larger one.
     - ``test=map_range``, three lines with this map in both energies. STEP 1.0 in both leaves both bits clear, and STEP 1.5 in one energy sets that energy's bit alone. A check that takes a fixed STEP of 1.0 for the upper bound passes every other line of the case and fails both lines at STEP 1.5.
