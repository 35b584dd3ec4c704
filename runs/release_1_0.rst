Release 1.0
===========

Release 1.0 is commit 516d89f. This record is of the run that built it from a clean checkout and signed
it off: ``make signoff`` with no arguments, on a clone with ``build`` a link to an empty folder, on 15
cores and 48 GB, started at 02:55:16 UTC on 2026-12-22 and ended at 07:27:54 (4 h 32 min 38 s;
largest resident set 15.3 GB). Nothing was started by hand in the clone. Beside it, in other folders
and at low priority, ran the release runs on the working build (below) and CI on a fresh clone of
516d89f (``.ci/run`` with an empty HOME: 13 passed, 0 failed, 12 min 23 s). The verdict lines, figures and step times below are read from that run's
``build/signoff_steps`` logs and ``build/signoff/*/report.json``.

The clone was made at e368521. During phase 2, at 05:07, it was fast-forwarded to 516d89f, which
changes only the text that the top's planted floorplan fault must print (``says`` of
``floorplan_bad_top`` in the top's sign-off configuration). No build step reads that file. The slice's
sign-off and release runs had started before and read the slice's configuration, which is the same at
both commits; the top's sign-off and release runs started after. Every input of every step is therefore
that of 516d89f.

Why 516d89f: a release run on the working build
------------------------------------------------

Before the clean run reached the top, ``signoff run --release`` ran on the working build of the sixth
pass (3 threads each, at low priority beside the clean run). The slice's passed (29 checks). The top's
failed on one item of ``faults``: ``floorplan_bad_top: the command prints 'FAIL slice mirror' without
the fault too``. ``make top-check`` ends by running the check on a broken copy of its own and prints
that copy's FAIL lines, so the text was found on the clean copy as well. The fault now expects the
check's own last line, ``floorplan check: FAIL``, which only the planted database gives (tried on a copy
of the placed database: exit 2 and that line). Every other fault of the top was caught, the clean copy
passing each command first. That run's other 30 checks passed with the figures of the sixth pass.

Phases and steps
----------------

Each step ran in its own make, with its output in ``build/signoff_steps/STEP.log``.

=====  ======================  ==================  ========  ==========  =======
Phase  Step                    Threads             Start     Time        Verdict
=====  ======================  ==================  ========  ==========  =======
1      slice-views             12                  02:55:16  1 h 46 min  passed
1      four-state              1                   02:55:16  2 s         passed
1      clock-gating            1                   02:55:18  15 s        passed
1      clock-gating-faults     1                   02:55:33  58 s        passed
2      top-views               12                  04:41:17  1 h 24 min  passed
2      slice-signoff           3 (``-j 3``)        04:41:17  22 min      PASS
2      slice-release           3 (``-j 3``)        05:03:23  23 min      PASS
3      top-signoff             10 (``-j 10``)      06:04:56  30 min        PASS
3      flat-timing             2 x 2 (make -j2)    06:04:56  2 min       passed
3      clock-report            1                   06:06:56  1 s         passed
3      slice-budgets           1                   06:06:57  1 s         passed
3      hold-buffers            1                   06:06:58  1 s         passed
3      vt-share                1                   06:06:59  1 s         passed
3      scan-shift              1                   06:07:00  2 min       passed
3      idle-power              1                   06:09:07  16 min      passed
3      sdc-check               2                   06:25:20  3 min       passed
3      sdc-check-fault         2                   06:28:09  1.5 min     passed
4      top-release             14 (``-j 14``)      06:34:41  53 min        PASS
=====  ======================  ==================  ========  ==========  =======

The last line of the run: ``=== 07:27:54 0 steps failed``, exit status 0.

Sign-off and release verdicts
-----------------------------

- Slice sign-off: ``SIGNOFF PASS lpm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults``.
- Slice release: ``SIGNOFF PASS lpm_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels``; its one planted fault (``floorplan_bad``) caught.
- Top sign-off: ``SIGNOFF PASS lpm_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt``.
- Top release: ``SIGNOFF PASS lpm_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt``; its
  ``faults`` check caught all 11 planted faults: the nine that need a built layout and run only in a release run
  (flat timing, clock report, slice budgets, hold buffers, SLVT share, scan shift, idle power, plain SDC
  check, top floorplan check) and the two that need none (four-state run, clock gating), each command
  passing on a clean copy first.

``lock`` reads not applicable in the clone, which has no copy of the locked limits beside it. In the
working tree it passes (2 of 2 items, in the release runs on the working build). Both levels' ``record``
checks passed: every main figure lies within 2% of ``runs/signoff.csv``.

Figures
-------

================================  =================================  ==================================
Figure                            Slice                              Top or flat
================================  =================================  ==================================
Setup at SS (sign-off)            +23.2 ps                           +38.7 ps at ``scan_out[18]``
Hold at FF (sign-off)             +6.1 ps                            +0.45 ps, a spine scan hop
Power at TT, workload             31.08 mW                           127.7 mW
IR drop, VDD / VSS                0.13% / 0.16% (limit 0.5%)         1.26% / 1.29% (limit 2.5%)
Clock slew at TT                  51.2 ps (limit 60)                 58.0 ps (limit 60)
Cell area, cells                  1206.4 um2, 8,385                  2310.4 um2, 14,631
Synthesized cells                 5,892                              7,423
Flat setup at SS, func / shift                                       +37.2 / +528.0 ps
Flat hold at FF, func / shift                                        +0.5 / +0.5 ps
Flat hold at SS                                                      +23.6 ps
Insertion, SS / FF                                                   347.2 / 230.3 ps (limit 590)
Skew, SS / FF                                                        48.9 / 44.3 ps (limit 100)
Slice budgets, worst share        +9.8 ps hold (FF,                  spine +18.8 ps setup (SS), +5.1 ps
                                  ``u_slice2/res_data[6]``)          hold (FF, ``u_slice2/res_data[8]``)
Hold buffers                      5.88% of cell area                 5.57%
SLVT share                        12.75%                             0%
Scan shift, final netlists        4 chains, 1,455 flops, shift       20 chains, 9,431 flops, shift
Idle power, TT / SS                                                  5.34% / 7.91% of full load (limit 15%) (estimate)
Plain SDC against committed       0.00 ps apart, func and shift      0.00 ps apart, func and shift
================================  =================================  ==================================

The clock report that the run built (``build/checks/clock_report.txt``) equals the committed
``scripts/clock_report.txt`` line for line below its header.

Differences from the working build
----------------------------------

MD5 of each database and view, clean run against the working build of the sixth pass:

- Slice: ``3_place``, ``4_cts``, ``5_1_grt``, ``5_2_route``, ``5_3_eco`` and ``6_final`` databases,
  LEF, Liberty at SS and FF, and netlist: the same. The slice's layout was built at 12 threads here; the
  working build's at a different count gave the same databases.
- Top: ``4_cts``, ``5_1_grt``, ``5_2_route``, ``5_3_eco`` and ``6_final`` databases, LEF, Liberty at
  SS, TT and FF, netlist and both plain SDCs: the same. The top's flow ran at 12 threads here and at 8
  in the working build.
- Top ``3_place``: differs in the orientation of 24 of its 14,675 instances, each at the same location
  (compared instance by instance in odb). The clock-tree databases built on either are the same.
- SPEF and GDS of both levels: differ only in the dates they carry (the SPEF's ``*DATE`` line, the
  one line that ``diff`` shows; in the GDS, KLayout's layout comparison finds both levels' layouts
  the same, so the bytes that differ are the file's time stamps).
- The slice's plain SDCs (``func`` and ``shift``): the same 1,539 commands, with the derates of the two
  SRAM types written in the other order. The top's plain SDCs are the same.

So every figure of the release equals that of the sixth pass.

Rebuild on another machine
--------------------------

Release 1.0 was later rebuilt from a clean checkout of f0b9e10 on another machine at the same thread
counts. The slice came out with the figures above. The top did not: 14,636 cells against 14,631, setup
+32.0 ps against +38.7, hold at FF +3.3 ps against +0.45, flat setup +31.0 and flat hold +3.3 ps
against +37.2 and +0.5, insertion 349.1 / 231.9 ps against 347.2 / 230.3. Every check still passed.

The first database that differs between two builds is the top's ``3_place``. Saving a database after
each step of ``top_place.tcl`` in two runs on one machine gave the same databases after global
placement, scan stitching, repair and detailed placement, and different ones after
``optimize_mirroring``, which flipped 5,980, 5,981, 5,984 and 5,987 instances in four runs. It takes
nets of equal wire length in the order of their memory addresses, so which cells it flips changes from
run to run. The clock tree built on two such placements differed (two dummy loads more in one, and 329
clock nets connected otherwise), and every later figure rests on the tree. The 24 instances of this
record's comparison were flips of that kind that reached no clock pin.

The top's placement no longer mirrors cells (1% more estimated wire length at placement). Two builds
then gave the same ``3_place``, ``4_1_cts``, ``4_cts`` and ``5_1_grt`` at 2 and at 4 threads, the same
``5_route`` at 4 threads, and the same extracted ``5_2_route`` database, netlist and DEF. The ECO, final,
hold and GDS stages were not compared between two builds, and no build ran at 12 threads twice.

Which figures are exact:

- Slice: every figure, on both machines. Its placement still calls ``optimize_mirroring`` and carries
  the same hazard, but three builds here and the other machine's gave the same ``3_place.odb``. It is
  left as it is, since the slice's databases are release 1.0's and the start of the hash select ECO.
- Top: with the fix, the databases are the same from build to build up to extraction, as listed above.
  The fix changes release 1.0's top placement, so its figures in this record (from 516d89f) are those of
  the mirrored placement, and a top rebuilt now gives other ones. The top built at the start of the hash
  select ECO with the fix has 14,586 cells and, after its hold swaps, setup +57.1 ps and hold +3.2 ps at
  FF by its final stage's report (its sign-off was not run; the ECO's sign-off is in the hash select
  record).
- SPEF and GDS carry dates and differ in those bytes only.
