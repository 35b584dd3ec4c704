Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it, working from the requirements and the plan alone. They worked concrete
cases through it and kept only faults that they could show. A second reading
of the plan added five cases (C1 to C5). Every finding below is fixed in the
specification and the RTL, and each names the testbench run or flow run that
shows it. A change of the floorplan found by a run is listed at the end. Bench runs are named by their ``+test`` value.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 20

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R1
     - During a core reset with no traffic the slice clock gates stay closed.
       The slices reset synchronously and see no edge, so their power-up valid
       bits come out as results after release, or frozen lookups come out as
       stale results.
     - Each tap enable is held high while the core reset or the slice reset is
       asserted, and the activity counter is loaded with 13 at release so the
       slice drains.
     - Four-state run after reset (Icarus); ``core_reset`` (mid-traffic on all
       pipelines, no extra or stale result)
   * - R2
     - A ring reset alone frees the staging register while a staged write still
       waits for a free cycle. The node takes a new frame and overwrites the
       held write, which was reported accepted.
     - A core-busy level (write pending or acknowledged, or core in reset) is
       synchronized to ``ring_clk``. The node takes a frame only when its own
       request is idle and core-busy reads idle.
     - ``ring_reset`` (reset during a held write whose free cycle comes late,
       then another frame at once)
   * - R3
     - Without a frame marker a reset loses frame alignment, and the node can
       read a data word as a header.
     - ``ring_in_first`` and ``ring_out_first`` mark the header. The node
       parses only from a marked header and waits for one after reset.
     - ``ring_reset`` (reset in mid-frame, a frame in the first ring cycle
       after reset)
   * - R4
     - The core acknowledged a write before the memory was written, so a core
       reset in between lost an accepted write.
     - The slice pulses ``wr_done`` when the memory has been written, and the
       core acknowledges only then. After a core reset the held request is
       issued again.
     - ``core_reset`` (reset between write issue and the memory write, then a
       lookup that must see the new entry)
   * - R5
     - The node accepted writes while the core was in reset.
     - Core-busy includes the core reset, so such frames return busy.
     - ``core_reset`` (frame during the reset returns busy, its resend takes
       effect)
   * - R6
     - A later frame could be accepted ahead of a refused one, so a pointer
       swap could make a half-written bucket live.
     - One outstanding frame per block, and busy frames are resent before any
       later one (interface, software ordering rules).
     - ``update`` (spare bucket and swap while lookups stream, every result
       checked)
   * - R7
     - Tap enable flops on the ungated trunk gave 315 ps of skew and about
       150 ps of hold fix on every shift step.
     - The enable counters are clocked from the balanced spine tree. The path
       into the early-clocked gate has about 450 ps of slack.
     - Tap-by-tap insertion and skew report; setup on the gate enables in the
       timing report (clock tree run)
   * - R8
     - With point-fed bumps the top's IR drop exceeds its share over the band
       of 256x128 macros.
     - Split 0.5% for the slice and 2.5% for the top, with each bump modelled
       as source points along the M9 straps under its pad.
     - Sign-off ``ir`` at each level with the bump sources in the top
       configuration (routed run)

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 20

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R9
     - Five 256x128 macros cannot face one compare channel in a 155 um slice.
     - Three facing pairs (key banks 1 and 2, 3 and 4, interval and member),
       each channel with its own comparators.
     - Placed slice timing at the compare stage; floorplan check in CI
   * - R10
     - A full bucket table leaves no spare bucket for an update.
     - At most 255 live buckets.
     - Interface rule; ``update`` keeps it
   * - R11
     - ASAP7 scan flops have no asynchronous reset, so a synchronizer built from
       them asserts late and lets a request through.
     - Synchronizers from DFFASRHQNx1, outside the scan chains, bypassed in
       ``test_mode``.
     - ``core_reset`` (request in the cycle ``rst_n`` falls gives no result);
       scan shift run

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 20

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - C1
     - The reset synchronizer output falls at any phase of ``clk`` and also
       forces the tap enables. A gate latch can close on a changing enable and
       send a short pulse to a slice, and a synchronous reset register can go
       metastable while a table write is at an SRAM.
     - Each domain's synchronizer is followed by two plain flops, and every
       synchronous reset and tap enable comes from the last one, so assertion
       is synchronized too. The specification gives the exact edge counts.
     - ``core_reset`` and ``ring_reset`` (edge counts at assertion and
       release); timing of the gate enables
   * - C2
     - A behavior row lies in two 256x32 memories with their own select codes,
       so changing a live row took two frames and lookups in between combined
       new and old halves.
     - Select 7 writes the whole attribute row and select 9 the whole behavior
       row from one token. Codes 8 and 10 write nothing.
     - ``edge_cases`` (behavior row changed in place while its function
       streams)
   * - C3
     - A core reset that clears the bucket offset would leave tables that
       depend on it, and lookups would miss until software rewrote it.
     - The configuration register has no reset and is kept through both
       resets. Software writes it once after power-up.
     - ``edge_cases`` (core reset after setting the offset)
   * - C4
     - A write with an unused select code never returned ``wr_done``, which
       kept core-busy high and blocked every later write.
     - ``wr_done`` pulses for every write token, and unused codes write
       nothing.
     - ``edge_cases`` (frames with codes 8, 10, 13 to 15 and a missing key
       bank, then a write that must take effect)
   * - C5
     - The header was stamped accepted before the node knew the frame was
       complete. A frame cut after the header passed returned accepted but was
       never written.
     - Frames have a sixth word, the trailer, whose status is written only when
       the whole frame has been taken. A frame without an accepted trailer is
       resent.
     - ``edge_cases`` (frame cut after its header); ``ring_reset``

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 20

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - L1
     - With the bucket table in the macro band next to the input pins, the
       354 request and result pins faced it across a 4.1 um strip. The port
       buffers, their hold buffers and the stage 1 registers crowded there,
       and the first global route of the slice left 1,801 overflows, all in
       that corner.
     - The bucket table stands alone against the north core edge, and the
       pins face 12.5 um of open rows. Its address path (stage 1 to e2) gets
       longer, which the placed timing showed to have margin.
     - Run record *Slice routing* (global route with no overflow); floorplan
       check in CI

