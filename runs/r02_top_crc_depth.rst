Run 2: top placement, CRC depth
===============================

The top RTL of commit bfbb60a was synthesized with the four slices as black
boxes, timed by the slow view of run 1, placed and routed globally.

Failing paths
-------------

Placement missed the period by 96.6 ps (TNS -3.36 ns). Of the 90 failing
endpoints, 88 lay in the hasher's second stage::

    Startpoint: u_hasher.head_state[0]
    Endpoint:   u_hasher.out_set[0]
    37 cells, 29 of them XOR2 or XNOR2 (all SLVT), arrival 1145.7 ps,
    required 1049.1 ps, slack -96.6 ps

Most of the time went to a chain of two-input XOR gates, each 25 to
43 ps. No wire or fan-out was to blame (loads under 5 fF). A CRC-32C bit over
the 17 bytes is the parity of at most some 70 input bits, which a balanced
tree covers in 7 levels, so the RTL's bytewise loop was the cause. The RTL
fix (commit fe2c1b7) writes each CRC bit as a parity tree of the state and
data bits.

Synthesis also relaxed the whole clock (FLOW-042): it times
``u_tap.scan_config_register`` through the SCAN_CFG muxes into
``u_slice_*/scan_in`` at the nearest edges of ``tck`` and ``clk``, and
missed that path by 832 ps. The placement timer leaves the same path
unconstrained. The hasher was therefore built for a longer period than
1.111 ns.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 2 (bfbb60a)
     - run 3 (fe2c1b7)
   * - top cells after synthesis
     - 49,374
     - 40,658
   * - top cells after placement
     - 54,897
     - 44,299
   * - SLVT share
     - 10.7%
     - 1.0%
   * - placement WNS / TNS
     - -96.6 / -3,361.6 ps
     - +73.0 / 0 ps
   * - global route WNS
     - -102.2 ps
     - +49.4 ps
   * - global route overflow
     - 439 tracks on 414 edges
     - 112 tracks on 110 edges
