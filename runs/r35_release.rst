Run 35: release 1.6, the row derivative laid out again
=======================================================

Run 35 is the release run of 1.6. It covers the development runs in
``build/`` (the corrected flat check on A and release 1.5's derivative, the
free-track cut, the corrected estimate, the trial strips of row runs 6 to 8
and the closure runs 9 to 11) and the release run proper: a fresh clone of
commit a3b9c01 beside the specification's lock, with an empty ``build/``,
ran ``make signoff-row-record``. That target builds the slice, revision A,
revision B, the 1 GHz grade's top and the derivative from RTL to GDS, signs
off ``kve_slice`` and ``boreray_kve_row``, and runs the derivative's own
checks, its outline check, every bench entry on the routed derivative at
gate level, the kept-layout sums and the corrected flat timing of A, B and
the 1 GHz grade. The clone was made in ``/var/cache`` and its layouts were
built there; it was moved beside the lock before the sign-off runs, since
sign-off compares the lock only from there. The record's files were
committed in the clone as ec4a588. In the same build ``signoff run
--release`` ran on the derivative with its own ``--out``, and the
derivative's hand-off was built and read back.

Verdicts::

    SIGNOFF PASS kve_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS boreray_kve_row: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS own-checks-row: scan-sim xcheck flat-timing skew clock-slew ir-scaled vt-hold on build/boreray_kve_row/final.def
    PASS row-floorplan-check: every verdict holds on build/boreray_kve_row/final.def
    PASS gate-runs-row: 12 of 12 runs pass at 1.111 ns on build/signoff/boreray_kve_row and build/signoff/kve_slice in 154 s
    PASS kept-layouts-row: the layouts of runs/r31_layouts.sha256 runs/r33_layouts.sha256 are kept under build
    PASS flat-kept: the corrected flat timing passes on A, B and the 1 GHz grade

The record took 147 minutes from the first sign-off run, with the layouts
already built in the same build folder. At the release bars, where nothing
may be open, on the derivative alone (run beside the record's own checks,
after the record had written ``runs/signoff.csv``)::

    SIGNOFF PASS boreray_kve_row: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing and sign-off's reference
------------------------------------

Sign-off counts each port budget from the register nearest the mean clock
arrival at the top's registers, chosen on the wired tree, and names it in
its timing tables (the ``nearest`` row and ``-reference_pin`` in every
``set_input_delay`` and ``set_output_delay``). Release 1.5's flat check read
the constraints before the parasitics and read the slices as netlists, so it
chose its own register on an unwired tree among both levels' registers. In a
development session on the first layout of release 1.6 (row run 9) it chose
``u_slice_0/u_request_fifo.entries[3][157]/CLK`` at 636.7 ps at SS, where
sign-off chose ``u_dispatch.req_key[338]/CLK`` at 650.2 ps; on A it chose
``spare_1_sdfh_0/CLK`` at 561.8 ps, where sign-off chose a crossbar register
at 566.7 ps.

The corrected check (``make flat-timing``) takes sign-off's register for each
clock, mode and corner from sign-off's tables of the same DEF, reads the
parasitics, the constraints and the parasitics again, and prints its
reference beside sign-off's. On the released derivative all 20 readings
name the same register, within 0.6 ps of sign-off's arrival::

    PASS flat_timing: the sign-off run in build/signoff/boreray_kve_row read build/boreray_kve_row/final.def as it is now, and names 20 reference registers in 8 readings
    PASS flat_timing func slow: clk from u_hazard.depend[5][6]$_DFF_P_/CLK at 650.2 ps here, sign-off u_hazard.depend[5][6]$_DFF_P_/CLK at 650.1 ps
    PASS flat_timing func fast: clk from u_hazard.depend[20][30]$_DFF_P_/CLK at 363.8 ps here, sign-off u_hazard.depend[20][30]$_DFF_P_/CLK at 363.8 ps
    PASS flat_timing func slow: setup 63.0 ps, hold 29.9 ps
    PASS flat_timing func fast: setup 248.6 ps, hold 9.9 ps

It was seen to fail on four bad inputs (``make flat-timing-selftest``): a
record naming a register that the netlist lacks, one naming a slice
register, a budget counted from a register named by hand, and a report of
a run on another DEF. The derivative's check given A's sign-off run fails
on the layout.

