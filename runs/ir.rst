Static IR drop at the top with the partitions' current
======================================================

Most of the subsystem's current is drawn inside the four partitions. It
enters the top through its TopMetal2 straps and reaches each partition's
TopMetal1 supply pins through the TopMetal1 to TopMetal2 vias. The first
full pass ran the top's IR analysis with the partitions drawing nothing,
so its drop and its current densities covered only the top's own cells.

What sign-off does with the partitions
--------------------------------------

The top's ``power`` and ``ir`` groups of the sign-off command were run on the
layout of commit ``a77790e`` (``signoff run signoff/paola_lwr.toml --only
...``, output in ``build/signoff/paola_lwr.pre``). The command now counts
each hardened partition at the power of the partition's own whole run, and
says so:

.. code-block:: text

   PASS  power        4 of 4 items passed, 101 s
           note: each render_part counts with the 38.54 mW of its own run
   PASS  ir           2 of 2 items passed, 143 s
           note: static, with ideal supplies: VDD over its 21 pin shapes on TopMetal2; VSS over its 22 pin shapes on TopMetal2

``power/instances.tsv`` lists each ``u_part`` with no power of its own, and
the power that the IR analysis places on each instance gives each partition
0.03854 W.

An earlier version of the flow gave the partition's timing views the
partition's workload power as their leakage, the usual way to make a
timing model carry power. With the command's own count on top, each
partition then drew 77.08 mW in the IR analysis, twice its 38.54 mW, and the
top's power read 326.67 mW. The views therefore carry no power
(``flow/render_part/abstract.tcl``), and the command's count stands alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - render_part
     - paola_lwr
   * - power on the workload
     -
     - 38.54 mW
     - 172.47 mW, the four partitions' 154.17 mW included
   * - static drop, worst rail
     - 2.0% (partition), 1.0% (top)
     - 0.098% (1.18 mV)
     - 0.072% (0.86 mV)
   * - drops added up (``make check-ir-sum``)
     - 3.0%
     - 0.170%
     -
   * - worst current density against the LEF's DC limit
     - 1.0
     - 0.150 (Metal1)
     - 0.313 (Metal1, VDD); TopMetal1 0.020, TopVia2 0.018

The partition's figures come from its whole sign-off run on the same layout,
the top's current densities from ``make check-current-density-paola_lwr``,
which runs the ``ir`` group alone and reads every segment and via of
``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` against the technology
LEF's DCCURRENTDENSITY:

.. code-block:: text

   TopMetal1      4755           0   0.0204  (57.180, 1075.740) to (58.160, 1126.440) um, 1.2230 mA over 4.000 um (drawn), limit 60.0000 mA
   TopVia2        1188           0   0.0181  (28.160, 1123.780) um, 1.8118 mA in 2 rows through 10 cuts of via6_7_4000_10000_5_2_1960_1960, limit 100.0000 mA
   PASS every segment and via is within the DC current density limit

What is not covered
-------------------

The command feeds the top over every TopMetal2 pin shape as an ideal
supply, so the TopMetal2 straps carry no current in this analysis and their
own drop is not counted. Their current depends on where the chip feeds
them, which the integration notes leave to the chip: a strap of 10 um
carries up to 160 mA by the LEF, and one copy of the block draws about
144 mA at 1.2 V. The drop inside each partition (0.098%) and the top's
(0.072%) are computed separately and added; no run solves both grids
together.
