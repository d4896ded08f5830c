.. ===========================================================================
.. interface.rst
.. Furling-ACQ ports, registers and event outcomes
.. ===========================================================================

=================================
Furling-ACQ Interface Description
=================================

1 Top-Level Ports
=================

1.1 Ports
---------

Furling-ACQ (module ``furling_acq``) takes eight subcarriers from the
demultiplexer on its north edge and drives the acquisition results to the
equalizer on its south edge. The register port, scan and the control pins are
on the west edge. The function behind the ports is given in the Furling-ACQ
Specification.

The top-level ports are listed below. k runs from 0 to 7. In func a north or
south port is timed against the mean clock arrival at its port registers,
and in flat timing also against the feedback tap, which the PLL aligns with
``ref_clk`` and which the clock tree places within 50 ps of every port
register. In bypass lane k's inputs are timed against
``north_sc<k>_clk_out`` at its pin and the results against
``south_clk_out`` at its pin (Specification, section 11.1).

==============================  =====  =====  ============  ==================================================================
Name                            Dir    Width  Clock         Meaning
==============================  =====  =====  ============  ==================================================================
``north_sc<k>_data``            in     128    core_clk      four symbols of both polarizations of subcarrier k (section 2)
``north_sc<k>_valid``           in     1      core_clk      the word is accepted when high
``north_sc<k>_sof``             in     1      core_clk      superframe marker, taken only with valid high
``north_sc<k>_clk_out``         out    1      (clock)       lane k's forwarded core clock, running in bypass only (section 1.2)
``ref_clk``                     in     1      (clock)       1.0625 or 1.125 GHz reference from the demultiplexer, by grade
``south_valid``                 out    1      core_clk      one-cycle pulse per result
``south_dispersion``            out    24     core_clk      fitted slope (section 3)
``south_freq_offset``           out    16     core_clk      weighted mean phase (section 3)
``south_deskew``                out    192    core_clk      eight deskew offsets (section 3)
``south_status``                out    11     core_clk      status of the result (section 3)
``south_clk_out``               out    1      (clock)       the results' forwarded core clock, running in bypass only (section 1.2)
``reg_clk``                     in     1      (clock)       250 MHz register port clock, asynchronous to ``core_clk``
``reg_rst_n``                   in     1      async         register side reset, active low
``reg_req``                     in     1      reg_clk       request level
``reg_write``                   in     1      reg_clk       1 for a write, 0 for a read
``reg_addr``                    in     8      reg_clk       word address
``reg_wdata``                   in     32     reg_clk       write data
``reg_ack``                     out    1      reg_clk       acknowledge level
``reg_rdata``                   out    32     reg_clk       read data, valid while ``reg_ack`` is high after a read
``scan_clk``                    in     1      (clock)       100 MHz scan shift clock
``scan_mode``                   in     1      static        selects shift mode
``scan_en``                     in     1      scan_clk      shift enable
``scan_in``                     in     36     scan_clk      chain inputs, chain 4k + c is chain c of partition k, 32 to 35 the spine's
``scan_out``                    out    36     scan_clk      chain outputs, numbered as ``scan_in``
``core_rst_n``                  in     1      async         core reset, active low
``pll_bypass``                  in     1      static        clocks the core from ``ref_clk`` directly
==============================  =====  =====  ============  ==================================================================

Every output other than the forwarded clocks is driven from a register and
holds its value until the next update. The result outputs are zero while the
core is in reset and hold the last result otherwise.

1.2 Forwarded Clocks
--------------------

``north_sc<k>_clk_out`` and ``south_clk_out`` carry the core clock to the
neighbours in bypass. Each passes an integrated clock gate, and all nine share
one enable, which is ``pll_bypass`` passed through a 2-flop synchronizer on
``core_clk`` and gated by the synchronized core reset and by ``scan_mode``
(Specification, section 5.2). In bypass the core clock is ``ref_clk``, so
each forwarded clock repeats ``ref_clk`` delayed by its latency, which the
Integration Notes list for each corner. The behaviour that verification can
rely on is listed below. Edge n is the n-th rising edge of ``core_clk``
counted from the first edge at which the spine's reset synchronizer samples
``core_rst_n`` high.

=====================================================  ==========================================================================================
Case                                                   Forwarded clocks
=====================================================  ==========================================================================================
func                                                   low, from the first ``core_clk`` edge of a core reset on
shift                                                  low for as long as ``scan_mode`` is high
bypass, core reset released                            low up to edge 4, then one pulse for every ``core_clk`` pulse from edge 5 on, all nine
                                                       on the same edges
