Release 1.0
===========

Release 1.0 of Ranomafana-DERS is the hard block ``ranomafana_ders`` in IHP SG13G2, built from commit c9f7cdb by ``make signoff`` in a clean clone with an empty build folder (run r15, runs/r15_release.rst). It contains the RTL, the testbench and its cases, the constraints of the food, baggage and shift modes, the flow that builds the layout from them, the project's own checks and the sign-off configuration. The hand-off views are not committed. ``make views`` builds them from the final database (see the integration notes, section Hand-off views).

Verdict
-------

The release run ended ``SIGNOFF FAIL ranomafana_ders (not signed off): 26 passed; failed: slack, clocks, electrical, record``, so release 1.0 is not signed off. Three checks of the sign-off command fail, each at one place: the clk_det port register skew (0.995 ns against 0.5 ns), the fanout of one clock tree buffer (9 against 8) and the output hold of scan_out[0] in shift at the fast corner (-0.016 ns). The record failed on figures that this layout moved from run r13's, and a ``signoff run --record`` of the same build renewed runs/signoff.csv. Every planted fault (21 of 21) was caught, and every own check passes on the release layout. views-check failed with the views of the release commit, whose shift SDC did not finish a timing session, and passes with the view writer of commit d2ba23d on the same layout.

The fixes for the three misses are committed after the release (commits c17c572 and 25df180). The balance fix was checked at the tree stage and the fanout fix in one ECO session on the release run's routed database; the hold fix was not run. They stand in signoff/pending until a full run builds them.

Figures
-------

.. list-table:: run r15, commit c9f7cdb
   :header-rows: 1

   * - target
     - limit
     - measured
   * - setup slack
     - 0 ns or more
     - +0.227 ns (food, slow)
   * - hold slack
     - 0 ns or more
     - -0.016 ns (shift, fast, scan_out[0]); +0.050 ns in food and baggage
   * - clk_core insertion delay
     - at most 2.7 ns
     - 2.552 ns
   * - clock skew
     - at most 0.6 ns
     - 0.503 ns
   * - clk_det port register skew
     - at most 0.5 ns
     - 0.995 ns
   * - clock pin slew, typical corner
     - at most 150 ps
     - 103.2 ps
   * - shortest clk_core phase during switches
     - at least 4.3 ns
     - 4.328 ns (slow), 4.335 ns (fast)
   * - idle over full-load power, food
     - at most 15%
     - 8.74%
   * - static IR drop
     - at most 3%
     - 0.122%
   * - die area
     - at most 2,650,000 um2
     - 2,643,926 um2
   * - power, workload in food mode
     - recorded
     - 54.6 mW
   * - DRC, LVS, antennas
     - clean
     - clean

Tools
-----

.. list-table::
   :header-rows: 1

   * - tool
     - version
   * - signoff
     - 1.6d
   * - OpenROAD
     - 26Q2
   * - Yosys
     - 0.69+post
   * - KLayout
     - 0.30.8
   * - Icarus Verilog
     - 13.0
   * - Verilator
     - 5.046
   * - Python
     - 3.11.7

The kit is IHP SG13G2 as installed under ``$PDK_ROOT`` and ``$FLOW_HOME/platforms/ihp-sg13g2``.
