Run 18: make signoff-record from a clean checkout, SIGNOFF PASS at both levels
===============================================================================

A fresh clone of commit 67e9a0a, with an empty ``build/``, ran
``make signoff-record THREADS=8``: every level from synthesis to GDS, the
ECO stage included, the slice's views, a whole sign-off run of the slice and
then of the top, each recording its figures in ``runs/signoff.csv``, and then
the project's own checks. It took 34 minutes and exited 0. The commits after
67e9a0a change documents, the run records and ``runs/signoff.csv`` alone.

Verdicts::

    SIGNOFF PASS kve_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS boreray_kve: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS own-checks: scan-sim xcheck flat-timing skew ir-scaled vt-hold

``record`` is not applicable in a run that records. ``frozen`` and
``rebuilt`` name nothing in the configurations, and the kit has no antenna
rules. ``faults`` lists none of the project's own.

The top's run, as printed::

    PASS  parasitics   3 of 3 items passed, 235 s
    PASS  electrical   25 of 25 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 237 s
    PASS  slack        84 of 84 items passed, 247 s
    PASS  crossings    13 of 13 items passed, 273 s
    PASS  coverage     3 of 3 items passed, 303 s
    PASS  routing      5 of 5 items passed, 341 s
    PASS  bench        17 of 17 items passed, 362 s
    PASS  gatesim      24 of 24 items passed, 443 s
    PASS  lvs          7 of 7 items passed, 513 s
    PASS  power        5 of 5 items passed, 562 s
    PASS  rtl          7 of 7 items passed, 671 s
    PASS  ir           2 of 2 items passed, 715 s
    PASS  drc          3 of 3 items passed, 1117 s
    PASS  mutants      2 of 2 items passed, 1123 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_cycles_per_command=4 bench_hit_latency_cycles=13 synth_cells=42573 die_area_um2=97479
      core_area_um2=57055 cell_area_um2=7578.5 wire_length_um=4.9509e+05 power_mw=152.62 period_ns=1.111
      setup_slack_ns=0.028582 hold_slack_ns=0.002948 timed_endpoints=1.0002e+05 exceptions=21
      excepted_endpoints=1828 max_delays_ns=35.111

.. list-table:: Figures of run 18
   :header-rows: 1

   * - figure
     - kve_slice
     - boreray_kve
   * - setup at SS, func and mbist / scan modes
     - +210.0 / +826.1 ps
     - +28.6 / +425.6 ps
   * - hold at FF, func and mbist / scan modes
     - +11.2 / +11.2 ps
     - +11.8 / +2.9 ps
   * - clock skew, port skew (sign-off)
     - 14.9 ps, 7.9 ps
     - 90.5 ps, 81.4 ps
   * - register clock-pin slew at typical
     - 27.0 ps
     - 25.4 ps
   * - static drop at the workload
     - 0.18%
     - 1.57%
   * - power at the workload
     - 31.4 mW
     - 152.6 mW
   * - cells (synthesis, placed)
     - 19,108, 21,773
     - 42,573, 49,290 (118,967 at all levels)
   * - coverage, lines / branches
     - 100% / 100%
     - 98.7% / 98.2%
   * - mutants, all / control
     - 96.7% / 100%
     - 86.7% / 90%
   * - DRC beyond a stock block's classes
     - 0 on 44 of 216 windows
     - 0 on 202 of 1,008 windows
   * - router violations
     - 0
     - 0

