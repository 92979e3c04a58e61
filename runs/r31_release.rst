Run 31: release 1.3, revision B of the top
===========================================

Run 31 is the release run of 1.3. A fresh clone of commit 4f035d3, beside the
specification's lock, with an empty ``build/``, ran ``make signoff-record`` on
8 threads (117 minutes). It builds the slice, the top (revision A)
and revision B, signs off all three, and runs the own checks of A, the own
layout checks of B, the mask comparison and the changed-path table. In the
same build ``signoff run --release`` ran on each of the three with its own
``--out``, the record's files were committed in the clone as b7e05cf, and
``make handoff handoff-modes handoff-read`` and ``make handoff-rev-b
handoff-modes-rev-b handoff-read-rev-b`` built and read both hand-offs. The
selftests that need the layout ran in the same build. The release runs ran beside the
record's later steps and the hand-offs, so they took longer than alone (44,
85 and 77 minutes for the slice, A and B).

Verdicts::

    SIGNOFF PASS kve_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS boreray_kve: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS boreray_kve_rev_b: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS own-checks: scan-sim xcheck flat-timing skew clock-slew ir-scaled vt-hold
    PASS own-checks-rev-b: scan-sim xcheck flat-timing skew clock-slew on build/boreray_kve_rev_b/rev_b
    PASS mask_compare: 12 layers differ, all interconnect: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    PASS changed_paths: 114 ends behind the touched nets, every mode met at SS (setup) and FF (hold)

At the release bars (``signoff run --release``), where the slice's own
testbench does not count and nothing may be open::

    SIGNOFF PASS kve_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boreray_kve: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS boreray_kve_rev_b: 31 passed; not applicable: antenna, rebuilt, faults

The hand-offs, read back::

    handoff manifest: 51 files, commit b7e05cf
    handoff manifest: 31 files, commit b7e05cf            (revision B, MANIFEST.rev_b)
    PASS handoff_paths: 51 files under build/handoff/kve_slice, build/handoff/boreray_kve name nothing outside the hand-off
    PASS handoff_paths: 52 files under build/handoff/kve_slice, build/handoff/boreray_kve_rev_b name nothing outside the hand-off
    PASS views_compare func slow: no class reads more than 2 ps kinder from the views than flat   (8 of 8 for A, 8 of 8 for B)
    PASS handoff_read func slow: setup 82.3 ps, hold 26.6 ps, 0 unconstrained endpoints ...          (B; A reads 81.2 ps)

``make handoff-modes handoff-read`` gave 32 PASS lines and no FAIL for A,
and the same targets of B gave 57 PASS lines and no FAIL, with the 24
constraint files of each level read back as sign-off reads them. A's
hand-off files are release 1.2's byte for byte except the date line of the
SPEF files. Revision B's stand-alone constraints read the scan-shift setup
1.6 ps apart from A's (317.6 against 316.0 ps), since each picks its port
budgets' reference registers from its own sign-off reading (review row 54).

The selftests that need the layout, in the same build::

    PASS rev-b-base-selftest: a top DEF with one via moved was refused before any edit
    PASS metal-eco-selftest: 6 faults of the bad list rejected
    PASS mask-compare-selftest: 6 bad layouts rejected, each for its own reason
    PASS changed-paths-selftest: a changed end at -4.0 ps hold and a run without tables rejected
    PASS rev-b-bench-selftest: B's errors, ring and tap runs fail on A's RTL

Revision A is release 1.2's layout byte for byte: before B's stage edited
anything, the base check found the sums of release 1.2 on A's and the slice's
final DEF and GDS::

    boreray_kve/final.def: OK
    boreray_kve/final.gds: OK
    kve_slice/final.def: OK
    kve_slice/final.gds: OK

Revision B
----------

B's change list has 30 edits: four new nets, 12 pins that leave a net and 14
that join one, so 14 pins move (two of them spare outputs that were on no
net). It uses two spare gates and one spare tie, and two identification
ties:

=====================================  ======================================
cell                                   use
=====================================  ======================================
``spare_48_or2_0`` (``OR2x2``)         inverse of ``stage1_valid`` and
                                       ``stage1_framing`` into the flag's
                                       inverter ``_36016_``
