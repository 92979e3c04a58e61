boreray-kve protocol models
===========================

Two parts of the design are checked in Murphi before their RTL exists: the
messages between the hazard tracker, the slices and the mapping engine
(``model/kve_tracker.m``), and the read-modify-write pipeline of one slice set,
cycle by cycle (``model/kve_slice_pipe.m``). Both are checked with rumur, and
each is kept at the smallest size at which requests collide. ``make model``
runs both full checks and every planted-bug run (the targets are in
``model/model.mk``, which the top Makefile includes). The runs are not part of
CI.

The verifiers are compiled with ``-O2 -mcx16`` and run with 4 threads and a
300 s limit. A run that times out, crashes or reports an error fails its target.
Fields that a state does not use are undefined, so that two states differing
only in stale data count once.

Tracker model
-------------

The model holds ``IN_FLIGHT`` = 2 tracker entries and three keys. Keys 1 and 2
share a signature, so they are ordered as one key while their cache entries
stay apart, and key 3 has a signature of its own. Locations take two values,
which is enough to tell the newest location from an older one.

Each entry goes through the dependency check at stage 5, waits until its
dependency vector is empty, and then looks up the slice (retrieve) or sends its
mapping request (store). A miss response only marks the entry, and the request
builder sends the request later. The mapping engine answers outstanding
requests in any order with found, not found, stored or an error, and updates its
own record of each key when it stores. Completions are accepted by the host in
any order the builder offers them. An entry retires when its completion has
been accepted and its fill, if it has one, has been acknowledged. The host can
also send malformed entries, which become error completions. The environment
can evict a cached key at any time, send a stray mapping response (tag
``IN_FLIGHT`` or above, or a tag that is not waiting), request BIST at any time
and pulse ``rst_n`` once per run.

A message that its receiver does not expect in its present state is an error.
The model checks:

* ownership: one mapping request per tag at the mapping engine, and a tag
  reused only after its entry retired with no slice operation outstanding
* data: a completion of status found carries the mapping engine's location
  for the key, and not found is reported only for a key that engine does not
  hold, and the cache never holds an older location than the mapping engine
  except while the store that changed it is still filling
* order: same-signature entries complete in acceptance order, no two of them
  are past the hazard check at once, and a dependency bit names only a valid,
  older entry
* BIST: no allocation, lookup, fill or slice access while BIST runs, and no
  tracker entry or mapping request is left when it starts
* deadlock: from every reachable state the core can return to an empty
  tracker, an empty intake and BIST idle, without a reset (rumur liveness)

Slice pipeline model
--------------------

The model is one set of two ways and three keys, so a third key forces an
eviction. Every clock cycle is one transition, in which a lookup or a fill of
any key and location may arrive at the stage-7 input register. The stages are
those of the architecture: stage 8 reads the four ways and the meta word, stage
9 registers the read data, stage 10 compares, stage 11 decides (hit select, LRU
update, victim choice, forwarding, response), and stage 12 writes the key way
and the meta word. A stage-12 write takes the SRAM port for its cycle, so the
operation in stage 7 waits, and this is the only stall. The history holds the
writes issued in the two cycles before the decision, and the stage-12 register
supplies the write of the decision cycle itself.

At stage 11 an operation takes the newest meta word from the history, drops a
stage-10 hit on a way that a forwarded write gave a new key, and compares its
own key against the newest forwarded key of each such way. Every decision is
compared with a reference decision taken from the SRAM content with all older
writes applied. The model checks the response (hit, way, location), the way a
fill takes, and the whole meta word written back. The set itself must never
hold one key in two valid ways, its valid ways must hold the ages 0 to n-1, and
invalid ways are filled lowest first.

Results
-------

Runs were made on a 15-core x86-64 host with rumur 2025.02.02.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
     - memory
   * - tracker
     - 2 entries, 3 keys, 2 locations, one reset
     - 6,522,330
     - 54,029,067
     - 170 s
     - 430 MB (not measured again)
   * - slice pipeline
     - 1 set, 2 ways, 3 keys, 2 locations
     - 9,463,300
     - 28,930,660
     - 68 to 79 s
     - 444 MB

Both report no error. The times are from repeated runs on a shared host. About
two thirds of the tracker run is the liveness proof, and the tracker is the run
closest to the 300 s limit, so any growth of its model must be paid for by a cut
elsewhere. Cover points show that the cases of interest are reached. In the
pipeline, a stage-10 hit is dropped on a replaced way, the forwarded-key
comparison hits, three writes are forwarded into one decision, and a read waits
behind a write-back. In the tracker, a same-signature match is excluded as its
entry retires, a store fills with ``FILL_ENABLE`` clear, a stray
response is dropped, and BIST starts after a drain.

