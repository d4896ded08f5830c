.. ===========================================================================
.. specification.rst
.. Furling-ACQ design specification and implementation plan
.. ===========================================================================

=========================
Furling-ACQ Specification
=========================

1 Design
========

Furling-ACQ is the subcarrier acquisition subsystem of a 200G coherent DSP
receiver. It is built in ASAP7 and runs at 1.0625 GHz (period 941.176 ps)
in its standard grade and at 1.125 GHz (888.889 ps) in its fast grade, with
one layout for both (section 5.3). The receiver carries eight 4.25 GBd DP-16QAM subcarriers. Every superframe of
a subcarrier is 8,192 symbols long, which is 2,048 core cycles at 4 symbols a
cycle, and opens with a 256-symbol training pattern that is sent twice.

Each subcarrier has its own hardened partition. The partition correlates its
subcarrier at a lag of 256 symbols, finds the peak of the timing metric in a
1,024-lag search window, refines the peak to a fraction of a symbol, takes the
phase of the correlation at the peak and reports once per superframe. The
spine fits the eight reported delays against subcarrier frequency by
metric-weighted least squares. The slope gives the accumulated dispersion and
the weighted mean phase gives the residual frequency offset. Both leave on the
south edge together with eight deskew offsets, and one acquisition completes
per superframe while the input runs continuously. The spine also holds the
register port, the clock and reset logic, and the clocking team's deskew PLL.

The levels and units are listed below. Their names are used by the sign-off
configurations and the flow scripts.

====================  ======================  ===========================  ==============================================
Level or unit         Module                  Instances                    Implementation
====================  ======================  ===========================  ==============================================
Top level             ``furling_acq``         1                            signed off on its own
Partition             ``acq_subcarrier``      8 (``u_sc0`` to ``u_sc7``)   hardened, signed off on its own
Spine                 ``acq_spine``           1 (``u_spine``)              flat inside the top level
Deskew PLL            ``deskew_pll``          1 (``u_pll``)                black box with LEF, Liberty and model written by the project
====================  ======================  ===========================  ==============================================

The ports of both levels, the register map and the register handshake are
specified in the Furling-ACQ Interface Description.


2 Partition Pipeline
====================

2.1 Data Flow
-------------

The partition datapath is a fixed pipeline that advances on every cycle in
which ``sc_valid`` is high. A cycle with ``sc_valid`` low holds every state of
the sample pipeline. During such a stall the SRAM writes stop and each read
port reads its held address again, so the read data stays valid without
relying on an SRAM output that the views leave undefined. A marker
(``sc_sof``) that arrives with ``sc_valid`` low is ignored.

The units are listed below in data-flow order.

========================  ==========================================================================
Unit                      Function
========================  ==========================================================================
``acq_input``             Registers the input word, quantizes the samples, counts valid cycles from the marker and copies ``cfg_window_start`` at each accepted marker.
``acq_delay_line``        Delays the samples by 256 symbols (64 valid cycles) in two 1R1W 64x64 SRAMs.
``acq_correlator``        Forms the lag-256 products and the energies of the new and the delayed samples, and rounds them.
``acq_product_history``   Delays the rounded products by 64 valid cycles in two 1R1W 64x64 SRAMs.
``acq_running_sum``       Keeps the correlation P and the energy R for 4 lags per cycle as running sums over 256 symbols.
``acq_metric``            Forms a 16-bit timing metric per lag from P and R without a divider.
``acq_peak``              Runs the search window, tracks the peak and writes the metric trace into the 256x64 SRAM.
``acq_refine``            Interpolates the fractional delay from the trace and takes the phase of P at the peak.
``acq_report``            Registers the report on the spine-facing edge.
========================  ==========================================================================

Every value below is a function of the accepted samples alone. Let n count the
accepted symbols since the end of the last core reset. Symbol s (0 to 3) of
the v-th accepted word has n = 4v + s. A stall changes the cycle in which a
value appears, never the value. C stands for the sizing parameter
``CORR_BITS`` (section 12.2).

2.2 Quantization
----------------

Each 8-bit I or Q value x (two's complement, lane layout in the Interface
Description, section 2) is rounded to C bits and saturated symmetrically, with
k = 8 − C:

::

    q = (x + 2^(k-1)) >> k          if k > 0, else q = x
    q = clamp(q, -(2^(C-1) - 1), 2^(C-1) - 1)

The shift is arithmetic. The symmetric clamp removes the most negative code,
so the product bound in section 2.3 holds for every input.

2.3 Correlator and Product Rounding
-----------------------------------

The delayed sample of each lane is r_old(n) = r(n − 256), or zero while n is
below 256 (section 2.5). For every symbol the correlator sums over both
polarizations p:

::

    c_re(n)  = sum_p ( I(n,p) * Iold(n,p) + Q(n,p) * Qold(n,p) )
    c_im(n)  = sum_p ( Q(n,p) * Iold(n,p) - I(n,p) * Qold(n,p) )
    e_new(n) = sum_p ( I(n,p)^2 + Q(n,p)^2 )
    e_old(n) = sum_p ( Iold(n,p)^2 + Qold(n,p)^2 )

Each of the four results is then rounded by a right shift of
s = max(0, 2C − 14):

::

    rs(x) = (x + 2^(s-1)) >> s      if s > 0, else rs(x) = x

Each sum has four terms of at most (2^(C−1) − 1)², so its magnitude is below
2^(2C). The product history holds four complex products in 128 bits, which is
16 bits for each component. At C = 8 a component reaches 4 x 127² = 64,516 and
would wrap a signed 16-bit field, which cancels the training peak. The shift
of 2C − 14 brings every rounded term below 2^14, so it fits 16 bits with a bit
to spare and a sum of 256 terms stays below 2^22 inside the 24-bit running
sums. The shift for each accepted width is given below.

========  ======  =====================================
C         s       Largest term after rounding
========  ======  =====================================
5         0       900
6         0       3,844
7         0       15,876
8         2       16,129
========  ======  =====================================

The rounded product is both added to the running sum and stored in the
product history, so the value subtracted 256 symbols later is exactly the one
that was added and the sums never drift. The energies take the same shift.
The energy e_old is formed from the delay-line output, so the product history
holds products only.

2.4 Running Sums
----------------

P (24-bit signed real and imaginary parts) and R (24-bit unsigned) start at
zero after every core reset and are updated once per symbol:

::

    P(n) = P(n-1) + c(n) - c_old(n)
    R(n) = R(n-1) + e_new(n) - e_old(n)

Here c_old(n) is the rounded product of symbol n − 256 read from the product
history. P(n) is then the sum of c over the 256 symbols ending at n, and R(n)
the sum of e_new, with terms from before the reset counted as zero. Each lag's
update is a one-cycle loop that handles four lags per cycle.

2.5 Fill After Reset
--------------------

The SRAMs have no reset and keep old words through a core reset. The read
data of both 1R1W pairs is therefore forced to zero until 64 valid words have
been written since the reset. Without this, the sums would subtract 256
products and energies that were never added and carry a permanent offset. The
partition counts as primed once these 64 words have been written. The first
primed word is the 65th accepted after the reset. A window opens only on a
primed word (section 2.7), so the first report after a reset
rests on a whole window of valid data. The reference model applies the same
rule.

2.6 Metric
----------

The metric estimates 2^15 · ``|P|`` / R as an unsigned 16-bit value (Q1.15)
without a divider. The magnitude is approximated from the larger and smaller
parts, and the quotient is taken in a piecewise-linear base-2 logarithm:

::

    a = |P_re|,  b = |P_im|,  mx = max(a, b),  mn = min(a, b)
    mag = mx + (mn >> 2) + (mn >> 3)
    metric = 0                                  if mag = 0 or R = 0
    L(x) = 1024 * e + f                         e: index of the leading one of x (0 to 24)
                                                f = ((x << (24 - e)) >> 14) & 1023
    D = L(mag) - L(R) + 15 * 1024
    metric = 0                                  if D < 0
    metric = min(((1024 + (D & 1023)) << (D >> 10)) >> 10, 65535)   otherwise

2.7 Superframe Control and Search Window
----------------------------------------

The partition counts valid cycles from the accepted marker. An accepted marker
(``sc_sof`` with ``sc_valid`` high) sets the count of its own word to zero,
copies ``cfg_window_start`` into the shadow value W, arms the window and
abandons an open window, which then gives no report. The window opens on the
word whose count equals W, once per marker, and only if that word is primed.
It covers the 256 words with counts W to W + 255, which are the 1,024 lags

::

    lag i = metric of symbol n_marker + 4W + i,     i = 0 to 1023

where n_marker is the symbol index of symbol 0 of the marker word. A window
cannot open on any of the three accepted words that follow the last word of a
completed window, because the refinement still reads the trace then. A marker
that arrives while the refinement of a completed window is running does not
disturb it, and that window still reports.

A window that starts late enough to reach past the next marker is abandoned
by that marker. With markers every 2,048 words, a window therefore reports
only if W is at most 1,792.

2.8 Peak and Trace
------------------

The peak is the first lag (lowest i) with the largest metric in the window.
Its index, its metric and its P are kept. The metrics are written into the
single-port 256x64 trace SRAM at word address i >> 2, with lag 4a + s of word
a in bits [16s+15:16s]. The trace is written only inside the window and read
only after it.

2.9 Refinement
--------------

After the window closes, the refinement runs on the free-running clock and
does not stall. It reads the neighbours of the peak from the trace and
interpolates a parabola through them with one sequential divider. With m0 the
peak metric, a the metric of lag i − 1 and b that of lag i + 1:

::

    d = a - 2*m0 + b
    frac = 0                                    if i = 0, i = 1023 or d >= 0
    q = floor(|b - a| * 256 / (2 * |d|))        otherwise (0 to 128)
    frac = q if b >= a, else -q
    rpt_delay = (4*W + i) * 256 + frac

Because m0 is the largest metric, ``|b - a|`` never exceeds ``|d|`` and q never
exceeds 128. A peak on the first or last lag has only one neighbour, and a
denominator that is not negative has no maximum, so both give a fraction of
zero. The delay counts symbols from symbol 0 of the marker word in units of
1/256 symbol.

The phase is the angle of P at the peak, found by an iterative CORDIC in
vectoring mode with 14 exact integer iterations. The working values are wide
enough (27 bits) that nothing overflows, and every shift is arithmetic:

::

    z = 0
    if x < 0:  x = -x, y = -y, z = -32768
    for i = 0 to 13:
        if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + T[i]
        else:       x, y, z = x - (y >> i), y + (x >> i), z - T[i]
    rpt_phase = z wrapped to signed 16 bits

with (x, y) = (P_re, P_im) at the peak. The angle table holds
round(atan(2^−i) · 65536 / 2π), with 65,536 standing for 2π.

==========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
i           0       1       2       3       4       5       6       7       8       9       10      11      12      13
==========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
T[i]        8192    4836    2555    1297    651     326     163     81      41      20      10      5       3       1
==========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

A peak with P = 0 gives 18,181, the sum of the table. Its metric is zero, so
the spine gives it no weight.

2.10 Report Timing
------------------

The report carries ``rpt_delay``, ``rpt_phase`` and ``rpt_metric`` (the peak
metric m0). ``rpt_valid`` is a one-cycle pulse on the free-running clock, and
the report fields hold their value until the next report. The report latency
is set by the pipeline depth below.

