Runs 4 and 5: top channels and unit order
=========================================

Run 3 met timing at global route, but the placer had spread the units in
its own order, against the plan's floorplan. Register centroids after
placement (x from the west edge of a 238 um die, strip from y = 170 to 241 um):

.. list-table::
   :header-rows: 1

   * - unit
     - run 3
     - run 4, no rows in the channels
     - run 5, with fences
   * - ``u_parser``
     - 134.6, 239.4
     - 149.1, 197.5
     - 24.5, 211.3
   * - ``u_hasher``
     - 157.1, 225.2
     - 175.1, 212.6
     - 43.7, 193.6
   * - ``u_completion``
     - 67.7, 216.8
     - 54.1, 206.8
     - 49.7, 221.9
   * - ``u_hazard``
     - 141.1, 197.9
     - 133.4, 209.6
     - 86.4, 202.5
   * - ``u_dispatch``
     - 78.5, 211.1
     - 77.0, 203.5
     - 136.5, 212.4
   * - ``u_map_if``
     - 210.5, 184.2
     - 217.3, 185.8
     - 220.4, 185.0
   * - ``u_ring``
     - 117.8, 63.2
     - 12.3, 211.4
     - 114.5, 183.5
   * - ``u_tap``
     - 117.9, 151.6
     - 206.2, 177.5
     - 128.4, 179.2

In run 3 the ring node and the TAP sat down in the south channel, next to
their pins, up to 170 um from the strip. Run 4 leaves the channels between the
slices of a pair without rows (a side halo of half the channel at the tap
step). The ring and the TAP then went to opposite ends of the strip, and the
parser stayed east of the tracker.

Run 5 holds the registers of the test logic (TAP, ring node, test control,
top MBIST, reset synchronizers) in a 30 x 20 um box at the centre of the
strip's south side, and the parser's registers in a 12 um column at the west
end. The logic between registers stays free. The units then fall into the
plan's order from west to east: parser, hasher, completion, tracker and list,
test logic, dispatch, staging SRAM and mapping interface.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
     - run 5
   * - placement WNS
     - +73.0 ps
     - +101.1 ps
     - +80.0 ps
   * - global route WNS
     - +49.4 ps
     - +82.8 ps
     - +40.3 ps
   * - overflow
     - 112 tracks on 110 edges
     - 2 tracks on 2 edges
     - 120 tracks on 116 edges
   * - tightest area
     - 106%, east of the centre
     - 103%, at the centre
     - 104%, by the tracker

The order costs 42 ps and about 118 tracks of overflow against run 4, all
east-west, and no part of the die is above 100%. The plan's order is kept,
because it puts the clock entry, the test logic and the crossbar at the
centre. Run 4 is the fallback if detailed routing does not clear the
overflow.

The slice of the same commit was placed and routed globally by hand for
comparison: 20,365 cells at 56.8%, met by 212.7 ps after global route, with
no overflow left (the tightest gcell at 89%).

Not checked
-----------

Detailed routing was not run. The synthesis of both runs still relaxes the
clock over the SCAN_CFG path (run 2).
