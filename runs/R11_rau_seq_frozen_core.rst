P54, C14 and R11, sequencer at the frozen core
==============================================

Run: ``make route-rau_seq THREADS=4`` at commit e12e6fe in a build folder of
its own, from synthesis on, then ``make finish-rau_seq THREADS=4`` at
commit 2ace5da on a copy of that folder, whose post-route stage is that of
d4e46e9 (R10's). The floorplan keeps the core fixed at
RTL freeze (130.032 x 261.36 um, die 134.352 x 265.68 um, 35,695 um2), and
its pins stand where R9's did: an abstract written from P54's floorplan has
the same 1,010 pins with the same shapes as R9's hand-off LEF, which the
top's route T19 was drawn on. The detailed route and the post-route stage
ran at 8 threads, as ``flow/pnr.mk`` sets.

Stages
------

.. list-table:: Flow figures at SS for setup and FF for hold (ps)
   :header-rows: 1

   * - Run, stage
     - Setup WNS
     - Hold WNS
     - Cells
     - Other
   * - P54, place
     - -1.3
     - -7.7
     - 52,451
     - utilisation 54.3%
   * - C14, cts
     - -16.4
     - -12.8
     - 56,829
     - 1,220 hold buffers; register clock 218.2 to 347.8 ps
   * - R11, route
     - -118.8
     - -2.3
     - 59,311
     - derated global route 631 overflows (R10: 86); repair 72 min; detailed route 62 min, 0 violations

The derated global route left 631 overflows, most of them on M3 and M5
over the east half of the history queue's read data (``history_read``
around x = 85 to 101 um, y = 46 to 65 um), against 86 on R10's placement.
The detailed route still converged in the same way as R10's (29,564,
7,260, 6,198 violations in its first three iterations, against 29,311,
6,810 and 5,644) and reached none.

.. image:: img/rau_seq_route_r11.png
   :width: 45%

.. image:: img/rau_seq_route_r11_congestion.png
   :width: 45%

Slot gates beside their registers
---------------------------------

S14 failed clock slew at 9 register clock pins, up to 201.6 ps at TT
against 60 ps. Each is a slot's ``number_n`` register that its slot gate
clocks alone: the clock tree stage holds the 512 slot gates without a
subtree, and placement left some registers 50 to 80 um from their gate.
Sizing the gate does not reach the limit, since the wire's own delay
dominates. With R10's extracted wires, the worst gate read 157.1 ps as
ICGx2, 111.5 ps as ICGx5 and 100.7 ps as ICGx8DC.

A post-route stage that moves a gate beside its registers was tried on a
copy of R10's routed database. A gate moves where one of its register
clock pins is over 60 ps at the slowest corner and its registers stand
within 10 um of their centre. In R10b a BUFx4f at the gate's old place
drives the moved gate's enable, so the enable net that also feeds the
gate's clones keeps its shape, and where the first route of the changed
nets leaves hold misses, hold is mended again and those nets are routed a
second time.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup WNS
     - Hold WNS
     - Register clock pins over 60 ps
     - Slew pins over 320 ps
   * - R10 (S14)
     - none
     - +0.2
     - +8.1
     - 9 at TT, worst 201.6 ps
     - 18
   * - R10a
     - 9 gates moved alone, far loads buffered, one route
     - +0.9
     - -7.2
     - 0 at TT (none over 50 ps)
     - 20, 10 of them gate enables (369.5 ps)
   * - R10b
     - 9 gates moved, enable buffered, second route
     - +0.4
     - +8.1
     - 0 at SS, read after the first of its two routes
     - 22, 4 of them on one enable net (335.7 ps)

