STATUS.CLIPPED in metal only (release 1.2)
===========================================

Release 1.2 adds STATUS bit 3, CLIPPED (interface document, STATUS.CLIPPED),
to the top of release 1.1 with spare cells and new wiring only. The figures
below come from ``make release-1.2`` and the release 1.2 targets listed with
each table, on the layout that ``make layout`` builds (release 1.1, commit
``025caec``, rebuilt byte for byte since) and the ECO stage on top of it.

What the stage did
------------------

``flow/paola_lwr/clip_eco.tcl`` opens ``build/paola_lwr/layout/finish.odb``
and writes ``build/eco1/final/`` (DEF, netlist, GDS, SPEF, the list of used
spares and the list of rerouted nets). ``scripts/clip_taps.py`` first found
each bin's clip condition in release 1.1's netlist by evaluating the fan-in
of the bin's 14 code registers from the pair registers (4,096 values, a
third of them around a total of 16,384). Synthesis had folded the condition
into the code logic, and a net low on a clip, with 3 to 6 loads, exists in
every bin:

.. code-block:: text

   clip_taps: bin 0: _03010_, low on a clip, 5 loads (89 nets in the cone)
   clip_taps: bin 1: _03089_, low on a clip, 6 loads (96 nets in the cone)
   ...
   clip_taps: bin 7: _03540_, low on a clip, 4 loads (84 nets in the cone)

The stage's own report:

.. code-block:: text

   clip_eco: reset from net4278 (source _04914_), a register 36.90 um from the flop
   clip_eco: clock from leaf clknet_leaf_54_clock_south_band (7 clock pins, a register 13.32 um from the flop)
   clip_eco: 27 spares used
   clip_eco: 69 nets routed again, their wire 1814.6 um before and 14470.7 um after
   clip_eco: 209894 cells, none added, removed, resized or moved
   clip_eco: no antenna violation by the open tool's check