=============================  =======  ==================================================================
Quantity                       Value    Definition
=============================  =======  ==================================================================
Pipeline depth                 13       accepted words after the window's last word before the refinement starts
Refinement latency             18       cycles from the cycle in which the thirteenth word is on ``sc_data``
                                        to the cycle in which ``rpt_valid`` is high
Report latency                 31       cycles from the cycle in which the window's last word is on
                                        ``sc_data`` to the cycle in which ``rpt_valid`` is high, with
                                        continuous input
=============================  =======  ==================================================================

A stall before the thirteenth word delays the report by its length. A stall
after it changes nothing, and a stall never repeats or stretches
``rpt_valid``.


3 Spine
=======

3.1 Units
---------

The spine units are listed below.

======================  ==========================================================================
Unit                    Function
======================  ==========================================================================
``spine_capture``       Captures the reports into double-buffered sets with a collection window.
``spine_fit``           Statically scheduled floating-point datapath that runs the fit.
``spine_sequencer``     Fixed microcode schedule that issues the fit's operations.
``spine_fadd``          Pipelined floating-point adder, also used for subtraction.
``spine_fmul``          Pipelined floating-point multiplier.
``spine_fdiv``          Pipelined floating-point divider.
``spine_itof``          Exact conversion of the integer inputs to floating point.
``spine_ftoi``          Conversion of the results to fixed point with rounding and saturation.
``spine_output``        Stages the converted results and registers them on the south edge, where a guarded result holds.
``spine_regs``          Register port in the ``reg_clk`` domain, its crossing into the core domain, and the registers.
``spine_clock``         Clock selection, feedback tap, forwarded clock gates, reset synchronizers and test control.
======================  ==========================================================================

3.2 Report Transport and Capture
--------------------------------

Each partition's report passes one transport register in the channel
(``acq_report_stage`` in the top level) and is captured by ``spine_capture``.
A report whose ``rpt_valid`` is high in cycle t is at the capture input in
cycle t + 1 and in the capture register from cycle t + 2. The transport is the
same 2 cycles for every partition, so the reports keep their relative timing.
The requirement allows 4 cycles at most.

A collection window opens in the cycle o in which a report reaches the capture
input while no set is open and no ignore period runs. Reports that reach the
input in cycles o to o + 127 join the set. The set closes in the cycle that
brings its eighth distinct report, or in cycle o + 127, whichever comes first.
A second report from a subcarrier that is already in the open set is
discarded. A subcarrier with no report in the set gets weight zero and its
status bit, so one lost marker costs one subcarrier for one superframe and
never mixes two superframes.

The reports of one superframe must therefore reach the spine within 128
cycles of the first, which bounds the skew between the subcarriers, stalls
included. After a set closes, every report that reaches the capture input up
to cycle o + 1,791 is discarded, and a report in cycle o + 1,792
(2,048 − 256 cycles after the opening) or later opens the next set. This
ignore period stops a subcarrier that lags by more than the collection window
from opening a second, false set in the same superframe. A report that comes
more than 256 cycles ahead of the superframe rhythm falls into the same period
and is discarded too. A discarded report sets the late-report status bit of a
later result (Interface Description, section 3).

The closed set is handed to the fit in its own buffer, and new reports fill
the other buffer, so a report can never change the inputs of a running fit.

3.3 Floating-Point Format and Operators
---------------------------------------

The fit uses the binary32 layout (1 sign bit, 8 exponent bits with a bias of
127, 23 fraction bits) with pipelined add, multiply and divide operators. The
format follows the one described in "Holoso: a simple Python-to-Verilog
synthesizer for numeric kernels, control systems, and DSP" (project
description, section "Floating point"), which has no NaN and no subnormals.
The rules are listed below.

=====================================  ============================================================
Case                                   Result
=====================================  ============================================================
Finite operands                        exact result rounded to nearest, ties to even
Rounded magnitude below 2^−126         +0
Rounded magnitude of 2^128 or more     ±infinity
Zero results and zero operands         always +0, negative zero is never produced
+infinity + −infinity                  +0
0 x ±infinity                          +0
0 / 0 and ±infinity / ±infinity        +0
x / 0 for x not zero                   infinity with the sign of x
finite / ±infinity                     +0
=====================================  ============================================================

The range is checked after rounding. Note that the reference document rounds
magnitudes from 2^−127 up to 2^−126 to the smallest normal number, where this
design gives +0. Subtraction x − y is x + (−y) with an exact change of sign.

3.4 Fit
-------

The inputs for subcarrier k are the weight w_k (the reported metric, or zero
for a missing report), the frequency f_k (register FREQk, signed 16 bits), the
delay t_k = ``rpt_delay`` / 256 in symbols and the phase. All are converted
exactly. The fit takes the frequency table as it stands in the cycle in which
the set closes, so a register write reaches either this fit or the next one,
and never half of one.

The phase reference r is the subcarrier with the largest weight, the lowest
index on equal weights. Each phase is unwrapped against it in integers,
dphi_k = signed16(phase_k − phase_r), before the average is taken.

The operations run in the order below, k ascending, with every sum starting
from +0 and adding one term at a time. A different order gives different
rounding, so the RTL and the model must keep it.

::

    wf_k = w_k * f_k
    S   += w_k
    Sf  += wf_k
    Sff += wf_k * f_k
    St  += w_k * t_k
    Sft += wf_k * t_k
    Sp  += w_k * dphi_k

    det = S*Sff - Sf*Sf
    b   = (S*Sft - Sf*St) / det
    a   = (Sff*St - Sf*Sft) / det
    m   = Sp / S
    deskew_k = a + b * f_k

The guards below are decided by integer tests on the weights and frequencies,
and by the sign of det, before the floating-point results are used.

==============================================================================  ==================================================================
Condition                                                                       Result
==============================================================================  ==================================================================
No two subcarriers with nonzero weight have different frequencies, or det <= 0  the degenerate status bit, and a and b are not used
Total weight zero (S = 0)                                                       the above, the zero-weight status bit, and m is not used
==============================================================================  ==================================================================

A guarded result still drives ``south_valid`` and updates the status, and it
holds what it cannot compute, as section 3.5 gives.

3.5 Output Conversion
---------------------

The results are converted to fixed point as shown below. rne rounds to the
nearest integer with ties to even, and sat24 saturates to a signed 24-bit
value, an infinite value included.

::

    south_dispersion = sat24(rne(b * 2^16))
    south_deskew_k   = sat24(rne(deskew_k * 2^8))
    south_freq_offset = (phase_r + rne(m)) wrapped to signed 16 bits

The outputs that a guard leaves without a value keep the value of the last
result that had one, as listed below.

================================  ================================================================
Status bit set                    Outputs kept from the last result with that bit clear
================================  ================================================================
Degenerate (bit 8)                ``south_dispersion`` and every ``south_deskew`` offset
Zero weight (bit 9)               ``south_freq_offset``, besides those of bit 8
================================  ================================================================

The held values are the south registers themselves, so they are zero after a
core reset until the first result with the bit clear, and a degenerate first
result after a core reset gives zeros. The ``DISPERSION`` and ``FREQ_OFFSET``
registers mirror the south outputs and read the held values. Holding is new
in revision 1.1. In release 1.0 a degenerate result takes a = b = 0 and
drives zero dispersion and deskew offsets, and a zero-weight result also
drives a frequency offset of 0.

From revision 1.3 the register block also keeps a sticky flag, ``HELD``
(``STATUS`` bit 11), so that a host that polls less often than results
arrive can tell that a result it never read held the last good values. The
flag is set at the end of each core cycle in which ``south_valid`` shows a
result with bit 8 set, which includes every result with bit 9, and is
cleared by a read of ``STATUS`` and by a core reset. A ``reg_rst_n`` reset
alone leaves it. A read whose core access falls in the cycle that sets the
flag returns the flag as it stood before that result, while bits 8 and 9 of
the same word already show the new result, and the flag stays set for the
next read. The Interface Description gives the register and its outcomes.

The RTL outputs must match the reference model within one output LSB. The
model is bit-exact for the operators.

3.6 Latency and Throughput
--------------------------

The collection window and the fit together must stay within 320 cycles, so
the results leave at most 320 cycles after the last report that joined the
set. The spine latencies are listed below.

========================  ============  ==============================================================
Quantity                  Cycles        Definition
========================  ============  ==============================================================
Transport                 2             ``rpt_valid`` to the capture register
Collection window         128           reports reaching the capture input in cycles o to o + 127 join
Fit latency               136           cycle in which the set closes to ``south_valid``
Report to result          264 at most   ``rpt_valid`` of the last joining report to ``south_valid``
========================  ============  ==============================================================

The worst case is a set that times out with its only report in the opening
cycle: 1 + 127 + 136 = 264 cycles. One acquisition completes per 2,048-cycle
superframe.


4 Memories
==========

Each partition holds five SRAMs from the kit, behind wrappers, as listed
below. The design holds 40 SRAMs in all.

======================  ==========================  =====  ===========================================================
Use                     Macro                       Count  Access
======================  ==========================  =====  ===========================================================
Delay line              ``fakeregfile_64x64`` 1R1W  2      write address n and read address n + 1 in the same cycle
Product history         ``fakeregfile_64x64`` 1R1W  2      write address n and read address n + 1 in the same cycle
Metric trace            ``fakeram_256x64`` 1 port   1      written only inside the window, read only after it
======================  ==========================  =====  ===========================================================

Both read and write clocks of a 1R1W macro are tied to the core clock, and the
write mask is all ones. Because a pair writes address n and reads address
n + 1, a read never meets a write on one word, and with the one-cycle read
latency the delay is exactly 64 valid cycles. During a stall neither pair
writes and each repeats its last read. The read data is forced to zero after
a reset as section 2.5 describes.


5 Clocks
========

5.1 Clock Definitions
---------------------

The clocks are defined under the names below. Every clock has a setup
uncertainty of 28 ps, which covers the PLL jitter, and a hold uncertainty of
10 ps. The periods of 941.176 ps are the standard grade's. At the fast grade
``ref_clk``, ``core_clk`` and the forwarded clocks take 888.889 ps, and the
other clocks keep theirs (section 5.3).

=========================  ============================================================  ===========  ====================
Clock                      Source                                                        Period       Modes
=========================  ============================================================  ===========  ====================
``core_clk``               PLL output in func, port ``ref_clk`` in bypass,               941.176 ps   func, bypass
                           partition port ``clk``
``ref_clk``                port ``ref_clk``, clocking only the PLL reference pin         941.176 ps   func
``reg_clk``                port ``reg_clk``, asynchronous to ``core_clk``                4 ns         func, bypass
``scan_clk``               port ``scan_clk``, selected into every tree by ``scan_mode``  10 ns        shift
``north_sc<k>_clk_out``    output port of that name, generated from the PLL output in    941.176 ps   every mode, running
                           func, from ``ref_clk`` in bypass, from ``scan_clk`` in shift  (10 ns in    in bypass only
                                                                                         shift)
``south_clk_out``          output port of that name, generated as the north clocks       as above     as above
=========================  ============================================================  ===========  ====================

