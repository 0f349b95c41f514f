Boehmite-RAU integration
========================

Boehmite-RAU is delivered as the hardened top level ``rau``, which holds the
sequencer ``u_seq`` (``rau_seq``), the four execute lanes ``u_lane0`` to
``u_lane3`` (``rau_lane``) and their 21 SRAM macros. It runs on one clock
``clk`` at 850 MHz (1,176 ps) in ``func`` and at 100 MHz in ``shift``, in
ASAP7. You place it as one block, with its supply bumps on M9, and you see
only the ports of the top level. The interface specification gives the
behaviour of those ports, and this guide gives what you need to place,
clock, power and test the block.

Each table names the runs that its figures come from: the lane's layout L9,
the sequencer's R12 and the top's T23, with their sign-off runs S25, S27 and
S29 and their hand-off sets. A figure that rests on
a partition's abstract or on the SRAMs' typical-only Liberty views is marked
as an estimate. The SRAMs of the kit have only a typical view, which the
constraints derate by 10% in place of the 5% of the cells.

Hand-off sets
-------------

Each level's set is written from its final database by one make target into
``build/handoff/LEVEL``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Set
   * - ``make handoff-rau``
     - the top, with flat timing of all levels
   * - ``make handoff-rau_seq``
     - the sequencer
   * - ``make handoff-rau_lane``
     - the lane
   * - ``make handoff``
     - all three

The targets read the results of the flow and never build them. Run the flow
first (``make finish-LEVEL``). A set is not written when one of its inputs is
missing. Each set contains:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Levels
     - Contents
   * - ``LEVEL.lef``
     - partitions
     - abstract of the outline, pins and obstructions
   * - ``LEVEL_SS.lib``, ``LEVEL_FF.lib``, ``LEVEL_TT.lib``
     - partitions
     - timing model of each corner, without driving cells and with no
       source latency on ``clk`` (estimate, because the SRAMs' views are
       typical-only)
   * - ``rau.gds``
     - top
     - layout with both partitions' layouts merged in (the SRAMs stay
       black boxes, since the kit has no layout for them)
   * - ``LEVEL.v``
     - all
     - netlist of the final layout
   * - ``LEVEL_SS.spef``, ``LEVEL_FF.spef``, ``LEVEL_TT.spef``
     - all
     - parasitics of the final layout
   * - ``LEVEL_MODE_CORNER.sdc``
     - all
     - budget constraints of ``func`` and ``shift`` at each corner, with
       every value resolved
   * - ``LEVEL_clock.rpt``
     - all
     - clock arrival at the registers and at each macro's clock pin, at
       each corner
   * - ``LEVEL_scan_chains.txt``
     - all
     - scan order: chain, position and flop
   * - ``rau_bumps.txt``
     - top
     - net, layer and centre of every bump
   * - ``flat/``
     - top
     - flat timing reports and logs of both modes
   * - ``manifest.txt``
     - all
     - size, SHA-256 and source stage of every file, with the commit and
       the state of the flow's stamps

The kit's extraction rules hold one process corner, so the three SPEF files
of a level hold the same parasitics. The corners of the kit's cells are SS at
0.63 V and 100 C, TT at 0.7 V and 25 C, and FF at 0.77 V and 0 C.

The manifest lists the flow's stamps as current when every input of every
stage still has the content that the stage was built from. Otherwise it names
the inputs that have changed, and the set does not match the flow of its
commit. Check that line before you take a set.

The ECO's sets come from their own build folders. ``make
handoff-rau_lane_eco`` reads ``HANDOFF_FROM_rau_lane_eco`` and ``make
handoff-rau_eco`` reads ``HANDOFF_FROM_rau_eco``, with the ECO's lane in
its flat timing. Any other variant takes ``HANDOFF_LEVEL_NAME`` and
``HANDOFF_FROM_NAME``.

Ports and budgets
-----------------