The worst port ends of each group in ``func``, setup at SS and hold at FF,
as sign-off, release 1.5's check and the corrected check read them
(``make flat-timing-old flat-port-ends``), in ps:

.. list-table:: Port ends, sign-off / release 1.5's check / corrected check
   :header-rows: 1

   * - group
     - A setup at SS
     - A hold at FF
     - derivative setup at SS
     - derivative hold at FF
   * - ``cmd_*`` inputs
     - 82.2 / 92.6 / 81.2
     - 17.6 / 21.2 / 17.6
     - 89.1 / 103.7 / 88.4
     - 20.1 / 6.4 / 20.1
   * - ``cmd_ready`` output
     - 436.3 / 391.1 / 389.7
     - 68.6 / 45.3 / 46.7
     - 412.4 / 311.3 / 376.9
     - 79.8 / 65.9 / 62.8
   * - ``cpl_*`` inputs
     - 105.2 / 111.6 / 100.2
     - 24.1 / 26.1 / 22.6
     - 80.5 / 95.0 / 79.6
     - 35.0 / 18.8 / 32.4
   * - ``cpl_*`` outputs
     - 245.6 / 200.3 / 198.9
     - 60.2 / 36.9 / 38.3
     - 163.4 / 61.9 / 119.5
     - 71.3 / 57.3 / 50.5
   * - ``map_req_ready`` input
     - 93.3 / 104.6 / 93.2
     - 29.5 / 32.8 / 29.3
     - 71.0 / 82.4 / 67.1
     - 31.0 / 17.3 / 31.0
   * - ``map_req_*`` outputs
     - 185.2 / 139.9 / 138.5
     - 52.1 / 28.8 / 35.1
     - 176.6 / 75.5 / 129.4
     - 56.4 / 52.3 / 27.3
   * - ``map_rsp_*`` inputs
     - 162.3 / 173.7 / 162.3
     - 27.7 / 31.3 / 27.7
     - 62.9 / 78.3 / 63.0
     - 35.9 / 22.2 / 35.9
   * - ``map_rsp_ready`` output
     - 319.7 / 274.4 / 273.0
     - 72.9 / 49.6 / 61.7
     - 271.2 / 170.1 / 214.8
     - 89.2 / 86.3 / 60.1

The corrected check meets sign-off on every input group within 5 ps, where
release 1.5's read the derivative's input hold up to 16 ps short and A's
setup 10 to 11 ps kind. Output ends still read 22 to 57 ps short of
sign-off in both checks, on the same path and reference register: the flat
session's timer counts an output budget from the reference register's early
arrival with reconvergence credit, where sign-off's counts from its late
arrival (traced on ``cmd_ready`` of A's top alone, ``tools/README.rst``).
The difference is on the safe side and is left.

Free-track cut
--------------

``flow/row/cut.tcl`` now holds each east-west cut against the tracks that
are free at its x: an SRAM's obstructions on M2 and M4, the M2 track under
each rail and the M6 tracks under the straps come out. On the placed DEFs
of release 1.5 and A (``make cut-row`` and ``make cut-top``)::

    row 1.5: busiest cut by share of free tracks: 2053 nets at x = 178.0 um, 52.6% of its 3900 usable free tracks (48.1% of all usable tracks)
    A:       busiest cut by share of free tracks: 2030 nets at x = 82.0 um, 52.0% of its 3906 usable free tracks (47.5% of all usable tracks)

The old figures were 48% of all usable tracks for both. In release 1.5 the
staging SRAM's column (x 296 um) is the runner-up by share, 963 nets on
50.7% of its 1,900 free tracks. A SRAM's halo keeps out cells, not wires,
so its tracks count as free.

Estimate
--------

The delay of repeated wire is now the slope of delay against distance over
long repeated paths of A's routed top with sign-off's SS parasitics (``make
wire-delay``): from a logic cell's output through buffers and inverters to
the first other pin, over 100 um, on trees of at most 8 loads::

    wire_delay: 685 paths of 100.0 to 274.0 um, slope 76.52 ps per 100 um (standard error 6.65), intercept 39.9 ps, residuals 53.4 ps rms (p10 -49.1, p90 66.7)

The slope moves from 52 to 89 ps per 100 um with the fanout cap (4 to 8)
and the distance floor (80 to 120 um), so its uncertainty is well above its
standard error. Release 1.5 charged the median of 858 short stages,
140.5 ps per 100 um. Both methods were run on release 1.5's placement, each
class measured where the placer put it, and set beside run 34's sign-off
slack (error = estimate - sign-off, in ps):

.. list-table:: Estimate of release 1.5's layout against run 34's sign-off, setup at SS
   :header-rows: 1

   * - class
     - run 34
     - old method, plan's order
     - old error
     - new method, placement
     - new error
   * - ``cpl_ready`` to the tracker
     - +132.4
     - -92.9
     - -225.3
     - +40.4
     - -92.0
   * - ``map_req_ready`` to the tracker
     - +100.8
     - -40.6
     - -141.4
     - -40.3
     - -141.1
   * - other host and mapping ports
     - +118.5
     - +71.1
     - -47.4
     - +6.8
     - -111.7
   * - tracker to the staging SRAM
     - +157.0
     - +122.2
     - -34.8
     - +116.9
     - -40.1
   * - BIST
     - +184.4
     - +46.8
     - -137.6
     - +90.9
     - -93.5
   * - crossbar to the outer slices
     - +181.3
     - +189.8
     - +8.5
     - +218.3
     - +37.0
   * - responses to the completion builder
     - +121.6
     - -154.5
     - -276.1
     - +83.8
     - -37.8
   * - other internal (list iterator to crossbar)
     - +111.5
     - -117.2
     - -228.7
     - +72.1
     - -39.4

Over all 16 classes the mean error is 114.1 ps for the old method and
68.6 ps for the new one on release 1.5's placement (75.3 ps in the plan's
order). In placement order the mean error grows steadily with the figure,
from 42 ps at 0 ps per um, so the error lies mostly in what the estimate
cannot see, timing repair and the row's own clock arrivals, more than in
the delay per micron. The three classes that release 1.5 estimated to fail
read +40.4, +83.8 and +72.1 ps now.

