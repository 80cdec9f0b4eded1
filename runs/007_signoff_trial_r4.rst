Run 7: whole sign-off on a trial layout
=======================================

The whole ``signoff run`` was pointed at the ECO output of trial r4 (a copy of
the configuration with its DEF and GDS) to find every class of failure before
the final build. It took 33 minutes, most of it in the DRC deck.

::

    PASS  lvs          10 of 10 items passed, 950 s
    FAIL  drc          3 of 5 items passed, 1578 s
            fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um'
            fail rule/npc.2: 6 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
    FAIL  antenna      0 of 1 items passed
            fail nets: u_dm_lines.u_line4.u_sram_data_hi on met4 at u_dm_lines.u_line4.u_sram/wmask0[0] (ratio 500.80, at most 400.00)
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 400 pins over; worst u_weight.u_gate_s1.u_cell/SCE 1.283 ns (at most 0.75)
    FAIL  slack        47 of 48 items passed
            fail setup/func/ss_100C_1v60: -0.18899 ns, u_weight.g_pass[7].g_used.s3_value[8] to u_normalize.g_pair[3].g_full.pair_sum[9]
    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 183.4 ps (at most 150); 381 of 6333 pins over
    FAIL  structure    5 of 6 items passed
            fail unread_input: htrans[0]

Every other check passed: lock, design, size, bench, grid, macros, coverage,
crossings, placement, parasitics, equiv, corners, mutants, gatesim,
constrained, exceptions, sdc, rtl, power, routing, ir and goals.

Diagnosis and fixes:

* ``htrans[0]`` is unread by design (NONSEQ and SEQ are taken alike) and is
  listed under ``[[allow]]`` with that reason.
* The npc.2 markers sit where tie cells (conb_1) and and2_0 cells abut their
  neighbours. Tie cells are padded by one site at placement. Padding and2_0 as
  well, at placement or in the ECO stage, cost 0.15 to 0.27 ns of setup and
  was dropped, so these markers stay open.
* The antenna net is a constant tie net to the SRAM's mask pins that was kept
  from repair by dont_touch. The routing stage now frees the tie nets before
  antenna repair.
* The scan-enable net, held by case analysis, was left unbuffered and broke the
  slew limit at the clock gates' SCE pins. Placement now repairs the nets of
  case-analysis ports too.
* The tree builder now has a 0.15 ns slew bound for the clock-pin slew.
* The setup miss of 0.19 ns is left to the ECO stage of the final build (run 8).
