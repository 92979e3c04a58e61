Run 27: clock gates through the layout, and the views' margins traced
=====================================================================

Run 27 covers the development runs of release 1.1 on a build of the working
tree, from the first gated synthesis to commit 33b6810. The decision on what
to gate is in run 26. Each level was laid out several times, and each
layout was judged at its own stages and by sign-off's timing and power
checks (``--only timing,power``) before the next.

SRAM gates
----------

The wrapper's gate is ``ICGx1``, the smallest. In the first slice layout it
drove each SRAM's clock pin (about 25 fF) on its own, and the pins read
290 ps of slew at SS, against 42 ps at the registers::

    SLEW u_sram_meta.u_macro/clk 291.85
    SLEW u_sram_way_2.u_macro/clk 289.71
    SLEW {u_response.sent[0]$_DFFE_PP_/CLK} 42.21

The tree stage now swaps each SRAM's gate for ``ICGx8DC`` of the same
function (``CTS_SRAM_GATE``), moves it to the SRAM's clock pin in place of
the buffer that stood there, and feeds it, as before, from the tree net two
levels above the nearest leaf. The SRAM pins then read 41.9 ps at SS.

The top's register gates
------------------------

The top builds its tree by hand from the die centre and gives the tree
builder the nets to build on. Behind a gate a net is left as it is unless
named, so the first layout named every gate's output with the register net
in one call. The gated branches were then not balanced against the rest:
each got a tree of 61 to 156 ps behind its gate, on top of the register
tree's 187 to 195 ps to the gate.

::

    cells 43045 ... setup_wns_ps_slow -166.6 setup_tns_ps_slow -122707.9 hold_wns_ps_slow 17.0
    [INFO RSZ-0032] Inserted 2735 hold buffers.
    Error: groute.tcl, 25 global route overflows

The stage now builds the trees behind the gates first and the register tree
after them, in a second call, so that the register tree counts the delay
behind each gate when it balances (it reaches the gates up to 163 ps before
the last register). At typical the gated flops then arrive at 443.4 ps on
average (428.1 to 473.8 ps) and the ungated ones at 443.4 ps (435.5 to
457.9 ps), and the tree stage read -61.6 ps of setup at SS, all of it on the
half-cycle shift paths from the lockup latches into the slices, which the
flow times at 900 MHz and sign-off in the scan modes at 100 MHz.

Hold buffers
------------

With the trees balanced, the top still took 4,968 hold ends, 8.34% of its
cell area, and the slice 5.55%. Of the top's, 3,204 were scan inputs: a
shift path has no logic, so the few picoseconds between two branches of the
tree took buffers wherever a chain crossed from one gate's flops to
another's. The scan stitch now gathers each gate's flops at the place of the
first of them in the chain, and the other flops keep their order.

The slice's width was derived from 56% utilization of its cells, and the
gated netlist shrank it from 113.454 to 107.73 um, and the top from 236.898
to 225.45 um. The slice now keeps the frozen width, and the floorplan check
reads 53.9% (target 56% +- 3).

.. list-table:: The flow's own figures at the final stage
   :header-rows: 1

   * - layout
     - setup SS (ps)
     - hold FF (ps)
     - hold buffers
     - cells
   * - slice, run 25
     - +178.8
     - +10.2
     - 1.63%
     - 21,709
   * - slice, gates, shrunk outline
     - +97.5
     - +9.5
     - 5.55%
     - 16,940
   * - slice, gathered chains, frozen outline
     - +198.5
     - +9.2
     - 2.58%
     - 15,578
   * - top, run 25
     - +19.1
     - +9.8
     - 2.14%
     - 49,407
   * - top, two tree calls, shrunk outline
     - -21.9
     - +8.3
     - 8.34%
     - 42,638
   * - top, gathered chains, frozen outline
     - +12.4
     - +11.2
     - 3.66%
     - 39,389

The negative setup figures are the shift paths from the lockup latches, as
above. On the last layouts sign-off's timing checks (slack, clocks,
electrical, constraints, exceptions, corners) passed at the slice, with
+209.7 ps of setup and +8.6 ps of hold, and slack, electrical and corners
passed at the top.

