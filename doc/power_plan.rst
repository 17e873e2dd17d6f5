PAOLA-LWR power plan
====================

Release 2.1 is release 2.0 with less power. Chip integration gives each
renderer copy 167 mW on the workload at the typical corner, and each render
partition 37 mW. Release 2.0 drew 185.51 mW per copy and 41.28 mW per
partition, so both levels must come down by at least 10%. Everything else
holds as in release 2.0: the 6.0 ns core clock, the neighbours' delays, 516
cycles per shot on the workload, the skew of 0.7 ns with the SRAM clock
pins, the insertion of 5.1 ns, the SRAM clock window, hold buffers under 2%
of the cell area, the IR shares, the outline, pins, spare clusters and
release 1.2's function at the ports. Power has to come out of activity and
capacitance, never out of a unit, a memory, a spare cluster, a scan chain or
a margin.

The workload
------------

Every power figure here is taken on the testbench's workload run
(``+test=workload``), which is also the run that the sign-off command's
``power`` check uses and that the budget was set against. It configures the
tables and registers, loads the scene and then renders 40 shots of 516
cycles, 47,353 core cycles (284.1 us) in all. The shots take 44% of the run.
Within a shot the render pipeline is busy for about 266 cycles and the
banks sweep for 256 (:doc:`unit_activity`), so over the whole run the
render pipeline carries a subsample in 22% of the cycles and the bank sweep
runs in another 22%.

A chip that fires shots back to back without a pause spends all its time in
the shot part of the run. For that case the figures of the shot window alone
are given under Results, since the SRAMs then work in nearly every cycle.

Where the power goes
--------------------

The figures below split the sign-off command's own ``power`` figure on
release 2.0's layout by group and unit (``make power-breakdown``, tables in
:doc:`power_breakdown_2_0`). Our own total meets the sign-off's within
0.002% at both levels.

.. list-table::
   :header-rows: 1

   * - group
     - render_part (mW)
     - paola_lwr's own cells (mW)
   * - SRAMs
     - 17.29
     - 3.87
   * - register clock pins
     - 13.10
     - 7.82
   * - clock tree buffers
     - 6.96
     - 4.66
   * - clock gates
     - 0.52
     - 0.04
   * - registers, data part
     - 1.21
     - 1.36
   * - combinational logic
     - 2.19
     - 2.65
   * - leakage
     - 0.01
     - 0.01
   * - total
     - 41.28
     - 20.40

One copy is 4 x 41.28 + 20.40 = 185.51 mW. Half of the partition's power is
its clock network, and most of that is the clock pins of registers that are
clocked in every cycle whether their data changes or not. A free-running
flip-flop costs about 7 uW at 166.7 MHz. The table entries, which have sat
behind clock gates since release 1.0, cost 0.2 uW each. Four units hold
free-running registers in numbers, with their register power from the
sign-off's instance list:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - register power (mW)
     - busy on the workload
   * - four banks' read-modify-write stages
     - 984
     - 7.08
     - 22% render, 22% sweep
   * - intensity pipeline
     - 677
     - 4.68
     - 22%
   * - kernel
     - 152
     - 1.07
     - 22%
   * - tile word and subsample registers
     - 105
     - 0.69
     - 22%

The SRAMs are not wasted in the same way. A bank's read port is enabled
only for a read (``A_MEN`` high in 41% of the cycles) and its write port
only for a write (``B_MEN`` in 44%), and a port that is not enabled costs
0.3 to 0.5 pJ a cycle against 26 pJ for a read and 33 pJ for a write.

At the top, the tile writer (8.0 mW with its SRAMs) and the playback
(8.2 mW with its SRAMs) take most of the own 20.40 mW; their read data and
hold registers are free-running too.

Causes and measures
-------------------

Each cause in the breakdown, with the measure taken for it and the saving
expected from the release 2.0 figures. The saving of a clock gate is the
register and clock-tree power of its registers times the share of cycles in
which the gate stays closed.

.. list-table::
   :header-rows: 1

   * - cause
     - measure
     - expected saving
     - taken
   * - render pipeline registers clocked while the partition sweeps or
       waits (intensity, kernel, tile word and subsample)
     - clock gates on the intensity pipeline's three stage groups, on the
       kernel and on the tile word and subsample registers
     - about 5 mW a partition (6.4 mW of registers, closed 78% of the time)
     - yes
   * - bank stage registers clocked every cycle
     - a gate on each bank's issue stage, on its access and update stages,
       on its write and history stage, and on its read data register
     - about 3.5 mW a partition (7.1 mW of registers, closed about half the
       time)
     - yes
   * - clock tree below those registers
     - the tree below each new gate stops with it
     - about 2.5 mW a partition
     - yes, comes with the gates
   * - multiplier and adder inputs toggling while their result is unused
     - the gated stage registers hold their values while no subsample is
       inside, so the operators between them stop toggling
     - part of the logic's 2.2 mW
     - yes, comes with the gates
   * - SRAM reads whose data the forwarding replaces
     - a read for a word that one of the three newest writes also holds
       could be skipped
     - a few percent of the SRAMs' 17.3 mW at most
     - no; the goal is met without it, and it would change the read issue
       logic that the speed grade closed
   * - bank SRAM ports enabled in cycles with no access
     - none needed: each port is enabled only for its access
     - none
     - no
   * - cells sized up by timing repair beyond what the final timing needs
     - a downsizing stage on the routed database
     - under 1 mW (combinational and data power together is 3.4 mW)
     - no; left for a later release if the budget tightens
   * - the top's free-running buffer read data and hold registers, its
       long clock trunks and the drain bus
     - gates on the read data registers as in the banks
     - about 2.5 mW once a copy
     - no; four times the partitions' saving brings the copy far under its
       goal

