Run 28: release 1.1 from a clean checkout
=========================================

Run 28 is the release run of 1.1. A fresh clone of commit 3afc711, with an
empty ``build/``, ran ``make signoff-record`` on 8 threads, and then, in the
same build, ``signoff run --release`` on each level with its own ``--out``,
``make handoff HANDOFF_RUN='run 28, clean checkout of 3afc711'`` and ``make
handoff-modes handoff-read``. The design files are those of 33b6810 (RTL of
2565b3a); 3afc711 changes only the scaled IR check and the hand-off's
constraint writer. ``make signoff-power`` ran inside the record, as ``make
ir-scaled`` needs it.

A first record run, from a clean clone of 33b6810, passed sign-off at both
levels and then failed its own check ``ir-scaled``, on a fault of the check::

    SIGNOFF PASS kve_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS boreray_kve: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    FAIL ir_scaled: the top's bist run names other layout files than its workload run, so they cannot be compared

The guard added in this release asked that a power run name the same build
files as its workload run, and the top's BIST run reads the slice's BIST
report in place of its workload report. The guard now asks that a run name a
DEF of its workload run. A first ``make handoff`` on that build then failed
on the slice's scan-shift constraints at SS, whose reference register
differed from sign-off's::

    FAIL handoff_sdc kve_slice scan_shift slow: build/handoff/kve_slice/kve_slice.scan_shift.slow.sdc read alone differs from sign-off's reading in 1456 lines

The plain timer that writes the hand-off constraints takes no rising edge
through a clock gate whose test enable is held at 1, so with ``scan_en`` high
it left the gated registers out of the mean arrival and picked
``u_pipe.u_forward.history_key_data[1][15]`` where sign-off picked
``u_response.u_scan_fifo.entries[3][473]``. Each file now names the register
from sign-off's own timing table. Both fixes are in 3afc711. That first
clone's lock check was not applicable because the clone stood apart from the
specification's lock; run 28's clone had it beside it. Its layouts, views
and synthesized netlists are byte for byte run 28's (SHA-256 of both levels'
``final.def`` and ``final.gds``, the slice's slow view and the top's
``synth.v``).

Verdicts::

    SIGNOFF PASS kve_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS boreray_kve: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS own-checks: scan-sim xcheck flat-timing skew clock-slew ir-scaled vt-hold
    SIGNOFF PASS kve_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boreray_kve: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff manifest: 51 files, commit 3afc711
    PASS handoff_paths: 51 files under build/handoff/kve_slice, build/handoff/boreray_kve name nothing outside the hand-off

Figures of the record run::

    figures: ... synth_cells=13161 die_area_um2=19360 cell_area_um2=3201.2 power_mw=15.284 ir_drop_pct=0.145 period_ns=1.111 setup_slack_ns=0.2097 hold_slack_ns=0.0086
    figures: ... synth_cells=31801 die_area_um2=97479 cell_area_um2=6861.0 power_mw=75.825 ir_drop_pct=0.998 period_ns=1.111 setup_slack_ns=0.0591 hold_slack_ns=0.0097

Workload power
--------------

The slice's SRAMs draw 10.29 mW in place of 20.91 mW, of which 8.0 mW is
the specification's fixed figure for five macros, and its registers and
tree 4.39 mW in place of 9.64 mW. The top's own logic and SRAMs come to
14.69 mW in place of 26.73 mW, and its four slices to 61.14 mW.

