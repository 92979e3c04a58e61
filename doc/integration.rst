boreray-kve integration notes
=============================

boreray-kve is delivered as one hard block, ``boreray_kve``, which contains
four placed copies of the hardened slice ``kve_slice``. Chip integration
places the top and connects it to the host-interface block on the west, the
mapping engine on the east, and the configuration ring, the chip TAP chain,
the scan controls, the clock and the resets on the south. The ports are
specified in *boreray-kve interface*, section Ports.

The layout is 236.898 x 411.48 um, and the outline is frozen
(*boreray-kve specification*, section Floorplan). The block uses M1 to M7 for
signals and M8 and M9 for its power mesh. Its abstract closes every layer
from M1 to M9 over the whole die, so chip routing must not cross it.

Pins and clock entry
--------------------

All signal pins sit on three edges. Positions are pin centres along the edge,
x from the west edge and y from the south edge.

===========================================  =====  ======  ================
pins                                         edge   layer   span (um)
===========================================  =====  ======  ================
``cmd_*``                                    west   M4, M6  y 194.6 to 225.3
``cpl_*``                                    west   M4, M6  y 201.5 to 235.3
``map_req_*``, ``map_rsp_*``                 east   M4, M6  y 170.8 to 190.8
``clk``                                      south  M5      x 115.02
``ring_clk``, ``ring_in_*``, ``ring_out_*``  south  M5      x 118.3 to 122.4
``tck``, ``tms``, ``tdi``, ``tdo``           south  M5      x 121.1 to 121.9
``rst_n``, ``ring_rst_n``, ``trst_n``        south  M5      x 120.8 to 121.6
``scan_*``, ``test_mode``                    south  M5      x 113.6 to 123.3
===========================================  =====  ======  ================

The west and east pins face the ends of the strip of top logic between the
slice pairs. The south pins lie in the 9.99 um channel between the two south
slices, which carries them to the strip. ``clk`` enters there and runs up the
channel to a buffer at the die centre, from which the top's tree is built.
The chip should bring the clock to ``clk`` with a short, well-driven wire,
because the block's latency figures below start at the pin.

Clocks
------

================  ==========================  ===================================
clock             frequency                   relation
================  ==========================  ===================================
``clk``           900 MHz, 100 MHz in scan    asynchronous to the others
``ring_clk``      250 MHz                     asynchronous, unused in scan
``tck``           50 MHz at most              asynchronous
================  ==========================  ===================================

``clk`` and ``ring_clk`` must be running while ``rst_n`` is low, because every
core and ring flop is reset synchronously. ``tck`` may be stopped. In the scan
modes the ring logic runs from ``clk`` and ``ring_clk`` is not used.

Port budgets and skew at the ports
----------------------------------

Every input goes straight to a flop and every output comes from one. The
external delays are the specification's, and the constraints count each from
the mean clock arrival at the top's registers, so the chip sees the block's
insertion delay as one figure per clock and corner.

==========================  =================  ===================  ============================
interface                   system modes       scan modes           driver and load assumed
==========================  =================  ===================  ============================
command, completion         445 ps             4 ns                 ``BUFx2_ASAP7_75t_R``, 4 fF
mapping request, response   555 ps             4 ns                 ``BUFx2_ASAP7_75t_R``, 4 fF
ring                        1.8 ns             4 ns, on ``clk``     ``BUFx2_ASAP7_75t_R``, 10 fF
TAP                         9 ns               9 ns                 ``BUFx2_ASAP7_75t_R``, 10 fF
scan                        inputs held        4 ns                 ``BUFx2_ASAP7_75t_R``, 10 fF
==========================  =================  ===================  ============================

Minimum delays are 0 on every port. In the system modes the scan inputs are
held low and the scan outputs keep the 4 ns budget, though no path reaches
them there. The system modes are ``func`` and
``mbist``, the scan modes ``scan_shift`` and ``scan_capture``. The resets have
no input delay. Each is bounded by one period of its own domain and its removal is
not timed, because it releases through a synchronizer.

The mean arrivals and the spread of the port registers around them are those
of sign-off in run 23:

