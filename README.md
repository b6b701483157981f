# Gorse-EQ

Gorse-EQ is the SAIC burst equalizer of a GSM/EGPRS modem. It takes a burst
descriptor and 156 I/Q samples, estimates the channel over the midamble,
tells GMSK from 8PSK, suppresses a co-channel interferer on GMSK bursts,
detects the symbols with an eight-state reduced-state sequence estimator and
returns max-log soft bits exactly 3,200 core cycles after the last sample.
It is implemented flat as `gorse_eq` in IHP SG13G2 at 117 MHz with twelve
SRAM macros.

![Routed layout of gorse_eq, run r23](doc/layout.png)

Routed layout of gorse_eq from run r23 (clean `make signoff` of commit
8182de6), 2,991 x 1,508 um, one colour per unit. The RSSE (magenta) fills
the east band with the traceback (red) inside it; the estimator (cyan) sits
in the north-west lane by u_pinv, the solver (green) around the west
burst-buffer pair and the FIR engine (yellow) along the south and in the
middle. The picture is made by `make picture`.

## Targets and results

Release 1.0 is signed off at both levels: run r23 (`runs/r23_closing.rst`),
one clean `make signoff SIGNOFF_FLAGS=--record` of commit 8182de6 with
build/ empty, gave SIGNOFF PASS on every group of gorse_eq, and gorse_eq_b
passed on the same run's databases in a sign-off run again by hand after
the kernel had killed it for memory. Both passed the release bars too
(`doc/release.rst`). Every figure in the table comes from r23, and
`runs/signoff.csv` is its record.

This commit is not signed off. It carries release 1.1's clock tree and the
mends of seven faults that release 1.0 carries (`doc/release.rst`, Known
faults): the RSSE start at ACS_UNITS = 3 and 4, three reset races of the
pseudo-inverse writes and the admission, reset clears across the clock
domains, `scan_en` untimed in shift, and a routed pad stage that was never
measured. The bench has a test for each of the first four that fails on
release 1.0's RTL. No clean `make signoff` of this commit has run yet.
Run r26, a trial of a54c102 at 8 threads (`runs/r26_reset_mends.rst`),
routed it with setup +0.102 ns at slow and 28.47 mW. Its sign-off passed
every group (DRC and LVS among them) but electrical, on one clock gate's
fanout, which 24fd803 mends at the tree stage, goals, where only the
pending row of the power goal that the run met failed, and record, which
compares with r23. The pending rows of the power goal are therefore
removed. The table below is still release 1.0's.

| Target | Specification | gorse_eq (r23) | gorse_eq_b (r23) | Source |
|---|---|---|---|---|
| Latency | exactly 3,200 cycles | 3,200 | same RTL | r23 sign-off, bench |
| Burst interval | at most 2,000 cycles | 1,700 | same RTL | r23 sign-off, bench workload run |
| Soft bits | bit-exact with the model | bench and gate-level runs pass | bench and gate-level runs pass | r23 sign-off, bench and gatesim |
| Coverage | 90% lines and branches | 99.6% lines, 98.9% branches | same RTL | r23 sign-off |
| Mutants | 85% (26 of 30), control 70% | 90% (27 of 30), 85% (17 of 20) | 90% (27 of 30), 85% (17 of 20) | r23 sign-off |
| Cells | about 31,000 (estimate) | 87,488 synthesized, 82,353 logic cells placed | 10 added, 3 resized, 2 moved of 115,764 placed | r23, `make check-layout`; size check passes at 93,000 |
| Outline | about 2:1, west to east | 2,990.88 x 1,508.22 um die, core 2.00:1 | same (frozen) | r23, `make check-layout` |
| Starting utilization | 53% | 53.6% at floorplan, 61.1% routed | same | r23, `make check-layout` |
| Setup at slow, func and capture | 117 MHz (8.547 ns) | +0.062 ns | +0.104 ns | r23 sign-off slack group |
| Setup at typical and fast, shift | met | +2.30 ns, +3.20 ns, shift +25.1 ns | +2.30 ns, +3.20 ns, shift +25.1 ns | r23 sign-off |
| Hold, all modes | no violation (40 ps; 60 ps for gorse_eq_b) | +0.050 ns (fast), +0.114 ns (slow) | +0.032 ns (fast), +0.093 ns (slow), 60 ps uncertainty | r23 sign-off |
| Max transition | 1.2 ns (0.8 ns for gorse_eq_b) | met (electrical group) | worst 0.798 ns against 0.8 ns; 86 over 0.8 ns before the ECO, 0 after | r23 sign-off |
| Clock slew at typical | 150 ps | 92.6 ps | 97.8 ps, tree unchanged (frozen) | r23 sign-off |
| Port skew | 0.5 ns | 0.27 ns at slow; 0.21 / 0.11 / 0.10 ns from the mean at slow / typical / fast | same tree | r23 sign-off; `make clock-report` |
| SRAM clock lead | about 0.4 ns at slow | 0.34 to 0.49 ns, u_pinv 0.39 ns | same tree | r23, `make clock-report` |
| Hold buffers | within 8% of cell area | 2.00% (2,361 cells) | 2.00% | r23, `make check-layout` |
| ECO allowance | at most 3% of instances | | 0.01% | r23, `make eco-b` |
| Static IR drop | 3% per rail | 0.30% VDD | 0.30% VDD | r23 sign-off, sources at a 150 um chip TopMetal2 pitch |
| DRC, LVS | clean | DRC 0 on every deck, LVS clean | DRC 0 on every deck, LVS clean | r23 sign-off |
| Global-route overflow | none | 0 | | r23 |
| Power, workload at typical | release 1.1: at most 32.0 mW | 40.1 mW (release 1.0); release 1.1 tree 28.6 mW routed (r25, 60b5fef) and 28.5 mW with the mends (r26 trial, a54c102), not signed off | same tree as the base | r23 sign-off power group; r25 and r26 sign-off `power/instances.tsv` by `make power-roles` |

