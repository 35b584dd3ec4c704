Sixth pass
==========

The sixth pass closes the two items that the fifth left open on the top: one hold path at FF in
sign-off, and the spine's side of the slice port budgets. The slice is unchanged (commit c77d98f). The
top is rerun from its ECO on the routed database of the fifth pass (eight threads), then signed off,
and every check of the project's own runs on the final views of both levels.

Hold at FF in sign-off
----------------------

Sign-off read -0.06 ps on ``req1_data[57]`` to ``u_port1.a_data[57]``, where the top's hold stage had
read +2.8 ps. The two sessions took different reference registers for the request pins, and the hold
stage had moved its own:

- The flow's sessions read the SDC before the SPEF, so ``at_mean_arrival`` ranked the registers on
  unannotated wires and chose ``u_port1.slice_req_data[214]``. Sign-off reads the extracted wires first
  and chose ``u_port3.slice_req_data[104]`` at FF.
- The hold stage then took ``clkbuf_leaf_5__3797_``, the leaf buffer above its own reference register,
  to RVT for a hold miss. That clocked the reference 2 ps later and lifted every request pin's hold in
  that session alone. A fresh session on the same database read -3.5 ps on the path.

The ECO and the hold stage now read the SDC again after the SPEF. Their reference registers are then
within 0.7 ps of sign-off's at each corner (the session takes the register nearest the mean at all three
corners, sign-off one corner at a time). The hold stage leaves alone the 32 clock cells above the
reference registers of the session and of sign-off's three corners, which the stage computes the way
the helper does.

Slice port budgets, spine side
------------------------------

The fifth pass missed on two spine-side items of the budget check:

- ``scan_out[0..2]`` setup at SS (-12.4 ps at ``u_slice0/scan_out[2]``). The spine's wire from the slice
  pin to ``scan_out[2]`` ran through six RVT buffers and took 323 ps, 12.4 ps more than the spine's
  share left it at SS.
- Hold at FF on three request and write inputs (-1.1 ps at ``u_slice1/req_data[193]``). The slices'
  flops were clocked 16 to 22 ps after the spine's.

The second came from the ECO's branch balance. It compared each slice's clk pin at its latest arrival
plus the middle of the view's insertion range (161.4 to 216.0 ps at SS) with the spine's latest arrivals,
found the slices 12.5 ps early, and put one BUFx2 in each branch. Flat timing counts each register
midway between its early and late arrival, and the slice's flops by their own mean, 183.7 ps from the
pin at 20 ps of pin slew. Counted that way the slices were already 2 ps early.

Fixes:

- The slice's views stage writes ``lpm_slice_clock_CORNER.txt``, the mean arrival at its 1,455 flops
  from its clk pin for pin slews of 0 to 60 ps. The views themselves did not change (same MD5).
- The ECO balances on the same measure as flat timing. In a session of three corners it reads each
  register's early and late arrival at SS from the timer's path tags. On the fifth-pass database it
  reproduced flat timing's means within 0.3 ps (slices 338.4 to 344.6 ps, spine 322.0 ps at SS).
- Every RVT buffer and inverter on a path from a slice scan output to its pin takes its LVT twin. On the
  fifth-pass database this took fifteen of the sixteen wires from 268 to 340 ps down to 221 to 278 ps
  (the sixteenth, 278 ps, had no RVT buffer).

Runs
----

========  =======================================================  ====================================
Try       Change                                                   Outcome
========  =======================================================  ====================================
a         as above, and request and core scan inputs timed 4 ps    131 hold buffers (11 in the fifth
          early for hold in the ECO and hold stage                 pass); incremental global route still
                                                                   in maze routing after 90 min; stopped
b         without the 4 ps                                         46 hold buffers; incremental global
                                                                   route in maze routing after 30 min
                                                                   on one thread; stopped
c         full global route in the ECO, with the grt stage's       routed, 0 markers; eight scan hops
          settings                                                 in ``u_port0`` miss hold at FF by up
                                                                   to 5.7 ps after the hold stage
