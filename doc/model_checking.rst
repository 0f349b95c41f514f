Model checking
==============

The ordering and replay rules of Boehmite-RAU are checked with two small
Murphi models in ``model/murphi``. The message model follows one source stream
through the reorder store, the response history and configuration changes,
with the network free to lose, repeat and reorder requests. The pipeline model
steps the sequencer's state pipeline and one lane's in-flight table cycle by
cycle. Both run under Rumur (Debian package ``rumur``):

.. code-block:: sh

   make model                 # or: bash model/murphi/run.sh

The script translates each configuration, compiles it with
``cc -O2 -mcx16 -lpthread`` and runs it with 4 threads and a limit of 300 s. A
configuration fails on an error, a deadlock, a time-out or an output without a
verdict, and the script fails if rumur is missing. Four configurations carry a
known fault and are expected to fail on a named assertion, so you see each
check fire. Logs and traces are left in ``build/murphi``. The runs are not
part of CI.

Results
-------

====================== ======== ========================================= ======== ======
Run                    Model    Expected                                  States   Time
====================== ======== ========================================= ======== ======
messages               message  pass                                      231,520  15 s
messages_overtake      message  history write lands on another request    160,354  4 s
messages_reset_early   message  history write to a slot that awaits       941      0 s
                                nothing
pipeline_sequencer     pipeline pass                                      13,500   1 s
pipeline_lane          pipeline pass                                      262,269  29 s
pipeline_short_forward pipeline classify uses a stale expected number     960      0 s
pipeline_no_refresh    pipeline returned old value differs from release   4,925    0 s
                                order
====================== ======== ========================================= ======== ======

A failing run stops at its first error, so its state count is only the part
explored up to it. The whole set takes about 80 s.

Message model
-------------

``messages.m`` holds one source with the 4-slot reorder store and its waiting
bits, the four history slots (EMPTY, AWAITING, DONE, DONE_NOT_EXECUTED), the
window and history enables, and the released requests on their way through a
lane and back as history writes. Sequence numbers are modulo 16 and the
history write carries the low 3 bits, which keeps the distance classes apart
(0, 1 to 4, 5 to 7 retry, 8 to 11 stale, 12 to 15 replay) and scales the
design's 16 and 8 bits down.

Any request of the source can arrive at any time. This covers every loss,
duplicate and reordering on the west side. Responses are checked where they
leave the east port, since what the network does to them later does not reach
the block. The result of a request is a token naming the request and its
stream, so a replay can be checked against the request it asks for. All
numbers are kept relative to the expected number, which removes 16 copies of
every state without losing the slot mapping, because distances 1 to 4 and ages
1 to 4 each cover the four slots once.

==================== ===== ===================================================
Constant             Value Meaning
==================== ===== ===================================================
``SEQ_MOD``          16    sequence numbers
``TAG_MOD``          8     numbers seen by the history write test
``RESULT_ENTRIES``   5     results on their way, a full run of five
``OVERTAKE_LIMIT``   7     releases that may follow a request before its
                           history write is applied
``HISTORY_DRAIN``    1     a sequence reset waits for history writes
``OTHER_OPS``        1     operations of other sources, which share the
                           capacity and hold up the drain
==================== ===== ===================================================

Properties:

- every accepted request is answered exactly once (the number of accepted
  requests without a response equals the waiting and in-lane requests),
- a release moves the expected number past exactly the requests that wait
  right behind it, one number at a time, so releases follow sequence order,
- a REPLAY returns the result of exactly the request it repeats, from the
  current stream, and REPLAY_NOT_EXECUTED and NO_RESULT appear only where the
  request was released unexecuted or with history disabled,
- a history write that passes the test lands on an AWAITING slot of its own
  request, and every AWAITING slot has its result on the way,
- a DISCARDED request was waiting and never released,
- no deadlock, and from every state all traffic can drain (a liveness
  property), so the expected request can always be released.

The model leaves out UNKNOWN_OPCODE, which takes the same path as
WINDOW_OFF (released, not executed, ``hist_not_executed`` set), and the
second source's own ordering, which is the same as the first. Sources share no
sequencer state besides the enables and the capacity.

Pipeline model
--------------

``pipeline.m`` steps one clock cycle per rule. The sequencer part has the
arrival register, the state RAM read (data after the edge, old data on a read
of the address being written), classify with forwarding, and the state RAM
write, for 2 sources with sequence numbers modulo 2. Classify takes the
newest state of its source from, in order, the write stage and the two writes
made in the last two cycles (``FORWARD_DEPTH`` 3). A duplicate that reads a
stale expected number is released twice, which the check catches.