.. list-table:: Workload power by class in mW (sign-off's power check)
   :header-rows: 1

   * - level
     - run
     - total
     - macro
     - clock tree
     - sequential
     - combinational
     - leakage (in the others)
   * - slice
     - 25
     - 31.31
     - 20.91
     - 2.85
     - 6.80
     - 0.76
     - 0.65
   * - slice
     - 28
     - 15.28
     - 10.29
     - 1.64
     - 2.75
     - 0.60
     - 0.65
   * - top, slices included
     - 25
     - 151.99
     - 133.38
     - 4.99
     - 11.27
     - 2.35
     - 0.30
   * - top, slices included
     - 28
     - 75.82
     - 65.79
     - 3.24
     - 4.34
     - 2.45
     - 0.34

.. list-table:: Cells and area
   :header-rows: 1

   * - level
     - synthesized cells, run 25
     - run 28
     - placed cells, run 25
     - run 28
     - cell area um2, run 25
     - run 28
   * - slice
     - 19,108
     - 13,161
     - 21,709
     - 15,578
     - 3,715.6
     - 3,201.2
   * - top
     - 42,797
     - 31,801
     - 49,407
     - 39,389
     - 7,573.9
     - 6,861.0
   * - all levels
     - 119,194
     - 84,419
     -
     -
     -
     -

Run 26 estimated 17.10 mW for the slice with the registers' own enables and
10.65 mW saved at its SRAMs. The SRAM figure came out as estimated (10.62 mW
less macro power), and the registers and tree saved 5.25 mW, more than the
estimated 3.56 mW, because the gates also stop the tree's leaf nets behind
them and the hold multiplexers went. The top came to 75.8 mW against the
estimated 86.0 mW.

Gate timing
-----------

``scripts/gate_slack.py`` lists the worst slack at the gates' enables and at
the SRAM pins among the endpoints that sign-off's timing table holds (ps).
Sign-off's slack check covers every endpoint; the script only picks the
gates out of its table.

::

    kve_slice   mode   corner  sram gate setup  sram gate hold  register gate setup  register gate hold  SRAM pin setup  SRAM pin hold
                func   SS             +250.3          +239.0               +354.0              +217.5          +299.2         +99.6
                func   FF             +684.9          +116.3               +738.9              +101.3          +639.1         +18.7
                mbist  SS               none            none               +354.0              +217.5          +299.2        +118.3
                mbist  FF               none            none               +738.9              +101.3          +639.1         +27.6
    boreray_kve func   SS             +222.2          +223.2               +151.4               +71.0          +132.9        +116.2
                func   FF             +628.6          +109.6               +387.9               +33.6          +560.7         +26.4
                mbist  SS             +222.2          +223.2               +151.4               +71.0          +132.9        +116.2
                mbist  FF             +628.6          +109.6               +387.9               +33.6          +560.7         +26.4

In the slice's ``mbist`` mode no SRAM gate enable is among the listed
endpoints.

Own checks
----------

::

    PASS chain_balance: lengths 2135 to 2137, mean 2136.0, widest 0.05% from the mean (limit 3%)
    PASS scan_shift: SCAN_CFG 0, 16 chains of 2135 to 2137 flops, 2201 cycles
    PASS xcheck netlist: 27 control outputs known through 400 cycles after reset, cmd_ready high after 263 cycles
    PASS flat_timing func slow: setup 53.4 ps, hold 28.7 ps
    PASS flat_timing func fast: setup 264.0 ps, hold 8.6 ps
    PASS clock_skew func slow: skew 35.9 ps over 33940 registers in 5 levels (limit 100)
    PASS clock_slew func slow: 40127 clock pins within 80 ps; worst clk 74.0 ps at clkbuf_0__11740_/A, ring_clk 52.2 ps at clkbuf_leaf_11_ring_clock_3/A, tck 54.3 ps at clkbuf_0__20095_/A
    slice bist: 25.73 mW (macro 19.94, clock 1.66, sequential 2.44, combinational 1.68, leakage 0.65); drop VDD 0.165%, VSS 0.142%
    top bist: 115.70 mW (macro 107.65, clock 3.05, sequential 3.76, combinational 1.24, leakage 0.35); drop VDD 1.204%, VSS 1.215%
    top scan_shift: 55.56 mW (macro 52.72, clock 1.34, sequential 1.34, combinational 0.16, leakage 0.32); drop VDD 0.595%, VSS 0.580%
    PASS ir_scaled total VDD: 1.711% for slice and top together (limit 3.0%)
    PASS ir_scaled total VSS: 1.697% for slice and top together (limit 3.0%)
    PASS slvt_share: 6.16% of cells (limit 28%)
    PASS hold_buffer_area: 3.66% of cell area (limit under 10%)

The widest clock-pin slew, 74.0 ps at SS, is at the root of the tree behind
one of the top's register gates; the limit is 80 ps. BIST now sets the
highest drop on every rail of both levels, because every SRAM gate is open
in every cycle of a March run.

Release bars
------------

At a release the slice's own bench does not count. The top's bench catches
28 of the slice's 30 drawn mutants and 17 of its 20 control mutants, as in
release 1.0.1. The survivors::

    survivor 8 (all): rtl/kve_slice_sweep.sv:16: u_sweep.sweep_address[7] inverted
    survivor 24 (all): rtl/kve_slice_forward.sv:183: 'key_written[1][w] & key_equal[1]' stuck at 0
    survivor 91 (control): rtl/kve_mbist.sv:75: the value after 'if (!at_end) begin' stuck at 1
    survivor 93 (control): rtl/kve_slice_response.sv:200: u_response.send_scan stuck at 1 (rsp_length)
    survivor 96 (control): rtl/kve_slice_pipe.sv:102: u_pipe.way_ce[1] stuck at 1

8, 24, 91 and 93 are release 1.0.1's 8, 23, 91 and 93 under the same
arguments (``runs/r23_release.rst``). 96 survives since the SRAM gates came in,
with the slice's own bench too. A way's chip enable held high clocks its
SRAM in every cycle and reads words that the pipeline never takes, since it
uses read data only in the cycle after its own read, so no port shows it.
Which run caught it in release 1.0.1, and how, was not traced. No test
stands in for it while the bench is frozen. It is listed in the README and
in review row 33.

The top's own survivors are 23 (a constant bit of the CRC masks), 92 and 103,
as in release 1.0.1 (``runs/r18_clean_signoff.rst``); 29 is caught.

Hand-off
--------

``make handoff`` built the 51 files and ``MANIFEST``, naming commit 3afc711
and the record's two verdicts. Every one of the 12 top views, 3 slice views,
24 constraint files and 8 readings passed, and ``views-compare`` passed in
all four modes at SS and FF::

    PASS view_modes build/handoff/boreray_kve/boreray_kve_func_slow.lib: 1046 arcs, minimum periods clk 989.4/1111 ps, ring_clk 1136.5/4000 ps, tck 1479.0/20000 ps
    PASS view_modes build/handoff/kve_slice/kve_slice_slow.lib: 730 arcs, minimum periods clk 874.4/1111 ps
    PASS handoff_sdc kve_slice scan_shift slow: build/handoff/kve_slice/kve_slice.scan_shift.slow.sdc read alone holds what sign-off's reading held
    PASS handoff_read func slow: setup 53.7 ps, hold 35.2 ps, 0 unconstrained endpoints and 31 unread inputs, 2 check_setup warnings, 0 loaded drivers without parasitics
    PASS handoff_read func fast: setup 275.2 ps, hold 9.7 ps, 0 unconstrained endpoints and 31 unread inputs, 2 check_setup warnings, 0 loaded drivers without parasitics
    PASS views_compare func slow: no class reads more than 2 ps kinder from the views than flat

The reading of the views gives +53.7 ps of setup at SS in ``func`` where
sign-off gives +59.1 ps. Sign-off times the top against the slice's views
under ``build/``, timed on the router's extraction, and the reading against
the hand-off's, timed on the SPEF. The reading is the more pessimistic, and
flat timing across both netlists reads +53.4 ps.

With no margin on any view, the worst path class reads 0.2 ps kinder from
the views than flat (input setup at FF). The worst single pin is
``map_rsp_data[25]``, whose input hold reads 5.8 ps kinder at SS and 5.4 ps
at FF; it was not traced.

Not run or not checked
----------------------

* The DRC deck ran on sampled windows of each layout, as in every run.
* ``make views-compare`` covers SS and FF, not the typical corner.
* The first record run (at 33b6810) left the same layouts, and its
  hand-off and release runs, which passed, were repeated in run 28's build;
  the figures above are run 28's.
