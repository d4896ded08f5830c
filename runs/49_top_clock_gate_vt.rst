.. ===========================================================================
.. 49_top_clock_gate_vt.rst
.. Why the top's register clock gates stay RVT
.. ===========================================================================

=====================================================
Run 49: Thresholds of the Top's Register Clock Gates
=====================================================

Synthesis maps every clock gate of both levels to ``ICGx2_ASAP7_75t_R``.
In release 1.5's routed layouts (``final.def`` ``65f782f1…`` and
``477abb07…``, the layouts of runs 42 to 44) the partition's four gates are
LVT cells of three sizes, while the top's eleven register clock gates are
still the RVT cells of synthesis. This run traces where the partition's gates
change and why the top's do not. It changes no layout. The netlists and logs
are those of the release build. The tree stage of each level was also run
again, instrumented, at 2 threads on copies of its ``place.odb``, and both
copies gave the build's figures (partition +2.0 and +10.2 ps, 6,017 um², top
+40.0 and +10.2 ps, 97,177 um²).

1. Where the Cells Change
=========================

The masters of the gates at each step are listed below. The rows marked as
copies come from the instrumented runs, which printed every gate's master
after the tree builder and after repair.

===========================================  ==================================  ===================
Step                                         Partition (4 gates)                 Top (11 gates)
===========================================  ==================================  ===================
Synthesis, ``synth.v``                       ``ICGx2_ASAP7_75t_R``               ``ICGx2_ASAP7_75t_R``
Placement, ``place.def``                     ``ICGx2_ASAP7_75t_R``               ``ICGx2_ASAP7_75t_R``
Tree stage, after the tree builder (copy)    ``ICGx3``, ``ICGx4``, ``ICGx3``,    ``ICGx2_ASAP7_75t_R``
                                             ``ICGx8DC``, all ``_L``
Tree stage, after repair (copy)              as above                            ``ICGx2_ASAP7_75t_R``
Threshold swap, routing, ``final.v``         as above                            ``ICGx2_ASAP7_75t_R``
===========================================  ==================================  ===================

The partition's gates are ``u_metric``, ``u_peak``, ``u_refine`` and
``u_report``, in that order. The partition's repair did not take part in the
change. The copy's lines for the metric gate::

    PROBE placed         u_metric.u_data_gate.u_cell  ICGx2_ASAP7_75t_R
    PROBE after_tree     u_metric.u_data_gate.u_cell  ICGx3_ASAP7_75t_L
    PROBE after_repair   u_metric.u_data_gate.u_cell  ICGx3_ASAP7_75t_L

2. Cause
========

The gates are resized by the tree builder, and only when they lie inside a
tree that it builds. The partition's tree stage builds one tree from the
clock pin to every register. It is called without a net list, so it walks
through the four gates, and sizes them as it sizes its own buffers (run 41
found that a faster gate chosen beforehand changed nothing for this reason).
The partition's log shows the one tree of 4,624 sinks (4,647 registers less
the 23 spare flops taken off), with the gates inside it::

    [WARNING CTS-0927] core_clk reaches a clock gate or divider 131.8 ps before its last register.
    [INFO CTS-0010]  Clock net "clk" has 4624 sinks.
    [INFO CTS-0102]  Path depth 5 - 6

The top's tree stage builds the trunk, the taps and the gate heads itself and
hands the tree builder only the nets below them. Each register clock gate's
output net joins that list, so the gate drives the root of its tree and stays
outside it:

.. code-block:: tcl

    lappend tree_nets [$gated_net getName]
    ...
    clock_tree_synthesis \
        -clk_nets [get_nets $tree_nets] \

The fit gate's output net is ``_04160_`` in ``cts.v``
(``.GCLK(_04160_)``), and the top's log builds it as a tree of its own::

    register clock gate fit             1493 registers at 412.2 84.3, fed from root
    [INFO CTS-0010]  Clock net "_04160_" has 1493 sinks.

No later step sizes a clock gate at either level. The top's repair sized
12,757 instances (``1935 up, 0 up match, 1900 down, 8922 VT``) and left the
gates as they were. The gates' clock pins sit on the head buffers' nets,
which ``protect_trunk`` marks as dont_touch before repair, but this is not
the cause. A second copy of the top's tree stage cleared that mark on the
eleven nets before repair and ended with the same eleven RVT cells and the
same figures. The threshold swap refuses every cell on a clock net
(``swap_refusal`` returns ``clock``), and its logs at both levels report::

    swap cts: no clock, spare, held or register cell among 0 swapped cells
    swap route: no clock, spare, held or register cell among 0 swapped cells