bypass, ``core_rst_n`` asserted                        a pulse in progress at the assertion ends with its ``core_clk`` pulse, and no pulse starts
                                                       after it
``scan_mode`` falls (in reset, as the mode rules ask)  low
Any case                                               every pulse rises with a ``core_clk`` rising edge and lasts its whole high phase, so no
                                                       runt pulse and no glitch appears at a start, a stop or a mode change
=====================================================  ==========================================================================================

The forwarded clocks drive no logic inside the block.


2 Partition Ports
=================

The ports of ``acq_subcarrier`` are listed below. The spine-facing edge is
east for P0 to P3 and west for the mirrored P4 to P7.

======================  =====  =====  ============  ===================================================================
Name                    Dir    Width  Clock         Meaning
======================  =====  =====  ============  ===================================================================
``clk``                 in     1      (clock)       ``core_clk``, or ``scan_clk`` in shift mode, selected at the top
``rst_n``               in     1      async         core reset, released by the partition's own synchronizer
``sc_data``             in     128    core_clk      sample word, layout below
``sc_valid``            in     1      core_clk      the word is accepted when high, every state holds when low
``sc_sof``              in     1      core_clk      superframe marker on the word that holds symbol 0, taken only with valid high
``cfg_window_start``    in     11     core_clk      search window start in valid cycles after the marker (0 to 2,047)
``rpt_valid``           out    1      core_clk      one-cycle pulse per report
``rpt_delay``           out    22     core_clk      unsigned, 1/256 symbol, from symbol 0 of the marker word to the refined peak
``rpt_phase``           out    16     core_clk      signed angle of P at the peak, 65,536 = 2π
``rpt_metric``          out    16     core_clk      peak metric, unsigned Q1.15
``scan_in``             in     4      scan_clk      chain inputs, stitched by the flow
``scan_out``            out    4      scan_clk      chain outputs, tied low in the RTL and stitched by the flow
``scan_en``             in     1      scan_clk      shift enable, read only by the stitched scan flops
``scan_mode``           in     1      static        holds the reset synchronizer output inactive
======================  =====  =====  ============  ===================================================================

A sample word holds 4 symbols of both polarizations in 8 lanes. Lane j = 2s +
p occupies bits [16j+15:16j], with I in bits [16j+7:16j] and Q in bits
[16j+15:16j+8], both two's complement. s is the symbol (0 to 3, 0 is the
earliest) and p the polarization (0 is X, 1 is Y). The top-level data ports
carry the same layout.

``cfg_window_start`` may change in any cycle, and only its value in the cycle
of an accepted marker is copied. The report outputs are registered, are zero
after a core reset and hold their value until the next report.


3 Results
=========

The result fields are listed below. They are registered together and change
only in the cycle in which ``south_valid`` is high.

======================  ================================================================================
Field                   Format
======================  ================================================================================
``south_dispersion``    signed, slope of delay against frequency in units of 2^−16 symbol per frequency LSB
``south_freq_offset``   signed angle, 65,536 = 2π, the phase advance over 256 symbols
``south_deskew``        8 x 24 bits, subcarrier k in bits [24k+23:24k], signed symbols with 8 fraction bits
``south_status``        bits below
======================  ================================================================================

The status bits are listed below. The frequency unit is that of the FREQk
registers.

==========  ===============================================================================================
Bit         Set when
==========  ===============================================================================================
[7:0]       bit k: subcarrier k had no report in the set, so its weight was zero
[8]         the slope and intercept could not be computed: no two subcarriers with nonzero weight have
            different frequencies, or det <= 0
[9]         the total weight was zero, so the frequency offset could not be computed (bit 8 is then also set)
[10]        at least one report was discarded at the spine since the previous result
==========  ===============================================================================================

Bit 10 of a result covers the reports discarded at the capture input from the
cycle before the previous ``south_valid`` up to two cycles before this one. A
report discarded in the cycle just before ``south_valid`` counts toward the
next result. A core reset clears a discard that no result has shown.

A result that cannot be computed holds the last good one. The fields that
each status bit holds are listed below. Every other field is updated as
usual, and ``south_valid`` still pulses once for the result.

==========  ==================================================  =====================================================
Bit set     Fields held                                         Value held
==========  ==================================================  =====================================================
[8]         ``south_dispersion`` and every ``south_deskew``     that of the last result with bit 8 clear
            offset
[9]         ``south_freq_offset`` as well                       that of the last result with bit 9 clear
==========  ==================================================  =====================================================

