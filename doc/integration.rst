boreray-kve integration notes
=============================

boreray-kve is delivered as one hard block, ``boreray_kve``, which contains
four placed copies of the hardened slice ``kve_slice``. Chip integration
places the top and connects it to the host-interface block on the west, the
mapping engine on the east, and the configuration ring, the chip TAP chain,
the scan controls, the clock and the reset on the south. The ports are
specified in *boreray-kve interface*, section Ports, and their sides and
external delays in *boreray-kve specification*, section Ports and budgets.

The layout is 236.90 x 411.48 um, and the outline is frozen
(*boreray-kve specification*, section Floorplan). The block uses M1 to M7 for
signals and M8 and M9 for its power mesh, so chip routing must not cross it.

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
core and ring flop is reset synchronously. ``tck`` may be stopped. The clock
pin sits on the south edge at the channel between the south slices, and the
insertion delay of the top's tree is part of its timing view.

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
that follows it, and during a BIST run.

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

Hand-off views
--------------

``make handoff`` collects the views of both levels under
``build/handoff/boreray_kve`` and ``build/handoff/kve_slice``. Chip
integration needs only the top's. The slice's are kept beside them because the
top is built and timed with them.

=========  ============================  =============
view       file                          level
=========  ============================  =============
GDS        ``final.gds``                 top and slice
LEF        ``boreray_kve.lef``           top
LEF        ``kve_slice.lef``             slice
Liberty    ``boreray_kve_CORNER.lib``    top
Liberty    ``kve_slice_CORNER.lib``      slice
netlist    ``final.v``                   top and slice
SPEF       ``final_CORNER.spef``         top and slice
SDC        ``LEVEL.MODE.sdc``            top and slice
=========  ============================  =============

``CORNER`` is ``slow``, ``typical`` or ``fast``, and ``MODE`` is ``func``,
``mbist``, ``scan_shift`` or ``scan_capture``.

Each Liberty file is written from the routed layout at one corner, with the
clock tree's latency in its arcs. It holds the arcs of every mode and no input
driver, load or budget. The ring ports therefore have arcs to ``clk`` as well
as to ``ring_clk``, because the ring runs on ``clk`` in scan. In the system the
two clocks are asynchronous and the chip's constraints must cut these arcs.

The SPEF files are the parasitics that sign-off extracted from the same
layout. The target refuses to copy them when the last whole sign-off run of
the level was made on another layout. The mode files source the shared
constraint files of their level, which are copied beside them, and the
sign-off command's ``sdc.tcl`` for the port budgets, which count from the
mean clock arrival at the registers.

Power
-----

The block draws from bumps on a 50 um pitch across its area, VDD and VSS in a
checkerboard, and carries its own mesh on M8 and M9. Its static IR drop, from
bump to cell, is held within 3% per rail at 1.25 times the highest of workload,
scan-shift and BIST power. The package and bump supply are outside that
budget.

Analysis uses these macro powers:

=====================  ========  =====  ==========
macro                  power     count  total
=====================  ========  =====  ==========
``fakeram_256x128``    1.6 mW    20     32.0 mW
``fakeram7_64x256``    2.0 mW    1      2.0 mW
``fakeram7_128x64``    0.8 mW    1      0.8 mW
=====================  ========  =====  ==========

The macros take 34.8 mW in all. These figures rest on typical-only SRAM views
and are estimates. Cell power at workload, scan shift and BIST has not been
measured yet. It will come from the activity of the workload run and from the
sign-off power analysis of each mode.