The libraries and dont_use lists are the same at both levels. Both load RVT,
LVT and SLVT views, and ``DONT_USE_CELLS`` and ``SWAP_DONT_USE`` bar no clock
gate. The nine forwarded clocks' gates are RVT for a reason of their own.
The top's tree stage sets them dont_touch before repair so that their
branches keep the balance to the partitions.

3. Effect on Today's Layout
===========================

The gates' delays on the routed top were read on a copy of ``final.odb`` with
``final.spef``, once as built and once with each gate replaced by
``ICGx2_ASAP7_75t_L`` in place. The late delay was taken, which is the slow
corner's (the fit gate gives 26.9 ps here and 27.0 ps in the sign-off
report). The enable setup slack is that of the sign-off run of
``furling_acq_1125``, func at SS. Both are listed below.

========================  ============  ============  =====================
Gate                      RVT (ps)      LVT (ps)      Enable setup, SS (ps)
========================  ============  ============  =====================
``u_report_stage0``       29.9          23.3          +130.0
``u_report_stage1``       26.7          20.7          +151.8
``u_report_stage2``       30.0          23.3          +244.8
``u_report_stage3``       27.3          21.2          +225.1
``u_report_stage4``       27.4          21.2          +195.3
``u_report_stage5``       27.6          21.4          +109.8
``u_report_stage6``       28.7          22.3          +89.0
``u_report_stage7``       40.6          31.6          +75.1
``u_spine.u_capture``     28.8          22.4          +251.7
``u_spine.u_fit``         26.9          20.9          +222.1
``u_spine.u_output``      27.9          21.7          +272.0
========================  ============  ============  =====================

An LVT cell would take 6.0 to 9.0 ps off each gated branch. That does not
reach the insertion or the skew, because the gated branches are not the
latest. As built, they arrive at 401.5 to 495.4 ps against 628.3 ps for the
latest partition branch, and the tree stage pads them with delay buffers to
the common target (80 pad buffers on the gated branches in ``final.v``, 8 of
them on the fit gate's). A faster gate would only take more padding. On the
extracted top the gated branches lie at 570.9 to 604.5 ps within 558.3 to
619.8 ps for all branches, and the skew check of run 42 gave 41.3 ps of skew
and 468.7 ps of insertion.

The top's worst setup path at SS (+32.5 ps, fast grade) runs from
``u_spine.u_fit.u_fmul.a_q[15]`` to ``s1_high_high[23]``. Its launch and
capture both pass the fit gate, so the gate's delay is common to both and
drops out::

      0.5044 ^ u_spine.u_fit.u_data_gate.u_cell/GCLK (ICGx2_ASAP7_75t_R)
      1.3327 ^ u_spine.u_fit.u_data_gate.u_cell/GCLK (ICGx2_ASAP7_75t_R)
      0.0655    1.4558   clock reconvergence pessimism
      0.0325   slack (MET)

The enable check compares the enable with the gate's own clock pin, so the
gate's delay does not enter it, only the cell's setup time, and the least of
these slacks is +75.1 ps. RVT cells also leak less than LVT cells.

4. Later Layouts
================

The cause lies in the structure of the top's tree stage and not in a setting
or a chance result. The flow repeats bit for bit (run 44), so a later top
built with the same scripts keeps its register clock gates at
``ICGx2_ASAP7_75t_R``, and its partitions keep LVT gates. Outline B already
shows this. Its routed partition holds three ``ICGx3_ASAP7_75t_L`` and one
``ICGx8DC_ASAP7_75t_L``, and its routed top holds the twenty
``ICGx2_ASAP7_75t_R`` of synthesis. A cell chosen for a top-level gate before
the tree stage would stay as chosen. The difference between the levels is
therefore a stable property of the flow, and on today's figures it costs no
timing, skew or insertion.

5. Not Checked
==============

The power of the top with LVT gates was not computed, since the sign-off
power check was not run again, and the leakage saving of the RVT cells is an
expectation only. The top's slacks with the gates replaced in place were not
read, and no top with LVT gates was balanced again or routed. Why the tree
builder takes LVT for the partition's gates, whether from the threshold of
its buffer list or from its sizing alone, was not traced. The gate delays at
FF were not separated from those at SS. The standard grade was not looked at
apart, as it signs off the same layout.
