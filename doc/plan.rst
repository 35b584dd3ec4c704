Embayment-LPM plan
==================

Embayment-LPM resolves SRv6 locators for four packet pipelines. Each pipeline
owns one slice (``lpm_slice``), a hardened partition that holds a copy of all
the tables in eleven SRAM macros and resolves one lookup per cycle. The four
slices sit as mirrored pairs on either side of a vertical spine, which holds the
logic of the top level (``lpm_top``). The spine registers requests and
results at the pins and next to each slice, turns the software write ring into
one write port per slice, and gates each slice clock at the root of the tree.
The block is built in ASAP7 at 1.0 GHz, signed off at SS (0.63 V, 100 C) for
setup and at SS and FF for hold.

What is seen at the ports and in the tables is specified in *Embayment-LPM
interface*. Each figure below names the run record that it comes from. The SRAM macros have a typical timing
view only, so timing figures on paths through a macro are marked as
estimates. So are figures at the top that cross the slice boundary, because the
top is timed against an abstract of the placed slice.

============================  =================================================
Item                          Name
============================  =================================================
Levels                        ``lpm_slice``, ``lpm_top``
Slice instances               ``u_slice0`` to ``u_slice3``, one a pipeline
Clocks                        ``clk`` (core), ``ring_clk`` (write ring)
Resets                        ``rst_n``, ``ring_rst_n``, both active low
Modes                         ``func``, ``shift``
============================  =================================================

Lookup pipeline
---------------

A lookup selects a bucket from the algorithm slot and five destination bits,
compares the 64-bit locator with the eight start points of that bucket, reads
the precomputed best-matching locator of the interval found, decodes its
attributes and behavior, and picks an ECMP member with a CRC-32 flow hash. The
interval table follows the range search of Lim and Lee, "Survey and Proposal on
Binary Search Algorithms for Longest Prefix Match", section IV-A, in which the
nested prefix ranges are cut into disjoint intervals and the best match of each
interval is computed ahead of time. Here the eight start points are compared in
parallel, so no binary search is needed.

Register plan
~~~~~~~~~~~~~

The slice counts its edges from the input register (e1) to the result register
(e11). A request sampled at e1 gives ``res_valid`` after e11, ten cycles later.
Each SRAM read is followed by at most one step of logic before a register or
another SRAM. The budget column refers to the path kinds in the next section.

.. list-table::
   :header-rows: 1
   :widths: 6 32 32 14 16

   * - Edge
     - Captured at this edge
     - Path into it
     - Budget
     - Table write
   * - e1
     - Request (288 bits), valid pipeline
     - Slice pin from spine stage B
     - Port
     - Holding register
   * - e2
     - Bucket table address, hash partial parities (12 bits)
     - Offset select of five destination bits, algorithm slot
     - Reg to SRAM
     - Bucket, configuration
   * - e3
     - Bucket entry (valid, pointer), hash slot bits
     - Bucket read
     - SRAM to reg
     -
   * - e4
     - Key bank address, copy of the pointer for the interval table
     - Pointer through the write address select
     - Reg to SRAM
     - Key banks
   * - e5
     - Compare result (one bit a key), interval table address
     - Key read and eight 64-bit compares
     - SRAM to reg
     - Interval
   * - e6
     - Attribute address, status, locator index
     - Interval read and field select under the highest match
     - SRAM to SRAM
     - Attribute
   * - e7
     - Attribute entry, decoded (23-bit window, one-hot prefix and length, base)
     - Attribute read and window select by 16-bit group
     - SRAM to reg
     -
   * - e8
     - Behavior address
     - Fine select, function length, 8-bit parallel-prefix add
     - Reg to SRAM
     - Behavior
   * - e9
     - Behavior entry, member address
     - Behavior read, ECMP group straight into the member table
     - SRAM to reg, SRAM to SRAM
     - Member
   * - e10
     - Member slot
     - Member read and slot select by hash bits 2:0
     - SRAM to reg
     - ``wr_done``
   * - e11
     - Result
     - Status masks the fields of a miss
     - Reg to reg
     -

Each hash bit is computed as four partial parities between e1 and e2 and
combined between e2 and e3, so the hash stays off the table chain. Only bits
2:0 are built because only the member slot uses them.

A table write is taken in a request-free cycle and steps a token down the
pipeline in that free slot. The token writes each memory at the edge where
lookups read it (last column), so a lookup ahead of the write sees the old row
and a lookup behind it sees the new one. ``wr_done`` pulses after e10 of the
slot, whatever the select code.

At the top, stage A samples the request at the pins and stage B relaunches it
next to the slice. Stage C captures the result next to the slice and stage D
drives the pins. Request to result is therefore 2 + 11 + 2 = 15 cycles at the
block's pins, and the block resolves four lookups a cycle.

Timing budget
~~~~~~~~~~~~~

The cycle leaves 1000 - 30 = 970 ps after setup uncertainty. Late cell and net
delays carry the 5% OCV derate and the macros carry the 10% derate of a
typical-only view, so an SRAM read costs 218 x 1.10 = 240 ps. SRAM inputs need
50 ps of setup. A scan flop (SDFHx1, LVT, SS) takes about 70 ps from clock to
output and 25 ps of setup, read from its Liberty tables at a 20 ps clock slew
and a light load. The budget left for logic and wire on each kind of path is:

==============  ===========================  ============
Path            Arithmetic                   Logic budget
==============  ===========================  ============
Reg to reg      (970 - 25) / 1.05 - 70       830 ps
Reg to SRAM     (970 - 50) / 1.05 - 70       806 ps
SRAM to reg     (970 - 25 - 240) / 1.05      671 ps
SRAM to SRAM    (970 - 50 - 240) / 1.05      648 ps
==============  ===========================  ============

These figures rest on the typical-only SRAM model and are estimates. They
assume ideal clocks. Once the tree is built, a path whose launch and capture
clocks part at the root loses 10% of the unshared clock delay to OCV, about
32 ps for a 315 ps branch, and the skew between the two leaves on top of that.

