Embayment-LPM interface
=======================

Embayment-LPM resolves SRv6 locators for four packet pipelines. Each pipeline
sends at most one 288-bit request per clock cycle and receives exactly one
64-bit result for every request, in order, a fixed 15 cycles later. Software
changes the tables through a daisy-chained register ring on its own clock.
This note gives everything that is seen at the ports of the block (``lpm_top``)
and of one slice (``lpm_slice``), and the contents of every table.

Bit 0 is the least significant bit of every bus and field. A cycle is one period
of ``clk``. "Sampled at edge k" means captured by the rising edge of ``clk``
numbered k.

Top ports
---------

N is the pipeline, 0 to 3. C is 20.

=====================  =====  ======  ==============================================
Port                   Dir    Width   Description
=====================  =====  ======  ==============================================
``clk``                in     1       Core clock, 1.0 GHz
``rst_n``              in     1       Core reset, active low, asynchronous assertion
``reqN_valid``         in     1       Request valid
``reqN_data``          in     288     Request, see `Request`_
``resN_valid``         out    1       Result valid
``resN_data``          out    64      Result, see `Result`_
``ring_clk``           in     1       Ring clock, 250 MHz, asynchronous to ``clk``
``ring_rst_n``         in     1       Ring reset, active low, asynchronous assertion
``ring_in_valid``      in     1       Ring word valid
``ring_in_first``      in     1       Ring word is a frame header
``ring_in_data``       in     32      Ring word
``ring_out_valid``     out    1       Ring word valid
``ring_out_first``     out    1       Ring word is a frame header
``ring_out_data``      out    32      Ring word
``scan_en``            in     1       Scan shift enable
``test_mode``          in     1       Test mode, bypasses the reset synchronizers
``scan_in``            in     C       Scan chain inputs
``scan_out``           out    C       Scan chain outputs
=====================  =====  ======  ==============================================

Every input is sampled on the rising edge of its own clock. ``reqN_*`` and
``resN_*`` belong to ``clk`` and the ``ring_*`` words to ``ring_clk``.
``ring_clk`` may stop between frames: lookups, and a write that the node has
already accepted, go on while it is stopped. The scan ports are used only in
test mode. In functional operation ``scan_en`` and ``test_mode`` are held low,
and behaviour is specified only for that case, with two exceptions: no request
is taken while ``test_mode`` is high, and no table row is written while it is
high. A write that reaches its memory in
test mode completes and is acknowledged without changing the table (the
configuration register is still written), so scan test never changes the
tables.

``scan_en`` and ``test_mode`` are static test controls. Either one may take up
to ten ``clk`` cycles to reach every register after it changes, so no request
may be sampled and no ring frame may arrive in the ten ``clk`` cycles that
follow a change of either pin.

Request
-------

==========  =====  ===============================
Bits        Width  Field
==========  =====  ===============================
287:160     128    Destination address
159:32      128    Source address
31:12       20     Flow label
11:9        3      Algorithm slot
8:0         9      Tag
==========  =====  ===============================

Addresses are in network order: bit 127 of an address is its first bit on the
wire. A request is taken in every cycle in which ``reqN_valid`` is high, the
core is out of reset and ``test_mode`` is low. There is no back-pressure.

Result
------

==========  =====  ==================================================
Bits        Width  Field
==========  =====  ==================================================
63:55       9      Tag, copied from the request
54:51       4      Status, one-hot (below)
50:35       16     Endpoint behavior code
34:19       16     Member
18:11       8      Locator index
10:3        8      ECMP group
2:0         3      Member slot, ``H[8S+2:8S]`` (see `Lookup`_)
==========  =====  ==================================================

========  ==========================  ===============================================
Status    Name                        Meaning
========  ==========================  ===============================================
0001      hit                         All fields are valid
0010      bucket miss                 The bucket entry has its valid bit clear
0100      below first key             The locator is below every start point
1000      no locator                  The interval field has its valid bit clear
========  ==========================  ===============================================

On a miss, bits 50:3 are zero. The tag and the member slot are given for every
result.

