Speed grade 1.2 GHz
===================

Release 1.2 closes release 1.1's function at 0.833 ns in release 1.1's
footprint. This record holds the trial, each fix and what it gained, and the
targets before and after.

Trial: release 1.1's RTL at 0.833 ns
------------------------------------

Run ``trial1`` (commit 362e9d0) synthesized release 1.1's RTL with the
grade's SDCs at both levels and placed it in the replayed footprint, in the
build folders ``lpm_slice_1200_trial`` and ``lpm_top_1200_trial`` (4 threads).
The top was placed on the trial slice's abstract of its placed database, so
its paths across the slice boundary count the slice's side without a clock
tree. Slacks are setup at SS with scan flops, clock gates, OCV (5%, SRAMs
10%) and 30 ps of uncertainty, on placement estimates, from
``flow/scripts/path_classes.tcl``.

Slice (``3_place.odb``), against the grade's slice budgets:

================================  ========  ==============================================
Class                             Slack ps  Worst endpoint (startpoint)
================================  ========  ==============================================
internal, registers and SRAMs       +113.4  bucket table ``addr_in[1]`` (``offset[0]``)
request and write inputs            +280.5  request clock gate enable (``req_valid``)
result outputs and ``wr_done``      +257.0  ``res_data[14]``
reset input                          -24.5  bucket table ``addr_in[2]`` (``rst_n``)
scan inputs, ``func``               +140.5  ``s4_dst[71]`` SI (``scan_in[3]``)
scan outputs, ``func``               +33.7  ``scan_out[2]`` (``s4_dst[105]``)
================================  ========  ==============================================

Top (``3_place.odb``):

================================  ========  ==============================================
Class                             Slack ps  Worst endpoint (startpoint)
================================  ========  ==============================================
spine to slice inputs               +429.4  ``u_slice3/wr_valid``
spine to slice reset                +246.9  ``u_slice1/rst_n`` (``u_port1.slice_reset_n``)
request pins                         +91.5  ``u_tap0.count[0]`` (``req0_valid``)
result pins                          +38.7  ``res1_data[58]``
reset pins (833 ps bound)           +602.7  reset synchronizer (``rst_n``)
scan inputs, ``func``                 +6.3  ``u_slice2/scan_in[3]`` (``scan_in[11]``)
scan outputs, ``func``               -57.3  ``scan_out[16]`` (``u_port1.res_data[9]``)
slice scan outputs to pins          +453.2  ``scan_out[2]`` (``u_slice0/scan_out[2]``)
ring domain and crossing            +620.8  ``u_node.u_busy_sync`` first stage
crossing into the core              +378.6  tap clock gate enable (``u_node.staged_slice[0]``)
================================  ========  ==============================================

The internal paths keep +113 ps at placement, about the plan's estimate of
100 ps before the tree. What fails is what the review named:
the scan ports in ``func`` (S1), and the slice's reset input against its
budget (S5), where the 500 ps that the grade gives the spine leave the slice
too little for the reset's cone into the SRAM addresses. The top's slack on the
reset wire, +246.9 ps, shows the whole path fits the cycle; the fix moves the
register so that each side has a register path of its own.

Trial global route of the slice
-------------------------------

The trial slice ran on through its clock tree and global route
(``5_1_grt.odb``). The router needed four extra iterations (GRT-0101) to
clear the overflow of its first pass, and its final report shows none on any
layer, so none in the strip of 4.1 um at the pins either::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              339999         27197            8.00%             0 /  0 /  0
    M3              424849         58774           13.83%             0 /  0 /  0
    M4              328693         22690            6.90%             0 /  0 /  0
    M5              415606         30581            7.36%             0 /  0 /  0
    M6              367401         67200           18.29%             0 /  0 /  0

After repair on the global route the slice holds 9,228 cells (1,332.6 um2),
54.59% of the core with taps and macros, and its worst path between registers
and SRAMs keeps +68.7 ps at SS with the tree built. The reset input still
fails against its budget there (-47.0 ps into the bucket table's address),
and hold reads -9.2 ps before its repair. The footprint is taken as final.

Fixes in the RTL
----------------

Two changes, each for a class that the trial showed failing (review items S1
and S5), made as ``eco/speed_1200/rtl.patch`` on release 1.1's copy:

- A scan pipeline register at the head and the tail of every top-level chain,
  kept in a region at the east pins. The spine's wires to the slices and along
  its chains become whole-cycle register paths.
- Each slice registers ``rst_n`` in a register of its own, and the spine
  feeds the port from the core reset.

Both levels pass the locked testbench with the release's bars (lines and
branches 100%, mutants 30 of 30 and 20 of 20 at each level). Run ``build1``
(commit cbd7409 with the flow fixes after it) placed the grade's RTL:

