Run 8: the slice routed, and its first sign-off
===============================================

The placed slice of run 7 was taken through the clock tree, global and
detailed routing and fill to a GDS, with the views for the top written from
the routed database. The whole sign-off then ran once on it.

Clock tree
----------

The tree is built from BUFx12f with a BUFx24 root, on M5 wire values, with a
skew bound of 20 ps and a register slew aim of 50 ps. The builder reported
5.9 ps of skew over 5,946 sinks, five levels and 188 buffers.

The SRAM clock pins were taken off the clock before the tree. Hung back on
the leaf's parent net next to each pin, the north SRAMs were clocked up to
140 ps late: no register lies within 40 to 90 um of their pins, and the
SRAM's 25 fF at the end of that wire was slow. The first hold repair then
faced 654 failing ends, 97 ps at worst into ``u_sram_meta``::

    clkbuf_4_9__f_clk/Y   28.75  123.35
    u_sram_meta.u_macro/clk  137.69  261.04   (wire)
    -97.28   slack (VIOLATED)

Each SRAM now gets a driver beside the nearest leaf buffer, fed from the net
two buffers above that leaf, and a buffer at its pin. Its clock passes as
many buffers as the registers' do. Hold repair after the tree fell from 2,647
buffers (6.0% of cell area) to 578 (1.4%).

.. list-table::
   :header-rows: 1

   * - SRAM clock at the fast corner
     - on the leaf's parent net
     - two buffers of its own
   * - register mean
     - 138.3 ps
     - 138.4 ps
   * - ``u_sram_meta``
     - 261.0 ps
     - 157.1 ps
   * - ``u_sram_way_0`` / ``u_sram_way_2``
     - 151.9 / 151.4 ps
     - 141.8 / 139.8 ps
   * - ``u_sram_way_3``
     - 183.1 ps
     - 169.5 ps
   * - hold buffers after the tree
     - 2,647
     - 578

Routing
-------

Global routing ended with no overflow (tightest gcell at 89%). Detailed
routing left two M4 spacing faults, between the wire from the lowest pin of
an upper way SRAM and the obstruction of the SRAM below it, which stood flush::

    Metal Spacing  net:_06199_ inst:u_sram_way_0.u_macro
    bbox = (17.7760, 85.1040) - (17.8000, 85.1520) on Layer M4

The stacked SRAMs now keep a gap of 0.48 um (ten M4 tracks). The core grows
by one row, and the route closes with no violation.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow
     - hold WNS fast
     - latency slow / fast
     - clock slew slow / fast
     - hold buffers
   * - tree
     - +195.3 ps
     - +9.8 ps
     - 232.9 / 127.8 ps
     - 35.0 / 19.1 ps
     - 1.36%
   * - global route
     - +204.0 ps
     - +10.8 ps
     - 238.8 / 131.4 ps
     - 37.1 / 21.2 ps
     - 2.02%
   * - detailed route, extracted
     - +215.7 ps
     - +9.1 ps
     - 224.8 / 123.8 ps
     - 36.6 / 20.2 ps
     - 2.02%

At the typical corner the filled slice met setup by 281.4 ps and hold by
19.8 ps, with a mean latency of 160.1 ps and a clock slew of 25.4 ps. TNS was
0 at every corner, SLVT 0.1% of the cells and utilization 57.5%.

Sign-off
--------

The whole sign-off failed on five groups:

- ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power`` and ``ir``: the
  bench did not build, because the slice's configuration named no model for
  the top's two SRAMs, which the shared bench instantiates
  (``Cannot find file containing module: 'fakeram7_64x256'``).
- ``drc``: 30 markers of M4.S.2 at the way and meta SRAMs' pin edges. The
  GDS kept each SRAM's LEF abstract, whose M4 supply pins end 24 nm from its
  signal pins.
- ``slack``: hold in both scan modes, at the four segment heads and at
  ``scan_en``, by up to 54.5 ps at SS. The flow's functional constraints hold
  these ports at 0, so no repair saw their paths::

      hold/scan_capture/SS  -0.054517 ns, scan_in[2] to in_request[27]$_DFF_P_/SI

- ``electrical``: 11 ports met logic with no buffer (``req_valid``,
  ``rsp_credit``, ``scan_en``, ``scan_in`` and others).
- ``record``: runs/signoff.csv has no row for the slice yet.

Placement, grid, macros, routing, lvs, equiv, rtl, structure, clocks, sdc,
constrained, exceptions and corners passed. Run 9 takes up the layout faults.