The core clock is ``scan_clk`` when ``scan_mode`` is high, else ``ref_clk``
when ``pll_bypass`` is high, else the PLL output. The register clock is
``scan_clk`` when ``scan_mode`` is high, else ``reg_clk``. Both selections are
made by clock multiplexer wrappers whose select is static. Each wrapper is
built from kit cells (an inverter and an AO22), so that synthesis cannot merge
the two selections in series into one gate that passes ``ref_clk`` whatever
the selects say. The crossings between clocks are the register handshake, the
reset synchronizers and the synchronizer of ``pll_bypass`` described below.

5.2 Forwarded Clocks
--------------------

In bypass nothing removes the insertion of the core tree, so the port
registers are clocked about 550 ps after ``ref_clk`` at the slow corner
(546 ps on average in run 20). ``ref_clk`` cannot be sent early instead, because func needs the same pin
aligned with the neighbours. The top level therefore forwards the core clock
to the neighbours. Each subcarrier lane k has its own clock,
``north_sc<k>_clk_out``, and the results have ``south_clk_out``. In bypass the
demultiplexer launches lane k on ``north_sc<k>_clk_out`` and the equalizer
captures the results on ``south_clk_out``.

Each forwarded clock passes the clock-gate wrapper, which holds a kit
integrated clock gate, so the enable is latched while the clock is low and the
output carries only whole pulses. The wrapper's test enable is tied low on
these nine gates, unlike the register gates of section 10.3, so ``scan_en``
never opens them. The nine gates share one enable:

::

    forward_enable = sync2(pll_bypass) AND core_rst_sync_n AND NOT scan_mode

sync2 is a 2-flop synchronizer on ``core_clk`` whose flops are reset
synchronously by the synchronized core reset of the spine, and
``core_rst_sync_n`` is that reset itself. The forwarded clocks are therefore
low in func and in shift, and in bypass they follow the core clock from a few
cycles after the core reset is released until it is asserted (Interface
Description, section 1.2). ``scan_mode`` keeps the gates closed during shift,
because the synchronizer flops are scan flops and run on with their reset
held inactive. They can therefore hold a one when shift ends. The
synchronized reset, which is asserted at once when ``scan_mode`` falls with
``core_rst_n`` low, keeps the gates closed until the flops are cleared at the
next core edge. Without that term one whole pulse passed after shift (run 19).

The north gate of lane k hangs on the drop buffer of partition k, and the
south gate on the root of the core tree. A gated clock leaves the gate
through repeaters to its port buffer, as described in section 9.2. In func
and shift the ports are low, and the SDC defines them as generated clocks in
every mode so that their limits apply throughout, although they time no port
outside bypass.

5.3 Speed Grades
----------------

The block is sold at two speed grades from one layout: the standard grade at
1.0625 GHz (68 GSa/s over 64, 4.25 GBd subcarriers) and the fast grade at
1.125 GHz (72 GSa/s over 64, 4.5 GBd). The layout is closed at the fast
grade's 888.889 ps. With the same port budgets in picoseconds it also closes
at 941.176 ps, and the same GDS of each level is signed off at both grades.

Only the period of the core clock's family changes between the grades. The
PLL multiplies by one and locks to ``ref_clk``, so ``ref_clk``, ``core_clk``
in func and bypass and the forwarded clocks all take the grade's period. The
constraints set it in one place for each grade, the ``clock_period.sdc`` of
the grade's folder (``constraints/standard`` and ``constraints/fast``), whose
mode files read it before the constraints that the modes share. The north
and south budgets of 376 ps and 424 ps stay in picoseconds, because the
neighbours' clock to output and wire do not shrink with the period. The
uncertainties, the 5% OCV, the register port's 1.8 ns on its 250 MHz clock,
the 100 MHz scan shift, the skew and insertion limits, the IR limits, the
outline and every cycle count are the same at both grades.

The PLL must lock over 1.0625 to 1.125 GHz, with its jitter within the
28 ps setup uncertainty at both ends. Its views state no frequency. The
macro powers scale with the clock, as listed below.

===================  ==============  ==========
Macro                Standard grade  Fast grade
===================  ==============  ==========
64x64 register file  2.0 mW          2.12 mW
256x64 SRAM          2.5 mW          2.65 mW
PLL                  5 mW            5.3 mW
===================  ==============  ==========

Synthesis keeps the standard grade's constraints, so the netlist is sized
as at release 1.2, and the layout closes the rest. Synthesis and repair use
RVT and LVT cells, and repair takes its buffers from LVT alone, because an
RVT hold buffer's delay spreads too far between SS and FF to fit a north
input between its setup and hold budgets (run 35). SLVT is given only by a
threshold swap stage, after clock tree synthesis on propagated clocks and
again on the routed database. It works on the paths with least setup slack
at SS, RVT to LVT first and then LVT to SLVT, in batches with the design
timed again after each. A cell is swapped only while every path through it
keeps at least 20 ps of hold at SS and FF, in func and, at the top, in
bypass. Clock tree cells, spares and registers keep their threshold, and an
SRAM read path is swapped only once its SS hold, with the SRAMs' early
clock, has passed the same guard. A second pass of the stage raises the
spare regions' slack for the spares' reach (section 8.5). At most 28% of the
cells of any level may be SLVT, measured on the routed netlists.


6 Modes
=======

The top level has three modes, listed below. The partition has func, which
also stands for bypass because the partition sees the same clock, and shift.

========  =============================  ======================================================
Mode      Pins                           Operation
========  =============================  ======================================================
func      ``pll_bypass`` = 0,            the PLL locks to ``ref_clk`` with feedback from a tap of
          ``scan_mode`` = 0              the top-level tree, which cancels the tree's insertion,
                                         and the forwarded clocks are low
bypass    ``pll_bypass`` = 1,            ``ref_clk`` drives the core tree directly, the insertion
          ``scan_mode`` = 0              delay is not removed, and the forwarded clocks run
shift     ``scan_mode`` = 1              every tree runs from ``scan_clk``, the synchronized resets
                                         are held inactive, ``scan_en`` shifts the 36 chains and
                                         the forwarded clocks are low
========  =============================  ======================================================

The mode pins are static. They may change only while both ``core_rst_n`` and
``reg_rst_n`` are asserted.

In func the north and south budgets hold against the feedback tap, which the
PLL aligns with ``ref_clk`` and so with the neighbours' clock. In bypass they
hold against the forwarded clocks at their pins, and the neighbours clock
their boundary registers from those clocks (section 11.1).


7 Resets
========

7.1 Structure
-------------

Both resets are asserted asynchronously at the pins and released through
2-flop synchronizers in each domain. Internal resets are synchronous, so every
functional flop can be a scan flop. The core reset that reaches the partitions
and the spine is ``core_rst_n`` AND (``pll_bypass`` OR lock), so in func the
core domain stays in reset until the PLL reports lock. The PLL has no reset,
so a core reset leaves lock as it stands. It is synchronized
separately in each partition and in the spine. ``reg_rst_n`` resets only the
register side of the register port. In shift mode ``scan_mode`` holds every
synchronized reset inactive.

No port accepts a transfer while the logic behind it is in reset. The
partition accepts no input word in the cycle in which its ``rst_n`` is low or
in the two cycles after it rises. A report already registered when the reset
begins still appears for its one cycle. The register port performs no access
while the core is in reset, and ``reg_ack`` is held low while the register
side is in reset.

7.2 Minimum Length of ``core_rst_n``
------------------------------------

``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles while the
clock runs. In func, cycles before the PLL reports lock do not count. The
items that the reset must clear are listed below with the length that each
needs.

=====================  ============================================================================  ======
Item                   Requirement                                                                   Cycles
=====================  ============================================================================  ======
Reset synchronizers    the output asserts at once, and the synchronous resets act on the next edge   1
Report transport       the report, transport and capture valid flags clear on that edge              1
PLL lock gating        in func the count starts at lock, because lock holds the domain in reset      0
Register handshake     the core acknowledge stays low long enough to show at ``reg_ack``             15
=====================  ============================================================================  ======

The register handshake governs. The register side sees the core only through
the acknowledge level, and every core reset must show there as a low
``reg_ack``, so that an acknowledge given after the reset is never joined to
one given before it. The acknowledge clears at the first core edge after the
pin falls (0.94 ns). The 2-flop synchronizer in the ``reg_clk`` domain is
certain to pass a level that lasts two periods, and one more period covers
the phase between the clocks, so the acknowledge must stay low for 12 ns.
That is 12.94 ns from the pin, or 14 cycles, and one more edge can be lost to
the recovery window at the release, which gives 15. The specification rounds
this up to 16.

7.3 Minimum Length of ``reg_rst_n``
-----------------------------------

``reg_rst_n`` must stay low for at least 4 ``reg_clk`` cycles, as derived
below.

=====================================  ==========================================================================  ======
Item                                   Requirement                                                                 Cycles
=====================================  ==========================================================================  ======
Reset synchronizer                     the synchronous resets behind it see an active edge                         1
Request withdrawal                     the cleared request passes the core's synchronizer and the core drops its   1
                                       acknowledge (4 core cycles, 3.8 ns)
Acknowledge synchronizer               the low acknowledge fills both stages of the reg_clk synchronizer, which    2
                                       ``reg_rst_n`` leaves running
=====================================  ==========================================================================  ======

After a shorter or mistimed reset the register side still accepts no request
until the synchronized core acknowledge is low, so the length sets only how
soon the first access can run.

7.4 Reset of One Domain Alone
-----------------------------

The effect of each reset on the other domain is listed below. The outcome for
accesses that meet a reset is given in the Interface Description, section 6.

=====================  ==========================================================================================
Reset                  Effect
=====================  ==========================================================================================
``core_rst_n`` alone   The partitions and the spine return to their reset state: sums, windows, sets, fit and
                       outputs are cleared, ``south_valid`` is low, the registers return to their reset values and
                       the SRAM fill rule of section 2.5 starts again. The register side is untouched, and a
                       request pending through the reset is performed after it and then acknowledged.
``reg_rst_n`` alone    The register side is cleared and ``reg_ack`` is low. The core domain, its registers and the
                       acquisition run on. No new request is accepted until the synchronized core acknowledge is low.
Both                   Both of the above. The first access runs once both domains have left reset.
=====================  ==========================================================================================


8 Floorplan
===========

8.1 Arrangement
---------------

The strip lies between the demultiplexer to the north and the equalizer to the
south, with its height fixed by both, at about 6:1. The partitions stand in
one row. From west to east the strip holds P0 to P3 in R0, the spine, and P4
to P7 in MY, so each mirrored pair (P3 and P4, P2 and P5, P1 and P6, P0 and P7)
is symmetric about the spine axis. Partition k is instance ``u_sc<k>``.
Channels between partitions, and between the partitions and the spine, are at
most 12 um wide and carry the top-level repeaters, the clock trunk buffers and
the report transport registers. A north channel carries the input port
buffers, and a west channel the register port and scan buffers.

Inside a partition the four 64x64 SRAMs stand in one column against the outer
edge, pins facing inward, with the delay line at the north end and the product
history below it. The 256x64 trace SRAM is placed at the south end of the
spine-facing edge with its pins facing inward. The sample inputs enter across
the north edge. The report, configuration, clock, reset and scan pins sit on
the spine-facing edge above the span of the trace SRAM.

