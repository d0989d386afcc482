r01: filter length against cell count
=====================================

The first synthesis of the full RTL was made at each legal TAPS, to choose the filter length that comes nearest the planned 31,000 placed cells. Each run is ``make synth`` with ``TAPS=N`` on the RTL of commit 0973ac8 and the synthesis script of that day (flat synthesis, inferred write-enable clock gates, ABC mapping for delay at the food period), with one build folder per run.

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - ABC buf_1
     - cells less buf_1
     - flops
     - clock gates
     - area (um2)
   * - 2
     - 42,582
     - 8,525
     - 34,057
     - 6,750
     - 89
     - 657,144
   * - 3
     - 51,632
     - 10,218
     - 41,414
     - 7,582
     - 121
     - 772,365
   * - 4
     - 98,464
     - 42,543
     - 55,921
     - 8,418
     - 153
     - 1,221,631
   * - 5
     - 112,630
     - 50,815
     - 61,815
     - 9,248
     - 185
     - 1,344,878
   * - 6
     - 131,298
     - 57,282
     - 74,016
     - 10,340
     - 217
     - 1,575,501

The interpolators and coefficient tables grow with the tap count, and from four taps on ABC adds buffers on a large scale because the filter's adder trees miss the period before placement. The ABC buffers are removed at the floorplan and repair buffers are added back later, so the count less ABC's buf_1 is the better guide to the placed size.

No legal TAPS reaches 31,000 cells. Two taps come nearest, at about 34,000 cells before repair, so the block is built with TAPS = 2 (the top's default parameter). The corrected planned size is the placed count of the run that closes placement at TAPS 2, recorded in the table of runs. Four taps, the planned value, would place at about 60,000 cells, twice the plan. Note that the locked sign-off size (cells = 62,000) is twice the specification's 31,000.
