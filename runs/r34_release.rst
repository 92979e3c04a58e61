Run 34: release 1.5, the row derivative
=======================================

Run 34 is the release run of 1.5. It covers the derivative's development
runs in ``build/`` (the estimate, the probe, the cut measurement and the
layouts of row runs 1 to 5) and the release run proper: a fresh clone of
commit 1564d54 beside the specification's lock, with an empty ``build/``,
ran ``make signoff-row-record``. That target builds the slice, revision A,
revision B, the 1 GHz grade's top and the derivative from RTL to GDS, signs
off ``kve_slice`` and ``boreray_kve_row``, and runs the derivative's own
checks, its outline check, every bench entry on the routed derivative at
gate level and the kept-layout sums. The record's files were committed in
the clone as dfff1c6. In the same build ``signoff run --release`` ran
on the derivative with its own ``--out``, and the derivative's hand-off was
built and read back.

Verdicts::

    SIGNOFF PASS kve_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS boreray_kve_row: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS own-checks-row: scan-sim xcheck flat-timing skew clock-slew ir-scaled vt-hold on build/boreray_kve_row/final.def
    PASS row-floorplan-check: every verdict holds on build/boreray_kve_row/final.def
    PASS gate-runs-row: 12 of 12 runs pass at 1.111 ns on build/signoff/boreray_kve_row and build/signoff/kve_slice in 149 s
    PASS kept-layouts-row: the layouts of runs/r31_layouts.sha256 runs/r33_layouts.sha256 are kept under build

The record took 130 minutes (``make signoff-row-record`` exit 0). At the
release bars, where nothing may be open::

    SIGNOFF PASS boreray_kve_row: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``--release`` ran on the derivative alone (29 minutes), since the slice's
release-bar run belongs to releases 1.3 and 1.4 and its layout is unchanged.

Estimate
--------

The delay of repeated wire was taken from A's routed top with sign-off's SS
parasitics (``make wire-delay``): 858 stages from a buffer or inverter to the
next, over 30 um pin to pin on nets with most of their wire on M4 to M7. The
median is 140.5 ps per 100 um (10% to 90%: 94 to 236 ps); a median stage is
61 um and 89 ps, most of it the repeater's own delay.

``make row-estimate`` then took every setup end of A's sign-off run (SS,
``func``), measured its start-to-end distance in A's final DEF and in the
plan's strip (tracker and crossbar at the centre, list iterator and
completion builder at the west end, mapping interface at the east end, the
slices' real pins from the first placement), and charged each added micron
at that median. The worst path of each class:

.. list-table:: Estimate of each class in the plan's order, the class's worst estimated path (SS, ``func``)
   :header-rows: 1

   * - class
     - ends
     - A slack (ps)
     - A (um)
     - plan (um)
     - estimate (ps)
     - failing
   * - ``cpl_ready`` to the tracker
     - 103
     - 105.2
     - 103.5
     - 244.6
     - -93.0
     - 93
   * - ``map_req_ready`` to the tracker
     - 102
     - 100.4
     - 141.7
     - 243.4
     - -42.4
     - 31
   * - other host and mapping ports
     - 603
     - 82.2
     - 23.3
     - 31.1
     - 71.3
     - 0
   * - ring, TAP and test ports
     - 151
     - 647.0
     - 173.2
     - 25.9
     - 647.0
     - 0
   * - tracker to the staging SRAM
     - 8
     - 122.2
     - 153.7
     - 69.7
     - 122.2
     - 0
   * - BIST
     - 528
     - 180.9
     - 126.7
     - 222.2
     - 46.7
     - 0
   * - crossbar to the outer slices
     - 350
     - 311.2
     - 154.1
     - 240.5
     - 189.7
     - 0
   * - slice responses into the crossbar
     - 3225
     - 218.4
     - 51.3
     - 166.3
     - 56.7
     - 0
   * - responses to the completion builder
     - 275
     - 109.0
     - 17.3
     - 204.9
     - -154.6
     - 58
   * - other outer-slice pins
     - 21
     - 218.3
     - 71.4
     - 197.1
     - 41.6
     - 0
   * - other inner-slice pins
     - 370
     - 207.7
     - 79.6
     - 113.3
     - 160.3
     - 0
   * - requests to the mapping pins
     - 414
     - 863.8
     - 1.9
     - 458.8
     - 221.7
     - 0
   * - SRAM pins
     - 361
     - 387.4
     - 173.4
     - 277.4
     - 241.2
     - 0
   * - inside the tracker
     - 4754
     - 151.0
     - 12.0
     - 0.0
     - 151.0
     - 0
   * - clock-gate enables
     - 230
     - 175.1
     - 76.5
     - 95.3
     - 148.8
     - 0
   * - other internal
     - 11475
     - 112.6
     - 41.3
     - 204.9
     - -117.2
     - 216

