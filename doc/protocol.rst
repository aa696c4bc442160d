Completion protocol
===================

The engine joins two acknowledgments per write and decides when each write, FUA
write and flush may complete. The rules are simple to state, but the state they
depend on is spread over the intake, the merge, the remote-acknowledgment queue,
the five-stage scan pipeline with its three register files, the barrier table
and the completion FIFO, and most of it is read in one cycle and written a few
cycles later. We checked the protocol in two Murphi models before the merge,
scanner and completion builder were written. This section gives the rules the
models check, the decisions they forced, and what each model leaves out.

Rules
-----

Every rule below is an assertion in both models unless the table says otherwise.
The models keep a ghost record of what the environment really sent for each
write, and every completion is checked against it in the cycle it is made.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Checked as
   * - Ownership
     - every write, FUA write and flush makes exactly one completion, or a plain write loses it on overflow; a sequence number is reused only after its write has retired
   * - Data
     - a plain completion only after its own remote acknowledgment; the durable point passes a write only when both acknowledgments were taken; a barrier is released only when every older write of its connection holds both
   * - Durable point
     - never moves backwards (join model)
   * - Order
     - a barrier completion enters the FIFO only after the plain completion of every write it covers, or after that completion was lost
   * - Matching
     - a remote acknowledgment of a plain write never matches a FUA entry, and a FUA write never gets a plain completion
   * - Stall rule
     - a plain completion is lost only when the backlog, counted as in the interface, exceeds queue depth plus FIFO depth
   * - Bounded wait
     - a released barrier is passed by a bounded number of plain completions (message model 2, join model 3)
   * - Deadlock
     - from every reachable state, a state with every window empty, every table entry completed and the FIFO drained can still be reached (message model only, as a Rumur liveness property)

Models
------

``model/murphi/dbe_messages.m`` works at the level of messages. Descriptors,
NAND acknowledgments and remote acknowledgments arrive in any order, and each
scan is one atomic step. The host takes a completion whenever it likes, which
stands for every pattern of ``cpl_ready``. The model holds the window, both
lap-bit bitmaps, the durable point, the barrier table with its release rule,
the remote-acknowledgment queue and the FIFO. The environment may repeat an
acknowledgment while its number is one of the last WINDOW issued.

