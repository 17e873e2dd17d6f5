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

Release run
-----------

``signoff run signoff/paola_lwr_eco1.toml --release -j 12`` on the same
layout, with release 1.1's whole partition run beside it, ran 8 minutes 12
seconds and held at most 4.9 GB (``/usr/bin/time -v``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 86 s
   PASS  rtl          6 of 6 items passed, 86 s
   PASS  slack        48 of 48 items passed, 39 s
   PASS  frozen       6 of 6 items passed, 108 s
   PASS  bench        12 of 12 items passed, 166 s
   PASS  gatesim      16 of 16 items passed, 233 s
   PASS  ir           2 of 2 items passed, 305 s
   PASS  lvs          11 of 11 items passed, 409 s
   PASS  mutants      2 of 2 items passed, 466 s
   PASS  drc          3 of 3 items passed, 490 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_shot=516 synth_cells=6154 die_area_um2=6.957e+06 core_area_um2=6.0386e+06
     cell_area_um2=2.7323e+05 wire_length_um=1.9437e+06 power_mw=170.21 period_ns=6.666
     setup_slack_ns=0.28419 hold_slack_ns=0.046804 timed_endpoints=11898 exceptions=12
     excepted_endpoints=208 max_delays_ns=96.666
   SIGNOFF PASS paola_lwr-eco1: 32 passed; not applicable: rebuilt, faults

The goals are the locked ones (throughput and die area) and the four of
the frozen table, all met. The release run leaves out the kit's extra DRC
rules at the top; the whole run of ``make signoff`` runs them.

The clean ``make signoff`` with release 1.2 in it has not been recorded
yet.