The top's ECO stage then stopped on the global route stage's old
congestion marker, which the router writes into the ECO's own report when
its route stores none::

    [WARNING GRT-1279] This global route stored no congestion markers. The 1 markers in
      category "Global route" are from an earlier global route
    Error: eco.tcl, 117 the ECO's global route overflows

The ECO now removes those markers before its route.

Workload power
--------------

Sign-off's power check on the last slice layout read 15.28 mW (15.24 mW on
the first): macro 10.29 mW (the fixed 8.0 mW and 2.29 mW of view power),
clock tree 1.58 mW, sequential 2.75 mW, combinational 0.62 mW. On the last
top layout its own cells came to 11.89 mW without the slices and the fixed
SRAM figures, about 75.8 mW with them. Run 28 gives the release figures.

Views against flat timing
-------------------------

The views carried a 5 ps hold margin, and the top's a 10 ps setup margin,
for differences that run 24 left untraced. Traced on run 25's layout, the
difference is the parasitics. The views were timed on the router's own
extraction of ``final.odb``, and flat timing on sign-off's SPEF of the same
layout, which finds less capacitance on the same wires:

=====================================  ==========  ===========
net (slice, SS)                        router      sign-off
=====================================  ==========  ===========
leaf clock net ``clknet_leaf_76_clk``  7.07 fF     5.68 fF
trunk net ``clknet_1_0_0_clk``         20.78 fF    20.05 fF
=====================================  ==========  ===========

On ``u_slice_1/rsp_key[30]`` (hold out of the slice, ``func``, SS, the worst
pin without margin at +7.1 ps), the same path in the slice alone read
386.13 ps on the router's extraction and 379.72 ps on the SPEF: 6.4 ps of
the 7.1 ps is extraction (clock to register 195.63 against 194.26 ps,
CLK to QN 91.97 against 89.53, inverter 33.81 against 31.84, output buffer
63.0 against 62.39). The rest is the boundary net, which the view takes as a
lumped load. Reconvergence pessimism (-29.50 ps), the derates and the clock
slew at the pin agreed in both readings.

The hand-off views are now timed on the SPEF with no margin.

.. list-table:: Views minus flat on run 25's layout, worst class / worst pin in ps (func)
   :header-rows: 1

   * - class
     - SS, margins
     - SS, no margin
     - SS, on the SPEF
     - FF, margins
     - FF, no margin
     - FF, on the SPEF
   * - hold out of the slice
     - -1.7 / +2.3
     - +3.1 / +7.1
     - -0.3 / +1.1
     - -3.7 / -2.0
     - +1.1 / +2.8
     - +0.0 / +0.6
   * - input hold
     - +0.8 / +6.9
     - +5.8 / +11.9
     - -0.1 / +1.2
     - -0.9 / +1.4
     - +4.1 / +6.4
     - -0.2 / +1.7
   * - output setup
     - -12.0 / -2.3
     - -1.5 / +8.2
     - -0.8 / -0.3
     - -11.6 / -0.8
     - -1.1 / +9.7
     - -0.4 / -0.3
   * - output hold
     - -1.2 / +7.3
     - +3.5 / +12.0
     - -0.5 / -0.0
     - -5.7 / -0.7
     - -1.0 / +4.0
     - +0.1 / +0.1

Without margins 19 classes failed over the four modes, the worst the scan
modes' output setup at FF (+9.3 ps). On the SPEF every class of every mode
passes at SS and FF, no class reads more than 0.1 ps kinder and no pin more
than 1.7 ps (``map_rsp_data[2]``, not traced). Run 24's check that sign-off's
extraction gave the same view was wrong.

The slice's own views under ``build/``, which the top is laid out and signed
off against, are written before the slice's sign-off and so still on the
router's extraction. They keep the 5 ps hold margin, with this cause beside
it in the Makefile.

Not run
-------

* No whole sign-off run on these layouts; run 28 is the release run.
* The typical corner through ``make views-compare``, which covers SS and FF.
