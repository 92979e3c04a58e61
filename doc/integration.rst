boreray-kve integration notes
=============================

boreray-kve is delivered as one hard block, ``boreray_kve``, which contains
four placed copies of the hardened slice ``kve_slice``. Chip integration
places the top and connects it to the host-interface block on the west, the
mapping engine on the east, and the configuration ring, the chip TAP chain,
the scan controls, the clock and the resets on the south. The ports are
specified in *boreray-kve interface*, section Ports.

The layout is 229.878 x 411.48 um, with each slice sized at 56% utilization
(*boreray-kve specification*, section Floorplan); releases 1.0 and 1.1 were
236.898 x 411.48 um. The block uses M1 to M7 for
signals and M8 and M9 for its power mesh. Its abstract closes every layer
from M1 to M9 over the whole die, so chip routing must not cross it.

Pins and clock entry
--------------------

All signal pins sit on three edges. Positions are pin centres along the edge,
x from the west edge and y from the south edge.

===========================================  =====  ======  ================
pins                                         edge   layer   span (um)
===========================================  =====  ======  ================
``cmd_*``                                    west   M4, M6  y 190.9 to 216.3
``cpl_*``                                    west   M4, M6  y 214.4 to 230.8
``map_req_*``, ``map_rsp_*``                 east   M4, M6  y 170.8 to 190.8
``clk``                                      south  M5      x 113.87
``ring_clk``, ``ring_in_*``, ``ring_out_*``  south  M5      x 110.2 to 114.0
``tck``, ``tms``, ``tdi``, ``tdo``           south  M5      x 119.1 to 119.3
``rst_n``, ``ring_rst_n``, ``trst_n``        south  M5      x 111.6 to 119.4
``scan_*``, ``test_mode``                    south  M5      x 111.8 to 119.6
===========================================  =====  ======  ================

The west and east pins face the ends of the strip of top logic between the
slice pairs. The south pins lie in the 9.96 um channel between the two south
slices, which carries them to the strip, 0.25 um clear of both slices.
``clk`` enters there and runs up the channel to a buffer at the die centre,
from which the top's tree is built.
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
not timed, because ``rst_n`` and ``ring_rst_n`` release through a synchronizer
and ``trst_n`` rises only with TMS held high or ``tck`` stopped (section
Resets).

The mean arrivals and the spread of the port registers around them are those
of sign-off in run 37:

==============  ============  ==============================  ==============  ==============  =========
clock           modes         mean arrival SS / TT / FF (ps)  port registers  largest offset  limit
==============  ============  ==============================  ==============  ==============  =========
``clk``         system        571.5 / 417.9 / 329.9           793             17.3 ps (FF)    55.6 ps
``clk``         scan shift    571.9 / 417.9 / 329.8           864             74.5 ps (SS)    500 ps
``ring_clk``    system        265.1 / 192.3 / 150.6           55              1.2 ps (FF)     200 ps
``tck``         every mode    213.8 / 159.2 / 127.0           9 (11 in scan)  85.1 ps (SS)    1 ns
==============  ============  ==============================  ==============  ==============  =========

The widest offsets belong to the scan lockup latches that end the chains
(``scan_lockup_8`` at SS) and to the ``tdo`` flop, which is clocked on the falling
edge of ``tck``. The tree's latency is carried in the top's Liberty as the
clock-tree arcs of each clock pin (585.8 ps at SS on ``clk`` in the ``func``
view, late, for a sharp edge), so a chip that times the block by its views
gets it without these figures.

Resets
------

The block has three active-low resets, ``rst_n``, ``ring_rst_n`` and
``trst_n``. Each is asserted asynchronously. ``rst_n`` and ``ring_rst_n`` are
released inside the block through a synchronizer in their own domain, while
``trst_n`` acts directly on the TAP flops, so TMS must be held high (or
``tck`` stopped) while ``trst_n`` rises. All three must be asserted at
power-up. The minimum low time of each, and what each one alone does to work
in progress, are specified in *boreray-kve interface*, section Resets.
``trst_n`` must be driven, from the chip's TRST or from its power-on reset
where the chip has no TRST.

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
mapping engine, and chip integration must meet it. The 1 GHz grade keeps the
96 cycles, so there the engine must answer within 96 ns (section The 1 GHz
grade). A slower engine does not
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
``VERSION``         4      0x1      version in IDCODE bits 31:28
==================  =====  =======  ==============================================

The default ``JEDEC_ID`` is no valid manufacturer code, so the chip's code
must be given, either by building the top with it or by a metal revision of
the delivered block (section Identification code). ``IN_FLIGHT`` (34) is a parameter of the design and is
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

Identification code
-------------------