``spare_40_and2_0`` (``AND2x2``)       the ``BLOCK_ID`` select into bit 1 of
                                       the read multiplexer
``spare_40_tie_high`` (``TIEHIx1``)    holds bit 0's ``BLOCK_ID`` input
``u_tap.u_idcode.u_bit_28.u_low``      ``IDCODE`` bit 28 to 0
``u_tap.u_idcode.u_bit_29.u_high``     ``IDCODE`` bit 29 to 1
=====================================  ======================================

The stage routed 15 nets again and moved the wires of no other net. No cell
was added, removed, resized or moved, and ``frozen`` found no change to the
base layers, pins or outline. The mask comparison lists the layers that
differ from A's GDS::

    V1 21/0 interconnect: 41 shapes, 0.0133 um2, 0 texts differ
    M2 20/0 interconnect: 165 shapes, 0.3884 um2, 0 texts differ
    V2 25/0 interconnect: 79 shapes, 0.0256 um2, 0 texts differ
    M3 30/0 interconnect: 187 shapes, 0.5450 um2, 0 texts differ
    V3 35/0 interconnect: 52 shapes, 0.0225 um2, 0 texts differ
    M4 40/0 interconnect: 124 shapes, 1.5488 um2, 0 texts differ
    V4 45/0 interconnect: 52 shapes, 0.0300 um2, 0 texts differ
    M5 50/0 interconnect: 110 shapes, 0.3617 um2, 0 texts differ
    V5 55/0 interconnect: 12 shapes, 0.0092 um2, 0 texts differ
    M6 60/0 interconnect: 27 shapes, 1.5257 um2, 0 texts differ
    V6 65/0 interconnect: 6 shapes, 0.0061 um2, 0 texts differ
    M7 70/0 interconnect: 9 shapes, 0.6462 um2, 0 texts differ
    PASS mask_compare: 12 layers differ, all interconnect: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

Changed paths
-------------

Sign-off's runs of A and B, at the ends of the edited logic, setup at SS and
hold at FF (ps). The functional mode and BIST read alike, and the two scan
modes alike, so one of each is shown; ``build/boreray_kve_rev_b/reports/
changed_paths.tsv`` holds every mode and every one of the 114 ends behind
the touched nets.

====================  ==========  ======  =========  =========
end                   mode        check   A          B
====================  ==========  ======  =========  =========
error_flags[1]/D      func        setup   318.0      542.5
error_flags[1]/D      func        hold    85.2       85.2
error_flags[1]/D      scan_shift  setup   9207.0     9431.5
error_flags[1]/D      scan_shift  hold    81.6       81.6
read_word[0]/D        func        setup   3316.9     3316.7
read_word[0]/D        func        hold    49.8       50.0
read_word[0]/D        scan_shift  setup   9316.9     9316.7
read_word[0]/D        scan_shift  hold    49.8       50.0
read_word[1]/D        func        setup   3339.1     3275.5
read_word[1]/D        func        hold    41.6       41.6
read_word[1]/D        scan_shift  setup   9347.2     9275.5
read_word[1]/D        scan_shift  hold    41.6       41.6
data_shift[28]/D      func        setup   9351.8     9375.1
data_shift[28]/D      func        hold    42.8       39.8
data_shift[29]/D      func        setup   9385.8     9319.0
data_shift[29]/D      func        hold    42.2       42.2
====================  ==========  ======  =========  =========

The ends are ``u_ring.u_regs.error_flags[1]`` (core clock), the ring node's
``read_word`` bits (``ring_clk``) and the TAP's ``data_shift`` bits (``tck``,
whose figures read the same in every mode).

The flag's worst path in A started at the opcode register through the decode
of all three cases. In B it starts at ``stage1_framing`` through the spare
OR2. Bit 1 of the read word gains the ``BLOCK_ID`` term through the AND2 and
loses 63.6 ps of its 3.3 ns of margin on ``ring_clk``. Hold moves by 3.0 ps
at ``IDCODE`` bit 28, whose capture gate now reads the tie-low, and by at
most 0.2 ps at every other changed end, so no spare buffer was needed. The worst
of all 114 ends is +132.7 ps setup at SS (``u_parser.cmd_ready``, func) and +29.8 ps hold at FF (``u_parser.raw_value_size[30]/SI``).

