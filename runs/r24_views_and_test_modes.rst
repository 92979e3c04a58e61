Run 24: hand-off views, test-mode power and BIST fail bits
==========================================================

Run 24 covers the development runs between release 1.0 and release 1.0.1, on
a build of the working tree at commits 0fa77f4 to 02e9642. The slice's layout
did not change (its ``final.def`` is byte for byte run 23's), so its sign-off
runs, netlist and parasitics are run 23's. The top was laid out again,
because its flow reads the slice's new views.

Views and derates
-----------------

The views were written without the derates, so a check at a level's input
held the level's own clock and data paths at 1.0, where flat timing takes
them at 1.05 (late) and 0.95 (early). Each view is now written twice in its
session, plain and after sourcing ``constraints/LEVEL.derates.sdc``, and
``scripts/view_merge.py`` takes the checks from the second and the delay
arcs from the first. The reader's derate applies to a view's delay arcs as
to any cell. A session on the top's netlist showed it: the arc from
``u_slice_2/clk`` to ``rsp_key[36]`` read 357.26 ps with the derates and
376.07 ps without, 0.95 of it.

``make views-compare`` times every mode at SS and FF through the views and
flat (both netlists with sign-off's parasitics), class by class. With the
derated checks alone, two hold classes were still over 2 ps kinder at SS:

::

    hold out of the slice                     +63.8     +60.8        +3.1  +7.6 u_slice_2/rsp_key[36] (clk to clk)
    input hold                               -413.5    -418.3        +4.8  +16.2 ring_in_data[0] (ring_clk to ring_clk)

The difference on ``rsp_key[36]`` is the same on all four slices (6.5 to
7.6 ps), and the wires extracted as sign-off extracts them (via resistance
and coupling kept, read back from SPEF) gave the same view to the last
digit, so it is not the extraction. It was not traced further. A hold margin
of 5 ps on both levels (hold checks up, early delay arcs down) takes it back.
In the scan modes the top's ``scan_out`` outputs then read 9.3 ps kinder at
FF as a class (``output setup``) and its inputs 2.9 ps, so the top's views
also get a 10 ps setup margin; the slice's setup classes were within 1.3 ps.
With both margins every mode passes at SS and FF, for example::

    hold out of the slice                     +58.4     +60.1        -1.7  +2.3 u_slice_2/rsp_key[36] (clk to clk)
    input hold                               -408.4    -409.1        +0.8  +6.9 ring_in_data[3] (ring_clk to ring_clk)
    PASS views_compare func slow: no class reads more than 2 ps kinder from the views than flat

.. list-table:: Views minus flat, worst class difference in ps (func, SS / FF)
   :header-rows: 1

   * - class
     - run 23's views
     - derated checks
     - with the margins
   * - setup into the slice
     - +17.6 / +8.8
     - +1.4 / +0.2
     - +1.3 / +0.2
   * - hold into the slice
     - +14.4 / +8.0
     - -1.4 / -0.3
     - -5.5 / -5.3
   * - setup out of the slice
     - -4.3 / -1.1
     - -3.9 / -1.2
     - -3.9 / -1.1
   * - hold out of the slice
     - +2.2 / +1.4
     - +3.1 / +0.4
     - -1.7 / -3.7
   * - top input setup
     - +36.8 / +19.2
     - -5.7 / +0.4
     - -16.8 / -2.6
   * - top input hold
     - +35.1 / +22.2
     - +4.8 / +3.2
     - +0.8 / -0.9
   * - top output setup
     - -9.4 / +2.5
     - -13.6 / -4.9
     - -12.0 / -1.1
   * - top output hold
     - -7.9 / -7.9
     - -6.7 / -6.7
     - -1.2 / -5.7

Single pins still read up to 10 ps kinder than their own flat paths where a
worse pin sets the class; the check shows them and does not judge them.
Paths across clocks and from the resets are bounded by ``set_max_delay
-ignore_clock_latency``, which a view's check cannot follow because it holds
the latency inside the level; they read kinder by about that latency (up to
458 ps on ``rst_n`` at SS) and are shown, not judged.

Views for each mode
-------------------

The top's views are now written for each mode with its clocks and case
analysis (``constraints/views/``). ``make handoff-modes``::

    PASS view_modes build/handoff/boreray_kve/boreray_kve_func_slow.lib: 1046 arcs, minimum periods clk 1021.5/1111 ps, ring_clk 1085.3/4000 ps, tck 1276.5/20000 ps
    PASS view_modes build/handoff/boreray_kve/boreray_kve_scan_shift_slow.lib: 1138 arcs, minimum periods clk 1328.2/10000 ps, tck 1276.5/20000 ps
    PASS view_modes build/kve_slice/kve_slice_slow.lib: 730 arcs, minimum periods clk 902.2/1111 ps

The views of every mode in one file (run 23 and earlier) fail it, as does the
bad case::

    FAIL view_modes build/handoff/boreray_kve/boreray_kve_slow.lib: minimum_period 2388.3 ps on clk is above its period of 1111.0 ps
    FAIL view_modes build/handoff/boreray_kve/boreray_kve_slow.lib: setup_rising arc from clk to scan_en on a pin that the mode holds
    FAIL view_modes tests/cases/view_modes_bad.lib: minimum_period 1138.7 ps on clk is above its period of 1111.0 ps

(The 2388.3 ps file was written on a later trial layout in the working
build, not on run 23's; run 23's slow view had 1138.7 ps.) The slice keeps
one view per corner: its minimum period is 902.2 ps at SS with the derates,
and the top holds its scan pins by case analysis in the system modes.

Slew on nets held by test_mode
------------------------------

The first top layout read with the new views failed sign-off's electrical
check in every mode::

    fail slew/func/SS: 10 pins over; worst _44215_/A1 0.341 ns (at most 0.32), rebuffer5411/A 0.341 ns (at most 0.32)

The net is driven by one ``INVx1`` (``rebuffer5410``) with nine loads and
17 fF of wire. The router's timer gives its driver no slew, because the
flow's constraints hold it constant with ``test_mode`` low, so no repair
reached it. A repair after setup repair at global route changed nothing.
The top's tree and global-route stages now repair slew once more with
``test_mode`` high, where they already repair hold for the scan modes; the
tree stage then resized ten instances. On the next layout the electrical
check passed in every mode, with the top at +33.8 ps setup (SS) and +9.6 ps
hold (FF) in sign-off's timing.

Hand-off constraints
--------------------

``scripts/handoff_sdc.tcl`` writes one file for each mode and corner and
level, 24 in all, with the sourced files inlined and every budget written
against the register that sign-off's ``at_mean_arrival`` picks at that
corner (it picks another at each corner). Each file is read back alone and
compared, in any order, with sign-off's reading. On run 23's hand-off and on
run 24's top::

    PASS handoff_sdc boreray_kve func slow: boreray_kve.func.slow.sdc from 5 files, 3 reference pins
    PASS handoff_sdc boreray_kve func slow: .../boreray_kve.func.slow.sdc read alone holds what sign-off's reading held
    PASS handoff-sdc-selftest: tests/cases/handoff_edge_budgets.sdc read alone differs from sign-off's reading in 1436 lines, rejected
    PASS handoff-read-selftest: boreray_kve/boreray_kve.func.slow.sdc:5: source reads another file;boreray_kve/boreray_kve.func.slow.sdc:5: absolute path /opt/signoff/sdc.tcl rejected

On run 23's hand-off, read with the stand-alone files, the reading gave
+57.7 / +24.8 ps in ``func`` at SS against sign-off's +57.9 / +24.8 ps.

BIST fail bits
--------------

``bist_stuck`` runs five more BIST runs after its first two, planting the
macros of a binary code of their fail bits through the SRAM models'
package, and a last one with nothing planted. Each status is read through
the TAP and compared exactly. Bench and gate-level simulation passed at both
levels (the top's bench runs took 18.5 s together). The selftest ties the
staging SRAM's fail bit low in a copy of the RTL::

    BENCH ERROR [bist_stuck/codes] cycle 17075 t=18988000: TAP map, MBIST_STATUS bit 24 u_staging failed is 0: MBIST_STATUS 00555554, expected 01555554 in code run 0
    PASS bist-bits-selftest: bist_stuck rejected the RTL with the staging SRAM's fail bit tied low

Test-mode power
---------------

Each level now has two configuration variants whose power run is a BIST run
(``bist_power``, in ``mbist``) or a scan-shift run (``scan_shift_power``, in
``scan_shift`` at 100 MHz), each run with ``--only power,ir`` and its own
output folder (``make signoff-power``). The top counts each slice at the
power of the slice's own run in the same mode. These runs were made on the
layouts of the working build before run 24's top was laid out again; their
workload runs match run 23's figures exactly. ``make ir-scaled``::

    slice workload: 31.31 mW (macro 20.91, clock 2.85, sequential 6.80, combinational 0.76, leakage 0.65); drop VDD 0.141%, VSS 0.181%
    slice bist: 31.89 mW (macro 20.85, clock 2.85, sequential 6.42, combinational 1.78, leakage 0.65); drop VDD 0.144%, VSS 0.181%
    slice scan_shift: 12.25 mW (macro 10.06, clock 0.32, sequential 1.30, combinational 0.57, leakage 0.65); drop VDD 0.035%, VSS 0.035%
    top workload: 152.04 mW (macro 133.39, clock 5.01, sequential 11.28, combinational 2.37, leakage 0.31); drop VDD 1.556%, VSS 1.480%
    top bist: 152.53 mW (macro 135.48, clock 5.01, sequential 11.18, combinational 0.86, leakage 0.31); drop VDD 1.526%, VSS 1.507%
    top scan_shift: 54.72 mW (macro 52.61, clock 0.58, sequential 1.34, combinational 0.19, leakage 0.31); drop VDD 0.602%, VSS 0.578%
    PASS ir_scaled total VDD: 2.125% for slice and top together (limit 3.0%)
    PASS ir_scaled total VSS: 2.109% for slice and top together (limit 3.0%)

.. list-table:: Scaled drop against run 23's estimates
   :header-rows: 1

   * - figure
     - run 23 (estimated modes)
     - run 24 (measured modes)
   * - BIST power against workload
     - taken as equal
     - slice 1.02, top 1.00
   * - scan-shift power against workload
     - 0.20 to 0.35 from toggle rates
     - slice 0.39, top 0.36
   * - slice, 1.25 times the highest drop
     - 0.226%
     - VDD 0.181% (BIST), VSS 0.226% (workload)
   * - top, 1.25 times the highest drop
     - 1.945%
     - VDD 1.945% (workload), VSS 1.883% (BIST)
   * - both levels
     - 2.170%
     - VDD 2.125%, VSS 2.109%

The SRAM views charge their power to the clock edge whatever the access, and
the fixed macro figures are added in every mode, so BIST shows no more SRAM
power than the workload and scan shift is overstated by them. At the top the
slices run as RTL in the power run, whose scan outputs are tied low, so the
top's chain segments behind a slice shift zeros after their first fill, and
the top's own shift power (2.1 mW of 54.7 mW) is understated. Even at five
times that, scan shift would stay far below the workload's 152 mW.

Not checked
-----------

* The view difference that the margins cover was not traced to its cause.
* The per-pin differences are shown and not judged.
* The power runs were made on the working build's layouts, not on run 24's top.
* Two guards of the scaled check, a run on another layout and a run in the wrong mode, have no bad case.
