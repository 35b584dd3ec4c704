Third pass
==========

The third pass starts from the routed slice of the second pass (its ECO database of c8e8d7a, five
threads) and rebuilds the top from its clock tree on the slice's final views, at eight threads.

Slice: the router short at the bucket table
-------------------------------------------

The second pass left one marker, a short between net2660 (``wd_in[8]`` of the bucket table) and the
macro on M4 at (170.773, 105.264) to (170.792, 105.288) um. Reading the net's wires and the supply
straps there showed how it came about:

- The macro's pins are 24 nm squares on its east edge at x = 170.768 to 170.792 um, 0.528 um
  apart; its M4 obstruction covers the whole outline, the pins included.
- An M6 VSS strap runs at y = 105.129 to 105.417 um, just below the pin at 105.498.
- The router reached the pin by an M4 stub and a VIA45 at x = 170.796 (the first M5 track outside
  the edge), came up M5 from 105.276, and reached that point by M4 from its M5 wire at x = 170.940
  through a second VIA45 at (170.796, 105.276). That via's M4 landing is 46 nm wide and reaches to
  x = 170.773, 19 nm into the obstruction, where there is no pin.

Two mending scripts were tried on a copy of the ECO database (eight threads):

1. A V4 blockage along the pin edge between 0.1 um windows at the pins, and the 36 nets whose route
   guides come within 1.5 um of the marker routed again. The router stopped once on DRT-1231 at
   ``u_write_control.hold_data[73]/SE``, an untouched pin; the retry took that scan enable net's
   wires too, and after 64 passes 105 markers remained across the slice (66 metal spacing, 18
   shorts), from the scan enable net routed again. Dropped.
2. A wire edit: the detour between the pin and the net's nearest M5 wire (two VIA45, an M4 jog
   and an M5 stub, six elements) is replaced by one M4 wire on the pin's own line from the pin to
   that M5 wire at x = 170.940, which is stretched from 105.276 to 105.498 and ends on a VIA45.
   Before writing, the script checks the M4 and M5 metal of every net whose guides come within
   0.5 um for spacing to the new wires. It took a few seconds.

The second became the stage ``5_4_mend`` (``flow/scripts/slice_mend.tcl``), between the ECO and the
final stage. Its report, from ``make slice-views SLICE_CORES=5`` on the working build::

   Router markers in eco_drc.rpt: 1
   Short on M4 at 170.7730 105.2640 (inst:u_bucket_select.u_bucket_table.u_macro net:net2660):
   mended: net2660 now runs on M4 along its pin's line from 170.78 to 170.94 um, and 6 elements of
   its detour are gone

The slice's LEF and its three Liberty views came out byte for byte the same as before the edit.

Slice sign-off
--------------

``make slice-signoff SLICE_CORES=4`` on the build of 9061587, with the routing row taken out of the pending
list (093e336)::

   PASS  routing      6 of 6 items passed, 146 s
   PASS  lvs          7 of 7 items passed, 154 s
   PASS  slack        36 of 36 items passed, 304 s
   PASS  clocks       10 of 10 items passed, 506 s
   PASS  drc          3 of 3 items passed, 1063 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=1228.6 wire_length_um=1.0741e+05 power_mw=31.1 period_ns=1
   setup_slack_ns=0.03232 hold_slack_ns=0.005146 timed_endpoints=8063 exceptions=4
   SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures equal those recorded from the second pass, since only one wire changed. Sign-off's DRC
ran its deck on 47 of the die's 234 windows, as it does by default.

Slice from a clean checkout
---------------------------

A clean clone of 8f494b6 (mending stage and the slice-first ``make signoff``) in a cache folder ran
``make signoff SLICE_CORES=7 NUM_CORES=8`` from an empty build folder. The slice took 2 h 35 min to
its sign-off (detailed route 69 min and ECO 51 min at seven threads), and its mending stage named
and mended the same marker. Its routed, ECO, mended and final databases, its LEF and its slow
Liberty view have the same MD5 as the working build's at five threads; the GDS differs only in its
bytes (not compared further). Its sign-off::

   SIGNOFF PASS lpm_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