Each bit of the manufacturer code (``IDCODE`` bits 11:1) and of the version
(bits 31:28) comes from a programmable cell pair in the base layers, so that
a change of metal and vias alone sets the chip's code or a revision's
version. Bit N is ``u_tap.u_idcode.u_bit_N``: a tie-high cell ``u_high``
(``TIEHIx1``) and a tie-low cell ``u_low`` (``TIELOx1``) side by side, both
fixed. The 15 pairs stand in one row at y = 190.35 um, in the order of the
bits (1 to 11, then 28 to 31), 0.324 um a pair from x = 112.482 um, in the
top row of the test logic's box at the centre of the strip's south side.

Each bit has a net of its own, which one tie of its pair drives and only the
TAP's capture logic reads. Revision A is built with the defaults, so its
``IDCODE`` reads ``0x14B56001``. To set a bit, the readers of its net move to
the net of the other tie of the pair, and nothing else changes: no cell is
added, removed or moved.

Revision B carries version ``0x2``, and the identification part of its change
list is generated at B's build from two make variables against A's tie pairs,
``REV_B_MANUFACTURER`` (default ``0x000``) and ``REV_B_VERSION`` (default
``0x2``). A chip sets its code in B's masks by building B with its own value,
as in ``make rev-b REV_B_MANUFACTURER=0x2AA``, which also sets ``JEDEC_ID``
and the testbench's expected ``IDCODE`` in B's patched copy, so that
equivalence and simulation check the same code. A chip that set its code by a
metal revision of A must set it again at B's build, since B replaces every
metal and via mask. ``BLOCK_ID`` has no tie pairs and reads ``0x4B560002`` in
B whatever the variables say.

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

Spare cells and metal fixes
---------------------------

Both levels carry spare cells for functional fixes in metal alone: 30 groups
in each slice (480 cells, 1.85% of its cell area) and 56 at the top (896
cells, 1.65%). Each group is two scan flops (``SDFHx1``), two each of
``NAND2x1``, ``NOR2x1`` and ``INVx1``, one each of ``AND2x2``, ``OR2x2``,
``XOR2x2``, ``AOI21x1``, ``OAI21x1`` and ``BUFx2``, and its own tie-high and
tie-low cell. Instances are named ``spare_GROUP_KIND_INDEX`` (such as
``spare_20_inv_0``), and the group's tie nets ``spare_GROUP_high`` and
``spare_GROUP_low``. The groups cover the rows of the logic, so every
register lies within 16.2 um of one in the slice and 12.8 um at the top.
*boreray-kve specification*, section Spare cells, gives their rules.

Every spare gate input sits on its group's tie nets and every output is open,
so using a gate means moving its inputs from a tie net to the logic and its
output onto a net of its own. The spare flops are clocked from ``clk``, take
``scan_en`` and lie in the scan chains with D on the tie-low net. A flop put
to use keeps its place in the chain: its D moves to the logic, and the new
readers join its ``QN`` net, which also carries the chain to the next flop.

A fix is a change list applied by the metal revision stage (``make rev-b``)
to the top's final database (after hold repair and fill). The list names, a
line each, the new nets (``net NET``), the pins that leave a net (``leave PIN
NET``) and the pins that join one (``join PIN NET``); ``eco.mk`` gives the
format. Before it edits anything the stage checks that A's and the slice's
final DEF and GDS, as rebuilt, carry the SHA-256 sums of release 1.8
(``eco/rev_b/base.sha256``), and it stops otherwise, so that the revision
always fits A's base masks. It then checks every line, routes only the nets
that the list touches, and adds, removes, resizes or moves no cell. It writes
its database, DEF, netlist, parasitics and GDS under
``build/boreray_kve_rev_b``, so the released top's files stay as they are.
Changes to the RTL and bench that go with a fix are patches under
``eco/rev_b/``, applied to a copy that is synthesized as the reference for
equivalence and simulation, and the revision is signed off by
``signoff/boreray_kve_rev_b.toml``, whose ``[frozen]`` table holds the base
layers, the pins and the outline of the released top.

The spare flops are clocked from ``clk`` alone, so a fix that needs state
on ``ring_clk`` or ``tck`` cannot be made in metal. The ring repair of
release 1.7 needed one more ``ring_clk`` flop, so every top was laid out
again for it.

Revision B
----------

Revision B is a metal revision of revision A. Its base is release 1.8's A
(commit 2532220), the A laid out with the repaired ring node and with each
far input buffered at its pin. Its change list was written against the
netlist of release 1.7's A, which differs from 1.8's only by those buffers,
and names no net that they touch. Its function differs from A's in
two registers, which
*boreray-kve interface*, section Revisions, gives: ``ERROR.MALFORMED_ENTRY``
is set by framing errors alone, and ``BLOCK_ID`` reads ``0x4B560002``.
``IDCODE`` reads ``0x24B56001`` with the default manufacturer code. Ports,
pins, abstract, power grid and timing budgets are A's, and the slice is A's.

B is made of A's base masks with new masks for these layers, as the mask
comparison of the two GDS files lists them:

============  ==========================================
layers        change
============  ==========================================
M2 to M7      wires of the 16 nets that B routes again and
              of 19 nets beside them that the router moved
V1 to V6      their vias
every other   none: wells, active, poly, implants, M1,
              the cell boundary and the die area are A's
============  ==========================================

M1, M8 and M9 keep A's shapes. A chip that orders B's masks must take every
layer of that list from B's GDS, and every other layer from A's.

The manufacturer code goes into B's masks at B's build (section
Identification code): ``make rev-b REV_B_MANUFACTURER=CODE`` and then
``make mask-compare``, which lists the layers again for that build.

B's hand-off stands beside A's under ``build/handoff/boreray_kve_rev_b``,
with ``build/handoff/MANIFEST.rev_b``, which names revision B, its base and
the run. Its files keep A's names, since the cell is still ``boreray_kve``.
The stand-alone constraints of B can pick another reference register for a
port budget than A's (section Port budgets and skew at the ports), so a
budget can move by a few ps between the two revisions.

The 1 GHz grade
---------------

The 1 GHz grade (``boreray_kve_1ghz``, release 1.4) has revision B's function
and identification and the outline, pins, abstract and power grid of the
900 MHz grade, so a chip floorplan takes either grade unchanged. Its slice is
the released slice, the same GDS and views, so both grades share the slice's
masks. The top is laid out again at every layer and shares no mask with A or
B.

The grade changes three things for the chip:

* ``clk`` runs at up to 1 GHz in ``func`` and ``mbist``. ``ring_clk``,
  ``tck`` and the scan clock are as before.
* The command and completion budgets are 401 ps and the mapping budgets
  500 ps, their share of the period (section Port budgets and skew at the
  ports gives the 900 MHz values).
* The mapping engine must answer within 96 ns. This is a changed
  requirement: at 107 ns, which the 900 MHz grade allows, the tracker fills
  at the target rate and the workload takes 4.03 cycles a command in place
  of 4.00, about 248 million commands a second in place of 250 million.

A chip that must tell the grades apart sets its own ``IDCODE`` version at the
grade's build, ``make grade GRADE_VERSION=CODE``, and its manufacturer code
with ``GRADE_MANUFACTURER``. With the defaults the grade reads as revision B.

The grade's hand-off stands under ``build/handoff_1ghz``, with a manifest
that names the grade, its function, the commit and the run, and the same
files and names as A's (section Hand-off views); the top's folder is
``boreray_kve_1ghz``. Its system-mode views have a minimum period of at most
1.000 ns (889.9 ps at SS in run 37), and its abstracts are byte for byte
those of release 1.3. The grade's timing at its ports differs from A's, so a
chip reads the grade's own views and constraints.

The row derivative
------------------

The row derivative (``boreray_kve_row``, release 1.5, laid out again in
release 1.6) is the 900 MHz block in a wide, low outline. It has revision B's function and identification and A's
ports, clocks, port budgets, resets, modes and power envelope, so the rules
of the sections above hold for it. Its outline, pins and bumps are given
below, and its measured figures are those of its own sign-off run. Its slice
is the released slice, the same GDS and views, so it shares the slice's
masks with A, B and the 1 GHz grade. The top is laid out again at every
layer and shares no mask with them.

A chip takes the outline that its floorplan has room for:

=====================  ======================  =========================
top                    outline (um)            slices
=====================  ======================  =========================
A, B, 1 GHz grade      229.878 x 411.480       two by two
row derivative         469.692 x 230.580       one row along the north
=====================  ======================  =========================

The derivative takes a wide, low slot of at most 470 x 255 um beside the
host interface, with the host-interface block at its west end and the
mapping engine at its east end, so each meets its pins at an end of the
strip of top logic along the south edge. The
abstract closes every layer from M1 to M9 over the whole die, as A's does.

Positions in the pin map are pin centres along the edge, x from the west
edge and y from the south edge. The west and east pins lie within the strip's
59.94 um, the west pins above the list-context SRAM at the south-west corner,
and the south pins within 30 um of the die's centre line at x 234.846 um.

===========================================  =====  ======  ==================
pins                                         edge   layer   span (um)
===========================================  =====  ======  ==================
``cmd_*``                                    west   M4, M6  y 25.64 to 38.51
``cpl_*``                                    west   M4, M6  y 36.59 to 49.74
``map_req_*``, ``map_rsp_*``                 east   M4, M6  y 0.78 to 59.79
``clk``                                      south  M5      x 234.35
``ring_clk``, ``ring_in_*``, ``ring_out_*``  south  M5      x 246.16 to 264.68
``tck``, ``tms``, ``tdi``, ``tdo``           south  M5      x 261.32 to 262.96
``rst_n``, ``ring_rst_n``, ``trst_n``        south  M5      x 257.20 to 262.09
``scan_*``, ``test_mode``                    south  M5      x 204.88 to 264.59
===========================================  =====  ======  ==================

