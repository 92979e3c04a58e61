Run 11: the top routed, with a clock tree balanced to the slices
================================================================

The top of commit 8541f53 was placed again on the routed slice of run 10 and
taken through the clock tree, global and detailed routing and fill to a GDS
that references the slice's own GDS cell.

Global route
------------

With the flow of run 7 the placement ended with 162 tracks of overflow at
global route, all east-west and all in the test box at the centre of the
strip's south side (30 x 20 um, about 720 registers). The congestion map put
97 of them inside the box and the rest at its east edge::

    violation type: Horizontal congestion
    comment: capacity:15 usage:17 congestion:2
    bbox = (132.2400, 172.7100) - (132.8100, 173.2800)

The box packed the test logic so densely that its own rows ran out of
horizontal tracks, and the crossbar's wires had to pass beside it at the
centre. Each change below was judged at global route on the same netlist.

.. list-table::
   :header-rows: 1

   * - test box
     - strip
     - adjustment M2, M4, M6 / others
     - overflow
   * - 30 x 20 um
     - 70.2 um
     - 0.25 / 0.25
     - 162 tracks
   * - 40 x 30 um
     - 70.2 um
     - 0.25 / 0.25
     - 84 tracks, at both side edges of the box
   * - 40 x 30 um
     - 70.2 um
     - 0.15 / 0.25
     - 8 tracks, at its east edge
   * - 40 x 30 um
     - 75.6 um
     - 0.15 / 0.25
     - none
   * - 60 x 20 um
     - 70.2 um
     - 0.15 / 0.25
     - none

Run 11 keeps the strip and the die (236.9 x 411.5 um) and stretches the test
box to 60 x 20 um along the strip's south edge. The east-west layers M2, M4
and M6 keep 85% of their tracks at global route, the vertical ones 75%. The
placement then met setup by 115.3 ps. After the clock tree, global route ends
with no overflow. The repair that follows and its incremental route leave 3
tracks over, vertical, at the north edge of the test box, which detailed
routing clears.

Clock tree
----------

The clock enters at the south end of the channel between the south slices,
where an entry buffer drives a trunk up to the die centre. There one root
drives the register tree, one driver feeds each slice through a buffer at its
clock pin, and one feeds the clk input of the ring clock mux. The slices, the
SRAMs and that mux input were taken off clk before the tree, which was built
on the registers alone (10,156 sinks, 330 buffers, four levels). Each SRAM
then got a driver beside the nearest leaf buffer and a buffer at its pin, as
in the slice.

The top's registers must be clocked when the slices' registers are, at each
slice pin's arrival plus the slice's mean register latency (243.5, 174.4 and
135.2 ps at the slow, typical and fast corners, from run 10). Before
balancing the top's registers came 66.5 ps early at the typical corner. Five
buffers ahead of the register tree (14.3 ps each) closed the gap, and one
buffer on the mux input brings the ring registers, which run on clk through
the mux in the scan modes, onto the core's mean.

.. list-table::
   :header-rows: 1

   * - corner
     - slices less top registers
     - top registers less ring registers on clk
   * - slow
     - -11.3 ps
     - +13.3 ps
   * - typical
     - -5.7 ps
     - -5.3 ps
   * - fast
     - -2.9 ps
     - -14.8 ps

The slice's own register spread is 146 to 176 ps at the typical corner, and
the top's tree has 12.8 ps of skew, so the estimate across the hierarchy is
about 50 ps against the limit of 100 ps. Flat timing of both levels measures
it after sign-off (run 12).

The router's repairs also buffer nets that switching neighbours could flip.
At global route that took 624 buffers on 464 nets over and into the slices,
and no limit asks for it, so the top's stages now turn it off.

Figures of the flow
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow / typical / fast
     - hold WNS slow / typical / fast
     - latency slow / typical / fast
     - clock slew slow / typical / fast
   * - tree
     - +63.8 / +222.0 / +277.9 ps
     - +25.0 / +16.6 / +8.3 ps
     - 484.9 / 359.2 / 284.8 ps
     - 45.3 / 35.4 / 31.6 ps
   * - global route
     - +48.6 / - / +251.4 ps
     - +28.5 / - / +10.8 ps
     - 487.3 / - / 285.2 ps
     - 46.0 / - / 31.6 ps
   * - filled, extracted
     - +65.6 / +230.1 / +285.9 ps
     - +17.0 / +14.5 / +9.1 ps
     - 463.4 / 341.3 / 269.4 ps
     - 45.7 / 35.1 / 30.9 ps

TNS is 0 at every stage and corner. The filled top has 48,165 cells at 89.1%
of its rows, SLVT 0.3% of the cells, and hold buffers 1.39% of the cell area.
Detailed routing on M2 to M7 ended with no violation, and the antenna check
found nothing, since the kit has no antenna rules.

Not checked
-----------

The hierarchy's skew above is an estimate from each level's figures, not a
flat measurement. The latency figures are the top registers' alone.
