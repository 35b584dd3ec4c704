Fourth pass
===========

The fourth pass takes the top of the third pass (routed and extracted at 8cfcdbe, eight threads) through
a new ECO and final stage, on the same slice views, and then runs ``make signoff`` from a clean checkout.
The slice did not change, and its figures are those of the run record *Third pass*.

Top: the two misses of the third pass
-------------------------------------

Probes on the routed third-pass top (sessions of their own, nothing written back):

- Clock slew. Per-corner slews of ``u_crossing.u_request_sync.first_stage`` on the final database read
  74.5 ps at SS, 68.2 at TT and 66.6 at FF: the leaf is a long wire, whose slew changes little between
  corners, so the ECO's 75 ps at SS let it through while sign-off holds 60 ps at TT. On the final
  database two leaves of register clock pins passed 50 ps at TT: this one (68.2 ps, 18 registers) and
  ``clknet_2_0__leaf_clock_registers_net`` (53.1 ps, 11 registers).
- Scan output. The worst path to ``scan_out[1]`` met by 11.7 ps at SS in the ECO's own timing of the
  routed top, before the ECO; sign-off then read -1.8 ps and flat timing -12.5 ps. Of the top's part
  of that path, five buffers were RVT. Turning every RVT buffer and inverter on the paths to outputs
  that met by less than 40 ps into its LVT twin (22 cells) took the worst scan output to +44.9 ps in
  the same timing.

Changes (commit b4734e7):

- ``top_eco.tcl``: a leaf is split when one of its register clock pins passes 50 ps at TT, read from the
  typical scene alone (``slew_scenes_string``); the LVT swap on output paths above comes before the
  repair.
- ``top_hold.tcl``: after the ECO and final extraction, one hold miss was left at FF, -1.0 ps, a scan hop
  in ``u_port1`` from ``slice_req_data[199]/QN`` straight to ``res_valid/SI``, with neither a clock gate
  above the capturing register nor a data path cell to swap. The stage now gives the launching
  register's leaf buffer its RVT twin, and keeps the swap only if the worst hold slack over the three
  corners rises and setup at SS stays met.

Runs
----

``make top-views NUM_CORES=8`` on the working build, the views read from the copy of the slice's
abstract used in the third pass:

==============  ==============================================================================
Stage           Result
==============  ==============================================================================
ECO             before: setup +11.7 ps at SS, hold -1.0 ps at FF; three leaves split
                (``clknet_1_1_0_ring_clk_regs`` 51.9 ps at TT over 6 registers,
                ``clknet_2_0__leaf_clock_registers_net`` 51.3 ps over 11,
                ``clknet_2_2__leaf_clock_registers_net`` 64.0 ps over 18); 22 buffers to LVT,
                setup +44.9 ps at SS; 14 hold buffers; 92 cells new, resized or moved; every net
                routed again, 0 markers after 44 min 56 s, 271,057 um
Final           setup +48.9 ps at SS, hold +20.6 ps at SS and -1.0 ps at FF; 1,261 hold buffers,
                128.7 um2 (5.6%); clock insertion 305.3 to 402.1 ps
Hold stage      ``clkbuf_leaf_1__3797_`` to RVT: worst hold -1.0 to +1.4 ps at FF, +10.8 ps at
                TT, +24.8 ps at SS; setup +48.9 ps at SS
==============  ==============================================================================

A first sign-off of the ECO's database, before the hold stage's new rule, read
``FAIL slack 34 of 36 items passed``: hold/func/FF and hold/shift/FF at -1.0 ps on the scan hop
above; that run was stopped in its DRC.

Top sign-off
------------

``signoff run signoff/lpm_top.toml -j 8 --record`` on the build of b4734e7, with the three top rows
taken out of the pending list::

   PASS  slack        36 of 36 items passed, 162 s
   PASS  clocks       16 of 16 items passed, 575 s
   PASS  ir           2 of 2 items passed, 750 s
   PASS  lvs          7 of 7 items passed, 866 s
   PASS  drc          3 of 3 items passed, 2793 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=2310.1 wire_length_um=2.7106e+05 power_mw=127.8 period_ns=1
   setup_slack_ns=0.046797 hold_slack_ns=0.001438 timed_endpoints=18400 exceptions=24
   SIGNOFF PASS lpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst output setup is +46.8 ps at SS (``scan_out[10]``, -1.8 ps at ``scan_out[1]`` in the third
pass); hold is +1.44 ps at FF, +10.8 ps at TT and +24.8 ps at SS, on a scan hop in ``u_port1``; the
worst clock pin slew at TT is 57.2 ps (68.2 ps before); IR drop is 1.26% on VDD and 1.29% on VSS.
The run wrote its figures to the record of sign-off figures, so ``record`` had nothing to compare.

