Run 26: where the workload power goes
=====================================

Run 26 measures the workload power of release 1.0.1 (run 25) by unit, by
class and by how often the registers load, as the baseline for a
clock-gating release. Nothing was built or laid out again. The tables below
were made by ``scripts/power_baseline.py`` from run 25's sign-off power
reports (``instances.tsv``, the activity that the power check annotated, the
routed netlists and the register records). From the run's build folder::

    python3 ../scripts/power_baseline.py \
        --level signoff/kve_slice kve_slice ../signoff/kve_slice.limits.toml \
        --level signoff/boreray_kve boreray_kve ../signoff/boreray_kve.limits.toml

The script reads the limits only for the fixed SRAM figures.

Method
------

An instance is put in a class by its cell. ``SDFH*``, ``DFF*`` and ``DLL*``
cells are sequential. Clock tree means every cell found by walking back from
the clock pins of registers and macros, which takes in the hand buffers
(``clk_entry``, ``u_sram_*_clock_driver`` and the like) and the ring's clock
mux. A flattened gate has no hierarchy in its name, so it is given the unit
of the nearest register, macro or port that it feeds. Gates shared by
several units go to the first one reached, which makes the combinational
column by unit rough. The row ``(own registers)`` holds the registers of
the level's own module (the slice's input register ``in_request``, for
example). The classes match the figures in ``report.json`` to the
microwatt at both levels (macro, sequential, combinational and clock tree
all within 0.0 %). Leakage is included in the classes, as in the report.

The macro figure holds the fixed analysis figure from the limits plus what
the SRAM view charges. The numbers confirm it::

    macro_power_mw 20.908 = views 12.908 + fixed 8.000 + blocks 0.000 = 20.908
    macro_power_mw 133.382 = views 5.324 + fixed 2.800 + blocks 125.259 = 133.382

Every view charges 1.345 pJ on each clock edge, 2.42 mW at 900 MHz, whether
or not ``ce_in`` is asserted. The rest of a view's figure is its leakage
(0.129 mW) and a few microwatts on its pins. Nearly all of the slice's
leakage (0.645 of 0.648 mW) is in the five views.

A register's change rate is its Q toggles (QN for every register in the
record) per cycle of its own clock. The clocks run at 899.3 MHz on ``clk``
in the simulation, 250 MHz on ``ring_clk`` and 50 MHz on ``tck``. Q toggles
are a lower bound on the load rate, because a register that loads an equal
value does not toggle. Where the D input comes from a hold mux (an AO or OA
gate with the register's own output in one term and a single select net
beside it), the duty of that select is used as the load share instead. The
select was found for 3733 of 5946 registers of the slice and 7274 of 10517
of the top. The others are counted by their Q toggles. They are mostly
registers without an enable (``u_pipe``, the slice's input register,
``u_hasher``) and 702 ``u_hazard.location`` bits whose enable is built over
two levels of gates. An SRAM's access share is the duty of its ``ce_in``.

Slice
-----

.. table:: kve_slice: power by unit at the workload, mW (leakage is included in the classes)

   ===============  ======  ==========  =============  ==========  =============  ======
   unit             macro   sequential  combinational  clock tree  of it leakage  total
   ===============  ======  ==========  =============  ==========  =============  ======
   u_sram_way_0     4.186   0.000       0.145          0.000       0.129          4.331
   u_sram_way_2     4.175   0.000       0.085          0.000       0.129          4.260
   u_sram_meta      4.164   0.000       0.035          0.000       0.129          4.199
   u_sram_way_1     4.196   0.000       0.001          0.000       0.129          4.197
   u_sram_way_3     4.187   0.000       0.001          0.000       0.129          4.188
   u_response       0.000   3.284       0.095          0.000       0.002          3.379
   clock tree       0.000   0.000       0.000          2.845       0.000          2.845
   u_pipe           0.000   2.514       0.311          0.000       0.001          2.824
   u_request_fifo   0.000   0.725       0.030          0.000       0.000          0.755
   (own registers)  0.000   0.234       0.055          0.000       0.000          0.288
   u_mbist          0.000   0.028       0.003          0.000       0.000          0.031
   u_sweep          0.000   0.012       0.000          0.000       0.000          0.012
   output ports     0.000   0.000       0.004          0.000       0.000          0.004
   total            20.908  6.797       0.764          2.845       0.648          31.315
   ===============  ======  ==========  =============  ==========  =============  ======

