Run 6: port buffers in the south channel
========================================

Run 5 left 14 slew misses at the top, all on input ports that come up the
south channel (``tms``, ``trst_n``, ``ring_in_data[5]``, ``ring_in_frame``)::

    rebuffer422/A    320.00  372.59  -52.59 (VIOLATED)   net tms
    load_slew4254/A  320.00  365.11  -45.11 (VIOLATED)   net ring_in_frame

Each pin drives 170 um of wire before the first row, which no buffer can
break. Giving the whole south channel its rows back cured the slew, but the
placer then filled the 6 um wide rows with logic and the channel's mouth
overflowed (9,449 tracks, 381% at the tightest gcell). The channel now keeps
rows only for its first 20 um, at the pins, and has none above.

A second miss came from setup repair, which placed buffers where there are no
rows. Legalizing moved them up to 85 um and left 12 slew misses behind.
Placement now runs ``repair_design`` once more after the first legalization,
and legalizes again.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - rows at the south end only
     - run 6, with the second repair
   * - slew and load misses
     - 14
     - 12
     - 0
   * - placement WNS
     - +80.0 ps
     - +98.7 ps
     - +98.7 ps
   * - overflow
     - 120 tracks
     - 5 tracks
     - 14 tracks

The same settings on commit 9cf7752 give the figures in the table of runs.
There the placement WNS of -104.9 ps comes from one endpoint, a shift path::

    Startpoint: scan_lockup_9 (negative level-sensitive latch clocked by clk)
    Endpoint:   u_slice_2/scan_in[2]
    latch opens at 555.5 ps (falling edge), SCAN_CFG muxes and 7 buffers,
    arrival 1144.6 ps, required 1039.7 ps

The top segment of chain 9 ends in its lockup latch, which feeds the SCAN_CFG
muxes and, in the four-chain and one-chain settings, the next chain's slice
segment. The path carries shift data alone and has half a cycle in the
functional mode, where ``scan_en`` is 0. Without it the worst functional
endpoint is ``u_completion.cpl_data[52]`` at +79.7 ps. The functional
constraints need an exception for paths into ``u_slice_*/scan_in`` (as they
have for ``scan_out``); the scan modes time it at 100 MHz.

Commit c15f43d qualifies SCAN_CFG with ``test_mode`` at the chain muxes, so
the functional mode holds them and neither this path nor the TCK path of
run 2 is timed there. On commit 4f660c5 (run 7) synthesis misses the estimate
by 7 ps only, with its latest path in the tracker (``u_hazard.state[0][0]``
to ``u_hazard.state[29][2]``). Placement meets by 98.7 ps and global route by
64.4 ps, with 14 tracks of overflow and no slew or load misses.

Not checked
-----------

Detailed routing, the clock tree and hold were not run.
