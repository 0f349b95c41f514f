Boehmite-RAU plan
=================

Boehmite-RAU is the ordered remote atomic unit on the target side of the NIC.
It takes atomic requests from the network on its west port, restores sequence
order for each of 256 source streams, executes the requests on a 16 KB window
of 64-bit words held in four execute lanes, and returns one response with the
old value on its east port. It is built in ASAP7 for 850 MHz (1.176 ns) as a
top level ``rau`` with two hardened partitions, the sequencer ``rau_seq`` (one
instance, ``u_seq``) and the execute lane ``rau_lane`` (four instances,
``u_lane0`` to ``u_lane3``), and 21 SRAM macros. ``doc/interface.rst`` gives
the ports, beats and rules that you see from outside. This document gives how
the block is built and why its sizes are what they are.

Data flow
---------

The top registers each west beat and sends atomic requests to the sequencer
as arrivals. The sequencer reads the source's state, classifies the request
by its distance from the expected number, and either releases it (with the run
of waiting requests behind it), stores it in the reorder store, or answers it
itself. Released requests go to lane ``offset[1:0]``. Answers go to the
least-loaded lane as pass-through operations, so that every response reaches
the east port through the same merge. Each lane executes its operations on
its two window banks and returns a result to one of four result queues in the
top. A round-robin merge feeds the east port. When a response of a released
request leaves, the top sends a history write back to the sequencer, which
records the result for replays.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Level
     - Contents
   * - west port and decode
     - top
     - port register with skid entry, configuration registers, drain
   * - arrival and state pipeline
     - sequencer
     - arrival input queue, state RAM read and write with forwarding for
       back-to-back events of one source, classification, clearing walk of
       all 128 state words after reset
   * - reorder store
     - sequencer
     - 1,024 entries of 160 bits, bank ``seq[1:0]``, address ``source``; the
       four banks are read together to release a run
   * - dispatch buffer and release select
     - sequencer
     - 12 entries; each cycle, for each lane that has a credit and room, the
       oldest entry for that lane goes to its op register
   * - response history
     - sequencer
     - 1,024 results in four banks, 1,024 two-bit slot states in flops, the
       low byte of each source's expected number in flops
   * - release window
     - sequencer
     - release numbers of the operations on their way, so that no more than
       120 releases separate the oldest from the newest
   * - lane input queue
     - lane
     - 8 entries, credits back to the sequencer
   * - issue
     - lane
     - oldest operation whose word is free, one word's operations in order
   * - in-flight table
     - lane
     - ``INFLIGHT_DEPTH`` entries of word, value and state; forwards results
       to later operations on the same word and holds write-backs until the
       bank port is free
   * - integer unit
     - lane
     - fetch-add, swap, compare-and-swap, AND, OR, XOR, signed and unsigned
       minimum and maximum, with a one-cycle same-word bypass
   * - FP64 adder
     - lane
     - binary64 sum, round to nearest even, subnormals kept, five stages
   * - window banks
     - lane
     - two 256x64 banks, bank ``offset[2]``, address ``offset[10:3]``
   * - result queues and merge
     - top
     - four queues of 6 entries, round-robin merge, east port register with
       skid entry
   * - history return
     - top
     - one history write for each released request's response, over two
       stations

Pipeline and latency
--------------------

The uncontended integer path, counted in edges from the edge ``E0`` that
accepts the beat on the west port:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Level
     - Register loaded
   * - E0
     - top
     - west port register
   * - E1
     - sequencer
     - arrival input register, state RAM address
   * - E2
     - sequencer
     - state RAM data
   * - E3
     - sequencer
     - classification result and dispatch buffer entry
   * - E4
     - sequencer
     - op register of the lane
   * - E5
     - top
     - op bus station in the channel
   * - E6
     - lane
     - op input register
   * - E7
     - lane
     - table lookup and bank address
   * - E8
     - lane
     - bank data
   * - E9
     - lane
     - execute result
   * - E10
     - lane
     - result register
   * - E11
     - top
     - result queue
   * - E12
     - top
     - east port register, ``rsp_valid`` high
   * - E13
     - top
     - response taken by the host

