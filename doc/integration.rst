Embayment-LPM integration notes
===============================

``lpm_top`` is a hard block of 400.14 x 267.57 um that resolves SRv6 locators
for four packet pipelines. Each pipeline sends at most one request a cycle and
gets one result 15 cycles later, in order, with no back-pressure. Software
writes the tables through a daisy-chained register ring on its own clock. The
router carries two of these blocks. The ports, fields and behaviour are
specified in *Embayment-LPM interface*, and the floorplan and clocking in
*Embayment-LPM plan*.

Pins and routing
----------------

=====  ==================================================  ========
Edge   Ports                                               Layers
=====  ==================================================  ========
South  ``clk`` at the centre, pipelines 0 and 1            M5, M7
North  Pipelines 2 and 3                                   M5, M7
West   ``ring_*``, at the height of the channel            M4, M6
East   ``rst_n``, ``test_mode``, ``scan_*``, same height   M4, M6
=====  ==================================================  ========

The request and result pins of a pipeline pair lie within 20 um either side of
the edge centre. The block routes signals up to M7 and its supply on M8 and M9,
so no chip signal can cross it.

Clocks
------

==============  ========================  ===========  =============================
Clock           Functional                Shift        Notes
==============  ========================  ===========  =============================
``clk``         1.0 GHz                   100 MHz      South edge centre, M7
``ring_clk``    250 MHz, asynchronous     100 MHz      West edge
==============  ========================  ===========  =============================

Both clocks are signed off with 30 ps of setup and 10 ps of hold uncertainty.
The block builds its clock tree from the ``clk`` pin, with an insertion delay of
at most 590 ps to any flop or SRAM clock pin. The port budgets below count from
the mean clock arrival at the block's registers, not from the pin, so the chip
tree must feed ``clk`` early by the block's insertion delay to line its
registers up with the pipeline registers outside. On the routed block the
tap-by-tap report reads 347.2 ps at SS and 230.3 ps at FF from the pin to the
latest register, with the registers' mean at 313.5 ps at SS, and 48.9 ps and
44.3 ps of skew (run record *Sixth pass*). An excerpt at SS, arrivals counted
from the first cell on the ``clk`` net (the full report, with the spine's
registers by clock gate and both corners, is ``scripts/clock_report.txt``)::

    tap        kind   sinks     min    mean     max   skew
    spine      flop    3426   302.1   313.9   335.3   33.2
    u_slice0   flop    1466   298.3   311.9   345.0   46.6
    u_slice0   sram      11   307.6   327.1   345.0   37.4
    u_slice1   flop    1466   300.6   314.1   347.2   46.6
    u_slice1   sram      11   309.8   329.4   347.2   37.4
    all                9334   298.3   313.5   347.2   48.9

The block stops each slice clock by itself when its
pipeline is idle (interface, section Clocking and power), so the chip need not
gate ``clk``. If the chip stops ``clk`` all the same, the core pauses and goes
on when ``clk`` runs again (same section). ``ring_clk`` may stop between
frames. Lookups, and a write that the block has already accepted, go on while
it is stopped.

Slice port budgets
------------------

Each slice is signed off against its share of the paths through its ports,
and the spine must meet the rest. Shares count from the mean clock arrival at
the slice's own flops. Setup leaves 970 ps after the 30 ps uncertainty: an
input boundary lies at the spine's share after the mean, and an output boundary
at the slice's share. For hold, the spine changes a slice input no earlier than
the mean, and the slice holds a result until the split after the mean (37 ps
at SS, 20 ps at TT, 7 ps at FF). The derivation is in the plan, section Port
budgets. The worst slack of each side is from the flat timing of the sixth pass
over SS and FF (run record *Sixth pass*).

===========================  =====  ===========  ===========  ===========  ================  ================
Ports                        Mode   Spine share  Slice share  Hold         Spine setup/hold  Slice setup/hold
===========================  =====  ===========  ===========  ===========  ================  ================
``req_*``                    func   400 ps in    570 ps       at mean      +168.2 / +13.9    +259.8 / +19.8
``wr_valid`` to ``wr_data``  func   400 ps in    570 ps       at mean      +113.9 / +16.0    +321.8 / +17.6
``rst_n``                    func   400 ps in    570 ps       at mean      +102.9 / +57.9    +28.5 / +26.5
``res_*``                    func   400 ps out   570 ps       split        +228.2 / +5.1     +295.9 / +9.8
``wr_done``                  func   400 ps out   570 ps       at mean      +172.9 / +61.5    +344.4 / +63.1
``scan_in``                  func   750 ps in    220 ps       at mean      +18.8 / +98.0     +18.8 / +15.7
``scan_out[0]``              func   750 ps out   220 ps       at mean      +36.0 / +147.6    +49.4 / +41.1
``scan_out[1]``              func   750 ps out   220 ps       at mean      +43.5 / +141.6    +29.4 / +43.5
``scan_out[2]``              func   740 ps out   230 ps       at mean      +52.3 / +134.2    +50.0 / +46.9
``scan_out[3]``              func   780 ps out   190 ps       at mean      +80.1 / +146.0    +10.1 / +47.7
Scan ports                   shift  4.0 ns       5.97 ns      at mean      +668.8 / +98.0    +5768.8 / +15.7
Other ports                  shift  3.0 ns       6.97 ns      as in func   +2702.9 / +5.1    +6640.2 / +9.8
===========================  =====  ===========  ===========  ===========  ================  ================