The two SRAM-to-SRAM hops (e6 and e9) carry only a select and the write address
multiplexer. The longest logic is the behavior address into e8 (ten cells) and
the bucket address into e2 (thirteen cells). In the placed slice both keep
269.5 ps of slack, the compare stage keeps more than 278 ps, and the worst path
overall (+72.5 ps) starts at ``rst_n``, which arrives after the spine's 400 ps
share and reaches the SRAM enables and addresses through the write control
(run record *Slice placement at KEYS = 8*, estimate). SRAM inputs also need
50 ps of hold. With ideal clocks the write
data inputs miss hold at FF by 11.8 ps, which the hold repair after the tree
must fix.

Sizing
------

Keys per bucket (``KEYS``) was to be chosen between 6 and 10 from trial
synthesis. We synthesized the slice at each value (run record *Keys per
bucket, trial synthesis*, corner SS, no scan):

====  =====  =====  =====  ========
KEYS  Banks  SRAMs  Cells  Area um2
====  =====  =====  =====  ========
6     3      10     5,512  810
7     4      11     5,714  834
8     4      11     5,892  858
9     5      12     6,094  884
10    5      12     6,276  906
====  =====  =====  =====  ========

KEYS stays 8, as the interface fixes it:

- KEYS 9 and 10 need a fifth key bank, which gives twelve SRAMs a slice and 48
  a block against the eleven and 44 that the block is planned with.
- The fifth 256x128 macro widens the band by one macro column (16.74 um) and
  one channel (about 11.6 um), to about 201 um. At 53% the slice core is then
  about 120 um tall, which puts the slice at 1.68:1, beyond what the slice
  floorplan script accepts, and the die at about 457 x 261 um, or 1.75:1, past
  the 1.5:1 limit (estimate from the floorplan arithmetic below).
- Of the values with eleven SRAMs, 8 is the nearest to the planned cell count.

The slice was planned at about 22,000 cells. It synthesizes to 5,892 cells
(858 um2) and places at 6,633 cells (1,028 um2) before the clock tree (run
record *Slice placement at KEYS = 8*). We correct the planned size to that
figure. The macros (10,182 um2 a slice) are ten times the cell area, so they and
not the cells set the outline. The spine synthesizes to 7,423 cells with scan
and places at 12,065, of which 4,649 are buffers (run record *Top placement on
the placed slice abstract*). The block then holds about 38,600 placed cells
before the clock tree and hold repair, with 44 SRAM macros.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice is built from a band of macros along its south core edge, flush with
it, so that the band lies on the die edge once the north pair is mirrored.
From the west:

============================  ===========  ==========
Column                        Orientation  Width (um)
============================  ===========  ==========
Key bank 1                    MY           16.74
Key channel                   (cells)      11.772
Key bank 2                    R0           16.74
Key bank 3                    MY           16.74
Key channel                   (cells)      11.772
Key bank 4                    R0           16.74
Interval table                MY           16.74
Interval and member channel   (cells)      12.474
Member table                  R0           16.74
Attribute halves, stacked     MY           8.37
Attribute and behavior        (cells)      7.074
Behavior halves, stacked      R0           8.37
Bucket table, north edge      MY           8.37
Strip at the pins             (cells)      4.104
============================  ===========  ==========

The bucket table is the one macro that does not stand on the south edge. It
stands against the north core edge, so the request and result pins in the
south half of the east edge face 12.5 um of open rows instead of a 4.1 um
strip. With the table next to those pins, the first global route of the slice
left 1,801 overflows in that corner (run record *Slice routing*).

Its pins lie on its east edge, 0.528 um apart, beside an M6 supply strap. In the
second pass the router reached ``wd_in[8]`` from a VIA45 between two pins on
the first M5 track outside the edge, whose M4 landing reaches 19 nm into the
macro's obstruction, and its passes never cleared that short. A scripted stage
after the ECO reads the router's report and, for a short of this kind, replaces
the net's detour between the pin and its nearest M5 wire by one M4 wire on the
pin's own line, once it has checked that no other net's M4 or M5 metal lies
within spacing of the new wires.

The macros' pins are on M4 along one long edge, so each channel is faced by the
pins of one macro from each side and holds the logic of that pair. The 256x128
macros are 84 um tall and cannot be stacked in the slice. The floorplan script
sizes each channel as the larger of two needs:

- Routing. Each net into its macros gets one vertical track on M3 or M5
  (0.042 um on average), and half of the tracks are left to other nets. The
  140 nets into a pair of key banks thus need 140 x 0.042 / 0.5 = 11.76 um.
- Cells. The cells on those nets and five hold buffers a net are spread at half
  density over the band height. This sets the 4.1 um strip at the pins.

The band is 172.75 um wide and sets the core width. The height follows from
53% utilization, counted as cells, taps and macros over the core area::

    (964 + 10,182 + 145) um2 / 0.53 / 172.75 um = 123.3 um, or 123.39 um in rows

The core is thus 172.75 x 123.39 um (1.40:1) and the script measured 52.82%
with the taps placed. A 2.16 um margin, a multiple of both the row height and
the M4 pitch, keeps the macros' pins on tracks and makes the die
177.07 x 127.71 um. Rows stop 1.08 um short of each macro. Cells fill only
about 12% of the core above the band and gather in the channels (run record
*Slice placement at KEYS = 8*).

Die
~~~

The die is two slices high with a channel between them, and two slices plus
the spine wide. The core stands four rows (1.08 um) inside the die, because the
outer rails on the die edge lost their vias (run record *Top floorplan, first
runs on a stand-in slice*).

- The spine width is set by its pins. Each of the north and south edges carries
  the request and result pins of two pipelines, 2 x (1 + 288 + 1 + 64) = 708
  pins. At two tracks a pin on M5 (0.048 um pitch) and M7 (0.064 um pitch) an
  edge takes 1 / 0.096 + 1 / 0.128 = 18.2 pins a micron, so one pipeline needs
  354 / 18.2 = 19.4 um. With 1 um for the clock pin and a 2 um halo beside each
  slice the spine is 2 x 19.4 + 1 + 4 = 43.85 um.
