Boehmite-RAU interface
======================

Boehmite-RAU executes ordered atomic operations from the network on a 16 KB
window of 64-bit words. Requests enter on the west port of the top level
``rau`` and responses leave on its east port. Inside, the sequencer ``u_seq``
restores sequence order for each of 256 source streams, and four execute
lanes ``u_lane0`` to ``u_lane3`` hold the window, word-interleaved. This
document gives what you see at the ports of every level, enough to verify the
block from. Bit fields are little-endian, bit 0 is the least significant.

All levels run on one clock ``clk``. The reset ``rst_n`` is active low and
synchronous. Every transfer takes place on a rising edge of ``clk``.

Top level ``rau``
-----------------

Ports
~~~~~

================  =====  ======  ==========================================
Port              Dir    Width   Function
================  =====  ======  ==========================================
``clk``           in     1       clock, 850 MHz in ``func``, 100 MHz in ``shift``
``rst_n``         in     1       synchronous reset, active low
``req_valid``     in     1       west request beat is valid
``req_ready``     out    1       the block takes the beat on this edge
``req_data``      in     256     request beat
``rsp_valid``     out    1       east response beat is valid
``rsp_ready``     in     1       the host takes the beat on this edge
``rsp_data``      out    128     response beat
``scan_en``       in     1       scan shift enable, 0 in functional mode
``scan_in``       in     8       scan chain inputs
``scan_out``      out    8       scan chain outputs
================  =====  ======  ==========================================

A beat moves on an edge where both valid and ready are 1. ``req_valid`` may
fall and ``req_data`` may change on an edge where the beat is not taken.
``req_ready`` is the registered ready ANDed with ``rst_n``, so no beat is
taken on an edge where ``rst_n`` is low. ``rsp_valid`` and ``rsp_data`` stay
stable while ``rsp_ready`` is 0. ``req_ready`` does not depend on ``req_valid``.

Request beat
~~~~~~~~~~~~

===========  =======  ===================================================
Bits         Field    Meaning
===========  =======  ===================================================
63:0         a        first operand
127:64       b        second operand (compare-and-swap only)
138:128      offset   word offset into the window (2,048 words)
142:139      opcode   operation, or configuration code when ``config`` is 1
158:143      seq      sequence number within the source stream
166:159      source   source stream
167          config   1 for a configuration packet
255:168      --       reserved, ignored
===========  =======  ===================================================

The word at ``offset`` is held by lane ``offset[1:0]``, in bank
``offset[2]`` of that lane, at bank address ``offset[10:3]``.

Opcodes
~~~~~~~

======  ==============  ==========================================  ==========
Code    Name            New word value                              Returns
======  ==============  ==========================================  ==========
0       FETCH_ADD       old + a, modulo 2^64                        old
1       SWAP            a                                           old
2       CAS             b if old equals a, else old                 old
3       AND             old & a                                     old
4       OR              old | a                                     old
5       XOR             old ^ a                                     old
6       SMIN            signed minimum of old and a                 old
7       SMAX            signed maximum of old and a                 old
8       UMIN            unsigned minimum of old and a               old
9       UMAX            unsigned maximum of old and a               old
10      FADD            IEEE 754 binary64 sum old + a               old
11      FETCH_ADD_SAT   min(old + a, 2^64 - 1), unsigned            old
12-15   --              unchanged, answered with UNKNOWN_OPCODE     0
======  ==============  ==========================================  ==========

FADD rounds to nearest, ties to even, and keeps subnormal inputs and results.
Every NaN result is the quiet NaN 0x7FF8000000000000, including the sum of
infinities of opposite sign. The sum of two zeros of opposite sign is +0.
No exception flags are reported.

FETCH_ADD_SAT is the saturating unsigned fetch-add, added by the ECO. It
takes the word and ``a`` as unsigned 64-bit numbers and writes their sum
where it is below 2^64, else 0xFFFFFFFFFFFFFFFF (2^64 - 1). A sum of exactly
2^64 - 1 is written as it is. ``b`` is ignored. It returns the old word with
status OK, as FETCH_ADD does. It takes code 11, the lowest of the free codes,
because the known codes are then 0 to 11, the codes with ``opcode[3:2]`` not
both set, which the lane tests with less logic than codes 0 to 10.

The release that was signed off first, called the frozen design here, does not
know code 11:

======  =======================================  =======================================
Code    Frozen design                            ECO's design
======  =======================================  =======================================
0-10    executed                                 executed
11      UNKNOWN_OPCODE, word unchanged           FETCH_ADD_SAT, executed
12-15   UNKNOWN_OPCODE, word unchanged           UNKNOWN_OPCODE, word unchanged
======  =======================================  =======================================