The plan's order fails three groups: the tracker to the completion builder
(42 paths, worst -154.6 ps), the list iterator to the crossbar (333 paths,
-117.2 ps), and the two ready inputs into the tracker (``cpl_ready`` -93.0,
``map_req_ready`` -42.4 ps). Slice responses reach the completion builder
through the crossbar's response buffers, so that class is split in two.

Probe
-----

The first placement (row run 1, ideal clocks, A's parser and test-box fences
alone) was timed class by class with ``make row-probe-classes``: every class
met, setup at SS and hold at FF.

.. list-table:: First placement with ideal clocks (row run 1), setup at SS and hold at FF
   :header-rows: 1

   * - class
     - setup ends
     - setup worst (ps)
     - failing
     - hold ends
     - hold worst (ps)
   * - ``cpl_ready`` to the tracker
     - 103
     - +153.2
     - 0
     - 0
     - no end
   * - ``map_req_ready`` to the tracker
     - 91
     - +101.0
     - 0
     - 0
     - no end
   * - other host and mapping ports
     - 600
     - +126.3
     - 0
     - 585
     - +12.0
   * - ring, TAP and test ports
     - 151
     - +828.6
     - 0
     - 28
     - +18.3
   * - tracker to the staging SRAM
     - 8
     - +101.1
     - 0
     - 18
     - +12.1
   * - BIST
     - 519
     - +187.7
     - 0
     - 451
     - +22.1
   * - crossbar to the outer slices
     - 350
     - +417.4
     - 0
     - 350
     - +105.8
   * - slice responses into the crossbar
     - 3245
     - +253.6
     - 0
     - 3171
     - +46.8
   * - responses to the completion builder
     - 275
     - +92.8
     - 0
     - 280
     - +22.1
   * - other outer-slice pins
     - 21
     - +166.0
     - 0
     - 25
     - +128.2
   * - other inner-slice pins
     - 370
     - +224.8
     - 0
     - 374
     - +68.8
   * - requests to the mapping pins
     - 415
     - +435.6
     - 0
     - 416
     - +20.0
   * - SRAM pins
     - 406
     - +156.0
     - 0
     - 382
     - +10.1
   * - inside the tracker
     - 5136
     - +78.2
     - 0
     - 6099
     - +18.7
   * - clock-gate enables
     - 215
     - +336.7
     - 0
     - 276
     - +57.7
   * - other internal
     - 11066
     - +89.1
     - 0
     - 10214
     - +15.5

The placer did not take the plan's order. It put the completion builder near
x 128 um, the tracker near x 154 um and the hasher and list iterator near
x 250 um, beside the crossbar, with the mapping interface at the east end by
its pins. In that order the three groups that the estimate fails are short,
so we kept the placer's order and added no fence. No class needed a fix at
its cause by placement, repeaters or sizing, and no RTL stage was needed.

Strip height and congestion
---------------------------

``make cut-row`` routes the placed strip globally with the flow's layer
adjustments and counts, every 2 um, the nets whose guides on M2, M4 or M6
cross the cut; ``make cut-top`` runs the same measure on A's placed top::

    row: strip 70.20 um tall, east-west tracks across it: M2 1820 (1820 usable), M4 1463 (1463 usable), M6 1097 (987 usable), 4270 usable in all
    row: busiest east-west cut: 2053 nets at x = 178.0 um, 48% of the usable tracks; 37644 routed nets; overflow report 0 bytes
    A:   busiest east-west cut: 2030 nets at x = 82.0 um, 48% of the usable tracks; 36316 routed nets; overflow report 437 bytes

