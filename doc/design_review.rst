boreray-kve design review
=========================

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. They worked concrete cases through the plan
and reported only faults they could show. A second review of the plan added
five cases (rows 11 to 15). The plan of release 1.2 was read against the
flow's scripts and sign-off's help before work began, and its five findings
are rows 37 to 41. The plan of release 1.3, metal revision B of the top, was
read against the flow's scripts, the bench, the RTL and sign-off's help in
the same way, and its five findings are rows 47 to 51. The plan of release
1.4, the 1 GHz grade, was read the same way, and its five findings are rows
55 to 59. The plan of release 1.5, the row derivative, was read the same
way, and its four findings are rows 62 to 65. The plan of release 1.6, the
row derivative laid out again, was read the same way, and its five findings
are rows 71 to 75. Rows 80 and 81 are faults of the released RTL in the
configuration ring, mended in release 1.7. Every case below held for the
plan, and the
specification was changed where a fix is given. The last column names the
testbench run, model or layout run that must show the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A fill and a lookup of the fill's victim key reach one full set a cycle
       apart. The fill replaces the victim's way at the decision while the
       lookup compares the old keys, so the lookup reports the victim at the
       new key's location.
     - high
     - Forwarding moved to the decision stage. A three-entry write history
       supplies the newest meta word, drops hits on replaced ways and compares
       each forwarded key with the operation's own.
     - ``kve_slice_pipe`` model (planted bug ``pipe-no-key-forward``) and
       ``ordering`` run (fill and victim lookup back to back, two fills to one
       set)
   * - 2
     - Throughput depends on ``IN_FLIGHT`` and the mapping latency, and a short
       run cannot see it. With 32 entries and a latency of 150 cycles the rate
       is one command per 5.4 cycles, while 32 commands still measure 4.0.
     - high
     - The mapping latency is assumed to be at most 96 cycles, and the tracker
       is sized from it. The workload run sends at least 2,000 commands and
       checks every completion.
     - ``workload`` run (cycles per command against its goal)
   * - 3
     - With 32 list walks in progress, a 33rd list stops intake and every
       retrieve behind it waits hundreds of cycles.
     - medium
     - A walk reads each set once with the four-way compare under a length
       mask. The stall is specified, and the throughput target covers store,
       retrieve and exist only.
     - ``lists`` run (33 lists, then retrieves, stall and recovery)
   * - 4
     - The valid bits are in SRAM, which has no reset. At power-up about half
       the ways read as valid with random keys, and a list reports some of
       them.
     - high
     - Each slice writes every meta word to invalid after each core reset and
       each BIST run, before intake opens.
     - ``resets`` run from random and all-ones starts, with no key from before
       the reset reported
   * - 5
     - A core reset alone leaves mapping responses in flight. A new command
       reuses tag 0, and the old tag-0 response completes it with a stale
       location.
     - high
     - ``rst_n`` also clears the mapping engine's queues (integration rule). A
       response with a tag out of range or for an entry that is not waiting is
       dropped and flagged.
     - ``kve_tracker`` model (``tracker-stale-mapping``), ``resets`` run with
       responses in flight, and ``errors`` run with a late stale response
   * - 6
     - The TAP reset was synchronous to ``tck`` and forced off in test mode.
       With ``trst_n`` low and ``tck`` stopped at power-up, the TAP holds random
       values and can request BIST.
     - high
     - TAP flops are non-scan flops reset asynchronously by ``trst_n``, never
       forced. ``SCAN_CFG`` resets to 16 chains and the BIST request to idle.
     - ``tap`` run with ``trst_n`` held and ``tck`` stopped, and the four-state reset
       check
   * - 7
     - Configuration registers were split across the ring crossing. After a
       ring write and a core reset alone, the core uses the reset value while
       the ring reads back the written one.
     - high
     - Registers live in the core domain, reset by ``rst_n`` only. The ring
       forwards writes and reads a mirror, and ``ring_rst_n`` resets only the
       node and the mirror.
     - ``crossings`` run (each reset alone during a ring write, in each cycle
       of the crossing) and ``ring`` run
   * - 8
     - BIST could start with commands waiting on the mapping engine. A
       response then fills into a macro under test, and a good macro fails or
       staging is left overwritten.
     - high
     - A BIST request drains the core first, the status shows the wait, and
       the meta sweep follows every run.
     - ``kve_tracker`` model (BIST checks) and ``bist`` run started over the TAP
       in mid-traffic
   * - 9
     - The staging SRAM in a 52 um strip blocks M1 to M4 over 46.8 um of its
       height, leaving about 800 horizontal tracks where about 1,250 nets
       cross.
     - high
     - The strip is sized from the cut count (about 70 um), both top SRAMs
       stand against a long edge, and a global route with the real slice pins
       comes before the outline is frozen.
     - top global-route run, with congestion map and overflow
   * - 10
     - A three-beat entry ends with ``cmd_last``. A parser that trusts its own
       beat count treats every later entry as misaligned.
     - low
     - The parser ends an entry at every ``cmd_last``, and a short or long
       entry becomes one error completion.
     - ``errors`` run (short and long entries followed by good ones)
   * - 11
     - BIST is requested one cycle after beat 3 of a retrieve while tracker,
       lists and mapping engine are idle. The drain conditions already hold,
       the command allocates during the run, and it reads March data as its
       lookup or sends it as a key.
     - high
     - The drain also waits until the parser, hasher and dispatch stages hold
       no complete entry and no error completion is pending. A partly received
       entry may stay.
     - ``kve_tracker`` model (``tracker-no-intake-drain``) and ``bist`` run with
       the request one to six cycles after beat 3 and an idle tracker
   * - 12
     - A core reset alone in mid-stream. The host takes the next plain
       completion as the key beat of a list record it had begun, and it sends
       the rest of a half-sent entry as a new one with a foreign command
       identifier.
     - high
     - Integration rule extended: ``rst_n`` also resets the host interface's
       command and completion framing and its list of outstanding commands,
       and the host restarts at beat 0.
     - ``resets`` run with ``rst_n`` inside an entry and inside a list record
   * - 13
     - The ring master sends two writes while the core is in reset. The node
       can hold one and has no way to refuse the other, so a register keeps
       its reset value with no sign to the master.
     - medium
     - Each write frame returns an accepted or refused status. The node
       refuses while the core is in reset or an earlier write is pending, and
       the master retries.
     - ``ring`` run (writes during core reset, back-to-back writes) and
       ``crossings`` run
   * - 14
     - ``trst_n`` falls while the core samples a TAP-to-core value. The
       asynchronous reset changes the data at the sampling edge, and the core
       stores a mix of old and cleared bits.
     - medium
     - TAP-to-core data sits in holding flops that ``trst_n`` does not clear.
       It clears only the request, and no new request is raised until the
       acknowledge has returned to idle.
     - ``crossings`` run (``trst_n`` in each cycle of a TAP transfer) and ``tap``
       run
   * - 15
     - With 30 tracker entries and retrieve misses at a mapping latency of 96,
       each entry is held 118 cycles. The tracker fills for part of every
       period, beats are refused, and the rate falls to one command per 4.07
       cycles.
     - high
     - ``IN_FLIGHT`` is at least 32 by the estimate. The workload run missed
       at 32 (4.016 cycles) and met at 33, so it is set to 34.
     - ``workload`` run with the mapping latency fixed at 96