- The channel between the two slices of a side is the widest whole number of
  rows within 10 um, 37 x 0.27 = 9.99 um. Snapping the slices' pins to tracks
  moves the north pair, so the script steps it down one M6 pitch until the
  channel is within 10 um. It came out at 9.956 um.
- Width is 2 x 177.07 + 43.85 + 2 x 1.08 = 400.14 um and height is
  2 x 127.71 + 9.99 + 2 x 1.08 = 267.57 um, an aspect ratio of 1.495.

These are the figures of run record *Top placement on the placed slice
abstract*. Cells, taps and slices fill 87% of the core. Note that the die is
only 1.2 um short of 1.5:1 in width. Any growth of the band (a wider channel
from more nets) makes the slice wider and, at a fixed 53%, shorter, so it must
be met by a lower utilization rather than left to the script.

=============  ===========  ===========  ===================
Instance       Corner       Orientation  Origin (um)
=============  ===========  ===========  ===================
``u_slice0``   south-west   R0           1.080, 1.088
``u_slice1``   south-east   MY           221.994, 1.088
``u_slice2``   north-west   MX           1.080, 138.754
``u_slice3``   north-east   R180         221.994, 138.754
=============  ===========  ===========  ===================

The east pair is the west pair mirrored about the vertical centre line, and
the floorplan script checks the mirror on the placed boxes. The origins are
those of the placed database of the same run, after snapping and the
step-down.

.. figure:: ../runs/lpm_top_place.png
   :width: 70%

   Placed top with the four slice abstracts (run record *Top placement on the
   placed slice abstract*).

Pins
~~~~

=====  ================================================  ======  ==========================
Edge   Ports                                             Layers  Place
=====  ================================================  ======  ==========================
South  ``req0_*``, ``res0_*``, ``req1_*``, ``res1_*``    M5, M7  19.9 um each side of centre
South  ``clk``                                           M7      Centre
North  ``req2_*``, ``res2_*``, ``req3_*``, ``res3_*``    M5, M7  19.9 um each side of centre
West   ``ring_*`` (70 pins)                              M4, M6  Middle of the west channel
East   ``rst_n``, ``test_mode``, ``scan_*`` (43 pins)    M4, M6  Middle of the east channel
=====  ================================================  ======  ==========================

Pipeline 0 takes the west half of the south group and pipeline 1 the east
half in mirrored order, and pipelines 2 and 3 do the same on the north edge. The
groups lie well inside the middle half of each edge. The ring, reset and test
wires reach the spine through the channels.

The slice pins are all on M6 on the edge that faces the spine, on alternate
tracks (0.128 um apart). The 354 request and result pins start at the end
nearest the slice's die edge and take 45.3 um. ``clk`` sits at the middle of the edge, so
the four slice clock pins are symmetric about the die centre. The 153 write,
reset, test and scan pins follow beyond it.

Layers
~~~~~~

=======  ==========================================  ==============================================
Layer    Slice                                       Top
=======  ==========================================  ==============================================
M1, M2   Cells, supply rails                         Spine cells, supply rails
M3, M4   Signals (macro pins on M4)                  Signals, ring and test pins on M4
M5       Signals, supply straps                      Signals, request and result pins, straps
M6       Signals, pins and supply pins               Signals, ring and test pins, straps
M7       Not used                                    Signals (vertical), request, result and
                                                     clock pins, straps
M8, M9   Not used                                    Supply, supply pins on M9
=======  ==========================================  ==============================================

Signals route on M2 to M6 in the slice and M2 to M7 at the top. Clocks route
on M4 and above. M7 is vertical in the kit, so top wires cross the slices in
that direction only.

Clocking
--------

``clk`` enters at the centre of the south edge and runs as a trunk to the die
centre, 134 um away. Four tap gates (ICGx2, RVT) are placed around the centre,
one towards each slice, and each drives one branch to its slice's clock pin,
about 90 um away. The four branches are equal in length by the symmetry of the
pins. Inside the slice the tree reaches no farther than 177 + 64 = 241 um from
the pin. The spine registers hang from a separate tree off the same root, and
that tree is balanced to the slice insertion rather than kept short, so that
stage B and stage C see the same clock as the slice registers they talk to.

================================  ==========  ==============================
Figure                            Target      Plan estimate
================================  ==========  ==============================
Insertion, ``clk`` pin to a leaf  590 ps      about 450 ps
Skew across slices and spine      100 ps      balanced by construction
Trunk, pin to tap gates           none        about 135 ps
================================  ==========  ==============================

The routed block measures 384.6 ps of insertion and 88.5 ps of skew at SS on
flat timing (run record *Fourth pass*). Most of that skew is the slice's own: its
tree reaches its flops and SRAM clock pins between 157 and 253 ps in its timing
view.

Each tap gate is enabled from a 4-bit counter of its pipeline. A request taken
at stage A on edge k loads 13, and the gate passes edges k + 1 to k + 13. The
slice needs eleven edges from k + 2, where the request enters it, and one more
at k + 13, where its ``res_valid`` clears. Edge k + 1 is margin.
A pending write for the slice loads the counter in the same way. The counter is
held at 13 and the gate is forced open while the core or the slice reset is
asserted, so that the slice flops see reset edges and the slice drains after
release.

The spine tree is balanced group by group: the registers behind one clock gate,
and the ungated ones, form a group, and each group gets whole BUFx2 delays at its
entry until its mean arrival reaches the later of the slices' mean and the latest
group. Every group has the same target. Until the third pass the request input
registers were set 25 ps ahead, to meet their hold against the pins' zero
minimum delay with fewer buffers, and they then set the flat skew (see
*Targets*). A clock leaf whose slew at TT passes 50 ps after routing is split
by a copy of its buffer, fed from the same net and placed among the registers
that it takes over, so the leaf keeps its number of stages; the second pass put
a new stage below the leaf instead, which left 18 registers 40 ps after their
group. The leaves are long wires, whose slew changes little between corners,
and sign-off holds clock pins to 60 ps at TT, so the limit is read at TT (the
third pass split at 75 ps at SS, and one leaf kept 68.2 ps at TT).

