.. Written by scripts/clock_plan_tables.py (make clock-plan-tables) from the flat timing of the layout built at commit a77790e.

Register mean of both levels: 2.251 ns at the slow corner, 0.990 ns at the fast corner (an estimate, SRAMs at -55 C).

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - slow (ns)
     - to the mean, slow
     - fast (ns)
     - to the mean, fast
   * - ``u_playback.g_buffer[0].u_ram.u_macro/A_CLK``
     - 2.097
     - -0.155
     - 0.904
     - -0.086
   * - ``u_playback.g_buffer[1].u_ram.u_macro/A_CLK``
     - 1.750
     - -0.501
     - 0.745
     - -0.245
   * - ``u_playback.g_buffer[2].u_ram.u_macro/A_CLK``
     - 1.939
     - -0.312
     - 0.826
     - -0.164
   * - ``u_playback.g_buffer[3].u_ram.u_macro/A_CLK``
     - 2.160
     - -0.091
     - 0.936
     - -0.054
   * - ``u_tile_writer.g_buffer[0].u_ram.u_macro/A_CLK``
     - 1.781
     - -0.471
     - 0.753
     - -0.237
   * - ``u_tile_writer.g_buffer[1].u_ram.u_macro/A_CLK``
     - 1.736
     - -0.516
     - 0.727
     - -0.263
   * - ``u_tile_writer.g_buffer[2].u_ram.u_macro/A_CLK``
     - 1.850
     - -0.401
     - 0.764
     - -0.226
   * - ``u_tile_writer.g_buffer[3].u_ram.u_macro/A_CLK``
     - 1.860
     - -0.392
     - 0.774
     - -0.216
   * - ``u_part0/g_bank[0].u_bank.u_ram.u_macro/A_CLK``
     - 1.879
     - -0.373
     - 0.839
     - -0.151
   * - ``u_part0/g_bank[0].u_bank.u_ram.u_macro/B_CLK``
     - 1.879
     - -0.372
     - 0.839
     - -0.151
   * - ``u_part0/g_bank[1].u_bank.u_ram.u_macro/A_CLK``
     - 1.878
     - -0.373
     - 0.838
     - -0.152
   * - ``u_part0/g_bank[1].u_bank.u_ram.u_macro/B_CLK``
     - 1.878
     - -0.373
     - 0.838
     - -0.152
   * - ``u_part0/g_bank[2].u_bank.u_ram.u_macro/A_CLK``
     - 1.796
     - -0.455
     - 0.806
     - -0.184
   * - ``u_part0/g_bank[2].u_bank.u_ram.u_macro/B_CLK``
     - 1.796
     - -0.455
     - 0.806
     - -0.184
   * - ``u_part0/g_bank[3].u_bank.u_ram.u_macro/A_CLK``
     - 1.796
     - -0.455
     - 0.806
     - -0.184
   * - ``u_part0/g_bank[3].u_bank.u_ram.u_macro/B_CLK``
     - 1.796
     - -0.455
     - 0.806
     - -0.184
   * - ``u_part1/g_bank[0].u_bank.u_ram.u_macro/A_CLK``
     - 1.878
     - -0.373
     - 0.838
     - -0.152
   * - ``u_part1/g_bank[0].u_bank.u_ram.u_macro/B_CLK``
     - 1.878
     - -0.373
     - 0.838
     - -0.152
   * - ``u_part1/g_bank[1].u_bank.u_ram.u_macro/A_CLK``
     - 1.878
     - -0.374
     - 0.838
     - -0.152
   * - ``u_part1/g_bank[1].u_bank.u_ram.u_macro/B_CLK``
     - 1.878
     - -0.374
     - 0.838
     - -0.152
   * - ``u_part1/g_bank[2].u_bank.u_ram.u_macro/A_CLK``
     - 1.796
     - -0.455
     - 0.805
     - -0.185
   * - ``u_part1/g_bank[2].u_bank.u_ram.u_macro/B_CLK``
     - 1.796
     - -0.455
     - 0.806
     - -0.185
   * - ``u_part1/g_bank[3].u_bank.u_ram.u_macro/A_CLK``
     - 1.795
     - -0.456
     - 0.805
     - -0.185
   * - ``u_part1/g_bank[3].u_bank.u_ram.u_macro/B_CLK``
     - 1.795
     - -0.456
     - 0.805
     - -0.185
   * - ``u_part2/g_bank[0].u_bank.u_ram.u_macro/A_CLK``
     - 1.867
     - -0.384
     - 0.838
     - -0.152
   * - ``u_part2/g_bank[0].u_bank.u_ram.u_macro/B_CLK``
     - 1.867
     - -0.384
     - 0.838
     - -0.152
   * - ``u_part2/g_bank[1].u_bank.u_ram.u_macro/A_CLK``
     - 1.866
     - -0.385
     - 0.837
     - -0.153
   * - ``u_part2/g_bank[1].u_bank.u_ram.u_macro/B_CLK``
     - 1.866
     - -0.385
     - 0.837
     - -0.153
   * - ``u_part2/g_bank[2].u_bank.u_ram.u_macro/A_CLK``
     - 1.785
     - -0.467
     - 0.805
     - -0.185
   * - ``u_part2/g_bank[2].u_bank.u_ram.u_macro/B_CLK``
     - 1.785
     - -0.467
     - 0.805
     - -0.185
   * - ``u_part2/g_bank[3].u_bank.u_ram.u_macro/A_CLK``
     - 1.784
     - -0.467
     - 0.805
     - -0.185
   * - ``u_part2/g_bank[3].u_bank.u_ram.u_macro/B_CLK``
     - 1.784
     - -0.467
     - 0.805
     - -0.185
   * - ``u_part3/g_bank[0].u_bank.u_ram.u_macro/A_CLK``
     - 1.865
     - -0.386
     - 0.836
     - -0.154
   * - ``u_part3/g_bank[0].u_bank.u_ram.u_macro/B_CLK``
     - 1.865
     - -0.386
     - 0.836
     - -0.154
   * - ``u_part3/g_bank[1].u_bank.u_ram.u_macro/A_CLK``
     - 1.864
     - -0.387
     - 0.836
     - -0.155
   * - ``u_part3/g_bank[1].u_bank.u_ram.u_macro/B_CLK``
     - 1.864
     - -0.387
     - 0.836
     - -0.154
   * - ``u_part3/g_bank[2].u_bank.u_ram.u_macro/A_CLK``
     - 1.783
     - -0.469
     - 0.803
     - -0.187
   * - ``u_part3/g_bank[2].u_bank.u_ram.u_macro/B_CLK``
     - 1.783
     - -0.469
     - 0.803
     - -0.187
   * - ``u_part3/g_bank[3].u_bank.u_ram.u_macro/A_CLK``
     - 1.782
     - -0.469
     - 0.803
     - -0.187
   * - ``u_part3/g_bank[3].u_bank.u_ram.u_macro/B_CLK``
     - 1.782
     - -0.469
     - 0.803
     - -0.187
