.. ===========================================================================
.. 52_release_1_7.rst
.. Release 1.7: the register port's read word, the report budget, new layouts
.. ===========================================================================

=====================================================================
Run 52: Release 1.7, the Read Word, the Report Budget, New Layouts
=====================================================================

Release 1.7 changes the register port's RTL (``spine_regs``: the read word
without a core reset, ``reg_rdata`` loaded on a read's acknowledge under the
register side's reset) and the partition's ``rpt_*`` and func ``scan_out``
setup budget from 350 to 345 ps, the sum of its terms. Both change the
layouts, so every level of both outlines was laid out anew from the
sources at 8 threads, in one working build, and each configuration was
signed off with ``--record`` (``make signoff-levels SIGNOFF_ARGS=--record``
for each outline), followed by the own scripts, ``make handoff``, ``make
handoff-faults`` and ``make sram-paths``. Figures that rest on the SRAMs'
typical-only views (power, IR drop, SRAM paths) are estimates.

1. Register Port
================

The new bench ``tb/furling_acq_read_reset_tb.sv`` meets a read of ``ID``
with a core reset of 16 cycles a quarter period before each core edge from
its access (k = 0) to 24 cycles after it, at four phases of the core clock
against ``reg_clk``, and follows each with a write, whose acknowledge must
show ``ID``, and a read-back. It then holds ``reg_rdata`` through a 20-cycle
core reset with no access in flight, checks the next write's acknowledge
against the last read data, and checks ``reg_rdata`` after ``reg_rst_n``.

On release 1.6.1's spine (the input of ``make bench-read-reset-fault``, the
mend's reverse) it reported 135 errors. The read itself came back as
``00000000`` for k = 3 to 10 at every phase and for k = 2 at three of the
four phases; the write after the read showed zero at the same points and
for every k from 11 to 24, since the core reset had cleared the core-side
word; the write after the 20-cycle reset loaded zero over ``00001234``; and
``reg_rdata`` kept its word through ``reg_rst_n``. Its first error::

    read of ID, core reset at access + 2, phase 0: reg_ack rose with reg_rdata 00000000, expected 46410001

On the mended RTL it passes with 100 reset positions and no error, in four
states (``make bench-read-reset``) and in the sign-off's simulator as an
extra bench. The target that must fail was seen to fail on a harmless patch
("the bench passed on the unmended spine"). The main bench in four states,
the held flag's fault runs, the four-state check (``reg_rdata`` known in 324
samples), the forwarded clocks' runs and the lockstep run passed on the new
RTL. The lockstep's release 1.4 reference takes the mend as the reverse of
the fault input; without it, the run failed at cycle 8 on ``reg_rdata``,
which release 1.4 leaves unknown until its first acknowledge and the mend
resets to zero. The script that applies it stops when a reverse patch fails
to apply, as it did on the held flag's patch.

The first whole sign-off of the new top failed its crossing check in all
three top configurations: with ``reg_write`` in ``reg_rdata``'s load enable,
the qualified entry that named ``reg_addr``, ``reg_write`` and ``reg_wdata``
made the check take ``reg_write`` as asynchronous, and 204 of its captures
had no synchroniser out of that domain::

    fail qualified/reg_addr: u_spine.u_regs.freq[0] takes reg_write with no select, enable or clock gate that follows from a listed synchroniser out of asynchronous ...

Left out of the entry, ``reg_write`` was a ``reg_clk`` input with 172
unlisted captures in the core. An entry of its own that names those
captures (``freq``, ``held``, ``read_data``, ``window_start``) passed the
check, 13 of 13 items, on the same layout, and the three configurations
carry it.

2. Partition Budget and Power
=============================

With 345 ps the synthesized partition has 25,674 cells against 25,569, and
its first layout, built with release 1.6's flow, drew 55.315 mW at
888.889 ps and 52.19 mW at 941.176 ps. Eight of them took the whole block to
456.04 mW at the fast grade, 0.15 mW over the goal of 455.89 mW. The power
breakdown put the rise in the combinational power of ``u_input`` (+0.10 mW)
and ``u_correlator`` (+0.07 mW) against release 1.6's partition, rebuilt on
this machine bit for bit (DEF ``65f782f1…``).

The partition's stages from placement to the post-route swap then took the
partition bench's continuous test as a VCD of its ports and priced its
power. On the same netlist that gave:

==========================  ==============  ==============  ==============
Figure                      Release 1.6     1.7, no test    1.7, the test
==========================  ==============  ==============  ==============
Power at 888.889 ps         55.14 mW        55.315 mW       55.189 mW
Power at 941.176 ps         52.02 mW        52.19 mW        52.071 mW
Setup at SS, 888.889 ps     +16.8 ps        +10.7 ps        +10.5 ps
Hold at FF                  +6.3 ps         +7.6 ps         +8.0 ps
Wire length                 145,909 um      148,890 um      146,126 um
==========================  ==============  ==============  ==============

