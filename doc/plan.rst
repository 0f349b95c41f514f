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
     - arrival input queue, state RAM read a cycle ahead into the state
       register, forwarding of the two writes that the read misses,
       classification and state write, clearing walk of all 128 state words
       after reset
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
   * - return stations
     - top
     - three stations on the drain signals from the east strip back to the
       west strip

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
     - arrival input register, state RAM read address
   * - E2
     - sequencer
     - classify register, state register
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

The state RAM is read a cycle ahead of the classification. In every cycle
its address is the source that will be at the head in the next cycle: the
head itself, or, when the head is popped, the entry behind it, which is the
input register with one entry left and the port beat with none. The read
takes the pop for granted whenever the head is valid and neither the
clearing walk nor the history queue holds it, so that the address waits for
neither the dispatch buffer nor the window. When one of these holds the
head after all, the read was for the wrong entry, and the head waits one
more cycle for its own read. An uncontended request therefore gives its
source to the RAM straight from the port at E1, and its state is loaded
into the state register at E2 together with the classify register, so the
classification starts from flops.

The read misses two writes of the same source: the write of the event in
classify, which lands after the read, and the write of the event classified
a cycle earlier, which lands on the edge of the read and is not seen by it.
The state register takes both over, the later one first, from the next
state of the classification and from its copy of a cycle ago. The state is
written at the end of the classify cycle. The first arrival after the
clearing walk comes only after the initial credits, several cycles after the
last walk write, so no read meets a walk write.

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
     - departed slot registered one-hot
     - sequencer input register
   * - D+3
     - offset of ``n`` from the head
     - test against every event classified up to D+2
   * - D+4
     - departed bit set
     -
   * - D+5
     - head passes ``n``
     -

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

Size
----

The requirement's cell counts are estimates: the sequencer about 18,000
cells, the lane 21,000 and the top's own logic 13,000. The lane's in-flight
table depth ``INFLIGHT_DEPTH`` moves the lane's size most, and is accepted from
12 to 24. The project's synthesis (``make synth-rau_lane``) counted:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``INFLIGHT_DEPTH``
     - Lane cells
     - Flops
   * - 12
     - 20,482
     - 4,415
   * - 13
     - 20,970
     - 4,503
   * - 14
     - 21,632
     - 4,591
   * - 16
     - 22,387
     - 4,767

The depth is set to 13, which comes nearest 21,000. These counts were taken
before the lane slot of the release window was added, which adds about 270
cells at every depth (21,236 at 13). The table holds more entries than the
lane's read-to-write-back depth of four, so same-word throughput is kept.

The sequencer comes to about 40,000 cells, more than twice its estimate. Its
flops drive only an inverted output in ASAP7 (DFFHQN and SDFH), so every
stored bit that logic reads costs a flop and an inverter, and the sequencer
stores 1,024 two-bit history slot states, 256 expected low bytes, the release
window and 12 dispatch entries of 176 bits in flops. Its area (about 6,000 um2
of cells beside 10,112 um2 of macros) sets its outline. The top's own logic
comes to about 9,400 cells.

Floorplan
---------

Each partition's core is sized by its floorplan stage from the synthesised
cell area (with scan flops) and the macro area, at the starting utilisation
and aspect ratio below. Taps, scan, the clock tree and repair then add a few
points of utilisation.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 26 26

   * - Level
     - Utilisation
     - Aspect
     - Content (um2)
     - Core (um)
   * - ``rau_seq``
     - 52%
     - 1 : 2
     - 7,461 cells, 10,112 macros
     - 130.03 x 261.36
   * - ``rau_lane``
     - 54%
     - 1.2 : 1
     - 3,192 cells, 1,404 macros
     - 101.09 x 84.24

Every fakeram pin is on one long side, on M4, and M1 to M4 are obstructed
over the macro. The macros therefore stand upright, R0 (pins west) or MY
(pins east), and face each other across a shared channel or face the logic.

