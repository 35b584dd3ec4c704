Write keep (release 1.3)
========================

Release 1.3 keeps an accepted table write through a ring reset. This record
holds the RTL change and its benches, the top's build on release 1.1's slice,
and its sign-off.

The fault
---------

A frame for slice 0 (select 0, row 0, data 0x107) returned accepted while
pipeline 0 left one free cycle in 64. A ring reset then came before the write
reached its free cycle, and a core reset after the ring reset had ended. Every
later result kept the old entry (status 0010), and a later frame was accepted,
so the node no longer held the write. The same happened when the frame was
accepted with ``clk`` stopped and a ring reset came before ``clk`` ran again.
Release 1.1's ring node clears its request in a ring reset, and the core
issues a write again after its own reset only while it sees the request.

RTL and benches
---------------

``eco/write_keep/rtl.patch`` keeps the request in ring reset and clears it
only while the ring is in reset and a new synchronizer of the core reset
(two flops on ``ring_clk``, no reset) reads the core in reset.

- The locked bench and its twelve runs pass on the patched RTL, as do the
  four-state run and the clock gating check with its faults
  (``make write-keep-four-state write-keep-clock-gating
  write-keep-clock-gating-faults``).
- A new bench, ``tests/write_keep/lpm_write_keep_tb.sv``, was written from the
  interface alone. Each seed runs 32 cases, eight reset orders (ring then core,
  ring reset with ``clk`` stopped, core then ring, each alone, two of each,
  overlapping) at four places of the write (at the trailer, waiting for a
  free cycle, just issued, done), with random gaps and widths. Requests run in
  every cycle but one in 64, and every result is checked for its latency, tag
  and entry. Seeds 1 to 3 are in the configuration and seeds 1 to 60 passed.
- With the planted fault ``write_keep_bad`` (the request cleared in ring
  reset, as in release 1.1) the bench fails on every seed. Run by hand over 60
  seeds: ring then core at the trailer and while waiting fails 60 of 60; the
  stopped-clock case fails 60 of 60 when ``clk`` comes back after the reset,
  46 of 60 when it comes back as the reset ends and 48 of 60 when it comes
  back during the reset. The other cases pass on the fault, as they should,
  since release 1.1 loses only a write that the core has not taken.
- The function group of ``lpm_top_write_keep`` (lock, design, bench, coverage,
  mutants) passes with both extra benches.

A reading of the change against the interface, plan and integration notes
found no lost write outside the overlap rule in 150 random runs of resets,
clock stops and frames, and three serious faults in the documents, all
corrected before the build:

- Overlap was stated as both domains in reset at once, but the node's
  synchronizer lags: a ring reset that starts up to a few ns after the core
  has left reset still clears the request. The interface now defines overlap
  in pin terms with margins (two ``ring_clk`` cycles after ``rst_n`` rises,
  three after ``ring_rst_n`` rises).
- "Send the last frame again" lost rows when read literally (11 of 150 random
  runs). The rule now sends the last frame accepted before the resets and
  every frame sent since, in order.
- After scan test the request and staging register hold scan data, which a
  pair of resets that do not overlap now keeps and writes. The power-up
  sequence (both resets low together for eight ``ring_clk`` cycles) is now
  required after scan test too.

Slice
-----

``make slice-views`` (12 threads) and ``make slice-hash-select-views`` (7
threads) built release 1.0's slice and the hash select ECO on it, as ``make
signoff-1.1`` does. The ECO slice's sign-off on this build: SIGNOFF PASS, 31
checks (``record`` 20 of 20 against release 1.1's rows), setup +7.5 ps at
SS, hold +6.2 ps at FF, 31.29 mW; its release run passes too.

Top, run ``wk1``
----------------

``make top-write-keep-views`` at 8 threads, 39 minutes, on the ECO slice's
abstract. A trial of the same flow on release 1.0's slice abstract (5
threads, folder ``lpm_top_write_keep_trial``) had passed the timing groups of
the sign-off before (setup +57.7 ps, hold +3.8 ps). Synthesis has 7,429
cells, and the floorplan check passes with spine chains of 1,142, 1,142, 1,140
and 189 flops.