R10a also put a BUFx4f in front of the far loads of each net that sizing
left over the limit. That did not help, because those nets are detours
rather than long straight wires. ``net19781`` spans 63 um between its
three pins along the north edge but was routed over 373.5 um, 170.8 um of
it on M3, and its new buffer's input read 653.7 ps. That buffer was
dropped. Moving a gate alone stretched its enable net, which also feeds
its clones, to 369.5 ps. The moved gates clock their registers about 30 ps
earlier, and a scan shift path from one of them (``g_slot[8].number_n[5]``
QN to ``g_slot[2].number_n[0]`` SI) missed hold by 7.2 ps at FF after the
swaps, which R10b's second route mends. The patch of R10a against the
post-route script of commit d4e46e9 is ``runs/trials/R10a_postroute.patch``.
R10b ran the post-route script of commit 241b556 in a scratch folder.

The same stage on R11 (commit 241b556) moved 6 gates and put 23 hold cells
in, and the repair's detailed route then stopped with an error::

  [ERROR DRT-1231] Pin u_arrival.g_entry\[2\].entry_data_n\[41\]$_DFF_P_/SE does not have access point

The log was overwritten by the next run before the cause was read, so it
is not known which of the legalised cells took the pin's access. R11's
post-route stage is therefore R10's (commit 2ace5da), and the slot
registers' clock slew stays open. Moving the gates in the clock tree stage,
before the tree is built, would let the tree balance them and would not
need a second route. That change needs a new tree and route and was not
made.

The slew pins that remain after sizing are detours rather than long
straight wires, and no post-route stage here mends them.

The clock tree stage was then tried with the same move (C14a, on P54's
placement in a scratch folder, the clock tree script patched by
``runs/trials/C14a_cts.patch``). A gate that drives one or two flops and
stands more than 10 um from their centre moves there before the tree is
built, and the stage's own legalisation places it. Six gates moved, the
same six that R11's post-route stage picked. The register clock pins were
read with placement parasitics at SS and TT:

.. list-table::
   :header-rows: 1

   * - Run
     - Register clock pins over 60 ps
     - Worst register clock slew
     - Register clock at SS
     - Setup WNS
     - Hold WNS
     - Hold buffers
   * - C14
     - 6
     - 183.1 ps (``u_dispatch.g_lane[2].g_slot[2].number_n[1]``)
     - 218.2 to 347.8 ps
     - -16.4
     - -12.8
     - 1,220
   * - C14a
     - 0
     - 51.3 ps (a history slot's flop)
     - 218.2 to 317.1 ps
     - -14.3
     - -11.3
     - 1,176

The derated global route of the tree stage's congestion check reads 1,439
overflows on C14a against 1,423 on C14, so the move adds no congestion.
The move clears the slot registers' clock slew at the tree stage and takes
the latest register clock 30.7 ps earlier. It is not in the flow yet,
because it means a new tree and route of the sequencer. R11 keeps the tree
of C14, so that its post-route stage and sign-off can go on.

The post-route stage stops on a pin without access
----------------------------------------------------

R11's post-route stage (Vt swaps, 3 drivers sized up, 23 hold cells, 53
nets routed again) stopped twice in the repair's detailed route, with the
stage of R10 (commit 2ace5da) and again with two sites kept free beside
each new cell (commit c22e24b), on the same error::

  [ERROR DRT-1231] Pin u_arrival.g_entry\[2\].entry_data_n\[41\]$_DFF_P_/SE does not have access point

The route stage had reached that pin, its database holds one preferred
access point for it, and after legalisation no new or resized cell stands
within 0.6 um of the register. Its row holds two registers of the same
bit of neighbouring entries, a hold buffer 0.16 um to its east and an
AO221 to its west. In two trials on the database saved just before the
repair's detailed route, the route as it stands stopped again at the same
point, while with the register moved two sites east (0.108 um) and its
five nets routed again, the first iteration finished with 193 violations
and no error. That trial was stopped after its first iteration to free
the cores.