Both sides meet on every port. The thinnest shares are the spine's hold on the
result ports at FF (5.1 ps) and both sides of ``scan_in`` setup at SS (18.8 ps).
The spine's wires from the slice scan outputs to the pins are LVT, and the
top's tree puts the slices' mean flop arrival within a few ps of the spine's at
SS, which the budgets assume.

Resets and start-up
-------------------

Each reset is asserted asynchronously at its pin and released through a
synchronizer in its domain. Their edge counts are given in the interface,
section Resets. Either reset can be applied alone at any time, in mid-traffic
too.

At power-up:

- Run both clocks and hold ``scan_en`` and ``test_mode`` low.
- Assert ``rst_n`` and ``ring_rst_n`` and hold both low together for at least
  eight ``ring_clk`` cycles. The clocks must run, because the logic sees the
  resets only through clocked flops, and the overlap of the two resets clears
  the ring node's write request, whose value is undefined at power-up. Later,
  either reset alone may be a pulse of any width, since even one shorter than
  two cycles holds its domain in reset at edges 3 and 4 after the fall.
- Release the resets. Requests sampled at the first four ``clk`` edges after
  ``rst_n`` rises are ignored, and the same holds for ring words on
  ``ring_clk``.
- Write the configuration register of every slice, then the tables, before the
  first request. Table rows and the configuration register are undefined after
  power-up, and neither reset changes them later.

Frames that reach the block while its core is in reset, or before the core has
reported idle across the crossing, come back busy and must be sent again. A
trailer sampled within three ``ring_clk`` edges after the core enters reset may
still come back accepted, and its write is issued after the reset. A
write that came back accepted survives either reset alone, and core and ring
resets that do not overlap in the sense of the interface, section Resets.
Resets that overlap may lose it, and software then sends its frames again as
the interface's Software ordering rules state.

Table writes
------------

The ring carries frames of six 32-bit words. The block passes each word
through one register, so it adds one ``ring_clk`` cycle to the ring. It takes a
frame whose hop count is zero and decrements the hop count of any other
unclaimed frame. Where several blocks share a ring, the block that comes k-th
(counting from zero) is therefore addressed with hop count k. Frame formats are in the interface, section
Table write ring.

Software must keep these rules, given in full in the interface, sections
Software view of the tables and Software ordering rules:

- A frame is sent to a block only after the previous frame to that block has
  returned.
- A frame that returned busy or short is sent again before any later frame to
  that block.
- At most 255 buckets are live, so that one row is always spare for an update.
  A bucket is made live by rewriting its pointer last.

The chip must leave each pipeline at least one request-free cycle in every 64.
A write then takes effect within 100 ``clk`` cycles after its trailer is
sampled. A pipeline that leaves no free cycle holds up writes to its slice, and
with them the ring node of the whole block.

Scan
----

The block has 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``, on the
east edge.

=========  ============  ==========================================
Chains     Clock         Flops
=========  ============  ==========================================
0 to 15    ``clk``       363 to 364 each, slice N in 4N to 4N + 3
16 to 18   ``clk``       1,142, 1,142 and 1,140, in the spine
19         ``ring_clk``  189, in the spine (187 before release 1.3)
=========  ============  ==========================================

- Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high. Chain 19
  shifts on ``ring_clk``, so that clock must pulse during shift too.
- Each chain stays in one clock domain and has no lockup latch. Chain 19 must
  not be joined to a ``clk`` chain without one.
- Scan flops are SDFH with an inverted output, so the data inverts at each
  stage.
- In ``test_mode`` the reset pins bypass their synchronizers and drive the
  reset flops. Change them only with the clocks stopped.
