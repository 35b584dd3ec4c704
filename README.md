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

Figures are from the fifth pass (run record *Fifth pass*): the slice rebuilt
and signed off at commit c77d98f, the top rebuilt on its views with the hold
stage of c17f642, its sign-off, and the project's own checks on the final views
of both levels. The RTL is frozen at c9fca1b. Timing through the SRAMs rests on
their typical-only models and is an estimate.

| Target | Limit | Slice | Top or flat | Run record |
|---|---|---|---|---|
| Setup, func and shift, SS | met at 1.0 GHz | +23.2 ps | top +19.0 ps, flat +19.5 ps | *Fifth pass* |
| Hold, SS, TT and FF | met | +6.1 ps at FF | top -0.06 ps at FF (open), flat +3.6 ps at FF | same |
| Insertion, `clk` pin to any flop or SRAM | 590 ps | | 369.7 ps at SS, 245.2 ps at FF, flat | same |
| Skew across slices and spine | 100 ps | | 68.0 ps at SS, 59.2 ps at FF, flat | same |
| Hold buffers | under 10% of cell area | 5.88% | 5.43% | same |
| Idle standard-cell power | 15% of full load | | 5.28% at TT, 7.86% at SS, routed with parasitics (estimate) | same |
| SLVT | 35% of cells | 12.75% | 0% | same |
| Static IR drop | 0.5% slice, 2.5% top | 0.16% (31.08 mW) | 1.29% (127.7 mW) | same |
| Clock slew at TT | 60 ps (sign-off) | 51.2 ps | 56.7 ps | same |
| DRC, LVS, router markers | clean | clean | clean | same |
| Sign-off | SIGNOFF PASS | PASS, 28 checks | SIGNOFF OPEN, 28 checks passed | same |
| Slice port budgets | both sides meet | slice side meets | spine side misses (open) | same |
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
`build/LEVEL/views`; `make signoff` builds the slice and runs `signoff` on it, then does
the same for the top, and then runs every check of the project's own (flat timing, the tap-by-tap
clock report, slice budgets, hold buffers, SLVT share, scan shift, four-state
run, slice clock gating and its planted faults, idle power). Stages of the flow (`make slice-place`, `make top-route`
and so on) are redone only when their inputs' content changes. Build results go to `build/`, which may be a link to
a cache folder.

## Status

Fifth pass (run record *Fifth pass*): the slice was rebuilt from synthesis on
new port budgets and the top from synthesis on the new slice views. Figures
are from the working build of commit c17f642 (slice c77d98f).

- The slice is signed off: SIGNOFF PASS, 28 checks (commit c77d98f).
- The top is not signed off: SIGNOFF OPEN, 28 checks passed. Its hold at FF misses by 0.06 ps on
  one path from `req1_data[57]` into stage A, which the final stage's own
  timing reads at +2.8 ps (see Open).
- Flat timing meets in both modes at SS and FF.

Closed in this pass:

- The slice port budgets are written from the real paths. The slice scan ports
  in `func` now have budgets from their path to the top pins. The result ports
  have a hold split that the slice guarantees (37 ps at SS, 20 ps at TT, 7 ps at
  FF after its mean clock), and the slice is signed off against it. The spine
  side of the result ports' hold now meets (+23.5 ps at FF, was -27.0 ps at SS).
  The plan derives the budgets, and the integration notes give them per port
  group.
- The slice clock gating is specified edge by edge in the interface.
  `make clock-gating` counts the edges at the four slice clock pins, and
  `make clock-gating-faults` shows it failing on the two surviving mutants'
  faults and on the inverted gate test enable.
- Both ECOs route through one retry procedure. It reads the router's messages
  from the session and starts each retry from the stage's saved database in a
  new session.
- The slice's mend stage separates two nets that share the first M5 track
  beside a macro edge. This was the new slice's one router marker.
- Idle power is measured on the routed netlists with each level's SPEF and
  propagated clocks, at TT and SS.
- The locked limits at RTL freeze are copied (die area goals, planned cells
  12,000 and 15,000); `lock`, `size` and `goals` pass.

Open, with the cause as far as it is known:

- Top hold at FF, -0.06 ps on `req1_data[57]` to `u_port1.a_data[57]`
  (`lpm_top:slack:hold/*/FF` in the pending list). The SDC picks the register
  at the mean clock arrival as the request pins' reference. The final stage's
  session picks a register clocked 2.8 ps later than the one sign-off picks,
  so its hold mending sees +2.8 ps and leaves the path. A 6 ps margin in that
  stage took the reference register's own clock gate to LVT, which made the
  miss worse (-1.6 ps in sign-off timing). The fix is to make the flow's
  sessions pick sign-off's reference, as the flat timing script already does
  in `shift`, and then rebuild the top from its tree.
- Slice port budgets (`slice_budgets` in the pending list). After the rebuild
  the spine side misses on three scan outputs in `func` at SS (-12.4 ps at
  `u_slice0/scan_out[2]`) and on hold at three request and write inputs at FF
  (-1.1 ps). The budgets were derived on the fourth pass. In the fifth pass
  the slices' flops are clocked 11 to 17 ps later and the spine's 10 ps earlier.
  The slice side meets everywhere. The spine must meet its share in the top's
  own closure, with the budgets as constraints at the slice pins, or with a
  shorter path from the last scan flops to the top pins.
- The two surviving mutants stay as `tool:` rows. The sign-off bench may not
  reach inside the design, and only a slice clock pin shows them. The own
  check `make clock-gating` stands in.
- The retry path in which the new session's router names pins again was not
  exercised.
- `make signoff` from a clean checkout was not run in this pass.

The slice is about 8,700 placed cells, not the 22,000 of the first estimate:
the trial synthesis of every key count is in `runs/keys_trial.rst`, and
`doc/plan.rst` explains why KEYS stays 8.