.. table:: kve_slice: SRAM accesses (duty of ce_in and we_in) and power, mW

   ============  ===============  ======  =====  ==============  ===========  =====  =======
   unit          macro            access  write  view, internal  view, total  fixed  counted
   ============  ===============  ======  =====  ==============  ===========  =====  =======
   u_sram_meta   fakeram_256x128  0.187   0.083  2.423           2.564        1.6    4.164
   u_sram_way_0  fakeram_256x128  0.125   0.022  2.422           2.586        1.6    4.186
   u_sram_way_1  fakeram_256x128  0.117   0.014  2.422           2.596        1.6    4.196
   u_sram_way_2  fakeram_256x128  0.111   0.007  2.421           2.575        1.6    4.175
   u_sram_way_3  fakeram_256x128  0.106   0.002  2.421           2.587        1.6    4.187
   ============  ===============  ======  =====  ==============  ===========  =====  =======

The pipeline asserts ``ce_in`` of all four ways on every issue and on a
way's write-back. The meta SRAM is read on issue and written on write-back
and by the sweep. Issue runs at 0.103 of the cycles (one command in 9.7
cycles, and ``req_valid`` is high for 0.104 of them), so each way sees 1.0
to 1.2 accesses and the meta SRAM 1.8 accesses per command.

.. table:: kve_slice: registers by Q toggles per cycle, count / sequential mW

   ===============  =====  ============  ===========  =========
   unit             flops  under 1/8     1/8 to 1/2   over 1/2
   ===============  =====  ============  ===========  =========
   u_response       3019   3013 / 3.277  6 / 0.008    0 / 0.000
   u_pipe           2010   1258 / 1.515  752 / 0.999  0 / 0.000
   u_request_fifo   699    699 / 0.725   0 / 0.000    0 / 0.000
   (own registers)  181    109 / 0.134   72 / 0.100   0 / 0.000
   u_mbist          26     26 / 0.028    0 / 0.000    0 / 0.000
   u_sweep          11     11 / 0.012    0 / 0.000    0 / 0.000
   total            5946   5116 / 5.690  830 / 1.107  0 / 0.000
   ===============  =====  ============  ===========  =========

.. table:: kve_slice: registers by load share (enable duty where found, else Q toggles), count / sequential mW

   ===============  =====  ============  ============  ===========  =========
   unit             flops  enable found  under 1/8     1/8 to 1/2   over 1/2
   ===============  =====  ============  ============  ===========  =========
   u_response       3019   3008          3013 / 3.277  6 / 0.008    0 / 0.000
   u_pipe           2010   0             1258 / 1.515  752 / 0.999  0 / 0.000
   u_request_fifo   699    698           699 / 0.725   0 / 0.000    0 / 0.000
   (own registers)  181    0             109 / 0.134   72 / 0.100   0 / 0.000
   u_mbist          26     18            26 / 0.028    0 / 0.000    0 / 0.000
   u_sweep          11     9             11 / 0.012    0 / 0.000    0 / 0.000
   total            5946   3733          5116 / 5.690  830 / 1.107  0 / 0.000
   ===============  =====  ============  ============  ===========  =========

Almost all of the sequential power is clock. A flop whose Q never moved
draws 1.21 fJ a cycle (``SDFHx1_ASAP7_75t_R``), and at that rate the slice's
5946 registers account for 6.47 of their 6.80 mW. Of the registers with an
enable, 2832 never loaded in the workload, among them all 2552 bits of the
response unit's scan FIFO.

Top
---

.. table:: boreray_kve: power by unit at the workload, mW (leakage is included in the classes)

   =================  =====  ==========  =============  ==========  =============  ======
   unit               macro  sequential  combinational  clock tree  of it leakage  total
   =================  =====  ==========  =============  ==========  =============  ======
   u_dispatch         0.000  4.785       0.478          0.000       0.013          5.262
   clock tree         0.000  0.000       0.000          4.987       0.000          4.987
   u_staging          4.776  0.000       0.073          0.000       0.129          4.849
   u_hazard           0.000  4.068       0.664          0.000       0.014          4.732
   u_list_contexts    3.348  0.000       0.008          0.000       0.129          3.356
   u_parser           0.000  0.656       0.482          0.000       0.001          1.138
   u_list             0.000  0.560       0.039          0.000       0.003          0.599
   u_map_if           0.000  0.291       0.154          0.000       0.000          0.445
   u_ring             0.000  0.381       0.040          0.000       0.001          0.421
   u_completion       0.000  0.170       0.130          0.000       0.006          0.300
   u_hasher           0.000  0.205       0.079          0.000       0.001          0.284
   kve_slice inputs   0.000  0.000       0.119          0.000       0.003          0.119
   u_test_ctrl        0.000  0.075       0.000          0.000       0.000          0.075
   output ports       0.000  0.000       0.072          0.000       0.000          0.072
   (own registers)    0.000  0.051       0.010          0.000       0.001          0.060
   u_mbist            0.000  0.021       0.004          0.000       0.000          0.024
   u_tap              0.000  0.006       0.000          0.000       0.000          0.006
   u_core_reset_sync  0.000  0.002       0.000          0.000       0.000          0.002
   u_ring_reset_sync  0.000  0.001       0.000          0.000       0.000          0.001
   total              8.124  11.271      2.351          4.987       0.303          26.733
   =================  =====  ==========  =============  ==========  =============  ======

