boreray-kve specification
=========================

boreray-kve is the key-value command engine of the KV SSD controller. It takes
NVMe key-value submission entries (store, retrieve, exist, list) from the
host-interface block, looks their keys up in a bucket index cache of 4,096
keys, and answers a hit within 16 cycles of the last beat. Misses and stores
go to the mapping engine. The cache is held in four identical hardened slices,
and the command units sit in a strip of top logic between them. The block runs
at 900 MHz on ASAP7 and carries full scan, memory BIST and a TAP.

What is seen at the ports and registers is specified in *boreray-kve
interface*. This note describes how it is built: units, pipeline, memories,
clocks, test, floorplan, power and the budgets behind them.

Levels and names
----------------

One partition is hardened and placed four times. The top is the block that is
handed to chip integration.

=========  ================  ================================
level      module            instances
=========  ================  ================================
top        ``boreray_kve``   1
partition  ``kve_slice``     ``u_slice_0`` to ``u_slice_3``
=========  ================  ================================

Both levels are timed in the modes ``func``, ``scan_shift``, ``scan_capture``
and ``mbist`` and use the clock names ``clk``, ``ring_clk`` and ``tck``. The
top parameter ``IN_FLIGHT`` sets the number of hazard tracker entries. It is
set to 34, the smallest value above the floor derived under Budgets that the
workload run showed to meet the intake rate with an entry to spare. Tags are 6 bits wide, so every
allowed value fits. The top also has the parameters ``RING_NODE_ID`` and
``JEDEC_ID``, which chip integration sets.

Units
-----

The top holds five units:

* ``kve_parser`` assembles four beats into a 64-byte entry, checks the opcode,
  key length and framing, zeroes the key bytes beyond the length, and turns a
  malformed entry into an error completion. It owns ``cmd_ready``.
* ``kve_hasher`` computes the CRC-32C of the length and the padded key in two
  stages and splits it into slice, set and signature.
* ``kve_hazard`` is the tracker of ``IN_FLIGHT`` entries. It compares a new
  signature with every valid entry in one cycle, allocates a free entry and
  records the older matching entries as a dependency vector.
* ``kve_dispatch`` is the crossbar from three sources (new lookups, fills and
  list scans) to the four slices, with a credit counter per slice, and the
  arbiter that returns slice responses to the tracker, the completion builder
  and the list iterator.
* ``kve_list`` walks the sets for up to 32 list commands and feeds
  ``kve_completion``, which builds completions and list records and owns the
  ``cpl_`` port.

Around them sit ``kve_map_if`` (request builder and response capture),
``kve_ring`` (ring node, register mirror and configuration registers),
``kve_tap``, ``kve_mbist`` (one at the top and one in each slice) and the reset
synchronizers. Memories, clock gates, clock muxes and synchronizers are used
only through the wrappers ``kve_sram_*``, ``kve_clock_gate``,
``kve_clock_mux`` and ``kve_sync``.

Each slice holds a quarter of the cache (256 sets of four ways), the four-way
key compare, the same-set forwarding and its own BIST controller.

Retrieve hit pipeline
---------------------

A retrieve or exist that hits passes 13 register stages, counted from the
capture of beat 3, against a bound of 16. The three spare stages are kept
for timing repair rather than for features.

=====  ==========  ===================================================
stage  unit        work
=====  ==========  ===================================================
1      parser      beat 3 captured
2      parser      entry decoded, key masked
3      hasher      CRC folded
4      hasher      fields split
5      hazard      signature check, allocation, staging write
6      dispatch    slice selected, top output register
7      slice       input register (first partition crossing)
8      slice       SRAM read of four key ways and the meta word
9      slice       read data registered (640 bits)
10     slice       four-way compare against key and length
11     slice       hit select, LRU update, forwarding, response register
12     top         response register (second partition crossing)
13     completion  ``cpl_data`` register
=====  ==========  ===================================================

The key stays in the pipeline for the first dispatch, so a command that is
ready at allocation never reads the staging SRAM to reach its slice. Both
partition crossings are flop to flop, and flow control across the boundary uses
credits (``req_credit`` from the slice, ``rsp_credit`` from the top), so no
combinational path crosses it.

Commands
--------

The outcome of each command is specified in *boreray-kve interface*, section
Commands. The flow through the units is as follows.

Retrieve and exist
   The entry passes stages 1 to 5 and allocates a tracker entry. When its
   dependency vector is empty it goes to its slice as a lookup. A hit returns
   the location, the tracker hands the completion to the completion builder,
   and the slice updates the LRU ages of the set. A miss only marks the
   tracker entry as waiting for a mapping request. ``kve_map_if`` later reads
   the key and descriptor from staging and sends a lookup request. The
   response is stored in the tracker entry, the completion is built from it,
   and a found key is filled into the cache when ``CONTROL.FILL_ENABLE`` is
   set. The fill reads the key from staging again.

Store
   The entry allocates like a retrieve but sends no lookup. When it is ready,
   ``kve_map_if`` sends a store request. A successful response completes the
   command and fills the cache, updating the key in place when it is cached
   and otherwise taking an invalid or the least recently used way. The cache
   is write-through, so an eviction sends nothing. A successful store fills
   even with ``CONTROL.FILL_ENABLE`` clear, since a cached copy of the key
   would otherwise keep its old location and a later retrieve would hit on
   it. ``FILL_ENABLE`` only governs the fills after retrieve and exist
   misses.

List
   A list takes one of 32 list contexts instead of a tracker entry.
   ``kve_list`` issues one scan per set to each slice, so the four slices walk
   their 256 sets in parallel. A slice compares the prefix with the four ways
   under a length mask and returns one beat per matching way. The iterator
   turns each match into a two-beat list record until the maximum record count
   is reached, and then sends the closing completion.

Malformed entries
   The parser turns framing, opcode and length faults into error completions.
   They take no tracker entry and wait in a small queue in the parser.

The parser takes the last beat of an entry only when the entry already holds a
place in the tracker or the error queue, counting the entries ahead of it, so
stages 1 to 5 never stall. The completion builder sends a list record's key
beat straight after its header and a lookup hit next, so the hit latency stays
fixed while no list sends output. While lists stream records, a hit can wait
behind the scan answers of its slice, which wait for the list iterator.
Tracker completions, error completions and list output take turns for the
remaining slots.

A command retires from the tracker only when its completion has been accepted
on ``cpl_`` and its last slice operation has been acknowledged (the fill, for a
miss that found the key and for a store). A later command on the same
signature therefore cannot overtake an earlier fill. A command that waited on
a dependency reads its key from staging when it becomes ready. This extra read
happens only for commands that share a signature, which the throughput target
leaves out.

A stored key shorter than a list prefix never matches it. The compare masks
the key to the prefix length and also requires the stored length to be at
least the prefix length, because a zero-padded short key would otherwise match
a prefix that ends in zero bytes.

Hazard tracker
--------------

Each entry holds its valid bit, the 22-bit signature, the dependency vector,
the command identifier, the opcode, the command state and the mapping response
(status and location). Completions are built from the entry, so they need no
staging read.

The signature check, the allocation and the dependency update take one cycle
(stage 5). An entry that retires in the same cycle does not match the new
signature, and its tag is not allocated in that cycle. Otherwise the retire
clear and the new vector would meet in one cycle, and the new entry would wait
on a tag that no longer holds its predecessor. A retiring entry clears its bit
in every dependency vector, and an entry is ready when its vector is empty.
The parser holds the fourth beat of an entry while the tracker is full, as
*boreray-kve interface*, section Performance, specifies, but with
``IN_FLIGHT`` at 34 this does not happen at the specified rate and latency.

A mapping response is matched to its entry by tag. An entry waits for a
response from the transfer of its request until the response arrives. A miss
that has been marked but whose request has not yet been transferred is not
waiting. A response whose tag is ``IN_FLIGHT`` or above, or whose entry is not
waiting, is dropped and sets the sticky error flag. ``FILL_ENABLE`` is sampled
once per entry, when its response is taken. A lookup hit's last slice
operation is the lookup itself, so the entry retires once the completion is
accepted and the hit beat is back. Every mapping request has its entry
reserved for the response, so ``map_rsp_ready`` never has to fall for lack of
space.

The drop rule cannot protect a reused tag. After a core reset the tracker
reuses tag 0 while the mapping engine may still hold the old request for it,
and the old response would then complete the new entry. Clearing the mapping
engine's queues with ``rst_n`` is therefore required, and the drop rule only
adds a check.

Dispatch
--------

Each slice has its own request channel and credit counter. The counter starts
at the slice's request credits after reset and gains one for each
``req_credit`` pulse. Per slice, new lookups from stage 5 go first, so a hit
keeps its fixed latency while no list sends output. Fills and lookups read
back from staging come second, and list scans third. A new lookup that finds
no credit is not held in the pipeline. Its tracker entry falls back to a
lookup from staging.

Slice responses come back through one response register and an 8-beat credit
buffer per slice (stage 12). While the buffer is empty the register is read
directly, which keeps a hit at one cycle between the response register and
the completion register. The arbiter routes lookup and fill beats to the
tracker and scan beats to the list iterator. Lookup and fill beats always have
a taker. A scan beat waits while the list iterator is busy with a record,
which holds up only its own slice. The top returns ``rsp_credit`` when a beat
leaves its buffer.

Memories
--------

==============  =====================  ============  =============================================
memory          macro                  count         use
==============  =====================  ============  =============================================
key way         ``fakeram_256x128``    4 per slice   one 128-bit key per set and way
meta            ``fakeram_256x128``    1 per slice   valid, length, location and age of four ways
staging         ``fakeram7_64x256``    1 at the top  key and descriptor of each in-flight entry
list contexts   ``fakeram7_128x64``    1 at the top  four words per context, 32 contexts
==============  =====================  ============  =============================================