``clk`` enters 0.5 um west of the centre line, and the tree is rooted at the
pin, so the chip should bring the clock to it with a short, well-driven wire,
as for A. The slices stand along the north edge, each with its bottom edge on
the strip:

=============  ========  ========  ====================
instance       x (um)    y (um)    orientation
=============  ========  ========  ====================
``u_slice_0``  0.000     59.940    ``R0`` (DEF ``N``)
``u_slice_1``  119.904   59.940    ``R0`` (DEF ``N``)
``u_slice_2``  239.808   59.940    ``MY`` (DEF ``FN``)
``u_slice_3``  359.712   59.940    ``MY`` (DEF ``FN``)
=============  ========  ========  ====================

The channels between them are 9.960 um wide and carry no rows. The top has
60 spare groups (960 cells, 1.51% of its cell area), and every register lies
within 25 um of one. The identification tie pairs (section Identification
code) stand in one row at y = 19.71 um, in the order of the bits, 0.324 um a
pair from x = 232.416 um, in the top row of the test logic's box at the
centre of the south edge. A chip sets its code at the derivative's build, ``make row
ROW_MANUFACTURER=CODE``, and its version with ``ROW_VERSION``. With the
defaults the derivative reads as revision B.

The derivative's bumps follow the rule of section Power, on its own die. A
bump stands only where its whole 16 um pad lies on the die:

=====  =====================================  ===========================  =====
net    x (um)                                 y (um)                       bumps
=====  =====================================  ===========================  =====
VDD    37.5 to 437.5, every 50                37.5 to 187.5, every 50      36
VSS    12.5 to 412.5, every 50                12.5 to 212.5, every 50      45
=====  =====================================  ===========================  =====

A chip that planned for release 1.5's outline, 469.692 x 240.840 um, gets a
die 10.26 um lower in the same slot, with the same width, pin sides and
bumps: every bump centre of the table below lies on both dies. The slices'
bottom edge moves from y 70.20 to 59.94 um, and every feature along the
north edge moves with it. The host pins now start at y 25.64 um, clear of
the list-context SRAM (21.26 um in release 1.5), and the mapping pins end at
y 59.79 um (70.09 um). The south pins keep their span within 30 um of the
centre line, but their order along it changed, and ``clk`` stays at
x 234.35 um. The function, the ports, the modes, the budgets and the slice
are unchanged. The top's views, constraints and abstract are new, so the
chip reads the hand-off again.

The derivative's hand-off stands under ``build/handoff_row``, with a manifest
that names ``boreray_kve_row``, revision B's function, the commit and the
run. The top's folder is ``boreray_kve_row`` and holds the same files and
names as A's (section Hand-off views), since the cell is still
``boreray_kve``. The slice's folder holds A's hand-off of the slice, byte for
byte. The derivative's timing at its ports differs from A's, so a chip reads
the derivative's own views and constraints. In run 37 the hand-off held 52
files under commit 22b6b92, its abstract is 469.692 x 230.580 um with the
1,530 pin shapes of the final DEF, and its system-mode views have a minimum
period of 993.2 ps at SS on ``clk`` (969.9 ps in release 1.5).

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
by the chip on top of it. Each level's drop is measured at workload, BIST
and scan-shift power, and at 1.25 times the highest of the three on each rail
run 37 measured 0.368% (VDD) and 0.394% (VSS) in the slice and 1.633% and
1.235% at the top, 2.001% and 1.629% together. BIST sets the top's figures
and the workload the slice's.

Both levels gate their register and SRAM clocks from release 1.1, so the
block's power follows its traffic more than before. Sign-off's power check
gives, with each slice at its own run's power:

==========  =========  =========  ==========  ===========  =============  ==========
mode        release    total      macros      clock tree   sequential     other
==========  =========  =========  ==========  ===========  =============  ==========
workload    1.0.1      152.0 mW   133.4 mW    5.0 mW       11.3 mW        2.3 mW
workload    1.1        75.8 mW    65.8 mW     3.2 mW       4.3 mW         2.5 mW
BIST        1.1        115.7 mW   107.7 mW    3.1 mW       3.8 mW         1.2 mW
scan shift  1.1        55.6 mW    52.7 mW     1.3 mW       1.3 mW         0.2 mW
workload    1.2        76.8 mW    66.1 mW     3.8 mW       4.5 mW         2.4 mW
BIST        1.2        116.8 mW   108.0 mW    3.6 mW       3.9 mW         1.3 mW
scan shift  1.2        55.8 mW    53.1 mW     1.3 mW       1.4 mW         0.1 mW
workload    1.7        77.2 mW    66.1 mW     4.1 mW       4.6 mW         2.4 mW
BIST        1.7        117.1 mW   108.0 mW    3.9 mW       4.0 mW         1.2 mW
scan shift  1.7        56.2 mW    53.1 mW     1.7 mW       1.4 mW         0.1 mW
workload    1.8        77.3 mW    66.1 mW     4.1 mW       4.6 mW         2.4 mW
BIST        1.8        117.1 mW   108.0 mW    3.9 mW       4.0 mW         1.3 mW
scan shift  1.8        56.2 mW    53.1 mW     1.7 mW       1.4 mW         0.1 mW
==========  =========  =========  ==========  ===========  =============  ==========

