Fifth pass
==========

The fifth pass closes the slice port budgets and the surviving mutants of the fourth. It rebuilds the
slice from synthesis on its new constraints (seven threads) and the top from synthesis on the new slice
views (eight threads), and runs both sign-offs and every check of the project's own on the result.

Port budgets
------------

The fourth pass's budget check missed on two classes, both on the spine's side:

- The 32 slice scan ports in ``func`` (-362.5 ps at SS at ``u_slice0/scan_out[3]``). The budget assumed a
  spine register beside the port, and there is none.
- Hold on 259 result ports (-27.0 ps at SS at ``u_slice1/res_data[47]``), whose stage C registers are
  clocked after the slices' mean.

We measured both paths flat on the fourth-pass build, counted from the mean clock of the slice's own
flops, and set the budgets near the middle of each window (plan, section Port budgets):

- ``scan_in`` 750 ps in, ``scan_out[0]`` and ``scan_out[1]`` 750 ps out, ``scan_out[2]`` 740 ps, and
  ``scan_out[3]`` 780 ps, all in ``func``.
- A hold split on ``res_valid`` and ``res_data``: the slice holds them for 37 ps (SS), 20 ps (TT) and 7 ps
  (FF) after its mean clock, a minimum output delay of minus that much. A session with several corners
  takes 7 ps.

On the fourth-pass flat runs the check then passed with 8.2 ps or more on every side, and the
fourth-pass slice met the new constraints in sign-off timing. The check now reads the split from each
mode's SDC, takes bus indices in port names literally, and lists each port group's worst slack.

Slice
-----

The constraint change reruns the slice from synthesis. Synthesis and the floorplan came out with the same
MD5 as the fourth pass, but timing-driven placement differed from there on. The ECO (5 hold buffers,
726 nets routed again) left one router marker, a short on M5 between ``hold_data[7]`` and
``hold_data[8]``::

    violation type: Short
        srcs: net:hold_data\[7\] net:hold_data\[8\]
        bbox = (170.7840, 104.7570) - (170.8080, 104.9930) on Layer M5

Both nets came in on M6 and ran along the first M5 track outside the bucket table's east edge to
``wd_in[7]`` and ``wd_in[8]``, 0.528 um apart, and the approach of ``hold_data[8]`` lay below the other
pin. The mend stage now handles such a pair. It first tries M6 tracks for the approach of the net that
runs past the other pin. Here every track up to 2 um away was blocked by a VSS or VDD strap or by
``hold_data[9]`` and ``hold_data[10]``, which share the same track further up. It then moves the other
net's access outward. ``hold_data[7]`` now reaches its pin on the M5 track one pitch out (170.844 um),
with its M4 stub run on to it.

- A first try at a clear M6 track checked signal nets only, and ``check_drc`` found a short to VSS on
  the M6 strap.
- A second try kept supply metal at the layer's least spacing, and ``check_drc`` found a spacing
  violation to a wide VDD strap.

The stage now keeps supply metal two pitches away. ``check_drc`` on the area reads no marker after the
mend (one before). The mend's views of the slice have the same MD5 as before it, so the top's build did
not restart.

Slice sign-off, full run with ``--record``: SIGNOFF PASS, 28 checks.

=====================  ==============================================================
Item                   Figure
=====================  ==============================================================
Setup, func, SS        +23.2 ps (``scan_in[1]`` to a scan input of ``u_write_control``)
Output setup, SS       +24.0 ps (``scan_out[3]``, budget 780 ps)
Hold, FF               +6.1 ps
Output hold, results   +59.5 ps at SS, +43.5 at TT and +36.5 at FF, against splits of 37, 20 and 7 ps
Clock slew, TT         51.2 ps (limit 60)
IR drop                0.13% VDD, 0.16% VSS, 31.08 mW at TT
Routing, LVS, DRC      clean
=====================  ==============================================================

Top
---

``make top-views NUM_CORES=8`` rebuilt the top from synthesis, since the slice's LEF changed (its
obstruction reaches 125.573 um up the slice, not 125.699). Synthesis came out with the same MD5.

==============  ==============================================================================
Stage           Result
==============  ==============================================================================
Route           17:14 to 18:05
ECO             before: setup +43.2 ps at SS, hold -0.0 ps at FF; three leaves split (50.5,
                60.7 and 66.9 ps at TT); 6 output-path buffers to LVT; 11 hold buffers; 68 cells
                new, resized or moved; every net routed again
Final           setup +36.5 ps at SS, hold -1.0 ps at FF; 1,227 hold buffers, 125.2 um2 (5.4%)
Hold stage      ``_7611_`` to LVT; leaves ``clkbuf_leaf_1__3797_`` (hold 0.9 to 1.6 ps) and
                ``clkbuf_leaf_5__3797_`` (1.6 to 3.6 ps) to RVT; hold +3.6 ps at FF, setup +36.5 ps
==============  ==============================================================================