The protocol models found two more faults in the plan, listed here with the
same columns.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - Up to three writes can fall between a read and its decision, and they
       can name different ways. A single fifth comparator checks only one
       forwarded key, so a lookup can miss a key filled three cycles before
       its decision.
     - high
     - Three forwarded-key comparators, one for the write-back register and
       one for each of the two history entries.
     - ``kve_slice_pipe`` model (``pipe-short-history``) and ``ordering`` run
   * - 17
     - A key is cached, ``FILL_ENABLE`` is cleared, and a store of the key
       gets a new location. The store sends nothing to the slice, and a later
       retrieve hits on the old location.
     - high
     - A successful store fills the cache whatever ``FILL_ENABLE`` says. The
       bit only governs fills after retrieve and exist misses.
     - ``kve_tracker`` model (``tracker-store-no-update``) and ``ordering``
       run

The layout runs and the release bars brought three more findings. The
clock-slew finding came from the specification's limit set after run 21,
and the other two from checks that a release applies.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - The clock, ``ring_clk`` and ``tck`` come 150 to 200 um up the south
       channel, which has rows only at its south end. The trunk's far end
       reads 130.6 ps of slew at SS, the ``tck`` tree's root 100.7 ps and a
       ring tree buffer 89.6 ps, and the router and sign-off read such wires
       20 to 30 ps apart, which is what took run 18's scan-mode hold to
       +2.9 ps.
     - medium
     - An 80 ps limit on every clock path in every mode, derived in the
       specification. Two islands of rows in the channel hold a repeater for
       each clock, and the trunk gets a third at the strip's edge.
     - run 22 (worst clock pin 56.6 ps at SS); ``make clock-slew`` in every
       whole sign-off run
   * - 19
     - At a release the slice's own bench does not count, and the top's bench
       alone caught 24 of the slice's 30 mutants (80%, the bar is 85%):
       forwarding at every distance, held response credits and write-backs
       that delay a list's scan were reached only from the slice's ports.
     - medium
     - The top's ``ordering``, ``backpressure`` and ``lists`` runs gained
       phases driven at the top's ports; 28 of 30 and 17 of 20 caught. The
       two survivors are argued in run 23's record.
     - the slice's mutants check at ``signoff run --release`` (run 23)
   * - 20
     - A core reset drops the BIST status request without waiting for the
       TAP's acknowledge, and the held status word then changed while the
       TAP could still copy it, so ``MBIST_STATUS`` read 0 during the reset
       and a copy could meet the word as it changed.
     - medium
     - The core holds the offered word while ``rst_n`` is low (RTL, commit
       97d7ad3).
     - ``tap`` run, a core reset at eight points of the status handshake

