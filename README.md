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

Figures are from the fourth pass: the slice of commit 9061587 (signed off there
and from a clean checkout of 8f494b6), and the top of commit b4734e7, taken
from the third pass's routed top through a new ECO and final stage on the same
slice views, with its sign-off and the project's own checks (flat timing with
the script of d2e0a50; run record *Fourth pass*). The RTL is frozen at c9fca1b.
Timing through the SRAMs rests on their typical-only models and is an estimate.

| Target | Limit | Slice | Top or flat | Run record |
|---|---|---|---|---|
| Setup, func and shift, SS | met at 1.0 GHz | +32.3 ps | top +46.8 ps, flat +33.8 ps | *Fourth pass* |
| Hold, SS, TT and FF | met | +5.1 ps at FF | top +1.4 ps at FF, flat +1.4 ps at FF | same |
| Insertion, `clk` pin to any flop or SRAM | 590 ps | | 384.6 ps at SS, 249.0 ps at FF, flat | same |
| Skew across slices and spine | 100 ps | 56.9 ps (sign-off) | 88.5 ps at SS, 60.5 ps at FF, flat | same |
| Hold buffers | under 10% of cell area | 7.52% | 5.57% | same |
| Idle standard-cell power | 15% of full load | | 4.56% at TT (no parasitics, estimate) | same |
| SLVT | 35% of cells | 12.31% | 0% | same |
| Static IR drop | 0.5% slice, 2.5% top | 0.15% (31.10 mW) | 1.29% (127.8 mW) | same |
| Clock slew at TT | 60 ps (sign-off) | 56.5 ps | 57.2 ps | same |
| DRC | no marker beyond a stock block's | 0 | 0 | same |
| LVS | clean | clean | clean | same |
| Router markers | none | 0 | 0 | same |
| Sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | same |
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
level (also seen failing on a broken copy of the top), the four-state run, and
`signoff run --early` on each placed database. Its last line counts the steps that passed
and failed.

Other targets: `make views` builds both levels to GDS and writes the hand-off
views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) under
`build/LEVEL/views`; `make signoff` builds the slice and runs `signoff` on it, then does
the same for the top, and then runs every check of the project's own (flat timing, the tap-by-tap
clock report, slice budgets, hold buffers, SLVT share, scan shift, four-state
run, idle power). Stages of the flow (`make slice-place`, `make top-route`
and so on) are redone only when their inputs' content changes. Build results go to `build/`, which may be a link to
a cache folder.

## Status

Both levels are signed off. On the working build: the slice SIGNOFF PASS, 28
checks (commit 9061587, run record *Third pass*), and the top SIGNOFF PASS, 29
checks (commit b4734e7). From a clean checkout, `make signoff` of ca49e6c built
both levels to GDS, signed off the slice (27 checks) and the top (29 checks),
with `lock` not applicable outside the project folder, and ran every check of
the project's own (its four flat timing sessions were started by hand alongside
the top's sign-off, and `make signoff` found them current); only the slice
budgets failed (run record *Fourth pass*). Its
databases from the top's clock tree on, and every slice database and view, have
the same MD5 as the working build's.

Closed:

- Specification, reference model, RTL of both levels, testbench (10 runs),
  coverage (every line and branch) and mutants (30 of 30 in the slice, 29 of 30
  in the top with the listed survivor), four-state run, scan shift through all
  20 chains of the final netlists.
- The slice: floorplan, power grid, clock tree, placement, routing, ECO and
  sign-off. The router's last marker at the bucket table's `wd_in[8]` pin (a
  VIA45 landing 19 nm inside the macro's obstruction) is mended by a scripted
  stage after the ECO, which straightens the pin's access wire.
- The top: clock tree, routing, ECO and sign-off. The ECO splits every clock
  leaf whose slew passes 50 ps at TT, and gives the RVT buffers on output paths
  within 40 ps of their limit at SS their LVT twins; the final stage mends a
  hold miss that has no clock gate or data cell to swap by the RVT twin of the
  launching register's leaf buffer.
- Flat timing across both levels meets in both modes at SS and FF. The flat
  script now holds `scan_en` on the scan flops while the SDC picks its port
  reference registers, as sign-off's choice showed.
- `make signoff` from a clean checkout runs through both levels to GDS,
  sign-off and the project's own checks.
- Clock slew in both levels, port skew, IR drop, DRC, LVS and `levels`.
- The top's n-wells: the top places the slice's LVT tap, so sign-off sees the
  taps inside the slice instances.
- The paths from `scan_en` and `test_mode` are ten-cycle multicycles in the flow,
  backed by the interface's settling rule and a testbench assertion on every
  change of either pin.
- Each corner's timing view of the slice is written in a session of its own,
  from an SDC without `set_driving_cell`.
- The RTL is frozen at commit c9fca1b. No pass to GDS called for an RTL
  change. A later RTL change needs a reason from a report, a review or a
  failing test.

Open, with the cause as far as it is known:

- The slice's port budgets (`slice_budgets` in the pending list): in `func`
  the slice scan ports have no spine register, so the spine side of their
  budget misses; and the spine side of hold at 259 result ports misses by up
  to 27.0 ps at SS, where the spine's capture registers are clocked after the
  slices' mean and keep no hold margin of their own (flat hold is met). In
  `shift` the spine takes 40% on the scan ports and meets.
- The slice's ECO keeps its own copy of the router retry, which reads the
  router's log file; the top's ECO reads the router's messages from memory,
  since the log file lags behind an error. A retry after an aborted router run
  starts from what that run left (run record *Third pass*).
- The top's worst clock pin slew at TT is 57.2 ps against 60, and its worst
  hold at FF 1.4 ps; both are small margins for a later ECO.

The slice is about 8,700 placed cells, not the 22,000 of the first estimate:
the trial synthesis of every key count is in `runs/keys_trial.rst`, and
`doc/plan.rst` explains why KEYS stays 8.
