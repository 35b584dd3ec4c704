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

Figures are from the second pass: the routed slice of commit c8e8d7a (sign-off
recorded at 2d0d511, run record *Slice, second pass*) and the routed top of commit
14529aa (sign-off and own checks, run record *Top, second pass*). The RTL is frozen at c9fca1b. Timing through the
SRAMs rests on their typical-only models and is an estimate.

| Target | Limit | Slice | Top or flat | Run record |
|---|---|---|---|---|
| Setup, func and shift, SS | met at 1.0 GHz | +32.3 ps | top +3.4 ps, flat +1.5 ps | *Slice, second pass*, *Top, second pass* |
| Hold, SS, TT and FF | met | +5.1 ps at FF | top +4.2 ps at FF, flat +4.2 ps at FF | same |
| Insertion, `clk` pin to any flop or SRAM | 590 ps | | 389.1 ps at SS, 253.1 ps at FF, flat | *Top, second pass* |
| Skew across slices and spine | 100 ps | 56.9 ps (sign-off) | 109.6 ps at SS (open), 79.4 ps at FF, flat | same |
| Hold buffers | under 10% of cell area | 7.52% | 5.81% | same |
| Idle standard-cell power | 15% of full load | | 4.50% at TT (no parasitics, estimate) | same |
| SLVT | 35% of cells | 12.31% | 0% | same |
| Static IR drop | 0.5% slice, 2.5% top | 0.15% (31.10 mW) | 1.29% (127.77 mW) | *Slice, second pass*, *Top, second pass* |
| Clock slew at TT | 60 ps (sign-off) | 56.5 ps | 53.9 ps | same |
| DRC | no marker beyond a stock block's | 0 | 0 | same |
| LVS | clean | clean | clean | same |
| Router markers | none | 1 (M4, at the bucket table's pins) | 0 | same |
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
`build/LEVEL/views`; `make signoff` does the same and then runs `signoff` on
each level and every check of the project's own (flat timing, the tap-by-tap
clock report, slice budgets, hold buffers, SLVT share, scan shift, four-state
run, idle power). Stages of the flow (`make slice-place`, `make top-route`
and so on) are redone only when their inputs' content changes. Build results go to `build/`, which may be a link to
a cache folder.

## Status

Neither level is signed off. Both levels were built again from synthesis in this
pass, routed to GDS, and `signoff` ran in full on each.

- Slice: SIGNOFF OPEN, 26 checks passed, routing open. One router marker stays at
  the bucket table's east pins, net2660 against the macro on M4, after the route
  and after the ECO stage's reroute of 2,413 nets. Hold, clock slew, LVS and the
  electrical checks of the first pass now pass.
- Top: SIGNOFF FAIL, 24 checks passed. Port skew at SS misses (below), and
  `levels` is open until the slice passes. The other failures (macros, LVS,
  slack) were only pending rows left from the first pass, under which nothing
  failed any more: the slice LEF now matches, LVS is clean (the LVT taps cleared
  the 2,492 n-well markers, and the scan output short is gone), and hold meets at
  SS, TT and FF. Those rows are removed, and a run of those groups alone then
  left only clocks and levels open (run record *Top, second pass*).

Closed:

- Specification, reference model, RTL of both levels, testbench (10 runs),
  coverage (every line and branch) and mutants (30 of 30 in the slice, 29 of 30
  in the top with the listed survivor), four-state run, scan shift through all
  20 chains of the final netlists.
- Floorplan, power grid, clock trees, placement and routing of both levels,
  DRC, IR drop, insertion delay, SLVT share, hold buffers (7.52% and 5.81%),
  and flat timing in both modes at SS and FF. The slice's hand-off views were
  written in this pass; the top's were not written again (`make top-views`).
- Clock slew in the slice: the three slow leaf nets of the tree are split.
- The top's n-wells: the top places the slice's LVT tap, so sign-off sees the
  taps inside the slice instances.
- The paths from `scan_en` and `test_mode` are ten-cycle multicycles in the flow,
  backed by the interface's settling rule and a testbench assertion on every
  change of either pin.
- The RTL is frozen at commit c9fca1b. Neither pass to GDS called for an RTL
  change. A later RTL change needs a reason from a report, a review or a
  failing test.

Open, with the cause as far as it is known:

- The slice's router marker at the bucket table's pins (above). Both passes
  ended with one marker at pins `wd_in[7]` and `wd_in[8]` of that macro.
- Top port skew at SS: 53.7 ps against 50 on 6 of 1,435 port registers (worst
  `u_port2.res_valid`), not traced yet.
- Flat clock skew at SS: 109.6 ps against 100 (79.4 ps at FF). The spine's request
  input registers are clocked about 28 ps ahead of its mean, and the slice's key
  bank SRAMs came out about 65 ps after its flops' mean in this pass.
- The slice scan ports in `func` have no spine register, so the spine side of
  their budget misses in the flat timing (`slice_budgets` in the pending list).
  In `shift` the spine now takes 40% on them.
- The top was built on the slice's views from before its ECO, which differ by
  up to 32 ps on five request inputs. Sign-off reads the final views. A `make`
  run rebuilds the top from its clock tree on them, which was not run.
- `make signoff` has not run to its end from a clean checkout. A clean checkout
  of d191193 built the same placed, clock tree and global route databases (same
  MD5) as the working build, and was stopped in detailed routing, before the ECO
  script was mended.

The slice is about 8,700 placed cells, not the 22,000 of the first estimate:
the trial synthesis of every key count is in `runs/keys_trial.rst`, and
`doc/plan.rst` explains why KEYS stays 8.
