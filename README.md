# Gorse-EQ

Gorse-EQ is the SAIC burst equalizer of a GSM/EGPRS modem. It takes a burst
descriptor and 156 I/Q samples, estimates the channel over the midamble,
tells GMSK from 8PSK, suppresses a co-channel interferer on GMSK bursts,
detects the symbols with an eight-state reduced-state sequence estimator and
returns max-log soft bits exactly 3,200 core cycles after the last sample.
It is implemented flat as `gorse_eq` in IHP SG13G2 at 117 MHz with twelve
SRAM macros.

![Routed layout of gorse_eq, r20 trial database](doc/layout.png)

Routed layout of the r20 trial database (r20's routing with further repair
rounds outside the flow), 2,991 x 1,508 um, one colour per unit. The RSSE
(magenta), held in the east band during global placement and out of the
SRAMs' keep-outs there, fills the band with the traceback (red) inside it;
the estimator (cyan) sits in the north-west lane by u_pinv, the solver
(green) around the west burst-buffer pair and the FIR engine (yellow) along
the south and in the middle. The picture is made by `make picture`.

## Targets and results

The layout figures come from run r12 and its whole sign-off, recorded in
`runs/signoff.csv` (`runs/r12_route_repair.rst`). r12 is the tree and
routing of commit 42fb871 with the route repair stage of commit 715c5f6,
judged with the sources of commit 21cb29b, whose RTL is the frozen RTL of
c024b81. The last column marks where later runs differ: r14 (the flow of
commit dc846af, timing groups only) and r17 (the flow of commit a44bbcb with
the new synthesis, placement fence and clock spine; routed, its route repair
not finished, sign-off's clocks group only). "r20 trial" is r20's database
after further repair rounds outside the flow, judged by the sign-off groups
other than DRC (`runs/r20_placement_keepouts.rst`); it is not a clean run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Latency | exactly 3,200 cycles | 3,200 in every run | bench, `bench_latency_cycles` |
| Burst interval | at most 2,000 cycles | 1,700 | bench workload run |
| Soft bits | bit-exact with the model | 10 of 10 runs pass, also on both netlists | bench, gatesim (r12) |
| Coverage | 90% lines and branches | 99.6% lines, 98.9% branches | r12 sign-off |
| Mutants | 85% (26 of 30), control 70% | 90% (27 of 30), 85% (17 of 20) | r12 sign-off |
| Cells | about 31,000 (estimate) | 87,297 synthesized, 82,172 logic cells placed | r12, size check passes at 93,000; r17 87,488 and 82,353 |
| Outline | about 2:1, west to east | 2,990.88 x 1,508.22 um die, core 2.00:1 | r12, `make check-layout` |
| Starting utilization | 53% | 53.3% at floorplan, 61.6% routed | r12, `make check-layout` |
| Placed setup, func, slow | within 5% of the period (-0.43 ns) | -0.016 ns, TNS -0.11 ns | r11 and r13 flow logs, ideal clocks |
| Setup at slow, func and capture | 117 MHz (8.547 ns) | WNS -0.086 ns, TNS -0.34 ns, 9 endpoints | r12 sign-off; r14 -0.074 ns, 4 endpoints; r20 trial +0.083 ns |
| Setup at typical and fast, shift | met | +1.90 ns, +3.00 ns, shift +24.9 ns | r12 sign-off |
| Hold, all modes | no violation | met, worst +0.056 ns (fast) | r12 sign-off; r20 trial +0.016 ns (fast) |
| Max transition, capacitance | 1.2 ns, Liberty limits | met | r12 sign-off; r14 8 pins, 1 SRAM output; r20 trial met |
| Clock slew at typical | 150 ps | 238.5 ps on 19 pins of one leaf | r12 sign-off; r14 met; r17 153.3 ps on 2 pins; r20 trial 120.1 ps |
| Port skew | 0.5 ns | 0.83 ns at slow, 0.50 ns at typical | r12 sign-off; r14 0.64 ns at slow; r17 met, 0.46 / 0.29 / 0.21 ns at slow / typical / fast; r20 trial 0.55 / 0.30 / 0.19 ns |
| Hold buffers | within 8% of cell area | 2.69% (3,218 cells) | r12, `make check-layout`; r17 before its repair 1.86% |
| Static IR drop | 3% per rail | 0.15% VDD, 0.12% VSS at 37.1 mW | r12 sign-off, sources at a 150 um chip TopMetal2 pitch |
| DRC, LVS | clean | DRC 0 in the main and six extra decks, LVS clean | r12 sign-off, `make check-wells` (r11) |
| Global-route overflow | none | 0 on every layer | r12 |

## Status

Nothing is signed off: `signoff` has not given SIGNOFF PASS. The last whole
sign-off ran on r12, whose figures fill the table above; every item that
fails stands in `signoff/pending` with its figure. Run r20, a clean
`make signoff SIGNOFF_FLAGS=--record` of commit 2b18f75, stopped with an
error in the antenna repair of its route repair stage, after three rounds,
so no GDS or sign-off came of it (`runs/r20_placement_keepouts.rst`). Its
placement fix holds the east band's cells out of the SRAM keep-outs, which
removed the detours beside u_md0 that r17 to r19 had (first extraction at
slow -0.73 ns instead of -10.2 ns). Its rounds converged, but each routed
0.1 to 0.2 ns short of what it had sized, and it ended at -0.10 ns in func
and capture at slow.

Trials on r20's database, outside the flow, found the causes: pin swaps
that the extraction did not confirm, and an antenna repair that could not
leave overflow to the detailed router. Sized without swaps, a fourth round
met setup by 0.083 ns. The sign-off groups other than DRC, run on that
trial database after its antenna repair and the flow's finish stage,
passed except for port skew at slow (0.552 ns against 0.5 ns); the SRAM
keep-outs, the clock fanout split and the new rounds thus close setup,
clock slew, fanout and the proof against the RTL on that database. The
route repair now also balances the spine's taps again on the extracted
parasitics, which the tree stage balances on placement estimates only.
The next clean run is the first to carry these fixes.

The RTL was frozen at c024b81. Two registers that carry no information were
removed after it (commit c8e62b4, the proof against the RTL gave the reason),
and the bench, coverage and mutants passed again on that RTL.

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), the design review
  table with three rounds and a review of the clock plan
  (`doc/design_review.rst`), integration notes.
