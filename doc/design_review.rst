PAOLA-LWR design review
=======================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who reported only faults that they could show
with a failing case. A second reading of the plan later added three cases
(R2-1 to R2-3), a reading of the first full layout added seven (F-1 to
F-7), a reading of release 1.0 three more (F-8 to F-10), and a comparison
of releases 1.0 and 1.1 one more (F-11). The table keeps each finding with the fix and the test or run
that covers it. Bench runs are named by their ``+test`` plusarg
(``tb/paola_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A flat wall at range 400.3 puts every subsample on words 198 to 201.
       Subsample i reads at edge e and writes at e+3, so from the fourth
       subsample on each bank reads and writes one address on one edge, 253
       times a tile. The macro has no conflict handling, and its behavioural
       model hides the fault.
     - serious
     - The read is not issued when its address equals that of the write
       landing on the same edge (decided a cycle early); the forwarded value
       serves.
     - Assertion in ``render_bank`` on every same-edge, same-address access,
       active in every bench run; run ``model`` (flat wall at 400.3 bins) and
       run ``arith`` (same-word hits one to four subsamples apart in every
       bank, saturation, clipping, the hand-over after the last clear).
   * - DR-2
     - A core reset at render cycle 100 leaves 100 subsamples in the banks,
       and the first shot after reset includes them. After power-up the
       array is random, and in scan shift the enables follow scan data.
     - serious
     - On leaving core reset each partition writes zero to all 256 words of
       its four banks, with ``busy`` high, before any render.
     - Run ``reset`` (first shot after power-up, after a mid-render and a
       mid-drain reset).
   * - DR-3
     - With the extra reset register after the ``test_mode`` bypass, it
       becomes a scan flop; in shift every 0 through it resets the partitions
       and chains 0 to 15 unload zeros.
     - serious
     - The retiming flop is part of the reset synchronizer wrapper, cleared
       by ``core_rst_n``, with the bypass mux after it; the partition's reset
       tree is driven directly by its ``core_rst_n``.
     - ``paola_reset_sync``; the scan shift simulation through all 24
       chains of the routed netlists (``make scan-shift``), which loses no
       bit, and the reset simulation from X (``make reset-x``).
   * - DR-4
     - With ``core_rst_n`` low for 10 us while the ring runs, a write frame
       raises a request that nobody acknowledges, and it executes after the
       reset. A read returns stale data with no way to say so.
     - serious
     - The core reset is synchronized into the ring domain and stops new
       requests; each response carries a status (DONE, REFUSED, BUSY); the
       read offset is sized for the longest round trip.
     - Runs ``ring`` and ``reset`` (ring reads and writes during a core
       reset, then the first access after it ends).
   * - DR-5
     - A core reset at beat 200 shifts the framing: host beats 201 to 511
       become the writer's beats 0 to 310, and every later tile spans two
       host tiles.
     - serious
     - A tile half is committed only when ``scene_last`` comes with beat
       511; otherwise the slot is lost and counted, and the writer resumes at
       beat 0 after the next ``scene_last``.
     - Run ``feed`` (early and missing ``scene_last``, core resets at
       several beat positions, each followed by two tiles checked against the
       model).
   * - DR-6
     - With a latency of up to 10 cycles, bin b leaves 4L + b samples after
       the trigger. Walls at 12 m and 24 m were scaled by 49 instead of 4,
       and a wall at 10.0 m divided by zero.
     - serious
     - The latency is exactly 10 cycles, range is the waveform bin, and the
       reciprocal is taken of (range + 40 bins) squared.
     - Run ``model`` (walls at 10 m, 12 m and 24 m in the model, ratio 4,
       then the same walls through the design).
   * - DR-7
     - With a shot period of 516 to 524 cycles and shots that play for up
       to 522 cycles after the trigger, triggering each shot on completion
       lands the next trigger during playback, so an overrun rule that drops
       or cuts the shot doubles the period or truncates waveforms.
     - serious
     - An overrun is a trigger less than 2,048 samples after the previous
       one; otherwise the next shot starts on time while the previous one
       finishes.
     - Run ``trigger`` (2,047 and 2,048 samples apart, every lane); run
       ``workload`` with no overrun counted.
   * - DR-8
     - A bench that polls status over the 20 MHz ring sees completion up to
       75 core cycles late, so a 524-cycle design reads about 599 cycles per
       shot.
     - minor
     - ``dac_shot_ready`` shows a complete shot waiting; the workload
       triggers on it.
     - Run ``workload`` (``FIGURE cycles_per_shot``).
   * - DR-9
     - Two 784.5 um buffers abreast in an 840 um spine fit only one per row,
       and 390 to 460 north-south nets had about 440 tracks in two 28 um
       strips.
     - serious
     - Four partition columns with a north band (tile buffers, each above its
       partition) and a south band (sum, playback and its buffers); only the
       scene and DAC buses cross a macro row, each through a gap.
     - The first floorplan and placement of both levels, with the net counts
       through each gap and the congestion (runs/).
   * - DR-10
     - The plan quoted the address hold (0.85 ns slow, 0.34 ns fast), but
       DIN needs 1.03 and 0.41 ns; each DIN bit still needs about 0.44 ns of
       delay at the slow corner, about 21,400 um2 for 1,344 inputs.
     - serious
     - The clock plan quotes DIN, books 0.9% of the 2% hold-buffer target for
       SRAM inputs, hangs the tile-read registers on their partition's
       branch, and gives partition outputs a minimum budget.
     - The clock plan (``doc/clock_plan.rst``); ``make measure-hold-area`` on
       the release layout (commit ``a77790e``): 1.84% of the cell area
       (1.65% on the first full pass). The tile-read registers do not share
       a branch with their partition (F-7).
   * - DR-11
     - With mirrored partitions, banks appear as MY or R180 in the flat
       layout and break the R0-or-MX rule.
     - minor
     - Resolved by DR-9: every partition stands in R0.
     - The floorplan check (``scripts/check_floorplan.tcl``) in CI.
   * - DR-12
     - The first outline left 0.72 mm2 of cell room in a partition, which at
       66% holds 28,000 cells only below about 3,700 flops.
     - minor
     - The partition area is derived from a flop count and Liberty areas,
       and the outline is fixed at RTL freeze within 7 mm2.
     - The first synthesis's flop count and area (runs/synthesis.rst), the
       placed utilization of each level, and the routed utilization
       (``make measure-utilization``: render_part 67.1%).
   * - R2-1
     - Both copies of the block on the chip decode the same ring frames: a
       write of channel 0's tables changes channel 1's, and on a read both
       nodes write the same bytes.
     - serious
     - A static ``ring_node_id`` input, tied differently on each copy, is
       compared with the frame header's node number.
     - ``tests/ring_pair`` (two copies on one ring); run ``ring`` (frames
       for another node pass unchanged).
   * - R2-2
     - A lost tile or an unserved trigger pairs every later waveform with the
       wrong trigger, because playback always sends the oldest complete shot.
     - serious
     - Pairing by order: every closed tile slot becomes a shot (lost slots
       play as all-zero shots) and every trigger consumes one shot, played
       or dropped.
     - Runs ``feed`` and ``trigger`` (lost slots, underruns and overruns
       followed by checked shots at their own triggers).
   * - R2-3
     - A ring reset while the core samples a request clears the address and
       data registers bit by bit, so the core can write a mixed value to a
       mixed address; a core reset can clear read data while the ring
       captures it.
     - serious
     - The crossing's address, write-data and read-data registers have no
       reset and change only while the other side cannot be sampling them;
       the reset minimum lengths include that time.
     - Run ``reset`` (each reset in each cycle of a ring transfer).
   * - F-1
     - The top's IR run gives the four partitions no power, so its drop and
       its current densities leave out most of the subsystem's current,
       which flows through the top's TopMetal2 straps into the partitions'
       supply pins.
     - serious
     - The sign-off command now counts each hardened partition at the power
       of its own whole run. The views carry no power of their own, since
       with it the top counted each partition twice (run record
       ``runs/ir.rst``).
     - Run record ``runs/ir.rst``: the top's sign-off groups ``power`` and
       ``ir`` with the partitions' current, ``make check-ir-sum`` and
       ``make check-current-density-paola_lwr``.
   * - F-2
     - The deliverable lists ECO scripts, and the flow had none.
     - serious
     - A scripted ECO stage on the routed database of each level, between
       route and finish, in ``make layout`` and ``make signoff``.
     - Run record ``runs/eco.rst``, with a run at a hold margin of 0.15 ns
       that gives the stage real misses to repair.
   * - F-3
     - Skew across both levels was 0.868 ns against 0.7 ns.
     - moderate
     - Latency taken from the partition's views, a subtree per band with a
       chain to the partitions' mean, and the chains and SRAM clock taps set
       again on the routed layout.
     - Run record ``runs/clock_skew.rst`` (``make measure-clock``).
   * - F-4
     - The die was 1.59:1 on the placement outline, against a fixed 1.5:1
       outline.
     - moderate
     - The outline stated at RTL freeze is built: 3,230.40 x 2,153.60 um,
       partitions 785.28 x 1,549.80 um.
     - Run record ``runs/outline_freeze.rst``; the locked goal on the die
       area in the top's sign-off run.
   * - F-5
     - The partition's west corridor ended global route with 45 gcell edges
       over their free tracks.
     - moderate
     - Port buffers are placed in the region that their port faces, so the
       south ports' buffers no longer sit outside the drain band.
     - Run record ``runs/corridor.rst``, with the congestion pictures before
       and after.
   * - F-6
     - The fast corner reads the SRAMs' Liberty at -55 C against the cells'
       -40 C.
     - minor
     - None possible in the project: the kit ships no SRAM view at -40 C.
       Fast-corner figures are marked as estimates in the run records, the
       README and the hand-off folder's README.
     - The run records of the new outline and ``make handoff``.
   * - F-7
     - The top's tile-read registers do not share a clock branch with their
       partition, as the plan had it.
     - minor
     - The clock plan states the tree as built, and the hold of those paths
       is met by flat timing at the fast corner.
     - ``make flat-timing``, run ``func_fast`` on the layout of commit
       ``a77790e``: the worst tile-read path into a partition
       (``u_tile_writer.g_buffer[0].u_ram.read_data[11]`` to
       ``u_part0/word_data[11]``) meets hold by 0.284 ns, an estimate since
       the fast corner's SRAM view is at -55 C. The clock plan in
       ``doc/clock_plan.rst`` gives the arithmetic.
   * - F-8
     - The clock plan puts every SRAM clock 0.40 ns before the register mean,
       but on release 1.0 the clocks of ``u_playback.g_buffer[0]`` and
       ``g_buffer[3]`` arrive 0.16 and 0.09 ns before it.
     - moderate
     - The clock plan derives the window that the SRAMs' own timing allows,
       -0.55 to -0.30 ns, and ``make measure-clock`` fails any of the 40 SRAM
       clock pins outside it. The top's far SRAM buffers may take a band's
       chain stage as their tap, and weak tree buffers are left out of the
       top's tree and of the taps above a branch.
     - ``make measure-clock`` and its self-test (one pin moved past the late
       edge); on the layout of release 1.1 every SRAM clock lies between
       -0.509 and -0.382 ns (run record ``runs/spare_cells.rst``).
   * - F-9
     - The skew margin is 50 ps, and small flow changes moved the routed
       top's arrivals by up to 0.2 ns, with no record of each layout's
       margin.
     - moderate
     - ``runs/runs.csv`` has the columns ``skew_ns`` and
       ``sram_offset_worst_ns``, and ``make run-row`` writes the row of each
       rebuild from ``make measure``. The losses that the spare cells
       brought were fixed at their causes: a chain for the partition's front
       end, chain targets that no longer creep, no SRAM tap on a weak branch
       buffer, and no buf_1 or buf_2 in the top's tree.
     - ``make run-row`` and its self-test; the rows of release 1.1 and of
       the layouts before it in ``runs/runs.csv``; skew 0.603 ns on the
       layout of release 1.1 (run record ``runs/spare_cells.rst``).
   * - F-10
     - Run records, scripts and RTL comments said what a person did.
     - minor
     - They now state what was run, by which target, and what it showed.
     - A search of the repository for first-person accounts of work,
       before release 1.1.
   * - F-11
     - Between releases 1.0 and 1.1 the partition's worst static drop fell
       from 0.098% to 0.059% and the top's worst current density from 0.31
       to 0.17 of the limit, on the same grids and with 1.6% less power, and
       no record said why.
     - minor
     - None in the design. Both releases were measured the same way, both
       figures are right for their layout and far inside the limits. Each
       worst point lies behind a single short link in the IR analysis's
       model of a Metal1 rail, where a cell's pin meets the rail, and which
       cells stand there changed with the placement. The mean and the
       percentiles of the drop moved by under 10%, and the run record now
       gives them beside the worst.
     - The partition's ``power`` and ``ir`` groups on the layout of
       ``a77790e``, rebuilt byte for byte, and on that of ``025caec``, which
       gave the recorded drops to the last digit, and the current files of
       both releases' top IR runs read by ``scripts/current_density.py``
       (run record ``runs/spare_cells.rst``).

Release 1.2
-----------

The plan of release 1.2 (the specification's section "Release 1.2: the
CLIPPED status bit" and the interface's "STATUS.CLIPPED") went through the
same review, by a reviewer who had only the specification and the interface
document. The first plan gave the gates in prose; the findings below led to
the gate table that the specification now has and that the ECO stage
builds.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - The STATUS decode as first written (nor2 and nand2 on the address,
       ``top_pending`` and ``top_select``, then ``nand2`` and ``nor2`` with
       ``cfg_write``) cannot be built without more inverters, and either
       polarity read into it gives a wrong function: ID reads 0x4C5F with
       CLIPPED set, or a write to CONTROL clears CLIPPED.
     - moderate
     - The north band forms ``top_read`` and ``top_write``, the south band
       ``status_address``, and two ``nand2`` give the active-low STATUS read
       and write; the mux takes the read on its select with ``clipped`` on
       input 0. The specification lists the gates band by band.
     - ``make equiv-eco1`` (the changed top proved equal to the patched
       RTL) and its self-test; the sign-off command's ``equiv`` and ``rtl``
       checks of ``paola_lwr-eco1``; bench run ``clip`` (writes to STATUS
       leave CONTROL, the counters and the tables as they were).
   * - C-2
     - ``top_pending``, ``top_select`` and ``cfg_write`` would each run over
       1.6 mm from the north band as loads on the registers' outputs, about
       420 fF each.
     - moderate
     - Only ``top_read`` and ``top_write`` cross, each from a spare
       ``buf_8`` beside the north band's gates; the registers get one local
       load each.
     - Flat timing of release 1.2 (``make eco1-paths``): the north band's
       paths into the new flop and into ``read_data[3]``; the sign-off
       command's ``electrical`` check.
   * - C-3
     - The new flop is clocked in every shift cycle from logic that the
       chains load, so at capture it is not at its reset value; a pattern
       that reads STATUS captures an unknown into ``read_data[3]``.
     - moderate
     - The specification and the integration notes state that release 1.2's
       patterns treat the flop as a non-scan cell of unknown state and mask
       ``read_data[3]`` where the STATUS read can be selected, and list the
       faults that scan no longer observes.
     - No pattern set is generated in this project; ``make
       netlist-sim-eco1`` shows that every chain still shifts.
   * - C-4
     - Only the clip taps and the clock leaf were held to 8 loads; the
       reset net and the register outputs were taken as found.
     - minor
     - Every tapped net is held to 8 loads: a full net is tapped behind one
       of its buffers, the nearest copy with room, and the stage stops if
       there is none, as it does when neither clock option exists.
     - The ECO stage's load check of every changed net; the sign-off
       command's ``electrical`` check.
   * - C-5
     - The edge at which a clipped code forms, S - 256 + i, cannot be seen
       at the ports when the shot is not the oldest waiting one or is
       dropped before it completes.
     - minor
     - The interface gives S only for a shot that is the oldest waiting one;
       the bench aims its same-edge cases at such shots.
     - Bench run ``clip``.
   * - C-6
     - An access in the first cycle after a core reset cannot happen: the
       ring answers REFUSED for two ``ring_clk`` cycles after the reset.
     - minor
     - The interface names the first access that the ring can deliver after
       a core reset, about 15 core cycles after the core leaves reset.
     - Bench run ``clip`` (a STATUS read as the first access after each
       reset).
   * - C-7
     - A write to STATUS also clears clips that came after the read that
       prompted it, and a repeated write is not idempotent.
     - minor
     - Kept, as the register is specified; the interface says so, gives the
       host's order (write, render, read) and names the clearing writes as
       the exception to idempotence.
     - The interface document; bench run ``clip`` (a write clears the
       bit, and a read in the next frame sees 0).
   * - C-8
     - The format table gave the four-way sum as 18 bits exact, while the
       drain-and-sum stage holds two clipped pair sums and a 16-bit total;
       a test that read bit 14 alone would miss a total of 32,768.
     - minor
     - The format table gives the held form; the bench covers sums of
       16,383 and 16,384, both pair sums at full scale (a total of 32,768)
       and 16,384 from one partition alone.
     - Bench run ``clip``.
   * - C-9
     - Software cannot tell release 1.2 from release 1.1: ID is unchanged
       and release 1.1 reads bit 3 as 0.
     - minor
     - None in metal: the block has no revision field, and a new one would
       take more spares and a change of ID. The interface and the
       integration notes say that the chip must give the block's release.
     - Not testable in the block.
   * - C-10
     - Items left undefined: what ``top_select`` decodes, the edge at which
       ``read_data`` loads, how the spare flop meets the RTL register in the
       equivalence proof, and whether spare flops could be taken as the
       nearest register for the reset and clock.
     - minor
     - The interface gives the top registers as 0x0000 to 0x00FF and the
       edge of a read; the proof pairs registers by function, not by name;
       the stage leaves spare cells out of its reset and clock searches.
     - ``make equiv-eco1``; the ECO stage's report of the reset and clock
       it took.

The rows of release 1.2 name its targets (``make equiv-eco1`` and the
others), which are built at its commit, ``bd2a966``.

Release 2.0
-----------

The plan of the 166.7 MHz grade (the speed-grade document's baseline,
fixes and clock plan at 6.0 ns) went through the same review, by a reviewer
who had only the specification, the clock plan and the grade's plan, and
who reworked every budget of the plan. The plan was then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G-1
     - The SRAM read edge was taken as -0.16 ns without the 5% derate.
       Bank 3 at an offset of -0.17 ns should then have met its read, but
       flat timing missed it by 0.114 ns; with the derate on the worst
       clock-to-output the edge is -0.44 ns, before the aim of -0.40 ns.
     - serious
     - The read edge is read from flat timing for each SRAM as its offset
       plus its read slack (-0.125, -0.265 and -0.363 ns for banks,
       playback and tile buffers), and the plan gives the window by group.
       Every SRAM read meets setup on release 2.0.
     - ``make grade-paths`` (SRAM read classes) and ``make
       measure-clock`` on the layout of release 2.0; sign-off ``slack`` at
       both levels.
   * - G-2
     - The baseline's clock buffer with nine sinks (fanout limit eight) had
       no fix, and taps on roots and heads add loads to exactly those nets.
     - serious
     - A net at the fanout limit is no SRAM clock tap; the top's SRAM
       buffers share one repeater per band, because one each took the north
       head to ten loads.
     - Sign-off ``electrical`` (fanout) at both levels.
   * - G-3
     - The wall of 5.61 ns left out the early edge from the SRAM inputs'
       setup, which moves with the period, and the missing read terms of
       G-1; the wall is then 5.73 to 5.89 ns.
     - moderate
     - The wall is taken where the earliest measured read edge (tile
       buffers, -0.363 ns) meets the skew edge: 5.81 ns (172 MHz); the
       input edge is given and does not bind; the derated Liberty case
       (5.89 ns) is stated.
     - The speed-grade plan, from ``make grade-paths`` on release 2.0.
   * - G-4
     - The classes that needed no fix were judged on a tree with 1.6 ns of
       skew; the trigger's 0.917 ns would fall to about 0.27 ns once the
       south band came back to the mean.
     - moderate
     - Every class is read again on release 2.0's layout (trigger +0.533
       ns); the plan states that trigger to first DAC sample stays exactly
       10 cycles.
     - ``make grade-paths``; bench run ``trigger``.
   * - G-5
     - Root taps at the top still hang 1,400 um wires on the band's root,
       which delays the same registers as a chain-stage tap did; with an
       aim of 0.50 ns the chain and tap plans undid each other again.
     - serious
     - The top's SRAM buffers hang on one repeater beside each band's head;
       the ECO stage changes only their masters.
     - ``make measure-clock`` (every SRAM clock inside the window, skew
       0.554 ns) and the ECO stage's log (chains unchanged after round 2).
   * - G-6
     - The useful skew of 0.15 ns holds only at the aim; an SRAM at the
       early edge leaves none.
     - minor
     - The plan says so; the grade spends none.
     - The speed-grade plan.
   * - G-7
     - Classes missing: the core reset into the partitions, the ring's
       crossings into the core and the clock gate enables.
     - minor
     - ``scripts/grade_paths.tcl`` reports all three (reset recovery
       +1.534 ns slow and removal +0.713 ns fast, gate enables +0.398 / +0.365 ns,
       crossings +3.269 ns against one core period on release 2.0).
     - ``make grade-paths``.
   * - G-8
     - The partition loses 0.666 ns on its inputs too (3.5 ns left, not
       4.166 ns), which the budget table did not say.
     - minor
     - The budget table gives both sides.
     - Sign-off ``slack`` of ``render_part_167`` with its port budgets.
   * - G-9
     - "Every other class has 0.7 ns or more" was false for the SRAM
       inputs at 0.699 ns.
     - minor
     - The statement is taken from release 2.0's table (0.2 ns of setup
       and 0.09 ns of hold or more).
     - ``make grade-paths``.