==============  ============  ==============================  ==============  ==============  =========
clock           modes         mean arrival SS / TT / FF (ps)  port registers  largest offset  limit
==============  ============  ==============================  ==============  ==============  =========
``clk``         system        507.4 / 370.4 / 291.0           799             6.5 ps (SS)     55.6 ps
``clk``         scan shift    507.5 / 370.2 / 290.8           869             41.0 ps (SS)    500 ps
``ring_clk``    system        272.5 / 197.7 / 155.0           54              1.7 ps (FF)     200 ps
``tck``         every mode    207.0 / 152.3 / 120.5           9               91.9 ps (SS)    1 ns
==============  ============  ==============================  ==============  ==============  =========

The widest offsets belong to the scan lockup latches that end the chains
(``scan_lockup_11`` at SS) and to the ``tdo`` flop, which is clocked on the falling
edge of ``tck``. The same latency is carried in the top's Liberty as the
clock-tree arcs of each clock pin (504.3 ps at SS on ``clk``, rising, for a
sharp edge), so a chip that times the block by its views gets it without these
figures.

Resets
------

The block has three active-low resets, ``rst_n``, ``ring_rst_n`` and
``trst_n``. Each is asserted asynchronously and released inside the block
through its own synchronizer. All three must be asserted at power-up. The
minimum low time of each, and what each one alone does to work in progress,
are specified in *boreray-kve interface*, section Resets. ``trst_n`` must be
driven, from the chip's TRST or from its power-on reset where the chip has no
TRST.

Two rules for ``rst_n`` apply outside the block:

* The host interface resets its command and completion framing and its list
  of outstanding commands with ``rst_n``. After the reset the host starts
  again at beat 0 of a new entry, and expects no completion for a command it
  sent before.
* The mapping engine resets its request and response queues with ``rst_n``,
  so no response to a request from before the reset arrives after it. A late
  response would otherwise complete a new command that has reused the tag.

The block drops a response for an entry that is not waiting and flags it in
``ERROR.STALE_RESPONSE``, but it cannot tell an old response from a new one on
a reused tag, so the second rule is required.

After ``rst_n`` rises, ``cmd_ready`` stays low while the slices sweep their
cache, for the time given in *boreray-kve interface*, section Performance.

Mapping engine
--------------

The intake rate of one entry every four cycles holds only while the mapping
engine answers within 96 cycles (107 ns) of taking a request, as stated in
*boreray-kve interface*, section Performance. This is an assumption on the
mapping engine, and chip integration must meet it. A slower engine does not
break function, but intake slows as the tracker fills. Responses may come in
any order. ``map_rsp_ready`` is low only in reset, during the cache sweep
that follows it, and during a BIST run. Bits 63:33 of ``map_rsp_data`` are
reserved and not read.

Parameters
----------

The top has two parameters for chip integration. They are set when the top is
built, so the hand-off views carry the chosen values as constants.

==================  =====  =======  ==============================================
parameter           bits   default  use
==================  =====  =======  ==============================================
``RING_NODE_ID``    7      0x01     node address in byte 0 of a ring frame
``JEDEC_ID``        11     0x000    manufacturer code in IDCODE bits 11:1
==================  =====  =======  ==============================================

The default ``JEDEC_ID`` is no valid manufacturer code, so the build must be
given the chip's code. ``IN_FLIGHT`` (34) is a parameter of the design and is
not for chip integration to change.

Configuration ring
------------------

The node repeats every byte on ``ring_out`` two ring cycles after it arrives.
It refuses a write while the core is in reset, or while an earlier write has
not yet been applied, and says so in the frame's status byte. The ring master
must check the status byte of every write and repeat a refused one. A read is
answered from a mirror that can lag the core by up to the refresh time in
*boreray-kve interface*, section Configuration ring.

TAP
---

The TAP is an IEEE 1149.1 controller for the chip's TAP chain:

* The instruction register is 4 bits long and captures ``0b0001``.
* Test-Logic-Reset selects ``IDCODE``, a 32-bit register. ``BYPASS`` is one
  bit.
* ``tdo`` changes on the falling edge of ``tck`` and is driven low, not left
  floating, when no register is being shifted. The TAP must therefore sit in
  series in the chain (its ``tdo`` to the next ``tdi``) and never on a shared
  ``tdo`` line.