The macro column holds the slices' power and the SRAMs of the top. The
SRAM figures are the specification's analysis values (1.6 mW for each of the
20 ``fakeram_256x128``, 2.0 mW for ``fakeram7_64x256`` and 0.8 mW for
``fakeram7_128x64``) and what the typical-only views charge on the clock
edges that each SRAM's gate lets through, so they are estimates. BIST, which
opens every SRAM gate in every cycle, now draws half as much again as the
workload, and the chip's supply should be sized for it. A workload that
reads and writes the SRAMs more often than the bench's workload draws more
than 77.3 mW, up to about BIST's figure when every SRAM is accessed in every
cycle.

Hand-off views
--------------

``make handoff`` collects the views of both levels under
``build/handoff/boreray_kve`` and ``build/handoff/kve_slice`` and writes
``build/handoff/MANIFEST``. The manifest lists every file with its SHA-256,
its size and the file it was made from, and names the checkout's commit, the
run, the sign-off verdict of each level and the tools. ``SHA256SUMS`` beside
it is read by ``sha256sum -c``. The run is named on the command line, as in
``make handoff HANDOFF_RUN='run 37'``.

The files below come from the layout and sign-off of run 37, the release 1.8
run, with ``MANIFEST`` naming commit 22b6b92 (dirty by the four pictures that
the build draws). The top's files are new, since each far input of A is now
buffered at its pin. The slice's layout is that of run 31 byte for byte, its
GDS and DEF carrying the same SHA-256 sums. The figures in the sections
below are those of run 37 unless a sentence names another run. There are 51 files: 12 views, 12 constraint files, the LEF,
GDS, netlist and three SPEF files of the top, and the slice's three views,
12 constraint files, LEF, GDS, netlist and three SPEF files.

Chip integration needs only the top's files:

=================================  ==========================================================
file                               use
=================================  ==========================================================
``final.gds``                      layout with the slice's layout inside, SRAMs as empty cells
``boreray_kve.lef``                abstract for placement, with power pins on M7 to M9
``boreray_kve_MODE_slow.lib``      timing view of a mode at SS (0.63 V, 100 C)
``boreray_kve_MODE_typical.lib``   timing view of a mode at TT
``boreray_kve_MODE_fast.lib``      timing view of a mode at FF
``final.v``                        netlist without fill and tap cells, slices as instances
``final_slow.spef``                parasitics of the top for the SS corner
``final_typical.spef``             parasitics of the top for the TT corner
``final_fast.spef``                parasitics of the top for the FF corner
``boreray_kve.MODE.slow.sdc``      constraints of a mode at SS, standing alone
``boreray_kve.MODE.typical.sdc``   constraints of a mode at TT, standing alone
``boreray_kve.MODE.fast.sdc``      constraints of a mode at FF, standing alone
=================================  ==========================================================

The slice's files are kept beside them because the top is built and timed
with them, and a flat chip analysis reads them too: ``final.gds``,
``kve_slice.lef``, ``kve_slice_slow.lib``, ``kve_slice_typical.lib``,
``kve_slice_fast.lib``, ``final.v``, ``final_slow.spef``,
``final_typical.spef``, ``final_fast.spef`` and the slice's constraints,
``kve_slice.MODE.CORNER.sdc``.

The top has a timing view for each mode (``MODE`` is ``func``, ``mbist``,
``scan_shift`` or ``scan_capture``) and corner, 12 in all. The chip times the
block in each of its own modes by the view and the constraints of that mode
and corner:

=================================  =================================  ======================================
chip mode                          view                               constraints
=================================  =================================  ======================================
system, test controls low          ``boreray_kve_func_CORNER.lib``    ``boreray_kve.func.CORNER.sdc``
BIST run through the TAP           ``boreray_kve_mbist_CORNER.lib``   ``boreray_kve.mbist.CORNER.sdc``
scan shift at the tester           ``boreray_kve_scan_shift_...``     ``boreray_kve.scan_shift.CORNER.sdc``
scan capture at the tester         ``boreray_kve_scan_capture_...``   ``boreray_kve.scan_capture.CORNER.sdc``
=================================  =================================  ======================================

Each view is written from the routed layout in a session of its own mode and
corner, with the mode's clocks and case analysis and the clock tree's latency
in its arcs. It holds no input driver, load or budget, so the chip applies
its own. In the system modes the scan inputs, ``scan_en`` and ``test_mode``
are held, so those views carry no arc on the scan pins and no check that the
scan modes alone use, and the ring inputs are checked against ``ring_clk``
only. The scan modes' views are timed at 100 MHz, with the ring on ``clk``.
``make handoff-modes`` checks that no view carries a ``minimum_period`` above
its clock's period and that the system modes' views have no arc on a scan
pin. In run 37 the top's highest on ``clk`` is 1,020.0 ps at SS in the system
modes, against the 1,111 ps period, and the slice's is 887.7 ps.