- Bit-exact reference model and generated test cases, with a model check.
- RTL of every unit at full size, with `ACS_UNITS` = 1. Resets are sampled
  by `clk` in the core, so `u_pinv` is closed before the core resets and a
  ring reset can never write it (`make pinv-reset` holds the netlist to it).
- Self-checking testbench: ten runs pass on the RTL and on both netlists.
  Coverage and mutants pass their bars and run in CI.
- Synthesis keeps every RTL register under its own name, without state
  recoding or merged copies, and the proof against the RTL passes on the
  synthesized netlist (`runs/r15_register_names.rst`).
- Scan: every flop scanned, eight chains stitched by placement;
  `make scan-shift` shifts through every chain of the routed netlist.
- Clock tree: a spine of our own from the clk pin to balanced taps at the
  unit gates, register groups and SRAMs, the flow's tree builder below the
  taps, lower gates balanced within each unit, and the SRAM clocks led by
  0.4 ns (`doc/plan.rst`, Clock tree; `runs/r16_clock_spine.rst`).
- The placed design meets the stage bar at the slow corner (r11, r13, r16).
- Routing on Metal2 to Metal5, a route repair stage on the extracted routed
  database that sizes setup in the sign-off's func and capture modes and
  repairs hold, slew and capacitance, fill without decap, GDS.
- DRC: every deck finished on r11 and r12 with no violation. Sign-off reads
  the SRAMs as black boxes; `make check-wells` runs the kit's N-well rules
  around each of them with the macros' own layout and finds nothing (r11).
