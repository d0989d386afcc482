r18: SRAM tie cells with antenna diodes, built to GDS
=====================================================

``make signoff THREADS=6`` in a fresh clone of commit bf23d13 (the content of e7c0355: tie cells clustered one SRAM at a time, an antenna diode beside each SRAM tie cell) with build/ empty, from 13:03, beside run r17. It carries the port-constraint fix of d3e9b24 but not the ECO's parasitic scale of b7b807f, so its timing is not a closure result; it was run to see whether the tie change routes and checks clean and what it does to the stricter antenna reading.

Global placement reported ``sg13g2_tielo: 2 loads and 1278 SRAM pins in 9 SRAMs, 1 cells before, 325 after, 324 antenna diodes at SRAM tie nets`` and ``sg13g2_tiehi: 5024 loads and 521 SRAM pins in 9 SRAMs, 25 cells before, 765 after, 137 antenna diodes at SRAM tie nets``. Placement came to 2,065,523 um2 (80%), against 2,062,941 um2 for r17. Global route read setup +0.028 and hold -0.085 ns after repair, detailed routing left 0 violations.

Its sign-off command ended ``SIGNOFF FAIL ranomafana_ders (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels``. DRC, LVS, antenna, routing, crossings, equivalence, gate-level simulation, IR drop, power and 18 of 18 planted faults (the release faults aside) pass with the 461 new diodes. The failures are the stale pending rows of the three items that pass (clocks, electrical, slack), the record bar, and one setup miss at the slow corner, -0.147 ns from map_write to u_regs.sticky[5], the path that r17's first pass missed for want of the ECO's parasitic scale:

::

    fail setup/food/slow_1p08V_125C: -0.14705 ns (at least 0), map_write_sg13g2_dfrbpq_1_Q/Q to u_regs.sticky[5]_sg13g2_dfrbpq_1_Q/D; 1 of 14418 endpoints miss, by 0.1471 ns in all

``make antenna-strict`` on its final GDS:

::

    CHECK antenna-strict FAIL 14 gate polygons over a metal or via limit, 4 over 1.1 times it, worst 1.147 of the limit; other rules 0

.. list-table::
   :header-rows: 1

   * - gate (um), SRAM
     - r17a
     - r18
   * - (382.07, 153 to 160), u_bank_lo_2
     - 249.0
     - 229.0 and 229.4
   * - (1455.58, 158), u_bank_lo_3
     - 214.8
     - 205.5
   * - (1364.72, 414), u_bank_lo_1
     - 208.6
     - 208.6
   * - (1839.72, 1236), u_bank_hi_1
     - 202.9
     - 202.9

The diodes took the worst ratio from 249.0 to 229.4, not under 220. The flagged gates lie inside the SRAMs, 40 to 45 um behind the pin edge; the nearest pins are the address pins A_ADDR[5] to A_ADDR[7] (driven by buf_2 cells over 240 to 310 um of wire) and the test-address pins (tie nets of 30 to 40 um). The tie nets now carry a diode, so the nets left over the limit are most likely the address nets, whose driver's diffusion counts as protection for OpenROAD and not for the deck. The next step is a diode beside each SRAM address pin; it was not built in this session.
