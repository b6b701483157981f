# Gorse-EQ

Gorse-EQ is the SAIC burst equalizer of a GSM/EGPRS modem. It takes a burst
descriptor and 156 I/Q samples, estimates the channel over the midamble,
tells GMSK from 8PSK, suppresses a co-channel interferer on GMSK bursts,
detects the symbols with an eight-state reduced-state sequence estimator and
returns max-log soft bits exactly 3,200 core cycles after the last sample.
It is implemented flat as `gorse_eq` in IHP SG13G2 at 117 MHz with twelve
SRAM macros.


![Routed layout of gorse_eq, run r29](doc/layout.png)

Routed layout of gorse_eq from run r29 (clean `make signoff` of commit
413bf02), 2,991 x 1,508 um, one colour per unit. The RSSE (magenta) fills
the east band with the traceback (red) inside it; the estimator (cyan) sits
in the north-west lane by u_pinv, the solver (green) around the west
burst-buffer pair and the FIR engine (yellow) along the south and in the
middle. The picture is made by `make picture`.

## Targets and results

Release 1.0 (8182de6) was signed off at both levels by run r23
(`runs/r23_closing.rst`, `doc/release.rst`).

The design is signed off at both levels by run r29
(`runs/r29_closing.rst`), one clean `make signoff SIGNOFF_FLAGS=--record`
of commit 413bf02 with build/ empty and 14 threads: SIGNOFF PASS for
gorse_eq (28 groups) and for gorse_eq_b (29 groups, frozen among them),
DRC 0 on every deck and LVS clean at both, and every own check passed on
each database. It carries release 1.1's clock tree and the mends of the
seven faults that release 1.0 carries (`doc/release.rst`, Known faults).
Later commits change only records and documents. The `--release` runs of
both levels on r29's databases passed too, so r29 is release 1.1
(`doc/release.rst`). The figures in the table come from r29 and its record
in `runs/signoff.csv`.

| Target | Specification | gorse_eq (r29) | gorse_eq_b (r29) | Source |
|---|---|---|---|---|
| Latency | exactly 3,200 cycles | 3,200 | same RTL | r29 sign-off, bench |
| Burst interval | at most 2,000 cycles | 1,700 | same RTL | r29 sign-off, bench workload run |
| Soft bits | bit-exact with the model | bench and gate-level runs pass (12 runs) | bench and gate-level runs pass | r29 sign-off, bench and gatesim |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | same RTL | r29 sign-off |
| Mutants | 85% (26 of 30), control 70% | 90% (27 of 30), 90% (18 of 20) | same RTL | r29 sign-off |
| Cells | about 31,000 (estimate) | 87,313 synthesized, 82,198 logic cells placed (82,231 by the size check) | 21 added, 3 resized, 1 moved of 117,243 placed | r29, `make check-layout`; size check passes at 93,000 |
| Outline | about 2:1, west to east | 2,990.88 x 1,508.22 um die, core 2.00:1 | same (frozen) | r29, `make check-layout` |
| Starting utilization | 53% | 53.6% at floorplan, 59.4% routed | same | r29, `make check-layout` |
| Setup at slow, func and capture | 117 MHz (8.547 ns) | +0.106 ns | +0.105 ns | r29 sign-off slack group |
| Setup at typical and fast, shift | met | +2.22 ns, +3.19 ns, shift +22.14 ns (`scan_en` timed) | +2.22 ns, +3.19 ns, shift +22.15 ns | r29 sign-off |
| Hold, all modes | no violation (40 ps; 60 ps for gorse_eq_b) | +0.054 ns (fast), +0.132 ns (slow) | +0.034 ns (fast), +0.110 ns (slow), 60 ps uncertainty | r29 sign-off |
| Max transition | 1.2 ns (0.8 ns for gorse_eq_b) | met, worst 1.185 ns | met, worst 0.798 ns (`route_detour28796/A`); 129 over 0.8 ns before the ECO, none after | r29 sign-off electrical group |
| Clock slew at typical | 150 ps | 98.4 ps | 98.4 ps | r29 sign-off |
| Port skew | 0.5 ns | 0.48 ns at slow (sign-off, 151 port registers); 0.32 / 0.21 / 0.14 ns from the mean at slow / typical / fast (139 port registers) | 0.48 ns at slow (sign-off) | r29 sign-off; `make clock-report` |
| SRAM clock lead | about 0.4 ns at slow | 0.31 to 0.43 ns at slow | same tree | r29, `make clock-report` |
| Hold buffers | within 8% of cell area | 2.70% (3,066 cells) | 2.70% (`make eco-b`) | r29, `make check-layout` and `make eco-b` |
| ECO allowance | at most 3% of instances | | 0.02% | r29, `make eco-b` |
| Static IR drop | 3% per rail | 0.12% VDD | 0.11% VDD | r29 sign-off, sources at a 150 um chip TopMetal2 pitch |
| DRC, LVS | clean | DRC 0 on every deck, LVS clean | DRC 0 on every deck, LVS clean | r29 sign-off |
| Global-route overflow | none | 0 | | r29 |
| Power, workload at typical | release 1.1: at most 32.0 mW | 28.88 mW (10.52 mW in the clock network); release 1.0 40.1 mW (r23) | 28.88 mW | r29 sign-off power group |