================================  ========  ========  ==============================================
Class                             trial1    build1    Worst endpoint in build1 (startpoint)
================================  ========  ========  ==============================================
slice internal and SRAMs            +113.4    +108.3  attribute table ``addr_in[5]`` (interval table)
slice request and write inputs      +280.5    +279.4  request clock gate enable (``req_valid``)
slice outputs                       +257.0    +263.3  ``res_valid``
slice reset input                    -24.5    +249.3  ``reset_q`` D (``rst_n``)
slice scan inputs, ``func``         +140.5    +175.1  ``s3_tag[2]`` SI (``scan_in[3]``)
slice scan outputs, ``func``         +33.7     +63.7  ``scan_out[2]`` (``s3_tag[7]``)
top: spine to slice inputs          +429.4    +380.9  ``u_slice3/wr_valid``
top: spine to slice reset           +246.9    +347.8  ``u_slice2/rst_n`` (``u_core_reset.reset_n``)
top: request pins                    +91.5     +87.0  ``u_tap0.count[3]`` (``req0_valid``)
top: result pins                     +38.7     +39.1  ``res2_data[38]``
top: scan inputs, ``func``            +6.3    +306.4  ``scan_in_q[16]`` D (``scan_in[16]``)
top: scan outputs, ``func``          -57.3    +159.9  ``scan_out[16]`` (its tail register)
top: spine to slice scan inputs       +6.3    +282.4  ``u_slice0/scan_in[2]`` (``scan_in_q[2]``)
top: ring domain and crossing       +620.8    +608.1  ``u_node.u_acknowledge_sync`` first stage
================================  ========  ========  ==============================================

The top of ``build1`` was placed on the slice's abstract of its global route.
Every class is within the cycle at placement, and the worst, the result pins
at +39.1 ps, is the release's pin budget (450 ps outside the block) that the
grade keeps in ps. The spine chains hold 1,144, 1,144, 1,142 and 189 flops
with their pipeline registers.

Slice, full pass (``build1``)
-----------------------------

The slice ran to its views at 12 threads in 85 minutes (synthesis at 02:57,
views at 04:38 UTC, commit cbd7409 with the flow fixes of 0b210c1). Its
detailed route needed all 64 passes to end at one marker, and the ECO's route
after 11 hold buffers ended at the same marker, a short of ``hold_data[8]``
to the bucket table's obstruction on M4::

    violation type: Short
        srcs: net:hold_data\[8\] inst:u_bucket_select.u_bucket_table.u_macro
        bbox = (170.7730, 105.3120) - (170.7920, 105.3360) on Layer M4

The net came up to its pin's line from below and turned back to the macro's
edge on M4 a track lower, so the mending's rule, which wants an M5 wire
leaving the pin's area, found none and left the marker; sign-off's
``routing`` failed on it. The mending now also takes the net's nearest M5
wire that ends on the marker's line as its trunk, and cuts out only what lies
between the marker's line and the pin's (dfca490). The rerun of the mending,
fill, extraction and views mended it::

    Short on M4 at 170.7730 105.3120 (net:hold_data\[8\] inst:u_bucket_select.u_bucket_table.u_macro):
    mended: hold_data\[8\] now runs on M4 along its pin's line from 170.78 to 170.892 um, and 6 elements
    of its detour are gone

The slice's Liberty views and LEF came out unchanged by it, so the top did
not rerun. Sign-off of the slice (4 threads): SIGNOFF PASS, 29 checks, with
``--record`` (``record`` not applicable while recording); the release run
before it passed every check but ``record`` and caught both planted faults
(``select_lag_bad``, ``floorplan_bad``).

=====================================  ====================  ====================
Figure                                 Release 1.1 (ECO)     Release 1.2
=====================================  ====================  ====================
Setup, SS                              +7.5 ps at 1.0 GHz    +58.0 ps at 1.2 GHz
Hold, FF                               +6.2 ps               +6.1 ps
Clock slew at TT                       45.5 ps               50.8 ps
Clock skew, own                        \-                    55.8 ps
Cell area                              1,411.7 um2           1,336.6 um2
Registers                              1,523                 1,524
Scan chains                            391, 404, 364, 364    381 each
Static IR drop                         0.16% (31.29 mW)      0.14% (35.64 mW)
Die                                    22,613 um2            22,613 um2
=====================================  ====================  ====================