Outline B's partition took the test too at first, and met hold at FF by
+0.5 ps in the layout's own timing but missed it by 1.3 ps at sign-off, on
``scan_in[0]`` into the first scan flop of ``u_metric``. B carries no power
goal, so it is laid out without the test; its partition is then the layout
that release 1.6's flow gives on the new netlist.

3. Sign-Off
===========

::

    SIGNOFF PASS acq_subcarrier_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acq_subcarrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS furling_acq_1125: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS furling_acq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS acq_subcarrier_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS furling_acq_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a run that writes the record. Each
configuration was then run with ``--release`` on the same build, into a
folder of its own, at 4 threads two at a time, and compared its figures
with the new record::

    SIGNOFF PASS acq_subcarrier_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acq_subcarrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS furling_acq_1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS furling_acq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS acq_subcarrier_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS furling_acq_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================  ==========  ==========  =========  =========  ===========
Configuration          Setup SS    Hold FF     Power      IR drop    Wire length
=====================  ==========  ==========  =========  =========  ===========
acq_subcarrier_1125    +10.5 ps    +8.0 ps     55.19 mW   0.87%      146,126 um
acq_subcarrier         +62.8 ps    +8.0 ps     52.07 mW   0.82%      146,126 um
furling_acq_1125       +59.1 ps    +10.3 ps    454.82 mW  1.73% VSS  269,933 um
furling_acq            +111.4 ps   +10.3 ps    429.41 mW  1.68% VSS  269,933 um
acq_subcarrier_b       +25.2 ps    +5.4 ps     52.28 mW   0.96%      161,931 um
furling_acq_b          +73.3 ps    +9.3 ps     431.17 mW  1.45% VSS  286,343 um
=====================  ==========  ==========  =========  =========  ===========

The power goals hold by 1.07 mW (455.89) and 0.95 mW (430.36). The base
top's worst setup path is a north input into ``u_sc2`` at both grades; B's
top hold is in shift, on ``read_data[26]`` to ``reg_rdata[26]``. The mutant
draw of the top leaves the four survivors of release 1.5 (26 of 30) and the
one in control logic (19 of 20).

4. Own Scripts
==============

Every own script passed for both outlines (``make -k OUTLINE=base
own-checks`` and ``make -k OUTLINE=b own-checks``, the floorplan check's
107 tests in each). B's first run stopped at those tests because this
machine had no pytest, which the sign-off build's prerequisites list; with
pytest installed the run passed whole.

=====================================  ==========  ==========  ==========
Figure                                 Base, fast  Base, std.  B, std.
=====================================  ==========  ==========  ==========
Flat timing, setup at SS               +23.3 ps    +75.6 ps    +23.0 ps
Flat timing, hold at FF                +8.1 ps     +8.1 ps     +5.3 ps
North ports from the tap, setup        +34.7 ps    +87.0 ps    +67.7 ps
South ports from the tap, hold         +19.4 ps    +19.4 ps    +24.6 ps
North ports in bypass, setup / hold    +86.0 ps /  +138.3 ps   +107.6 ps /
                                       +95.8 ps    / +95.8 ps  +106.6 ps
South ports in bypass, setup / hold    +74.7 ps /  +127.0 ps   +123.3 ps /
                                       +51.3 ps    / +51.3 ps  +50.7 ps
Skew, insertion at SS                  40.2 ps,    40.2 ps,    62.7 ps,
                                       459.6 ps    459.6 ps    479.4 ps
Spare reach, partition and spine       25.4, 26.5  25.4, 26.5  34.2, 27.2
                                       um          um          um
SLVT share, partition and all levels   1.26%,      1.26%,      0.18%,
                                       1.14%       1.14%       0.18%
Partition utilization, routed          52.6%       52.6%       52.6%
=====================================  ==========  ==========  ==========

The SRAM paths of the base partition (estimates): reads +37.2 and +89.5 ps
of setup at SS, writes +106.1 and +158.4 ps, hold +15.3 ps at FF.

The north budgets' derates stand: the base top's insertion of 459.6 ps at
SS less the partition's mean of 177.0 ps gives 5% of twice 282.6 ps, 28.3
ps, and B's 479.4 and 180.8 ps give 29.9 ps, both within the 31 ps that the
budgets carry. B's registers stand at most 49.3 ps ahead of the tap at SS.

5. Hand-Off
===========

``make handoff`` built the base's 60 files and B's 48, each with its
manifest, every check passing, the flat netlist proved equal to each pair
by an equivalence run and the ten resolved constraint files of the base and
five of B giving the project's slacks at every port. ``make handoff-faults``
passed 12 of 12 for each outline.

6. Not Checked
==============

The timing of the read word against a core reset was not simulated with
delays.
