Run 33: release 1.4, the 1 GHz grade
====================================

Run 33 is the release run of 1.4. A fresh clone of commit 1037c02,
beside the specification's lock, with an empty ``build/``, ran ``make
signoff-1ghz-record`` (101 minutes). It builds the slice, the top
(revision A), revision B and the 1 GHz grade's top from RTL to GDS, signs
off ``kve_slice_1ghz`` and ``boreray_kve_1ghz``, and runs the grade's own
checks, the outline-and-pins comparison, every bench entry on both routed
levels of the grade, the workload at 107 cycles of mapping latency and the
sums of the 900 MHz grade's layouts. The record's files were committed in
the clone as ebbb2bb. In the same build ``signoff run --release`` ran
on both levels of the grade, each with its own ``--out``, and the grade's
hand-off was built and read back. The hand-off takes the slice's files from
A's hand-off, so the 900 MHz slice was signed off once more in the same
build (``signoff/kve_slice.toml``) and the slice's part of A's hand-off and
A's top abstract were built for it.

The 900 MHz grade was not signed off again in this run (section Kept below);
its verdicts are run 31's.

Verdicts::

    SIGNOFF PASS kve_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS boreray_kve_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS own-checks-1ghz: scan-sim xcheck flat-timing skew clock-slew ir-scaled vt-hold on build/boreray_kve_1ghz/final.def

At the release bars, where the slice's own testbench does not count and
nothing may be open::

    SIGNOFF PASS kve_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boreray_kve_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The 900 MHz slice in the same build::

    SIGNOFF PASS kve_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Slice reused
------------

``kve_slice_1ghz`` signs off the released slice's layout and views: the
grade's slice is ``build/kve_slice``, which run 33 rebuilt to release 1.2's
bytes (final GDS ``dfebc2dd2bb3a190b7cca468fb2776e061be29b1bbd0a1fc181ac839d13eb327``,
final DEF ``96f89cb685c8695d07c84b491299490b376712aac43d88e360d6b7d7fa47ec81``).
No slice was laid out in ``build/kve_slice_1ghz``, and the two grades share
the slice's masks.

Kept
----

``make kept-layouts`` in the record::

    boreray_kve/final.def: OK
    boreray_kve/final.gds: OK
    kve_slice/final.def: OK
    kve_slice/final.gds: OK
    boreray_kve_rev_b/rev_b.def: OK
    boreray_kve_rev_b/rev_b.gds: OK
    PASS kept_layouts: 6 files under build carry the sums of runs/r31_layouts.sha256

Revision B's base check passed in the same build before B's stage, with
release 1.2's sums on A's and the slice's final DEF and GDS.

The grade's own checks
----------------------

The checks in the record, on the grade's netlists, parasitics and power
runs (SLVT and hold buffers: slice first, then the top)::

    PASS chain_balance: lengths 2157 to 2159, mean 2158.1, widest 0.05% from the mean (limit 3%)
    PASS scan_shift: SCAN_CFG 0, 16 chains of 2157 to 2159 flops, 2223 cycles
    PASS scan_shift: SCAN_CFG 1, 4 chains of 8632 to 8633 flops, 8697 cycles
    PASS scan_shift: SCAN_CFG 2, 1 chains of 34530 to 34530 flops, 34594 cycles
    PASS xcheck rtl: 27 control outputs known through 400 cycles after reset, cmd_ready high after 263 cycles
    PASS xcheck netlist: 27 control outputs known through 400 cycles after reset, cmd_ready high after 263 cycles
    PASS flat_timing func slow: the paths through 16 slice pins scan_out* end at 16 scan inputs alone
    PASS flat_timing func slow: setup 56.2 ps, hold 28.0 ps
    PASS flat_timing func fast: the paths through 16 slice pins scan_out* end at 16 scan inputs alone
    PASS flat_timing func fast: setup 227.9 ps, hold 9.9 ps
    PASS flat_timing scan_shift slow: setup 298.5 ps, hold 28.0 ps
    PASS flat_timing scan_shift fast: setup 662.1 ps, hold 9.9 ps
    PASS clock_skew func slow: skew 59.3 ps over 34294 registers in 5 levels (limit 90)
    PASS clock_skew func fast: skew 33.7 ps over 34294 registers in 5 levels (limit 90)
    PASS ir_scaled slice VDD: 0.409% at 1.25 times the workload drop (limit 0.5%)
    PASS ir_scaled slice VSS: 0.438% at 1.25 times the workload drop (limit 0.5%)
    PASS ir_scaled top VDD: 1.811% at 1.25 times the bist drop (limit 2.5%)
    PASS ir_scaled top VSS: 1.368% at 1.25 times the bist drop (limit 2.5%)
    PASS ir_scaled total VDD: 2.220% for slice and top together (limit 3.0%)
    PASS ir_scaled total VSS: 1.806% for slice and top together (limit 3.0%)
    PASS slvt_share: 0.11% of cells (limit 28%)
    PASS hold_buffer_area: 3.27% of cell area (limit under 10%)
    PASS slvt_share: 3.94% of cells (limit 28%)
    PASS hold_buffer_area: 5.32% of cell area (limit under 10%)

