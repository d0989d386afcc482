Ranomafana-DERS implementation plan
===================================

Ranomafana-DERS is the dual-energy co-registration resampler of a line-scan X-ray inspection processor. The detector head delivers a high-energy and a low-energy row of 1,024 16-bit pixels, and the two rows sit at different heights in the fan beam and several lines apart along the belt. For each belt-encoder tick the block produces one output line of 1,024 matched pairs on one square grid, so that the material ratios computed downstream pair pixels that saw the same point of the object. What is seen at the ports and registers is specified in the interface document, and this plan gives the implementation behind it.

The block is one flat level, ``ranomafana_ders``, in IHP SG13G2 at 115 MHz (slow corner, 1.08 V, 125 C). It contains nine RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and about 32,000 standard cells after synthesis, which placement, the clock tree and repair take to about 42,000. It is signed off in three modes on one placement and one clock tree: food (clk_core at 115 MHz), baggage (80 MHz) and scan shift (25 MHz).

Data flow
---------

Each energy has its own input path and line buffer, and the two meet in the output stage.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - clock
     - function
   * - ``det_fifo``
     - ``u_fifo_hi``, ``u_fifo_lo``
     - clk_det to clk_core
     - input register, packing of two beats into a 4-pixel word, 8 x 65-bit FIFO with Gray pointers, flush handshake
   * - ``line_writer``
     - ``u_writer_hi``, ``u_writer_lo``
     - clk_core (write gate)
     - two-word write buffer, line count, bank write requests, first-word and line-complete events
   * - ``line_tracker``
     - ``u_tracker``
     - clk_core (free)
     - belt position, stored position of each line, line pair and weight per tick, tick queue
   * - ``column_mapper``
     - ``u_mapper``
     - clk_core (map gate)
     - column map SRAM and its host access, position accumulator per energy
   * - ``line_reader``
     - ``u_reader_hi``, ``u_reader_lo``
     - clk_core (read gate)
     - bank arbitration, prefetch of lines A and B, source window, tap select, overrun compare
   * - ``interpolator``
     - ``u_interp_hi``, ``u_interp_lo``
     - clk_core (read gate)
     - two-line blend over TAPS columns, TAPS-tap phase filter, rounding and saturation
   * - ``coefficient_table``
     - ``u_coef_hi``, ``u_coef_lo``
     - clk_reg
     - 16 phases x TAPS coefficients of 12 bits in flops
   * - ``register_file``
     - ``u_regs``
     - clk_reg
     - AXI4-Lite slave, settings, status, map access requests
   * - ``output_stage``
     - ``u_output``
     - clk_core (map gate)
     - pair assembly, 16-entry output FIFO, credits to the issue stage
   * - ``clock_mux``
     - ``u_mux_ref``, ``u_mux_test``
     - reference clocks, tck
     - glitch-free NAND-NAND switches from kit cells
   * - ``clock_gate``
     - ``u_gate_*``
     - clk_core
     - root clock gates (sg13g2_slgcp_1)
   * - ``sram_512x64``
     - ``u_bank_hi_0`` to ``u_bank_lo_3``, ``u_map``
     - clk_core
     - kit SRAM with its read-capture flops
   * - ``sync_bit``, ``reset_sync``
     - several
     - any
     - two-flop synchronizer, reset synchronizer

The parameter TAPS (2 to 6) sets the filter length. Two taps are built, because that comes nearest the specification's estimate of 31,000 placed cells, which no legal tap count reaches (run r01 gives the cell count at each tap count). The planned size is therefore the TAPS 2 design: 32,263 cells in the synthesized netlist with buffers and tie cells aside, and 42,150 placed cells in the final database of run r10. The locked cell count of 62,000 bounds the synthesized netlist, which the design meets. The tap count changes the size of the interpolators and coefficient tables but not the throughput.

Memories and bank bandwidth
---------------------------

