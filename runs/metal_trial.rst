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

- takes ``spare_00_buf_2_0`` (cluster 00, in the front end), clears its
  dont_touch mark and its tie net's, and moves its input from the tie net
  to the nearest register data pin's net;
- drives that pin from the spare's output over a new net;
- removes the wires of the three nets (the data net, the new net and the
  tie net), and lays them again by the incremental global route and the
  detailed route;
- fails if any cell was added, removed, resized or moved.

The stage's own lines, from ``build/render_part/layout/metal_trial.out``:

.. code-block:: text

   metal_trial: spare_00_buf_2_0 (tied to spare_00_low_1) ahead of u_drain.drain_data\[106\]$_DFF_PN0_/D on net9212, 177.78 um away
   metal_trial: 89574 cells, none added, removed, resized or moved

The register is in the drain band, 177.78 um from the spare (within the
reach of 250 um). The global and detailed routes took under a second each;
the router ended with no marker (empty ``metal_trial_drc.rpt``).

Results
-------

The base-layer comparison, from ``build/render_part/layout/metal_trial_base.txt``
(rows with differences and the verdict; every kept layer showed 0):

.. code-block:: text

       layer       kind  old shapes  differences
       10/0  changeable     1125858            5
       19/0  changeable      727982            1
       29/0  changeable      433373            5
       30/0  changeable      466638            4
       49/0  changeable      228258            4
       50/0  changeable       81161            6
       66/0  changeable      143413            8
       67/0  changeable       39015            4
   PASS the 9 kept layers with shapes are the same in both files

The kept layers with shapes are, by the kit's layer properties, Activ
(1/0), GatPoly (5/0), Cont (6/0), pSD (14/0), DigiBnd (16/0), SRAM (25/0),
NWell (31/0), TEXT (63/0) and prBoundary (189/4); TopMetal2 holds no shapes
in the partition. The change reached Metal2 to Metal5 and their vias.
A comparison of the NETS sections of the two DEFs (a one-off Python
reading, not kept as a target) found 3 nets different: the data net, the
tie net and the new net; no other net's wiring moved.

``make equiv-metal-trial-render_part`` ended ``EQUIVALENT`` (registers free,
``scan_en`` held at 0, as for the released netlist).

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

- A new flop on a clock leaf, and any change at the top.
- Timing: the stage loads the slow corner only and reports no slack; a real
  fix is judged by the sign-off command's runs.
- The sign-off command's ``frozen`` check with ``keep = ["placement",
  "base_layers", "pins", "outline"]`` was not run on the rehearsal.