The sequencer holds about 45,600 cells and 10,600 flops, and 7,461 um2 of
cells against 10,112 um2 of macros, so its core is 130.03 x 261.36 um. Its
macros stand in two rows 84 um deep along the north and south edges, each
row 94.5 um long from the west edge. In the north row the operand bank
(``fakeram_256x128``, MY) and control bank (``fakeram7_256x32``, R0) of
reorder bank 0 face a pair channel, bank 1 follows in the same way, and the
history banks 0 and 1 stand stacked two high at the row's east end, MY, with
their pins facing the logic east of the row. The south row holds banks 2 and
3 in the same way. The state register file (MY) stands at the west end of
the middle band, where arrivals enter. The logic is one region of
17,242 um2, 50.7% of the core: the middle band (130.03 x 93.36 um) and the
two strips east of the rows (about 29 um wide), which reach the east edge
over the whole height.

A pair channel takes the 266 pins of an operand bank and the 74 of a
control bank. Their wires leave through the channel's mouth on M3 and M5,
which give 48.6 vertical tracks per um, so a channel of 13.824 um has 672
tracks for 340 wires and room for the hold buffers of the macro inputs.
Every pair channel is held to a low cell density, so that its mouth does
not overflow.

The history slots (256 sources of 16 bits, read by two 256-way ports) are
a third of the sequencer's cells. Their RTL is split into sixteen rows of
sixteen sources, which synthesis keeps apart, and each row reads its own
sources with the lower select half. The placement sets the rows out as a
4 x 4 array of row blocks in the middle of the band, each row block a 4 x 4
array of sources, with a source's sixteen flops and two clock gates held in
one column and the rest of its 96 sites by 16 rows left to its write and
read gates. Each row's read gates then stand beside the flops that they
read, and only the sixteen row words of each port (24 bits) leave the row
blocks, for the OR beside the pipeline stage that takes it. Placed freely,
the rows' flops spread over most of the band and the read gates of every
row gathered in one stripe, which did not route (runs R7, P44 to P49).

Arrival pins are on the west edge, op-bus pins on the east edge on M4 and
M6 grouped by lane from north to south, and history pins on the east edge
at mid-height. The lanes' done returns (``arr_lane_done``, ``arr_lane_slot``)
come from the top's east strip and stand with the history pins.

In each lane the two window banks stand at the north edge on either side of
the centre line, the west one MY and the east one R0, so their pins face the
channel in which the in-flight table and the bypass sit. Operation pins are on
the west edge and result pins on the east edge. About 40 spare gates stand
next to the bypass from the first placement, for the ECO.

The top stands the sequencer at the west, centred on the column of four lanes
east of it, ``u_lane0`` at the north. Channels between partitions are at most
12 um wide. The die is 276.480 x 397.440 um and the core 272.160 x 393.120 um
(``make floorplan-rau``, sign-off run S1). The op-bus stations stand in the
sequencer-lane channel and in the top area north and south of the sequencer,
and the history bus runs west through the channel
between lanes 1 and 2.

Partitions route signals on M1 to M6 and put their supply pins on M6. The top
routes signals on M1 to M7 and its grid uses M7 to M9. Over a partition the
top has only M7, which runs vertically, so every horizontal top wire runs in a
channel or in a top-only area.

Clocking and reset
------------------

There is one clock, ``clk``, and no asynchronous crossing. The clock tree
targets are an insertion delay of at most 250 ps inside a partition and
400 ps at the top, and at most 40 ps of skew between registers that talk to
each other, measured flat. The fakeram inputs need about 50 ps of hold, so
each macro's clock pin is hung on its own buffer and clocked about 60 ps
ahead of the registers that drive it. The paths into the macros start at
nearby registers and can give up that time, and the read paths gain it.

Inside a partition the tree builder puts every clock gate on one tree and
its registers on another. Its own latency balancing between the two
overshoots by about 74 ps at FF, so the flow removes the delay buffers that
it adds and repairs hold where setup can spare it. The gated leaf nets are
the ones to watch after routing, because a detoured leaf on M2 and M3 gives
the slowest clock edges. In the sequencer the 512 gates of the history
slots stay where the placer puts them and drive their eight flops without
a subtree. The subtrees that the tree builder hung under the expected
bytes, which the placer scatters over about 50 um, and the gates that it
moved after their flops raised the derated overflow after the tree from
about 13,000 to 20,000.