## Status

Release 1.0 (8182de6) is signed off at both levels. r23, a clean
`make signoff` of 8182de6, gave gorse_eq SIGNOFF PASS on every group, with
setup at slow +0.062 ns. The second stepping's ECO met every target in one
round with 0.01% of the instances changed. Its sign-off, beside gorse_eq's
in the same target, was killed by the kernel for lack of memory while both
ran their DRC decks, as in r22. It was started again by hand in the same
checkout on the same databases once the base's first decks were done, and
gave SIGNOFF PASS. Both levels then passed `signoff run --release`, each
with its own `--out` (`doc/release.rst`, `runs/r23_closing.rst`).

Release 1.1 brings the power down with the same outline, pins, floorplan
and SRAM placement, and mends release 1.0's known faults. Its tree reads
28.4 mW at the tree stage against 39.7 mW for release 1.0's on the same
placement (r24). The trial r26 routed the mended design with this tree and
met setup and hold at every corner in sign-off's timing groups. A clean
closing run, both sign-offs and release 1.1 are not in.

The RTL was frozen at c024b81. Two registers that carry no information were
removed after it (commit c8e62b4, the proof against the RTL gave the reason),
and the bench, coverage and mutants passed again on that RTL.

Closed:

- gorse_eq: SIGNOFF PASS in r23 on every group, with setup at slow
  +0.062 ns, hold +0.050 ns at fast, DRC 0 on every deck and LVS clean,
  and every own check passed on its database.
- Specification (`doc/plan.rst`, `doc/interface.rst`), the design review
  table with three rounds and two reviews of the clock plan
  (`doc/design_review.rst`), integration notes for both revisions.
- Bit-exact reference model and generated test cases, with a model check.
- RTL of every unit at full size, with `ACS_UNITS` = 1, bit-exact with the
  model at 1 to 4 (`make bench-units` runs the bench at 3 and 4, in CI).
  Resets are sampled by `clk` in the core, so `u_pinv` is closed before the
  core resets (`make pinv-reset` holds the netlist to it). Each reset reaches
  the other domain as sampled data, a core reset clears no crossing flop,
  and no ring reset of any width writes `u_pinv` (`doc/plan.rst`, Clocks
  and modes).
- Self-checking testbench: twelve runs, among them `reset_pinv` and
  `reset_admit` for the reset races of release 1.0. All twelve pass on the
  RTL. r26's sign-off ran the ten earlier runs on both netlists. Coverage
  and mutants pass their bars and run in CI.
- Shift mode times `scan_en` against its 10 ns budget (r26: 20.8 ns to
  spare at slow).
- Synthesis keeps every RTL register under its own name, without state
  recoding or merged copies, and the proof against the RTL passes on the
  synthesized and the routed netlist (`runs/r15_register_names.rst`).
- Scan: every flop scanned, eight chains stitched by placement;
  `make scan-shift` shifts through every chain of both routed netlists.
- Clock tree: a spine of our own from the clk pin to balanced taps, the
  flow's tree builder below the taps, lower gates balanced within each unit,
  and the taps balanced again on the extracted routing, with the SRAM clocks
  led by about 0.4 ns (`doc/plan.rst`, Clock tree).
- Routing on Metal2 to Metal5 and a route repair stage on the extracted
  routed database that sizes setup in the sign-off's func and capture modes
  and repairs hold, slew and capacitance in rounds until nothing misses,
  then once more after the antenna repair when that repair's reroute has
  left a miss (r23: one round, -0.011 to +0.062 ns).