Release 2.1
-----------

The power plan went through the same kind of review, by a reviewer who had
only the specification, the clock plan and the power plan of the first
gated layout, and who worked the cases below through it cycle by cycle. No
fault in the logic was found from the documents; the rows give the
conditions that the plan had left unstated, the figures it lacked and its
errors, with the fix and what covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P-1
     - First subsample after a drain: a gate that opened one cycle late
       would drop the first tile word's subsamples. Worked through, every
       gate opens on the edge where its registers load, because its enable
       is the valid bit of the stage that feeds it.
     - holds
     - None needed.
     - ``make lockstep``: every shot of the workload starts its tile right
       after a drain, 40 shots compared at every edge with release 2.0.
   * - P-2
     - If a stage's valid bit sat behind its own gate, the last subsample
       would leave it set for good, and the kernel would keep issuing its
       contribution into the drain.
     - risk
     - The power plan lists the control registers that stay on
       free-running leaves (every valid bit, the strobes, ``read_done``).
     - The RTL (valid bits in the ungated ``always_ff`` of each unit);
       ``make lockstep``.
   * - P-3
     - ``sample_weight`` behind the subsample gate would load the wrong
       weight if its load enable were not one of the gate's terms.
     - risk
     - The plan states its load enable, ``word_valid``, which is a term of
       the gate's enable, so the register holds what release 2.0's held.
     - ``make lockstep`` (arith and model runs vary the beam weight over
       the subsamples).
   * - P-4
     - The plan said every enable came from the unit's own registers; the
       tile word's gate takes the partition input ``tile_valid``, the
       kernel's and the banks' take other units' valid bits and the drain's
       strobes, and each gate's clock pin is early by the gate and its
       subtree, which shortens the enable path.
     - documentation
     - The plan names each enable's source and points to the clock gate
       enable class of the path report.
     - ``make grade-paths`` (class "clock gate enables", slow setup and
       fast hold) and sign-off ``slack`` (gating checks) at both levels.
   * - P-5
     - A bank gated off during its clear: the clear after reset and the
       drain's read-and-clear need the write stage's gate on every sweep
       write and the read data gate on the edge after every sweep read.
     - holds
     - The plan states that ``sweep_write`` is the drain's register of each
       sweep step and loads the write stage, and that no sweep data passes
       the access and update stages.
     - ``make bank-lockstep`` (drains, clear-only sweeps and resets in
       every phase, each drain word checked against the bench's sums);
       ``make lockstep`` reset run.
   * - P-6
     - Scan shift with the gates: every gate must pass the shift clock
       whatever its enable.
     - holds
     - ``scan_en`` is the test enable of every new gate.
     - ``make netlist-sim`` (scan shift of the routed netlists at both
       levels, no bit lost); shift-mode hold in ``make measure``; sign-off
       ``slack`` in shift mode.
   * - P-7
     - A reset with the gates closed: the gated registers keep old values.
     - holds
     - The plan says what they keep and that every valid bit and strobe is
       cleared. The bank's read data register keeps the word of its last
       read until the next read, where release 2.0's took the SRAM output
       on the next edge; nothing reads it in between.
     - ``make lockstep`` reset run and random-start run; ``make
       bank-lockstep`` (resets in render, drain and clear, read data
       compared from the first capture after each reset).
   * - P-8
     - Forwarding of three in-flight writes across a gated cycle: the
       locked testbench gives each bank a request nearly every render
       cycle, so bubbles of one or two cycles between requests to the same
       word are hardly exercised; the plan also said "requests" where it
       meant cycles, and "two newest writes" where there are three.
     - risk
     - A bank-level bench with random bubbles; the wording fixed.
     - ``make bank-lockstep`` (each distance from one to four cycles, with
       and without bubbles, 1,244 to 56,587 times a seed) and its
       self-test, whose copies without ``issue_valid`` or ``access_valid``
       in the write gate fail; the chip-level lockstep runs miss both.
   * - P-9
     - The gates add latency; SRAM clocks came out 0.06 to 0.11 ns ahead of
       the aim of -0.40 ns, and the skew rose from 0.554 to 0.624 ns,
       thinner margins to the window's early edge and to the limit.
     - risk
     - The plan gives the partition's latency before and after, and the
       release figures at both corners are recorded. A later layout of a
       reset-less ``read_done`` moved the tree enough to miss the skew
       limit and the window, so that variant was dropped.
     - ``make measure`` (clock) on release 2.1's layout.
   * - P-10
     - No fast-corner figures for the gated layout.
     - risk
     - Recorded in runs/release_2_1.rst.
     - ``make measure`` (func and shift hold at the fast corner) and the
       sign-off ``slack`` check at the fast corner.
   * - P-11
     - The hold-buffer share's basis and final figure were not stated.
     - documentation
     - Same basis as release 2.0 (partition counted four times, spares
       included); the final figure is recorded.
     - ``make measure-hold-area``.
   * - P-12
     - The clock plan counted 23 new gates, the power plan listed 22.
     - documentation
     - 22 in both (231 gates a partition with the tables' and the drain's).
     - The synthesized netlist.
   * - P-13
     - The workload spends 56% of its time before the shots; a chip that
       fires shots back to back would see much less saving, since the SRAMs
       and banks then work nearly every cycle. Arithmetic in the plan did
       not add up (top's own power, register counts).
     - documentation
     - The plan defines the workload as the sign-off's run that the budget
       was set on, gives the shot-window figures as well, and takes its
       figures from the breakdown tables.
     - ``make power-breakdown``; ``make power-estimate-LEVEL`` with
       ``POWER_FROM_NS`` at the first shot.
   * - P-14
     - No measured power of release 2.1 in the plan; the block's clock
       latency changed for chip integration; the specification did not
       mention release 2.1.
     - documentation
     - Results added to the plan, the latency to the integration notes,
       release 2.1 to the specification.
     - The sign-off runs of release 2.1.
   * - P-15
     - No sequential proof of the new RTL against release 2.0's; no
       dynamic drop analysis for the gates waking together; the
       metal-only rehearsal not repeated on the gated layout.
     - risk
     - Not done. Port equality rests on the lockstep benches; the
       requirements ask for static drop only; the rehearsal stays that of
       release 2.0.
     - Listed as open in the README.
