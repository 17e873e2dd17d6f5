Metal-only rehearsal on the partition
=====================================

The specification's section "Metal-only changes" says how a fix uses the
spare cells. No functional change has been made that way yet; this record
is a rehearsal of the mechanics on release 1.1's partition (the layout of
commit ``025caec``), with a change that keeps the function, so that the
equivalence proof still applies and the layers that must stay can be
compared.

What was run
------------

``make metal-trial-render_part`` runs ``flow/render_part/metal_trial.tcl``
as a layout stage from ``build/render_part/layout/finish.odb`` (fill cells in
place) into ``build/render_part/layout/metal_trial.*``, then compares the new
GDS with the released one by ``scripts/base_layers.py``. ``make
equiv-metal-trial-render_part`` proves the new netlist equal to the RTL, as
``make equiv-final-render_part`` does for the released one. Both are in
``make ci``. The stage:

- takes ``spare_00_buf_2_0`` (cluster 00, in the drain band), clears its
  dont_touch mark and its tie net's, and moves its input from the tie net
  to the net of the register data pin nearest to it;
- drives that pin from the spare's output over a new net;
- hangs the cluster's spare flop ``spare_00_dfrbpq_1_0`` on the same data
  net (output open), with the register's reset net, and clocks it as the
  specification's section "Metal-only changes" says: from a leaf with the
  register leaf's source and inverter count that feeds fewer than 8 clock
  pins, or else from the cluster's spare ``sg13g2_inv_4`` hung on the net
  above the register's own leaf driver;
- removes the wires of every changed net (the data net, the new nets, the
  tie nets, the reset net and the clock net the inverter joins), and lays
  them again by the incremental global route and the detailed route;
- reports the slow-corner worst setup slack and clock arrivals (SDC margins,
  port budgets on the built tree, without the flow's aim) before and after;
- fails if any cell was added, removed, resized or moved.

The stage's own lines, from ``build/render_part/layout/metal_trial.out``:

.. code-block:: text

   metal_trial: spare_00_buf_2_0 (tied to spare_00_low_1) ahead of u_drain.drain_data\[106\]$_DFF_PN0_/D on net9212, 177.78 um away
   metal_trial: all 16 leaves under u_drain.u_drain_gate.u_cell (4 inverters above) feed 8 clock pins, so spare_00_dfrbpq_1_0 (tied to spare_00_low_0) is clocked by spare_00_inv_4_0 on clknet_3_0__f__00259_ (5 loads before), reset net7933
   metal_trial: slow corner, worst setup slack 0.766 ns (released 0.766); clock at u_drain.drain_data\[106\]$_DFF_PN0_ 1.652 ns (released 1.626), at spare_00_dfrbpq_1_0 1.611 ns
   metal_trial: 89574 cells, none added, removed, resized or moved

The register is in the drain band, 177.78 um from the spare (within the
reach of 250 um). Every leaf under the drain band's clock gate already feeds
8 clock pins, the cell library's fanout limit, so the new flop could not
join one; the spare inverter made a new leaf on the net above, which then
feeds 6 pins. The register's clock arrives 0.026 ns later than released
(the net above carries one more load and wire), and the new flop's 0.041 ns
before the register's. The stage, extraction twice included, took 3 s; the
router ended with no marker (empty ``metal_trial_drc.rpt``).

Results
-------

The base-layer comparison, from ``build/render_part/layout/metal_trial_base.txt``
(rows with differences and the verdict; every kept layer showed 0):

.. code-block:: text

       layer       kind  old shapes  differences
       10/0  changeable     1125858           14
       19/0  changeable      727982            4
       29/0  changeable      433373           19
       30/0  changeable      466638           14
       49/0  changeable      228258            8
       50/0  changeable       81161           10
       66/0  changeable      143413           12
       67/0  changeable       39015            6
   PASS the 9 kept layers with shapes are the same in both files

The kept layers with shapes are, by the kit's layer properties, Activ
(1/0), GatPoly (5/0), Cont (6/0), pSD (14/0), DigiBnd (16/0), SRAM (25/0),
NWell (31/0), TEXT (63/0) and prBoundary (189/4); TopMetal2 holds no shapes
in the partition. The change reached Metal2 to Metal5 and their vias.
A comparison of the NETS sections of the two DEFs (a one-off Python
reading, not kept as a target) found 5 nets changed and 2 new: the data
net, the clock net above the leaf, the reset net, the two tie nets, and the
new data and clock nets; no other net's wiring moved.

``make equiv-metal-trial-render_part`` ended ``EQUIVALENT`` (registers free,
``scan_en`` held at 0, as for the released netlist). The new flop drives
nothing, so the proof says nothing about its clock; the clock arrivals
above do.

Seen to fail
------------

- ``make check-base-layers-selftest`` (in ``make ci``) runs the comparison on
  small examples: a new Metal2, Via1 and Metal3 wire passes; a cell moved by
  0.48 um, a new TopMetal2 shape, a new contact, a file with no kept layer,
  an unreadable file and an unreadable layer map fail.
- A copy of the stage script that moved the buffer ``hold11624`` by
  0.48 um after routing stopped with ``metal_trial: the cells or their
  places changed`` (run by hand on a scratch copy of ``flow/``).
- A copy that left the spare's input on the tie net, so that the register
  reads a constant, gave a netlist that the equivalence checker found ``NOT-EQUIVALENT`` to
  the RTL (run by hand in a scratch folder with the same job file).

An earlier version of the stage took the nearest load of any data net, which
was a hold buffer on a scan path to ``scan_out[0]``; with ``scan_en`` held at
0 the proof could not see that change, and the broken copy also passed. The
stage now takes a register's data pin.

Not rehearsed
-------------

- A change at the top.
- Hold, and the fast corner: the stage loads the slow corner only. A real
  fix is judged by the sign-off command's runs.
- The sign-off command's ``frozen`` check with ``keep = ["placement",
  "base_layers", "pins", "outline"]`` was not run on the rehearsal.