Every budget is the time outside the level, counted from the clock edge at
the level's registers. The constraints take that edge from the register
whose clock arrives nearest the registers' mean, and name it with
``-reference_pin``, so the budget files of one level can name a different
register in each mode and corner. A register outside that is clocked on the same edge has
the budget for its clock-to-output and its wire on an input, and for the wire
and its setup on an output. The minimum is 0 on every port, so a signal may
change from that edge on and not before it. The same environment applies to
every port of every level:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - load
     - 10 fF on every input and output
   * - input drive
     - ``BUFx4_ASAP7_75t_R`` (left out of the timing models)
   * - clock uncertainty
     - 35 ps for setup, 8 ps for hold
   * - on-chip variation
     - 5% early and late on cells and nets, 10% on the SRAMs
   * - ``scan_en``
     - held at 0 in ``func``, timed as a data input in ``shift``

The top's ports:

.. list-table::
   :header-rows: 1
   :widths: 36 10 18 18 18

   * - Ports
     - Dir
     - ``func`` (ps)
     - ``shift`` (ps)
     - Minimum (ps)
   * - ``req_valid``, ``req_data``
     - in
     - 470
     - 4,000
     - 0
   * - ``req_ready``
     - out
     - 470
     - 4,000
     - 0
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 590
     - 4,000
     - 0
   * - ``rsp_ready``
     - in
     - 590
     - 4,000
     - 0
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 470
     - 4,000
     - 0
   * - ``scan_out``
     - out
     - 470
     - 4,000
     - 0

``req_ready`` is the registered ready ANDed with ``rst_n``, so it has a path
from ``rst_n`` through the block. It is the only path from an input to an
output. The request pins and ``clk`` are on the west edge, and ``clk`` enters
level with the sequencer's own clock pin. The response pins leave the east
edge at mid-height, and ``scan_out`` leaves level with lane 3. Every signal
pin is on M4 or M6, ``clk`` on M6.

Each partition port is registered inside its partition and gets 70% of the
period outside in ``func`` (823.2 ps) and 40% in ``shift`` (4,000 ps). That
leaves the top a station and its wire between partitions. The source bits of
the sequencer's arrival port also give the state RAM's address when the
arrival queue is empty, which leaves 318 ps after uncertainty for the path
inside the sequencer.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Level
     - Ports
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``rau_lane``
     - ``op_valid``, ``op_data``, ``op_credit``, ``res_valid``,
       ``res_data``, ``res_credit``, ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 823.2
     - 4,000
   * - ``rau_seq``
     - ``arr_*``, ``rel_count``, ``op_valid``, ``op_data``, ``op_credit``,
       ``hist_*``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 823.2
     - 4,000

The partitions' budget files state these constraints as the sign-off read
them. The lane's pins are on M4 and M6, operations on the west edge and
results on the east edge, with ``clk`` on M5 in the middle of the south edge.
The sequencer takes arrivals, ``clk`` (M6), reset and scan on its west edge,
and the operation buses, history writes, the lanes' done returns and
``scan_out`` on its east edge.

Flat timing
-----------

The budgets are proved by timing every level flat, with the final netlists
and extracted parasitics of the top, the sequencer and all four lanes.
``make check-flat-timing`` runs setup at SS and hold at FF in both modes, in
a run of its own for each, and fails when one misses or can't be judged. The
top's hand-off set carries its reports. All four results are estimates,
because they rest on the SRAMs' typical views. The port budgets count from
the top register nearest the mean clock arrival of the top's own registers,
as in the top's sign-off, where the partitions are macros (502.6 ps at SS on
T23). On T23 the top's own run with the partitions' timing views reads
+2.3 ps of hold at FF in the flow and in sign-off S29, and flat timing
+1.0 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 16 16 16 16

   * - Mode
     - Check
     - Corner
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Run
   * - ``func``
     - setup
     - SS
     - +6.4 (estimate)
     - 0.0
     - 0
     - T23, commit da1ad61
   * - ``func``
     - hold
     - FF
     - +1.0 (estimate)
     - 0.0
     - 0
     - T23, commit da1ad61
   * - ``shift``
     - setup
     - SS
     - +1,851.9 (estimate)
     - 0.0
     - 0
     - T23, commit da1ad61
   * - ``shift``
     - hold
     - FF
     - +1.0 (estimate)
     - 0.0
     - 0
     - T23, commit da1ad61

Clock
-----

``clk`` is the only clock, and the block has no asynchronous crossing. The
constraints and the timing models carry no source latency, so you balance
the clock's arrival at the ``clk`` pin against your own registers. The
budgets count from the top's registers, the pin's arrival plus the top's mean
register arrival in the table below.
The clock tree targets are an insertion of at most 250 ps inside a
partition and 400 ps at the top, and at most 40 ps of skew between registers
that talk to each other, measured flat.

