r14: release 1.2, the status-copy reset changed on the routed layout of 1.1
===========================================================================

Synthesis of release 1.1 warns that the status copy of the register file (``status_copy_q``) and its
flag suppression (``suppress_q``, ``suppress_count_q``) reset from the AND of two synchronizer
outputs. The new reset-structure check (``make reset-structure``) confirms it on the 1.1 netlists
and finds nothing else::

    FAIL reset driver u_regs._1124_ (sg13g2_and2_2 pin X), net u_regs._0371_: logic of synchronizer
    outputs u_regs.u_reset_sync_core_seen, u_regs.u_reset_sync_reg and ports reg_rst_n, rst_n,
    test_mode; reaches RESET_B of 35 registers: u_regs.status_copy_q[0]$_DFF_PN0_, ...

The fix (``eco/eco1_status_reset.patch``, specification section "Reset scheme") joins both reset
pins ahead of one new synchronizer on ``reg_clk``. It was made as an ECO on the routed layout of
release 1.1, which make rebuilds from the frozen sources. The start DEF of this run has the digest
``7a4d861feffd661556dc2822a4ee07ecfa4386ba694352c3a9d4d4473717938f`` (``eco/start_def.sha256``,
checked by ``make eco-start``). Run r13 recorded no digest of its DEF, so the two cannot be compared
directly. The abstract and the six timing views that make writes from this database are byte for
byte those of run r13 committed in ``views/``, so the database is taken to be r13's.

The ECO
-------

``eco/eco_plan.py`` compares the netlist of the frozen RTL with that of the patched RTL, both from
the frozen synthesis script. Synthesis restructures logic far from the change (4,483 register inputs
differ in structure), so it compares register inputs by value on 512 random patterns. It finds the
35 register reset pins above changed, two new registers and two gates to copy, and joins the mux's
select to the existing inverter of ``test_mode``. The ECO steps then work on the routed database, a
database after each:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - What it does
   * - ``1_patch``
     - The two synchronizer stages (scan flops, in chain 15 after ``u_regs.address_q[0]``), the AND,
       the mux and a tie cell. The old AND's net keeps its buffer tree and takes the mux as driver,
       and the AND is removed. The stages' clock comes from the nearest ``reg_clk`` leaves with room
       (``clknet_leaf_14_reg_clk`` and ``_15_``).
   * - ``2_spares``
     - 122 spare clusters of 13 cells (floorplan and clocking, section "Spare cells")
   * - ``3_place``
     - Every start cell locked, fill removed, the new cells legalized, the fill put back where no new
       cell lies (2,072 fill cells displaced) and the gaps filled anew
   * - ``4_route``
     - Incremental global route, the wires of the 501 nets that are new or changed their pins
       destroyed, and detailed routing
   * - ``5_finish``
     - Final database, DEF, netlist and parasitics, with the timing report. It stops the ECO if the
       change leaves negative slack or a router violation, since it repairs nothing.

The steps take about a minute on eight threads, and ``make eco-checks`` runs the project's checks of
the routed block on the result.

Results against r13
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (release 1.1)
     - r14 (release 1.2)
     - Target
   * - Cells added, removed, resized, moved (sign-off)
     -
     - 1,591, 1, 0, 0
     - at most 1,591 (patch 5, spares 1,586, repair 0), at most 1, none, 0
   * - Nets routed again (sign-off, against the start; the ECO destroyed and routed 501)
     -
     - 844
     - stated
   * - Setup slack, sign-off
     - +0.576 ns
     - +0.576 ns
     - at least +0.566 ns
   * - Hold slack, sign-off
     - +0.069 ns
     - +0.069 ns
     - at least +0.059 ns
   * - Power, sign-off
     - 107.99 mW
     - 108.00 mW
     - at most 108.49 mW
   * - Setup and hold, flow report (slow, fast)
     - +0.570 and +0.090 ns
     - +0.565 and +0.091 ns
     -
   * - Router violations
     - 0
     - 0
     - 0
   * - Incremental global route, gcell edges over capacity
     - 158 edges, 271 tracks (same route on the start)
     - 158 edges, 271 tracks
     - no more than the start
   * - Routed cells, cell area
     - 117,683, 2,147,302 um2
     - 119,273, 2,165,826 um2 (1,591 added, 1 removed)
     -