Each energy has four line-buffer banks. Line L is held in bank L mod 4 at word address {L bit 2, pixel bits 9:2}, and pixel p of the word in bits 16(p mod 4) + 15 to 16(p mod 4). The eight slots hold the last eight lines of the energy, and lines L and L + 1 always lie in different banks, so both lines of a column are read in the same cycle. The column map SRAM holds the s3.12 correction of each output column for both energies. Word address column bits 9:1 holds the high- and low-energy corrections of the even column in bits 31:0 and of the odd column in bits 63:32. The host writes it with the bit mask, one column per 32-bit write.

The macro is 784.48 x 191.34 um with every signal pin on Metal2 along one long edge. Its access time at the slow corner is 6.42 to 6.59 ns, so the read data is captured at the next edge by flops placed at the DOUT pins. With the food period of 8.696 ns less 0.261 ns of uncertainty and a 5% late derate on the access (0.33 ns), 1.5 ns remain for the capture flop's setup and the clock skew between the SRAM and the capture flops.

The bank bandwidth is set by the two streams that share each bank.

.. list-table::
   :header-rows: 1

   * - demand per bank
     - food (115 MHz)
     - baggage (80 MHz)
   * - read, line A or B, at most 2 pixels per column, 0.5 word per cycle
     - 0.50
     - 0.50
   * - write, 62.5 M beats/s = 31.25 M words/s
     - 0.27
     - 0.39
   * - spare
     - 0.23
     - 0.11

Reads take priority. A write waits in the writer's two-word buffer, and the FIFO can be popped in the cycle a word leaves the buffer, so the writer sustains one word per free bank cycle. The 8-word FIFO covers a clock switch (clk_core stops for at most about 50 ns, three words at the full rate) and the longest run of read cycles on one bank.

With out_ready high, an output line ends at most 1,124 clk_core cycles after its tick (100 cycles to the first pair and 1,024 pairs), 9.77 us in food and 14.05 us in baggage, and a detector line at the full rate arrives every 8.19 us. W counts complete lines, and line W has usually begun when the tick is taken, so its first word has already overwritten line W - 8. Line W + 1 overwrites W - 7, and line W + 2 overwrites W - 6 when it starts inside the output line, which happens in baggage whenever the tick comes after about 40% of line W and in food in the last eighth of it. Line W + 3 starts at least two detector lines, 16.38 us, after the tick, beyond the end of either output line. Lines W - 5 to W - 1 therefore survive an output line that starts at once. A line that back-pressure stretches, or that waits in the queue behind an active line, can lose its lines to the writer, and the per-word overrun compare reports it.

Line selection
--------------

The tracker counts ticks in a 12-bit belt position and advances its fraction by TICK_RATE in every clk_core cycle. The first word of each detector line stamps the line's slot with the belt position of its arrival. At a tick each energy's target position is the tick count less DELAY, and the pair A, A + 1 is the one whose stamps enclose the target, among the complete lines W - 5 to W - 1. The weight is the target's place between the two stamps, computed by an 8-step restoring divider in the cycles after the tick. Because every line carries its own belt position, the selection follows the belt whatever the detector's line rate, and a lost line on one energy doesn't change the pairing of the other.

With five legal lines the window spans four line intervals. A target moves through one interval for each detector line that arrives, and the highest line must be complete, so the rows may be up to two detector lines apart, and one line of the window is left for encoder jitter.

Pipeline
--------

One output column enters the pipeline in every clk_core cycle of a line while the output FIFO has room.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - M0, M1
     - map read of columns x and x + 1 (one word), data captured at the SRAM pins
   * - A
     - acc = acc + STEP (one-cycle loop), src = acc + corr(x), s14.12
   * - W
     - window advance (one-cycle loop): drop the oldest word of lines A and B when the first tap enters the next word
   * - T
     - tap select, TAPS pixels per line from the window, clamped to the line
   * - B1, B2
     - blend p = a + ((b - a) w + 128) >> 8
   * - F1 to F3
     - filter sum of C[phase][k] p_k, rounding, saturation to 0..65535
   * - O
     - pair into the output FIFO

