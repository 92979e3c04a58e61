Run 32: the 1 GHz grade, probe and closure
==========================================

Run 32 covers the development runs of the 1 GHz grade on a build of the
working tree: a probe of revision A's routed top against the grade's
constraints, and three layouts of the grade's top (grade runs 1 to 3), each
judged by sign-off's timing on its final DEF. The slice was judged first, on
the released layout. The release run is run 33.

Slice
-----

The released slice (``build/kve_slice``, the GDS of release 1.2) was signed
off at 1 GHz as ``kve_slice_1ghz`` with the grade's limits, on the same GDS,
DEF and views::

    SIGNOFF PASS kve_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=17.069 period_ns=1 setup_slack_ns=0.088702 hold_slack_ns=0.009973 ...

Setup fell from +199.7 ps at 1.111 ns to +88.7 ps, close to the 111 ps of
the shorter cycle, and hold is unchanged. Workload power rose from 15.38 to
17.07 mW, under the 18.0 mW envelope, so the grade takes the slice byte for
byte and no slice layout was made in ``build/kve_slice_1ghz``.

Probe
-----

Revision A's routed top (``build/boreray_kve``, release 1.2) was timed by
sign-off against the grade's constraints, with A's slice run. Only the
tracker's class missed, by 10.5 ps at two ends, in ``func`` and ``mbist``
at SS::

    fail setup/func/SS: -0.010469 ns (at least 0), u_hazard.valid[17]$_DFFE_PP_/QN to u_completion.cpl_data[24]$_DFFE_PP_/D;
      2 of 22347 endpoints miss, by 0.01245 ns in all

The path runs from a tracker entry's valid flag through the completion
select (about 20 cells, 905 ps from the launching flop's clock pin, which the
clock reaches at 609 ps) into the completion register. ``scripts/end_classes.py`` sorts every end of a run's
timing tables into the classes below (first match: port, other port, slice
boundary, SRAM, clock-gate enable, BIST, tracker, internal). Setup at SS in
``func``, worst slack in ps and failing ends:

===================  ===============  ===============  ===============
class                probe (A)        grade run 1      grade run 3
===================  ===============  ===============  ===============
port paths           +15.2, 0         +55.6, 0         +27.3, 0
tracker compare      -10.5, 2         +67.8, 0         +65.3, 0
SRAM paths           +25.5, 0         +78.3, 0         +84.2, 0
slice boundary       +98.7, 0         +145.1, 0        +154.6, 0
BIST                 +63.1, 0         +180.7, 0        +160.9, 0
clock-gate enables   +11.2, 0         +101.2, 0        +109.3, 0
other internal       +1.4, 0          +77.7, 0         +76.9, 0
===================  ===============  ===============  ===============

Hold at FF was met in every class of all three, worst +10.9 ps (A),
+10.5 ps (run 1) and +10.3 ps (run 3), in the dispatch key FIFOs' shift
paths. Every class of the scan modes was met by over 3.8 ns of setup.

Cause and fix
-------------

A was synthesized and repaired for 1,111 ps, so sizing and the cell choice
on the completion select left no margin for 111 ps less. The grade's top is
synthesized with the grade's constraints (the estimate read 1,000 ps missed
by 15 ps, against 48 ps at 1,111 for A) and repaired at 1 GHz at every stage
of the same flow, which restructures and sizes that path. No placement
change, useful skew or RTL change was needed: the units' fences, the SRAMs
and the floorplan are A's. The first placement of the grade read +75.0 ps
with ideal clocks, 2.4% SLVT.

* Grade run 1 placed the pins by the grade's netlist, as A's floorplan
  does, and 508 of 585 pins came out elsewhere than A's, 194 on another
  layer (``make outline-def-compare``). Its timing was met everywhere.
* Its repair at 1 GHz took the cell area from 7,001.6 to 7,092.1 um2, so the
  56 spare groups fell from 1.52% of it to 1.50%. The grade has 57 groups
  (grade run 2, stopped at routing once the pins were found).
* Grade run 3 puts every signal pin where A's stands, from A's placed DEF,
  in a stage between the floorplan and global placement
  (``flow/top/pins.tcl``). The comparison then passes::

      PASS outline_compare: die, 585 pins and 4 kve_slice placements of build/boreray_kve_1ghz/final.def match build/boreray_kve/final.def

The top's ECO stage on the routed database ran as A's (hold at the ring's
inputs in the scan modes, under 40 ps) and found nothing to mend: 0 buffers.

Grade run 3 by stage (router's figures, SS setup and FF hold in ps):

=================  =======  =====  =========  ======  ============
stage              setup    hold   cells      SLVT    hold buffers
=================  =======  =====  =========  ======  ============
place (ideal)      +75.0    +5.1   36,028     2.4%
tree               +38.1    +7.8   38,643     4.7%    1.76%
global route       +13.7    +10.5  41,673     3.9%    5.32%
route              +29.3    +10.8  41,673     3.9%    5.32%
final              +29.0    +10.5  41,673     3.9%    5.32%
=================  =======  =====  =========  ======  ============

Sign-off of grade run 3::

    SIGNOFF PASS boreray_kve_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS: 0.027252 ns (at least 0), cpl_ready to u_hazard.completion[3][0]$_DFFE_PP_/D
    hold/func/FF: 0.01035 ns (at least 0), u_dispatch.g_buffer[1].u_buffer.u_key_fifo.entries[3][59]$_DFFE_PP_/QN to ...
    power total: 85.06 mW on the run test=workload, mode func, corner TT
    ir drop/VDD: 0.86486 % (at most 2); ir drop/VSS: 0.65329 % (at most 2)

The worst setup end moved from the tracker to the ``cpl_ready`` input, a
port path, which closes with 27 ps under the 401 ps budget. Every port
register stays within sign-off's 50 ps window (worst 13.2 ps at SS).

Mapping latency
---------------

``make map-latency`` builds the grade's testbench twice, as it is (bound 96)
and with ``bench/map_latency_107.patch``, which raises the workload's drawn
and fixed mapping latency to 107, and runs the workload at 1.0 ns on seeds 1
to 5::

    PASS map_latency: bound 107: 4.0324 cycles a command (min 4.029, max 4.035, 5 seeds), 247.99 M commands/s,
      longest mapping latency 107, 0 of 5 BENCH PASS; bound 96: 4.0000 cycles a command (min 4.000, max 4.000,
      5 seeds), 250.00 M commands/s, longest mapping latency 96, 5 of 5 BENCH PASS

At 107 cycles every seed misses the testbench's own bar of 4.0 (for example
``intake rate 4.035 cycles per entry``), with 64 to 77 refused cycles. The
slowdown is less than the plan's 4.1, because only the fixed-latency misses
of the workload reach 107. With the bound raised and the misses kept at 96,
all five seeds passed at 4.000.

Not run here
------------

The grade's own checks ran on stand-ins (A's layout with the grade's
constraints) and on the grade's power runs of grade run 3; the whole set on
the grade's own netlists ran in run 33. The hand-off of grade run 3 was a
trial of the targets.