Top, full pass and closure (``build1``)
---------------------------------------

The top ran on the slice's final views at 10 threads, from synthesis at
04:39 to its views at 05:29 UTC. Its ECO stage read -19.5 ps of setup on the
routed top, took a clock delay buffer out of the group of pipeline 1's
request registers (``clock_feed7677``, 20 ps after the slices), repaired
setup to +7.0 ps and hold with 91 delay cells, and routed every net again.
The final database then missed setup at SS by 20.6 ps on ten request inputs of
pipeline 1, and hold at FF by 9.7 ps on scan hops in ``u_port2``::

    u_port1.a_data[73]$_DFFE_PP_/D   1078.63  1099.27  -20.64 (VIOLATED)
      req1_data[73] (in)  v                            783.8
      hold5987/Y (HB4xp67_ASAP7_75t_R)        119.3     903.1
      hold4798/Y (HB4xp67_ASAP7_75t_R)        144.1    1047.2
      input548/Y (BUFx2_ASAP7_75t_R)           51.8    1099.0

Each of those inputs carried a second HB4xp67 from the ECO's hold repair,
with 83.7 ps of hold to spare at FF on the routed top. The ECO had timed the
group whose clock it had just made earlier on the wires of the old tree, and
saw -13.7 ps where the routed top has +43 ps. The cure is at that cause's
end: a stage after the ECO (``flow/scripts/top_trim.tcl``, 01fd09a and
ca4c9e8) extracts the routed ECO, takes out the delay cells on paths within
30 ps of a setup miss at SS while their endpoints keep 10 ps of hold at every
corner, and routes every net again from a full global route (an incremental
one stopped with GRT-0703). It took out 25 cells; setup at SS went from
-20.6 ps to +7.8 ps in the final stage.

Hold at FF was then left at -0.8 ps in sign-off's reading, on hops from
``u_port0``'s request registers to its next stage and on two scan hops in
``u_port2``. The hold stage's last rule swaps an LVT clock buffer above the
launching register to RVT only when the worst hold slack of the whole top
rises, so it turned down every swap while another endpoint held the worst.
The grade adds a pass that keeps a swap when its own endpoint gains at every
corner, the worst hold does not fall and setup at SS keeps 5 ps (ca4c9e8).
It swapped 18 clock buffers::

    Clock buffer clkbuf_leaf_22__3842_ to RVT for u_port0.slice_req_data[77]$_DFFE_PP_/D: 2.6 to 5.4 ps
    Clock buffer clkbuf_leaf_30__3833_ to RVT for u_port2.res_data[18]$_DFFE_PP_/SI: 1.4 to 4.1 ps
    Worst hold slack at fast: 3.2 ps
    Worst setup slack at slow: 13.5 ps

=====================================  ====================  ====================  ====================
Top, flow's own reading                ECO                   trim, final           hold by endpoint
=====================================  ====================  ====================  ====================
Setup, SS                              -20.6 ps              +7.8 ps               +13.5 ps
Hold, FF                               -9.7 ps               -9.3 ps               +3.2 ps
=====================================  ====================  ====================  ====================

The spine's chains hold 1,144, 1,144, 1,142 and 189 flops with their
pipeline registers, and the 40 registers stand in the region at the east
pins (``runs/lpm_top_1200_routed.png``).

Sign-off and own checks (``build1``)
------------------------------------

- Slice: SIGNOFF PASS, 29 checks (run with ``--record``, which wrote its
  rows); release run PASS, 30 checks, ``faults`` 2 of 2.