The held values are reset to zero by a core reset and stay zero until the
first result with the bit clear, so a degenerate first result after a core
reset gives zeros. Release 1.0 drives zeros in place of every held field.


4 Register Port
===============

4.1 Handshake
-------------

The register port is a four-phase level handshake in the ``reg_clk`` domain.
The registers themselves live in the core domain. The host follows the steps
below.

#. With ``reg_ack`` low, drive ``reg_write``, ``reg_addr`` and ``reg_wdata``
   and raise ``reg_req``.
#. Hold ``reg_req`` until ``reg_ack`` is high. For a read, take
   ``reg_rdata`` while ``reg_ack`` is high.
#. Lower ``reg_req`` in the next ``reg_clk`` cycle after ``reg_ack`` is seen
   high.
#. Wait for ``reg_ack`` to fall before the next request.

The request level crosses into the core domain through a 2-flop synchronizer.
The core performs the access once for each rising request level and raises its
acknowledge level, which crosses back through a 2-flop synchronizer. The core
lowers its acknowledge when it sees the request low. Writes are performed in
the core domain, and the write data and address are held stable by the
handshake while they cross.

4.2 Timing
----------

The timing of the handshake is listed below. Edges are counted from the
``reg_clk`` edge that first samples the new level of ``reg_req``. Each
synchronizer can take one cycle more when its first stage resolves late.

=====================================  ==================================  ==========================================
Quantity                               Value                               Note
=====================================  ==================================  ==========================================
Input delay of ``reg_*`` inputs        1.8 ns at most                      after the ``reg_clk`` edge
Output delay of ``reg_ack``,           1.8 ns                              required before the ``reg_clk`` edge
``reg_rdata``
``reg_req`` high to ``reg_ack`` high   3 ``reg_clk`` edges, 4 at most
``reg_req`` low to ``reg_ack`` low     3 ``reg_clk`` edges, 4 at most
Access in the core                     3rd ``core_clk`` edge, 4th at most  a write takes effect, a read samples
                                                                           the register
``reg_rdata``                          loaded as ``reg_ack`` rises after   held through write acknowledges, which
                                       a read                              repeat the last read data; zero after
                                                                           ``reg_rst_n`` until a read
Shortest access                        9 ``reg_clk`` cycles                for a host that answers on its next edge
=====================================  ==================================  ==========================================

Only bits [15:0] of ``reg_wdata`` are used. The address, write flag and write
data are sampled in the core domain, so they must stay stable from the edge
that raises ``reg_req`` until ``reg_ack`` has fallen. Where ``reg_rst_n`` ends
a request before ``reg_ack`` rose, the bus stays stable until the first
``reg_clk`` edge after ``reg_rst_n`` falls.

4.3 Register Map
----------------

The registers are 32-bit words at word addresses, as listed below. Every
access is acknowledged. Unlisted addresses read as zero and ignore writes,
and writes to read-only registers are ignored.

=============  =================  ======  ===========  ===========================================================
Address        Name               Access  Reset        Fields
=============  =================  ======  ===========  ===========================================================
0x00           ``ID``             RO      0x46410001   constant
0x01           ``WINDOW_START``   RW      0            [10:0] ``cfg_window_start`` to all partitions
0x02           ``STATUS``         RO      0            [10:0] ``south_status`` of the last result, [11]
                                                       ``HELD``, cleared by the read (section 4.4)
0x03           ``RESULT_COUNT``   RO      0            [15:0] results since the core reset, wrapping
0x04           ``DISPERSION``     RO      0            [23:0] ``south_dispersion`` as it stands, held value included,
                                                       sign-extended to 32 bits
0x05           ``FREQ_OFFSET``    RO      0            [15:0] ``south_freq_offset`` as it stands, held value
                                                       included, sign-extended to 32 bits
0x08 to 0x0F   ``FREQ0`` to       RW      0            [15:0] signed frequency of subcarrier k at address 0x08 + k
               ``FREQ7``
=============  =================  ======  ===========  ===========================================================

Unused bits of a read-write register read as zero, so ``FREQk`` reads back
bits [15:0] with bits [31:16] zero. The core registers, read-only and
read-write alike, return to their reset values on a core reset only.

4.4 Held Flag
-------------

``HELD`` (``STATUS`` bit 11) tells a host that polls less often than results
arrive whether a result that it never read held the last good values. It is
set at the end of the core cycle in which ``south_valid`` shows a result with
status bit 8 set, which includes every result with bit 9 set. It stays set
until a read of ``STATUS``, which returns it as it stood and clears it. A read
of ``STATUS`` here means the core-side access of section 4.2, in the cycle in
which it samples the register. Bits [10:0] are not affected by the flag.


