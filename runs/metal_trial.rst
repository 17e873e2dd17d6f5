Metal-only rehearsal at both levels
===================================

The specification's section "Metal-only changes" says how a fix uses the
spare cells. No functional change has been made that way yet; this record
is a rehearsal of the mechanics on release 1.1 (the layout of commit
``025caec``) at both levels, with a change that keeps the function, so that
the equivalence proof still applies and the layers that must stay can be
compared. The figures below come from ``make metal-trial-render_part
metal-trial-paola_lwr equiv-metal-trial-render_part
equiv-metal-trial-paola_lwr`` on that layout. The four targets were in
``make ci`` until release 1.2, whose real change (``runs/clip_status_eco.rst``)
took their place there; they still run by hand.

What was run
------------

``make metal-trial-LEVEL`` runs ``flow/metal_trial.tcl`` as a layout stage
from ``build/LEVEL/layout/finish.odb`` (fill cells in place) into
``build/LEVEL/layout/metal_trial.*``, then compares the new GDS with the
released one by ``scripts/base_layers.py``. ``make equiv-metal-trial-LEVEL``
proves the new netlist equal to the RTL, as ``make equiv-final-LEVEL`` does
for the released one. The stage:

- picks the worst case that the clusters' reach allows: of the register
  data pins ``D`` on functional nets (one driver, two loads or more, no
  port), the one farthest from its nearest cluster, and that cluster;
- takes the cluster's ``buf_2``, clears its dont_touch mark and its tie
  net's, moves its input from the tie net to the register's data net, and
  drives the register's pin from the spare's output over a new net;
- hangs the cluster's spare flop ``dfrbpq_1_0`` on the same data net
  (output open), with the register's reset net, and clocks it as the
  specification says: from a leaf with the same source and inverter count
  as the register's leaf that feeds fewer than 8 clock pins and has a
  register within 100 um of the flop, or else from a spare of the register
  leaf driver's function (``buf_8`` for a buffer, ``inv_4`` for an
  inverter) hung on the net above that leaf driver;
- removes the wires of every changed net and lays them again by the
  incremental global route and the detailed route;
