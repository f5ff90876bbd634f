r09: wells clear of the macros, and the whole sign-off
======================================================

The rows now stop 2.88 um (six sites) from every macro, for the well spacing that r08's DRC asked
for. The floorplan check's bound on the gap beside a macro grew with it. With the same flow as r08
the routed slow-corner setup then fell to -0.309 ns, and two causes were found in the paths.

Sinks across a macro
--------------------

The read registers of W0 were 0.78 ns later than the mean clock arrival. Their read-clock gate had
been moved, by r08's fix, from a leaf across a macro to another leaf of the tree 55 um away, and
that leaf's longer wire and larger buffer made the whole gated branch late. Each sink on a leaf
across a macro now gets a buffer of the leaf's own cell beside it, fed from the net that feeds the
leaf, so that it keeps its depth in the tree. After the clock-tree stage the spread over all ``clk``
registers was 0.21 ns at the slow corner, against 0.81 ns in r08.

Weak cells on long nets
-----------------------

The next layout missed by 0.051 ns, and an ECO round on the routed layout, at the corners'
capacitance, left it at -0.116 ns, since its estimates for the rerouted nets were optimistic. The
failing lane path had five nets of 0.12 to 0.19 pF, each on a cell of size 1 or 2, with slews up to
1.22 ns. The layout constraints now keep every slew under 0.8 ns, so repair buffers such nets from
placement on. Setup then held at every stage:

.. list-table:: Worst slack (ns) at the slow corner with 12% more capacitance, and at the fast corner with 12% less
   :header-rows: 1

   * - Stage
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - After the clock tree
     - +0.417
     - +0.280
     - +2.724
     - +0.095
   * - Global route, after two repair rounds
     - +0.094
     - +0.283
     - +2.833
     - +0.100
   * - Routed and repaired, extracted
     - +0.222
     - +0.372
     - +2.883
     - +0.127
   * - After the ECO stage, extracted
     - +0.217
     - +0.367
     - +2.875
     - +0.108

The slew limit added about 3,500 buffers: 113,823 cells routed, 2.113 mm2 of standard cells, 63.7%
placed and 67.2% routed utilization, against 62.0% placed at the frozen outline without it. The
first global route overflowed the adjusted capacity by 12,046 tracks on 4,638 gcell edges, all
with free tracks, and the router left no violation. The ECO stage rerouted 24 nets.

The whole sign-off run on this layout is recorded below.

Whole sign-off run
------------------

``signoff run signoff/mdfe.toml -j 12 --record`` on the layout of commit ef86488 took 76 minutes,
most of it in the DRC deck's extra rules on one core. Excerpts of its report, with notes::

    PASS  bench        15 of 15 items passed, 121 s
    PASS  crossings    6 of 6 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 194 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  electrical   19 of 19 items passed, 250 s
            note: 704 listed macro pins are held to the SDC's limits in place of their own
    PASS  corners      12 of 12 items passed, 257 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        39 of 39 items passed, 258 s
    PASS  clocks       16 of 16 items passed, 483 s
    PASS  power        4 of 4 items passed, 716 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 757 s
    PASS  rtl          7 of 7 items passed, 907 s
            note: not a full proof: 14 of 59104 compare points rest on 20000 random cycles
    PASS  gatesim      22 of 22 items passed, 996 s
    PASS  ir           2 of 2 items passed, 1135 s
            drop/VDD 0.13733 % (at most 3), drop/VSS 0.10908 % (at most 3), fed at the chip's TopMetal2 straps
    PASS  mutants      2 of 2 items passed, 1148 s
    PASS  lvs          11 of 11 items passed, 1269 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 4537 s
            note: density was not checked
    figures: ... cell_area_um2=2.1131e+06 ... power_mw=113.05 period_ns=7.8125 setup_slack_ns=0.24 hold_slack_ns=0.10483 ...
    SIGNOFF PASS mdfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack covers both modes, functional and scan shift, at the slow, typical and fast corners. The
figures are in ``runs/signoff.csv``. The flow's own routed timing read +0.217 ns setup and +0.108 ns
fast hold, within 25 ps of these. Not run by this sign-off: the kit's density rules, and the inside
of the SRAM macros, which are the kit's black boxes.