Own checks
----------

On the hand-off views of both levels (``make -k flat-timing clock-report slice-budgets hold-buffers
vt-share scan-shift four-state idle-power CHECK_THREADS=2``):

================  ==========================================================================
Check             Result
================  ==========================================================================
Flat timing       func SS setup +33.8 ps, hold +21.7 ps; func FF hold +1.4 ps; shift SS setup
                  +524.6 ps, hold +21.7 ps; shift FF hold +1.4 ps. Met (first run: shift FF
                  hold -0.5 ps, see below).
Clock report      insertion 384.6 ps at SS and 249.0 ps at FF; skew 88.5 ps at SS and 60.5 ps
                  at FF. Pass.
Slice budgets     func spine setup -362.5 ps on the 32 scan ports at SS (-234.1 ps at FF); spine
                  hold -27.0 ps at SS on 259 result ports, +1.2 ps at FF. Missed.
Hold buffers      7.52% slice, 5.57% top. Pass.
SLVT share        12.31% slice, 0% top. Pass.
Scan shift        all chains of the final netlists. Pass.
Four-state        no control output unknown after reset. Pass.
Idle power        4.56% of full load at TT (no parasitics, estimate). Pass.
================  ==========================================================================

The first run of flat timing missed hold in shift at FF by 0.5 ps, at ``u_node.out_data[3]`` from
``ring_in_data[3]``. The ring ports' input delay counts from the register nearest the ring clock's mean
arrival (the sign-off command's ``at_mean_arrival``, called by the SDC). Flat timing chose
``u_node.word_index[1]``, at 116.4 ps, and sign-off's shift run at FF chose ``u_node.staged_data[122]``,
at 121.0 ps, where it read +4.0 ps on the same path. The cause was in the flat script: the SDC holds
``scan_en`` at 1 on its port before it ranks the registers, and OpenSTA passes no edge through a clock
gate whose SE is held, so every register behind a gate was left out of the mean. The script moved that
case value to the scan flops' SE pins only after the SDC was read. It now does so while the SDC is read,
and stops if ``scan_en`` is still held on its port; a first version of the change, which wrapped the
wrong command, stopped there. With the fix, flat timing chose ``u_node.staged_data[122]`` too, and met
in both modes at both corners (commit d2e0a50).

Clean checkout
--------------

A clean clone of c3e680b in a cache folder, with an empty build folder, ran ``make slice-views
slice-signoff SLICE_CORES=7 NUM_CORES=8`` from 08:40 to 11:09 UTC (SIGNOFF PASS lpm_slice, 27
checks). The clone was then fast-forwarded to ca49e6c, which changes no slice input, and ran ``make
signoff SLICE_CORES=7 NUM_CORES=8`` from 11:09 to 14:11 UTC. Every slice stage was found current by
its content stamps, and the slice's sign-off ran again. The top was built from synthesis. While the
top's sign-off ran, the four flat timing sessions were started by hand in the clone (``make
flat-timing -j4``), so that ``make signoff`` found them current; every other check ran inside
``make signoff``.

- Slice: routed, ECO, mended and final databases, LEF and the three Liberty views have the same MD5 as
  the working build's.
- Top: the synthesized netlist differs from the working build's only in its source paths, and the
  placed database in the detailed placer's mirroring (5,977 cells mirrored against 5,980 in the
  working build's older placement). From the clock tree on, the databases (4_cts, 5_1_grt, 5_route,
  5_2_route, 5_3_eco, 6_final), the final netlist, LEF and the three Liberty views have the same MD5
  as the working build's of b4734e7.

``make signoff`` reported::

   SIGNOFF PASS lpm_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS lpm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS clock report: insertion, skew and tap enables within their limits at both corners
   FAIL slice budgets: func slow spine setup: 32 ports, worst -362.5 ps at u_slice0/scan_out[3]; ...
   PASS hold buffers under 10% of cell area at every level
   PASS SLVT share at most 35% of standard cells at every level
   SCAN SHIFT PASS (final netlists)
   FOUR STATE PASS
   IDLE POWER PASS (final netlists)
   1 steps failed

Flat timing read the same figures as on the working build (met in both modes at both corners).

``lock`` is not applicable outside the project folder, where the locked limits are not found; both
``record`` checks compared the figures with the committed record and passed. The top's DRC took
2,379 s.

CI: ``.ci/run`` on a fresh clone of ca49e6c with an empty HOME, alongside the clean run: 11 passed,
0 failed.
