r05: global route swamped by scan links
=======================================

``flow/route.tcl`` on the clock-tree database of run r04. Global routing ran for about 19 minutes without finishing and was stopped. A probe on the same database with five congestion iterations and the same layer adjustments gives the picture:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          116265         78334           67.38%             1 /  5 / 1585
   Metal3          200471        138953           69.31%             6 /  1 / 100
   Metal4          280033        152943           54.62%             1 /  8 / 13589
   Metal5          503742        192198           38.15%             6 /  1 / 526
   TopMetal1        98552         52220           52.99%             1 /  4 / 4825
   Total          1199063        614648           51.26%            15 / 19 / 20625

Almost all the overflow is vertical and over the SRAMs, where Metal1 to Metal4 are blocked. The cause is scan stitching by location. 1,396 of the 6,744 scan links jump more than 200 um across SRAM rows (from ``u_fifo_hi.storage[4][60]`` at y = 1105 um to a scan input at y = 369 um, for example), and they carry 1.21 m of the 5.49 m of global-route wire. On a copy of the database with those links cut, as an experiment only, the overflow falls to 14.

The fix is in the stitching: each chain stays inside one floorplan band, ordered in a serpentine, and passes between bands only through the spine. The experiment copy also showed the setup margin at global route: +0.086 ns after repair, -0.156 ns once the antenna diodes were in, and +0.007 ns with a setup repair after the diodes, which the route stage now makes.
