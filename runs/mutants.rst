First mutant runs
=================

``signoff run signoff/LEVEL.toml --only mutants`` was run at both levels on
commit ``8a2871b`` (testbench of ``288461e``). Both passed the bars; the top
took 309 s and the partition 254 s. The survivors below are open and each
needs a better test.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - place
     - what a test must show
   * - paola_lwr
     - ``position[2]`` stuck at 0 in ``position < 4'd11``
     - ``rtl/top/ring_node.sv``, answer window
     - a frame cut short between bytes 8 and 11
   * - paola_lwr
     - ``~zero`` stuck at 1 in ``window``
     - ``rtl/top/playback_engine.sv``
     - a lane of an all-zero shot next to a real one in one cycle
   * - paola_lwr
     - clock inverted at a table clock gate
     - ``rtl/common/paola_clock_gate.sv``
     - a table write and read-back in the same few cycles
   * - paola_lwr
     - ``u_core_reset.stage1`` stuck at 1
     - ``rtl/common/paola_reset_sync.sv``
     - the exact release cycle of the core reset
   * - paola_lwr
     - ``access_valid`` never reset
     - ``rtl/render_part/render_bank.sv``
     - a core reset with a subsample between read and write
   * - paola_lwr
     - ``hold_pending`` inverted on its clear
     - ``rtl/top/tile_writer.sv``
     - a beat held in buffer 0 across an early ``scene_last``
   * - paola_lwr
     - ``sweeping`` stuck at 0 in ``start``
     - ``rtl/render_part/render_drain.sv``
     - a drain start during the bank clear (the contract forbids it)
   * - render_part
     - clock inverted at a table clock gate
     - ``rtl/common/paola_clock_gate.sv``
     - as at the top
   * - render_part
     - ``word[k][9:8] == 2'b00`` stuck at 1
     - ``rtl/render_part/render_steering.sv``
     - a contribution clipped above bin 2,047 on every tap
   * - render_part
     - ``access_valid`` never reset
     - ``rtl/render_part/render_bank.sv``
     - as at the top

Of the partition's mutants 17 over all modules and 104 in control logic were
set aside by the command's rule (idle RAM pins, unused reads, word order or
scan mode) and redrawn.

Better tests for the survivors
------------------------------

The testbench then gained four checks, each seen to fail once on a broken
copy of the RTL: a trigger on the third and on the fourth core clock edge
after the reset release, all-zero shots played on both buffers after a reset
in mid-playback and in mid-render, ring reads while the core clock is slowed
from 26 to 62 ns (so that an answer comes after byte 11), and every table
written and read back in the very next frame. Each survivor was applied by
hand to a copy of the RTL and the bench was run on it with the simulator.

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - ``position[2]`` stuck at 0
     - caught by the ring run (``read of 184e with a 43.50 ns core clock
       answered DONE with 0000, expected 57d7``)
   * - ``~zero`` stuck at 1 in ``window``
     - caught by the reset run (``DAC seen data 00dc0000000000 marker 1000,
       expected 00000000000000 marker 1000``)
   * - ``u_core_reset.stage1`` stuck at 1
     - caught by the reset run (``read UNDERRUNS after triggers at the reset
       release at 0005 gave 0002, expected 0001``)
   * - ``access_valid`` never reset
     - caught where the flop holds its value through reset. Where it still
       loads ``issue_valid`` during reset it cannot be seen: the partition's
       reset lasts at least three running clock edges, so the flop reads 0
       from the first one.
   * - clock inverted at a table clock gate
     - not caught. The entry loads half a cycle earlier with the same data,
       which only a lookup in the next cycle could see, and the interface
       leaves the effect of a table write during a render undefined.
   * - ``hold_pending`` inverted on its clear
     - not caught. The extra writes repeat the data and address already held
       for that buffer, so its contents never change. The RTL assertion
       ``hold_not_overwritten`` sees it, but mutants run without assertions.
   * - ``sweeping`` stuck at 0 in ``start``
     - not caught. Only a drain start during the bank clear shows it, and the
       interface forbids a render (and so a drain) before the clear is done.
   * - ``word[k][9:8] == 2'b00`` stuck at 1
     - caught for k = 2 and 3. For k = 0 and 1 only bins 2,048 to 2,051 are
       touched, and a search over every seed value gives a largest intensity
       of 15 there, so every contribution rounds to 0.

