Runs 15 to 17: the ECO stage, the slice again, the top's whole run and its fixes
================================================================================

Run 15
------

The routed top of run 13b missed hold by 1.3 ps at one ring input in both
scan modes at FF. Sign-off clocked the ring's registers 333.2 ps after the
clock edge there and the core register that the port budget counts from at
270.5 ps; the router read 293.7 and 254.6 ps, because its extraction gives
the 200 um clock wire from the die centre down to the ring node about 20 ps
less delay. The router therefore saw +19.5 ps where sign-off saw -1.3 ps.

A scripted ECO stage now follows detailed routing at the top
(``flow/top/eco.tcl``, ``make eco-top``). It reads the routed database at the
fast corner with the scan-shift constraints, times every register that a
ring input reaches, and puts BUFx2 cells ahead of each one under 40 ps of
hold slack, one per 12 ps missing. Only the new cells move, and the touched
nets are routed again. On the layout of run 13b it added two buffers at
``u_ring.u_node.input_data[1]`` (+19.5 to +47.3 ps as the router reads it),
and the router ended with no violation. The timing and electrical groups
then read hold at +10.5 ps at FF in every mode, and setup at +106.2 ps.

The GDS writers no longer stamp the time, so a rebuild from the same
database gives the same file. The slice's layout rebuilt from the current
commit has the same DEF as run 10, and its whole sign-off run passed again::

    PASS  gatesim      24 of 24 items passed, 664 s
    PASS  ir           2 of 2 items passed, 668 s
    SIGNOFF PASS kve_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with the figures of run 14 (setup +210.0 ps at SS, hold +11.2 ps at FF).

Two changes came between run 15 and run 16. ``scan_out`` is held low while
``test_mode`` is 0, in the RTL, so the func and mbist modes no longer need a
false path to it; the bench checks that at every clock edge. On the netlist
of run 15's layout the bench fails that check from the first cycle (40
errors in the first 40 cycles of the workload run), and the RTL bench passes
its 12 runs. The flat timing check gained an item for the slices' own cut of
``scan_out`` (see below).

Run 16
------

The whole sign-off of the top on the layout of commit da40eee (with the
``scan_out`` gate and the ECO stage, which this time added no buffer) took
33 minutes::

    FAIL  crossings    13 of 14 items passed, 308 s
            fail other/scan_lockup_*: scan_lockup_*, scan_out*: matches no crossing ...
    FAIL  electrical   24 of 25 items passed, 621 s
            fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
    PASS  slack        84 of 84 items passed, 627 s
    PASS  gatesim      24 of 24 items passed, 1240 s
    FAIL  drc          3 of 4 items passed, 1844 s
            fail pending/*: nothing fails under the pending row boreray_kve:drc: remove the row
    PASS  mutants      2 of 2 items passed, 1945 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail kve_slice: build/signoff/kve_slice/report.json says PASS, but changed since: rtl/kve_completion.sv
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL boreray_kve (not signed off): 25 passed; failed: crossings, drc, electrical, levels; open: record

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
   * - setup at SS, every mode
     - +76.7 ps (func, mbist), +457.2 ps (scan modes at 10 ns)
   * - hold at FF
     - +9.5 ps
   * - drop VDD / VSS
     - 1.56% / 1.48% (at most 2.0%)
   * - power at the workload
     - 152.5 mW
   * - DRC
     - no marker beyond a stock block's classes on 202 of 1,008 windows
   * - coverage, mutants
     - 98.7% / 98.2%; 26 of 30, 18 of 20 in control
   * - gate-level runs
     - 24 of 24 (every bench run, the BIST and TAP runs among them, on the
       synthesized and the final netlists)

Each failure had one cause:

* crossings: the listed crossing from the ring-clocked lockup latches to
  ``scan_out`` in func and mbist no longer exists, since the gate holds
  ``scan_out`` constant there. The entry went.
* electrical: the placement's port buffering leaves out outputs that case
  analysis holds constant, and the functional constraints hold ``scan_out``
  low through ``test_mode``. The placement stage now buffers every output
  that still meets logic after it (16 at the top, none at the slice).
* drc: the two rules seen on part of the windows of run 13 did not come
  back; the open row went.
* levels: the next RTL change (below) came while the run was going.

The own checks on run 16's layout: scan shift passed in all three
``SCAN_CFG`` settings (16 chains of 2,135 to 2,137 flops), skew across both
levels 41.4 ps at SS and 33.4 ps at FF in every mode, now that the check
counts only the registers that clk reaches in each mode (the ring's
registers run on ``ring_clk`` in func and mbist). The four-state reset check
failed on the netlist: ``cpl_last`` was unknown in 398 samples after reset,
while ``cpl_valid`` was low. The register took the next beat's last flag on
every load; it now takes it only with a beat (commit 5dd5403). The
synthesized top before that change fails the check the same way, and after
it passes.

The new flat timing item first counted every endpoint behind a slice's
``scan_out``, and failed on all 16 pins in func and mbist, on this layout
and on run 15's. Those paths end at the SI pins of the top segments' first
flops, which scan_en = 0 leaves unread and which the flat timing times
anyway (29 paths at SS in func, all met), so the item now allows SI
endpoints and fails on any other. The earlier claim that it failed run 15's
layout because of the top's false path was wrong.

The flat check also showed 137 ps of slew at SS at the input of the buffer
that drives the ring's scan clock, at the far end of the 200 um wire from
the die centre; the clock trunk's far end has about 100 ps. A root-size
driver at the centre instead gave 100 ps at the mux input, and a second
stage clocked the ring 46 ps after the core, so the tree stays as it was
and the slew is listed as a weakness. No limit applies to these pins: the
register clock pins see at most 26.8 ps at typical.

Run 17
------

With the output buffers, global route stopped with 1 track over on one M4
edge next to the crossbar, after the router ended its rounds early. It now
runs all its rounds, and M4 keeps 5% of its tracks in reserve instead of
10%: the route then ends with no overflow and detailed routing with no
violation. The ECO stage added four buffers at three ring inputs. The
router reads setup +28.4 ps at SS and hold +12.0 ps at FF. The timing,
electrical and crossing groups on this layout:

::

    PASS  crossings    13 of 13 items passed, 64 s
    PASS  electrical   25 of 25 items passed, 320 s
    PASS  slack        84 of 84 items passed, 320 s
    figures: period_ns=1.111 setup_slack_ns=0.028582 hold_slack_ns=0.002948

The least hold slack, +2.9 ps at FF in both scan modes, lies between the
core's mirror registers and the ring node's, which the ring's scan clock
reaches about 10 ps after the core's mean. It is met, but thin; the ECO
stage pads only the ring's inputs.
