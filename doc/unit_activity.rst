Unit activity on the workload
=============================

A shot of PAOLA-LWR passes through the units of the block one after the
other, so each unit works for only part of a shot. Clock gates pay off where
a unit's registers have nothing to do, and this page gives how long that is
for each unit in the testbench's workload run. The counts come from a monitor
in the lockstep testbench (``tests/lockstep/unit_activity.sv``), which reads
the state of the current RTL by hierarchical names. They count valid bits and
state registers only, so they are the same for release 2.0 and for every
gated RTL that passes the lockstep compare.

States
------

Each cycle of ``core_clk`` is counted at the rising edge that ends it, from
the release of the core reset (``core_reset_n`` high) to the end of the run.
A unit is busy while a valid item is in its pipeline or its state machine is
not idle. It is draining while the partition sweeps its banks and sends the
drain beats, or while a top unit moves the rendered results on. A cycle that
is both counts as busy, and the column "both" below gives how many there
were. Every other cycle is idle.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - busy
     - draining
   * - intensity pipeline
     - ``u_partN.u_intensity``
     - a subsample in one of stages 2 to 12 (``valid``)
     - never
   * - kernel
     - ``u_partN.u_kernel``
     - a subsample at its input, whose coefficients the row register holds,
       or in its output register (``in_valid`` or ``out_valid``)
     - never
   * - steering
     - ``u_partN.u_steering``
     - the kernel's output valid, because the steering is combinational
     - never
   * - bank k read-modify-write
     - ``u_partN.g_bank[k].u_bank``
     - a request in its issue, access, update or write stage
     - the sweep reads or clears one of its words (``sweep_read`` or
       ``sweep_write``)
   * - drain
     - ``u_partN.u_drain``
     - never, because all its work is the sweep
     - the sweep from its start to the last clear, a read in flight or a
       drain beat, the clear after reset included
   * - tables
     - ``u_partN.u_tables``
     - a configuration access sampled or answered (``access_valid`` or
       ``cfg_rvalid``)
     - never
   * - tile writer
     - ``u_tile_writer``
     - a beat accepted or waiting in a hold register, or a render read of
       the tile buffers (``read_enable``)
     - never
   * - shot queue
     - ``u_shot_queue``
     - render reads and their words on the way to the partitions, or the
       hold-off count after a drain start
     - a drain waiting to start or starting (``drain_pending`` or
       ``drain_start``)
   * - drain and sum
     - ``u_drain_sum``
     - never
     - a drain beat in its capture, pair, code or write stage
   * - playback
     - ``u_playback``
     - a trigger in its two-stage pipeline or an engine active
     - never
   * - register file
     - ``u_register_file``
     - a ring request seen, an access under way or the acknowledge high
     - never
   * - ring node
     - ``u_ring_node``
     - a byte passing through, a request or the acknowledge seen
     - never

The ring node runs on ``ring_clk`` but is sampled at the edges of
``core_clk`` like the others, so its figures are a share of time.

Results
-------

The workload run (``+test=workload``, seed 1, ``core_clk`` at 6.0 ns) loads
the tables over the ring, then feeds 40 tiles at the full rate and triggers
each shot as soon as it is ready. A shot then takes 516 cycles from trigger
to trigger. The figures per shot are the mean over the 39 whole
trigger-to-trigger windows. The whole run covers the 47,214 cycles after
reset, which include the table loading before the first trigger and the
playback of the last shots.

.. list-table::
   :header-rows: 1

   * - unit
     - busy per shot
     - draining per shot
     - idle per shot
     - both per shot
     - busy in run
     - draining in run
     - idle in run
   * - intensity pipeline
     - 265.6
     - 0
     - 250.4
     - 0
     - 10,640
     - 0
     - 36,574
   * - kernel
     - 256.8
     - 0
     - 259.2
     - 0
     - 10,280
     - 0
     - 36,934
   * - steering
     - 255.8
     - 0
     - 260.2
     - 0
     - 10,240
     - 0
     - 36,974
   * - bank 0, 1, 2 and 3 (each)
     - 258.9
     - 256.0
     - 1.1
     - 1.0
     - 10,360
     - 10,496
     - 26,358
   * - drain
     - 0
     - 260.0
     - 256.0
     - 0
     - 0
     - 10,657
     - 36,557
   * - tables
     - 0
     - 0
     - 516.0
     - 0
     - 416
     - 0
     - 46,798
   * - tile writer
     - 501.5
     - 0
     - 14.5
     - 0
     - 20,609
     - 0
     - 26,605
   * - shot queue
     - 497.4
     - 17.0
     - 1.6
     - 3.0
     - 19,920
     - 680
     - 26,614
   * - drain and sum
     - 0
     - 259.0
     - 257.0
     - 0
     - 0
     - 10,360
     - 36,854
   * - playback
     - 516.0
     - 0
     - 0
     - 0
     - 20,647
     - 0
     - 26,567
   * - register file
     - 0
     - 0
     - 516.0
     - 0
     - 5,538
     - 0
     - 41,676
   * - ring node
     - 0
     - 0
     - 516.0
     - 0
     - 24,898
     - 0
     - 22,316

The partition rows are those of ``u_part0``. The other three partitions
give the same figures, except that banks 0 and 1 of ``u_part3`` are busy for
one cycle less over the run (258.8 per shot).

The front of each partition (intensity pipeline, kernel and steering) works
for the 256 subsamples of a tile and the fill of its pipeline, about half of
each shot. The banks are idle for about one cycle a shot, because the render
and the sweep follow each other with no gap. In the one cycle a shot counted
as both, the last write of a tile and the first read of its sweep share the
cycle. At the top, the playback is busy for the whole shot, because the tail
of one shot overlaps the head of the next, and the shot queue is idle for
less than two cycles a shot. The tables, the register file and the ring node do nothing during the
shots, and their activity over the run is the table loading.

The busy cycles vary from one window to the next while the feed starts and
ends. The first windows have fewer busy cycles in the partitions (249 to 266
for the intensity pipeline), and the last windows, after the feed has ended,
have few in the tile writer (117 to 516).

Running it
----------

``make unit-activity`` runs the lockstep workload run (``make
lockstep-workload``), prints the table above for every unit and writes it to
``build/lockstep/unit_activity.csv``. The CSV has one row a unit with the
per-shot means of busy, draining, idle and both cycles, the least and most
busy cycles of a window, and the counts over the run. The target fails when
the run has no whole trigger-to-trigger window or a probe is unknown after
reset, and ``make lockstep-selftest`` shows that failure on a run that ends
before its first clock edge.

The figures above come from ``make unit-activity`` on the RTL with the
partition's clock gates (commit 6ee869d and its working tree), in a run whose
lockstep compare found no difference from release 2.0. The same monitor,
pointed at the release 2.0 copy in a one-off run, gave the same counts for
every unit.
