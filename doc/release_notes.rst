.. ===========================================================================
.. release_notes.rst
.. Furling-ACQ releases, measurements and weak points
.. ===========================================================================

=========================
Furling-ACQ Release Notes
=========================

1 Design
========

Furling-ACQ is the subcarrier acquisition subsystem of a 200G coherent DSP
receiver, built in ASAP7 at two speed grades from one layout: 1.0625 GHz
(941.176 ps, 4.25 GBd subcarriers) and 1.125 GHz (888.889 ps, 4.5 GBd).
Eight hardened partitions (``acq_subcarrier``) correlate one DP-16QAM
subcarrier each at a lag of 256 symbols, find and refine the timing peak of
every 8,192-symbol superframe and report delay, phase and metric. A flat
spine fits delay against subcarrier frequency by metric-weighted least
squares in a statically scheduled floating-point datapath, and drives the
accumulated dispersion, the residual frequency offset and eight deskew
offsets south. A result that can't be computed holds the last good one, and
a sticky status flag tells the host that such a result came. The spine also
holds the register port, the clock and reset logic and the clocking team's
deskew PLL, which is a black box with views written here. The design holds
about 220,000 cells, 40 SRAMs and one black box, and both levels carry spare
cells for metal-only fixes. Register clock gates stop the units that idle
most of a superframe, so that the block draws about 455 mW at 1.125 GHz and
429 mW at 1.0625 GHz on its workload.

Each release is one commit, whose ``make signoff`` and ``make handoff``
rebuild its layouts, sign-off and hand-off views from the sources. The runs
named here are the records in ``runs/``.

2 Releases
==========

2.1 Commits
-----------

The releases and the commits that rebuild them are listed below.

=========  ===========  ===================================================  ========
Release    Commit       Content                                              Runs
=========  ===========  ===================================================  ========
1.0        ``dd03cc5``  first signed-off layout of both levels               21
1.1        ``ef2341a``  functional ECO on release 1.0's routed top           25, 26
1.2        ``cb49be8``  revision 1.1's RTL with spare cells in both levels   27 to 30
1.3        ``6356d05``  metal-only ECO of the held flag from spine spares    31 to 34
1.4        ``5e4ea77``  the 1,125 MHz speed grade                            35 to 39
1.5        ``fe4282a``  power recovery by register clock gates               40 to 43
1.6        ``c5414e1``  outline B, the strip of at most 120 um               44 to 48
1.6.1      ``8e7d47f``  documents, pictures and checks; release 1.6's        49 to 51
                        layouts
1.7        ``b5b3eaf``  the register port's read word, the report budget,    52, 53
                        new layouts of both outlines
=========  ===========  ===================================================  ========

``make signoff`` and ``make handoff`` at commit ``dd03cc5`` give release
1.0, and at commit ``ef2341a`` release 1.0 and then release 1.1. At commit
``6356d05`` they give release 1.2 and then release 1.3. Every other commit
of the table gives its own release, and from commit ``c5414e1`` on both
outlines.

2.2 Releases 1.0 to 1.3
-----------------------

The RTL was frozen at commit ``4755945``, the fix of the register port found
by the second review. The forwarded clocks for bypass were then added as a
reviewed change of the architecture (design review rows FC-1 to FC-5).
Release 1.0 is the first layout of both levels signed off. Release 1.1 is
the ECO that holds the last good results. Release 1.2 is revision 1.1's RTL
with spare cells in both levels, and release 1.3 the metal-only ECO that
adds the held flag from spine spares on release 1.2's routed top.

2.3 Release 1.4
---------------

Release 1.4 added the 1,125 MHz speed grade (section 5.3 of the
specification, design review rows SG-1 to SG-5): the held flag of revision
1.3 in the RTL, one constraint file of each grade for the core clock's
family, LVT repair buffers, north budgets with the derates of the tap and
register branches (497 and −69 ps), a threshold swap stage after the clock
tree and after routing, and the register port's flops in one run of their
scan chain.