Every view is timed on its level's sign-off parasitics, the SPEF files of
the hand-off, which flat timing and the chip read as well. The views are
written twice in each session, once plain and once with the level's derates
(``LEVEL.derates.sdc``), and ``scripts/view_merge.py`` takes the delay arcs
from the first and the checks (setup, hold, recovery, removal, pulse width
and minimum period) from the second. A chip applies its own derates to a
view's delay arcs as to any cell, but not to its checks, which fold in the
block's clock and data paths behind each input. The views take no margin.
Until release 1.0.1 they were timed on the router's own extraction, which
finds more capacitance on the same wires than sign-off, and carried a 5 ps
hold margin and, at the top, a 10 ps setup margin for the difference
(run 27).

The slice keeps one view for each corner, which serves every mode of the
top. Its minimum period is below the clock's at every corner, and its scan
pins are held by the top's case analysis in the system modes. The top itself
is laid out and signed off against the slice's earlier views under
``build/``, which come before the slice's sign-off and are timed on the
router's extraction with a 5 ps hold margin. The hand-off holds the views
timed on the SPEF.

Clock gates in the views
~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 both levels gate their register and SRAM clocks
(*boreray-kve specification*, section Clock gating). The gates sit inside
the levels, so a view shows them only through its arcs:

* The clock latency that each view holds runs through the gates. The top's
  tree meets the slice's mean register latency, which the gates moved (see
  Clocks), and the chip should use the latencies below, not release 1.0.1's.
* An input that feeds a gate's enable is checked against the gate's clock,
  which comes a gate and its subtree ahead of the registers, so such an
  input has a setup check up to that much earlier than one into a register.
  The views carry it as an ordinary setup check at the pin.
* ``scan_en`` reaches the gates' test enables as well as the scan flops,
  and the slice's view has setup and hold checks on it. The top holds it low
  in the system modes and high in scan shift, so those views carry no arc
  on it. In scan capture it is free within its tester budget, and the top's
  capture views carry its checks at the port.
* OpenSTA, and the plain ``openroad`` timer with it, takes no rising edge
  through an integrated clock gate whose test enable is held at 1. A flat
  analysis of the block's netlists in scan shift with ``scan_en`` held high
  by case analysis therefore leaves every gated register without a clock.
  Sign-off and the router's timer, which wrote the views, do clock them. The
  hand-off constraints name the reference registers that sign-off picked,
  which the plain timer would pick otherwise in scan shift.

The netlists and parasitics are those of the level's last whole sign-off
run. Sign-off writes the netlist from the routed DEF and extracts the
parasitics from the same layout, so their names agree, and the target refuses
to copy them when that run was made on another layout. The kit has one set of
extraction rules, so the three SPEF files of a level are the same file. Each
corner differs in its libraries only.

Each constraint file holds one mode at one corner and stands alone. It
sources nothing and names no other file, so it reads the same on a machine
without the sign-off installation. ``scripts/handoff_sdc.tcl`` writes it in
an ``openroad`` session that loads the level's hand-off netlist, parasitics
and Liberty at that corner, and reads the mode's constraints from
``constraints/`` as sign-off reads them, one corner a session and with the
installation's ``at_mean_arrival``. The files that the mode sources are
inlined with their comments, and every port budget is written out with the
clock and the reference register that ``at_mean_arrival`` returned. The
clocks are propagated at the point where that call propagates them. The first
lines of each file name the generator, the constraint files, the netlist, the
parasitics and the Liberty.

``at_mean_arrival`` leaves the registers of block macros (the SRAMs and, at
the top, the slices) out of the mean, and it finds them in the database, so
the session also reads the kit's abstracts and the slice's. Without them the
six macros count as registers, and in release 1.0.1 the mean at SS in
``func`` fell by 0.1 ps and another register was picked.

The mean arrival moves with the corner, and so does the register nearest it,
so every corner has its own file. Sign-off picked these at the top in run 37:

============  ======  ==========  ===============================================================
clock         modes   corner      reference register
============  ======  ==========  ===============================================================
``clk``       system  SS          ``u_hazard.depend[33][23]``
``clk``       system  TT          ``u_dispatch.g_buffer[3].u_buffer.u_beat_fifo.entries[0][21]``
``clk``       system  FF          ``u_hazard.depend[22][28]``
``clk``       scan    SS          ``u_hazard.signature[20][5]``
``clk``       scan    TT          ``u_dispatch.req_location[34]``
``clk``       scan    FF          ``u_dispatch.g_buffer[2].u_buffer.u_key_fifo.entries[0][3]``
``ring_clk``  system  SS          ``u_ring.u_node.write_data[15]``
``ring_clk``  system  TT          ``u_ring.u_node.mirror[22]``
``ring_clk``  system  FF          ``u_ring.u_node.write_staging[5]``
``tck``       every   SS          ``u_tap.data_shift[9]``
``tck``       every   TT, FF      ``u_tap.data_shift[8]``
============  ======  ==========  ===============================================================