Codes 12 to 15 stay unassigned in both. Everything else in this document holds
for both releases.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A beat with ``config`` set carries a configuration code in ``opcode``. Its
``seq`` is not checked against any stream.

======  ==================  ====================================================
Code    Name                Action
======  ==================  ====================================================
0       WINDOW_CONTROL      window enable := ``a[0]``
1       HISTORY_CONTROL     history enable := ``a[0]``
2       SEQUENCE_RESET      expected number of ``source`` := ``a[15:0]``
3-15    --                  no change, answered with UNKNOWN_OPCODE
======  ==================  ====================================================

After it takes a configuration packet, the block takes no further beat until
the change has been applied. It first waits until the response of every
request taken before the packet, apart from those that wait in the reorder
store, has left the east port and any history write for it has been applied,
so that the change never applies to part of the traffic in flight. Requests that wait
in the reorder store stay there. Codes 3 to 15 change nothing, but the block
holds them in the same way as the others. A sequence reset answers each
request of its source that waits in the reorder store with DISCARDED, and
marks every history slot of the source as holding no result. Each
configuration packet gets one response with status CONFIG_ACK (or
UNKNOWN_OPCODE), its own ``source`` and ``seq``, and value 0. The
acknowledgement may leave the east port before or after the DISCARDED
responses of the same sequence reset, and after later beats have been taken.

Response beat
~~~~~~~~~~~~~

===========  =======  ===================================================
Bits         Field    Meaning
===========  =======  ===================================================
63:0         value    old word, replayed result, or 0 (see status)
79:64        seq      the request's sequence number
87:80        source   the request's source stream
91:88        status   outcome
127:92       --       reserved, driven 0
===========  =======  ===================================================

Status codes
~~~~~~~~~~~~

======  ======================  ===============================================  ===========
Code    Name                    Meaning                                          value
======  ======================  ===============================================  ===========
0       OK                      executed                                         old word
1       RETRY                   not taken now, send again later                  0
2       REPLAY                  a repeat of an executed request                  its result
3       STALE                   too far behind the stream                        0
4       DISCARDED               dropped from the reorder store by a reset        0
5       WINDOW_OFF              released while the window is disabled            0
6       UNKNOWN_OPCODE          released with an unassigned opcode               0
7       CONFIG_ACK              configuration applied                            0
8       REPLAY_NOT_EXECUTED     a repeat of a request released unexecuted        0
9       NO_RESULT               a repeat whose result is not kept                0
10-15   --                      never sent
======  ======================  ===============================================  ===========

Sequencing
~~~~~~~~~~

Each source has an expected sequence number, 0 after reset. An atomic request
is classified by its distance ``d = (seq - expected) mod 2^16``:

==================  ===========================================================
d                   Outcome
==================  ===========================================================
0                   released, with the run of waiting requests that follows
1 to 4              waits in the reorder store; RETRY if its slot already waits
5 to 32767          RETRY
65532 to 65535      replay of one of the last four released (see below)
32768 to 65531      STALE
==================  ===========================================================