All are single port and sit behind the ``kve_sram_*`` wrappers, which also
hold the BIST collar. No logic relies on read data after the cycle that
follows the read. The two top macros ship no model, so behavioral models
are written for all three macro types, with writes that replace the word
rather than OR into it.

A meta word holds four 32-bit way fields, way ``w`` in bits ``32w+31:32w``.
Within a field:

=====  ============  =============================================
bits   field         meaning
=====  ============  =============================================
0      valid         way holds a key
4:1    length        key length minus one
29:5   location      25-bit flash location
31:30  age           LRU age, 0 the most recent
=====  ============  =============================================

The length is stored minus one because a key of 16 bytes would otherwise need
a fifth bit, and four fields of 33 bits do not fit a 128-bit word.

Port use
~~~~~~~~

* Key ways and meta are read once per slice operation at stage 8 and written
  at stage 12. A lookup hit writes only the meta word (new ages). A fill
  writes one key way and the meta word. A scan writes nothing. A write takes
  the port ahead of a new read, and the held read waits in the slice input
  queue.
* Staging takes at most three accesses per command in four cycles: the write
  at allocation, the read for the mapping request and the read for the fill.
  An entry that was not ready at allocation takes a fourth read for its
  lookup, which only commands sharing a signature need.
  The allocation write always has the port because stage 5 cannot wait. The
  reads for mapping requests and for slice operations take turns, and a read
  starts only when its consumer has room for the data a cycle later.
* A miss response from a slice only marks its tracker entry. The request
  builder reads staging later, so slice responses never wait on
  ``map_req_ready``.
* The list iterator serves one context at a time in bursts and reads the
  context memory only at the start and end of a burst.

Enables
~~~~~~~

An SRAM's chip enable also opens the clock gate in front of its macro (see
Clock gating), so every enabled cycle costs a macro access. The workload
power figures assume that an SRAM is enabled only in the cycles in which an
operation reads or writes it:

=============  ==============================================================
memory         enabled in
=============  ==============================================================
key way        the stage-8 issue of a lookup, fill or scan (all four ways
               read the set), and the stage-12 write-back of a new key into
               that way
meta           every stage-8 issue, every stage-12 write-back, every cycle of
               the sweep, and every cycle in which the slice reset is held
               (the sweep's write of set 0)
staging        the allocation write at stage 5, and one read for each of an
               entry's lookup, mapping request and fill
list contexts  the four intake writes of a new list, the four reads that load
               a context at the start of a burst, and the write of its
               position and count at the end of a burst
=============  ==============================================================

In BIST every cycle of March C- enables all five SRAMs of a slice and the
list context SRAM, and the staging SRAM in the cycles that address its 64
words.

At the macro pins this gives the rule that the bench holds in every run:

* A key way is enabled only in a cycle in which the meta SRAM of its slice is
  enabled at the same address, and it is written only in a cycle in which
  the meta SRAM is written. This holds in BIST as well, where the five macros
  of a slice take the same access in every cycle.
* A staging word is read only after a write since reset, and at most three
  times after each write.
* A list context word is read only after a write since reset, and it is read
  again only after a write of the word or of its context's position and count
  (word 3).

The meta SRAM's own cycles follow from issue, write-back and the sweep, which
do not show at its pins, so its enables are not judged. The two top rules
bound the reads of each word, and an extra read of a word that could still
be read legally is not seen. The SRAM models check the rule through their
package ``kve_sram_fault_pkg``. The bench arms the check once ``rst_n`` has
been low for eight cycles with ``test_mode`` and ``scan_en`` low, and disarms
it at every reset it applies and in test mode, so that start states and scan
contents are never judged. A broken rule is a bench error that names the
macro, the time and the access. The target ``sram-enable-selftest`` of the
bench makefile holds a key way, the staging SRAM and the list context SRAM
enabled in three copies of the RTL, and passes only if the ``workload`` run
fails on each and names that SRAM.

Slice pipeline
--------------

The request queue of four entries is the slice's input register (stage 7).
Every lookup and fill reads its set once at stage 8 and decides at stage 11,
and a fill or an LRU update writes back at stage 12. The write-back register
owns the SRAM ports in its cycle, so a read waits for it. Between the read and
the decision, up to three older operations can write the same set, so the
decision cannot use the word read at stage 8 as it stands.

The write history has three entries: the write-back register and the writes
of the two cycles before it. Each holds the set, way, key, length and meta
word of one write. A read in flight can have missed exactly these three. At
stage 10 an operation compares its set and its key with the operation ahead of
it and with the two history entries that will still be in the history one
cycle later, using three extra key comparators. At stage 11 it:

* takes the newest meta word of its set from the history, if there is one,
  instead of the word it read
* drops any stage-10 hit on a way that a forwarded write gave a new key
* takes a forwarded key equal to its own as a hit on that way, unless a
  newer write replaced that way again

A decision therefore never rests on a word that an older operation has
rewritten. A fill then updates in place when its key is present, or else takes
the lowest-numbered invalid way or the oldest way, all on the forwarded state.
The age update follows the rule in *boreray-kve interface*, section Index
cache. A hit on a way whose age is already 0 leaves the meta word as it is,
so the slice skips that write and keeps the SRAM port free. A fill of a key
that is already cached writes only the meta word, and a key way is written
only when a new key goes into it. A fill is acknowledged from stage 11, one
cycle before its write reaches the SRAM, which is safe because every later
read is served by forwarding until then.


A scan reads its set at stage 8 like the others but leaves at stage 10 with
the four compare results, without forwarding, because a list may miss a key
that changes during its walk. The slice sends one beat per matching way and
then the closing beat.

Lookup and fill beats wait in an 8-beat queue and scan results in a 4-entry
queue, each ahead of the response register. An operation issues at stage 8
only when its queue has room for its result, counting every operation between
issue and queue. No operation has to stop after its read, so the history bound
above holds.

Meta sweep and reset to ready
-----------------------------

The SRAMs have no reset, so the valid bits are undefined at power-up. After
every release of the slice reset, and after every BIST run, each slice writes
all 256 meta words to zero before it raises ``slice_ready``. The four slices
sweep in parallel, one word per cycle. The key ways are left as they are,
because a way is only used when its valid bit is set.

Reset to ready, from the rise of ``rst_n`` to the rise of ``cmd_ready``, adds
up as follows:

* 2 cycles in the reset synchronizer
* 1 cycle in the top flop that drives the slice reset
* 256 cycles of sweep
* 3 cycles for ``slice_ready`` through the slice output flop, the top input
  flop and the ``cmd_ready`` flop.

The total is 262 cycles, which meets the reset-to-ready bound of *boreray-kve
interface*, section Performance, with 38 cycles to spare.

Configuration ring and crossings
--------------------------------

The ring node runs on ``ring_clk``. It repeats every byte two ring cycles
after it arrives, fills in read data from a ring-side mirror, and passes
writes to the core through a crossing. After its reset the input stage takes a
byte as a frame header only once it has sampled ``ring_in_frame`` low, so a
frame that was under way when the reset ended passes without being decoded.
The configuration registers themselves live in the core domain and are reset
only by ``rst_n``. The core sends all its readable registers to the mirror
(131 bits) in one handshake and starts the next as soon as one ends. A
handshake passes two synchronizers in the ring domain (up to three ring cycles
each) and two in the core domain (under one ring cycle each), about ten ring
cycles with the flops in between. A write to a read-only or unknown address is
accepted and not forwarded.

Four crossings join the domains: ring writes and the mirror between
``ring_clk`` and ``clk``, and the BIST request and the status copy between
``tck`` and ``clk``. Each moves its value by a four-phase request and
acknowledge through two-flop synchronizers (``kve_sync``), with the data held
stable from the request until the acknowledge. The following rules make them
safe against a reset on either side:

* The synchronizers on request and acknowledge lines have no reset and keep
  tracking through every reset. The registers that hold the data have no reset
  either, so a reset on the sending side cannot clear a value while the
  other side samples it. A core reset clears the core's request without
  waiting for the acknowledge, so the mirror word and the status word for the
  TAP load only while the core is out of reset. Each stays as it is from the
  request until the acknowledge, whatever ``rst_n`` does.
* The receiving side acknowledges every request it sees. After its own reset
  it applies a request only once it has seen the request line low, so a
  request left high across the reset is acknowledged and dropped.
* A sender raises a new request only when its synchronized acknowledge is low,
  so a reset of the sender never restarts a handshake that the receiver still
  holds.
* The ring node refuses a write while its synchronized copy of the core's
  active flag is low (the core is in reset or has just left it) or while an
  earlier write is still in the crossing, and marks the frame as refused. The
  master repeats the write.

The BIST request carries no data, and ``trst_n`` clears only the TAP's request
flop.

A ring frame that is not seven bytes long cannot be recognised as such before
its data bytes leave the node, because the node repeats each byte after two
ring cycles. For a read frame addressed to the node, bytes 2 to 5 are replaced
as they pass, and the status byte is set only when the frame turns out to be
seven bytes long. A write is applied only from a seven-byte frame, and its
status byte is decided after the frame has ended.

Clocks and modes
----------------

========================  ==============  ==============  ==============
clock                     ``func``        ``mbist``       ``scan_shift``, ``scan_capture``
========================  ==============  ==============  ==============
``clk``                   1.111 ns        1.111 ns        10 ns
``ring_clk``              4.0 ns          4.0 ns          none, the ring domain runs on ``clk``
``tck``                   20 ns           20 ns           20 ns
========================  ==============  ==============  ==============

The three clocks are asynchronous to each other. Uncertainty is 30 ps for
setup and 8 ps for hold on every clock. Every mode closes at the slow corner
(SS, 0.63 V, 100 C) and at the fast corner.

* ``func`` times the system paths with ``test_mode`` and ``scan_en`` held
  low.
* ``mbist`` has the same clocks, port budgets and test controls. Case
  analysis on the BIST controller's running flop holds the collar select of
  the memory wrappers on the controller side, so the March paths into the
  macros are timed at 900 MHz. At the top the slices are timed by their
  views, which hold both sides of their collars.
* ``scan_shift`` times the chains with ``test_mode`` and ``scan_en`` high.
* ``scan_capture`` times the capture cycle with ``test_mode`` high and
  ``scan_en`` low.

In the scan modes ``kve_clock_mux`` drives the ring domain from ``clk``,
clock gates take ``scan_en`` as their test enable, and the tester drives and
strobes every core port, the ring ports included, within the scan budget.

Paths between clock domains are bounded by one period of the capturing clock
and their hold is not timed, because the data is held from request to
acknowledge and read through synchronizers. Each reset input is bounded by one
period of its own domain and its removal is not timed. ``rst_n`` and
``ring_rst_n`` release through a synchronizer, and ``trst_n``, which acts
straight on the TAP flops, rises only with TMS held high or ``tck`` stopped.

The clock enters at the south edge, at the channel between the south slices,
and the top tree is built from the die centre. Each slice has its own tree
from its clock pin. The top tree treats each slice clock pin as a sink with
the slice's insertion delay, taken from the slice's timing view, so the skew
is balanced down to the slice registers in every mode.

Clock slew
~~~~~~~~~~

Every pin of every clock path (ports, buffers, inverters, gates, muxes and
the clock pins of registers, latches and SRAMs) is limited to 80 ps at both
corners in every mode, by ``set_max_transition -clock_path`` in the common
constraints of both levels. The limit is derived from the sign-off bar of
60 ps at the register clock pins at the typical corner. The ASAP7 clock
buffers' output transitions are 1.52 times slower at SS than at typical
(``BUFx12f`` and ``BUFx24`` tables, 20 ps input), so that bar is worth about
91 ps at SS. We take 80 ps, about 10 ps below, for two reasons:

* the router and sign-off read long clock wires 20 to 30 ps apart in delay
  (runs 18 and 20), and the gap grows with the wire's RC, so a tree whose
  every wire is short enough for 80 ps leaves only a few ps of it;
* the trunk, the entries and the tree roots carry every edge of their clock,
  so they are held to the same bar as the leaves.

The clock, ``ring_clk`` and ``tck`` all come up the south channel, 150 to
200 um, and the channel has rows only at its south end. Two islands of four
rows, at a third and two thirds of the way up, are kept for repeaters. Each
clock gets one repeater in each island, and the core clock one more at the
strip's south edge, so no clock wire in the channel is longer than about
65 um. The islands are held empty under placement blockages until the trees
are built. ``make clock-slew`` measures the slew at every clock pin of both
levels, flat, in every mode at SS and FF from the sign-off parasitics, and
fails where one is over the limit.

Clock gating
~~~~~~~~~~~~

From release 1.1 the clocks of registers and SRAMs are gated where they have
nothing to load. The workload baseline (run 26) showed that every SRAM view
charges its power on every clock edge while the ways are accessed in 11 to
13% of the cycles, and that about 95% of the registers' power was clock-pin
power of registers that held their value.

* Each SRAM wrapper clocks its macro through a ``kve_clock_gate`` whose
  enable is the macro's chip enable after the BIST collar, so BIST's
  accesses open it too. The gate stands at the SRAM's clock pin, fed from
  the register tree two levels above the nearest leaf, as the SRAM branch
  was before.
* Synthesis turns every enable that 4 or more register bits share into a
  clock gate of at most 32 bits, in place of the hold multiplexers, and keeps
  the multiplexer where the enable is late. The BIST controllers, the TAP and
  the ring node keep their multiplexers and plain clocks. The synchronizers
  have no enable and so no gate.
* Every gate is an integrated clock gate (latch and AND) with ``scan_en`` on
  its test enable, so that shift clocks every register. Synthesis ties the
  test enables of the gates it makes low, and the scan swap joins them to
  ``scan_en``.

A gate's enable is timed against the gate's own clock pin, which sits one
gate and its subtree ahead of the registers, so enables have less of the
cycle than data. The top builds the trees behind its gates first and its
register tree after them, so that the register tree balances against their
delay, and the scan chains take each gate's flops one after another, so that
shift paths seldom cross from one branch to another. The SRAM models return
unknown read data after a clock edge without an access. With the gate in
front of the macro such an edge no longer happens, so the read data holds and
a read of stale data would no longer show as unknown in simulation.

Ports and budgets
-----------------

The ports are listed in *boreray-kve interface*, section Ports. Their sides
and external delays are:

==============================  ======  ===============  ====================
interface                       side    external delay   modes
==============================  ======  ===============  ====================
command (``cmd_``)              west    445 ps           ``func``, ``mbist``
completion (``cpl_``)           west    445 ps           ``func``, ``mbist``
mapping request and response    east    555 ps           ``func``, ``mbist``
ring                            south   1.8 ns           ``func``, ``mbist``
TAP                             south   9 ns             every mode
scan                            south   4 ns             scan modes
``clk``, ``rst_n``              south   none             every mode
==============================  ======  ===============  ====================

Every input goes straight to a flop and every output comes from one. The
command and completion ports leave 666 ps of the cycle inside the block, and
the mapping ports 556 ps, before uncertainty and derate.

Resets
------

The resets are ``rst_n`` (core), ``ring_rst_n`` (ring) and ``trst_n`` (TAP),
all active low. Their minimum lengths and what each one alone does to work in
progress are specified in *boreray-kve interface*, section Resets. This
section says how that is built.

``rst_n``
   A reset synchronizer on ``clk`` (two of the kit's asynchronous-reset
   flops) asserts at once and releases on the second clock edge. Its output is
   forced inactive when ``test_mode`` is high. Core flops that need a reset get
   it synchronously from there, because no ASAP7 scan flop has an asynchronous
   reset. The slice gets its reset from a top flop and treats it as
   synchronous. The core's active flag, synchronized into the ring domain,
   makes the node refuse writes.

``ring_rst_n``
   A synchronizer on ``ring_clk``, built as the core's (it asserts at once and
   releases on the second ``ring_clk`` edge), also forced inactive in test
   mode, resets the ring node and the mirror. It clears the node's write request but not
   the held write, so a write that the core has already seen is applied
   whole, and one it has not seen is dropped.