Hash select change
------------------

The change of release 1.1 was read against release 1.0's interface, plan and
RTL before its layout ECO was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 20

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - H1
     - A configuration write lands at edge w in a request-free cycle and a
       request is sampled at edge w+1. The offset register takes the new O at
       edge w+1, so the request's bucket index uses the new O. An S registered
       with the request at edge w+1 would still be the old one, so the request
       would take the wrong slot and member on every configuration write under
       traffic.
     - S is held in the configuration register beside O, read in stage 1 in
       the same cycle as O and carried with the request to the slot register.
       A configuration write therefore takes effect at its point like a table
       write.
     - Bench run ``config_timing``, a request in the cycle right after a write
       that changes both fields, checked against the model. The testbench
       ``lpm_select_lag_tb`` (extra bench of both ECO configurations) puts a
       request in every cycle around 24 configuration writes and fails on S
       loaded one cycle after O (planted fault ``select_lag_bad``).
   * - H2
     - Release 1.0 has no input flop on the 28 request bits that reach no bit
       of ``H[2:0]``. They were unread inputs, allowed in the slice
       configuration, and each reaches one of the new hash bits.
     - The ECO adds their input flops beside the other request input flops on
       the same clock gate, the ECO configurations drop the unread-input
       allowance, and the spine's paths to those pins are timed.
     - Sign-off of the ECO slice (design, equiv, slack) and the slice budget
       check on the ECO build, both sides
   * - H3
     - The released final databases are filled, so no site is free for the
       ECO's cells, and removing fill counts as removed start cells.
     - Each ECO starts from its level's routed database before fill, which is
       also the start of its frozen check, and fills afterwards.
     - Frozen check of both ECO configurations
   * - H4
     - The release's vector generator and bench put random data into bits 8:7
       of the configuration register, so most results of three pipelines take
       another slot under the change.
     - The ECO's patch regenerates the vectors and expected results with the
       patched model, and the interface tells software written for release 1.0
       to clear bits 8:7.
     - The ECO's bench runs and model test in CI

