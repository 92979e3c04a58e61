Run 10: a denser M5 grid, and power and drop measured
=====================================================

Run 9 could not measure power or static drop, because the sign-off workload
failed on the RTL's throughput. The drop was estimated outside sign-off instead
(``make ir-slice``), with every input toggling at 10% of the clock and the
supplies fed at the M6 pins, as sign-off feeds them. At 42.7 mW the worst
drop was 0.48% on VDD and 0.49% on VSS, over the slice's limit of 0.4%. The
worst cells sat on the M1 and M2 rails between two M5 straps, next to the
east SRAMs (x = 79.8 um, y = 50 to 62 um)::

    rebuffer1684  VDD  M1  79.7580  61.8300  0.696626

The M5 straps now run at 2.7 um, half the M6 pitch. The same estimate fell to
0.29% and 0.27%. Global routing still ends with no overflow (tightest gcell
96%, was 89%), and detailed routing with no violation.

This run also carries the slice RTL of commit d75a6d4 (``rsp_last`` reset)
and the top's ``IN_FLIGHT`` of 34, under which the workload meets its intake
rate, so sign-off measured power and drop for the first time.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - estimated drop at 10% activity (VDD / VSS)
     - 0.48% / 0.49%, 42.7 mW
     - 0.29% / 0.27%, 42.9 mW
   * - sign-off drop at workload (VDD / VSS)
     - not measured
     - 0.14% / 0.18%, 31.4 mW
   * - setup, SS
     - +179.5 ps
     - +210.0 ps
   * - hold, FF
     - +11.7 ps
     - +11.2 ps
   * - clock skew / mean latency SS / slew TT
     - 22.8 / 228.1 / 28.2 ps
     - 14.9 / 241.8 / 27.0 ps
   * - hold buffers, share of cell area
     - 1.76%
     - 1.60%

The worst drop at sign-off lies at the meta SRAM's clock buffer at the north
edge (1.26 mV on VSS), of which the SRAMs draw 20.9 of the 31.4 mW.

Figures of the flow
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow
     - hold WNS fast
     - latency slow / typical / fast
     - clock slew slow / typical / fast
   * - tree
     - +180.8 ps
     - +10.1 ps
     - 248.3 / - / 137.4 ps
     - 38.0 / - / 20.8 ps
   * - global route (no overflow)
     - +181.1 ps
     - +13.5 ps
     - 254.6 / - / 141.3 ps
     - 41.0 / - / 25.1 ps
   * - filled, extracted
     - +189.4 ps
     - +12.9 ps
     - 243.5 / 174.4 / 135.2 ps
     - 39.5 / 28.2 / 23.1 ps

TNS is 0 at every stage and corner, SLVT 0.1% of the cells and utilization
57.6% (cells over the rows). The top balances its tree to the slice's mean
register latency of 174 ps at the typical corner. The typical view's clock
tree paths run from 146 ps to 176 ps at the sharpest input edge.

Whole sign-off
--------------

A whole run with ``--record`` on this layout passed every logic, layout,
timing and deck check, and wrote the slice's figures to runs/signoff.csv.
Drc is judged on 44 of the 216 windows a run. Two further draws of 44 (seeds
2 and 3, on the layout of run 9) found nothing either.

The run still fails, on the bench and on the open-items list alone:

- ``design``: the bench reaches inside the slice at 12 places
  (``tb/kve_tb.sv:333 dut.u_slice_0`` and on).
- ``gatesim``: on the synthesized netlist the ``bist`` and ``ordering`` runs
  fail (``the lookup did not follow the fill at the slice``), and
  ``bist_stuck`` plants no bit in either netlist, since it names its macro by
  the RTL path.
- ``mutants`` stays open: the ``ordering`` run fails on the RTL as Yosys
  reads it.
- ``bench``, ``coverage``, ``power``, ``ir`` and ``record``: their items pass,
  and they fail only because rows of the open-items list now match nothing
  and have to go.