After routing, the ECO brings the slices' mean flop arrival to the spine's with
whole BUFx2 in every branch. It counts each register midway between its early
and late arrival at SS, as flat timing and the slice port budgets do, and a
slice by its clk pin plus the mean that the slice's views stage writes for the
pin's slew (183.7 ps at 20 ps of slew, SS). The middle of the view's insertion
range (188.7 ps) and the latest arrivals, which the ECO read until the fifth
pass, put a buffer in each branch that left the slices 16 to 22 ps late.

The counters are clocked from the balanced spine tree like the other spine
registers, and the gates sit on the early clock at the root. The enable path
therefore launches on a clock about 315 ps later than the one that captures it
(estimate)::

    launch 450 x 1.05 + (70 + 50) x 1.05 = 599 ps,
    required 135 x 0.95 + 1000 - 30 - 60 (gate setup) = 1038 ps,
    slack about 440 ps.

The latch in the gate opens only while the root clock is low, when the gated
clock is low anyway, so the late enable cannot clip a pulse. Hold on this path
has over 300 ps of margin for the same reason that setup loses it.
Inside the slice, synthesis adds 19 clock gates for the register groups that
have an enable (run record *Keys per bucket, trial synthesis*), with their test
enable on ``scan_en``.

``ring_clk`` feeds only the ring node, its reset synchronizer and its side of
the write crossing (187 scan flops), with its pins on the west edge. It has no
tap gate.

Resets and modes
----------------

=========  ========  ============  ===========  =============
Mode       ``clk``   ``ring_clk``  ``scan_en``  ``test_mode``
=========  ========  ============  ===========  =============
``func``   1.0 ns    4.0 ns        0            0
``shift``  10.0 ns   10.0 ns       1            1
=========  ========  ============  ===========  =============

Both clocks carry 30 ps of setup and 10 ps of hold uncertainty in both modes.
``ring_clk`` is asynchronous to ``clk``.

``scan_en`` and ``test_mode`` fan out to every scan flop and clock gate, and
their buffer trees take over one cycle (the slice's ``scan_en`` tree is 30
buffers and about 1.25 ns at SS). The interface therefore gives them ten
``clk`` cycles to settle after a change, with no request sampled and no ring
frame arriving in that time. The flow times their paths as ten-cycle
multicycles on that rule, and the testbench asserts it on every change of
either pin (its test control settling check). Sign-off holds both by case
analysis in each mode and never reads the multicycle. In ``func`` the tap gates follow their
counters, and in ``shift`` they pass the clock through their test enable.

Each reset pin drives a synchronizer in its domain:

- Two flops with asynchronous reset and set (DFFASRHQNx1). The pin clears the
  first and sets the second, so the chain needs no inverter.
- A multiplexer that takes the pin instead in ``test_mode``.
- Two plain flops, so that assertion reaches the logic on a clock edge as well
  as release.

The domain is in reset from the third rising edge of its clock after the pin
falls until the fourth edge after it rises, and the first request or ring word
taken is the one sampled at the fifth edge. The spine registers the core reset
once more for each slice, next to it, so a slice enters and leaves reset one
edge after the spine. The edge counts are part of the interface.

The write handshake crosses with two-flop synchronizers. The request
synchronizer in the core has no reset, because cleared in a core reset it would
read low for two cycles after release and let core-busy fall under a write that
is about to be issued again. The acknowledge and core-busy synchronizers in the
ring domain reset to idle and busy, so after a ring reset the node reads busy
until the core has reported idle across the crossing.

The timing exceptions are few, and each has its reason in the SDC:

- The raw reset pins get a 1 ns bound into their synchronizers and no hold
  check.
- The staging register and the three handshake levels get a 1 ns bound into
  the other domain and no hold check. The staging register is held still while
  the core may read it.

Scan
----

All registers except the synchronizer flops with asynchronous reset are
swapped for SDFH scan flops at the floorplan and stitched after global
placement.
Chains keep to one clock domain, so none needs a lockup latch. A handshake
synchronizer's second stage follows its first stage in the same chain, so the
first stage feeds nothing else.

=========  ===============  ============  ============================
Chains     Level            Clock         Flops a chain
=========  ===============  ============  ============================
0 to 15    Slices, S = 4    ``clk``       363 to 364 (1,455 a slice)
16 to 18   Spine            ``clk``       1,142, 1,142, 1,140
19         Spine            ``ring_clk``  187
=========  ===============  ============  ============================

The slice figures are those of run record *Slice placement at KEYS = 8* and
the spine figures those of *Top placement on the placed slice abstract*.

Slice N drives chains 4N to 4N + 3, so C = 20 at the top. The longest chain
loads in 1,142 x 10 ns = 11.4 us at the 100 MHz shift clock. SDFH has only an
inverted output, so the data inverts at each stage. Slice chains are ordered
along 10 um stripes in a serpentine. Spine chains leave their pins on the east channel, run
out through the west half of their band and return through the east half, so
both ends stay near the pins. ``test_mode`` blocks SRAM writes and requests
at stage A, so scan test leaves the tables as they were. The configuration
register is a scan flop, so scan test overwrites it.

Power grid and IR drop
----------------------

=======  ==========================================  ============================
Layer    Slice                                       Top
=======  ==========================================  ============================
M1, M2   0.018 um rails, 0.54 um pitch               Same, in the spine
M5       0.12 um, 5.4 um pitch (2.7 over macros)     0.12 um, 5.4 um pitch
M6       0.288 um, 5.4 um pitch, supply pins         0.288 um, 5.4 um pitch
M7       Not used                                    0.544 um, 10.8 um pitch
M8, M9   Not used                                    1.6 um, 10.8 um pitch
=======  ==========================================  ============================