A request sampled at edge k gives a result that is sampled at edge k + 15, so
``resN_valid`` is high in the cycle after edge k + 14. Results of one pipeline
come in request order. Pipelines are independent: a request on one pipeline
never changes the timing or the outcome of another.

Lookup
------

Each pipeline owns one slice, and a slice holds its own copy of every table.
Software keeps the four copies equal or not, as it chooses.

Let ``dst`` be the destination address, ``src`` the source address, ``flow``
the flow label and ``algo`` the algorithm slot.

1. Bucket select. The offset O (0 to 127, from the slice configuration
   register) selects five destination bits ``dst[127-O]`` down to
   ``dst[123-O]``. A position below 0 reads as zero. The bucket index is
   ``{algo, dst[127-O], ..., dst[123-O]}``, eight bits with ``algo`` on top.
2. Bucket entry. If the entry's valid bit is clear, the result is a bucket
   miss. Otherwise its pointer P names a bucket row.
3. Locator match. The locator L is ``dst[127:64]``, an unsigned 64-bit number.
   Row P of the key banks holds KEYS start points K0 to K(KEYS-1), unsigned.
   Let j be the highest i for which Ki <= L. If no such i exists, the result is
   "below first key". The rule holds whatever the order of the keys, although
   software stores them in ascending order.
4. Interval. Field j of interval row P holds a valid bit and a locator index X.
   If the valid bit is clear, the result is "no locator".
5. Attribute. Row X of the attribute table gives the prefix length PL, the
   function length FL and the behavior base B. The function value F is the FL
   destination bits that follow the prefix, ``dst[127-PL]`` down to
   ``dst[128-PL-FL]``, read as an unsigned number with ``dst[127-PL]`` as its
   most significant bit. A position below 0 reads as zero. F is zero when FL is
   zero, and an FL above 8 counts as 8.
6. Behavior. Row ``(B + F) mod 256`` of the behavior table gives the behavior
   code and the ECMP group G.
7. Member. The hash H is the CRC-32 below, and S is the hash select from the
   slice configuration register. Slot ``H[8S+2:8S]`` of member row G gives the
   member, so S = 0 to 3 takes ``H[2:0]``, ``H[10:8]``, ``H[18:16]`` or
   ``H[26:24]``.

The hash is a CRC with the IEEE 802.3 polynomial 0x04C11DB7 over the 276-bit
message ``{dst, src, flow}``, fed most significant bit first into a register
that starts at 0xFFFFFFFF, with no reflection and no final inversion. For each
message bit m, the register R becomes ``(R << 1) ^ (0x04C11DB7 if (R[31] ^ m)
else 0)``, kept to 32 bits. Only the twelve bits that S can select are used.
For the message of all zeros the hash is 0x931DC106, which gives member slots
6, 1, 5 and 3 for S = 0, 1, 2 and 3.

Each block of a network can take its slot from other hash bits than its
neighbours, so that flows that one router spreads over its members are spread
again at the next hop instead of following each other (hash polarization).

Tables
------

Every table has 256 rows. KEYS is a parameter of the slice, 8 in this design.
W is the interval field width, ``min(16, floor(128 / KEYS))``.

==========  ==========  ===========================================================
Select      Table       Row format
==========  ==========  ===========================================================
0           Bucket      [7:0] pointer, [8] valid, [31:9] unused
1 to 5      Key bank    Bank s holds start points K(2s-2) in [63:0] and K(2s-1) in
                        [127:64]. Banks above ``ceil(KEYS/2)`` do not exist
6           Interval    Field i in [W*i+W-1 : W*i]: [7:0] locator index, [8] valid,
                        upper bits unused
7           Attribute   [6:0] prefix length, [7] unused, [11:8] function length,
                        [15:12] unused, [23:16] behavior base, [63:24] unused
9           Behavior    [15:0] behavior code, [23:16] ECMP group, [63:24] unused
11          Member      Slot i in [16*i+15 : 16*i]
12          Config      [6:0] offset O, [8:7] hash select S, [31:9] unused; the
                        address is ignored
==========  ==========  ===========================================================