A second reading covered the written change itself (interface, plan, RTL,
model and testbench patches, ECO scripts and configurations) against release
1.0 before the first ECO run on the patched synthesis. A trial of the slice ECO
stage on a scratch synthesis of the same change had run before it, to test the
scripts. What it showed, and what became of it:

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 20

   * - Id
     - Finding
     - Action
     - Covered by
   * - R1
     - The ECO design files ran the release's vector files and neither new
       bench test, so H1 and H4 rested on no sign-off bench run.
     - The vector run reads the patched copy's vectors, and ``hash_select``
       and ``config_timing`` join the runs (12, the most allowed).
     - Function group of both ECO configurations
   * - R2
     - The release's timing ECO, run again on the ECO database, repairs setup
       without limits, so it could resize or remove release cells, and it
       locks resized cells while legalizing.
     - The ECO stage gives any release cell that its design repair resized
       its own master back. The timing repair after the ECO's route is the
       ECO's own: no buffer removal, only changed nets rerouted, and a resized
       cell left free while the hold buffers are legalized. dont_touch on the
       release cells was tried and stops both repairs, which must buffer
       release pins.
     - Frozen check of the ECO slice
   * - R3
     - The top's frozen start is its filled final database. A top ECO that
       takes the fill out would count it as removed.
     - The top ECO removes fill only when it must add cells. See the top's
       ECO record for whether it did.
     - Frozen check of the ECO top
   * - R4
     - The 28 new request flops took D straight from their ports, where every
       other request bit has an input buffer.
     - Each such port gets an input buffer of the release's master before
       placement, and hold repair then treats it as its neighbours.
     - Sign-off of the ECO slice (electrical, slack); slice budgets
   * - R5
     - The patch puts new loads on release nets and no stage repaired design
       rules.
     - Tap buffers keep the new wires off the release nets, and the ECO stage
       runs repair_design on placement estimates with the release top's
       margins after legalization. The first ECO run had no tap buffers and
       left the bucket address 155 ps late and 86 pins over the slew limit.
     - Sign-off of the ECO slice (electrical)
   * - R6
     - The patch tool compares registers, outputs and macro inputs but not
       clock gate enables.
     - New flops take the clock of a flop on the same gate in the new
       synthesis. Clock gates are proved as enables by the equivalence check.
     - ``equiv`` and ``rtl`` of the ECO slice
   * - R7
     - Nets matched on 256 random values can collide where a net is nearly
       constant.
     - Only nets with at least 32 of 256 values on either side are reused.
       The equivalence check remains the proof.
     - ``equiv`` of the ECO slice
   * - R8
     - No floorplan check runs on the ECO layout.
     - ``make hash-select-floorplan`` runs the release's floorplan and scan
       check on the ECO's final slice. Every item passes but chain balance:
       the chains hold 391, 404, 364 and 364 flops against the plan's 363 to
       364, because each new flop follows its neighbour in that neighbour's
       chain. Shift time is still set by the spine's chains (1,142 flops).
       Balancing would restitch release scan nets; not done.
     - Open: the check fails on chain balance (working build of run 14c)
   * - R9
     - The test for identical regenerated vectors compares the copy's vectors
       with themselves.
     - The copy keeps the release's vectors beside its own, and a test of the
       patched model holds the two to each other: the requests are the
       release's, a write differs only in bits 8:7 of a configuration line,
       and a result differs only in its slot and member fields. It fails on a
       changed request, write or result status in the release's copy, and
       when that copy is missing.
     - ``make model-test-hash-select`` (in CI)
   * - R10
     - With S never written, the RTL's select defaults to ``H[26:24]`` in
       simulation instead of an unknown.
     - Not changed. The interface requires a configuration write before the
       first request, and four-state simulation covers reset and idle.
     - Four-state check on the patched RTL

