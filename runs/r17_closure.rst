r17: closure run, make signoff of a clean checkout
==================================================

``make signoff THREADS=8`` in a fresh clone with build/ empty. The clone was made at c08fec6 and moved to commit d3e9b24 before synthesis started (12:41); every stage from synthesis to GDS and views ran on d3e9b24 (first pass, r17a below). The first pass's sign-off run showed one new setup miss, whose cause lies in the ECO's parasitics; the clone then moved to commit 44174f7, which changes only the ECO's parasitics (b7b807f) and signoff/pending, and the same ``make signoff THREADS=8`` rebuilt from the ECO stage on, since the content stamps of every earlier stage were unchanged (second pass, r17). The final build is therefore the one that commit 44174f7 gives from an empty folder.

The run builds the fixes for the three sign-off misses of the release run r15 (commits c17c572 and 25df180: clk_det write-enable gates back on the balance list, the ECO's twin driver only where its driver has room) and two found in this session:

- The port constraints are read again once the wires are estimated or extracted (commit d3e9b24). The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read. The CTS, route and ECO sessions read it before their parasitics. On r15's final database, shift mode, fast corner: with the SDC read before the SPEF, scan_out[0] was timed against u_fifo_lo.storage[0][17] (0.936 ns) and read +0.047 ns of hold, the ECO's own figure; with the SDC read after it, against u_fifo_hi.beat_data[21] (1.066 ns), the register sign-off names, and read -0.039 ns (sign-off: -0.016 ns on its own extraction).
- The ECO reads its extraction with sign-off's capacitance scale for the corner, 1.12 at slow and 0.88 at fast (commit b7b807f). On the first pass's final database, food mode, slow corner, the path from map_write to u_regs.sticky[5] read +0.443 ns unscaled (the ECO session ended at +0.442 ns) and -0.0953 ns scaled, the figure sign-off gave.

First pass (r17a, commit d3e9b24)
---------------------------------

The sign-off run of the first pass was stopped after its timing checks, once the setup miss was seen; its DRC, faults and drop checks did not finish. Lines of the run:

::

    FAIL  electrical   28 of 29 items passed, 305 s
            fail pending/fanout/*: nothing fails under the pending row ranomafana_ders:electrical:fanout/*: remove the row
    FAIL  slack        56 of 58 items passed, 308 s
            fail setup/food/slow_1p08V_125C: -0.095254 ns (at least 0), map_write_sg13g2_dfrbpq_1_Q/Q to u_regs.sticky[5]_sg13g2_dfrbpq_1_Q/D; 1 of 14419 endpoints miss, by 0.09525 ns in all
            fail pending/output_hold/shift/fast_*: nothing fails under the pending row ranomafana_ders:slack:output_hold/shift/fast_*: remove the row
    FAIL  clocks       33 of 34 items passed, 619 s
            fail pending/port_skew/*/*/clk_det: nothing fails under the pending row ranomafana_ders:clocks:port_skew/*/*/clk_det: remove the row

So the three misses of r15 passed on this layout (their pending rows were then removed), and one setup endpoint failed. The path runs from the clk_reg register map_write through a buf_1 with 87 fF of load (0.56 ns of slew), a nand2b_1 with 137 fF (0.87 ns) and an o21ai_1 with 43 fF (0.86 ns): small cells on long wires, whose delay grows with the 12% of capacitance that sign-off adds at the slow corner.

The ECO sessions of the first pass, for comparison with the second (flow's extraction, unscaled):

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
   * - food, typical
     - setup +2.224, hold +0.019 ns, 2 clock drivers over 0.13 ns
     - clean after two rounds, hold +0.083 ns
   * - food, slow
     - setup +0.458, hold +0.114 ns
     - clean after two rounds, setup +0.442 ns
   * - food, fast
     - hold +0.014 ns
     - clean after one round, hold +0.064 ns
   * - shift, slow
     - hold -0.324 ns (r15, constraints read before the parasitics: -0.230 ns)
     - clean after one round, hold +0.105 ns
   * - shift, fast
     - hold -0.089 ns (r15: +0.047 ns, clean at once)
     - clean after one round, hold +0.064 ns

Antennas in the stricter reading
--------------------------------

The kit's antenna deck counts a net as protected once any diode joins it, at any layer; read so that a diode protects a gate only from the layer that joins it, it finds gates over its limit of 200 at the SRAMs' input pins. OpenROAD's antenna check passes them, since it counts a driver's diffusion as protection, and the kit's deck does not count a tie cell's output as a diode. The check is ``make antenna-strict`` (commit d5eab7b); the sign-off command does not run this reading.

.. list-table::
   :header-rows: 1

   * - layout
     - gate polygons over 200
     - over 1.1 times the limit
     - worst
   * - r15 final GDS
     - 14
     - 2
     - 256.1, test-address tie net of u_bank_lo_2 (u_bank_lo_3: 217.8)
   * - r15 final GDS, every antenna diode cell removed (planted fault antenna_diodes_removed)
     - 78
     - 60
     - 3.48 times the limit
   * - r17a final GDS
     - 10
     - 2
     - 249.0, test-address tie net of u_bank_lo_2 (u_bank_lo_3: 214.8)

Each check took about 20 minutes on one thread. In r15 one tie net joined bit-mask pins of u_bank_hi_3 and u_bank_lo_1, 600 um apart (1.6 mm of wire, ratio 203); the test-address tie nets of u_bank_lo_2 are 22.8 um long on Metal2 and Metal3, so most of their ratio comes from the SRAM's own wiring behind the pin. The fix, commit e7c0355 (tie cells clustered one SRAM at a time, an antenna diode beside each SRAM tie cell), comes after the closure commit and is not in this run; see run r18.

Second pass (r17, final build of 44174f7)
-----------------------------------------

``make signoff THREADS=8`` rebuilt the ECO, final, GDS and view stages from 15:43 to 17:19. When it reached its sign-off command, make was stopped, and the same command ran with ``--record`` on the same build (``signoff run signoff/ranomafana_ders.toml -D build=build --out build/signoff/ranomafana_ders -j 8 --record``, 17:19 to 17:56), beside ``make -k checks THREADS=4`` (17:23 to 17:57), so that the record is written by the run whose verdict it carries. runs/signoff.csv is that record.

::

    PASS  electrical   28 of 28 items passed, 228 s
    PASS  slack        57 of 57 items passed, 232 s
    PASS  clocks       33 of 33 items passed, 642 s
    PASS  drc          3 of 3 items passed, 1986 s
    PASS  faults       18 of 18 items passed, 191 s
    SIGNOFF PASS ranomafana_ders: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The lock is not applicable in a clone without the locked limits beside it; ``signoff lock`` from the project folder passes. The four release faults are planted only by ``--release`` and were not run on this build.

ECO sessions of the second pass (capacitance scaled as sign-off scales it):

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
   * - food, typical
     - setup +2.224, hold +0.019 ns, 2 clock drivers over 0.13 ns
     - clean after two rounds, hold +0.083 ns
   * - food, slow
     - setup -0.078, hold +0.159 ns, 17 nets near a slew or load limit
     - clean after two rounds, setup +0.348 ns
   * - food, fast
     - hold -0.014 ns
     - hold +0.050 ns after one round; the second round was given up (RSZ-0074)
   * - shift, slow
     - hold -0.352 ns
     - clean after two rounds, hold +0.091 ns
   * - shift, fast
     - hold -0.068 ns
     - hold +0.013 ns after one round; the second round was given up (RSZ-0074)

Own checks (``make -k checks``):

::

    CHECK reset-xcheck PASS unknown_samples 0 of 678 ...
    CHECK scan-flush PASS failing_chains 0 lengths 844 844 844 844 844 844 844 844 cycles 940 tck_period_ns 40.0
    CHECK clock-report PASS insertion_food_ns 2.5453 insertion_baggage_ns 2.5421 (limit 2.7) core_skew_food_ns 0.4983 ...
    CHECK idle-power PASS idle_over_load_pct 8.95 (limit 15) idle_mw 3.395 load_mw 37.914 standard cells, food mode
    CHECK mux-phases PASS shortest_phase_ns 4.3240 (limit 4.3, high/low); slow 4569 clk_core probes (0 failing) ...
    CHECK tm2-check PASS topmetal2_shapes 0 (layer 134) topvia2_shapes 0 (layer 133) in ranomafana_ders ...
    CHECK antenna-strict FAIL 10 gate polygons over a metal or via limit, 2 over 1.1 times it, worst 1.245 of the limit; other rules 0
    CHECK views-check PASS 12 slack pairs, worst difference 0.0000 ns (   ), block loaded as a top at 3 corners

``make idle-power-baggage`` for information: 9.29% (2.587 of 27.845 mW). The records runs/r17_idle_power.rst and runs/r17_clock_switch.rst are written by ``make records RUN=r17 COMMIT=44174f7`` from these outputs.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - r15
     - r17
   * - idle power, food
     - 8.74%
     - 8.95%
   * - insertion delay, clk_core, slow
     - 2.552 ns
     - 2.545 ns
   * - skew, clk_core and clk_reg
     - 0.503 ns
     - 0.498 ns
   * - shortest clk_core phase, slow and fast
     - 4.328, 4.335 ns
     - 4.324, 4.333 ns (clk_reg sinks, not held to the limit: 4.303 ns)
   * - clock pin slew, typical
     - 103.2 ps
     - 104.9 ps
   * - setup, food slow
     - +0.227 ns
     - +0.311 ns (baggage +2.645, shift +7.180)
   * - hold, fast
     - -0.016 ns (shift, scan_out[0]); food and baggage +0.050 ns
     - +0.014 ns (shift, scan_out[2]); food and baggage +0.060 ns
   * - port skew, slow
     - clk_det 0.995 ns
     - clk_core 0.213, clk_reg 0.122, clk_det 0.219 ns
   * - fanout
     - 9 at one tree buffer
     - within 8
   * - power (workload, food), IR drop
     - 54.6 mW, 0.122%
     - 54.7 mW, 0.148%
   * - placed cells, cell area, wire
     - 41,373, 779,129 um2, 2.588 m
     - 41,536, 780,889 um2, 2.591 m
   * - antenna-strict
     - 256.1 worst, 2 over 1.1 times the limit
     - 249.0 worst, 2 over 1.1 times the limit

The hold at the shift fast corner passes with 14 ps, where the ECO aimed at 60: both fast sessions lost their second round to RSZ-0074, a listed weakness. The routed picture is runs/routed.png.
