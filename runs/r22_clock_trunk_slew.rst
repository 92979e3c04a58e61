Run 22: repeaters for the clocks in the south channel
=====================================================

The constraints of both levels now limit the slew on every clock path to
80 ps (``set_max_transition -clock_path``, derived in the specification,
Clocks and modes). Measured on run 21's layout, three pins broke it in every
mode. All three are at the far end of a wire that comes up the south
channel, which had rows only at its south end:

* ``clk_centre_buffer/A``, at the end of the 200 um trunk from the entry
  buffer to the die centre, 130.6 ps at SS;
* ``clkbuf_0_tck_tree/A``, the root of the TAP tree in the strip, 170 um from
  the ``tck`` entry buffer, 100.7 ps;
* ``clkbuf_1_0_0__11542_/A`` in the ring tree, whose root the tree builder put
  next to the ring clock mux at the channel's south end, 150 um from the
  ring's registers, 89.6 ps.

Two islands of four rows now stay in the south channel, at 70.2 and
120.4 um. The floorplan keeps them under placement blockages between their
taps, and the tree stage removes the blockages and puts one repeater for
each clock in each island: ``BUFx24`` on the trunk, which also gets a third
at the strip's south edge, and ``BUFx12f`` for ``tck`` and for the ring
clock, whose mux output first gets a buffer beside the mux. The tree builder
then starts from the last repeater. The first try stopped in placement
(``DPL-0033``) because the blockages covered the islands' taps; the second
leaves the taps outside them.

The new own check ``make clock-slew`` reads every pin that carries a clock
in both levels, flat, with the sign-off parasitics, in every mode at SS and
FF. On the bad case in ``tests/cases`` (a slice with 100 um of wire inside
its clock chain) it fails::

    FAIL clock_slew func slow: 18 of 106 clock pins over 80 ps, worst 274.6 ps at u_slice_0/clock_delay_6/A (BUFx2_ASAP7_75t_R)

On run 21's layout::

    FAIL clock_slew func slow: 3 of 36763 clock pins over 80 ps, worst 130.6 ps at clk_centre_buffer/A (BUFx24_ASAP7_75t_R); clk 130.6 ps at clk_centre_buffer/A, ring_clk 89.6 ps at clkbuf_1_0_0__11542_/A, tck 100.7 ps at clkbuf_0_tck_tree/A

On run 22's layout::

    PASS clock_slew func slow: 36563 clock pins within 80 ps; worst clk 54.8 ps at u_slice_0_clock_buffer/A, ring_clk 54.7 ps at clkbuf_leaf_8_ring_clock_3/A, tck 56.6 ps at clkbuf_0__33477_/A

.. list-table:: Run 21 against run 22 (top; sign-off slack from the timing reports of each run)
   :header-rows: 1

   * - figure
     - run 21
     - run 22
   * - worst clock pin, clk, SS / FF
     - 130.6 / 126.0 ps (trunk end)
     - 54.8 / 46.1 ps (a slice branch's buffer)
   * - worst clock pin, ring_clk, SS / FF
     - 89.6 / 85.4 ps
     - 54.7 / 40.4 ps
   * - worst clock pin, tck, SS / FF
     - 100.7 / 97.1 ps
     - 56.6 / 26.9 ps
   * - skew across both levels, SS (func and mbist / scan) and FF
     - 40.2 / 51.3 ps, 20.0 ps
     - 41.0 / 51.4 ps, 21.3 ps
   * - setup, SS and FF
     - +46.0 ps, +264.2 ps
     - +70.0 ps, +287.9 ps
   * - hold, SS (func / scan capture) and FF
     - +35.4 / +28.8 ps, +12.0 ps
     - +39.3 / +37.8 ps, +10.7 ps
   * - flat timing across both levels, setup SS, hold SS and FF
     - +67.3, +8.2, +12.0 ps
     - +90.0, +19.8, +10.7 ps
   * - core clock latency at SS (router)
     - 474.6 ps
     - 508.2 ps
   * - placed cells, hold-buffer area (router)
     - 48,776, 1.71%
     - 49,448, 2.24%

The repeaters add about 34 ps of latency to the core clock at SS, which
both levels see alike. Setup improved because the trunk's edge is now sharp
at the centre. Global route's hold repair added about 1,400 cells where run
21's added 935: its worst hold before repair was +4.4 ps at FF where run 21
had +3.0, so the difference is in how many ends sat just under the margin,
not in one path. The hold-buffer share stays far under its 10% limit.

The slice was built again with its new constraints (the limit is one of the
stamped inputs) and reads +189.3 ps of setup and +11.7 ps of hold, against
+210.0 and +11.2 in run 21.

Not run to the end: the sign-off runs of this layout were whole runs of both
levels, but the bench was being changed under them, so their bench, mutant,
coverage, gate simulation, power and record checks read a bench that was not
yet whole, and the top's run was stopped after its IR-drop check, before
DRC. Their layout, timing, electrical and clock checks passed. The layout
checks of this floorplan are in the next whole run.
