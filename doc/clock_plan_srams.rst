.. Written by scripts/clock_plan_tables.py (make clock-plan-tables) from the flat timing of the layout built at commit 025caec.

Register mean of both levels: 2.260 ns at the slow corner, 0.979 ns at the fast corner (an estimate, SRAMs at -55 C).

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - slow (ns)
     - to the mean, slow
     - fast (ns)
     - to the mean, fast
   * - ``u_playback.g_buffer[0].u_ram.u_macro/A_CLK``
     - 1.838
     - -0.422
     - 0.761
     - -0.217
   * - ``u_playback.g_buffer[1].u_ram.u_macro/A_CLK``
     - 1.827
     - -0.433
     - 0.749
     - -0.230
   * - ``u_playback.g_buffer[2].u_ram.u_macro/A_CLK``
     - 1.751
     - -0.509
     - 0.720
     - -0.258
   * - ``u_playback.g_buffer[3].u_ram.u_macro/A_CLK``
     - 1.800
     - -0.460
     - 0.777
     - -0.202
   * - ``u_tile_writer.g_buffer[0].u_ram.u_macro/A_CLK``
     - 1.870
     - -0.390
     - 0.795
     - -0.184
   * - ``u_tile_writer.g_buffer[1].u_ram.u_macro/A_CLK``
     - 1.874
     - -0.386
     - 0.815
     - -0.163
   * - ``u_tile_writer.g_buffer[2].u_ram.u_macro/A_CLK``
     - 1.832
     - -0.428
     - 0.791
     - -0.187
   * - ``u_tile_writer.g_buffer[3].u_ram.u_macro/A_CLK``
     - 1.850
     - -0.410
     - 0.805
     - -0.173
   * - ``u_part0/g_bank[0].u_bank.u_ram.u_macro/A_CLK``
     - 1.831
     - -0.429
     - 0.796
     - -0.183
   * - ``u_part0/g_bank[0].u_bank.u_ram.u_macro/B_CLK``
     - 1.831
     - -0.429
     - 0.796
     - -0.183
   * - ``u_part0/g_bank[1].u_bank.u_ram.u_macro/A_CLK``
     - 1.830
     - -0.431
     - 0.795
     - -0.184
   * - ``u_part0/g_bank[1].u_bank.u_ram.u_macro/B_CLK``
     - 1.830
     - -0.430
     - 0.795
     - -0.184
   * - ``u_part0/g_bank[2].u_bank.u_ram.u_macro/A_CLK``
     - 1.852
     - -0.408
     - 0.803
     - -0.176
   * - ``u_part0/g_bank[2].u_bank.u_ram.u_macro/B_CLK``
     - 1.852
     - -0.408
     - 0.803
     - -0.175
   * - ``u_part0/g_bank[3].u_bank.u_ram.u_macro/A_CLK``
     - 1.878
     - -0.382
     - 0.814
     - -0.165
   * - ``u_part0/g_bank[3].u_bank.u_ram.u_macro/B_CLK``
     - 1.878
     - -0.382
     - 0.814
     - -0.165
   * - ``u_part1/g_bank[0].u_bank.u_ram.u_macro/A_CLK``
     - 1.830
     - -0.430
     - 0.795
     - -0.183
   * - ``u_part1/g_bank[0].u_bank.u_ram.u_macro/B_CLK``
     - 1.831
     - -0.430
     - 0.795
     - -0.183
   * - ``u_part1/g_bank[1].u_bank.u_ram.u_macro/A_CLK``
     - 1.829
     - -0.431
     - 0.794
     - -0.184
   * - ``u_part1/g_bank[1].u_bank.u_ram.u_macro/B_CLK``
     - 1.829
     - -0.431
     - 0.795
     - -0.184
   * - ``u_part1/g_bank[2].u_bank.u_ram.u_macro/A_CLK``
     - 1.852
     - -0.409
     - 0.803
     - -0.176
   * - ``u_part1/g_bank[2].u_bank.u_ram.u_macro/B_CLK``
     - 1.852
     - -0.409
     - 0.803
     - -0.176
   * - ``u_part1/g_bank[3].u_bank.u_ram.u_macro/A_CLK``
     - 1.878
     - -0.383
     - 0.814
     - -0.165
   * - ``u_part1/g_bank[3].u_bank.u_ram.u_macro/B_CLK``
     - 1.878
     - -0.382
     - 0.814
     - -0.165
   * - ``u_part2/g_bank[0].u_bank.u_ram.u_macro/A_CLK``
     - 1.816
     - -0.444
     - 0.784
     - -0.195
   * - ``u_part2/g_bank[0].u_bank.u_ram.u_macro/B_CLK``
     - 1.816
     - -0.444
     - 0.784
     - -0.195
   * - ``u_part2/g_bank[1].u_bank.u_ram.u_macro/A_CLK``
     - 1.815
     - -0.445
     - 0.783
     - -0.196
   * - ``u_part2/g_bank[1].u_bank.u_ram.u_macro/B_CLK``
     - 1.815
     - -0.445
     - 0.783
     - -0.196
   * - ``u_part2/g_bank[2].u_bank.u_ram.u_macro/A_CLK``
     - 1.837
     - -0.423
     - 0.791
     - -0.188
   * - ``u_part2/g_bank[2].u_bank.u_ram.u_macro/B_CLK``
     - 1.838
     - -0.423
     - 0.791
     - -0.187
   * - ``u_part2/g_bank[3].u_bank.u_ram.u_macro/A_CLK``
     - 1.863
     - -0.397
     - 0.802
     - -0.177
   * - ``u_part2/g_bank[3].u_bank.u_ram.u_macro/B_CLK``
     - 1.864
     - -0.397
     - 0.802
     - -0.177
   * - ``u_part3/g_bank[0].u_bank.u_ram.u_macro/A_CLK``
     - 1.815
     - -0.445
     - 0.783
     - -0.196
   * - ``u_part3/g_bank[0].u_bank.u_ram.u_macro/B_CLK``
     - 1.815
     - -0.445
     - 0.783
     - -0.196
   * - ``u_part3/g_bank[1].u_bank.u_ram.u_macro/A_CLK``
     - 1.814
     - -0.446
     - 0.782
     - -0.197
   * - ``u_part3/g_bank[1].u_bank.u_ram.u_macro/B_CLK``
     - 1.814
     - -0.446
     - 0.782
     - -0.197
   * - ``u_part3/g_bank[2].u_bank.u_ram.u_macro/A_CLK``
     - 1.836
     - -0.424
     - 0.790
     - -0.188
   * - ``u_part3/g_bank[2].u_bank.u_ram.u_macro/B_CLK``
     - 1.836
     - -0.424
     - 0.790
     - -0.188
   * - ``u_part3/g_bank[3].u_bank.u_ram.u_macro/A_CLK``
     - 1.862
     - -0.398
     - 0.801
     - -0.177
   * - ``u_part3/g_bank[3].u_bank.u_ram.u_macro/B_CLK``
     - 1.862
     - -0.398
     - 0.801
     - -0.177
