r19: release 2.0, the spare flip-flops behind a clock gate
==========================================================

Run r18 closed timing at 144 MHz but missed the power goal: 125.48 mW at the sign-off's workload
against 125 mW, and 8.07 mW idle against the 4 mW target. ``make clock-tree-power`` on r18 put
4.88 mW in the 222 buffers of the free ``clk`` tree and 1.93 mW in 291 flops on the free clock, of
which 244 were the spare flip-flops, seeded on the free clock so that the scan flush shifts through
them (design review row T11). r19 puts them behind a clock gate of their own, built by make from
commit c83630a, eight threads.

Tries
-----

.. list-table::
   :header-rows: 1
   :widths: 6 44 12 38

   * - Try
     - Change
     - Setup, slow (ns)
     - What limited it
   * - 1
     - ``spare_clock_gate`` (``slgcp_1``) with its test enable on ``scan_en`` and its enable tied
       low; the spare flops on its gated clock ``spare_clock``
     - +0.132 (flow)
     - Closed, but ``make check-timing`` found 377 unconstrained endpoints in functional mode: with
       ``scan_en`` held low the tied gate is a constant, the spare flops have no clock, and the scan
       inputs behind them no launch. The sign-off's ``constrained`` check wants ``check_setup``
       clean.
   * - 2
     - The enable from a register of its own (data tied low, on a chain), added with the gate
       before placement
     - stopped
     - The tree stage found no tap for P1 within the lead window (0.533 ns best; a tap with 1.37
       ns was passed over as farther from the aim)
   * - 3
     - Taps with at least 0.55 ns preferred and the macro buffer sized down from there; leads
       measured again at the end of the tree stage, and macros whose lead fell under 0.75 ns hung
       again (W2 had fallen from 0.973 to 0.522 ns on the same tap, after repair)
     - -1.204 (global route), -0.908 (routed)
     - Recovery of the reset bypass from ``rst_n`` through chains of up to 60 slew buffers that
       the repair rounds of the global route had strung, each round adding more. Stopped.
   * - 4
     - Try 1's layout (the enable tied low up to the last stage, which repeats try 1 exactly at
       eight threads), and the register added by the last stage beside the gate on the routed
       layout, as a plain ``dfrbpq_1`` on the gate's own clock net
     - +0.132
     - The sign-off's ``structure`` check stopped on the netlist: the tie net had the register's
       name. The sign-off's ``electrical`` check: one pin, C0's ``A_BIST_BM[8]``, at 0.786 ns
       slew against 0.595 ns, held by a tie cell far from it over a wire round the macros.
   * - 5
     - The last stage renames the tie net, and moves each tie cell whose loads are all macro pins
       and that stands over 40 um from them beside those pins, outside the pin strip (241 cells)
     - +0.142
     - Closed; this is r19

Timing by the flow
------------------

After routing and the last stage (``reports/11_eco.rpt``)::

    corner   check    worst ns     total ns  failing
    slow     setup       0.142        0.000        0
    slow     hold        0.164        0.000        0
    fast     setup       2.030        0.000        0
    fast     hold        0.086        0.000        0

    clock    corner registers   min ns  mean ns   max ns   spread
    clk      slow      18504    1.028    2.747    3.287    2.258
    clk      fast      18504    0.457    1.157    1.305    0.848
    router violations 0

The earliest ``clk`` register is the gate's enable register, on the gate's own leaf near the root
(1.03 ns at the slow corner); without it the spread is that of try 1. The macros' clock pins
against their own read registers, slow and fast (ns)::

    W0 0.860 0.336   W1 0.961 0.323   W2 0.821 0.356   W3 0.910 0.341
    W4 0.871 0.318   W5 0.812 0.314   P0 0.873 0.321   P1 0.863 0.339
    C0 0.851 0.307   H0 0.728 0.230   C1 0.745 0.250   H1 0.806 0.309

``make check-timing`` on the same extraction gives functional setup +0.142 ns at the slow corner
and hold +0.086 ns at the fast corner, shift +25.881 ns and +0.086 ns, and no unconstrained
endpoint in either mode. The port registers' ``clk`` arrivals span 2.623 to 2.807 ns at the slow
corner (``make port-clocks``, spread 0.184 ns). The first global route overflows its adjusted
capacity by 1,486 tracks, at most 10 in one gcell (r18: 788), in the die margin beside H0 and H1
and at the inner corners of the east macros. The repair rounds leave 1,325 and the detailed router
no violation.

.. image:: congestion.png
   :width: 600
   :alt: Overflow of the first global route and after the repair rounds, run r19

Power
-----