Clock gates
-----------

Each partition has 22 new gates, each a ``paola_clock_gate``
(``sg13g2_slgcp_1``) with ``scan_en`` on its test enable, so that every gate
is open during scan shift. Each enable is one line in the unit that owns the
registers. It is formed from the valid bits that travel with the data: the
tile word's gate takes the partition input ``tile_valid``, the kernel's
takes the intensity pipeline's stage 11 and 12 valid bits, and the banks'
take the steering's request valid and the drain's sweep strobes. The
register counts are those of the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - registers
     - why a held value is never used
   * - ``u_word_gate``
     - ``tile_valid``
     - 64 (``word_data``)
     - the tile word had a load enable on ``tile_valid`` already, so the
       register holds exactly the value it held before
   * - ``u_sample_gate``
     - ``word_valid | high_half``
     - 40 (``sample``, ``sample_weight``)
     - ``sample`` is read only with ``sample_valid``, which is high exactly
       in the cycle after one of those two; ``sample_weight`` keeps its load
       enable ``word_valid``, one of the gate's terms, so it holds exactly
       the value it held before
   * - ``u_intensity.u_front_gate``
     - ``in_valid | valid[2] | valid[3] | valid[4]``
     - 257 (stages 2 to 5)
     - a stage's registers are read only with their valid bit, and a stage
       loads from the one before on every edge where that one is valid
   * - ``u_intensity.u_middle_gate``
     - ``valid[5] | valid[6] | valid[7] | valid[8]``
     - 286 (stages 6 to 9)
     - as above
   * - ``u_intensity.u_back_gate``
     - ``valid[9] | valid[10] | valid[11]``
     - 125 (stages 10 to 12)
     - as above; the kernel phase comes from stage 11, which is loaded
       whenever stage 10 is valid
   * - ``u_kernel.u_kernel_gate``
     - ``in_next_valid | in_valid`` (intensity stage 11 or 12 valid)
     - 151 (coefficients, contributions, bin)
     - the coefficients load on the edge where the intensity enters stage
       12, and the contributions are read only with ``out_valid``
   * - ``g_bank[k].u_bank.u_issue_gate``
     - ``request_valid | sweep_read``
     - 35 a bank (read address, issue fields)
     - the read address is used by the SRAM only with ``read_enable`` and
       by the address compare only with ``issue_valid``, both loaded on the
       edges where the gate opens
   * - ``g_bank[k].u_bank.u_update_gate``
     - ``issue_valid | access_valid``
     - 70 a bank (access and update fields)
     - the fields are read only with ``update_valid`` and the match bits
       only with the valid bits that formed them; no sweep data passes
       these stages
   * - ``g_bank[k].u_bank.u_write_gate``
     - ``issue_valid | access_valid | update_valid | sweep_write``
     - 104 a bank (write address and data, two history words)
     - see the forwarding below
   * - ``g_bank[k].u_bank.u_ram.u_read_gate``
     - ``read_done`` (a register of ``read_enable``, cleared by reset)
     - 32 a bank (read data)
     - the read data is read only on the cycle after a read, by the update
       stage or by the drain

The control registers stay on free-running clock leaves, so that no gate
can hold the bit that would open it again: the intensity pipeline's
``valid`` bits, the kernel's ``out_valid``, ``word_valid``, ``word_last``,
``high_half``, ``sample_valid`` and ``word_index``, each bank's
``issue_valid``, ``access_valid``, ``update_valid``, ``read_enable``,
``write_enable`` and ``read_done``, and the drain's sweep and pending
registers.

The write gate is the one that needs care. A request takes the sum of the
same word from one of the three writes before it, which are at most three
cycles old: ``write_data`` one cycle, ``history1_data`` two and
``history2_data`` three. From the edge that writes the older sum to the
edge that uses it, the newer request is in the issue, access or update
stage, so the gate is open on every edge between them and the history words
shift as before. Closing the gate with only ``update_valid | sweep_write``
would freeze the history words across a bubble between two requests to the
same word, and the second request would forward a stale sum. The sweep
loads the write stage with ``sweep_write``, which the drain raises in the
cycle after each sweep step, so each clear writes zero to its own address.

After a reset, the gated registers keep what they held, and nothing reads
them before they load again: every valid bit, ``read_done`` and the drain's
strobes are cleared by the reset. The bank's read data register keeps the
word of its last read until the next one, where release 2.0's took the SRAM
output again on the next edge; the two differ only when the reset cut a
read short, and that read is never used.