Before the staging SRAM was moved, ``make row-estimate-staging`` estimated
the tracker to staging SRAM class at +107, +84 and +61 ps for its west edge
at x 360, 390 and 420 um (run 34: +157.0 ps). On the placement of row run 8,
with the SRAM at x 338.046 um, ``make row-estimate`` read +84.5 ps; sign-off
of the release reads +67.3 ps. One class is estimated under zero there,
``map_req_ready`` to the tracker at -31.5 ps (62 paths under 25 ps), which
sign-off reads at +71.0 ps: that port's net is a wide fanout whose delay
does not follow distance.

Strip trials
------------

Each trial placed the strip with the slices' real pins and the staging SRAM
in its new place, and went through the tree to global route. ``make
trial-pictures-row`` places each again and draws its strip's congestion.

.. list-table:: Trial strips, judged at global route
   :header-rows: 1

   * - row run
     - strip
     - density
     - global route
     - tightest area
     - busiest cut by share of free tracks
   * - 6
     - 54.81 um (203 rows)
     - 0.60 (A's)
     - 61 gcell edges over by 64 tracks
     - (263.3, 19.4) um, 122%, the test box's east edge
     - 741 nets at x 354 um over the SRAM, 71.5% of 1,036
   * - 7
     - 54.81 um
     - 0.45
     - 359 gcell edges over by 359 tracks
     - (339.7, 47.9) um, 142%, the SRAM's north-west corner
     - 914 nets at x 356 um over the SRAM, 88.2% of 1,036
   * - 8
     - 59.94 um (222 rows)
     - 0.45
     - routes (one edge 1 track over the adjusted capacity, with free
       tracks; the stage passes)
     - (347.7, 35.3) um, 120%, over the SRAM
     - 890 nets at x 348 um over the SRAM, 66.8% of 1,332

.. image:: ../doc/images/r35_row_run6_strip.png
   :width: 470
   :alt: congestion of row run 6's strip at 54.81 um

.. image:: ../doc/images/r35_row_run7_strip.png
   :width: 470
   :alt: congestion of row run 7's strip at 54.81 um, spread

.. image:: ../doc/images/r35_row_run8_strip.png
   :width: 470
   :alt: congestion of row run 8's strip at 59.94 um, the release's placement

In row run 6 the placer packed the logic between the inner slices' pins at
A's density and left both ends nearly empty, and the overflow gathered at
the test box's east edge by the south pins. The fix at that cause was the
density: at 0.45 the logic spreads toward the ends (row run 7), and the
tightest spot moves to the staging SRAM's corner, where slice 3's ports, the
staged word to the mapping interface and the mapping response, about 900
nets, pass over the SRAM on M6 or through the 6 um above it. Any place of
the SRAM between the pin clusters of slices 2 and 3 has the same nets
crossing its column, and east of slice 3's pins it would stand in the
mapping pins' shadow, so the count does not fall. The strip is therefore
59.94 um (row run 8), whose placement the release rebuilt byte for byte
(``place.def`` ``4980e4ee...``); ``doc/images/boreray_kve_row_congestion.png``
is its whole die.

Tree
----

The slice clocks are an H-tree: each pair's trunk runs from the root along
the strip's south half to the point midway between its two slices' clock
pins, five repeaters, and splits there into two branches of three repeaters
each, so every slice sees 186.4 um along and 56 um up, in 13 stages, on M6
and M7. ``make clock-branches-row`` traces each slice's clock pin back to
the port on sign-off's parasitics::

    release 1.5: PASS clock_branches func slow: branch wire W 21.9 to 33.2 ps, top registers 552.5 ps, slice registers 516.6 ps, gap -36.0 ps
    release 1.5: PASS clock_branches func fast: branch wire W 17.7 to 28.7 ps, top registers 304.8 ps, slice registers 295.3 ps, gap -9.5 ps
    release 1.6: PASS clock_branches func slow: branch wire W 28.7 to 31.5 ps, top registers 638.0 ps, slice registers 629.4 ps, gap -8.6 ps
    release 1.6: PASS clock_branches func fast: branch wire W 25.4 to 28.0 ps, top registers 357.0 ps, slice registers 356.8 ps, gap -0.2 ps
    A:           PASS clock_branches func slow: branch wire W 39.1 to 42.3 ps, top registers 558.8 ps, slice registers 549.7 ps, gap -9.1 ps
    A:           PASS clock_branches func fast: branch wire W 33.9 to 36.9 ps, top registers 316.9 ps, slice registers 322.0 ps, gap 5.1 ps

W is equal across the four slices to 2.8 ps (11.3 ps in release 1.5), and
its largest value fell from 33.2 to 31.5 ps; the inner branches got the
outer ones' wire in place of delay cells, so their smallest value rose. The
gap between the levels fell from -36.0 / -9.5 ps to -8.6 / -0.2 ps at SS /
FF. The balance was set on the first routed layout of this tree (row run 9):
the tree stage's estimate read +6.1 / +4.5 ps after nine delay buffers on
the register side, and sign-off -8.7 / -0.2 ps, so the stage takes offsets
of -14.8 and -4.7 ps. A buffer moves both corners by about 16 ps, so the
worse corner is least with nine: one more on the slice side would leave
about +11 ps at SS. The count did not change and the tree is the same.

The added stages raise the insertion delay, sign-off's mean ``clk`` arrival
at the top's registers, to 650.1 / 467.6 / 363.8 ps at SS / TT / FF
(release 1.5 562.5 / 401.5 / 310.4 ps, A 566.7 / 410.8 / 321.4 ps). Skew
across the hierarchy (``make skew-row``, now with a 60 ps limit) is 56.4 ps
at SS and 40.6 ps at FF in every mode, against 85.0 and 56.2 ps::

    PASS clock_skew func slow: skew 56.4 ps over 34300 registers in 5 levels (limit 60)
    PASS clock_skew func fast: skew 40.6 ps over 34300 registers in 5 levels (limit 60)
    top         10276 registers, arrival 622.7 to 672.4 ps
    u_slice_0    6006 registers, arrival 618.2 to 637.9 ps
    u_slice_3    6006 registers, arrival 616.0 to 635.8 ps

The top's own spread (50 ps at SS) is now most of the skew.

Input-port hold ECO
-------------------

The stage reads the constraints again after extraction, writes every input
end's reading, pads the ends under its target in rounds and fails on any
end still under it. Its target was measured on the first routed layout of
release 1.6 (row run 9, nothing padded): over all 484 input port ends, the
router's hold reading at FF less sign-off's has a mean of +1.1 ps, a
standard deviation of 2.1 ps and a largest value of +7.7 ps at
``u_map_if.result_tag[0]`` (84.5 against 76.8 ps). Release 1.5's layout read
+3.6 ps at most. The target is that largest gap plus the top's hold margin
of 5 ps, 12.7 ps. On the released layout (``make row-port-readings
row-port-gap``)::

    reference of clk: router u_hazard.above_map[22]$_DFFE_PP_/CLK (mean 361.6 ps), sign-off u_hazard.depend[20][30]$_DFF_P_/CLK (363.8 ps)
    worst hold: router +22.8 ps, sign-off +20.1 ps, flat +20.1 ps
    gap (router minus sign-off): mean +1.1 ps, standard deviation 2.1 ps, smallest -9.4 ps
    port_gap: 484 input port ends, largest gap +7.4 ps at u_map_if.result_tag[0]$_DFF_P_/D (router +82.8 ps, sign-off +75.5 ps)

No end is under 12.7 ps, so the change list is empty and no buffer is added
(release 1.5: 223 ends, 245 buffers). On release 1.5's routed layout the
same stage at 12.7 ps pads three ends with three buffers, and at 35 ps 232
ends with 296; in one round at 35 ps it fails, ten ends short, as it must.

Clock gates
-----------

Row run 10's flat slew check failed at SS: two clock pins read 80.4 ps at
``clkbuf_0__11738_/A``, the root buffer of the subtree behind
``clockgate$_194``, an ``ICGx1`` about 15 um away. The router's extraction
read 80.9 ps there. A scripted ECO stage on the routed database
(``flow/row/eco_gates.tcl``) gives each register clock gate whose output
reads over 76 ps at SS the next drive strength::

    clockgate$_194 ICGx1_ASAP7_75t_R 80.9 ICGx2_ASAP7_75t_R 43.6
    clockgate$_22 ICGx1_ASAP7_75t_R 76.4 ICGx2_ASAP7_75t_R 43.1
    clockgate$_3 ICGx1_ASAP7_75t_R 76.6 ICGx2_ASAP7_75t_R 42.5
    # 3 gates resized, 0 over 76 ps after the ECO

Its incremental global route left one gcell edge one track over the
adjusted capacity, which the stage allows up to two and the detailed
router routed clean. Given a size list whose next size is the same cell,
the stage failed with two gates still over the limit.

Closure runs
------------

.. list-table:: Row runs 9 to 11 (setup at SS and hold at FF from sign-off's timing groups)
   :header-rows: 1

   * - row run
     - change
     - setup / hold (ps)
     - skew SS / FF (ps)
     - result
   * - 9
     - strip 59.94 um, H-tree, ECO target 0
     - +66.4 / +11.7
     - 56.4 / 40.6
     - input gap 7.7 ps, ECO target 12.7 ps; the same layout as row run 10
   * - 10
     - ECO target 12.7 ps, tree offsets
     - +66.4 / +11.7
     - 56.4 / 40.6
     - no end padded, the layout unchanged; clock slew 80.4 ps at SS
   * - 11
     - clock-gate ECO
     - +62.9 / +11.7
     - 56.4 / 40.6
     - the release's layout; the whole run passed every check but
       ``record``, whose figures were release 1.5's

Figures
-------

From the release's sign-off run of ``boreray_kve_row`` and the own checks
in the record::

    setup/func/SS 0.062895 ns (at least 0), map_rsp_data[6] to u_map_if.result_status[0]$_DFF_P_/D
    setup/func/FF 0.25109 ns (at least 0), map_req_ready to u_hazard.state[12][2]$_DFFE_PP_/D
    hold/func/SS 0.030329 ns (at least 0), map_req_ready to u_map_if.map_req_valid$_DFFE_PP_/D
    hold/func/FF 0.011721 ns (at least 0), u_dispatch.g_buffer[0].u_buffer.u_beat_fifo.entries[4][3]$_DFFE_PP_/QN to u_dispatch.g_buffer[0].u_buffer.u_beat_fifo.write_pointer[1]$_DFFE_PP_/SI
    setup/scan_shift/SS 3.968 ns (at least 0), scan_lockup_13/Q to u_slice_3/scan_in[2]
    port_skew/func/SS/clk 0.020492 ns (at most 0.05555), u_map_if.result_location[15]$_DFF_P_/CLK at 0.6296, mean 0.6501; 0 of 793 port registers over
    ir drop/VDD 0.83914 % (at most 2), 5.87 mV at u_slice_3 (414.684, 145.617)
    ir drop/VSS 0.70543 % (at most 2), 4.94 mV at clkbuf_leaf_90_clk_tree (295.218, 52.92)
    power total 78.7 mW on the run test=workload, mode func, corner TT
    PASS clock_skew func slow: skew 56.4 ps over 34300 registers in 5 levels (limit 60)
    PASS clock_skew func fast: skew 40.6 ps over 34300 registers in 5 levels (limit 60)
    PASS clock_slew func slow: 41637 clock pins within 80 ps; worst clk 76.4 ps at clkbuf_2_0_0_clk_tree/A, ring_clk 48.0 ps at clkbuf_leaf_0_ring_clock_1/A, tck 47.9 ps at clkbuf_0__19781_/A
    PASS chain_balance: lengths 2158 to 2159, mean 2158.5, widest 0.02% from the mean (limit 3%)
    PASS ir_scaled top VDD: 1.761% at 1.25 times the bist drop (limit 2.5%)
    PASS ir_scaled total VDD: 2.129% for slice and top together (limit 3.0%)
    PASS ir_scaled total VSS: 1.732% for slice and top together (limit 3.0%)
    build/boreray_kve_row/final.def: 46025 cells, 7551.2 um2, 2471 SLVT, 7118 hold buffers of 582.2 um2
    PASS slvt_share: 5.37% of cells (limit 28%)
    PASS hold_buffer_area: 7.71% of cell area (limit under 10%)
    PASS spares/share: 960 spare cells in 60 groups ..., 113.7 um2, 1.51% of 7551.2 um2
    PASS spares/reach: 0 of 10516 registers lie over 25 um from the middle of a spare group, the farthest 16.5 um
    PASS outline: die 469.692 x 230.580 um (slot 470.0 x 255.0), four slices and three channels 469.656 um wide, a slice and the strip 230.580 um tall, 108302 um2 (95000 to 119850)
    PASS pins/shadow: no pin within the span of the 2 SRAMs along an edge they stand within 20.0 um of

The derivative's power runs in the record (``make signoff-power-row``), each
slice counted at the slice's run in the same mode::

    top workload: 78.70 mW (macro 66.31, clock 4.65, sequential 4.48, combinational 3.27, leakage 0.36); drop VDD 0.839%, VSS 0.705%
    top bist: 117.87 mW (macro 108.01, clock 4.35, sequential 3.90, combinational 1.60, leakage 0.37); drop VDD 1.409%, VSS 1.071%
    top scan_shift: 56.41 mW (macro 53.06, clock 1.77, sequential 1.36, combinational 0.21, leakage 0.33); drop VDD 0.764%, VSS 0.513%
    slice workload: 15.38 mW (macro 10.29, clock 1.64, sequential 2.82, combinational 0.62, leakage 0.65); drop VDD 0.295%, VSS 0.315%

The clock power rose from 3.95 to 4.65 mW with the added branch repeaters
and register-tree delay buffers. Utilization of the rows outside the macros
(``scripts/outline_compare.py``) is 30.5%, 7,551.2 um2 of cells over
24,743.8 um2 of rows (release 1.5: 24.5%). The per-class table is in the
README (``make row-classes``).

Hold buffers
------------

The top holds 7,118 hold buffers (582.2 um2, 7.71% of its cell area)
against 5,247 in release 1.5 (5.64%, 245 of them from the input-port ECO).
Sorted by the unit of the end that each chain pads, the crossbar's ends rose
from 1,387 to 1,610, the tracker's from 294 to 514, and the parser's input
ends from none to 179, which the tree stage's repair now pads in place of
the ECO. The top's insertion delay rose by 88 ps at SS with the
finer-repeated branches, and the clock paths that the two levels do not
share carry the same derates over more delay, which asks more hold of the
paths across the hierarchy. The release's aim to give hold buffers back is
missed; the bar, under 10%, holds.

Kept
----

``make kept-layouts-row`` in the record checks the final DEF and GDS of the
slice, A and B against run 31's sums and the 1 GHz grade's top against run
33's, all rebuilt from RTL in the same clean build::

    PASS kept_layouts: 6 files under build carry the sums of runs/r31_layouts.sha256
    PASS kept_layouts: 2 files under build carry the sums of runs/r33_layouts.sha256
    PASS kept-layouts-row: the layouts of runs/r31_layouts.sha256 runs/r33_layouts.sha256 are kept under build

``make flat-kept`` ran sign-off's parasitics and slack groups on A, B,
``kve_slice_1ghz`` and the 1 GHz grade's top, and the corrected flat check on
each::

    == A
    PASS flat_timing func slow: setup 81.2 ps, hold 26.6 ps
    PASS flat_timing func fast: setup 275.8 ps, hold 9.9 ps
    PASS flat_timing scan_shift slow: setup 316.0 ps, hold 26.6 ps
    PASS flat_timing scan_shift fast: setup 659.9 ps, hold 9.9 ps
    == B
    PASS flat_timing func slow: setup 82.3 ps, hold 26.6 ps
    PASS flat_timing func fast: setup 275.8 ps, hold 9.9 ps
    PASS flat_timing scan_shift slow: setup 317.6 ps, hold 26.6 ps
    PASS flat_timing scan_shift fast: setup 659.9 ps, hold 9.9 ps
    == 1 GHz
    PASS flat_timing func slow: setup 26.9 ps, hold 28.0 ps
    PASS flat_timing func fast: setup 222.2 ps, hold 9.9 ps
    PASS flat_timing scan_shift slow: setup 335.9 ps, hold 28.0 ps
    PASS flat_timing scan_shift fast: setup 678.4 ps, hold 9.9 ps

Sign-off reads A at +82.2 ps of setup at SS, B at +83.3 ps and the 1 GHz
grade at +27.3 ps. Every reference register agreed with sign-off's. The
9.9 ps hold at FF lies inside a slice, where the top's sign-off does not
look, and the slice's own sign-off reads +10.0 ps.

The derivative's layout sums are ``final.def`` ``8f034377610ce956a5b777cf2fca251e571a540bae5f9ede176a37fe02fcb1e3`` and ``final.gds``
``08150af85c4b48c0fc237c64e217b96f3010af34eab770eb0b30ac3c604fcafe``.

Hand-off
--------

``make handoff-row HANDOFF_RUN='run 35'``, ``make handoff-modes-row``,
``make handoff-read-row`` and ``make views-compare-row``, after the release
commit, while the record's last checks ran::

    PASS handoff-row abstract: build/handoff_row/boreray_kve_row/boreray_kve.lef is 469.692 by 230.580 um with the 1530 pin shapes of build/handoff_row/boreray_kve_row/final.def
    handoff manifest: 52 files, commit ec4a588
    PASS view_modes build/handoff_row/boreray_kve_row/boreray_kve_func_slow.lib: 1046 arcs, minimum periods clk 1014.1/1111 ps, ring_clk 860.0/4000 ps, tck 1363.1/20000 ps
    PASS handoff_sdc boreray_kve_row: 24 of 24 constraint files read alone hold what sign-off's reading held
    PASS handoff_paths: 52 files under build/handoff_row/kve_slice, build/handoff_row/boreray_kve_row name nothing outside the hand-off
    PASS handoff_read func slow: setup 63.0 ps, hold 29.9 ps, 0 unconstrained endpoints and 31 unread inputs, 2 check_setup warnings, 0 loaded drivers without parasitics
    PASS handoff_read func fast: setup 248.6 ps, hold 11.8 ps, 0 unconstrained endpoints and 31 unread inputs, 2 check_setup warnings, 0 loaded drivers without parasitics
    NOTE views_compare scan_shift fast: input hold reads up to 5.5 ps kinder from the views at 3 pins, worst map_rsp_data[0] (clk to clk), not judged
    PASS views_compare scan_capture fast: no class reads more than 2 ps kinder from the views than flat

All 15 views passed ``handoff-modes-row``, all 8 readings and all 8
comparisons passed. Input hold at three mapping-response pins reads up to
5.5 ps kinder from the views than flat (3.7 ps in release 1.5), since a
Liberty view gives an input pin its whole net as one capacitance; it is
shown and not judged. The slice's files are A's hand-off's, byte for byte.

Not run or not checked
----------------------

* The trial strips, the cut measurements, the corrected estimate and the
  closure runs 9 to 11 come from the development build; the release rebuilt
  row run 8's placement and row run 11's layout byte for byte.
* Release 1.5's check's own reference registers come from a development
  session that was not kept.
* ``make signoff`` (slice, A and B) and the 1 GHz grade's sign-off were not
  run again; their layouts' sums were checked, and their timing groups ran
  for the flat check.
* The DRC deck samples windows of the layout in each run, as for every level.
* The clock-gate ECO was sized on the router's extraction, which read the
  worst gate 0.5 ps above sign-off's.
