Ranomafana-DERS interface
=========================

Ranomafana-DERS takes the high- and low-energy rows of one line-scan X-ray detector head and resamples both onto one square output grid. For every belt-encoder tick it produces one output line of 1,024 pairs, and each pair holds the high- and low-energy value of the same output column. This document gives what is seen at the ports and in the registers. The implementation behind it is described in the plan.

Numbers are two's complement where a field is marked s (signed) and plain binary where it is marked u. A format sI.F or uI.F has I integer bits, including the sign bit, and F fraction bits.

Ports
-----

Every input and output is timed to the clock given in the table. The forwarded clocks out_clk and axi_clk are the clocks that the stream and AXI ports are timed to, so the framer and the host sample on them.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - det_hi_data[31:0], det_lo_data[31:0]
     - in
     - clk_det
     - two pixels per beat, bits 15:0 the even pixel and bits 31:16 the odd pixel
   * - det_hi_valid, det_lo_valid
     - in
     - clk_det
     - beat valid; there is no ready, and a beat that can't be stored is lost
   * - det_hi_sol, det_lo_sol
     - in
     - clk_det
     - first beat of a detector line (pixels 0 and 1)
   * - out_clk
     - out
     - (clk_core)
     - forwarded clk_core
   * - out_data[31:0]
     - out
     - out_clk
     - bits 15:0 the high-energy value, bits 31:16 the low-energy value of one output column
   * - out_valid, out_ready
     - out, in
     - out_clk
     - a pair moves at each rising edge of out_clk with both high
   * - out_sol, out_eol
     - out
     - out_clk
     - first (column 0) and last (column 1023) pair of an output line
   * - axi_clk
     - out
     - (clk_reg)
     - forwarded clk_reg, half the clk_core rate
   * - axi_aw*, axi_w*, axi_b*, axi_ar*, axi_r*
     - in, out
     - axi_clk
     - AXI4-Lite slave, 13-bit byte address, 32-bit data
   * - ref_food, ref_bag
     - in
     - none
     - reference clocks, 115 MHz and 80 MHz
   * - clk_sel
     - in
     - none
     - 0 selects ref_food, 1 selects ref_bag as clk_core
   * - clk_det
     - in
     - none
     - detector-link clock, 62.5 MHz
   * - enc_tick
     - in
     - none
     - belt-encoder tick, one rising edge per output line
   * - rst_n, rst_det_n
     - in
     - none
     - block reset and detector-side reset, active low
   * - tck, test_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - in, out
     - tck
     - scan clock and scan access; test_mode and scan_en are low in operation

Detector input
--------------

A detector line is 512 beats (1,024 pixels) and begins with a beat whose sol flag is high. Beats may come in every clk_det cycle or with gaps of any length. Pixels are packed in pairs of beats into 4-pixel words, so a line holds 256 words and pixel p of a line lies in word p/4 (integer division) at bits 16(p mod 4) + 15 to 16(p mod 4).

A line is complete when its 256th word has been stored. A beat with sol high always starts a new line. If the previous line was not complete it is discarded, LOST_HI or LOST_LO in STATUS is set, and the new line takes its place in the buffer. Words that arrive after the 256th word of a line and before the next sol are dropped, and so are words before the first sol after a reset. Each dropped word also sets LOST. A lone beat that doesn't complete a word (the 513th beat of a line, for example) is dropped without a flag, and so is a line cut before its first word is complete.

The line buffers hold the last eight lines of each energy. Lines are counted by the block from 0 after rst_n, one count per complete line, and line L is stored in the slot L mod 8. Let W be the count of complete lines of an energy. The next line to arrive is line W and overwrites line W - 8 as soon as its first word is stored. Lines W - 5 to W - 1 are the lines an output line may use.

Belt position and line selection
--------------------------------

The block keeps a belt position B in ticks, with a 12-bit integer part N that wraps and a 16-bit fraction F. N counts ticks. F is cleared at each tick and grows by TICK_RATE in every clk_core cycle, saturating at 0xFFFF. When the first word of a detector line is stored (a few clk_core cycles after its sol beat reaches the port, at most 16 cycles of clk_core plus 3 cycles of clk_det), the block records that line's position P_L = N + F[15:8]/256, a 20-bit u12.8 value.

