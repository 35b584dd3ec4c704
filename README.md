# Embayment-LPM

Embayment-LPM is the SRv6 flexible-algorithm locator resolver of a provider
router ASIC. It serves four packet pipelines, each with one 288-bit request per
cycle and one 64-bit result 15 cycles later, and resolves the destination's
locator by a bucket select, a parallel compare of eight 64-bit interval start
points, a precomputed best-match table, attribute and behavior decode, and a
CRC-32 flow hash into a weighted ECMP group, whose member slot software takes
from one of four groups of hash bits (release 1.1). Software writes the tables through
a register ring on its own clock. The block is built in ASAP7 at 1.0 GHz as two
levels: four hardened slices (`lpm_slice`, eleven SRAM macros each) as mirrored
pairs around a spine (`lpm_top`) that holds the request and result stages, the
ring node, the write crossing and the root clock gates.

![Routed top with the four slices](runs/lpm_top_routed.png)

## Release 1.1 (hash select): not signed off

Release 1.1 lets software choose which hash bits give the member slot (S,
bits 8:7 of the configuration register; see *Embayment-LPM interface*,
*Releases*). It is made as a functional ECO, `hash_select`, on release 1.0's
routed databases, with release 1.0's RTL, scripts and databases left as they
are. The RTL, model, vectors and testbench change only as patches in
`eco/hash_select/`, which `make hash-select-sources` applies to a copy.

State at this landing (figures from the commits named, run record
*Hash select ECO* in `runs/hash_select_eco.rst`):

- Function: both ECO configurations pass `lock`, `design`, `bench`,
  `coverage` and `mutants` (`make function-hash-select`, at de4f757): 12 bench
  runs with the two new ones (`hash_select`, `config_timing`), lines and
  branches 100% at both levels, mutants 30 of 30 and 20 of 20 caught at both
  levels, 4 lookups a cycle.
- Slice ECO (run 6 of the record, flow and configuration of 702c56a):
  built from release 1.0's routed slice before fill to GDS and views. 68
  flops and 1,144 other cells added (patch, input and tap buffers, design
  and hold repair), none moved or removed: `frozen` passes with its goals.
  Sign-off reads SIGNOFF FAIL, 24 checks passed, with setup +7.8 ps and
  hold +3.5 ps. Failed: `electrical` (112 pins over the slew limit at SS,
  at tap buffer inputs on request nets that the ECO route detoured),
  `routing` and `lvs` (one M5 short between `hold_data[8]` and
  `hold_data[9]` at the bucket table), `equiv` (5 parity registers
  undecided; `rtl` passes), `gatesim` (`config_timing` fails from random
  start states on the new synthesis and the final netlist alike), and
  `record` (no row yet).
- Top ECO: the released top timed on the ECO slice's views needs no timing
  ECO (setup +62.2 ps, hold +2.5 ps at FF; the 28 newly timed request pins
  of each slice have hold +40.6 ps at FF and setup +605 ps at SS). Its
  final stage, GDS and views ran on the ECO folder. Sign-off
  (configuration of 702c56a, 14 threads) reads SIGNOFF FAIL, 26 checks
  passed, with setup +64.0 ps, hold +3.2 ps, no cell moved, removed or
  added (`frozen` and its goals pass). Failed: `levels` (the ECO slice's
  run fails), `macros` (the ECO slice's LEF differs from release 1.0's in
  its threshold-voltage layer obstructions), `lvs` (a VDD to VSS short
  traced through the insides of `u_slice0` and `u_slice1`), `drc` (two M6
  bends and four M6 spacing markers at the die's north and south edges, in
  a sampled run of 222 of 1,107 windows), `gatesim` (`config_timing`, as at
  the slice) and `record`.
- Own checks on the ECO build (`make hash-select-checks`, working build at
  702c56a): 11 of 12 pass. Flat timing is met (setup +41.4 ps at SS, hold
  +3.2 ps at FF), the tap-by-tap clock report, hold buffers (5.40% of the
  slice's cell area), SLVT share, plain SDC and its faults, scan shift
  through every chain of the ECO'd netlists, idle power (4.69% at TT and
  7.25% at SS of full load, an estimate), four-state, clock gating and its
  faults pass. The slice budgets fail: the slice side of four `scan_out`
  ports misses by up to 6.8 ps at SS (`u_slice3/scan_out[3]`), where new
  flops joined the ends of the chains.
