Releases
========

Release 1.1
-----------

Release 1.1 delivers both revisions from commit 413bf02. Every figure here
comes from run r29 (``runs/r29_closing.rst``), one clean
``make signoff SIGNOFF_FLAGS=--record`` of that commit with build/ empty
and 14 threads, on 2026-12-25. Later commits add only records and
documents. Against release 1.0 it carries the mends of release 1.0's seven
known faults (below) and a clock tree of smaller buffers, which brings the
power at the sign-off's workload from 40.1 mW to 28.88 mW against the goal
of 32.0 mW.

Verdicts
~~~~~~~~

=================== ============================= =============================
Run                 gorse_eq                      gorse_eq_b
=================== ============================= =============================
Sign-off, --record  SIGNOFF PASS (28 groups)      SIGNOFF PASS (29 groups)
Sign-off, --release SIGNOFF PASS (29 groups)      SIGNOFF PASS (30 groups)
=================== ============================= =============================

The verdict lines of the four runs::

  SIGNOFF PASS gorse_eq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS gorse_eq_b: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS gorse_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS gorse_eq_b: 30 passed; not applicable: lock, rebuilt, levels, faults

The ``--record`` runs ran inside r29's ``make signoff``. The ``--release``
runs were made after it in the run's checkout, brought forward to 49e8395
(only records and documents changed), each with its own ``--out``, side by
side on five and four cores, from 10:23 to 11:00 and to 11:06 UTC. Memory in use peaked at 41,854 MiB of 48,327 MiB. At a release of over
10,000 cells the sign-off leaves out the kit's extra DRC rules, which both
``--record`` runs had run and passed. The record group of each release run
compared its figures with ``runs/signoff.csv`` (17 and 18 figures) and
passed. ``signoff/pending`` is empty, so no item stands open at the
release bars. The lock group is not applicable in these runs, since the
run's checkout has no locked set beside it.

Second stepping
~~~~~~~~~~~~~~~

The ECO ran on r29's base inside the run: setup +0.106 to +0.105 ns at
slow, hold +0.034 ns at fast with 60 ps of uncertainty, 129 transitions
over 0.8 ns to none, hold buffers 2.70% of the standard-cell area before
and after. It added 21 cells (5 of them antenna diodes), resized 3 and
moved 1 of 117,243, 0.02% of the instances against the allowance of 3%
(``runs/eco_b_rounds.rst``). Sign-off's frozen group read no change of
logic, pins, pin order, outline or clock tree.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` built the views of each revision from its r29 database
(7 minutes each, side by side), in the run's checkout after the release
runs. The netlist, the SPEF of the corner and the mode's SDC were then read
in OpenSTA with the kit's standard-cell and SRAM Liberty of that corner and
propagated clocks, one session for each corner and mode. Worst slacks in
ns, beside sign-off's:

========== ====== ======= ================ ================ ===================
Revision   Corner Mode    Setup, OpenSTA   Hold, OpenSTA    Sign-off setup/hold
========== ====== ======= ================ ================ ===================
gorse_eq   slow   func    +0.1059          +0.1320          +0.1059 / +0.1320
gorse_eq   slow   capture +0.1059          +0.1320          +0.1059 / +0.1320
gorse_eq   slow   shift   +22.1446         +0.1320          +22.1444 / +0.1320
gorse_eq   fast   func    +3.1852          +0.0537          +3.1854 / +0.0537
gorse_eq   fast   capture +3.1852          +0.0537          +3.1854 / +0.0537
gorse_eq   fast   shift   +26.9061         +0.0537          +26.9064 / +0.0537
gorse_eq_b slow   func    +0.1053          +0.1100          +0.1053 / +0.1100
gorse_eq_b slow   capture +0.1053          +0.1100          +0.1053 / +0.1100
gorse_eq_b slow   shift   +22.1453         +0.1099          +22.1454 / +0.1099
gorse_eq_b fast   func    +3.1851          +0.0336          +3.1855 / +0.0336
gorse_eq_b fast   capture +3.1851          +0.0336          +3.1855 / +0.0336
gorse_eq_b fast   shift   +26.9062         +0.0336          +26.9066 / +0.0336
========== ====== ======= ================ ================ ===================

Every reading agrees with sign-off within 0.4 ps. A first reading of
shift in the session that had read the func and capture constraints before
it gave a setup slack of +16.70 ns at slow, since their case analysis
stayed in force, so capture and shift were read again in sessions of their
own. The table gives those readings.

The abstract LEF of each revision gives 2,990.88 x 1,508.22 um and 110
pins, 108 of them signal pins, and the two LEFs are equal but for their
names. Not compared: the GDS against sign-off's, and the Liberty models'
arcs against the netlist's timing.

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

::

  git checkout 413bf02
  make signoff SIGNOFF_FLAGS=--record

r28 (c95abf7) and r29 (413bf02), whose flows differ only in the ECO's
antenna mend, built the base from scratch with the same figures to the
last digit. The ``--release`` runs follow, each with its own
``--out``::

  signoff run signoff/gorse_eq.toml --release -j 5 --out build/signoff/gorse_eq_release
  signoff run signoff/gorse_eq_b.toml --release -j 4 --out build/signoff/gorse_eq_b_release

What was not run
~~~~~~~~~~~~~~~~

No fault of release 1.1 is known. Each of release 1.0's seven faults has
its mend in this release, and the first four a bench test that fails on
release 1.0's RTL.

- Two findings of the reset crossing review (``doc/design_review.rst``, X3
  and X5) rest on reasoning, since their races need metastability or path
  delays that RTL simulation lacks.
- The routed spine balance does not measure the pad stages again after
  legalization (README, Open).
- Mutant survivors: three of 30 and two of 20, each changing nothing at
  the ports (README).
- The sign-off's DRC and LVS read the SRAMs as the kit's black boxes, and
  the proof against the RTL rests 831 of 42,539 compare points on random
  cycles (the tool's own notes).
- No silicon exists; every figure is from the tools.

Release 1.0
-----------

Release 1.0 delivers Gorse-EQ in two revisions, ``gorse_eq`` and its second
stepping ``gorse_eq_b``, both from commit 8182de6. Every figure here comes
from run r23 (``runs/r23_closing.rst``), one clean
``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` of that commit with
build/ empty, on 2026-12-22. The commit that carries this note adds only
records, documents and the order of the two sign-offs in the Makefile.

