.. ===========================================================================
.. 33_release_1_3.rst
.. Release 1.3, the held flag ECO on release 1.2's routed top
.. ===========================================================================

=======================================================
Run 33: Release 1.3, Held Flag ECO on Release 1.2's Top
=======================================================

Release 1.3 is release 1.2 with the sticky flag ``HELD`` in ``STATUS``
bit 11 (revision 1.3 of the specification), made as a metal-only ECO on
release 1.2's routed top from nine spine spares. The plan is
``eco/held_flag/plan.rst`` and the routing trials are run 31. The partition
is release 1.2's, untouched. ``make eco`` remakes the ECO from release
1.2's database in about 15 s at 8 threads and repeats its DEF bit for bit.

1. ECO
======

The stage found its six taps by query, moved one load of the read select
of bit 11 behind the new read select, and connected the nine spares. No
input was freed, so no tie was needed. The comparison of the start and ECO
DEFs and the sign-off's frozen check agree on the figures below, each
against the ECO's targets document.

=================  =====  =======  ==========================================
Figure             Run    Ceiling  Content
=================  =====  =======  ==========================================
Cells added        0      0        spares used in place
Cells removed      0      0        ``-``
Cells resized      0      0        ``-``
Cells moved        0      0        ``-``
Nets rerouted      21     21       9 new, 6 taps, 6 tie nets, no neighbour
Layers changed     ``-``  ``-``    M1 to M5 and V1 to V4; V5 to Pad unchanged
=================  =====  =======  ==========================================

2. Timing
=========

Setup and hold by mode and corner, from the sign-off reports of release
1.2 (run 29) and of this run (``make eco-slack-table``), are listed below.
The new paths keep far more slack than the worst ones, so no figure moves
by more than 0.1 ps.

======  =====  ======  ================  ================  ===========
Mode    Check  Corner  Release 1.2 (ps)  Release 1.3 (ps)  Change (ps)
======  =====  ======  ================  ================  ===========
bypass  hold   FF      +11.4             +11.4             +0.0
bypass  hold   SS      +34.6             +34.6             +0.0
bypass  setup  FF      +328.5            +328.5            +0.0
bypass  setup  SS      +66.0             +66.0             +0.0
func    hold   FF      +11.4             +11.4             +0.0
func    hold   SS      +34.6             +34.6             +0.0
func    setup  FF      +308.3            +308.3            +0.0
func    setup  SS      +66.0             +66.0             +0.0
shift   hold   FF      +8.8              +8.8              +0.0
shift   hold   SS      +22.0             +22.1             +0.0
shift   setup  FF      +6256.6           +6256.6           +0.0
shift   setup  SS      +5632.7           +5632.6           -0.1
======  =====  ======  ================  ================  ===========

At the changed endpoints alone (``make eco-paths``, func mode, the flow's
own extraction), the slacks are listed below beside the plan's expected
figures. The plan's estimate for read word bit 11 came within 0.4 ps, and
its placement estimate for the new register was pessimistic.

============================  ======  =====  ===========  ===========  ========
Endpoint                      Corner  Check  Release 1.2  Release 1.3  Plan
============================  ======  =====  ===========  ===========  ========
``spare_g11_flop0/D``         SS      setup  ``-``        +691.0       +556.9
``spare_g11_flop0/D``         FF      hold   ``-``        +44.6        +44.5
``read_data[11]/D``           SS      setup  +376.4       +309.8       +310.2
``read_data[11]/D``           FF      hold   +51.7        +51.7        +51.7
============================  ======  =====  ===========  ===========  ========

3. Spare Stages Against the Reach Formula
=========================================

Each rewired stage was measured at SS on the routed ECO with its own
extraction, on the worst path through the spare's output (``make
eco-stages``). A stage fed from a base net also counts its old driver's
added delay, against the same driver on release 1.2, and the wire to the
spare. The prediction is section 8.5's formula with each leg at its own
distance, t0 + kd c Ri + k c Ro + r c (Ri² + Ro²)/2, which is the section's
form when both legs are R. t0 and k were read from each cell's SS Liberty
at 20 ps input slew, as the intercept and slope of a line over the first
three loads, the larger of rise and fall. The AO22 is used as an AND-OR
here, so the select inverter that section 8.5 counts with the mux kind is
left out.

=============  =================  ======  =======  ==========  =============  ==============  ==========
Stage          Cell               Tap um  Load um  t0, k       Measured (ps)  Predicted (ps)  Difference
=============  =================  ======  =======  ==========  =============  ==============  ==========
load inverter  INVx2              34.9    0.4      9.8, 3.29   54.2           53.3            +0.8
status read    NOR2x1             ``-``   0.5      13.8, 6.48  21.7           14.4            +7.3
set or keep    OAI22x1            ``-``   0.9      17.3, 6.56  28.7           18.3            +10.4
reset gate     NAND2x1            ``-``   0.6      12.8, 6.63  23.2           13.5            +9.7
next inverter  INVx2              ``-``   2.4      9.8, 3.29   14.9           11.2            +3.7
register       SDFHx1, CLK to QN  ``-``   1.9      70.8, 9.77  102.3          74.0            +28.2
read select    AO22x2             10.0    24.6     39.0, 3.72  65.1           68.2            -3.1
south relay    BUFx2              3.8     56.0     29.0, 3.44  51.0           75.5            -24.5
middle relay   BUFx2              ``-``   55.1     29.0, 3.44  68.7           70.3            -1.6
=============  =================  ======  =======  ==========  =============  ==============  ==========

