# Embayment-LPM

Embayment-LPM is the SRv6 flexible-algorithm locator resolver of a provider
router ASIC. It serves four packet pipelines, each with one 288-bit request per
cycle and one 64-bit result 15 cycles later, and resolves the destination's
locator by a bucket select, a parallel compare of eight 64-bit interval start
points, a precomputed best-match table, attribute and behavior decode, and a
CRC-32 flow hash into a weighted ECMP group, whose member slot software takes
from one of four groups of hash bits (release 1.1). Software writes the tables through
a register ring on its own clock, and the ring node keeps a write that it has
accepted through a ring reset (releases 1.2 and 1.3). The block is built in ASAP7 at 1.0 GHz
(releases 1.0, 1.1 and 1.3) and at 1.2 GHz (release 1.2) as two levels: four hardened slices (`lpm_slice`, eleven SRAM macros each) as mirrored
pairs around a spine (`lpm_top`) that holds the request and result stages, the
ring node, the write crossing and the root clock gates.

![Routed top with the four slices](runs/lpm_top_routed.png)

## Release 1.3 (write keep): signed off in the working tree (run `wk2`)

Release 1.3 is release 1.1 with a ring node that keeps a table write which
has returned accepted through a ring reset. In releases 1.0 and 1.1 a ring
reset cleared the node's write request, so a write that the core had not yet
completed was lost when a core reset followed, or when `clk` was stopped
until after the ring reset, although its frame had returned accepted. The
change is the patch `eco/write_keep/rtl.patch` (the request holds in ring
reset, and clears only while a new synchronizer of the core reset reads the
core in reset too, as at power-up), with the interface's rules on
overlapping resets, power-up, scan test and stopped clocks (*Embayment-LPM
interface*, sections Resets, Software ordering rules, Clocking and power and
*Release 1.3*). The plan is in *Embayment-LPM plan*, *Write keep (release
1.3)*; the record is `runs/write_keep.rst`.

The slice is release 1.1's, built by the hash select ECO as `make signoff-1.1`
builds it. The top is built afresh from the patched spine by release 1.0's
top flow, on release 1.0's floorplan and that slice's abstract, in
`build/lpm_top_write_keep`, with release 1.1's top limits
(`signoff/lpm_top_write_keep.toml`) and the release's SDCs plus the new
crossing's bound (`constraints/lpm_top_write_keep_*.sdc`).

Figures come from run `wk2`, built step by step in the working tree on
2026-12-24 (flow of 0462ea3), not yet from a clean-checkout `make signoff`.

| Target | Limit | Release 1.1 (clean checkout) | Release 1.3 (`wk2`) |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | PASS, 30 checks | the same slice, rebuilt here: PASS, 31 checks, `record` 20 of 20 against release 1.1's rows; release run PASS |
| Sign-off, top | SIGNOFF PASS | PASS, 32 checks | PASS, 30 checks (`frozen` not applicable), first run with `--record`; `faults` 4 of 4 |
| Release run, top | SIGNOFF PASS with `--release` | PASS, `faults` 10 of 10 | PASS, 31 checks; `faults` 12 of 12 caught, `record` 21 of 21 |
| Setup at SS | met at 1.0 GHz | top +62.5 ps, flat +40.2 ps | top +41.5 ps, flat +44.2 ps |
| Hold | met | top +3.2 ps, flat +3.2 ps at FF | top +3.1 ps, flat +3.1 ps at FF |
| Insertion, skew | 590 ps, 100 ps | 352.9 ps, 56.1 ps | 360.1 ps, 52.6 ps at SS (flat) |
| Clock slew at TT | 60 ps | 55.5 ps | 57.7 ps |
| Static IR drop | 2.5% top | 1.30% (128.5 mW) | 1.30% (128.6 mW) |
| Slice port budgets | both sides meet | +7.7 ps | +1.1 ps (slice side of `u_slice0/scan_out[3]` at SS); `rst_n` slice side +11.6 ps |
| Idle standard-cell power | 15% of full load | 4.49% TT, 6.98% SS (estimate) | 4.49% TT, 6.98% SS (estimate) |
| Own checks | all pass | 14 of 14 | 14 of 14 (`make write-keep-checks`) |
| Function | lock, design, bench, coverage, mutants | pass | pass: lines and branches 100%, mutants 29 of 30 and 20 of 20, with the write keep bench |
| Scan chains | chains pass | spine 1,142, 1,142, 1,140, 187 | spine 1,142, 1,142, 1,140, 189; scan shift passes |