Instruction codes and the private registers are specified in *boreray-kve
interface*, section Test access port.

Test controls
-------------

``test_mode`` is static. It is 0 in the system and 1 in scan and at the
tester. While it is 1, the block holds its synchronized core and ring resets
released and runs the ring logic from ``clk``. ``scan_en`` is high while the
chains shift and low for capture, and both controls are tied low in the
system.

The chains run at 100 MHz. ``SCAN_CFG``, written through the TAP, selects 16,
4 or 1 chains. In the 4-chain and 1-chain arrangements only ``scan_in[3:0]``
or ``scan_in[0]`` and the matching outputs are used, and the other scan
inputs should be held low.

Memory BIST is started through the TAP with ``test_mode`` low, in the system
clock setup. The block stops intake, drains, runs March C- on all its SRAMs,
and reports in ``MBIST_STATUS``. The cache is empty after a run.

Power
-----

The block carries its own mesh on M8 and M9 and takes its supply from bumps
on a 50 um pitch for each net, VDD and VSS offset by 25 um in both directions.
The chip must place its bumps at these centres, each over a 16 um pad on the
block's straps:

=====  ===================================  ===========================  =====
net    x (um)                               y (um)                       bumps
=====  ===================================  ===========================  =====
VDD    37.5, 87.5, 137.5, 187.5             37.5 to 387.5, every 50      32
VSS    12.5, 62.5, 112.5, 162.5, 212.5      12.5 to 362.5, every 50      40
=====  ===================================  ===========================  =====

The specification's limit on static IR drop is 3% per rail at 1.25 times the
highest of workload, scan-shift and BIST power, counted from the bump to the
cell. The levels share it out as 0.5% in the slice and 2.5% at the top, so
the whole 3% is taken inside the block and none of it is left to the chip.
The package, the bumps and the chip's supply up to the bumps must be budgeted
by the chip on top of it. At 1.25 times workload power, run 23 measured 0.226%
in the slice and 1.945% at the top, 2.170% together. The scan-shift and BIST
powers behind the factor are estimates until the test modes' activity is
measured.

Sign-off puts the workload power of the whole block at 152.0 mW (run 23), of which
133.6 mW is in the slices and the top SRAMs. The SRAM figures are the
specification's analysis values (1.6 mW for each of the 20 ``fakeram_256x128``,
2.0 mW for ``fakeram7_64x256`` and 0.8 mW for ``fakeram7_128x64``) and rest on
typical-only views, so they are estimates.

Hand-off views
--------------

``make handoff`` collects the views of both levels under
``build/handoff/boreray_kve`` and ``build/handoff/kve_slice`` and writes
``build/handoff/MANIFEST``. The manifest lists every file with its SHA-256,
its size and the file it was made from, and names the checkout's commit, the
run, the sign-off verdict of each level and the tools. ``SHA256SUMS`` beside
it is read by ``sha256sum -c``. The run is named on the command line, as in
``make handoff HANDOFF_RUN='run 23'``.

The files below come from the layout and sign-off of run 23, the release
1.0 run from a clean checkout of commit bbcbe8f.

Chip integration needs only the top's files:

=================================  ==========================================================
file                               use
=================================  ==========================================================
``final.gds``                      layout with the slice's layout inside, SRAMs as empty cells
``boreray_kve.lef``                abstract for placement, with power pins on M7 to M9
``boreray_kve_slow.lib``           timing view at SS (0.63 V, 100 C)
``boreray_kve_typical.lib``        timing view at TT
``boreray_kve_fast.lib``           timing view at FF
``final.v``                        netlist without fill and tap cells, slices as instances
``final_slow.spef``                parasitics of the top for the SS corner
``final_typical.spef``             parasitics of the top for the TT corner
``final_fast.spef``                parasitics of the top for the FF corner
``boreray_kve.func.sdc``           constraints of the ``func`` mode
``boreray_kve.mbist.sdc``          constraints of the ``mbist`` mode
``boreray_kve.scan_shift.sdc``     constraints of the ``scan_shift`` mode
``boreray_kve.scan_capture.sdc``   constraints of the ``scan_capture`` mode
``boreray_kve.common.sdc``         uncertainty, derates, drivers, loads, TAP and crossings
``boreray_kve.system.sdc``         system port budgets, sourced by ``func`` and ``mbist``
``boreray_kve.scan_idle.sdc``      scan ports held in the system modes
``boreray_kve.scan.sdc``           tester budgets, sourced by the scan modes
=================================  ==========================================================

