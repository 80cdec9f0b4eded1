Run 14: the scan-enable change timed in the shift mode
======================================================

Up to run 10 both modes held ``scan_en`` by case analysis (0 in the
functional mode, 1 in the shift mode), so its tree was never timed. The
layout stages repaired its slew with the case lifted, which cleared the 376
SCE slew misses of run 9, but nothing checked that the change from capture
to shift reaches every scan flop and clock gate in time.

The shift-mode constraints now leave ``scan_en`` free and give it an input
delay of 1 ns to 6 ns against both shift clocks, which is the window in
which the tester switches it after a shift edge. A bound of one shift
period (``set_max_delay 50.0 -from [get_ports scan_en]``) replaces, for this
port alone, the crossings' bound of one core period, which is meant for
synchronizer data and would judge the change against the other clock. The
bound equals the shift period, so it relaxes no path inside one clock. The
minimum of 1 ns keeps the hold check of the flops next to the port clear,
since layout never repairs hold on this path (the functional constraints
hold the port at 0); with 0 ns one of them kept only 0.011 ns.

The early sign-off on the placed design passed its constraint checks with
the new file (``sdc``, ``constrained`` and ``exceptions``, with the note
that ``scan_en`` and ``rst_n`` are timed by their bound alone). The shift
mode's setup, hold and slew on the routed layout are part of run 12's
sign-off (``slack`` and ``electrical``, mode ``shift``), and the SCE slews
stay under the ECO stage's slew repair, which lifts the functional case on
``scan_en`` and ``test_mode`` while it counts and repairs.

Not done: no testbench assertion checks the tester's switching window,
since the window is an assumption about the tester and is stated in the
integration notes.