2.4 Release 1.5
---------------

Release 1.5 recovers power (section 10 of the specification, design review
rows PR-1 to PR-5). A breakdown of release 1.4's power by unit and kind at
both grades came first (run 40): the SRAMs' clock pins and the macro
allowances are fixed, so the goals take 27.7% of the logic's power. The RTL
gates the clock of the data registers of the metric, the peak tracker, the
refinement and the report in each partition, and of the report transport,
the capture, the fit and the output conversion in the spine: 2,169 of a
partition's 4,647 flops and 3,170 of the top level's 3,728, through the
clock-gate wrapper, which gained a test enable port. Each enable is formed
from registers of the cycle before and forced on in its domain's reset, each
test enable is ``scan_en``, and the forwarded clocks' gates keep their
enable with the test enable tied low. The metric holds its first stage's
operands at zero while its gate is closed.

The partition's clock tree aims at 55 ps of slew at its leaves (118 buffers
against 157), the top's gated groups are balanced as branches of their own
behind one feeder a trunk point, and the top's trunk is SLVT, which holds
the insertion at 468.7 ps (run 41 gives the trials). A lockstep run of
release 1.4's RTL, taken from its commit at build time, against the working
tree's compares every port in every cycle and fails on each gate made one
cycle late, and a new testbench holds the nine forwarded clocks low through
a func reset and in shift. The partition's north budgets were derived again
and stand, and the standard grade's partition configuration now takes them
as well. The new RTL's mutant draw leaves 4 of 30 survivors at the top
(86.7%), so the pending rows of the mutant score went.

2.5 Release 1.6
---------------

Release 1.6 adds outline B (section 14 of the specification, design review
rows OB-1 and OB-2): a second layout of both levels from release 1.5's RTL
for a strip at most 120 um high, 944.2 x 119.9 um. Its partition keeps
release 1.5's core area in 421 rows by 1,884 sites, with the four register
files in two columns of two against the west edge and a channel between the
columns sized from their pins. The spine keeps its area at 52.542 um wide.
B's ``cfg_*`` and ``rpt_*`` budgets are derived again for its 339 um
crossing, its tree's leaves aim at 45 ps of slew, and its spare reach limits
come from its own region slack. A stage on the routed top mends the slew of
the scan control nets by threshold swaps, and finds nothing on the base.
The floorplan scripts take the outline as input, and the base's DEFs
rebuild bit for bit with them (run 44). The GDS is now written without time
stamps, which were the cause of run 43's byte differences.

Outline B is laid out and signed off at the standard grade alone: SIGNOFF
PASS for ``acq_subcarrier_b`` and ``furling_acq_b`` with and without
``--release`` (runs 45 to 47). It does not meet the requirements' aspect of
about 6:1. Eight partition dies are 818 um wide at 114.2 um, and a 6:1
strip of 120 um holds 24% less area than they need (section 14.1 of the
specification, design review row OB-1).

A clean checkout of ``c5414e1`` rebuilt every DEF and GDS of both outlines
bit for bit with ``make signoff`` and gave SIGNOFF PASS for all six
configurations in 132 minutes (run 48). Its own scripts passed for outline
B. For the base they failed only the floorplan check's 12 tests of outline
B, because that commit ran them before B was built. Commit ``7182a44``
builds both outlines' levels before either's own scripts, and the base's
own scripts then passed whole in the same checkout. The later commits of
release 1.6 add documents, run records, the target that draws B's pictures
and a ``make handoff`` that builds both outlines.

2.6 Release 1.6.1
-----------------

Release 1.6.1 changes no layout. Its RTL, testbenches, constraints, flow
settings and locked limits are release 1.6's, and every DEF and GDS of both
outlines is release 1.6's bit for bit. It shortens the README, moves the
rest into these notes, redraws every picture so that the floorplan can be
read at the size shown, and settles the open points of release 1.6:

* The floorplan check reads outline B's area and height goals from the
  locked limits and its column count from the outline's settings, in place
  of constants of its own, and was seen to fail on a wrong figure (run 50).
* The cause of the top's RVT register clock gates is traced (run 49).

A clean checkout of ``8e7d47f`` rebuilt every DEF and GDS of both outlines
bit for bit with ``make signoff`` in 120 minutes, with SIGNOFF PASS for all
six configurations and every own script of both outlines passing (run 51).
Its figures were compared with every figure of the README and of section 3
of these notes. Three of the base's flat timing figures at the fast grade
differ from run 42's, by 0.3 to 0.7 ps, and run 48's clean build gave the
same figures as run 51. The README gives the clean builds' figures, which
are listed below against run 42's. Why run 42's differed was not traced,
since its working build no longer exists.

=====================================  ===============  ===============
Figure, base, 1,125 MHz                Run 42           Runs 48 and 51
=====================================  ===============  ===============
North ports from the tap, setup at SS  +30.7 ps         +31.4 ps
South ports from the tap, hold at FF   +27.0 ps         +27.3 ps
South ports in bypass, setup at SS     +101.8 ps        +102.4 ps
=====================================  ===============  ===============

2.7 Release 1.7
---------------

Release 1.7 is revision 1.7 of the specification and revision 1.4 of the
Interface Description, in new layouts of both levels in both outlines:

* The register port's read word. The core-side word ``read_data`` has no
  core reset and changes only at a read access, and ``reg_rdata`` loads
  only on a read's acknowledge and is cleared by the register side's reset.
  A read whose acknowledge is in flight when a core reset begins reaches
  the host with its data, and a write's acknowledge repeats the last read
  data after a core reset as well. The qualified crossing of the read word
  is stable while the register side captures it: the next read access
  comes at least 20 core cycles (17.8 ns at the fast grade) after the
  last, against a capture within 3 ``reg_clk`` edges (12 ns). ``reg_write``,
  which the load enable now takes in the register side's own domain, has
  a crossing entry of its own for its captures in the core.
* The partition's ``rpt_*`` setup budget, and that of ``scan_out`` in
  func, is its terms' sum, 345 ps (section 11.2 of the specification).
* The base's partition layout prices the power of the partition bench's
  continuous test, the run that the power check plays (``make
  power-test``), which keeps both power goals met on the new netlist.
  Outline B's partition, whose configuration carries no power goal, is
  laid out without it.

All six configurations give SIGNOFF PASS with and without ``--release``
(run 52), and a clean checkout of ``b5b3eaf`` rebuilt every DEF and GDS of
both outlines bit for bit with ``make signoff``, with SIGNOFF PASS for all
six configurations and every own script passing, and ``make handoff`` gave
the same manifests (run 53).

Its testbench ``tb/furling_acq_read_reset_tb.sv`` runs in sign-off as an
extra bench of the three top configurations and in CI in four states, and
fails on release 1.6.1's spine (``make bench-read-reset-fault``). The
lockstep run's release 1.4 reference takes the same read data rule.

3 Figures and How They Are Measured
===================================

3.1 Sources
-----------

Setup and hold come from the sign-off command at each grade, and so does
power, from the workload bench on the routed netlists with their parasitics.
The flat timing, tap, bypass, skew, insertion, reach and scan figures come
from the project's own scripts (``make own-checks``), where bypass lists
setup at SS and hold at FF. In func the north and south ports are counted
from the PLL's feedback tap as well as from the mean register arrival. The
sign-off command counts them from the mean alone, as the limits define them,
so the flat timing script is the check of record for the tap. Insertion is
held at release 1.2's 486 ps, since each picosecond more takes 0.1 ps from
the north ports' margin from the tap. Figures that rest on the SRAMs'
typical-only views (SRAM paths, power, IR drop) are estimates.

