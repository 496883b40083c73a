Synthesis settings
==================

The four variants were synthesized from the same RTL and timed at ss after repair_design on the unplaced netlist.

.. list-table::
   :header-rows: 1

   * - variant
     - cells
     - std-cell area (um2)
     - PE accumulate
     - worst register-to-register slack (ns)
   * - hierarchical, stock scripts and adder map
     - 34,742
     - 368,345
     - 12.7 ns
     - -0.33
   * - hierarchical, ABC area script, stock adder map
     - 38,904
     - 355,906
     - 11.7 ns
     - +0.66
   * - hierarchical, area script, no adder map, -noabc (chosen)
     - 63,381
     - 417,281
     - 4.9 ns
     - +5.2
   * - the same, flat
     - 56,464
     - 384,563
     - 5.3 ns
     - +5.4

The stock adder map turns every adder into a ripple chain of full adders, whatever the RTL says, and the PE's 24-bit accumulate then fills the whole period before any wire. Without it, ABC builds carry trees. Hierarchy is kept because the control region is found by module name, and because flat synthesis merges equal registers across PEs. The cell count is 1.7 times the plan's 37,000, and the specification now states the measured size.