## Status

Release 1.0 (8182de6) was signed off at both levels by r23, with
`signoff run --release` passed at each (`doc/release.rst`). It carries the
seven known faults that `doc/release.rst` lists, all mended in release 1.1.

The mends of release 1.0's faults and release 1.1's clock tree are laid
out together in r29, a clean `make signoff SIGNOFF_FLAGS=--record` of
413bf02, which signed off both levels. gorse_eq has setup at slow
+0.106 ns, hold at fast +0.054 ns and 28.88 mW, so the power goal of
release 1.1 is met. The second stepping's ECO ran inside the run, left no
transition over 0.8 ns, changed 0.02% of the instances and kept the tree
frozen. Both `--release` runs passed on r29's databases, so r29 (413bf02)
is release 1.1 (`doc/release.rst`).

The RTL was frozen at c024b81. Two registers that carry no information were
removed after it (commit c8e62b4, the proof against the RTL gave the reason),
and the bench, coverage and mutants passed again on that RTL. The reset and
schedule mends after release 1.0 changed the RTL again (`doc/release.rst`,
Known faults), each with a bench test that fails on release 1.0's RTL.

Closed:

- gorse_eq and gorse_eq_b: SIGNOFF PASS at both levels in r29 (413bf02),
  DRC 0 on every deck and LVS clean at both, frozen with 0 changes, and
  every own check passed on each database. gorse_eq passed before in r23
  (release 1.0, 8182de6), r27 and r28.
- The second stepping's clock-net slew of r27 and the ECO's stop on a
  frozen clock net's antenna diode in r28: in r29 the ECO started from 129
  transitions over 0.8 ns, left none, and connected its diodes without
  error (`runs/eco_b_rounds.rst`).
- gorse_eq_b's rtl group, which failed inside r27's loaded run, passed
  inside r29's in 4,913 s.
- The SRAM clock lead: in r29 every SRAM clock leads the mean register
  leaf by 0.31 to 0.43 ns at slow, `u_scratch` by 0.31 ns.
- Specification (`doc/plan.rst`, `doc/interface.rst`), the design review
  table with three rounds, two reviews of the clock plan and the review of
  the reset crossings (`doc/design_review.rst`), integration notes for
  both revisions.
- Bit-exact reference model and generated test cases, with a model check.
- RTL of every unit at full size, with `ACS_UNITS` = 1, bit-exact with the
  model at 1 to 4 (`make bench-units` runs the bench at 3 and 4, in CI).
  Resets are sampled by `clk` in the core, so `u_pinv` is closed before the
  core resets (`make pinv-reset` holds the netlist to it). Each reset reaches
  the other domain as sampled data, a core reset clears no crossing flop,
  and no ring reset of any width writes `u_pinv` (`doc/plan.rst`, Clocks
  and modes).
- Self-checking testbench: twelve runs, among them `reset_pinv` and
  `reset_admit` for the reset races of release 1.0. All twelve passed on
  the RTL and on both routed netlists of r29. Coverage and mutants
  pass their bars and run in CI.
- Shift mode times `scan_en` against its 10 ns budget (r29: 22.14 ns to
  spare at slow).
- Synthesis keeps every RTL register under its own name, without state
  recoding or merged copies, and the proof against the RTL passes on the
  synthesized and the routed netlist (`runs/r15_register_names.rst`).