The routed partition of the base outline is drawn below (release 1.7's
layout, run 52), in R0 with the spine to the east. The four register files
(orange) stand in the west column with their pins (dark bars) facing
inward, the trace SRAM (green) at the south end of the east edge, and the
placed cells in gray. The triangle marks the partition's origin. The
picture is drawn by ``make pictures`` from the routed layout.

.. image:: images/acq_subcarrier.png
   :alt: Base partition: four register files in the west column, the trace SRAM at the south end of the east edge

The top level's pins follow the data flow. Each subcarrier's inputs lie on the
north edge above its partition's input pins. The forwarded clock of lane k,
``north_sc<k>_clk_out``, has its pin on the north edge above the channel on
partition k's spine-facing side, where that partition's clock drop stands, so
the demultiplexer finds lane k's clock beside lane k's data. The results leave
the south edge of the spine with ``south_clk_out`` in the middle of them, next
to the centre of their registers. ``ref_clk`` is placed above the PLL, and the
register port, scan and control pins on the west edge.

The PLL (20 x 18 um, pins on its south side) is placed at the north end of the
spine under the ``ref_clk`` pin. Its 4 um halo holds no cells and no signal
routing of other nets on any layer. The PLL's own nets cross the southern band
of the halo straight on M5, the layer of its pins, in one lane for each pin,
and the reference and feedback stubs across it are drawn to equal length. The report and result buses are
routed around the halo, and the reference and feedback routes are matched so
that their delays cancel at the PLL.

8.2 Routing Layers
------------------

The layers are assigned as below.

===================  ==================================================================
Region               Layers
===================  ==================================================================
Partition            signals on M2 to M5, supply pins on M5
Spine and channels   signals on M2 to M7
Over partitions      top-level signals on M6 and M7 only
Whole die            M8 and M9 carry power only
===================  ==================================================================

8.3 Sizes
---------

Utilization is measured on the routed layout, where scan, the clock tree and
repair add roughly 20 to 35% to the synthesized cell area. Each partition
core is therefore sized from the routed cell area at 52% utilization, using
the growth measured on the first routed run, and the strip height is then
chosen to keep the strip near 6:1. The plan's estimate below assumes 0.14 um²
per synthesized cell and 25% growth.

=====================================  ==============================================================
Item                                   Estimate
=====================================  ==============================================================
Partition SRAM area                    4 x 8.36 x 28 + 16.72 x 42 = 1,638 um²
Partition routed cell area             25,000 x 0.14 x 1.25 = 4,375 um²
Partition core at 52%                  (4,375 + 1,638) / 0.52 = 11,560 um², about 86 x 135 um
Spine                                  14,000 cells give 4,710 um² at 52%, and with the PLL and its
                                       halo (28 x 26 um) about 50 x 135 um
Channels                               8 channels of 8 um, a west channel of 8 um, a north channel of 5 um
Die                                    8 x 86 + 50 + 8 x 8 + 8 = 810 um wide, 135 + 5 + 2 = 142 um high,
                                       5.7:1
=====================================  ==============================================================

The first synthesis at C = 8 gave 25,687 partition cells (3,642 um² of
standard cells, 5,248 um² with the macros). The first routed partition
(run 02) was sized with the estimated 25% growth and came out at 50.1%. Its
cells grew by 19% from synthesis to routing (4,323 um² routed). Run 16 sized
the partition again with the measured 19%:

::

    routed cells    3,642 x 1.19 = 4,334 um²
    core at 52%     (4,334 + 1,639) / 0.52 = 11,487 um², 87.2 x 131.8 um (488 rows)
    die             core + 0.27 um on each side = 87.75 x 132.3 um

The routed partition of run 16 fills 51.8% of its core. Release 1.2 adds
the spare cells of section 8.5, whose area joins the core as derived there. The spine takes the
top level's own cells (2,196 um² synthesized, 25% growth) at 50% with the PLL
block, which gives 2,745 / 0.50 + 28 x 26 = 6,219 um² over the core height of
137.4 um, or 45.3 um. The die width is the sum of 8 x 87.75 um of partitions,
45.3 um of spine, eight channels and the west channel of 8.1 um each and the
core margins. Each partition slot moves east by a few sites at most to put
the partition's pins on the top's routing tracks, so the channels come out
at 8.1 to 8.2 um. The height is the partition die, a north channel of 5.1 um
and the margins. The sizes of the plan and of both built tops are listed
below.

=====================================  ======================  ==========================  ==========================  ==========================
Item                                   Plan estimate           Run 02 partition,           Run 16 partition,           Release 1.2 with spares
                                                               top of runs 14 and 15       top of run 20               (run 29)
=====================================  ======================  ==========================  ==========================  ==========================
Growth from synthesis to routing       25%                     25% (estimate)              19% (measured in run 02)    19%, spares not grown
Partition core                         86 x 135 um             88.9 x 133.9 um             87.2 x 131.8 um             87.75 x 131.76 um
Partition die                          ``-``                   89.5 x 134.5 um             87.75 x 132.3 um            88.29 x 132.3 um
Partition utilization, routed          52%                     50.1%                       51.8%                       51.9%
Spine                                  50 x 135 um             44.9 x 139.6 um             45.3 x 137.4 um             45.6 x 137.4 um
Channels (between, west, north)        8, 8 and 5 um           8.1, 8.1 and 5.1 um         8.1 to 8.2, 8.1 and 5.1 um  8.1 to 8.2, 8.1 and 5.1 um
Die                                    810 x 142 um, 5.7:1     834.2 x 140.1 um, 5.95:1    821.2 x 138.0 um, 5.95:1    825.8 x 138.0 um, 5.99:1
=====================================  ======================  ==========================  ==========================  ==========================

The top of run 20, built on the partition of run 18, which keeps the
floorplan of run 16, has a die of 113,305 um² against the goal of at most
114,000 um². It fills 86.0% of its core of 112,788 um², counting the
partitions and the PLL as placed area.

Release 1.4 keeps release 1.2's outline at the fast grade: the partition
core of 1,625 sites by 488 rows and the spine of 45.63 um are fixed in the
flow's settings in place of being derived, so the die-area goals hold by
construction. The cells that repair adds raise the utilization instead,
which must stay within one point of 52% on the routed partition. It is
52.8% on release 1.4's partition (run 37).

8.4 Report Bus Crossing
-----------------------

The outer partitions' reports cross up to three partitions on M6 and M7 and
are repeated only in the channels. M6 runs east to west at a pitch of
0.064 um, so a partition 132.3 um high offers about 2,060 M6 tracks. The
demand over P3, the most crowded partition, is counted below. P4 carries fewer nets,
because the register port and scan enter from the west.

==============================================  ======
Nets crossing P3                                Wires
==============================================  ======
Reports of P0, P1 and P2 (55 bits each)         165
Register port from the west edge                77
Configuration bus                               11
Scan chains of P3 to P7 and of the spine        48
Scan clock, enable and mode, reset, bypass      5
Partition reset and clock trunk                 2
Total                                           308
==============================================  ======

The crossing needs about 15% of the M6 tracks. M7 runs north to south and is
left for short stubs and for the via stacks down to the partitions' supply
straps.

8.5 Spare Cells
---------------

Both levels carry spare cells in the base layers, so that a later fix can be
made on the metal and via masks alone. The spares stand in groups. Every
group holds the same mix of cells, which covers what a small fix of control
logic usually needs: an inversion or a buffer, a two-input gate, an enable or
select term, a multiplexer, a compare bit and one register. The kit's library
has no two-input multiplexer, so the mux kind is an AO22 whose select is
inverted by one of the group's spare inverters. The mix of one group is
listed below.

==========  ========================  =====  ======  ==================================================
Kind        Cell                      Count  Inputs  Typical use in a fix
==========  ========================  =====  ======  ==================================================
inv         ``INVx2_ASAP7_75t_R``     2      1       polarity, a select for the mux kind, a pair as a buffer
buf         ``BUFx2_ASAP7_75t_R``     1      1       a delay or a split load
nand        ``NAND2x1_ASAP7_75t_R``   1      2       a qualified enable or clear
nor         ``NOR2x1_ASAP7_75t_R``    1      2       a qualified enable or clear
aoi         ``AOI22x1_ASAP7_75t_R``   1      4       a sum of two enable terms
oai         ``OAI22x1_ASAP7_75t_R``   1      4       a product of two enable terms
mux         ``AO22x2_ASAP7_75t_R``    1      4       a two-input select, with a spare inverter
xor         ``XOR2x1_ASAP7_75t_R``    1      2       a compare or parity bit
xnor        ``XNOR2x1_ASAP7_75t_R``   1      2       a compare or parity bit
flop        ``SDFHx1_ASAP7_75t_R``    1      3       a state bit or a pipeline stage
tie         ``TIELOx1_ASAP7_75t_R``   4      ``-``   holds the 26 inputs above low, at most 8 each
==========  ========================  =====  ======  ==================================================

The registers of both levels have no reset pin, since their reset is
synchronous and lies in the logic, and the scan swap makes each of them an
``SDFH`` flop. The spare flop is the same kind. The only flops with an
asynchronous reset are the two stages of each reset synchronizer, which
stand behind their wrapper and are not a place where a fix is expected, so
the mix has no flop of that kind. The spare flop's ``D``, ``SE`` and ``SI``
are tied low and its ``QN`` is open, like every spare output.

Spares are placed after global placement and the stitching of the scan
chains, before repair. No spare flop is therefore on a chain, and the
chains keep their specified count and lengths. A fix that uses a spare flop
adds a register that scan does not reach, and the fix must be covered by its
own test. The spare flop is clocked from the register tree. Its clock pin is
taken off while the tree is built, because 19 spare flops as sinks had
doubled the partition tree's spread from 13 to 26 ps in a trial (run 28),
and is then joined to the nearest leaf net of the register tree. Leaf nets
are those reached from the level's clock root through buffers and inverters
alone that drive registers, so a spare flop never lands on an SRAM's early
tap, a clock gate's branch or the register port's clock. A fix can
therefore use a spare flop without a base-layer change to the clock tree.

Spare inputs are held low through tie cells, never straight to a rail. Each
tie cell drives at most 8 inputs of its own group, so that every tie net
stays within its group and a fix that cuts one input changes one short net.
The spare gates and tie cells are marked dont_touch in the database as they
are placed, so repair never resizes or buffers them and no sweep removes
them. The spare flops are held in the same way once they are on the tree,
because the clock tree builder stops on a held flop. Later legalization can
still move a spare by a few sites, so reach is measured on the routed
layout.

Groups are placed on an even grid over the standard-cell area of the level,
and one more group is placed at the register centre of each region where a
late fix is most likely. Each group is moved to the nearest point that
clears every macro, the PLL and their halos by 1.5 um. The channels carry
repeaters, clock buffers and the report transport registers, which are
pipeline stages without logic, so they get no spares, and a fix there needs
a base-layer change. The groups of each level are listed below.

=======================================  ===================================  ===================================
Item                                     Partition                            Top level
=======================================  ===================================  ===================================
Standard-cell area with spares           the core                             the spine
Grid (columns x rows)                    4 x 5                                2 x 5
Regions with a group of their own        peak (``u_peak``), interpolation     sequencer (``u_sequencer``),
                                         (``u_refine``), report               register block (``u_regs``), south
                                         (``u_report``)                       result registers (``south_*``)
