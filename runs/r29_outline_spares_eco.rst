Run 29: the outline at 56%, spare cells, identification cells and the metal ECO
===============================================================================

Run 29 covers the development runs of release 1.2 on builds of the working
tree, from the RTL change of the identification cells to commit a86e7fd. Each
layout was judged at its own stages, and the last ones by whole sign-off runs
of both levels and by the own checks of scan, skew, clock slew, flat timing
and thresholds. The release run is run 30.

Identification cells in synthesis
---------------------------------

A wrapper that gave synthesis the kit's tie cells and the bench plain
constants, behind a macro that only synthesis defines, kept all 30 ties, but
sign-off refused it::

    fail rtl/tool_switches: 1 places where one tool reads other code than another,
      assertions aside: rtl/kve_id_bit.sv:13 `ifdef SYNTHESIS

Plain constants in the wrapper, with the bit nets or the tie modules held by
the synthesis script, were folded all the same (no tie cell left, and the
wire named as a constant). The wrapper now instantiates ``TIEHIx1`` and
``TIELOx1`` for every tool, and the script keeps every tie cell and each
bit's net: the netlist holds 30 identification ties, and each bit's net is
read by the TAP's capture logic. The locked bench build loads only the kit's
buffer, AOI and sequential models, so ``models/kve_tie_cells.sv`` gives it
the two tie cells. Sign-off's ``design`` and ``bench`` checks then passed
(``tap``: ``BENCH PASS``).

Outline
-------

The slice's width is derived at 56% of what placement holds. Run 28 read
2,898 um2 of cells at the floorplan as 53.9% of the frozen core after
placement, so placement adds 5.2% to the cells, and the floorplan script
counts that in.

==========================  =================  =================  =================
figure                      run 28 (frozen)    run 29, no spares  run 29, spares
==========================  =================  =================  =================
slice die (um)              113.454 x 170.64   109.296 x 170.64   109.944 x 170.64
cells at the floorplan      2,898.3 um2        2,898.3 um2        2,955.1 um2
floorplan check at place    53.9%              56.0%              55.9%
top die (um)                236.898 x 411.48   228.582 x 411.48   229.878 x 411.48
==========================  =================  =================  =================

The slice's global route at the new width (dev build with spares, before
repair) against run 28's:

=============================  ====================  ====================
figure                         run 28                run 29
=============================  ====================  ====================
first routes, tracks on edges  17,731 on 1,624       17,929 on 1,720
overflow after the rounds      0                     0
use of all layers              18.87%                20.21%
tightest area                  100% at (17.1, 92.3)  96% at (28.5, 88.9)
wire length                    227,356 um            232,911 um
=============================  ====================  ====================

The top follows the slice. Its first global route overflowed on single
east-west edges by a track, at x = 140.2 to 140.8 um beside the crossbar and,
after a small change of the placement, at the parser's fence (x = 20 um):

::

    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (142.5, 197.2) (144.8, 199.5) um: 116% of what detailed routing can fill

With M4 at 0.05 and M2 at 0.10 (the settings of release 1.1) the edge stayed
on M4, with M4 at 0.00 it moved to M2, and with M2 at 0.05 it came back at the
fence when the identification pairs were reordered. With M2 and M4 keeping
all their tracks the route passed with no overflow, and detailed routing
ended with no violation. The top's rows are 88.8% full, against 88.5% in
release 1.1, in a strip 3.5% shorter.

Half-cycle joins into the slices
--------------------------------

The top's first layouts at the new outline read -82.5 ps of setup at global
route, all on paths from a segment's last lockup latch through the SCAN_CFG
multiplexers into a slice's ``scan_in``::

    scan_lockup_3 u_slice_1 -82.45
    scan_lockup_11 u_slice_3 -79.15
    scan_lockup_7 u_slice_2 -60.81

The latch opens on the falling edge, which the top's tree delivers about
60 ps later than the rising one at SS, and the slices' mean latency, which the
top's registers follow, rose from 250.0 to 276.6 ps. The flow frees the scan
heads to give them buffers and hold repair, so the multiplexers' outputs are
live in its timing; sign-off holds ``test_mode`` and the heads low in the
system and times these joins only in the scan modes, at 10 ns (none of them
is in run 28's functional timing tables). The flow's constraints now take
them off setup, and the tree stage read +1.8 ps at SS and the final stage
+88.8 ps. Moving the last lockup to the multiplexers was tried first and
gained 14 ps, and was taken out again.

Sign-off of the development build
---------------------------------

A whole sign-off run of each level on the development build passed every
check but the record, whose figures the release run renews, and at the top
``levels``, which read the slice's run as failed for its record, and
``electrical``::

    fail slew/func/SS: 10 pins over; worst _32821_/A 0.5512 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[15]

The slew was on the inverse of ``test_mode`` at the SCAN_CFG multiplexers,
an ``INVx1`` with ten loads across the strip. The flow repairs slew with
``test_mode`` held at 0 and then at 1, and this net is constant in both, so
no repair saw it. The top's tree and global-route stages now repair slew once
more with ``test_mode`` free. ``scan_in[15]``, which only two multiplexer
inputs read, lost the buffer that global placement had given it to the
placement's setup repair; every input but the clocks now gets one after that
repair if it has none. With both fixes ``electrical`` passed, the top routed
with no violation (+81.8 ps setup at SS, +11.5 ps hold at FF in the flow),
and the slice's layout came out unchanged.

The own checks on that build (sign-off's parasitics of both levels):

::

    PASS clock_skew func slow: skew 47.2 ps over 34292 registers in 5 levels (limit 100)
    PASS clock_slew func slow: 40887 clock pins within 80 ps; worst clk 76.3 ps at clkbuf_0__11713_/A
    PASS flat_timing func slow: setup 92.6 ps, hold 26.6 ps
    PASS flat_timing func fast: setup 274.4 ps, hold 9.9 ps
    PASS chain_balance: lengths 2157 to 2159, mean 2158.0, widest 0.05% from the mean (limit 3%)
    PASS scan_shift: SCAN_CFG 2, 1 chains of 34528 to 34528 flops, 34592 cycles

The widest clock-path slew is 76.3 ps, at the root of a gated branch, against
74.0 ps in run 28 and a limit of 80 ps.

Metal ECO stage
---------------

The stage was written against the development databases. The spares, the
identification ties and their nets are untouchable in the database, so the
first edit stopped (ODB-0370); the stage lifts that for its own edits and
sets it again on every net it touches or makes. The timer takes no arc behind
a tie cell, so the changed ends were found only with ``-trace_arcs all``. The
change list names nets as synthesis and the router name them: the register
first chosen for the inverter pair moved 5 um from its group when the top was
rebuilt, and the net at ``scratch[2]``'s D changed its name when the top was
laid out again (``net9326`` became ``net8824``), which the stage refused
before any edit::

    ECO fault: eco/boreray_kve.changes:62: no net net9326
    ECO fault: eco/boreray_kve.changes:68: u_ring.u_regs.scratch\[2\]$_DFFE_PP_/D is still on net net8824

On a bad change list (``make metal-eco-selftest``) it reports six faults and
writes nothing. On the last development build the trial routed 18 nets again,
moved no other wire, and left the top's worst slacks as they were; sign-off's
``frozen``, ``equiv``, ``rtl``, ``structure``, ``design`` and ``lock`` passed
on its configuration.

View pin model
--------------

The 5.8 ps by which release 1.1's hand-off views read the input hold of
``map_rsp_data[25]`` kinder than flat timing was traced on run 28's hand-off
at SS, the same in all four modes. The pin reaches its first buffer,
``load_slew4321``, 57 um inside the edge, through 1.82 kohm and 12.1 fF of
wire. A Liberty view gives the pin its whole net as one capacitance, so the
constraints' ``BUFx2`` driver reads 32.26 ps into the lumped load against
25.23 ps into the extracted wire (+7.04 ps), the sharper slew that follows
moves the table index back by 2.20 ps, and the driver's waveform through the
wire against a ramp of the same slew adds 1.14 ps. Driven by the same ramp,
the view's hold table and flat timing agree within 0.2 ps, and the pin's
input setup reads 5.7 ps harsher from the view. Over all 177 inputs the hold
difference follows the driver's difference (correlation 0.983). Nothing in the
views is changed. Three other pins read over 2 ps kinder at SS in run 28
(``map_rsp_data[17]`` 2.80, ``[19]`` 2.74, ``[20]`` 2.16), and twelve at FF,
up to 2.87 ps, which release 1.1's integration notes had understated.

Not run
-------

``make xcheck`` and ``make ir-scaled`` were left to the release run, and so
were the power runs in BIST and scan shift. The top's routing was judged in
the flow and by sign-off's ``routing`` check; the top's DRC deck ran in the
whole sign-off run before the last two flow fixes.