Where the power goes, each clock gate with its enable and duty, and the
figures before and after are in section 10 of the specification. ``make
power-breakdown`` splits each configuration's power by unit and kind, and
``scripts/clock_gate_census.py`` lists each gate's registers and duty. A
partition's power at release 1.7 is 55.19 mW at 888.889 ps and 52.07 mW at
941.176 ps (run 52), against 55.14 and 52.02 mW at release 1.5 (run 42) and
60.96 and 57.51 mW at release 1.4.

The README's latency rows come from the testbenches: a partition's report
reaches the spine in 2 cycles, and the outputs follow the last report in
137 cycles where every report joins, or at most 264 where the set times out
with its only report in the window's opening cycle (section 3.6 of the
specification).

Outline B's partition budgets for ``cfg_*`` and ``rpt_*`` are derived for
its longer crossing (401 and 376 ps against the base's 370 and 345 ps,
section 14.4 of the specification),
and its insertion line of 485 ps is the base's rule on B's partition
insertion. B's throughput, report and output latencies are the base's,
since its RTL and testbenches are the same.

3.2 Conditions and Further Figures
----------------------------------

The README's tables give one figure a cell. The conditions behind them are
these. Setup is timed at SS (0.63 V, 100 C) against the period and hold at
SS and FF, both with 5% derates and the clock uncertainty of 28 ps for
setup and 10 ps for hold. Every hold figure of the tables is at FF, and
outline B's top hold of +9.3 ps is in shift. The skew is taken over the
partitions' registers, the south ports' registers and the PLL's feedback
tap at SS. The clock insertion runs from the PLL's output at SS, under the
project's line of 486 ps (485 ps for outline B) within the limit of 600 ps.
Partition utilization is that of the routed layout.

The figures that the tables leave out are listed below, each from the run
of its row in the README.

=========================================  ==================  ==================  ==================
Figure                                     Base, 1,125 MHz     Base, 1,062.5 MHz   B, 1,062.5 MHz
=========================================  ==================  ==================  ==================
North ports in bypass, hold at FF          +95.8 ps            +95.8 ps            +106.6 ps
South ports in bypass, hold at FF          +51.3 ps            +51.3 ps            +50.7 ps
Static IR drop, top, VDD                   0.75%               0.70%               0.67%
SLVT share of the partition's cells        1.26%               1.26%               0.18%
Power, one partition                       55.19 mW            52.07 mW            52.28 mW
Power against the base's                   ``-``               ``-``               +0.41%
Outputs after the last report, time-out    264 cycles          264 cycles          264 cycles
=========================================  ==================  ==================  ==================

3.3 SRAM Paths
--------------

The SRAM paths of the base's partition are reported apart at both grades
by ``make sram-paths`` (estimates, run 52). They are listed below at SS for
setup and FF for hold.

=====================  ===========  ===========
Path                   1,125 MHz    1,062.5 MHz
=====================  ===========  ===========
Reads, setup at SS     +37.2 ps     +89.5 ps
Writes, setup at SS    +106.1 ps    +158.4 ps
Hold at FF             +15.3 ps     +15.3 ps
=====================  ===========  ===========

4 Build Targets
===============

