First mutant runs
=================

We ran ``signoff run signoff/LEVEL.toml --only mutants`` at both levels on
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
