Hash select ECO
===============

Release 1.1 adds the hash select S to the configuration register and takes the member slot from
``H[8S+2:8S]``. It is built as a functional ECO on release 1.0's layout. This record covers the
session that wrote it: patches, patch tool, slice ECO runs, and what did not run.

Change and patch
----------------

The RTL change (``eco/hash_select/rtl.patch``) adds 68 flops a slice: ``u_bucket_select.hash_select``
(2), ``u_flow_hash.select_stage2`` (2), ``u_flow_hash.partial_high`` (36) and the 28 ``s1_request`` bits
that release 1.0 left unread. The patched RTL was synthesized with the release's script (1,523 flops
against 1,455). ``hash_select_patch.py`` compared it with the netlist of release 1.0's routed slice
before fill over 256 random start states:

::

   registers added: 68
   registers with a new next state: 3  (u_flow_hash.slot[2:0])
   cells added: 829  (68 flops, 761 gates: 656 XNOR2, 86 XOR2, 19 others)
   start nets reused: 295

The release's parity trees feed the new bits where they match, and the old slot logic (net
``u_flow_hash.slot_next[b]``) became group 0 of the new selection, so no release cell lost its last
load. Seen failing: with one AND2 of the synthesized netlist changed to OR2, the tool found one
register with a new next state and patched it with four cells.

Function
--------

``make function-hash-select`` (de4f757): both ECO configurations pass lock, design, bench, coverage and
mutants. Twelve bench runs pass at each level, lines and branches are covered to 100% (top 283 and 128,
slice 164 and 72), mutants 30 of 30 and 20 of 20 are caught at each level, and the workload runs 4
lookups a cycle. The new runs ``hash_select`` and ``config_timing`` fail on release 1.0's RTL and on
scratch copies of the patched RTL with S sampled beside the request (H1), S written two cycles late, S
cleared by the core reset, and (``hash_select`` only) S not written in test mode. A lag of S of exactly
one cycle behind O is not seen by any run, since the write's free cycle hides it.

Slice ECO runs
--------------

Each run started from release 1.0's ``5_4_mend.odb`` and applied the same patch (68 flops, 761 gates,
295 release nets reused). They differ in how the new cells were placed and which nets were routed
again.

=====  ==========================================  ====================================================
Run    Placement and routing                       Outcome
=====  ==========================================  ====================================================
0      Scratch synthesis of the change, before     Routed (85 markers after 8 stubborn iterations), then
       the patches were committed                  stopped. Tested the scripts only.
1      New cells at the mean of their pins, loads  3,927 nets rerouted, 1 marker. Setup -155.3 ps at the
       straight on release nets, release cells     bucket address, 86 pins over the slew limit. The
       dont_touch                                  release's timing ECO stopped on RSZ-3009: hold repair
                                                   cannot buffer in front of a dont_touch pin.
2      Tap buffers on reused release nets, design  6,309 nets rerouted, 1 marker. Setup -435.5 ps: the
       repair after legalization, release cells    router detoured release request nets through the full
       given back their masters                    strip at the pins (``s1_request[203]`` QN from 43.7 to
                                                   361.7 um). The release's timing ECO stopped on
                                                   RSZ-0074 on that net.
3      As 2, new cells but flops spread to bins    Wire length +40% at placement, 7,391 nets rerouted;
       under 50% full, neighbours within 2 um      global route ran for 20 min on congestion and was
       rerouted                                    stopped.
4      As 3 with bins under 70% full, only nets    1,487 nets rerouted, routed after one retry, 1 marker.
       with changed pins rerouted                  Setup -15.3 ps, hold -24.1 ps on the extraction. The
                                                   release's timing ECO then ended in GRT-0116 (global
                                                   route congestion) on the 2,406 nets it reroutes.
5      Run 4's route, with the ECO's own timing    123 nets rerouted, marker mended, filled. The final
       repair (only changed nets rerouted)         stage's extraction showed setup -162.6 ps: the tap
                                                   and input buffer nets had the names of their
                                                   buffers, so SPEF gave no parasitics for them
                                                   (STA-1652) and the repair had timed them without
                                                   wires.
6      Run 4's route with those nets renamed       See *Results of run 6* below.
       (``_net``), extraction and repair again
7      As 6, with routing obstructions in the      Stopped after 30 min in global route. Placement
       bands outside release 1.0's box during      otherwise as run 4: 1,602 nets to route.
       the route, taps kept by their drivers,
       and the 12 parity registers on the new
       synthesis's gates (933 cells)
8a     As 7, taps spread as in run 4               Stopped after 20 min in global route.
8b     As 8a, global route allowed to end with     Detailed route stalled at about 1,265 markers (534 M6
       congestion                                  shorts) after 7 iterations, wire length 160 mm
                                                   against run 4's 137 mm; stopped.
9a     Run 4's placement and patch with the 12     Stopped after 15 min in global route.
       parity registers on new gates, no
       obstructions during the route, the nets
       outside the box routed again inside them
       afterwards
