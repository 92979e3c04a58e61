Run 3: top global route before the outline is frozen
====================================================

The top of commit fe2c1b7 was placed in the planned outline and routed
globally on M2 to M7 with the slices' real pins, as the plan review asked
before the outline is frozen.

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 237.98 x 410.94 um
   * - slices
     - 113.99 x 170.37 um, R0, MY, MX and R180, port edges on the strip
   * - strip
     - 70.2 um (260 rows), from the crossing cut, not from the cells
   * - channel between the slices of a pair
     - 9.97 um after snapping to tracks
   * - staging SRAM
     - east end, under the north edge of the strip
   * - list context SRAM
     - west end, over the south edge of the strip
   * - top cells after placement
     - 44,299 (the plan estimated 18,000)

Congestion
----------

The route ends with 112 tracks of overflow on 110 gcell edges, none short
of tracks on a whole edge, and no part of the die above 100% (the router's
figure rounds to 0.0%)::

    Layer   Resource   Demand   Usage   Max H / Max V / Total
    M2        429829   119327   27.8%    1 / 0 /  32
    M4        472960   226055   47.8%    2 / 0 /  55
    M6        319382   141760   44.4%    1 / 0 /  24
    M7       1558297    61848    4.0%    0 / 1 /   1
    Tightest area (151.6, 209.8) (153.9, 212.0) um: 106% of what
    detailed routing can fill

All of it is east-west congestion (M2, M4, M6) in the east half of the strip,
between the dispatch crossbar and the pin clusters of the two east slices.
The south channel carries its 61 ports without overflow. The placement
estimate (``reports/congestion.png``) also shows a hot spot where the north
channel between the slices meets the strip, where the placer puts cells.

Timing after global route is met by 49.4 ps (TNS 0). The worst paths are in
the tracker, from the valid bits to the parser's ``cmd_ready``.

Not checked
-----------

Detailed routing was not run, so the overflow is not yet shown to clear.
The synthesis clock was relaxed by the SCAN_CFG path described in run 2.
The top cell count is 2.5 times the plan's estimate, which the strip's
utilization absorbs at this size.
