.. ===========================================================================
.. 31_eco_routing_trials.rst
.. Routing trials of the held flag ECO
.. ===========================================================================

==============================================
Run 31: Routing Trials of the Held Flag ECO
==============================================

The held flag of revision 1.3 was connected from nine spine spares on
release 1.2's routed top, as the ECO's plan gives it (``make eco-plan``,
``eco/held_flag/plan.rst``). The connections were right from the first
trial, and the equivalence and RTL checks of the sign-off passed on it. The
trials below decided how the touched nets are routed, so that M6 and above
keep release 1.2's wires. Each was judged by the comparison of the start
and ECO DEFs (``make eco-routes``), which lists rerouted nets and the
changed segments by layer. All ran at 8 threads.

1. Trials
=========

The first trial gave the detailed router a top layer of M5 for the whole
route. The router then routed anew every net with wire above M5::

    [WARNING DRT-9675] 2775 nets have wire above the top routing layer and are routed anew.
    [WARNING DRT-9910] 4651 violations are left after 24 rounds; this call does not close the route.

The route took 5.3 minutes and emptied M6 and M7, so the top layer stays at
M7, the flow's own, and the touched nets alone get a layer range of M2 to
M5. The trials that followed are listed below.

=====  ==============================================================  =========  ==========  =====================================
Trial  Routing of the touched nets                                     Rerouted   Neighbours  Frozen layers changed (segments)
=====  ==============================================================  =========  ==========  =====================================
1      route top layer M5                                              all        ``-``       M6 and M7 emptied, 4,651 violations
2      every touched net cleared and held to M2 to M5                  21         0           M6 10, M7 2, V5 6, V6 4
3      only nets that lost a pin cleared, every touched net held       22         1           M6 12, M7 2, V5 8, V6 4
4      as 3, but only cleared and new nets held                        21         0           M6 1, V5 2
5      as 4, taps taken from copies routed on M5 and below             21         0           M6 11, M7 3, V5 5, V6 5
6      as 5, every touched net held                                    21         0           none
=====  ==============================================================  =========  ==========  =====================================

In trials 2 and 3 the three tapped nets with wire on M6 and M7 (the address
compare, a copy of the core reset and one of ``south_valid``) were routed
anew within the range and lost that wire, and in trial 3 one neighbour
moved. In trial 4 the tapped copy of ``south_valid`` kept its wire and the
router joined the new branch to it on M6. In trial 5 the router took two
taps that were routed on M2 and M3 up to M6 and M7 for their new branches.
The cause in each case is that the router routes a held net anew when it
has wire above its range, and joins an unheld net's branch on whatever
layer is nearest. Trial 6 therefore takes every tap from a copy of its
buffer tree routed on M5 and below, and holds every touched net to M2 to M5.

2. Result
=========

Trial 6 is the ECO stage as committed. It routed in about 15 s with no
router violation and rebuilt the same DEF bit for bit at 8 threads::

    nets rerouted: 21, 21 touched by the ECO and 0 neighbours; special nets changed: 0
    segments changed by layer: M1 54, M2 191, M3 159, M4 84, M5 16, V1 54, V2 89, V3 60, V4 32
    frozen layers changed: none
    PASS  cells unchanged, no frozen layer changed

The sign-off's frozen check agreed on the same layout, with 0 changes of
the base layers, pins, pin order, outline, clock tree and each layer from
V5 to Pad, and 21 nets rerouted. The taps that moved to copies routed on M5
and below cost little distance: the ``south_valid`` tap moved from 9.2 to
35.2 um, on the flop's own x4 output.

3. Not Checked
==============

The trials were judged on the DEF comparison and the router's count. Only
trial 6 was timed and signed off. A later fix on nets that are routed only
on M6 and M7 near its spares would need a tap farther away, or a change of
the frozen layers.