B's own figures::

    figures: bench_cycles_per_command=4 bench_hit_latency_cycles=13 synth_cells=31115 die_area_um2=94590 core_area_um2=55364 cell_area_um2=7001.6 wire_length_um=4.5889e+05 power_mw=76.817 period_ns=1.111 setup_slack_ns=0.083282 hold_slack_ns=0.01089 timed_endpoints=1.0194e+05 exceptions=21 excepted_endpoints=1832 max_delays_ns=35.111
    drop/VDD 0.779 % (at most 2), 5.45 mV at u_slice_2 (54.972, 84.963)
    drop/VSS 0.58857 % (at most 2), 4.12 mV at u_slice_1 (174.876, 326.133)
    frozen base_layers 0 changes; pins 0 changes; outline 0 changes
    goals cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (each at most 0)
    equiv registers 10571 of 10571 registers' next states proved equal to the synthesised netlist

Manufacturer code at B's build
------------------------------

B was built once more in the release build with ``REV_B_MANUFACTURER=0x2AA``
into ``build/boreray_kve_rev_b_2aa``. Its change list sets seven
identification bits (23 pins move), and sign-off of that build (``-D rev_b=build/boreray_kve_rev_b_2aa
--only lock,design,frozen,equiv,gatesim``) passed ``equiv`` against the copy
whose ``JEDEC_ID`` is ``0x2AA`` and every gate-level run, ``tap`` among them,
where the patched testbench expects ``IDCODE`` ``0x24B56555``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  frozen       3 of 3 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  gatesim      24 of 24 items passed, 783 s
    SIGNOFF PARTIAL boreray_kve_rev_b (not signed off): 5 passed; not run: bench, coverage, mutants, size, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    PASS mask_compare: 12 layers differ, all interconnect: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

SRAM enable check
-----------------

The specification now gives the cycles in which each SRAM may be enabled, and
the SRAM models hold the rule at their pins in every run of both benches: a
key way only in a cycle in which its slice's meta SRAM is enabled at the
same set, a staging word read only after a write and at most three times a
write, and a list context word read again only after a write. The bench arms
the check once a reset has acted and disarms it around each reset and in test
mode. The check found no violation in the design, on the RTL or on either
level's netlists in sign-off's gate-level runs. Copies of the RTL with a way,
the staging SRAM or the list context SRAM held enabled fail the workload run
(``make -f tb/bench.mk sram-enable-selftest``). The slice's control mutant 96
(``u_pipe.way_ce[1]`` stuck at 1) is now caught by the top's ``latency``
run::

    96,control,caught,test=latency,rtl/kve_slice_pipe.sv:102: u_pipe.way_ce[1] stuck at 1
    mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    note: control: 90.0% by the design's own bench alone, which is what binds at a release

The meta SRAMs' own enables are not judged, since their cycles come from the
slice's issue, write-back and sweep, none of which shows at the SRAM's pins.
The top's two rules bound how often a word is read, so an extra read of a
word that may still be read legally is not seen.

The lists run at gate level
---------------------------

The gate-level run of ``lists`` that stopped at ``lists/33`` outside sign-off
was a fault of the testbench, not of A. ``lists/full-sets`` stores four fresh
keys into a set of each slice and did not keep away from the sets of the 34
keys that ``test_lists`` stored first, and ``lists/33`` then retrieves those
keys expecting hits. Where a full set fell on such a key's set, the four
stores evicted it, and the design's miss was correct. Verilator seeds 77, 94,
110 and 118 of 200 fail the same way on the RTL, and the simulator's own
random stream fails on the RTL and on both netlists alike, which is why only
the outside run saw it. The testbench now marks those sets as taken (commit
eca6ab0), every seed of 200 passes, and ``make -f tb/bench.mk gate-runs``
runs all twelve entries on both routed netlists together, four-state from an
unknown start::

    PASS    3.7 s  +test=workload
    PASS    2.2 s  +test=latency
    PASS    8.3 s  +test=ordering
    PASS   26.4 s  +test=lists
    PASS    3.2 s  +test=errors
    PASS    7.1 s  +test=backpressure
    PASS    4.4 s  +test=resets +verilator+rand+reset+2
    PASS   35.7 s  +test=crossings
    PASS    5.5 s  +test=ring
    PASS   13.5 s  +test=tap +verilator+rand+reset+2
    PASS   12.5 s  +test=bist
    PASS    6.3 s  +test=bist_stuck +kve_stuck_macro=u_slice_2.u_sram_way_1,u_sram_meta +kve_stuck_bit=96 +kve_stuck_value=0 +stuck_fail_bits=0084A100
    0 of 12 gate-level runs failed
    PASS gate-runs-selftest: the workload run rejected the routed top with command bits 0 and 1 swapped

