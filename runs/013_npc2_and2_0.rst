Run 13: and2_0 kept out of use
==============================

Run 10's DRC came out clean only because the ECO stage swapped every
``sky130_fd_sc_hd__and2_0`` that abutted a neighbour on its stepped side for
an ``and2_1``. The notch is a property of the cell: on its left side, in its
own frame, its NPC steps 0.16 um in from the cell edge, and a neighbour's
NPC across that edge leaves a gap of 0.16 um against the 0.27 um of npc.2.
The cell is now in the synthesis script's dont-use list and in the layout
stages' (``flow/setup.tcl`` and ``flow/setup_corners.tcl``), so neither
synthesis nor any repair step places it. The ECO stage no longer swaps
cells. It fails if the finished design or its own result holds an and2_0.

The cost was measured by synthesizing the netlist of this commit twice with
the same script, once with the cell allowed (in a scratch folder) and once
barred:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (synthesis units)
     - Worst slack, synthesis estimate (ns)
     - and2_0 cells
   * - and2_0 allowed
     - 26,189
     - 3,145,307
     - -0.834
     - 1
   * - and2_0 barred
     - 26,246
     - 3,145,585
     - -0.931
     - 0

Synthesis itself used the cell once, so the difference is 57 cells and
0.01% of area. The 0.1 ns of estimated slack is within what the estimate
moves between runs with equal netlists, and every layout repair of run 10
that had used the cell now picks and2_1 or another gate. Run 12's DRC, on
the kit's deck, judges the result.
