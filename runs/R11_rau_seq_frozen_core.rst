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

So R11 has no post-route or finish figures, ``make`` at this commit stops
in the sequencer's post-route stage, and the sequencer is not signed off
at the frozen core. The retry must start again from the database saved
before the first detailed route (or move the cell before it), rather
than from the stopped router's state. That change was not made in this
run.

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

