Run 9: port buffers, scan hold and the SRAMs in the GDS
=======================================================

Run 8 left three layout faults at sign-off. Each was mended in the flow, the
slice was built again from synthesis, and the whole sign-off ran once more.

Causes and changes
------------------

- Placement now puts a buffer on every port. The scan ports had been left
  out because the functional constraints hold them constant.
- The flow reads its constraints with ``scan_en`` and the segment heads freed
  (the boundary's 40% input budget, and 0 at the minimum). They get port
  buffers, ``scan_en`` gets a buffer tree, and their hold paths are repaired
  with the rest. Sign-off still times them in its scan modes only.
- The GDS leaves the SRAMs empty, as black boxes, instead of keeping their LEF
  abstracts. Lvs traces the wires to their LEF pins.
- The lockup latches that the scan stitch adds are joined to the supplies at
  once, so the placed database has no open supply pins.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - hold, scan modes, SS
     - -54.5 ps (6 ends)
     - +31.2 ps
   * - hold, all modes, FF
     - +10.5 ps
     - +11.7 ps
   * - setup, SS
     - +222.4 ps
     - +179.5 ps
   * - ports with no buffer
     - 11
     - 0
   * - M4.S.2 markers
     - 30
     - 0
   * - placed cells
     - 21,460
     - 21,769
   * - hold buffers (share of cell area)
     - 2.02%
     - 1.76%
   * - clock skew, latency SS, slew TT
     - 21.6, 223.3, 24.7 ps
     - 22.8, 228.1, 28.2 ps

Setup lost 43 ps to the port buffers, and the worst path now runs into an
SRAM's address pins. It is still met by 179.5 ps at SS. SLVT stays under 0.1%
of the cells and the hold buffers under 2% of the cell area.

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
     - +167.6 ps
     - +9.8 ps
     - 236.1 / - / 131.5 ps
     - 40.0 / - / 22.1 ps
   * - global route (no overflow)
     - +149.5 ps
     - +10.4 ps
     - 241.1 / - / 135.3 ps
     - 43.2 / - / 25.9 ps
   * - filled, extracted
     - +170.0 ps
     - +10.9 ps
     - 228.5 / 164.2 / 127.8 ps
     - 42.4 / 29.6 / 23.6 ps

The top balances its tree to the slice's mean register latency, 164 ps at the
typical corner (228 ps slow, 128 ps fast). The typical view's clock tree
paths run from 137 ps (the earliest register) to 171 ps (the latest SRAM).

Sign-off
--------

Twenty-one checks passed, drc on 44 of 216 windows among them. What failed:

- ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power`` and ``ir``: the
  bench does not build. The bench now imports ``kve_env_pkg`` from
  ``tb/kve_env.sv``, which the bench's file list in the slice's design
  description does not name::

      %Error: tb/kve_tb.sv:11:10: Import package not found: 'kve_env_pkg'

  Power and IR drop are therefore still unmeasured.
- ``record``: no row in runs/signoff.csv, which a run with ``--record``
  writes once these checks run.