Because the positions come from the encoder at each line's arrival, the selection follows the belt whatever the detector's line rate. A TICK_RATE of zero records whole ticks only, and a TICK_RATE near 65,536 divided by the clk_core cycles per tick gives an eighth-bit fraction. The fraction between ticks uses TICK_RATE rather than a measured tick period, so a change of belt speed moves P_L by less than the change times one tick and never accumulates.

At each tick N is incremented, and the target position of each energy is

  q = N - DELAY / 256   (u12.8, modulo 4096 ticks)

with N after the tick's increment, where DELAY is DELAY_HI or DELAY_LO. All comparisons below are of the difference modulo 2^20, read as a signed 20-bit number. The pair of lines for the energy is the line A with both A and A + 1 in W - 5 to W - 1, both complete, and

  P_A <= q < P_(A+1)

and the line weight is

  w = floor(256 dA / (dA + dB)), from 0 to 255,

with dA = q - P_A and dB = P_(A+1) - q, each read as a signed 20-bit number.

If no line A meets the condition, RANGE_HI or RANGE_LO is set, A = W - 2 and w = 0, and the line is still produced. RANGE_HI and RANGE_LO are judged only for a tick that makes a line. The selection uses W and the stored positions in the cycle in which the tick is taken. A tick that comes within 64 clk_core cycles of the completion of a line may or may not count that line.

The highest useful DELAY depends on how far apart the rows are. The window of five lines spans four line intervals. The target moves through one interval for each detector line that arrives, and line W - 1 is the newest complete line, so the two rows may be up to two detector lines apart, which leaves one line of margin for encoder jitter and for the phase of the line rate against the ticks.

Ticks and output lines
----------------------

A tick is a rising edge of enc_tick. enc_tick must stay high and low for at least 30 ns each, ticks must be at least 2 us apart, and after rst_n rises enc_tick must be low for at least 50 ns before the first tick counts. Every tick counts exactly once, also inside a clock switch, and advances the belt position, whether or not a line is produced. A tick is taken at the third rising edge of clk_core after enc_tick rises, or the fourth when the synchronizer's first stage misses the edge. N counts and F clears at that edge, ENABLE is sampled there and DELAY at the next edge.

With ENABLE set in CTRL, each tick starts one output line. If no output line is active, the line starts at once, and its first pair is presented within 100 clk_core cycles of the tick. Such a line reads LINE_QUEUED, not LINE_ACTIVE, while its selection is made, at most 20 clk_core cycles after the tick is taken. If a line is active, the tick's selection is made at the tick and the new line is queued, to start after the last pair of the active line has been accepted. A queued line presents its first pair within 100 clk_core cycles after the last pair of the active line is accepted. If a line is already queued, the new tick produces no line and MISSED_LINE is set. When a queued line starts, its two lines must still be stored for each energy. If the writer has begun a new line in the slot of A or A + 1 in the meantime, OVERRUN_HI or OVERRUN_LO is set and the line is still produced. With ENABLE clear, ticks produce no line. Clearing ENABLE doesn't stop the active line or the queued one.

An output line is 1,024 pairs, column 0 first, with out_sol on column 0 and out_eol on column 1023. With out_ready held high, the 1,024 pairs come in 1,024 consecutive clk_core cycles. Low out_ready stops the stream, and no pair is lost or repeated. out_valid stays high, and out_data, out_sol and out_eol hold, until the pair moves.

Each output line reads the rows it uses while the detector keeps writing. If the writer writes word k of a line into the slot of line A or A + 1 of the active line before the line reader has fetched word k of that line, OVERRUN_HI or OVERRUN_LO is set. For a word that the line never uses, the flag is free.

With out_ready held high, a line that starts at once ends at most 1,124 clk_core cycles after its tick, 9.77 us in food and 14.05 us in baggage. At the detector's full rate a line arrives every 8.19 us, and line W may have begun at the tick. Lines W + 1 and W + 2 can therefore start within the output line and overwrite lines W - 7 and W - 6, while line W + 3 starts at least 16.38 us after the tick. No line of the window is overwritten during such a line, in either mode. A line that out_ready holds back, or that waits in the queue for up to one more output line, can lose its lines to the writer, and OVERRUN reports it.