The slice's budgets count from ``u_response.u_scan_fifo.entries[3][72]``,
``in_request[12]`` and ``u_response.u_scan_fifo.entries[2][350]`` at SS, TT
and FF, in every mode.

``make handoff`` reads every file back alone in the plain timer, writes out
what the timer then holds and compares it, line by line and in any order, with
what sign-off's own reading held in that mode and corner. A difference fails
the target. All 24 files of run 37 hold exactly sign-off's constraints. The
bad case of ``make handoff-sdc-selftest``, the slice's ``func`` constraints
with every budget counted from the clock's edge, differed in 1436 lines in
run 24 and was rejected. At chip level the budgets can also be given against
the mean arrivals in the table above.

Reading the views
-----------------

``make handoff-read`` reads the views as chip integration would. For each mode
at SS and FF it loads the top's hand-off netlist, the slice's hand-off Liberty
in place of the slice's netlist, the SRAMs' Liberty, the top's hand-off SPEF
and the hand-off constraints of the mode at that corner, in a session of its
own. It reports setup and hold slack, unconstrained endpoints, the
``check_setup`` warnings and the drivers that have no parasitics, under
``build/handoff_read``, and compares the slack with sign-off and with the flat
timing of both netlists. It fails on a missing file, a view, netlist or
constraint file that cannot be read, a stopped timer, a missing report
section, negative slack, an unconstrained endpoint, or a loaded net without
parasitics.

It also fails when a hand-off file names a file outside the hand-off.
``scripts/handoff_paths.py`` reads every file under both levels' folders:

* in the constraints, every line for a command that reads a file
  (``source``, ``include``, ``load``, ``open``, ``exec`` or any ``read_``
  command), an absolute or home path, the environment and a parent folder
* in the Liberty, LEF and netlist files, every line for an absolute or home
  path, and for an include (Liberty's ``include_file`` or Verilog's)
* in the SPEF files, the header up to the name map or the first net, for an
  absolute path
* in the GDS files, every string of six or more printable characters, for an
  absolute path

A file of any other kind fails, since nothing checks it. ``MANIFEST`` names
the build folder and is not read. The bad cases of
``make handoff-read-selftest`` are a slice view cut off inside its clock pin
and a mode's constraints that source the sign-off installation's
``sdc.tcl``, and both are rejected.

On the views of run 37 every mode passes the reading:

=============  ======  ==================  ==================  ==================
mode           corner  hand-off views      sign-off            flat netlists
=============  ======  ==================  ==================  ==================
func, mbist    SS      +34.0 / +25.1 ps    +40.2 / +25.1 ps    +34.0 / +25.1 ps
func, mbist    FF      +257.8 / +9.6 ps    +261.1 / +9.6 ps    +257.8 / +9.6 ps
scan modes     SS      +330.8 / +25.1 ps   +392.9 / +25.1 ps   +330.8 / +25.1 ps
scan modes     FF      +650.0 / +9.6 ps    +682.3 / +9.6 ps    +650.0 / +9.6 ps
=============  ======  ==================  ==================  ==================

Each cell gives setup and then hold slack, read on the stand-alone
constraints. On run 23's hand-off, the copies that sourced ``sdc.tcl`` let
the router's timer pick reference registers of its own, whose clock arrived
within 1.1 ps of sign-off's, and setup read +58.1 ps against +57.7 ps with
the stand-alone files in ``func`` at SS. Hold did not move. No endpoint is unconstrained. The 31 unread inputs
``map_rsp_data[63:33]`` show among the endpoints and are counted apart.
``check_setup`` warns in every mode of those and of the three resets, which
have no input delay because they are bounded by ``set_max_delay``, and in the
scan modes of ``ring_clk`` too, which is no clock there. The 1,031 drivers
without parasitics drive nothing: the 31 unread inputs, 313 full-adder
outputs (``CON``), the 672 outputs of the spare gates and the 15 unused ties
of the identification pairs.

In run 37 the views, sign-off and the flat run name the same worst paths:
``map_req_ready`` through its pin buffer into ``u_hazard.state[12][2]`` for
setup at SS and at FF in ``func`` and ``mbist`` (next at SS, ``cmd_last``
into ``u_parser.lists_open[5]`` at +45.7 ps in sign-off), ``scan_lockup_2`` to ``scan_out[2]`` in the scan modes, and for
hold the scan input of ``u_hazard.signature[9][18]`` from
``u_hazard.signature[6][0]`` at SS and that of
``u_dispatch.g_buffer[0].u_buffer.u_key_fifo.entries[1][66]`` from
``entries[2][67]`` of the same FIFO at FF. Hold reads the same in all three.
The differences come from the two timers:

