Huningue-SSA hand-off views
===========================

Huningue-SSA goes to chip integration as a hard block: one flat sky130hd layout with nine SRAM macros, timed for 75 MHz at ss_100C_1v60 in the ``func`` mode. Both revisions ship, each with the same set of views under the same file names, so the chip takes one folder or the other. The views are made from the final database of a flow variant (``6_final.odb`` and ``6_final.gds`` in its results folder) by

::

    make handoff

which writes the base revision's views into ``build/handoff/base/``, from the flow variant ``FLOW_VARIANT`` (``spares`` by default, release 1.1; ``base`` for release 1.0).

The revised revision's views go into ``build/handoff/eco/``, from the ECO's variant ``ECO_VARIANT`` (``metal`` by default, release 1.1; ``eco`` for release 1.0). Each set has been written from its signed-off database: release 1.0's from runs route-4 and eco-5 (7 minutes each), release 1.1's from runs spares-1 and metal-4 (3 and 6 minutes, into build/handoff-1.1); the integration note says how the sets differ.

``HANDOFF_REVISION=base`` or ``HANDOFF_REVISION=eco`` narrows any hand-off target to one revision, and ``HANDOFF`` moves the folder. Each view also has a target of its own: ``handoff-gds``, ``handoff-lef``, ``handoff-liberty``, ``handoff-netlist``, ``handoff-spef``, ``handoff-sdc`` and ``handoff-pins``. A missing or outdated database is built first, through the flow for the base revision and through the ECO's layout steps for the revised one. Each openroad session is started with four threads (``HANDOFF_THREADS``), and its log goes to the ``work`` folder beside the views, with the constraints that the timing models were made from.

A view is made again whenever its database is newer, and the base revision's database follows the flow's stage stamps. To write the views of a kept database without rebuilding it after a script change, name the database and the GDS as old files::

    make handoff HANDOFF_REVISION=base FLOW_VARIANT=route2 \
      -o build/flow/results/sky130hd/huningue/route2/6_final.odb \
      -o build/flow/results/sky130hd/huningue/route2/6_final.gds

A step fails on a missing input, a tool error or an output that is empty or lacks its first keyword (``MACRO``, ``cell``, ``*D_NET``, ``module``, ``create_clock``). It then removes its output, so a failed view is never taken as done by the next run.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - made by
     - corner
     - leaves out
   * - ``huningue.gds``
     - copy of the flow's GDS, with the SRAM layouts merged in
     - none
     - metal density fill, which this step does not add
   * - ``huningue.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, then ``scripts/handoff_antenna.py`` adds each signal pin's antenna figures from the database
     - none
     - the wiring inside the block
   * - ``huningue_ss_100C_1v60.lib``, ``huningue_tt_025C_1v80.lib``, ``huningue_ff_n40C_1v95.lib``
     - ``write_timing_model``, one openroad session for each corner
     - as named
     - derates, the ``shift`` mode and power
   * - ``huningue.v``
     - ``write_verilog`` for timing and simulation
     - none
     - supplies, taps, decap and fill
   * - ``huningue_power.v``
     - ``write_verilog -include_pwr_gnd`` for LVS
     - none
     - nothing
   * - ``huningue_ss_100C_1v60.spef``, ``huningue_tt_025C_1v80.spef``, ``huningue_ff_n40C_1v95.spef``
     - OpenRCX with the kit's maximum, nominal and minimum rules
     - as named
     - supply nets, coupling below 0.1 fF (grounded)
   * - ``huningue_func.sdc``, ``huningue_shift.sdc``
     - ``write_sdc`` after reading ``constraints/huningue.sdc`` in ``func`` or ``shift`` with the clock tree built
     - ss_100C_1v60
     - the other mode
   * - ``huningue.sdc``
     - copy of ``constraints/huningue.sdc``
     - none
     - nothing
   * - ``huningue_pins.txt``
     - every signal port from the database
     - none
     - supply pins

Abstract
--------

The abstract blocks every layer that holds a shape over the whole block outline. Signals fill met1 to met4 and the power grid takes met5, so there is no free track over the block worth offering to the top. A solid obstruction also keeps the top's router away from wires that a shape-by-shape abstract would only approximate, and it keeps the file small.