Column mapping
--------------

For output column x (0 to 1023) and each energy, the source position in pixels is

  s(x) = START + x STEP + corr(x)

with START (s14.12), STEP (u1.12) and corr(x) (s3.12, from the column map) of that energy. s(x) is computed exactly, without overflow or wrap, for any register values (27 bits hold every sum). The integer part c = floor(s(x)) is the source column and the phase is ph = s(x) bits 11:8, the top four fraction bits.

The design needs STEP + corr(x+1) - corr(x) in [0, 2) pixels for every x, so that the source position never moves back and advances by less than two pixels per column. Outside that range the output line is undefined, and detector words may be lost while it runs (LOST). The block checks the rule for each energy on every pair of consecutive columns of an output line, and sets MAP_RANGE_HI or MAP_RANGE_LO in STATUS when s(x+1) lies below s(x) or at least two pixels above it. Column 0 has no predecessor, and columns of different lines are not compared. STEP (u1.12) stays below two pixels, so a flat column map (every corr(x) equal) never sets these bits, while a map that is legal at one STEP can break the rule at a larger one.

Interpolation
-------------

For tap k = 0 to TAPS - 1, the source pixel index is

  i_k = clamp(c - floor((TAPS - 1) / 2) + k, 0, 1023)

so taps outside the line take the edge pixel. With a_k = line A pixel i_k and b_k = line A + 1 pixel i_k, both u16, the blend is

  p_k = a_k + ((b_k - a_k) w + 128) >> 8

with an arithmetic shift, so p_k lies between a_k and b_k. The filter output is

  y = clamp((sum over k of C[ph][k] p_k + 512) >> 10, 0, 65535)

with C[ph][k] the coefficient (s1.10) of the energy. TAPS is a build parameter of the block (2 to 6, two as built) and is read in INFO.

Host access
-----------

The AXI4-Lite slave handles one transaction at a time, and no ready depends on a valid in the same cycle. The write address and the write data are taken independently and may come in either order or together. While no transaction is open, awready and wready are high until their channel has been taken, and arready is high unless half of a write has been taken. The write is done when both halves are in, and its response follows on bvalid, held until bready. A read is taken with arready, and the data follow on rvalid, held until rready. A write and a read presented in the same cycle are both taken and served write first, so a read of the same address returns the written value. A read taken in the same cycle as only one half of a write is served first. Byte lanes with wstrb low are left unchanged, and bits without a field read as zero and ignore writes.