The two one-cycle loops, the accumulator and the window advance, are kept to a 26-bit add and a word-boundary compare each, because one pair per cycle depends on them. The issue stage sends a column only when the output FIFO will have room for it, so nothing in the pipeline stalls and no stall signal fans out.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - food
     - baggage
     - shift
   * - ref_food
     - pad, asynchronous
     - 8.6957 ns
     - 8.6957 ns
     - 8.6957 ns
   * - ref_bag
     - pad, asynchronous
     - 12.5 ns
     - 12.5 ns
     - 12.5 ns
   * - clk_det
     - detector-link receivers, asynchronous
     - 16.0 ns
     - 16.0 ns
     - tck through ``u_det_clk_mux``
   * - tck
     - scan clock pad
     - unused
     - unused
     - 40.0 ns
   * - enc_tick
     - belt encoder, asynchronous
     - 40.0 ns declared
     - 40.0 ns declared
     - 40.0 ns declared
   * - clk_core
     - output of ``u_mux_test``
     - ref_food
     - ref_bag
     - tck
   * - clk_reg
     - ``u_gate_divider`` output, edges 1, 2 and 5 of clk_core
     - 17.3914 ns
     - 25.0 ns
     - tck
   * - out_clk
     - clk_core forwarded on the east edge
     - from clk_core
     - from clk_core
     - from tck
   * - axi_clk
     - clk_reg forwarded on the south edge
     - from clk_reg
     - from clk_reg
     - from tck

enc_tick clocks one flop, ``tick_toggle``, which toggles at every tick, and the toggle's level reaches the tracker through a two-flop synchronizer on clk_core. clk_core stops for up to 42.4 ns in a switch, longer than a high or low phase of enc_tick may be, so sampling enc_tick itself on clk_core could lose a tick. The toggle's level instead holds for at least the 2 us between ticks. The clock is declared at 40 ns, tighter than any tick, and its only register path is the toggle's own loop. The toggle is cleared by rst_n directly, since enc_tick is low for 50 ns after rst_n rises, and it stays out of scan.

ref_food and ref_bag meet in ``u_mux_ref`` (select clk_sel), and its output and tck in ``u_mux_test`` (select test_mode). Both are NAND-NAND switches of kit cells whose enables are synchronized on each clock's falling edge. An AND-OR or mux2 switch would lose about 30 ps of low phase per stage at the slow corner, and the 4.3 ns phase limit leaves only 48 ps of the 4.348 ns food half period.

clk_core feeds six root gates placed together at the die centre.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - enabled
   * - ``u_gate_write_hi``, ``u_gate_write_lo``
     - FIFO read side and line writer of one energy
     - FIFO not empty, a word in the write buffer, or a flush in progress
   * - ``u_gate_read_hi``, ``u_gate_read_lo``
     - line reader, interpolator and read-capture flops of one energy
     - from the prefetch of a line to its last pair
   * - ``u_gate_map``
     - column mapper, output stage, map capture flops
     - while a line is active or a host map access is pending
   * - ``u_gate_divider``
     - clk_reg
     - every other cycle

The SRAM clock pins, the synchronizers, the gate-enable flops, the FIFO empty detection and the tracker's belt fraction run on the free clk_core branch, balanced with the gated branches. Each gate is clocked about 1.5 ns ahead of the leaves, so an enable path has one period less that lead and the setup uncertainty (6.9 ns in food), and each enable is raised one cycle before the first gated edge that needs it.

Registers that run while the root gates are closed get write-enable clock gates (sg13g2_slgcp_1) in synthesis, one for each group of eight or more flops that share an enable. These are every enabled register of the register file, the coefficient tables and the tracker (its position table, belt count and selection registers), and the beat, pair and storage words of each FIFO. The units are picked by source file, because flattening names a unit's output registers after the top-level net. Registers behind the map, read and write root gates keep their enable muxes, since those gates are closed in idle. The detector may drive any data between beats. The FIFO takes a beat only while det_valid is high, so that data stops at the beat register and never reaches the pair register or the storage.