5 Markers and Reports
=====================

The outcome of each irregular input event at a partition or at the spine is
listed below. Every outcome holds for each accepted width of the correlator.

=====================================================  ==========================================================================================
Event                                                  Outcome
=====================================================  ==========================================================================================
Marker with ``sc_valid`` low                           ignored, the word is not accepted
Stall (``sc_valid`` low) anywhere                      every value is unchanged, only later (Specification, section 2.1)
Missing marker                                         no window opens in that superframe, so the partition sends no report and the spine
                                                       sets the subcarrier's status bit
Early or duplicated marker while a window is open      the open window is abandoned without a report, and the window restarts at
                                                       ``cfg_window_start`` valid cycles after the new marker
Marker while a completed window is being refined       the refinement continues and reports
Marker within three words after a window ends          a window due on one of those three words does not open, so that superframe has no report
Late marker                                            the window opens ``cfg_window_start`` valid cycles after it, so the report is late by
                                                       as much
``cfg_window_start`` above 1,792                       the next marker abandons the window, so no report is sent
One-cycle stall just after a report                    the report is not repeated: ``rpt_valid`` is a one-cycle pulse on the free-running clock
Reports of several partitions in one cycle             all are captured, their order is free
Second report of a subcarrier in the open set          discarded, status bit 10 of the next result
Report after its set closed (lagging subcarrier)       discarded until 1,792 cycles after the opening, status bit 10, and the subcarrier is
                                                       missing from its set (Specification, section 3.2)
Report more than 256 cycles ahead of the rhythm        discarded during the ignore period of the previous set, status bit 10
Subcarrier skew of more than 127 cycles                the reports after the first 128 cycles of the set are discarded as late
No report from any partition                           no set opens and no result is sent
Only reports with zero metric                          the set is fitted with zero weights, status bits 8 and 9 are set, and the dispersion, the
                                                       deskew offsets and the frequency offset keep their last good values (section 3)
All nonzero weights on one frequency, or det <= 0      status bit 8 is set, the dispersion and the deskew offsets keep the values of the last
                                                       result with bit 8 clear, and the frequency offset is fitted
=====================================================  ==========================================================================================


6 Accesses, Updates and Resets
==============================

6.1 Shared Registers
--------------------

The outcome wherever a register access meets a hardware update, or two
requests meet on one resource, is listed below.

=====================================================  ==========================================================================================
Case                                                   Outcome
=====================================================  ==========================================================================================
Write to ``WINDOW_START`` while a window is open       the open window keeps its start, and each partition takes the new value at its next
                                                       accepted marker
Write to ``WINDOW_START`` in the cycle of a marker     a partition takes either the old or the new value, and its report is correct for the
                                                       value taken, because ``rpt_delay`` counts from the marker
Write to ``FREQk`` while a fit runs                    the running fit keeps the table it took when its set closed, and the write reaches the
                                                       next fit
Write to ``FREQk`` in the cycle the set closes         the fit takes the value that stood in that cycle, so a write that lands at its end
                                                       reaches the next fit
Read of a result register while a result updates       returns the old or the new word, each word atomic
``STATUS`` read in the cycle of a result with bit 8    returns bits [10:0] of the new result and ``HELD`` as it stood before the result, so 0
                                                       if it was clear, and ``HELD`` is set afterwards, so the next read returns 1
``STATUS`` read one cycle before such a result         returns the old word and clears ``HELD``, which the result then sets
``STATUS`` read one cycle after such a result          returns the new word with ``HELD`` set, and clears it
Read of several result words                           not atomic across words: read ``RESULT_COUNT`` before and after, and repeat if it changed
New set while a fit runs                               cannot close before the fit ends, because the ignore period (1,792 cycles) outlasts the
                                                       fit (136 cycles), and the sets are double-buffered in any case
Trace write and trace read                             never meet: the window writes, the refinement reads after it, and a new window cannot
                                                       open on the three words that follow
Delay line and product history                         never meet on one word: each pair writes address n and reads n + 1
=====================================================  ==========================================================================================

6.2 Resets
----------

The outcome of each reset for the ports is listed below. The minimum reset
lengths are derived in the Specification, section 7.

