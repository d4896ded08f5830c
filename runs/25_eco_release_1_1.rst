.. ===========================================================================
.. 25_eco_release_1_1.rst
.. Functional ECO of release 1.1 on the routed top level
.. ===========================================================================

===================================================
Run 25: Release 1.1, ECO that Holds the Last Result
===================================================

Release 1.1 is release 1.0 with one functional change, made as an ECO on
release 1.0's routed top database. A result with the degenerate flag keeps
the last good dispersion and deskew offsets, and a zero-weight result also
keeps the last good frequency offset, where release 1.0 drives zeros. The
patches and the ECO's targets are in ``eco/hold_last_good``. ``make eco``
rebuilds the ECO from release 1.0's database in under a minute, at the
flow's 8 threads, and repeats it bit for bit (the same DEF from two builds).

1. Netlist Difference
=====================

The patched RTL was synthesized as release 1.0 was, and compared with
release 1.0's netlist register by register. Exactly the data inputs of the
232 south result registers differ (24 dispersion, 16 frequency offset and
192 deskew bits). Their cones were copied from the patched netlist down to
nets that the routed database carries, and the sweep then removed what the
reconnected registers left dead. The figures below are those of the ECO
stage and of the sign-off command's frozen check.

======================  =====  ========  ================================================
Figure                  Run    Ceiling   Content
======================  =====  ========  ================================================
Cells added             286    355       232 AO32 next-state gates, 9 select gates, 45 repair
                                         cells (26 buffers on long nets, 6 for setup,
                                         13 hold buffers)
Cells removed           349    349       232 AO32 next-state gates, 3 select gates,
                                         114 buffers of the old select and data nets
Cells resized           0      0         start cells were held from repair
Cells moved             0      0         start cells were locked in detailed placement
Nets rerouted           1,153  1,692     777 nets whose pins changed, 376 neighbours
======================  =====  ========  ================================================

The first trials of the stage found two faults, both mended in the script
before the recorded run. Clocks read ideal until the stage set the flag that
the constraints use to propagate them. The start net that fed the old cones
lost its buffer tree with them and drove 234 pins from one inverter
(-240 ps at global route), so start nets whose loads change may now be
buffered, while every start cell is still held.

2. Timing
=========

Setup and hold by mode and corner, from the sign-off reports of release 1.0
(run 24's build) and of this run, are listed below. The worst paths lie
outside the change, which leaves every mode within 0.3 ps.

======  =====  ======  ================  ================  ===========
Mode    Check  Corner  Release 1.0 (ps)  Release 1.1 (ps)  Change (ps)
======  =====  ======  ================  ================  ===========
bypass  hold   FF      +10.9             +10.9             +0.0
bypass  hold   SS      +33.7             +33.7             +0.0
bypass  setup  FF      +310.9            +310.9            +0.0
bypass  setup  SS      +64.5             +64.5             -0.0
func    hold   FF      +10.9             +10.9             +0.0
func    hold   SS      +33.7             +33.7             +0.0
func    setup  FF      +297.9            +297.9            +0.0
func    setup  SS      +50.0             +50.4             +0.3
shift   hold   FF      +8.5              +8.5              +0.0
shift   hold   SS      +16.2             +16.2             +0.0
shift   setup  FF      +6303.3           +6303.4           +0.1
shift   setup  SS      +5734.5           +5734.4           -0.1
======  =====  ======  ================  ================  ===========

At the patched registers' data inputs alone (``make eco-paths``, func mode,
the flow's own extraction), the worst slacks moved as follows.

======  =====  ================  ================
Corner  Check  Release 1.0 (ps)  Release 1.1 (ps)
======  =====  ================  ================
SS      setup  +176.2            +140.0
SS      hold   +96.3             +73.0
FF      setup  +521.8            +505.1
FF      hold   +36.7             +24.6
======  =====  ================  ================

3. Sign-Off
===========

The ECO's own configuration (``signoff/furling_acq_eco.toml``) includes the
locked limits unchanged, starts its frozen check at release 1.0's routed
top and compares the final netlist with the resynthesized patched RTL. It
gave SIGNOFF OPEN, open on the mutant score alone, with the same five
survivors as release 1.0 in RTL that the ECO leaves unchanged::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        7 of 7 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF OPEN furling_acq_eco (not signed off): 29 passed; open: mutants

The frozen check found 0 changes of pins, pin order, outline, placement and
clock tree, with the 349 removed cells under its exceptions. The equivalence
check proved all 3,723 next states, 286 outputs and 1,194 macro inputs equal
to the resynthesized patched RTL. The run wrote its figures to
``runs/signoff.csv`` (``--record``). With ``--release`` the same
configuration gave SIGNOFF FAIL on the mutant score alone (30 passed,
record included), as release 1.0 did.

The patched bench passed its 12 runs and coverage (99.3% of lines and 98.4%
of branches). Release 1.0's bench on the patched RTL fails first at the
first held result of each of markers, levels and single
(``make eco-release-bench``), and that target fails as intended on the
release 1.0 RTL. Every own script passed on the ECO (``make eco-own-checks``):
scan shift through all 36 chains, flat timing (+12.8 ps setup at SS and
+8.9 ps hold at FF, as at release 1.0), the tap and bypass port slacks,
skew 46.6 ps and insertion 499.2 ps at SS, the four-state runs in both
clock modes, the floorplan check of the routed DEF and the SLVT share of 0%.
Release 1.1's hand-off (``make eco-handoff``) compared its 38 files with
release 1.0's: the partition's GDS, LEF, Liberty, netlist and SPEF, the
PLL's views, the top's LEF and every mode's constraints are unchanged, and
the top's GDS, netlists, SPEF, Liberty and forwarded clock latencies
changed.

4. Not Checked
==============

The ceiling on rerouted nets holds an allowance of one neighbour a touched
net, which is a judgement. The eight hand-made faults of the hold logic were
run by hand in four-state and are not part of CI. A zero-weight first result
after reset is checked by the model's tests only. The floorplan check first
read the routed DEF's via landings on M1 as M1 wires, also on release 1.0's
DEF, and was changed to count wire segments only.