``rst_n`` is synchronous. The top registers it on the west edge and sends it
to each partition through one station, and each partition registers it once
more, so every part leaves reset on the same edge. In ``shift`` mode
``scan_en`` is 1 and the clock runs at 100 MHz. Each level has 8 scan chains,
stitched by placement, and the top joins its own segment of chain ``i`` with
chain ``i`` of the sequencer and each lane. The flops behind one clock gate
follow each other in a chain, because a shift step between two gated
branches takes their skew as hold and otherwise needs a delay cell. The
sequencer keeps this only for gates of up to 16 flops, since its wide gates
spread their flops over about 200 um.

Timing budgets
--------------

At the top the west ports see 470 ps of the cycle outside and the east ports
590 ps. Every partition port is registered inside the partition and gets 70%
of the period (823 ps) outside in both directions. The source bits of the
sequencer's arrival port are also registered by the state RAM, whose address
they give when the arrival queue is empty. That leaves 318 ps (after
35 ps of uncertainty) for the partition's own path between the port and its
register, and the rest to the top for a station and about 150 um of repeated
wire. Flat timing of both levels with extracted parasitics proves the budgets.
SLVT is used only by timing repair, at most 25% of the cells of each level.

Return stations
---------------

A control signal that runs against the data flow starts and ends at
registers no more than about 150 um of wire apart. The drain test in the west
strip waits on three signals from the east strip: a pulse for each response
that leaves the east port, the history busy flag and a pulse that tells it
that the merge has taken its acknowledgement. Their route leaves the east
strip through the channel between lanes 1 and 2, turns along the station
channel to the nearer end of the sequencer, crosses that end and comes back
along the west strip. With both ends at mid-height it is about 510 um long:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part of the route
     - Length (um)
     - Station at its end
   * - east strip to the station channel, between lanes 1 and 2
     - 110
     - ``return_first_q``
   * - along the station channel to the end of the sequencer
     - 130
     - ``return_second_q``
   * - across the end of the sequencer
     - 140
     - ``return_third_q``
   * - along the west strip to the drain logic
     - 130
     -

In the T17 layout the history busy flag took about 270 um of this route in
one cycle and missed setup by 29.0 ps at SS (run S9). The three signals
therefore pass the same three stations at the top level, one at each turn,
so that no leg is longer than about 140 um. The stations are reset with the
top.

Left to the placer, all three stations land on the straight line between the
strips and leave one leg of about 460 um round the sequencer. The top's place
stage therefore fixes them at the turns before global placement, at points
that it takes from the partitions' outlines. The first stands where the
channel between lanes 1 and 2 meets the station channel. The second stands in
the station channel just beyond the end of the sequencer, at the height of the
corner buffers of nets that cross it, and the third at the same height over
the west strip. The stage takes the end of the sequencer that gives the
shorter route to its arrival pins, and frees the stations after global
placement so that the legaliser can move them. It prints each leg as the
longest route between the registers at its two ends, with no horizontal run
over a partition, after global and after detailed placement, and it fails if
a leg is longer than 160 um. A place stage on the current floorplan gave:

.. list-table::
   :header-rows: 1
   :widths: 44 22 18 16

   * - Leg (longest pair of registers)
     - Station at its end
     - Location (um)
     - Length (um)
   * - ``u_east.lane_done[1]`` to the first station
     - ``return_first_q``
     - 150.8, 200.2
     - 138.6
   * - first to second station
     - ``return_second_q``
     - 150.8, 336.0
     - 135.8
   * - second to third station
     - ``return_third_q``
     - 6.6, 336.0
     - 144.2
   * - third station to ``u_west.history_enable``
     -
     -
     - 116.2

The legaliser left the stations where they were fixed. With placement
parasitics the paths through the stations kept at least 390 ps of setup slack
at SS.