``make power-modes`` on the routed block, in mW::

    mode      corner     total  internal switching   leakage     clock sequential   combin.     macro
    workload  typ      121.330    87.161    34.080    0.0883    14.846    37.667    34.415    34.405
    stall     typ        3.611     2.475     1.060    0.0756     2.301     0.464     0.019     0.827
    idle      typ        3.605     2.475     1.060    0.0689     2.301     0.459     0.018     0.827

Against r18 the workload falls by 3.9 mW and the idle block by 4.46 mW, to 3.6 mW, under the
4 mW target. The clock column falls from 5.13 to 2.30 mW idle, and the sequential one from 2.09 to
0.46 mW.

Spares and scan
---------------

``make spare-report``: 2,196 spare cells in 122 clusters, 1.79% of the 122,657 standard cells
without fill and 1.51% of their area. The median register lies 77 um from a cluster, and 35
registers lie over 150 um from one, up to 199 um (lane 14, in the gap between P1 and W3). The scan
flush shifts through all 16 chains (18,774 flops with the 244 spares). ``make flop-coverage``
finds every spare flop behind a clock gate and on a chain, and lists the gate's enable register as
off the chains, by design.

Sign-off
--------

The recording run (``signoff run signoff/mdfe-144.toml --record -j 12``) ended after 142 minutes::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      10 of 10 items passed, 9 s
    PASS  structure    7 of 7 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 391 s
    PASS  bench        16 of 16 items passed, 504 s
    PASS  electrical   19 of 19 items passed, 531 s
    PASS  slack        39 of 39 items passed, 544 s
    PASS  constrained  19 of 19 items passed, 1040 s
    PASS  power        4 of 4 items passed, 1994 s
    PASS  lvs          11 of 11 items passed, 2178 s
    PASS  gatesim      24 of 24 items passed, 2648 s
    PASS  mutants      2 of 2 items passed, 2773 s
    PASS  drc          3 of 3 items passed, 8496 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS mdfe-144: 30 passed; not applicable: frozen, levels, faults, record

The worst slacks of its timing, in ns: functional setup +0.131813 (slow) and hold +0.065703 (fast),
shift setup +25.899025 (slow) and hold +0.065730 (fast). Power at the workload is 121.40 mW, the
static drop 0.118%. Coverage is 98.81% of lines and 97.54% of branches, mutants 27 of 30 and 20 of
20. The figures are in ``runs/signoff.csv``.

.. image:: routed.png
   :width: 600
   :alt: Routed layout of run r19

Release run and clean clone
---------------------------

On the release commit e0de2bb (the design, flow and views of c83630a), the release run
``signoff run signoff/mdfe-144.toml --release -j 6`` on this build ended after 79 minutes::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      10 of 10 items passed, 9 s
    PASS  slack        39 of 39 items passed, 1172 s
    PASS  constrained  19 of 19 items passed, 3607 s
    PASS  gatesim      24 of 24 items passed, 4354 s
    PASS  mutants      2 of 2 items passed, 4749 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mdfe-144: 31 passed; not applicable: frozen, levels, faults

``make signoff SIGNOFF_ARGS=--release`` in one call from a clean clone of e0de2bb (empty build
folder, eight threads, beside the release run) rebuilt a routed DEF and netlist equal to this
build's (SHA-256), and ended after 85 minutes 53 seconds::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mdfe-144: 30 passed; not applicable: lock, frozen, levels, faults

The plain ``make signoff`` (extra DRC rules included) in one call from another clean clone of
e0de2bb, eight threads, rebuilt the same routed DEF and ended after 2 hours 44 minutes 48 seconds::

    PASS  drc          3 of 3 items passed, 8467 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mdfe-144: 30 passed; not applicable: lock, frozen, levels, faults

The clones had no lock beside them, so their lock check was not applicable. Both give setup +0.131813
ns, hold +0.065703 ns and 121.40 mW, as the recording run did.

Not met or not checked
----------------------

* The first global route's overflow (1,486 tracks) is worse than r18's and 1.3's 43.
* 35 registers lie over 150 um from a spare cluster.
* The gate's enable register is off the chains, so the gate's enable is not testable by scan.
* The early sign-off (``signoff run signoff/mdfe-144.toml --early``) on the placed layout
  ``7_detail_place.def`` fails ``constrained``: 133 endpoints unconstrained in each mode, all scan
  inputs (``SCD``) behind spare flops. There the gate's enable is still tied low; the timer takes the
  gated clock as constant in both modes, so the spare flops have no clock and launch nothing. The
  same early run on the routed layout ``final.def``, with the enable register, passes: lock,
  constrained (19 of 19), exceptions and sdc, ``SIGNOFF PARTIAL`` as an early run's best verdict.
  CI runs it on the routed layout.