- The second stepping's ECO (`make eco-b`): one round on the r23 base met
  every target with 0.01% of the instances changed (`runs/eco_b_rounds.rst`).
- Hand-off views: `make handoff` writes GDS, abstract LEF, netlist, SPEF,
  the SDC of each mode and Liberty models per corner, each corner in a
  session of its own (`doc/integration.rst`). Both revisions' views of
  r23 were read in OpenSTA at slow and fast in every mode, and match
  sign-off within 5 ps (`doc/release.rst`).
- Own checks: floorplan and chains (CI), u_pinv reset paths (CI), layout
  figures, clock report at any corner, scan shift, four-state reset, N-wells
  around the SRAMs, each seen failing on a bad input.

Open. `signoff/pending` is empty: the power goal of 32.0 mW was met in
the r26 trial and stands to be signed off by the closing run.

- This commit and release 1.1: no clean `make signoff` has run, so none of
  its figures is signed off. The trial r26 ran a54c102 at 8 threads beside
  another flow. Its flow took 3 h 30 min, its route repair eight rounds in
  all (the last one allowed took back a 0.23 ns miss that the round after
  the antenna repair had made), and its electrical group failed on the
  fanout of `u_rsse_gate/u_cell/GCLK` (10, limit 8). The mend (24fd803) is
  proved only at the tree stage. The core's end of the CTRL crossing
  changed after r26 (fb0cb8d), and the bench runs added after a54c102 have
  not run on a netlist.
- Two findings of the reset crossing review (`doc/design_review.rst`, X3
  and X5) rest on reasoning, since their races need metastability or path
  delays that RTL simulation lacks. X1, X2 and X6 have bench checks; the
  check of X1 failed on the first mend, whose core reset cleared the core's
  end of the CTRL crossing, and passes on the second (fb0cb8d).
- Mutant survivors on this RTL (fb0cb8d): three of 30 and two of 20.
  Three (`eq_acs` start terms and two in `eq_solve`) are those of
  `runs/r11_solver_tree.rst`. The survivor in `eq_sched` loads the RSSE's
  payload in every back-stage cycle but its start, where it holds the same
  value, and the one in `eq_ring` lets the bit count of a frame over 64 bits
  wrap, which no output shows. A survivor in the ring reset synchronizer's
  test bypass is caught since the bench's test-mode check.
- The reset check runs on the RTL as converted to plain Verilog by Yosys,
  since Icarus 13 cannot parse parts of the RTL.
- The second stepping's sign-off inside `make signoff`: in r22 and r23
  the kernel killed it for lack of memory while both sign-offs ran their
  DRC decks, so its r23 verdict comes from a run by hand on r23's
  databases. The Makefile starts it after the base's first DRC decks, on
  three cores against the base's six, and logs the memory in use every
  30 s with its peak (`build/signoff/memory.txt`). No run that the project
  records has used that order yet.
- gorse_eq_b's clock slew at typical read 97.8 ps against the base's
  92.6 ps on an unchanged tree in r23 (frozen: no change of clock cells or
  connections); the ECO's rerouting near the clock wires is the likely
  cause, not traced.
- Run time: r23's flow took 2 h 0 min with 14 threads and gorse_eq's
  sign-off 2 h 19 min, most of it in DRC. r25's flow took 4 h 35 min on a
  slower machine, and r26's 3 h 30 min with 8 threads beside another run.
  The flow runs with 14 threads by default (`flow/config.mk`), the count of
  every recorded run since r20, since results repeat exactly only at a
  fixed count.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout with its Python module (`PYTHON_EXE`, for `make check-wells`),
ImageMagick for the picture, Python 3 with NumPy, and the IHP SG13G2 kit.

## Use

```
make ci          # the test command: model, reset check, bench at ACS_UNITS 3 and 4, bench, coverage, mutants, flow to placement, checks
make bench-units # the bench's model comparisons with the design at ACS_UNITS = 4 and 3
make place       # synthesis, floorplan with scan, placement and timing repair
make finish      # clock tree, routing, fill and GDS
make cases       # regenerate tests/cases from the model
make signoff SIGNOFF_FLAGS=--record  # from a clean checkout: GDS, both sign-offs, the own checks, runs/signoff.csv
make check-wells # N-well rules around each SRAM with the macros' own layout
make handoff     # GDS, LEF, Liberty, netlist, SPEF and SDC for chip integration
make eco-b       # the second stepping's ECO on the routed database
make clock-report CLOCK_REPORT_CORNER=typ  # tree, port registers, SRAM lead and derate share at one corner
make tree-power  # power by role on the tree stage's database, with the workload's activity
make power-roles # sign-off's power of each instance, summed by role
signoff run signoff/gorse_eq.toml --release --out build/signoff/gorse_eq_release  # the release bars, after make signoff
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