The slice's files are kept beside them because the top is built and timed
with them, and a flat chip analysis reads them too: ``final.gds``,
``kve_slice.lef``, ``kve_slice_slow.lib``, ``kve_slice_typical.lib``,
``kve_slice_fast.lib``, ``final.v``, ``final_slow.spef``,
``final_typical.spef``, ``final_fast.spef`` and the slice's constraint files
of the same names.

Each Liberty file is written from the routed layout in a session of its own
corner, with the clock tree's latency in its arcs. It holds the arcs of every
mode and no input driver, load or budget, so the chip applies its own. The
ring inputs therefore have checks against ``clk`` as well as ``ring_clk``,
because the ring runs on ``clk`` in scan. In the system the two clocks are
asynchronous, and the chip's constraints must cut these arcs.

The netlists and parasitics are those of the level's last whole sign-off
run. Sign-off writes the netlist from the routed DEF and extracts the
parasitics from the same layout, so their names agree, and the target refuses
to copy them when that run was made on another layout. The kit has one set of
extraction rules, so the three SPEF files of a level are the same file. Each
corner differs in its libraries only.

The mode files source the shared files of their level, which are copied
beside them, and the sign-off installation's ``sdc.tcl``, which provides
``at_mean_arrival``. That file is not copied, and the manifest gives the sum
of the one the views were read with. At chip level the budgets can also be
given against the mean arrivals in the table above.

Reading the views
-----------------

``make handoff-read`` reads the views as chip integration would. For each
mode at SS and FF it loads the top's hand-off netlist, the slice's hand-off
Liberty in place of the slice's netlist, the SRAMs' Liberty, the top's
hand-off SPEF and the hand-off constraints of the mode, in a session of its
own. It reports setup and hold slack, unconstrained endpoints, the
``check_setup`` warnings and the drivers that have no parasitics, under
``build/handoff_read``, and compares the slack with sign-off and with the
flat timing of both netlists. It fails on a missing file, a view or netlist
that cannot be read, a stopped timer, a missing report section, negative
slack, an unconstrained endpoint, or a loaded net without parasitics. Its bad
case, a slice view cut off inside its clock pin, is rejected by
``make handoff-read-selftest``.

On the views of run 23 every mode passes:

=============  ======  ==================  ==================  ==================
mode           corner  hand-off views      sign-off            flat netlists
=============  ======  ==================  ==================  ==================
func, mbist    SS      +58.1 / +24.8 ps    +57.9 / +24.8 ps    +92.7 / +24.8 ps
func, mbist    FF      +268.4 / +8.5 ps    +268.7 / +8.5 ps    +286.1 / +6.2 ps
scan modes     SS      +301.7 / +24.8 ps   +347.9 / +24.8 ps   +278.7 / +24.8 ps
scan modes     FF      +643.7 / +8.5 ps    +668.2 / +8.5 ps    +631.2 / +6.2 ps
=============  ======  ==================  ==================  ==================

Each cell gives setup and then hold slack. No endpoint is unconstrained. The
31 unread inputs ``map_rsp_data[63:33]`` show among the endpoints and are
counted apart. ``check_setup`` warns in every mode of those and of the three
resets, which have no input delay because they are bounded by
``set_max_delay``. The 341 drivers without parasitics are the 31 unread
inputs and 310 full-adder outputs (``CON``) that drive nothing.

The paths and differences below were traced on the views of run 21, whose
table read +45.6 / +12.0 ps (views) against +46.0 / +12.0 ps (sign-off) in
``func``; run 23's differences follow the same pattern. In run 21 the worst
paths were those that sign-off names, or their neighbours:
``cmd_valid`` into
``u_parser.raw_key[11]`` for setup at SS, ``map_req_ready`` into the hazard
tracker at FF, ``scan_lockup_0`` to ``scan_out[0]`` in the scan modes, and
for hold the parser's ``entry_value_size[14]`` scan input, or
``ring_in_data[4]`` in the scan modes at SS. The differences come from the
port budgets and from the two timers:

* The port budgets take their reference register when the constraints are
  read. The reading takes it as sign-off does, among the top's registers
  with the slices as views, and reads the parasitics first. The flat run
  counts the slices' registers as well, reads its constraints before its
  parasitics and picks ``u_slice_0/u_pipe.s10_key[40]``. Its clock arrives
  21.7 ps before the reading's reference in ``func`` (500.4 against 522.1 ps,
  late, at SS) and 21.3 ps before it in the scan modes (426.9 against
  448.2 ps, early). Input paths gain that much setup slack and lose as much
  hold slack, which gives the flat run's +67.3 ps at SS in ``func`` and its
  +8.2 ps hold on ``ring_in_data[4]``. Outputs lose it, which gives the flat
  run's +302.5 ps on ``scan_out[0]``.
* At an output, sign-off's timer places the reference register's late
  arrival on the capture side (523.0 ps at SS) and the router's timer its
  early arrival (448.2 ps), less 4.7 ps of reconvergence pessimism. That is
  the 70.2 ps between +393.9 and +323.7 ps on ``scan_out[0]`` at SS. At FF
  the two timers' worst outputs lie on different chains, and the same rule
  (306.0 ps late against 264.8 ps early) gives the 32.3 ps. The reading is
  the more pessimistic of the two.
* At FF the router's timer reads the path from ``map_req_ready`` to
  ``u_hazard.state[11][2]`` 5.2 ps slower than sign-off (1065.8 against
  1060.6 ps), so that path becomes the worst at +260.9 ps. On sign-off's
  worst, ``u_hazard.state[19][2]``, the two agree within 0.4 ps.
* Paths inside the slices are not in the views. The slice's own sign-off
  covers them, and the flat run found none worse than the top's.

The reading also reports the worst paths through the slice pins. Against the
same paths read flat in ``func`` (run 21):

==========================  ==========  ==========  ==========  ==========
path                        SS views    SS flat     FF views    FF flat
==========================  ==========  ==========  ==========  ==========
setup into the slice        +344.2 ps   +324.9 ps   +742.6 ps   +733.0 ps
setup out of the slice      +210.5 ps   +215.5 ps   +375.5 ps   +376.6 ps
hold out of the slice       +71.3 ps    +70.3 ps    +32.1 ps    +30.6 ps
==========================  ==========  ==========  ==========  ==========

The slice's views are written from its clock alone, without input driver,
derates or budgets. Without the driver, the top's own cells drive the slice
pins, and hold out of the slice reads within 1.5 ps of flat timing. Without
the derates, the slice's clock and data paths behind its inputs are folded
into the views' setup checks, which the top's 5% derate does not reach, so
setup into the slice reads 19.3 ps better than flat at SS and 9.6 ps at FF.
These paths keep over 300 ps. The top's views are written in the same way,
so a chip that times the block by them should expect its inputs to read
optimistic by a like share of the top's own clock and data paths. That has
not been measured at chip level.

The top's Liberty also carries a ``minimum_period`` on ``clk`` that is above
the clock's period (1138.7 ps at SS in run 23, 1729.3 ps in run 21). The
views are written from the clocks alone, without the modes' case analysis,
so the figure comes from a path that no mode times at 900 MHz. Timed the
same way on run 23's hand-off netlist and parasitics, the router's timer
gives a minimum period of 1149.9 ps at SS, set by the half-cycle shift path
from the lockup latch ``scan_lockup_11`` (open while ``clk`` is low) to
``u_slice_3/scan_in[0]``, at -19.4 ps (1111 + 2 x 19.4 ps). That path moves
data only in the scan modes, at 100 MHz, and ``test_mode`` = 0 blocks it at
the chain muxes in the others. The reading times the block with the mode
constraints and passes. A chip flow that checks the attribute must ignore it
for this block or time it with the hand-off constraints.

The flat figures through the slice pins come from a session with the flat
timing check's loading script, since that check reports only the worst path
of each mode.
