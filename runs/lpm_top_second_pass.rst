Top, second pass
================

We built the top again from synthesis with eight threads on the routed slice's views, to clear the
misses of its first sign-off: hold of a few picoseconds at stage C, untapped n-wells inside the
slices, the slice LEF that differed from the routed slice's, and hold buffers at 10.46% of the cell
area.

Changes
-------

- Every stage of the top reruns on the digest of its inputs. A new LEF of the slice reruns the top
  from synthesis, and new timing views rerun it from the clock tree, so the tree is balanced to the
  views that sign-off reads.
- The top places the LVT tap cell, which is the one in the slice rows. Sign-off's well check counts
  as taps only the tap masters that the top's own database places, so with the RVT tap every
  n-well inside the slices (2,492 markers) looked untapped.
- Hold at the ECO and final stages is timed at SS, TT and FF, since the first sign-off's worst hold
  miss was at TT.
- The spine's scan chains take their input registers at the far end of each U, so a chain leaves
  the early-clocked input registers once.
- The ECO reroutes every net on a new, resized or moved cell and the signal nets of the cells
  within 2 um of one, after its first try stopped on a pin beside a new cell::

     [ERROR DRT-1231] Pin u_port3.a_data\[110\]$_DFFE_PP_/SE does not have access point

Slice views
-----------

The slice's ECO ran for over an hour. To keep the top on time, we built the top on views written
from the routed slice before its ECO, filled as the final stage fills it. Its LEF is identical to the
final slice's. The timing views differ by up to 32 ps on five request inputs (setup and hold), 11 ps
on ``rst_n`` hold and 10 ps on two write data inputs, and by less than 5 ps elsewhere. Sign-off
of the top reads the final slice's views. A ``make`` run rebuilds the top from its clock tree on
the final views, which we did not run.

Stages
------

=============  ===========  ===========  =========================================
Stage          Setup, SS    Hold, FF     Notes
=============  ===========  ===========  =========================================
Clock tree     -0.9 ps      +2.4 ps      1,291 hold buffers, 131.8 um2 (5.7%)
Global route   +5.1 ps      +5.1 ps      300,359 um, no overflow
Route          +0.3 ps      +0.2 ps      0 markers, 39 minutes
ECO            +0.3 ps      +0.2 ps      before it; hold +12.4 ps at TT; 16 hold buffers, 2,276 nets
                                         routed again, 0 markers
Final          +15.1 ps     +4.2 ps      hold +13.2 ps at TT; no flavour swap needed
=============  ===========  ===========  =========================================

Own checks on the routed views
------------------------------

Both levels' final netlists and SPEF, timed flat in sta (``make flat-timing`` and the checks after
it, with the top's netlist and SPEF taken from its final database):

==============  ===========  ===========
Run             Setup        Hold
==============  ===========  ===========
func, SS        +1.5 ps      +22.9 ps
func, FF        +225.5 ps    +4.2 ps
shift, SS       +524.1 ps    +22.9 ps
shift, FF       +763.3 ps    +4.2 ps
==============  ===========  ===========

The worst setup path runs from a slice register to the top's ``scan_out[1]`` pin, which carries
the 450 ps output budget of the functional ports. Flat hold now meets, since the top tree was
balanced to the routed slice's view.

The clock report fails on skew at SS::

   spine      flop    3426   279.4   307.6   361.5
   u_slice1   flop    1466   301.4   324.0   389.1
   u_slice1   sram      11   310.5   355.4   389.1
   At slow: insertion 389.1 ps (limit 590), skew 109.6 ps (limit 100)

The spine's earliest registers are its request input registers, which the tree clocks about 28 ps
ahead of the spine's mean to save hold buffers, and the latest sinks are the key bank SRAMs, which
the slice's second pass clocks about 65 ps after its flops' mean (see *Slice, second pass*). At FF
the skew is 79.4 ps. Hold buffers are 7.52% of the slice's cell area and 5.81% of the top's (10.46%
in the first pass), and SLVT is 12.31% of the slice's cells and none of the top's. The slice port
budgets still miss on the spine side of the scan ports in ``func`` (-380.4 ps at SS) and on
spine-side hold at the result ports (-31.2 ps at SS at ``u_slice2/res_valid``); in ``shift`` the
spine side of the scan ports now meets with its 40% share (+647.7 ps). The scan shift run and the
four-state run pass on the final netlists.

Idle standard-cell power at TT from the final netlists, without wire parasitics (an estimate),
is 4.50% of full load::

   window   from ns     to ns    seq mW   comb mW  clock mW  cells mW  macro mW
   full     17572.2   19552.2    15.567     6.493    12.380    34.440   124.178
   idle     19612.0   20612.0     0.389     0.678     0.482     1.549     5.672

Sign-off
--------

``signoff run`` on the top, with ``--record``, ended::

   SIGNOFF FAIL lpm_top (not signed off): 24 passed; failed: macros, lvs, slack, clocks; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Macros, LVS and slack failed only on pending rows from the first pass, under which nothing failed
any more::

   fail pending/lef/lpm_slice: nothing fails under the pending row lpm_top:macros:lef/lpm_slice: remove the row
   fail pending/hold/*: nothing fails under the pending row lpm_top:slack:hold/*: remove the row
   fail pending/wells: nothing fails under the pending row lpm_top:lvs:wells: remove the row
   fail pending/shorts: nothing fails under the pending row lpm_top:lvs:shorts: remove the row

Those rows are removed. The one new miss is port skew at SS::

   fail port_skew/func/SS/clk: 0.053697 ns (at most 0.05), u_port2.res_valid$_SDFF_PN0_/CLK at 0.3692, mean 0.3155; 6 of 1435 port registers over

=========================  ==================  ==================
Figure                     First pass          Second pass
=========================  ==================  ==================
Setup, SS                  +41.6 ps            +3.4 ps
Hold, worst corner         -3.9 ps at TT       +4.2 ps at FF
Clock slew at TT           met                 53.9 ps
Clock skew (sign-off)      not kept            83.3 ps
Port skew at SS            met                 53.7 ps (open)
LVS                        2,492 wells, 1      clean
                           short
DRC, router markers        0, 0                0, 0
Cell area                  2,370.4 um2         2,314.6 um2
Wire                       277,686 um          271,341 um
Power, IR drop             127.82 mW, 1.29%    127.77 mW, 1.29%
=========================  ==================  ==================

DRC took 27 of the run's 32 minutes. With the cleaned pending list, a run of the failing groups
alone (``--only macros,slack,lvs,clocks,levels``) ended::

   SIGNOFF PARTIAL lpm_top (not signed off): 3 passed; open: clocks, levels; not run: ...

A second full run with the cleaned list was not made.
