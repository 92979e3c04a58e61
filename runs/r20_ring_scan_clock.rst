Run 20: the ring's scan clock from the trunk's south end
========================================================

Run 18 signed off the top with +2.9 ps of hold in both scan modes at FF,
from the core's mirror registers (``u_ring.u_regs.mirror_data``) to the ring
node's (``u_ring.u_node.mirror``). In the scan modes the ring's registers
take clk through the clock mux, and the mux's clk input was driven from the
die centre: the trunk runs 200 um up the south channel to the centre, and
that branch ran 200 um back down it to the ring node. Sign-off read that
wire about 30 ps slower than the router did, and the own skew check read
189 ps of slew at SS at its far end. The ring's registers therefore clocked
after the core's in sign-off's view while the router had them balanced.

First try: the ECO stage padded every data and scan input of the ring
node's registers under 30 ps as the router reads them (110 buffers, no
router violation). The timing group then read +3.0 ps: the worst end,
``u_ring.u_node.mirror[100]/D``, was above 30 ps in the router's view, so
no buffer reached it. The target is the router's figure, and the wire's
error was larger than the margin.

The fix: the branch now taps the trunk at its south end, beside the ring
node, and the tree's delay buffers bring it to the core's mean (9 buffers;
the ring minus the core at -18.2, -2.4 and +4.9 ps at the slow, typical and
fast corners, as the router estimates after placement). The ECO stage keeps
its second target, at 15 ps, for the ring node's other registers; it found
none under it. The timing and electrical groups::

    PASS  electrical   25 of 25 items passed, 308 s
    PASS  slack        84 of 84 items passed, 309 s
    figures: period_ns=1.111 setup_slack_ns=0.045952 hold_slack_ns=0.011959

The worst hold end, +12.0 ps in every mode at FF, lies inside the core
(``u_parser.entry_value_size[14]``), and setup at SS rose from +28.6 to
+46.0 ps. The whole sign-off of this layout is run 21.