Groups                                   23                                   13
Cell area                                38.9 um², 0.9% of the routed cells   22.0 um², 0.8% of the routed cells
Reach limit                              29 um (27 um before release 1.4)     62 um (69 um before release 1.4)
=======================================  ===================================  ===================================

The count of each kind is listed below as a share of the level's
synthesized cells (25,687 in the partition and 14,640 at the top) and, for
the flops, of its registers (4,621 and 3,676).

==========  =================  =================
Kind        Partition          Top level
==========  =================  =================
inv         46, 0.18%          26, 0.18%
buf         23, 0.09%          13, 0.09%
nand        23, 0.09%          13, 0.09%
nor         23, 0.09%          13, 0.09%
aoi         23, 0.09%          13, 0.09%
oai         23, 0.09%          13, 0.09%
mux         23, 0.09%          13, 0.09%
xor         23, 0.09%          13, 0.09%
xnor        23, 0.09%          13, 0.09%
flop        23, 0.50% of regs  13, 0.35% of regs
tie         92                 52
All         345, 1.3%          195, 1.3%
==========  =================  =================

The spare groups of the routed base partition and of the spine with its
neighbours are drawn below (release 1.7's layouts, run 52): spare gates and
tie cells red, spare flops blue, over the placed cells in gray, with the
macros and the PLL's halo outlined. Both pictures are drawn by ``make
pictures`` from the routed layouts.

.. image:: images/spares_partition.png
   :alt: Base partition with its 23 spare groups, gates and ties red, flops blue

.. image:: images/spares_spine.png
   :alt: The spine with its 13 spare groups between its neighbours, gates and ties red, flops blue

The total of the partition is bounded by its die-area goal, since the
spares must fit the 91 um² between the die of run 16 and the goal at 52%
utilization. The grid is then the coarsest that meets the reach limit, and
the spine takes the same share.

**Spare reach.** The reach of a level is the largest distance, measured
along x and y as a wire runs, from any point of the standard-cell rows of
the area that holds its spares (the partition's core, the top level's
spine) to the centre of the nearest spare of each kind. A fix places a
spare next to a load and feeds it from the old net. The old driver then
carries up to one reach of extra wire to the spare, and the spare drives up
to one reach of wire to the load. The limit is chosen so that this added
stage still closes at the clock on all but the slowest tenth of the paths
in the regions where fixes are most likely. Their endpoints' setup slack at
SS was measured on release 1.1's routed layouts, with the locked setup
uncertainty of 28 ps and the 5% OCV derate applied (run 27). The tenth
percentile is 118.9 ps in the partition's regions and 230.4 ps in the
spine's, and it is the budget once divided by 1.05 for OCV on the added
stage. The slowest tenth in the partition's regions are the refinement's
and the peak's arithmetic paths, down to 52.3 ps. A fix there needs a spare
nearer than the limit, placed from that path's own slack, or a base-layer
change. The added delay of the stage at reach R is

::

    d = t0 + (k + kd) c R + r c R²

where t0 and k are the spare's intrinsic delay and drive at SS, kd is the
drive of the weakest cell the flow may use as the old driver (6.61 ps/fF,
an x1 cell, since cells below x1 are not used), and r = 32.3 ohm/um and
c = 0.173 fF/um are the flow's signal wire values for M2 to M5. The mux kind
binds in the partition, counted with its select inverter (t0 = 62.1 ps,
k = 3.23 ps/fF), and allows R = 27.6 um. The XOR kind binds at the top
(t0 = 35.1 ps, k = 6.37 ps/fF) and allows R = 69.9 um. The limits are
therefore 27 um and 69 um. On release 1.2's own layouts the tenth
percentiles came out at 115.1 ps and 189.9 ps (run 29), which would allow
the mux kind 25.7 um in the partition and the XOR kind 56.9 um at the top.
Each kind's routed reach stays within the reach that its own delay allows
at those budgets. The spare flop is held to the same limit,
although its own paths are new and have no slack in the regions to draw on.

Release 1.3 measured its rewired stages against the formula (run 33). On
short stages the formula was low by 4 to 10 ps for a gate and by 28 ps for
the flop, since it leaves out the input or clock slew, the load pin and the
derate, so from release 1.4 on the formula reads

::

    d = t0 + dt + (k + kd) c R + r c R²

with dt = 10 ps for every gate kind and 28 ps for the flop. At 888.889 ps
the regions' tenth percentile on release 1.2's floorplan fell to 91.8 ps in
the partition, which would let the mux kind reach 8.8 um. The threshold
swap therefore raises the regions' slowest paths to a tenth percentile of
130 ps (section 5.3). On release 1.4's layouts it is 134.1 ps in the
partition and 216.6 ps in the spine (run 37). Divided by 1.05, the mux kind
(t0 + dt = 72.1 ps) binds in the partition at 29.7 um, and the XOR kind
(45.1 ps, k = 6.37 ps/fF) at the top at 62.2 um, so the limits are 29 um and
62 um. Corrected, the spare flop's own stage takes 98.8 ps before any wire,
so it still draws on no region slack, and it stays held to the level's
limit.

**Area.** Spares count toward utilization and toward the cell counts. They
are never resized, so their area joins the core without the growth from
synthesis to routing. The strip height is held by its neighbours, so the
spares widen the partition core and leave its height as the logic sets it:

::

    core at 52%     (4,334 + 39 + 1,639) / 0.52 = 11,561 um², 87.75 x 131.76 um (1,625 sites, 488 rows)
    die             88.29 x 132.3 um = 11,681 um², against the goal of at most 11,700 um²

The floorplan script places the partition slots on the top's tracks again
for the wider partition. The spine takes its spares at 50% as well, which
widens it by 0.22 um to 45.63 um. The die of release 1.2 is 825.8 x 138.0 um
(113,931 um²), against the goal of at most 114,000 um², with channels of
8.1 to 8.2 um and an aspect of 5.99:1. Two more sites in each of the eight
slots would take the die over the goal (by 60 um² a site), so a later
growth of the partition must come from its height or from fewer spares.

**Spares in use.** Release 1.3 takes nine spine spares for the held flag of
section 3.5, as a metal-only ECO of release 1.2's routed top: seven cells
and the flop of ``spare_g11``, the register block's own group, and the
buffers of ``spare_g00`` and ``spare_g04``, which relay status bit 8 from
the south edge in two legs of 56 um. The flag's register is
``spare_g11_flop0``, on no scan chain. The spare map and the floorplan
check name the used spares, and the reach of each kind is then measured
over the spares left unused. The partition's spares are all unused.

9 Clock Tree
============

9.1 Core Tree
-------------

The core clock leaves its selection mux under the PLL output and enters a
root buffer on the spine axis, level with the partitions' clock pins. From the
root a trunk runs west and east through one point in the channel in front of
each partition's clock pin. Each point holds a trunk buffer and a drop buffer
to the partition pin. The top's own registers are grouped by the nearest
trunk point, and each group has a tap buffer at its centre with a tree of its
own below it. The register port's tree hangs from its own mux beside the core
clock's mux.

From release 1.5 the spine and the report transport hold register clock
gates (section 10.3). Each gate stands at the centre of its registers with a
head buffer beside it, the heads of the gates nearest one trunk point share a
feeder buffer at that point, and the tree builder builds each gated net. A
gated group is a branch of its own, balanced by its registers' mean like a
tap group, with its delay buffers between the feeder and its head. The trunk
therefore carries one feeder load a point: heads on the trunk itself slowed
the partitions' branches, which set the insertion, by about 15 ps, and heads
on the register taps took the taps' delay buffers too (run 41). The trunk,
its drops, taps, feeders and heads are SLVT buffers, which take back the
level that the partitions' gates add to their trees.

The partition's tree is built by the tree builder, which balances the
branches behind the partition's four gates against the rest. Its leaves aim
at 55 ps of slew at the slow corner, which builds the tree from fewer
buffers (run 41).

The feedback tap is a branch of the same tree. It starts at the root and
ends in a buffer under the PLL's ``fb_clk`` pin, and the ``ref_clk`` pin gets
the same buffer at the same distance. Every branch is padded with delay
buffers at its head up to the latest branch at the slow corner. A partition
branch counts its pin arrival plus the partition's insertion from its view
(``max_clock_tree_path``), a register group counts its mean arrival, and the
feedback branch counts its pin. The tap therefore arrives with the latest
registers, and the PLL aligns that arrival with ``ref_clk``. The balance is
measured again on the global routes and padded once more before timing
repair, because the placement estimate prices the trunk segments over the
partitions higher than their routes. The router chooses the trunk's layers
(M6 and M7 over the partitions).

9.2 Forwarded Clocks
--------------------

Each forwarded clock is a branch of the core tree with a gate at its start
and the port buffer at its end. The gate of lane k stands at partition k's
trunk point and takes its clock from the output of that partition's drop
buffer, so the north clock shares the tree with its partition down to the
partition pin. Repeaters at most 80 um apart carry the gated clock up the
channel to the port buffer under the pin (one repeater over about 50 um in
run 20). The south gate stands on the spine axis beside the root and takes
the root's net, and two repeaters carry its clock about 85 um down the spine
to the port. The first repeater after each gate is the head of the branch,
where the delay buffers go, and the gates are kept out of timing repair.

Each forwarded branch is padded at its head to a target of its own at the
slow corner, as listed below. The register group behind the result ports is
the 244 south port registers, which are the start points of every path to
``south_*``.

=========================  ======================================================  ========================
Branch                     Target at the slow corner                               Setting
=========================  ======================================================  ========================
``north_sc<k>_clk_out``    30 ps after partition k's latest register               ``TOP_NORTH_CLOCK_LATE``
``south_clk_out``          35 ps before the mean of the south port registers       ``TOP_SOUTH_CLOCK_EARLY``
=========================  ======================================================  ========================

A late north clock or an early south clock costs only setup, of which both
ports keep several hundred picoseconds. The opposite costs hold, so the
north clocks are built late and the south clock early. Both margins are
derived in section 11.3. Like the core branches, the forwarded branches are
balanced on the placement estimate in the clock tree stage and again on the
global routes.

9.3 Targets and Results
-----------------------

The tree targets are listed below. The tap is the time base of the
neighbouring blocks in func, so the 100 ps skew window is split to leave a
register at most 50 ps early or late against it. The south port registers
count in the window because ``south_clk_out`` is built against them.

================================================================  ==========
Target                                                            Limit
================================================================  ==========
Skew over all partition registers, the south port registers       100 ps
and the tap
Earliness or lateness of a register to the tap                    50 ps
Insertion from the clock source                                   600 ps
Insertion from the PLL output at SS, from release 1.4             486 ps
================================================================  ==========

From release 1.4 on the insertion is held at release 1.2's 486 ps or less,
because the 5% derates fall on the whole tap and register branches and each
picosecond of insertion takes 0.1 ps from the north ports' margin from the
tap (Furling-ACQ Design Review, row SG-4).

The tree of the routed top of run 20 is listed below. Skew, insertion and
the forwarded clocks' arrivals come from the flow's skew check on the
extracted layout, counted from the PLL output, with the forwarded clocks
taken at their port buffers. The tap offsets come from flat timing across
both levels, which was run at the slow and fast corners only.

===============================================================  ================  ================  ================
Figure                                                           SS                TT                FF
===============================================================  ================  ================  ================
Skew over partition registers, south port registers and tap      46.6 ps           32.9 ps           22.7 ps
Insertion from the PLL output                                    499.2 ps          363.5 ps          286.7 ps
Tap after the mean of the port registers                         25.5 ps           n/a               7.6 ps
Earliest port register ahead of the tap                          44.4 ps           n/a               19.2 ps
North clocks after their partition's latest register             14.2 to 16.1 ps   7.1 to 8.5 ps     0.6 to 1.7 ps
``south_clk_out`` before the mean of the south port registers    27.3 ps           21.8 ps           19.7 ps
Spread of the 244 south port registers                           15.7 ps           n/a               8.8 ps
Skew over the top's own registers (sign-off)                     60.4 ps           n/a               n/a
===============================================================  ================  ================  ================

At the slow corner the skew check puts the tap 6.0 ps after the latest
partition register (``u_sc4``) and 46.7 ps after the earliest (``u_sc6``),
so every register stands within the 50 ps allowed against the tap. Counted
from the tap, the north ports meet setup by 12.8 ps (``u_sc7``, slow corner,
whose port registers stand 36.3 ps before the tap) and the south ports meet
hold by 13.9 ps (fast corner) in flat timing.

The forwarded branches land about 15 ps short of the north target and 8 ps
short of the south target at the slow corner. The branches are balanced on
the global routes, and timing repair and the final routing come after that
balance. Between the corners the north clocks lose about 14 ps against
their partitions' registers and the south clock about 8 ps against the
south port registers, so at the fast corner the north clocks still arrive
after every register of their partition and the south clock 17.0 ps before
the earliest south port register.

SRAM clock pins are clocked early by a planned offset of 80 ps at the slow
corner, instead of padding the SRAM inputs with hold buffers. The SRAM pins
are kept off the partition tree while it is built, and each SRAM is then hung
through a buffer of its own on the tree level that arrives that much ahead of
the mean register arrival. On the routed partition of run 02 the SRAM clocks
lead by 35 to 61 ps at the slow corner and by 13 to 33 ps at the fast corner,
and hold is met.


10 Power
========

10.1 Supply and Drop
--------------------

The core rail (``VDD`` and ``VSS``) is fed from bumps through an M8 and M9
mesh, with stacked vias down to the partitions' M5 straps and to the spine's
grid. The PLL has its own rail, ``VDD_PLL`` at 0.7 V, from dedicated bumps,
and shares ``VSS``. The static IR limits and the fixed power figures are
listed below.

=====================================  =================================================
Item                                   Value
=====================================  =================================================
Core rail static IR drop               3% in total, 1% inside a partition, 2% at the top
PLL rail static IR drop                2% (14 mV), at the top level
SRAM power                             2.0 mW per 64x64, 2.5 mW per 256x64
SRAM power per partition               10.5 mW
SRAM power in all                      84 mW
PLL power                              5 mW (7.1 mA on ``VDD_PLL``)
=====================================  =================================================

The two levels' drops add, so the 3% core limit is shared between them.

The top's M8 straps alternate between ``VDD`` and ``VSS`` at 5.4 um, and each
reaches the M5 straps below it through stacks of seven via rows, to keep the
M6 pads within the M6 width rule. The drop analysis joins a hardened block to
the grid at the centres of its supply pin shapes and draws the block's current
there. The partition's abstract therefore cuts every M5 supply pin into pieces
of 5.4 um, starting at its origin, so that each piece holds exactly one M8
strap and every via stack on a partition has a pin centre under it. The
partitions stand on the south edge of the core, where the gaps between the M8
straps fall on these cuts. The top's power grid stage stops if an M8 strap
crosses a cut. The partition's layout and GDS do not depend on the cuts.

The drop figures and the power are listed below. They rest on the partitions'
own power, which counts the typical-only SRAM models, and on the PLL's 5 mW,
so they are estimates. The analysis is static, and it takes the bumps as ideal
and spread over every M9 strap.

=====================================  ======================  ========
Figure                                 Value                   Run
=====================================  ======================  ========
Drop inside a partition                0.82%                   18
``VDD`` at the top, worst              0.69% (4.86 mV)         20
``VSS`` at the top, worst              1.50% (10.5 mV)         20
``VDD_PLL``, worst                     0.76% (5.32 mV)         20
Core rail at the partition pins        0.30% at most           20
Power of one partition                 56.9 mW                 18
Power on the workload, whole block     473.1 mW                20
=====================================  ======================  ========

A partition cell therefore sees at most 1.12% of the core rail, against the
3% limit. The worst ``VSS`` drop lies at the PLL, whose current leaves
through the ``VSS`` straps on M8 over the PLL and their vias to the M9 mesh.

10.2 Where the Power Goes
-------------------------

The power figure of sign-off is that of the workload bench at the grade's
period: the top level's workload test, and at each partition its own
continuous test, run on the routed netlist with extracted parasitics at the
typical corner. A hardened partition enters the top's figure with its own
run's power, and the locked macro allowances come on top. Release 1.4 drew
506.55 mW at 888.889 ps and 478.18 mW at 941.176 ps (run 38). Its breakdown
by unit and kind (run 40) is summarised below at the fast grade.

=====================================================  ==========  ===========
Part                                                   888.889 ps  941.176 ps
=====================================================  ==========  ===========
SRAMs' Liberty power, 40 macros                        224.34 mW   211.77 mW
SRAM allowances                                        89.04 mW    84.00 mW
PLL, Liberty and allowance                             10.30 mW    10.00 mW
Logic of the eight partitions                          174.30 mW   164.34 mW
Logic of the top level                                 8.57 mW     8.06 mW
Whole block                                            506.55 mW   478.18 mW
=====================================================  ==========  ===========

The SRAMs' Liberty power is the energy of their clock pins alone, whatever
their enables, and their clocks are not gated, so the first three rows are
fixed. The goals of 455.89 mW and 430.36 mW (90% of release 1.4's figures,
rounded down) therefore take 27.7% of the logic's power at both grades.

In a partition the correlator, the running sums, the input and the delay
line hold two thirds of the logic's power, and every word counts in them.
The metric pipeline held 5.7 mW of the partition's 21.8 mW of logic
(registers, their clock and the logic in front of them), although only the
256 words of the search window use it. In the spine the fit, the capture
and the output conversion held 6.4 mW of the top's 8.6 mW, and are busy for
136, up to 128 and 139 cycles of a superframe.

10.3 Clock Gates
----------------

Release 1.5 gates the clock of the data registers of the units below,
through the clock-gate wrapper. Each gate's enable is formed in the cycle
before from registers alone, and is ORed with the inverse of its domain's
synchronized reset, so that the gated registers see every reset cycle. Each
gate's test enable is ``scan_en``, so shift clocks every flop and capture
cycles test the enables. Both are connections of the instance; the wrapper
holds the kit cell alone. The window, first, last and valid bits of every
pipeline stay on the free-running clock, so a stage that closes still
passes its closing bit on, and so do the north and south port registers,
the input, the delay line, the correlator, the product history, the running
sums, the synchronizers, the register handshake and the SRAM clock pins.

======================  =========  ==============================================  ==========  ========
Gate                    Registers  Enable, from registers of the cycle before      Duty        Workload
======================  =========  ==============================================  ==========  ========
``u_metric``            1,752      a window bit one stage ahead or in any stage    12.8%       17.4%
``u_peak``              163        a window bit at the metric's last stage, at     12.6%       17.2%
                                   its output or in the word stage
``u_refine``            200        the closing flag or busy                        0.7%        1.4%
``u_report``            54         the refinement's result valid                   0.05%       0.5%
``u_report_stage<k>``   54 each    the partition's ``rpt_valid``                   0.05%       1.2%
``u_spine.u_capture``   864        collecting, or any transport valid bit          up to 6.3%  1.2%
``u_spine.u_fit``       1,493      the fit running, results in flight, or the      up to 13%   8.7%
                                   capture's condition, in which a fit may start
``u_spine.u_output``    381        the fit running or a conversion in flight       6.8%        8.6%
======================  =========  ==============================================  ==========  ========

Duty is that of one superframe by sections 2 and 3, and Workload the share
of clock edges that each gate passed in the sign-off workload of run 42,
reset cycles included; the partition's continuous test opens three windows
in 4,612 cycles. The refinement's enable register takes the closing flag and
the busy flag as they will stand, so it equals closed or busy exactly. The
fit's gate opens in any cycle in which the set may close, because the fit
starts in the cycle the set closes and copies the frequency table then.

The metric's first stage holds its operands at zero while its gate is
closed, because the running sums change with every word. The partition's
clock tree aims at 55 ps of slew at its leaves, which builds it from 118
buffers in place of 157. Synthesis with a price on power and the layout's
power-priced placement and sizing were tried and gave under 0.1 mW a
partition (run 41), so they were not taken.

10.4 Figures
------------

The power of release 1.5 against release 1.4 is listed below, at each grade
(runs 38 and 42). The partition's logic is its figure less its SRAMs'
Liberty power and allowances, and the top's logic its own cells less the
PLL's Liberty power.

=====================================  ===========  ===========  ===========  ===========
Figure                                 1.4, fast    1.5, fast    1.4, std     1.5, std
=====================================  ===========  ===========  ===========  ===========
One partition                          60.96 mW     55.14 mW     57.51 mW     52.02 mW
Logic of one partition                 21.79 mW     15.97 mW     20.54 mW     15.06 mW
Clock network of one partition         2.81 mW      1.62 mW      2.65 mW      1.53 mW
Registers of one partition             10.08 mW     6.62 mW      9.50 mW      6.24 mW
Logic of the top level                 8.57 mW      3.18 mW      8.06 mW      3.00 mW
Whole block                            506.55 mW    454.59 mW    478.18 mW    429.19 mW
Goal                                   n/a          455.89 mW    n/a          430.36 mW
=====================================  ===========  ===========  ===========  ===========

The figures rest on the typical-only SRAM views and the scaled macro powers,
so they are estimates.

11 Timing Budgets
=================

11.1 Top Level
--------------

North inputs arrive 376 ps after the clock edge, and south outputs must be
stable 424 ps before it, both with a minimum of 0. Both leave about 500 ps
inside the chip, so each port goes straight to or from a register. The edge
that these budgets count from depends on the mode, as listed below.

========  =================================================================================
Mode      Reference of the north and south budgets
========  =================================================================================
func      the mean clock arrival at the port registers in sign-off, and in flat timing
          also the feedback tap (``u_pll/fb_clk``), with the worse of the two binding
bypass    the edge of ``north_sc<k>_clk_out`` at its pin for lane k's inputs, and the edge of
          ``south_clk_out`` at its pin for the results
shift     the mean arrival of ``scan_clk``, with 3 ns in and out, since the ports are idle
========  =================================================================================

In func the PLL aligns the tap with ``ref_clk``, and so with the neighbours'
clock, while the mean arrival is the reference that the locked limits define.
The sign-off constraints keep the mean-arrival budgets alone, because the
sign-off reads every port delay against the mean register arrival and cannot
take a second reference. The tap delays stand in a constraint file of their
own, which only flat timing reads, where they are added to the first. Flat
timing is therefore the check of record for the tap. In bypass the neighbours launch and
capture on the forwarded clocks, so the limits count these budgets at the
pins. The register port has a budget of 1.8 ns in and out against the mean
arrival of ``reg_clk``, because it is asynchronous, which leaves 2.2 ns for
the wire across half the strip. In shift mode the scan ports have 3 ns in and
out against ``scan_clk``.

11.2 Partition
--------------

The partition's port budgets are derived from the top-level budgets and the
clock tree targets, and they count from the mean clock arrival at the
partition's port registers. The north budget counts at the top from an edge
that differs from that mean: the tap in func and the lane's north clock in
bypass. A reference that comes after the partition's registers takes its
lateness from the setup budget, and one that comes before them takes its
earliness from the hold budget.

In func a partition register may be clocked up to 50 ps before the tap, so
the tap stands at most 50 ps after the registers' mean. In bypass the north
clock is built 30 ps after the partition's latest register (section 9.2), and
the partition's own tree keeps that register within 30 ps of the mean (7.3 ps
in run 20), so the north clock stands at most 60 ps after the mean. The later
of the two references sets the setup budget. The north clock comes after
every register of its partition, so it adds no earliness, and the hold budget
keeps the 50 ps that a register may be late against the tap in func.

