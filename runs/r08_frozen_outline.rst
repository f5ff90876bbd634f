r08: the frozen outline, clock sinks across macros, and corner capacitance
=========================================================================

The RTL was frozen at b2fd0ba, and the outline was set from 62% utilization of the placed cell
area of the layout-constraints run of r07 (1.949 mm2 on the first floorplan). The core grew from
3,120 x 1,561.14 um to 3,145.44 x 1,572.48 um. The west macros and the corner pairs keep their
places, the east column moves east by 25.44 um, the stacks and the profile memories move north by
three rows, and the profile memories stay evenly spaced between the stacks. Placed utilization came
out at 61.9% to 62.1%. Each layout below ran with eight threads, from the floorplan to the GDS.

First layout at the new outline
-------------------------------

The flow read setup +0.096 ns and fast hold +0.057 ns. The sign-off's timing checks gave +0.073 ns
and +0.036 ns and failed the clocks check::

    FAIL  clocks       14 of 16 items passed, 328 s
            fail slew/func/typ_1p20V_25C: 307.05 ps (at most 150), u_regs.u_sync_status_ack.stage_q[0]$_DFF_PP0_/CLK; 1 of 18512 pins over

That flop sat just below W2, and its leaf buffer 211 um away on the other side of W2, in the channel
of W1. The leaf net took 2,427 um of wire round the macro. A search of the tree after the clock
tree stage found eight sinks on leaves across a macro, most of them the read-clock gates of the
memory wrappers. The clock-tree stage now moves each such sink to the nearest leaf of the same
tree on its own side that has fewer than eight loads.

In the next layout the moved sinks met a new limit::

    fail slew/func/typ_1p20V_25C: 244.97 ps (at most 150), u_mbist.compare_polarity_q[7]$_DFF_P_/CLK; 4 of 18512 pins over

Two read-clock gates had gone to a leaf driven by ``sg13g2_buf_1``, 258 and 292 um away. A leaf that
takes a moved sink now gets the strongest buffer, and a sink with no leaf of its tree on its side
gets a leaf buffer of its own beside it.

Corner capacitance
------------------

With the sinks mended, the flow read setup +0.138 ns and the sign-off failed it::

    FAIL  slack        38 of 39 items passed, 143 s
            fail setup/func/slow_1p08V_125C: -0.29666 ns (at least 0), u_weight_mem_4.rdata[60]$_DFF_P_/Q to gen_lane[13].u_lane.sum_q_q[5]$_DFF_P_/D; 7 of 38893 endpoints miss, by 1.302 ns in all

Its electrical check also found two pins of lane 2 over the slow corner's slew limit (2.587 ns, limit
2.507 ns). The sign-off extracts with the same rules as the flow, but times the slow corner with
12% more capacitance and the fast corner with 12% less. The failing path has two ``sg13g2_xnor2_1``
cells driving 161 fF and 120 fF, with slews of 2.07 and 1.55 ns, and their delays grow nearly in step
with the load. The flow now scales the platform's wire estimates at each corner, reads each corner's
copy of the extracted parasitics with its capacitance scaled, and the routed repair aims 0.35 ns
past setup and keeps slew and load 12% inside their limits, since it times its own extraction at
nominal. The flow's routed timing check read -0.330 ns on the failing layout, against the
sign-off's -0.297 ns, so it now fails where the sign-off fails.

Result
------

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow setup / fast hold (ns)
     - Sign-off setup / hold (ns)
     - Clocks
   * - First at the new outline
     - +0.096 / +0.057
     - +0.073 / +0.036
     - 1 pin at 307 ps
   * - Sinks moved
     - +0.209 / +0.103
     - +0.045 / +0.084
     - 4 pins, 245 ps at most
   * - Strong leaves, own leaf buffers
     - +0.138 / +0.100
     - -0.297 / not read
     - not run
   * - Corner capacitance (commit c8a0d84)
     - +0.310 / +0.076
     - +0.333 / +0.080
     - pass

In the last layout the first global route reported ``4671 gcell edges exceed the adjusted capacity
by 12014 tracks; all have free tracks``, and its six repair rounds ended at -0.454 ns with the
scaled estimates. The routed repair closed setup, and the router left no violation. The clock tree
has a wider spread than before (0.81 ns over all registers at the slow corner, 0.39 ns in the first
layout), from the moved sinks and the resized leaves. The registers behind the ports lie within
0.41 ns of one another. The layout has 107,321 cells, 2.055 mm2 of standard cells and a routed
utilization of 65.4%.

Whole sign-off run
------------------

The whole sign-off ran on this layout (62 minutes with twelve cores, DRC with the extra rules).
Every check passed but DRC::

    PASS  slack        39 of 39 items passed, 210 s
    PASS  clocks       16 of 16 items passed, 391 s
    PASS  ir           2 of 2 items passed, 967 s
    FAIL  drc          3 of 6 items passed, 3743 s
            fail rule/NBL.c: 61 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
            fail rule/NBL.d: 394 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
            fail rule/NW.b1: 519 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
    figures: ... setup_slack_ns=0.33257 hold_slack_ns=0.079789 ...
    SIGNOFF FAIL mdfe (not signed off): 28 passed; failed: drc

The 1,490 markers all lie along macro edges that face standard-cell rows. The rows stopped 0.96 um
from a macro, and a cell's n-well reaches 0.24 um past the cell, which left 0.72 um of p-well
against the macro's n-well and buried layer at its edge, where the deck asks for 2.2 um. Along the
top and bottom edges only every other row breaks the rule, the one whose n-well half faces the
macro. Run r09 cuts the rows 2.88 um from every macro.
