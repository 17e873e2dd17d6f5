Register stage on the table answers at the top
==============================================

The first top placement (place_1) missed by 1.261 ns on one endpoint, the
register file's read of the partitions' ``cfg_rdata``, which leave the
partitions on their south edge. One register stage was added on the four
answers inside the register file (commit ``dd03af0``), and the top was placed
again with the same scripts.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ns)
     - TNS (ns)
     - worst path
   * - place_1
     - working tree on ``f6e1c9d``
     - -1.261
     - -1.266
     - ``u_register_file.cfg_addr`` to ``read_data[0]``, through the partitions
   * - answer_register
     - ``dd03af0``
     - -4.864
     - -57.408
     - ``u_register_file.cfg_addr[1]`` to ``read_data[9]``, 10 cells
   * - place_2
     - ``14c6fc7`` (stage removed)
     - -0.316
     - -0.896
     - ``u_register_file.cfg_write`` to ``counter[16]``, 17 cells

The new registers sit next to the partitions' south edge, and they drew the
read select, the counters and their clear logic after them, so that the
counters' own carry chains ran 1.6 mm north and back (``counter[35]`` to
``counter[42]`` at -4.688 ns). A region holding the register file in the north
band did not help as written: only its 131 named registers carry the
hierarchy prefix, and detailed placement failed (DPL-0036) on the rest.

The stage was taken out again. The same RTL as place_1, synthesized from the
committed top (``14c6fc7``, which includes the later top-level edits), then
placed at -0.316 ns, inside the target of -0.33 ns, with the worst path inside
the register file. The table answers no longer set the worst path. The
answer register stays an option for the clock-tree stage, together with a
region that takes the whole cone of the register file.