- Top (7 threads, with ``--record``): SIGNOFF FAIL, 29 checks passed, on
  ``clocks`` alone. Setup +10.2 ps at SS, hold +3.2 ps at FF, port-register
  spread 37.8 ps (limit 41.7), IR drop 1.48%, 146.5 mW at TT. The release run
  (6 threads, started before the pending rows) fails on ``clocks`` and on
  ``faults``, 13 of 14: ``slice_budgets_bad`` cannot be judged while the
  slice budget check fails without it. ::

      fail slew/func/TT: 98.012 ps (at most 60), u_node.u_acknowledge_sync.level_out$_SDFF_PN0_/CLK; 5 of 3655 pins over

  The five pins are the ring clock leaf ``clknet_1_1_1_ring_clk_regs`` at
  the spine's centre (x = 168 to 194 um), whose buffer stands at x = 281.9 um.
  The tree builder placed it among sinks that included chain 19's pipeline
  registers at the east pins, and the ECO's leaf split gave those a copy of
  the buffer but left the original where it stood. The row is in
  ``signoff/pending``; the fix (the remaining buffer moves to its registers,
  or chain 19's registers get a leaf of their own before the tree) has not
  run.
- Own checks, ``make speed-1200-checks``: 14 of 15. Flat timing met (setup
  +12.1 ps at SS, hold +3.2 ps at FF); clock report insertion 355.8 ps at SS
  and 239.9 ps at FF, skew 64.4 and 58.5 ps; hold buffers, SLVT, plain SDC and
  its faults, scan shift through every chain, idle power 5.25% at TT and
  7.51% at SS at 1.2 GHz (estimate), four-state, clock gating and its faults,
  and the floorplan and scan check of both levels with its faults all pass.
  The slice budget check fails::

      spine  hold        -9.5     95  u_slice2/res_valid
      slice  hold        16.8      0  u_slice0/res_data[9]

  The result hold split is release 1.1's (7 ps at FF). The slice holds its
  results 16.8 ps longer than that and the spine needs 9.5 ps more, so a
  split near 20 ps at FF leaves both sides positive; it sits in the slice's
  SDC, and changing it means a slice rebuild, which did not fit this pass.

Not run or not met
------------------

- ``make signoff`` from a clean checkout (its three phases ran step by step
  in the working tree).
- The top's clock slew at TT and the slice budget check, above.
- Placement of both levels has no ``optimize_mirroring``; two builds of the
  1.2 levels have not been compared.
- The result hold split and the slice's scan output budget (one budget for
  all four ports) were not derived again.

Write keep (``build2``)
-----------------------

Release 1.2 took release 1.1's ring node, so a ring reset cleared the node's
write request whether or not the core had finished the write, and a core
reset after it, or a ring reset while ``clk`` was stopped, lost a write whose
frame had returned accepted. The grade's sources now apply release 1.3's
ring node patch after their own (8313d84), and the write keep bench gained
three directed cases of such losses (8615ddc). On the grade's sources before
the mend the bench fails on seeds 1 to 3, all three directed cases; on the
patched sources it passes at 0.833 ns, and it fails again with the planted
fault ``write_keep_bad``. The slice does not change. The top was built again
from synthesis on the slice rebuilt at 12 threads, in run ``build2``.

The slice came out as ``build1``'s: SIGNOFF PASS, 30 checks, ``record`` 20
of 20 (setup +57.97 ps at SS, as recorded), release run PASS with ``faults``
3 of 3.

Clock leaves
~~~~~~~~~~~~

The tree builder again gave ``clknet_1_1_1_ring_clk_regs`` a buffer at
x = 282.5 um with the ring registers at the spine's centre and chain 19's
pipeline registers at the east pins among its sinks. The ECO now moves the
buffer that keeps part of a split leaf to the middle of that part (8313d84)::

    Clock leaf clknet_1_0_1_ring_clk_regs buffer moved 45.0 um to its registers
    Clock leaf clknet_1_0_1_ring_clk_regs split, 97.6 ps at TT over 10 registers
    Clock leaf clknet_1_1_1_ring_clk_regs buffer moved 90.0 um to its registers
    Clock leaf clknet_1_1_1_ring_clk_regs split, 103.8 ps at TT over 8 registers

A sign-off probe of that first final database (``--only slack,clocks``)
passed the clock slew at TT, so both pending rows of the slew were taken out,
and failed hold at FF::

    fail hold/func/FF: -0.019509 ns (at least 0), ring_in_first to u_node.out_first$_SDFF_PN0_/D; 2 of 8517 endpoints miss

The copy of ``clknet_1_0_1_ring_clk_regs`` stands among the ring registers
at the west pins, fed over 160 um of its parent net (82.8 ps of wire, 250 ps
of slew at its input at FF), and clocks ``u_node.out_first`` and
``out_valid`` 59 ps after the ring's reference register. The ECO times a
split leaf's nets with no wires, so its hold repair did not see the miss; the
extracted ECO read -30.8 ps.

Hold on the extracted ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

The trim stage, which loads the extracted ECO and routes every net again,
now repairs hold misses left there with the ECO's margin. The first try
(bcd7236) repaired both domains with 290 hold buffers and read +5.1 ps at FF
in its session, but the final database missed by 23.7 ps at FF on pipeline
1's request registers. That try also locked every cell that drives a clock
net through the legalization, on the guess that the clock gate of those
registers had moved. It had not: the trim database came out byte for byte as
without the lock. The gate stands 115 um south of its feed buffer, and the
feed net grew with each full route, once the hold buffers stood among the
request pins near the gate:

================================  =========  ==========  ========  ============
Stage                             Feed net   Gate delay  Worst     Worst hold
                                  at FF      at FF       hold, FF  after swaps
================================  =========  ==========  ========  ============
Route                             14.7 fF
ECO (extracted)                   20.5 fF    59.2 ps     -30.8 ps
Trim, both domains repaired       29.6 fF    72.3 ps     -23.7 ps  -12.1 ps
Trim, ring domain repaired        \-                     -7.3 ps   +3.3 ps
================================  =========  ==========  ========  ============

The stage now repairs only the ring domain (36206f6): 21 hold buffers, ring
hold +6.9 ps at FF in its session. The clk domain's last misses stay with the
hold stage, which swapped two clock gates to LVT and three clock buffers to
RVT::

    Clock buffer clkbuf_leaf_19__3841_ to RVT: worst hold -0.6 to 2.2 ps, setup at SS 11.1 ps
    Worst hold slack at fast: 3.3 ps
    Worst setup slack at slow: 11.2 ps

The lock was taken out again.

Sign-off and own checks (``build2``)
------------------------------------

- Top (10 threads, with ``--record``, which rewrote its rows): SIGNOFF PASS,
  30 checks. Setup +13.7 ps at SS, hold +3.3 ps at FF, clock slew 34.4 ps
  at TT, port-register spread 20.2 ps (limit 41.7), IR drop 1.48%,
  146.5 mW at TT. The two pending rows of the clock slew are gone.
- Release run of the top (12 threads): SIGNOFF FAIL on ``faults`` alone,
  14 of 15 caught (``write_keep_bad`` among them), ``record`` 21 of 21 against
  the new rows. ``slice_budgets_bad`` cannot be judged while the slice budget
  check fails without it::

      error slice_budgets_bad: the command fails without the fault: make[2]: *** [flow/checks.mk:75: slice-budgets] Error 1
- Own checks, ``make speed-1200-checks``: 15 of 16. Flat timing met (setup
  +13.4 ps at SS, hold +3.3 ps at FF), insertion 364.6 ps at SS and
  246.2 ps at FF, skew 73.0 and 62.3 ps, hold buffers 6.50% of the top's
  cell area, scan shift through every chain (spine chains 1,144, 1,144, 1,142
  and 191), idle power 5.23% at TT and 7.50% at SS at 1.2 GHz (estimate), the
  write keep bench, and the floorplan and scan checks pass. The slice budget
  check fails by small margins on the spine's side::

      spine  setup  -2.0  1  u_slice0/wr_valid       (func, SS)
      spine  hold   -1.4  2  u_slice2/wr_addr[5]     (func and shift, FF)

  The result ports, which missed by 9.5 ps at FF in ``build1``, now keep
  +9.6 ps on the spine's side and +16.1 ps on the slice's.

======================================  ====================  ====================
Top                                     ``build1``            ``build2``
======================================  ====================  ====================
Sign-off                                FAIL on ``clocks``    PASS, 30 checks
Release run                             clocks, faults 13/14  faults 14 of 15
Setup at SS, top and flat               +10.2, +12.1 ps       +13.7, +13.4 ps
Hold at FF, top and flat                +3.2, +3.2 ps         +3.3, +3.3 ps
Clock slew at TT                        98.0 ps               34.4 ps
Insertion, skew at SS (flat)            355.8 ps, 64.4 ps     364.6 ps, 73.0 ps
Hold buffers, top                       6.0%                  6.50%
Chain 19                                189                   191
Power at TT, IR drop                    146.5 mW, 1.48%       146.5 mW, 1.48%
Idle power, TT and SS (estimate)        5.25%, 7.51%          5.23%, 7.50%
Slice budgets, worst                    -9.5 ps, result hold  -2.0 ps, wr_valid setup
======================================  ====================  ====================

Not run or not met
~~~~~~~~~~~~~~~~~~

- ``make signoff-1.2`` from a clean checkout; ``build2`` ran its steps one by
  one in the working tree.
- The slice budget check, above. The spine's share on ``wr_valid`` and
  ``wr_addr`` is a post-route ECO of the top, not tried.
- Thin margins: hold +3.3 ps at FF, flat setup +13.4 ps at SS.
- A repeat build of the 1.2 top was not made.