On the short stages the formula is low by 4 to 10 ps, and on the flop by
28 ps, since it leaves out the input or clock slew, the load's pin and the
5% derate, which outweigh a wire of a few um. On the long relays it is
high, by 24.5 ps where the old driver's wire leg was charged at the weakest
allowed drive that the actual buffer does not have, and within 2 ps on the
relay with a spare as its driver. At the top's reach limit the formula
stays a bound for the wire, and the budget of section 8.5 is not changed.

4. Sign-Off
===========

The ECO's configuration (``signoff/furling_acq_eco.toml``) includes the
locked limits unchanged, compares the final netlist with the patched RTL
resynthesized as release 1.2 was, and freezes the base layers, pins, pin
order, outline, clock tree and every layer from V5 up. With ``--record`` it
gave SIGNOFF OPEN, open on the mutant score alone::

    PASS  frozen       15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        7 of 7 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    figures: ... setup_slack_ns=0.066003 hold_slack_ns=0.008827 timed_endpoints=26740
        exceptions=29 excepted_endpoints=1340 ...
    SIGNOFF OPEN furling_acq_eco (not signed off): 29 passed; open: mutants

The mutant draw of the patched RTL gave release 1.2's five survivors by
name, and no mutant fell on the held flag. The patched testbench passes its
12 runs in Verilator, in four states and on the gate-level netlists, with
99.3% of lines and 98.4% of branches. It fails on release 1.2's RTL at the
first read of the flag and on a patched RTL that returns the new value in
the collision cycle, at the aimed read (``make eco-bench-faults``). The
timed endpoints rose by 3 and the excepted ones by 4: the new register's
data input is an endpoint in func, bypass and shift, and in func and bypass
it also ends the register port's crossing, as ``read_data`` does (run 32).
Static drop is as release 1.2's (``VSS`` 1.68%, ``VDD`` 1.01%, ``VDD_PLL``
0.28%, estimates), and power 473.5 mW (estimate). The release run is in
section 6.

5. Own Checks and Hand-Off
==========================

Every own script passed on the ECO's layout with release 1.2's partitions
(``make eco-own-checks``): the route comparison, scan shift through all 36
chains, flat timing in func and bypass at SS and FF (+33.9 ps setup, +9.1 ps
hold, as release 1.2), the tap and bypass port slacks, skew 45.9 ps and
insertion 485.7 ps at SS, the floorplan and spare items with the nine used
spares listed (15 of 15, reach over the unused spares 35.8 um for the
buffers and at most 26.3 um for the other kinds, limit 69 um), the SLVT
share of 0% and the four-state runs of the patched RTL in both clock modes.
Release 1.3's hand-off (``make eco-handoff``) compared its 40 files with
release 1.2's: the partition's GDS, LEF, Liberty, netlist, SPEF and budgets,
the partition's spare map, the PLL's views, the top's LEF and every mode's
constraints are the same files, and the top's GDS, netlists, SPEF, Liberty,
forwarded clock latencies and spare map changed, the map with the nine
spares marked used. The integration notes changed with the release here,
and were the same file in the clean build of run 34.

The new register is on no scan chain, as section 8.5 of the specification
says of a used spare flop. Under scan test with one capture cycle its state
is not controlled, so the stuck-at faults of the flag's next-state logic
and of the read select's flag input are not observed: about 50 of the
spine's faults, counted by pin on the nine cells. No fault simulation was
run, and no scan coverage target is set, so it is listed as a weak point
and not as an open item.

6. Release Run
==============

With ``--release`` the same configuration gave::

    SIGNOFF FAIL furling_acq_eco (not signed off): 30 passed; failed: mutants;
        not applicable: antenna, rebuilt, faults

A release counts the mutant score as a failure, as it did for the top of
releases 1.0 to 1.2. The record was compared this time and passed. The
partition is release 1.2's, whose release run gave SIGNOFF PASS (run 30).

7. Not Checked
==============

The aimed read of the collision cycle rests on the core clock edges being
those of ``ref_clk``, which holds in the zero-delay and gate-level runs but
was not simulated with the clock tree's delays. The model has no
``reg_rst_n``, so the flag kept through that reset alone is checked by the
testbench only. The eight hand-made faults of the held logic were run by
hand and are not part of CI. DRC ran on the 233 of 1,162 windows that the
command samples.