The stage now catches the error, reads the pin from its log, moves that
cell up to three sites along its row where the row has room, routes its
nets again and starts the detailed route over, at most three times
(commits 00b47ee and 799350d). On R11 the move worked, and the error did
not come back, but the route that followed did not start from the route
stage's wires. Its first iteration read 29,856 violations, as a route of
the whole design does (R11's route stage: 29,564), so the stopped route
had left the database without wires. After its 20 iterations 117
violations were left, and the stage failed on its own check::

  FLOW detailed route stopped on u_arrival.g_entry\[2\].entry_data_n\[41\]$_DFF_P_/SE without access; u_arrival.g_entry\[2\].entry_data_n\[41\]$_DFF_P_ moved 2 site(s), route 1 started again
  FLOW detailed route: 117 violation(s)
  FLOW ERROR: the repair's route left 117 violation(s), more than the route stage's 0

At commit 7705694 R11 therefore had no post-route or finish figures, and
``make`` stopped in the sequencer's post-route stage.

The post-route stage in sessions of its own
-------------------------------------------

From commit afd9e95 the stage saves its database before the first detailed
route (``postroute_unrouted.odb``) and runs each route attempt in an
OpenROAD session of its own (``flow/rau_seq/postroute_route.tcl``), which
starts from that database, first moves the cells listed for it, routes,
saves the stage and writes its reports. A stop on DRT-1231 ends the
session with status 3; the stage reads the pin from its log, adds its cell
to the list and starts a new session, at most four times. The register of
R11's stop is on the list from the start. R11's post-route stage at
afd9e95 (R11 postroute, run 1) moved that register two sites and routed in
the first attempt, with no violation, in 17 minutes::

  FLOW detailed route: 0 violation(s)
  FLOW summary postroute: ... setup_wns_SS_ps 0.4 ... hold_wns_FF_ps 8.0 ...

Its finish read -6.4 ps at SS on ``scan_out[6]``: the port budgets count
from the register clock pin nearest the mean arrival at every corner, and
that pin was another one at the finish, 14.1 ps later at SS (1,457.6 ps
against 1,471.7 ps in the capture clock). Sign-off's own timing on that
layout (``--only timing``) read setup -0.6 ps at SS on one endpoint
(``arr_data[160]`` into ``u_state.u_macro/raddr_in[0]``), slew over 320 ps
on 7 pins at SS, and 12 register clock pins over 60 ps at TT (worst
``g_lane[2].g_slot[0].number_n[1]``, 196.0 ps).

The 7 slew pins were two nets. ``_09226_``, behind the BUFx2 ``_39816_``,
has six loads beside its driver and five 45 um to its south (509.6 ps);
``net23343``, behind the hold cell ``hold23351`` (HB4xp67), has one load
29 um away (344.0 ps). No larger cell of either kind clears them.

A trial on a copy of R11's route (branch of commit afd9e95 with the slot
gate moves of R10b, run in a folder of its own) moved the same six slot
gates as the trial of commit 241b556 and routed with no violation in the
first attempt (+0.4 ps at SS, +6.4 ps at FF, no hold miss after the
route). Register clock pins over 60 ps at TT fell from 12 to 6 (worst
92.6 ps). The six left are ``u_dispatch.g_entry[7].stored_op_n`` registers
behind one BUFx12f leaf of their entry's gate, 25 to 32 um away, with
17.1 fF of wire. At about 0.2 fF per um that is some 85 um of wire for a
span of about 35 um; this is an estimate from the capacitance, and the
wire's length was not read.

Commit 0e588f1 takes the gate moves into the flow and adds three steps:
before the repair, a BUFx6f beside the driver takes the loads more than
15 um away of each net that sizing leaves over the slew limit, where their
slack is at least 40 ps; the wires of every clock net with a register pin
over 60 ps at SS are removed, so that the repair's route draws them again;
and after the route, Vt swaps keep 15 ps of setup at SS where they can.
R11's post-route stage at 0e588f1 (R11 postroute, run 2)::

  FLOW far loads _09226_: 5 load(s) beyond 15 um behind a BUFx6f, slack 72.4 ps
  FLOW far loads net23343: 1 load(s) beyond 15 um behind a BUFx6f, slack 260.0 ps
  FLOW clock gates moved: 6
  FLOW clock nets to route again: 21
  FLOW hold cells: 23 inserted, 0 endpoint(s) left
  FLOW repair: 96 net(s) to route again
  FLOW detailed route: 0 violation(s)
  FLOW swaps for 15 ps of setup margin: 171