Verdicts
~~~~~~~~

=================== ============================= =============================
Run                 gorse_eq                      gorse_eq_b
=================== ============================= =============================
Sign-off, --record  SIGNOFF PASS (28 groups)      SIGNOFF PASS (29 groups)
Sign-off, --release SIGNOFF PASS (29 groups)          SIGNOFF PASS (30 groups)
=================== ============================= =============================

The verdict lines of the four runs::

  SIGNOFF PASS gorse_eq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS gorse_eq_b: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS gorse_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS gorse_eq_b: 30 passed; not applicable: lock, rebuilt, levels, faults

The first two are the ``--record`` runs and the last two the ``--release``
runs. At a release of over 10,000 cells the sign-off leaves out the kit's
extra DRC rules, which both ``--record`` runs had run and passed. The
record group of each release run compared its figures with
``runs/signoff.csv`` within 2%.

``signoff/pending`` is empty, so no item stands open at the release bars.
The lock group is not applicable in these runs, since the run's checkout
has no locked set beside it. ``signoff lock`` compares the project with
the locked limits separately.

How the runs were made
~~~~~~~~~~~~~~~~~~~~~~

gorse_eq's flow, sign-off and own checks ran in r23's ``make signoff``
from start to end. The second stepping's ECO ran in it too, and so did its
own checks (layout figures and the scan shift through every chain). Its
sign-off, run by the same target beside gorse_eq's, was killed by the
kernel for lack of memory while both ran their DRC decks. It was started
again by hand in the same checkout on the same databases,
``signoff run signoff/gorse_eq_b.toml --record -j 4``, once the base's
first decks had finished. The ``--release`` runs were made after that in
the same checkout, each with its own ``--out``. The Makefile now starts the
second stepping's sign-off after the base's first DRC decks, which no clean
run has exercised yet.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is rebuilt from its own commit with r23's thread count, since
results repeat exactly only at one count and 8182de6's ``flow/config.mk``
names 8::

  git checkout 8182de6
  make signoff SIGNOFF_FLAGS=--record NUM_CORES=14

8182de6's Makefile starts both sign-offs at once, which ran out of memory
on a machine of 48 GiB in r22 and r23. Where the second stepping's
sign-off is killed, it is run again as r23's was, once the base's first DRC
decks have finished::

  signoff run signoff/gorse_eq_b.toml --record -j 4

Second stepping
~~~~~~~~~~~~~~~

