Placement runs
==============

Place-1: control region as a placement group
--------------------------------------------

The first placement put the refill buffer, the enable loop and the store pointers into an inclusive placement region at the specification's control region. Global placement stopped at once::

    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer counts every fixed instance of the block against a region, so any region in a block with macros is overfull to it. A run with the region made after global placement then crashed in detailed placement (signal 11) where the conb_1 padding met the placement group, and its timing read -7.75 ns: the PE multiply paths ran through size-1 cells with 1 to 3 ns slews, and 633 slew violations were left.

Fix: a soft blockage holds the control region free during global placement. After it, the members' positions are scaled into the region in their placed order, the group is dissolved after the first legalization, and padding, repair_design and repair_timing at both corners follow, then a second legalization. The placement improver is off because it ignores the region.

Place-2 then read +0.265 ns WNS, TNS 0 and no slew, capacitance or fanout violation. A trial global route (uniform 0.2 adjustment, three iterations) gave 18% usage and 1,354 overflows, most at the north-west corner of the control region beside the top activation SRAM's east face. Detailed routing has not been tried.

Place-3 and place-4: scan flip-flops and utilization
----------------------------------------------------

Place-3 swapped all 6,818 flip-flops for their scan twins after the floorplan (4,840 sdfxtp, 1,350 sedfxtp, 612 sdfrtp, 16 sdfstp). Standard-cell area rose by 10%, and WNS fell to -0.30 ns. The floorplan check failed one item::

    FAIL utilization: 44.59% at floorplan (target 46% +- 1.0), core 2849.2 x 1980.2 um

The core width had been set by the macro plan, whose weight band needs 2,849 um, and not by the area: with 0.46 mm2 of cells, 46% needs a core of about 2,761 um. Fix: the floorplan now counts each flip-flop at its scan twin's size, and the weight band starts at x 515 instead of 600, which keeps its 80 um channels and its 40 um margins.

Place-4::

    Floorplan: cells 460086 um2, macros 1997891 um2, core 2764.1 x 1980.2 um, die 2784.3 x 2001.0 um
    PASS utilization: 45.91% at floorplan (target 46% +- 1.0), core 2764.1 x 1980.2 um
    70 passed, 0 failed
    final |       0 |       3 |        0 |      0 |     0 |    +0.0% |    0.060 | ... | refill_port/count\[1\]$_DFF_PN0_/D

OpenSTA on the placed database gives WNS +0.01 ns and TNS 0. The worst path is ``refill_valid`` (8.7 ns outside) through the accept gate and four gates into ``refill_port/count``, a scan flip-flop with 0.80 ns of setup. It has no margin for the clock tree, and the count update is the first RTL change to make (take the entry count from the stored valid bits one cycle later, which keeps ``refill_ready`` cycle-identical).

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
     - place-4
   * - core (um)
     - 2,849.2 x 1,980.2
     - 2,764.1 x 1,980.2
   * - utilization at floorplan
     - 43.8%
     - 45.9%
   * - WNS / TNS (ns)
     - +0.265 / 0
     - +0.01 / 0
   * - std-cell area (um2)
     - 472,098
     - 576,405
   * - scan flip-flops
     - none
     - 6,818

Not run: global and detailed routing of place-4, the clock tree and every later stage.