It reads setup +4.2 ps at SS and hold +1.9 ps at FF, with no slew or
capacitance violation in the stage's report. The margin swaps could not
reach 15 ps on every path and took 4.5 ps of hold at FF (6.4 ps before
them). The rerouted clock nets did not get shorter: the entry gate's leaf
of ``g_entry[7]`` reads 98.7 ps at TT on its seven registers and the one
of ``g_entry[6]`` 61.0 ps on three, so 9 register clock pins stay over
60 ps at TT, the worst now 98.7 ps instead of 196.0 ps. Moving such a leaf
buffer to its registers before the tree is built, as C14a does for the
slot gates, is the next step.

S16, the sequencer's whole sign-off on R11's post-route run 2
--------------------------------------------------------------

Run: ``signoff run signoff/rau_seq.toml --record -j 4`` at commit 0e588f1 on
the layout of R11's post-route run 2 and its finish::

  SIGNOFF FAIL rau_seq (not signed off): 23 passed; failed: routing, lvs, parasitics, electrical, goals; open: clocks; not applicable: frozen, antenna, rebuilt, levels, record

Setup is +3.6 ps at SS and hold +1.9 ps at FF (+19.4 ps at SS), with no
slew or capacitance violation; power 83.85 mW, of which the SRAMs' typical
estimate is 55.15 mW; static drop 0.40%; drc, bench, coverage, mutants,
gate-level simulation and equivalence pass. ``electrical`` and ``goals``
fail only because their pending rows had nothing left under them (slew and
the die area pass), so those rows were removed. Clock slew stays open at
98.7 ps at TT on 9 register clock pins, the entry gate leaves described
above.

``routing``, ``lvs`` and ``parasitics`` fail on one net::

  fail opens: 1 of 59987 nets open: gate_enable_net_24461 (u_dispatch.g_lane[2].g_slot[3].u_gate.u_icg/ENA on M1 at 34.047 259.875 um does not reach gate_enable_24469/Y)

That net is the enable of a moved slot gate, made by ``insert_buffer``.
In the database it has neither wires nor a route guide. The buffer was
inserted before ``global_route -start_incremental``, so the global router
saw the net neither made nor changed; legalisation did not move that gate
again, so no later change marked it; and the detailed router, which counts
violations only on the nets that it is given, reported none. The other
five gates moved in legalisation and their nets were routed. The project's
own clock and flat timing checks failed on the same net (a loaded driver
without parasitics), as they should.

Commit 343f7c6 starts the incremental global route before the first new
cell or move, and the route's session now fails the stage on any signal
net of two pins or more without wires. That check, run on run 2's
database, names exactly ``gate_enable_net_24461``. R11's post-route run 3
(commit 343f7c6) routes with no violation and no net without wires: setup
+4.2 ps at SS, hold +1.9 ps at FF at the stage, +1.9 and +0.1 ps after the
finish's extraction.

S15, the lane's whole sign-off on the current bench
---------------------------------------------------

Run: ``signoff run signoff/rau_lane.toml --record -j 4`` at commit d9c0e71
on the lane's layout of 8c76cee, in 33 minutes, after the bench's
``same_word`` test gained every code 1 to 13 cycles behind a sum on its
word and a sum whose write-back waits behind six reads of its bank::

  SIGNOFF PASS rau_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup is +32.2 ps at SS, hold +2.0 ps at SS, power 12.968 mW, and the lock
compares. The mutants item catches 29 of 30 (20 of 20 in control logic).
The survivor is the same one as before (``!lookup_fadd`` stuck at 1 in
``execute_write``). It was also run before and after the bench change with
``--only mutants``, and the new traffic does not catch it. The plan's
Verification section gives the reason that it changes no output. The
record's figures equal S13's, so ``runs/signoff.csv`` is unchanged.