One ECO round on the r23 base met every target: setup +0.062 to +0.104 ns
at slow, hold +0.030 to +0.032 ns at fast with 60 ps of uncertainty, 86
transitions over 0.8 ns to none, hold buffers 2.00% of the standard-cell
area before and after. It added 10 cells, resized 3 and moved 2 of 115,764,
0.01% of the instances against the allowance of 3%
(``runs/eco_b_rounds.rst``).

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` built the views of each revision from its r23 database.
They were then read as chip integration would read them: the netlist, the
SPEF of the corner and the mode's SDC in OpenSTA, with the kit's standard
cell and SRAM Liberty of that corner and propagated clocks. Worst slacks
in ns, beside sign-off's:

========== ====== ======= ================ ================ ===================
Revision   Corner Mode    Setup, OpenSTA   Hold, OpenSTA    Sign-off setup/hold
========== ====== ======= ================ ================ ===================
gorse_eq   slow   func    +0.0617          +0.1142          +0.0617 / +0.1142
gorse_eq   slow   capture +0.0617          +0.1142          +0.0617 / +0.1142
gorse_eq   slow   shift   +25.1026         +0.1142          +25.1026 / +0.1142
gorse_eq   fast   func    +3.2065          +0.0503          +3.2024 / +0.0503
gorse_eq   fast   capture +3.2065          +0.0503          +3.2024 / +0.0503
gorse_eq   fast   shift   +28.0594         +0.0503          +28.0554 / +0.0503
gorse_eq_b slow   func    +0.1036          +0.0933          +0.1036 / +0.0933
gorse_eq_b slow   capture +0.1036          +0.0933          +0.1036 / +0.0933
gorse_eq_b slow   shift   +25.1027         +0.0933          +25.1027 / +0.0933
gorse_eq_b fast   func    +3.2080          +0.0318          +3.2029 / +0.0318
gorse_eq_b fast   capture +3.2080          +0.0318          +3.2029 / +0.0318
gorse_eq_b fast   shift   +28.0610         +0.0318          +28.0558 / +0.0318
========== ====== ======= ================ ================ ===================

At slow the two readings agree within 0.1 ps. At fast, setup reads 4 ps
(gorse_eq) and 5 ps (gorse_eq_b) better in OpenSTA than at sign-off, as in
r22; the cause was not traced. Hold agrees within 0.1 ps at both corners.

The abstract LEF of each revision (2,990.88 x 1,508.22 um, 108 signal pins)
was loaded with each of its slow, typical and fast Liberty models, and
every signal pin of the LEF is in each model. Not compared: the GDS against
sign-off's, and the models' arcs against the netlist's timing.

Known faults
~~~~~~~~~~~~

Release 1.0 carries the faults below. Each is mended in later commits, and
the bench has a test that fails on release 1.0's RTL for each of the first
four.

- Built with ``ACS_UNITS`` = 4, the RSSE starts at cycle 2,100 and reads
  filtered samples that the FIR engine has not yet written for the burst,
  so the last 10 to 14 symbols of each half differ from the model. At
  N = 3 the start is off the plan's rule but the filter still leads. The
  release is built at N = 1, which is bit-exact.
- When ``rst_n`` falls 5 to about 18 core cycles after a pinv write frame
  ends, the write is made in ``u_pinv`` but FLAGS reads refused.
- When ``ring_rst_n`` falls five edges before a due admission, the burst is
  admitted with the reset value of CTRL.soft_shift.
- A ``ring_rst_n`` pulse shorter than a ``clk`` cycle that falls between two
  ``clk`` edges resets the ring node but not the core's ends of the
  crossings, and a refused pinv write is then written into ``u_pinv``.
- The core reset clears the ring's ends of the status and answer crossings
  asynchronously, and the ring reset clears CTRL while the core may be
  loading it, so a reset can set a FLAGS bit with no write, load STATUS at
  a moment no toggle qualifies, or tear the core's copy of CTRL. This was
  found by reasoning and is not shown by simulation.
- ``scan_en`` is held constant in every sign-off mode, so its 10 ns budget
  in shift was never timed.
- The routed spine balance divides by a fixed stage delay (0.13 ns) rather
  than one measured on the extracted parasitics.

What was not run
~~~~~~~~~~~~~~~~

- No clean ``make signoff`` has run the Makefile's new order of the two
  sign-offs.
- Mutant survivors: three of 30 and three of 20 survive, and each changes
  nothing at the ports (``runs/r11_solver_tree.rst``).
- The reset check runs on the RTL as converted to plain Verilog by Yosys,
  since Icarus 13 cannot parse parts of the RTL.
- The sign-off's DRC reads the SRAMs as the kit's black boxes, and the
  proof against the RTL rests 799 of 42,515 compare points on random
  cycles (the tool's own notes).
- No silicon exists; every figure is from the tools.
