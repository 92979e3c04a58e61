Run 21: make signoff-record from a clean checkout of 2a77ad3
============================================================

A fresh clone of commit 2a77ad3, with an empty ``build/``, ran
``make signoff-record THREADS=8`` as run 18 did, on the layout of run 20
(the ring's scan clock from the trunk's south end). It took 39 minutes and
exited 0::

    SIGNOFF PASS kve_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS boreray_kve: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS own-checks: scan-sim xcheck flat-timing skew ir-scaled vt-hold

The top's run::

    PASS  crossings    13 of 13 items passed, 124 s
    PASS  bench        17 of 17 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 310 s
    PASS  coverage     3 of 3 items passed, 320 s
    PASS  electrical   25 of 25 items passed, 330 s
    PASS  slack        84 of 84 items passed, 338 s
    PASS  routing      5 of 5 items passed, 377 s
    PASS  gatesim      24 of 24 items passed, 379 s
    PASS  lvs          7 of 7 items passed, 466 s
    PASS  ir           2 of 2 items passed, 502 s
    PASS  rtl          7 of 7 items passed, 681 s
    PASS  mutants      2 of 2 items passed, 929 s
    PASS  drc          3 of 3 items passed, 1012 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_cycles_per_command=4 bench_hit_latency_cycles=13 synth_cells=42573 die_area_um2=97479
      core_area_um2=57055 cell_area_um2=7539.3 wire_length_um=4.9493e+05 power_mw=152.66 period_ns=1.111
      setup_slack_ns=0.045952 hold_slack_ns=0.011959 timed_endpoints=1.0002e+05 exceptions=21
      excepted_endpoints=1828 max_delays_ns=35.111

.. list-table:: Figures of run 21 against run 18
   :header-rows: 1

   * - figure
     - run 18
     - run 21
   * - top setup at SS, func and mbist
     - +28.6 ps
     - +46.0 ps
   * - top hold at FF, scan modes / func and mbist
     - +2.9 / +11.8 ps
     - +12.0 / +12.0 ps
   * - flat timing, worst setup at SS / hold
     - +51.9 / +3.2 ps
     - +67.3 / +8.2 ps
   * - skew across both levels at SS, func / scan modes
     - 41.7 / 56.9 ps
     - 40.2 / 51.3 ps
   * - worst clock-path slew at SS (own skew check)
     - 189.3 ps, ring scan clock driver input
     - 130.6 ps, centre buffer input at the trunk's top
   * - top cells placed, hold buffers
     - 49,290, 2.05%
     - 48,776, 1.71%
   * - top mutants, all / control
     - 26 / 18 of 30 / 20 (run 19: 28 / 18)
     - 28 / 18
   * - drop at the workload, top / slice
     - 1.57% / 0.18%
     - 1.57% / 0.18%
   * - DRC beyond a stock block's classes
     - 0 on 202 of 1,008 windows
     - 0 on 202 of 1,008 windows

The slice's layout and figures are those of run 18. The own checks::

    PASS chain_balance: lengths 2135 to 2137, mean 2136.0, widest 0.05% from the mean (limit 3%)
    PASS scan_shift: SCAN_CFG 2, 1 chains of 34176 to 34176 flops, 34240 cycles
    PASS xcheck netlist: 27 control outputs known through 400 cycles after reset, cmd_ready high after 263 cycles
    PASS flat_timing scan_shift slow: setup 302.5 ps, hold 8.2 ps
    PASS flat_timing func slow: the paths through 16 slice pins scan_out* end at 16 scan inputs alone
    PASS clock_skew scan_shift slow: skew 51.3 ps over 34215 registers in 5 levels (limit 100)
    PASS clock_skew func slow clock slew: worst 130.6 ps at clk_centre_buffer/A, no clock-path limit in the constraints
    PASS ir_scaled total: 2.184% for slice and top together (limit 3.0%)
    PASS slvt_share: 3.29% of cells (limit 28%)
    PASS hold_buffer_area: 1.71% of cell area (limit under 10%)

The trunk itself still runs 200 um up the south channel, which has no rows
for a repeater, and its far end at the centre buffer sees 130.6 ps of slew
at SS. No limit applies there; the register clock pins see at most
25.3 ps at typical.
