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

A clean checkout
----------------

A clean clone of ``85b2ef8``, with the locked limits beside it and an empty
home folder, was built by one ``make signoff`` in 3 hours 28 minutes, and
it ended without an error. It rebuilt release 1.1 (both levels and the
partition's views) and release 1.2's top byte for byte: the DEF, netlist,
GDS and SPEF files of ``render_part``, ``paola_lwr`` and ``build/eco1`` and
the partition's LEF and three Liberty views have the same SHA-256 as the
working copy's, so release 1.2's partition views are release 1.1's. Every
own check passed on both releases:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - release 1.2
   * - final netlists against the RTL (``equiv-final``, ``equiv-eco1``)
     - ``EQUIVALENT`` at both levels
     - ``EQUIVALENT`` against the patched RTL
   * - scan shift, reset from X
     - 4 chains of the partition, 20 at the top, no bit lost; no control
       output unknown
     - 20 chains, no bit lost; no control output unknown
   * - flat timing, setup slow / hold fast func / shift
     - +0.565 / +0.077 / +0.049 ns
     - +0.434 / +0.077 / +0.049 ns
   * - clock (``measure-clock``)
     - skew 0.603 ns, insertion 2.354 ns, SRAM offset -0.509 ns worst
     - the same, the new flop included
   * - hold buffers, utilization
     - 1.91%; 66.53% / 26.37%
     - the same
   * - base layers against release 1.1, router markers
     -
     - the 14 kept layers with shapes the same; no marker
   * - TopMetal2, current density, stricter antenna deck
     - pass, pass, 0 violations
     - pass, pass, 0 violations
   * - spare check
     - both levels pass; farthest cell 219.37 / 222.17 um
     - 27 used spares connected, the rest tied and open; farthest cell
       from a whole unused cluster 593.11 um
   * - IR sum (``check-ir-sum``, ``check-ir-sum-eco1``)
     - 0.058% + 0.068% = 0.127%
     - 0.058% + 0.068% = 0.127%

The sign-off command signed off all three configurations. The partition's
whole run had 12 cores; the two tops then ran side by side, release 1.1's on
cores 0 to 6 and release 1.2's on cores 7 to 13 (``taskset``), 7 threads
each, both with the kit's extra DRC rules:

.. code-block:: text

   SIGNOFF PASS render_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  drc          3 of 3 items passed, 8221 s
   SIGNOFF PASS paola_lwr: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  drc          3 of 3 items passed, 8479 s
           note: density was not checked
   SIGNOFF PASS paola_lwr-eco1: 32 passed; not applicable: rebuilt, faults
   paola_lwr: 8223.53 s, 4064748 kB
   paola_lwr_eco1: 8481.58 s, 4747052 kB
   ir sum: render_part 0.058% + paola_lwr 0.068% = 0.127% (at most 3.0%) PASS
   ir sum: render_part 0.058% + paola_lwr 0.068% = 0.127% (at most 3.0%) PASS

Each top run held at most 4.1 and 4.7 GB (``/usr/bin/time``), and the
machine's memory in use, sampled every minute during the two top runs,
peaked at 17.4 GB of 47 GB,
so the two tops fit side by side. Their DRC runs the extra rules on one
core each, so side by side they took 137 and 141 minutes, against 151 for
one top alone in release 1.1's clean run, and the whole ``make signoff``
took 208 minutes for three configurations against 195 for two.

A first try of the same run stopped after 17 minutes, when its IR run for
the current density check found another sign-off run active on the machine
and refused to start, as ``make check-current-density-LEVEL`` is written
to; it was started again from a fresh clone with nothing else running.

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``91fe268`` with an empty home folder
passed in 2,017 seconds, while the clean ``make signoff`` above ran on the
same machine. It includes the ECO stage, the proof of the changed top and
its self-test, ``signoff run --only lock,design,bench,mutants`` and the
layout groups with ``frozen`` on ``paola_lwr-eco1``, the base-layer
comparison, the router and spare checks, and the netlist simulations of the
changed top; the rehearsal of ``runs/metal_trial.rst`` left it.