- ``test_mode`` blocks SRAM writes and requests, so scan test keeps the
  tables. The SRAMs are not in the chains and the block has no memory test
  logic. The configuration register and the ring node's write request are in
  the chains, so after a scan test the power-up reset sequence (both resets low
  together for eight ``ring_clk`` cycles, ``test_mode`` low) must be applied and
  the configuration register written again.

The chain lengths come from the placement runs of both levels and change with
each stitching.

Power and bumps
---------------

The block has one supply, VDD and VSS, with no power domains or switches. Its
supply pins are the M9 straps, 1.6 um wide at a 10.8 um pitch for each net,
over the whole die. Sign-off assumes:

- A bump every 50 um for each rail, with the VSS array offset by 25 um from
  the VDD array. This puts 40 VDD and 35 VSS bumps over the block.
- 16 um pads, each modelled as source points along the M9 straps of its net
  under the pad.
- 3 mW for each 256x128 macro and 1 mW for each 256x32 macro in the IR
  analysis, 92 mW for the 44 macros.

The static IR limit of 3% a rail is shared as 2.5% at the top and 0.5% inside
the slices, measured from the bumps. Drop in the package and above the bumps is
not in that figure. If the chip's bump map differs, ``make top-bumps``
regenerates the source points from the floorplan, and the top's IR check must
be run again. Sign-off measured 127.7 mW for the block at TT with the workload's
activity, each slice counted at its own 31.1 mW, and an IR drop of 1.26% on
VDD and 1.29% on VSS at the top (run record *Sixth pass*).

Hand-off views
--------------

From a checkout, ``make views`` builds release 1.0's levels into
``build/lpm_slice`` and ``build/lpm_top`` and collects each level's views in its
``views`` folder. Release 1.1 (the hash select ECO) takes those databases as
its start and writes its views, with the same names, into
``build/lpm_slice_hash_select/views`` and ``build/lpm_top_hash_select/views``
(``make slice-hash-select-views top-hash-select-views``). The ports, pins,
outline and placement of both levels are release 1.0's, so a chip floorplan
made for release 1.0 takes release 1.1 unchanged. Release 1.3 takes release
1.1's slice and writes its top's views into ``build/lpm_top_write_keep/views``
(``make top-write-keep-views``); its top is built afresh on release 1.0's
floorplan, with the same ports, pins and outline. Release 1.2 writes its
views into ``build/lpm_slice_1200/views`` and ``build/lpm_top_1200/views``
(``make slice-1200-views top-1200-views``). ``make signoff`` builds and
signs off release 1.3 with every check of the project's own, ``make
signoff-1.2`` release 1.2, ``make signoff-1.1`` release 1.1, and ``make
signoff-1.0`` release 1.0 alone. Release 1.0 is
commit 516d89f, built and signed off from a clean checkout (run record
*Release 1.0*). No view is kept in the repository. Each
corner's Liberty view is written in a session of its own, from the functional
SDC without a port driver.

=========  ===================================  ======================================
View       Slice (``build/lpm_slice/views``)    Top (``build/lpm_top/views``)
=========  ===================================  ======================================
GDS        ``lpm_slice.gds``                    ``lpm_top.gds``
LEF        ``lpm_slice.lef``                    ``lpm_top.lef``
Liberty    ``lpm_slice_slow.lib``,              ``lpm_top_slow.lib``,
           ``lpm_slice_typical.lib``,           ``lpm_top_typical.lib``,
           ``lpm_slice_fast.lib``               ``lpm_top_fast.lib``
Netlist    ``lpm_slice.v``, routed              ``lpm_top.v``, routed
SPEF       ``lpm_slice_slow.spef``,             ``lpm_top_slow.spef``,
           ``lpm_slice_fast.spef``              ``lpm_top_fast.spef``
SDC        ``lpm_slice_func.sdc``,              ``lpm_top_func.sdc``,
           ``lpm_slice_shift.sdc``              ``lpm_top_shift.sdc``
Clock      ``lpm_slice_clock_*.txt``
=========  ===================================  ======================================

The typical corner has no extraction rules of its own, so its Liberty views
are timed with the slow SPEF. ``make top-bumps`` writes the bump source points
to ``build/lpm_top/bumps.toml``.

The SDC views are plain SDC, written by the timer from the final database and
its SPEF after the committed SDC of the mode was read. The port delays name
their reference register (the register whose clock arrives nearest the mean
at SS and FF together), so they read in any SDC tool without the helper that
the committed SDCs source. The one file serves both corners, so the slice's
result ports carry the smallest hold split (7 ps, that of FF). Comments,
including the written reason of each exception, are only in the committed
SDCs. ``make sdc-check`` loads each plain SDC once in a fresh sta session with
the views and the kit's Liberty alone, and holds its worst slack to that of
the session that wrote it.

