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
6      Run 4's route with those nets renamed       See the results below.
       (``_net``), extraction and repair again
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

Not run
-------

Neither ECO configuration's release run, and ``make signoff`` from a clean checkout, which now builds
both releases and signs off release 1.1 in five phases. The own checks on the ECO build ran once on the
working build (below).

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