The west strip applies a configuration packet when all 8 arrival credits
are home, its count of released requests that have not left the east port is
zero and the history busy flag is low. The departure pulse and the busy flag
now reach the drain test three cycles later than before, and on the same
edge as each other, so the test stays exact. The busy flag rises on the edge
at which the count falls, and stays high until the sequencer has applied the
history write. Counted from the edge ``D`` at which a response leaves the
east port:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - East strip and sequencer
     - West strip
   * - D
     - departure pulse and first history station
     -
   * - D+1
     - busy flag set, second history station
     -
   * - D+2
     - history write in the sequencer's input register
     -
   * - D+4
     -
     - count decremented, busy flag seen set
   * - D+6
     - busy flag clear, once the history tail of 3 cycles has run out
     -
   * - D+9
     -
     - busy flag seen clear
   * - D+10
     -
     - change applied at the earliest (D+7 before)

The history tail stays at 3 cycles, because the sequencer applies a write in
the same cycles as before and the change reaches it three cycles later.

The merge holds one acknowledgement. The west strip used to read the merge's
busy flag, which rose on the edge at which a second packet could first be
tested. Through three stations it would come too late, and the second
acknowledgement would overwrite the first. The west strip therefore keeps its
own flag, set when it applies a change and cleared by the merge's pulse when
the merge takes the acknowledgement. A second packet waits until the holder is
free, whatever the number of stations.

The request path, its latency and the throughput do not change, and only a
configuration drain takes three cycles more. The acknowledgement beat and the
history enable run the other way, with the data flow, from register to
register, and keep their one cycle.