``make signoff`` first checks that every program and Python module that it
calls is present, then builds every level of both outlines from the sources
to GDS, runs the sign-off command on each and then the own scripts. The base
is signed off with both grades' configurations (``signoff/*_1125.toml`` at
888.889 ps, ``signoff/*.toml`` at 941.176 ps) and its flat timing run at
both grades. Outline B is signed off with ``signoff/acq_subcarrier_b.toml``
and ``signoff/furling_acq_b.toml``. ``make signoff-base`` and ``make
signoff-b`` do one outline each.

``make handoff`` builds and checks the hand-off views under
``build/handoff`` for the base and ``build/b/handoff`` for B: both levels'
GDS, LEF (the top's abstract with its M8 and M9 supply pins), Liberty at SS,
TT and FF (the top's by mode, with each forwarded clock's latency from
``ref_clk``), the netlist of each level and a flat netlist of the whole
design, proved equal to the pair by an equivalence run and compared with it
connection by connection, SPEF, SDC by mode (as the project writes them and
resolved on the routed layout so that they stand alone) for each grade, the
partition's budgets for each grade, the spare cell map of each level and
the PLL's views, with a manifest of checksums that names the grade and
outline of each view. ``make OUTLINE=b handoff-outline`` gives one
outline's set. ``make handoff-faults`` runs each of those checks once on a
view that is wrong in one known way.

The test command, ``make ci``, runs the reference model's tests, the
benches, coverage and mutants of both levels, every run of the top
testbench in four states, its runs on a spine without the held flag and on
a reversed collision rule, which must fail, the register port's read data
bench in four states and its run on release 1.6.1's spine, which must fail,
the lockstep run of release 1.4's RTL against the working tree's and its
fault runs, the forwarded
clocks' testbench in four states and its fault runs, the partition flow of
both outlines through global placement with its equivalence proof, the
early sign-off of both levels, and the project's own floorplan (spare
targets included), scan, four-state and SLVT checks. Benches, coverage,
mutants and the early sign-off run with the fast grade's configurations.
Its last line counts the passed and failed steps.

The main stages are listed below. Each saves its database under ``build/``
and is redone only when the content of its inputs changes. Every layout runs
at 8 threads, the count at which the signed-off layouts repeat exactly.
Every target takes the outline: ``make OUTLINE=b <target>`` works in
``build/b`` with the settings of ``flow/outline_b.mk``.

============================  ==================================================
Target                        Result
============================  ==================================================
``make synth``                partition netlist
``make place``                placed partition (floorplan, power grid, scan,
                              spare cells)
``make cts``, ``make swap``   partition clock tree, and its threshold swap
``make route``, ``make gds``  routed partition after its post-route swap,
                              and its GDS
``make views``                partition LEF and Liberty at SS, TT and FF
``make partition-signoff``    the sign-off command on the partition
``make place-top``            placed top level, with the spine's spare cells
``make route-top``            routed top level, threshold swaps included
``make gds-top``              top-level GDS
``make top-signoff``          the sign-off command on the top level
``make own-checks``           scan shift, flat timing, skew, floorplan and
                              SLVT checks
``make worst-paths``          the 20 worst setup paths of each level by class
``make sram-paths``           SRAM path slack at both grades (estimates)
``make region-slack``         setup slack of the spare regions (section 8.5 of
                              the specification)
``make pictures``             the base outline's pictures from the routed
                              layouts, ``pictures-b`` outline B's
``make lockstep``             release 1.4's RTL against the working tree's,
                              every port in every cycle; ``lockstep-faults``
                              must fail on each late gate
``make clock-outputs``        the nine forwarded clocks low through a func
                              reset and in shift, on the RTL and the routed
                              netlists
``make power-breakdown``      each configuration's power by unit and kind
``make power-test``           the partition bench's continuous test as a VCD,
                              whose power the base's partition stages price
``make bench-read-reset``     the read data bench in four states;
                              ``bench-read-reset-fault`` must fail on release
                              1.6.1's spine
============================  ==================================================

The repository's folders hold the following.

=====================  ======================================================
Folder                 Contents
=====================  ======================================================
``doc/``               specification, interface, design review, integration,
                       these notes
``model/``             Python reference model of the partition and the spine
``rtl/``               SystemVerilog, one module per file
``tb/``, ``tests/``    testbenches, macro and PLL models, generated cases
``constraints/``       SDC by level and mode
``flow/``              Tcl stages and Python floorplan, pin and GDS scripts
``tools/``             tool commands, synthesis script, versions
``signoff/``           sign-off configurations, locked limits, pending items
``views/``             the PLL's LEF and Liberty views and their generator
``scripts/``           own checks, pictures and the CI steps
``runs/``              runs table, run records and recorded figures
=====================  ======================================================

5 Surviving Mutants
===================

The mutant draw of the top level's RTL leaves 4 of 30 survivors (86.7%,
releases 1.5 to 1.7), and 1 of 20 in control logic (95.0%), the same at
release 1.7 as at release 1.5. Three are release 1.0's: the spare add's issue in the fit
sequencer, ``set_present``'s reset in the capture and the multiplier's
``s3_inf`` stuck at 0. They were tried at release 1.0 with several port
sequences without showing. The fourth, also release 1.0's, is a bit of
``best_weight`` stuck at 0 in the fit's reference scan. By reasoning and
not by proof, it can change the reference only where two weights agree
above bit 2, and no port sequence was run to show it.

Release 1.5's draw has one new survivor, in control logic. It holds the
refinement gate's early flag on the window's last bit alone, which opens
the gate in more cycles and changes no port, so no test of the ports can
catch it. The locked testbench stays as it is.

6 Weak Points
=============

6.1 Whole Design
----------------

The following are written down and are not open items.

* The SRAM paths, power and IR drop rest on typical-only SRAM views.
* The scan shift simulation is zero-delay.
* Equivalence is proved with ``scan_en`` = 0 only.
* The sign-off command's RTL check of the partition rests some of its
  compare points on random cycles, where the project's own equivalence run
  of the placed partition against the RTL ends in a full proof.
* DRC runs on the windows that the sign-off command samples.
* The project's constraints source the sign-off command's helper for the
  mean register arrival, and the hand-off's resolved constraints hold for
  the routed layouts of each release only.
* The top's Liberty views leave out the exceptions that end at
  ``scan_out``, so they are tighter there than the constraints, and its LEF
  abstract obstructs every layer over the block.
* The flat netlist's equivalence run pairs its registers one to one with
  the hierarchical pair and does not look for glitches on clocks and resets.
* The flat timing reads the pair rather than the flat netlist, because the
  partition parasitics cannot be read into one module (run 22).
* The PLL's lock range of 1.0625 to 1.125 GHz and its jitter at 1.125 GHz
  are assumed of the clocking team, and the fast grade's macro powers are
  the standard grade's scaled with the clock.
* The spare reach limits rest on the swap pass that holds the spare
  regions' tenth percentile at 130 ps, and the reach formula's corrections
  on run 33's short stages.
* The functional port reference to the feedback tap (review case R2-2) is
  held by the flat timing script, since the sign-off command takes one
  reference a port.

6.2 Release 1.5
---------------

* The power goals are met by 1.30 and 1.17 mW, 0.3%, on estimates that rest
  on the typical-only SRAM views. A partition's power comes from its own
  continuous test, which opens three windows in 4,612 cycles (17% against a
  superframe's 12.5%).
* The partition's hold at FF is +6.3 ps at sign-off and its setup +16.8 ps
  at the fast grade, against +7.2 and +28.5 ps at release 1.4. The north
  ports keep +31.4 ps from the tap at SS against +47.2 ps (run 42 read
  +30.7 ps, see section 2.6).
* The partition's placed utilization is 50.6%, under the 51% floor that the
  check holds on the routed layout alone (52.5%).
* The gates' enables are ORs of registers where the fit starts on the
  capture's combinational close, and the capture's, fit's and output's
  gates open in every cycle in which the set may close, not only when it
  does.
* The lockstep run plays fixed cases and seeded random runs, compares no
  internal state, and runs without delays, so gate timing is left to
  sign-off. The forwarded clocks' testbench runs one phase order without
  delays.
* The top's register clock gates keep the RVT cells that synthesis gave,
  while the partition's are resized to LVT by its tree builder. The top's
  tree stage builds the trunk and the gate heads itself and gives the tree
  builder only the nets below each gate, so no gate lies inside a tree
  that the builder sizes (run 49). A later top built with these scripts
  keeps RVT gates as well. On release 1.5's layouts this costs no timing,
  skew or insertion, since the gated branches are padded to the latest
  partition branch and the worst setup path has the fit gate on both of
  its clock paths. The power with LVT gates was not computed.

6.3 Release 1.6, Outline B
--------------------------

* The aspect of about 6:1 is not met: 7.88:1 (section 14.1 of the
  specification). Outline B is not signed off at the fast grade, which was
  not asked for.
* The registers of ``u_sc7`` stand 51.8 ps ahead of the tap at SS, against
  the 50 ps of the clock plan. The skew over all registers and the tap is
  51.9 ps against 100, and the north ports keep +49.1 ps from the tap in
  flat timing. A trial that padded the short branches did not close it and
  raised the insertion to 487.4 ps (run 46).
* The top's worst hold is +4.4 ps at FF in shift, on the register port's
  read word, timed on ``scan_clk`` at both ends.
* The partition's static drop is 0.96% against 1%.
* The power, 430.42 mW at 941.176 ps, is 0.29% above the base's and
  0.06 mW above the base's power goal, which B's configuration does not
  carry.
* The partition's setup margin at SS is +26.0 ps, that of a layout closed
  at the standard grade, against the base's +69.1 ps at that grade.
* The spare reach is worst at the south end of the channel between the
  register file columns (34.2 um against 38).
* Up to release 1.6 the floorplan check held B's area, height and column
  figures as constants of its own. Release 1.6.1 reads them (run 50).

6.4 Release 1.6.1
-----------------

* The floorplan check still holds the aspect target of about 6:1 and the
  plan's count of four register files as constants of its own, since
  neither is in the limits or the outline's settings (run 50).
* The pictures take the spine and the channels from the top's floorplan
  script output (``footprint.tcl``), as the routed DEF holds no region for
  them. The picture script checks that its partition slots match the
  routed DEF's partitions.
* Run 43 stated that every figure of run 42 held for its clean build
  because the DEFs were the same, without comparing them. Run 51 compared
  them and found three of run 42's fast-grade port figures 0.3 to 0.7 ps
  off the clean builds' (section 2.6). The testbench's latencies (Run
  ``tb``) are not printed by any report of ``make signoff`` and were not
  compared.
* The hand-off of release 1.6.1 is release 1.6's, checksum for checksum,
  as run 51's checkout rebuilt it. Its fault runs were not repeated there.

6.5 Release 1.7
---------------

* The power goals are met by 1.07 mW at the fast grade and 0.95 mW at the
  standard grade (454.82 and 429.41 mW, run 52), on typical-only SRAM
  estimates. The changed constraints gave a new netlist, whose partition
  drew 0.18 mW more than release 1.5's without the power test.
* The base partition's setup at the fast grade is +10.5 ps, against +16.8
  ps at release 1.5, and its SLVT share 1.26% against 0.62%. Its SRAM reads
  keep +37.2 ps of setup at SS, against +83.6 ps, on the typical-only SRAM
  views derated by 10%.
* The power test is applied to the base's partition alone. With it, B's
  first partition of this release missed hold at FF by 1.3 ps at sign-off
  on ``scan_in[0]`` while the layout's own timing read +0.5 ps: the
  partition flow repairs hold on global routes and not after detailed
  routing, so a layout can end within about 2 ps of hold at sign-off. B's
  partition hold is +5.4 ps, the lowest of the six configurations.
* B's skew is 62.7 ps against 100, and its registers stand at most 49.3 ps
  ahead of the tap at SS, against the clock plan's 50 ps.
* The read word's stability while the register side captures it rests on
  reasoning: the next read access comes at least 20 core cycles after the
  last, a core reset of the minimum length and its synchronizers included,
  and the capture lies within 3 ``reg_clk`` edges. The crossing check
  judges only the structure of the capture enable, and the read data bench
  runs on the RTL without delays at four phases.
* The locked four-state testbench's comment says that ``reg_rdata`` has no
  reset, which no longer holds; its check, known from the first
  acknowledge on, passes.