==========================  ===========================================================  ===========
Port group and check        Terms                                                        Budget
==========================  ===========================================================  ===========
``sc_*`` input, setup       376 top budget + 40 port buffer and north channel + 81       497 ps
                            later reference (tap 50 + derates 31 in func, north clock
                            30 + 30 in bypass)
``sc_*`` input, hold        0 top budget − 50 lateness against the tap − derates 19      −69 ps
``cfg_*`` input, setup      50 spine clock to output + 220 repeated wire across three    370 ps
                            partitions + 100 skew between the two ends
``cfg_*`` input, hold       15 spine clock to output at the fast corner − 100 skew       −85 ps
``rpt_*`` output, setup     220 repeated wire + 25 setup of the transport register       345 ps
                            + 100 skew between the two ends
``rpt_*`` output, hold      15 top port buffer at the fast corner − 10 hold of the       −95 ps
                            transport register − 100 skew
==========================  ===========================================================  ===========

``scan_in`` takes the budgets of ``sc_*`` in func, where it is idle, so that
every scan flop input stays constrained.

The tap branch and a partition's registers share no tree below the PLL
output, so the 5% derates fall on both whole branches (Furling-ACQ Design
Review, row SG-4). The partition's own constraints derate its tree already, and the
north budgets carry the derates on the top's part of the two branches:
5% of 2 x (486 − 176) ps = 31 ps at SS for setup, and about 19 ps at FF
for hold, from release 1.2's insertion of 486 ps and the partition's own
176 ps at SS. The budgets were derived so for release 1.4 at 888.889 ps,
where they leave the north ports in func 25 ps from the tap where the
budgets without derates left 6 ps. Nothing in them depends on the period,
so both grades use them. Release 1.2 had 476 ps and −50 ps. From release
1.5 the standard grade's sign-off configuration takes the budgets that the
constraints hold, as the fast grade's does.