The pitch is that of one net. The macros' supply pins are M4 bars, and the M5
straps over them take the supply down. The top reaches each slice's M6 supply
pins from its M7 straps.

The IR limit of 3% a rail is split between the levels because their drops add.
The slice takes 0.5% and the top 2.5%. The slice is fed over its whole area
from its M6 pins, so the drop inside it is small, while the top carries all of
the block's current from the bumps. For IR analysis each 256x128 macro draws 3 mW
and each 256x32 draws 1 mW. A slice band then draws 6 x 3 + 5 x 1 = 23 mW over
172.75 x 84 um, about 1.6 W/mm2, and the block's macros draw 92 mW.

The bumps are assumed at a 50 um pitch for each rail, with the VSS array offset
by half a pitch from the VDD array, which gives 40 VDD and 35 VSS bumps on this
die. At a 10.8 um strap pitch each 16 um pad lies over at least one M9 strap of
its net. Sign-off sees each bump as source points every 2 um along each of
those straps under the pad, and not as one point, which would overstate the
drop next to the bump. ``make top-bumps`` writes the points from the floorplan
database, and the top sign-off configuration holds them.

Port budgets
------------

The block's port budgets are fixed by its limits, counted from the mean clock
arrival at the block's registers:

=============================  ========  ==========  ==========
Ports                          Mode      Input       Output
=============================  ========  ==========  ==========
``reqN_*``, ``resN_*``         func      400 ps      450 ps
``ring_in_*``, ``ring_out_*``  func      1.8 ns      1.8 ns
Scan ports (held by scan_en)   func      400 ps      450 ps
All ports                      shift     3.0 ns      3.0 ns
=============================  ========  ==========  ==========

The pin to stage A path keeps 970 - 400 = 570 ps and stage D to the pin keeps
520 ps. Inside the block the spine launches and captures next to each slice, so
the slice budget only has to cover one short hop. The slice sign-off
configuration gives the spine 40% of the cycle on each side in ``func``
(400 ps in and out, leaving the slice 570 ps) and 30% of the 10 ns cycle in
``shift``, with a BUFx2 driver and a 10 fF load. Two port groups differ, and
their budgets are derived below from the flat timing of the routed block
(run record *Fourth pass*), counted from the mean clock arrival at the slice's
own flops.

Slice scan ports
~~~~~~~~~~~~~~~~

The slice scan ports have no spine register. They run through the spine
straight to the top's scan pins, which keep 400 ps (in) and 450 ps (out) of the
cycle outside the top in ``func`` and 3.0 ns in ``shift``, so a slice scan
budget is the top pin's share plus the spine's wires. In ``shift`` the spine
takes 4.0 ns. In ``func`` the whole path has little slack at SS, so we measured
for each port group the window between the latest time the slice gives and the
latest time the spine accepts at the slice pin, and put the boundary near its
middle:

===============  ======================  =============  =============
Ports            Window at SS (ps)       Boundary (ps)  Budget
===============  ======================  =============  =============
``scan_in``      734.1 to 773.8          750            input 750 ps
``scan_out[0]``  188.8 to 243.3          220            output 750 ps
``scan_out[1]``  200.2 to 230.6          220            output 750 ps
``scan_out[2]``  219.7 to 243.7          230            output 740 ps
``scan_out[3]``  167.2 to 207.5          190            output 780 ps
===============  ======================  =============  =============

An output boundary lies at 970 ps less the budget. At FF every window is
more than 240 ps wide. The last flop of chain 2 lies farther from its pin than
the others, and ``scan_out[3]`` has the longest wires at the top, so the four
outputs do not share one budget: at SS no single value fits all four windows.

Result hold split
~~~~~~~~~~~~~~~~~

Stage C samples the result ports next to each slice. Its registers are clocked
after the slices' mean, so with a minimum output delay of 0 the spine had no
hold share of its own and missed by up to 27.0 ps at SS on 259 ports. The
slice now guarantees that a result port keeps its value until a split H after
its mean clock (minimum output delay -H in the slice SDC), and the spine may
rely on that much. The hold boundary lies at H plus the 10 ps hold
uncertainty. Measured flat, the slice's results change no earlier than, and
stage C needs them held until:

======  ===============  ==============  =====  ==============
Corner  Slice (ps)       Spine (ps)      H      Margins (ps)
======  ===============  ==============  =====  ==============
SS      58.0             37.0            37     11.0 and 10.0
FF      25.4             8.8             7      8.4 and 8.2
======  ===============  ==============  =====  ==============

