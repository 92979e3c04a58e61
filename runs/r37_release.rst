Run 37: release 1.8, every input buffered at its pin, at the release bars
=========================================================================

Run 37 is the release run of 1.8. A's hand-off views of release 1.7 read
the input hold of ``map_rsp_data[10]`` 3.5 ps kinder than flat timing at SS,
over the 2 ps bar, because a long wire between an input pin and its first
cell is missing from a view. Every top now ends its layout with a stage that
buffers each far input at its pin, and a check holds every input of every
top within 20 um of its loads. A, the 1 GHz grade and the derivative change
by that stage alone, and B is made again on the new A.

The release run proper is a fresh clone of commit 22b6b92 beside the
specification's lock, with an empty ``build/`` (a link to a folder in
``/var/cache``), that ran ``make signoff-release-bars``: every level from RTL
to GDS, a whole sign-off run of every level at the release bars, one at a
time, and the project's own checks. The hand-offs of A, B, the grade and the
derivative were built and read back in the same build. The development runs
below were made in a copy of run 36's build (``build/`` of the working tree)
on the same design files; their final DEF and GDS carry the same sums as the
release run's.

The cause
---------

A Liberty view gives an input pin its whole net as one capacitance and times
its checks from the first cell on, so the constraints' driver is slower into
the lumped load than into the extracted wire, and the wire's own delay to a
far first cell is missing. Repair after placement (``repair_timing``'s
rebuffering) had left the first cell of many ``map_*`` inputs far inside the
east edge. Read from the final DEFs of run 36 (``scripts/input_reach.py``,
Manhattan distance from the middle of the pin's shape to each load cell's
origin)::

    FAIL input_reach boreray_kve/final.def: 16 of 232 inputs reach a load farther than 20 um, farthest map_rsp_data[10] at 86.2 um
    FAIL input_reach boreray_kve_rev_b/rev_b.def: 16 of 232 inputs reach a load farther than 20 um, farthest map_rsp_data[10] at 86.2 um
    FAIL input_reach boreray_kve_1ghz/final.def: 23 of 232 inputs reach a load farther than 20 um, farthest map_rsp_data[0] at 72.1 um
    FAIL input_reach boreray_kve_row/final.def: 9 of 232 inputs reach a load farther than 20 um, farthest map_rsp_data[6] at 77.8 um

On A's views of run 36, single inputs read hold this much kinder than their
own flat paths (views minus flat, ``func``), against the distance from the
pin to the first cell:

======================  ==========  ========  ========
input                   distance    SS        FF
======================  ==========  ========  ========
``map_rsp_data[10]``    86.2 um     +3.54     +3.86
``map_rsp_data[30]``    61.2 um     +2.51     +2.98
``map_rsp_data[20]``    44.6 um     +2.36     +2.65
``map_rsp_data[23]``    45.1 um     +2.15     +2.51
``map_rsp_data[9]``     84.5 um     +1.77     +2.48
``map_rsp_data[25]``    46.2 um     +1.08     +1.36
``cmd_data[*]``         up to 6.9   +0.03     -0.09
======================  ==========  ========  ========

The ``cmd_data`` row gives the highest of its 128 bits. The error grows with the wire but depends on the loads too. The limit of
20 um is about half the distance at which single pins reached 2 ps.

The mend
--------

``flow/eco_inputs.tcl`` is the last stage before fill of A (after the
clock-net ECO), of the grade (after its hold ECO) and of the derivative
(after its clock-gate ECO). Each input whose pin lies farther than
``INPUT_REACH`` (20 um) from one of its loads gets a buffer at the pin that
drives all of its old loads. The placed cells are locked, the legaliser takes
each buffer to the nearest free site, the touched nets are routed again by
incremental global and detailed routing, and the stage fails unless every
input then reaches its loads within 20 um, on an overflow, or on a router
fault. A clock input that far stops the stage.

The first trial on A used ``BUFx4_ASAP7_75t_R``. In the stage's own reading
at SS it cost ``map_req_ready``, the one control input among them, 36 ps of
setup (49.6 to 13.8 ps): the RVT buffer took 49.3 ps at SS where the
constraints' driver into the short net took 5.5. ``BUFx4_ASAP7_75t_SL`` costs
it 16 ps (to 33.4 ps), and that is the stage's buffer. The stage's reports
(``reports/eco_inputs.txt``), farthest load before and after and the worst
setup and hold slack of each buffered input's paths in the router's reading
at both corners:

.. code-block:: text

    A (16 buffers; farthest input afterwards ring_rst_n at 14.6 um)
    map_req_ready 31.8 8.3 setup 49.6 33.4 hold 25.2 34.5
    map_rsp_data[10] 86.2 6.1 setup 202.9 220.1 hold 23.9 27.5
    map_rsp_data[9] 84.5 5.3 setup 187.5 204.4 hold 27.0 29.6
    map_rsp_data[30] 61.2 9.0 setup 177.1 199.0 hold 40.6 41.6
    ... 12 more map_rsp_data inputs of 25.7 to 46.3 um

    1 GHz grade (23 buffers; farthest afterwards tdi at 10.6 um)
    map_rsp_data[0] 72.1 7.6 setup 134.8 149.4 hold 30.3 33.9
    trst_n 20.5 3.1 setup 19643.1 19629.9 hold none none
    ... 21 more map_rsp_data inputs of 23.5 to 56.2 um

    derivative (9 buffers; farthest afterwards cpl_ready at 14.2 um)
    map_rsp_data[6] 77.8 1.5 setup 196.8 207.2 hold 57.7 56.4
    scan_in[0] 37.9 1.0 setup none none hold 128.8 136.2
    ... 7 more map_rsp_data inputs of 47.0 to 77.1 um

Each stage took about a minute. Incremental global route ended with no edge
over its adjusted capacity and detailed routing with no fault at every top.

B is made again on the new A by the same change list, which names no net that
the stage touches; only its base sums (``eco/rev_b/base.sha256``) are the new
A's. Release 1.7's sums stay in ``eco/rev_b/release_1_7``, outside the build;
they run at commit 3cc21fb.

``make input-reach`` reads every top's final DEF and is one of the release
checks. Its selftest (in CI) refuses a committed two-input case with an input
30 um from its buffer and the same case with a pin that has no place, and
passes it with the buffer moved beside its pin. On run 36's layouts it fails
as above; on the development build of release 1.8::

    PASS input_reach build/boreray_kve/final.def: all 232 inputs reach their loads within 20 um, farthest ring_rst_n at 14.6 um
    PASS input_reach build/boreray_kve_rev_b/rev_b.def: all 232 inputs reach their loads within 20 um, farthest ring_rst_n at 14.6 um
    PASS input_reach build/boreray_kve_1ghz/final.def: all 232 inputs reach their loads within 20 um, farthest tdi at 10.6 um
    PASS input_reach build/boreray_kve_row/final.def: all 232 inputs reach their loads within 20 um, farthest cpl_ready at 14.2 um

The check is not run on the slice, which keeps release 1.7's layout: its
farthest input is ``scan_in[3]`` at 20.1 um, and the comparison of the
slice's views with flat timing reads its inputs' hold at most 0.4 ps meaner
than flat as a class.

Development trial of A's views
------------------------------