Release 1.5's gates and rebuilt trees moved the insertions (Furling-ACQ
Design Review, row PR-2), so the derates were derived again from its routed
layouts (run 42): the top's insertion of 468.7 ps at SS less the partition's
185.1 ps leaves 283.6 ps on the top's part of each branch, and 5% of twice
that is 28.4 ps, within the 31 ps that the budgets carry. The budgets stand.
On release 1.7's layouts (run 52) the top's insertion is 459.6 ps at SS and
the partition's mean 177.0 ps, which gives 28.3 ps, and outline B's 479.4
and 180.8 ps give 29.9 ps, so they stand in both outlines.

The report path runs from the partition's report register through the
transport register in the channel to the spine's capture register, one cycle
for each hop and 2 cycles in all. The path of the farthest partition is about
400 um long, so each hop covers about 200 um of repeated M6 and M7 wire within
one cycle.

11.3 Forwarded Clock Margins
----------------------------

In bypass the demultiplexer may change lane k's inputs at the edge of
``north_sc<k>_clk_out`` at the block's pin, and the equalizer needs the results
stable from the edge of ``south_clk_out`` at its pin, since both minimums are
0. A north clock that comes after the registers it feeds gives their hold
that much more margin and takes the same from setup. A south clock that comes
before the registers behind it does the same at the equalizer. Setup has
several hundred picoseconds on both sides, so both margins are spent on
hold. They are built at the slow corner, and their terms are listed below.

