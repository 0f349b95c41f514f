Design review
=============

The plan was reviewed twice against the requirements by readers who had no
part in it, each working concrete cases through it. Every fault that they
could show is listed here with the fix that was made and the test or run that
covers it. Testbench runs are named by their plusargs (``test=reorder``), the
Murphi models by their file in ``model/murphi``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Source 7 expects 100; 101, 100, 102, 103, 104, 105 arrive back to
       back. 101 waits, 100 releases, and 105 (4 ahead of 101) is written
       over 101 in bank 1.
     - serious
     - The event that releases the expected number reads the whole waiting
       run in one access of the four banks and moves the expected number
       past it.
     - ``messages.m``; ``test=reorder``
   * - DR-2
     - With one state event per cycle, each early request costs a second
       event at its release, so swapped pairs run at 567 M/s.
     - serious
     - As DR-1: a run leaves in the event that closes its gap.
     - ``test=reorder`` prints the accepted rate of swapped traffic
   * - DR-3
     - Source 3 releases 20 (a slow FADD) and 24 in the same history bank.
       24's write lands first, then 20's overwrites it, and a replay of 24
       returns 20's value.
     - serious
     - The history write carries ``seq[7:0]`` and is applied only while it
       is one of the four last released of its source. A sequence reset
       clears the source's slots.
     - ``test=history``; ``messages.m``; ``pipeline.m``
   * - DR-4
     - The state RAM keeps its contents through reset. From an all-ones
       start, source 0 expects 0xFFFF and its first request waits forever.
     - serious
     - After reset the sequencer writes all 128 state words, and the top gets
       no arrival credit until then.
     - gate simulation from random and all-ones starts; ``test=reset``
   * - DR-5
     - A configuration drain that waits for accepted minus answered requests
       deadlocks while a request waits in the reorder store.
     - serious
     - The sequencer reports released or answered requests on ``rel_count``,
       and the top drains only those. Waiting requests stay.
     - ``test=config``
   * - DR-6
     - Unknown opcodes sent to the least-loaded lane would, after the ECO,
       update a word in the wrong lane.
     - serious
     - Every request that the sequencer does not answer goes to lane
       ``offset[1:0]`` with its raw opcode, and the lane judges the opcode.
     - ``test=opcodes``; the ECO's run of the new opcode on every lane
   * - DR-7
     - A resent copy of a waiting request is written over the first, so two
       accepted requests get one response.
     - serious
     - A request whose slot already waits is answered with RETRY and not
       stored.
     - ``messages.m``; ``test=reorder``
   * - DR-8
     - A same-word FADD waits for the previous result to reach the table and
       then reads it, so sums on one word issue every 7 cycles.
     - serious
     - The waiting FADD enters adder stage 1 in the cycle after the previous
       result leaves stage 5, through a forward path at the adder input.
     - ``test=same_word`` measures the interval; ``pipeline.m``
   * - DR-9
     - With every fakeram pin on one long side, macros turned to face the
       core need 705.6 um of edge in a 218 um sequencer.
     - serious
     - Upright macros in two rows at the north and south ends, in pairs
       whose pin sides face a shared channel.
     - ``scripts/check_floorplan.py`` in CI; the sequencer's placement run
   * - DR-10
     - ``req_ready`` is high on the edge where reset is first sampled, and a
       beat taken there is lost.
     - minor
     - ``req_ready`` is the registered ready ANDed with ``rst_n``.
     - ``test=reset``
   * - DR-11
     - A request answered without execution (window off) cannot be replayed
       after its response is lost.
     - minor
     - Every released request records its history entry, with value 0 when
       it was not executed.
     - ``test=history``
   * - DR-12
     - The fakeram inputs need about 50 ps of hold, about five buffers for
       each of the sequencer's 1,160 macro inputs.
     - minor
     - The macros are clocked about 60 ps ahead of the registers that drive
       them.
     - the hold buffer count in the sequencer's clock tree run record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Source S releases seq 0 behind 60 FADDs on one word of lane 0, then
       seq 1 to 256 on lanes 1 to 3. When seq 0's history write arrives its
       low byte passes the test and overwrites the result of seq 256. The
       unit holds few operations, but many overtake.
     - serious
     - The sequencer numbers its releases and stops releasing while 120
       releases separate the oldest operation on its way from the next one.
       Each operation carries a lane slot that comes back with its departure.
       ``doc/plan.rst`` shows the sum (119 against 252).
     - ``test=overtake``; ``messages.m`` (overtake bound, and the run with
       one overtaker too many, which fails)
   * - SR-2
     - A replay of a request that was released but not executed returns
       value 0 under REPLAY, which looks like an add on a zero word.
     - serious
     - The history write carries a not-executed flag, and such a replay is
       answered with REPLAY_NOT_EXECUTED.
     - ``test=history``; ``messages.m``
   * - SR-3
     - With history disabled, a replay finds its slot never completed and
       gets RETRY for ever. The same holds after a sequence reset.
     - serious
     - A release marks its slot as awaiting a result only while history is
       enabled. Any other slot answers NO_RESULT, which is final.
     - ``test=history``; ``messages.m``
   * - SR-4
     - The top's drop check sees only the top's own cells, because the
       partitions' abstracts carry no power.
     - serious
     - No change to the design. The sign-off command adds the power of each
       hardened partition, from that partition's own sign-off run, to the
       top's drop analysis, and the top's run is read to confirm it.
     - the top's sign-off run
   * - SR-5
     - Oldest-first release with a lane that holds an FADD behind an
       unfinished sum on its word runs bursts of same-word sums at 89%.
     - serious
     - Each lane issues around a blocked word: an operation on another word
       may go ahead, and one word's operations keep their order.
     - ``test=bursts`` prints the accepted rate
   * - SR-6
     - An arrival credit that returns before classification lets the top see
       equal counts while a fetch-add is still in the sequencer, so a history
       change applies before its result.
     - serious
     - The sequencer returns an arrival's credit in the same cycle in which
       ``rel_count`` counts it, and never earlier.
     - ``test=overtake`` (fetch-add followed by a history change)