``trst_n``
   The TAP flops are the kit's non-scan asynchronous-reset flops, reset
   directly by ``trst_n`` as IEEE 1149.1 requires. This reset is never forced
   in test mode. It clears the TAP controller, the instruction register,
   ``SCAN_CFG``, the BIST request flop and the status copy, and leaves the
   crossing synchronizers running.

The reset synchronizers and the TAP are the only flops left out of scan. All
three resets are asserted together at power-up. Chip integration must also
reset the host interface's framing and outstanding list, and the mapping
engine's queues, with ``rst_n`` (see *boreray-kve integration notes*).

Test
----

Scan
~~~~

The block has 16 scan chains that run through the slices and the top logic
alike. Each slice has four segments (``scan_in[3:0]`` and ``scan_out[3:0]`` on
the slice), stitched once in placement order. Chain ``c`` enters segment
``c % 4`` of slice ``c / 4`` from ``scan_in[c]``, continues through top
segment ``c``, and leaves through the ``SCAN_CFG`` muxes to ``scan_out[c]``.
The slice segments are cut into equal bands by position, and so are the top
segments, so every chain has the same length within a flop or two, well
inside the 3% allowed.

A lockup latch (``DLLx1``) ends every segment, and another ends each run of
one clock domain within a segment, such as the ring-domain flops. Flops are
swapped to ``SDFH`` cells by script after the floorplan, and the chains are
stitched by position after the first global placement. Each segment climbs
the west half of its band and comes down the east half, so both its ends lie
near the port edge.

In the first placements a slice segment holds 1,485 or 1,486 flops and a top
segment 614 or 615, so a chain is about 2,100 flops long and one load takes
about 21 us at 100 MHz.

``SCAN_CFG`` selects 16, 4 or 1 chains by concatenation, for testers with
fewer channels. The register sits on the TAP side and is not scanned, so it
holds its value through shift and capture.

While ``test_mode`` is 0, ``SCAN_CFG`` acts as 0 and ``scan_out`` is held
low. The chain tails then carry functional flops that no one reads, so the
outputs stay quiet in the system, and the func and mbist modes time no path
to them without an exception. The slices' own func and mbist constraints cut
their paths to ``scan_out``; at the top nothing reads those pins in these
modes, which the own flat timing check confirms on the routed layouts.

Memory BIST
~~~~~~~~~~~

Every macro runs March C- in parallel. Each slice has a controller for its
five macros, and the top has one for its two. A 256-word macro takes 2,560
cycles (ten operations per word), so a run lasts about 2,600 cycles at 900 MHz
plus the drain and the sweep. Each controller reports done and a fail bit per
macro, and the top gathers them into ``MBIST_STATUS``.

A BIST request from the TAP first drains the core. ``cmd_ready`` falls at
once, and the run starts only when all of the following are true:

* Parser stage 2, the hasher stages and the dispatch output registers hold no
  entry, and the parser's error queue is empty.
* The tracker is empty, which also means that no mapping request is
  outstanding and no fill is pending.
* Every list context is free.
* Every slice has all its request credits back, and the top response
  registers are empty.

A partly received entry may stay in the parser during the run. The status
register shows the wait as ``DRAINING``. After the run each slice sweeps its
meta words, so the cache is empty afterwards.

The drain condition includes the parser, hasher and dispatch stages because a
command between beat 3 and allocation is in none of the other units. Without
them, an entry captured just before the request would allocate during the run,
write staging under test and read March data as its lookup.

