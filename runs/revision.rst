Revised revision: function checks and the first ECO trial
=========================================================

The revised revision is the frozen RTL with eco/rtl.patch (two idle-bank flags in ``refill_port``, a both-banks write flag and the start step in ``weight_store``), checked by the revised model and bench, and laid out by a scripted ECO on the base revision's final database.

Function
--------

``signoff run signoff/huningue_eco.toml --only lock,design,bench,coverage,mutants`` at commit 50462c0: every base case runs on the revised RTL, each followed by one of the nine revised cases, 12 of 12 runs pass, 48.0 MACs per cycle, 100% of lines and 98.9% of branches, mutants 96.7% of all and 95% of control. The two survivors (24 and 108) are the lost resets of ``act_store`` and ``advance_ctrl`` that make formal proves equivalent on the base RTL, whose modules the patch leaves unchanged. The layer-switch figure on the same two-layer stream::

    base revision (case switch_base):     FIGURE layer_switch_cycles 341
    revised revision (case eco_switch):   FIGURE layer_switch_cycles 84

``make eco-model-check``: ``ECO MODEL PASS 14 base cases and 9 revised cases``. Every revised case fails on the base RTL, ``eco_split`` first at refill beat 88 (accepted at edge 167, model 124).

ECO trial on route-2
--------------------

route-3 has no repaired database, so the ECO stage (make eco-layout, commit 992d977) was tried on route-2's final database (``ECO_BASE_VARIANT=route2``, 4 threads)::

    [INFO FLW-0992] ECO timing after routing: setup WNS 0.415 ns at slow, 3.282 ns at fast; hold WNS 0.382 ns at slow,
      0.090 ns at fast; slew 77 and capacitance 3 pins over their limits.
    [INFO FLW-0995] ECO cells: 146 added, 45 removed, 4 resized, 2 moved.

The full sign-off then ran on it (``signoff run signoff/huningue_eco.toml -D base=route2``). The ECO stage was being run again in the same folder while the sign-off read it, so the checks that read the GDS failed for a missing file, and the figures below are those of the database present when each check started. What it found:

- equiv: ``2 of 6822 registers' next states differ from the synthesised netlist: weight_store.write_address[7], weight_store.write_address[8]``. The patched netlist gets the write address wrong above bit 6.
- gatesim: 16 of 24 runs pass; eight final-netlist runs give wrong result data (``eco_split`` at result beat 36), as a wrong weight address would.
- frozen: the two lock-up latches that the ECO added where its new flops join a chain are new clock-tree sinks. The frozen table now names them.
- structure: the same latches were not allowed. The allow table now names them.
- electrical: 74 slew and 4 capacitance pins over at ss, those of route-2's own database.
- frozen figures: 138 cells added, 2 moved, 4 resized and 45 removed, so cells added plus moved are 140 against the limit of 200 (the stage's own count was 146 added). 414 nets rerouted.
- slack: setup +0.414 ns at ss, hold +0.090 ns at ff (func; shift +4.827 and +0.090 ns), no negative slack at any corner.

The ECO stage, the revised revision's layout and its sign-off are open.
