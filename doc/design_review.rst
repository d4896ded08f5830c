.. ===========================================================================
.. design_review.rst
.. Furling-ACQ plan review findings and their coverage
.. ===========================================================================

=========================
Furling-ACQ Design Review
=========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through the plan and recomputed its budgets. Each
fault they could show is listed below with its failing case, its severity, the
fix now in the plan and the test or run that covers it. Rows DR-01 to DR-10
come from the first review and rows R2-1 to R2-6 from a second reading of the
fixed plan. Rows FC-1 to FC-5 come from the review of the change that forwards
the core clock for PLL bypass, which answered R2-3. Rows L-1 to L-3 are faults
that later runs found, and rows L-4 and L-5 findings on release 1.2 that
release 1.3 answers, L-4 closed at release 1.4. Rows SG-1 to SG-5 come from
the review of the 1,125 MHz speed grade (section 5.3 of the specification),
which one reviewer who had no part in it read for budgets and limits across
both levels, corners and modes. Rows PR-1 to PR-5 come from the review of
the power recovery of release 1.5 (section 10 of the specification), which
one reviewer who had no part in it read for ordinary operation, resets and
mode changes, and the budgets. Rows OB-1 and OB-2 come from the review of
outline B of release 1.6 (section 14 of the specification), which one
reviewer who had no part in it read against its budgets and geometry. Rows SP-1 to SP-9 come from the review of the spare-cell
plan of release 1.2 (section 8.5 of the specification), which a reviewer who
had no part in it read with the requirements alone, before the release's
layout. Every test named below passes in the simulator on the
RTL at its chosen correlator width of 8 bits, except where a row says
otherwise. The sign-off of run 20, the top rebuilt on the partition of run 18
with the fixes of rows R2-2 and FC-5, ended OPEN. Every check passed except
the mutant score, where the main testbench alone catches 25 of 30 mutants
(83.3% against 85%) and the control logic 20 of 20.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - After a core reset (power-up, mid-traffic, or the end of scan shift)
       the SRAMs still hold old words. For 64 valid cycles the sums subtract
       products and energies that were never added, and P and R keep an
       offset as large as the training peak. In four-state simulation every
       report is unknown.
     - high
     - The read data of both 1R1W pairs is forced to zero until 64 valid
       words have been written since the reset, and no window opens before
       that. The model follows the same rule.
     - ``acq_subcarrier_tb +test=reset``, ``furling_acq_tb +test=reset_core``
       and the four-state run (``make xcheck``) pass. The partition's
       gate-level runs from random and all-ones starts pass in its sign-off
       (runs 12 and 16), and so do the top level's, with the partitions
       simulated as their RTL (run 17).
   * - DR-02
     - At ``CORR_BITS`` = 8 a product component reaches 64,516, which needs
       17 bits, but the product history stores 16 bits a component. The field
       wraps and the training peak cancels.
     - medium
     - Each product is rounded once by a right shift of
       s = max(0, 2·CORR_BITS − 14) before it is both added and stored. The
       energies take the same shift.
     - model tests ``test_products_fit_sixteen_bits`` and
       ``test_training_peak_is_found``, and every testbench run at the chosen
       8 bits.
   * - DR-03
     - ``sc_valid`` drops for one cycle after an SRAM read. With the read
       enable low the macro output is undefined, so the pipeline resumes with
       a bad delayed sample and a bad leaving product, which stay in the sums.
     - high
     - A stall stops the writes and repeats the last read address. The
       project's own SRAM models give an unknown output without a read.
     - ``acq_subcarrier_tb +test=gaps`` and ``furling_acq_tb +test=gaps``
       pass.
   * - DR-04
     - One subcarrier loses its marker. The spine waits for eight reports and
       sends nothing that superframe, then completes the set with seven stale
       reports, so the fit mixes two superframes while late reports overwrite
       its inputs.
     - high
     - A collection window opens at the first report and closes at the eighth
       or after 128 cycles. A missing report gets weight zero and a status
       bit, and the sets are double-buffered.
     - ``acq_subcarrier_tb +test=markers`` and
       ``furling_acq_tb +test=markers`` pass.
   * - DR-05
     - ``cfg_window_start`` is written while the window is open, which closes
       the window early on a half-written trace and sends a second report. A
       frequency written during the fit gives the sums and the deskew offsets
       different values.
     - medium
     - The partition copies ``cfg_window_start`` at each accepted marker, and
       the fit takes the frequency table when its set closes. A write takes
       effect from the next superframe.
     - ``acq_subcarrier_tb +test=window`` and
       ``furling_acq_tb +test=registers`` pass.
   * - DR-06
     - Constant input puts the peak on lag 0 or lag 1,023 and zeroes the
       interpolation denominator. All-zero input makes every weight zero and
       the fit divides 0 by 0. Neither has a defined result for the one-LSB
       comparison.
     - medium
     - A peak on an end lag, or a denominator that is not negative, gives a
       fraction of zero. A degenerate fit gives zero slope and intercept with
       a status bit and still drives ``south_valid``. Equal largest metrics
       take the lowest index as phase reference.
     - ``acq_subcarrier_tb +test=edges``, ``+test=constant``, ``+test=zero``,
       and ``furling_acq_tb +test=levels``, ``+test=single`` and
       ``+test=edges`` pass.
   * - DR-07
     - Sizing the partition core at 52% of the synthesized area leaves no
       room for scan, the clock tree and repair, which add 20 to 35%. The
       routed utilization comes out at 60 to 66%, and holding 52% stretches
       the strip to 7:1.
     - high
     - The core is sized from the routed cell area at 52%, with the growth
       measured on the first routed run, and the height keeps the strip near
       6:1.
     - Run 16, sized with the measured 19%, routes the partition at 51.8%
       and signs it off, and ``make check-floorplan`` passes on it. The top
       of run 17, built on it, measures 821.1 x 138.0 um (5.95:1).
   * - DR-08
     - The 4 um PLL halo forbids signal routing on every layer, but the PLL's
       pins lie on its south edge, so no net reaches them and func mode has no
       core clock.
     - medium
     - The halo excludes cells and other nets. The PLL's own nets cross its
       southern band straight on one named layer, with reference and feedback
       stubs of equal length.
     - The top's floorplan check passes (no cell in the halo), the four PLL
       nets route on M5 through their lanes (run 14), the routed top of run
       17 has no router violation, and flat timing through the PLL views
       passes in func on that layout.
   * - DR-09
     - The plan put the partition's ``clk`` and ``rst_n`` on the north edge in
       one place and on the spine-facing edge in another. The LEF can match
       only one, and a north pin adds about 60 um to every clock branch and to
       the feedback tap.
     - medium
     - ``clk`` and ``rst_n`` are on the spine-facing edge above the span of
       the trace SRAM.
     - ``make check-floorplan`` (pin sides) passes on the placed
       partition.
   * - DR-10
     - The plan added the partition's lateness to the north setup budget,
       although only earliness against the tap costs setup. The path has about
       400 ps of slack, so nothing fails.
     - low
     - The setup budget adds the largest earliness and the hold budget
       subtracts the largest lateness.
     - derivation in the Specification, section 11.2, and flat timing across
       both levels (``make flat-timing``) on the routed top of run 17, which
       passes with +33.4 ps of setup and +9.1 ps of hold.
   * - R2-1
     - A one-cycle input stall right after a report held the report valid for
       two cycles. The spine opened a second collection window and sent a
       false all-zero result.
     - high
     - ``rpt_valid`` is a one-cycle pulse on the free-running clock and is
       never repeated by a stall.
     - ``acq_subcarrier_tb +test=gaps`` and ``furling_acq_tb +test=gaps``
       (a gap after every report) pass.
   * - R2-2
     - Functional port timing counted from the port registers' own mean
       arrival hides their skew against the PLL feedback tap, which is the
       time base of the neighbouring blocks.
     - medium
     - In func flat timing gives every north and south port a second delay
       of the same budget referenced to the feedback tap (``u_pll/fb_clk``),
       added to the mean-arrival delay, so the worse of the two binds. The
       sign-off keeps the mean-arrival delays alone, because its constraint
       check reads every port delay against the mean register arrival and
       cannot take a second reference. In run 19 it rejected the tap delays
       for that reason.
     - Flat timing across both levels (``make flat-timing``), which is the
       check of record for this row, on the top of run 20. Counted from the
       tap, the north ports meet setup by 12.8 ps at SS (``u_sc7``, whose
       port registers stand 36.3 ps before the tap), and the south ports meet
       setup by 184.1 ps at SS and hold by 13.9 ps at FF.
   * - R2-3
     - In PLL bypass nothing removes the clock insertion, so the neighbours'
       clock and the port registers' clock differ by the insertion delay, up
       to 600 ps.
     - medium
     - The core clock is forwarded. In bypass the neighbours launch lane k
       on ``north_sc<k>_clk_out`` and capture the results on
       ``south_clk_out``, and the budgets count from these clocks at their
       pins (rows FC-1 to FC-5).
     - Run 20: every constraint and slack check of the top's sign-off in
       bypass passes (setup +64.5 ps at SS, hold +10.9 ps at FF), and so
       does flat timing in bypass per lane at SS and FF (rows FC-2 and
       FC-3).
   * - R2-4
     - A subcarrier that lags 320 cycles behind the others opened a second,
       false acquisition in every superframe.
     - high
     - After a set closes, reports are discarded and flagged in a status bit
       until 1,792 cycles after the opening of the closed set.
     - ``furling_acq_tb +test=late`` and ``+test=markers`` pass.
   * - R2-5
     - A core reset during a register access could hang the host or perform
       a write twice.
     - high
     - The port uses a four-phase level handshake. A request pending through
       a core reset is performed after it and acknowledged. After
       ``reg_rst_n`` alone no request is accepted until the synchronized core
       acknowledge is low.
     - ``furling_acq_tb +test=reset_core``, ``+test=reset_reg`` and
       ``+test=reset_sweep`` pass. ``furling_acq_regs_tb`` starts a core
       reset at 240 points of a write's handshake, each followed by a second
       write and its read-back. It failed at 11 points on the first RTL,
       whose request was held until ``reg_ack`` rose, so that an access whose
       acknowledge the reset cleared after the host had seen it ran again
       and answered the next request. The request now follows ``reg_req``,
       and the bench passes. ``furling_acq_read_reset_tb`` meets a read of
       ``ID`` with a core reset of the minimum length at every core cycle
       from its access to 24 cycles after it, at four clock phases, and
       checks ``reg_rdata`` at every acknowledge, the following write's
       included. It passes, and fails on release 1.6.1's spine, whose core
       reset cleared the word that the register side still captured
       (``make bench-read-reset-fault``).
   * - R2-6
     - The fit guard still allowed 0/0 in the mean phase, and a zero or
       rounding-residue determinant when all frequencies were equal.
     - medium
     - The mean phase is zero when the total weight is zero. Slope and
       intercept are zero with a status bit unless two subcarriers with
       nonzero weight have different frequencies and det is positive.
     - ``furling_acq_tb +test=levels`` and ``+test=single`` pass.
   * - FC-1
     - In bypass a neighbour that launches on ``ref_clk`` misses the
       block's registers, because the forwarded edge trails ``ref_clk`` by
       some 500 ps at SS and 250 ps at FF. Its boundary registers have to
       run on the forwarded clocks, with a crossing from its own clock, and
       the hand-off held no figure for that delay.
     - high
     - The budgets stay at 376 ps and 424 ps, counted from the forwarded
       clocks at their pins. The Integration Notes state what the
       neighbours must build and give each forwarded clock's latency from
       ``ref_clk`` at SS and FF on the routed layout, and the top's Liberty
       views carry the same latencies.
     - Flat timing in bypass against the forwarded clocks on the top of
       run 20, which passes on every lane and puts the north clocks 555.7 to
       582.1 ps after ``ref_clk`` at SS and 311.5 to 321.9 ps at FF, and
       ``south_clk_out`` 517.7 and 286.0 ps. Latency table in the
       Integration Notes, section 3.2. The top's bypass Liberty views, built
       from run 20 (``make handoff-views``), carry arcs from ``ref_clk`` of
       283.9 to 333.7 ps for the north clocks and 262.2 to 296.1 ps for the
       south clock at FF, early to late, which enclose the flat timing
       figures.
   * - FC-2
     - With one north clock at the spine, the outer lanes enter 320 to
       400 um from it. The demultiplexer would need to route that clock out
       to each lane and launch within 376 ps of the edge at the spine pin,
       while the block's own tree takes 469 ps to span the same distance.
     - high
     - Every lane has its own clock, ``north_sc<k>_clk_out``, with its pin
       on the north edge above the channel on partition k's spine-facing
       side. It branches from partition k's clock drop and is built against
       that partition's own insertion.
     - Sign-off of the top in bypass, run 20 (input setup +310.9 ps at FF,
       every bypass check passes), and flat timing in bypass per lane at SS
       and FF (north setup at least +80.8 ps at SS, hold at least +80.4 ps
       at FF).
   * - FC-3
     - The result registers in ``spine_output`` were not in the skew set,
       yet ``south_clk_out`` was built to the partitions' insertion. If such
       a register is clocked 50 ps before the tap, the equalizer sees about
       −27 ps of hold at FF.
     - medium
     - The south clock is built against the mean of the south port
       registers, 35 ps early at SS for hold at FF, and those 244 registers
       join the skew window and appear as a group of their own in the skew
       report.
     - Sign-off hold in bypass at FF, run 20 (output hold +47.5 ps at
       ``south_deskew[84]``), and the skew report of run 20, which lists the
       244 south port registers as a group (spread 15.7 ps at SS), counts
       them in the 46.6 ps skew window at SS, and puts ``south_clk_out``
       27.3 ps ahead of their mean at SS and 19.7 ps at FF.
   * - FC-4
     - The north clock is built later than the tap, and in bypass the north
       inputs count from it, while the partition was signed off with a setup
       budget taken from the tap alone. Bypass fell outside what the
       partition's sign-off proved, although about 300 ps of slack hid it.
     - low
     - The setup budget counts from the later of the tap in func and the
       lane's north clock in bypass, and becomes 376 + 40 + 60 = 476 ps
       (Specification, section 11.2). Hold stays at −50 ps.
     - Partition sign-off with 476 ps, run 18 (SIGNOFF PASS, setup +28.8 ps
       at SS, hold +9.0 ps at FF), and flat timing in func and bypass on the
       top of run 20 (north setup at least +12.8 ps in func, counted from the
       tap, and +80.8 ps in bypass at SS).
   * - FC-5
     - Ungated, the forwarded clocks would shift by about 490 ps and could
       cut a pulse short when ``pll_bypass`` changes. They would also carry
       the unlocked PLL output, ``scan_clk`` during shift, and a 1.06 GHz
       toggle next to the ``ref_clk`` route at the PLL halo in func.
     - low
     - Every forwarded clock passes the clock-gate wrapper, a kit
       integrated clock gate. Its enable is ``pll_bypass`` synchronized into
       the core domain, held off by the synchronized core reset and by
       ``scan_mode``, so the clocks are low in func and shift and run only in
       bypass after reset, in whole pulses.
     - ``furling_acq_tb`` checks in every run that each forwarded clock is
       low in func and shift and repeats the core clock in bypass after reset
       in whole pulses, and ``+test=levels`` goes through bypass, shift and
       func in turn. All 12 runs pass in the sign-off of run 20, and so do
       its gate-level runs. In run 19, before the enable took the core reset,
       ``levels`` failed on one whole pulse at the first core edge after
       ``scan_mode`` fell with the core still in reset. The four-state run
       (``make xcheck``) passes on run 20 with all nine forwarded clocks known
       in func and bypass, and fails when the gate is replaced by a plain
       AND.
   * - L-1
     - Synthesis merged the scan and bypass clock selections into one gate
       with a hazard cover term, which passed ``ref_clk`` whatever the mode
       pins said. The timer saw two clocks on 3,682 register clock pins, and
       the placed top missed setup by 2.5 ns.
     - high
     - The clock mux wrapper instantiates an inverter and an AO22 kit cell,
       so each selection is a gate of its own.
     - Run 11 (placed top +57.4 ps) and the top's crossing and clock checks
       in the sign-off of run 17.
   * - L-2
     - The partition core was sized with the estimated 25% growth from
       synthesis to routing. The first routed partition grew by 19% and came
       out at 50.1% utilization against the 52% target.
     - low
     - The floorplan takes the growth measured on the first routed
       partition, 1.19.
     - Run 16 (51.8% routed, signed off), and the top of run 17 built on
       it.
   * - L-3
     - The partition's abstract had one supply pin shape for each M5 strap,
       running its full height. The drop analysis drew each strap's current
       at the middle of the shape, up to 5.4 um from the nearest via stack,
       and the top failed static IR drop with 8.55% on ``VSS`` and 2.99% on
       ``VDD`` (run 15).
     - medium
     - The partition's LEF cuts every supply pin into 5.4 um pieces, so that
       each piece holds one M8 strap of the top. The top's power grid stage
       stops when an M8 strap crosses a cut.
     - Run 17 (``VSS`` 1.50%, ``VDD`` 0.55%, ``VDD_PLL`` 0.76%, estimates),
       where the grid stage also stopped as intended on a floorplan with
       ``u_sc0`` moved north by 2.7 um.
   * - L-4
     - The top's excepted endpoints rose from 1,248 to 1,336 with release
       1.2's layout while the timed endpoints stayed at 26,737, and the
       cause was not traced. An exception that matched objects the layout
       creates or renames would move with every layout.
     - low
     - Traced: the four clock-pair exceptions of the register port reach
       11 more scan links each in func and bypass, because the spine placed
       anew scatters the port's flops over 17 runs of scan chain 32. Every
       exception names only ports and clocks, so no constraint changes.
       Keeping the port's flops in one run of their chain is listed for the
       next base-layer release. Closed at release 1.4: the stitching gathers
       the 36 flops clocked through the register port's scan mux into one
       run at the head of chain 32.
     - Run 32 (the check's own counts reproduced on both layouts, endpoint
       lists compared), release 1.3's count of 1,340 in run 33, and release
       1.4's 1,212 in run 36, near the 1,208 that run 32 estimated.
   * - L-5
     - The spare reach limits rest on the formula of section 8.5, and no
       fix had measured a rewired stage against it.
     - low
     - Release 1.3's nine rewired stages were measured at SS on the routed
       ECO and set beside the formula at each stage's distances. The
       formula is 24.5 ps high on the first relay (56 um) and 1.6 ps high
       on the second, and low by 1 to 10 ps on the short gates and by
       28.2 ps on the flop, where the input or clock slew, the load pin and
       the 5% derate that it leaves out outweigh the wire.
     - Run 33 (``make eco-stages``).
   * - SP-1
     - The reach budget is the slack of the tenth percentile of the likely-fix
       endpoints, so one endpoint in ten cannot take a spare at the limit.
       An endpoint of the refinement with 60 ps of slack fails by 59 ps
       through a mux spare at the reach, and below 42 ps no spare closes at
       any distance. The plan gave no reason for the tenth percentile.
     - high
     - Partly fixed. The plan now names the slowest tenth (the refinement's
       and the peak's arithmetic, down to 52.3 ps) and says that a fix there
       needs a spare nearer than the limit, placed from that path's own
       slack, or a base-layer change. A budget taken from the worst slack
       (52.3 ps) would need a spare within about 10 um of every point, which
       the die-area goal does not allow, and the mux kind would serve at no
       distance.
     - Run 27 (the slack distribution) and the same script on release 1.2
       (run 29).
   * - SP-2
     - The mux kind's delay left out its select inverter. With the
       inverter, t0 is about 55 ps and the partition's limit falls to about
       23.5 um, which the 4 x 5 grid misses at every grid cell's corner
       (24.2 um).
     - high
     - The mux kind is counted with its inverter, and the cells with the
       least intrinsic delay at this budget are used: AO22x2 for the mux,
       XOR2x1 and XNOR2x1 for the compare bits. The mux binds at 27.6 um,
       so the limit is 27 um.
     - Floorplan check on the routed partition of run 29 (reach 25.6 um for
       every kind).
   * - SP-3
     - The derivation charged both legs of the added wire at the spare's
       drive, while the first leg is driven by the old cell. A weak old
       driver makes that leg about three times slower.
     - medium
     - The formula now charges the first leg at the drive of the weakest
       cell the flow may use (6.61 ps/fF, an x1 cell). The driver in the
       failing case, a xp33 cell, is on the flow's don't-use list.
     - Section 8.5 of the specification. No run measures a fix.
   * - SP-4
     - Reach was defined over every standard-cell row, and at the top the
       rows of the west channel lie about 400 um from the nearest spine
       group, against the 61 um limit.
     - medium
     - Reach is defined over the rows of the area that holds the spares,
       the spine at the top. A fix in a channel needs a base-layer change,
       as the plan now says.
     - Floorplan check on the top of run 29 (reach 26.4 um in the spine).
   * - SP-5
     - Each spare flop was joined to the leaf net whose driver was nearest,
       which could be an SRAM's early tap or, in the spine, the register
       port's ``reg_clk`` tree, so a fix would lose up to 61 ps of setup or
       cross clocks unsynchronized.
     - medium
     - Leaf nets are now found from the level's clock root through buffers
       and inverters alone, and only those that drive registers count.
     - Runs 29: 23 spare flops on 23 of 203 leaf nets below ``clk`` in the
       partition, 13 on 13 of 133 below the core net at the top, and the
       spare flops within the register spread of the clock report.
   * - SP-6
     - The spare flops were left free after their clock was joined, so
       timing repair, a sweep or legalization could resize, remove or move
       them.
     - medium
     - The flops are marked dont_touch once they are on the tree. The
       floorplan check holds every spare to its cell, and reach is measured
       on the routed layout, where legalization has moved the spares by a
       few sites at most.
     - Floorplan check on the routed layouts of run 29.
   * - SP-7
     - The top die of 113,946 um² leaves 54 um² below the goal, and one
       more site in each partition slot would exceed it.
     - medium
     - The floorplan script places the slots for the wider partition anew,
       and the die is as built, 113,931 um², so one more site a slot would
       still fit and two would not. The plan states this, and that a later
       growth of the partition must come from its height or from fewer
       spares.
     - Run 29 (die 825.8 x 138.0 um, 113,931 um², and the sign-off's die-area
       goal).
   * - SP-8
     - The plan said that no register has a reset pin, but the reset
       synchronizers' flops have an asynchronous reset, and the mix has no
       such flop without a reason.
     - low
     - The statement is corrected, and the reason is given: the
       synchronizers stand behind their wrapper and are not a place where
       a fix is expected.
     - Section 8.5 of the specification.
   * - SP-9
     - The sizes section still showed run 16's core and spine, the cell
       counts were not updated, and the shares were given for the groups
       only.
     - low
     - The sizes table gains a release 1.2 column, section 12.1 gives the
       spares' cells, and section 8.5 lists the count and share of each
       kind.
     - Section 8 and 12 of the specification.
   * - SG-1
     - The plan changed only the core clock's period, while ``ref_clk`` was
       defined at 941.176 ps. With the PLL at one to one, ``core_clk``
       derived from it inherits that period, and flat timing shows +33.9 ps
       where the fast grade has −18.4 ps. Kept as separate clocks of 941.176
       and 888.889 ps, the north inputs counted from the tap get a 52.3 ps
       setup relation and all fail.
     - high
     - ``ref_clk``, ``core_clk`` in func and bypass and the forwarded clocks
       all take the grade's period from one ``clock_period.sdc`` in each
       grade's constraint folder, which every mode file of the grade reads
       first. The fast grade's locked limits give every one of them
       888.889 ps, and the integration notes give the PLL a lock range of
       1.0625 to 1.125 GHz.
     - Sign-off of both fast configurations (their clock periods in the
       constraint report), and flat timing at 888.889 ps, which prints the
       period of every clock that it reads and fails when the family's
       periods differ (runs 36 and 38).
   * - SG-2
     - An SLVT swap judged at placement on ideal clocks, with a hold gate at
       FF alone, passes a cell with 22 ps of hold that 25 ps of capture skew
       and OCV after the clock tree take negative. Hold repair then pads the
       paths that were swapped for setup, and SS hold on the SRAM read paths
       with the early SRAM clock is never checked.
     - medium
     - The swap is a stage of its own after clock tree synthesis on
       propagated clocks and again on the routed database. A cell is swapped
       only while every path through it keeps 20 ps of hold at SS and FF,
       checked in func and, at the top, in bypass, and the design is timed
       again after each batch, with reverts. SRAM read paths pass the same
       guard at SS. The stage reports its batches, the shares of each
       threshold and the hold buffers that repair adds after it.
     - The swap reports of runs 36 to 38, and sign-off hold at SS and FF in
       every mode of both grades (run 38).
   * - SG-3
     - The fast grade kept the macro powers of 2.0, 2.5 and 5 mW, which
       belong to 1.0625 GHz, understating the partition's macro power by
       0.6 mW and the PLL rail's current by 5.9%.
     - medium
     - The fast grade's locked limits take 2.12, 2.65 and 5.3 mW. The
       workload bench runs at 888.889 ps through its period argument, named
       in the fast configurations, and the leakage is that of the routed
       cells with their thresholds.
     - IR and power of both fast configurations, and the PLL rail's drop at
       both grades (run 38).
   * - SG-4
     - The north ports in func keep +6.4 ps from the tap at 888.889 ps and
       no step targets them. OCV of 5% falls on both the tap and register
       branches, about 47 ps, so each picosecond of added insertion costs
       0.1 ps, and 600 ps of insertion would leave −6.6 ps. The south ports
       from the tap were missing from the table.
     - high
     - Insertion is held at release 1.2's 486 ps or less. The north and
       south ports are judged from the tap at every step. The partition's
       north budgets carry the derates of the top's part of both branches,
       31 ps at SS and 19 ps at FF (section 11.2 of the specification), so
       the partition closes its inputs for them and no late port clock was
       needed.
     - Flat timing in func at SS and FF with both references on the
       layouts of runs 36 and 38: north ports +25.2 ps from the tap on
       run 36's layouts, south ports +23.2 ps of hold at FF, insertion
       467.4 ps at SS.
   * - SG-5
     - The plan named no area for the cells that sizing and hold repair add,
       and the measured outline leaves 69 um² at the top and 19 um² in the
       partition below their die-area goals.
     - low
     - The outline is release 1.2's, fixed in the flow's settings. The
       floorplan check holds the routed partition within one point of 52%,
       and synthesis keeps the standard grade's constraints, because at the
       fast grade it upsized the netlist to 53.0%, at the window's edge.
       Threshold swaps add no area.
     - The floorplan check on the routed partition at each step of runs 36
       to 38 (53.0%, 52.4% and 52.8%), and the die-area goals in both fast
       sign-offs.
   * - PR-1
     - Forcing every gate's enable on in reset and tying every gate's test
       enable to ``scan_en`` would reach the nine forwarded clocks too, which
       pass the same wrapper: they would toggle at the unlocked PLL output
       through a func reset and carry the 100 MHz scan clock to the
       neighbours in shift.
     - high
     - The wrapper has a test enable port and no logic of its own. Each new
       register gate takes ``scan_en`` as test enable and an enable formed
       from registers of the cycle before, ORed with its domain's inverted
       synchronized reset, all as connections of the instance. The
       forwarded clocks' gates keep section 5.2's enable with the test
       enable tied low.
     - The forwarded clocks' testbench, in four states on the RTL and on
       the routed netlists of run 42: the nine outputs exactly low through
       a func reset, through bypass in reset, in shift and when
       ``scan_mode`` falls, and pulsing after a bypass release. It fails
       with the test enable tied to ``scan_en`` and with the enable forced
       on in reset (``make clock-outputs-fault``). Scan shift through every
       chain of both routed levels (run 42).
   * - PR-2
     - Gates and a rebuilt tree move the partition's insertion, and the
       feedback tap copies the trunk and that insertion, so a tap left
       unmatched moves the north ports' margin one for one. Gating the south
       output data while ``south_valid`` runs free would split the south
       port group across a gate stage, against the early south clock.
     - high
     - North and south port registers stay on the free-running clock. The
       top's tree balances every branch, gated groups included, to the
       latest one at the slow corner in the clock tree stage and again on
       the global routes, so the tap, the north clocks, the south clock and
       the mirrored drops follow the routed insertion. The north budgets
       were derived again from the new insertion and stand.
     - The skew check and flat timing of run 42: skew 41.3 ps, insertion
       468.7 ps at SS; north ports +30.7 ps from the tap at SS, south ports
       +27.0 ps of hold from the tap at FF; bypass rows in the record. The
       clean builds of runs 48 and 51 read +31.4 and +27.3 ps.
   * - PR-3
     - A lockstep run that varies only markers, stalls and resets never
       writes the configuration or reads a register, so a fit operand gate
       one cycle late, or a shared window-or-drain enable that closes inside
       a window opening just after the last, could pass it.
     - medium
     - A lockstep run of release 1.4's RTL, taken from its commit at build
       time, against the working tree compares every output port in every
       cycle, ``reg_rdata`` and the forwarded clocks between edges included,
       on the top-level cases, random runs with register writes aimed at
       fits' first cycles and status reads after each reset, and directed
       marker spacings around the drain, abandoned windows and the
       refinement.
     - ``make lockstep`` in CI, and ``make lockstep-faults``: the metric's
       gate, the fit's gate and the fit's start condition each one cycle
       late, and the forwarded clocks' gates one cycle late, all fail it.
   * - PR-4
     - Gating removes hold multiplexers and downsizing removes more, so a
       fixed outline falls toward the 51% floor, for which the plan had no
       rule.
     - medium
     - Each measure's area is estimated at synthesis before it is taken,
       and the floorplan check holds the floor at synthesis, placement and
       route. The rule to narrow the partition was not needed: the gates
       left the hold multiplexers of ``advance`` in place.
     - Synthesis of the partition: 5,247.6 um² at release 1.4, 5,230.8
       with the gates and 5,265.0 with operand holding (run 41); routed
       utilization in the floorplan check of run 42.
   * - PR-5
     - The goals were written as 455.9 and 430.4 mW, which a result
       taking 9.996% off would pass.
     - low
     - The goals are 455.89 mW and 430.36 mW, rounded down.
     - The ``power_mw`` goals of both top configurations' sign-off.
   * - OB-1
     - The requirements place the strip at about 6:1. Outline B's eight
       partition dies are 818 um wide at 114.2 um, so with the spine
       (52.5 um) and nine channels (73.4 um) the strip is at least about
       944 x 120 um, 7.9:1. A strip of 6:1 at 120 um is about 720 um wide
       and holds 86,400 um², 24% less than the design needs at 52%
       utilization. The plan had claimed that every requirement held for B.
     - high
     - Outline B lists the aspect as not met, with this derivation, in the
       README's table of B, in this row and in section 14.1 of the
       specification. No other requirement is eased for B, and the base
       outline keeps 5.99:1.
     - The floorplan check's aspect item on B's routed top, which reports
       7.88:1 (run 47) as not met by outline B; the README's table of B.
   * - OB-2
     - The partition's ``cfg_*`` and ``rpt_*`` budgets hold 220 ps for the
       repeated wire across three partitions, derived for 297 um. B's
       crossing is 339 um, about 251 ps at the same rate. A B partition
       closed to the base's ``cfg_*`` setup budget of 370 ps passes its
       own sign-off while the flat path needs 401 + 543 + 28 = 972 ps
       against 941.2 ps.
     - medium
     - The budgets are derived again from B's distances: 401 ps for
       ``cfg_*`` setup and 376 ps for ``rpt_*`` setup, hold unchanged
       (section 14.4 of the specification). B's partition constraints and
       ``signoff/acq_subcarrier_b.toml`` carry them.
     - B's partition sign-off with the derived budgets, and flat timing of
       B across both levels at SS and FF (run 47: +25.3 ps of setup at SS and +6.6 ps of hold at FF, every class and mode passing).