TAP
~~~

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register,
BYPASS, IDCODE (selected after Test-Logic-Reset) and private instructions for
``MBIST_CTRL``, ``MBIST_STATUS`` and ``SCAN_CFG``. Codes and register layouts
are specified in *boreray-kve interface*, section Test access port. An update
of ``MBIST_CTRL`` that shifts in a 1 raises the BIST request to the core on
the falling edge of ``tck``. The core sends its status to the TAP side again
after every handshake, each of about seven ``tck`` cycles, so a change reaches
``MBIST_STATUS`` within two handshakes and the copy recovers by itself after
``trst_n``.

The manufacturer code and the version in ``IDCODE`` are set by the top's
parameters ``JEDEC_ID`` and ``VERSION``, but each of their 15 bits comes from
its own ``kve_id_bit``, a tie-high and a tie-low cell of the kit with the bit
wired to one of them. Both cells of every pair stay in the netlist and in the
layout, fixed side by side in one row, and each bit keeps a net of its own
that only its tie drives and only the TAP's capture logic reads. A metal
revision can therefore set any manufacturer code and raise the version by
moving the bit's readers from one tie's output to the other's, with no change
to the base layers (release 1.2, review rows 36 and 38). Synthesis would
otherwise fold these constants into the capture logic and drop the unloaded
ties, so its script keeps every tie cell and the bits' nets, and the router
leaves them alone.

Floorplan
---------

Slice
~~~~~

The slice is a rectangle with all ports on its south edge. In its own
(``R0``) view:

* Ways 0 and 1 stack on the west edge (``MY``, pins facing east), and ways 2
  and 3 on the east edge (``R0``, pins facing west).
* The meta SRAM stands at the north centre.
* Each way's compare and BIST collar sit at its SRAM's pin edge, the set
  pipeline and the forwarding logic in the middle, and the credit queues at
  the port edge.
* Pins cluster on the 80 um of the south edge nearest the east corner, on M5.
  Each placement at the top turns this corner towards the die centre.

Macros keep a vertical orientation because their pins are on M4. The two way
macros stacked on each side set the core height, 2 x 84 um rounded up to 623
rows of 0.27 um, which is 168.21 um.

The width follows from the content at 56% utilization (cells, tap cells and
macros over the core area). The plan sized it from estimates: five macros of
16.72 x 84 um (1,404 um2 each, 7,022 um2 in all) and 25,000 cells. The first
slice synthesis (run 1) placed 20,919 cells with 5,942 registers in
3,594 um2, a mean of 0.172 um2 per cell, because a third of the area is scan
flops (``SDFHx1`` is 0.364 um2). With that mean:

==========================  ==============  ==============  ==============
figure                      plan estimate   first run       core height
==========================  ==============  ==============  ==============
cells                       25,000          20,919
cell area (um2)             4,300           3,594
cells and macros (um2)      11,322          10,616
core at 56% (um2)           20,218          18,957
core width (um)             120             113             168.21 um
==========================  ==============  ==============  ==============

The plan's 120 um width thus follows from its cell estimate. The flow sizes
the core from the synthesized cells after the scan swap, with 1.2% for taps,
which gave a core of 111.83 x 168.21 um and 56.8% after placement in the first
runs, with a margin of 1.08 um on each side: a slice of 113.99 x 170.37 um
(aspect 1.49). The slice frozen with the RTL of release 1.0 was
113.454 x 170.64 um (aspect 1.50).

The clock gates of release 1.1 took the enable multiplexers out of the
netlist (13,166 cells at synthesis in place of 19,113), and release 1.1 kept
the frozen width, so its core held the gated netlist at 53.9% after
placement. Release 1.2 derives the width again at 56%, from what placement
will hold: the cells after the scan swap with the spare and identification
cells, 1.2% for taps, the macros, and 5.2% more for the buffers and ties that
placement adds (run 28 read 2,898 um2 of cells at the floorplan as 53.9% of
the frozen core after placement). That gives a core of 107.784 x 168.48 um
and a slice of 109.944 x 170.64 um (aspect 1.55, 18,761 um2 against
19,360 um2), which the floorplan check reads at 55.9% after placement.

Top
~~~

The slices are placed two by two with a horizontal strip of top logic between
the north and south pairs. They sit ``R0`` (north-west), ``MY`` (north-east),
``MX`` (south-west) and ``R180`` (south-east), so all four port edges face the
strip and all four pin clusters face the die centre. The channel between the
two slices of a pair is 10 um wide.

West to east along the strip sit the parser, completion builder and list
iterator, then the hasher and tracker, the dispatch crossbar at the centre,
and the staging SRAM with the mapping interface in the east half. Both top
SRAMs stand against a long edge of the strip, off the main east-west flow,
because they block M1 to M4. The staging SRAM sits at the east end under the
north edge and the list context SRAM at the west end over the south edge. The TAP, ring node, top BIST controller and reset
synchronizers sit at the centre of the strip's south side, next to the channel
that carries the south-edge pins.

The strip's height is set by the nets that cross its busiest cut, next to the
crossbar, counted at about 1,250. Horizontal wiring runs on M2, M4 and
M6:

=====  =========================  ==============
layer  pitch                      tracks per um
=====  =========================  ==============
M2     7 tracks per 0.27 um row   25.9
M4     0.048 um                   20.8
M6     0.064 um                   15.6
=====  =========================  ==============

M2 is left to cell pin access and local nets, and half of the M4 and M6
tracks serve long nets, because the rest goes to local wiring, via access and
the grid. That gives 0.5 x (20.8 + 15.6) = 18.2 nets per um of height, and
1,250 / 18.2 = 69 um, so the strip is 70 um tall (260 rows, 70.2 um).
Beside the staging SRAM (46.8 um tall) only 23.4 um keep M4, and the cut
there offers 0.5 x (20.8 x 23.4 + 15.6 x 70.2) = 790 tracks.

The global route with the slices' real pins (run 3) used 47.8% of M4 and
44.4% of M6, close to the 50% share assumed above. It ended with 112 tracks
of overflow on 110 gcell edges, all east-west, between the crossbar and the
pin clusters of the east slices. The placer had also put the ring node and
the TAP down in the south channel, far from the strip. The channels between
the slices of a pair therefore have no rows, and fences hold the test logic
in a 30 x 20 um box at the centre of the strip's south side and the parser's
registers in a column at its west end. At 30 x 20 um the test fence's rows
overflowed east-west, and at 40 x 30 um it still crowded the crossbar's wires,
so it runs 60 um along the strip's south edge and 20 um into it. With the fences the units fall into
the plan's order, at a cost of 42 ps and 120 tracks of overflow (run 5),
against 2 tracks without them (run 4). The plan's order is kept, with run 4
as the fallback. With the slices' channels left without rows the top routes
globally with no overflow and in detail with no violation (runs 11 to 16),
and the slice does too, so the outline is frozen.

The die is two slices wide plus the channel and two slices tall plus the
strip. With the first-run slice that was 2 x 113.99 + 9.97 = 237.95 um by
2 x 170.37 + 70.2 = 410.94 um, and with the slice of releases 1.0 and 1.1
236.898 x 411.48 um. With the slice of release 1.2 it is
2 x 109.944 + 9.99 = 229.878 um by 411.48 um (94,590 um2 against
97,479 um2), as the flow gives it after snapping to tracks. The plan's
250 x 420 um came from its 120 x 175 um slice. The channels measure 9.96 um
between the slices' edges, within a site of the 10 um target. The strip stays
70.2 um tall: the global route of the shorter strip kept one east-west edge
beside the crossbar a track over until M4 and M2 kept their tracks (review
row 44), so it shows no room to lower it.

The first top synthesis (runs 2 and 3) placed 44,299 cells, 2.5 times the
plan's 18,000. The strip absorbs them at its wiring height, so the cell count
does not change the outline.

Pins and layers
~~~~~~~~~~~~~~~

The command and completion pins sit on the west edge at the strip's west end,
the mapping pins on the east edge at its east end, and the ring, TAP, scan,
``test_mode``, ``clk`` and ``rst_n`` pins on the south edge at the foot of the
channel between the south slices.

Slices route signals on M1 to M6, and the top on M1 to M7. M8 and M9 carry
power only. Over the slices the top uses M7 only.

Every input of every top reaches each of its loads within 20 um of its pin
(Manhattan, from the middle of the pin's shape to the load cell's origin),
since a timing view gives an input its whole net as one capacitance and
leaves out the wire to a far first cell. Repair after placement can move an
input's first cell far inside the edge, so each top's last stage before fill
buffers every input that reaches farther at its pin with an SLVT ``BUFx4``
(16 of A's, 23 of the 1 GHz grade's and 9 of the derivative's, nearly all
``map_rsp_data`` bits), and ``make input-reach`` checks the final layouts.
The farthest input afterwards is 14.6 um from its load in A and B, 10.6 um
in the grade and 14.2 um in the derivative.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a functional fix after
tape-out can be made in metal and vias alone. Each group holds cells that the
design already uses, enough for a small state machine or a few gates of a
fix:

.. list-table:: Spare cells of one group
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``SDFHx1`` (RVT)
     - 2
     - state, a scan flop like the design's own
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - two-input logic
   * - ``AND2x2``, ``OR2x2``, ``XOR2x2``
     - 1 each
     - two-input logic, compares and parity
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - complex gates
   * - ``INVx1``
     - 2
     - inversion, or a pair in front of a pin
   * - ``BUFx2``
     - 1
     - a buffer
   * - ``TIEHIx1``, ``TIELOx1`` (LVT, since the kit has no RVT tie cell)
     - 1 each
     - hold the group's inputs

