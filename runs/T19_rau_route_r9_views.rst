T19, top routed on the sequencer's R9 views
===========================================

Run: ``make route-rau PARTITION_STAGE=cts THREADS=4`` at commit 8f95e48 in
the project's build folder, beside the sequencer's rebuild (R10). With
``PARTITION_STAGE=cts`` make builds no partition, and the top reads the
finish views that stand in the partitions' folders: the lane's of S10 and
the sequencer's of R9. T18 had been drawn on the tree-stage abstracts of
the sequencer instead. The route stage now repairs capacitance at a 25%
margin once the detours are routed, where 10% left the INVx1 drivers of the
lanes' done slot returns at 49.8 fF against 46.08 (S12).

.. list-table:: Flow figures (ps; setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Cells
     - Register clock at SS
   * - place
     - -0.1
     - +15.0
     - 10,693
     - ideal
   * - cts
     - -28.0
     - +4.6
     - 13,667
     - 545.0 to 637.5
   * - route
     - -71.3
     - +0.1
     - 15,006
     - 525.7 to 630.3
   * - post-route (trial, R9 views)
     - +4.5
     - +1.9
     - 15,006
     - 525.7 to 630.3

Global routing left no overflow (5.39% used), and the detailed route ended
with no violation. The sequencer's R9 view asks its clock pin to lead the
top's registers by 469.2 ps at SS, where the tree-stage abstract of T18
asked less, so the top's registers sit at 553.6 ps and the tree holds 3,590
hold buffers (T18: 1,684). The route stage's own timing reads -71.3 ps at
SS on ``req_ready`` (from ``u_west.port_ready`` through its fan-out tree)
and -32.4 ps on ``u_east.east_data``, with the port budgets measured before
the routed wires were read. The post-route stage, which reads the budgets
after the extracted wires, took it to +4.5 ps with 49 Vt swaps; this trial
ran in a scratch folder and its database is not the project's.

The post-route trial's electrical report is empty, so the done slot returns
that S12 failed now pass inside the flow. This is a flow figure; no
sign-off has run on T19.

What T19 is for
---------------

The sequencer was rebuilt on the history queue fix (R10) while T19 ran, and
R10's die came out 0.432 um wider than R9's, so T19 does not fit R10. The
sequencer's core is now fixed at the RTL-freeze size, which gives R9's
outline and pins. Once the sequencer is rebuilt on it, ``make eco-rau``
runs T19's post-route and finish stages on its new views, with
``build/rau/route.odb`` held. A plain ``make finish-rau`` would draw the top
again from its floorplan, since T19's stamps name the views through
``PARTITION_STAGE=cts``.

Flat timing on T18 against the sign-off runs
--------------------------------------------

The flat reports of ``make check-flat-timing`` on T18 (with R9's and the
lane's netlists and parasitics, ``build/checks/flat``) were read against
the runs of each level on the same layouts:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Flat, hold at FF
     - Own run
   * - the top's registers, worst ``u_west.ack_seq_q[1]``
     - +2.27 ps
     - +2.3 ps, the worst hold of T18's finish on the partitions' views
       (endpoint not compared); S12 passed hold
   * - the sequencer's, worst ``u_dispatch.g_entry[0].stored_op_n[97]``
     - -27.3 ps
     - -27.3 ps in S11, the sequencer alone
   * - shift mode, worst ``u_dispatch.g_lane[1].lane_op_n[162]``
     - -14.0 ps (2 endpoints)
     - inside the sequencer, whose S11 failed hold in both modes; not
       compared endpoint by endpoint

Every failing endpoint of the flat hold reports lies inside the sequencer,
and the worst reads as in the sequencer's own run. On the top's registers
the worst flat hold and the finish's worst hold on the views differ by
0.03 ps. The disagreement of
T17 (shift hold at -41.6 ps flat from ``rsp_ready`` into ``u_east``, met in
S9) does not appear on T18, whose ``rsp_ready`` paths pass in both. The
views have been written one corner to a session, without driving cells on
the clock, since the finish stage was added, so neither of those causes
applies. What changed between T17 and T18 in that path (the return
stations of DR-15 and the tree) was not traced further. The flat func setup
miss (-1.9 ps at ``u_dispatch.next_number[6]``) is inside the sequencer
too, and R9 is superseded by R10.
