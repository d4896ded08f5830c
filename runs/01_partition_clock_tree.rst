.. ===========================================================================
.. 01_partition_clock_tree.rst
.. Partition clock tree and the SRAM clock taps
.. ===========================================================================

==========================================
Run 01: Partition Clock Tree and SRAM Taps
==========================================

1 Run
=====

The clock tree stage was run on the placed partition (+20.9 ps setup at the
slow corner, 48.6% utilization, four scan chains). The SRAM clock pins are
taken off before the tree is built on the 4,621 registers, and each SRAM is
then hung on an upper level of that tree through a buffer of its own, so that
its clock arrives ahead of the registers by a planned offset of 80 ps at the
slow corner. Three tries of the tap were needed.

2 Failures and Fixes
====================

In the first try the mean register arrival came out as minus infinity,
because the SRAM clock pins, which had no net at that moment, were counted
among the registers. Every tree net then matched the target equally, each
SRAM was hung on the nearest leaf net, and its clock came 100 ps late::

    293.0 source latency u_delay_line.u_low.u_macro/rclk ^
   -154.2 target latency u_delay_line.sample_old[26]$_DFFE_PP_/CLK ^

The SRAM pins are now left out of the mean. In the second try the tap level
was right, but the tap buffer (BUFx4) drove the two 25 fF clock pins of a
register file with a slow edge, and the SRAMs were still up to 39 ps late::

    2   50.98  167.78  102.18  192.49 ^ sram_clock_buffer1574/Y (BUFx4_ASAP7_75t_L)
               127.27    9.60  202.09 ^ u_delay_line.u_low.u_macro/rclk (fakeregfile_64x64)

The tap buffer is now a BUFx12f, and its delay estimate 35 ps. The third try
gave the planned early clock::

    slow  sram pins     9  min  126.8  max  143.9  early by  49.5 to  66.6 ps
    fast  sram pins     9  min   77.7  max   89.1  early by  24.6 to  35.9 ps

3 Results
=========

The figures of the three tries, after repair at the end of the stage, are
listed below.

=====================================  ===========  ===========  ===========
Figure                                 Try 1        Try 2        Try 3
=====================================  ===========  ===========  ===========
SRAM clock against mean, slow          100 ps late  39 ps late   50 to 67 ps early
Hold endpoints before repair           606          479          271
Hold buffers inserted                  2,785        1,682        1,116
Setup slack, slow                      +14.8 ps     +43.3 ps     +27.7 ps
Hold slack, both corners               +10.0 ps     +10.0 ps     +10.0 ps
Design area (with the SRAMs)           6,058 um²    5,969 um²    5,925 um²
=====================================  ===========  ===========  ===========

About 770 of the remaining hold buffers sit on port paths. The port budgets
give inputs a hold delay of −50 ps (``sc_*``) and −85 ps (``cfg_*``), and the
report outputs −95 ps, against the mean register arrival. Each such path
therefore needs 60 to 100 ps of added delay at the fast corner. This is the
budget and no fault, but it makes the report's clock to output 523 ps in the
slow view.

4 Not Checked
=============

The tap offset is set only at the slow corner. At the fast corner the SRAMs
lead by 24 to 36 ps, which is still enough for their 50 ps hold because each
SRAM input comes from a register's clock to output of about 37 ps.