The slice has 30 groups (480 cells, 56.9 um2, 1.85% of its placed cell area)
and the top 56 (896 cells, 106.1 um2, 1.62%), within the 1.5 to 3% planned.
Groups are spread evenly over the rows that hold each level's logic: the
slice's region between its SRAMs, and the top's strip and the rows at the
south end of the channel between the south slices. Stacks of rows under 5 um,
such as the clock repeater islands, get none. After placement every register
lies within 16.2 um of a group in the slice and 12.5 um at the top, against
25 um planned. A group is a block of three rows, with instance names
``spare_GROUP_KIND_INDEX``.

Spares are placed in the floorplan, before the logic, and are fixed. Every
input is held by the group's own tie cells, never by the rails, and every
gate output is open. The router never resizes, buffers or removes them: the
gates, the ties and the tie nets are untouchable from the floorplan on, and
the flops from the end of the clock tree, since the tree builder must move
their clock pins. The spare flops are clocked from ``clk`` before the tree, on
the ungated register tree, with D on the tie-low net and SE on ``scan_en``,
and the stitch puts them into the segment of their band like any other flop,
so they count in the chains' balance. Only the spare cells and their tie
nets are frozen, not the chain nets through the flops, so hold repair still
serves the shift paths.

Sign-off needs no entry for them. With ``scan_en`` low the spare flops reach
no output, so ``equiv`` and ``rtl`` drop them as unobservable, and the
structure check finds no constant output, unread input or open net among
them. The scan shift simulation shifts through them.

Power
-----

Each rail's bumps sit on a 50 um pitch across the die, with VSS offset from
VDD by 25 um in both directions, so that the two rails alternate in a
checkerboard: 72 bumps on the die of 236.90 x 411.48 um, 32 for VDD and 40
for VSS. They are the power
sources of the top, each modelled as points on the straps under its pad.

==========  ===============================================================
level       grid
==========  ===============================================================
slice       M1 and M2 rails, M5 straps, M6 straps that are the slice's power pins
top         M1 and M2 rails and M5 and M6 straps in the strip and channels, M7 straps over the whole die, M8 and M9 mesh under the bumps
==========  ===============================================================

Static IR drop must stay within 3% per rail at 1.25 times the highest of the
workload, scan-shift and parallel-BIST power. The slice and top drops add, so
the 3% is shared out as 0.5% in the slice and 2.5% at the top, because the top
mesh carries the current of all four slices. Sign-off measures the drop at
workload power, so its limits are 0.5 / 1.25 = 0.4% and 2.5 / 1.25 = 2.0%.

We measure the drop of each level in all three modes, each time on the final
layout with the activity of a bench run and the mode's constraints:

* Workload: the ``workload`` run at 900 MHz, in ``func``.
* BIST: the ``bist_power`` run, in which every macro runs March C- in
  parallel at 900 MHz, counted while ``RUNNING`` is high, in ``mbist``.
* Scan shift: the ``scan_shift_power`` run, random words through all 16
  chains at 100 MHz, counted over the shift, in ``scan_shift``.

At the top, each slice counts with the power of the slice's own run in the
same mode. ``make ir-scaled`` takes 1.25 times the highest of the three drops
on each rail of each level, adds the slice's to the top's, and holds the slice
to 0.5%, the top to 2.5% and their sum to 3%. The figures below are from run
28, the release run of 1.1. The top's power includes its four slices.

=====  ==========  ==========  =========  ========  ========
level  mode        power       macros     VDD drop  VSS drop
=====  ==========  ==========  =========  ========  ========
slice  workload    15.3 mW     10.3 mW    0.145%    0.141%
slice  BIST        25.7 mW     19.9 mW    0.165%    0.142%
slice  scan shift  12.3 mW     10.1 mW    0.035%    0.035%
top    workload    75.8 mW     65.8 mW    0.998%    0.723%
top    BIST        115.7 mW    107.7 mW   1.204%    1.215%
top    scan shift  55.6 mW     52.7 mW    0.595%    0.580%
=====  ==========  ==========  =========  ========  ========

With the clock gates of release 1.1, BIST sets the highest drop on every
rail of both levels, because every SRAM gate is open in every cycle of a
March run while the workload opens them in about a tenth of the cycles.
Scaled by 1.25, the slice takes 0.206% on VDD and 0.178% on VSS, and the top
1.505% and 1.519%, so VDD reaches 1.711% and VSS 1.697% of the 3%. Release
1.0.1 reached 2.125% and 2.109% (run 25), with BIST and workload within 2% of
each other, because the SRAMs were clocked in every cycle in both.

=====================  ========  =============
macro                  power     count
=====================  ========  =============
``fakeram_256x128``    1.6 mW    20 (5 per slice)
``fakeram7_64x256``    2.0 mW    1
``fakeram7_128x64``    0.8 mW    1
=====================  ========  =============

The macros take 8.0 mW per slice and 34.8 mW in all. These figures rest on
the typical-only SRAM views and are estimates. They are added in every mode,
scan shift included. Cell power comes from the activity of each mode's run.
The SRAM views charge their power to the clock edge alone, whatever the
access, so their share follows the clock edges that each SRAM's gate lets
through.

Budgets
-------

Cycle
~~~~~

The cycle at 900 MHz is 1111 ps. Setup uncertainty takes 30 ps, leaving
1081 ps, and the 5% OCV derate takes about 54 ps more. About 1030 ps is left
for logic and wire, including clock-to-output and setup of the flops.

The SRAM clock-to-output time is 218 ps in the typical-only views, and
sign-off adds 10%, so the budget is 240 ps. The stage-8 read path then leaves
about 790 ps to bring the 640 read bits to their stage-9 flops, which is why
each way's compare sits at its SRAM's pin edge. SRAM figures are estimates
until a view with corners exists.

Partition boundary
~~~~~~~~~~~~~~~~~~

Every path across the slice boundary is flop to flop. The launching side may
use at most 40% of the cycle up to the pin (444 ps), so at least 60% (667 ps)
is left on the far side. The slice constraints therefore put 444 ps of
external delay on the slice inputs and 667 ps on its outputs, and each level
closes alone.

Size
~~~~

The plan estimated 25,000 cells per slice and 18,000 at the top, which is
43,000 unique and 4 x 25,000 + 18,000 = 118,000 placed. The tracker costs
about 250 cells per entry, so 32 entries take about 8,000 of the top's cells,
and each further entry adds 250. The tracker as built costs about 510 cells
per entry, because every entry keeps its own CID, state, location and a
dependency vector of ``IN_FLIGHT`` bits, and until release 1.1 storage
flops carried enable multiplexers rather than clock gates.

================  ==============  ========================  ==================================
level             plan estimate   first placement           frozen RTL, synthesis (run 18)
================  ==============  ========================  ==================================
slice             25,000          20,919 (run 1)            19,102 logic cells
top               18,000          44,299 (run 3)            42,559 logic cells
unique            43,000          65,218                    61,661
in all levels     118,000         127,975                   118,967
================  ==============  ========================  ==================================

Release 1.1 turned the enable multiplexers into clock gates, and sign-off
counts 13,161 cells in the slice and 31,801 at the top at synthesis, 84,419
in all levels (run 28). The planned sizes below are upper bounds for
sign-off, which allows 1.5 times them, so the smaller netlists need no
change of plan, and no logic was added to reach a size.

The top is the level that grew. ``IN_FLIGHT`` was to be set within its range
to bring the top nearest 18,000 cells, and with the top well above that it
takes the smallest value that meets the throughput target with a spare entry
(see Tracker depth).

The planned sizes in the specification's limits follow the frozen design:
19,000 cells for the slice and 43,000 for the top, against which sign-off
holds the synthesized cell counts. The estimates of 25,000 and 18,000 were
made with ``IN_FLIGHT`` free within its range. Throughput sets it at 34, and
at about 510 cells an entry the tracker alone takes about 17,000 of the
top's cells, so the top cannot come near 18,000. The slice came out below
its estimate because its storage is in the five SRAMs.

Tracker depth
~~~~~~~~~~~~~

Throughput sets a floor on ``IN_FLIGHT``. A retrieve miss holds its entry for
about L + 22 cycles, where L is the mapping latency: about 10 cycles from
allocation until the request leaves, L cycles in the mapping engine, and about
12 cycles for the response, the completion, the fill and its acknowledge.

The tracker must never fill at the target rate. With 30 entries and L = 96,
entries are held for 118 cycles, the tracker is full for part of every
command period, and the period grows to 4.07 cycles. Staging and slice
arbitration, which can delay a miss by up to about 6 cycles, and the cycle
between retirement and reuse add to the hold time. The floor is therefore

  ``IN_FLIGHT`` >= (L + 22 + 6) / 4 + 1 = (96 + 22 + 6) / 4 + 1 = 32

so the estimate gives 32. The workload run measured more. Its misses hold an
entry for about 126 cycles at L = 96, since the completion must be accepted
and the fill acknowledged before the entry retires. The figures from the
workload run (seed 1; seeds 2 to 5 for 34) were:

==========  ======================
IN_FLIGHT   cycles per command
==========  ======================
32          4.016 (35 refused cycles)
33          4.000
34          4.000
36          4.000
==========  ======================

``IN_FLIGHT`` is 34, the smallest value that meets the target with one
entry to spare for arbitration. The requirements accept 24 to 40, and values
below 33 miss the throughput target at the assumed latency.

Mapping latency
~~~~~~~~~~~~~~~

The throughput holds for a mapping latency of up to 96 cycles (107 ns). This
is an assumption on the mapping engine that chip integration must meet, and
the workload run tests it with the latency fixed at 96.

Lists
~~~~~

A list walk reads each of the 1,024 sets once, 256 per slice with the slices
in parallel, so a list costs at least 256 cycles. The iterator keeps one scan
per slice outstanding, so the response buffer of a slice never holds more
than four matched keys. A walk therefore takes one slice round trip per set,
several times the 256-cycle floor. Lists are not counted in the throughput
target. A list that finds all 32 contexts busy stalls intake as specified in
*boreray-kve interface*, section Ordering, so a burst of long lists can hold
up other commands for hundreds of cycles.

