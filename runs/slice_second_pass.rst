Slice, second pass
==================

We built the slice again from synthesis with five threads (``make slice-views NUM_CORES=5``) to clear
the three misses of its first sign-off: clock slew at TT on one leaf net, one M5 short at the bucket
table's pins, and a hold miss at FF on a scan input. Placement came out bit for bit as in the first
pass (6,817 cells, 1,063.5 um2, setup +39.8 ps). A clean checkout of d191193, whose scripts
for these stages are the same, gave identical placed, clock tree and global route databases (same
MD5) under ``make signoff``, and was stopped during detailed routing.

Clock slew
----------

The clock report of the first pass named one leaf net of 45 um. The builder leaves the few flops
behind a small clock gate on one leaf net however far apart they lie, and its cluster diameter did
not change that: with ``-sink_clustering_max_diameter 30`` the tree came out identical. A leaf whose
flops see over 55 ps of slew at SS on the placement estimate is now split in two, with a copy of its
leaf buffer at the centre of the second half, fed from the same net::

   Leaf clknet_4_6__leaf__4714_ split: 60.9 ps, 32.2 x 35.9 um, 5 of 10 flops moved
   Leaf clknet_4_10__leaf__4713_ split: 55.1 ps, 42.9 x 19.5 um, 5 of 10 flops moved
   Leaf clknet_4_10__leaf__4712_ split: 72.1 ps, 52.4 x 45.6 um, 3 of 6 flops moved

A first version split every leaf wider than 30 um, 30 leaves where only three were slow, and the
slew criterion replaced it. With the three splits the balance step moved
three clock gates (none in the first pass), and the SRAM clock step then put the key banks at 272
to 276 ps against a flop mean of 216 ps (234 to 241 ps in the first pass). Paths between registers
and SRAMs keep over 200 ps of setup slack at the tree stage. We did not trace which net each key
bank buffer took.

Routing
-------

Global route had no overflow (123,594 um). The router took 67 minutes and again ended with one
marker at the bucket table's east pins, now a short between a net and the macro on M4::

   violation type: Short
       srcs: inst:u_bucket_select.u_bucket_table.u_macro net:net2660
       bbox = (170.7730, 105.2640) - (170.7920, 105.2880) on Layer M4

ECO
---

The ECO stage repairs hold under a 6 ps margin at SS, TT and FF on the extracted parasitics and
routes the nets under the router's markers again. Three tries:

1. Extraction in the ECO's own session (the first pass's script). The router found 113,326 markers
   at 30% of its first pass and 320,830 at its end. The same router, run on the routed database
   loaded untouched, found 26 at that point, so the extraction had dropped the router's patches
   from the database in memory. Extraction now runs in a session of its own.
2. 28 new or resized cells, 57 nets routed again. The first passes ended with 109 and 85 markers,
   and the third stopped on the same pin as in the first pass::

      [ERROR DRT-1231] Pin res_data\[51\]$_DFFE_PP_/D does not have access point

   The net on that pin was not touched. The router finds access points again for every pin, and a
   pin beside a new cell can lose the one that its old wire ends on.
3. The signal nets of every cell within 2 um of a new or moved cell are routed again as well (2,413
   nets), and a pin that the router still names loses its net's wires before another try. The
   first passes ended with 2,107 and 313 markers.

Timing at each corner before the ECO, from the extracted routed slice:

==========  =========  =========
Corner      Setup      Hold
==========  =========  =========
SS          +36.4 ps   +20.9 ps
TT                     +8.5 ps
FF                     -0.9 ps
==========  =========  =========

The third try ran for 52 minutes. Its first passes ended with 2,107 and 313 markers, and after 64
passes the one marker of the route was left, on the same net and at the same place. The ECO's hold
repair put in 37 hold buffers, and the final database has setup +39.5 ps and hold +5.2 ps at SS and FF.

Sign-off
--------

The first run on this database failed electrical on three hold buffers over the 320 ps slew limit
at SS (347 ps worst, ``hold2256/Y``), and record on the cell area (1,228.6 against 1,203.5 um2).
No repair follows the ECO's route, so a stage after the final database now swaps every driver over
300 ps at SS to its SLVT flavour, which keeps the footprint, the wires and the parasitics::

   Drivers over 300.0 ps swapped to SLVT: 5
     _9113_ NOR2x1_ASAP7_75t_R 310.3 ps
     hold2210 HB1xp67_ASAP7_75t_R 323.9 ps
     hold2216 HB1xp67_ASAP7_75t_R 341.3 ps
     hold2252 HB1xp67_ASAP7_75t_R 304.2 ps
     hold2256 HB1xp67_ASAP7_75t_R 347.0 ps

The second run, with ``--record``, gave::

   SIGNOFF OPEN lpm_slice (not signed off): 26 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ==================  ==================
Figure                     First pass          Second pass
=========================  ==================  ==================
Setup, SS                  +46.7 ps            +32.3 ps
Hold, worst corner         -3.6 ps at FF       +5.1 ps at FF
Hold at TT                 met                 +14.1 ps
Clock slew at TT           63.3 ps             56.5 ps
Clock skew (sign-off)      42.3 ps             56.9 ps
Router markers             1 (M5 short)        1 (M4, net to macro)
LVS                        1 short             clean
Cell area                  1,203.5 um2         1,228.6 um2
Wire                       106,508 um          107,408 um
Power, IR drop             31.08 mW, 0.15%     31.10 mW, 0.15%
=========================  ==================  ==================

Not done: the marker at the bucket table's ``wd_in[8]`` pin is not traced further than its place.
Both passes ended on the pins ``wd_in[7]`` and ``wd_in[8]`` at the macro's east edge, 20 um below
the core's north edge.