Release 1.0.1 brought six more findings. Five concern what the hand-off and
the test modes tell chip integration, and the last came from sign-off on the
layout that the new views gave.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - The timing views were written without the derates, so each check at a
       level's input folded in the level's own clock and data paths at 1.0.
       On run 23's views, setup into the slice read 17.6 ps kinder than flat
       timing at SS and hold into it 14.4 ps, and the top's inputs 36.8 ps
       (setup) and 35.1 ps (hold).
     - medium
     - Each view is written twice in its session, plain and with the level's
       derates. The view takes its checks from the second and its delay arcs
       from the first, and a 5 ps hold margin covers what is left.
     - ``make views-compare`` in ``make handoff-read``, every mode at SS and
       FF (run 25)
   * - 22
     - The top's views were written from its clocks alone. The slow view
       carried a ``minimum_period`` of 1138.7 ps on ``clk``, above the
       1111 ps period, from the half-cycle shift path into
       ``u_slice_3/scan_in[0]``, and the ring inputs had checks against
       ``clk``.
     - medium
     - A view for each mode and corner, written with the mode's clocks and
       case analysis. The scan modes' views run at 100 MHz.
     - ``make handoff-modes`` (run 25)
   * - 23
     - The hand-off constraints sourced the sign-off installation's
       ``sdc.tcl``, which is not in the hand-off, so they could not be read
       on a chip team's machine.
     - medium
     - One generated file for each mode and corner, with every budget
       written out against its reference register. Each is read back alone
       and compared with sign-off's own reading.
     - ``make handoff`` and the path check of ``make handoff-read``
       (run 25)
   * - 24
     - Only 5 of the 22 SRAM fail bits in ``MBIST_STATUS`` were ever seen
       set, so a fail bit stuck at 0 in any other macro would pass.
     - medium
     - ``bist_stuck`` runs five more BIST runs, each with a planted set of
       macros from a binary code, so every fail bit is seen set in its own
       set of runs, read through the TAP.
     - ``bist_stuck`` on the RTL and on both levels' final netlists
       (run 25); ``make -f tb/bench.mk bist-bits-selftest``
   * - 25
     - The IR-drop requirement rested on estimates of scan-shift and BIST
       power and on the workload's spread of current.
     - medium
     - A power run of each level in BIST and in scan shift, each with its own
       drop. The scaled check takes 1.25 times the highest measured drop on
       each rail.
     - ``make signoff-power`` and ``make ir-scaled`` (run 25)
   * - 26
     - On the layout that the new views gave, sign-off read 341 ps of slew
       (the limit is 320 ps) on ten pins of a net that the flow's own
       constraints hold constant with ``test_mode`` low, so the flow never
       timed it and never sized its driver.
     - medium
     - The top's tree and global-route stages repair slew once more with
       ``test_mode`` high.
     - sign-off's electrical check (runs 24 and 25)
   * - 27
     - Every register was clocked in every cycle and held its value through
       an enable multiplexer. At the workload 5,116 of the slice's 5,946
       registers load in under 1/8 of the cycles, and about 95% of its
       6.80 mW of register power was clock-pin power of registers that held
       their value (run 26).
     - medium
     - Synthesis turns every enable shared by 4 or more bits into a clock
       gate of at most 32 bits, with ``scan_en`` on its test enable. The BIST
       controllers, the TAP and the ring node keep their multiplexers.
     - sign-off's power goal of each level, gatesim, equivalence and
       ``make scan-sim`` (run 28)
   * - 28
     - Every SRAM was clocked on every edge, and its view charges 2.42 mW for
       each macro whatever the access, while the ways are accessed in 11 to
       13% of the cycles and the meta SRAM in 19%: 12.9 mW of the slice's
       31.3 mW (run 26).
     - medium
     - Each SRAM wrapper clocks its macro through a gate that opens on the
       macro's chip enable after the BIST collar, so BIST's accesses open it
       too.
     - sign-off's power goals; ``bist`` and ``bist_stuck`` on both levels'
       final netlists; ``make signoff-power`` and ``make ir-scaled`` (run 28)
   * - 29
     - The timing views carried a 5 ps hold margin, and the top's a 10 ps
       setup margin, for differences against flat timing that were never
       traced. Without them, output hold read up to 12.0 ps kinder than flat
       timing at a single pin and input hold 11.9 ps (run 25's layout).
     - medium
     - The cause was the parasitics: the views were timed on the router's own
       extraction, which puts more capacitance on the same wires than
       sign-off's SPEF (7.07 against 5.68 fF on a leaf net of the slice).
       The hand-off views are timed on the sign-off SPEF with no margin. The
       slice's views under ``build/``, which come before sign-off, keep the
       5 ps hold margin with that cause written beside it.
     - ``make views-compare`` in ``make handoff-read``, every mode at SS and
       FF (run 28)
   * - 30
     - The scaled IR check's guards against a run on another layout and a
       run in the wrong mode had no bad case, and the layout guard compared
       only the files that both runs named, so a run that named none passed.
     - low
     - A bad case for each guard, and a run whose report names other layout
       files than the workload run's is refused.
     - ``make ir-scaled-selftest``
   * - 31
     - The slice's width was derived from 56% utilization of its cells, so
       the gated netlist would have shrunk the slice to 107.73 um and the top
       to 225.45 um, against the frozen outline (run 27).
     - medium
     - The slice keeps its frozen width of 113.454 um. The floorplan check
       reads 53.9% utilization, within the 3 points allowed.
     - the floorplan check in CI and sign-off's outline goals (run 28)
   * - 32
     - Built in one call with the register tree, the trees behind the top's
       register gates were not balanced against it: -166.6 ps of setup at SS
       and -122.7 ns of total negative slack after the tree, and 2,735 hold
       buffers (run 27).
     - high
     - The trees behind the gates are built first and the register tree
       after them, so that it counts their delay. The gated and the ungated
       flops then arrive at 443.4 ps on average at typical.
     - sign-off's slack and clocks checks and ``make skew`` (run 28)
   * - 33
     - The SRAM models return unknown read data after a clock edge without
       an access, which shows a read of stale data in simulation. With the
       gate in front of the macro that edge no longer comes, so stale data
       holds its last value and would pass unseen. The mutant that holds a
       way's chip enable high (slice mutant 96), which adds reads that
       nothing takes, survives with both benches since the gates came in.
     - low
     - None in this release. The bench is frozen, and a check that the
       pipeline reads each way only in the cycle after its own read would be
       the test for it.
     - listed as a weakness in the README
   * - 34
     - The frozen slice held the gated netlist at 53.9% utilization against
       the specification's 56%, so the slice and the top spent about 3% more
       die area than the content needs (release 1.1, review row 31).
     - medium
     - The slice's width is derived again at 56% of what placement holds
       (cells with the spare and identification cells, taps, macros), and
       the top follows. The floorplan check holds 56% within one point, and
       the limits hold the new outline as goals on die area.
     - the slice floorplan check and sign-off's goals (run 30)
   * - 35
     - Neither level had a spare cell, so after tape-out no functional fix
       could be made in metal alone.
     - high
     - Groups of spare cells (scan flops, two-input gates, AOI, OAI,
       inverters, buffers) over each level's logic, tied, fixed and kept by
       every stage, within 25 um of every register.
     - the floorplan checks (spare count, area, distance) and the ECO trial
       (run 30)
   * - 36
     - The manufacturer code and the version of ``IDCODE`` were constants
       folded into the netlist, so integration could not set the chip's code
       without new synthesis, and a metal revision could not raise the
       version.
     - high
     - A tie pair a bit (``kve_id_bit``), kept by synthesis and the router,
       fixed side by side in the test box, each bit on its own net.
     - the top floorplan check (15 pairs) and the ECO trial reading
       ``0x24B56555`` at gate level (run 30)
   * - 37
     - Spare flops could break the scan stitch. A spare with its clock tied,
       or on a ``tck`` leaf, becomes a scan flop at the swap, and the stitch
       groups flops by clock net, so a run of flops that never shift would
       land in a band. Frozen chain nets would also starve the shift paths
       of hold repair.
     - high
     - Spare flops are scan flops on the ungated ``clk``, connected before
       the tree, stitched with their band and counted in the 3%. Only the
       spare cells and their tie nets are frozen.
     - ``make scan-sim`` and the slice floorplan check on the release run;
       hold at FF in ``scan_shift`` (run 30)
   * - 38
     - Synthesis would fold the identification ties away. It keeps only
       instantiated clock gates, folds a tie pair a bit into the capture
       logic and drops the unloaded partner, so a metal change would find
       nothing to rewire while equivalence still passes.
     - high
     - The wrapper instantiates both kit cells, and the synthesis script
       keeps every tie cell and each bit's net; the floorplan fixes the
       pairs and marks them and their nets untouchable.
     - the top floorplan check finding 15 pairs, each bit on its own net
       (run 30)
   * - 39
     - The ECO could start from the routed database and write over the
       release. The top's hold-repair ECO and fill come after routing, so
       starting there loses them, and redoing them reads as cells added.
       Writing the final stage's files again would change what the
       release's sign-off and hand-off read.
     - high
     - The metal ECO starts from the final database and writes to its own
       folder under its own stage name, with no fill and no hold repair.
     - ``frozen`` on the trial, and the hashes of the released final DEF
       and GDS before and after it (run 30)
   * - 40
     - The ECO's sign-off would read the released netlist. A configuration
       that includes the released one cannot override its files, so
       equivalence would compare against the released synthesis and fail on
       the changed bits, and DRC and LVS would judge the released GDS.
     - high
     - make applies the ECO's patches to a copy and synthesizes it; the
       ECO's configuration includes only the locked limits and names its own
       netlist, database, DEF, GDS and design.
     - ``equiv`` and ``rtl`` of the trial against the patched synthesis, and
       the gate-level TAP run reading ``0x24B56555`` (run 30)
   * - 41
     - A stage that may only connect spare pins cannot make a real fix: any
       logic fix moves an existing pin (a register's D) onto a spare's
       output, and an ID-only trial shows no timing.
     - medium
     - The stage may move any existing pin, and adds, removes, resizes and
       moves no cell. The trial also puts a pair of spare inverters in front
       of one register's D on a timed path.
     - the trial's slack before and after, and ``frozen``'s figures (run 30)
   * - 42
     - The first identification wrapper gave synthesis the kit's tie cells
       and the testbench plain constants, behind a macro that only synthesis
       defines. Sign-off's design check refused it, since the two tools
       would read different code.
     - medium
     - The wrapper instantiates the kit's cells for every tool. The bench
       build that loads only the kit's buffer, AOI and sequential models
       takes the project's own two-line models of the tie cells.
     - sign-off's ``design`` and ``bench`` checks, and ``make -f
       tb/bench.mk bist-bits-selftest`` in CI (run 29)
   * - 43
     - The router's constraints free the scan heads, so the SCAN_CFG
       multiplexers pass each top segment's tail to the next slice's
       ``scan_in`` at the system clock, half a cycle after its lockup
       latch. With the wider slice latency of the new outline these joins
       read -82 ps at global route, and repair spent its effort on them,
       while sign-off, which holds ``test_mode`` and the heads low in the
       system, never times them there.
     - medium
     - The router's own constraints take them off setup. They stay timed
       for hold, and sign-off times them in the scan modes at 10 ns.
     - sign-off's ``slack`` in ``scan_shift`` and ``scan_capture`` (run 30)
   * - 44
     - The strip is 3.5% shorter with the 56% slices. Global routing left
       single east-west edges a track over, beside the crossbar on M4 at a
       layer adjustment of 0.05 and on M2 at 0.10, and at the parser's fence
       on M2 at 0.05, as small changes moved the placement.
     - medium
     - M2 and M4 keep all their tracks at global route, and the strip keeps
       its 70.2 um. Detailed routing then ended with no violation.
     - the top's global route and sign-off's ``routing`` (run 29 and run 30)
   * - 45
     - The hand-off views read the input hold of ``map_rsp_data[25]`` 5.8 ps
       kinder than flat timing (release 1.1). A Liberty view gives an input
       its whole net as one capacitance, and this pin reaches its first
       buffer through 57 um of wire (1.8 kohm, 12.1 fF), so the constraints'
       driver is 7.0 ps slower into the lumped load than into the extracted
       wire at SS.
     - low
     - None in the views, whose hold table agrees with flat timing within
       0.2 ps when both are driven by the same transition. The cause is
       written in the integration notes.
     - the trace of release 1.1's hand-off (run 29) and views-compare on
       the new layout (run 30)
   * - 46
     - At the new width the slice's static drop at workload doubled, from
       0.145% to 0.315% (VSS), with its worst point at a clock buffer at the
       end of the rows beside the meta SRAM's halo, and the scaled drop came
       to 0.394% against the slice's 0.5%.
     - low
     - None in this release; the cause was not traced and the limits hold.
     - sign-off's ``ir`` and ``make ir-scaled`` (run 30), listed as a
       weakness in the README
   * - 47
     - A new bench run for the SRAM enable check breaks the bench's run
       limit. Both benches hold twelve runs, the most that sign-off's design
       check takes, and the bench may not reach inside the design, so a
       thirteenth run fails ``design`` at the slice, the top and B.
     - high
     - The check rides in every existing run, in the SRAM models and their
       shared package, armed by the bench once a reset has acted. The rule
       is written in the specification, section Enables.
     - sign-off's ``mutants`` of the slice with the top's bench (control
       mutant 96 caught), ``make -f tb/bench.mk sram-enable-selftest``, and
       CI's run of B's configuration
   * - 48
     - B could be proven against a rebuilt A that is not the released A.
       ``[frozen]`` starts from this build's final DEF, and the mask
       comparison reads the same build, so a rebuild that differs from
       release 1.2 at all passes both while B no longer fits the chip's base
       masks. The slice GDS merged into B is never seen by ``frozen``.
     - medium
     - Before the stage edits, A's and the slice's final DEF and GDS must
       carry the released A's sums (release 1.7's since the ring repair),
       committed in ``eco/rev_b/base.sha256``, or the stage stops. The mask list compares B with A's GDS.
     - the stage's base log (run 31) and ``make rev-b-base-selftest``, a DEF
       with one via moved
   * - 49
     - ``BLOCK_ID`` keeps version 1, so firmware cannot tell A from B. It is
       a constant of the ring node's read multiplexer, and firmware reaches
       the block only through the ring.
     - medium
     - B sets ``BLOCK_ID`` to ``0x4B560002`` through a tie and a spare AND2
       in the read multiplexer, in the change list, the RTL patch and the
       bench patch. That ``BLOCK_ID`` has no tie pairs is listed as a
       weakness.
     - B's ``ring`` and ``tap`` runs at gate level in sign-off's ``gatesim``
       (run 31), and B's bench failing on A's RTL
   * - 50
     - B would set the manufacturer code back to the default, since it
       replaces every metal and via mask, and a chip that set its code by a
       metal revision of A would ship the default code.
     - medium
     - The identification part of B's change list is generated from two
       make variables against A's tie pairs, and the RTL and bench copies
       follow the same variables.
     - sign-off's ``gatesim`` of a B built with code ``0x2AA`` (``tap``
       reads ``0x24B56555``, run 31)
   * - 51
     - B's netlist and views would skip checks that A passed: the own checks
       that read a layout and the hand-off checks read A's database and views
       alone, and ``--release`` ran on A alone.
     - medium
     - The own layout checks and the hand-off checks run on B's database and
       views, and ``--release`` on B's configuration.
     - ``make signoff-record``, ``make handoff-rev-b handoff-read-rev-b
       handoff-modes-rev-b`` and ``signoff run --release`` on B (run 31)
   * - 52
     - The gate-level ``lists`` run outside sign-off stopped at
       ``lists/33``: a retrieve that the testbench expects to hit missed.
       ``lists/full-sets`` filled a set of each slice with four stores and
       could choose the set of a key stored earlier in the run, which
       ``lists/33`` then retrieves. The miss is correct, and Verilator seeds
       77, 94, 110 and 118 fail the same way on the RTL.
     - medium
     - The testbench keeps the four stores off the sets of the earlier keys.
       No design change.
     - ``lists`` over 200 seeds on the RTL, ``make -f tb/bench.mk gate-runs``
       and sign-off's ``gatesim`` (run 31)
   * - 53
     - Row 46 compared release 1.1's drop on VDD (0.145%) with release
       1.2's on VSS (0.315%). Rail by rail, release 1.1 read 0.145% and
       0.141%, and release 1.2 0.295% and 0.315%. The rows west of the meta
       SRAM end up to 2.7 um past their last via at the narrower core, and
       the slice's second strongest clock buffer sits at one such row end.
     - low
     - None in this release. The grid is built as its script asks and the
       limits hold; a via near every row end at a halo would lower the drop.
     - the trace in the run 31 record, sign-off's ``ir`` (run 31)
   * - 54
     - Revision B's stand-alone constraints can take another reference
       register for a port budget than A's, because each follows the
       register that sign-off's reading of its own layout picked. On the
       release 1.2 trial layout the scan-shift setup read from the hand-off
       moved by 13 ps for a change of metal alone.
     - low
     - None; the integration notes say that a budget can read a few ps apart
       between the two revisions' hand-offs.
     - ``make handoff-read-rev-b`` (run 31)
   * - 55
     - The mapping latency is counted in cycles where the engine's may be set
       in time. The tracker holds a miss about L + 30 cycles and 34 entries
       cover L up to about 100 cycles. A mapping engine that stays at 107 ns
       gives 107 cycles at 1 GHz, and the locked testbench's mapping model
       stops at 96 cycles, so it would see nothing.
     - medium
     - The specification and the integration notes state 96 ns at 1 GHz as a
       changed requirement on the mapping engine for the grade. The workload
       is measured at 107 cycles on a copy of the testbench with the model's
       bound raised: 4.032 cycles a command (seeds 1 to 5), 248.0 million
       commands a second, where the plan expected about 4.1.
     - the workload run at 96 cycles in sign-off, ``make map-latency`` (runs
       32 and 33)
   * - 56
     - Useful skew on port registers would break sign-off's clock window,
       which holds registers on port paths within 50 ps of the mean arrival
       at 1 GHz and counts the port budgets from that mean.
     - medium
     - Port registers stay in the window, and port paths close by placement
       and sizing. The grade's top needed no useful skew at all.
     - sign-off's ``clocks`` on ``boreray_kve_1ghz`` (run 33)
   * - 57
     - The grade's top would count its slices at 900 MHz power, because the
       top's configuration takes the slice's verdict and power from the
       900 MHz slice's run, which misses about 6.8 mW of the four slices.
     - high
     - The grade's configuration, generated from the top's, takes each
       slice's verdict and power from ``kve_slice_1ghz``'s run.
     - sign-off's ``power`` and ``levels`` on ``boreray_kve_1ghz`` (run 33)
   * - 58
     - The grade's period could leak into A's build: the constraints write
       1,111 ps into the files, and editing them re-stamps A's stages, whose
       sums B's base check then refuses.
     - medium
     - The grade has constraint files of its own, and A's are not changed.
       A's, the slice's and B's final DEF and GDS keep their sums.
     - B's base check and ``make kept-layouts`` (run 33)
   * - 59
     - Bars copied from the 900 MHz grade would hold the views to a minimum
       period of 1.111 ns, and setup at SS with hold at FF leaves out setup
       at FF and hold at SS.
     - medium
     - The read-back holds the views to 1.000 ns in the system modes, and
       setup and hold close in every mode at both corners.
     - ``make handoff-modes-1ghz handoff-read-1ghz`` and sign-off's ``slack``
       (run 33)
   * - 60
     - The grade's first layout placed its pins by its own netlist: 508 of
       585 pins moved from A's places and 194 changed layer, although the
       die, the slices and the SRAMs stood where A's do.
     - high
     - A stage of the grade puts every signal pin on A's layer, shape and
       place from A's placed DEF before global placement. ``make
       outline-compare`` compares the die, the pins and the slice places,
       and both abstracts, with A's.
     - ``make outline-def-compare`` (runs 32 and 33) and ``make
       abstract-compare`` against run 31's hand-off of A (run 33)
   * - 61
     - Repair at 1 GHz adds about 1.3% to the top's cell area, which took
       56 spare groups from A's 1.52% of the cell area to 1.50%.
     - low
     - The grade has 57 groups (1.52%).
     - the spare count in the grade's floorplan log (run 32, grade run 2 on)
   * - 62
     - The plan held the derivative's spare cells to A's share of the cell
       area and to A's reach of 12.5 um. Groups spread at A's share over a
       strip twice as long as A's lie farther apart than that reach allows,
       so both cannot hold.
     - low
     - The derivative is held to 1.5 to 3% of its standard cell area with
       every register within 25 um of a group.
     - ``make row-floorplan-check`` (run 34)
   * - 63
     - The plan's list of long paths left out the tracker's one-cycle paths
       (``cpl_ready`` and ``map_req_ready`` into the tracker, the tracker
       into the completion builder), and the unit order drawn from it put
       the tracker west of the crossbar without timing them.
     - medium
     - The list takes every class of paths from A's sign-off tables, the
       tracker's included, and each class is estimated at its length in the
       derivative's planned strip and set beside the same class at the first
       placement.
     - ``make row-estimate`` and ``make row-probe-classes``, sign-off's
       ``slack`` (run 34)
   * - 64
     - The plan's fallback, register stages added in the RTL where a path
       would not close in the new outline, had no budget of cycles, although
       the tracker's depth and the hit latency leave little room for them.
     - low
     - A stage may add about 8 cycles to the time a miss holds its tracker
       entry and 3 cycles to the hit latency (13 stages against 16). No RTL
       patch was needed.
     - the locked testbench's ``workload`` and ``latency`` runs on the
       derivative in sign-off (``bench_cycles_per_command`` 4,
       ``bench_hit_latency_cycles`` 13, run 34)
   * - 65
     - A's floorplan and clock tree scripts assume the slices two by two,
       with the clock brought up the south channel to a buffer at the die
       centre. They cannot place one row, and changing them would change
       A's stages.
     - medium
     - The derivative has its own floorplan, pin and tree scripts, with the
       tree rooted at the ``clk`` pin at the south centre and a branch for
       each slice. A's scripts are unchanged.
     - ``make row-floorplan-check``, ``make cut-row``, ``make
       own-checks-row`` and ``make kept-layouts-row`` (run 34)
   * - 66
     - The macro placer snaps a slice to the M5 tracks (0.048 um). The first
       layout spaced the slices on the site grid, and its channels came out
       at 10.008, 10.008 and 9.912 um, two of them over the 10 um bar.
     - medium
     - The slices stand at a pitch on the M5 grid, 119.904 um, so all three
       channels are 9.960 um. The die is widened to a whole site,
       469.692 um.
     - ``make row-floorplan-check`` (run 34)
   * - 67
     - A ``clk`` pin placed exactly on the centre line lay off the M5 track
       grid, and the router left two faults on the pin.
     - medium
     - The pin placer places ``clk`` on a track inside a 1 um span at the
       centre line.
     - ``make row-floorplan-check`` and sign-off's ``routing`` (run 34)
   * - 68
     - With A's 56 spare groups, the cell area after repair took the
       derivative's share to 1.46%, under the 1.5% bar.
     - low
     - The derivative has 60 groups, 1.57% of 7,225.9 um2 of standard
       cells.
     - ``make row-floorplan-check`` (run 34)
   * - 69
     - The plan's unit order (the tracker at the centre, the completion
       builder and list iterator at the west end, the mapping interface at
       the east end) is estimated to fail three one-cycle classes:
       ``cpl_ready`` to the tracker by about 93 ps, the tracker to the
       completion builder by about 155 ps and the list iterator to the
       crossbar by about 117 ps.
     - high
     - The units take the placer's order, with A's parser and test-box
       fences alone. The completion builder lands near x 128 um, the tracker
       near x 154 um and the hasher and list iterator near x 250 um, and
       every class meets timing with margin at placement.
     - ``make row-estimate`` and ``make row-probe-classes``, sign-off's
       ``slack`` (run 34)
   * - 70
     - Sign-off's extraction gives the wide strip's clock tree more delay
       than the router's, and flat timing counts the port budgets from the
       clock's arrival without wires. The mapping response input
       ``map_rsp_data[18]`` read +1.4 ps of hold at the router's fast corner
       and -1.8 ps at sign-off in every mode; with three ends padded to
       15 ps sign-off passed, and flat timing still read ``map_rsp_valid``
       at -10.8 ps at SS.
     - medium
     - A scripted ECO stage on the routed database pads every functional
       input port's end under 35 ps of hold at the fast corner (223 ends,
       245 buffers), and routes only the touched nets again.
     - ``flow/row/eco_ports.tcl``, sign-off's ``slack`` and ``make
       own-checks-row`` (run 34)
   * - 71
     - Reading the constraints after the parasitics would still leave the flat
       check's port reference on a slice register. The flat session reads the
       slices as netlists, so the mean clock arrival takes in about 23,800
       slice registers, while sign-off's top run averages the top's registers
       alone. A read +92.6 ps of setup flat against +82.2 ps at sign-off.
     - high
     - The flat check takes sign-off's own reference register for each mode
       and corner from sign-off's timing tables of the same DEF, reads
       parasitics, constraints and parasitics again, prints its reference
       beside sign-off's and fails where they differ. A now reads +81.2 ps.
     - ``make flat-timing``, ``make flat-timing-row``, ``make flat-kept`` and
       ``make flat-timing-selftest``; the port-end table (run 35)
   * - 72
     - At 55 um the staging SRAM's column cannot carry the nets that cross it.
       Inside the crossbar's region, and counted over the full strip height
       with the SRAM's blocked layers and the M2 tracks under the rails, the
       column looked no narrower than any other.
     - high
     - The cut counts free tracks only. The staging SRAM moves east, between
       the pins of slices 2 and 3, with the tracker to SRAM paths estimated
       first (+84.5 ps at SS). The strip was tried at 54.81 um at two
       placement densities and overflowed at global route both times, at the
       test box and then at the SRAM's corner, with about 900 nets over the
       SRAM. It is 59.94 um, where it routes.
     - ``make cut-row`` at each trial height (row runs 6 to 8), the congestion
       pictures, sign-off's ``slack`` (run 35)
   * - 73
     - One delay cell per slice branch cannot bring skew to 60 ps at both SS
       and FF, because cell delay scales with the corner and wire delay does
       not; after a balance at typical the top's registers clock late at SS.
     - medium
     - The slice clocks are an H-tree whose four branches have equal wire,
       repeated every 30 um on M6 and M7, and the balance is set where the
       worse of SS and FF is least with sign-off's offsets. The gap went from
       -36.0 / -9.5 ps to -8.6 / -0.2 ps at SS / FF, and skew from 85.0 /
       56.2 ps to 56.4 / 40.6 ps.
     - ``make skew-row`` (limit 60 ps) and ``make clock-branches-row`` in
       every mode at SS and FF (run 35)
   * - 74
     - Release 1.5's strip is written in four places: the layout settings,
       the generator, its die-height goal and the floorplan check's bar.
     - low
     - The strip's height is one setting (``ROW_STRIP_HEIGHT``) that the
       others follow; the generator's selftest changes the die-height goal
       that the file holds, whatever its value.
     - ``make row-config-check row-config-selftest`` in CI, the outline
       check and its bad cases
   * - 75
     - The input-port ECO read the constraints before extraction, took its
       gap from one end of row run 3, and accepted an end down to the target
       less one buffer's delay.
     - low
     - Constraints are read again after extraction, the target is the
       largest gap over all 484 input ends on a routed layout of release 1.6
       (7.7 ps) plus the top's hold margin (5 ps), and the stage fails on
       any end under it. No end is under 12.7 ps on the released layout.
     - the ECO's change list, ``make row-port-gap`` with its selftest,
       sign-off's ``slack`` and the flat check (run 35)
   * - 76
     - On the first routed layout of release 1.6 one register clock gate of
       the smallest size, about 15 um from its subtree's root buffer, read
       80.4 ps of clock slew at SS in flat timing, over the 80 ps limit.
     - medium
     - A scripted ECO stage on the routed database gives the next drive
       strength to each gate whose output reads over 76 ps at SS in the
       router's extraction (three gates). The worst clock pin then reads
       76.4 ps.
     - ``make clock-slew-row`` (row run 11 and run 35); the stage fails on a
       gate still over the limit, seen with a size list that does not grow
   * - 77
     - The finer-repeated slice branches add stages, and the register tree
       is delayed to meet them. The top's insertion delay rose from 552 to
       638 ps at SS, and the hold buffers from 5.64% to 7.71% of the top's
       cell area (7,118 against 5,233 with the ECO's). Most of the added
       ends are in the crossbar and the tracker, whose paths cross the
       hierarchy, and at the parser's input ports, which the tree stage's
       repair now pads in place of the ECO.
     - medium
     - None in this release. The bar (under 10%) holds; fewer stages on the
       branches would trade skew for hold buffers and is listed as a
       weakness.
     - ``make vt-hold-row`` (run 35)
   * - 78
     - The flat check reads output ports 22 to 57 ps short of sign-off on the
       same paths and reference register: its timer counts an output budget
       from the reference register's early arrival with reconvergence credit,
       where sign-off's counts from the late arrival.
     - low
     - None; the difference is on the safe side.
     - the port-end table (run 35), ``tools/README.rst``
   * - 79
     - Two test pins of slice 3 (``scan_in[3]``, ``test_mode``) lie over the
       staging SRAM's column in its new place.
     - low
     - None; they are static in the system modes and reach the cells through
       the 9 um of rows above the SRAM. The outline check holds the die's
       pins out of every SRAM's shadow.
     - ``make row-floorplan-check`` (pins/shadow)
   * - 80
     - The ring node cleared its frame flag and byte position on
       ``ring_rst_n``, so the first byte after the release was decoded as a
       header even inside a frame that began before the reset. The tail of a
       long frame for another node could become a write to ``CONTROL``.
     - high
     - The node takes a header only after it has sampled ``ring_in_frame``
       low since its reset released (one more ``ring_clk`` flop). No spare
       flop is on ``ring_clk``, so every top was laid out again.
     - ``make unit`` (ring reset swept across a frame's tail) and
       ``make unit-selftest`` on the unmended RTL (run 36)
   * - 81
     - ``rst_n`` cleared the core's mirror request without waiting for the
       node's acknowledge, and the held word reloaded with the cleared
       registers while the node could still sample it, against the
       crossing's rule that the word holds from request to acknowledge.
     - high
     - The word's load condition takes ``rst_n`` as a term, as the TAP's
       status word's does.
     - ``make unit`` (``rst_n`` swept in 250 ps steps across a handshake)
       and ``make unit-selftest`` on the unmended RTL (run 36)
   * - 82
     - Repair after placement left the first cell of 16 of A's inputs 26 to
       86 um inside the edge (23 of the 1 GHz grade's up to 72 um, 9 of the
       derivative's up to 78 um). A Liberty view gives an input its whole
       net as one capacitance, so A's views read the input hold of
       ``map_rsp_data[10]`` (86 um) 3.5 ps kinder than flat timing at SS,
       over the 2 ps bar (release 1.7).
     - medium
     - Each top's last stage before fill (``flow/eco_inputs.tcl``) buffers
       every input that reaches a load farther than 20 um at its pin, and
       ``make input-reach`` holds every input of every top within 20 um.
     - ``make input-reach`` and its selftest, and ``make views-compare`` on
       the hand-offs of A, B, the grade and the derivative (run 37)