The slice's static drop
-----------------------

The slice's workload drop doubled in release 1.2 (run 28: 0.145% on VDD and
0.141% on VSS; run 30 and run 31: 0.295% and 0.315%) because the narrower
core moved the halo edges of the meta SRAM and of ways 2 and 3 against the M5
straps, which keep their 2.7 um pitch from the core's west edge. The rows
west of the meta SRAM now end at x = 44.604 um, 2.53 um (VDD) and 2.72 um
(VSS) past their last M2 to M5 via, against 1.56 and 1.75 um at release
1.1's outline, and the rows west of ways 2 and 3 end 2.15 and 2.35 um past
it, against 0.26 and 0.46 um. The straps at x = 44.58 and 44.77 um still
run over the halo, but the VDD strap misses the rail ends and the VSS strap
clips them by 0.084 um, so the grid has a via there on 42 of the 160 VSS
rails and on none of the VDD rails. The worst point, ``clkbuf_leaf_3_clk`` at
(44.01, 122.31), is 1.94 um along its rail from the via stack at x =
42.072 um, which carries 27.7 uA, and the rail rises from 0.82 mV at that via
to 2.06 mV at the buffer. That buffer drives four tree buffers, a clock gate
and four SRAM clock drivers, and is the second strongest cell of the slice
(23.0 uW). Every pin over 1 mV (28 on VDD, 20 on VSS) lies past its rail's
last via, while no pin between two vias reads over 0.91 mV (0.13%). Neither
the load (15.28 against 15.38 mW) nor the density explains it alone, since
the next densest windows (3.38 and 3.27 uW/um2 against 3.51) read 0.72 and
0.81 mV. It is no fault: the grid is built as its script asks, and the
slice holds its 0.4% and, scaled, its 0.5%. A via within half a strap pitch
of every row end at a halo should bring the drop back to about 0.13%; no
change was made in this release. Review row 46 compared run 28's VDD figure
with run 30's VSS figure; the pairs above are rail by rail.

::

    drop/VDD 0.29471 % (at most 0.4), 2.06 mV at clkbuf_leaf_3_clk (44.01, 122.31)
    drop/VSS 0.31514 % (at most 0.4), 2.21 mV at clkbuf_leaf_3_clk (44.01, 122.04)
    VSS rails ending at the meta's west halo, by distance from the end to the last via: {'0.042': 42, '2.724': 118}
    VDD clkbuf_leaf_3_clk at (44.010, 122.310): last via at x=42.072 (1.938 um along the rail)
    VDD via stack at the hot spot: 42.0570,122.3100 -> 2.769e-05 A
    VDD clkbuf_leaf_7_clk (60.048, 11.610) 0.906 mV   (worst pin between two vias)

The trace read run 30's drop files (the same as run 31's), the layout and the
power table with a script of its own; release 1.1's row ends are rebuilt
from its floorplan and grid scripts, since its layout is no longer kept.

What was not run or not checked
-------------------------------

* The DRC deck samples windows of each layout; the whole die was not checked
  in one run, as in every release.
* The release bars cannot be applied to a single check (``--only``), so the
  slice's mutant figure at the release bars comes from the release run as a
  whole.
* The IR figures of release 1.1 in the trace are rebuilt from its scripts,
  since its layout is no longer kept; where its worst point stood was not
  seen.
* Other hard-coded hit expectations of the testbench were not swept over
  seeds as ``lists`` was.