Speed grade 1.2 GHz
-------------------

The grade was read against release 1.1's plan, interface, integration notes,
SDC, floorplan scripts and run records before its design work.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 20

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - S1
     - The scan ports cannot close in ``func`` at 1.2 GHz: the pins sit on the
       east edge about 180 um from the chains, and the release's slack on
       them moved by 167 ps goes negative.
     - A scan pipeline register at the head and the tail of every top-level
       chain, beside its pin, kept in a region at the east pins; the slice's
       scan budgets derived again (500 ps for the spine).
     - Trial ``trial1`` (top scan output -57.3 ps) against ``build1`` at
       placement (+159.9 ps); the 1.2 top's sign-off, func and shift; the
       scan shift check through every chain of the 1.2 netlists
   * - S2
     - A fresh synthesis fed to the release's floorplan scripts would grow
       both levels and move the north pair of slices.
     - Die, core, macro band, slice places and pins replayed from files
       written from the release's floorplans; the slice starts at 53.45%
       with its own floorplan check bounds (53.0 to 54.0%); a trial global
       route of the slice first.
     - Trial global route (no overflow); ``make speed-1200-slice-floorplan``
       and ``speed-1200-top-floorplan``; die area goals of both 1.2
       configurations
   * - S3
     - Port budgets scaled to shares of the cycle would break the chip's
       budget.
     - Request and result budgets stay 400 and 450 ps; the integration notes
       have a release 1.2 section.
     - The 1.2 top's sign-off (``sdc``, ``slack``) and flat timing
   * - S4
     - A maximum delay scaled in ``func`` only fails the top's ``sdc`` check
       in ``shift``.
     - Every ``set_max_delay`` is 833 ps in both modes.
     - The 1.2 top's sign-off, ``sdc`` in both modes
   * - S5
     - The slice reset input fails at 1.2 GHz against its budget.
     - Each slice registers ``rst_n`` in a register of its own among its
       loads; the spine feeds the port from the core reset.
     - Trial (-24.5 ps) against ``build1`` (+249.3 ps at placement); the
       slice budget check; ``make reset-equivalence-1200`` with two planted
       faults
   * - S6
     - The idle power run is tied to 1.0 GHz.
     - The period, SDC and bench come from the design file.
     - ``make speed-1200-idle-power`` on the 1.2 build, with its planted
       fault ``idle_power_bad``

A second reading, by one reviewer, covered the grade's written plan, its
constraints and flow changes and the RTL patch against the released design,
before the first full run. What it found and what was done:

.. list-table::
   :header-rows: 1
   :widths: 6 36 38

   * - Id
     - Finding
     - Done
   * - G1
     - Synthesis names each tail register after its ``scan_out`` port, so the
       flow's search for ``scan_out_q`` found no tail.
     - The placement and the floorplan check accept both names; the 1.2
       top was placed and stitched with all 40 registers.
   * - G2
     - Spine chains took the head register's QN, so they inverted once more
       than the slice chains.
     - Each spine chain starts from the head's true output, the net into the
       tail's D; the scan shift check passes every chain.
   * - G3
     - The pipeline registers' region and stitching had not run.
     - ``build1`` placed and routed them; the top's floorplan check follows
       them.
   * - G4
     - The slice's new reset path from the core reset had no timing run.
     - ``build1``: spine to slice ``rst_n`` +347.8 ps at placement; the top's
       sign-off times it.
   * - G5
     - The 1.2 configurations had no planted faults or configuration write
       bench.
     - Each own check has its fault in the 1.2 configurations, with the
       bench and ``select_lag_bad``.
   * - G6
     - The floorplan bounds and CI steps were missing.
     - Bounds 53.0 to 54.0% in ``make speed-1200-slice-floorplan``; CI runs
       the function checks of both 1.2 levels.
   * - G7
     - ``make signoff`` no longer builds releases 1.0 and 1.1.
     - Kept: release 1.1's build is ``make signoff-1.1`` and release 1.0's
       ``make signoff-1.0``, as the grade asks.
   * - G8
     - Interface and integration notes were stale for 1.2.
     - Both have a release 1.2 section.
   * - G9
     - One slice scan output budget leaves the slice side thin.
     - Left at 500 ps; the slice side kept +63.7 ps at placement and the
       slice budget check judges it on the build.
   * - G10
     - The result hold split was not derived again.
     - Kept at the release's 37, 20 and 7 ps; listed as open.
   * - G11
     - Stale comments (shift SDC, reset register placement, a citation).
     - The grade's own files corrected; the release's shift SDC, which the
       1.2 slice reuses, keeps its comment so that release 1.0's stages do
       not run again.
   * - G12
     - The trial record left out the router's extra iterations and the
       reset and hold figures after the tree.
     - Added to the run record.
   * - G13
     - The footprint replay compared only the outline.
     - Macros and pins are compared too.
   * - G14
     - ``scan_in_q`` and ``scan_out_q`` need a lint waiver, since bit 19 is
       on ``ring_clk``.
     - Kept; listed.

Write keep (release 1.3)
------------------------

The RTL change, the changed interface, integration notes and plan, the new
SDCs and the configuration were read by one reviewer before the build, with
simulations of random resets, clock stops and frames (150 seeds) and of
directed cases on the patched RTL. No accepted write was lost outside the
overlap rule, nothing hung, and no unknown value remained after power-up.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 20

   * - Id
     - Finding
     - Fix
     - Covered by
   * - W1
     - Serious. Overlap was stated as both domains in reset at once, but the
       node reads the core's reset through a synchronizer, so a ring reset
       that starts a few ns after the core has left reset still clears the
       request, and a third reset then loses the write.
     - Overlap defined in pin terms with margins (interface, Resets); the
       plan's claim that such a clear costs nothing withdrawn.
     - Interface text; the write keep bench keeps resets that must not
       overlap at least six ``ring_clk`` cycles apart.
   * - W2
     - Serious. "Send the last frame again" after overlapping resets lost
       rows when read literally (11 of 150 runs).
     - Software ordering rules: the last frame accepted before the resets,
       then every frame sent since, in order, before any new frame.
     - Interface text.
   * - W3
     - Serious. After scan test the request and staging register hold scan
       data, which a pair of resets that do not overlap now keeps and
       writes.
     - The power-up sequence is required after scan test too (interface,
       Resets; integration notes, Scan).
     - Interface and integration text.
   * - W4
     - A sentence on frames while ``clk`` is stopped was false: the node
       takes one frame at most.
     - Restated.
     - Write keep bench, stopped clock cases.
   * - W5
     - The power-up overlap of four ``ring_clk`` cycles left one cycle of
       margin in simulation, and the rule stood in three places.
     - Eight cycles, stated in the interface's Resets section.
     - Four-state run; the write keep bench holds both resets 13 cycles at
       power-up.
   * - W6
     - Stale scan chain 19 count and release statements.
     - Chain 19 given as 189 flops for release 1.3.
     - Floorplan and scan check of the 1.3 top.
   * - W7
     - "``test_mode`` bypasses both synchronizers" became ambiguous.
     - "both reset synchronizers".
     - Interface text.
   * - W8
     - Edge counts on acceptance after a core reset hold only with "may".
     - Kept with "may".
     - Interface text.
   * - W9
     - Style: port grouping of the new input, figurative comments, colons.
     - Corrected in the patch and the documents.
     - Reading.