A row narrower than 128 bits is written from the low bits of the write data
(``wr_data[31:0]`` for a bucket entry, ``wr_data[63:0]`` for an attribute or
behavior row). With an odd KEYS, the upper half of the last key bank is unused.
Unused bits are stored and read back into the pipeline, and have no effect on
any result. Table rows are undefined after power-up, and a lookup that reads a
row never written gives an undefined result. The attribute and the behavior row are each 64 bits wide and are
always written whole. Select codes 8, 10, 13, 14 and 15, and the codes of key
banks that do not exist, write nothing. They are otherwise handled like any
other write, so they complete and are acknowledged.

The configuration register is not a table, but it is kept like one: neither
reset changes it. Its value after power-up is undefined, so software must write
it in every slice before the first request. O and S are always written together
by one configuration write, which takes effect at its point like a table write
(below): every request sampled before the point uses the old O and the old S,
and every request sampled after it uses the new O and the new S. No lookup uses
one field's old value with the other's new one. The register's flops are in
the scan chains like every other register, so after scan test software must
write the configuration register of every slice again.

Software view of the tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software changes a bucket by writing a spare bucket row (key banks, interval)
and then rewriting the bucket entry that points at it. At most 255 buckets are
live, so one row is always spare. Attribute, behavior and member rows are
changed in place, one row for each write, or through spare rows in the same way.

Each write takes effect at one point in the request stream of its pipeline.
Every request sampled before that point sees the old contents of every table,
and every request after it sees the new contents. Writes to one slice take
effect in the order in which they were accepted. A lookup therefore never sees
half of a row or half of a bucket update. The point lies after the edge that
samples the frame's trailer on ``ring_in`` and no more than 100 cycles of
``clk`` after it, provided that the pipeline leaves at least one request-free
cycle in every 64. If the pipeline leaves none, the write waits. A core reset
while a write is held moves its point: lookups after the reset see the old or
the new row until the write is issued again, and the new row after that, no
more than 100 cycles after the core leaves reset.

Table write ring
----------------

The ring carries frames of six 32-bit words on ``ring_clk``. ``ring_out_first``
and ``ring_out_data`` have a meaning only while ``ring_out_valid`` is high. A word is valid
when ``ring_in_valid`` is high, and valid words of one frame may have idle
cycles between them. The header is the only word with ``ring_in_first`` high.

Header (word 0):

=======  =====  =========================================================
Bits     Width  Field
=======  =====  =========================================================
31       1      Claimed: set by the block that took or refused the frame
30:27    4      Hop count
26:25    2      Slice
24:21    4      Select (see `Tables`_)
20:13    8      Row address
12:0     13     Software tag, never changed by the block
=======  =====  =========================================================

Words 1 to 4 carry the write data, word 1 in bits 31:0 and word 4 in bits
127:96. Word 5 is the trailer, whose bits 1:0 are the status and bits 31:2 are
never changed. Software sends the trailer with status 00.

==========  =========  =========================================================
Status      Name       Meaning
==========  =========  =========================================================
00          none       No block took the frame
01          accepted   The whole frame was taken and its write will complete
10          busy       The block could not take the frame; send it again
11          (unused)   Never written by the block
==========  =========  =========================================================

Ring node
~~~~~~~~~

The node registers every word once, so ``ring_out_*`` repeats ``ring_in_*``
one ``ring_clk`` cycle later, with the changes below. It parses a frame only
from a marked header.

- A header with the claimed bit set is forwarded as it is, and the frame is not
  parsed.
- A header with the claimed bit clear and a hop count other than zero is
  forwarded with the hop count one less.
- A header with the claimed bit clear and a hop count of zero is for this
  block. It is forwarded with the claimed bit set. The node is free if its
  write request is idle and the core reads idle (no write pending or
  acknowledged, core out of reset). If the node is free at the header, it
  stores words 1 to 4. At the trailer, the status becomes accepted if the node
  was free at the header and the core reads idle at the trailer, even if a core
  reset has come and gone since the header, and busy otherwise. An accepted
  frame starts its write.
- A frame for this block that ends early (a new header arrives before its
  trailer) writes nothing, and the node parses the new header.
- Words after a trailer and before the next header are forwarded unchanged.