The departure pulses and lane slots that go to the sequencer
(``arr_lane_done`` and ``arr_lane_slot``) keep their one cycle for now,
although their pins sit in the arrival rows on the sequencer's west edge at
the end of the same route. An FADD holds its lane slot for 16 cycles (the
loop of 12 in Queue depths plus the adder's four stages), so a lane that
interleaves sums uses all 16 of its slots. With n stations on that path such
a lane would take 16 operations every 16 + n cycles (84% of its rate with
three, as the testbench's interleave figure showed). More slots would need a wider
slot field in the lane's result beat, which is full. The path is a register
in the east strip, wire and the sequencer's input register, with no logic.
It meets the rule without a station when the redrawn sequencer floorplan
(design review, DR-13) puts these pins on its east edge beside the history
pins, about 120 um from the east strip.

Power
-----

The partitions' grids run M1 rails with straps up to M6, where their supply
pins are. The top's grid adds M7 straps down to the partitions' M6 pins, and
M8 and M9 straps fed from VDD and VSS bumps, each rail on a 50 um square array
offset by 25 um from the other, with 16 um pads. Each bump lands on a
crossing of its rail's M9 and M8 straps. A second M8 strap of each rail runs
4 um above the other rail's bump row, so that no cell is more than about 15 um
of M7 from an M8 strap of either rail. The static drop limit of 3%
per rail is shared as 2.25% at the top and 0.75% in each partition. SRAM power
for the drop analysis is the requirement's estimate (2.5 mW per 256x128,
1.5 mW per 256x64, 1.0 mW per 256x32 or two-port 128x64).

Verification
------------

The executable specification is the Python reference model
``model/rau_model.py``. The ordering and replay rules were model-checked with
two Murphi models before the sequencer was written (``doc/model_checking.rst``).
The top-level testbench ``tb/rau_tb.sv`` is self-checking and tests each
partition where it stands. Its twelve runs are listed in ``design.json``, and
``doc/design_review.rst`` names the run that covers each review finding. The
latency run is the only one that prints the two latency figures.

The workload run gives the activity for power, over the whole run, and
measures throughput in eight windows of 2,000 accepted beats. Each window
takes its traffic from its own random stream with the same mix, and starts
like a run of its own: the block is drained, then 300 beats meet 2% east
back-pressure and 100 find the east port free. The drain matters, because the
east port returns at most one response a cycle, so the responses that a
run-in leaves behind never clear while the west offers a beat every cycle,
and a later window would then measure a backlog that the specification's
throughput (Throughput and latency) does not cover. The first window keeps the run's seeded stream, so
its figure is the one that a single window after reset gives. Every window
prints its figure, and the run fails when the lowest is below the
specification's throughput limit (99.5%). One window is not enough, because
stalls on the west port come and go with the stream. The run takes about
19,900 cycles.

The history run ends by loading the sequencer's history write queue. Nine
sources take turns to release fetch-adds on the lanes in turn, and their
sequence numbers are set so that the turns' history writes name the banks in
rotation. A replay taken 14 beats after a release reads its history bank in
the first cycle in which that release's write may land, and the run aims
replays of the same sources' older results at the banks of the oldest queued
writes. Nine bursts stream one beat a cycle (756 measured beats in all) and
must reach the specification's 99.5% (``history_queue_rate_pct``), which a
queue that lands only one write a cycle does not reach. Each burst then holds
back, in an empty queue, two writes for one bank, two writes whose second
meets a replay of its own bank, or three writes, which raises ``queue_busy``.
Every result of the burst's sources is then replayed and must come back as
REPLAY with its recorded value, so a write that is lost, written into the bank
that a replay reads, or left waiting after it landed gives an old value or
RETRY. The aim follows the pipeline's cycle counts. After a change of latency
in the sequencer or the lanes, you should check in a simulation that the run
still raises ``queue_busy``, because the bursts can then pass without loading
the queue.

The history run last holds one write in the queue. A request is released into
a slot whose recorded result has another value, and replays of a recorded
result in the same bank are taken on every cycle from that release until
eight beats after the replay of its slot, which is taken 6 edges after its
response left (26 replays in all with the default seed). By the Sequencing
rules of the interface specification the write can't land while those
replays arrive, so the replay of its slot must get RETRY, and a design that
reads the bank instead answers REPLAY with the older value. Once the replays
stop, the slot must replay its new result. The run fails a stream that misses
a cycle, because a gap would let the write land and the case would then test
nothing.

Two faults show only in timing, so the latency run checks for them. Every sum
on the first 13 fresh words of one lane must leave within the FADD limit,
because each still finds a free in-flight entry. An answer sent while the three
other lanes hold chains of sums on one word must leave within the integer limit
plus one cycle for each busy lane, because answers go to the least loaded lane
and only meet the busy lanes' responses at the east merge. ``tests/faults`` holds a
fault for each (an entry that is never released, answers sent to lanes 2 and 3
alone), and ``signoff run signoff/rau_lane.toml --only faults`` and its
sequencer counterpart must see them caught.

A third fault in ``tests/faults`` clears the history queue's entries on every
edge out of reset, so that no queued write is ever seen pending. Only the
history run's held write shows it, since no other case replays a slot while
its write waits in the queue. The faults checks of the sequencer, the top and
the ECO's top must see it caught, and CI runs them.

CI runs the bench at every level with coverage and mutants, the ECO's lane
and top included. Every level covers all of its lines and branches, so no
exclusion is needed. The mutants that survive change no output, for the
reasons below, although the sign-off's proof did not settle them in its time.
The ECO's lane and top leave the same survivors as the frozen ones.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no test catches it
   * - lane, ``!lookup_fadd`` stuck at 1 in ``execute_write``
     - A sum then also writes its entry from the integer path a cycle after
       execute. The entry is not idle and its word is blocked until the sum
       lands, and the sum's own write replaces the value before anything
       reads it. The bench's ``same_word`` test runs every code 1 to 13
       cycles behind a sum on its word, in both banks of every lane, and a
       sum whose write-back waits behind six reads of its bank, and the
       mutant still changes no answer.
   * - top, ``count1[3]`` of the sum's leading zero count stuck at 0
     - It changes the count only for a zero sum, whose result is +0 or -0
       whatever the shift.
   * - top, entry 4 of the history write queue loaded on every cycle that
       it is next
     - A queued entry can be reloaded only while the queue is full and its
       write waits, but the arrivals stop at three queued writes, so a full
       queue always lands its oldest write in that cycle.

RTL freeze
----------

The RTL was frozen at commit e2d0012. The bench covers every line and branch
of it at every level. From then on a change to ``rtl/`` needs a reason from a
report, a review or a failing test, given in its commit. Three have been
made since, each read by a reviewer with no part in it before it landed:

- the slot array split into sixteen row modules, for the sequencer's route
  (DR-13),
- the return stations of the drain test's signals, for the top's setup
  (DR-15),
- the history write queue landing two writes a cycle, for throughput
  (DR-17).

The sequencer's and the top's layouts R9 and T18 were built before the third
change. The sequencer has been built again on it (R10, and R11 at the core
fixed at RTL freeze), and the top must still be finished on those views.

Saturating fetch-add ECO
------------------------

After the first sign-off the lane gains FETCH_ADD_SAT on code 11 (the
interface specification, section Opcodes). The four lanes are instances of
the one hardened ``rau_lane``, so one change to the lane serves all of them.
The frozen RTL and flow scripts stay as they are, so that make still rebuilds
the signed-off database. The RTL change is a patch in ``eco/`` that make
applies to a copy of ``rtl/`` (``make eco-rtl``, into ``build/eco/rtl``), and
the testbench's change is a patch beside it, because the frozen testbench
expects UNKNOWN_OPCODE for code 11. The layout change is a stage of its own on the
lane's finished database of sign-off run S6 (``build/rau_lane/final.odb``),
made with the spare gates that stand beside the bypass.

Design
~~~~~~

The saturated word is chosen behind the result register, not in the 64-bit
operation select. Compare-and-swap, minimum and maximum already pick there
between ``update_result`` and ``update_operand`` with ``update_take``, which
the compare sets at the end of execute. Every consumer of an integer result
already takes that pick: the table write and the lookup bypass through
``update_value``, and the execute forward through ``forward_result`` and
``forward_operand``. A saturating add uses the same pick:

- it is decoded as a fetch-add, so the operation select passes the sum,
- it loads all ones into ``execute_replacement`` at lookup, where other
  operations load ``a`` or ``b``,
- it sets ``take_operand`` when the sum carries out of bit 63, so that all
  ones replace the sum in every consumer from the next edge.

A sum of exactly 2^64 - 1 does not carry, and the sum itself is kept, which is
the same word. The response carries ``old_value`` as for every integer
operation.

The saturating add is marked in execute by two flags that exist already, the
fetch-add flag and the signed flag. The signed flag steers only the compare
adder, whose result a fetch-add never uses, so the pair needs no register of
its own. No register is added or renamed. The equivalence check can then
match the ECO netlist with the patched RTL register by register, and the clock
tree keeps its sinks.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - File
     - Frozen line
     - Change
   * - ``rau_lane_decode.v``
     - 20, ``fetch_add = !pass & (code == 4'd0)``
     - also true for code 11
   * - ``rau_lane_decode.v``
     - 28, ``signed_compare = (code == 4'd6) | (code == 4'd7)``
     - also true for code 11 with ``pass`` clear (``!pass & (code == 4'd11)``),
       as for ``fetch_add``, so that a pass-through beat with status 11 leaves
       the flag clear
   * - ``rau_lane_decode.v``
     - 31, the comment on opcodes 11 to 15
     - 12 to 15, and line 32 (``execute``) takes code 11 in through
       ``fetch_add`` with its text unchanged
   * - ``rau_lane.v``
     - 312, ``execute_replacement <= lookup_compare_swap ? lookup_op[127:64]
       : lookup_op[63:0]``
     - the ``a`` branch is all ones while ``lookup_fetch_add &
       lookup_signed``
   * - ``rau_lane_alu.v``
     - 39, ``.carry_out ()`` of ``u_sum``
     - connected to a new wire, the carry out of the sum
   * - ``rau_lane_alu.v``
     - 62, ``take_operand``
     - one more term, ``fetch_add & signed_compare`` and that carry

No line of ``rau_lane_issue.v``, ``rau_lane_table.v`` or the FP64 adder
changes. The issue stage gets its execute flag from the same decode module
(``u_input_decode``), so code 11 now allocates an in-flight entry, reads its
bank on a miss and leaves lookup with status OK (``execute_status``, line 313
of ``rau_lane.v``), where the frozen lane answers UNKNOWN_OPCODE.

The top and the sequencer need no change. ``rau_top_west`` decodes the opcode
only for configuration packets (``beat_known``, for the acknowledgement) and
passes every atomic beat to the sequencer as it arrived. The sequencer copies
the opcode into the operation beat of a released request, so the lane gets
the raw code 11, as the interface specification says. ``rau_top_east``
recognizes executed requests by status, so a saturating add's response with
OK writes its history as executed, and its replay returns REPLAY with the old
word.

The in-flight table treats a saturating add exactly as a fetch-add. It issues
with the integer timer of 3 (``issue_fadd`` is 0), so operations on its word
issue in the following cycles and take its result from the forward paths in
release order. The saturated word reaches the next operation through
``forward_operand`` in execute (``chain_int``), through ``update_value`` at
lookup (``bypass_int``), and the table entry through ``int_value``, the paths
that a compare-and-swap's new word takes today.

The FP64 adder beside the bypass is untouched. Its decode (code 10), its
inputs (``old_value`` and ``execute_a``) and its forward (``chain_float``,
``forward_float``) stay, and the carry out adds at most a gate input to
``old_value[63]`` and ``execute_a[63]``.

Size of the change
~~~~~~~~~~~~~~~~~~

The frozen lane's synthesized netlist (``make synth-rau_lane``, 21,402 cells)
gives the structure that the layout keeps, apart from buffering and sizing.
Three of its facts set the mapping:

- Every bit of ``execute_replacement`` is an OA21x2 whose OR input A2 takes
  the compare-and-swap select through a buffer tree. Moving those 64 pins onto
  a new select (compare-and-swap or saturating add) gives the all-ones word
  with no gate per bit. Buffers of the tree that serve only A2 pins are moved
  whole, so only the pins on nets shared with other loads move one by one.
- The inverted carry into bit 63 of the sum is a net, ``_16949_`` (an OA21x2
  that feeds the select of result bit 63). The carry out is the majority of
  ``old_value[63]``, ``execute_a[63]`` and that carry, one OAI21 from it:
  ``OAI21(NOR2(old63, a63), _16949_, NAND2(old63, a63))``.
- ``take_operand`` ends in NAND2 ``_35634_``, and the flops of the fetch-add
  and signed flags have inverted outputs, so the saturation term is a NOR2 of
  the two flags and a NAND2 with the carry out, and enters behind
  ``_35634_`` through an INV and a NAND2.

The ECO stage (``flow/eco/rau_lane.tcl``) finds each net by the pin of the
frozen instance that drives it, checks that instance's master, and fails if
the database differs. It uses these spares:

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Change
     - Stage
     - Spare cells
   * - execute flag for codes 0 to 11 (``pass`` clear, ``opcode[3:2]`` not
       both set), driving the buffer in front of ``input_execute``
     - issue, input register
     - 2 NOR2
   * - code 11 with ``pass`` clear, held as two NANDs
     - lookup
     - 1 NOR2, 2 NAND2
   * - fetch-add flag, also code 11
     - lookup
     - 1 INV, 1 OAI21
   * - signed flag, also code 11
     - lookup
     - 1 INV, 1 OAI21
   * - replacing-operand select, with 5 buffer inputs and 14 A2 pins moved
       onto it
     - lookup
     - 1 INV, 1 OAI21, 1 BUFx2
   * - carry out of bit 63
     - execute
     - 1 NOR2, 1 NAND2, 1 OAI21
   * - saturation term in ``take_operand``
     - execute
     - 1 NOR2, 2 NAND2, 1 INV
   * - total
     -
     - 18 gates and 1 buffer

The spare cells stand at the centre of the ``forward_*`` and ``execute_*``
registers, placed with their inputs tied low:

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Master
     - Count
     - Used
   * - ``NAND2x1_ASAP7_75t_R``
     - 8
     - 5
   * - ``NOR2x1_ASAP7_75t_R``
     - 6
     - 5
   * - ``INVx1_ASAP7_75t_R``
     - 6
     - 4
   * - ``BUFx2_ASAP7_75t_R``
     - 4
     - 1
   * - ``XOR2x1_ASAP7_75t_R``
     - 4
     - 0
   * - ``AOI22x1_ASAP7_75t_R``
     - 4
     - 0
   * - ``OAI21x1_ASAP7_75t_R``
     - 4
     - 4
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 4
     - 0

The change takes 18 of the 28 logic spares (NAND2, NOR2, INV, AOI22 and
OAI21) and one of the four buffers, and needs no new cell, so it is a
metal-only change. All four OAI21 are used. An AOI22 with its inputs paired
serves as a NOR2 or NAND2, which leaves room for a later fix. For
comparison, all ones selected in the operation select itself needs an OR on
each bit of ``new_value`` and a fanout tree for the carry, about 75 to 85
gates in all, more than twice the spares.

Timing
~~~~~~

The lane's routed layout passed sign-off in S6 with setup +32.2 ps at SS and
hold +2.0 ps at SS (+6.4 ps at FF). Its worst path runs from ``update_take``
through the forward select into the FP64 adder's first stage
(``u_fadd.shift1``), which missed by 18.1 ps before the post-route stage and
was mended by 57 Vt swaps, 35 of them to SLVT. The lane has 735 SLVT cells of
23,582 (3.1%) against the cap of 25%, so the cap leaves room for about 5,100
more and does not bind this change.

The change lengthens two paths into ``update_take``. The carry path gains
the OAI21 of the carry out (28.3 ps at SS), the NAND2 of the saturation term
and the last NAND2, 77.2 ps in all, and the adder's inverted carry into bit
63 gains a load. The compare's path gains the INV and the NAND2 behind
``_35634_``, about 57 ps with their wires. Neither path becomes the worst,
which still runs from ``update_take`` into ``u_fadd.shift1``. The lookup and
issue changes keep hundreds of picoseconds, which absorbs the wires from the
input register and the lookup decode to the spares. Slack in ps, from the
flow's timing of the routed and extracted layouts:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Endpoint
     - Frozen
     - ECO
     - Check
   * - lane worst (``u_fadd.shift1``)
     - 32.2
     - 32.0
     - setup, SS
   * - ``update_take``, carry path
     - no path
     - 51.3
     - setup, SS
   * - ``update_take``, compare path through ``_35634_``
     - 127.7
     - 82.5
     - setup, SS
   * - ``update_result[63]``
     - 88.9
     - 64.2
     - setup, SS
   * - ``execute_replacement``
     - 591.7
     - 500.5
     - setup, SS
   * - ``execute_fetch_add``, ``execute_signed``
     - 841.8
     - 707.4
     - setup, SS
   * - issue stage execute flags
     - 730.2
     - 710.1
     - setup, SS
   * - lane worst
     - 6.4
     - 6.4
     - hold, FF

A metal-only ECO allows no Vt swap, because a swap changes the implant layer.
The new paths close with the spares as they stand, so the ECO stage swaps
nothing. Where a later change does not close, ``make eco-rau_lane
ECO_VT_SWAPS=1`` mends the misses by Vt swaps, and the lane's sign-off
configuration must then stop keeping ``base_layers``. The other way out is
to replace the last gate of ``take_operand`` by a three-input gate that
takes the saturation term, an all-layer change.

Outline, pins and layers
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage moves and removes no placed cell and no fill, adds no pin, and
leaves the two banks and the die as they are. It reconnects the inputs of
the spares it uses from their tie cells to the new nets, moves the select
pins and buffer inputs, destroys the wires of every net whose pins changed
(59 nets) and routes them again in the global route's incremental mode and a
detailed route of the whole lane. The detailed route also moves neighbouring
wires, so 215 nets differ from the frozen layout, on M1 to M6. The power
grid (M1 and M2 rails, M5 and M6 straps), the pin shapes on M4 and M6 and
the layers above M6, where the top routes, stay. The lane's abstract LEF
comes out the same to the byte, its timing views are written again, and the
lane and the flat top are signed off again with the ECO's own
configurations. Their ``[frozen]`` tables compare the final layout with the
frozen database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Kept
   * - lane
     - ports, pins and their order, outline, placement, base layers (every
       cell and fill in its place), clock tree, and layers V6 to M9
   * - top
     - ports, pins and their order, outline, placement

The top is finished again from its routed database on the lane's new views
(``make eco-rau_top``). Its post-route repair may swap Vt flavours, so its
table keeps no base layers.

The reference model executes FETCH_ADD_SAT only when it is built with
``eco=True``, so that the frozen design's testbench still expects
UNKNOWN_OPCODE for code 11.
