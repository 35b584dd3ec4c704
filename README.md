# Embayment-LPM

Embayment-LPM is the SRv6 flexible-algorithm locator resolver of a provider
router ASIC. It serves four packet pipelines, each with one 288-bit request per
cycle and one 64-bit result 15 cycles later, and resolves the destination's
locator by a bucket select, a parallel compare of eight 64-bit interval start
points, a precomputed best-match table, attribute and behavior decode, and a
CRC-32 flow hash into a weighted ECMP group. Software writes the tables through
a register ring on its own clock. The block is built in ASAP7 at 1.0 GHz as two
levels: four hardened slices (`lpm_slice`, eleven SRAM macros each) as mirrored
pairs around a spine (`lpm_top`) that holds the request and result stages, the
ring node, the write crossing and the root clock gates.

![Routed top with the four slices](runs/lpm_top_routed.png)

## Targets and results

Figures are from the sixth pass (run record *Sixth pass*): the slice signed off
at commit c77d98f and again at 3a033d7 with no layout change, the top rerun
from its ECO with the flow of b189648 and signed off there, and the project's
own checks on the final views of both levels. The RTL is frozen at c9fca1b.
Timing through the SRAMs rests on their typical-only models and is an estimate.

| Target | Limit | Slice | Top or flat | Run record |
|---|---|---|---|---|
| Setup, func and shift, SS | met at 1.0 GHz | +23.2 ps | top +38.7 ps, flat +37.2 ps | *Sixth pass* |
| Hold, SS, TT and FF | met | +6.1 ps at FF | top +0.45 ps at FF, flat +0.5 ps at FF | same |
| Insertion, `clk` pin to any flop or SRAM | 590 ps | | 347.2 ps at SS, 230.3 ps at FF, flat | same |
| Skew across slices and spine | 100 ps | | 48.9 ps at SS, 44.3 ps at FF, flat | same |
| Hold buffers | under 10% of cell area | 5.88% | 5.57% | same |
| Idle standard-cell power | 15% of full load | | 5.34% at TT, 7.91% at SS, routed with parasitics (estimate) | same |
| SLVT | 35% of cells | 12.75% | 0% | same |
| Static IR drop | 0.5% slice, 2.5% top | 0.16% (31.08 mW) | 1.26% / 1.29% (127.7 mW) | same |
| Clock slew at TT | 60 ps (sign-off) | 51.2 ps | 58.0 ps | same |
| DRC, LVS, router markers | clean | clean | clean | same |
| Sign-off | SIGNOFF PASS | PASS, 29 checks | SIGNOFF PASS, 30 checks | same |
| Slice port budgets | both sides meet | +9.8 ps (hold, FF) | spine +5.1 ps (hold, FF) | same |
| Hand-off SDC | reads alone, times as committed | 0.00 ps apart | 0.00 ps apart | same |
| Throughput | 4 lookups a cycle | | 4.0 | *Testbench, coverage and mutants* |
| Latency | 15 cycles at the pins, 11 in a slice | 11 | 15 (checked on every result) | same |
| Outline | 1:1 to 1.5:1, channels at most 10 um | 177.07 x 127.71 um | 400.14 x 267.57 um, 1.495, 9.956 um | *Top placement on the placed slice abstract* |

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

It runs the lock comparison, the reference model's tests, the function checks of
both levels (`signoff run --only lock,design,bench,coverage,mutants`), the flow
of both levels through placement, the floorplan and scan check of each placed
level (also seen failing on a broken copy of the top), the four-state run, the
slice clock gating check with its planted faults, and `signoff run --early` on
each placed database. Its last line counts the steps that passed and failed.

Other targets: `make views` builds both levels to GDS and writes the hand-off
views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) under
`build/LEVEL/views` (the SDCs written as plain SDC by the timer); `make signoff` builds the slice and runs `signoff` on it, then does
the same for the top, and then runs every check of the project's own (flat timing, the tap-by-tap
clock report, slice budgets, hold buffers, SLVT share, scan shift, four-state
run, slice clock gating and its planted faults, idle power, and the check of
the plain hand-off SDCs with its planted faults). Each own check also has a
planted fault in its level's sign-off configuration, which
`signoff run --release` runs. Stages of the flow (`make slice-place`, `make top-route`
and so on) are redone only when their inputs' content changes. Build results go to `build/`, which may be a link to
a cache folder.

## Status

Sixth pass (run record *Sixth pass*): the slice is that of the fifth pass
(commit c77d98f, signed off again at 3a033d7), and the top was rerun from its
ECO with the flow of b189648. Figures are from that working build.

- The slice is signed off: SIGNOFF PASS, 29 checks.
- The top: SIGNOFF PASS, 30 checks.
- Every check of the project's own passes: flat timing, clock report, slice
  budgets, hold buffers, SLVT share, scan shift, four-state run, clock gating
  and its faults, idle power, and the hand-off SDC check and its faults.

Closed in this pass:

- Top hold at FF in sign-off (-0.06 ps in the fifth pass). The flow's late
  sessions chose the request pins' reference register before reading the
  wires, and the hold stage had made its own reference later. The ECO and the
  hold stage now read the SDC again after the SPEF, so their reference is
  within 0.7 ps of sign-off's, and the hold stage leaves the clock cells above
  the reference registers alone.
- Slice port budgets, spine side. The ECO balances the slice branches on the
  slices' and the spine's mean flop arrivals as flat timing counts them (the
  slice's views stage now writes its flop mean), and the spine's wires from the
  slice scan outputs to the pins are LVT.
- The hand-off SDCs are plain SDC with the port references resolved, checked
  by `make sdc-check` in a fresh session on the views alone.
- Each own check has a planted fault in its level's sign-off configuration.
- The clock report lists the spine by clock gate, with skew within and across
  taps, and its latest copy is kept in `scripts/clock_report.txt`.

Open:

- Thin margins, kept and reported: the top's hold at FF (+0.45 ps in sign-off,
  +0.5 ps in flat timing), clock slew at TT (58.0 ps against 60 ps), and the
  spine's hold share on the result ports at FF (+5.1 ps).
- The locked `cells` limits follow each level's synthesized count, not the
  requirements' 22,000 and 12,000 (`limit_cells` in the pending list).
- The two surviving mutants stay as `tool:` rows. The sign-off bench may not
  reach inside the design, and only a slice clock pin shows them. The own
  check `make clock-gating` stands in.
- Release 1.0 (`make signoff` from a clean checkout, then
  `signoff run --release` on both levels) was not run. The faults that need a
  built layout therefore have not been run by the sign-off command, only by hand.
- The retry path in which the new session's router names pins again was not
  exercised.

The slice is about 8,700 placed cells, not the 22,000 of the first estimate:
the trial synthesis of every key count is in `runs/keys_trial.rst`, and
`doc/plan.rst` explains why KEYS stays 8.
