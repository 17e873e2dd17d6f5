Interface timing figures on release 2.1's RTL
=============================================

Release 2.1 was read at its ports against the interface document and the
integration notes. The RTL did what the requirements need, but the interface
document was silent or wrong in fourteen places: the ring reset had no quiet
time for ``ring_in_valid``, the worked intensity example was four codes off,
and the trigger outcome, STATUS, the counters, the five-byte frame, table
address 0x3FF and several latencies were missing or said two things. We
corrected the documents only. No RTL, constraint, testbench or layout
changed.

Every cycle figure that went into the documents was measured on the RTL with
a probe bench, ``tests/interface_timing`` (``make interface-timing``, about
4 s). It prints what it measured and fails only when a figure could not be
measured; it does not compare against the document. The partition tables are
loaded over the ring, and register reads that decide a figure are real ring
accesses placed on the edge in question. The worked example was recomputed
from the step table with the seed formula of the interface document.

Ring reset
----------

With ``ring_node_id`` = 5 and a 14-byte frame to node 3 whose bytes 2 to 6
are 0x58, 0x00, 0x01, 0x00, 0x01, the probe gave (``-`` not passed, ``=``
passed unchanged, ``x`` changed):

.. list-table::
   :header-rows: 1

   * - byte 0 sampled at ring edge
     - bytes out
     - CONTROL.ENABLE after the frame
   * - 2
     - ``--===========x`` (byte 13 0xAD to 0x00)
     - 1, written by a frame for node 3
   * - 3
     - ``-=============``
     - 0 (byte 1 taken as a header for node 0)
   * - 4, 5
     - ``==============``
     - 0

The node's registers leave reset at ring edge 4 at every release phase tried
(0.3, 10, 25 and 40 ns before edge 1). The three-flop synchronizer can take
one edge more when the release falls in its resolving window, which RTL
simulation cannot show, so the document asks for ``ring_in_valid`` low at the
first four edges.

Measured figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - document before
     - measured, now in the document
   * - beat taken after the write that clears ENABLE at edge E
     - none (``scene_ready`` low while ENABLE is 0)
     - one, at E + 1
   * - closing beat to the shot complete, idle core
     - not given
     - 539 edges (write slot phase 0) or 540 (phase 1), six feeds
   * - trigger sampled where ``dac_shot_ready`` rises
     - open (the shot is complete)
     - underrun, the shot is dropped; at the next edge it plays
   * - first trigger taken after ``core_rst_n`` rises
     - "ignored while in reset"
     - edge 4 at all five release phases
   * - five-byte frame with a write
     - both "no effect" and "carried out"
     - carried out; four bytes have no effect
   * - STATUS.SHOT_READY read at edge E
     - not given
     - the value before E, on a rise and on a fall
   * - STATUS.PLAYING, trigger at edge n
     - not given
     - n + 10 to n + 522 for lanes 0 to 3
   * - STATUS.CLEARING after ``core_rst_n`` rises
     - "256 cycles and a few more"
     - 1 up to edge 262, 0 from edge 263, five phases
   * - counting edges
     - not given
     - TILES_RENDERED at the shot's completion, TILE_ERRORS at C + 1,
       UNDERRUNS and OVERRUNS at n + 2
   * - clearing write at the counting edge
     - counter cleared
     - cleared, count lost, all four counters
   * - table address 0x3FF of partition p
     - "other addresses read 0"
     - reads p, a write of 0x5A5A changes nothing
   * - trigger while a good shot drains and an all-zero shot waits behind it
     - "the oldest complete shot is played"
     - underrun; the good shot is dropped on completion and the all-zero
       shot plays at the next trigger, never ahead of the good one
   * - worked example, weight, reflectance and cosine 255, R = 0
     - I = 41,451
     - I = 41,447 (P2 64,770, M 51,200, e 10, Y0 20,764, T 32,443,
       U 33,093, Y1 20,969)

A few lines of the probe's output::

    3    closing beat to dac_shot_ready rise, values seen            539 540
    4    trigger sampled at S (S = rise edge with no trigger)       drain done at C+539, dac_shot_ready before/after the trigger edge 0/0, rises never, marker none, UNDERRUNS 1, TILES_RENDERED 1
    8    ring read of STATUS at n+522 (last edge), lane 2           PLAYING 1, trace 1
    8    ring read of STATUS at n+523 (after last edge), lane 3     PLAYING 0, trace 0
    10   clear of 0005 carried out at its counting edge: before, after, read 2, 0, 0
    PROBE COMPLETE

Not checked
-----------

The "one edge later as the synchronizer resolves" cases (ring node, triggers,
CLEARING) rest on the three-flop synchronizers and were not simulated,
because RTL simulation has no metastability. The latency of 539 or 540 edges
was measured only from an idle core after reset. The CLEARING edges were
confirmed by ring reads at one release phase and traced at the other four.
The gate-level netlists were not run with the probe.
