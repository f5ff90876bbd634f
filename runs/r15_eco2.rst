r15: release 1.3, the status reads after a reset, changed in the metal layers of 1.2
===================================================================================

The review of release 1.2 left three faults in the register port's ``STATUS`` reads after a reset
(design review rows E1 to E3). After ``reg_rst_n`` alone, at power-up or after both resets, the first
read returned zeros in the core's bits, so a host that reads and clears the sticky flags at once
missed them. After a core reset a read could show ``core_reset`` and ``weights_invalid`` both 0
while the core cleared its memories. And ``rst_n`` cleared the status copy in mid-cycle, so a read
captured in that cycle could mix two states. The fix (``eco/eco2_status_reads.patch``, specification
sections "Register port" and "Reset scheme") adds a valid flag to the status copy and holds a read
until it may show the copy, resets the copy's ``weights_invalid`` bit to 1 as the core does, and
clears the copy on a core reset through the data input of its reset synchronizer, by a register on
``reg_clk``. It was made on the routed layout of release 1.2 in Metal1 to Metal3 alone, on the spare
cells that 1.2 placed.

Failing test first
------------------

The patch adds the bench run ``reset_reads`` (``+test=reset_reads``, joined to the reset ordering
line of the release 1.3 bench). It reads ``STATUS`` back to back through power-up, each reset alone
and both in either order, with sticky flags set, a frame count above zero, reads at 14 phases around
the ``rst_n`` edge and the memory clear after a core reset, and judges every read against the
model. ``make eco2-reads-fails`` runs it on the RTL of release 1.2, where it ends ``BENCH FAIL 85
errors``, first at the read after a register reset::

    ERROR at 618255.2 ns: reg_rst_n alone 0, first read: STATUS 00000000 with core_reset 0 is not
    the core's state after the reset, 00011800
    ERROR at 618315.2 ns: reg_rst_n alone 0, later reads: STATUS 00011800 still shows flags after
    the host cleared those of the first read, 00000000

On the patched RTL (``make eco2-reads``) it passes, with 1,992 reads judged and the longest wait
8 ``reg_clk`` cycles against the bound of 20. The bench's other runs pass on the patched RTL too.

The change on the layout
------------------------

The start is the routed layout of release 1.2 as make rebuilds it. Its DEF digest is
``60d771bbbf3d6408d540265ff321d9fa5f131a1caf58b08ddfbc8d1edd40774b``, that of run r14
(``eco/eco2_start_def.sha256``, checked by ``make eco2-start``, with a failure run on a DEF with one
wire moved). Compared by value with the 1.2 netlist (``eco/eco2_compare.py``, on random patterns and
again with the ``STATUS`` address held), the patched netlist changes the inputs of ``reg_ack_q``,
``rdata_q[6]``, the read data's clock gate and the status synchronizer's two stages, the reset pins of
the copy and the suppression in test mode, and adds the register ``status_valid_q``.

``eco/eco2_functions.txt`` gives the change as functions of spare cells, and ``eco/eco2_map.py``
carries each on the nearest free spare of its kind; an input that names a signal's buffer tree takes
the nearest net of that tree with room for one more load. All nine came from cluster 48, next to the
register port:

.. list-table::
   :header-rows: 1
   :widths: 18 16 18 48

   * - Function
     - Spare
     - Output
     - Inputs
   * - ``status_valid_q``
     - ``spare_48_flop``
     - ``eco2_status_valid``
     - clock from ``clknet_leaf_2_u_regs__0079_`` (the status copy's gated clock), reset from the
       copy's reset net ``net38143``, D from the scan mux
   * - scan mux
     - ``spare_48_mux2``
     - ``eco2_valid_scan``
     - A0 tie-high ``spare_48_high``, A1 the scan-out of ``u_regs.gen_zone[3].start_q[0]``, S
       ``scan_en_level1_664`` (nine loads now, see below)
   * - copy cleared
     - ``spare_48_nor2``
     - ``eco2_copy_cleared``
     - ``~core_reset_q`` (``u_regs._0065_``), the copy's reset (``net10716``)
   * - read hold select
     - ``spare_48_aoi21``
     - ``eco2_hold_select``
     - ``~core_reset_q``, ``status_valid_q``, copy cleared
   * - hold, inverted
     - ``spare_48_nand2``
     - ``eco2_hold_n``
     - ``STATUS`` decode (``net11108``, a buffered copy), hold select
   * - access opened
     - ``spare_48_oai21``
     - ``eco2_open_n``
     - hold, ``write_q``, ``request_q``; drives D of ``u_regs._0866_`` in place of ``~request_q``
   * - ``weights_invalid`` stored
     - ``spare_48_inv2``
     - ``eco2_weights_stored``
     - ``status_data_q[4]``; drives D of ``status_copy_q[4]``, which now keeps the inverse
   * - ``weights_invalid`` read
     - ``spare_48_inv1``
     - ``eco2_weights_read``
     - ``status_copy_q[4]``; drives ``u_regs._1004_`` of read data bit 6
   * - ``reg_rst_n`` for the status synchronizer
     - ``spare_48_buf2``
     - ``eco2_reg_rst_n``
     - ``reg_rst_n``'s buffer (``net23955``), which had room for one load, not two; drives the reset
       pins of both stages of ``u_regs.u_reset_sync_status``

One connection needs no spare: the first stage of ``u_regs.u_reset_sync_status`` takes
``core_seen_rst_n`` (``u_regs._0370_``) on D in place of its tie. The AND of both pins that fed the
stages' reset pins now feeds the test-mode bypass alone. The new flop sits in scan chain 15 between ``u_regs.gen_zone[3].start_q[0]`` and
``u_regs.gen_zone[3].end_q[2]``.

The steps, a database after each (``make eco2``, about a minute after synthesis):

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - What it does
   * - ``1_connect``
     - The connections of the mapping on the 1.2 database: 35 pins on 29 nets, the used spares' inputs
       taken off their tie nets. No wire is removed.
   * - cut
     - Each net that lost a pin (26 pins on 10 nets) loses the via onto that pin and then every wire
       and via of the lower layers that leads nowhere, back to its junction (102 items). Nothing on
       the layers above is removed, nor a wire that meets them. Five nets, four of them the cluster's
       tie nets, are left with their driver alone.
   * - ``2_route``
     - On a scratch copy read from the DEF, every other net becomes special wiring, so the router
       moves none of it. The ten new or emptied nets are routed whole, and each of the 13 nets that
       gained pins lends them to a branch net that is routed to an anchor on the net's own wire. The
       router may use Metal1 to Metal3 only: 1,044 um of wire, 475 um on Metal2 and 569 um on Metal3.
   * - splice
     - The new nets' wiring, and each branch's wiring added to its net's, go into the DEF of the cut
   * - ``3_finish``
     - The DEF read back, the netlist, extraction and timing. It stops on negative slack, a router or
       antenna violation, an unwired spare pin or a touched net over the fanout limit of 8.

The router's report of the scratch copy lists six Min Area markers, each on a net that lends a
branch and beside its anchor, where the scratch copy left out a stretch of that net's own wire. The
layout keeps that wire whole, so they are not in it, and the finishing step lists them apart
(``build/eco2/reports/route_violations.txt``). None other is left.

The first layout of the change left the ``STATUS`` decode's gate and ``reg_rst_n``'s buffer with
nine loads each, which the sign-off's electrical check failed. The mapping now takes inputs from a
buffered copy with room, and ``reg_rst_n`` goes through the cluster's spare buffer. Every net of the
scan enable tree already drives eight loads, so the spare mux's select makes ``scan_en_level1_664``
drive nine. The finishing step lists it and does not stop on it, since the scan enable is constant in
both timed modes, and the sign-off's electrical check does not count it; no spare buffer was left to
split that net.

Results against r14
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (release 1.2)
     - r15 (release 1.3)
     - Target
   * - Cells added, removed, resized, moved (sign-off)
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets routed again (sign-off, against the start)
     -
     - 29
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
     - 108.00 mW
     - 107.83 mW
     - at most 108.50 mW
   * - Setup and hold, flow report (slow, fast)
     - +0.565 and +0.091 ns
     - +0.565 and +0.091 ns
     -
   * - Router violations in the layout
     - 0
     - 0
     - 0
   * - Spares used and left
     - 0 of 1,586
     - 9 used (cluster 48), 1,577 left (1,089 logic cells)
     -
   * - Registers on ``reg_clk``, scan chain 15
     - 270, 270 flops
     - 271, 271 flops
     -

The power figure fell by 0.17 mW, which the sign-off's activity run gives for the slightly changed
bench of this release (the record timing check holds back each cube's last cell), not the change.

Masks
-----

``scripts/compare_layers.py`` compares the drawn metal and via layers of the start and final DEFs
shape by shape. Five masks change and eight keep every shape:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes, start
     - Shapes, final
     - Area that differs (um2)
   * - Metal1
     - 405,536
     - 405,541
     - 0.97
   * - Via1
     - 459,479
     - 459,484
     - 0.56
   * - Metal2
     - 364,076
     - 364,105
     - 107.32
   * - Via2
     - 432,730
     - 432,774
     - 3.40
   * - Metal3
     - 200,189
     - 200,209
     - 131.84
   * - Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged
     - unchanged
     - 0

Metal1 changes by the pads of the vias that the cut removed and that the branches added on cell
pins. The sign-off's ``[frozen]`` table holds the eight unchanged layers and the base layers.

Checks
------

The project's checks of the routed block pass on the change's layout (``make eco2-checks``): the
routed-block check with no router violation, timing of both modes at both corners, the equivalence
proof of the routed netlist against the patched RTL (18 s), the scan flush through all 16 chains
(18,530 flops, chain 15 now 271 long, through the spare flop and its mux), the four-state reset run,
the port clocks, the stall paths, the flop coverage (the used spare flop counted on its chain) and the
SRAM loads. The reset-structure check passes with the status synchronizer found as one with a
synchronous clear from ``u_regs.u_reset_sync_core_seen``, and fails on damaged copies: a clear taken
from a synchronizer on ``clk``, and (for the scan trace) a spare scan mux selected by ``test_mode``.
``eco/eco2_compare.py`` finds the routed netlist equal by value to the patched RTL's netlist at every
register, clock gate and macro input where the 1.2 layout equals its own.

.. image:: eco2.png
   :width: 600
   :alt: The change's window with the used spares and the new and cut wires marked

Sign-off
--------

``signoff run signoff/mdfe-eco2.toml --record`` on the build of commit 663f62f (ten jobs, 73 minutes),
excerpts::

    PASS  frozen       16 of 16 items passed
            pass placement: 0 changes
            pass base_layers: 0 changes
            pass clock_tree: 0 changes
            pass layer/Via3 ... layer/TopMetal2: 0 changes each
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
      setup/func/slow_1p08V_125C  0.57594 ns, u_prof_mem_0.u_macro/B_DOUT[0] to u_prof_mem_0.rdata[0]/D
    PASS  ir           drop/VDD 0.091333 %, drop/VSS 0.10817 % (at most 3)
    PASS  coverage     lines 98.811 %, branches 97.54 %
    PASS  mutants      26 of 30 caught (2 others proved equivalent), control 20 of 20
    PASS  drc          3 of 3 items passed, 4314 s (main and extra rules)
    PASS  lvs          11 of 11 items passed
    PASS  goals        9 of 9 items passed
      cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each)
      setup_slack_ns 0.57594 (at least 0.56594), hold_slack_ns 0.069173 (at least 0.059174)
      power_mw 107.83 (at most 108.5); note: nets_rerouted = 29, with no bound
    SIGNOFF PASS mdfe-eco2: 31 passed; not applicable: levels, faults, record

The first layout of the change failed the electrical check (two nets at nine loads), and that run
was stopped; the fix is described above. The mutant survivors of this run were the status
synchronizer's stages without reset, which the ``reset_reads`` run catches since a later commit, the
status request synchronizer's reset, bit 6 of the intake's weight-row address and the intake's empty
term (README, section "Status").

Not checked
-----------

* The hold paths through the reset-to-output arcs of the copy, the suppression and the valid flag
  (design review row V3) are left out of the sign-off's slack check. ``make eco2-reset-arcs`` times
  them with those arcs on: 29 endpoints, hold +0.551 ns (fast), setup +15.566 ns (slow).
* A ``STATUS`` read with ``clk`` stopped after a reset is never acknowledged (row V1); the interface
  document requires ``clk`` to run, and no bench run stops ``clk``.
* The two orders in which the core reset can be resolved were worked in the review with skewed
  copies of the RTL only; simulation without delays takes one order.
* A reset pin moving during a pending read in test mode (row V4) is stated, not simulated.