The lane part has a 2-entry input queue, the lookup stage (table lookup and
bank read), the bank data stage, one parking place where an operation waits
for an FADD result while other words pass it, execute, and a 5-stage adder.
The lane holds 2 words in one bank, values modulo 3, an integer operation that
adds 1 and an FADD that adds 2. The bank has one port, and an entry is written
back only in a cycle without a bank read and only while no operation on its
word is in the lane. Execute takes its input from, in order, the one-cycle
integer bypass, the FADD forward path (the result that left stage 5 in the
cycle before), the table value and the bank data. An operation may enter
execute only when no FADD on its word is in stages 1 to 4 and no older
operation on its word is parked.

=================== ===== ==================================================
Constant            Value Meaning
=================== ===== ==================================================
``TABLE_DEPTH``     1     in-flight table entries for 2 words, so a full
                          table is reached
``QUEUE_CAP``       2     lane input queue
``FADD_STAGES``     5     adder depth
``FORWARD_DEPTH``   3     state writes that classify forwards from
``TABLE_REFRESH``   1     waiting operations take table writes (see below)
=================== ===== ==================================================

Properties:

- classify uses the expected number that sequence order gives,
- every operation reads the old value that release order implies, so none is
  lost or applied twice,
- when the lane is empty, each word (table entry or bank) holds the value of
  its operations applied in release order,
- the table holds at most one entry per word and never more than its depth,
- no deadlock, and the lane can always drain.

Checked together, the two parts did not finish in 300 s (29 million states),
so they run apart, with released requests fed straight into the lane queue in
the lane run. The model leaves out the reorder store and pass-through answers
(covered by the message model), the result queues and east port back-pressure,
the other three lanes, and the second bank port. The parking place holds one
operation.

Decisions
---------

The models assume the choices below, where the interface leaves a point open
or states it in other terms.

- A sequence reset is sent to the sequencer only after the history writes of
  every response that left the east port before it have been applied. The
  interface asks this for the responses of every request taken before a
  configuration packet, apart from those that wait in the reorder store.
- The history write test accepts ``(expected - seq) mod 256`` from 1 to 4.
  It is exact while fewer than 256 releases of the source follow a request
  before its write is applied. The figure of 252 in the interface is on the
  safe side.
- The in-flight table lookup stalls while the table is full and the lookup
  needs a new entry. A stalled lookup reads no bank, so the port is free for
  a write-back.
- An operation waiting in the bank data stage or parked takes every table
  write for its word, including the one made at the end of its lookup cycle.

Counterexamples and testbench cases
-----------------------------------

Overtaken history write (``messages_overtake``). With 8 releases allowed to
follow request ``n`` before its write is applied and a 3-bit tag, the write
of ``n`` arrives when the expected number is ``n + 9``, passes the test and
overwrites the result of ``n + 8``. With 7 the check holds. In the design the
same happens at 256 releases. The release window of 120 in the plan keeps the
count at 127. Testbench case: source 3 releases 20, an FADD queued behind a
chain of FADDs on one word, then 24 (integer, same history slot) and many more
integer requests on other lanes, and a replay of 24 after 20 has returned
must give 24's result. Replays of 20 and 24 while 20 is on its way must get
RETRY or REPLAY, never another request's value.

History write after a sequence reset (``messages_reset_early``). History is
enabled, request ``n`` is released and its response leaves, and a sequence
reset of the source is applied before the history write of ``n`` arrives. The
write passes the test against the new expected number and fills a slot that
the reset had emptied, so a replay of ``n`` gets REPLAY instead of NO_RESULT.
A write that arrives after the new stream has released ``n`` again would
hand the old value to a replay of the new ``n``. Testbench case: with history
enabled, send request ``n`` and at once a SEQUENCE_RESET of its source to
``n + 1``, then a replay of ``n``, which must get NO_RESULT.

State forwarding too short (``pipeline_short_forward``). With forwarding from
the write stage and one earlier write only, an arrival three cycles behind a
release of its own source reads the state RAM on the edge of that write, gets
the old expected number and releases a duplicate a second time. Testbench
case: request ``n`` of one source, then its duplicate exactly 3 cycles later
(and also 1 and 2 cycles later) on the arrival link, and check that the
duplicate gets REPLAY or RETRY and ``n`` executes once.

Table value taken only at lookup (``pipeline_no_refresh``). Integer
operations on one word in cycles 1, 2 and 4: the third looks the table up in
the cycle in which the second writes it, so neither the lookup nor the
one-cycle bypass carries that result, and it executes on a stale value.
Testbench case: same-word FETCH_ADD requests with gaps of 0, 1 and 2 cycles
between them, and the same with an FADD in front, checking every returned
old value.