A frame that returns without a trailer, or with a status other than accepted,
has not been written. Software must send the same frame again.

Software ordering rules
~~~~~~~~~~~~~~~~~~~~~~~

- Software sends a frame to a block only after the previous frame that it sent
  to that block has returned.
- A frame returned busy or short is sent again before any later frame to that
  block.
- A repeated write stores the same value, so a frame sent again after a lost
  status is harmless.
- After core and ring resets that overlap (`Resets`_), software sends the
  last frame that returned accepted before the resets again, followed in order
  by every frame that it has sent to the block since, before any new frame.

With these rules writes are taken in the order sent, and a pointer swap never
overtakes the rows that it makes live.

Resets
------

Each clock domain has its own reset, asserted asynchronously at its pin and
synchronized in both directions: the pin drives a two-flop synchronizer with
asynchronous assertion, followed by two plain flops, and the last flop is the
domain's reset. The domain is in reset from the third rising edge of its clock
after the pin falls until the fourth edge after the pin rises. With the pin
changed between two edges:

- Edges 1 and 2 after the pin falls still sample inputs. In the core, what
  they take is dropped. In the ring domain, words sampled at edges 1 and 2 are
  still forwarded and parsed, and a trailer among them returns its status.
  From edge 3, requests (or ring words) are ignored, every valid output is low,
  and all lookups (or frame parsing) in flight are dropped. A pulse shorter
  than two cycles still holds the domain in reset at edges 3 and 4 after the
  fall.
- After the pin rises, inputs sampled at edges 1 to 4 are ignored, and the
  first request (or ring word) taken is the one sampled at edge 5.

A core reset alone:

- drops every lookup in flight. No result of a request sampled before the core
  entered reset comes out after it, and ``resN_valid`` is low while the core is
  in reset;
- keeps every table and the configuration registers;
- makes the node return frames for this block as busy while the core is in
  reset. The node sees the reset through a two-flop synchronizer, so a trailer
  sampled within three ``ring_clk`` edges after the core enters reset may still
  return accepted; its write is issued after the reset;
- does not lose a write that the node has accepted. The write is issued to its
  slice again after the reset and completes. If the first issue had already
  written the memory, the second stores the same value.

A ring reset alone:

- stops the node. ``ring_out_valid`` is low and ``ring_in_*`` is ignored while
  the ring is in reset. Words in flight through the node are lost, and a frame
  cut by the reset returns short or not at all;
- keeps the accepted write, which completes in the core, also when ``clk`` is
  stopped and through a later core reset that does not overlap it (below).
  After the reset
  the node stays busy until the write is acknowledged and the core reads idle.
  The node reads the core again through its synchronizer, so a frame whose
  header is sampled at edge 5 or 6 after the pin rises returns busy;
- after the reset, the node waits for a marked header, so a frame whose header
  was lost is never parsed.

Lookups are unaffected by a ring reset, and frames by a core reset except as
stated.

Two resets overlap when the time from the second ``clk`` edge after the fall
of ``rst_n`` to two ``ring_clk`` cycles after the fourth ``clk`` edge after its
rise meets the time from the fall of ``ring_rst_n`` to three ``ring_clk``
cycles after its rise. The core side counts ``clk`` edges, so it lasts while
``clk`` is stopped. The node reads the core's reset through a two-flop
synchronizer, which the margins cover.

- Core and ring resets that do not overlap, in either order, keep an accepted
  write as each reset does alone.
- Resets that overlap may clear the node's write request, and with it a write
  that was accepted and has not completed. Software then sends its frames again
  as `Software ordering rules`_ state.
- At power-up, and again after scan test, hold ``rst_n`` and ``ring_rst_n``
  low together for at least eight ``ring_clk`` cycles, with both clocks running
  and ``test_mode`` low. This overlap clears the node's write request, which
  holds an undefined value after power-up and scan data after scan test.

``test_mode`` bypasses both reset synchronizers, so that scan controls the
resets.

Slice ports
-----------

The slice is the hardened partition behind one pipeline. S is 4.

