.. Written by scripts/clock_plan_tables.py (make clock-plan-tables) from the flat timing of the layout built at commit 3966714.

Register mean of both levels: 1.993 ns at the slow corner, 0.867 ns at the fast corner (an estimate, SRAMs at -55 C).

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - slow (ns)
     - to the mean, slow
     - fast (ns)
     - to the mean, fast
   * - ``u_playback.g_buffer[0].u_ram.u_macro/A_CLK``
     - 1.590
     - -0.402
     - 0.702
     - -0.165
   * - ``u_playback.g_buffer[1].u_ram.u_macro/A_CLK``
     - 1.601
     - -0.392
     - 0.691
     - -0.176
   * - ``u_playback.g_buffer[2].u_ram.u_macro/A_CLK``
     - 1.591
     - -0.401
     - 0.680
     - -0.187
   * - ``u_playback.g_buffer[3].u_ram.u_macro/A_CLK``
     - 1.580
     - -0.413
     - 0.692
     - -0.175
   * - ``u_tile_writer.g_buffer[0].u_ram.u_macro/A_CLK``
     - 1.551
     - -0.442
     - 0.670
     - -0.197
   * - ``u_tile_writer.g_buffer[1].u_ram.u_macro/A_CLK``
     - 1.530
     - -0.463
     - 0.649
     - -0.219
   * - ``u_tile_writer.g_buffer[2].u_ram.u_macro/A_CLK``
     - 1.529
     - -0.463
     - 0.649
     - -0.218
   * - ``u_tile_writer.g_buffer[3].u_ram.u_macro/A_CLK``
     - 1.553
     - -0.439
     - 0.672
     - -0.195
   * - ``u_part0/g_bank[0].u_bank.u_ram.u_macro/A_CLK``
     - 1.571
     - -0.421
     - 0.693
     - -0.174
   * - ``u_part0/g_bank[0].u_bank.u_ram.u_macro/B_CLK``
     - 1.571
     - -0.421
     - 0.693
     - -0.174
   * - ``u_part0/g_bank[1].u_bank.u_ram.u_macro/A_CLK``
     - 1.673
     - -0.319
     - 0.738
     - -0.129
   * - ``u_part0/g_bank[1].u_bank.u_ram.u_macro/B_CLK``
     - 1.673
     - -0.319
     - 0.738
     - -0.129
   * - ``u_part0/g_bank[2].u_bank.u_ram.u_macro/A_CLK``
     - 1.559
     - -0.434
     - 0.704
     - -0.164
   * - ``u_part0/g_bank[2].u_bank.u_ram.u_macro/B_CLK``
     - 1.559
     - -0.433
     - 0.704
     - -0.163
   * - ``u_part0/g_bank[3].u_bank.u_ram.u_macro/A_CLK``
     - 1.573
     - -0.419
     - 0.695
     - -0.172
   * - ``u_part0/g_bank[3].u_bank.u_ram.u_macro/B_CLK``
     - 1.573
     - -0.419
     - 0.696
     - -0.172
   * - ``u_part1/g_bank[0].u_bank.u_ram.u_macro/A_CLK``
     - 1.570
     - -0.422
     - 0.692
     - -0.175
   * - ``u_part1/g_bank[0].u_bank.u_ram.u_macro/B_CLK``
     - 1.571
     - -0.422
     - 0.692
     - -0.175
   * - ``u_part1/g_bank[1].u_bank.u_ram.u_macro/A_CLK``
     - 1.673
     - -0.320
     - 0.737
     - -0.130
   * - ``u_part1/g_bank[1].u_bank.u_ram.u_macro/B_CLK``
     - 1.673
     - -0.320
     - 0.737
     - -0.130
   * - ``u_part1/g_bank[2].u_bank.u_ram.u_macro/A_CLK``
     - 1.558
     - -0.434
     - 0.703
     - -0.165
   * - ``u_part1/g_bank[2].u_bank.u_ram.u_macro/B_CLK``
     - 1.558
     - -0.434
     - 0.703
     - -0.164
   * - ``u_part1/g_bank[3].u_bank.u_ram.u_macro/A_CLK``
     - 1.572
     - -0.420
     - 0.695
     - -0.173
   * - ``u_part1/g_bank[3].u_bank.u_ram.u_macro/B_CLK``
     - 1.573
     - -0.420
     - 0.695
     - -0.173
   * - ``u_part2/g_bank[0].u_bank.u_ram.u_macro/A_CLK``
     - 1.566
     - -0.427
     - 0.692
     - -0.176
   * - ``u_part2/g_bank[0].u_bank.u_ram.u_macro/B_CLK``
     - 1.566
     - -0.427
     - 0.692
     - -0.176
   * - ``u_part2/g_bank[1].u_bank.u_ram.u_macro/A_CLK``
     - 1.668
     - -0.325
     - 0.736
     - -0.131
   * - ``u_part2/g_bank[1].u_bank.u_ram.u_macro/B_CLK``
     - 1.668
     - -0.325
     - 0.736
     - -0.131
   * - ``u_part2/g_bank[2].u_bank.u_ram.u_macro/A_CLK``
     - 1.553
     - -0.439
     - 0.702
     - -0.165
   * - ``u_part2/g_bank[2].u_bank.u_ram.u_macro/B_CLK``
     - 1.553
     - -0.439
     - 0.702
     - -0.165
   * - ``u_part2/g_bank[3].u_bank.u_ram.u_macro/A_CLK``
     - 1.568
     - -0.425
     - 0.694
     - -0.173
   * - ``u_part2/g_bank[3].u_bank.u_ram.u_macro/B_CLK``
     - 1.568
     - -0.425
     - 0.694
     - -0.173
   * - ``u_part3/g_bank[0].u_bank.u_ram.u_macro/A_CLK``
     - 1.564
     - -0.429
     - 0.691
     - -0.177
   * - ``u_part3/g_bank[0].u_bank.u_ram.u_macro/B_CLK``
     - 1.564
     - -0.429
     - 0.691
     - -0.176
   * - ``u_part3/g_bank[1].u_bank.u_ram.u_macro/A_CLK``
     - 1.666
     - -0.327
     - 0.735
     - -0.132
   * - ``u_part3/g_bank[1].u_bank.u_ram.u_macro/B_CLK``
     - 1.666
     - -0.327
     - 0.736
     - -0.132
   * - ``u_part3/g_bank[2].u_bank.u_ram.u_macro/A_CLK``
     - 1.552
     - -0.441
     - 0.701
     - -0.166
   * - ``u_part3/g_bank[2].u_bank.u_ram.u_macro/B_CLK``
     - 1.552
     - -0.441
     - 0.701
     - -0.166
   * - ``u_part3/g_bank[3].u_bank.u_ram.u_macro/A_CLK``
     - 1.566
     - -0.427
     - 0.693
     - -0.174
   * - ``u_part3/g_bank[3].u_bank.u_ram.u_macro/B_CLK``
     - 1.566
     - -0.427
     - 0.693
     - -0.174
