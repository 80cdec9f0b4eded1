nr_demosaic design review
=========================

The architecture was reviewed before any design work by reviewers who had no
part in it and saw only the requirements and the architecture. Each looked
for one kind of fault (ordinary operation, limits and mode changes, budgets)
and reported only faults shown with a concrete case. The architecture was
fixed for all eleven findings, and each fix is part of "nr_demosaic
specification". The last column names the testbench run (``+test=NAME``) or
the layout check that shows the fix works.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The acknowledge clears the request, and pending reads 0 while the
       synchronized acknowledge is still high. A second UPDATE written then
       is cleared again and never copied, or a copy armed by a short pulse
       takes a half-rewritten table.
     - high
     - Pending reads the request or the synchronized acknowledge. The
       request falls on the acknowledge's rising edge and can rise again
       only when both are low. UPDATE and staging writes get ERROR while
       pending.
     - ``update``: updates on consecutive frames with software polling
       pending, each frame checked against the settings it should use
   * - 2
     - An extra release synchronizer on ``hresetn`` holds the registers in
       reset for two cycles while ``hreadyout`` reads 1, so the first writes
       after release complete with OKAY and are lost.
     - high
     - ``hresetn`` resets the fabric registers directly, since its release
       is synchronous to ``hclk``. Recovery and removal are timed against
       ``hclk``.
     - ``fabric_reset``: a write and a read in the first cycle after
       release, checked by read-back. Sign-off timing: recovery and removal
       at both corners
   * - 3
     - A core reset alone returns the active settings to RGGB while staging
       still reads GRBG and pending is 0, so every later frame is wrong
       without an error.
     - high
     - Replaced by the fix of case 14 below. A core reset alone keeps the
       active settings, so staging and active copies cannot drift apart.
     - ``core_reset``: non-default settings, ``rst_n`` pulse in mid-frame,
       the next frame checked against the acknowledged settings
   * - 4
     - A fabric reset during a pending update changes the staging flops
       within a nanosecond while the core still sees the request for two
       ``clk`` edges, so a start of frame then copies reset or torn values.
     - medium
     - ``hresetn`` clears the request at once. The staging registers load
       their reset values only at the first ``hclk`` edge after release, and
       ``hresetn`` must be held for at least two ``hclk`` cycles.
     - ``fabric_reset``: ``hresetn`` pulse while pending, a start of frame
       within two core cycles, the active settings checked unchanged
   * - 5
     - With the whole pipeline advancing only on input pixels, gaps in an
       input line appear inside the output line, and with about 18 stages
       the end-of-line flush leaves the last pixels of a row until the next
       line arrives, about 264 cycles late at sensor timing.
     - medium
     - Only the windows shift on input or on their own flush. Every later
       stage runs on every cycle with a valid bit, so the output keeps the
       input's timing after a fixed latency. The minimum blanking is derived
       in the specification.
     - ``gaps``, ``workload`` (at the minimum blanking) and ``sensor``, each
       checking output timing against the input's plus the latency
   * - 6
     - The throughput figure, pixels over (last - first) cycles, reads 78.05
       for a perfect line and still 78.00 for a line with one lost cycle, so
       the goal can never fail on a lost cycle.
     - medium
     - The divisor is (last - first + 1). A second workload at sensor timing
       checks that output frames keep pace with input frames.
     - ``workload``: FIGURE mpix_per_s against the goal of 78.0.
       ``sensor``: frame pace
   * - 7
     - With 46% utilization counted over all the area outside the macros, a
       band of 200 um would carry about 72% before scan and near 88% after
       scan, padding, taps and the clock tree, which does not route.
     - high
     - Utilization is counted over the placeable area, which leaves out the
       macros and the corridor blockages. The band height and the core size
       are derived from the logic at 46%.
     - Floorplan check script (utilization by this definition). Placement
       density map and zero global-route overflow
   * - 8
     - Staging registers in the south channel would send about 700 wires to
       the active copy through a 142 um channel mouth that has about 430
       met2 and met4 tracks.
     - high
     - The AHB slave and the staging registers sit in the band beside the
       active copy. Only the AHB signals and the macros' own signals cross
       a channel mouth.
     - Global route with zero overflow at the channel mouths, shown on the
       congestion map
   * - 9
     - The port-1 pins ``clk1`` and ``addr1[1:0]`` face the back of the
       neighbouring macro, and ``csb1`` and ``addr1[6:2]`` face the core
       edge, with no room to route their tie-offs.
     - high
     - Port 1 is tied off from tie cells in the channel strips, through
       corridors of 10 um between back-to-back macros and along the far and
       outer edges.
     - Routing with no opens, LVS clean, and the floorplan check of the
       corridor widths
   * - 10
     - Upright, a macro's met4 ring runs east to west with ``vccd1`` inside
       ``vssd1``, so neither met4 stripes nor north-south met5 stripes can
       reach ``vccd1``.
     - high
     - Each macro row gets a pair of 1.6 um east-west met5 straps directly
       over the ring segments at both short edges, joined by via4 to the
       ring and to the channels' met4 stripes.
     - Power-grid check of the first floorplan run, then the sign-off's
       macro, grid and IR-drop checks
   * - 11
     - The size check allows 1.5 times ``cells``, and a delay-oriented
       synthesis recipe can give 1.8 times the cells of an area recipe, so
       the count that sets CANDIDATES depends on the recipe.
     - medium
     - ``cells`` is a ceiling at twice the planned size. The count that
       sets CANDIDATES is the sign-off's logic-cell figure from the first
       synthesis with the flow's own settings. That synthesis gave 26,040
       cells at the maximum CANDIDATES, so the plan now takes about 26,000
       cells and the ceiling is 52,000.
     - Run 1 in ``runs/`` (first synthesis), which records the count and
       keeps CANDIDATES at 8, the value nearest the estimate

