.. Written by scripts/clock_plan_tables.py (make clock-plan-tables) from the flat timing of commit c718ccb.

Register mean of both levels: 2.255 ns at the slow corner, 0.992 ns at the fast corner (an estimate, SRAMs at -55 C).

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - slow (ns)
     - to the mean, slow
     - fast (ns)
     - to the mean, fast
   * - ``u_playback.g_buffer[0].u_ram.u_macro/A_CLK``
     - 2.142
     - -0.113
     - 0.916
     - -0.076
   * - ``u_playback.g_buffer[1].u_ram.u_macro/A_CLK``
     - 1.750
     - -0.505
     - 0.741
     - -0.251
   * - ``u_playback.g_buffer[2].u_ram.u_macro/A_CLK``
     - 1.817
     - -0.438
     - 0.769
     - -0.223
   * - ``u_playback.g_buffer[3].u_ram.u_macro/A_CLK``
     - 1.827
     - -0.429
     - 0.779
     - -0.213
   * - ``u_tile_writer.g_buffer[0].u_ram.u_macro/A_CLK``
     - 1.775
     - -0.480
     - 0.760
     - -0.232
   * - ``u_tile_writer.g_buffer[1].u_ram.u_macro/A_CLK``
     - 1.778
     - -0.477
     - 0.757
     - -0.235
   * - ``u_tile_writer.g_buffer[2].u_ram.u_macro/A_CLK``
     - 1.798
     - -0.457
     - 0.747
     - -0.245
   * - ``u_tile_writer.g_buffer[3].u_ram.u_macro/A_CLK``
     - 1.831
     - -0.424
     - 0.769
     - -0.223
   * - ``u_part0/g_bank[0].u_bank.u_ram.u_macro/A_CLK``
     - 1.880
     - -0.375
     - 0.841
     - -0.151
   * - ``u_part0/g_bank[0].u_bank.u_ram.u_macro/B_CLK``
     - 1.880
     - -0.375
     - 0.841
     - -0.151
   * - ``u_part0/g_bank[1].u_bank.u_ram.u_macro/A_CLK``
     - 1.880
     - -0.376
     - 0.840
     - -0.152
   * - ``u_part0/g_bank[1].u_bank.u_ram.u_macro/B_CLK``
     - 1.880
     - -0.376
     - 0.841
     - -0.151
   * - ``u_part0/g_bank[2].u_bank.u_ram.u_macro/A_CLK``
     - 1.798
     - -0.457
     - 0.808
     - -0.184
   * - ``u_part0/g_bank[2].u_bank.u_ram.u_macro/B_CLK``
     - 1.798
     - -0.457
     - 0.808
     - -0.184
   * - ``u_part0/g_bank[3].u_bank.u_ram.u_macro/A_CLK``
     - 1.797
     - -0.458
     - 0.808
     - -0.184
   * - ``u_part0/g_bank[3].u_bank.u_ram.u_macro/B_CLK``
     - 1.797
     - -0.458
     - 0.808
     - -0.184
   * - ``u_part1/g_bank[0].u_bank.u_ram.u_macro/A_CLK``
     - 1.880
     - -0.375
     - 0.841
     - -0.151
   * - ``u_part1/g_bank[0].u_bank.u_ram.u_macro/B_CLK``
     - 1.880
     - -0.375
     - 0.841
     - -0.151
   * - ``u_part1/g_bank[1].u_bank.u_ram.u_macro/A_CLK``
     - 1.880
     - -0.376
     - 0.841
     - -0.151
   * - ``u_part1/g_bank[1].u_bank.u_ram.u_macro/B_CLK``
     - 1.880
     - -0.376
     - 0.841
     - -0.151
   * - ``u_part1/g_bank[2].u_bank.u_ram.u_macro/A_CLK``
     - 1.798
     - -0.457
     - 0.808
     - -0.184
   * - ``u_part1/g_bank[2].u_bank.u_ram.u_macro/B_CLK``
     - 1.798
     - -0.457
     - 0.808
     - -0.184
   * - ``u_part1/g_bank[3].u_bank.u_ram.u_macro/A_CLK``
     - 1.797
     - -0.458
     - 0.808
     - -0.184
   * - ``u_part1/g_bank[3].u_bank.u_ram.u_macro/B_CLK``
     - 1.797
     - -0.458
     - 0.808
     - -0.184
   * - ``u_part2/g_bank[0].u_bank.u_ram.u_macro/A_CLK``
     - 1.878
     - -0.377
     - 0.841
     - -0.151
   * - ``u_part2/g_bank[0].u_bank.u_ram.u_macro/B_CLK``
     - 1.879
     - -0.377
     - 0.841
     - -0.151
   * - ``u_part2/g_bank[1].u_bank.u_ram.u_macro/A_CLK``
     - 1.878
     - -0.377
     - 0.840
     - -0.152
   * - ``u_part2/g_bank[1].u_bank.u_ram.u_macro/B_CLK``
     - 1.878
     - -0.377
     - 0.840
     - -0.152
   * - ``u_part2/g_bank[2].u_bank.u_ram.u_macro/A_CLK``
     - 1.796
     - -0.459
     - 0.808
     - -0.184
   * - ``u_part2/g_bank[2].u_bank.u_ram.u_macro/B_CLK``
     - 1.796
     - -0.459
     - 0.808
     - -0.184
   * - ``u_part2/g_bank[3].u_bank.u_ram.u_macro/A_CLK``
     - 1.796
     - -0.460
     - 0.808
     - -0.184
   * - ``u_part2/g_bank[3].u_bank.u_ram.u_macro/B_CLK``
     - 1.796
     - -0.460
     - 0.808
     - -0.184
   * - ``u_part3/g_bank[0].u_bank.u_ram.u_macro/A_CLK``
     - 1.877
     - -0.378
     - 0.839
     - -0.153
   * - ``u_part3/g_bank[0].u_bank.u_ram.u_macro/B_CLK``
     - 1.877
     - -0.378
     - 0.839
     - -0.153
   * - ``u_part3/g_bank[1].u_bank.u_ram.u_macro/A_CLK``
     - 1.876
     - -0.379
     - 0.839
     - -0.153
   * - ``u_part3/g_bank[1].u_bank.u_ram.u_macro/B_CLK``
     - 1.876
     - -0.379
     - 0.839
     - -0.153
   * - ``u_part3/g_bank[2].u_bank.u_ram.u_macro/A_CLK``
     - 1.795
     - -0.461
     - 0.807
     - -0.185
   * - ``u_part3/g_bank[2].u_bank.u_ram.u_macro/B_CLK``
     - 1.795
     - -0.461
     - 0.807
     - -0.185
   * - ``u_part3/g_bank[3].u_bank.u_ram.u_macro/A_CLK``
     - 1.794
     - -0.461
     - 0.806
     - -0.186
   * - ``u_part3/g_bank[3].u_bank.u_ram.u_macro/B_CLK``
     - 1.794
     - -0.461
     - 0.807
     - -0.185