(``lock`` is not applicable in a clone outside the project folder, where the locked limits are not
found.) The run was stopped in the top's detailed routing: its top ECO was the one that ended with
414 markers below, and the top could not have finished before this pass had to land.

Top: clock balance
------------------

The second pass's own clock report put the flat skew at 109.6 ps at SS, between the spine's request
input registers (279.4 ps, clocked 25 ps ahead of the other groups on purpose) and the slices' latest
registers (389.1 ps), and sign-off's port skew at 53.7 ps, from 18 registers of the ungated group
(``u_port2`` controls, ``u_crossing``, ``u_core_reset``, ``u_tap2``) that sat 40 ps after the rest of
their group. Tracing ``u_port2.res_valid``'s clock back through the routed top showed an extra BUFx8
(``clock_leaf_26416``) below its leaf buffer: the ECO had split that leaf (77.4 ps of slew at SS over
18 registers spread 86 um) by a new stage. Two changes:

- ``top_cts.tcl``: every spine group is balanced to the same target; the 25 ps lead is gone. A trial
  of the tree stage on the second pass's placement (input lead 0, six threads, not committed) put
  every group between 382 and 403 ps against the slices' 389 ps mean (estimate at placement).
- ``top_eco.tcl``: a slow leaf is split by a copy of its own buffer at the same level, fed from the
  same net, and placed among the registers that it takes over. A trial on the second pass's routed
  top moved 4 of the 18 registers to the copy, at 454 ps against 450 ps for those left (placement
  estimate in that session; the second pass's new stage had cost about 40 ps).

The top was then built again from its clock tree on the slice's final views with eight threads
(``make top-views NUM_CORES=8``, the views read from a copy of the slice's abstract, which the
mending stage left byte for byte the same).

==============  ==============================================================================
Stage           Result
==============  ==============================================================================
Clock tree      setup +3.9 ps, hold +5.0 ps at FF; 1,239 hold buffers, 126.5 um2 (5.5%)
Global route    no overflow, 299,900 um; setup +11.5 ps, hold +5.1 ps at FF; insertion 337.2 to
                438.4 ps (placement estimate at the tree's corner)
Detailed route  0 markers after 46 minutes, 270,864 um
Extraction      setup +11.7 ps, hold +28.3 ps at SS and -1.0 ps at FF; tap report 304.5 to
                401.7 ps, every spine group between 347.0 and 372.0 ps against the slices' mean
                of 353 ps
==============  ==============================================================================

No leaf passed 75 ps after routing, so the ECO split none.

Top: ECO
--------

The first ECO (62 cells new, resized or moved; 1,566 nets routed again from new guides) stopped on
DRT-1231 in the router's third pass, at ``u_port2.a_data[204]/SI``, and on the second try at
``u_port2.a_data[183]/SI``, both untouched scan inputs. The retry read the pins from an in-memory
copy of the router's messages (the log file lags behind the error, as a first version of the slice's
mending showed) and took each pin's net. The third try ran its 64 passes and ended with 414 markers
(278 metal spacing, 64 rechecks, 29 shorts), most of them around the trunk at the south edge and
the root at the die centre; the try after an aborted router run starts from what that run left.
The ECO now takes up every net's wires after the incremental global route and routes all of them
again on their guides (commit 8cfcdbe).

The second ECO (8cfcdbe) kept the first one's edits (62 cells; 1,566 nets with new guides) and took
up the wires of the other 14,239 nets. The router ran 37.5 minutes and ended with 0 markers. The
final stage then read::

   Clock insertion 304.4 to 402.1 ps, skew 97.7 ps
   Worst setup slack at slow: 1.1 ps
   Worst hold slack at slow: 28.7 ps
   Worst hold slack at fast: 2.5 ps
   Standard cells 2309.1 um2, hold buffers 1259 with 128.5 um2 (5.6%), cells by flavour R 11397 L 3239

Top sign-off
------------

``signoff run signoff/lpm_top.toml -j 8 --record`` on the build of 8cfcdbe, with the port skew and
levels rows taken out of the pending list::

   FAIL  slack        35 of 36 items passed, 94 s
           fail output_setup/func/SS: -0.001841 ns (at least 0), u_slice0/scan_out[1] to scan_out[1]
   FAIL  clocks       14 of 16 items passed, 540 s
           fail slew/func/TT: 68.196 ps (at most 60), u_crossing.u_request_sync.first_stage$_DFF_P_/CLK; 16 of 3615 pins over
           fail slew/shift/TT: 68.196 ps (at most 60), u_crossing.u_request_sync.first_stage$_DFF_P_/CLK; 16 of 3615 pins over
   PASS  routing      6 of 6 items passed, 504 s
   PASS  lvs          7 of 7 items passed, 625 s
   PASS  drc          3 of 3 items passed, 1918 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=2309.1 wire_length_um=2.7098e+05 power_mw=127.78 period_ns=1
   setup_slack_ns=-0.001841 hold_slack_ns=0.000951 timed_endpoints=18400 exceptions=24
   SIGNOFF FAIL lpm_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Port skew now passes; hold is +0.95 ps at FF, +15.4 ps at TT and +28.7 ps at SS; IR drop 1.29%.
The two misses:

- The scan output ``scan_out[1]`` in ``func``: 1.8 ps short at SS, on a path from the slice's last
  scan flop across the whole spine by six buffers to the east pin. The flow's own timing of the routed
  top read +1.1 ps on the same views.
- Clock slew at TT on 16 pins of one leaf of the ungated spine group (``u_crossing``,
  ``u_core_reset``, ``u_port2`` controls), the leaf that the second pass's ECO split. Its slew at SS
  stayed under the ECO's 75 ps, so nothing split it here: that criterion is too loose for
  sign-off's 60 ps at TT.

Both are in the pending list with their figures.

Own checks
----------

On the hand-off views of both levels (``make flat-timing clock-report slice-budgets hold-buffers
vt-share scan-shift four-state idle-power``):

================  ==========================================================================
Check             Result
================  ==========================================================================
Flat timing       func SS setup -12.5 ps (1 endpoint, ``scan_out[1]`` from
                  ``u_slice0/s3_dst[14]``), hold +21.4 ps; func FF hold +5.1 ps; shift SS setup
                  +530.2 ps, hold +21.4 ps; shift FF hold +3.5 ps. Missed.
Clock report      insertion 384.6 ps at SS and 249.0 ps at FF; skew 89.8 ps at SS and 60.1 ps at
                  FF. Pass (109.6 ps at SS in the second pass).
Slice budgets     func spine setup -392.7 ps on the 32 scan ports; spine hold -27.6 ps at SS on
                  the result ports, -1.6 ps at FF at ``u_slice2/res_valid``. Missed.
Hold buffers      7.52% slice, 5.56% top. Pass.
SLVT share        12.31% slice, 0% top. Pass.
Scan shift        all chains of the final netlists. Pass.
Four-state        no control output unknown after reset. Pass.
Idle power        4.52% of full load at TT (no parasitics, estimate). Pass.
================  ==========================================================================

With the three rows in the pending list, ``signoff run signoff/lpm_top.toml -j 8 --only slack,clocks
--out build/signoff/lpm_top.pending`` reads::

   OPEN  slack        35 of 36 items passed, 83 s
   OPEN  clocks       14 of 16 items passed, 395 s
   SIGNOFF PARTIAL lpm_top (not signed off): 0 passed; open: slack, clocks; not run: ...

A full run with the rows in place was not made before this pass landed.
