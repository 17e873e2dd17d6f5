Partition corridor: global route overflow
=========================================

The first full pass ended the partition's global route with 45 gcell edges
carrying more wires than free tracks, all at the west corridor and the drain
band's west end (45 gcell edges with more wires than free tracks, by the
router's report). The detailed route closed it with no marker, but the
congestion stayed.

Which nets cross the corridor
-----------------------------

The routed nets of the partition's final DEF that have a vertical wire in
the corridor (x below 81 um) at the height of the lowest bank (y = 170 um)
were counted, and each was followed through buffers to its driver and loads:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - nets
   * - drain registers ``u_drain.drain_data``
     - ports ``drain_data``
     - 209
   * - bank read registers ``read_data``
     - drain registers
     - 122
   * - configuration read-back ``u_tables.cfg_rdata``
     - ports ``cfg_rdata``
     - 16
   * - others (clock, scan enable, reset, busy)
     - 
     - 16

The drain registers and the ``drain_data`` pins are both at the south edge,
so 209 of the 363 nets had no reason to be in the corridor. The stitching
stage adds a buffer on every port, and those buffers belonged to no band.
The drain band is a placement region that keeps other cells out, so each
south port buffer was legalized at the nearest free row outside the regions,
at the foot of the front end (``output8274`` at 386.40, 910.98 for
``drain_data[84]``, whose pin is at 367.68, 0). Each drain bit then ran 800 um
up the corridor to its buffer and 800 um down again, and the repairs after
the clock tree added rebuffers along the way in band B.

The fix and the height
----------------------

Each port buffer now joins the region that its port faces, and is put beside
its pin before legalization (``flow/stitch.tcl``): 151 buffers joined the
drain band. The four rows of the taller outline went to the drain band too
(``runs/outline_freeze.rst``), where the remaining nets turn east.

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - commit ``bef410c``
   * - nets through the corridor at the lowest bank
     - 363
     - 153
   * - gcell edges over free tracks after the routed repair
     - 45
     - 0
   * - gcell edges over adjusted capacity, all with free tracks
     - 1,130 in the report
     - 227 (421 with the clock regions of ``bad65c2``)
   * - route stage run time, 8 threads
     - 104 s
     - 29 s

Detailed routing now starts with no overflow, and ends with no marker.

Congestion maps
---------------

``scripts/congestion_map.py`` draws the global route's congestion report over
the macros of the DEF: yellow for 1 to 2 tracks over the adjusted capacity,
orange for 3 to 5 and red for 6 or more. North is up, the banks are grey and
the corridor runs along the west edge.

.. list-table::

   * - .. image:: pictures/render_part_congestion_before.png
          :width: 250px
     - .. image:: pictures/render_part_congestion_after.png
          :width: 250px
   * - first full pass (red: the corridor beside the lowest bank)
     - commit ``bef410c``

The pictures were made with

.. code-block:: sh

   python3 scripts/congestion_map.py --def build/render_part/final/render_part.def \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
     --congestion build/render_part/layout/reports/route_congestion.rpt --png PICTURE.png

The remaining edges over the adjusted capacity lie beside the top bank, where
the band A read data and the front end's nets to band B share the corridor.
They all have free tracks.