Releasing a request moves the expected number past it and past every request
that waits for the numbers directly after it, in one step. Those requests are
released in sequence order, right behind it. A waiting request never
overtakes a gap: it stays until the gap is filled or its source is reset.
Every released request gets exactly one response. It is answered with
WINDOW_OFF, whatever its opcode, when the window is disabled at its release.
Otherwise it is executed with status OK, or answered with UNKNOWN_OPCODE for
an unassigned opcode (11 to 15 in the frozen design, 12 to 15 in the ECO's).

A replay is answered from the history slot of ``(source, seq[1:0])``:

========================================  =======================================
Slot state                                Answer
========================================  =======================================
result recorded, request was executed     REPLAY with the recorded result
result recorded, request not executed     REPLAY_NOT_EXECUTED
result awaited                            RETRY
no result kept                            NO_RESULT
========================================  =======================================

A slot awaits a result from the release of its request, if history is enabled
at that release. Otherwise, and after reset or a sequence reset of its source,
it keeps no result. A replay accepted 3 or more edges after the response of
its request left the east port gets REPLAY (or REPLAY_NOT_EXECUTED), unless
the history write for its slot still waits. History writes are applied in the
order in which their responses left, each in a cycle in which no replay reads
its history bank (``seq[1:0]`` of the result). A replay answered with REPLAY
reads that bank, so replays of other results can hold a write, and every write
behind it, for as long as they arrive. A replay of a slot whose write waits
gets RETRY, and each replay answered with RETRY lets the oldest waiting write
land. An earlier replay gets RETRY or REPLAY, and both are correct (see
`Ordering`_). A replay never reports the original status, only whether the
request was executed.

Reset
~~~~~

Reset acts on the whole block, and one edge with ``rst_n`` low is a full
reset. While ``rst_n`` is low, ``req_ready`` is 0.
``rsp_valid`` is 0 after the first edge at which ``rst_n`` is low, so a
response shown before that edge may still be taken on it. Nothing in flight
survives. After ``rst_n`` rises:

- every source expects 0 and nothing waits in the reorder store,
- every history slot keeps no result,
- the window and history are disabled,
- ``req_ready`` rises after the sequencer has cleared its state memory, at
  most 160 cycles after the first edge with ``rst_n`` high,
- the window words and recorded results are unknown until written.

A reset in mid-traffic drops every request that has not left the east port,
and no response of a request accepted before the reset appears after it.

Ordering
~~~~~~~~

=====================================================  ===============================================
Requests that meet on                                  Outcome
=====================================================  ===============================================
one source                                             released in sequence order
one word, any sources                                  performed in release order
one word, FETCH_ADD_SAT and other operations           performed in release order, each on the word
                                                       that the one before it left, saturated or not
different words                                        order of effect is free
the east port                                          response order is free
a slot of the reorder store                            the second copy gets RETRY, the first stays
a history slot, replay and its own result              RETRY or REPLAY (free)
a configuration packet and traffic in flight           the change applies after every earlier
                                                       request not waiting in the reorder store
                                                       has been answered
=====================================================  ===============================================

Release order is the order in which the sequencer classifies arrivals, which
is the order of acceptance on the west port, with each run right behind the
request that releases it.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The block takes one request and returns one response per cycle when the words
in use spread over the lanes. One word takes an integer operation every cycle
and an FADD every 5 cycles. FETCH_ADD_SAT counts as an integer operation,
for its rate on one word as for its latency. A single lane keeps these one-word
rates, and its rate over many words is free. An uncontended integer request is answered at
most 14 cycles after the edge that accepts it, and an FADD at most 18. Each
lane interleaves operations on independent words around a word that waits for
its FADD result.

Configuration and status registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  =====  =====  ======================================
Register                    Width  Reset  Written by
==========================  =====  =====  ======================================
window enable               1      0      WINDOW_CONTROL
history enable              1      0      HISTORY_CONTROL
expected number, each src   16     0      release, SEQUENCE_RESET
==========================  =====  =====  ======================================

Internal links
--------------

Every partition port is registered inside its partition, so no path crosses a
boundary without a register at each end. Credits are single-cycle pulses, one
for each entry freed. A partition acts on ``rst_n`` one edge late, so its
logic is in reset on every edge that follows an edge with ``rst_n`` low. On
those edges its outputs may still show work from before the reset, and the
receiver takes no transfer from them. Each sender starts with the full
count and sends from the second edge with ``rst_n`` high.

Sequencer ``rau_seq``
~~~~~~~~~~~~~~~~~~~~~

=========================  ======  ======  ===================================================
Port                       Dir     Width   Function
=========================  ======  ======  ===================================================
``clk``, ``rst_n``         in      1       clock and reset
``scan_en``                in      1       scan shift enable
``scan_in``, ``scan_out``  in/out  8       scan chains
``arr_valid``              in      1       arrival beat valid
``arr_data``               in      168     arrival beat, bits 167:0 of the request layout
``arr_credit``             out     1       one arrival classified (8 credits, see below)
``arr_window_enable``      in      1       window enable register
``arr_history_enable``     in      1       history enable register
``arr_lane_done``          in      4       a response of lane L left the east port
``arr_lane_slot``          in      16      lane slot of that response, lane L at bits 4L+3:4L
``rel_count``              out     3       requests released or answered this cycle, 0 to 5
``op_valid``               out     4       operation valid, bit L for lane L
``op_data``                out     704     operation beats, lane L at bits 176L+175:176L
``op_credit``              in      4       lane L freed an input queue entry (8 credits each)
``hist_valid``             in      1       history write valid
``hist_not_executed``      in      1       the request was released but not executed
``hist_data``              in      80      history write beat
=========================  ======  ======  ===================================================

Unlike the other links, the arrival link starts with no credit. The sequencer
hands out its 8 arrival credits once it has cleared its state memory after
reset, so ``req_ready`` stays low until then.

An arrival with ``config`` set is a sequence reset that the top has already
drained. Its ``source`` and ``a[15:0]`` give the stream and its new expected
number, and it gets no response from the sequencer apart from the DISCARDED
answers. The sequencer returns an arrival's credit in the same cycle in which
``rel_count`` counts its outcome (0 for a request that waits), and never
earlier. When every credit has returned, every arrival sent has been
classified and counted.

Each lane has 16 lane slots. An operation holds one of them from the edge
that sends it until its response leaves the east port, and the sequencer
sends an operation to lane L only while lane L has a free slot and an op
credit, so at most 16 operations of one lane are on their way. The sequencer
picks the slot and the lane returns it with the result. When the response
leaves the east port, the top pulses ``arr_lane_done[L]`` and drives the slot
on the field of lane L in ``arr_lane_slot``. The other fields carry no
meaning. One response leaves per cycle, so at most one bit of
``arr_lane_done`` is set in a cycle.

Operation beat ``op_data`` (one lane):

===========  =======  ==========================================================
Bits         Field    Meaning
===========  =======  ==========================================================
63:0         a        first operand, or the answer's value for a pass-through
127:64       b        second operand
136:128      word     word address in the lane, ``offset[10:2]``
140:137      code     opcode, or status for a pass-through
141          pass     1: answered by the sequencer, returned without execution
157:142      seq      sequence number
165:158      source   source stream
166          --       reserved, driven 0
170:167      slot     lane slot, returned with the result
175:171      --       reserved, driven 0
===========  =======  ==========================================================

Operations on the window go to lane ``offset[1:0]`` with their raw opcode,
and the lane decides whether the opcode is known. Pass-through answers go to
the lane with the fewest operations on their way.

History write ``hist_data``:

===========  =======  =========================================
Bits         Field    Meaning
===========  =======  =========================================
63:0         value    the response's value
71:64        source   source stream
79:72        seq      ``seq[7:0]`` of the request
===========  =======  =========================================

A history write is applied only while its ``seq[7:0]`` is one of the four
last released numbers of its source, tested against the low byte of that
source's expected number. The test is exact while fewer than 252 requests of
the source are released between a request's release and the test of its
history write. The sequencer numbers the entries of its dispatch buffer in
entry order, modulo 128, and starts to classify no further arrival while the
entries that it holds, has sent, or may still write for the events in its
pipeline would span more than 120 numbers from the oldest operation on its
way. A source can therefore release at most 119 requests in that time,
whatever the back-pressure on the east port. The plan derives this bound in
its section History write test.

Execute lane ``rau_lane``
~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ======  ======  ==========================================
Port                       Dir     Width   Function
=========================  ======  ======  ==========================================
``clk``, ``rst_n``         in      1       clock and reset
``scan_en``                in      1       scan shift enable
``scan_in``, ``scan_out``  in/out  8       scan chains
``op_valid``               in      1       operation beat valid
``op_data``                in      176     operation beat
``op_credit``              out     1       an input queue entry was freed
``res_valid``              out     1       result beat valid
``res_data``               out     96      result beat
``res_credit``             in      1       the top freed a result queue entry (6 credits)
=========================  ======  ======  ==========================================

Parameters: ``INFLIGHT_DEPTH`` (in-flight table entries, 13, accepted 12 to
24) and ``LANE_QUEUE_DEPTH`` (input queue entries, 8).

Result beat ``res_data``:

===========  =======  ==========================================================
Bits         Field    Meaning
===========  =======  ==========================================================
63:0         value    response value
79:64        seq      sequence number
87:80        source   source stream
91:88        status   response status
95:92        slot     lane slot, copied from the operation
===========  =======  ==========================================================

Top-level links
~~~~~~~~~~~~~~~

=====================  ========================  ===============================
Link                   Stations in the top       Flow control
=====================  ========================  ===============================
arrival                none                      8 credits
operation bus          1 per lane                8 credits per lane
result                 none                      6 credits per lane
history write          2                         none
``rel_count``          none                      none
``arr_lane_done``      none                      none
``arr_lane_slot``      none                      none
=====================  ========================  ===============================

The top writes history for the response of a released request, while history
is enabled, when the response leaves the east port. It recognizes such a
response by its lane and its status, because exactly the released requests
come back from a lane with OK, WINDOW_OFF or UNKNOWN_OPCODE. An
acknowledgement with UNKNOWN_OPCODE writes no history. ``hist_not_executed``
is 1 for statuses WINDOW_OFF and UNKNOWN_OPCODE.

Memories
--------

Each SRAM macro stands behind a project wrapper. Reads are synchronous: data
appears after the edge that takes the address and holds until the next read.
A read of the address being written returns the old data. Contents, the
window words among them, are unknown after power-up and after a reset until
they are written.

===============================  ======================  =====  ==========
Use                              Macro                   Count  Level
===============================  ======================  =====  ==========
per-source state                 ``fakeregfile_128x64``  1      sequencer
reorder store, operands          ``fakeram_256x128``     4      sequencer
reorder store, control fields    ``fakeram7_256x32``     4      sequencer
response history                 ``fakeram_256x64``      4      sequencer
window banks                     ``fakeram_256x64``      2      each lane
===============================  ======================  =====  ==========

Test mode
---------

Each level has 8 scan chains. The top joins its own segment of chain i with
chain i of the sequencer and of each lane. In shift mode ``scan_en`` is 1 and
the clock runs at 100 MHz. Every clock gate passes the clock while
``scan_en`` is 1.