- The write keep bench (`tests/write_keep/lpm_write_keep_tb.sv`) runs 35
  cases a seed: three directed cases of lost writes (ring then core reset
  with `clk` running, ring reset while `clk` is stopped, a whole core reset
  pulse while `clk` is stopped and then a ring reset), and eight reset
  orders (ring then core, ring with `clk` stopped, core then ring, each
  alone, two of each, overlapping) at four places of the write, with every
  lookup checked. It passes on the patched RTL and fails on every seed with
  the planted fault `write_keep_bad` (release 1.1's node). The three
  directed cases were added after run `wk2`; the 1.3 top's function checks
  passed again with them (`make function-top-write-keep`, mutants 29 of 30
  and 20 of 20). The sign-off command runs an extra bench only inside
  `coverage` and `mutants`, which count a failing run of it as an error and
  not as a caught fault, so the fault is judged by the bench run by itself
  (`make write-keep-bench`).
- A reading of the change found three serious faults in the documents
  (overlap stated without the synchronizer's lag, an ambiguous resend rule,
  and the kept request after scan test), all corrected before the build
  (run record, *RTL and benches*).
- The first build (`wk1`) missed the slice budgets on the slice's side of
  `rst_n` (-10.9 ps at SS): an INVx1 drove each slice's port at 226 ps of
  slew. The top's ECO now gives those four inverters an INVx3 LVT.
- CI (`.ci/run` with an empty HOME) on a fresh clone of 0462ea3: 27
  passed, 0 failed, in 10 min 50 s.
- The one surviving mutant of the top's draw (number 7) holds the tap count
  of slice 1 loaded, so that its clock gate never closes. No port of the
  block changes with it; the clock gating check judges it, and its planted
  fault `load_always` is the same change, which that check catches.

![Routed 1.3 top](runs/lpm_top_write_keep_routed.png)

## Release 1.2 (1.2 GHz speed grade): signed off in the working tree (run `build2`)

Release 1.2 is release 1.1's block, hash select included, closed at a core
clock of 1.2 GHz (0.833 ns) at SS in release 1.1's footprint, so that it drops
into the chip unchanged, with release 1.3's ring node, which keeps an
accepted table write through a ring reset. It is a fresh build from RTL at
both levels: release 1.1's RTL with the patch `eco/speed_1200/rtl.patch` (a
scan pipeline register at each end of every top-level chain, and each
slice's own reset register) and release 1.3's `eco/write_keep/rtl.patch`,
the grade's SDCs (`constraints/*_1200_*.sdc`), and release 1.1's die, core,
macro band, slice places and pins replayed from `flow/lpm_*_1200/footprint.tcl`.
The plan is in *Embayment-LPM plan*, *Speed grade 1.2 GHz* and *Write keep*;
the record is `runs/speed_1200.rst`.

Figures come from run `build2`, built step by step in the working tree on
2026-12-25 (flow of 36206f6), not yet from a clean-checkout `make
signoff-1.2`. The slice was rebuilt unchanged (its `record` check matches
run `build1`'s rows, 20 of 20); the top was built again from RTL.

| Target | Limit | Release 1.1 | Release 1.2 (`build2`) |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks, `record` 20 of 20 |
| Sign-off, top | SIGNOFF PASS | PASS, 32 checks | PASS, 30 checks (with `--record`) |
| Release runs | SIGNOFF PASS with `--release` | PASS, both levels | slice: PASS, `faults` 3 of 3; top: FAIL on `faults` alone, 14 of 15, since `slice_budgets_bad` needs a passing slice budget check without it; `record` 21 of 21, every other check passes |
| Setup at SS | met at the grade's clock | slice +7.5 ps, top +62.5 ps, flat +40.2 ps (1.0 GHz) | slice +58.0 ps, top +13.7 ps, flat +13.4 ps (1.2 GHz) |
| Hold at SS, TT and FF | met | slice +6.2 ps, top +3.2 ps, flat +3.2 ps at FF | slice +6.1 ps, top +3.3 ps, flat +3.3 ps at FF |
| Insertion, `clk` pin to any flop or SRAM | 590 ps | 352.9 ps at SS | 364.6 ps at SS, 246.2 ps at FF (flat) |
| Skew across slices and spine | 100 ps | 56.1 ps | 73.0 ps at SS, 62.3 ps at FF (flat) |
| Clock slew at TT | 60 ps | slice 45.5 ps, top 55.5 ps | slice 50.8 ps, top 34.4 ps |
| Hold buffers | under 10% of cell area | pass | pass (slice 5.25%, top 6.50%) |
| Port-register spread | 41.7 ps at 1.2 GHz | | 20.2 ps (top) |
| Own checks | all pass | 14 of 14 | 15 of 16 (`make speed-1200-checks`; slice budgets fail, see Open) |
| SLVT | 35% of cells | pass | pass |
| Idle standard-cell power | 15% of full load, at the grade's clock | 4.49% TT, 6.98% SS (1.0 GHz, estimate) | 5.23% at TT, 7.50% at SS at 1.2 GHz (routed, with parasitics; estimate) |
| Static IR drop | 0.5% slice, 2.5% top | 0.16%, 1.30% | 0.14% (35.64 mW), 1.48% (146.5 mW) |
| Slice port budgets | both sides meet | +7.7 ps | fail on the spine's side: setup -2.0 ps at `u_slice0/wr_valid` (SS), hold -1.4 ps at `u_slice2/wr_addr[5]` (FF); the slice's side meets |
| Scan shift, every chain | chains pass, slice chains balanced | pass (slice chains 391 to 404) | pass: slice chains 381 each, top chains 383 and 1,144, 1,144, 1,142, 191 |
| Floorplan and scan check | pass | slice fails on balance | pass at both levels, and fails on its planted faults |
| Plain SDC check | pass | pass | pass, and fails on its planted faults |
| Die area | 22,614 um2 slice, 107,066 um2 top | 22,613, 107,066 | 22,613, 107,066 |
| Latency, throughput | 15 cycles at the pins, 11 in a slice, 4 lookups a cycle | as specified | as specified (bench), 12.5 ns |
| Function checks | lock, design, bench, coverage, mutants | pass | pass on both 1.2 levels with the write keep bench (lines and branches 100%; top mutants 29 of 30 and 20 of 20) |

- The write keep bench (`tests/write_keep/lpm_write_keep_tb.sv`), run at
  0.833 ns by `make speed-1200-write-keep-bench` and as an extra bench of both
  1.2 configurations, fails on every seed on release 1.2's sources before the
  ring node patch (all three directed cases: ring then core reset with `clk`
  running, ring reset while `clk` is stopped, a whole core reset pulse while
  `clk` is stopped and then a ring reset), and passes on the patched ones.
  Its planted fault `write_keep_bad` is in both 1.2 configurations.
- The ring clock leaf that missed the slew limit in `build1` (98.0 ps at TT)
  is closed: where the ECO splits a leaf, the buffer that keeps part of it now
  moves to the middle of that part (`TOP_LEAF_BUFFER_MOVE`, set by the grade).
  The pending rows are gone.
- A split leaf's copy stands among its registers and can be far from its
  parent's buffer, which the ECO times without wires. In `build2` one ring
  leaf's copy clocked the ring output registers 59 ps late and
  `ring_in_first` missed hold at FF; the trim stage now repairs the ring
  domain's hold on the extracted ECO.
- The surviving mutant of the top's draw (number 8) holds the tap count of
  slice 1 loaded, so that its clock gate never closes. It is the survivor of
  release 1.3's draw, which the clock gating check's fault `load_always`
  catches.
- CI (`.ci/run` with an empty HOME) on a fresh clone of bcd7236: 28 passed,
  0 failed, in about 18 minutes beside the top's flow.

Open for release 1.2:

- The slice budget check fails on the spine's side by 2.0 ps of setup on
  `u_slice0/wr_valid` at SS and 1.4 ps of hold on two write address ports of
  slice 2 at FF, while flat timing meets (+13.4 ps, +3.3 ps). The result
  ports' hold miss of `build1` (-9.5 ps at FF) is cleared (+9.6 ps). While it
  fails, the top's release run cannot judge the planted fault
  `slice_budgets_bad` and fails on `faults` (14 of 15 caught). A post-route
  ECO of the top for these ports was not tried.
- Not yet from a clean checkout: `make signoff-1.2` has run only step by step
  in the working tree. No repeat build of the 1.2 top was made.
- Thin margins: hold +3.3 ps at FF at the top and flat.
- `duplicates` reports one pair inside the write keep bench: the directed
  cases' check of the settled entry and next frame repeats the shape of
  the random cases' (nine lines), not merged.
- Pictures: `runs/lpm_slice_1200_routed.png`, `runs/lpm_top_1200_routed.png`.

![Routed 1.2 top](runs/lpm_top_1200_routed.png)

## Release 1.1 (hash select): signed off from a clean checkout

Release 1.1 lets software choose which hash bits give the member slot (S,
bits 8:7 of the configuration register; see *Embayment-LPM interface*,
*Releases*). It is made as a functional ECO, `hash_select`, on release 1.0's
routed databases, with release 1.0's RTL, scripts and databases left as they
are. The RTL, model, vectors and testbench change only as patches in
`eco/hash_select/`, which `make hash-select-sources` applies to a copy.

Figures come from one `make signoff` on a fresh clone of d150d36 (build
linked to an empty folder, the locked limits beside the checkout), 18:37 to
21:58 UTC on 2026-12-23, 3 h 20 min 40 s on 15 cores, last line "0 steps failed".
Run record *Hash select ECO*, section *Sixth pass: clean checkout*; runs
table rows `hs_clean_*`. The build equals the working build of run 14c byte
for byte (databases and netlists compared), so run 14c's figures and record
rows stand. Release 1.1 also repeated on a second machine: a clean checkout
of 92d05f7 with the lock beside it ran `make signoff` from 22:40 to 02:05 UTC
(3 h 25 min 40 s), "0 steps failed", and every figure of the table below came
out equal.

| Target | Limit | ECO slice | ECO top or flat |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 30 checks | PASS, 32 checks (`levels` reads the ECO slice) |
| Release run | SIGNOFF PASS with `--release` | PASS, 30 checks (`faults` not applicable); with the fault of dbcde89, PASS, 31 checks, 1 of 1 caught | PASS, 32 checks; `faults` 10 of 10 caught |
| `frozen`: release cells moved, removed | none | 0, 0 (1,473 added, 4 resized) | 0, 0 (none added, 1 resized) |
| `equiv`, `rtl` against the patched RTL | pass | 6 of 6, 7 of 7 | 6 of 6, 6 of 6 |
| Setup, SS | met at 1.0 GHz | +7.5 ps | top +62.5 ps, flat +40.2 ps |
| Hold | met | +6.2 ps at FF | top +3.2 ps at FF, flat +3.2 ps |
| Clock slew at TT | 60 ps | 45.5 ps | 55.5 ps |
| Static IR drop | 0.5% slice, 2.5% top | 0.16% (31.29 mW) | 1.30% (128.5 mW) |
| Slice port budgets | both sides meet | +7.7 ps (setup, `u_slice3/scan_out[3]`) | spine +13.3 ps setup, +26.6 ps hold |
| Idle standard-cell power | 15% of full load | | 4.49% at TT, 6.98% at SS (estimate) |
| Own checks | all pass | | 14 of 14 |
| Throughput | 4 lookups a cycle | | 4 (sign-off bench) |

- The top needed no timing ECO: the newly registered request pins had
  +588.1 ps of setup at SS and +42.6 ps of hold at FF.
- Own checks (`make hash-select-checks`): flat timing, the tap-by-tap clock
  report, slice budgets, hold buffers, SLVT share, the plain SDC check and
  its faults, scan shift through every chain, four-state, clock gating and
  its faults, and idle power (12 checks). The clean run's 14 of 14 also
  counted the BDD check of the flow hash and its planted fault. That check
  stood in for the sign-off's `equiv` while `equiv` had a `tool:` row; `equiv`
  now passes 6 of 6 against the patched RTL and compares the same registers'
  next states, so the check, its script and its fault `cone_equiv_bad` were
  retired (0b210c1).
- Function: both ECO configurations pass `lock`, `design`, `bench`,
  `coverage` and `mutants` (`make function-hash-select`, a step of CI):
  12 bench runs, lines and branches at 100%, mutants 30 of 30 and 20 of 20,
  and 4 lookups a cycle (run record *Hash select ECO*, *Function*).
- CI (`.ci/run` with an empty HOME) on a fresh clone of 4ce201f: 19 passed,
  0 failed, in 10 min 10 s.
- After the run, dbcde89 gave the slice ECO configuration a planted fault
  of its own (`cone_equiv_bad`, a netlist fault for the BDD check of the
  flow hash). `signoff run --release` with it, on the clean run's build
  (14 threads, 22:02 to 22:09 UTC): SIGNOFF PASS, 31 checks passed,
  `faults` 1 of 1 caught. The fault left with its check (0b210c1).
- Both ECO configurations now also carry the configuration write bench
  (`tests/hash_select/lpm_select_lag_tb.sv`, an extra bench that counts for
  coverage and mutants) and its planted fault `select_lag_bad` (S loaded one
  cycle after O). Their function checks pass with it (bench 15 of 15 on the
  slice, 16 of 16 on the top), and `faults` catches it.
- Open for release 1.1: see *Status*. The floorplan and scan check on the
  ECO slice fails on chain balance.

![Routed ECO slice of run 14c, new cells in green](runs/lpm_slice_hash_select_routed.png)

## Release 1.0

Release 1.0 is commit 516d89f. From a clean clone with an empty build folder,
`make signoff` (at that commit; the same build is `make signoff-1.0` now)
built both levels to GDS and their hand-off views, signed off
the slice and the top, ran every check of the project's own, and ran
`signoff run --release` on both levels. Every step passed: SIGNOFF PASS on
both levels (slice 28 checks passed, top 30), every own check, and both
release runs (slice 29 checks passed, top 30, with every planted fault caught). The run took
4 h 33 min (02:55 to 07:28 UTC on 2026-12-22) on 15 cores. Its record, with each step's time, thread count and
figure, is *Release 1.0* in `runs/release_1_0.rst`. Every database and view of
both levels from the clock tree on has the same content as the working build
of the sixth pass (the dates inside SPEF and GDS differ, and the slice's plain
SDCs write their two SRAM derates in the other order).

Rebuilt on another machine at the same thread counts, the slice came out with
these figures and the top did not (14,636 cells against 14,631, setup +32.0 ps
against +38.7), every check passing. The first database that differed was
the top's placement: `optimize_mirroring` flips a different set of cells in
each run, and the clock tree built on it then differs. The top's placement no
longer mirrors cells (8f96e52), and two builds then give the same databases up
to extraction (run record *Release 1.0*, *Rebuild on another machine*). So
the slice's figures below are exact, and the top's are those of 516d89f: a
top rebuilt now has 14,586 cells, and its sign-off (flow of 8f96e52) gave
setup +62.5 ps and hold +2.5 ps at FF with every other check passing and the
record renewed. That rebuilt top is the start of release 1.1.

The clone was made at e368521 and fast-forwarded to 516d89f during the top's
build. 516d89f changes only the text that one planted fault of the top's
configuration must print; no build step reads that file, and the top's
sign-off and release runs that read it started after the fast-forward.

## Targets and results

Figures are from the release 1.0 run (run record *Release 1.0*). The RTL is
frozen at c9fca1b. Timing through the SRAMs rests on their typical-only models
and is an estimate.

| Target | Limit | Slice | Top or flat |
|---|---|---|---|
| Setup, func and shift, SS | met at 1.0 GHz | +23.2 ps | top +38.7 ps, flat +37.2 ps |
| Hold, SS, TT and FF | met | +6.1 ps at FF | top +0.45 ps at FF, flat +0.5 ps at FF |
| Insertion, `clk` pin to any flop or SRAM | 590 ps | | 347.2 ps at SS, 230.3 ps at FF, flat |
| Skew across slices and spine | 100 ps | | 48.9 ps at SS, 44.3 ps at FF, flat |
| Hold buffers | under 10% of cell area | 5.88% | 5.57% |
| Idle standard-cell power | 15% of full load | | 5.34% at TT, 7.91% at SS, routed with parasitics (estimate) |
| SLVT | 35% of cells | 12.75% | 0% |
| Static IR drop | 0.5% slice, 2.5% top | 0.16% (31.08 mW) | 1.26% / 1.29% (127.7 mW) |
| Clock slew at TT | 60 ps (sign-off) | 51.2 ps | 58.0 ps |
| DRC, LVS, router markers | clean | clean | clean |
| Sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 30 checks |
| Release run | SIGNOFF PASS with `--release` | PASS, 29 checks | PASS, 30 checks |
| Slice port budgets | both sides meet | +9.8 ps (hold, FF) | spine +5.1 ps (hold, FF) |
| Hand-off SDC | reads alone, times as committed | 0.00 ps apart | 0.00 ps apart |
| Throughput | 4 lookups a cycle | | 4 (sign-off bench) |
| Latency | 15 cycles at the pins, 11 in a slice | 11 | 15 (checked on every result) |
| Outline | 1:1 to 1.5:1, channels at most 10 um | 177.07 x 127.71 um | 400.14 x 267.57 um, 1.495, 9.956 um |

The standard-cell power leaves the SRAMs out, as the idle-power target states.
The `lock` check reads not applicable in the clone, which has no copy of the
locked limits beside it; in the working tree it passes.

Estimates, resting on the typical-only SRAM models (10% derate at every
corner): timing of every path that starts or ends at an SRAM, at both levels
and flat, with the slice's Liberty views that carry those paths; the IR drop,
which counts each macro at its specified power; idle and full-load power.

Beside the release run, CI (`make ci` through `.ci/run`, with an empty HOME)
passed on a fresh clone of 516d89f: 13 passed, 0 failed, in 12 min 23 s. Not
exercised by any run: the router retry path in which the new session names
pins again.

## Documents

- `doc/plan.rst`: the specification as built, with floorplan, clocking, scan,
  power and the derivation of the main sizes and margins.
- `doc/interface.rst`: ports, fields, tables, the write ring, resets; what a
  testbench is written from.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: what chip integration needs to know.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that
  decided something.

## Tools

The flow needs OpenROAD, Yosys (with `read_slang`), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator, Icarus Verilog, KLayout, Python
3 with pytest, and `jq`. Sign-off is the installed `signoff` command, which the
project needs and configures in `signoff/` (one configuration per level; the
limits files there are locked copies of the specification's).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock comparison, the reference model's tests, the patched sources
of release 1.1 with their four-state and clock gating runs and the function
checks of both ECO configurations, the 1.2 sources and the function checks of
both 1.2 configurations and the write keep bench at 0.833 ns, the 1.3 sources with their four-state and clock
gating runs, the write keep bench and the function check of the 1.3 top, the
function checks of
both levels (`signoff run --only lock,design,bench,coverage,mutants`), the flow
of both levels through placement, the floorplan and scan check of each placed
level (also seen failing on a broken copy of the top), the four-state run, the
slice clock gating check with its planted faults, and `signoff run --early` on
each placed database. Its last line counts the steps that passed and failed.

Other targets: `make views` builds both levels to GDS and writes the hand-off
views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) under
`build/LEVEL/views` (the SDCs written as plain SDC by the timer).

`make signoff` builds release 1.3, signs off and release-runs its top and
release 1.1's slice, and runs every own check on the 1.3 build (`make
write-keep-checks`, 14 checks), in four phases at pinned thread counts: the
released slice to its views (12 threads) beside the 1.3 sources and their
RTL simulations; the slice ECO to its views (7 threads) beside the 1.3 top's
function checks; the 1.3 top to its views (8 threads) beside the slice ECO's
sign-off and release runs (4 threads); the top's sign-off (10 threads) and
release run (12 threads) beside the own checks. It has not yet run whole from
a clean checkout; run `wk2` ran its steps one by one.

`make signoff-1.2` builds release 1.2 at both levels, signs off and
release-runs both 1.2 configurations and runs every own check on the 1.2
build (`make speed-1200-checks`, 16 checks), in three phases: the slice to its
views (12 threads) beside the 1.2 sources; the top to its views (10 threads)
beside the slice's sign-off and release runs (4 threads); the top's sign-off
(10 threads) and release run (12 threads) beside the own checks (2 threads a
check). It has not yet run whole from a clean checkout.

`make signoff-1.1` builds release 1.0's databases, runs both hash select ECOs on
them, signs off and release-runs both ECO configurations and runs every own
check on the ECO build, in four phases (see the Makefile), each step at a
pinned thread count and logged to `build/signoff_steps/STEP.log`:

1. the released slice to its views (12 threads), beside the patched sources
   and their RTL simulations (four-state, clock gating and its faults);
2. the released top to its views (8 threads), beside the slice ECO to its
   views, its sign-off and its release run (7 threads);
3. the top ECO to its views (7 threads);
4. the ECO top's sign-off (10 threads) and then its release run (12
   threads), beside every own check on the ECO build (2 threads a check).

`make signoff-1.0` is release 1.0's build, which runs in four phases, each of
two lanes side by side at pinned thread counts (set for 15 cores in the
Makefile), and logs each step to `build/signoff_steps/STEP.log`:

1. the slice to its views (12 threads), beside the four-state run and the
   slice clock gating check with its planted faults;
2. the top to its views (12 threads), beside the slice's sign-off and its
   release run (`signoff run --release`, 3 threads);
3. the top's sign-off (10 threads), beside every own check on the final views
   (flat timing, the tap-by-tap clock report, slice budgets, hold buffers, SLVT
   share, scan shift, idle power, and the check of the plain hand-off SDCs with
   its planted faults);
4. the top's release run (14 threads).

Every step runs, and the last line counts the steps that failed. Each own check
also has a planted fault in its level's sign-off configuration, which the
release runs plant and run. Stages of the flow (`make slice-place`,
`make top-route` and so on) are redone only when their inputs' content
changes. Build results go to `build/`, which may be a link to a cache folder.

## Status

Figures in this section come from the commits named with them. Release 1.3
is built in the working tree (run `wk2`, flow of 0462ea3): its top is signed
off (SIGNOFF PASS, 30 checks) and release-run (PASS, `faults` 12 of 12), release 1.1's slice rebuilt
on this machine signs off and release-runs as before, and 14 of 14 own checks
pass; see *Release 1.3*. Release 1.2, now with release 1.3's ring node, is
built in the working tree (run `build2`, flow of 36206f6): its slice is
signed off (SIGNOFF PASS and release PASS), its top is signed off (SIGNOFF
PASS, 30 checks), its release run fails only on `faults` (14 of 15, the slice budget check's fault cannot be judged while that check fails), and 15 of its 16 own checks pass (the
slice budgets miss by up to 2.0 ps); see *Release 1.2*. Release 1.0
(commit 516d89f, run record *Release 1.0*) is built and signed off from a
clean checkout: SIGNOFF PASS and `signoff run --release` PASS on both
levels, and every own check passes. Release 1.1 is built and signed off
from a clean checkout of d150d36 (run record *Hash select ECO*, *Sixth
pass: clean checkout*). `signoff/pending` is empty.

Closed in this landing (release 1.2's write keep, overlap of resets):

- Release 1.2 keeps an accepted table write through a ring reset, as
  release 1.3 does: its sources take release 1.3's ring node patch, its
  SDCs bound the new crossing at 833 ps, and both 1.2 configurations carry
  the write keep bench and its fault. The bench gained three directed cases,
  which fail on release 1.2's sources before the mend and pass after it.
- The 1.2 top, built again from RTL, is signed off: the ring clock leaf's
  slew (98.0 ps in `build1`) is 34.4 ps, and the two pending rows are gone.
  The slice budgets' result hold miss of `build1` is cleared.
- The interface counts the core side of overlapping resets in `clk` edges,
  from the second edge after the fall of `rst_n` to two `ring_clk` cycles
  after the fourth edge after its rise, so that it lasts while `clk` is
  stopped (*Resets*; the plan's *Write keep* derives it). The interface
  (*Releases*, *Release 1.2*, *Release 1.3*) and the integration notes
  (*Release 1.2*) state release 1.2's ring node and chain 19 of 191 flops.
- CI on a fresh clone of bcd7236: 28 passed, 0 failed.

Open for release 1.2: see *Release 1.2*.

Closed in the previous landing (release 1.3):

- A table write that returned accepted is no longer lost when a core reset
  follows a ring reset or a ring reset comes while `clk` is stopped
  (`eco/write_keep/rtl.patch`, write keep bench and its fault).
- The interface and integration notes now state: ring words at edges 1 and
  2 of a ring reset are forwarded and parsed; a trailer within three
  `ring_clk` edges of a core reset may still be accepted and is written
  after it; acceptance after a core reset that came and went since the
  header; when `clk` and `ring_clk` may stop and what happens to frames
  meanwhile; overlapping resets in pin terms, with the resend rule; the
  power-up sequence, also after scan test.
- The 1.3 top: built, signed off, own checks 14 of 14; the slice's side of
  `rst_n` mended by a stronger driver in the top's ECO.

Open for release 1.3:

- No clean-checkout `make signoff` yet. A second build of the top gave the
  same databases, DEF and views byte for byte (SPEF apart from its header;
  the GDS differs in 1,098 bytes, not examined; run record, *Not run*).
- Thin margins: hold +3.1 ps at FF (top and flat), the slice's side of
  `u_slice0/scan_out[3]` +1.1 ps at SS.
- The write keep bench's planted fault is judged by `make write-keep-bench`,
  because the sign-off command's `coverage` and `mutants` count a failing
  run of an extra bench as an error, not as a caught fault.
- The bench allows either outcome for overlapping resets, and reaches the
  window between a row's write and its acknowledge only by aim, since the
  interface gives no latency for the crossing.
- Duplicated lines that `duplicates` reports between the new bench and the
  other benches (clocks, finish, frame driving) and between the 1.3 make
  files and their release 1.1 and 1.2 models.

Closed in an earlier landing (release 1.2's first build and release 1.1's follow-ups):

- Release 1.2's trial, RTL fixes, constraints, footprint, flow and own checks
  (run record *Speed grade 1.2 GHz*); review rows S1 to S6 and a second
  reading G1 to G14 in *Design review*.
- Release 1.1 repeated on a second machine (see *Release 1.1*).
- The flow hash BDD check retired; the configuration write bench and its
  fault added to both release 1.1 configurations and both 1.2 ones.

Closed in an earlier landing:

- `make signoff` from a clean checkout: 3 h 20 min 40 s, no step failed; both ECO
  configurations SIGNOFF PASS and release PASS, every own check passing.
  Its phases were rearranged in d150d36 (the slice ECO's sign-off and
  release runs follow the slice ECO; the top's release run follows its
  sign-off beside the own checks); the earlier estimate of 5 h 40 min came
  from release 1.0's step times on another machine.
- The build reproduced the working build of run 14c byte for byte,
  including the top start at 8 threads, so run 14c is a one-`make` result.
- Review row R9: the patched model's test now holds the regenerated
  vectors to the release's, and runs in CI (09548b1).
- Review row R8: the release's floorplan and scan check now runs on the
  ECO slice (`make hash-select-floorplan`). It fails; see *Open*.
- The slice ECO configuration's planted fault (dbcde89): its release run
  on the clean build caught it (1 of 1).

Closed in earlier landings of release 1.1 (run record *Hash select ECO*,
*Fifth pass* and before):

- Slice ECO sign-off: SIGNOFF PASS on runs 14b and 14c (flows of c47bd64 and 1c76af9), with
  `equiv` passing against the patched RTL (parity registers on the new
  synthesis's gates). Three causes of run 13's misses were found and fixed.
  - Hold at FF: the slew stage's design repair had put a repeater on a
    release scan net. It now leaves release nets alone unless the ECO
    changed their pins or they have a pin over 300 ps.
  - Clock slew at TT: the ECO's tap nets added about 4 fF of coupling to a
    release clock leaf. A leaf over 56 ps at TT after the ECO route now gets
    a copy of its driver.
  - The short at the bucket table: nets driven by inverters are tapped on
    the inverter's input and keep their release wires.
- Slice budgets on the ECO build: output ports under 20 ps of setup at SS
  get SLVT twins on their worst path after the mending. Every own check
  passes on run 14c, 14 of 14.
- Top ECO sign-off: SIGNOFF PASS with `levels` reading the passing slice.
- The slice ECO's release run: PASS.
- Record rows of both ECO configurations, from this build.
- `config_timing` in gate simulation (a bench fault).
- The two mutant `tool:` rows, and the slice's `equiv` `tool:` row.
- The top's `macros` miss.
- The top's rebuild between machines: `optimize_mirroring` was removed
  from the top's placement (8f96e52) and the record renewed (13a299c).
- `limit_cells` taken out of the pending list. The planned size is in
  *Embayment-LPM plan*, *Sizing*.
- The ECO wires in the bands outside release 1.0's box.
- The specification, plan, review (H1 to H4, R1 to R10) and patches.

Open:

- The floorplan and scan check on the ECO slice (`make
  hash-select-floorplan`; its command run on the clean run's final
  slice) fails on chain balance: 391, 404, 364 and 364 flops against
  the plan's 363 to 364, because each new flop follows its neighbour in
  that neighbour's chain. Every other item passes. Shift time is still set
  by the spine's chains (1,142 flops). Balancing would restitch release
  scan nets; not done. It is not among the own checks of `make signoff`.
- Thin margins: slice setup +7.5 ps at SS, top hold +3.2 ps at FF.
- The repair's marker passes and the mending stayed idle in run 14b (every
  route ended with 0 markers); they are still in the flow, and in runs 9b
  and 11 they made the bucket table's marker worse.
- The design repair stage's timer keeps a buffered flop net's old wires, so
  a second round of stronger drivers would judge those nets on stale
  parasitics. Run 14b's second round found nothing to upsize.
- The clock leaf copy is judged on the ECO route's extraction, with the
  new leaf's wires estimated as none until the next extraction; run 14b's
  sign-off reads 45.5 ps.
- Bench weaknesses: the bench's clocks have no start value, so random
  starts shift its random draws; the run limit can free the cycle before a
  traffic phase's first free cycle. The one-cycle lag of S behind O that
  this list named is caught: with S loaded one cycle after O the locked
  runs `hash_select` and `config_timing` fail, and so does the new
  configuration write bench. The only one-cycle lag that no bench sees is S
  read from the configuration register one stage later, in stage 2, which
  gives the same results at every port, since a write is taken only in a
  request-free cycle. It departs from the plan's wording (S read in the
  cycle in which O is read) and only a structural check could see it.
- The slice's placement still calls `optimize_mirroring`, the hazard that
  made the top vary; four slice builds gave the same placement, the last
  the clean run of d150d36.
- Thin margins of release 1.0, kept and reported: the top's hold at FF
  (+0.45 ps in its release sign-off, +2.5 ps after the placement fix), clock
  slew at TT (58.0 ps against 60 ps), and the spine's hold share on the
  result ports at FF (+5.1 ps).
- The plain hand-off SDC carries one reference register for both corners, and
  the slice's result ports carry the smallest hold split (7 ps, that of FF) at
  every corner.
- The router's retry in a new session ran in slice ECO runs 4, 9b and 11 (try 2
  succeeded); a third try, in which the new session names pins again, has
  not run.

The slice is 8,385 cells in its routed netlist (run record *Release 1.0*),
not the 22,000 of the first estimate:
the trial synthesis of every key count is in `runs/keys_trial.rst`, and
`doc/plan.rst` explains why KEYS stays 8.