================  =====  ======  =======================================================
Port              Dir    Width   Description
================  =====  ======  =======================================================
``clk``           in     1       Slice clock, from the tap clock gate of its pipeline
``rst_n``         in     1       Synchronous reset, active low, registered in the spine
``req_valid``     in     1       Request valid
``req_data``      in     288     Request, as at the top
``res_valid``     out    1       Result valid
``res_data``      out    64      Result, as at the top
``wr_valid``      in     1       Write valid
``wr_select``     in     4       Select code
``wr_addr``       in     8       Row address
``wr_data``       in     128     Write data
``wr_done``       out    1       Write complete, one cycle
``scan_en``       in     1       Scan shift enable
``test_mode``     in     1       Test mode
``scan_in``       in     S       Scan chain inputs
``scan_out``      out    S       Scan chain outputs
================  =====  ======  =======================================================

A request sampled at edge k gives ``res_valid`` high in the cycle after edge
k + 10. The slice takes a write in a cycle when ``wr_valid`` is high and
``req_valid`` is low; a write in a cycle with a request is ignored. It holds
the write until it completes, and the spine sends no further write until then.
A write that arrives while another is held is ignored.
The write passes down the pipeline in the free slot and writes its memory at
the stage where lookups read it, so it takes effect between the lookup before
it and the lookup after it. ``wr_done`` is high for exactly one cycle, the
cycle after edge k + 9 for a write sampled at edge k, whatever its select code.

While ``rst_n`` is low at a rising edge, the slice drops every lookup and write
in flight, ``res_valid`` and ``wr_done`` are low, and ``req_valid`` and
``wr_valid`` are ignored. Tables and the configuration register are kept.

Clocking and power
------------------

Each slice clock passes a clock gate at the root of its tree, in the spine: the
gate of pipeline N drives the ``clk`` pin of slice N. The gate is an integrated
clock gate with a latch, so a rising edge of ``clk`` reaches the slice pin when
the gate's enable, or ``scan_en``, is high in the cycle before that edge. A
passed edge is a rising edge at the slice's ``clk`` pin; a stopped clock stays
low. Edges are numbered as in `Lookup`_ and `Resets`_. In functional operation
(``scan_en`` low), the gate of pipeline N passes exactly the edges of these
windows, and no other:

- Request: a request taken on pipeline N at edge k opens edges k + 1 to
  k + 13. The slice samples it at edge k + 2 and its ``res_valid`` has cleared
  after edge k + 13. A request that is not taken (the core is in reset, or
  ``test_mode`` is high) opens nothing, and requests on other pipelines never
  open gate N.
- Write: for a write that slice N samples on ``wr_valid`` at edge w, every
  edge from w - 1 to w + 23 passes. The spine samples the slice's ``wr_done``
  at edge w + 10 and keeps the gate open for 13 edges after it. A write that is
  issued again after a core reset opens its windows again.
- Core reset: with ``rst_n`` falling between two edges, edge 3 after the fall
  is the first that the core reset opens, and every edge passes while the core
  or the slice is in reset. The slice's ``rst_n`` follows the core reset one
  edge later, so after ``rst_n`` rises edge 5 is the last that samples the
  slice in reset, and edges 6 to 18 after the rise pass as its window. Edges 1
  and 2 after the fall pass only if another window holds them.
- A ring reset does not touch the gates.

Windows that overlap or abut merge. With no request taken on pipeline N for 13
edges, no write for slice N open, and the core out of reset since at least
edge 18 after the rise of ``rst_n``, the clock of slice N is stopped.

While ``scan_en`` is high, every edge of ``clk`` passes every gate. With
``test_mode`` high and ``scan_en`` low (a capture cycle), the gates follow their
enables, which the scan chains load like any other register.

Chip integration may rely on the following:

- The gates add no latency. A request sampled at edge k gives its result at
  edge k + 15 whatever the idle time before it.
- An idle block clocks only the spine. Thirteen edges after its last request
  and write window, and 18 edges after a core reset ends, no edge reaches a
  slice, its tree or any of its eleven SRAMs. The idle power target rests on
  this.
- ``scan_en`` high runs all four slice clocks on every edge, so the shift power
  of the block is that of all its registers and trees at the shift clock.
