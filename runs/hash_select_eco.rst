Hash select ECO
===============

Release 1.1 adds the hash select S to the configuration register and takes the member slot from
``H[8S+2:8S]``. It is built as a functional ECO on release 1.0's layout. This record covers the
session that wrote it: patches, patch tool, slice ECO runs, and what did not run.

Change and patch
----------------

The RTL change (``eco/hash_select/rtl.patch``) adds 68 flops a slice: ``u_bucket_select.hash_select``
(2), ``u_flow_hash.select_stage2`` (2), ``u_flow_hash.partial_high`` (36) and the 28 ``s1_request`` bits
that release 1.0 left unread. The patched RTL was synthesized with the release's script (1,523 flops
against 1,455). ``hash_select_patch.py`` compared it with the netlist of release 1.0's routed slice
before fill over 256 random start states:

::

   registers added: 68
   registers with a new next state: 3  (u_flow_hash.slot[2:0])
   cells added: 829  (68 flops, 761 gates: 656 XNOR2, 86 XOR2, 19 others)
   start nets reused: 295

The release's parity trees feed the new bits where they match, and the old slot logic (net
``u_flow_hash.slot_next[b]``) became group 0 of the new selection, so no release cell lost its last
load. Seen failing: with one AND2 of the synthesized netlist changed to OR2, the tool found one
register with a new next state and patched it with four cells.

Function
--------

``make function-hash-select`` (de4f757): both ECO configurations pass lock, design, bench, coverage and
mutants. Twelve bench runs pass at each level, lines and branches are covered to 100% (top 283 and 128,
slice 164 and 72), mutants 30 of 30 and 20 of 20 are caught at each level, and the workload runs 4
lookups a cycle. The new runs ``hash_select`` and ``config_timing`` fail on release 1.0's RTL and on
scratch copies of the patched RTL with S sampled beside the request (H1), S written two cycles late, S
cleared by the core reset, and (``hash_select`` only) S not written in test mode. A lag of S of exactly
one cycle behind O is not seen by any run, since the write's free cycle hides it.

Slice ECO runs
--------------

Each run started from release 1.0's ``5_4_mend.odb`` and applied the same patch (68 flops, 761 gates,
295 release nets reused). They differ in how the new cells were placed and which nets were routed
again.

=====  ==========================================  ====================================================
Run    Placement and routing                       Outcome
=====  ==========================================  ====================================================
0      Scratch synthesis of the change, before     Routed (85 markers after 8 stubborn iterations), then
       the patches were committed                  stopped. Tested the scripts only.
1      New cells at the mean of their pins, loads  3,927 nets rerouted, 1 marker. Setup -155.3 ps at the
       straight on release nets, release cells     bucket address, 86 pins over the slew limit. The
       dont_touch                                  release's timing ECO stopped on RSZ-3009: hold repair
                                                   cannot buffer in front of a dont_touch pin.
2      Tap buffers on reused release nets, design  6,309 nets rerouted, 1 marker. Setup -435.5 ps: the
       repair after legalization, release cells    router detoured release request nets through the full
       given back their masters                    strip at the pins (``s1_request[203]`` QN from 43.7 to
                                                   361.7 um). The release's timing ECO stopped on
                                                   RSZ-0074 on that net.
3      As 2, new cells but flops spread to bins    Wire length +40% at placement, 7,391 nets rerouted;
       under 50% full, neighbours within 2 um      global route ran for 20 min on congestion and was
       rerouted                                    stopped.
4      As 3 with bins under 70% full, only nets    1,487 nets rerouted, routed after one retry, 1 marker.
       with changed pins rerouted                  Setup -15.3 ps, hold -24.1 ps on the extraction. The
                                                   release's timing ECO then ended in GRT-0116 (global
                                                   route congestion) on the 2,406 nets it reroutes.
5      Run 4's route, with the ECO's own timing    123 nets rerouted, marker mended, filled. The final
       repair (only changed nets rerouted)         stage's extraction showed setup -162.6 ps: the tap
                                                   and input buffer nets had the names of their
                                                   buffers, so SPEF gave no parasitics for them
                                                   (STA-1652) and the repair had timed them without
                                                   wires.
6      Run 4's route with those nets renamed       See the results below.
       (``_net``), extraction and repair again
=====  ==========================================  ====================================================

The cause in runs 1 to 3 is where the flow hash lives: the release placed it in the 17 um strip at
the request pins, whose 10 um bins are 87% to 91% full (south of the macro band's top), while the
rows north of the band stand nearly empty. Every new cell that starts at the mean of its pins lands
in that strip.