Inside a partition, each SRAM's clock pin hangs on a buffer of its own and
is clocked about 60 ps ahead of the registers that drive it, set at FF. The
SRAM inputs need about 50 ps of hold, and the paths into them give up that
time while the read paths gain it. At the top, each partition's clock pin is
clocked ahead of the top's registers by the partition's own mean register
arrival at FF, so that the registers of every level are clocked together at
the fast corner. The top's register tree is delayed until the partitions can
lead it. ``make check-clock-LEVEL`` measures insertion and skew at each
corner, and each set's clock report gives the arrivals.

.. list-table::
   :header-rows: 1
   :widths: 16 10 26 24 24

   * - Level
     - Corner
     - Mean register arrival (ps)
     - Lead of the macros' clock pins (ps)
     - Skew between registers that talk (ps)
   * - ``rau``
     - SS
     - 502.6
     - 127.4 to 341.2 (estimate)
     - 186.8
   * - ``rau``
     - TT
     - 384.1
     - 86.0 to 268.7 (estimate)
     - 139.6
   * - ``rau``
     - FF
     - 317.1
     - 62.3 to 227.7 (estimate)
     - 113.0
   * - ``rau_seq``
     - SS
     - 274.9
     - 21.3 to 86.6 (estimate)
     - 126.6
   * - ``rau_seq``
     - TT
     - 217.7
     - 17.5 to 75.2 (estimate)
     - 103.6
   * - ``rau_seq``
     - FF
     - 188.7
     - 16.8 to 70.4 (estimate)
     - 90.9
   * - ``rau_lane``
     - SS
     - 197.8
     - 53.0 to 54.1 (estimate)
     - 33.6
   * - ``rau_lane``
     - TT
     - 153.3
     - 47.8 to 48.9 (estimate)
     - 28.1
   * - ``rau_lane``
     - FF
     - 130.8
     - 46.7 to 47.7 (estimate)
     - 29.9

At the top, the macros are the partitions, and their lead is that of each
partition's ``clk`` pin. The arrivals and leads are those of each set's
clock report (L9, R12 and T23), and the skews those of ``make
check-clock-LEVEL`` on the same layouts, the top's measured flat. The
sequencer's skew, and so the top's, is over the 40 ps target, and the
sequencer's insertion reaches 347.7 ps at SS and the top's 570.6 ps: the
clock tree targets are missed there, and the block is not signed off.

Power
-----

The block has one supply domain with the nets ``VDD`` and ``VSS``. You feed
it through its bumps, and the top's grid carries the supply down to the
partitions' pins on M6.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Layer
     - Grid
   * - M1, M2
     - rails on every row, 0.018 um
   * - M5
     - strap pairs of 0.12 um, every 2.7 um in a partition and 5.4 um in
       the top's own areas, and straps over each SRAM that reach its M4
       supply stripes
   * - M6
     - strap pairs of 0.288 um every 5.4 um, which are a partition's supply
       pins
   * - M7
     - top only, strap pairs of 0.544 um every 10.8 um over the whole block,
       joined to the partitions' M6 pins
   * - M8
     - top only, straps of 1.6 um, each rail every 10 um with ``VSS`` 5 um
       off ``VDD``, and no signals
   * - M9
     - top only, a group of four straps of 1.6 um, 4 um apart, under every
       bump column

Each rail's bumps stand on a 50 um square array, centred on the die, with
``VSS`` 25 um off ``VDD`` in both directions, and each bump covers a 16 um
square. A bump lands where its rail's M9 group crosses the M8 strap of its
row. The landing is the group's four straps cut to the bump's square, four
segments of 1.6 x 16 um on M9, and every segment is a pin of its rail. The
rules cap M9 at 2 um of width, so a bump is not landed on a solid 16 um pad.
``rau_bumps.txt`` gives the centre of every bump.