The four slices add 125.259 mW at their own run's power, for 151.992 mW in
all.

.. table:: boreray_kve: SRAM accesses (duty of ce_in and we_in) and power, mW

   ===============  ===============  ======  =====  ==============  ===========  =====  =======
   unit             macro            access  write  view, internal  view, total  fixed  counted
   ===============  ===============  ======  =====  ==============  ===========  =====  =======
   u_list_contexts  fakeram7_128x64  0.000   0.000  2.419           2.548        0.8    3.348
   u_staging        fakeram7_64x256  0.607   0.227  2.430           2.776        2.0    4.776
   ===============  ===============  ======  =====  ==============  ===========  =====  =======

The list-context SRAM is never accessed in the workload.

.. table:: boreray_kve: registers by Q toggles per cycle, count / sequential mW

   =================  =====  ==============  ===========  =========
   unit               flops  under 1/8       1/8 to 1/2   over 1/2
   =================  =====  ==============  ===========  =========
   u_dispatch         4294   4004 / 4.404    290 / 0.380  0 / 0.000
   u_hazard           3844   3797 / 3.992    47 / 0.075   0 / 0.000
   u_parser           556    550 / 0.644     5 / 0.009    1 / 0.003
   u_ring             543    522 / 0.368     21 / 0.014   0 / 0.000
   u_list             515    515 / 0.560     0 / 0.000    0 / 0.000
   u_map_if           227    191 / 0.216     28 / 0.057   8 / 0.018
   u_hasher           166    164 / 0.201     2 / 0.004    0 / 0.000
   u_completion       140    99 / 0.108      41 / 0.062   0 / 0.000
   u_tap              85     82 / 0.005      3 / 0.000    0 / 0.000
   u_test_ctrl        69     69 / 0.075      0 / 0.000    0 / 0.000
   (own registers)    55     50 / 0.048      5 / 0.003    0 / 0.000
   u_mbist            19     19 / 0.021      0 / 0.000    0 / 0.000
   u_core_reset_sync  2      2 / 0.002       0 / 0.000    0 / 0.000
   u_ring_reset_sync  2      2 / 0.001       0 / 0.000    0 / 0.000
   total              10517  10066 / 10.646  442 / 0.604  9 / 0.021
   =================  =====  ==============  ===========  =========

.. table:: boreray_kve: registers by load share (enable duty where found, else Q toggles), count / sequential mW

   =================  =====  ============  ============  ============  ===========
   unit               flops  enable found  under 1/8     1/8 to 1/2    over 1/2
   =================  =====  ============  ============  ============  ===========
   u_dispatch         4294   3547          3845 / 4.225  449 / 0.560   0 / 0.000
   u_hazard           3844   1785          3759 / 3.951  85 / 0.117    0 / 0.000
   u_parser           556    523           144 / 0.157   411 / 0.496   1 / 0.003
   u_ring             543    503           357 / 0.293   185 / 0.088   1 / 0.001
   u_list             515    476           515 / 0.560   0 / 0.000     0 / 0.000
   u_map_if           227    188           4 / 0.004     215 / 0.269   8 / 0.018
   u_hasher           166    0             164 / 0.201   2 / 0.004     0 / 0.000
   u_completion       140    117           21 / 0.023    4 / 0.005     115 / 0.142
   u_tap              85     66            46 / 0.003    35 / 0.002    4 / 0.000
   u_test_ctrl        69     56            65 / 0.070    0 / 0.000     4 / 0.004
   (own registers)    55     0             50 / 0.048    5 / 0.003     0 / 0.000
   u_mbist            19     13            19 / 0.021    0 / 0.000     0 / 0.000
   u_core_reset_sync  2      0             2 / 0.002     0 / 0.000     0 / 0.000
   u_ring_reset_sync  2      0             2 / 0.001     0 / 0.000     0 / 0.000
   total              10517  7274          8993 / 9.558  1391 / 1.544  133 / 0.169
   =================  =====  ============  ============  ============  ===========