``model/murphi/dbe_join.m`` is the join pipeline, one rule firing per core cycle.
The ruleset picks what the ports offer in that cycle: a descriptor of any kind,
a NAND acknowledgment, a remote acknowledgment and ``cpl_ready``, all in the
same cycle if the model wants. It has the register files (read at stage 2,
written at stage 5, and a read that meets a write returns the old word, as the
project's register-file model does), the stage-3 bypass, the stage-4 check, the
stage-5 writes and barrier compare, stages 6 to 8, the FIFO credits and the
drain of released entries in cycles that stage 8 leaves free. The NAND path
checks against the registered durable point, writes its local bit in that
cycle and sets the scan request in the next.

Idle fields are undefined in both models (empty queue and FIFO entries, empty
table entries, idle pipeline stages and the ghost of every retired write), so
that history adds no states.

.. list-table::
   :header-rows: 1

   * - Model
     - Connections
     - Numbers, window
     - Barriers, queue, FIFO
     - States
     - Rules fired
     - Time, 2 threads
   * - message
     - 1
     - 4, 2
     - 2, 2, 2
     - 351,860
     - 1,851,612
     - 9 to 12 s
   * - join
     - 1
     - 4, 2
     - 2, 2, 2
     - 2,250,656
     - 14,244,680
     - 140 to 191 s

With 4 numbers and a window of 2 the slot is bit 0 and the lap is bit 1, so
numbers wrap every two windows and the lap bit flips on every reuse of a slot,
the same ratio as 256 numbers and a 64-write window. The release compare is
(D - p) mod 4 < 2, the same rule as mod 256 < 128.

Run ``make -C model/murphi`` to build and check both models. Each must finish in
300 s, or the target fails. ``make -C model/murphi counterexamples`` rebuilds
each model with one decision turned off, on one thread, and fails unless every
one of them finds its counterexample again.

What the models leave out
-------------------------

The message model was first run with 8 numbers and a window of 4. It passed
17 million states in 5 minutes without finishing, and with two connections at
the final size it passed 15 million states in 4 minutes, so both models run one
connection at 4 numbers. Collisions between connections (the round-robin among
requested connections, the barrier class ahead of other requests, and table
entries of different connections released by one scan) are therefore not
checked. Neither is the context store, since the models carry no context data.

The join model sends every acknowledgment exactly once and only for a write in
the window. Repeats, and acknowledgments outside the window, are checked only in
the message model. The join model also has no liveness property, because Rumur's
liveness pass over its 2.25 million states had settled only about an eighth of
them after four minutes, so deadlock freedom rests on the message model. Resets, the sweep and the enable
bit are out of both models, which start just after the sweep.

Decisions
---------

Each decision below came from a counterexample. The counterexample is kept in
``tests/cases`` as a directed case, and each decision is a constant in its model
(``FIX_...``) so that ``make counterexamples`` can show the failure again.

.. list-table::
   :header-rows: 1
   :widths: 5 45 28 22

   * - No.
     - Decision
     - Rule broken without it
     - Case
   * - 1
     - On overflow, the oldest queued remote acknowledgment is applied at once without its completion and the new one joins the tail. Acknowledgments are always applied in the order taken.
     - stall rule, order (a repeat overtook its own original and took its completion)
     - ``protocol_overflow_order.txt``
   * - 2
     - A remote acknowledgment matches a FUA entry only while the entry is not yet released.
     - matching, ownership (a plain write that reused a waiting FUA's number got no completion)
     - ``protocol_fua_alias.txt``
   * - 3
     - A released barrier takes the next free FIFO slot ahead of queued remote acknowledgments.
     - bounded wait
     - ``protocol_barrier_starvation.txt``
   * - 4
     - The backlog of the stall rule counts queued acknowledgments of FUA writes and repeats as well.
     - stall rule
     - ``protocol_backlog_repeats.txt``
   * - 5
     - The stage-3 bypass also takes the word written in the cycle of the stage-2 read, held in a last-write register.
     - durable point moved backwards
     - ``protocol_bypass_last_write.txt``
   * - 6
     - Release marks from the stage-5 compare travel with their scan through stages 6 to 8 and take effect when that scan's completion is written to the FIFO.
     - order
     - ``protocol_release_order.txt``

Decision 1 also closes a worse hole. With the arriving acknowledgment applied
first, a repeat could sit in a stalled queue while its number was reused, and
then complete the new write without its mirror copy. Applied in order, a repeat
is always applied before any acknowledgment taken after it, and a number is
reused only after at least 192 later writes were acknowledged.

Decision 3 matters under repeated stalls that each stay inside the stall rule.
If the host takes completions at exactly the rate remote acknowledgments
arrive, the FIFO stays full and the queue never empties, so with plain
completions first a released flush would wait for ever.

Decision 4 changed the interface. The queue cannot tell a FUA or repeated
acknowledgment from a plain one until stage 5, so those take a queue entry like
any other. For example, with 16 completions in the FIFO, 31 plain
acknowledgments and one repeat in the queue, the old count gave 47, and the next
acknowledgment overflowed the queue.

Rules for the RTL
-----------------

The merge, scanner and completion builder must follow these rules. They are
what the join model does.

1. The scanner picks a queued remote acknowledgment only when a FIFO slot is free after counting the entries in the FIFO, every plain scan in stages 2 to 8, and one slot for a released barrier that waits.
2. A scan that turns out not to make a completion (FUA match, repeat, outside the window) gives its slot back at stage 5.
3. When a remote acknowledgment arrives with the queue full and no free slot, the scanner takes the oldest queued one at stage 2 without a completion, and the new one is written at the tail in the same cycle.
4. The loss is decided at stage 5 and only for a plain write, so a FUA or repeated acknowledgment pushed out on overflow is not counted in ``LOST_COMPLETIONS``.
5. ``LOST_INFO`` records the connection and number of the acknowledgment applied on overflow, which is the oldest queued one.
6. A remote acknowledgment matches a barrier entry only when the entry is a FUA entry, of the same connection, at position number + 1, and not yet marked by a release compare.
7. The register files return the old word on a read that meets a write, and the stage-3 bypass takes, newest first, the result of stage 4, of stage 5, and of the last-write register that holds the word written in the previous cycle.
8. The remote bitmap is written through its bit mask, one bit per scan, so that a stale word never clears a bit that another scan set.
9. The stage-5 compare marks each entry it releases as releasing at once, so that later compares and FUA matches skip it, and sends the marks down stages 6 to 8 with its scan.
10. An entry becomes drainable in the cycle its marks leave stage 8, together with the completion of the scan that released it.
11. A drainable entry is written to the FIFO only in a cycle in which stage 8 writes nothing, and only into a slot that no scan in flight has reserved, one entry per cycle. It is freed in that cycle.
12. Barrier-table entries keep their index until freed, because the marks in stages 6 to 8 name entries by index.
13. A NAND acknowledgment is checked against the registered durable point and next sequence number, writes its local bit in that cycle and sets its scan request in the next cycle.
14. A scan request set in the same cycle as the pick that clears it stays set.
15. A barrier insert sets the scan request of its connection, so that a flush on an idle connection, or one inserted while a scan is in flight, is scanned again.
16. A barrier at position p is released when (D - p) mod 256 < 128, compared on the durable point that stage 4 computed.