9b     As 9a with release 1.0's parity cones       See *Second pass* below.
       kept (run 4's patch, 829 cells)
10a    As 9a, global route allowed to end with     Detailed route at 457 markers after 12 iterations;
       congestion                                  stopped in favour of 9b.
=====  ==========================================  ====================================================

The cause in runs 1 to 3 is where the flow hash lives: the release placed it in the 17 um strip at
the request pins, whose 10 um bins are 87% to 91% full (south of the macro band's top), while the
rows north of the band stand nearly empty. Every new cell that starts at the mean of its pins lands
in that strip.

Results of run 6
----------------

Run 6 reused run 4's routed database: the committed names script (``hash_select_names.tcl``) was run on
it by hand, and the later stages ran with ``make -o`` on that database. The committed flow runs the
script inside the ECO stage, so a clean build routes the ECO again; that build has not run.

Run 6's timing repair found setup -162.4 ps and hold -21.9 ps on the renamed extraction, resized 11 cells
(10 threshold swaps, one size up) and added 61 hold buffers, after which it read setup +8.1 ps and hold
+6.2 ps. It rerouted 145 nets. The release's mending script then found one marker it could not mend
(a short between ``hold_data[8]`` and ``hold_data[9]`` on M5 at the bucket table's write data pins: "the
feeder of hold_data[8] runs on past its approach") and left it. Fill, extraction, GDS and views
followed.

Sign-off of the ECO slice (``make slice-hash-select-signoff``, configuration of 702c56a, 5 threads):
SIGNOFF FAIL, 24 checks passed.

============================  =======================  =======================
Figure                        Release 1.0 (516d89f)    ECO slice (run 6)
============================  =======================  =======================
Cells, routed netlist         8,385                    9,597
Cell area                     1,206.4 um2              1,380.0 um2
Setup, worst, SS              +23.2 ps                 +7.8 ps
Hold, worst                   +6.1 ps at FF            +3.5 ps
Clock slew at TT              51.2 ps                  53.7 ps
Power (sign-off workload)     31.08 mW                 31.24 mW
IR drop                       0.16%                    0.16%
Frozen: moved, removed        (start)                  0, 0 (1,212 added, 30 resized, 2,007 nets rerouted)
============================  =======================  =======================

Checks that failed:

- ``electrical``: 112 pins over the 320 ps slew limit at SS (62 at TT, 19 at FF), worst at the inputs
  of tap buffers (``hash_select_tap_49/A``, 733 ps), and 5 request flop outputs over 46 fF (worst
  ``s1_request[173]`` QN, 54.6 fF). The release nets that feed the taps are the request nets that the
  ECO route detoured in the full strip. Not repaired.
- ``routing`` and ``lvs``: the one short between ``hold_data[8]`` and ``hold_data[9]`` on M5.
- ``equiv``: 5 of 1,523 registers undecided (``u_flow_hash.partial`` bits 0, 6, 8, 10, 11), whose
  parity cones the new synthesis shares with the new bits. ``rtl`` passed against the patched RTL.
- ``gatesim``: ``config_timing`` fails from random start states on both the new synthesis and the
  final netlist ("old configuration up to the request at edge 10733, new from edge 10736"), while it
  passes in RTL simulation. It fails on the synthesized netlist too, so it is not a layout fault. The
  run's strict mode expects exactly one request-free cycle between the last request with the old
  configuration and the first with the new; the failing run has two (edges 10734 and 10735). Gate
  simulation also randomizes the bench's own uninitialised variables, which may change the traffic,
  but the cause was not confirmed. The run stays in the bench as a listed miss.
- ``record``: the ECO configuration has no row in ``runs/signoff.csv`` yet.

``frozen`` passed with its goals: no release cell moved or was removed, pins and outline unchanged.

Top
---

The top's ECO stage timed release 1.0's final top (rebuilt with the placement fix) on the ECO slice's
views: setup +62.2 ps at SS, hold +31.3 / +16.2 / +2.5 ps at SS / TT / FF, the same as before. The
request pins that the ECO registers are timed for the first time:

::

   Request pins, max at slow: worst slack 605.4 ps at u_slice2/req_data[25]
   Request pins, min at slow: worst slack 123.2 ps at u_slice3/req_data[89]
   Request pins, min at typical: worst slack 74.0 ps at u_slice1/req_data[154]
   Request pins, min at fast: worst slack 40.6 ps at u_slice0/req_data[90]

No timing ECO was needed, so no cell was added and no fill was taken out. The release's final stage,
hold swaps (none), GDS and views then ran on the ECO's folder.

Sign-off of the ECO top (``make top-hash-select-signoff``, configuration of 702c56a, 14 threads):
SIGNOFF FAIL, 26 checks passed, setup +64.0 ps, hold +3.2 ps, 128.3 mW, IR 1.30%, clock slew 55.5 ps,
skew 97.8 ps. ``frozen`` and its goals passed (0 added, 0 moved, 0 removed, 1 resized, 0 nets
rerouted). Failed:

- ``levels``: the ECO slice's run fails.
- ``macros``: the ECO slice's LEF has other obstructions on the threshold-voltage layers than release
  1.0's, with which the top was laid out.
- ``lvs``: a VDD to VSS short traced through the insides of ``u_slice0`` and ``u_slice1``. Not
  investigated.
- ``drc``: two M6 bends and four M6 spacing markers at the die's north and south edges, in a sampled
  run (222 of 1,107 windows). Not compared with release 1.0's windows.
- ``gatesim``: ``config_timing`` from random start states, as at the slice.
- ``record``: no row yet.

Second pass
-----------

The second pass worked on run 6's misses. What it changed and found:

- ``gatesim``, ``config_timing``: the bench, not the netlist. The clocks of the bench have no start
  value, so from a random start one or two extra clock edges at time 0 shift its random draws; and
  after a switch to the one-free-cycle-in-64 traffic, the run limit can free the cycle just before
  the phase's first regular free cycle. The write then lands in the first of two free cycles, which
  the interface allows, and the strict watch, which expects free cycles to stand alone, failed. The
  RTL bench failed the same way on 5 of seeds 1 to 60 from a zero start. The watch now starts 84
  cycles after the switch (6c6aae1): ``config_timing`` passes from seeds 1 to 60 and, in gate
  simulation, from all four start states on both netlists; the late-write and mixed-field mutants
  are still caught. The sign-off's ``gatesim`` passes on run 9b.
- ``equiv``: the 5 undecided registers keep release 1.0's XOR trees in the layout, while the new
  synthesis decomposes the same parity functions otherwise and shares them with the new bits. The
  sign-off's engine runs ``&fraig`` and ``&sat`` at a fixed limit of 50,000 conflicts; ``patience = 8``
  left the command line as it was and the same 5 undecided (a scratch configuration, not committed).
  The patch tool can take the new synthesis's gate in front of every parity register that shares XOR
  gates with the new cones (12 registers, 104 cells more), but with it global route did not end in
  any try (runs 7, 8a, 9a) or detailed route stalled (8b, 10a). The committed flow keeps release 1.0's
  cones (``HS_PATCH_ARGS = --keep-start-cones``). The row ``lpm_slice_hash_select:equiv:registers`` in
  the pending list is a ``tool:`` row, and ``make hash-select-cone-equiv`` stands in: BDDs of the next
  state of every ``u_flow_hash`` register, final netlist against the new synthesis, 53 of 53 equal
  (31,614 nodes, 328 start points); with the gate in front of ``partial[0]`` inverted it fails.
- The top's LVS short and M6 markers: run 6's route put M6 wires into the slice's south band, below
  release 1.0's bounding box (0 to 1.687 um), where the top's M6 straps run at 0.36 to 1.03 um of the
  slice; the slice's abstract, whose obstructions are the database's box, grew to 0.245 um. Routing
  obstructions (``odb::dbObstruction_create``) in the bands did not keep the detailed router out: in
  run 9b the 54 nets found beyond the box after the route were routed again with the obstructions in
  place and reached the same band (box at 0.245 um again). Held in the database during the repair's
  route, the obstructions left that route stalled at about 195 shorts on M2 to M5 in two tries, so the
  repair takes them out while it routes. Obstructions also count into the database's box, which does
  not shrink when they go, so the final database is rebuilt from its DEF (``hash_select_bounds.tcl``).
  A probe on run 9b's repaired database (scratch script, not committed) put fixed M2 to M6 shapes of
  a special net over the bands, flush with the box, and routed the 54 nets again: the first iteration
  ended with 15,506 markers, so such a fence needs a gap to the release's wires at the box's edge; the
  probe was stopped. Open: a fence that the router keeps, or placement that leaves the strip's routes
  room.
- The top now takes the ECO slice's abstract: its released database is rebuilt from its DEF with the
  ECO slice's LEF before the ECO stage (``top_hash_select_abstract.tcl``).
- ``electrical``: a design repair on the extracted wires in the repair round (``repair_design
  -match_cell_footprint``) added 118 cells and left that route stalled at 191 shorts (first try of
  run 9b's repair); it is not in the flow. Tap buffers kept by their drivers filled the strip further
  and global route did not end (run 7). The slew misses stand as in run 6.
- Router markers: the repair round now routes the nets under markers again, twice; at the bucket
  table's write data pins that turned one marker into four, and the release's mending script left
  them. The sign-off's routing check reads one short (``hold_data[8]`` to ``hold_data[9]`` on M5).

Run 9b, the result of this pass, built run 4's placement and patch again (829 cells, 1,487 nets
routed, one retry, one marker), routed 55 nets again after the fence went in, and repaired on the
renamed extraction (setup -162.2 ps and hold -21.9 ps before, 69 cells new or resized, 142 nets
routed again). The slew stage swapped 31 drivers to SLVT. The database is run 9b's; its later stages
ran in a second folder and were moved into the ECO folder afterwards, and a ``make`` started on the
moved folder, stopped after two minutes, removed the route stage's database (``5_2_route.odb``), so a
later ``make`` routes the ECO again. The sign-off ran on the moved files directly.

Sign-off of the ECO slice (run 9b, flow of cc88914, 6 threads): SIGNOFF FAIL, 25 checks passed,
``equiv`` open on its pending row. Setup +7.3 ps (func, SS), hold +3.5 ps (FF), 9,597 cells, 1,380.0
um2 of cells, 31.24 mW, IR 0.16%, clock slew 53.7 ps at TT; ``frozen``: 0 moved, 0 removed, 1,212
added, 31 resized, 2,005 nets rerouted. Failed: ``electrical`` (112 pins over the slew limit at SS,
worst ``hash_select_tap_49/A`` 734 ps; 5 request flop outputs over 46 fF), ``routing`` and ``lvs``
(the ``hold_data[8]``/``hold_data[9]`` short), ``record`` (no row). ``gatesim``, ``rtl``, ``bench``,
``coverage`` and ``mutants`` pass.

Sign-off of the ECO top on run 9b's slice (flow of cc88914, 12 threads), its released database rebuilt
from DEF with the ECO slice's LEF: SIGNOFF FAIL, 27 checks passed. Setup +64.0 ps, hold +3.2 ps at FF,
14,586 cells, 128.3 mW, IR 1.30%, clock slew 55.5 ps, skew 97.8 ps; ``frozen`` 0 added, 0 moved, 0
removed, 1 resized, 0 nets rerouted. ``macros`` and ``gatesim`` pass now. Failed: ``routing`` (6 shorts
of the top's M6 VDD and VSS straps to the obstructions of ``u_slice0`` and ``u_slice1``, at 1.59 and
1.98 um from the die's south edge), ``lvs`` (VDD to VSS through the insides of ``u_slice0`` and
``u_slice1``), ``drc`` (M6 bend and spacing markers at the die's south and north edges, in a sampled
run), ``levels`` and ``record``. The first three are the slice's wires in its south band.

Own checks on run 9b's slice and this top (``make hash-select-checks``, flow of cc88914): 13 of 14
passed. Flat timing setup +38.1 ps (func, SS), hold +3.2 ps (func, FF), shift +520.1 / +3.2 ps; hold
buffers 5.40% (slice) and 5.44% (top) of cell area; idle power 2.31 of 49.29 mW at TT (4.69%) and 3.00
of 41.35 mW at SS (7.25%), an estimate on the typical-only SRAM models; clock report, SLVT share, plain
SDC and its faults, scan shift, four-state, clock gating and its faults, and the BDD check of the flow
hash and its planted fault passed. Slice budgets failed: slice side of four ``scan_out`` ports in func
at SS, worst -7.3 ps at ``u_slice3/scan_out[3]``.

Third pass
----------

The third pass took on the two causes that the second pass left open: wires in the bands outside
release 1.0's box, and the strip's congestion, which detoured the release's request nets.

- Fence. A probe on run 9b's repaired database (scratch script, not committed) cut the die area to
  the release box (``dbBlock::setDieArea``), ran the global router incrementally on the 54 nets that
  reached beyond it, and started the detailed router: the global router built its grid from the cut
  die (gcells from y = 1.687 um), and the first iteration ended at 454 markers; it was stopped, as that
  placement was being replaced. Without the incremental global route the detailed router stopped on
  DRT-0406 (guides of the full die's grid cut to a sliver). The flow now cuts the die area to the
  release box before the ECO's incremental global route, keeps it through the timing and design
  repairs, checks after each route that no net reaches beyond the box (``hash_select_fence.tcl``),
  and gives the die area back in the last stage, which fails unless the rebuilt database's box is
  the release's (``hash_select_bounds.tcl``).
- Placement. Bins of 10 um over run 9b's final database: the strip at the request pins (x from 160
  to 177 um) at 47% to 86% full south of the bucket table, 637 of the 1,212 added cells in its southern
  40 um, and every row north of the macro band (y above 86 um) empty. The new gates (761) are now
  placed by the global placer (``global_placement -skip_initial_place -density 0.4``) in an inclusive
  region over the rows north of the macro band and west of the bucket table (0 to 160.4 um by 88.2 to
  125.6 um), with every other cell fixed; tap buffers stay beside their drivers, input buffers at
  their pins, and each new flop beside the flop that it follows in its chain. All are then legalized
  with the release's cells locked.
- Design repair on the extracted wires. The new nets cross the macros to the north, and run 11's
  first sign-off found 59 pins over the slew limit at SS on them (the partial_high flops' outputs and
  the new gates' inputs). A stage after the timing repair (``slice_hash_select_slew.tcl``) extracts
  the repaired route, runs ``repair_design`` with 10% margins, gives resized release cells their
  masters back, and routes again only the nets whose pins changed. The timing repair's database is
  now ``5_3_repair.odb``; the design repair writes ``5_3_eco.odb``, which the release's mending reads.

Run 11 (flow of this pass, 8 threads): the patch of run 4 (829 cells), 28 input buffers, 267 tap
buffers, 68 flops stitched, 761 gates in the region (0 outside after global placement), design repair
105 buffers and 17 release cells given back their masters, 1,565 nets routed. The first detailed route
stopped on DRT-1231 at ``u_behavior_decode.base[5]$_DFFE_PP_/SE`` in its third iteration; the retry
ran from 7,177 markers to 1 in 9 iterations and ended with one marker (``hold_data[7]`` to
``hold_data[8]``, M5, at the bucket table's write data pins), 154.6 mm of wire, and no net beyond the
box. Timing on the extraction: setup +7.9 ps, hold -24.4 ps (run 9b: -162.2 and -21.9). The timing
repair added 213 hold buffers and routed 423 nets again (1,168 markers in the first iteration, about
200 for five iterations, then 1); the two marker passes on ``hold_data[7]``/``[8]`` left 3 markers
(run 9b: 1 to 4), and the release's mending mended one and left two. The design repair on that route's
extraction (setup +4.3 ps, hold +3.7 ps, 71 pins over the slew limit over the three corners) resized 8
cells and added 41 buffers in 46 nets, gave 6 release cells their masters back, and routed 86 nets
again, ending with one marker (``hold_data[8]`` to ``hold_data[9]``, M5). The stage log of the ECO's
route was overwritten by a ``make`` that was stopped (it also removed ``5_2_route.odb``); the figures
above are from the retry's log and this record's notes of the first log.

Run 11's sign-off (6 threads): SIGNOFF FAIL, 26 checks passed, ``equiv`` open on its row; setup +2.4
ps, hold +3.7 ps, 1,397.7 um2 of cells; ``lvs``, ``frozen`` and the box now pass. Failed:
``electrical`` (59 pins over the slew limit at SS, 7 at TT, 5 at FF: inputs of the new gates in the
north and outputs of the ``partial_high`` flops), ``routing`` (one M5 corner spacing between
``hash_select_tap_46_net`` and ``hold_data[7]``, where the mending had moved ``hold_data[7]``) and
``record``. The top's ECO on this slice (its released database rebuilt with this slice's LEF, whose
lines are release 1.0's in another order) passed 30 checks: ``routing``, ``lvs`` and ``drc`` pass now;
``levels`` (the slice's run) and ``record`` failed.

The design repair stage then went through three versions on run 11's repaired route, each followed
by the release's mending, fill, extraction, GDS, views and the slice's sign-off:

- 11b: ``repair_design`` alone (41 buffers in 46 nets). 13 pins still over the slew limit at SS,
  worst 479 ps: the legalizer had put the repeaters back in the strip beside their drivers, since
  they cannot stand over the macros that the nets cross (``wire3737`` at 170.2, 44.3 um driving 70 um
  to the north). The route left ``hold_data[8]`` over ``hold_data[9]``'s pin via, a shape that the
  release's mending does not take (the moved net's feeder comes from the pin's side), so ``routing``
  and ``lvs`` failed on that short.
- 11c: the driver of every net with a pin over 300 ps, if the ECO made it, given a master with three
  times its drive (at most 6), before the design repair. Flops were upsized too: their clock pins
  loaded the leaf nets, clock slew rose to 109 ps at TT (23 pins over 60 ps) and hold fell to
  -13.0 ps at FF (``partial[6]`` to ``partial[2]/SI``); 11 slew pins remained and the mending's move of
  ``hold_data[7]`` left a short, a minimum area and a cut spacing marker.
- 11d (the committed stage): flops keep their masters; a new flop whose output net has a pin over
  300 ps gets a ``BUFx4f`` output buffer beside it (20), which takes every load but the next flop's
  scan input; 12 other drivers got stronger masters; design repair added 11 buffers in 35 nets and 6
  release cells got their masters back; 86 nets were routed again (1,679 markers in the first
  iteration, 1 at the end: ``hold_data[8]`` into the bucket table on M4), and the release's mending
  mended that marker. The ECO's own mending rule for a feeder from the pin's side
  (``hash_select_mend.tcl``, written after 11b) found nothing to do here; on 11b's database it found
  no clear track (the M6 tracks between the two pins lie within 128 nm of the VDD and VSS straps, and
  moving ``hold_data[9]`` out met ``hash_select_tap_48_net``).

The design repair's STA reads the repaired route's SPEF, so after the output buffers the flops' old
nets keep their old wires in the timer: 19 of them still read over 300 ps in the second round of
stronger drivers, and design repair worked on those stale figures. The sign-off below shows no pin
over the limit.

Sign-off of run 11d (8 threads): SIGNOFF FAIL, 28 checks passed, ``equiv`` open on its pending row,
``record`` failed (no row). Setup +2.5 ps at SS, hold +3.7 ps at FF, 1,401.9 um2 of cells, 154.6 mm of
wire, 31.28 mW; worst slew 289 ps at SS; clock slew 45.2 ps at TT; port skew 30.8 ps; IR drop 0.14% (VDD)
and 0.17% (VSS); ``frozen``: pins, outline and placement unchanged (0 moved, 0 removed). The final
database's box is release 1.0's (0, 1.687, 177.066, 125.573 um) with the die area given back.

The same build's sign-off with ``--record`` (6 threads) wrote the slice's rows in
``runs/signoff.csv`` and read SIGNOFF OPEN: 28 checks passed, ``equiv`` open on its ``tool:`` row,
which was tried again here with the same 5 registers undecided.

The top's ECO on run 11d's slice (``top_hash_select_abstract.tcl`` and ``top_hash_select.tcl``, then
the release's final stage, GDS and views, 8 threads) added, moved and removed no cell. Its sign-off
with ``--record`` (8 threads): SIGNOFF OPEN, 30 checks passed, ``levels`` open because the slice's run
is open. Setup +63.4 ps at SS, hold +3.2 ps at FF, 128.5 mW, IR drop 1.26% (VDD) and 1.30% (VSS), clock
slew 55.5 ps at TT, port skew 17.1 ps (clk) and 32.1 ps (ring_clk) at SS; ``routing`` (0 shorts, 0
rule markers), ``lvs``, ``drc`` (full deck, 258 rules), ``frozen`` (pins, outline, placement and logic
unchanged) and ``faults`` pass.

Own checks on run 11d's slice and that top (``make hash-select-checks``, 2 threads a check): 14 of 14
passed. Flat timing setup +44.4 ps (func, SS), hold +3.2 ps (func, FF); slice budgets pass, slice side
of ``u_slice3/scan_out[3]`` at +0.7 ps at SS; hold buffers 5.94% of the slice's cell area (9,858 cells)
and 5.44% of the top's; idle power 2.31 of 51.03 mW at TT (4.53%) and 2.99 of 42.71 mW at SS (7.01%),
an estimate on the typical-only SRAM models; clock report, SLVT share, plain SDC and its faults, scan
shift, four-state, clock gating and its faults, and the BDD check of the flow hash (53 of 53) and its
planted fault passed.

Run 12, a probe of the committed flow with the new synthesis's gates in front of the parity registers
(``HS_PATCH_ARGS=`` empty, folder ``lpm_slice_hash_select_full``, one ``make`` from the patch on, 6
threads; ECO stage and later stages of c009309's scripts): 933 patch cells, 268 taps, 761 plus 104
gates in the north region, design repair 116 buffers, 1,691 nets routed; global route ended, where
it had not ended in runs 7, 8a and 9a with the release's placement. The route had setup -75.9 ps and
hold -24.8 ps; the timing repair (80 cells) and the design repair stage (22 flop output buffers, 12
stronger drivers, 55 cells in all) brought setup to +2.4 ps and hold to +3.2 ps. Its sign-off through
a scratch configuration that points the ``lpm_slice_hash_select`` files at that folder (not
committed; 12 threads): ``equiv`` passes, 6 of 6 items, with no register undecided. It failed
``frozen`` and its goal (two release cells moved: ``output2114`` by 0.65 um and mirrored,
``rebuffer2181`` by 0.16 um; the timing repair leaves resized release cells free during
legalization), ``electrical`` (2 pins over the slew limit at SS, worst ``hash_select_cell_1574/A`` 393
ps), ``routing`` (the release's mending moved ``hold_data[9]`` out one track and left a short and two
minimum area markers) and ``record`` (the scratch name has no row); 25 checks passed, ``lvs`` and
``drc`` among them. This is the way to close ``equiv``: the timing repair must lock or give back
resized release cells, and the last slew pins and the mending's move need another round.

Run 11d's database was built stage by stage by hand with the scripts of this pass, not by one
``make``: a ``make`` started on the folder after it was renamed resynthesized (the stamps' dates had
changed by an edit of their paths), removed ``5_2_route.odb`` and overwrote the ECO stage's log
before it was stopped; the timing repair ran when its script still wrote ``5_3_eco.odb``, and its
database was copied to ``5_3_repair.odb``, the name the committed script writes. A clean ``make`` of
this flow has not run.

Fourth pass
-----------

The fourth pass made the new synthesis's gates for the 12 parity registers the committed configuration
(``HS_PATCH_ARGS`` empty by default), which passes ``equiv``, and took on what probe run 12 left.

- A probe of the scan_out[3] miss of run 12 (setup -75.9 ps at the route) found the release net
  ``net2177`` (``rebuffer2181`` to ``output2114``) at 42.8 fF against release 1.0's 10.4, though its
  pins had not changed. A test on release 1.0's slice showed why: ``global_route -end_incremental``
  takes up the wire of every net on a cell whose master was swapped in the incremental session, even
  when it was swapped back, and the ECO's design repair before the route had resized 17 release cells
  and given them their masters back. Each ECO stage now saves the wires that it keeps before the end of
  the incremental global route and puts back those that were taken up (``hash_select_wires.tcl``), and
  the design repair before the route works only on the nets that the ECO made or changed (the release's
  other nets are dont_touch for it; its cells cannot be, since a new net that drives a release cell
  then takes no buffer: RSZ-3006 on ``u_flow_hash.slot[1]``).
- The resizer keeps a resized cell's centre, so a release cell resized by the timing repair had a new
  origin before any legalization (``output2114`` in run 13's first try). A resized release cell now goes
  back to its origin and is locked there with its new master if that overlaps no locked cell, and takes
  its old master back otherwise (``hash_select_place.tcl``).
- The slew repair runs twice, the second time on the extraction of the first one's route, and a net
  over 300 ps whose loads stand more than 40 um from the driver gets a ``BUFx4f`` repeater halfway,
  moved beside any macro that the point falls on.
- Every wire that a stage kept was held as FIXED through its detailed routes, which the router never
  rips up. A test route on run 11d's database with 53 nets torn up and 10,907 held ended with 0 markers
  and every held wire unchanged; its result was not signed off.

Run 13a (07f1b79, 8 threads): the ECO route ended with one marker (``hold_data[8]`` against the bucket
table's M4 obstruction), setup -76.1 ps at the route, and the timing repair stopped on the new check
that no locked cell has moved (``output2114``). 164 release nets whose pins had not changed had been
routed again; this led to the first two changes above.

Run 13 (b6c672b, one ``make slice-hash-select-views``, 8 threads, 08:41 to 10:46 UTC): 933 patch cells,
268 taps, 89 design repair buffers in 37 nets and no release cell resized, 116 wires put back after the
incremental global route, 9,154 wires held; the route ended with 3 markers (two end-of-line keep-outs
between ``net468`` and a clock leaf net on M2, and ``hold_data[8]`` to ``hold_data[9]`` on M5). Setup
+7.4 ps and hold -24.6 ps on the route's extraction. Timing repair: 79 hold buffers, no release cell
resized, 153 nets routed again, 0 markers. Slew pass 1: 116 pins over the limit, 24 flop output
buffers, 30 repeaters, 3 release cells kept in place with new masters, 133 nets routed (one DRT-1231
retry), 0 markers. Slew pass 2: 5 pins over, 3 repeaters, 8 nets routed, 0 markers. The release's mending
found no marker; setup +4.9 ps in the final report.

Run 13's sign-off (14 threads): SIGNOFF FAIL, 24 checks passed. ``equiv`` passes (6 of 6), as do
``frozen`` (0 moved, 0 removed), ``electrical`` and ``rtl``. Failed: ``routing`` (41 shorts; 59 M2
short markers and 37 other rule markers, nearly all in the strip at the request pins between
release nets whose wires were held, such as ``_0747_`` and ``_0103_``, and the new ``partial_high``
flops placed under them, or between held wires and new ones; one M5 short and one V5 cut spacing
between ``hold_data[8]`` and ``hold_data[9]`` at the bucket table), ``lvs`` (31 shorts), ``drc`` (2 M2
corner spacings), ``slack`` (hold -1.6 ps at FF, ``u_interval_select.pointer[3]`` to the interval
table's ``addr_in[3]``), ``clocks`` (slew 60.3 ps at TT against 60, ``stage_valid[11]``) and
``record``. The nets named in the shorts kept release 1.0's wires exactly, and the flops are new: the
router does not judge its new shapes against wires of FIXED type, nor those wires against new cells.
Holding wires as FIXED was withdrawn (9b55b50); the rest of this pass's flow stays and has not run
without it.

Run 13b (working tree after b6c672b, not committed): the bucket table's write data nets ``hold_data[7]``
and ``[8]``, which the new configuration flops read, tapped by an inverter on their drivers' inputs,
so that their pins and wires stay the release's. Stopped in its ECO route when the landing came near.

The top's ECO on run 13's slice was started and stopped: the slice had failed.

Fifth pass
----------

The fifth pass built the flow of the fourth pass, found the causes of run 13's hold and clock slew
misses on its databases, and put three changes into one build (run 14b).

- Hold: the miss at FF (``u_interval_select.pointer[3]`` to the interval table's ``addr_in[3]``,
  -1.6 ps) came from the slew stage's design repair, which ran with a 10% margin over every net of
  the slice and put a repeater (``wire3596``) on the release scan net from the pointer flop to the
  next flop of its chain. The pointer's output then drove 6.3 fF instead of the release's 19.3, and
  the path to the macro got faster. That repair now works only on the nets that the ECO made or whose
  pins it changed, and on release nets with a pin over 300 ps; the others (9,051) are dont_touch for
  it. Setup and hold are judged after it, hold to the release's 6 ps margin.
- Clock slew: the leaf ``clknet_1_1__leaf_clk_regs`` kept release 1.0's wire exactly (same DEF
  lines), but its wire capacitance in the extraction went from 13.5 to 17.3 fF, by coupling to
  the ECO's tap nets routed beside it in the strip (``hash_select_tap_174_net`` and others, about
  4 fF in all). Its slew at ``stage_valid[11]`` went from 51.2 ps to 59.9 ps at TT on the ECO's
  route and 60.3 ps at sign-off. The timing repair stage now gives a clock leaf with a register or
  macro clock pin over 56 ps at TT a copy of its driver on the driver's input net, for the loads
  farther from the driver than half the farthest one.
- Short at the bucket table: a net driven by an inverter is now tapped by an inverter on that
  inverter's input, so the net keeps its release pins and wires (11 of 268 taps). Among them are the
  write data nets ``hold_data[7]`` and ``[8]``. Each rerouting of them so far had left a short at the
  table's pins (runs 9b, 11d and 13, and run 14a below).

Run 14a (flow of 9b55b50, 7 threads): the ECO route ended with one marker, the M5 short between
``hold_data[7]`` and ``hold_data[8]`` at the bucket table. The stage then failed: its script had been
edited under the running session (for run 14b), and the session read the changed file at its end
(``Ambiguous command name "r"`` at line 422). It is not a result of the flow. Scripts are no longer
edited while a stage that reads them runs.

Run 14b (flow of c47bd64, one ``make slice-hash-select-views``, 7 threads, 13:03 to 14:25 UTC):

- ECO stage: 933 patch cells (68 flops), 268 taps (11 inverter taps), 89 design repair buffers, 1,642
  nets routed again, 459 wires put back after the incremental global route. The route ended with
  0 markers.
- Timing repair: setup +6.4 ps and hold -23.8 ps on the route's extraction. One clock leaf over 56 ps
  (60.3 ps at TT) got ``hash_select_clock_copy_1``, which took 4 of its 8 registers. 108 hold buffers,
  no release cell resized, 195 nets routed again, 0 markers.
- Slew pass 1: 77 pins over the limit on the repaired route, 18 flop output buffers, 18 repeaters, no
  driver upsized, 8 design repair buffers, hold +6.2 ps after it, 88 nets routed again, 0 markers.
- Slew pass 2: 2 pins over, 2 buffers, 4 nets routed again, 0 markers.
- The release's mending and the ECO's own rule found no marker. Fill, extraction, GDS, abstracts and
  views followed.

Run 14b's sign-off (``signoff run``, 7 threads): SIGNOFF PASS, 30 checks passed (antenna, rebuilt,
levels and faults not applicable).

- Setup +7.5 ps at SS, hold +6.2 ps at FF (``s9_index[5]`` to ``s10_index[5]``).
- Clock slew 45.5 ps at TT; port skew 17.3 ps at SS.
- ``frozen``: 0 moved, 0 removed, 2 resized, 1,473 cells added; pins and outline unchanged.
- ``equiv`` 6 of 6; 1,523 registers' next states proved equal to the new synthesis.
- ``routing`` and ``lvs``: 0 shorts, 0 opens. ``drc``: 0.
- ``electrical``: 0 pins over; worst slew 295 ps at SS against 320.
- Cell area 1,411.7 um2, 9,858 placed cells, 31.29 mW, IR 0.13% VDD / 0.16% VSS.

Top ECO on run 14b's slice (``make top-hash-select-views``, 7 threads): no timing ECO needed. The
request pins' worst slack was +588.1 ps max at SS and +42.6 ps min at FF. Its sign-off (8 threads):
SIGNOFF PASS, 32 checks passed (antenna and rebuilt not applicable).

- ``levels`` reads run 14b's sign-off.
- Setup +62.5 ps, hold +3.2 ps at FF.
- Clock slew 55.5 ps at TT, clock skew 97.8 ps.
- 128.5 mW, IR 1.30%.
- ``frozen``: pins, outline, placement and logic unchanged, 0 cells added.

Own checks on run 14b's slice and that top (``make hash-select-checks``, 2 threads a check): 13 of 14
passed. The slice budgets failed on the slice side of four ``scan_out`` ports in func at SS, worst
-6.6 ps at ``u_slice3/scan_out[3]``. At slice level that port's setup slack was +9.9 ps at SS
against release 1.0's +24.0 ps. The path and its cells were the release's (``member[11]`` to
``rebuffer2181`` to ``output2114``). Its net ``net2177`` kept its pins, but the ECO's detailed route
had routed it again near its markers, and its capacitance rose from 11.9 fF to 17.6 fF. The
repairs' wire keeping covers only what the incremental global route takes up.

Run 14c (flow of 1c76af9): run 14b's folder from the mending on. After the mending, output ports
under 20 ps of setup at SS get SLVT twins on the cells of their worst path (``hash_select_ports.tcl``,
on that database's own extraction). A twin has the same footprint, pins and wires. One port was
under: ``scan_out[3]``, +6.7 ps on this extraction. ``output2114`` (BUFx2) and ``rebuffer2181``
(BUFx6f) took their SLVT twins, and the port went to +22.3 ps. Fill, extraction and views followed.

- Slice sign-off (7 threads): SIGNOFF PASS, 30 checks. The figures are run 14b's, except output
  setup at ``scan_out[3]`` (+25.5 ps at SS) and 4 cells resized.
- Written with ``--record`` (3 threads): SIGNOFF PASS.
- ``signoff run --release`` (4 threads): SIGNOFF PASS, 30 checks passed. ``faults`` is not
  applicable, because the slice ECO configuration lists no fault.
- Top ECO on it (7 threads): no timing ECO. Sign-off with ``--record`` (8 threads): SIGNOFF PASS,
  31 checks passed, with ``record`` not applicable in the run that writes it. Setup +62.5 ps, hold
  +3.2 ps at FF, clock slew 55.5 ps at TT, clock skew 97.8 ps, 128.5 mW, IR 1.30%. ``frozen``: pins,
  outline, placement and logic unchanged.
- Own checks (``make hash-select-checks``, 2 threads a check): 14 of 14 passed.
  - Flat timing: setup +40.2 ps (func, SS), hold +3.2 ps (func, FF).
  - Slice budgets: slice side worst +7.7 ps at ``u_slice3/scan_out[3]`` (func, SS); spine side
    setup +13.3 ps, hold +26.6 ps.
  - Idle power: 2.31 of 51.50 mW at TT (4.49%) and 3.01 of 43.10 mW at SS (6.98%). This is an
    estimate on the typical-only SRAM models.
  - Passed as well: the clock report, hold buffers, SLVT share, the plain SDC and its faults, scan
    shift, four-state, clock gating and its faults, and the BDD check of the flow hash with its
    planted fault.
- The top's ``signoff run --release`` (12 threads, 17:16 to 17:51 UTC): SIGNOFF PASS, 32 checks
  passed. ``faults``: 10 of 10 planted faults caught, in copies of the project.

Sixth pass: clean checkout
--------------------------

``make signoff``, no arguments, on a fresh clone of d150d36 with ``build`` linked to an empty folder
under /var/cache and the locked limits beside the checkout, on this machine (15 cores, 48 GB), from
18:37:37 to 21:58:17 UTC on 2026-12-23 (3 h 20 min 40 s). d150d36 changes only the phases of
``make signoff`` after 4811498 (run 14c's flow): the ECO slice's sign-off and release runs follow the
slice ECO in phase 2's second lane, the top ECO runs alone, and the top's release run follows its
sign-off beside the own checks, four phases in place of five. Nothing was started by hand in the
clone. Last line: "=== 21:58:17 0 steps failed".

=====  ===============================  ==========  ========  ==============  ===========
Phase  Step                             Threads     Start     Time            Verdict
=====  ===============================  ==========  ========  ==============  ===========
1      slice-views (release 1.0)        12          18:37:37  37 min 47 s     passed
1      hash-select-sources, four-state, 3           18:37:37  36 s            passed
       clock gating and its faults
2      top-views (release 1.0)          8           19:15:24  48 min 16 s     passed
2      slice-hash-select-views          7           19:15:24  1 h 38 min 38 s passed
2      slice-hash-select-signoff        7           20:54:02  6 min 1 s       SIGNOFF PASS
2      slice-hash-select-release        7           21:00:03  5 min 52 s      SIGNOFF PASS
3      top-hash-select-views            7           21:05:55  3 min 11 s      passed
4      top-hash-select-signoff          10          21:09:06  14 min 34 s     SIGNOFF PASS
4      top-hash-select-release          12          21:23:40  34 min 37 s     SIGNOFF PASS
4      hash-select-checks               2 a check   21:09:06  17 min 15 s     passed, 14 of 14
=====  ===============================  ==========  ========  ==============  ===========

The build is the working build's, byte for byte. Compared with ``cmp`` against the working folders:
release 1.0's slice (``3_place``, ``4_cts``, ``5_2_route``, ``5_4_mend`` and ``6_final`` databases),
release 1.0's top (``2_floorplan`` to ``5_2_route`` and ``6_final``, and its netlist), the slice ECO's
patch, ``5_1_hash_select``, ``5_2_route``, ``5_3_repair``, ``5_3_slew``, ``5_3_eco``, ``5_4_mend`` and
final netlist (run 14c's), and the top ECO's ``6_final`` database, DEF and netlist. The top's
synthesized netlist differs only in the source paths that Yosys writes into it. So the top start at
8 threads is the one that the working build's ECO started from, and run 14c's figures are this run's.
The record check of both configurations passed against the rows written from run 14c.

- Slice ECO: SIGNOFF PASS, 30 checks passed (antenna, rebuilt, levels and faults not applicable).
  Setup +7.5 ps at SS, hold +6.2 ps at FF, clock slew 45.5 ps at TT, port skew 17.3 ps at SS.
  ``frozen``: 0 moved, 0 removed, 4 resized, 1,473 added, 2,504 nets routed again; pins, outline and
  placement unchanged. ``equiv`` 6 of 6, ``rtl`` 7 of 7 against the patched RTL. Cell area
  1,411.7 um2, 31.29 mW, IR 0.13% VDD / 0.16% VSS. Its release run: SIGNOFF PASS, 30 checks
  passed; ``faults`` not applicable (the configuration lists no fault).
- Top ECO: no timing ECO was needed. SIGNOFF PASS, 32 checks passed (antenna and rebuilt not
  applicable), ``lock`` passing, ``levels`` reading this run's slice sign-off. Setup +62.5 ps at SS,
  hold +3.2 ps at FF, clock slew 55.5 ps at TT, 128.5 mW, IR 1.26% VDD / 1.30% VSS. ``frozen``: 0
  added, 0 moved, 0 removed, 1 resized, 0 nets routed again; pins, outline, placement and logic
  unchanged. Its release run: SIGNOFF PASS, 32 checks passed; ``faults`` caught 10 of 10 planted
  faults of the own checks, in copies of the project.
- Own checks (``make hash-select-checks``): 14 of 14 passed. Flat setup +40.2 ps (func, SS), hold
  +3.2 ps (func, FF); shift +520.1 / +3.2 ps. Slice budgets: slice side worst +7.7 ps at
  ``u_slice3/scan_out[3]`` (func, SS), spine side setup +13.3 ps and hold +26.6 ps. Idle power 2.31
  of 51.50 mW at TT (4.49%) and 3.01 of 43.10 mW at SS (6.98%), an estimate on the typical-only SRAM
  models. The clock report, hold buffers, SLVT share, plain SDC and its faults, scan shift, four-state,
  clock gating and its faults, and the BDD check of the flow hash with its planted fault passed.

Release 1.0's slice took 37 min 47 s here at 12 threads, against 1 h 46 min in release 1.0's clean
run on another machine; the step times of that run gave the earlier estimate of about 5 h 40 min.

Before and after
~~~~~~~~~~~~~~~~

Release 1.0 from its own clean-checkout run (516d89f, run record *Release 1.0*); release 1.1 from this
run. The ECO started from release 1.0's top as rebuilt with the placement fix (8f96e52), not from
516d89f's: 14,586 cells, setup +62.5 ps and hold +2.5 ps at FF in its own sign-off.

=============================  ======================  ======================
Figure                         Release 1.0             Release 1.1
=============================  ======================  ======================
Slice cell area                1,206.4 um2             1,411.7 um2
Slice cells added by the ECO   (start)                 1,473 (68 flops)
Slice setup, SS                +23.2 ps                +7.5 ps
Slice hold, FF                 +6.1 ps                 +6.2 ps
Slice clock slew, TT           51.2 ps                 45.5 ps
Slice power                    31.08 mW                31.29 mW
Slice IR drop                  0.16%                   0.16%
Top cells                      14,631                  14,586 (the rebuilt start's)
Top setup, SS                  +38.7 ps                +62.5 ps
Top hold, FF                   +0.45 ps                +3.2 ps
Top clock slew, TT             58.0 ps                 55.5 ps
Top power                      127.7 mW                128.5 mW
Top IR drop                    1.26% / 1.29%           1.26% / 1.30%
Flat setup / hold              +37.2 / +0.5 ps         +40.2 / +3.2 ps
Idle power, TT / SS            5.34% / 7.91%           4.49% / 6.98%
Frozen: moved, removed         (start)                 0, 0 at both levels
=============================  ======================  ======================

Idle power and everything timed through the SRAMs rest on the typical-only SRAM models and are
estimates.

Not run or not met
~~~~~~~~~~~~~~~~~~

- The floorplan and scan check on the ECO slice (``make hash-select-floorplan`` of 09548b1; its
  command was run by hand on this run's final slice, whose clone predates the target): every item
  passes but chain balance. The chains hold 391, 404, 364 and 364 flops against the plan's 363 to 364, because each new
  flop follows its neighbour in that neighbour's chain. It is a listed miss; it is not one of the own
  checks of ``make signoff``.
- The slice ECO configuration lists no planted fault, so its release run reads ``faults`` as not
  applicable.

Own checks on the ECO build
---------------------------

``make hash-select-checks`` on the working build (702c56a): 11 of 12 passed.

- Flat timing met: setup +41.4 ps (func, SS), hold +3.2 ps (func, FF), shift +520.1 / +3.2 ps.
- Clock report, hold buffers (slice 5.40% of cell area), SLVT share, plain SDC and its planted faults,
  scan shift through every chain, four-state, clock gating and its three faults: passed.
- Idle power: 2.31 mW of 49.30 mW at TT (4.69%) and 3.00 of 41.36 mW at SS (7.25%), routed netlists
  with SPEF, an estimate on the typical-only SRAM models.
- Slice budgets: failed on the slice side of four ``scan_out`` ports in func at SS, worst -6.8 ps at
  ``u_slice3/scan_out[3]``. New flops were stitched after their nearest flop on the same clock gate,
  and some of those sat at the ends of chains.

The planted faults of the top's ECO configuration were run by its sign-off (``faults``: the two that
run outside a release run passed); the others run only in a release run, which did not run.