An integer request is therefore answered in 13 cycles against the limit of
14, and an FADD, whose adder adds four stages to execute, in 17 against 18.
The testbench measures both.

Queue depths
------------

Each credit loop is counted from the edge that sends an entry to the edge
from which the sender can use the returned credit. A queue as deep as its
loop lets one entry through every cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 44 14 14

   * - Link
     - Loop
     - Cycles
     - Credits
   * - arrival
     - top send, input register, state read, classify and credit,
       top credit register
     - 5
     - 8
   * - operation bus
     - op register, station, lane input register, issue and credit,
       credit station, sequencer credit register
     - 6
     - 8
   * - result
     - lane result register, queue, merge and credit, lane credit register
     - 4
     - 6
   * - lane outstanding
     - op register to east departure (E4 to E13), done pulse registered in
       the top and in the sequencer, select
     - 12
     - 16

The spare arrival credits absorb a stall of the arrival pipeline while the
dispatch buffer is full. The dispatch buffer holds 12 entries, enough for a
released run of five plus the entries that wait for a lane credit.

History write test
------------------

A history write carries only ``seq[7:0]`` and is applied only while that
number is one of the four last released of its source. A late write of
request ``n`` would pass the test wrongly only if its source had released 252
or more requests after ``n`` by the time the write is tested. Occupancy does
not bound this, because requests on other lanes can overtake ``n`` without
limit while ``n`` waits behind a chain of FADDs.

The sequencer therefore gives every entry of its dispatch buffer (a released
request, a run member, an answer or a discard) the next 7-bit release number,
in entry order. Each operation carries a four-bit slot of its lane, which the
lane returns with the result and the top returns with the departure pulse.
The sequencer keeps the release number of every slot in use, marks the number
as departed when the slot comes back, and moves a head over the departed
numbers, up to two per cycle. The head is thus the number of the oldest
operation on its way, or an older one while it catches up.

An event enters the state pipeline only if the distance from the head to the
next number, plus the late entries written in this cycle, plus 5 for an event
in classify, plus 5 for the event itself, is at most 120. Five is the most
entries that one event writes (a release with a run of four, or four
discards), so every number written while ``n`` is on its way lies at most 119
above the number of ``n``.

The departure pulse and the history write then take these paths, counted from
the edge ``D`` at which the response of ``n`` leaves the east port:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Departure pulse
     - History write
   * - D
     - top register
     - first station
   * - D+1
     - sequencer input register
     - second station
   * - D+2
     - departed bit set
     - sequencer input register
   * - D+3
     - head passes ``n``
     - test against every event classified up to D+2

Every event that the test sees entered the pipeline by D+1, while the head
had not yet passed ``n``. Between the release of ``n`` and the test of its
history write, its source can therefore release at most:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Releases
   * - numbers written after ``n`` while ``n`` is on its way
     - 119
   * - a run released by the event that fills the window
     - 0 (reserved on entry)
   * - events that enter the pipeline after the head has passed ``n``
     - 0 (the test comes first)
   * - total
     - 119

The total is reached when the source owns all 119 numbers after ``n`` and the
last of its events releases a run of five. It stays below 252 with a margin of
133, whatever the traffic and the back-pressure on the east port. The window
of 120 is far above the distance in normal traffic (about 40 numbers at one
request per cycle), so it only takes effect when a lane falls far behind.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 34 26 10 30

   * - Use
     - Macro
     - Count
     - Size (um)
   * - per-source state, two sources a word
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
   * - reorder store, operands
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
   * - reorder store, control fields
     - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.0
   * - response history
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
   * - window banks
     - ``fakeram_256x64``
     - 2 per lane
     - 16.72 x 42.0

The macros have a typical Liberty view only, so their timing carries a 10%
derate and every figure that rests on them is an estimate. Their read data
appears about 220 ps after the clock edge, and their inputs need 50 ps of
setup and of hold.
