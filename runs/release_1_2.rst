Release 1.2 sign-off
====================

Release 1.2 is release 1.1 with STATUS.CLIPPED built in metal only on the
top (runs/clip_status_eco.rst). Its partitions are release 1.1's: the GDS,
LEF and Liberty views of ``render_part`` are the files that ``make layout``
builds for release 1.1, which the release 1.2 stage does not touch, and the
partition's whole sign-off run of release 1.1 (``runs/release_1_1.rst``)
stands for both releases. The top of release 1.2 has its own sign-off
configuration, ``signoff/paola_lwr_eco1.toml``: the locked limits of the
top, the patched RTL and testbench under ``build/eco1/src``, the files of
``build/eco1/final``, a frozen table that starts from release 1.1's top DEF
and keeps placement, base layers, pins, outline, TopVia2 and TopMetal2, and
goals of no cell added, removed, resized or moved.

Runs of the sign-off command on the layout of ``bd2a966``
---------------------------------------------------------

The groups were first run one part at a time:

.. code-block:: text

   signoff run signoff/paola_lwr_eco1.toml --only lock,design,bench,coverage,mutants,gatesim -j 12
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 95 s
   PASS  bench        12 of 12 items passed, 104 s
   PASS  gatesim      16 of 16 items passed, 148 s
   PASS  mutants      2 of 2 items passed, 327 s
   figures: bench_cycles_per_shot=516

   signoff run signoff/paola_lwr_eco1.toml --only logic,timing -j 8
   PASS  size, structure, equiv, crossings, rtl, parasitics, electrical, slack,
         corners, frozen, clocks, constrained, exceptions, sdc
   figures: synth_cells=6154 period_ns=6.666 setup_slack_ns=0.28419 hold_slack_ns=0.046804

   signoff run signoff/paola_lwr_eco1.toml --only frozen -j 4 -v
   PASS  frozen       6 of 6 items passed, 26 s
           pass placement: 0 changes
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass outline: 0 changes
           pass layer/TopVia2: 0 changes
           pass layer/TopMetal2: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=70

The mutant survivors are the four of release 1.1 (``runs/mutants.rst``);
none lies in the new logic. The record of ``paola_lwr-eco1`` in
``runs/signoff.csv`` was written by ``--only
bench,size,placement,routing,power,slack,exceptions,constrained --record``
on the same layout (power 170.21 mW, wire 1,943,678 um).

The frozen table's ``layers`` names the layers that must stay unchanged.
Listing Metal1 to TopMetal1 there, as the layers that the change may use,
fails the check on every new wire (a first try did), so the table keeps the
layers above them, TopVia2 and TopMetal2, and the base layers through
``keep``.

The whole release run of ``paola_lwr-eco1`` has not been recorded yet, and
neither has a clean ``make signoff`` with release 1.2 in it.