The own checks on the same layouts::

    PASS chain_balance: lengths 2135 to 2137, mean 2136.0, widest 0.05% from the mean (limit 3%)
    PASS scan_shift: SCAN_CFG 0, 16 chains of 2135 to 2137 flops, 2201 cycles
    PASS scan_shift: SCAN_CFG 1, 4 chains of 8542 to 8546 flops, 8610 cycles
    PASS scan_shift: SCAN_CFG 2, 1 chains of 34176 to 34176 flops, 34240 cycles
    PASS xcheck netlist: 27 control outputs known through 400 cycles after reset, cmd_ready high after 263 cycles
    PASS flat_timing func slow: setup 51.9 ps, hold 29.8 ps
    PASS flat_timing scan_shift fast: setup 605.4 ps, hold 3.2 ps
    PASS flat_timing func slow: the paths through 16 slice pins scan_out* end at 16 scan inputs alone
    PASS clock_skew scan_shift slow: skew 56.9 ps over 34215 registers in 5 levels (limit 100)
    PASS clock_skew func slow: skew 41.7 ps over 33940 registers in 5 levels (limit 100)
    PASS ir_scaled top: 1.957% at 1.25 times workload power (limit 2.5%)
    PASS ir_scaled total: 2.183% for slice and top together (limit 3.0%)
    PASS slvt_share: 3.14% of cells (limit 28%)
    PASS hold_buffer_area: 2.05% of cell area (limit under 10%)

Thin margins and weaknesses that this run shows:

* Hold in the scan modes at FF is +2.9 ps (+3.2 ps flat), between the
  core's mirror registers and the ring node's, which the ring's scan clock
  reaches about 10 ps after the core's mean.
* The top's setup at SS is +28.6 ps at sign-off (+51.9 ps flat).
* The skew check found 189 ps of slew at SS at the input of the driver of
  the ring's scan clock, at the far end of the 200 um wire down the south
  channel from the die centre, which has no rows for a repeater. No limit
  applies there; the register clock pins see at most 25.4 ps at typical.
* Sign-off's own clock skew figure for the top is 90.5 ps, under the 100 ps
  target; the own check, which counts only registers that clk reaches in
  each mode, reads 41.7 ps in func and 56.9 ps in the scan modes.

Run 19: the bench against the surviving mutants
-----------------------------------------------

Run 18's mutation check left six of the top's mutants alive (5, 23, 25 and
29 of the 30 drawn, 92 and 103 of the 20 control ones). Each was read
against the RTL and the sign-off's mutated netlist:

* 5, the forwarding term ``read_hit[w] & ~replaced[w]`` with the term stuck
  at 1, acts on way 2 only, and the fill race of the ordering run always
  evicted way 0. The run now repeats the race in slice 0 with the victim
  aged into each way and the lookup swept over four offsets, and checks the
  set afterwards. Caught: the victim hits with the location of the key that
  evicted it.
* 25, the ring synchronizer's first stage without reset, releases the ring
  node one ``ring_clk`` edge early. The resets run now checks that the
  first ``ring_out`` frame byte after a release leaves two ring cycles after
  the first byte taken on the second edge. Caught, in both reset cases.
* 23 inverts bit 30 of the CRC for every key. That bit feeds only the
  tracker's signature, which is compared only with another signature made
  the same way, so every match and every completion is unchanged.
* 29 writes an entry's CID whenever the allocation pointer names it, with or
  without an allocation. The pointer names a free entry in that cycle, the
  allocation rewrites the CID, and the CID is read only for valid entries,
  so nothing changes at the ports.
* 103 lets the mapping interface's result flag take one response in the
  first cycle of a reset. Every reader of the flag is held in reset at that
  edge or gated by a state that the reset has cleared, and a core reset lasts
  two edges or more, so nothing changes while ``test_mode`` is static.
* 92 holds bit 13 of the high half of the ring's hit counter at 0, which
  shows after 2^29 hits, far beyond a bench run.

These four arguments are written only; no proof was run. The slice's one
survivor, 8, inverts bit 7 of the meta sweep's address register: the sweep
then writes the same 256 words in another order.

Run 19 reran the bench, gate-level, coverage and mutant checks of both
levels on the bench of commit 4e754c7 and the layouts of run 18::

    kve_slice:   PASS bench 15 of 15, gatesim 24 of 24, coverage 3 of 3, mutants 2 of 2
                 all 29 of 30 caught, control 20 of 20 (1 set aside)
    boreray_kve: PASS bench 17 of 17, gatesim 24 of 24, coverage 3 of 3, mutants 2 of 2
                 all 28 of 30 caught, control 18 of 20 (1 proved equivalent)