The divider gate makes every clk_reg edge coincide with a clk_core rising edge, so paths between clk_core and clk_reg are ordinary single-cycle paths. clk_det reaches the FIFO write sides through a plain mux2 selected by test_mode, which is static in every mode. out_clk and axi_clk leave through a buffer from their trees, and the port budgets count from these forwarded clocks.

In food and baggage test_mode and scan_en are held at 0 by case analysis, and the first switch's enables are held on their cell pins, because the switch happens only between lines and the switching phases are checked by netlist simulation. In shift test_mode and scan_en are 1. Setup uncertainty is 3% of each period (0.261, 0.375, 0.522, 0.75, 0.48 and 1.2 ns), hold uncertainty is 0.05 ns, and the derates are 5% early and late on cells and nets.

Clock tree budget
-----------------

The clk_core insertion delay from the block pin to the flop and SRAM clock pins may be at most 2.7 ns at the slow corner in both functional modes. It is shared as about 0.5 ns for the two switches, 0.4 ns for the trunk up the spine, 0.3 ns for the root gate and 1.3 ns for the tree below it, and the tree is built for 2.4 ns to keep 0.3 ns in hand. Skew within clk_core, and between clk_core and clk_reg sinks, may be at most 0.6 ns. Any useful skew given to the SRAM clock pins to ease their input hold stays inside that limit. The kit's fanout limit of 8 holds on the tree too, so the leaf clusters have at most eight sinks.

Below each root gate, and below the free branch, the registers are cut into pieces no wider than 300 um inside each floorplan band, and each piece gets its own buffer and tree. One tree over the die hung registers at one edge on branches from the other, 1,400 um long. Each root gate drives a buf_2 first, because an slgcp_1 into a large buffer rises more slowly than it falls and takes that difference from the high phase. A register tree whose latest sink, measured through any write-enable gate below it, lies more than 0.15 ns under an aim of 2.45 ns gets buf_2 buffers at its root. Balancing by the mean latency, as in run r10, put the far sinks of wide trees at the insertion limit.

The tree keeps the clock's high phase by its choice of cells. At the slow corner a buf_4 rises 21 to 32 ps slower than it falls and an slgcp_1 21 to 45 ps slower, more under load, while a buf_8 or buf_16 rises about 6 ps faster and a buf_2 at a buffer's input load rises as fast as it falls. In run r10 a sink behind six buf_4 balance buffers and a write-enable gate had a high phase of 4.18 ns, and with buf_8 balance buffers a sink behind ten of them lost 0.1 ns of low phase instead. The tree and its repeaters therefore use buf_8 and buf_16, the balance buffers are buf_2, each root gate drives a buf_2, and each write-enable gate drives at least one buf_8 leaf buffer, since a gate that drives eight flops itself rises about 40 ps slower than it falls. The phase is measured at every clk_core sink in netlist simulation. The clk_reg sinks are measured too and reported, since their high phase is one clk_core high phase through the divider gate, but the limit is the specification's for clk_core. Every register and SRAM clock pin is held to 150 ps of slew at the typical corner. The ECO builds the tree to 130 ps there, since sign-off's extraction reads clock slews about 6% above the flow's, and enforces it by upsizing tree buffers, and where a buf_16 still gives a slow pin, by a buf_8 at the centre of its slow pins. After the ECO, a stage of its own times every clk_core sink at the slow corner as the insertion check does, and for each sink later than 2.65 ns upsizes the buffer with the slowest edge on its clock path, where that edge is over 0.15 ns. In run r21 a buf_8 at the end of a long wire (0.317 pF, a 0.243 ns edge) had left three sinks at 2.815 ns.

SRAM input hold
---------------