- Sign-off: every check passed but ``faults``. Setup +35.3 ps at SS, hold
  +3.8 ps at FF, IR 1.30%, 128.6 mW, clock slew 57.0 ps at TT.
- ``faults`` failed on ``write_keep_bad``: the ``bench`` check runs only the
  design's own bench, and ``coverage`` and ``mutants`` (which run the extra
  benches) report the failing run on the planted copy as an error, not as a
  caught fault. The fault now runs the bench by itself (``make
  write-keep-bench``, Verilator, seeds 1 to 3) and must print ``WRITE KEEP
  BENCH FAIL``; it does, and passes on the clean copy.
- Own checks: 12 of 13. The slice budget check failed on the slice's side of
  ``rst_n`` at SS (-10.9 ps at ``u_slice2/rst_n``, two ports). The path::

      u_port2.slice_reset_n/QN   SDFHx1_R    slew  59.9   475.4
      _3838_/Y                   INVx1_R     slew 226.3   595.6
      u_slice2/hold3191/Y        HB1xp67_R   slew  31.8   679.7

  An INVx1 drives each slice's ``rst_n`` over its wire, and the slice's
  hold buffer behind the port takes 84 ps at that slew. Timing the flat
  netlist with the inverter replaced: an SLVT INVx1 gained 8 ps on the slice
  side, an LVT INVx3 22.6 ps.

Top, run ``wk2``
----------------

The ECO stage gives the inverter on each slice's ``rst_n`` the master that
the build names (``TOP_SLICE_RESET_DRIVER``, INVx3_ASAP7_75t_L for release
1.3, unset for the other releases) before its repair, legalization and full
reroute. Only the ECO, final, GDS and views stages ran again (18 minutes, flow of
0462ea3). The top's sign-off ran with ``--record`` and passed 30 checks
(``faults`` 4 of 4); its release run (12 threads) passed 31 checks, with
``faults`` 12 of 12 caught and ``record`` 21 of 21.

================================  ====================  ====================
Figure                            ``wk1``               ``wk2``
================================  ====================  ====================
Sign-off                          FAIL (``faults``)     PASS, 30 checks
Release run                       stopped for wk2       PASS, 31 checks
Setup at SS (sign-off)            +35.3 ps              +41.5 ps
Hold at FF (sign-off)             +3.8 ps               +3.1 ps
Slice side of ``rst_n`` at SS     -10.9 ps              +11.6 ps
Own checks                        12 of 13              14 of 14
Flat setup at SS, hold at FF      +38.8 ps, +3.8 ps     +44.2 ps, +3.1 ps
Clock slew at TT                  57.0 ps               57.7 ps
IR drop, power                    1.30%, 128.6 mW       1.30%, 128.6 mW
================================  ====================  ====================

Own checks of ``wk2`` (``make write-keep-checks``): flat timing, the
tap-by-tap clock report (insertion 360.1 ps at SS and 240.4 ps at FF, skew
52.6 and 50.1 ps), slice budgets (thinnest: the slice's side of
``u_slice0/scan_out[3]`` at SS, +1.1 ps), hold buffers, SLVT share, the
plain SDC check and its faults, scan shift, idle power (4.49% at TT and
6.98% at SS of full load, an estimate on the typical-only SRAM models),
four-state, clock gating and its faults, the write keep bench, and the top's
floorplan and scan check.

Not run
-------

- No clean-checkout ``make signoff`` of release 1.3; the figures come from
  the working tree.
- A second build of the 1.3 top (same commit, 8 threads, folder
  ``lpm_top_write_keep_repeat``) gave the same synthesis netlist, databases
  (``5_2_route``, ``5_3_eco``, ``6_final``), DEF, netlist view and Liberty
  view byte for byte, and the same SPEF apart from its header. The GDS files
  differ in 1,098 bytes, which were not examined (GDS stores dates in each
  structure's header).
- Release 1.2 keeps release 1.1's ring node and was not rebuilt.