Before the release run, A's hand-off was written in the development build
from a sign-off run of the layout with the checks ``placement``,
``routing``, ``power`` and ``slack`` alone, and compared with flat timing.
Every mode and corner passed (``input hold`` -0.1 ps at SS and -0.2 ps at
FF as a class, the worst single input +0.0 ps, against +3.5 and +3.9 ps on
run 36's views). That trial's manifest is refused, since it names no whole
sign-off run; the figures of the release are the release run's below.

The release run
---------------

The whole runs, one at a time at the release bars, in ``make
signoff-release-bars``::

    SIGNOFF PASS kve_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boreray_kve: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS boreray_kve_rev_b: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kve_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boreray_kve_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS boreray_kve_row: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks in the same target::

    PASS own-checks: scan-sim xcheck flat-timing skew clock-slew ir-scaled vt-hold
    PASS own-checks-rev-b: scan-sim xcheck flat-timing skew clock-slew on build/boreray_kve_rev_b/rev_b
    PASS mask_compare: 12 layers differ, all interconnect: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    PASS changed_paths: 114 ends behind the touched nets, every mode met at SS (setup) and FF (hold)
    PASS own-checks-1ghz: scan-sim xcheck flat-timing skew clock-slew ir-scaled vt-hold on build/boreray_kve_1ghz/final.def
    PASS outline_compare: die, 585 pins and 4 kve_slice placements of build/boreray_kve_1ghz/final.def match build/boreray_kve/final.def
    PASS gate-runs-1ghz: 12 of 12 runs pass at 1.0 ns on build/signoff/boreray_kve_1ghz and build/signoff/kve_slice_1ghz in 111 s
    PASS map_latency: bound 107: 4.0324 cycles a command (min 4.029, max 4.035, 5 seeds), 247.99 M commands/s, longest mapping latency 107, 0 of 5 BENCH PASS; bound 96: 4.0000 cycles a command ...
    PASS own-checks-row: scan-sim xcheck flat-timing skew clock-slew ir-scaled vt-hold on build/boreray_kve_row/final.def
    PASS row-floorplan-check: every verdict holds on build/boreray_kve_row/final.def
    PASS gate-runs-row: 12 of 12 runs pass at 1.111 ns on build/signoff/boreray_kve_row and build/signoff/kve_slice in 96 s
    PASS pins-kept: A, B and the 1 GHz grade keep release 1.2's pins, the derivative release 1.6's
    PASS input-reach: every input of A, B, the 1 GHz grade and the derivative reaches its loads within 20 um
    PASS layout-sums: 10 files summed in build/signoff/layouts.sha256

The target ended with exit 0 after 3 h 44 min (15:58 to 19:42), the layouts
of every level taking the first 20 minutes of it.

The slices' layouts are release 1.7's byte for byte (the same sums as run
36's), and so are their figures. At the release bars only the top's
testbench counts against a slice's mutants: it catches 28 of 30 and 18 of
20 control mutants in both slices, over the limits of 26 and 14. The
survivors are 8, 24, 91 and 93, release 1.0.1's under the same arguments
(``runs/r23_release.rst``, ``runs/r28_release.rst``); the testbench is the
specification's and takes no new test. The tops' survivors are 23, 92 and
103, as in every release since 1.0.1.

What the stage moved in sign-off's figures (run 36 to run 37):

========================  ====================  ====================  ====================  ====================
figure                    A                     B                     1 GHz grade           derivative
========================  ====================  ====================  ====================  ====================
setup at SS, ``func``     +45.7 to +40.2 ps     +45.8 to +40.2 ps     +65.4 (same)          +75.4 (same)
hold at FF                +9.6 (same)           +9.6 (same)           +10.4 (same)          +10.1 (same)
placed cells              42,157 to 42,173      as A                  41,661 to 41,684      44,267 to 44,276
cell area                 7,191.5 to 7,193.1    as A                  7,164.1 to 7,166.5    7,386.7 to 7,387.6
wire length (um)          465,105 to 465,163    465,161 to 465,219    476,951 to 477,080    708,507 to 708,514
workload power (mW)       77.23 to 77.25        77.23 to 77.25        85.46 to 85.50        78.36 to 78.37
========================  ====================  ====================  ====================  ====================

A's and B's worst setup path is now ``map_req_ready`` through its pin buffer
into ``u_hazard.state[12][2]`` (+56.5 ps in run 36), ahead of ``cmd_last``
into ``u_parser.lists_open[5]`` (+45.7 ps, unchanged). Flat timing across
both levels reads that path at +34.0 ps, 6.2 ps under sign-off, as it read
it 6.2 ps under in run 36 (+50.3 against +56.5 ps), since the router's timer
reads one ``OA332x1`` gate on it slower. Clock trees, skew, slew, drop and
the port registers' spread around their mean arrival are run 36's.

Hand-offs
---------

The hand-offs were built with ``HANDOFF_RUN='run 37'`` in the release build
as each level's whole run ended, and read back after it: A (51 files), B
(31 files, beside A's slice), the 1 GHz grade (52) and the derivative (52).
The manifests name 22b6b92-dirty: the build had drawn the four pictures in
``doc/images``, which the record commit holds. Every reading passes, with
24 of 24 constraint files of each top as sign-off read them, and every
class of every top's views is within 2 ps of flat timing in every mode at
SS and FF::

    handoff: 51 files under build/handoff, listed in build/handoff/MANIFEST
    handoff-rev-b: 31 files under build/handoff/boreray_kve_rev_b, listed in build/handoff/MANIFEST.rev_b
    handoff-1ghz: 52 files under build/handoff_1ghz, listed in build/handoff_1ghz/MANIFEST
    handoff-row: 52 files under build/handoff_row, listed in build/handoff_row/MANIFEST
    PASS handoff_sdc boreray_kve_rev_b: 24 of 24 constraint files read alone hold what sign-off's reading held
    PASS handoff_sdc boreray_kve_1ghz: 24 of 24 constraint files read alone hold what sign-off's reading held
    PASS handoff_sdc boreray_kve_row: 24 of 24 constraint files read alone hold what sign-off's reading held
    PASS handoff_read func slow: setup 34.0 ps, hold 25.1 ps, 0 unconstrained endpoints and 31 unread inputs (A, and B)
    PASS handoff_read func slow: setup 65.4 ps, hold 28.6 ps, ... (1 GHz grade)
    PASS handoff_read func slow: setup 75.3 ps, hold 26.5 ps, ... (derivative)
    PASS views_compare func slow: no class reads more than 2 ps kinder from the views than flat
    (8 of 8 such lines for each of A, B, the grade and the derivative)

A's 24 constraint files were read back as ``make handoff`` wrote them (12
of the top's and 12 of the slice's, each ``PASS handoff_sdc ... read alone
holds what sign-off's reading held``).

The worst single input of each top now reads hold from the views no kinder
than flat (+0.0 ps at most in every mode and corner); on run 36's views A's
worst was ``map_rsp_data[10]`` at +3.9 ps, the grade's ``map_rsp_data[13]``
at +3.5 ps and the derivative's ``map_rsp_data[1]`` at +3.6 ps, the latter
two inside passing classes. The worst single pin of any top is a slice
output's hold in scan shift at SS, +1.5 ps (A, B), +1.8 ps (grade) and
+1.7 ps (derivative), within classes that pass.

A's comparison of its readings. A's views were read before the release
target's own checks had run flat timing, so the table's flat column was
written again afterwards from those runs, by ``scripts/handoff_compare.py``
alone::

    setup / hold slack in ps: hand-off views, sign-off, flat netlists
    mode          corner  hand-off          sign-off          flat
    func          slow    +34.0 / +25.1     +40.2 / +25.1     +34.0 / +25.1
    func          fast    +257.8 / +9.6     +261.1 / +9.6     +257.8 / +9.6
    scan_shift    slow    +331.4 / +25.1    +392.9 / +25.1    +331.4 / +25.1
    scan_shift    fast    +650.2 / +9.6     +682.5 / +9.6     +650.2 / +9.6
    scan_capture  slow    +330.8 / +25.1    +392.9 / +25.1    +330.8 / +25.1
    scan_capture  fast    +650.0 / +9.6     +682.3 / +9.6     +650.0 / +9.6
    mbist         slow    +34.0 / +25.1     +40.2 / +25.1     +34.0 / +25.1
    mbist         fast    +257.8 / +9.6     +261.1 / +9.6     +257.8 / +9.6

The derivative's hand-off was built while the release target's own checks
ran in the same build folder. Both read the layout stages' stamps; no stage
ran again (the stamps' dates are those of the layout runs).

The record
----------

Sign-off refuses to record figures in a run at the release bars, and such a
run compares each level's main figures with ``runs/signoff.csv`` (within
2%, a slack within 2% of the period). The release run, at commit 22b6b92,
compared them with run 36's record and passed that check at every level.
The figures that the input stage moves are those of the checks
``placement``, ``routing``, ``power`` and ``slack``, so those checks alone
were run with ``--record`` on the four tops in the development build, whose
final DEF and GDS carry the release run's sums (``runs/r37_layouts.sha256``),
and renewed these rows of ``runs/signoff.csv``::

    level                figure                 run 36       run 37
    boreray_kve          cell_area_um2          7191.5      7193.13
    boreray_kve          power_mw              77.2289       77.252
    boreray_kve          setup_slack_ns       0.045742      0.04017
    boreray_kve          wire_length_um         465105       465163
    boreray_kve_1ghz     cell_area_um2         7164.12      7166.46
    boreray_kve_1ghz     power_mw              85.4622      85.4954
    boreray_kve_1ghz     setup_slack_ns       0.065412     0.065413
    boreray_kve_1ghz     wire_length_um         476951       477080
    boreray_kve_rev_b    cell_area_um2          7191.5      7193.13
    boreray_kve_rev_b    power_mw              77.2292      77.2523
    boreray_kve_rev_b    setup_slack_ns       0.045769      0.04017
    boreray_kve_rev_b    wire_length_um         465161       465219
    boreray_kve_row      cell_area_um2         7386.65      7387.57
    boreray_kve_row      power_mw              78.3566      78.3699
    boreray_kve_row      wire_length_um         708507       708514

Each of those runs ended ``SIGNOFF PARTIAL`` with 4 checks passed, as a run
with ``--only`` does. The slices keep run 36's layouts and figures.

CI
--

``.ci/run`` ran in a fresh clone of commit 47bdcfb beside the lock, with an
empty home and an empty ``build/``, while the release run's own checks ran::

    input-reach-selftest ... PASS input-reach-selftest: an input 30 um from its buffer and one without a place were refused, the mended case passed
    21 passed, 0 failed