What the models leave out
-------------------------

The tracker model leaves out:

* list commands and list contexts, which are not ordered against other entries
  and hold no tracker entry (the BIST drain wait on lists is not checked)
* the staging SRAM port, slice credits and dispatch arbitration. Slice
  operations of different entries may complete in any order, which covers
  every arbitration.
* exist, which differs from retrieve only in its opcode
* more than two entries, so chains of three same-signature entries are not
  covered
* stores that the mapping engine applied but did not answer before a reset
* the sticky ``ERROR.STALE_RESPONSE`` bit itself. The drop is checked, and the
  flag is not held in the state.

Evictions are free to happen at any time, which covers every pattern of fills
by other keys of the same set.

The slice pipeline model leaves out:

* scans, which read and never write the set
* the meta sweep (the model starts from an invalid set) and other sets, which
  interact only through the SRAM port
* key length and the length mask, since keys are identities here
* the request credit FIFO, reduced to the stage-7 register
* three and four ways. One set of three ways and four keys passed 92 million
  states in 9 minutes without finishing, so the model stays at two ways. A
  decision never needs more than the three writes of its window, which two ways
  already fill.

Decisions for the specification
-------------------------------

Each decision below had to be taken to write the models, and the specification
should state it.

Tracker:

#. ``cmd_ready`` counts the entries already in stages 1 to 4 against the free
   tracker entries, so stage 5 always finds a free entry and never stalls.
#. An entry that retires in the cycle another allocates is left out of the
   compare, and its tag is not allocated in that cycle. If the compare still
   matches it, the retire clear and the new vector meet in one cycle, the new
   vector wins, and the entry waits on a tag that is no longer its predecessor.
#. An entry is waiting for a mapping response from the transfer of its request
   until the response. An entry whose miss has been marked but whose request
   has not been transferred is not waiting, so a response for it is dropped
   and flagged.
#. ``FILL_ENABLE`` is sampled once per entry, when its mapping response is
   taken.
#. A store that succeeds while ``FILL_ENABLE`` is clear must still rewrite the
   location of a cached copy of its key. The interface specification (section
   Commands) makes the store's fill depend on ``FILL_ENABLE``, and with the bit
   clear a cached key keeps its old location, so a later retrieve hits and
   returns it. An update operation that only rewrites a cached key would
   need a fourth ``req_kind`` value at the slice boundary. The simpler rule
   was chosen instead: a successful store fills whatever the bit says, and the
   interface specification now states it. The model's constant
   ``STORES_ALWAYS_FILL`` holds that rule.
#. The BIST drain also waits for every accepted entry in the parser, hasher
   and dispatch stages and for a pending error completion. A partly received
   entry may stay in the parser.
#. The drop rule for mapping responses cannot protect a reused tag. After a
   core reset the tracker reuses tag 0 while the mapping engine may still hold
   the old request for it. Two requests are then outstanding on one tag, and
   the old response completes the new entry. Clearing the mapping engine's
   queues with ``rst_n`` is therefore required, not a second line of defence.
#. An entry that is not ready at allocation starts its lookup from staging when
   its vector empties. That is a staging read beyond the three accesses per
   command that the architecture budgets (write, mapping-request read, fill
   read), and the port budget must allow for it.
#. A lookup hit's last slice operation is the lookup itself. The entry retires
   once the completion is accepted and the hit response is back.

Slice pipeline:

#. An operation never stalls after its read. The slice reads only when it holds
   the response credits for every beat of the operation (one for a lookup or
   fill, five for a scan), because a stall after stage 8 would move the window
   of writes that the decision needs.
#. A stage-8 read sees every write issued in earlier cycles. A stage-12 write
   takes the port for its cycle, and the read waits.
#. The history holds the writes of the two cycles before the decision, and the
   stage-12 register gives the third. With only one earlier cycle kept, a
   lookup that reads in the decision cycle of a fill of its own key misses it.
#. Each history entry holds the whole meta word of the set, and the way and key
   when a new key was written. The newest meta word replaces the read one
   whole.
#. A way hits at stage 11 only if it is valid in the newest meta word. If a
   forwarded write put a new key into the way, the hit comes from comparing
   against the newest such key, or else from stage 10. Up to three forwarded
   writes fall in one window and they can name different ways, so the
   forwarded-key comparison needs three 128-bit comparators, not one.