Gating estimate
---------------

For an SRAM, the view's charge is scaled by the access share, and so are the
macro's two hand clock buffers, because the gate would sit in front of them.
The fixed figure stays. For a register that loads under 1/8 of the cycles,
the clock power saved is its idle clock power (the median internal power of
flops of its cell whose Q never moved) plus its share of the leaf clock
net's switching power, times the cycles it does not load. Its hold mux goes
too. Each ICG is charged as 4.6 idle flops, running every cycle, which is
the ratio of the ICG's clock-pin capacitance to a flop's (2.19 fF against
0.48 fF for ``ICGx1`` and ``SDFHx1``). The estimate takes 16 flops per
gate. Registers whose select was found are gated on their own enable. The
others need an enable from the RTL.

.. table:: kve_slice: SRAM clock gating, mW saved

   ============  ======  =====  ==================
   unit          access  view   hand clock buffers
   ============  ======  =====  ==================
   u_sram_meta   0.187   1.971  0.019
   u_sram_way_0  0.125   2.119  0.020
   u_sram_way_1  0.117   2.137  0.021
   u_sram_way_2  0.111   2.153  0.020
   u_sram_way_3  0.106   2.165  0.023
   ============  ======  =====  ==================

.. table:: kve_slice: register clock gating under 1/8 load, 16 flops a gate, mW saved net of the ICGs

   ===============  ============  ====  =====  ===============  ====  ======
   unit             enable found  ICGs  saved  no enable found  ICGs  saved
   ===============  ============  ====  =====  ===============  ====  ======
   u_response       3008          188   2.893  5                1     0.001
   u_pipe           0             0     0.000  1258             79    1.090
   u_request_fifo   698           44    0.651  1                1     -0.005
   (own registers)  0             0     0.000  109              7     0.096
   u_mbist          18            2     0.012  8                1     0.005
   u_sweep          9             1     0.006  2                1     -0.003
   total            3733          235   3.562  1383             90    1.183
   ===============  ============  ====  =====  ===============  ====  ======

.. table:: boreray_kve: SRAM clock gating, mW saved

   ===============  ======  =====  ==================
   unit             access  view   hand clock buffers
   ===============  ======  =====  ==================
   u_list_contexts  0.000   2.419  0.022
   u_staging        0.607   0.954  0.009
   ===============  ======  =====  ==================

.. table:: boreray_kve: register clock gating under 1/8 load, 16 flops a gate, mW saved net of the ICGs

   =================  ============  ====  =====  ===============  ====  ======
   unit               enable found  ICGs  saved  no enable found  ICGs  saved
   =================  ============  ====  =====  ===============  ====  ======
   u_dispatch         3385          212   3.257  460              29    0.404
   u_hazard           1746          110   1.672  2013             126   1.944
   u_list             476           30    0.462  39               3     0.034
   u_ring             336           21    0.239  21               2     0.011
   u_hasher           0             0     0.000  164              11    0.134
   u_parser           115           8     0.106  29               2     0.027
   u_test_ctrl        52            4     0.045  13               1     0.011
   (own registers)    0             0     0.000  50               4     0.044
   u_completion       0             0     0.000  21               2     0.016
   u_mbist            13            1     0.011  6                1     0.002
   u_map_if           0             0     0.000  4                1     -0.001
   u_tap              30            2     0.002  16               1     0.001
   u_core_reset_sync  0             0     0.000  2                1     -0.004
   u_ring_reset_sync  0             0     0.000  2                1     -0.001
   total              6153          388   5.794  2840             185   2.622
   =================  ============  ====  =====  ===============  ====  ======

Summary as the script printed it::

    kve_slice saved, SRAM clocks: 10.648 mW
    kve_slice saved, registers, enable: 3.562 mW
    kve_slice saved, registers, plain: 1.183 mW
    kve_slice ICGs, enable: 235, 61.7 um2
    kve_slice ICGs, plain: 90, 23.6 um2
    kve_slice own logic: 31.315 mW now, 15.922 mW with all of it gated
    kve_slice: 31.315 mW now, 15.922 mW gated
    boreray_kve saved, SRAM clocks: 3.404 mW
    boreray_kve saved, registers, enable: 5.794 mW
    boreray_kve saved, registers, plain: 2.622 mW
    boreray_kve ICGs, enable: 388, 101.8 um2
    boreray_kve ICGs, plain: 185, 48.6 um2
    boreray_kve own logic: 26.733 mW now, 14.913 mW with all of it gated
    boreray_kve: 151.992 mW now, 78.603 mW gated with its 4 blocks gated as estimated above