- ``clk`` may stop, held low, between any two of its edges. The core then
  pauses: a lookup, write or slice reset under way goes on from the same state
  when ``clk`` runs again, since every count above is in edges of ``clk``.
  The result of a request taken at edge k comes out at edge k + 15, and an
  accepted write takes effect at its point (`Software view of the tables`_),
  however long ``clk`` stops in between. No number of edges needs to pass
  after the last request or trailer before ``clk`` stops.
- While ``clk`` is stopped, the node reads the core as it was at the stop. If
  the core was idle then (`Ring node`_) and the node holds no accepted write,
  the node accepts one frame for this block, which is written once ``clk`` runs again, also after a ring reset in
  between. Every other frame for this block returns busy until ``clk`` runs.

Releases
--------

This note describes release 1.3. Release 1.3 is release 1.1 with a ring node
that keeps an accepted write through a ring reset (`Release 1.3`_). Release 1.0
differs from release 1.1 only in the hash select, and release 1.2 from release
1.3 only in its clock, scan chains and slice reset register.

============================  ==============================  ==============================
Item                          Release 1.0                     Release 1.1
============================  ==============================  ==============================
Configuration register        [6:0] offset O, [31:7] unused   [6:0] offset O, [8:7] hash
                                                              select S, [31:9] unused
Member slot                   ``H[2:0]``                      ``H[8S+2:8S]``
Result bits 2:0               ``H[2:0]``                      The slot used
All-zero message              Slot 6                          Slots 6, 1, 5, 3 for S = 0 to 3
============================  ==============================  ==============================

Software that writes bits [31:7] of the configuration register as zero sees
release 1.0's behaviour on release 1.1. Release 1.0 gave bits 8:7 no meaning,
so software written for it must now clear them. Ports, latency, throughput,
resets and the test pins are the same in both releases. Each slice's four scan
chains hold 68 more flops in release 1.1 (1,523 a slice), so scan patterns of
release 1.0 do not apply to it.

Release 1.2
~~~~~~~~~~~

Release 1.2 is release 1.1 at a core clock of 1.2 GHz, with the ring node of
release 1.3. Its function, registers, ports, pins and resets are release
1.3's, and latency stays 15 cycles at the pins (12.5 ns) and 11 in a slice.

============================  ==============================  ==============================
Item                          Release 1.1                     Release 1.2
============================  ==============================  ==============================
``clk``                       1.0 GHz                         1.2 GHz
Request to result             15 ns                           12.5 ns
Scan chains 0 to 15           363 to 404 flops, slice chains  383 flops, the slice chain and
                              wired to the pins               a register at each end
Scan chains 16 to 19          1,142, 1,142, 1,140 and 187     1,144, 1,144, 1,142 and 191
Slice ``rst_n``               Registered in the spine         Registered in the slice
Accepted write in ring reset  Cleared                         Kept, as in release 1.3
============================  ==============================  ==============================

Every top-level chain of release 1.2 starts in a register beside its
``scan_in`` pin and ends in a register beside its ``scan_out`` pin, on the
chain's clock. Neither register inverts, so a chain of n flops inverts n - 2
times. A slice's chains hold 381 flops each (1,524 a slice, its reset register
included). Scan patterns of release 1.1 do not apply to release 1.2.

Each slice registers its ``rst_n`` port itself in release 1.2, so the slice
acts on a level of ``rst_n`` one edge after it samples it, and the spine
drives the port from the core reset one edge earlier than in release 1.1.
Seen at the block's pins the resets behave as in release 1.3.

Release 1.3
~~~~~~~~~~~

Release 1.3 differs from release 1.1 only in the ring node. Releases 1.0 and
1.1 clear the node's write request in a ring reset, so that a write which the
core has not completed is lost when a core reset follows, or when ``clk`` is
stopped until after the ring reset. Releases 1.2 and 1.3 keep the request as
`Resets`_ states, and need the power-up sequence given there after power-up
and after scan test. The node's synchronizer of the core reset adds two flops
on ``ring_clk`` to scan chain 19 (189 flops in release 1.3, 191 in release
1.2), so scan patterns of release 1.1 do not apply to release 1.3.
