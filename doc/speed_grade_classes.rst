.. Written by scripts/grade_table.py (make grade-table) from make grade-paths on the layouts of commits 8d5a7ce and 3966714.

.. list-table::
   :header-rows: 1

   * - class of path
     - setup, slow, baseline (8d5a7ce)
     - hold, fast, baseline
     - setup, slow, release 2.0 (3966714)
     - hold, fast, release 2.0
     - worst setup path of release 2.0
   * - bank SRAM read
     - -0.114 ns
     - +1.622 ns
     - +0.194 ns
     - +1.612 ns
     - ``u_part0/g_bank[1].u_bank.u_ram.u_macro/A_DOUT[25] -> u_part0/g_bank[1].u_bank.u_ram.read_data[25]$_DFF_P_/D``
   * - tile buffer SRAM read
     - +0.154 ns
     - +1.373 ns
     - +0.079 ns
     - +1.626 ns
     - ``u_tile_writer.g_buffer[0].u_ram.u_macro/A_DOUT[6] -> u_tile_writer.g_buffer[0].u_ram.read_data[6]$_DFF_P_/D``
   * - playback buffer SRAM read
     - +0.374 ns
     - +1.334 ns
     - +0.137 ns
     - +1.629 ns
     - ``u_playback.g_buffer[0].u_ram.u_macro/A_DOUT[5] -> u_playback.g_buffer[0].u_ram.read_data[5]$_DFF_P_/D``
   * - into the bank SRAMs
     - +2.276 ns
     - +0.101 ns
     - +2.145 ns
     - +0.094 ns
     - ``u_part0/g_bank[3].u_bank.read_addr[2]$_DFF_P_/Q -> u_part0/g_bank[3].u_bank.u_ram.u_macro/A_ADDR[2]``
   * - into the tile buffer SRAMs
     - +1.741 ns
     - +0.222 ns
     - +2.646 ns
     - +0.135 ns
     - ``u_tile_writer.write_cycle$_DFF_PP0_/Q -> u_tile_writer.g_buffer[3].u_ram.u_macro/A_MEN``
   * - into the playback buffer SRAMs
     - +0.699 ns
     - +0.281 ns
     - +2.065 ns
     - +0.207 ns
     - ``u_playback.g_engine[0].u_engine.fetch_buffer$_DFFE_PP0P_/Q -> u_playback.g_buffer[3].u_ram.u_macro/A_ADDR[6]``
   * - accumulator loop, read-data register
     - +1.122 ns
     - +0.176 ns
     - +1.108 ns
     - +0.177 ns
     - ``u_part0/g_bank[2].u_bank.u_ram.read_data[0]$_DFF_P_/Q -> u_part0/g_bank[2].u_bank.write_data[15]$_SDFF_PP0_/D``
   * - accumulator loop, forwarded words
     - +1.270 ns
     - +0.163 ns
     - +1.277 ns
     - +0.163 ns
     - ``u_part0/g_bank[2].u_bank.write_data[0]$_SDFF_PP0_/Q -> u_part0/g_bank[2].u_bank.write_data[15]$_SDFF_PP0_/D``
   * - trigger input
     - +0.917 ns
     - +0.033 ns
     - +0.533 ns
     - +0.155 ns
     - ``trig_valid -> u_playback.dac_shot_ready$_DFF_PP0_/D``
   * - scene feed input
     - +0.212 ns
     - +0.316 ns
     - +0.223 ns
     - +0.330 ns
     - ``scene_valid -> u_tile_writer.slot_count[2]$_DFF_PP0_/D``
   * - scene feed ready output
     - +1.084 ns
     - +0.559 ns
     - +1.962 ns
     - +0.252 ns
     - ``u_tile_writer.scene_ready$_DFF_PP0_/Q -> scene_ready``
   * - DAC outputs
     - +1.357 ns
     - +0.395 ns
     - +1.860 ns
     - +0.176 ns
     - ``u_playback.dac_shot_ready$_DFF_PP0_/Q -> dac_shot_ready``
   * - partition read-back (cfg_rdata) to the top
     - +1.324 ns
     - +0.838 ns
     - +1.356 ns
     - +1.048 ns
     - ``u_part3/u_tables.cfg_rdata[13]$_DFF_PN0_/Q -> u_register_file.read_data[13]$_DFF_P_/D``
   * - drain bus into the top sum
     - +2.900 ns
     - +0.259 ns
     - +2.376 ns
     - +0.458 ns
     - ``u_part0/u_drain.drain_data[94]$_DFF_PN0_/Q -> u_drain_sum.captured[94]$_DFF_P_/D``
   * - tile words into the partitions
     - +2.054 ns
     - +0.315 ns
     - +2.112 ns
     - +0.290 ns
     - ``u_shot_queue.tile_valid$_DFF_PP0_/Q -> u_part0/word_data[63]$_DFFE_PP_/D``
   * - configuration into the partitions
     - +2.348 ns
     - +0.369 ns
     - +2.699 ns
     - +0.203 ns
     - ``u_register_file.cfg_addr[1]$_DFF_P_/Q -> u_part3/u_tables.access_addr[1]$_DFF_P_/D``
   * - clip condition
     - +0.759 ns
     - +0.483 ns
     - +0.852 ns
     - +0.292 ns
     - ``u_drain_sum.pair_low[15]$_DFF_P_/Q -> u_register_file.clipped$_DFFE_PP0P_/D``
   * - core reset into the partitions
     - +1.042 ns
     - +0.720 ns
     - +1.534 ns
     - +0.713 ns
     - ``u_core_reset.retimed$_DFF_PN0_/Q -> u_part0/g_bank[0].u_bank.write_enable$_DFF_PN0_/RESET_B``
   * - clock gate enables
     - +0.483 ns
     - +0.436 ns
     - +0.398 ns
     - +0.365 ns
     - ``scene_valid -> u_tile_writer.g_buffer[2].u_hold_gate.u_cell/GATE``
   * - ring to core crossings
     - +2.999 ns
     - none (no hold check)
     - +3.269 ns
     - none (no hold check)
     - ``u_ring_node.address_high[3]$_DFF_P_/Q -> u_register_file.cfg_valid[0]$_DFF_PP0_/D``
