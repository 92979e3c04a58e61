Run 13: the top rebuilt with the fixes of run 12
================================================

The top was built again from its floorplan with the fixes of run 12, and
the timing, layout, deck and logic groups of the sign-off ran on it
(``--only timing,layout,decks,logic``, in a folder of their own). A second
build (13b) added the fixes for the ring inputs that this run showed, and
its timing group ran once more.

Global route ended with no overflow, before and after the repair's
incremental route, and detailed routing on M2 to M7 with no violation.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow / typical / fast
     - hold WNS slow / typical / fast
     - latency slow / typical / fast
     - clock slew slow / typical / fast
   * - tree
     - -3.9 / +156.1 / +244.4 ps
     - +21.6 / +19.3 / +8.3 ps
     - 492.5 / 362.3 / 286.6 ps
     - 32.9 / 27.5 / 25.5 ps
   * - global route
     - +41.5 / - / +266.6 ps
     - +34.0 / - / +11.6 ps
     - 499.9 / - / 290.3 ps
     - 35.4 / - / 22.4 ps
   * - filled, extracted
     - +63.4 / +213.3 / +282.0 ps
     - +26.0 / +19.4 / +11.2 ps
     - 474.2 / 345.8 / 271.9 ps
     - 33.8 / 23.6 / 18.9 ps

The negative slack after the tree lies on ``scan_en`` into the slices alone,
which the flow times at 40% of the functional cycle and sign-off at the
tester's 4 ns. The filled top has 48,613 cells at 89.2% of its rows, SLVT
4.0% of the cells and hold buffers 1.68% of the cell area. The tree was
balanced with four buffers ahead of the registers and one on the mux input.
Slices less top registers came to -7.1, -1.3 and +1.1 ps at the slow,
typical and fast corners.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - run 12
     - run 13
   * - placement
     - no verdict
     - passes
   * - lvs
     - slices astray in the GDS
     - passes
   * - crossings
     - a synchronizer's first stage feeds a lockup latch
     - passes
   * - ir, VDD / VSS
     - 2.44% / 3.36%
     - 1.57% / 1.48% (at most 2.0%)
   * - slack, hold in the scan modes at FF
     - -15.9 ps, 84 ends, core to ring
     - -21.6 ps, 3 ends, ``ring_in_data[1..3]`` to ``u_ring.u_node.input_data``
   * - electrical, ports without a buffer
     - 15 (``scan_in``)
     - 3 (``ring_in_data[1..3]``)
   * - electrical, slew at SS
     - 2 pins, 336 ps
     - 1 pin, ``rebuffer6145/A`` at 321.1 ps (at most 320)

The three ring inputs had lost their port buffers in repair, and their hold
was never repaired: the functional constraints time them against ring_clk,
and in test mode ring_clk no longer reaches their registers, so the flow's
test-mode pass left them out. The flow now gives them clk with no minimum
delay in that pass, the router's repairs keep every port buffer, and the
repair at global route keeps 20% of each slew limit in hand.

The own check of skew across both levels read 51.5 ps at SS and 39.9 ps at
FF in the scan modes. In the func and mbist modes it counts the ring
registers under clk, with their ring_clk arrival (234.1 ps at SS), and
fails at 278.0 ps. The top's clk registers alone span 480.2 to 512.1 ps at
SS there and the slices' 460.6 to 482.5 ps, 51.5 ps in all.

Run 13b
-------

With those changes, global route again ended with no overflow and detailed
routing with no violation (setup +64.2 ps at SS, hold +11.2 ps at FF, SLVT
3.3%, hold buffers 1.76% of the cell area). Its timing group passed every
electrical item. One hold end is left in each scan mode at FF:
``ring_in_data[1]`` to ``u_ring.u_node.input_data[1]``, at -1.3 ps, inside
the flow's 5 ps margin as the flow estimated it.

Not checked
-----------

Drc on the layout of run 13 was 88 windows of 284 into its run when this
record was written. Two rules that stock blocks do not break had markers there:
V1.M2.EN.2 (45, in one column at x = 178.3 um, y = 186 to 196 um) and
M2.S.6 (one, at 117.8, 233.7 um). The layout of run 13b went through the
timing group alone.