Two points were not taken as faults: the scaling shift of the noise table and
the exact gradient and tie rules. Both were left open by the architecture and
are fixed in "nr_demosaic specification".

Second review
-------------

A second reading of the architecture against the requirements found five more
cases, all in the settings, reset and error crossings. Each held for the
architecture as written. Cases 12, 14 and 15 also held for the first RTL,
which raised the update request on a core reset and returned the active
settings to their reset values. Cases 13 and 16 did not, because every
accepted start of frame already took a pending update and each error already
crossed as a held toggle. The fixes are in "nr_demosaic specification",
sections "Settings and update", "Resets" and "Clock domains and crossings",
and in the reference model's settings control.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - The request that a core reset raises keeps pending at 1 until a frame
       arrives, so every staging write gets ERROR and a driver that sets up
       the block before starting the sensor waits forever.
     - high
     - A core reset raises no request. Software can program the block
       whenever pending reads 0, before the first frame too.
     - ``power_up``: both resets, released in either order and up to 250
       cycles apart, every write OKAY before the first frame, which runs on
       the written settings. Staging writes during and after a core reset
   * - 13
     - With HEIGHT larger than the sensor's frames, every start of frame
       arrives with a frame in flight, so an update that needs a start with
       no frame in flight is never taken and HEIGHT cannot be corrected.
     - high
     - Every accepted start of frame takes a pending update. One that ends a
       frame early abandons it first and then counts as a start with no
       frame in flight.
     - ``errors``: HEIGHT 16 against frames of 12 lines, corrected by an
       update that the next early start of frame takes, with the following
       frames checked
   * - 14
     - A core reset while software is part way through staging a new set
       activates a mix of old and new values, and a fabric reset followed
       by a core reset replaces acknowledged settings with defaults.
     - high
     - The active settings and the acknowledge are reset only while both
       resets are asserted together, through a settings reset synchronizer
       on the OR of the two resets. Only an UPDATE write starts a copy.
     - ``core_reset``: half a set staged, core reset alone, the next frame
       checked against the old set. Fabric reset then core reset, the frame
       checked against the acknowledged set. ``power_up``: reset values
       after both resets
   * - 15
     - A start of frame in the first cycles after a short core reset comes
       before the request has crossed twice, so the frame runs on the reset
       values with wrong colours and line-length errors.
     - high
     - As for case 14. The settings survive the core reset, so no reload is
       needed.
     - ``core_reset``: one-cycle resets between frames and in mid-frame and
       a 12-cycle reset, each with a start of frame in the first accepted
       cycle, every frame checked against the acknowledged settings
   * - 16
     - A one-cycle error pulse sampled by a synchronizer on the 20 ns
       ``hclk`` is missed about a third of the time, and the architecture
       does not say where the sticky bits live or what the resets and a
       simultaneous clear do to them.
     - medium
     - Each error toggles a ``clk`` bit held for four cycles, longer than two
       ``hclk`` periods, and the sticky bit lives on ``hclk``. A new event
       wins over a simultaneous clear. A core reset alone keeps the bits and
       a fabric reset clears them.
     - ``errors``: 24 error events spread over the ``hclk`` phase, and 24
       clears placed from three cycles before to two after an event, each
       required to leave the bit as the rule says. Bits kept through a core
       reset and cleared by a fabric reset