Both were measured in the development build. The release run rebuilt the
derivative's placed DEF byte for byte (SHA-256 ``3b2c53b6...``), and its
final DEF and GDS are row run 5's. The busiest cut lies beside the crossbar,
as in A, and carries as many nets.
A's strip of 70.2 um routes clean at that load, so the derivative keeps
70.2 um; a lower strip would load the cut beyond what any layout of this
block has routed. The staging SRAM with its halos needs 50.8 um. The
placed strip's global route has no overflow, and the flow's own global
route after the tree ended with none after repair.

.. image:: ../doc/images/boreray_kve_row_congestion.png
   :width: 600
   :alt: congestion of the placed strip at global route

Closure runs
------------

.. list-table:: Closure runs of the derivative (the router's reading where no sign-off ran)
   :header-rows: 1

   * - row run
     - change
     - setup at SS
     - hold at FF
     - result
   * - 1
     - first layout
     - +52.3 ps (router)
     - +9.3 ps (router)
     - outline check: channels over 10 um; two routing faults on ``clk``
   * - 2
     - slices on the M5 grid, ``clk`` by the pin placer
     - +25.7 ps (router)
     - not recorded
     - outline check: spare share 1.46%
   * - 3
     - 60 spare groups
     - +100.8 ps (sign-off)
     - -1.8 ps (sign-off)
     - outline check 19 of 19; sign-off fails one hold end in every mode
   * - 4
     - ECO of the input ports' hold ends to 15 ps
     - +100.8 ps (sign-off)
     - +7.8 ps (sign-off)
     - sign-off passes but for ``record``; flat timing fails at the
       mapping-response inputs (-10.8 ps at SS)
   * - 5 (release)
     - ECO target 35 ps
     - +100.8 ps (sign-off)
     - +7.8 ps (sign-off)
     - every check passes

Row run 1 failed the outline check's channel bar: the macro placer snaps a
slice to the M5 tracks (0.048 um), so slices spaced on the site grid came
out 10.008, 10.008 and 9.912 um apart. The router also left two faults on
the ``clk`` pin, which a ``place_pin`` at the exact centre line had put off
the M5 track grid. Row run 2 put the slices at a pitch of 119.904 um on the
M5 grid (channels of 9.960 um, die 469.692 um) and let the pin placer put
``clk`` on a track within 0.5 um of the centre, and routed clean, but A's 56
spare groups came to 1.46% of the repaired cell area. Row run 3 has 60
groups (1.57%) and passed the outline check, 19 of 19. Its sign-off run
failed on one end::

    hold/func/FF fail -0.001848 ns (at least 0), map_rsp_data[18] to u_map_if.result_location[10]$_DFF_P_/D; 1 of 22342 endpoints miss, by 0.001848 ns in all

Sign-off's extraction reads that end worse than the router's, which read
+1.4 ps on it. Row run 4 adds a scripted
ECO stage on the routed database (``flow/row/eco_ports.tcl``), which pads
every functional input port's end under 15 ps of hold at the fast corner::

    # input port ends under 15 ps of hold slack at fast, constraints/boreray_kve.func.sdc
    u_map_if.result_location[9]$_DFF_P_/D 10.5 1
    u_map_if.result_location[10]$_DFF_P_/D 1.4 2
    u_map_if.result_location[14]$_DFF_P_/D 7.7 1
    # 484 ends read, 3 padded
    # 4 buffers of BUFx2_ASAP7_75t_R added

Row run 4 then passed sign-off (29 passed, all but ``record``, which needs
the record run), but flat timing across both levels failed at the same
inputs::

    FAIL flat_timing func slow: setup 83.2 ps, hold -10.8 ps
    FAIL flat_timing func fast: setup 263.3 ps, hold -3.7 ps
    FAIL flat_timing scan_shift slow: setup 422.3 ps, hold -1.3 ps

Every failing end started at an input port (``map_rsp_valid``,
``map_rsp_data[11]``, ``cpl_ready``). The flat check counts the port
budgets from the clock's arrival without wires, which comes before the
registers' real mean arrival by the tree's wire delay, longer in the wide
strip, so its input hold reads pessimistic by that much. The release layout (row run 5)
raises the ECO's target to 35 ps, which pads 223 ends with 245 buffers,
routes clean, and leaves setup where it was::

    # 484 ends read, 223 padded
    # 245 buffers of BUFx2_ASAP7_75t_R added
    PASS flat_timing func slow: setup 83.2 ps, hold 3.0 ps
    PASS flat_timing func fast: setup 263.3 ps, hold 7.8 ps

After
-----

``make row-classes`` sorts every end of the release's sign-off run
(``build/signoff/boreray_kve_row``, 45,655 ends, none failing) into the same
classes. Each class kept its margin from the first placement through the
tree and routing; the input ports gained hold from the ECO.

.. list-table:: Worst setup at SS by class (``func``), from the estimate to the release, and hold at FF; A from a sign-off run of its released layout
   :header-rows: 1

   * - class
     - estimate, plan's order
     - first placement
     - release
     - release hold
     - A setup / hold
   * - ``cpl_ready`` to the tracker
     - -93.0
     - +153.2
     - +132.4
     - +36.4
     - +105.2 / +31.4
   * - ``map_req_ready`` to the tracker
     - -42.4
     - +101.0
     - +100.8
     - +53.5
     - +93.3 / +41.2
   * - other host and mapping ports
     - +71.3
     - +126.3
     - +118.5
     - +30.6
     - +82.2 / +17.6
   * - ring, TAP and test ports
     - +647.0
     - +828.6
     - +717.8
     - +10.4
     - +647.0 / +68.5
   * - tracker to the staging SRAM
     - +122.2
     - +101.1
     - +157.0
     - +38.2
     - +122.2 / +25.5
   * - BIST
     - +46.7
     - +187.7
     - +184.4
     - +9.9
     - +174.1 / +18.0
   * - crossbar to the outer slices
     - +189.7
     - +417.4
     - +181.3
     - +78.5
     - +311.2 / +54.0
   * - slice responses into the crossbar
     - +56.7
     - +253.6
     - +213.7
     - +35.2
     - +209.7 / +31.9
   * - responses to the completion builder
     - -154.6
     - +92.8
     - +121.6
     - +18.6
     - +100.5 / +15.6
   * - other outer-slice pins
     - +41.6
     - +166.0
     - +202.6
     - +39.0
     - +191.3 / +51.9
   * - other inner-slice pins
     - +160.3
     - +224.8
     - +200.8
     - +52.9
     - +207.7 / +47.1
   * - requests to the mapping pins
     - +221.7
     - +435.6
     - +378.0
     - +17.3
     - +569.5 / +17.3
   * - SRAM pins
     - +241.2
     - +156.0
     - +196.3
     - +32.3
     - +258.0 / +28.5
   * - inside the tracker
     - +151.0
     - +78.2
     - +190.9
     - +10.1
     - +151.0 / +12.1
   * - clock-gate enables
     - +148.8
     - +336.7
     - +183.2
     - +80.7
     - +161.2 / +75.1
   * - other internal
     - -117.2
     - +89.1
     - +111.5
     - +7.8
     - +112.4 / +10.9

Figures
-------

From the release's sign-off run of ``boreray_kve_row`` and the own checks
in the record::

    setup/func/SS 0.10083 ns (at least 0), map_req_ready to u_hazard.state[10][2]$_DFFE_PP_/D
    hold/func/SS 0.031462 ns (at least 0), u_list.out_record$_DFFE_PP_/QN to u_completion.key_beat_due$_DFFE_PP_/SI
    hold/func/FF 0.007794 ns (at least 0), u_dispatch.g_buffer[1].u_buffer.u_beat_fifo.entries[6][23]$_DFFE_PP_/QN to slice_mbist_fail_q[19]$_DFF_P_/SI
    setup/scan_shift/SS 3.9752 ns (at least 0), scan_lockup_1/Q to u_slice_0/scan_in[2]
    port_skew/func/SS/clk 0.027441 ns (at most 0.05555), u_map_if.map_req_data[103]$_DFFE_PP_/CLK at 0.5351, mean 0.5625; 0 of 793 port registers over
    ir drop/VDD: 0.81843 % (at most 2), 5.73 mV at u_slice_3 (414.684, 155.877)
    ir drop/VSS: 0.70029 % (at most 2), 4.9 mV at u_slice_2 (294.78, 155.493)
    power total 77.66 mW on the run test=workload, mode func, corner TT
    PASS flat_timing func slow: setup 83.2 ps, hold 3.0 ps
    PASS flat_timing func fast: setup 263.3 ps, hold 7.8 ps
    PASS clock_skew func slow: skew 85.0 ps over 34300 registers in 5 levels (limit 100)
    PASS clock_skew func fast: skew 56.2 ps over 34300 registers in 5 levels (limit 100)
    PASS clock_slew func slow: 41109 clock pins within 80 ps; worst clk 76.1 ps at clkbuf_0__11653_/A, ring_clk 42.0 ps at clkbuf_leaf_12_ring_clock_1/A, tck 47.4 ps at clkbuf_0__19781_/A
    PASS chain_balance: lengths 2158 to 2159, mean 2158.5, widest 0.02% from the mean (limit 3%)
    PASS ir_scaled total VDD: 2.086% for slice and top together (limit 3.0%)
    PASS ir_scaled total VSS: 1.862% for slice and top together (limit 3.0%)
    build/boreray_kve_row/final.def: 43466 cells, 7243.8 um2, 2368 SLVT, 5002 hold buffers of 408.6 um2
    PASS slvt_share: 5.45% of cells (limit 28%)
    PASS hold_buffer_area: 5.64% of cell area (limit under 10%)

The derivative's power runs in the record (``make signoff-power-row``), each
slice counted at the slice's run in the same mode::

    top workload: 77.72 mW (macro 66.25, clock 3.95, sequential 4.47, combinational 3.06, leakage 0.34); drop VDD 0.818%, VSS 0.700%
    top bist: 117.14 mW (macro 108.01, clock 3.70, sequential 3.90, combinational 1.53, leakage 0.35); drop VDD 1.374%, VSS 1.174%
    top scan_shift: 56.03 mW (macro 53.06, clock 1.42, sequential 1.36, combinational 0.20, leakage 0.32); drop VDD 0.753%, VSS 0.562%
    slice workload: 15.38 mW (macro 10.29, clock 1.64, sequential 2.82, combinational 0.62, leakage 0.65); drop VDD 0.295%, VSS 0.315%

.. list-table:: The derivative's figures (run 34) beside A's (run 31)
   :header-rows: 1

   * - figure
     - A
     - derivative
   * - setup at SS / FF, ``func`` and ``mbist`` (ps)
     - +82.2 / +275.9
     - +100.8 / +270.3
   * - setup at SS / FF, scan modes (ps)
     - +374.3 / +689.2
     - +534.0 / +762.6
   * - hold at SS / FF, every mode (ps)
     - +26.6 / +10.9
     - +31.5 / +7.8
   * - workload power: total, macros and slices, clock, sequential,
       combinational, leakage (mW)
     - 76.82, 66.14, 3.79, 4.46, 2.43, 0.31
     - 77.72, 66.25, 3.95, 4.47, 3.06, 0.34
   * - insertion delay, mean ``clk`` arrival at the top's registers,
       SS / TT / FF (ps)
     - 566.7 / 410.8 / 321.4
     - 562.5 / 401.5 / 310.4
   * - sign-off's spread of every top-level clock sink (no limit)
     - 97.0 ps
     - 85.2 ps
   * - top wire length, vias
     - 458,850 um, 489,863
     - 628,589 um, 548,172
   * - placed cells, cell area, utilization of the rows outside the macros
     - 40,407, 7,001.6 um2, 53.9%
     - 43,466, 7,243.8 um2, 24.5%
   * - repair repeaters, hold buffers
     - 2,975, 3,885
     - 4,453, 5,247

Repeaters and hold buffers are
counted by instance name in the final DEF (``rebuffer``, ``load_slew`` and
``max_length``; ``hold``, ``eco_hold`` and ``eco_port_hold``).
Utilization is ``scripts/outline_compare.py``'s reading of both final DEFs
(cells without taps, fill or decap over the rows outside the macros).

Kept
----

``make kept-layouts-row`` in the record checks the final DEF and GDS of the
slice, A and B against run 31's sums and the 1 GHz grade's top against run
33's, all rebuilt from RTL in the same clean build::

    PASS kept_layouts: 6 files under build carry the sums of runs/r31_layouts.sha256
    PASS kept_layouts: 2 files under build carry the sums of runs/r33_layouts.sha256

The slice that the derivative takes is therefore the released one
(``kve_slice/final.gds`` ``dfebc2dd...``). ``make signoff`` and the 1 GHz
grade's sign-off were not run again. The derivative's layout sums are
``final.def`` ``2e32e143c7c53e1d7692b4868b44535b0da8eaff70a2c2f31ae332da8200af20``
and ``final.gds`` ``fd9d71aad2f5c774d095abea0d3b902616a2b80ac7b0da57ded8768164f1029f``.

Hand-off
--------

``make handoff-row HANDOFF_RUN='run 34'``, ``make handoff-modes-row``,
``make handoff-read-row`` and ``make views-compare-row``, after the release
commit (the views were written while the record's own checks ran)::

    PASS handoff-row abstract: build/handoff_row/boreray_kve_row/boreray_kve.lef is 469.692 by 240.840 um with the 1692 pin shapes of build/handoff_row/boreray_kve_row/final.def
    handoff manifest: 52 files, commit dfff1c6
    PASS view_modes build/handoff_row/boreray_kve_row/boreray_kve_func_slow.lib: 1046 arcs, minimum periods clk 969.9/1111 ps, ring_clk 743.8/4000 ps, tck 1232.4/20000 ps
    PASS handoff_sdc boreray_kve_row: 24 of 24 constraint files read alone hold what sign-off's reading held
    PASS handoff_paths: 52 files under build/handoff_row/kve_slice, build/handoff_row/boreray_kve_row name nothing outside the hand-off
    PASS handoff_read func slow: setup 96.5 ps, hold 31.6 ps, 0 unconstrained endpoints and 31 unread inputs, 2 check_setup warnings, 0 loaded drivers without parasitics
    PASS handoff_read func fast: setup 267.7 ps, hold 7.8 ps, 0 unconstrained endpoints and 31 unread inputs, 2 check_setup warnings, 0 loaded drivers without parasitics
    PASS views_compare func slow: no class reads more than 2 ps kinder from the views than flat
    NOTE views_compare scan_capture fast: input hold reads up to 3.7 ps kinder from the views at 6 pins, worst map_rsp_data[14] (clk to clk), not judged

All 15 views passed ``handoff-modes-row``, all 8 readings and all 8
comparisons passed. The slice's files are A's hand-off's, byte for byte
(``kve_slice/final.gds`` ``dfebc2dd...``).

Not run or not checked
----------------------

* The estimate was computed from the first placement's slice pins, after
  that placement had run, and is set beside it here. It did not exist before
  the first placement, and it decided nothing there: the placer's order had
  already met every class.
* The cut measurements and the congestion picture come from the development
  build, on the placed DEF that the release rebuilt byte for byte. The GUI
  warned that its routing-congestion heat map was not populated when it was
  switched on; the picture is drawn after the global route and no figure is
  read from it.
* Row run 2's hold at FF was not recorded before the next run replaced its
  reports.
* A's class figures come from a sign-off run of A's released layout in the
  development build, whose layout carries run 31's sums; run 34 did not sign
  A off.
* ``make signoff`` (slice, A and B) and the 1 GHz grade's sign-off were not
  run again; their layouts' sums were checked.
* The DRC deck samples windows of the layout in each run, as for every level.
* In the release build the slice's part of A's hand-off was built by naming
  its files to make before ``make handoff-row``; the rule that builds them
  where they are missing came after the release commit (cb58b46).