The static drop limit of 3% on each rail is divided as 2.25% at the top and
0.75% in each partition. Drop is analysed at TT (0.7 V), with the SRAMs'
power taken from the requirement's estimate (2.5 mW for each 256x128,
1.5 mW for each 256x64, 1.0 mW for each 256x32 and for the 128x64 register
file), so every power, current and drop figure below is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Level
     - Allowance
     - Power (mW)
     - Current per rail (mA)
     - Drop on ``VDD``
     - Drop on ``VSS``
   * - ``rau``, the block
     - 2.25%
     - 142.3
     - 203.3
     - 2.05% (14.3 mV)
     - 2.02% (14.1 mV)
   * - ``rau_seq``
     - 0.75%
     - 83.85
     - 119.8
     - 0.37% (2.57 mV)
     - 0.40% (2.81 mV)
   * - ``rau_lane``, each
     - 0.75%
     - 12.97
     - 18.5
     - 0.30% (2.12 mV)
     - 0.26% (1.80 mV)

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bumps
     - Count
   * - ``VDD``
     - 40
   * - ``VSS``
     - 48

Scan
----

Each level has 8 scan chains of scan flops (``SDFH``), stitched by
placement. Chain ``i`` runs from ``scan_in[i]`` through the top's own
segment, then chain ``i`` of the sequencer and of lanes 0, 1, 2 and 3 in that
order, to ``scan_out[i]``. The flops behind one clock gate follow each other
in a chain, in the sequencer only for gates of up to 16 flops. Each set's
scan order file lists every chain position.

In ``shift``, ``scan_en`` is 1, the clock runs at 100 MHz and every clock
gate passes the clock. Every pin has 40% of the 10 ns period outside in
``shift``, and ``scan_en`` is timed there as a data input to the SE pin of
every scan flop and clock gate, for setup and hold. In ``func``, ``scan_en``
must be held at 0, and sign-off holds it there by case analysis.
``make check-scan-LEVEL`` simulates a shift through every chain of the final
netlist. ``make check-scan-enable-LEVEL`` fails unless every one of those SE
pins has a timed path from ``scan_en`` in ``shift`` without negative slack,
for setup at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Scan flops
     - Longest chain (flops)
   * - ``rau``, whole chains
     - 32,949
     - 4,664
   * - ``rau_seq``
     - 10,616
     - 1,330
   * - ``rau_lane``, each
     - 4,658
     - 715

Reset
-----

``rst_n`` is active low and synchronous, and is timed like the west port.
The top registers it at the west edge and sends it through one station to
every partition, which registers it once more, so every part of the block
sees it three edges after the pin and all of them leave reset on the same
edge. While ``rst_n`` is low, ``req_ready`` is 0, and ``rsp_valid`` is 0 from
the first edge with ``rst_n`` low. After ``rst_n`` rises, ``req_ready`` stays
low until the sequencer has cleared its state memory, at most 160 cycles.
Reset drops every request that has not left the east port. The window and
history are disabled after reset. After power-up and after a reset, the SRAM
contents, the window words among them, are unknown until written.

Saturating fetch-add ECO
------------------------

The ECO gives the lane a saturating unsigned fetch-add. The four lanes are
instances of the one hardened lane, so all of them take the change, and the
lane keeps its outline. The lane and the top are signed off again with
configurations of their own, and their sets are written by ``make
handoff-rau_lane_eco`` and ``make handoff-rau_eco`` from the ECO's build
folders.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - opcode and specification change
     - code 11, FETCH_ADD_SAT: min(old + a, 2^64 - 1), unsigned, with the old value returned (interface specification, Operations)
   * - ECO database and build folder
     - E8, from the lane's signed-off database L9 in ``build/rau_lane_eco``; the top E9 from T23's routed database in ``build/rau_eco``
   * - layers changed
     - M1 to M6 signal wires and their vias in the lane; 18 spare gates and one spare buffer rewired, no cell added, removed, resized or moved
   * - lane setup at SS and hold at FF after the ECO
     - +32.0 ps and +6.4 ps in the flow; sign-off S26: setup +32.0 ps at SS, hold +1.8 ps at SS
   * - flat timing after the ECO
     - E9 with E8: setup +6.4 ps at SS and hold +1.4 ps at FF in ``func``,
       setup +1,851.9 ps and hold +1.4 ps in ``shift`` (estimates, ``make
       eco-checks``)

Open items
----------

The misses that are still open are listed with their figures in the project
overview's table What is closed and what is open, and in the sign-off's list
of open items. Read both against the release record before you take a set.
