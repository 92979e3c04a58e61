Run 25: release 1.0.1 from a clean checkout
===========================================

Run 25 is the release run of 1.0.1. A fresh clone of commit 6fd0fe3, with an
empty ``build/``, ran ``make signoff-record`` on 8 threads. Commit b1d764d
then added what the record wrote (``runs/signoff.csv`` and the layout
picture) with documents, and the clone moved to it before ``make handoff
HANDOFF_RUN='run 25, clean checkout of b1d764d'``, ``make handoff-modes
handoff-read`` and ``signoff run --release`` on each level with its own
``--out``. The design files are those of 6fd0fe3 (RTL of 97d7ad3). The
slice's layout is run 23's, byte for byte; the top's is run 24's last.

Verdicts::

    SIGNOFF PASS kve_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS boreray_kve: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS own-checks: scan-sim xcheck flat-timing skew clock-slew ir-scaled vt-hold
    SIGNOFF PASS kve_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boreray_kve: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff manifest: 51 files, commit b1d764d
    PASS handoff_paths: 51 files under build/handoff/kve_slice, build/handoff/boreray_kve name nothing outside the hand-off

Figures of the record run::

    figures: ... synth_cells=19108 die_area_um2=19360 cell_area_um2=3715.6 power_mw=31.315 period_ns=1.111 setup_slack_ns=0.1893 hold_slack_ns=0.011747
    figures: ... synth_cells=42797 die_area_um2=97479 cell_area_um2=7573.9 power_mw=151.99 period_ns=1.111 setup_slack_ns=0.033831 hold_slack_ns=0.009588

Own checks::

    PASS chain_balance: lengths 2135 to 2137, mean 2136.0, widest 0.05% from the mean (limit 3%)
    PASS flat_timing func slow: setup 57.0 ps, hold 25.7 ps
    PASS flat_timing func fast: setup 281.9 ps, hold 9.6 ps
    PASS clock_skew scan_shift slow: skew 50.2 ps over 34216 registers in 5 levels (limit 100)
    PASS clock_slew func slow: 36544 clock pins within 80 ps; worst clk 59.9 ps at clkbuf_leaf_105_clk_tree/A, ring_clk 57.2 ps at clkbuf_leaf_16_ring_clock_3/A, tck 56.9 ps at clkbuf_0__33660_/A
    top bist: 152.53 mW (macro 135.48, clock 4.99, sequential 11.18, combinational 0.89, leakage 0.31); drop VDD 1.529%, VSS 1.507%
    top scan_shift: 54.71 mW (macro 52.60, clock 0.58, sequential 1.34, combinational 0.19, leakage 0.30); drop VDD 0.602%, VSS 0.578%
    PASS ir_scaled total VDD: 2.125% for slice and top together (limit 3.0%)
    PASS ir_scaled total VSS: 2.109% for slice and top together (limit 3.0%)
    PASS slvt_share: 3.79% of cells (limit 28%)
    PASS hold_buffer_area: 2.14% of cell area (limit under 10%)

Hand-off::

    PASS view_modes build/handoff/boreray_kve/boreray_kve_func_slow.lib: 1046 arcs, minimum periods clk 1021.5/1111 ps, ring_clk 1085.3/4000 ps, tck 1276.5/20000 ps
    PASS handoff_sdc boreray_kve func slow: build/handoff/boreray_kve/boreray_kve.func.slow.sdc read alone holds what sign-off's reading held
    PASS handoff_read func slow: setup 33.8 ps, hold 25.7 ps, 0 unconstrained endpoints and 31 unread inputs, 2 check_setup warnings, 0 loaded drivers without parasitics
    PASS handoff_read func fast: setup 276.0 ps, hold 9.6 ps, 0 unconstrained endpoints and 31 unread inputs, 2 check_setup warnings, 0 loaded drivers without parasitics
    PASS views_compare func slow: no class reads more than 2 ps kinder from the views than flat
    PASS views_compare scan_shift fast: no class reads more than 2 ps kinder from the views than flat

Every one of the 12 top views, 3 slice views, 24 constraint files and 8
readings passed, and ``views-compare`` passed in all four modes at SS and FF.

A first ``make handoff`` was started with ``THREADS=2``. The stamps hold the
thread count, so it began to synthesize the slice again and was stopped
within seconds, before any layout stage. ``make`` with ``THREADS=8`` then
wrote ``build/kve_slice/synth.v`` again, and its SHA-256 (69102c00...) is the
one that the slice's sign-off report records, so no later stage ran again.
The hand-off was then built with ``THREADS=8``.

.. list-table:: Run 23 (release 1.0) against run 25 (release 1.0.1)
   :header-rows: 1

   * - figure
     - run 23
     - run 25
   * - slice setup at SS / hold at FF
     - +189.3 / +11.7 ps
     - +189.3 / +11.7 ps (same layout)
   * - top setup at SS / hold at FF
     - +57.9 / +8.5 ps
     - +33.8 / +9.6 ps
   * - flat setup at SS / hold at SS and FF
     - +92.7 / +24.8 and +6.2 ps
     - +57.0 / +25.7 and +9.6 ps
   * - top cells placed / cell area
     - 49,961 / 7,625.7 um2
     - 49,407 / 7,573.9 um2
   * - skew across both levels, SS (func / scan) and FF
     - 39.6 ps, 25.1 ps
     - 46.7 / 50.2 ps, 24.0 ps
   * - worst clock-path slew at SS
     - 69.6 ps (tck)
     - 59.9 ps (clk)
   * - minimum period on clk, top's slow view used in the system
     - 1138.7 ps (one view for all modes)
     - 1021.5 ps (``func`` and ``mbist`` views)
   * - worst class of views minus flat, SS (func)
     - +36.8 ps (top input setup)
     - +1.3 ps (setup into the slice)
   * - hand-off constraints
     - copies that source ``sdc.tcl``
     - 24 stand-alone files, each equal to sign-off's reading
   * - SRAM fail bits seen set in ``bist_stuck``
     - 5 of 22
     - 22 of 22
   * - IR drop, both levels, 1.25 times the highest mode
     - 2.170% (estimated modes)
     - VDD 2.125%, VSS 2.109% (measured modes)
   * - top workload power
     - 152.0 mW
     - 152.0 mW

The top's worst setup path is now the one from ``cmd_valid`` into the
parser's ``lists_open[5]``, at +33.8 ps, a port path of the top and not one
through the slice's views. The top was laid out again because its flow reads
the slice's new views, and that layout was not compared path by path with
run 23's. The top's hold at FF rose to +9.6 ps.

Not checked
-----------

* The view differences that the margins cover, and the per-pin differences,
  were not traced.
* The top's own shift power is understated, because the slices run as RTL
  in its power run (see run 24).
* The DRC deck samples windows, as in run 23.