- reports the slow-corner worst setup slack and the clock arrivals (SDC
  margins, port budgets on the built tree, without the flow's aim) before
  and after;
- fails if any cell was added, removed, resized or moved.

The stage's own lines, from ``build/LEVEL/layout/metal_trial.out``
(the partition first; long lines cut):

.. code-block:: text

   metal_trial: spare_20_buf_2_0 (tied to spare_20_low_1) ahead of u_intensity.product2_pipe\[7\]\[11\]$_DFF_P_/D on u_intensity.product2_pipe\[6\]\[11\], 220.32 um away, the farthest register from its nearest cluster
   metal_trial: 453 of 540 leaf nets feed 8 register clock pins
   metal_trial: the nearest leaf with room, clknet_leaf_118_clock_front_end, has its nearest register 445.74 um from the flop
   metal_trial: no leaf under port:core_clk (4 inverters above) has room near the flop (141 feed 8 clock pins), so spare_20_dfrbpq_1_0 (tied to spare_20_low_0) is clocked by spare_20_buf_8_0 on clknet_5_15__f_clock_front_end (7 loads before, clkbuf_leaf_135_clock_front_end's input), reset net1532
   metal_trial: slow corner, worst setup slack 0.766 ns (released 0.766); clock at u_intensity.product2_pipe\[7\]\[11\]$_DFF_P_ 1.645 ns (released 1.620), at spare_20_dfrbpq_1_0 1.584 ns
   metal_trial: 89574 cells, none added, removed, resized or moved

   metal_trial: spare_09_buf_2_0 (tied to spare_09_low_1) ahead of u_drain_sum.captured\[463\]$_DFF_P_/D on net12206, 201.06 um away, the farthest register from its nearest cluster
   metal_trial: 233 of 311 leaf nets feed 8 register clock pins
   metal_trial: no leaf under u_drain_sum.u_capture_gate.u_cell (0 inverters above) has room near the flop (64 feed 8 clock pins), so spare_09_dfrbpq_1_0 (tied to spare_09_low_0) is clocked by spare_09_buf_8_0 on clknet_3_9__f__01119_ (6 loads before, clkbuf_leaf_63__01119_'s input), reset net1674
   metal_trial: slow corner, worst setup slack 0.641 ns (released 0.641); clock at u_drain_sum.captured\[463\]$_DFF_P_ 2.182 ns (released 2.155), at spare_09_dfrbpq_1_0 2.116 ns
   metal_trial: 209894 cells, none added, removed, resized or moved

.. list-table::
   :header-rows: 1

   * - figure
     - render_part
     - paola_lwr
   * - register's distance from its nearest cluster (the worst case)
     - 220.32 um
     - 201.06 um
   * - leaf nets of the level feeding 8 register clock pins
     - 453 of 540
     - 233 of 311
   * - leaves under the register's clock source feeding 8 clock pins
     - 141
     - all 64
   * - the new flop's clock
     - spare ``buf_8`` on the net above a leaf driver (the only leaf with
       room had its registers 445.74 um away)
     - spare ``buf_8`` on the net above a leaf driver
   * - register's clock arrival, slow corner, released / changed
     - 1.620 / 1.645 ns
     - 2.155 / 2.182 ns
   * - new flop's clock arrival, slow corner
     - 1.584 ns
     - 2.116 ns
   * - worst setup slack, slow corner, released / changed
     - 0.766 / 0.766 ns
     - 0.641 / 0.641 ns
   * - nets changed / added (DEF NETS sections, one-off reading)
     - 5 / 2
     - 5 / 2
   * - router markers after the detailed route
     - 0
     - 0
   * - kept layers with shapes, all unchanged
     - 9
     - 14
   * - equivalence of the changed netlist with the RTL
     - EQUIVALENT
     - EQUIVALENT

The spare buffer adds its delay to the register's data path, and the net
above the leaf carries one more load and wire, so the register's clock
arrives 0.025 and 0.027 ns later; the worst setup path lies elsewhere and
did not move. The stage, with two extractions, took under 4 s at either
level; the base-layer comparison took about 30 s for the partition and 5
minutes for the top on 4 threads.

The changed nets are the register's data net, the net above the leaf, the
reset net and the cluster's two tie nets; the new ones are the spare
buffer's output and the new leaf. No other net's wiring moved (a
comparison of the NETS sections of the two DEFs, a one-off Python reading,
not kept as a target).

The base-layer comparison of the top, from
``build/paola_lwr/layout/metal_trial_base.txt`` (kept layers and the rows
with differences):

.. code-block:: text

       layer       kind  old shapes  differences
        1/0        kept    10985156            0
        5/0        kept     7104661            0
        6/0        kept    30745343            0
       10/0  changeable     7936538           42
       14/0        kept     3255210            0
       16/0        kept      452480            0
       19/0  changeable     5036865            8
       25/0        kept      301824            0
       29/0  changeable     3069025           44
       30/0  changeable     3564622           26
       31/0        kept     1869711            0
       49/0  changeable     1633405           19
       50/0  changeable      684854           17
       63/0        kept     6335216            0
       66/0  changeable     1339821           19
       67/0  changeable      346782            9
       99/31       kept          48            0
      133/0        kept       23010            0
      134/0        kept        2387            0
      134/2        kept          43            0
      134/25       kept           2            0
      189/4        kept     1137152            0
   PASS the 14 kept layers with shapes are the same in both files

By the kit's layer properties the kept layers are Activ (1/0), GatPoly
(5/0), Cont (6/0), pSD (14/0), DigiBnd (16/0), SRAM (25/0), NWell (31/0),
TEXT (63/0), Recog.diode (99/31), TopVia2 (133/0), TopMetal2 (134/0,
pin 134/2, text 134/25) and prBoundary (189/4). At both
levels the change reached Metal2 to Metal5 and their vias only.

The two equivalence proofs ended ``EQUIVALENT`` (registers free,
``scan_en`` held at 0, as for the released netlists). The new flops drive
nothing, so the proofs say nothing about their clocks; the clock arrivals
above do.

Seen to fail
------------

- ``make check-base-layers-selftest`` (in ``make ci``) runs the comparison
  on small examples: a new Metal2, Via1 and Metal3 wire passes; a cell
  moved by 0.48 um, a new TopMetal2 shape, a new contact, a file with no
  kept layer, an unreadable file and an unreadable layer map fail.
- A copy of the stage script that moved the buffer ``hold11624`` of the
  partition by 0.48 um after routing stopped with ``metal_trial: the cells
  or their places changed`` (run by hand on a scratch copy of ``flow/``).
- A copy that left the spare buffer's input on the tie net, so that the
  partition's register reads a constant, gave a netlist that the
  equivalence checker found ``NOT-EQUIVALENT`` to the RTL (run by hand in a
  scratch folder with the same job file).

A first version of the stage took the nearest load of any data net, which
was a hold buffer on a scan path to ``scan_out[0]``; with ``scan_en`` held
at 0 the proof could not see that change, and the broken copy also passed.
The stage now takes a register's data pin. A second version clocked the
new flop from the register's own leaf, which then fed 9 clock pins, over
the cell library's fanout limit; a third took the nearest leaf with room,
whose registers were 446 um from the flop. Both led to the leaf rule of the
specification.

Not rehearsed
-------------

- A functional change: the rehearsal keeps the function, so no fix's
  logic, no patch from the new RTL and no read-back of the new flop were
  tried.
- Hold, and the fast corner: the stage loads the slow corner only. A real
  fix is judged by the sign-off command's runs.
- The sign-off command's ``frozen`` check with ``keep = ["placement",
  "base_layers", "pins", "outline"]`` was not run on the rehearsal.
