.. Written by scripts/pin_table.py (make pin-table) from the routed DEF. Do not edit.

Read from the routed DEF of ``paola_lwr``, die 3230.40 x 2153.60 um.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 14 30 6

   * - port
     - dir
     - edge
     - layer
     - position (um)
     - bits
   * - ``core_rst_n``
     - in
     - north
     - Metal2
     - 1545.60
     - 1
   * - ``test_mode``
     - in
     - north
     - Metal4
     - 1545.60
     - 1
   * - ``scan_en``
     - in
     - north
     - Metal2
     - 1546.56
     - 1
   * - ``scene_last``
     - in
     - north
     - Metal2
     - 1563.84
     - 1
   * - ``scene_ready``
     - out
     - north
     - Metal2
     - 1576.32
     - 1
   * - ``scene_valid``
     - in
     - north
     - Metal2
     - 1580.16
     - 1
   * - ``scan_in[19:0]``
     - in
     - north
     - Metal2
     - 1597.44 to 1615.68
     - 20
   * - ``core_clk``
     - in
     - north
     - Metal4
     - 1615.20
     - 1
   * - ``scene_data[63:0]``
     - in
     - north
     - Metal2
     - 1616.64 to 1677.12
     - 64
   * - ``scan_out[19:0]``
     - out
     - north
     - Metal4
     - 1628.16 to 1646.40
     - 20
   * - ``dac_shot_ready``
     - out
     - south
     - Metal4
     - 1565.76
     - 1
   * - ``trig_time[15:0]``
     - in
     - south
     - Metal2
     - 1565.76 to 1580.16
     - 16
   * - ``trig_valid``
     - in
     - south
     - Metal4
     - 1566.72
     - 1
   * - ``dac_marker[3:0]``
     - out
     - south
     - Metal4
     - 1568.64 to 1571.52
     - 4
   * - ``dac_data[55:0]``
     - out
     - south
     - Metal2
     - 1611.84 to 1664.64
     - 56
   * - ``ring_rst_n``
     - in
     - west
     - Metal3
     - 1921.92
     - 1
   * - ``ring_out_data[7:0]``
     - out
     - west
     - Metal3
     - 1922.76 to 1928.64
     - 8
   * - ``ring_in_data[7:0]``
     - in
     - west
     - Metal3
     - 1929.48 to 1935.36
     - 8
   * - ``ring_node_id[3:0]``
     - in
     - west
     - Metal3
     - 1936.20 to 1938.72
     - 4
   * - ``ring_clk``
     - in
     - west
     - Metal3
     - 1943.76
     - 1
   * - ``ring_out_valid``
     - out
     - west
     - Metal3
     - 1947.12
     - 1
   * - ``ring_in_valid``
     - in
     - west
     - Metal3
     - 1949.64
     - 1

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - shapes
     - direction
     - width (um)
     - pitch (um)
     - x range (um)
     - y range (um)
   * - ``VDD``
     - TopMetal2
     - 21
     - east-west
     - 10.00
     - 100.00
     - 4.80 to 3225.60
     - 68.78 to 2078.78
   * - ``VSS``
     - TopMetal2
     - 22
     - east-west
     - 10.00
     - 100.00
     - 4.80 to 3225.60
     - 18.78 to 2128.78