- Scan: every flop scanned, eight chains stitched by placement;
  `make scan-shift` shifts through every chain of both routed netlists
  (r29 base and ECO).
- Clock tree: a spine of our own from the clk pin to balanced taps, the
  flow's tree builder below the taps, lower gates balanced within each unit,
  no clock net over eight loads, the first chain buffer of a long clock
  wire within 150 um of a drive-1 driver, and the taps balanced again on
  the extracted routing with the pad stage measured there (r29: 0.113 ns),
  with the SRAM clocks led by about 0.4 ns (`doc/plan.rst`, Clock tree).
- Routing on Metal2 to Metal5 and a route repair stage on the extracted
  routed database that sizes setup in the sign-off's func and capture modes
  and repairs hold, slew and capacitance in rounds until nothing misses,
  then once more after the antenna repair when that repair's reroute has
  left a miss (r29: three rounds and the antenna round, -0.462 to
  +0.106 ns).
- Power: 28.88 mW at the sign-off's workload in r29, against the goal of
  32.0 mW and release 1.0's 40.1 mW.
- Hand-off views: `make handoff` writes GDS, abstract LEF, netlist, SPEF,
  the SDC of each mode and Liberty models per corner, each corner in a
  session of its own (`doc/integration.rst`). Release 1.1's views of both
  revisions (r29) were read in OpenSTA at slow and fast in every mode and
  match sign-off within 0.4 ps (`doc/release.rst`), as release 1.0's did
  within 5 ps.
- Own checks: floorplan and chains (CI), u_pinv reset paths (CI), layout
  figures, clock report at any corner, scan shift, four-state reset, N-wells
  around the SRAMs, each seen failing on a bad input.
- No ECO or metal-change script of release 1.0 is left outside the build:
  the second stepping's ECO (`flow/eco_b.tcl`) runs on every new base.

Open. `signoff/pending` is empty: nothing that a complete run has judged
is missed.

- The routed spine balance counts every pad stage at the delay measured on
  the spine's own pads. In r27 the legalizer spread `u_scratch`'s five
  route pads over 52 um, each stage took 0.187 ns against 0.113 ns, and
  that SRAM was clocked 0.10 ns after the mean register leaf. r28 padded
  that tap with fewer stages and led it by 0.31 ns, as did r29, but the
  stages are still not measured again after legalization.
- The memory order of the two sign-offs has a small margin: r29's two
  sign-offs alone peaked at 39,827 MiB of 48,327 MiB.
- gorse_eq's port skew at slow is 0.476 ns against 0.5 ns in r28 and r29
  (r27: 0.430 ns), and gorse_eq_b's worst data slew 0.798 ns against
  0.8 ns.
- Two findings of the reset crossing review (`doc/design_review.rst`, X3
  and X5) rest on reasoning, since their races need metastability or path
  delays that RTL simulation lacks.
- Mutant survivors on this RTL: three of 30 and two of 20.
  Three (`eq_acs` start terms and two in `eq_solve`) are those of
  `runs/r11_solver_tree.rst`. The survivor in `eq_sched` loads the RSSE's
  payload in every back-stage cycle but its start, where it holds the same
  value, and the one in `eq_ring` lets the bit count of a frame over 64 bits
  wrap, which no output shows. A survivor in the ring reset synchronizer's
  test bypass is caught since the bench's test-mode check.
- The reset check runs on the RTL as converted to plain Verilog by Yosys,
  since Icarus 13 cannot parse parts of the RTL.
- gorse_eq_b's clock slew at typical read 97.8 ps against the base's
  92.6 ps on an unchanged tree in r23, likely from the ECO's rerouting near
  the clock wires, not traced. In r29 both read 98.4 ps.
- Run time: r29's whole `make signoff` took 5 h 45 min: the flow 1 h 59 min
  with 14 threads, gorse_eq's sign-off 2 h 24 min (DRC 8,635 s) and the
  second stepping's, on three cores after its ECO, 2 h 35 min (DRC
  9,220 s). The flow runs with 14 threads by default (`flow/config.mk`),
  the count of every recorded run since r20, since results repeat exactly
  only at a fixed count.
- CI (`make ci`) took 1,750 s on its last run, over the 20 minutes it aims
  at. Placement of the full design takes most of it.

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
