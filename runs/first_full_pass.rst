First full pass: scan, clock trees, routing and GDS at both levels
==================================================================

Both levels now go from the synthesized netlist to GDS with the stages
``stitch``, ``cts``, ``route`` and ``finish`` after placement, and the top
reads the routed partition's abstract and its three timing views. The layout
of this record is that of ``make layout`` on the commit that adds this file.
The partition takes about 3 minutes from netlist to GDS at 8 threads, and the
top about 4.

What each run taught
--------------------

The first routed partition passed sign-off's slack group only at its ports:
setup missed by 1.18 ns from ``tile_valid`` and recovery by 1.14 ns from
``core_rst_n``. The flow had read its SDC before the tree was built, so the
port budgets counted from a clock pin with no latency, 1.6 ns earlier than
sign-off's mean arrival. The stages after the tree now read the SDC with the
tree marked as built, and time the fast corner too. Sign-off also asked for a
buffer on every port, which the stitching stage now adds.

With the port buffers, global route overflowed where about 350 nets enter
the drain band from the west corridor (``GRT-1285: 348 nets must cross ...
205 tracks``). The drain band was made 42 um taller and the south pins spread
over the whole edge.

The top's first routed run showed ``min_period`` of 6.751 ns at each
partition pin. The view had been written from a database that carried the
flow's sign-off aim, whose 1.15 share on data went into every arc (the SRAM
read took 6.41 ns in the view and 5.57 ns in sign-off). The view session now
turns the aim off, and the flow aims with a share of 1.03 and port budgets as
fixed times.

Flat timing then showed the partitions' registers 0.5 ns after the top's
(skew 1.43 ns): the tree builder balanced the partitions by their views'
``max_clock_tree_path``, which ends at the clock gates. The top now builds a
trunk for the partition pins by hand and delays its own tree by a buffer
chain (``flow/paola_lwr/partition_clock.tcl``). The means of the two levels
now lie within 8 ps. Repairs had also removed the hand-placed clock buffers
(``Removed 1532 buffers``), which are now dont_touch once wired.

Hold buffers took 2.82% of the cell area. Most of the top's sat on drain bits
that met hold by 0.1 ns once routed, padded on placement estimates. Hold is
now repaired before routing only where it misses by over 0.05 ns, and to the
0.05 ns margin on the routed layout. A try with the SRAM clocks 0.25 ns ahead
instead of 0.40 brought skew to 0.765 ns but hold buffers back to 2.39%, so
the plan's 0.40 ns stays and the skew miss is listed.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed
     - this record
   * - top skew, flat, slow corner
     - 1.430 ns
     - 0.868 ns
   * - partition register mean less top register mean
     - 0.51 to 0.63 ns
     - -0.004 to 0.008 ns
   * - hold-buffer area, share of all cells
     - 2.66%
     - 1.65%
   * - flat setup / hold, func, slow / fast
     - 0.120 / 0.020 ns
     - 0.573 / 0.059 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS (ns)
     - hold (ns)
     - cells
     - cell area (um2)
     - router markers
   * - render_part
     - cts
     - 0.083
     - -0.046
     - 29,213
     - 493,052
     -
   * - render_part
     - finish
     - 0.249
     - 0.051
     - 29,760
     - 502,264
     - 0
   * - paola_lwr
     - cts
     - 0.116
     - -0.026
     - 14,618
     - 264,886
     -
   * - paola_lwr
     - finish
     - 0.246
     - 0.051
     - 15,980
     - 282,357
     - 0

These are the flow's own figures at the slow and fast corners under its
sign-off aim, from ``build/LEVEL/layout/reports/STAGE_summary.txt`` (cells
without fillers).

``signoff run signoff/render_part.toml`` on this layout:

::

    PASS  structure    7 of 7 items passed, 21 s
    PASS  crossings    3 of 3 items passed, 44 s
    PASS  slack        42 of 42 items passed, 97 s
    PASS  routing      6 of 6 items passed, 308 s
    PASS  lvs          10 of 10 items passed, 395 s
    PASS  drc          3 of 3 items passed, 950 s
    figures: ... power_mw=38.487 period_ns=6.666 setup_slack_ns=0.56624 hold_slack_ns=0.066322
    SIGNOFF PASS render_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

``signoff run signoff/paola_lwr.toml`` on this layout, after its first run
had failed only on the ring-core crossings, now listed:

::

    PASS  crossings    7 of 7 items passed, 27 s
    PASS  slack        48 of 48 items passed, 89 s
    PASS  routing      6 of 6 items passed, 265 s
    PASS  lvs          11 of 11 items passed, 511 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 4545 s
    figures: ... power_mw=172.7 period_ns=6.666 setup_slack_ns=0.56708 hold_slack_ns=0.043164
    SIGNOFF PASS paola_lwr: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own measurements (``make measure``), flat over both levels:

::

    func slow setup_wns 0.573 hold_wns 0.153 crossing_setup 0.706 crossing_hold 0.628 PASS
    func fast setup_wns 2.436 hold_wns 0.059 crossing_setup 3.084 crossing_hold 0.210 PASS
    shift slow setup_wns 24.362 hold_wns 0.153 crossing_setup 24.362 crossing_hold 0.628 PASS
    shift fast setup_wns 27.518 hold_wns 0.050 crossing_setup 27.518 crossing_hold 0.210 PASS
    func_slow core_clk insertion 2.461 skew 0.868 register_mean 2.133 sram_offset -0.343
    hold_area 37913.7 cell_area 2291413.0 share 0.0165 limit 0.02 buffers 3190 PASS
    render_part utilization 0.6708 limits 0.60 0.70 PASS
    paola_lwr utilization 0.3975 limits 0.0 0.70 PASS

The scan shift simulation passes on all 4 partition chains and all 20 chains
of the subsystem, the reset simulation from X passes at both levels, and the
final netlists of both levels are proved equal to the RTL with scan held off.

What failed or went unchecked
-----------------------------

- Skew is 0.868 ns against 0.7 ns. The top's registers spread 0.49 ns (the
  latest, ``u_playback.dac_data``, 0.33 ns after the mean) and one top SRAM
  arrives 0.54 ns early. It stands in ``signoff/pending``.
- The partition trunk is its own tree, so the top's tile-read registers do
  not share a branch with their partition's clock pin, as the plan wanted.
- No antenna diodes stand at the partitions' edges at the top. Sign-off's
  antenna check reads the partition's abstract, which has no antenna values.
  The kit's deck with the diode credit for drivers taken out
  (``make check-antenna-strict-paola_lwr``, 14 minutes) finds no violation in
  the top's GDS with the partitions merged in.
- The top's IR run gives the four partitions no power of their own, so the
  top's drop and its current densities leave out the partitions' current.
- In the partition, global route ends with congestion (``GRT-0115``; after
  the routed repair, ``GRT-9014: 45 gcell edges have more wires than free
  tracks``), at the west corridor. The detailed route was started anyway and
  closes with no marker, and sign-off's routing check passes. The corridor
  stays the partition's tightest place.
