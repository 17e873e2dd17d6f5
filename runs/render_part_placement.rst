First placement of render_part
==============================

The partition was placed from the first synthesis netlist
(``build/render_part/synth/render_part.v``, 19,683 cells, 4,048 flops) on
commit ``f6e1c9d`` with the layout scripts of the working tree, at the slow
corner with ideal clocks and the functional SDC, 4 threads. Earlier trials on
a netlist from another synthesis run of the same RTL gave the same cell count
within 40 cells.

.. code-block:: sh

   make place-render_part views-render_part check-floorplan-render_part

The whole chain from the netlist to the placed database takes under 10 s,
7 to 9 s of it in placement. The three timing views and the LEF take 12 s.

What decided the floorplan
--------------------------

With the banks stacked against the east edge, Metal2 and Metal4 in the 80 um
corridor are the only way past them, and about 30 tracks fit in each 7.2 um
gcell. The first placements let the placer choose freely. It put the banks'
read-modify-write logic into the front end, next to the steering, and ran
every DIN, DOUT and address bit down the corridor. It also filled the
corridor's rows with front-end logic, whose rails and via stacks took a third
of the tracks there.

Holding each bank's logic in the band between its pair needed three things
before it helped. A region keeps every other cell out, so a band must take the
whole cone of logic whose outputs reach only that bank, and not just the named
registers. Tie cells and repair buffers made after the bands were filled must
join them too, or the legalizer drops them on the far side of the bank (the
macros' tied-off inputs alone are about 250 pins a bank). And the scan enable
and the reset had first been buffered by the placer as one tree over the
whole partition, which put 80 branches of ``scan_en`` through the corridor
beside bank 0. With a trunk buffer for each band, placed after global
placement, one net per band crosses.

Putting the read-issue registers in the bands as well halved the corridor
traffic, but the path from the kernel through the steering into the issue
compare then ran round the corridor and missed by 5.7 ns:

.. code-block:: text

   -5.660   15    u_kernel.out_bin[1]$_DFF_P_/Q    g_bank[2].u_bank.issue_low[0]$_DFF_P_/D

So the issue registers stay with the front end, and the corridor carries the
issue stage's outputs and the address feedback for the forwarding compare.
The rows in the corridor are cut, so it holds no cells.

The outline was then shortened to 66%: 30 rows come off the front end, and
the die is 785.28 x 1534.68 um.

Results
-------

Both runs below are on the final outline with the corridor free of rows.
Overflow counts the tracks used above the capacity that the layer
adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) leave, as the
router totals it (``router_overflow`` in the placement summary). In both
runs every congested gcell edge still has free tracks, and the router ended
without congestion.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - edges over
     - overflow
     - utilization
   * - no bands, one tree for scan_en and reset
     - -1.118
     - -11.589
     - -0.668
     - 2805
     - 4985
     - 62.8%
   * - bands, trunks, issue stage in the front end
     - -0.197
     - -1.774
     - -0.670
     - 1034
     - 1643
     - 65.8%

Hold is read with ideal clocks and is left to the clock tree stage.

Nets through the corridor, counted from the trial global route beside each
bank:

.. list-table::
   :header-rows: 1

   * - beside
     - nets
   * - ``g_bank[0]``
     - 265
   * - ``g_bank[1]``
     - 211
   * - ``g_bank[2]``
     - 214
   * - ``g_bank[3]``
     - 157

The most crowded gcell edges are in the corridor beside bank 0, where the
issue stage of all four banks and the address feedback cross. There a gcell
uses up to 33 tracks, where the adjustments leave 16 of its 30. The router reports that it placed some upper-layer wires
off their tracks, which is worth watching at detailed routing.

Worst paths
-----------

Setup at the slow corner, with the SDC's 5% derates and 0.2 ns uncertainty:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - depth
     - from
     - to
   * - -0.197
     - 26
     - ``g_bank[0].u_bank.update_match[0]``
     - ``g_bank[0].u_bank.write_data[16]``
   * - -0.096
     - 13
     - ``u_tables.access_addr[1]``
     - ``u_tables.cfg_rdata[0]``
   * - 0.060
     - 27
     - ``u_intensity.out_intensity``
     - ``u_kernel.out_contribution``
   * - 0.483
     - 11
     - ``core_rst_n``
     - ``g_bank[3].u_bank.issue_valid`` (recovery)

The first is the bank's forward and add in one cycle: the select of the
forwarding mux fans out to 32 bits, then a 16-bit ripple carry and the
saturation select follow, 26 cells in all. The bank's DIN and DOUT pins spread
over the macro's 703 um, so the carry chain spans 450 um of the band. A
faster adder, or the forward select taken a cycle earlier, would give this
path room. The second is the table read-back mux behind ``access_addr``. Both
meet the target of -0.33 ns, and no repair of timing was run at placement.

Checks
------

``make check-floorplan-render_part`` passed: four macros in R0 and MX, rows
and cells clear of the halos, Metal5 straps over every bank, 65.8% of the
rows, 105 pins north and 151 south, 4,048 scan flops and no plain flop left,
signals on Metal2 to Metal5 against the limit of Metal5. Its first run had
failed on 16 supply pins of the eight trunk buffers, which were made after
the grid. The placement now reconnects them.

On the copy of the DEF with banks turned by 90 degrees and ``VDDARRAY!``
left open (``make check-floorplan-selftest``) it failed as it must:

.. code-block:: text

   FAIL g_bank\[0\].u_bank.u_ram.u_macro is placed R90, only R0 and MX are allowed
   FAIL g_bank\[0\].u_bank.u_ram.u_macro/VDDARRAY! is not on a POWER net
   FAIL row ROW_229 enters the halo of g_bank\[0\].u_bank.u_ram.u_macro
   floorplan check of render_part: 7 failures

The early sign-off (``signoff run signoff/render_part.toml --early
build/render_part/layout/place.def``) said SIGNOFF PARTIAL with lock, sdc,
constrained and exceptions passed and placement not applicable.

Open
----

- The output ports have no slew limit, so the repair leaves the drain bus as
  it is (the slowest, ``busy``, at 0.96 ns).
- The port net of ``core_rst_n`` drives the trunks over the length of the
  partition and is left out of the repair, and the repair warns that
  switching neighbours could disturb it. Its proper tree comes with the
  clock tree.
- Scan chains are not stitched, so ``scan_out`` has no driver yet.