Clock tree with the gates
-------------------------

The placer puts each gate beside its registers: the banks' issue gates in
the front end with the issue registers (they are listed with the band
exceptions of the flow), the other bank gates in their bank's band, the
intensity, kernel, tile word and subsample gates in the front end. The tree
builder takes each gate as a sink of its region's tree, builds a subtree
below it and balances the gated branches against the free ones. No gate
feeds an SRAM clock, since an SRAM clock buffer behind a gate would stop the
macro's clock with it. A gate's clock pin is reached ahead of its registers
by the gate's delay and that of its subtree, so each enable has less than a
cycle. The path-class report (``make grade-paths``, class "clock gate
enables") lists those paths at both corners.

The gates cost latency. The partition's register mean, counted from its
clock pin in its slow view, rose from 1.256 ns on release 2.0 to 1.349 ns,
while its SRAM clocks stayed at 0.866 ns (0.855 ns). The top balances its
own registers to the later partition mean, so the insertion from the block's
clock pin rose from 2.083 to 2.175 ns (limit 5.1 ns). The clock figures at
both corners are in runs/release_2_1.rst.

Verification
------------

Port behaviour is checked in four ways. The locked testbench runs on the
new RTL as before. An own testbench (``make lockstep``) runs each of the
locked testbench's runs on the new RTL and on release 2.0's RTL side by side
and compares every output at every edge of both clocks, from a random start
as well; a copy of the RTL with a wrong gate enable fails it
(``make lockstep-selftest``). Because the locked testbench gives each bank a
request in nearly every render cycle, a bank bench (``make bank-lockstep``)
drives release 2.0's bank and the new one with random requests to a few
words, with bubbles of every length, saturating sums, drains, clears and
resets, and compares the read data on every edge from the first capture
after each reset. It requires each forwarding distance from one to four
cycles, with and without bubbles, at least 50 times, and fails on copies
that drop ``issue_valid`` or ``access_valid`` from the write gate or gate
the read data on the wrong cycle (``make bank-lockstep-selftest``). The
chip-level runs catch only the last of those three. The sign-off command's
RTL and equivalence checks prove the netlists against the new RTL, and its
mutants check draws mutants in the new enables too. No sequential proof of
the new RTL against release 2.0's was run.

Results
-------

The sign-off command's ``power`` check on release 2.1's layout (the layout
of ``bdd3e1e``, release runs ``render_part_167_lp`` and
``paola_lwr_167_lp``) against release 2.0's, split by ``make
power-breakdown`` (:doc:`power_breakdown_tables`):

.. list-table::
   :header-rows: 1

   * - group
     - render_part 2.0 (mW)
     - render_part 2.1 (mW)
     - top's own cells 2.0 (mW)
     - top's own cells 2.1 (mW)
   * - SRAMs
     - 17.29
     - 17.29
     - 3.87
     - 3.87
   * - register clock pins
     - 13.10
     - 4.57
     - 7.82
     - 7.83
   * - clock tree buffers
     - 6.96
     - 4.15
     - 4.66
     - 4.89
   * - clock gates
     - 0.52
     - 0.61
     - 0.04
     - 0.04
   * - registers, data part
     - 1.21
     - 1.27
     - 1.36
     - 1.36
   * - combinational logic
     - 2.19
     - 2.02
     - 2.65
     - 2.42
   * - total
     - 41.28
     - 29.91
     - 20.40
     - 20.42

The partition draws 29.91 mW (goal 37.0 mW, 27.5% less than release 2.0)
and one copy 140.05 mW (goal 167.0 mW, 24.5% less). By unit, the intensity
pipeline went from 6.75 to 2.88 mW, the kernel from 1.83 to 1.04 mW, each
bank from about 6.5 to 5.5 mW (4.32 mW of it its SRAM), the front end from
0.96 to 0.36 mW and the clock tree above the gates from 3.64 to 1.15 mW.
The 22 new gates themselves cost 0.09 mW. A shot of 516 cycles
(3.096 us) costs 434 nJ on the workload, against 574 nJ on release 2.0 and
585 nJ on release 1.2.

In the shot window alone (161.0 us to the end of the workload run, about
40 shots back to back), ``make power-estimate-LEVEL`` with ``POWER_FROM_NS``
and the extracted parasitics reads 58.42 mW for the partition against
63.71 mW on release 2.0 (8% less), of which the SRAMs take 35.75 mW, and
about 268.6 mW for a copy against 289.6 mW (the top's own cells 34.89 and
34.77 mW). There the render pipeline is busy half of the time and the banks
nearly all of it, so the gates save less.

Judged at the clock tree
------------------------

``make power-estimate-LEVEL`` simulates the workload on a layout stage's own
netlist and times its power with estimated parasitics. On release 2.0's
partition it read 41.41 mW at the clock tree stage against the sign-off's
41.28 mW (+0.3%). The gated partition read 30.17 mW at the clock tree stage,
under the goal of 37 mW, and the top 140.85 mW with four such partitions,
under 167 mW. Since the partition's whole flow takes under two minutes, the
first gated layout had been taken to GDS before this estimate was made; the
estimate was then read on that same clock tree database.