The slice's clock files give the mean clock arrival at its flops from its
``clk`` pin at each corner, for a range of pin slews. The top balances its
tree against them, and the slice port budgets count from that mean.

Release 1.2
-----------

Release 1.2 is release 1.1's block at a core clock of 1.2 GHz, with release
1.3's ring node, in release 1.1's outline, with its pins, slice places and
bumps where release 1.1 has them, so it drops into the same place in the chip.
Resets, start-up and kept writes are as for release 1.3. These notes hold for
it except as follows. Figures are from the build of run ``build2`` (run record
*Speed grade 1.2 GHz*, *Write keep*).

==============================  ==============================  ==============================
Item                            Release 1.1                     Release 1.2
==============================  ==============================  ==============================
``clk``                         1.0 GHz                         1.2 GHz (833 ps)
Request and result pins         400 ps in, 450 ps out           400 ps in, 450 ps out
Ring ports                      1.8 ns against ``ring_clk``     1.8 ns against ``ring_clk``
Crossing and raw reset bounds   1.0 ns                          833 ps, both modes
Slice ports (spine's share)     400 ps a side                   333 ps a side, 500 ps on
                                                                ``rst_n`` and the scan ports
Scan chains 0 to 15             363 to 404 flops                383 flops each
Scan chains 16 to 19            1,142, 1,142, 1,140, 187        1,144, 1,144, 1,142, 191
Insertion, pin to latest sink   352.9 ps at SS                  364.6 ps at SS, 246.2 ps at FF
Skew across slices and spine    56.1 ps                         73.0 ps at SS, 62.3 ps at FF
Power at TT, workload           128.5 mW                        146.5 mW
Macro power for IR analysis     3 mW, 1 mW                      3.6 mW, 1.2 mW
Static IR drop, top             1.30%                           1.48%
==============================  ==============================  ==============================

- The request and result budgets stay in ps, because the chip's wires and the
  neighbours' launch do not change with the block's clock. That leaves 433 ps
  of the cycle inside the block for a request and 383 ps for a result.
- Each top-level chain starts in a register beside its ``scan_in`` pin and
  ends in a register beside its ``scan_out`` pin, so scan patterns of release
  1.1 do not apply. Neither register inverts. Shift still runs at 100 MHz.
- The chip's clock tree feeds ``clk`` early by the block's insertion delay, as
  for release 1.1, and the port budgets count from the mean clock arrival at
  the block's registers.
- Idle standard-cell power is measured at 1.2 GHz: 5.23% of full load at
  TT and 7.50% at SS on the routed build (an estimate, since the SRAM models
  are typical only).
- The slices' result hold split stays 37, 20 and 7 ps at SS, TT and FF, as
  in release 1.1, and both sides of the result ports meet it on the 1.2
  build. The spine misses its share on two other slice inputs by up to
  2.0 ps (setup on ``wr_valid`` at SS, hold on ``wr_addr`` at FF) while flat
  timing meets.

Estimates
---------

The SRAM macros have a typical view only, which sign-off derates by 10% at
every corner. These figures rest on it and are estimates:

- timing of every path that starts or ends at an SRAM, at both levels and in
  flat timing, and the slice's Liberty views that carry those paths;
- the slice's and the top's setup slack where the worst path crosses an SRAM;
- the IR drop, which counts each macro at its specified power (3 mW and 1 mW);
- the idle and full-load power, which leave the SRAMs out, as the target
  states.

Limits
------

The block is signed off against these limits, and the latest figures are kept
in the plan, section Targets.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Limit
     - Level
   * - Setup corner, hold corners
     - SS (0.63 V, 100 C), SS and FF
     - Both
   * - OCV derate
     - 5% early and late, 10% on typical-only views
     - Both
   * - Request input, result output delay
     - 400 ps, 450 ps in ``func``, 3.0 ns in ``shift``
     - Top
   * - Ring input and output delay
     - 1.8 ns against ``ring_clk``
     - Top
   * - Slice ports
     - 400 ps for the spine on each side in ``func``, 3.0 ns in ``shift``
     - Slice
   * - Crossing and raw reset bounds
     - 1.0 ns
     - Top
   * - Insertion delay, skew
     - 590 ps, 100 ps across slices and spine
     - Flat
   * - Hold buffers
     - Under 10% of cell area
     - Each
   * - Idle standard-cell power
     - 15% of full load
     - Top
   * - SLVT
     - 35% of cells
     - Each
   * - Static IR drop
     - 2.5% top, 0.5% slice
     - Each
   * - Routing layers
     - Signals to M7, supply to M9 (top), all to M6 (slice)
     - Each