At the slow corner the SRAM needs 1.01 to 1.09 ns of hold on A_DIN and up to 1.38 ns on A_ADDR at large clock slew, and 0.38 to 0.42 ns at the fast corner. A launching flop gives about 0.32 ns, so each of the roughly 750 SRAM inputs needs about 0.8 ns more, one sg13g2_dlygate4sd3_1 placed in the channel, less any useful skew on the SRAM clock pins. The SRAM clock pins keep the 1 ns slew limit of the SRAM's Liberty, which sign-off's electrical check applies, so that these figures hold. The constraints set no clock-path slew limit of their own.

Resets
------

rst_n resets the clk_core and clk_reg logic and rst_det_n the detector input stage. Both assert asynchronously and are released by a two-flop synchronizer in each domain. In each clock switch only the first synchronizer stages take rst_n, and each output enable clears on its own clock's falling edge, so a reset never shortens a clk_core phase. The test switch ignores rst_n while test_mode is high, and while test_mode is low rst_n clears its whole tck side, because tck is static in the field.

rst_det_n reaches clk_core only through a synchronizer. Each FIFO then runs a four-phase flush handshake: the clk_core side stops popping, clears its read pointer and raises ``flushing``, the clk_det side sees it, clears its write pointer and acknowledges, and each side resumes only when the other has. Every flop therefore changes on its own clock's edge, and the handshake completes whatever the length of the reset. rst_n starts the same handshake by setting ``flushing`` with the clk_core reset. The minimum reset lengths and the first cycle of each port after a reset are given in the interface document.

Floorplan
---------

The floorplan follows the data flow. The nine macro strips block Metal1 to Metal4 and take about half the core, so each energy's four banks face one horizontal channel, and that energy's writer, capture flops, reader and interpolator sit in it. Only narrow signals cross between the channels.

::

   north  | HE bank 0 (R0)   |  spine  | HE bank 1 (R0)   |   pins face south
          |  high-energy channel: writer (west end), capture flops, reader, interpolator
          | HE bank 2 (MX)   |  spine  | HE bank 3 (MX)   |   pins face north
          |  central band: map SRAM (MX, west, pins up), mapper, tracker, registers, output stage
          | LE bank 0 (R0)   |  spine  | LE bank 1 (R0)   |   pins face south
          |  low-energy channel, as above
   south  | LE bank 2 (MX)   |  spine  | LE bank 3 (MX)   |   pins face north

The core is a 1.3:1 rectangle, wider than tall, sized so that the standard-cell area of the synthesized netlist with scan flops is 54% of the core area less the macro area. The channel and band heights follow the synthesized area of the units that each region holds at the same utilization. The outline and the heights were frozen with the RTL, from the synthesis of run r10, and the floorplan stage takes them from the flow's settings. A later netlist therefore moves the utilization and never the die, which is 1850.40 x 1428.84 um (2,643,942 um2). Macros sit flush with the west and east core edges, which leaves a vertical spine in the middle. The det_hi pins are on the west edge at the high-energy channel and the det_lo pins at the low-energy channel, the out pins on the east edge at the central band, and the south pins within the spine, with the clock pins at its south end. The clk_core trunk runs up the spine to the root gates at the die centre.

The frozen sizes below come from the synthesis of run r10 at TAPS 2, with every flop counted at the area of its scan twin.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - standard-cell area
     - synthesized netlist less ABC buffers, flops at scan-flop area
     - 668,717 um2
   * - free area
     - cell area / 0.54
     - 1.238 mm2
   * - macro area
     - 9 x 784.48 x 191.34 um
     - 1.351 mm2
   * - core
     - (free + macro area) at 1.3:1, rounded up to whole rows
     - 1835.04 x 1413.72 um
   * - spine
     - core width less two macro widths
     - 266.08 um
   * - macro rows
     - 4 x 191.34 um
     - 765.36 um
   * - high-energy channel
     - 475,114 um2 of its units at 54%, spread over the channel and its share of the spine
     - 211.5 um
   * - low-energy channel
     - 466,815 um2 at 54%
     - 207.8 um
   * - central band
     - 283,164 um2 at 54%, at least the map macro's height
     - 229.1 um

