.. Written by scripts/grade_table.py (make grade-table) from make grade-paths on the layouts of commits 3966714 and bdd3e1e.

.. list-table::
   :header-rows: 1

   * - class of path
     - setup, slow, release 2.0 (3966714)
     - hold, fast, release 2.0
     - setup, slow, release 2.1 (bdd3e1e)
     - hold, fast, release 2.1
     - worst setup path of release 2.1
   * - bank SRAM read
     - +0.194 ns
     - +1.612 ns
     - +0.253 ns
     - +1.602 ns
     - ``u_part0/g_bank[2].u_bank.u_ram.u_macro/A_DOUT[3] -> u_part0/g_bank[2].u_bank.u_ram.read_data[3]$_DFF_P_/D``
   * - tile buffer SRAM read
     - +0.079 ns
     - +1.626 ns
     - +0.261 ns
     - +1.614 ns
     - ``u_tile_writer.g_buffer[0].u_ram.u_macro/A_DOUT[38] -> u_tile_writer.g_buffer[0].u_ram.read_data[38]$_DFF_P_/D``
   * - playback buffer SRAM read
     - +0.137 ns
     - +1.629 ns
     - +0.163 ns
     - +1.621 ns
     - ``u_playback.g_buffer[3].u_ram.u_macro/A_DOUT[25] -> u_playback.g_buffer[3].u_ram.read_data[25]$_DFF_P_/D``
   * - into the bank SRAMs
     - +2.145 ns
     - +0.094 ns
     - +2.158 ns
     - +0.098 ns
     - ``u_part1/g_bank[1].u_bank.read_enable$_DFF_PN0_/Q -> u_part1/g_bank[1].u_bank.u_ram.u_macro/A_MEN``
   * - into the tile buffer SRAMs
     - +2.646 ns
     - +0.135 ns
     - +2.325 ns
     - +0.128 ns
     - ``u_tile_writer.write_cycle$_DFF_PP0_/Q -> u_tile_writer.g_buffer[0].u_ram.u_macro/A_MEN``
   * - into the playback buffer SRAMs
     - +2.065 ns
     - +0.207 ns
     - +1.865 ns
     - +0.252 ns
     - ``u_shot_queue.drain_buffer$_DFFE_PP0P_/Q -> u_playback.g_buffer[0].u_ram.u_macro/A_ADDR[4]``
   * - accumulator loop, read-data register
     - +1.108 ns
     - +0.177 ns
     - +1.397 ns
     - +0.146 ns
     - ``u_part0/g_bank[2].u_bank.u_ram.read_data[0]$_DFF_P_/Q -> u_part0/g_bank[2].u_bank.write_data[14]$_SDFF_PP0_/D``
   * - accumulator loop, forwarded words
     - +1.277 ns
     - +0.163 ns
     - +1.277 ns
     - +0.147 ns
     - ``u_part0/g_bank[2].u_bank.write_data[0]$_SDFF_PP0_/Q -> u_part0/g_bank[2].u_bank.write_data[14]$_SDFF_PP0_/D``
   * - trigger input
     - +0.533 ns
     - +0.155 ns
     - +0.540 ns
     - +0.148 ns
     - ``trig_valid -> u_playback.dac_shot_ready$_DFF_PP0_/D``
   * - scene feed input
     - +0.223 ns
     - +0.330 ns
     - +0.402 ns
     - +0.308 ns
     - ``scene_data[27] -> u_tile_writer.g_buffer[3].hold_data[27]$_DFF_P_/D``
   * - scene feed ready output
     - +1.962 ns
     - +0.252 ns
     - +1.965 ns
     - +0.255 ns
     - ``u_tile_writer.scene_ready$_DFF_PP0_/Q -> scene_ready``
   * - DAC outputs
     - +1.860 ns
     - +0.176 ns
     - +2.092 ns
     - +0.157 ns
     - ``u_playback.dac_shot_ready$_DFF_PP0_/Q -> dac_shot_ready``
   * - partition read-back (cfg_rdata) to the top
     - +1.356 ns
     - +1.048 ns
     - +1.271 ns
     - +1.046 ns
     - ``u_part0/u_tables.cfg_rdata[14]$_DFF_PN0_/Q -> u_register_file.read_data[14]$_DFF_P_/D``
   * - drain bus into the top sum
     - +2.376 ns
     - +0.458 ns
     - +2.602 ns
     - +0.508 ns
     - ``u_shot_queue.drain_start$_DFF_PP0_/Q -> u_part3/u_drain.start_sampled$_DFF_PN0_/D``
   * - tile words into the partitions
     - +2.112 ns
     - +0.290 ns
     - +2.952 ns
     - +0.254 ns
     - ``u_shot_queue.tile_valid$_DFF_PP0_/Q -> u_part0/u_word_gate.u_cell/GATE``
   * - configuration into the partitions
     - +2.699 ns
     - +0.203 ns
     - +2.734 ns
     - +0.311 ns
     - ``u_register_file.cfg_addr[3]$_DFF_P_/Q -> u_part3/u_tables.access_addr[3]$_DFF_P_/D``
   * - clip condition
     - +0.852 ns
     - +0.292 ns
     - +0.831 ns
     - +0.355 ns
     - ``u_drain_sum.pair_low[106]$_DFF_P_/Q -> u_register_file.clipped$_DFFE_PP0P_/D``
   * - core reset into the partitions
     - +1.534 ns
     - +0.713 ns
     - +1.911 ns
     - +0.532 ns
     - ``u_core_reset.retimed$_DFF_PN0_/Q -> u_part2/g_bank[0].u_bank.u_ram.read_done$_DFF_PN0_/RESET_B``
   * - clock gate enables
     - +0.398 ns
     - +0.365 ns
     - +0.509 ns
     - +0.305 ns
     - ``scene_valid -> u_tile_writer.g_buffer[1].u_hold_gate.u_cell/GATE``
   * - ring to core crossings
     - +3.269 ns
     - none (no hold check)
     - +3.412 ns
     - none (no hold check)
     - ``u_ring_node.address_high[3]$_DFF_P_/Q -> u_register_file.cfg_valid[0]$_DFF_PP0_/D``