An address outside the map below, or a coefficient of a tap k at or above TAPS, answers SLVERR (bresp or rresp 2'b10), writes nothing and reads zero. Any other access answers OKAY. Read-only registers ignore writes and answer OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - rw
     - 0
     - bit 0 ENABLE
   * - 0x004
     - STATUS
     - rw1c, ro
     - 0
     - bit 0 RANGE_HI, 1 RANGE_LO, 2 OVERRUN_HI, 3 OVERRUN_LO, 4 LOST_HI, 5 LOST_LO, 6 MISSED_LINE, 10 MAP_RANGE_HI, 11 MAP_RANGE_LO (sticky, write 1 to clear), bit 8 LINE_ACTIVE, 9 LINE_QUEUED (read only)
   * - 0x008
     - TICK_RATE
     - rw
     - 0
     - bits 15:0, u0.16 ticks per clk_core cycle
   * - 0x00C
     - INFO
     - ro
     - TAPS
     - bits 3:0 TAPS
   * - 0x010, 0x014
     - DELAY_HI, DELAY_LO
     - rw
     - 0
     - bits 15:0, u8.8 ticks
   * - 0x018, 0x01C
     - START_HI, START_LO
     - rw
     - 0
     - bits 25:0, s14.12 pixels
   * - 0x020, 0x024
     - STEP_HI, STEP_LO
     - rw
     - 0x1000
     - bits 12:0, u1.12 pixels per column
   * - 0x028
     - LINE_COUNT
     - ro
     - 0
     - bits 15:0, output lines whose last pair has been accepted, wrapping
   * - 0x400 + 32 ph + 4 k
     - C_HI[ph][k]
     - rw
     - see below
     - bits 11:0, s1.10
   * - 0x800 + 32 ph + 4 k
     - C_LO[ph][k]
     - rw
     - see below
     - bits 11:0, s1.10
   * - 0x1000 + 4 x
     - MAP[x]
     - rw
     - none
     - bits 15:0 corr_hi(x), bits 31:16 corr_lo(x), s3.12 pixels

The coefficients reset to a pass-through filter: C[ph][k] is 0x400 for k = floor((TAPS - 1) / 2) and zero otherwise, at every phase. The column map is not reset, and its contents are undefined until the host writes them.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - line-buffer read and detector write on one bank
     - the read goes first and the write waits in the writer's buffer; no stored word changes except by the overwrite rules above
   * - host map access and map reads of an active line
     - the line goes first and the host access takes a free cycle; a map write during a line takes effect from an undefined column of that line on, so the order is free
   * - map write during a line, and the map range check
     - MAP_RANGE_HI and MAP_RANGE_LO judge the corr values that the line used, so the two pairs that contain the written column may be judged with the old or the new value
   * - coefficient write during a line
     - takes effect from an undefined column of that line on
   * - START or STEP write during a line
     - takes effect at the next line start; both are sampled when a line starts, and the map range check uses the sampled STEP
   * - DELAY or ENABLE write
     - sampled at each tick
   * - TICK_RATE write
     - used from the next clk_core cycle
   * - AXI read and write in one cycle
     - write first, then the read
   * - tick while a line is active
     - queued with its own selection; a second one sets MISSED_LINE and produces no line
   * - status event and write-1-to-clear in one cycle
     - the bit stays set, for an event in either clk_core cycle of the clk_reg cycle that takes the write
   * - tick near a line completion
     - within 64 clk_core cycles the line may or may not count
   * - clk_sel change
     - allowed only between output lines with no AXI transaction in flight; otherwise the result is undefined

Clocks and modes
----------------

clk_core is ref_food when clk_sel is low and ref_bag when it is high, through a glitch-free switch. clk_sel may change between output lines. The switch waits for a falling edge of the old clock and then of the new one, so clk_core stops for at most two periods of each clock and no phase is shorter than that of either reference. clk_reg is clk_core divided by two and rises with every other rising edge of clk_core. clk_det may run at up to 62.5 MHz in either mode, and the block keeps up with one beat per clk_det cycle on both energies.

In scan shift (test_mode and scan_en high) tck clocks every register, and the eight chains run from scan_in[i] to scan_out[i]. test_mode may change only while rst_n is low. A change of test_mode may then shorten one clk_core phase, which is harmless because every register is in reset.

Resets
------

Both resets assert asynchronously and are released inside the block, in each clock domain, by a two-stage synchronizer. No port accepts a transfer while the logic behind it is in reset: awready, wready, arready and out_valid are low, and detector beats are dropped.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
     - first transfer after release
   * - rst_n
     - every register in the clk_core and clk_reg domains (settings, status, coefficients, line counts and stored positions, queued and active lines, output FIFO), both clock switches, which stop clk_core and clk_reg, and the detector FIFOs through their flush
     - 50 ns
     - AXI: the first request can be accepted at the third rising edge of axi_clk after rst_n rises. Detector: beats from the 16th rising edge of clk_det after rst_n rises are stored. enc_tick: as stated under ticks
   * - rst_det_n
     - the detector input registers and packers, both detector FIFOs and any partial line being written (LOST is set for a partial line)
     - 64 ns
     - Detector: beats from the 12th rising edge of clk_det after rst_det_n rises are stored. Complete lines, stored positions, the active and queued output lines, the output stream and AXI are not disturbed
   * - both
     - as rst_n
     - 64 ns
     - as rst_n, counted from the later release

A detector reset alone never changes a complete line. The energies keep their own line counts, and because each line carries its own belt position, the pairing of the two rows is set by DELAY_HI and DELAY_LO alone and survives the loss of lines on either side.

While test_mode is low, rst_n also clears the tck side of the test clock switch, so the block starts with tck static whatever state its registers power up in.