Clock-path slew, worst pin of every mode at SS: ``clk`` 76.7 ps at
``clkbuf_0__11657_/A``, ``ring_clk`` 52.8 ps, ``tck`` 59.5 ps, against 80 ps.
The power runs behind the scaled drop, at the grade's clock (BIST at 1 GHz,
scan shift at 100 MHz)::

    slice workload: 17.07 mW (macro 11.42, clock 1.82, sequential 3.14, combinational 0.69, leakage 0.65); drop VDD 0.327%, VSS 0.350%
    slice bist: 28.62 mW (macro 22.10, clock 1.84, sequential 2.79, combinational 1.89, leakage 0.65); drop VDD 0.325%, VSS 0.346%
    slice scan_shift: 13.26 mW (macro 10.96, clock 0.57, sequential 1.30, combinational 0.44, leakage 0.65); drop VDD 0.038%, VSS 0.039%
    top workload: 85.06 mW (macro 73.40, clock 3.99, sequential 4.95, combinational 2.72, leakage 0.33); drop VDD 0.865%, VSS 0.653%
    top bist: 129.26 mW (macro 119.73, clock 3.76, sequential 4.32, combinational 1.45, leakage 0.34); drop VDD 1.449%, VSS 1.095%
    top scan_shift: 59.88 mW (macro 56.98, clock 1.38, sequential 1.36, combinational 0.16, leakage 0.31); drop VDD 0.671%, VSS 0.507%

Outline, pins and hand-off
--------------------------

In the record, on the DEFs::

    PASS outline_compare: die, 585 pins and 4 kve_slice placements of build/boreray_kve_1ghz/final.def match build/boreray_kve/final.def
    utilization build/boreray_kve/final.def: 53.9% = 7001.6 um2 of 40407 cells (no taps, fill or decap) / 12993.7 um2 of rows outside the macros (0.0 um2 of rows under macros left out)
    utilization build/boreray_kve_1ghz/final.def: 54.6% = 7091.0 um2 of 41673 cells (no taps, fill or decap) / 12993.7 um2 of rows outside the macros (0.0 um2 of rows under macros left out)

``make handoff-1ghz HANDOFF_RUN='run 33'``, ``make handoff-modes-1ghz`` and
``make handoff-read-1ghz`` (which includes the views' comparison with flat
timing), after the release commit::

    handoff manifest: 52 files, commit ebbb2bb
    PASS view_modes build/handoff_1ghz/boreray_kve_1ghz/boreray_kve_func_slow.lib: 1046 arcs, minimum periods clk 904.6/1000 ps, ring_clk 987.0/4000 ps, tck 1320.9/20000 ps
    PASS view_modes build/handoff_1ghz/kve_slice/kve_slice_slow.lib: 730 arcs, minimum periods clk 887.7/1000 ps
    PASS handoff_paths: 52 files under build/handoff_1ghz/kve_slice, build/handoff_1ghz/boreray_kve_1ghz name nothing outside the hand-off
    PASS handoff_read func slow: setup 26.9 ps, hold 28.0 ps, 0 unconstrained endpoints and 31 unread inputs, 2 check_setup warnings, 0 loaded drivers without parasitics
    PASS handoff_read func fast: setup 222.2 ps, hold 10.4 ps, ...
    PASS views_compare func slow: no class reads more than 2 ps kinder from the views than flat

``handoff-modes-1ghz`` passed 15 of 15 views (12 of the top, 3 of the
slice), with no scan arc in the system modes' views. All 24 constraint files
read alone hold what sign-off's reading held, and the views' comparison
passed in 8 of 8 mode and corner pairs. The manifest names the grade, its
function (revision B, with B's two patches), commit ebbb2bb, run 33 and both
verdicts. The hand-off and its read-back took 59 minutes beside the release
bars, the 900 MHz slice's run included.

The top's abstract can only be compared with A's once A's hand-off exists,
which needs A's whole sign-off run. Run 33 did not sign off A again, so the
grade's abstracts were compared with run 31's hand-off of A (release 1.3)::

    PASS abstract_compare boreray_kve: class, size, origin, symmetry and 585 pins of build/handoff_1ghz/boreray_kve_1ghz/boreray_kve.lef match .../r31_build/handoff/boreray_kve/boreray_kve.lef
    PASS abstract_compare boreray_kve: OBS covers the outline on the same 15 layers in both
    boreray_kve abstracts are byte-identical, sha256 32f15b15181879eb9618f1a2051a1caeb963d49d676d07e447c47dd1a7de0c1d
    kve_slice abstracts are byte-identical, sha256 748ebea1a9f15bf14903de3412d2acfbb1547ac53d7a12c78f5d7dd45be12cf5

``make outline-compare`` in the clone stopped at that missing A abstract,
as it should, after its DEF and slice parts passed.

Gate-level runs and mapping latency
-----------------------------------

::

    PASS gate-runs-1ghz: 12 of 12 runs pass at 1.0 ns on build/signoff/boreray_kve_1ghz and build/signoff/kve_slice_1ghz in 161 s
    PASS map_latency: bound 107: 4.0324 cycles a command (min 4.029, max 4.035, 5 seeds), 247.99 M commands/s, longest mapping latency 107, 0 of 5 BENCH PASS; bound 96: 4.0000 cycles a command (min 4.000, max 4.000, 5 seeds), 250.00 M commands/s, longest mapping latency 96, 5 of 5 BENCH PASS

Not run
-------

* The 900 MHz top and revision B were not signed off again; their layouts
  carry run 31's sums, so run 31's verdicts stand for them.
* The grade's own checks ran once, in the record; the release bars do not
  rerun them.
* The release bars of the slice and the top ran beside the hand-off, so
  they took longer than alone (54 minutes for both).