- CI (`.ci/run` with an empty HOME) on a fresh clone of 14635db: 18 passed,
  0 failed, in about 9 minutes, with the hash select sources, their RTL
  simulations and both ECO configurations' function group among the steps.
- Not done in this session: the release runs of both ECO configurations
  and `make signoff` from a clean checkout, which now builds
  release 1.0 and both ECOs and signs off release 1.1. Release 1.1 is not
  signed off.

![Routed ECO slice, new cells in green](runs/lpm_slice_hash_select_routed.png)

## Release 1.0

Release 1.0 is commit 516d89f. From a clean clone with an empty build folder,
`make signoff` built both levels to GDS and their hand-off views, signed off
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
checks of both ECO configurations, the function checks of
both levels (`signoff run --only lock,design,bench,coverage,mutants`), the flow
of both levels through placement, the floorplan and scan check of each placed
level (also seen failing on a broken copy of the top), the four-state run, the
slice clock gating check with its planted faults, and `signoff run --early` on
each placed database. Its last line counts the steps that passed and failed.

Other targets: `make views` builds both levels to GDS and writes the hand-off
views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) under
`build/LEVEL/views` (the SDCs written as plain SDC by the timer).

`make signoff` builds release 1.0's databases, runs both hash select ECOs on
them, signs off and release-runs both ECO configurations and runs every own
check on the ECO build, in five phases of two lanes (see the Makefile). It has
not yet run through. `make signoff-1.0` is release 1.0's build, which runs in
four phases, each of two lanes side by side at pinned thread counts (set for
15 cores in the Makefile), and logs each step to
`build/signoff_steps/STEP.log`:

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

Figures in this section come from the commits named with them. Release 1.0
(commit 516d89f, run record *Release 1.0*) is built and signed off from a
clean checkout: SIGNOFF PASS and `signoff run --release` PASS on both
levels, and every own check passes. Release 1.1 is not signed off.

Closed in this landing:

- The top's rebuild differed between machines. The cause was
  `optimize_mirroring` in the top's placement, which is gone (8f96e52); two
  builds give the same databases up to extraction. The rebuilt release 1.0
  top passes its sign-off's 30 other checks, and its record was renewed
  (13a299c).
- `limit_cells` left the pending list. The requirements give the cell counts
  as estimates; the corrected planned size is derived from the trial
  synthesis in *Embayment-LPM plan*, *Sizing*, and the locked ceilings follow
  it.
- Release 1.1's specification (*Embayment-LPM interface*, release 1.1 parts
  and *Releases*), plan (*Change after release 1.0: hash select*), review
  (H1 to H4 and the reading of the written change, R1 to R10), RTL, model,
  vector and testbench patches, with the function group passing on both ECO
  configurations.
- The slice ECO as a scripted stage from the patched synthesis, with
  `frozen` passing: no release cell moved or removed.

Open:

- Release 1.1's slice sign-off misses listed above (slew at tap inputs, one
  short, 5 undecided registers in `equiv`, `config_timing` in gatesim, no
  record row), the top's sign-off as stated above, both release runs, the
  own checks as stated above, and `make signoff` from a clean checkout.
- The slice's placement still calls `optimize_mirroring`, the hazard that
  made the top vary; three slice builds gave the same placement.
- Reading of the written change: no floorplan check on the ECO layout (R8),
  the vector identity test is empty in the patched copy (R9).
- A lag of S behind O of exactly one cycle is not seen by any bench run.
- Thin margins of release 1.0, kept and reported: the top's hold at FF
  (+0.45 ps in its release sign-off, +2.5 ps after the placement fix), clock
  slew at TT (58.0 ps against 60 ps), and the spine's hold share on the
  result ports at FF (+5.1 ps).
- The plain hand-off SDC carries one reference register for both corners, and
  the slice's result ports carry the smallest hold split (7 ps, that of FF) at
  every corner.
- The two surviving mutants stay as `tool:` rows. The function topic of
  signoff 1.6d's help, read again, still says that the bench may not reach
  inside the design, and only a slice clock pin shows them. The own check
  `make clock-gating` stands in. In the ECO configurations' function runs no
  mutant survived.
- The router's retry in a new session ran once (slice ECO run 4, try 2
  succeeded); a third try, in which the new session names pins again, has
  not run.

The slice is 8,385 cells in its routed netlist (run record *Release 1.0*),
not the 22,000 of the first estimate:
the trial synthesis of every key count is in `runs/keys_trial.rst`, and
`doc/plan.rst` explains why KEYS stays 8.