No single split fits both corners, so H is set per corner in the SDC, and TT
takes 20 ps, between the two. A session that times several corners at once
(the slice flow's) takes the smallest, 7 ps. The slice alone drives the
budget's 10 fF load and so reads later outputs than in the block: its own
output hold slack is 55.2 ps at SS, 40.4 ps at TT and 34.7 ps at FF against
these splits (sign-off timing of the fourth-pass slice with these constraints).

Targets
-------

The figures below come from the fifth pass (run record *Fifth pass*): the
slice of commit c77d98f and the top with the hold stage of commit c17f642. The
sixth pass (run record *Sixth pass*) reran the top from its ECO and closed its
hold and the slice budgets. Release 1.0 (commit 516d89f, run record *Release 1.0*), built from a
clean checkout, gave the sixth pass's figures, and they are in the README's table. Timing through
the SRAMs rests on their typical-only models and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 16 26 36

   * - Target
     - Limit
     - Measured by
     - Latest figure
   * - Setup, both modes
     - 1.0 ns, 30 ps uncertainty
     - Sign-off timing, each level, flat timing script
     - Slice +23.2 ps, top +19.0 ps, flat +19.5 ps at SS
   * - Hold at SS and FF
     - 10 ps uncertainty
     - Sign-off timing, flat timing script
     - Slice +6.1 ps at FF, top -0.06 ps at FF (open), flat +3.6 ps at FF
   * - Insertion delay
     - 590 ps, pin to any flop or SRAM clock pin
     - Own script on flat timing
     - 369.7 ps at SS, 245.2 ps at FF
   * - Skew
     - 100 ps across slices and spine
     - Own script on flat timing, tap by tap
     - 68.0 ps at SS, 59.2 ps at FF
   * - Hold buffers
     - Under 10% of cell area
     - Own script, each level
     - Slice 5.88%, top 5.43%
   * - Idle standard-cell power
     - 15% of full load
     - Own script from the workload run
     - 5.28% at TT and 7.86% at SS, routed netlists with parasitics
       (estimate)
   * - SLVT
     - 35% of cells
     - Own script, each level
     - Slice 12.75%, top 0%
   * - IR drop
     - 0.5% slice, 2.5% top
     - Sign-off ``ir``
     - Slice 0.16% (31.1 mW), top 1.29% (127.7 mW), with the specification's
       macro powers
   * - Utilization
     - 53%
     - Floorplan check in CI
     - 52.86% at the floorplan, 54.1% routed
   * - Outline
     - 1:1 to 1.5:1, channel 10 um
     - Top floorplan script
     - 1.495, channel 9.956 um
   * - Throughput, latency
     - 4 lookups a cycle, 15 cycles
     - Figure ``lookups_per_cycle`` of the testbench workload run
     - 4.0, latency checked on every result (run record *Testbench, coverage
       and mutants*)

The slice is signed off (SIGNOFF PASS). The top's sign-off reads SIGNOFF OPEN, 28 checks passed, with
one hold miss of 0.06 ps at FF open, and the spine side of the slice port
budgets misses after the rebuild. Both stand in the pending list.

RTL freeze
----------

The RTL is frozen at commit c9fca1b. The first full pass of both levels to GDS
called for no RTL change, and every miss it left is physical or a budget. A
later RTL change needs a reason from a report, a review or a failing test.

Change after release 1.0: hash select
-------------------------------------

Release 1.1 lets software choose the hash bits of the member slot (S, bits
8:7 of the configuration register), so that neighbouring routers of one network
do not all send a flow to the same member. It is made as a functional ECO on
the released layout of both levels, named ``hash_select``. Release 1.0's RTL,
scripts and databases stay as they are and keep building.

RTL
~~~

- The configuration register gains ``hash_select`` (2 flops), written with the
  offset by the same configuration write, without reset.
- Stage 1 reads S in the cycle in which it reads O and carries it to e2 in
  ``select_stage2`` (2 flops). A configuration write therefore takes effect at
  its point for both fields together.
- The flow hash builds the nine bits ``H[10:8]``, ``H[18:16]`` and ``H[26:24]``
  as the release builds ``H[2:0]``: four partial parities a bit over the same
  message quarters, registered at e2 in ``partial_high`` (36 flops), and
  combined with the seed residue between e2 and e3. S picks one of the four
  groups in front of the slot register, whose name and enable stay.
- The 28 request bits that reach no bit of ``H[2:0]`` had no input flop in the
  release. Each reaches one of the new bits, so they get their flops in
  ``s1_request`` (28 flops) on the request clock gate.

The RTL, model, vectors and testbench change only as patches on a copy, which
``make hash-select-sources`` builds.

Layout ECO of the slice
~~~~~~~~~~~~~~~~~~~~~~~

The ECO starts from the release's routed slice before fill, since the final
database has no free site. The changed RTL is synthesized with the release's
script. ``hash_select_patch.py`` compares every register, output and macro
input of the start netlist with the new synthesis over random start states.
New registers, and registers whose next state differs (the three slot
registers), get the new synthesis's fan-in cone gate for gate, down to nets
whose values the start netlist already carries, so the patch reuses the
release's parity trees where they match and the old slot logic becomes group 0
of the new selection. The 12 parity registers whose next state is unchanged but
whose new cone shares XOR gates with a new bit's cone take the new synthesis's
gates too: on the release's XOR trees the sign-off's equivalence proof left five
of them undecided. The patch holds 68 flops and 865 gates (933 cells), against
the plan's 1,000 to 1,500 cells.

A release net that the patch reuses feeds its new loads through a tap buffer
placed beside its driver, so the release's paths see one small load more
instead of wires to the new cells. A net driven by an inverter is tapped instead
by an inverter on that inverter's input, beside it, so that the net itself
keeps the release's pins and wires (11 of the 268 taps; among them the bucket
table's write data nets, whose rerouting left a short at the table's pins). The request bits that only new flops read
get input buffers of the release's master. New cells start at the mean of the
pins they connect to. The release placed the flow hash in the strip at the
request pins, whose rows are up to 86% full south of the bucket table, while
the rows north of the macro band stand empty. So only what must stay near the
strip stays there: each tap buffer beside its driver, each input buffer at its
pins, each new flop beside the flop that it follows in its chain. The new gates
are placed by the global placer in a region over the rows north of the macro
band, west of the bucket table, with every other cell fixed, and all new cells
are then legalized into free sites with every release cell locked; slew,
capacitance and fanout are repaired on placement estimates, and a release cell
that the repair resized gets its master back. A new flop is the SDFH twin of its mapped flop, takes the
clock net and scan enable of the nearest flop on its clock gate in the new
synthesis, and follows that flop in its scan chain, so the chains keep their
number and their ports and each shift path stays in one branch of the tree.
Every net of a new or rewired pin is routed again incrementally, the rest keep
their wires. The end of the incremental global route takes up the wires of
every net on a cell whose master was swapped, even when it was swapped back;
each ECO stage saves the wires that it keeps and puts back those that the
global router took up. Design repair before the route works only on the nets
that the ECO made or changed. Nets that the buffers create are named apart from
their buffers, so that the extraction's SPEF carries them.