The three heights and the macro rows add up to the core height. The map macro fills the west end of the central band, so the mapper, tracker, registers and output stage sit east of it and in the spine, next to the out pins on the east edge.

Power grid
----------

The grid has Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps, which are also the block's supply pins. Metal5 straps cross the SRAM supply pins on Metal4. Signal and supply routing end at TopMetal1, because TopMetal2 belongs to the chip. Static IR drop is judged with sources at the crossings of the block's TopMetal1 straps with the chip's TopMetal2 straps, at the pitch given in the integration notes, and must stay within 3% per rail. The block is the only level, so it holds the whole 3% from its supply pins, and the chip's own drop to those crossings belongs to the chip's budget.

Idle power
----------

Idle is a line gap with every clock running, no detector beats and no output line. Full load is an output line at one pair per cycle with both detector streams at the full rate. In idle only the free branch, the divider, clk_reg's tree up to its write-enable gates, clk_det's tree up to the FIFO write-enable gates, the input buffers of ports that switch, and leakage remain. Standard-cell idle power must be at most 15% of full load in food mode.

Scan
----

Every flop but those of the two clock switches and the tick toggle is a scan flop. Eight chains of balanced length are stitched after global placement, with a lockup latch (sg13g2_dllrq_1) wherever a chain passes from one clock-tree branch to another. The flops are taken band by band, serpentine inside each floorplan band, and the path passes between bands only through the spine, because a scan link across a macro row has only Metal5 and TopMetal1 to cross it on. Each chain ends on a flop with a reset, so that scan_out is known once reset is applied. A synchronizer's first stage must feed its second stage alone, so no chain ends on one and no lockup latch follows one. First stages are found by structure, since synthesis names flops after nets: a flop whose D comes, through buffers and inverters only, from one of the constraints' asynchronous inputs, from a flop of another clock, or from a tie cell (a reset synchronizer). The scan ports are declared in the RTL, and scan_out is tied low until stitching.

Ports and electrical limits
---------------------------

Every input that switches has a buffer beside its pin, inserted after global placement; the clock inputs enter the tree at the clock muxes, and test_mode holds one value in every mode. Tie cells serve at most eight loads, and at most four SRAM pins, since a tie cell drives weakly and the SRAM's input slew limit at the fast corner is 0.38 ns. After each routed ECO round, and again after antenna repair, every signal net whose extracted slew or load comes within 15% of its limit gets a buffer beside its driver. repair_design judges nets by their global route, and a net that the detailed router sends round a detour can pass there and fail once extracted. The margin covers the slow corner's parasitics, which read about 12% above the flow's extraction.

Antennas at the SRAMs
---------------------

Every SRAM input but A_CLK gets an sg13g2_antennanp of its own, placed at the pin just outside the SRAM's halo before the first global route (2,538 diodes). The SRAM's own Metal2 behind an address pin reaches 14 um2 against a gate area of 0.2 um2 (LEF ANTENNAPARTIALMETALAREA), and where the route leaves a pin on Metal2 and climbs before it meets its driver, the kit's antenna deck read strictly finds no diffusion on the lower layers and a ratio over 200. OpenROAD's antenna check counts the driver's diffusion from any layer and repairs none of these nets. The ECO's last session adds a diode at each pin whose net a repair split away from its diode. SRAM tie cells also keep a diode beside each, from before this rule.

Timing across levels
--------------------

The block is one flat level with no hardened partitions, so there is no flat timing across a hierarchy to check. Sign-off times the whole layout at once.

RTL freeze
----------

The RTL is frozen at commit fb9627c, after the clock switch's output NAND was doubled in drive and the tracker's position table was put behind write-enable gates, both for figures of the first full layout pass. From then on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit.