=========================  =========================================================================  ======
Margin                     Terms                                                                      Value
=========================  =========================================================================  ======
North clock late,          14 ps that the north clock loses against its partition's registers         30 ps
``TOP_NORTH_CLOCK_LATE``   between SS and FF (the gate, one repeater and the port buffer against
                           the partition's own tree, run 20) + 12 ps, half of a 24.5 ps pad buffer,
                           by which the last balancing round may round short, so 26 ps, rounded up
South clock early,         5% derates on the two branches, which split at the root: about 270 ps       35 ps
``TOP_SOUTH_CLOCK_EARLY``  to the south port registers and 240 ps to the pin at FF, so 25 ps,
                           + 10 ps hold uncertainty
=========================  =========================================================================  ======

The north clock therefore reaches its pin no earlier than the partition's
latest register at FF, and the hold of each north input keeps the whole path
from the pin to the register (the port buffer, the channel wire and the
partition's input buffer). The north clock shares the tree with its
partition down to the partition pin, so only the branches below that pin are
derated apart. The south margin shrinks with the delays toward FF, and the
clock-to-output of the south port registers and their path to the pin cover
the rest, together with the earliest register's lead on the mean. The setup
cost is small against the budgets. The north clock's 30 ps stand in the
partition budget of section 11.2, and the south clock's 35 ps leave
941 − 424 − 28 − 35 = 454 ps for a path from a register straight to the port,
and 889 − 424 − 28 − 35 = 402 ps at the fast grade.
The routed results against these targets are given in section 9.3. On the
top of run 20, flat timing in bypass gives the north inputs at least 80.4 ps
of hold and the results 47.5 ps at the fast corner, and at the slow corner
the north inputs keep at least 80.8 ps of setup and the results 162.9 ps.


12 Size
=======

12.1 Targets
------------

The planned size is listed below.

=====================================  ==========================
Item                                   Plan
=====================================  ==========================
Partition                              about 25,000 cells
Spine and top-level logic              about 14,000 cells
Total as placed                        about 214,000 cells
SRAMs                                  40
Black boxes                            1 (the deskew PLL)
SLVT share                             at most 28% of the cells
=====================================  ==========================

The spare cells of section 8.5 come on top of the logic: 345 in each
partition and 195 in the spine, 2,955 in all, about 1.3% of the planned
cells.

12.2 Selection of ``CORR_BITS``
-------------------------------

The correlator sample width C moves the size most, while the throughput stays
the same. It was planned at 6 and is accepted from 5 to 8. The model, the RTL
and the testbenches work at every accepted value. It was set once, after the
sizing trials of the first partition synthesis at the slow corner, to the
value that brings the partition nearest 25,000 cells, and it is not changed
afterwards. The trials (run 10 of the runs table) are listed below.

=====  =====================  ===========
C      Synthesized cells      Selected
=====  =====================  ===========
5      17,047
6      20,555
7      23,282
8      25,687                 yes
=====  =====================  ===========

The design therefore runs at C = 8, where the product rounding shift of
section 2.3 is 2.


13 Verification
===============

The Python reference model is bit-exact and cycle-accurate at the partition
ports and at ``south_valid``. The partition has its own testbench, and the
top-level testbench is written from this specification and the Interface
Description by an engineer who did not write the RTL. The top-level workload
runs at least four superframes of continuous input and prints
``FIGURE acquisition_cycles N``, the measured cycles per completed
acquisition, which must not exceed 2,048. The design review findings and the
tests that cover them are listed in the Furling-ACQ Design Review.

The top-level testbench holds every result of revision 1.1 to the rule of
section 3.5 as well as to the model. One of its cases follows good,
degenerate and zero-weight results in turn and reads ``DISPERSION`` and
``FREQ_OFFSET`` after each, with a core reset before the last. Another makes
the first result after a core reset zero-weight and, after a second reset,
degenerate, so that each must hold the reset values.

From revision 1.3 the registers case also reads ``STATUS`` after degenerate
and zero-weight results and checks ``HELD`` set by each kind, cleared by a
read with no result in between, kept through ``reg_rst_n`` alone and
cleared by a core reset alone, each in mid-traffic, with an access in the
first cycle after each reset. One read is aimed so that its core access
falls in exactly the cycle that sets the flag, and the testbench checks
from the ports that it did.

Revision 1.5 changes no function, and the testbenches stay as they stood for
release 1.4. A lockstep run compares release 1.4's RTL, taken from its
commit when the run is built and given revision 1.7's read data rule of the
register port, with the working tree's at every output port in every cycle, ``reg_rdata`` and the forwarded clocks between clock edges
included. It plays every top-level case, random runs in func and bypass with
markers, stalls, both resets, register writes aimed at the first cycle of a
fit and status reads in the first cycle after each reset, and directed
marker spacings around the drain of a window, abandoned windows and the
refinement. It fails on each gate of section 10.3 made to open one cycle
late. A second testbench holds the nine forwarded clocks exactly low through
a func reset and in shift, on the RTL in four states and on the routed
netlists.

From revision 1.7 a register port testbench meets a read of ``ID`` with a
core reset of the minimum length a quarter period before each core edge
from its access to 24 cycles after it, at four phases of the core clock
against ``reg_clk``, and checks ``reg_rdata`` at every acknowledge, each
following write's included, against the last read data. It also holds
``reg_rdata`` through a core reset with no access in flight and checks it
after ``reg_rst_n``.


14 Outline B
============

Release 1.6 adds outline B, a second layout of both levels from the same
RTL for a host that leaves a strip at most 120.0 um high. The base outline
of sections 8 to 12 stays as release 1.5 built it. Outline B is closed and
signed off at the standard grade, 941.176 ps, alone: its flow reads the
standard grade's constraints, and its sign-off configurations are
``signoff/acq_subcarrier_b.toml`` and ``signoff/furling_acq_b.toml``. Function,
ports, pin order, cycle counts, registers, clocks, modes and every bar of
the requirements are the base's, except the aspect (section 14.1).

14.1 Aspect
-----------

The requirements place the strip at about 6:1. Outline B cannot keep it.
Eight partition dies of release 1.5's core area at the strip's height are
8 x 102.28 = 818 um wide, and with the spine (52.5 um) and nine channels
(73.4 um) the strip is about 944 x 120 um, 7.9:1. A strip of 6:1 at 120 um
is about 720 um wide and holds 86,400 um², 24% less than the design needs
at 52% utilization. Outline B is therefore made for the host's height and
does not meet the aspect; nothing else is eased for it (Furling-ACQ Design
Review, row OB-1). The base outline keeps 5.99:1.

14.2 Sizes
----------

The height of 120.0 um is shared as in the base: a north channel of
5.13 um, 0.54 um of core margins and the partition die. A partition die of
at most 114.3 um holds 421 rows, 113.67 um of core. The partition keeps
release 1.5's core area, 1,625 sites by 488 rows or 11,562 um², so its core
is 1,884 sites wide::

    core    11,562 / 113.67 = 101.7 um, 1,884 sites = 101.736 um
            101.736 x 113.670 um = 11,564 um² (1,884 sites, 421 rows)
    die     core + 0.27 um on each side = 102.276 x 114.210 um = 11,681 um²,
            against the goal of at most 11,700 um²

The core is fixed in the settings (``PARTITION_FIXED_CORE``), not derived at
run time, since the die leaves 19 um² under its goal. The spine keeps its
area: 45.630 x 137.430 um over B's core height of 119.340 um gives
52.542 um (973 sites). Derived again from the first top of B, the spine's
own routed cells take 2,373 um², which at the 50% of section 8.3 with the
PLL block (728 um²) would need 45.9 um. The 52.542 um are kept: they leave
the spine at 42.8% routed utilization (40.9% in the base), and the die
within its goal. The die is the sum of eight partition dies, the spine,
eight channels and the west channel of 8.1 um and the margins, with each
slot moved east by a few sites to put the partition's pins on the top's
tracks.

=====================================  ==========================  ==========================  ==========================
Item                                   Base (release 1.5)          Plan of outline B           Built (release 1.6)
=====================================  ==========================  ==========================  ==========================
Partition core                         87.75 x 131.76 um           101.74 x 113.67 um          101.736 x 113.670 um
Partition die                          88.29 x 132.3 um,           102.28 x 114.21 um,         102.276 x 114.210 um,
                                       11,681 um²                  11,681 um²                  11,681 um²
Spine                                  45.63 x 137.4 um            about 52.5 x 119.4 um       52.542 x 119.340 um
Channels (between, west, north)        8.1 to 8.2, 8.1, 5.1 um     the same                    8.1 to 8.15, 8.1, 5.13 um
Die                                    825.8 x 138.0 um,           about 944.6 x 120.0 um,     944.244 x 119.880 um,
                                       113,931 um², 5.99:1         about 113,350 um², 7.9:1    113,196 um², 7.88:1
=====================================  ==========================  ==========================  ==========================

14.3 Partition Floorplan
------------------------

Four register files of 28 um need 112 um in one column, and with their
spacing and the power straps they no longer fit 113.67 um. They stand in two
columns of two against the west edge, pins facing east: in each column the
delay line at the north end of the core and the product history at its
south end, so that the rows between them, about 55 um, join the west edge to
the logic. The outer column's nets run north and south in the channel
between the columns, on M3 and M5, to those rows. The channel is sized from
the register file's 208 signal pins, with half of its M3 and M5 tracks given
to them::

    208 / (0.5 x (1 / 0.036 + 1 / 0.048)) = 8.56 um, 8.596 um on the site grid

The trace SRAM stays at the south end of the east edge, pins facing west,
and the report, configuration, clock, reset and scan pins keep the east edge
above it (about 65 um). The sample inputs keep the north edge, east of the
two columns. The spare grid is five columns by four rows, the base's twenty
groups, for the wider and lower core. The floorplan is written by the base's
scripts with the outline as their input (``flow/floorplan_partition.py
--columns 2``), and the power grid, pins and spare regions follow by query.

Outline B's routed partition is drawn below (run 52), in R0 with the spine
to the east: the register files (orange) in two columns of two with the
channel between them, their pins (dark bars) facing east, the trace SRAM
(green) at the south end of the east edge and the placed cells in gray. It
is drawn by ``make OUTLINE=b pictures-b`` from the routed layout.

.. image:: images/partition_b.png
   :alt: Outline B's partition: register files in two columns of two against the west edge, the trace SRAM at the south end of the east edge

The tree's leaves aim at 45 ps of slew at SS in B against the base's 55 ps.
On B's first routed partition one leaf of 61 registers along the north edge
routed to 74.9 ps at SS against 55.1 ps estimated, and to 65.5 ps at TT
against sign-off's 60 ps. TT runs at 0.875 of SS there, so 60 ps at TT
allows 68.6 ps routed at SS, and with the 19.8 ps that the routes added,
48.8 ps estimated; the setting is 45 ps.

14.4 Budgets of the Partition
-----------------------------

The ``cfg_*`` and ``rpt_*`` budgets of section 11.2 hold 220 ps for the
repeated wire across up to three partitions, derived for
3 x 88.29 + 4 x 8.15 = 297 um. Outline B's crossing is
3 x 102.28 + 4 x 8.15 = 339 um, which at the same rate of 220 / 297 ps/um
takes 251 ps. Left at the base's budgets, a partition of B could use 31 ps
that the top cannot give: the flat ``cfg_*`` path would need
401 + 543 + 28 = 972 ps against 941.2 ps (Furling-ACQ Design Review, row
OB-2). Of the two remedies, B derives the budgets again rather than placing
the outer transport registers to shorten the hop, since the configuration
bus has no transport register to move and the partition's paths from these
ports have several hundred picoseconds to spare:

==========================  ===================================================  ========  ==========
Port group and check        Terms                                                Base      Outline B
==========================  ===================================================  ========  ==========
``cfg_*`` input, setup      50 spine clock to output + wire + 100 skew           370 ps    401 ps
``cfg_*`` input, hold       15 spine clock to output at FF − 100 skew            −85 ps    −85 ps
``rpt_*`` output, setup     wire + 25 transport register setup + 100 skew        345 ps    376 ps
``rpt_*`` output, hold      15 port buffer at FF − 10 hold − 100 skew            −95 ps    −95 ps
==========================  ===================================================  ========  ==========

The scan outputs keep the report ports' budgets in func. B's constraints
(``constraints/acq_subcarrier_b_budgets.sdc``, read after the partition's
own in both modes) and ``signoff/acq_subcarrier_b.toml`` carry them. Flat
timing of B across both levels at SS and FF is the check.

The north budgets stand by the rule of section 11.2: B's insertion of
460.3 ps at SS less the partition's own 175.6 ps leaves 284.7 ps on the
top's part of each branch, and 5% of twice that is 28.5 ps, within the 31 ps
that the budgets carry (run 46).

14.5 Top Floorplan, Clock and Power
-----------------------------------

The strip holds P0 to P3 in R0, the spine and P4 to P7 in MY, with the PLL
at the north end of the spine under ``ref_clk`` with its halo. The transport
registers are placed by the placer in the channels, and each hop fits its
cycle (the report reaches the spine in 2 cycles, as in the base). A B
partition offers about 1,780 M6 tracks against the crossing demand of about
308 nets over P3, 17%.

Outline B's routed top is drawn below (run 52). Each partition is outlined
in navy with a triangle at its own origin, lower left in R0 and lower right
in MY, and its SRAMs are drawn through its placement. The spine is
outlined in purple, the channels hatched in blue, and the PLL (red) stands
in its 4 um halo (pink). It is drawn by ``make OUTLINE=b pictures-b`` from
the routed layouts.

.. image:: images/layout_b.png
   :alt: Outline B's routed strip, 944 x 120 um, with four mirrored pairs of partitions about the spine

The tree is built as in section 9. On release 1.7's layouts (run 52) the
registers stand at most 49.3 ps ahead of the tap at SS, within the 50 ps
that section 9.3 allows, and the skew over all partition registers, the
south port registers and the tap is 62.7 ps against 100 ps; flat timing
from the tap is the check of the north ports, and it passes. On release
1.6's layouts P7's registers came out 51.8 ps ahead (run 46). A trial that
let the balance round a branch short by more than half a pad up to a whole
pad raised the insertion to 487.4 ps and left P7's registers 50.8 ps ahead
of the tap, so it was not taken (run 46).

scan_en and scan_mode are held by case analysis in every mode, so the
flow's repair never sees the slew of the nets that they reach. On B's first
top two buffers of the scan enable tree drove 76 scan flop pins to 331 ps at
SS against the limit of 320 ps. A stage on the routed top therefore lifts
the case analysis, finds the pins over their limit and swaps their drivers
to the next lower threshold of the same footprint, which needs no new
routing; it takes only drivers of the two ports' trees, whose nets are
constant in every mode, so no timed path changes. On the base it finds
nothing and writes nothing.

The spare reach limits are derived again by the formula of section 8.5 from
B's region slack at the standard grade: the tenth percentile of the regions'
setup slack at SS on B's first routed layouts is 152.1 ps in the partition
and 197.4 ps in the spine, which lets the mux kind reach 38.0 um in the
partition and the XOR kind 55.9 um at the top. The limits are 38 um and
55 um.

14.6 Build and Hand-off
-----------------------

``make OUTLINE=b`` builds outline B into ``build/b`` from the same sources
with the settings of ``flow/outline_b.mk``, and ``make OUTLINE=b
handoff-outline`` gives its own hand-off set under ``build/b/handoff``, at
the standard grade, with a manifest that names the outline of each view.
``make handoff`` gives the hand-off sets of both outlines. ``make signoff``
builds and signs off both outlines; ``make signoff-base`` and
``make signoff-b`` do one each.


15 Revisions
============

The revisions of the design are listed below.

========  =========================================================================================
Revision  Change
========  =========================================================================================
1.0       first release. A guarded result drives zeros in place of what it cannot compute.
1.1       a guarded result holds the dispersion, the deskew offsets and, with zero weight, the
          frequency offset of the last result that computed them (section 3.5). Ports, register
          addresses, latency, pins, outline and partitions are unchanged.
1.2       spare cells in both levels for metal-only fixes (section 8.5). The partition core is
          0.54 um wider and the die 825.8 x 138.0 um, so the pins move with their partitions and
          the spine. Function, ports, pin order and registers are those of revision 1.1.
1.3       ``STATUS`` bit 11 ``HELD``, a sticky flag of a held result (section 3.5, and revision 1.2
          of the Interface Description), made on release 1.2's base layers from nine spine spares
          (section 8.5). Ports, pins, outline, partitions and the other registers are unchanged.
1.4       the 1,125 MHz speed grade (section 5.3, and revision 1.3 of the Interface
          Description): one new layout of both levels, closed at
          888.889 ps and signed off at both grades, with the held flag of revision 1.3 in the RTL
          and its register an ordinary scan flop. The partition's north budgets carry the derates
          of the tap and register branches (section 11.2), the spare reach limits follow the fast
          grade (section 8.5), and the register port's flops stand in one run of their scan chain.
          Function, ports, pins, outline, cycle counts and registers are those of revision 1.3.
1.5       power recovery: one new layout of both levels with register clock gates in the
          partition and the spine, operand holding in the metric and a clock tree of fewer
          buffers (section 10), so that the whole block draws at most 455.89 mW at 888.889 ps
          and 430.36 mW at 941.176 ps. The function is revision 1.4's at every port in every
          cycle; ports, pins, outline, cycle counts and registers are unchanged.
1.6       outline B, a second layout of both levels for a strip of at most 120 um, signed off at
          1,062.5 MHz (section 14). The RTL, ports, pins of each level, cycle counts and registers
          are those of revision 1.5, and the base outline is release 1.5's.
1.7       the register port's read word: the core-side word has no core reset and changes only at
          a read access, and ``reg_rdata`` loads only on a read's acknowledge under the register
          side's reset (revision 1.4 of the Interface Description). The ``rpt_*`` setup budget is
          its terms' sum, 345 ps (section 11.2), and the partition's layout prices the power of its
          continuous test. New layouts of both levels in both outlines. Ports, pins, cycle counts
          and registers are those of revision 1.6.
========  =========================================================================================