After extraction, a clock leaf with a register or macro clock pin over 56 ps
at TT gets a copy of its driver on the driver's input net, which takes the
loads farther from the driver than half the farthest one and stands at their
centre: the new wires beside the release's clock wires in the strip add
coupling (one leaf, ``clknet_1_1__leaf_clk_regs``, 60.3 ps at TT on the ECO's
route against the release's 51.2, limit 60). Then the ECO's own timing repair runs on the extracted wires
(setup, then hold under the release's 6 ps margin, no buffer removed) and
routes again only the nets whose pins changed; the release's timing ECO, which
also reroutes the neighbours of every changed cell, ended in global route
congestion in the full strip. A release cell that the repair resized is locked
with its new master where that overlaps no other cell, and gets its master back
otherwise, so that the legalization of the hold buffers moves no release cell.
The new nets from the strip to the gates in the north cross the macros, so a
design repair on the repaired route's extraction follows: a new flop whose
output net has a pin over 300 ps gets an output buffer beside it, a net over
300 ps whose loads stand more than 40 um from its driver gets a repeater
halfway, beside the macro that it would stand on, the drivers that the ECO made
of such nets get masters of three times their drive (flops, delay cells and
clock gates excepted), and design repair takes the rest, on the nets that the
ECO made or changed and on release nets with a pin over 300 ps (the other
release nets are dont_touch for it), after which setup and hold are judged
again (hold to the 6 ps margin); only the nets whose pins changed are routed again. This repair runs twice, the second time on the
first one's extracted route, since the nets that it makes are judged only once
routed. The release's mending then runs, followed by the
ECO's own rule for two nets on one access track at a macro edge whose moved
net's feeder comes from its pin's side, a shape that the release's rule leaves.
The detailed router may route again a release net near its markers with the
same pins, so an output port whose setup slack at SS falls under 20 ps (about
the release's smallest, 24.0 ps) has the cells of its worst path given their
SLVT twins, which keep footprint, pins and wires (in run 14c,
``scan_out[3]``: two buffers, +6.7 to +22.3 ps). Fill, extraction and views
follow as in the release.

The top was laid out with the release's slice abstract, whose obstructions are
the slice database's bounding box, and its M6 straps run in the band between
that box and the slice's south edge. The ECO therefore routes, and its repair
routes again, with the die area cut to that box, so that no wire reaches the
bands; the last stage gives the die area back and fails unless the final
database's box is the release's. Routing obstructions on the bands did not
keep the detailed router out (run record *Hash select ECO*, *Second pass*). An own check
compares every next state of the flow hash by BDDs with the new synthesis.

Timing
~~~~~~

The new partial parities have the depth of the release's (e1 to e2, about
70 message bits in four quarters, reg to reg, 830 ps of logic budget), and the
new select adds one 4:1 selection between e2 and e3 behind the parity
combination, well inside the reg to reg budget. S has a whole cycle from the
configuration register to ``select_stage2``. The 28 new input flops take the
request ports' budget of 40% of the cycle on the spine's side, as their
neighbours do.

Layout ECO of the top
~~~~~~~~~~~~~~~~~~~~~

The top's placement, pins and outline stay. The released top's database is
first rebuilt from its DEF with the ECO slice's LEF, so that the top holds the
abstract that it is judged against. Its paths into the 28 request
pins of each slice are timed for the first time on the ECO slice's views. The
top's ECO stage times the released final database on those views and, where
setup misses or hold falls under 2 ps, repairs it by sizes and buffers only,
with the release's cells locked. The release's final stage, hold swaps, GDS
and views then run on the ECO's folder.

Speed grade 1.2 GHz (release 1.2)
---------------------------------

Release 1.2 is release 1.1's block, hash select included, closed at a core
clock of 1.2 GHz (0.833 ns) at SS in release 1.1's footprint, so that it drops
into the chip unchanged. It is a fresh build from RTL at both levels, not an
ECO, with configurations ``lpm_slice_1200`` and ``lpm_top_1200`` and build
folders of the same names. Port delays at the pins stay in ps (400 ps on
requests, 450 ps on results), as do the uncertainties, the ring, the scan shift
clock, the clock tree limits and every power and area target; latency stays
15 cycles at the pins and 11 in a slice.

Footprint
~~~~~~~~~

The release derives the slice's core from the synthesized cell area at 53%
and the top's outline from the slice's size. A fresh synthesis at 0.833 ns has
more cells, so the derivation would grow both levels and move the north pair of
slices. The grade therefore replays release 1.1's die, core, macro places,
slice places and orientations and pin shapes from
``flow/lpm_slice_1200/footprint.tcl`` and ``flow/lpm_top_1200/footprint.tcl``,
which ``flow/scripts/write_footprint.tcl`` wrote from the release's floorplan
databases (release 1.1 keeps release 1.0's). They are set in database units,
and each outline, macro and pin is compared with the file once it is set. The
release builds keep deriving theirs.

Release 1.1's RTL synthesized at 0.833 ns fills 53.45% of the fixed slice core
with cells, taps and macros at the floorplan (1,210.5 um2 of cells and taps),
against 52.86% for release 1.0's synthesis. That is the grade's starting
utilization. The trial's slice reached 54.59% after repair on its global
route, about the release's density after its own repair, and its global route
showed no overflow on any layer, the strip of 4.1 um at the pins included,
which now also takes the 28 request input flops of the hash select. So the
footprint holds, and the 1.2 floorplan check takes 53.0 to 54.0% as its bounds
in place of the release's 52.0 to 53.0%.

Placement of both levels leaves out ``optimize_mirroring``, which takes nets
of equal length in the order of their heap addresses, so that a rebuild
elsewhere gives the same databases.

RTL
~~~

Release 1.1's RTL is copied with the patch ``eco/speed_1200/rtl.patch``
applied (``make speed-1200-sources``). Each change keeps the stage count and
the function cycle for cycle at the block's pins.

- Scan pipeline registers. Every top-level chain gets a register at its head
  (``scan_in_q``, beside its ``scan_in`` pin) and at its tail (``scan_out_q``,
  beside its ``scan_out`` pin), on the chain's clock. The long wires between
  the east pins and the chains become register paths of a whole cycle, and
  the pin hops are short. The layout flow keeps the 40 registers in a region
  at the east pins, in the channel between the east slices, and stitches each
  spine chain from its head to its tail. Every top-level chain grows by two
  flops.
- Slice reset register. Each slice registers its ``rst_n`` port in a register
  of its own, which the placer puts among its loads and whose output drives
  every reset load inside the slice. The spine feeds the port from the core
  reset. The spine's own copy of the slice reset stays for the tap control.
  The tap gate passes every edge while either reset is low, so the slice's
  register equals the spine's copy in every cycle (``make
  reset-equivalence-1200``, with two planted faults).

Constraints
~~~~~~~~~~~

- ``clk`` has a period of 833 ps in ``func``. The ring and the shift clocks
  are unchanged.
- Every ``set_max_delay`` (reset pins, wires of the ring crossing) is 833 ps
  in both modes, one core cycle.
- The slice's port budgets are 40% of the new cycle on the spine's side
  (333 ps) on request, write and result ports. ``rst_n`` gives the spine
  500 ps, since the slice takes it into one register. The scan
  ports give the spine 500 ps in ``func`` for its wires between the pipeline
  registers and the slice, and 40% of the 10 ns cycle in ``shift``, as before.
  The result hold split keeps the release's 37, 20 and 7 ps.
- For IR analysis each 256x128 macro draws 3.6 mW and each 256x32 macro
  1.2 mW, the specification's figures at 1.0 GHz scaled with the clock, since
  their power is switching power.
- The idle power run takes its period from the configuration, 0.833 ns here.

Closure
~~~~~~~

- After its ECO, the grade's top is extracted, and the delay cells on paths
  within 30 ps of a setup miss at SS come out while their endpoints keep
  10 ps of hold at every corner; every net is then routed again from a full
  global route (``top_trim.tcl``). The ECO's hold repair times a register
  group whose clock it has just made earlier on the old tree's wires, and
  in the first build it left a second HB4xp67 on request inputs.
- The hold stage's clock buffer swaps are also judged by endpoint: a swap
  stays when its endpoint gains hold at every corner, the worst hold does
  not fall and setup at SS keeps 5 ps.
- The trim stage also repairs the ring domain's hold misses on the extracted
  ECO. The ECO times a split clock leaf's nets with no wires, and a leaf's
  copy can stand far from its parent's buffer. The clk domain's last misses
  stay with the hold stage.
- Where the ECO splits a clock leaf, the buffer that keeps part of it moves to
  the middle of that part, as the copy stands among the other part. Left
  where the tree builder put it, among sinks at the spine's centre and at the
  east pins, one ring leaf's buffer stood 100 um from its registers.
- The slice's mending also handles a net that turns back to its macro's edge
  one track below its pin's line.

Write keep (release 1.3)
------------------------

Release 1.3 is release 1.1 with a ring node that keeps an accepted write
through a ring reset. It differs from release 1.1 only in the ring node and in
scan chain 19. Release 1.2 takes the same ring node, patch and SDC bound (one
core cycle, 833 ps, there), and its top is built again from RTL on its
unchanged slice.

Cause
~~~~~

In release 1.1 the ring reset clears the node's write request. The core keeps
a write that it has started, so a ring reset alone loses nothing. But the
request is the only copy of a write that the core has not finished, and the
core issues a write again after a core reset only while it still sees the
request. A core reset that follows a ring reset before the write reaches its
free cycle therefore loses the write, and so does a ring reset while ``clk``
is stopped, since the core has not yet seen the request.

RTL
~~~

``eco/write_keep/rtl.patch``, applied by ``make write-keep-sources`` to a copy
of release 1.1's sources:

- In ring reset the request holds its value instead of clearing, and the
  acknowledge synchronizer (reset to low) keeps it high until the core
  acknowledges after the reset.
- A two-flop synchronizer without reset brings the core's reset into the ring
  domain. The request clears only while the ring is in reset and this
  synchronizer reads the core in reset. Without that clear the request, and
  the staging register behind it, would hold an unknown value after power-up
  and scan data after scan test.
- The staging register is already loaded only while the node is free, so it
  stays with the kept request.

The interface defines overlap at the pins and in edges, with margins for the
new synchronizer. The core side runs from the second ``clk`` edge after the
fall of ``rst_n`` to two ``ring_clk`` cycles after the fourth ``clk`` edge after
its rise, which is where the core's reset level, the synchronizer's input,
falls and rises, plus up to two ``ring_clk`` edges through the synchronizer.
It is counted in ``clk`` edges and not in time from the rated clock, because
``clk`` may stop or run slow while the core is in reset, and the level then
stays low until the core's fourth edge after the rise. The ring side runs from
the fall of ``ring_rst_n`` to three cycles after its rise (the ring leaves
reset four ``ring_clk`` edges after the rise). A clear that comes after the core has
left reset does not lose the write by itself, since the core started it again
at its first edge out of reset while the request still read high, but a
further core reset before it completes does. The power-up overlap of eight
``ring_clk`` cycles is twice what the two synchronizers need, so that a
metastable first stage cannot leave the request set.

Constraints and layout
~~~~~~~~~~~~~~~~~~~~~~

The new crossing gets the bound of the other handshake levels (1 ns into its
first stage, no hold check) in copies of the release's SDCs,
``constraints/lpm_top_write_keep_*.sdc``. The slice does not change: the
release takes release 1.1's slice as the hash select ECO builds it. The top is
built afresh from the patched spine by release 1.0's top flow in its own
folder (``make top-write-keep-views``), on the abstract of that slice, and is
signed off as ``lpm_top_write_keep`` with release 1.1's top limits. The two
new flops run on ``ring_clk`` and join scan chain 19 (189 flops), the first
stage followed by its second.