d         hold stage walks the launching register's clock path     seven clock buffers to RVT; worst hold
                                                                   +0.5 ps at FF, setup +42.2 ps at SS
========  =======================================================  ====================================

Try b's balance put no buffer in the branches (slices 2.1 ps before the spine's mean at SS). The full
global route of try c planned every clock wire again. The long wire from ``clock_feed7606`` to its gate
came out slower, so ``u_port0``'s request registers were clocked later than its result registers, whose
outputs feed their scan inputs directly. The hold stage could swap only the launching leaf buffer, and
-8.0 ps became -5.7 ps. It now tries every LVT buffer on the launching register's clock path below the
point shared with the capturing register, from the register up.

The hold stage's new procedures first sat in a file that the ECO's stamp covers, so make ran the ECO of
try c again (same database size, 424 cells changed and 46 hold buffers as before). They were then moved
into the hold stage's own script, and the ECO's database was kept across that move with ``make -o``,
since the ECO never calls them. Two tries of the new hold stage failed before it ran: one named an
instance by the timer's name, which the database spells differently, and one read paths that an
earlier swap had left stale (a crash in ``get_property``, as in the fifth pass). The stage now gathers
each round's register pairs before it swaps.

Hold stage of try d::

    Clock gates swapped to LVT for hold: 2 _7606_ _7605_
    Clock buffer clkbuf_3_6__f__3804_ to RVT: worst hold -8.0 to -5.7 ps, setup at SS 42.2 ps
    Clock buffer clkbuf_0__3804_ to RVT: worst hold -5.7 to -3.2 ps, setup at SS 42.2 ps
    Clock buffer clock_feed7608 to RVT: worst hold -3.2 to -1.7 ps, setup at SS 42.2 ps
    Clock buffer clock_delay_424670 to RVT: worst hold -1.7 to -1.4 ps, setup at SS 42.2 ps
    Clock buffer clkbuf_leaf_1__3797_ to RVT: worst hold -1.4 to 0.3 ps, setup at SS 42.2 ps
    Worst hold slack at fast: 0.5 ps

Results
-------

Top sign-off and the own checks on the final views of try d, against the fifth pass:

==================================  =====================  =====================
Figure                              Fifth pass             Sixth pass
==================================  =====================  =====================
Top sign-off                        OPEN, 28 passed        SIGNOFF PASS, 30 checks
Top setup at SS                     +19.0 ps               +38.7 ps
Top hold at FF                      -0.06 ps               +0.45 ps
Top clock slew at TT                56.7 ps                58.0 ps
Top IR drop, VDD / VSS              1.26% / 1.29%          1.26% / 1.29% (127.7 mW)
Flat setup at SS                    +19.5 ps               +37.2 ps
Flat hold at FF                     +3.6 ps                +0.5 ps
Insertion at SS / FF                369.7 / 245.2 ps       347.2 / 230.3 ps
Skew at SS / FF                     68.0 / 59.2 ps         48.9 / 44.3 ps
Slices' flop mean less spine's, SS  +16 to +22 ps          -2.0 to +0.2 ps
Slice budgets, spine setup          -12.4 ps               +18.8 ps
Slice budgets, spine hold           -1.1 ps                +5.1 ps
Slice budgets, slice side           +8.0 ps                +9.8 ps
Top hold buffers                    5.43%                  5.57%
Idle power, TT / SS                 5.28% / 7.86%          5.34% / 7.91%
==================================  =====================  =====================

Both thin margins of the closure issue stand: the top's hold at FF (+0.45 ps in sign-off, +0.5 ps in
flat timing) and the clock slew at TT (58.0 ps against 60 ps). The spine's hold on the result ports at
FF (+5.1 ps) is the thinnest budget share.

Every own check passes: flat timing, the clock report, the slice budgets, hold buffers, SLVT share, scan
shift, the four-state run, clock gating and its faults, idle power, and the hand-off SDC check and its
faults. The plain SDCs of both levels time exactly as the committed ones (0.00 ps apart), and the top's
``func`` SDC reads +0.45 ps of hold at FF.