=====================================================  ==========================================================================================
Case                                                   Outcome
=====================================================  ==========================================================================================
Input words during a core reset                        not accepted, in the cycle in which ``rst_n`` is low and in the two cycles after it rises
Report during a core reset                             a report already registered appears for its one cycle, and no later one is sent
Results during a core reset                            ``south_valid`` low and ``south_*`` zero, the open set and the fit are dropped, and
                                                       the held values of section 3 return to zero
``HELD`` at a core reset                               cleared, so a read of ``STATUS`` after the reset returns 0 until a result sets it
``HELD`` at a ``reg_rst_n`` reset alone                unchanged, and the first read of ``STATUS`` after the reset returns it and clears it
Access during a core reset alone                       not performed and not acknowledged while the core is in reset, then performed once
                                                       after it, on the reset registers, and acknowledged
Access in the first cycle after a core reset           performed once the core's request synchronizer has seen it, then acknowledged
Core reset after the host has seen ``reg_ack``         the access is not performed again, and the next request is performed once and
                                                       acknowledged
Acknowledge in flight when a core reset begins         it can still reach the host after the access was made, and the access is then lost
                                                       as below
Write acknowledged before a core reset                 lost, because the register returns to its reset value
``reg_ack`` during a core reset                        low for at least one ``reg_clk`` cycle during every core reset of the minimum length
Access during a ``reg_rst_n`` reset alone              not accepted, ``reg_ack`` low
Access in the first cycle after ``reg_rst_n`` alone    accepted once the register side has left reset and the synchronized core acknowledge
                                                       is low, then performed and acknowledged
``reg_rst_n`` during an access                         the core may already have performed it, and no acknowledge reaches the host, which
                                                       repeats it. A repeated write leaves the same value.
Both resets                                            as a core reset, and the first access runs once both sides have left reset
=====================================================  ==========================================================================================


7 Partition Port Budgets
========================

The partition's port budgets are listed below. They are counted from the mean
clock arrival at the partition's port registers and derived in the
Specification, section 11.2. The setup budget of the subcarrier inputs counts
from the later of the feedback tap (func) and the lane's north clock
(bypass), since the partition's func mode stands for both. ``rst_n`` is asynchronous and has only a bound
of one period to the reset synchronizer.

======================================  =============  =============  ===========================
Ports                                   Setup (max)    Hold (min)     Mode
======================================  =============  =============  ===========================
``sc_data``, ``sc_valid``, ``sc_sof``   497 ps input   −69 ps input   func and shift
``cfg_window_start``                    370 ps input   −85 ps input   func and shift
``rpt_*``                               345 ps output  −95 ps output  func and shift
``scan_in``                             497 ps input   −69 ps input   func, idle
``scan_out``                            345 ps output  −95 ps output  func, idle
``scan_in``                             5 ns input     −69 ps input   shift
``scan_out``                            5 ns output    −95 ps output  shift
======================================  =============  =============  ===========================

In shift mode the functional ports are idle but keep their functional budgets
against ``scan_clk``, so that every flop pin stays constrained.


8 Revisions
===========

The revisions of the interface are listed below.

========  =========================================================================================
Revision  Change
========  =========================================================================================
1.0       first release. A result with status bit 8 set drives zero dispersion and deskew offsets,
          and one with bit 9 set also a zero frequency offset.
1.1       a result with status bit 8 set holds the dispersion and the deskew offsets of the last
          result with bit 8 clear, and one with bit 9 set also holds the frequency offset of the
          last result with bit 9 clear (section 3). ``DISPERSION`` and ``FREQ_OFFSET`` read the
          held values. Ports, addresses, latencies and the other registers are unchanged.
1.2       ``STATUS`` bit 11 ``HELD`` is set by a result with status bit 8 set and cleared by a read
          of ``STATUS`` or a core reset. A read in the cycle of such a result returns the flag as it
          stood, and the flag stays set (sections 4.4, 6.1 and 6.2). Ports, addresses, latencies,
          bits [10:0] of ``STATUS`` and the other registers are unchanged.
1.3       the 1,125 MHz speed grade: ``ref_clk`` and with it the core clock and the forwarded
          clocks may run at 1.125 GHz as well as 1.0625 GHz. Ports, registers, cycle counts and
          the budgets in picoseconds are those of revision 1.2.
1.4       ``reg_rdata`` is loaded on a read's acknowledge alone and is zero after ``reg_rst_n``
          until a read, and a core reset leaves it unchanged (section 4.2). The partition's
          ``rpt_*`` and func ``scan_out`` setup budgets are 345 ps (section 7). Ports, registers,
          addresses and cycle counts are unchanged.
========  =========================================================================================