The four that stay are listed as weaknesses of the bench. The top's bench now
takes 40.7 s of simulation on a loaded machine (load average 8 to 12), over
the 40 s target, and 28.1 s at the partition.

Release 2.0
-----------

The release runs of ``render_part_167`` and ``paola_lwr_167`` on the layout
of ``3966714`` passed the ``mutants`` check at both levels, with the locked
testbench of release 1.2. The command drew these survivors:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - what a test would need
   * - both
     - a clock gate's clock inverted (``rtl/common/paola_clock_gate.sv``),
       ``u_tables.g_weight[15]`` and ``[18]``
     - as in release 1.1: a table write and read back at the same edge
       that the inverted gate shifts, which the interface does not allow
   * - both
     - ``g_bank[3].u_bank.access_valid`` never reset
       (``rtl/render_part/render_bank.sv``)
     - as in release 1.1: a drain start during the bank clear
   * - paola_lwr
     - ``u_part3.u_drain.sweeping`` stuck at 0 in ``~sweeping``
       (``rtl/render_part/render_drain.sv``)
     - as in release 1.1: a drain start during the bank clear
   * - render_part
     - ``word[k][9:8] == 2'b00`` stuck at 1 (``rtl/render_part/render_steering.sv``)
     - as in release 1.1: a contribution above rounding for k = 0 or 1
   * - paola_lwr
     - ``u_tile_writer.g_buffer[0].hold_pending`` inverted in
       ``hold_pending <= 1'b0`` (``rtl/top/tile_writer.sv``), new in this
       draw
     - none found by reasoning: the flag then stays set, so the hold
       register writes its beat again on every write cycle, always the
       same word to the same address, until the next beat of that buffer
       loads it. No sequence at the ports was found that tells the two
       apart; no simulation was run on it

The testbench is locked for this release, so no test was added; the four
survivors of release 1.1 stay the weaknesses recorded above, and the fifth
is listed here as one more.

Release 2.1
-----------

The release runs of ``render_part_167_lp`` and ``paola_lwr_167_lp`` on the
layout of ``bdd3e1e`` passed the ``mutants`` check at both levels, with the
locked testbench of release 1.2. The edits to the bank and intensity
pipeline moved part of the draw. Mutants drawn in the new gate enables were
all settled by the command: ``access_valid`` stuck at 1 in a bank's update
gate enable was proved equivalent, and ``issue_valid | access_valid |
update_valid`` stuck at 1 in the write gate enable, ``read_done`` stuck at 1
and ``read_done`` never reset were set aside (idle RAM pins or unused reads).
The survivors:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - what a test would need
   * - both
     - a clock gate's clock inverted (``rtl/common/paola_clock_gate.sv``),
       ``u_tables.g_weight[15]`` and ``[18]``
     - as in release 1.1
   * - paola_lwr
     - ``g_bank[3].u_bank.access_valid`` never reset
     - as in release 1.1
   * - paola_lwr
     - ``u_part3.u_drain.sweeping`` stuck at 0 in ``~sweeping``
     - as in release 1.1
   * - paola_lwr
     - ``u_tile_writer.g_buffer[0].hold_pending`` inverted on its clear
     - as in release 2.0
   * - render_part
     - ``word[k][9:8] == 2'b00`` stuck at 1 (``rtl/render_part/render_steering.sv``)
     - as in release 1.1
   * - render_part
     - ``g_bank[2].u_bank.access_low[11]`` stuck at 0
       (``rtl/render_part/render_bank.sv``), new in this draw
     - a contribution of 2,048 or more to the low bin of bank 2 (bins
       8a + 4), which the locked testbench's scenes do not reach. The bank
       bench (``make bank-lockstep``), whose contributions go up to 4,095
       on every lane, catches it: applied by hand to a copy of the bank,
       seed 1 failed at edge 299 (``read_data is 2c660a48, release 2.0 has
       2c661248``). The bank bench is not one of the sign-off command's
       benches, so the survivor stays in its draw.

The testbench is locked for this release, so no test was added to it.
