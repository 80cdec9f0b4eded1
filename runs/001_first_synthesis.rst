Run 1: first synthesis at full size
===================================

The whole RTL was synthesized at ``CANDIDATES = 8`` with the flow's own
settings (``make synth``: slow-corner Liberty, registers kept, the SRAM and the
instantiated clock gates kept, the 5% derate counted in the estimate). The cell
count is the sign-off tool's ``logic_cells`` figure (``signoff run
signoff/nr_demosaic.toml --only size``), which leaves out buffers and ties.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - logic_cells
     - 26,040
   * - synth_cells
     - 26,050
   * - registers
     - 6,247
   * - full adders (fa_1, fa_2)
     - 3,443
   * - standard-cell area
     - 296,156 um2 (macros 2,845,385 um2)
   * - estimated worst setup slack, ss_100C_1v60
     - -1.945 ns (TNS -128.2 ns)

Cell count and CANDIDATES
-------------------------

The plan estimates about 38,000 cells at ``CANDIDATES = 8``. The synthesized
design has 26,040, which is 31% below the estimate. ``CANDIDATES`` can only be
set from 4 to 8, and every lower value removes candidates and lowers the count
further (a per-unit synthesis at 4 gave about 5,000 cells fewer in the three
noise-reduction units). ``CANDIDATES`` therefore stays at 8, the value nearest
to 38,000. Neither padding nor a cut of function is used to move the count.
The registers (6,247) are 14% above the plan's 5,500, mainly because every
feed-forward stage of the normalization carries its operands along.

Failing paths
-------------

Every violating endpoint lies in the reciprocal division of the
normalization, two restoring steps in series in one stage::

    Startpoint u_normalize.s5_divisor[3]$_DFF_P_/CLK, rising edge of clk
    ...
    14.0283   arrival at u_normalize.s6_remainder[4]$_DFF_P_/D
    12.0838   required
    -1.9446   slack (violated)

The two 13-bit compare-subtract steps each ripple through a carry chain, about
7 ns each at the slow corner. The fix is a radix-4 stage that forms the three
trial differences in parallel and selects by their signs, so only one
carry-propagate delay lies in series. The quotient, the stage count and the
latency are unchanged (run 2).
