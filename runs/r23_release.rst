Run 23: release 1.0 from a clean checkout
=========================================

Run 23 is the release run. A fresh clone of commit bbcbe8f, with an empty
``build/``, ran ``make signoff-record`` (35 minutes on 8 threads), then
``signoff run --release`` on each level with its own ``--out``, then
``make handoff HANDOFF_RUN='run 23, clean checkout of bbcbe8f'`` and
``make handoff-read``. Against run 21 it carries three changes: the clock-path
slew limit with the channel repeaters (run 22), the top's bench phases that
reach the slice's mutants and check the TAP map, and the RTL fix that holds
the BIST status word while ``rst_n`` is low (commit 97d7ad3), which the new
TAP checks found.

Verdicts::

    SIGNOFF PASS kve_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS boreray_kve: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS own-checks: scan-sim xcheck flat-timing skew clock-slew ir-scaled vt-hold
    SIGNOFF PASS kve_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boreray_kve: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff: 33 files under build/handoff, listed in build/handoff/MANIFEST

The last three are the release runs and the hand-off. The record run leaves
its ``record`` check out, since it writes the figures that the check
compares; the release runs compare with them and pass.

Figures of the record run::

    figures: ... synth_cells=19108 die_area_um2=19360 cell_area_um2=3715.6 power_mw=31.315 period_ns=1.111 setup_slack_ns=0.1893 hold_slack_ns=0.011747
    figures: ... synth_cells=42797 die_area_um2=97479 cell_area_um2=7625.7 power_mw=152.04 period_ns=1.111 setup_slack_ns=0.057932 hold_slack_ns=0.00848

Own checks::

    PASS chain_balance: lengths 2135 to 2137, mean 2136.0, widest 0.05% from the mean (limit 3%)
    PASS flat_timing func slow: setup 92.7 ps, hold 24.8 ps
    PASS flat_timing func fast: setup 286.1 ps, hold 6.2 ps
    PASS clock_skew scan_shift slow: skew 39.6 ps over 34215 registers in 5 levels (limit 100)
    PASS clock_slew func slow: 36535 clock pins within 80 ps; worst clk 65.4 ps at clkbuf_3_5_0_clk_tree/A, ring_clk 52.7 ps at clkbuf_leaf_0_ring_clock_3/A, tck 69.6 ps at clkbuf_0__33660_/A
    PASS ir_scaled total: 2.170% for slice and top together (limit 3.0%)

.. list-table:: Run 21 against run 23
   :header-rows: 1

   * - figure
     - run 21
     - run 23
   * - slice setup at SS / hold at FF
     - +210.0 / +11.2 ps
     - +189.3 / +11.7 ps
   * - top setup at SS / hold at FF
     - +46.0 / +12.0 ps
     - +57.9 / +8.5 ps
   * - flat setup at SS / hold at SS and FF
     - +67.3 / +8.2, +12.0 ps
     - +92.7 / +24.8, +6.2 ps
   * - worst clock-path slew at SS
     - 130.6 ps (trunk end)
     - 69.6 ps (``tck`` tree root)
   * - skew across both levels at SS
     - 40.2 / 51.3 ps
     - 39.6 ps in every mode
   * - top synthesized / placed cells, all levels
     - 42,573 / 48,776, 118,967
     - 42,797 / 49,961, 119,194
   * - top SLVT share, hold-buffer area
     - 3.29%, 1.71%
     - 4.15%, 2.49%
   * - IR drop, top at workload / scaled total
     - 1.57% / 2.184%
     - 1.56% / 2.170%
   * - slice's mutants, top's bench alone (release)
     - 24 of 30, 15 of 20
     - 28 of 30, 17 of 20

The top's worst hold at FF, +8.5 ps, is inside the parser
(``u_parser.stage1_framing`` to ``u_parser.u_error_fifo.entries[3][3]``); flat
timing reads +6.2 ps there. The rebuild after the RTL fix placed the top
differently: the router's own final report read -32.2 ps of setup on a
half-cycle path from ``scan_lockup_11`` to ``u_slice_3/scan_in[0]``, which its
settings time at 900 MHz because they leave ``scan_en`` free, while sign-off
times that path only in the scan modes; sign-off's ``func`` setup is +57.9 ps.

The release run of the top took about 37 minutes, most of it in DRC (1,971 s).
The reading of the hand-off views, setup / hold in ps::

    mode          corner  hand-off          sign-off          flat
    func          slow    +58.1 / +24.8     +57.9 / +24.8     +92.7 / +24.8
    func          fast    +268.4 / +8.5     +268.7 / +8.5     +286.1 / +6.2
    scan_shift    slow    +301.7 / +24.8    +347.9 / +24.8    +278.7 / +24.8
    scan_shift    fast    +643.7 / +8.5     +668.2 / +8.5     +631.2 / +6.2

The manifest names the checkout as ``bbcbe8f-dirty``: the record run had
written ``runs/signoff.csv`` and the layout picture in the clone, and those
two files were then committed.

Slice mutants at a release
--------------------------

At a release the slice's own bench does not count. The top's bench now
catches 28 of its 30 drawn mutants and 17 of its 20 control mutants. The
survivors, as the release run lists them::

    survivor 8 (all): rtl/kve_slice_sweep.sv:16: u_sweep.sweep_address[7] inverted
    survivor 23 (all): rtl/kve_slice_forward.sv:183: 'key_written[1][w] & key_equal[1]' stuck at 0
    survivor 91 (control): rtl/kve_mbist.sv:75: the value after 'if (!at_end) begin' stuck at 1
    survivor 93 (control): rtl/kve_slice_response.sv:200: u_response.send_scan stuck at 1 (rsp_length)
    survivor 110 (control): rtl/kve_slice_response.sv:200: u_response.send_scan stuck at 1 (rsp_tag)

The arguments, from the RTL, with no proof run:

* 8 visits the same 256 meta words once each in another order and ends on
  the same cycle; no port shows the order. No bench at either level catches
  it.
* 23 loses a same-key hit forwarded from two cycles back. An operation on
  the same key has the same signature, so the tracker holds it until the
  fill that wrote the key has retired, and it reaches the slice's decision
  at least 7 cycles after the fill, past the three-entry history. The
  slice's own bench, which drives the slice's ports directly, catches it.
* 91 lets the slice's BIST tail and done rise early. The top acts on a
  slice's done only with ``slices_ready``, which stays low until the slice's
  meta sweep ends, and the fail bits are the same.
* 93 and 110 reload ``rsp_length`` and ``rsp_tag`` in idle cycles. The top's
  response buffer reads them only with ``rsp_valid``.

The top's own survivors are those of run 18 (23, 29, 92 and 103), with the
arguments in ``runs/r18_clean_signoff.rst``.

Not run or not checked
----------------------

* The DRC deck ran on 44 of the slice's 216 windows and 202 of the top's
  1,008, as in every run.
* The scan-shift and BIST powers behind the IR scaling are estimates.
* The differences between the reading of the views and sign-off were traced
  path by path on run 21's views, not again on run 23's.