The first global route of the flow (43 tracks over on 36 edges in r13) is not run again by an ECO,
so the table gives the incremental global route, whose report counts the whole routed layout. It is
the same on the start and on the changed layout.

The reset-structure check passes on the ECO's routed netlist, with five synchronizers found and
1,138 reset pins behind their bypasses, and fails on the routed netlist of 1.1 as it must. The
equivalence proof of the routed netlist against the patched RTL took 13 s. The scan flush shifts
through all 16 chains (18,529 flops, chain 15 now 270 long), and the four-state reset run, the port
clocks, the stall paths, the flop coverage (spare flops explained as such) and the SRAM loads pass.

Spare cells
-----------

The 122 clusters hold 1,586 cells with 18,373 um2, 0.86% of the cell area. No register lies farther
than 142.7 um from a placed cluster. 23 spare cells could not be placed within 12 rows of their
cluster's point in the crowded centre and were moved up to 180 um by the legalizer, so a cluster's
cells can lie apart (the spread of each cluster is in ``build/eco/reports/spare_clusters.csv``).

.. image:: eco.png
   :width: 600
   :alt: Changed layout with the patch's cells and the spare clusters marked

Sign-off
--------

``signoff run signoff/mdfe-eco1.toml --record`` on the build of commit 8ac9f52 (ten jobs, 69 minutes),
excerpts::

    PASS  frozen       7 of 7 items passed
            pass placement: 0 changes
            pass clock_tree: 0 changes
            note: placement: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 124 changes
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  slack        39 of 39 items passed
      setup/func/slow_1p08V_125C  0.57594 ns, u_prof_mem_0.u_macro/B_DOUT[0] to u_prof_mem_0.rdata[0]/D
      hold/func/fast_1p32V_m40C   0.078422 ns, u_frame_end.mantissa_a_q[5] to u_hist_mem_0.u_macro/A_DIN[53]
      hold/shift/fast_1p32V_m40C  0.069174 ns, scan_in[2] to u_cov_mem_0.rdata[0]/SCD
    PASS  ir           drop/VDD 0.0915 %, drop/VSS 0.10825 % (at most 3)
    PASS  coverage     7 of 7 items passed
    PASS  mutants      2 of 2 items passed (27 of 30, control 19 of 20)
    PASS  drc          3 of 3 items passed, 4127 s (main and extra rules)
    PASS  lvs          11 of 11 items passed
    PASS  goals        8 of 8 items passed
      cells_moved 0 (at most 0), cells_removed 1 (at most 1), cells_added 1591 (at most 1591)
      setup_slack_ns 0.57594 (at least 0.56589), hold_slack_ns 0.069174 (at least 0.05918)
      power_mw 108 (at most 108.49)
    figures: cells_added=1591 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=844
    SIGNOFF PASS mdfe-eco1: 31 passed; not applicable: levels, faults, record

``make signoff SIGNOFF_ARGS=--release`` in one call from a clean clone of df345ee then rebuilt both
layouts with the same DEF digests (start ``7a4d861f...``, ECO ``60d771bb...``) and ended ``SIGNOFF
PASS mdfe: 31 passed`` and ``SIGNOFF PASS mdfe-eco1: 32 passed`` (record 16 of 16 each) in 74
minutes 29 seconds on eight threads.

The worst paths are those of r13, which the change does not touch. The clock-tree exceptions are the
two new synchronizer stages and the 122 spare flops.

Not checked
-----------

The status reads after a reset that the review of the change found wrong in 1.1 (design review rows
E1 to E3) were not changed and are stated in the interface document instead. A fix needs RTL that
the spare cells now allow as a metal-only change. The first global route was not run on the changed
layout. Glitch power is not counted.
