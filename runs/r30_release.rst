Run 30: release 1.2 from a clean checkout
=========================================

Run 30 is the release run of 1.2. A fresh clone of commit a86e7fd, beside the
specification's lock, with an empty ``build/``, ran ``make signoff-record``
on 8 threads (87 minutes), which builds both levels and the top's metal-only
ECO and signs off all three, and then, in the same build, ``signoff run
--release`` on each level with its own ``--out``, ``make handoff
HANDOFF_RUN='run 30, clean checkout of a86e7fd'`` and ``make handoff-modes
handoff-read``. ``make signoff-power`` ran inside the record, as ``make
ir-scaled`` needs it. The layouts are byte for byte those of the last
development build of run 29 (SHA-256 of both levels' ``final.def``).

Verdicts::

    SIGNOFF PASS kve_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS boreray_kve: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS boreray_kve_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS own-checks: scan-sim xcheck flat-timing skew clock-slew ir-scaled vt-hold
    SIGNOFF PASS kve_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS boreray_kve: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff manifest: 51 files, commit 185800e
    PASS handoff_paths: 51 files under build/handoff/kve_slice, build/handoff/boreray_kve name nothing outside the hand-off

Figures of the record run::

    figures: ... synth_cells=13161 die_area_um2=18761 core_area_um2=11845 cell_area_um2=3299.8 power_mw=15.375 setup_slack_ns=0.1997 hold_slack_ns=0.009973
    figures: ... synth_cells=31236 die_area_um2=94590 core_area_um2=55364 cell_area_um2=7001.6 power_mw=76.817 setup_slack_ns=0.082193 hold_slack_ns=0.01089
    figures: ... synth_cells=31380 die_area_um2=94590 core_area_um2=55364 cell_area_um2=7001.6 power_mw=76.817 setup_slack_ns=0.082859 hold_slack_ns=0.01089

The third line is the ECO; its ``synth_cells`` counts the patched copy's
synthesis, which keeps the changed identification ties as the RTL sets them.

Outline and utilization
-----------------------

=============================  =======================  =======================
figure                         run 28 (release 1.1)     run 30 (release 1.2)
=============================  =======================  =======================
slice die                      113.454 x 170.64 um      109.944 x 170.64 um
slice die area                 19,360 um2               18,761 um2
slice core (sign-off's rows)   12,437 um2               11,845 um2
slice, floorplan check         53.9%                    55.9%
top die                        236.898 x 411.48 um      229.878 x 411.48 um
top die area                   97,479 um2               94,590 um2
top core (sign-off's rows)     57,054 um2               55,364 um2
top rows filled (flow)         88.5%                    88.8%
=============================  =======================  =======================

The slice's global route (before the stage's repair) read 17,929 tracks of
first-route overflow on 1,720 edges against 17,731 on 1,624, ended with none
in both, and used 20.21% of its layers against 18.87%; its tightest area is
96% of what detailed routing can fill, at (28.5, 88.9), against 100% at
(17.1, 92.3). The top's global route ended with no overflow, and both levels
routed with no violation.

Spare and identification cells
------------------------------

::

    PASS spares/share: 480 spare cells in 30 groups (...), 56.9 um2, 1.85% of 3070.6 um2 of standard cells (target 1.5 to 3.0%)
    PASS spares/reach: 0 of 5946 registers lie over 25 um from a spare group, the farthest 16.2 um
    PASS spares/share: 896 spare cells in 56 groups (...), 106.1 um2, 1.62% of 6563.7 um2 of standard cells (target 1.5 to 3.0%)
    PASS spares/reach: 0 of 10516 registers lie over 25 um from a spare group, the farthest 12.5 um
    PASS idcode: 15 tie pairs fixed side by side, each bit on its own net

The shares count the placed cells; after the final repair they are 1.72%
(slice) and 1.52% (top) of the cell area.

=============================  =================  =================
figure                         slice              top
=============================  =================  =================
cells at synthesis, run 28     13,161             31,801
cells at synthesis, run 30     13,161             31,236
placed cells, run 28           15,578             39,389
placed cells, run 30           16,455             40,407
cell area, run 28              3,201.2 um2        6,861.0 um2
cell area, run 30              3,299.8 um2        7,001.6 um2
hold buffers (area)            3.27%              4.67%
=============================  =================  =================

All levels count 83,824 cells at synthesis (run 28: 84,419).

Metal ECO trial
---------------

The trial's change list of 54 edits ran on the top's final database. It set
seven identification bits, for ``0x24B56555``, and put the inverter pair of
``spare_20`` in front of ``u_ring.u_regs.scratch[2]``'s D.

::

    nets routed again: 18
    other nets whose wires moved: 0
    PASS  frozen       3 of 3 items passed
    base_layers: 0 changes; pins: 0 changes; outline: 0 changes
    cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 18

    corner   check   before_ps   after_ps  end
    slow     setup       447.6      423.7  u_ring.u_regs.scratch[2]$_DFFE_PP_/D
    slow     hold        265.0      284.7  u_ring.u_regs.scratch[2]$_DFFE_PP_/D
    fast     setup       799.1      787.6  u_ring.u_regs.scratch[2]$_DFFE_PP_/D
    fast     hold        116.2      125.8  u_ring.u_regs.scratch[2]$_DFFE_PP_/D

The top's worst slacks in the stage's own timing stayed +81.8 ps (setup, SS)
and +11.5 ps (hold, FF); in sign-off the ECO reads +82.9 ps and +10.9 ps
against the released top's +82.2 ps and +10.9 ps. ``equiv`` and ``rtl``
compared the ECO's netlist with the patched copy's synthesis and RTL, and the
gate-level ``tap`` run of the patched bench, which expects ``0x24B56555``,
passed on the ECO's final netlist. The released top's ``final.def``,
``final.gds``, ``final.odb`` and ``final.v`` had the same SHA-256 before
the stage ran (14:57:47) and after the whole record run
(``ff83cd88...`` for the DEF, ``aad6ff90...`` for the GDS).

Timing, power and IR
--------------------

::

    kve_slice   mode   corner  sram gate setup  sram gate hold  register gate setup  register gate hold  SRAM pin setup  SRAM pin hold
                func   SS             +250.0          +238.6               +327.9              +244.5          +272.1        +108.5
                func   FF             +671.6          +115.0               +705.8              +113.5          +631.6         +18.4
    boreray_kve func   SS             +122.2          +235.9               +150.6               +88.5          +136.5        +103.0
                func   FF             +610.0          +115.6               +393.4               +38.5          +580.5         +25.5

    PASS flat_timing func slow: setup 92.6 ps, hold 26.6 ps
    PASS flat_timing func fast: setup 274.4 ps, hold 9.9 ps
    PASS clock_skew func slow: skew 47.2 ps over 34292 registers in 5 levels (limit 100)
    PASS clock_slew func slow: 40887 clock pins within 80 ps; worst clk 76.3 ps at clkbuf_0__11713_/A, ring_clk 52.1 ps at clkbuf_leaf_8_ring_clock_3/A, tck 63.3 ps at clkbuf_0__19760_/A

Workload power, mW (sign-off's power check; the top includes its slices):

=======  =======  =======  =======  ===========  ==========  =============  =======
level    run      total    macro    clock tree   sequential  combinational  leakage
=======  =======  =======  =======  ===========  ==========  =============  =======
slice    28       15.28    10.29    1.64         2.75        0.60           0.65
slice    30       15.38    10.29    1.64         2.82        0.62           0.65
top      28       75.82    65.79    3.24         4.34        2.45           0.34
top      30       76.82    66.14    3.79         4.46        2.43           0.31
=======  =======  =======  =======  ===========  ==========  =============  =======

In BIST the slice draws 25.82 mW and the top 116.78 mW, and in scan shift
12.37 and 55.83 mW.

::

    drop/VDD 0.29471 % (at most 0.4), 2.06 mV at clkbuf_leaf_3_clk (44.01, 122.31)
    drop/VSS 0.31514 % (at most 0.4), 2.21 mV at clkbuf_leaf_3_clk (44.01, 122.04)
    drop/VDD 0.779 % (at most 2), 5.45 mV at u_slice_2 (54.972, 84.963)
    PASS ir_scaled slice VSS: 0.394% at 1.25 times the workload drop (limit 0.5%)
    PASS ir_scaled top VDD: 1.634% at 1.25 times the bist drop (limit 2.5%)
    PASS ir_scaled total VDD: 2.002% for slice and top together (limit 3.0%)

The slice's workload drop doubled (run 28: 0.145% VDD). Its worst point is
now a clock leaf buffer at the end of the rows beside the meta SRAM's halo,
at 2.06 mV against 1.02 mV for run 28's worst, and 28 points read over 1 mV
against one. Why the rails there read more in the narrower core was not
traced. It stays within the slice's limits at workload (0.4%) and scaled
(0.5%), where the slice now reads 0.394%.

Hand-off
--------

The first ``make handoff`` ran before the record's outputs were committed in
the clone, so its ``MANIFEST`` named ``a86e7fd-dirty``. They were committed
there as 185800e, and ``make handoff`` again rewrote the ``MANIFEST`` alone
(every view, netlist, parasitics file and constraint file was stamped as
before), which names 185800e. All 24 constraint files read alone hold what
sign-off's reading held, and ``make handoff-modes handoff-read`` gave 32
PASS lines::

    PASS view_modes build/handoff/boreray_kve/boreray_kve_func_slow.lib: 1046 arcs, minimum periods clk 980.5/1111 ps, ring_clk 914.2/4000 ps, tck 1338.4/20000 ps
    PASS handoff_read func slow: setup 81.2 ps, hold 26.6 ps, 0 unconstrained endpoints and 31 unread inputs, 2 check_setup warnings, 0 loaded drivers without parasitics
    PASS handoff_read func fast: setup 275.8 ps, hold 10.9 ps, 0 unconstrained endpoints and 31 unread inputs, 2 check_setup warnings, 0 loaded drivers without parasitics
    PASS views_compare func slow: no class reads more than 2 ps kinder from the views than flat
    NOTE views_compare func fast: input hold reads up to 3.3 ps kinder from the views at 3 pins, worst map_rsp_data[2] (clk to clk), not judged

Views against flat timing, highest of the four modes (ps, views minus
flat):

==========================  ========  ========
class                       SS        FF
==========================  ========  ========
setup into the slice        +0.3      +0.2
hold into the slice         -0.4      -0.2
setup out of the slice      -1.2      -0.4
hold out of the slice       +0.3      +0.3
top input setup             +0.3      +0.3
top input hold              +0.8      -0.2
top output setup            -0.7      -0.2
top output hold             -0.0      +0.2
==========================  ========  ========

``map_rsp_data[25]``, which read its input hold 5.8 ps kinder from release
1.1's views (traced in run 29), reads 0.1 ps harsher at SS (-429.10 ps from
the views against -429.00 ps flat) and 0.2 ps harsher at FF on this layout.
The worst single input is now ``map_rsp_data[2]``, 2.8 ps kinder at SS and
3.3 ps at FF, from the same pin model.