The new flop found a south-band leaf of the ungated core clock with 7 clock
pins, so no spare leaf driver was needed. Its reset net is a branch of the
core reset tree (source ``_04914_``, the reset synchronizer's bypass mux).

.. list-table:: Spares used, by cluster
   :header-rows: 1

   * - cluster
     - place (um)
     - cells
     - job
   * - 01
     - 364, 240
     - 2 ``nand2``, 1 ``nor2``
     - address decode
   * - 02
     - 612, 240
     - 1 ``nand2``, 2 ``nor2``
     - address decode
   * - 03
     - 860, 240
     - ``inv_1``, ``mux2``, 1 ``nand2``, 2 ``nor2``
     - address decode, STATUS read and write, read mux
   * - 05
     - 1,355, 240
     - 2 ``nand2``
     - bins 0 to 1 and 4 to 5
   * - 06
     - 1,603, 240
     - ``a22oi``, ``dfrbpq_1``, ``inv_1``, 1 ``nand2``, 2 ``nor2``
     - the OR of the bins, the flop and its data
   * - 07
     - 1,851, 240
     - 2 ``nand2``
     - bins 2 to 3 and 6 to 7
   * - 15
     - 798, 1,964
     - ``buf_8``, ``inv_1``, 1 ``nand2``, 2 ``nor2``
     - ``top_read``, ``top_write`` and the driver of one
   * - 16
     - 1,120, 1,964
     - ``buf_8``
     - the driver of the other

The 69 nets are the 27 new ones, the 23 existing nets that gained or lost
a load (clip taps, register outputs or their buffered copies, the reset and
clock leaf, the old data net of ``read_data[3]``) and the 19 tie nets that
the used spares left. Their wire grew by 12.66 mm, most of it in
the two nets that cross from the north band to the south through the
channel beside ``u_part0`` and in the clip taps. The router also moved the
wiring of one untouched neighbour (``net7126``), so the sign-off command's
frozen check counts 70 rerouted nets. The top's wire grew from 1,931,038 to
1,943,678 um (sign-off ``routing`` figures).

Checks of the change
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result
   * - changed netlist against the patched RTL
     - ``make equiv-eco1``
     - ``EQUIVALENT``, registers paired by function (the spare flop keeps
       its name); the self-test with the flop's data inverted gives
       ``NOT-EQUIVALENT``
   * - sign-off ``equiv``, ``rtl``, ``structure``, ``crossings``
     - ``signoff run signoff/paola_lwr_eco1.toml --only logic,timing``
     - all pass
   * - frozen against release 1.1's DEF
     - same run, and ``make layout-checks-paola_lwr_eco1``
     - placement, base layers, pins, outline, TopVia2 and TopMetal2: 0
       changes; cells added, removed, resized, moved 0; nets rerouted 70
   * - base layers of the two GDS files
     - ``make check-base-layers-eco1``
     - ``PASS the 14 kept layers with shapes are the same in both files``;
       shapes changed on Metal1 to TopMetal1 and their vias only
   * - router markers
     - ``make check-eco1-route``
     - none
   * - spares
     - ``make check-spares-eco1``
     - 27 used spares connected, the other 456 tied and open; the self-test
       with an unused spare listed as used fails
   * - scan shift and reset from X of the changed netlist
     - ``make netlist-sim-eco1``
     - ``SCAN PASS: 20 chains, 23315 bits compared``; ``RESET X PASS``

After the change 15 of the 23 clusters are whole. Measured to whole unused
clusters only, the farthest cell lies 593.1 um away and 6,309 cells lie
beyond 250 um. The eight used clusters still hold 10 to 15 of their 16
logic spares each (``make check-spares-eco1``).

Timing of the new paths
-----------------------

Flat timing of both levels (``make eco1-paths``, which sources
``scripts/eco1_paths.tcl`` in the sessions of ``scripts/flat_timing.tcl``),
slack in ns:

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow
     - hold, fast
   * - pair registers through the clip condition to the new flop
     - +0.434
     - +0.581
   * - ``pair_valid`` to the new flop
     - +4.993
     - +0.328
   * - address registers through the decode to the new flop
     - +2.474
     - +0.805
   * - north band (``top_pending``, ``top_select``, ``cfg_write``) to the
       new flop
     - +1.991
     - +0.966
   * - the new flop to itself
     - +4.978
     - +0.386
   * - the new flop to ``read_data[3]``
     - +4.764
     - +0.317
   * - north band to ``read_data[3]`` (the read decode)
     - +2.292
     - +0.683
   * - every path into ``read_data[3]``
     - +1.171
     - +0.317

The clip condition ends the bins' adder, so the path into the new flop is
the top's worst setup path of release 1.2, as flat timing and the sign-off
command both find. A first placement put the flop between the bins and
``read_data[3]`` (cluster 04) and took the flop's data gates from the
nearest free ``nand2`` cells 500 um away; that path missed setup by
0.93 ns in the stage's own timing. The flop now takes the cluster nearest
to the bins' clip nets, and its data goes through an ``a22oi`` and an
``inv_1`` of the same cluster.

The bins' old paths through their clip nets into the code registers, worst
slack in ns:

.. list-table::
   :header-rows: 1

   * - bin
     - setup slow, 1.1
     - setup slow, 1.2
     - hold fast, 1.1
     - hold fast, 1.2
   * - 0
     - 1.462
     - 1.232
     - 0.368
     - 0.444
   * - 1
     - 1.575
     - 1.528
     - 0.354
     - 0.369
   * - 2
     - 1.347
     - 1.231
     - 0.367
     - 0.407
   * - 3
     - 1.460
     - 1.432
     - 0.394
     - 0.405
   * - 4
     - 1.607
     - 1.456
     - 0.328
     - 0.381
   * - 5
     - 1.614
     - 1.494
     - 0.393
     - 0.436
   * - 6
     - 1.631
     - 1.543
     - 0.378
     - 0.409
   * - 7
     - 1.720
     - 1.576
     - 0.397
     - 0.445

The extra load of the taps costs the code registers 0.05 to 0.23 ns of
their setup slack at the slow corner, and the wire adds to their hold
slack at the fast corner.

Targets before and after
------------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.1
     - release 1.2
     - source
   * - setup, flat, slow, func
     - >= 0
     - +0.565 ns
     - +0.434 ns
     - ``make measure``, ``make measure-eco1``
   * - hold, flat, fast, func / shift
     - >= 0
     - +0.077 / +0.049 ns
     - +0.077 / +0.049 ns
     - same
   * - sign-off setup / hold (top, views of the partition)
     - >= 0
     - +0.565 / +0.047 ns
     - +0.284 / +0.047 ns
     - ``signoff run ... --only logic,timing``
   * - insertion
     - 5.1 ns
     - 2.354 ns
     - 2.354 ns, the new flop at 2.159 ns
     - ``make measure-clock``
   * - skew, slow / fast
     - 0.7 ns
     - 0.603 / 0.297 ns
     - 0.603 / 0.298 ns
     - same
   * - SRAM clock pins against the register mean
     - -0.55 to -0.30 ns
     - -0.509 to -0.382 ns
     - -0.509 to -0.382 ns
     - same
   * - hold buffers
     - under 2%
     - 1.91%
     - 1.91%
     - ``make measure-hold-area``
   * - static IR, top
     - 1.0%
     - 0.068%
     - 0.068%
     - sign-off ``ir``
   * - grid current density
     - 1.0 of the LEF limit
     - 0.17 (Metal1)
     - 0.17 (Metal1)
     - ``make check-current-density-eco1``
   * - TopMetal2 spacing
     - no violation
     - none
     - none
     - ``make check-tm2-eco1``
   * - antenna, stricter deck, top GDS with the partitions
     - no violation
     - none
     - none
     - ``make check-antenna-strict-eco1``
   * - router DRC
     - 0
     - 0
     - 0
     - ``make check-eco1-route``, sign-off ``routing``

The sign-off command times the top with the partition's Liberty views and
the maximum RC corner (1.12 times the extracted capacitance), which makes
the long new nets slower than flat timing with the extracted values does;
both find the same worst path.

Testbench
---------

The patch gives the reference model the bit (exact four-way sums, the clip
rule, the edge at which each word's codes form, set winning at the edge of
a write) and the bench a run ``+test=clip``; every STATUS read of every run
now checks bit 3 against the model. The run times reads and writes to
chosen core edges with the interface's timing, holding back a tile's last
beat so that a ring edge samples byte 4 at the right moment. A read at the
clip edge gave 0 and one edge later 1, and writes one edge before, at and
one edge after the last clipped code left the bit 1, 1 and 0. From a tile's
last beat to ``dac_shot_ready`` took 539 or 540 edges, with the clock phase
at which the last beat lands; the interface gives no figure for it, so the
run measures it.

Hand-made faults of the patched RTL, each in a scratch copy, all caught by
run ``clip`` alone (the other seven runs pass on every one):

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - never set
     - the read after the 16,384 shot
   * - set at 16,383
     - the 16,383 shot
   * - a write does not clear it
     - the read in the frame after a write
   * - a write wins over a clip at the same edge
     - the write aimed at the clip edge
   * - the core reset does not clear it
     - the first read after a core reset
   * - bit 3 read as 0
     - the read after the 16,384 shot
   * - a STATUS write clears TILES_RENDERED
     - the counter read after the write
   * - a STATUS write changes CONTROL.ENABLE
     - the CONTROL read after the write
   * - one bin of a word left out
     - the shot with 16,384 on that bin
   * - the bit set one edge late
     - the read aimed one edge after the clip edge

The sign-off command's mutants of the patched RTL left the four survivors of
release 1.1 (``runs/mutants.rst``) and none in the new logic. The eight
runs took 23.5 s together in the sign-off command's simulator, against
20.0 s before. Not tested: an access whose byte 4 comes within 1 ns before a
core edge (the interface's fourth-or-fifth-edge case), a ring reset that
cuts a STATUS write after byte 4, and a core reset in the middle of a
clipping drain.

Scan
----

The new flop is not on a chain and is clocked in every shift cycle, so its
state at capture is unknown, and a single-capture scan test observes none of
the stuck-at faults of the 27 spares' logic ahead of the flop, of the STATUS
read select and of the mux on ``read_data[3]``. Release 1.2's patterns must
mask ``read_data[3]`` where the STATUS read can be selected
(specification, "Release 1.2: the CLIPPED status bit"). The chains
themselves are unchanged, as the shift simulation shows.

By count, the 27 cells have 80 pins (10 ``nand2``, 9 ``nor2``, 3
``inv_1``, 2 ``buf_8``, an ``a22oi``, a ``mux2`` and the flop), so 160
single stuck-at faults on their pins. With ``read_data[3]`` masked wherever
the STATUS read can be selected, a single-capture test can observe only the
mux's input 1 and output with the select at 0, 4 faults; the other 156 are
not reached. This count is by reasoning from the netlist; no fault
simulation or pattern generation was run.

Not run here
------------

The whole sign-off run of ``paola_lwr-eco1`` and the clean ``make signoff``
are recorded in ``runs/release_1_2.rst``. No test patterns were generated.
The rehearsal of ``runs/metal_trial.rst`` (no functional change) left CI
with this change; ``make metal-trial-LEVEL`` still runs it by hand.