Cells and clocks
~~~~~~~~~~~~~~~~

* SLVT cells are at most 28% of the cells.
* Hold buffers take under 10% of the cell area.
* Core skew stays within 100 ps across the hierarchy in every mode.

Metal revision B
~~~~~~~~~~~~~~~~

Revision B changes the top in metal and vias alone, over the base layers of
revision A (since release 1.7, the A laid out with the repaired ring node).
The slice is not changed. B has two functional
changes and a new version, and *boreray-kve interface*, section Revisions,
gives what software sees.

* ``ERROR.MALFORMED_ENTRY`` is set by framing errors alone (status ``0x04``).
  The parser still ends every entry at ``cmd_last`` and still sends one error
  completion for each malformed entry, which counts in ``COMMAND_COUNT`` and
  takes no tracker entry.
* ``BLOCK_ID`` reads ``0x4B560002``. It is a constant of the ring node's read
  multiplexer and has no state, so B changes the gates of two bits there.
* ``IDCODE`` carries version ``0x2`` through the identification tie pairs,
  with the manufacturer code of B's build.

The change list is written against A's final netlist, and every gate it needs
is a spare of the top. The flag's event in A is the inverse of the decode of
all three malformed cases (``stage1_valid`` and any of framing, opcode and
length), and a buffer in front of the flag's gate carries it. B puts the OR2
of ``spare_48``, which stands beside the parser's stage 1 registers, on the
QN outputs of ``stage1_valid`` and ``stage1_framing`` and moves that buffer's
input onto it. In the read multiplexer one net is high when ``BLOCK_ID`` is
addressed with a valid mirror and enters the gates of the bits that read 1.
B ties that input of bit 0 low with the tie of ``spare_0`` and takes the net
into bit 1 through the NOR2 of ``spare_0``, in place of the inverter ahead of
the reset term of bit 1's gate, so that a ring reset still clears the bit. The identification bits follow the tie pairs of A as in section TAP.
No cell is added, removed, resized or moved. Hold on the changed paths is
met by the cells' own delays, so no spare buffer is needed.

The stage refuses to start unless A's and the slice's final DEF and GDS
carry the SHA-256 sums of release 1.7, so that B always fits A's base masks
(review row 48). The patches in ``eco/rev_b/`` change a copy of the RTL and
of the testbench, which is synthesized with the top's settings as the
reference for equivalence. A chip sets its manufacturer code in B by the make
variable ``REV_B_MANUFACTURER``, which the change list, the RTL copy and the
testbench copy all follow.

The 1 GHz grade
---------------

Release 1.4 adds a second grade of the block at 1 GHz, for chips whose host
interface and mapping engine close at that clock. The grade has revision B's
function and identification, and it keeps release 1.3's outline, pins and
slice places, so that a chip floorplan takes either grade unchanged. Its
levels are ``kve_slice_1ghz`` and ``boreray_kve_1ghz``. Modules, instances,
modes, clocks and ports are those of the 900 MHz grade, and only the numbers
below change.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 1.000 ns in ``func`` and ``mbist`` and at 10 ns in the scan
modes. ``ring_clk`` (4 ns), ``tck`` (20 ns) and the uncertainty (30 ps setup,
8 ps hold) stay as they are.

The host-interface block and the mapping engine run at the grade's clock, so
their external delays keep their share of the period and are rounded up:

==============================  ===================  ===================
interface                       900 MHz grade        1 GHz grade
==============================  ===================  ===================
command and completion          445 ps (40.05%)      401 ps
mapping request and response    555 ps (49.95%)      500 ps
ring, TAP, scan                 1.8 ns, 9 ns, 4 ns   unchanged
==============================  ===================  ===================

The command and completion ports leave 599 ps of the cycle inside the block
and the mapping ports 500 ps, before uncertainty and derate. The cycle leaves
970 ps after setup uncertainty and about 920 ps after the 5% derate.

The slice boundary keeps its split, 40% of the cycle to the sending level and
60% to the receiving one, which at 1.000 ns puts 400 ps of external delay on
the slice's inputs and 600 ps on its outputs.

The grade's constraints are files of its own (``boreray_kve_1ghz.func``,
``.mbist`` and ``.system``, and ``kve_slice_1ghz.func`` and ``.mbist``), which
set the period and the two budgets and source the 900 MHz grade's shared
files. The scan modes use the 900 MHz grade's files, which do not depend on
the functional clock. The 900 MHz grade's files are not changed, so its
stages rebuild to the same layouts.

Budgets of the grade
~~~~~~~~~~~~~~~~~~~~

* Setup and hold close in every mode at both corners.
* Core skew stays within 90 ps across the hierarchy. The 900 MHz grade's
  100 ps is 9% of its period, and 9% of 1.000 ns is 90 ps.
* Clock-path slew stays within 80 ps. The bar is derived from the 60 ps
  typical bar at the register clock pins (section Clock slew), not from the
  period, so it does not scale.
* SLVT cells are at most 28% of the cells, and hold buffers take under 10%
  of the cell area, as in the 900 MHz grade.
* The SRAMs' fixed power grows with the clock: 1.6 mW x 1.111 gives 1.78 mW
  for ``fakeram_256x128``, 2.0 mW gives 2.23 mW for ``fakeram7_64x256`` and
  0.8 mW gives 0.89 mW for ``fakeram7_128x64``, each rounded up.
* Workload power stays within the 900 MHz envelope, 18.0 mW a slice and
  90.0 mW for the top with its four slices, because the chip's power and
  thermal budget for the block does not grow with the grade.
* Static IR drop at workload stays within 0.4% in the slice and 2.0% at the
  top, and within 3% in all at 1.25 times the highest of the workload, scan
  shift and BIST, with BIST at the grade's clock (section Power).

Mapping latency at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~

The tracker is sized for a mapping latency of 96 cycles (section Tracker
depth), which is 96 ns at 1 GHz. This is a changed requirement on the mapping
engine for the grade: it must answer within 96 ns, where the 900 MHz grade
allows 107 ns. A mapping engine that keeps 107 ns gives 107 cycles at 1 GHz,
and the tracker then fills at the target rate. The workload's cycles per
command at 107 cycles, measured on a copy of the testbench with the mapping
model's bound raised, is given in the table below. The testbench itself keeps
its bound of 96.

=================  ===================  =====================  =================
mapping latency    cycles per command   commands a second      testbench bar
=================  ===================  =====================  =================
96 cycles (96 ns)  4.000                250 million            met
107 cycles         4.032 (4.029-4.035)  248 million            missed (4.0)
=================  ===================  =====================  =================

The figures are the workload's on seeds 1 to 5 at 1 GHz (``make
map-latency``, run 32). At 107 cycles the tracker refuses intake in 64 to 77
cycles of the run. The slowdown is less than the 4.1 cycles that the hold
time of an entry suggests, because only the workload's fixed-latency misses
take 107 cycles and the rest are spread from 1 to 107.

Slice and top of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The released slice meets the grade unchanged, with +88.7 ps of setup at SS
and 17.07 mW at the workload, so the grade takes its layout and views byte
for byte and both grades share its masks. The top is laid out again from
synthesis at 1 GHz with the 900 MHz top's flow and floorplan. Two things
differ from the 900 MHz top:

* The pin placer places pins by the netlist, so the grade's pins are put on
  the layer, shape and place of A's from A's placed DEF before global
  placement. The die, the pins, the slice places and both abstracts are
  compared with A's and must match exactly.
* Repair at 1 GHz adds about 1.3% of cell area, so the top has 57 spare
  groups in place of 56, which keeps A's 1.52% of the cell area.

The grade's top closes with the same units, fences, SRAM places and clock
tree as A's. No useful skew is used, so every port register stays within
sign-off's 50 ps window around the mean arrival, on which the port budgets
count. The units and figures are in the README and the run records of runs
32 and 33.

The row derivative
------------------

Release 1.5 added a derivative of the 900 MHz top, ``boreray_kve_row``, for
chips that have a wide, low slot beside the host-interface block in place of
the tall one that A fills. Release 1.6 lays it out again in a lower outline,
with the staging SRAM moved, a clock tree balanced across corners and the
input-port hold ECO sized from sign-off's reading. Its level, function,
constraints, slot, slice places, orientations and pin sides are release
1.5's. The four slices stand in one row along the north
edge, and the top logic runs in a strip along the south edge. The function
and identification are revision B's, the constraints and budgets are A's,
and the slice is the released one, byte for byte. Modules, instances, modes,
clocks and ports are those of A, and only the floorplan, the pins, the clock
tree's root, the bumps and the spare groups below change.

Outline
~~~~~~~

The slot is at most 470 x 255 um. Four slices side by side take
4 x 109.944 = 439.776 um, which leaves about 10 um for each of the three
channels, as in A. The macro placer puts a slice on the M5 tracks
(0.048 um), so the slices stand at a pitch on that grid, the largest
multiple of 0.048 um that is no more than a slice and 10 um. That is
119.904 um, and the channels are 9.960 um.
Four slices and three channels take 469.656 um, and the die is widened to a
whole site. The height is a slice and the strip, 170.64 + 59.94 um.

==========  ============================  ============================
figure      A                             derivative
==========  ============================  ============================
die         229.878 x 411.480 um          469.692 x 230.580 um
area        94,590 um2                    108,302 um2
slices      two by two                    one row along the north edge
channels    one of 9.96 um                three of 9.960 um
strip       70.2 um, between the pairs    59.94 um, along the south edge
==========  ============================  ============================

The strip runs the whole width of the die, twice as long as A's, and that
accounts for most of the 13,712 um2 that the derivative adds. Its
limits hold the area as a goal of 95,000 to 119,850 um2. Release 1.5's
outline was 469.692 x 240.840 um (113,121 um2), with A's 70.2 um strip.
The strip's height is one layout setting (``ROW_STRIP_HEIGHT``, rounded to
whole 0.27 um rows), which the configuration generator's die-height goal
and the outline check's strip bar follow.