- Equivalence, crossings, structure, antennas, routing, grid, macros, IR
  drop, power and LVS pass (r12, and again on the r20 trial database).
- Hand-off views: `make handoff` writes GDS, abstract LEF, netlist, SPEF,
  the SDC of each mode and Liberty models per corner (`doc/integration.rst`).
- Own checks: floorplan and chains (CI), u_pinv reset paths (CI), layout
  figures, clock report at any corner, scan shift, four-state reset, N-wells
  around the SRAMs, each seen failing on a bad input.

Open (also in `signoff/pending`):

- No clean run has passed sign-off. r20's own route repair ended at
  -0.10 ns setup at slow; its fixes (commit cc459a1 and later) have been
  judged only on trials on r20's database.
- Port skew at slow: 0.552 ns on the r20 trial database against 0.5 ns,
  u_in's registers 0.55 ns after the mean register arrival, because the
  routed clock reached the east band's units earlier than the west's. The
  route repair's spine balance on extracted parasitics addresses it: on a
  further trial round it brought the latest port register to 0.21 ns from
  the mean at slow and 0.08 ns at fast (typical not measured).
- SRAM clock lead: -0.01 to 0.34 ns on the r20 trial database at slow
  (`make clock-report`), against about 0.4 ns, and 0.32 to 0.45 ns after
  the trial round with the routed spine balance.
- DRC has not finished on the current flow: its run on the r20 trial GDS
  was stopped unfinished.
- The second stepping (`gorse_eq_b`, `make eco-b`, `signoff/gorse_eq_b.toml`):
  on the r20 trial base its ECO met setup and transitions but for one
  output port, `stat_error`, whose port buffer stood beside its register
  in the west and drove 0.47 pF across the die to the east edge (1.06 ns
  at slow against 0.8 ns), and hold at fast stays at -0.004 ns on one
  endpoint (`runs/eco_b_rounds.rst`). Port buffers are now moved to their
  pins after global placement, judged at placement only (0.16 ns at that
  port on placement estimates). Its whole sign-off has not run.
- Mutant survivors: three of 30 and three of 20 survive, and each changes
  nothing at the ports (the reasons are in `runs/r11_solver_tree.rst`).
- The reset check runs on the RTL as converted to plain Verilog by Yosys,
  since Icarus 13 cannot parse parts of the RTL.
- Run time: with 14 threads r20 reached a routed database in 72 minutes,
  and its three repair rounds took 16, 14 and 11 minutes. A whole sign-off
  took 2 h 13 min in r12, so a clean `make signoff` of both levels needs
  about five hours.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout with its Python module (`PYTHON_EXE`, for `make check-wells`),
ImageMagick for the picture, Python 3 with NumPy, and the IHP SG13G2 kit.

## Use

```
make ci          # the test command: model, reset check, bench, coverage, mutants, flow to placement, checks
make place       # synthesis, floorplan with scan, placement and timing repair
make finish      # clock tree, routing, fill and GDS
make cases       # regenerate tests/cases from the model
make signoff     # from a clean checkout: GDS, the whole sign-off and the own checks
make check-wells # N-well rules around each SRAM with the macros' own layout
make handoff     # GDS, LEF, Liberty, netlist, SPEF and SDC for chip integration
make eco-b       # the second stepping's ECO on the routed database
make clock-report CLOCK_REPORT_CORNER=typ  # tree, port registers, SRAM lead and derate share at one corner
```

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench, reset check bench, scan shift bench |
| model/ | bit-exact reference model, burst synthesis and case generator |
| tests/cases/ | generated test inputs and expected outputs, bad inputs for the own checks |
| constraints/ | SDC by mode |
| flow/ | OpenROAD-flow-scripts configuration and Tcl hooks |
| signoff/ | sign-off configuration, locked limits, open items |
| scripts/ | the project's own checks and generators |
| doc/ | plan, interface, design review, integration notes |
| runs/ | run table, run records and the sign-off record |
