Run 12: the first whole sign-off of the top
===========================================

The routed top of run 11 went through the whole sign-off once (62 minutes,
with the slice of run 10 as a hardened block). Six checks passed outright
(lock, design, size, bench, coverage, goals). Fifteen more failed only on
rows of the open-items list that no longer matched anything: gatesim,
equiv, rtl, structure, macros, grid, routing, antenna, power, corners,
parasitics, clocks, sdc, constrained and exceptions. The rest failed for the
causes below.

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause
     - class
   * - placement
     - ``check_placement`` gave no verdict (``vector::_M_range_check``)
     - the unit fences stay in the database, and OpenROAD's legality check
       fails on them
     - flow
   * - lvs, drc
     - ``u_slice_1`` to ``u_slice_3`` not at their places in the GDS, and
       786,000 markers in 61 rules, front end to V5
     - the GDS merge found no LEF for the slice (relative path read from the
       DEF's folder), so the mirrored slices were drawn astray, over
       ``u_slice_0`` and below the die; the top SRAMs also kept their LEF
       abstracts
     - flow
   * - electrical
     - 15 ports with no buffer (``scan_in[10]`` and on), and two pins at
       336 ps against 320 at SS (``load_slew7001/A``)
     - the functional constraints hold the chain heads at 0, so placement
       buffered none of them, and the SCAN_CFG muxes that they feed stood
       at the pins and drove 170 um of channel
     - flow
   * - slack
     - hold in both scan modes at FF, -15.9 ps, 84 ends, all from the core
       to the ring (``u_ring.u_regs.mirror_data[130]`` to
       ``u_ring.u_node.mirror[130]``)
     - in the scan modes the ring runs on clk through the mux, and the flow
       repaired hold in the functional mode alone, where these paths are
       asynchronous
     - flow
   * - crossings
     - ``u_ring.u_node.u_handshake_sync.sync_stage1[0]`` feeds
       ``scan_lockup_8_1`` beside its second stage
     - the scan stitch ended the ring run of segment 8 on a synchronizer's
       first stage
     - flow
   * - ir
     - 2.44% on VDD at ``u_slice_0``, 3.36% on VSS at the list-context SRAM,
       against 2.0%
     - one 1.6 um strap a net every 50 um on M8 and M9; the strip's south
       half lies 40 um from a VSS strap
     - layout
   * - mutants
     - 23 of 30 caught (77%, at least 85)
     - survivors in the slice forwarding and LRU, the key compare, the hasher,
       the tracker and the ring reset synchronizer
     - bench
   * - levels
     - the slice's report says FAIL
     - the slice's whole run still fails on its bench items
     - bench
   * - record
     - no row of the top in runs/signoff.csv
     - the top has no passing run to record
     - open

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +67.5 / +232.5 / +287.3 ps
   * - hold slack, func, SS / TT / FF
     - +24.4 / +17.5 / +8.1 ps
   * - hold slack, scan modes, FF
     - -15.9 ps
   * - clock slew at typical
     - 33.6 ps (at most 60)
   * - port skew, clk
     - 5.6 to 6.6 ps (at most 55.6)
   * - power at the workload
     - 152.3 mW, of which 133.6 in the slices and SRAMs
   * - drop
     - 3.36% (23.5 mV)
   * - wire, vias, router violations
     - 499,498 um, 572,970, 0
   * - bench
     - 4.0 cycles a command, hit latency 13 cycles

The own check of skew across both levels (``make skew``, flat timing of
both netlists with their parasitics) measured 54.3 ps at SS and 51.6 ps at
FF in the scan modes. In the func and mbist modes it read 248.7 and
151.2 ps, because it counts the ring registers as registers of clk there,
with their arrival from ring_clk (241.4 ps at SS). Without them the top's
registers span 474.7 to 501.9 ps at SS and the slices' 447.6 to 472.6 ps.

Fixes
-----

- The fences are deleted before the clock tree, once they have served the
  placer.
- The GDS merge reads every LEF by its absolute path and clears the cells
  that have no layout, as the slice's merge does.
- The flow reads the top's constraints with ``scan_en`` and the chain heads
  freed, as the slice does, so placement buffers them and repairs their
  wires.
- After each hold repair the flow sets ``test_mode`` to 1 and repairs hold
  once more, then reads the functional constraints again.
- Before the tree, each synchronizer's second stage is moved in the chain to
  follow its first stage (five stages moved).
- The M8 and M9 mesh has two 2 um straps a net under the bumps and a third
  between them, so each net crosses the strip every 25 um, and M7 runs at
  5.4 um. Halving the M5 pitch as well overflowed global routing by 11
  tracks, so M5 keeps 5.4 um.
- The global route stage now stops on any overflow that the router reports
  (it ends without an error of its own), and M2, M4 and M6 keep 90% of
  their tracks, where 85% left one or two tracks over on two placements.

Run 13 checks these fixes on the rebuilt top.