Slices and SRAMs
~~~~~~~~~~~~~~~~

The slices stand west to east in index order at x 0, 119.904, 239.808 and
359.712 um, with their bottom edge on the strip's top edge at y 59.94 um and
no gap between them. ``u_slice_0`` and ``u_slice_1`` are placed ``R0`` and
``u_slice_2`` and ``u_slice_3`` ``MY``, so every port edge faces the strip
and every pin cluster faces the die's centre line (x 234.846 um). The
channels have no rows, as in A.

Both top SRAMs stand against the strip's south edge with a 2 um halo, away
from the east-west wiring in the middle of the strip, because they block M1
to M4. The list context SRAM is placed ``MY`` at the west end, at
(2.0, 2.016) um, near the parser and the completion builder. The staging SRAM
is placed ``R0`` with its west edge 103.2 um east of the centre line
(x 338.046 to 371.296 um), between the pins of slices 2 and 3, on the way to
the mapping interface at the east end. In release 1.5 it stood at
x 294.846 um, inside the region (x 120 to 330 um) where the crossbar and the
tracker meet the inner slices' pins, and over its column only M5 to M7 and
the rows above it are free. The estimate of the tracker to staging SRAM
paths at the new place is +84.5 ps at SS (+157.0 ps in release 1.5's
sign-off). Two test pins of slice 3 (``scan_in[3]`` and ``test_mode``) lie
over the SRAM's column and are reached through the 9 um of rows above it.

Strip
~~~~~

As in A, the strip's height is set by the nets that cross its busiest
east-west cut. We place the strip with the slices' real pins, route it
globally with the flow's layer adjustments (``make cut-row``) and count,
every 2 um, the nets whose guides on M2, M4 or M6 cross the cut. Each cut is
held against the tracks that are free at its x: an SRAM takes M2 and M4 over
its outline, the M2 track under each power rail is taken, and so are the M6
tracks under the power straps. Counted over the whole height, as in release
1.5, the staging SRAM's column looked no narrower than any other. At the
derivative's 59.94 um the tracks are:

=====  =========  ==============================
layer  tracks     usable at the flow's adjustment
=====  =========  ==============================
M2     1,554      1,554
M4     1,249      1,249
M6     937        843
all    3,740      3,646
=====  =========  ==============================

Release 1.5's strip (70.2 um) loads its busiest cut, 2,053 nets at x 178 um,
to 52.6% of its free tracks, and A's to 52.0% (2,030 nets at x 82 um). We
tried the strip at 54.81 um (203 rows) and at 59.94 um (222 rows) with the
staging SRAM in its new place, each judged at global route:

=========  =======  =========================  =================================
strip      density  global route               busiest cut by share of free tracks
=========  =======  =========================  =================================
54.81 um   0.60     61 gcell edges over        741 nets at x 354 um, 71.5%
54.81 um   0.45     359 gcell edges over       914 nets at x 356 um, 88.2%
59.94 um   0.45     routes                     890 nets at x 348 um, 66.8%
=========  =======  =========================  =================================

At 54.81 um and A's placement density the tightest spot is the test box's
east edge at the south pins, where the logic packed between the inner
slices' pins meets the box. Spreading the logic (density 0.45) clears it and
moves the tightest spot to the staging SRAM's north-west corner, where about
900 nets (slice 3's ports, the staged word to the mapping interface and the
mapping response) must pass over the SRAM on M6 or through the 6 um above
it. No place of the SRAM between the pin clusters of slices 2 and 3 changes
that count, so the strip is 59.94 um, the lowest height that routes. The
busiest cut by count then carries 1,940 nets at x 190 um, 58.2% of its free
tracks.

The units take the placer's order at a target density of 0.45, against A's
0.60, so that the logic spreads toward both ends of the strip. The
derivative keeps A's two fences, the parser's registers in a column at the
west end (x 20 to 32 um) and the test logic in a box of 60 x 20 um at the
centre of the south edge, and adds none. The placer puts the completion
builder near x 104 um, the tracker near x 146 um, the crossbar around
x 273 um, the hasher and list iterator near x 307 um and the mapping
interface at the east end by its pins.

The delay of repeated wire is the slope of delay against distance over long
repeated paths of A's routed top at SS, 76.5 ps per 100 um over 685 paths of
100 to 274 um, with an intercept of 39.9 ps. Release 1.5 charged the median
of short stages, 140.5 ps per 100 um, most of it the repeater's own delay,
and estimated three classes to fail by up to 155 ps that placed at +92.8 to
+153.2 ps.

Pins
~~~~

===================================================  =====  ======  ================================
pins                                                 side   layer   place
===================================================  =====  ======  ================================
``cmd_*``, ``cpl_*``                                 west   M4, M6  within the strip, above the list SRAM
``map_*``                                            east   M4, M6  within the strip
``rst_n``, ``ring_*``, ``test_mode``, ``scan_*``     south  M5      within 30 um of the centre line
``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``       south  M5      within 30 um of the centre line
``clk``                                              south  M5      within 0.5 um of the centre line
===================================================  =====  ======  ================================

The pin placer places every pin inside its span, and no pin stands in an
SRAM's shadow: an edge's pins start 2 um above every SRAM that stands within
20 um of that edge, so the host pins begin at y 25.6 um over the list
SRAM. The placer orders the pins by the netlist, so from release 1.7 each
signal pin is then put back where release 1.6's layout has it (a committed
pin file), and a changed netlist leaves the pin map as it is. A's floorplan
does the same with release 1.2's pins. In release 1.5, 30 of them stood behind it. A ``clk`` pin placed
exactly on the centre line lay off the M5 track grid and left two routing
faults on the pin, so the pin placer puts it on a track within 0.5 um. The south pins surround the test box,
whose top row holds the 15 identification tie pairs. The top routes signals
on M2 to M7, with M7 alone over the slices, and M8 and M9 carry power only.

Clock root
~~~~~~~~~~

The tree is rooted at the ``clk`` pin at the south centre. An entry buffer at
the pin and a centre buffer beside it feed a root buffer for the top's
registers and a driver for each pair of slices. The slice clocks form an
H-tree along the strip's south half, where the crossbar's wires are fewest:
each pair's trunk runs to the point midway between its two slices' clock
pins, where it splits to each pin. Every slice is thus reached over the same
wire, 186.4 um along the strip and 56 um up to its pin, so the inner slices
need no delay cells, whose delay would scale with the corner where the
outer slices' wire delay does not. A repeater stands at most every 30 um,
and the branch nets are held to M6 and M7. Each branch has 13 stages.

The trees behind the register clock gates, the register tree, the SRAM
branches and the ring clock in the scan modes are built as in A. The top's
registers are then balanced against the slices' registers across the
hierarchy by delay buffers at the root. A buffer moves the gap alike at
both corners, so the count is set where the worse of SS and FF is least,
on the stage's estimate plus the offset that sign-off read beyond it on a
routed layout of the same tree (-14.8 ps at SS and -4.7 ps at FF). With
nine buffers on the register side, sign-off reads the slices' mean register
arrival 8.6 ps before the top's at SS and 0.2 ps before it at FF. One buffer
more on either side would leave the worse corner at about 11 ps or more.

Release 1.5 balanced at the typical corner with delay cells on the inner
branches and one repeater every 70 um, and read a gap of -36.0 ps at SS and
-9.5 ps at FF, with branch wire delays from 21.9 to 33.2 ps. The repeaters
added here raise the insertion delay of the top's registers to about 638 ps
at SS, against 552 ps in release 1.5 and 559 ps in A.

After routing, a scripted ECO stage gives the next drive strength to each
register clock gate whose output net reads over 76 ps of slew at SS. Three
gates of the smallest size each drive their subtree's root buffer about
15 um away, and the worst read 80.4 ps in flat timing before the ECO.

Input-port hold
~~~~~~~~~~~~~~~

The port budgets count from the register nearest the mean clock arrival at
the strip's registers. A scripted ECO stage on the routed database reads
the constraints again on the extracted tree, so that it counts from a
register chosen on the wires as sign-off does, and pads every functional
input port's end under a target at FF. The target is the largest gap
between the router's hold reading and sign-off's over the strip's 484 input
ends on a routed layout of this release (7.7 ps, at ``map_rsp_data`` into
``u_map_if.result_tag[0]``), plus the top's hold margin of 5 ps, which
every end then keeps at sign-off: 12.7 ps. The stage fails if any end is
still under the target. On the released layout the router reads the worst
input end at +22.8 ps, so no end is padded, against 245 buffers on 223 ends
in release 1.5, whose target of 35 ps was set by the flat check's reading
from a register that sign-off does not use.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is A's (section Power). A net's bumps stand where its M8 and M9
straps cross, 50 um apart, with VSS 25 um off VDD in both directions. A bump
stands only where its whole 16 um pad lies on the die, so the derivative has
36 VDD bumps and 45 VSS bumps, 81 in all, against A's 32 and 40.

Spare cells
~~~~~~~~~~~

Each group holds A's cells (section Spare cells), and the groups are spread
over the strip's rows. The strip is twice as long as A's, so A's share and A's reach cannot both hold,
and the derivative is held to 1.5 to 3% of its standard cell area with every
register within 25 um of a group. With A's 56 groups the cell area after
repair took the share to 1.46%, so the derivative has 60 groups (960 cells,
113.7 um2), 1.57% of 7,225.9 um2 of standard cells. The farthest register
lies 17.9 um from a group.

Function, constraints and budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The function and identification are revision B's (section Metal revision B).
A copy of A's RTL with B's patches (``make row-copy``) is synthesized with
A's settings, so ``ERROR.MALFORMED_ENTRY`` is set by framing errors alone,
``BLOCK_ID`` reads ``0x4B560002`` and ``IDCODE`` reads ``0x24B56001`` with
the default manufacturer code. The top is laid out from synthesis and shares
no mask with A or B. The slice's masks are the released ones.

