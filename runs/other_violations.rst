Other violations on the outline at freeze
=========================================

Besides the skew, the IR count and the corridor (their own run records),
the new outline and the clock work brought the violations below. Each was
found in a report of the flow or of the sign-off command on a layout that
``make layout`` built, and each fix went into the flow, never into a
hand edit of a database.

Removal and the port-buffer rule at the top
-------------------------------------------

On the layout of commit ``0ae90d5`` a sign-off run of the top (every group
but the decks and the logic proofs) failed two checks:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 35 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   FAIL  slack        45 of 48 items passed, 35 s
           fail removal/shift/slow_1p08V_125C: -0.012137 ns (at least 0), core_rst_n to u_core_reset.stage2$_DFF_PN0_/RESET_B; 3 of 326 endpoints miss, by 0.03477 ns in all

During placement the repair had already put a buffer (``rebuffer2537``)
between ``core_rst_n`` and its loads, so the port buffering step added none,
and the clock tree stage, which repairs timing, then took that buffer out. The
port then met its synchronizer directly, and in shift mode, where the port's
least input delay is 0, the shorter path missed removal. From the clock tree
on, the top's port buffers are now dont_touch (``keep_port_buffers``, commit
``dc20f54``). The partition's port buffers had survived its repairs, so its
signed-off layout was kept as it was.

.. list-table::
   :header-rows: 1

   * - check, paola_lwr
     - commit ``0ae90d5``
     - commit ``a77790e``
   * - electrical, port buffers
     - 1 port without a buffer
     - pass
   * - removal, shift mode, worst corner
     - -0.020 ns
     - pass (worst hold or removal +0.026 ns)

Setup on the top's input ports
------------------------------

At commit ``86408ff`` the flow's finish stage read -0.062 ns on the input
path from ``scene_data[0]`` to ``u_tile_writer.g_buffer[1].hold_data[0]``,
while the ECO stage before it had read +0.165 ns. The port budgets count
from a register near the mean arrival, which the ECO stage had chosen
before its first round moved the band chains. The stage now reads the SDC
again after changing the chains (commit ``c718ccb``), and the flow's finish
reads +0.188 ns on the layout of ``a77790e``. Flat timing meets setup by
0.579 ns.

Hold after routing
------------------

Routing left the top's fast-corner hold at +0.011 ns on the layout of
commit ``86408ff``, under the flow's margin of 0.05 ns. The ECO stage
repaired it to +0.051 ns on the extracted wires (``runs/eco.rst``). On the
layout of ``a77790e`` routing left +0.052 ns and the stage kept it at
+0.051 ns. The sign-off command reads +0.026 ns as the worst hold or removal
slack over both modes and all three corners, and flat timing of both levels
+0.079 ns in functional mode and +0.038 ns in shift mode at the fast
corner, an estimate.

Slew, capacitance and fanout
----------------------------

No slew or fanout violation was left after routing at either level. At the
top the flow counts 480 capacitance violations on the data outputs of the
top SRAMs. They come from the platform's copy of the SRAM Liberty, whose
``A_DOUT`` limit of 0.064 pF no wire meets, and they start no repair
(``runs/eco.rst``). Sign-off's electrical check reads the kit's own SRAM
views and passes at both levels.

Antenna and DRC
---------------

``check_antennas`` finds no violation at either level after routing, and
sign-off's ``antenna`` check passes at both. The stricter copy of the kit's
antenna deck, which gives no credit to a driver that only a higher metal
joins (``make check-antenna-strict-paola_lwr``), ran on the top's GDS with
the partitions merged in and found none:

.. code-block:: text

   antenna paola_lwr: 0 violations (report build/measure/antenna/antenna.lyrdb)

So no antenna diode was added at the partitions' edges. The router ended
with no marker at either level, and the sign-off command's ``drc`` and
``lvs`` checks are recorded in ``runs/release_1_0.rst``.