Review of the STATUS.ERROR change
---------------------------------

Before the layout scripts of the STATUS.ERROR change (version 1.3) were
written, its plan was reviewed against the requirements and the
specification alone. The review checked the mapped logic in all 128 input
cases of its six cells and found no wrong cone. It found the eight cases
below. The last column names the run, check or record that covers each fix.
The targets and files that it names are those of version 1.3 (commit
4ec2aa6). From version 1.4 on, STATUS bit 3 is part of the RTL and the
testbench, and the change's own targets are gone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The last spare gate of the plan drives 566 um of wire to the output
       buffer of ``hrdata[3]``. At the slow corner its slew is about 1.4 ns
       against the 0.75 ns limit, and three other new nets are longer than a
       drive-2 spare can carry.
     - high
     - The term is built whole in the one spare group nearest its drivers,
       with pins chosen for the least load on them, and spare buffers at
       most 330 um apart carry it to the join beside the output buffer.
       Half the present loads of the weak select net move to its twin. The
       layout stage lists every slew and load miss.
     - Sign-off ``electrical`` on the change: 19 of 19 in run 24. The first
       layout (run 23) had 20 pins up to 1.736 ns
   * - 18
     - The plan removes and reroutes the whole wire of each net that only
       gains a load. A net with via3 or met4 on it would then change a held
       mask.
     - medium
     - The mapping refuses an existing net with wire on via3 to met5 (it
       dropped the cut on ``net5489``, which has 338 um of met4), the
       routing session holds every net with such wire as special wiring,
       and the splice refuses any wire above met3.
     - Sign-off ``frozen`` on via3, met4, via4 and met5; the splice's
       refusal was seen on a wire moved to met4
   * - 19
     - "nr_demosaic ports and registers" does not define bit 3, so a
       testbench written from it expects 0x00000102 after a SHORT_LINE
       where version 1.3 returns 0x0000010A.
     - medium
     - Bit 3 is in the register map with its version, in STATUS and errors,
       and in the table of requests that meet.
     - ``status_error`` and ``ahb`` on the patched copy
   * - 20
     - The mapping's random states could match the select net to a net
       that differs from it only in rare states.
     - medium
     - Before layout, each frontier net is proved equal to its counterpart
       in every state of its support (the select's has five leaves), and
       any other source of the term likewise.
     - ``make status-error-map``; then the sign-off's ``equiv`` against the
       patched netlist and ``rtl`` against the patched RTL, in which an
       undecided point fails
   * - 21
     - Comparing every output fails at once on ``scan_out``, which the
       layout drives and the RTL ties low.
     - low
     - The comparison leaves out ``scan_out*`` and compares only the
       patched netlist's registers, so spare flops need no counterpart.
     - ``make status-error-map``; on the unpatched netlist it stops with
       "hrdata[3] is unchanged by the patch"
   * - 22
     - The hand-off views are not rebuilt for version 1.3, so integration
       would time ``hrdata[3]`` against version 1.2's Liberty.
     - medium
     - ``make status-error-views`` writes and checks every view from the
       change's database, and its abstract and timing models are committed
       under ``views/status_error/``.
     - Sign-off ``rebuilt`` on the change; ``check_views`` and the spare
       listing check on its views
   * - 23
     - The plan names the new run but not its cases.
     - medium
     - ``status_error`` checks each error alone, one of two cleared, the
       last cleared with a read in the next transfer, writes to bit 3, the
       reset value and a read after each reset, and five same-cycle clears.
       Every STATUS read of every run also checks that bit 3 equals the OR
       of bits 12:8.
     - ``status_error`` and the changed checks of ``ahb`` and
       ``fabric_reset``; the run fails on version 1.2's RTL
   * - 24
     - The change's configuration has no targets of its own, and the
       project's own checks do not run on it.
     - low
     - Goals of zero cells added, removed, moved and resized. ``make
       signoff`` runs the spare listing, the rules report, the scan shift
       and the four-state reset simulation on the change.
     - Sign-off ``goals``; ``make check-status-error``,
       ``status-error-xcheck`` and the scan shift on the change's netlist

Review of the error toggles and the reset spacing
-------------------------------------------------

Version 1.4 keeps the error toggles through a core reset alone and measures
the spacing of the two resets on the layout. The changed plan was reviewed
against the requirements, the specification, the interface and the
integration notes' Resets section alone, with the cases worked cycle by
cycle at the rated clocks. The hold of four ``clk`` cycles against two
``hclk`` periods, the 139 ns bound on pending, a core reset alone, a fabric
reset alone with an update in flight, both resets in either order,
power-up and scan shift were worked without a fault. The review found the
nine cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - In test mode a fabric reset alone sets CORE_RESET's synchronizer to
       1, so the reference is held at 0 while a toggle holds 1, and a
       sticky bit rises once CORE_RESET falls.
     - high
     - No change to the design: CORE_RESET falls at the second ``hclk``
       edge after the release, and a held toggle reaches the comparison
       only at the third, inside the four-cycle fill, which loads it as the
       reference. The specification now states the fill in the crossings
       table and in the test-mode paragraph.
     - ``power_up`` leaves two toggles at 1 in test mode, pulses
       ``hresetn`` alone, reads CORE_RESET at 1 in the first transfer only
       and no sticky bit or ERROR then and 20 cycles later, and records a
       new error. The check fails with a three-cycle fill, with CORE_RESET's
       synchronizer reset to 0, or with the test-mode hold two cycles longer
       and given priority over the fill.
   * - 26
     - ``rst_n`` asserted a little before a ``clk`` edge at which a copy of
       the settings is due reaches some of the copy's clock gates and not
       others, and the active settings come out mixed.
     - high
     - The copy's clock gates and the acknowledge read a start-of-frame
       flop of their own that has no clear and takes the reset at a ``clk``
       edge, so they all see one value. The errors of each pixel are
       registered in the core reset at the edge that takes the pixel, so
       each error toggle and hold count reads one flop, whose clear can only
       withdraw an event.
     - ``make reset-reach`` on the placed and the hand-off netlist. On
       version 1.4's hand-off netlist it fails on the acknowledge, the 42
       copies of the copy's clock gate and the toggles and hold counts,
       which change with 3 to 9 sources each. ``core_reset`` run: ``rst_n``
       falling just after and just before the edge that takes a start of
       frame with an update pending
   * - 27
     - The reference rule after a fabric reset is given only for test mode,
       and the settings reset can clear a toggle near the first ``hclk``
       edge after release, which a one-stage fill would read as an event.
     - medium
     - The crossings table gives the four-cycle fill.
       ``make reset-spacing`` times the clear against the first
       synchronizer stage at both corners, and on run 26's layout a
       falling ``rst_n`` needs 3.658 ns ahead of that edge, within the
       integration notes' 5 ns.
     - ``fabric_reset``, ``power_up`` and ``make reset-spacing``
   * - 28
     - ``rst_n`` falling after ``hresetn`` rises but before the flag rises
       resets the settings, though at the pins only ``rst_n`` is low.
     - medium
     - The interface's Resets table counts ``hresetn`` as low until the
       first ``hclk`` edge after its release and refers to the integration
       notes' spacings.
     - ``make reset-spacing``; ``power_up`` releases the resets in either
       order
   * - 29
     - A second event merged into the first one's hold loses to a clear
       that comes after the first event has set the bit.
     - medium
     - The interface states that a merged event sets nothing of its own
       and that such a clear also clears it. The behaviour is unchanged.
     - Documents only
   * - 30
     - The clock reaches the toggles up to 3.5 ns after the pin, and the
       core reset can reach the input register sooner, so an error taken
       at the edge before the last one can be lost when ``rst_n`` falls
       just after the last edge.
     - medium
     - The interface's Resets table names that edge and bounds the window
       by the 3.5 ns insertion limit.
     - ``core_reset`` sweeps the fall of ``rst_n`` in RTL simulation, which
       has no clock insertion; the race itself is not simulated
   * - 31
     - The port's 10-cycle minimum for ``rst_n`` disagrees with the
       testbench's one-cycle resets.
     - medium
     - No change to the rule, which the integrator keeps. The testbench
       shows that shorter resets work as well, and the run table now says
       that its one-cycle resets are shorter than the port's minimum.
     - ``core_reset``
   * - 32
     - The integration notes' reset spacing names the ``hclk`` tree for
       both spacings and gives only the slow corner.
     - low
     - A table gives each spacing with its two paths and the need at both
       corners.
     - ``make reset-spacing``
   * - 33
     - "At the fourth ``hclk`` edge" holds only when no synchronizer
       resolves late.
     - low
     - The interface adds one edge for a late-resolving synchronizer.
     - Documents only

Review of the core reset against the copy and the toggles
---------------------------------------------------------

Version 1.5 gives the settings copy a start-of-frame flop of its own and
registers the errors of each pixel at the edge that takes it, so that the
asynchronous assertion of ``rst_n`` reaches no capture outside the core
reset through logic that combines several of its registers. The changed plan
was reviewed against the requirements, the specification, the interface and
the integration notes alone, with the cases worked at the rated clocks and
with clock insertion up to 3.5 ns. ``rst_n`` falling before, at and after the
edge that takes a start of frame with an update pending, with up to 0.6 ns of
skew between the copies of the copy's gate, a reset while the acknowledge is
high or the request is crossing, a start of frame in the first accepted cycle
after the release, a made-up error from registers clearing one after another,
and a toggle and its hold count split by the clear were worked without a
fault. The review found the six cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - The interface said that the active settings, pending and the sticky
       bits do not change during a core reset, but a copy at the reset's
       edge, an UPDATE write during the reset and an error taken just
       before it all change them.
     - medium
     - The Resets table now says that the reset itself changes none of
       them, and names what still can.
     - Documents only
   * - 35
     - The ``core_reset`` run was described as recording an error "from one
       cycle on", which does not say where in the cycle ``rst_n`` falls,
       while the interface lets an error go unrecorded when the fall comes
       less than 3.5 ns after the edge.
     - medium
     - The run table gives the fall as 0.35 to 0.65 of a period after an
       edge, outside that window.
     - ``core_reset``
   * - 36
     - In test mode the toggles and core in reset cross on separate
       synchronizers and can arrive one ``hclk`` edge apart, which the
       specification's rule did not allow for.
     - medium
     - The RTL already compares the toggles one stage later than it takes
       core in reset, and the specification now says so.
     - ``make crossing-bench`` (toggles one ``hclk`` period ahead of core in
       reset, test mode)
   * - 37
     - "No register outside the core reset samples logic that the reset is
       clearing" is contradicted by the start-of-frame flop, the toggles
       and the ``hclk`` synchronizers, which each sample one such signal.
     - low
     - The specification states the rule that the check holds: at most one
       signal that the reset changes, never logic that combines several.
     - ``make reset-reach``
   * - 38
     - "A start of frame taken at the last edge before ``rst_n`` falls" is
       not defined once the clock insertion delay is counted.
     - low
     - The documents give the same 3.5 ns window as for an error.
     - ``core_reset`` (fall 0.4 of a period after the edge),
       ``make reset-reach``
   * - 39
     - After ``hresetn`` falls, a request whose first synchronizer stage
       resolves late is still seen at the third ``clk`` edge.
     - low
     - The interface adds one edge for a late-resolving synchronizer. The
       copy is whole either way, since the staging registers hold.
     - Documents only