The hold muxes save almost nothing (at most 4 uW at either level),
because their inputs rarely move. Gating costs 235 ICGs in the slice for the
registers with an enable (61.7 um2 at 0.262 um2 each, 1.7 % of the cell
area) and 325 with the pipeline too (85.3 um2). At the top it costs 388 and
573 ICGs (101.8 and 150.4 um2, 1.3 % and 2.0 %). Each ICG adds a stage to
the tree, and its enable must arrive one ICG-to-leaf latency before the
register's clock.

Decision
--------

* Gate every SRAM clock on the wrapper's chip enable, BIST's accesses
  included. The saving is 10.65 mW a slice and 3.40 mW at the top. The
  model's read data is unknown after a cycle without ``ce_in`` in any case,
  so nothing downstream can depend on a clock edge without access. The
  saving exists only because the views charge every edge; a real macro that
  gates itself on ``ce_in`` would not show it. The list-context SRAM saves
  2.44 mW of the top's 3.40 mW only because this workload never touches it.
* Let synthesis turn every enable that 4 or more register bits share into a
  clock gate, at most 32 bits a gate, in place of the hold multiplexers. The
  registers with an enable load under 1/8 of the cycles almost everywhere
  (``u_response``, ``u_request_fifo``, ``u_dispatch``, ``u_hazard``,
  ``u_list``, ``u_ring``), and those that load most cycles mostly have no
  enable and so get no gate. A gate pays for itself from about
  4.6 / (1 - load share) flops, which is five at these rates, and 16 to 32
  bits on the wide words (keys, FIFO entries), where one enable covers the
  whole word, take most of the saving. Synthesis keeps the multiplexer where
  an enable is late.
* Leave ungated the BIST controllers, whose running state loads in every
  cycle of a run and which draw 28 and 21 uW at the workload, the TAP
  (6 uW in all, on ``tck``, with its own asynchronous reset and outside
  scan) and the ring node on ``ring_clk``, whose tree is built by hand. The
  reset and crossing synchronizers have no enable and stay on the plain
  clock, as do the scan-lockup latches.
* Add no enables to ``u_pipe`` in this release. Its stage 8 loads every
  cycle so that the late ``issue`` stays off 174 enables, and later stages
  could take their stage's valid bit as the enable, which is worth at most
  1.18 mW a slice. The slice meets its target without it.
* Every gate takes ``scan_en`` as its test enable, so that shift clocks
  every register.

The release estimate took one command in sixteen cycles. The workload issues
one in 9.7 and the ways also see write-backs, so the ways are accessed at
0.106 to 0.125 of the cycles and the meta SRAM at 0.187, not at 0.0625 and
0.125. Because the saving is the share of edges without access, it changes
little. Gating the macros saves 10.65 mW a slice, against the estimate's
11.2 mW (about 11 mW). The registers under 1/8 with their own enables save
3.56 mW (all units), 37 % of the slice's 9.64 mW of clock and sequential
power, not half of it. With enables added to the pipeline they save 4.75 mW
(49 %), which is the estimate's half. The slice then comes to 17.10 mW
(enables as they are) or 15.92 mW (pipeline gated too). The slice's target
of 18.0 mW holds with 0.9 mW to spare on the existing enables. The fixed 8.0
mW of the SRAMs is half of what is left.

At the top the own logic drops from 26.73 mW to 17.54 mW (existing enables)
or 14.91 mW. With the slices at 17.10 mW the top comes to 86.0 mW, and with
the pipelines gated as well to 78.6 mW. With every slice exactly at its own
18.0 mW target the top would be 89.5 mW, inside the 90.0 mW target by only
0.5 mW, and 2.44 mW of its saving rests on an SRAM that this workload leaves
idle. The estimate behind the targets holds for the SRAMs and holds for the
registers only if the pipeline gets enables. If the slices only just meet
their target, the top's leaves 0.5 mW.

Not checked
-----------

* The estimate does not count the tree levels above the leaf nets, which a
  gated subtree would also stop, nor the deeper tree that the ICGs build.
* The enable timing was not analysed. The top signed off at +33.8 ps setup
  at SS, so enables from its ports have little room.
* The activity comes from a simulation without cell delays, so glitches are
  left out, as in sign-off.
* Load shares are those of this workload. A workload with scans would load
  the scan FIFO, now idle, and would access the list-context SRAM.
* The 702 ``u_hazard.location`` bits and the other registers without a
  found select are counted by Q toggles, a lower bound on their load share.
