Run 2: synthesis after the radix-4 divider
==========================================

The normalization's reciprocal now forms the three trial differences of each
radix-4 step in parallel (commit abb4b5b). Synthesis was repeated with the same
settings as run 1 (``make synth``, RTL at 5e33772).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - logic_cells
     - 26,040
     - 26,198
   * - registers
     - 6,247
     - 6,333
   * - estimated worst setup slack (layout estimate, 5% derate)
     - +0.12 ns
     - +0.07 ns
   * - worst setup slack before repair (ideal clocks, fan-out wires)
     - -1.94 ns, divider
     - -2.82 ns, ``u_stream.in_sof`` to the SRAM address
   * - equivalence of the netlist with the RTL
     - not run
     - equivalent (exit 0)

The divider's endpoints no longer appear among the worst paths. The unrepaired
figure is now set by the fan-out of the start-of-frame flag into the ten macros'
address pins, which placement buffers (run 3 ends at positive slack). The 86
added registers carry 3D through the division stages.