- The supply pins ``VDD`` and ``VSS`` are the block's horizontal met5 straps, which lie inside the met5 obstruction. The top's met5 grid must land on these straps and run no other met5 wire over the block.
- OpenROAD writes no antenna figures, so ``scripts/handoff_antenna.py`` adds them after each pin's ``DIRECTION`` line: ``ANTENNAGATEAREA`` on every input (the gate area of the cell inputs on its net) and ``ANTENNADIFFAREA`` where a driver or diode sits on the net. ``scripts/handoff_lef_check.py`` then fails the view if a signal pin lacks its figure. The integration note says what the chip's antenna check must assume.

Timing models
-------------

Each corner is written in an openroad session that loads only that corner's cell Liberty, the SRAM views and that corner's SPEF. With several corners loaded in one session, a model can take the slow corner's clock-to-output delay at the fast corner, which would hide hold misses at the top.

The session reads the constraints in the ``func`` mode with the tree built, from a copy of ``constraints/huningue.sdc`` without its ``set_driving_cell`` command. ``write_timing_model`` would otherwise fold the driving cell into every arc from an input, the clock port included, and the top would count the port's driver twice. The copy is made at run time, and the step fails when the constraints hold no ``set_driving_cell``, so that a renamed or moved command cannot make the models silently wrong.

Note the following about the models:

- They contain the clock tree's insertion delay (``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``), setup and hold checks from the inputs, and clock-to-output arcs. They have no power data.
- They carry no on-chip-variation derate. ``write_timing_model`` sets the constraint file's derates, port delays and output loads aside while it builds the model, so the top applies its own derates to the block like any other cell.
- The SRAM macros have a typical view only, and it is used at every corner. Their 10% derate in the constraints is set aside too, so paths through an SRAM are estimates at ss and ff.
- Only the ``func`` mode is modelled. Scan shift (25 MHz) at the top needs flat timing with ``huningue.v``, the SPEF and ``huningue_shift.sdc``.

Parasitics
----------

The SPEF files are extracted by OpenRCX with the kit's own rule sets, paired with the corners as sign-off pairs them: maximum for ss, nominal for tt and minimum for ff. The platform's rule file in OpenROAD-flow-scripts is a single set without corners, taken from sky130hs, and is not used. The rules hold no via resistance, so the script sets the kit's figures per cut (mcon 9.3, via 4.5, via2 3.41, via3 3.41, via4 0.38 ohm) before extraction. Coupling capacitance below 0.1 fF is grounded. The net and instance names match ``huningue.v``.

Netlists and constraints
------------------------

The integrator gets two netlists. ``huningue.v`` has no supply ports and leaves out the cells without signal pins, so it matches the SPEF and serves flat timing and gate-level simulation. ``huningue_power.v`` keeps every cell with its ``VPWR``, ``VGND``, ``VPB`` and ``VNB`` connections to ``VDD`` and ``VSS``, as LVS of the chip needs.

``huningue_func.sdc`` and ``huningue_shift.sdc`` hold the constraints of each mode as the timer reads them at sign-off, with every command expanded. The shift file has the 40 ns clock and holds ``scan_en`` and ``test_mode`` at 1. Their port delays refer to a register clock pin inside the block (``-reference_pin``), chosen for the mean clock arrival at ss, so they serve flat timing with ``huningue.v`` and the SPEF. They cannot be read against the Liberty models. ``huningue.sdc`` is the source, which needs ``/opt/signoff/sdc.tcl`` and the Tcl variables ``SIGNOFF_MODE`` (``func`` or ``shift``) and ``clock_tree_built``.

Pin order
---------

``huningue_pins.txt`` lists every signal port with its direction, edge, layer and the centre of its shape in um. A port's edge is the die edge that its shape touches. The edges come in the order W, S, E, N. The west and east edges are listed from south to north, the south and north edges from west to east. Lines starting with ``#`` give the die outline and the column names (edge, port, direction, layer, x_um, y_um).

The step fails when a port has no shape, is unplaced or is not on the die edge. The supply pins are the met5 straps in the abstract and are not listed.