The first top sign-off read ``hold/func/FF: -0.000671 ns``, from ``req1_data[57]`` to
``u_port1.a_data[57]``, on 2 of 8,322 endpoints, and was stopped in its DRC. The final stage's own timing
reads that path at +2.8 ps, because its SDC session picks a register as the request pins' mean reference
that is clocked 2.8 ps later than the one sign-off picks::

    sign-off   input external delay 0.1827 ns (reference u_port3.slice_req_data[104]/CLK)
    final      input external delay 185.5491 ps

The hold stage was then given a margin, tried at 3 ps and at 6 ps. The candidates of a round are now
gathered before any swap, and a clock gate's swap is kept only if the worst hold does not fall.

- 3 ps: sign-off read -0.06 ps on the same path.
- 6 ps: the stage also took ``_7618_``, the clock gate above that reference register, to LVT. This moved
  every request pin's reference earlier and read -1.6 ps in sign-off timing (3 endpoints).
- The first try at 6 ps crashed in ``get_property`` on a path that a swap had made stale, which led to
  gathering the candidates first.

The stage stays at 3 ps. The miss stands open in the pending list. The fix is for the flow's sessions to
pick sign-off's reference, as the flat timing script already does in ``shift``, and then to rebuild the
top from its tree. That did not fit this session.

Top sign-off, full run with ``--record``: ``SIGNOFF OPEN lpm_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record``

Setup +19.0 ps at SS, hold -0.06 ps at FF on the one open path, clock slew 56.7 ps at TT (limit 60), IR drop 1.26% on VDD and 1.29% on VSS, 127.7 mW at TT; DRC pass, LVS pass, routing pass. Against the fourth pass, hold at FF went from +1.4 to -0.06 ps and clock slew at TT from 57.2 ps to 56.7 ps.

Own checks
----------

On the final views of both levels:

======================  ==========================================================================
Check                   Result
======================  ==========================================================================
Flat timing             met in both modes: setup +19.5 ps at SS, hold +3.6 ps at FF
Clock report            insertion 369.7 ps at SS and 245.2 ps at FF, skew 68.0 and 59.2 ps (PASS)
Slice budgets           FAIL: spine setup on three scan outputs in ``func`` at SS (-12.4 ps at
                        ``u_slice0/scan_out[2]``), spine hold on three inputs at FF (-1.1 ps at
                        ``u_slice1/req_data[193]``); result ports' hold +23.5 ps spine, +9.5 ps slice
Hold buffers            slice 5.88%, top 5.43% (PASS)
SLVT                    slice 12.75%, top 0% (PASS)
Scan shift              PASS, all 20 chains of the final netlists
Four-state              PASS
Clock gating            PASS, and fails on each of its three planted faults
Idle power              PASS: idle 5.28% of full load at TT and 7.86% at SS (routed, SPEF, estimate)
======================  ==========================================================================

The budgets of the scan outputs and the request inputs were derived on the fourth pass with about 10 ps
on each side. In the rebuilt block the slices' flops are clocked 11 to 17 ps later and the spine's 10 ps
earlier (clock report, flop means at SS: slices 330.5 to 336.6 ps against 318.6 to 319.4 in the fourth
pass, spine 314.2 against 323.7), which took that much from the spine's side. The slice side meets
everywhere.

Mutants and clock gating
------------------------

The two survivors of the fourth pass change only the edges that reach a slice's clock pin. The
interface now specifies those edges window by window (section Clocking and power). The sign-off bench may
not reach inside the design: its ``design`` check fails ``bench/inside`` on a reference to
``dut.u_slice0`` and on a ``bind`` into ``lpm_slice`` (both tried on a scratch copy). So the check is the
project's own. ``make clock-gating`` counts the rising edges at the four slice clock pins in 36 cases
and compares them edge by edge with the windows. ``make clock-gating-faults`` plants three faults in
copies of the RTL, and the check fails on each:

==========================  ====================================================================  ======
Fault                       First miss printed                                                    Misses
==========================  ====================================================================  ======
Slice reset term stuck 1    ``slice 0 stops edges 42 inside its windows 3-42``                    16
Slice reset term stuck 0    ``slice 0 passes edges 43-66 outside its windows 3-42``               144
Gate test enable inverted   ``slice 0 passes edges 43-66 outside its windows 3-42``               144
==========================  ====================================================================  ======

The sign-off's mutant run still counts survivor 6 of its draw, since its bench sees only ports. The two
rows stay in the pending list as ``tool:`` rows, and this check stands in.

Router retry
------------

Both ECOs now route through one procedure. It writes the stage's database before the first try and
reads the router's messages from the session. A try that stops on pins without access points is
repeated in a new session from that database, with the named nets' wires taken up. The top's ECO run
with the new code on the fourth-pass inputs gave a database with the same MD5 as the fourth pass's.

The retry path was run on the flow's small ASAP7 example after its global route, with the first try
made to stop by naming a real pin (``_371_/A1``). The second try loaded the saved database in a new
session, took up ``_170_``, routed and wrote the stage's database. A second run, given a router option
that does not exist, stopped with ``the session failed without naming a pin``. The path where the new
session's router names pins again was not exercised.

Not run
-------

- ``make signoff`` from a clean checkout was not run in this pass.
- The flat timing has no typical corner, so the 20 ps split at TT is checked only on the slice side, by
  its sign-off.