#. A fill of a key already cached and an LRU update write only the meta word.
   A key way is written only when a new key goes into it.
#. Every lookup hit writes the meta word, including a hit on the way of age 0.
#. A fill takes the lowest-numbered invalid way, or else the way of age
   ``WAYS - 1``. A fill into an invalid way ages every valid way by one.
#. A fill is acknowledged from stage 11, one cycle before its write reaches the
   SRAM. This is safe because any read issued later is served by forwarding.
#. The tracker never puts two operations on one key into a slice pipeline at
   once, but the model checks that case too and it passes.

Counterexamples and bench cases
-------------------------------

Each planted bug is a negative target of ``make model``, which passes only when
the verifier fails with the stated message. These runs use one thread, so that
the first error found, and with it the trace, stays the same. Each takes under
5 s. Each trace becomes a bench case.
The first four are slice-level cases at ``dut.u_slice_0``, because only there
can the bench set the cycle spacing of operations to one set. The bench needs
keys whose CRC bits 9:0 are equal and whose signatures differ.

.. list-table::
   :header-rows: 1

   * - target
     - planted bug
     - trace
     - bench case
   * - ``pipe-no-key-forward``
     - forwarded meta at stage 11 but stage-10 hits kept (the plan before the
       review)
     - Fills of A and B take both ways, and A becomes least recently used. A
       fill of C reads the set, the write-backs of A and B hold the port for
       two cycles, and a lookup of A reads next, three cycles behind the fill.
       C replaces A in way 0 while the lookup compares the old keys, and the
       lookup reports A at C's location.
     - Fill a set full, fill a new key and look up its victim as closely behind
       as the slice allows. The lookup must miss. Repeat with the lookup one
       to three cycles later.
   * - ``pipe-two-fills``
     - no key forwarding, fills only
     - Two fills of one key read an empty set in consecutive cycles. The second
       does not see the first's key and takes way 1 as well.
     - Two fills of one key back to back at the slice, then a scan. The key
       must be reported once, at the second location.
   * - ``pipe-short-history``
     - history of one earlier cycle
     - A fill of A decides in the cycle that a lookup of A reads the empty set.
       The fill's write-back follows one cycle later, two cycles before the
       lookup decides, and has left the history by then. The lookup misses.
     - A fill of A, then a lookup of A sent so that it reads in the fill's
       decision cycle (and at each offset from zero to four cycles). The
       lookup must hit at A's location.
   * - ``pipe-no-forward``
     - no forwarding at all
     - A fill of A and a lookup of A arrive in consecutive cycles on an empty
       set. The lookup misses.
     - A fill and a lookup of the same key in consecutive cycles at the
       slice. The lookup must hit.
   * - ``tracker-no-intake-drain``
     - BIST waits only for the tracker and mapping engine
     - A store is captured, BIST is requested the next cycle and starts because
       the tracker is empty, and stage 5 then allocates while BIST holds the
       SRAMs.
     - With the core idle, request BIST through the TAP one to six cycles after
       the last beat of a retrieve. ``DRAINING`` must show, the retrieve must
       complete correctly, and BIST must pass.
   * - ``tracker-stale-mapping``
     - ``rst_n`` does not clear the mapping engine's queues
     - A store on tag 0 is at the mapping engine, ``rst_n`` pulses, a new entry
       takes tag 0 and sends its request while the old one is still held.
     - Reset with requests in flight, the mapping model clearing its queues,
       then a late stray response (tag 0 while nothing waits, and tag
       ``IN_FLIGHT``). Both are dropped, ``ERROR.STALE_RESPONSE`` is set and
       later commands complete correctly.
   * - ``tracker-store-no-update``
     - a store with ``FILL_ENABLE`` clear sends nothing to the slice
     - A store of A fills the cache. A second store of A, taken with
       ``FILL_ENABLE`` clear, gets a new location, and the cache keeps the
       first.
     - Store A, retrieve A (hit), clear ``FILL_ENABLE``, store A again, then
       retrieve A. The retrieve must return the second location.
   * - ``tracker-retiring-match``
     - the compare matches an entry retiring in the same cycle
     - A store of A fails and retires in the cycle that a second store of A
       allocates. The second store keeps a dependency on the freed tag.
     - Two same-signature commands, the second sent at every cycle offset
       across the first's retirement. Every one must complete in order.