* At an output, sign-off's timer places the reference register's late
  arrival on the capture side (617.5 ps at SS in the scan modes) and the
  router's timer its early arrival (526.2 ps), less 29.6 ps of
  reconvergence pessimism. That accounts for the 61.5 ps between +392.9 and
  +331.4 ps on ``scan_out[2]`` at SS in scan shift, within the 0.2 ps by
  which the two timers read the data path apart. At FF the same rule
  (354.4 ps late against 305.2 ps early, less 17.0 ps) gives the 32.3 ps.
  The reading is the more pessimistic of the two.
* On the ``map_req_ready`` path the router's timer reads the data slower
  than sign-off, nearly all of it in one ``OA332x1`` gate: that gate read
  3.2 ps slower at FF and 6.3 ps slower at SS on release 1.7's layout, whose
  wires there the input buffer leaves as they were, which gives the 3.3 ps
  and 6.2 ps between the two columns in ``func``. On ``cmd_last`` the two
  timers agree within 0.2 ps.
* The flat run counts its budgets from sign-off's reference registers, as
  the reading does, so its slack is the reading's in every mode.
* Paths inside the slices are not in the views. The slice's own sign-off
  covers them. The flat run's worst of them is a hold of +9.9 ps at FF, from
  ``u_pipe.s8_key[96]`` into the scan input of ``u_pipe.s8_key[98]`` in
  ``u_slice_1`` and ``u_slice_2``, which the slice's sign-off reads at
  +10.0 ps, and none is worse than the top's.

Views against flat timing
-------------------------

``make views-compare``, which ``make handoff-read`` runs, times each mode at SS
and FF two ways and compares them path class by path class. At the slice pins
it reads the top's hand-off netlist with the slice's views against the top
and slice netlists read flat with their parasitics, both with the hand-off
constraints and the same reference registers. At the top's ports it reads the
top's view of the mode as one cell of a chip against the top read flat, with
every port budget given against the clock port itself. A class reads kinder
from the views when its worst slack there is higher than flat. The target
fails where a class reads more than 2 ps kinder, and on a missing file, an
unread line or a stopped timer. Its bad case, the slice's slow view with every
setup table 10 ps lower, is rejected by ``make views-compare-selftest``.

Two kinds of path are shown and not judged. Paths across clocks and from the
resets are bounded by ``set_max_delay -ignore_clock_latency``, and a view's
check holds the clock latency inside the level, which that bound leaves out
flat, so they read kinder from the views by about that latency (up to
530.2 ps at SS on ``ring_rst_n`` in run 37). These are synchronized crossings and
resets, whose bound is one period. Single pins are shown by the worst one
of each class, and can read kinder than their own flat path while the class
does not.

The slice has no path from an input to an output, so the classes through
the slice are empty. With the views of run 23, written without derates, the
classes read kinder than flat by (views minus flat, ps, ``func``):

==========================  ========  ========
class                       SS        FF
==========================  ========  ========
setup into the slice        +17.6     +8.8
hold into the slice         +14.4     +8.0
hold out of the slice       +2.2      +1.4
top input setup             +36.8     +19.2
top input hold              +35.1     +22.2
top output setup            -9.4      +2.5
==========================  ========  ========

On the views of run 37 every class of A is within 2 ps of flat timing in
every mode and corner, and so are B's, the 1 GHz grade's and the
derivative's (section Hand-off files below gives each reading). A's classes
read kinder than flat by (views minus flat, ps):

==========================  ========  ========
class                       SS        FF
==========================  ========  ========
setup into the slice        +0.2      +0.2
hold into the slice         -0.4      -0.3
setup out of the slice      -1.1      -0.5
hold out of the slice       +0.1      -0.2
top input setup             +0.3      +0.3
top input hold              -0.1      -0.2
top output setup            -1.0      -0.4
top output hold             -0.0      +0.0
==========================  ========  ========

Each figure is the highest of the four modes. No single input of A reads
hold more than 0.0 ps kinder than its own flat path, and no slice pin more
than 1.5 ps (``u_slice_3/rsp_key[90]``, hold out of the slice at SS).

A Liberty view gives an input pin its whole net as one capacitance and
times its checks from the first cell on, so the constraints' driver is
slower into that lumped load than into the extracted wire, and the wire's
own delay to the first cell is missing: an input whose first cell lies far
inside the edge reads kinder for hold and harsher for setup from the views.
Every input of every top therefore reaches each of its loads within 20 um
of its pin (``make input-reach``). On release 1.7's A, whose repair had left
``map_rsp_data[10]`` 86 um from its first cell, that input read 3.5 ps
kinder at SS and 3.9 ps at FF; single inputs 44 to 47 um from their first
cell read 1.1 to 2.7 ps kinder (run 37 record).
