Run 1: first slice placement
============================

The slice RTL of commit 218def5 was synthesized and placed with its own
constraints (``func`` mode) at the slow corner. Timing is on estimated wires
with ideal clocks, scan flops, clock gates, 5% derates (10% on the SRAMs) and
30 ps of setup uncertainty.

Outline
-------

The two way SRAMs stacked on each side set the core height: 2 x 84 um,
rounded up to 623 rows of 0.27 um, which gives 168.21 um. The width follows
from 56% utilization over the core, counting cells after the scan swap, an
allowance of 1.2% for taps and the five SRAMs (7,022 um2). A margin of
1.08 um on every side gives the die.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 111.83 x 168.21 um
   * - die
     - 113.99 x 170.37 um (aspect 1.49)
   * - utilization after placement
     - 56.8%
   * - cells after synthesis / after placement
     - 19,529 / 20,919
   * - registers
     - 5,942, all scanned (four segments of 1,485 or 1,486)
   * - SLVT share
     - 0.0%

Timing
------

Setup is met by 102 ps. The worst paths run from the forwarding select into
the write history, and from the stage-9 key into the scan response FIFO::

    102.35 u_pipe.s10_meta_select[7] -> u_pipe.u_forward.history_meta[0][95]
    158.72 u_pipe.s9_key[82] -> u_response.u_scan_fifo.entries[0][631]

Hold reads -6.4 ps at the fast corner with ideal clocks. It is not repaired
before the clock tree, so it says nothing yet.

The placed netlist with stitched scan was proved equal to the RTL with
``scan_en`` held at 0 and the scan outputs left out.

Not checked
-----------

Congestion inside the slice and its clock tree are not looked at yet, and
the slice views are written from placement with ideal clocks.