Layout runs
-----------

These faults were found by the layout and sign-off runs named in each case,
and the plan was changed for them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - The sequencer's floorplan was drawn for 18,000 cells, and it holds
       about 44,000 with 10,600 flops. With both macro rows free of logic,
       the slot array's two 256-way read ports put 4,377 cells in
       50 x 27 um (1,108 AO32 read gates, 2,012 of the 4,096 stored-bit nets
       across them), and the detailed route stopped at 25,917 violations
       (runs R7 and P44). Six placements on that floorplan did not move the
       demand.
     - serious
     - The sequencer's floorplan is drawn again from its content, with one
       contiguous logic region of about half the core or more, open to the
       east edge, and the slot array laid out as a structure. Its storage or
       read ports change in the RTL where no floorplan gives it room.
     - global route at full layer capacity without overflow (P49, P51,
       P53), a detailed route without violations (R10, and R11 at the core
       fixed at RTL freeze) and the sequencer's whole sign-off run (S27 on
       R12, its rebuild: SIGNOFF PASS)
   * - DR-14
     - The top's 16 um bump pads break ASAP7's maximum M9 width of 2 um
       (M9.W.5 on 47 pads, run S9).
     - serious
     - Each bump landing is drawn as M9 shapes no wider than 2 um, and those
       shapes are the power sources of the drop analysis.
     - the top's drc check (open)
   * - DR-15
     - ``history_busy`` runs from the east strip across the die into the
       sequencer's arrival input in one cycle, and misses setup by 29.0 ps
       at SS through six wire buffers into a 67 ps setup pin (run S9).
     - serious
     - Every control signal against the data flow starts and ends at
       registers no more than about 150 um of wire apart, with a station
       where the distance is longer, and the skid or credit depth grows by
       the added cycles. The drain test's three signals pass three return
       stations. The sequencer's departure pulses keep one cycle until its
       floorplan puts their pins on its east edge, because an FADD uses all
       16 lane slots.
     - ``test=config`` (packets around long east stalls); the top's setup at
       SS, met in S12 on T18
   * - DR-16
     - A partition's clock insertion sets the top's. The sequencer's R7 view
       asks for a 388.9 ps lead at FF, so the top's tree delays its own
       registers to 753.4 ps at SS, with 390.2 ps of skew (run T17).
     - serious
     - Each partition meets 250 ps of insertion itself, and the top is built
       on views that do.
     - the project's clock check at every level, flat (open: the sequencer
       reads 188.3 to 347.7 ps at SS with 126.6 ps of skew on R12 after
       nine tree structures; the top, built on views of the right clock pin
       load, 320.1 to 570.6 ps with 186.8 ps of skew flat on T23)
   * - DR-17
     - The history write queue lands one write a cycle and takes one a
       cycle, so under steady traffic its count never falls. Each cycle in
       which a replay reads the bank of the oldest write raises it for good,
       and at three waiting writes ``queue_busy`` holds the arrivals for
       about 16 cycles. The workload run measured 99.40% with seed 2 and
       99.06% at worst, and 11 of seeds 1 to 100 fell below 99.5%, while the
       bench's one window of its default seed read 100.0%.
     - serious
     - Two writes land in one cycle when two wait in different banks and no
       replay reads either bank, so the queue drains under any replay mix.
       The workload run measures several windows from separate random
       streams and requires the lowest.
     - ``test=workload`` (eight windows, each from an empty block, the lowest
       printed), ``test=history`` (queue bursts with aimed replays and
       ``history_queue_rate_pct``); the sequencer's layouts on the change
       (R10 to R12), the top's (T21 to T23)
   * - DR-18
     - The partitions' timing views carry the SDC's 10 fF port load: the
       lane's ``clk`` pin reads 15.9 fF where its net holds 5.9, every
       input 10 fF more and every output arc the delay into 10 fF more. At
       the top the lane's clock pin then arrives 32 ps late behind a
       2.6 kOhm wire, and hold from the lane's result ports reads +13.1 ps
       in the top's run and -17.9 ps flat (434 endpoints, T21). Flat timing
       also counted ``req_ready``'s budget from a lane register, 55 ps off
       the top's reference (record V1).
     - serious
     - The views are written from the SDC without its port loads, and the
       top is built again from its floorplan on them, so that its tree
       balances the partitions' real clock pin arrivals. Flat timing counts
       the budgets from the top register nearest the mean arrival of the
       top's own registers, as the top's run does.
     - ``make check-flat-timing`` on the top built on the new views (T23:
       func setup +6.4 ps at SS, func hold +1.0 ps at FF, shift setup and
       hold pass; the top's own run reads +2.3 ps of hold at FF); the
       lane's and sequencer's views in their whole sign-off runs (S25,
       S27)

Reviews of the layout changes
-----------------------------

Each RTL change that a layout run called for was read, before it landed, by
a reader with no part in it, who worked concrete cases through the change.

The sixteen slot row modules (DR-13) were compared with the frozen slot
array. A combinational equivalence proof of the two read ports (ABC
``&cec`` on the synthesized netlists) and a simulation of both against the
same stimulus found no difference. Synthesis removes the flops of
``c_high_minus_two[2]`` to ``[13]``, which drive no output, in both forms.

The return stations (DR-15) were read against the drain test and the
acknowledgement of a history change. The logic held in every case worked.
One fault was in the layout: the placer was free to put the three stations
anywhere on the route, and a leg of the route could then exceed the
distance that the stations were added to bound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1
     - The return stations are free in global placement, so two can gather
       near one end of the ~510 um route and leave a leg of more than
       160 um.
     - serious
     - The place stage fixes each station at a turn of its route before
       global placement and checks every leg, failing above 160 um.
     - the top's place stage (legs 138.6, 135.8, 144.2 and 116.2 um)

Review of the saturating fetch-add ECO
--------------------------------------

The ECO's design in ``doc/plan.rst`` (Saturating fetch-add ECO) was read
against the interface specification and the frozen lane's synthesized
netlist, with the bypass loop's timing, the in-flight table's forwarding, the
FP64 path, the spare gates and the top's decode of the opcode worked through.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - The plan names no bench test of the new opcode. The frozen bench
       expects UNKNOWN_OPCODE for code 11, and nothing would show a patch
       that saturates one bit early.
     - serious
     - A bench patch, written from the specification by someone other than
       the patch's author, tests saturation at and just below 2^64 - 1,
       carries across every byte and same-word saturating adds through the
       bypass on all four lanes.
     - the ECO's bench runs (open)
   * - EC-2
     - The carry into bit 63 of the sum is a net of the frozen netlist, so
       the carry out is one gate level from it. The plan's six to fourteen
       prefix nodes overstate both the spares and the delay, and put the
       new path level with the lane's worst.
     - minor
     - The carry out is built from that net and bit 63's generate and
       propagate terms, about 28.8 ps on the path into ``update_take``
       against the frozen +32.2 ps.
     - the ECO's setup at SS (open)
   * - EC-3
     - The saturation term enters ``take_operand`` at a NAND2 that also
       carries the compare's paths, which then gain an inverter and a NAND2.
     - minor
     - The ECO's timing is read on those paths as well as on the new one.
     - the ECO's setup at SS (open)
   * - EC-4
     - A pass-through beat with code 11 would set ``signed_compare``,
       because the plan's decode of the signed flag leaves out ``!pass``.
     - serious
     - The signed flag for code 11 is qualified with ``!pass``, as the
       fetch-add flag is.
     - the ECO's bench runs (open)

Model checking
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MC-1
     - A history write still in the top's stations arrives after a sequence
       reset and fills a slot that the reset emptied, so a replay gets REPLAY
       in place of NO_RESULT.
     - serious
     - A configuration change, a sequence reset included, is applied only
       after the history writes of the drained responses.
     - ``messages_reset_early`` (fails as expected); ``test=config``
   * - MC-2
     - With forwarding over two events only, a duplicate that arrives three
       cycles after its original reads a stale expected number and is
       released a second time.
     - serious
     - Forwarding covers the write stage and the last two completed writes,
       because a read on the edge of a write returns the old word.
     - ``pipeline_short_forward`` (fails as expected); ``test=reorder``
   * - MC-3
     - Same-word operations two cycles apart read a table value that is two
       cycles old unless waiting operations take every table write for
       their word.
     - serious
     - Operations in the bank-data stage or parked take every table write for
       their word, and lookup stalls while the table is full.
     - ``pipeline_no_refresh`` (fails as expected); ``test=same_word``