The constraints are A's files, unchanged in every mode, so the clocks, the
port budgets (445 ps for command and completion, 555 ps for mapping) and the
slice boundary's split are A's. Each slice's verdict and power come from the
released slice's sign-off run, as for A. The derivative keeps A's budgets:

* Setup and hold close in every mode at the slow and fast corners.
* Core skew stays within 100 ps across the hierarchy (60 ps from release
  1.6 at SS and at FF in every mode), and clock-path slew within 80 ps.
* SLVT cells are at most 28% of the cells, and hold buffers take under 10%
  of the cell area.
* Static IR drop at workload stays within 0.4% in the slice and 2.0% at the
  top, and within 3% in all at 1.25 times the highest of the workload, scan
  shift and BIST.
* Workload power stays within 90 mW for the top with its four slices.
* The 16 scan chains stay within 3% of each other, with the lockup latches
  of section Scan.
* The testbench's bars hold, at most 4.0 cycles a command and a hit within
  16 cycles.

Verification
------------

A reference model is written from this specification and *boreray-kve
interface*. One self-checking testbench of the top, written from the
interface, covers both levels (the slice level names ``dut.u_slice_0``). Its runs are:

================  ===============================================================
run               checks
================  ===============================================================
``workload``      at least 2,000 stores, retrieves and exists with distinct keys, mapping latency up to 96 and a variant fixed at 96, every completion, ``cycles_per_command``
``latency``       longest retrieve hit without contention, ``hit_latency_cycles``
``ordering``      same-key and same-set sequences, back-to-back fill and lookup of the victim in every way at the three closest timings, two fills to one set
``lists``         prefixes and counts, 33 lists followed by retrieves, stall and recovery, a walk over 254 sets while hits keep the meta write-back busy
``errors``        short, long and malformed entries followed by good ones, stale and out-of-range mapping responses
``backpressure``  ``cpl_ready`` and ``map_req_ready`` held low at random, a held list that uses up a slice's response credits
``resets``        each reset alone and together, in mid-traffic, at minimum length, from random and all-ones starts, first access after release
``crossings``     each reset in each cycle of a ring and a TAP transfer
``ring``          reads, writes, refusal while the core is in reset, back-to-back writes, frames of other lengths and for other nodes
``tap``           every row of the TAP instruction and register map: register lengths and capture values, opcodes 0x0 to 0xF, IDCODE fields, ``MBIST_CTRL``, ``MBIST_STATUS`` bit by bit, ``SCAN_CFG``, ``trst_n`` and Test-Logic-Reset, a core reset at eight points of the status handshake
``bist``          BIST started over the TAP in mid-traffic and right after beat 3 of a retrieve, drain, result and traffic afterwards
``bist_stuck``    stuck bits planted in ``u_slice_2.u_sram_way_1`` and every slice's ``u_sram_meta`` in mid-traffic, then five runs that set each of the 22 fail bits in its own mix of runs, then a run with nothing planted, ``MBIST_STATUS`` read exactly after each run
================  ===============================================================

The SRAM models plant a stuck bit in the instances that a run's plusargs
name. ``bist_stuck`` replaces that set between its runs through the models'
package ``kve_sram_fault_pkg``, which the bench writes and every model reads.
Code run r plants each macro whose fail bit b has bit r of b - 3 set, so no
two macros fail in the same runs, and the status is compared with ``DONE``
and exactly the planted fail bits:

====  =========  =====  ==============  ================
run   stuck bit  level  macros planted  ``MBIST_STATUS``
====  =========  =====  ==============  ================
0     96         0      11              ``0x01555554``
1     3          1      11              ``0x02666664``
2     200        0      11              ``0x03878784``
3     63         1      8               ``0x0007F804``
4     127        0      7               ``0x03F80004``
====  =========  =====  ==============  ================

The stuck bit is taken modulo the width of each macro. The target
``bist-bits-selftest`` of the bench makefile ties the staging SRAM's fail bit
low in a copy of the RTL and passes only if ``bist_stuck`` then fails on bit 24.

Two more runs give the activity of the power checks and are not among the
runs above. ``bist_power`` requests one BIST run at 900 MHz with no traffic,
expects ``MBIST_STATUS`` to read ``0x0000000C``, and prints ``bist_start_ns``
and ``bist_end_ns`` at the rise and fall of ``RUNNING``. These are found from
the ports, 2,824 and 2 cycles before ``cmd_ready`` rises again.
``scan_shift_power`` runs ``clk`` at 10 ns whatever period it is given,
selects the 16-chain arrangement, holds ``rst_n`` and ``ring_rst_n`` low and
stops ``ring_clk``, because the ring runs on ``clk`` in test mode. It then
shifts random words into every chain for 8,548 cycles, four times the longest
chain of 2,137 flops, and prints ``scan_start_ns`` and ``scan_end_ns`` around
the shift. The RTL has no chains, so the run passes there as well. It checks
``scan_out`` low outside test mode and that the block answers traffic after it
leaves test mode and takes its resets.

The tracker's ordering rules and the slice pipeline with its forwarding are
model-checked in Murphi, in the models ``kve_tracker`` and
``kve_slice_pipe``. Project scripts cover the scan shift simulation through
every chain, the four-state reset check, flat timing across the hierarchy,
skew across the hierarchy, the slew at every clock pin, IR drop in the scan
and BIST modes, the SLVT share, the hold buffer area and the floorplan
targets.

Flat timing reads both levels' netlists with sign-off's parasitics. From
release 1.6 it counts every port budget from the register that sign-off
chose for that mode and corner, which sign-off's timing tables name for the
same DEF. It reads the parasitics, then the constraints, then the
parasitics again, so that the port loads are timed, prints its reference
register and that register's arrival beside sign-off's, and fails where
the two differ. Release 1.5's check read the constraints before the
parasitics and chose its own register, on an unwired tree and among the
slices' registers too. A therefore read +92.6 ps of setup there against
+82.2 ps at sign-off, and the corrected check reads +81.2 ps. Output ports
still read 22 to 57 ps short of sign-off on the same paths, because the
flat session's timer counts an output budget from the reference register's
early arrival with reconvergence credit, where sign-off counts from its
late arrival; the difference is on the safe side and is left.

Revision B is made as patches to a copy of A's RTL, so A's RTL stays as it
is. A's last change, for release 1.7, mended the ring node's input stage and
the mirror word's load condition (section Configuration ring and crossings),
after faults found by reasoning about resets inside a frame and inside a
handshake. The one before it, for release 1.2, made each bit of the
manufacturer code and version in ``IDCODE`` a tie pair that a metal revision
can rewire (review rows 36 and 38), and the one before that,
for release 1.1, put a clock gate in front of every SRAM, for the workload
power that run 26 measured. The changes before them came from sign-off,
own-check and bench reports (``scan_out`` held low outside test mode, and
``cpl_last`` low without a beat, after the four-state reset check failed on
the routed top; the BIST status word held while ``rst_n`` is low, after the
TAP run's map checks failed). The register clock gates are made by synthesis
and are not in the RTL. A later RTL change needs a reason from a report, a
review or a failing test. The outline of release 1.2 sets the slice at
109.944 x 170.64 um and the top at 229.878 x 411.48 um. The specification's
limits hold their area as goals (slice 18,400 to 18,950 um2, top 89,000 to
95,600 um2), and both sign-off configurations also hold the width and height.

Model-checking results
----------------------

The messages between the tracker, the slices and the mapping engine, and the
read-modify-write pipeline of one slice set, are checked in Murphi with rumur.
*boreray-kve protocol models* describes the models, what they leave out, and
the planted bugs whose traces become bench cases. Both models run at the
smallest size at which requests collide:

=====================  =========================================  ===========  ======
model                  size                                       states       time
=====================  =========================================  ===========  ======
``kve_tracker``        2 entries, 3 keys, 2 locations, one reset  6,522,330    170 s
``kve_slice_pipe``     1 set, 2 ways, 3 keys, 2 locations         9,463,300    79 s
=====================  =========================================  ===========  ======

Both report no error. The tracker model checks ownership of tags, the
locations in completions and in the cache, same-signature order, the BIST
drain and freedom from deadlock. The pipeline model compares every decision
with one taken from the SRAM content with all older writes applied. A set of
three ways did not finish within the time limit, so the pipeline model stays
at two ways. Two ways already fill the window of three writes that a decision
can miss.

The decisions that the models needed are written into the sections above:

* the intake reserves tracker places for the entries in stages 1 to 4, so
  stage 5 never stalls (Commands)
* a retiring entry neither matches nor is reallocated in its retire cycle,
  the waiting window of a mapping request, the sampling of ``FILL_ENABLE``,
  the retirement of a lookup hit, and the need to clear the mapping engine's
  queues with ``rst_n`` (Hazard tracker)
* the fill sent for every successful store, whatever ``FILL_ENABLE`` says
  (Commands)
* the drain conditions that include the parser, hasher and dispatch stages
  (Memory BIST)
* the extra staging read for an entry that was not ready at allocation (Port
  use)
* no stall after the read, the three-entry history, the three forwarded-key
  comparators, meta-only writes for updates in place and LRU changes, and the
  fill acknowledge from stage 11 (Slice pipeline)

The plan's single fifth comparator is not enough, because up to three
forwarded writes can fall in one window and name different ways.

Two points differ between the models and the RTL. The pipeline model writes
the meta word on every lookup hit, while the RTL skips the write for a hit on
the way of age 0. The SRAM content is the same either way, since that write
would not change the word. The model admits an operation against response
credits, while the RTL admits it against room in its own response queues.
Both keep an operation from stopping after its read.
