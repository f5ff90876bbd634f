Design review
=============

Before design work began, the design was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Every fault below was shown with a failing
case, and the specification carries its fix. Rows R1 to R10 come from that review. Rows S1 to S4
come from a second review of the specification as written, and row N1 records a figure that differed
from the requirements without being a fault. Rows I1 to I3 were found when the sign-off configuration,
the constraints and the floorplan were checked against the routed block of run r09. Rows P1 to P6
come from the review of the clock-gating change of release 1.1 (unit gates, memory read registers,
MBIST gate), which was given the requirements, the specification and the proposed change. Rows E1 to
E6 come from the review of change 1 of release 1.2 (the status-copy reset), given the requirements,
the specification, the interface document and the patch. It worked each reset alone, both resets
moving in one ``reg_clk`` cycle in both orders, a reset during a read, a status copy and a flag
clear, power-up, and scan with ``test_mode``, cycle by cycle in both the 1.1 and the patched
register file. The patch itself changed no read in any of these cases. E1 to E4 were already in 1.1.
Rows V1 to V7 come from the review of change 2 of release 1.3 (the status reads after a reset), given
the requirements, the specification, the interface document and the patch. It worked the same cases
through the fixed register file, with a read during the first copy, a flag clear and the memory
clear, and scan with ``test_mode``, and ran the ``reset_reads`` run, two copies of the RTL that
resolve the core reset in opposite orders, and harnesses of the register file alone with random
resets, a stopped ``clk`` and ``test_mode`` high. It found no wrong read in functional mode with
``clk`` running.
Rows T1 to T10 come from the review of the 144 MHz speed grade of release 2.0, given the
requirements, the specification, the timing plan (floorplan and clocking, section "Timing margins"),
the constraints and the layout's reports at the global route of the third attempt in run r16. It timed the global-routed
layout at both corners with the flow's corner setup and worked the macros' Liberty tables against the
new period. It did not see the detailed-routed or extracted timing. Row T11 was found by the power
figures of run r18, not by a review.

Runs named in the last column, such as ``stalls``, are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A record is on the pins when ``m_axis_tready`` falls. An output register held only by the
       stall register, which acts a cycle late, loads the next record over the refused one. When
       ready returns, the held record is taken twice.
     - Serious
     - A two-entry register slice at the pins advances on ``m_axis_tvalid`` and ``m_axis_tready``
       from the pin. The stall register holds every other stage.
     - ``stalls`` run, with random ready patterns including one-cycle pulses and every record
       compared
   * - R2
     - ``m_axis_tready`` falls in cycle n and the stall acts in n + 1, but ``s_axis_tready`` is still
       high. The source completes a beat that a stalled port register never stores, and every later
       cell pairs the wrong halves.
     - Serious
     - The capture side of the intake ignores the stall. ``s_axis_tready`` is a register loaded with
       the inverted stall and room for two more beats. It falls two cycles after ``m_axis_tready``,
       and every accepted beat is kept.
     - ``workload`` run, with the source always valid, random sink stalls, the 3-cycle ready bound
       asserted and every beat counted
   * - R3
     - At the stall edge the address register already holds the next address with the memory enable
       high. The macro reads again, and the held read register captures the wrong word. A beam then
       uses the next zone's weights, and a profile bin takes its neighbour's sum.
     - Serious
     - The inverted stall gates every memory enable in the same cycle, both ports of the profile
       memories included. That path is timed like a clock-gate enable.
     - ``stalls`` run, with stall onsets in every phase of a cell. Placed timing report, stall to
       enable paths.
   * - R4
     - After power-up, or after ``rst_n`` alone in mid-frame, the first read-modify-write of a profile
       bin reads an undefined word. Profiles, moments, history and features of that frame are wrong,
       and readouts and unloaded weights show the same fault.
     - Serious
     - The first range bin of each window writes its bins instead of adding. After every core reset
       and after BIST the intake writes zeros to every weight, covariance and history word in 512
       cycles, with ``s_axis_tready`` low.
     - ``reset_core`` run, with ``rst_n`` alone in mid-traffic. ``readout`` run.
   * - R5
     - A gain written from 0x00FF to 0x0100 just before the core edge that samples it at frame start
       is taken as 0x01FF or 0x0000, or goes metastable, and holds for a whole frame. Two writes
       around frame start mix two configurations.
     - Serious
     - Shadow registers on ``reg_clk``, an apply command through a request/acknowledge handshake with
       two-stage synchronizers, and a copy into the core at frame start. A configuration write
       waits while an apply is crossing (see S1).
     - ``regs`` run, with writes and applies at random phases around frame start. Sign-off crossing
       check.
   * - R6
     - ``bist_start`` rises mid-cube, and BIST_EN rises while the weight memories are being read,
       which the macro datasheet forbids. The lanes then use March data as weights in every later
       frame, and nothing reports it.
     - Serious
     - BIST waits for a frame boundary and a drained pipeline, holds ``s_axis_tready`` low, and keeps
       every functional memory enable low from one cycle before to one cycle after each change of
       BIST_EN. It ends with the memory clear and sets ``weights_invalid``.
     - ``bist`` run, started mid-cube
   * - R7
     - The core acknowledges a readout command and ``rst_n`` is asserted 2 ns later. The acknowledge
       becomes a 2 ns pulse that ``reg_clk`` catches about one time in ten, and the command is either
       lost or run after the reset.
     - Moderate
     - Each reset is synchronized into the other domain and clears that end of every handshake. A
       command in flight is dropped and sets ``command_dropped``. The minimum reset length of 160 ns
       covers the round trip.
     - ``reset_core``, ``reset_reg`` and ``reset_both`` runs, with resets asserted in each cycle
       of a crossing
   * - R8
     - If L = 16 synthesizes to 135,000 cells, L = 8 comes nearer 105,000, and a frame then takes
       149,504 cycles against a budget of 76,000.
     - Moderate
     - L still follows the cell count, as the requirements ask, and is set lower if the first
       synthesis exceeds 150,000 cells. The frame budget follows L as 1,196,032 / L + 1,250 cycles,
       and the locked goal is revised with it.
     - First synthesis cell count. ``workload`` run, frame cycles.
   * - R9
     - The units add up to 89,000 cells, and 15% more gives 102,000, not the 105,000 stated. The
       locked ceiling of 210,000 cells lies above the 150,000 that sign-off can run at 130 nm.
     - Moderate
     - The estimate is corrected to 102,000. The ceiling stays at twice the figure of the
       requirements because it bounds only the synthesis settings, and a first synthesis above
       150,000 cells sets L lower.
     - First synthesis cell count
   * - R10
     - The channels (0.38 mm2) and the bands (0.57 mm2) were left almost empty, so the 2.1 mm2
       centre had to hold about 1.77 mm2 of cells (84%), with the broadcast, the weight buses, the
       rotator ring and the beam tree routed through it.
     - Moderate
     - Bands and channels are placement area, with blockage only in front of the macro pins. Units
       that need no lane go to the bands. The first placement is judged against a density of 70% in
       the centre.
     - First placement density map
   * - S1
     - A configuration write after an apply waited until the apply completed, which happened only at
       the next frame start. With no cube arriving, the register port never acknowledged the write.
     - Serious
     - The core copies the shadow into a staging set as soon as the apply arrives, and acknowledges
       at once. The staging set moves into the working set at frame start. A write now waits at
       most 8 ``reg_clk`` cycles.
     - ``regs`` run, with a write after an apply and no cube arriving
   * - S2
     - A sink that waits for ``m_axis_tvalid`` before it raises ``m_axis_tready`` is legal
       AXI4-Stream, but it deadlocks the block. The stall register resets to 1 and the stalled block
       produces no record, so the sink never sees ``tvalid``.
     - Serious
     - No design change, because the requirements fix the stall on TREADY alone. The sink rule in
       the interface document and the integration notes requires a sink that raises TREADY without
       waiting for TVALID, or else a register slice outside the block that is ready whenever it is
       empty.
     - The integration notes, section "The sink rule"
   * - S3
     - A reset of the register domain during an apply could change the shadow while the core copied
       it, and load corrupt settings into the core.
     - Moderate
     - The shadow has no asynchronous reset. It loads its defaults synchronously in the first
       ``reg_clk`` cycle after the reset ends, which is after the core has dropped the request. The
       minimum reset length of 160 ns ensures that order.
     - ``reset_reg`` run, with resets in each cycle of the crossing
   * - S4
     - Settings applied at frame start could change the results of the previous frame, whose drain
       and tracker update were still running.
     - Moderate
     - Frame start is the issue of the first cell of a cube, which comes only after the previous
       drain. The tracker latches its gains when the drain starts.
     - ``regs`` run, with applies around frame start and each frame compared with one configuration
   * - N1
     - The two-port 512x32 macro is 685.49 x 219.77 um (0.15 mm2) in the kit's LEF, not the
       0.08 mm2 estimated in the requirements, and its slow clock-to-output is 6.56 to 6.86 ns.
     - None
     - No fault. The floorplan's areas and the read-path margin use these figures.
     - Placed timing report, profile memory read paths
   * - I1
     - The sign-off listed every register of the register port as a qualified crossing. A core path
       that read the raw write-data register, which changes with every access, passed the crossing
       check as qualified, because its capture enable followed from the synchronized request.
     - Moderate
     - Each held group has its own crossing entry, with the registers that it reaches: the shadow
       configuration, the command and flag-clear masks, and the status sample. The design had no
       such path, and the RTL is unchanged.
     - Sign-off crossing check (296, 165 and 27 crossings). It fails with one group removed, and on
       a copy whose core reads the write-data register (run r12).
   * - I2
     - The flow platform's Liberty of the single-port SRAM gives its data outputs a maximum
       capacitance of 6.4e-14 pF, a limit that no load meets, and the constraints set none. The pins
       were held to no usable limit, and repair put a buffer on each of the 640 outputs.
     - Moderate
     - Both modes' constraints hold every SRAM data output to 64 fF, the value of the kit's own
       Liberty, and the flow reads the kit's views of the SRAMs.
     - Sign-off electrical check, capacitance items, and the ``macro-loads`` report (run r12)
   * - I3
     - Every wire of a stacked memory leaves its channel through the centre end, and the channels
       also held lane, tracker and register-file logic. The first global route overflowed the
       adjusted capacity by 12,046 tracks at the channel mouths and along the die edges (run r09).
     - Moderate
     - Each closed channel is a fence for its own memories' wrapper cells, and the channels are
       111.06 um high in place of 80.82 um.
     - First global route of run r12, and the congestion picture
   * - P1
     - The proposal put the output slice's load enables, which follow ``m_axis_tready`` from the pin,
       and the intake's beat enable, which follows ``s_axis_tvalid``, into unit enables. The unit
       gate's clock is earlier and the OR adds levels. If ``m_axis_tready`` rises late in a cycle
       with two words in the slice and the unit gate misses its setup, the spare word is lost and the
       front word is sent twice. The intake would take a stale beat.
     - Serious
     - No stream pin reaches a unit enable. The output unit uses the registered push and spare flag,
       which contain both slice enables, and the intake's beat gate stays on the free clock, with the
       framing counters behind it.
     - ``stalls`` and ``workload`` runs with the lockstep bench, slow-corner setup of every unit gate
       enable in the sign-off (run r13)
   * - P2
     - The stall now ends at unit gates, earlier in the tree than the leaf gates, behind an OR of up to
       nine terms. The intake's ``issue_op`` reaches its unit gate from several units' busy flags.
     - Moderate
     - Each unit enable is an OR of registered terms with the inverted stall at the last gate. The
       stall-to-enable paths are checked in the routed risk-path report.
     - ``risk-paths`` report and sign-off setup (run r13)
   * - P3
     - The proposal estimated idle at about 4 mW. By its own figures the memory change saves at most
       9.45 mW, the MBIST gate 1.45 mW and unit gates over leaf gates alone about 1.2 mW, because
       the free tree to the 360 remaining free-running flops keeps switching. Idle would be about
       5.6 mW.
     - Moderate
     - The control registers with a hold enable moved behind the unit gates, with their load
       conditions in the unit enables, and the lanes got one gate for all sixteen. Measured: 4.9 mW
       with unit gates over leaf gates alone, then the figure of run r13.
     - ``make power-modes`` (runs r13 attempt 2 and r13)
   * - P4
     - A read issued just before a core reset left the read register one word behind the 1.0 design
       after the reset, since the read-pending flag was cleared by reset.
     - Minor
     - Reset sets the read-pending flag, so the first capture cycle after reset loads the macro's
       output as before.
     - ``reset_core`` run with the lockstep bench
   * - P5
     - A unit gate clocks only gates and control registers, so a stuck-at-1 fault on its enable or on
       an OR input has no effect in any mode, about 150 faults that no pattern detects.
     - Minor
     - None. The faults are redundant by design and are stated in the integration notes.
     - None
   * - P6
     - The proposal's figures did not add up: 7.4 mW placed in a 7.2 mW group, 260 + 174 + 18 free
       flops against 468 (the lanes' 16 covariance flops were missing), and 30 new gates where the
       plan gave 22 or 23.
     - Minor
     - The run record gives the measured tables.
     - Run r13
   * - E1
     - After ``reg_rst_n`` alone, at power-up or after both resets, the first ``STATUS`` read returns
       zero in bits 2 to 6, 9 to 14 and 31:16, since the register domain's copy of the core's bits
       is still at its reset value. The next read shows the core's sticky flags and frame count
       again, so a host that reads and clears the flags at once misses them.
     - Serious
     - Release 1.2 stated the zero bits in the interface document, with a wait of 16 ``reg_clk``
       cycles after ``core_reset`` falls. Release 1.3 adds a valid flag to the status copy, set by
       the first copy after the copy's reset, and holds a ``STATUS`` read while ``core_reset`` is 0
       and the flag is clear (specification, section "Register port"). The wait is removed.
     - ``reset_reads`` run of release 1.3
   * - E2
     - ``weights_invalid`` resets to 1 in the core but to 0 in the status copy, so for one or two
       ``reg_clk`` cycles after ``core_reset`` falls a read shows ``core_reset`` and
       ``weights_invalid`` both 0 while the core clears its memories.
     - Serious
     - Release 1.3 resets the copy's ``weights_invalid`` bit to 1, the core's own reset value, so a
       read of the cleared copy shows it set. After ``core_reset`` falls, the read hold of E1 keeps
       every read waiting until the first copy taken after the core reset.
     - ``reset_reads`` run of release 1.3
   * - E3
     - ``rst_n`` clears the status copy during a ``reg_clk`` cycle in which ``rdata_q`` captures a
       ``STATUS`` read, so that read can return a mix of the old and the reset state.
     - Minor
     - Release 1.3 resets the copy asynchronously from ``reg_rst_n`` alone, which also resets
       ``rdata_q``, and clears it on the core reset through the data input of its synchronizer, by a
       register on ``reg_clk``. A read is held while ``core_reset`` is set and the copy is not yet
       cleared, so no read returns a mix (specification, section "Reset scheme").
     - ``reset_reads`` run of release 1.3; both orders in which the core reset can be resolved were
       worked in the review with skewed copies of the RTL (row V2)
   * - E4
     - ``reg_rst_n`` that falls within one ``clk`` cycle of the core taking a command lets the core
       carry out the command, while the port drops it without ``command_dropped``.
     - Minor
     - The interface document now says that such a command is carried out or dropped, and the port
       does not say which. The core takes the request one cycle before it can see the reset.
     - None
   * - E5
     - The specification said that the status copy is released exactly when the AND of the two
       synchronizers released it. The new synchronizer resolves on its own and can release one
       ``reg_clk`` edge before or after the register domain.
     - Note
     - The specification now says two or three edges, which no register can observe, because a
       status copy and a flag clear both wait for a handshake that the register domain's reset
       holds off.
     - ``reset_order`` run; the equivalence check of the change's netlist
   * - E6
     - With ``test_mode`` high the bypass passes the AND of both reset pins to the status copy, as
       in 1.1, so the rule that no logic drives a reset pin holds only in functional mode.
     - Note
     - The specification states the rule for ``test_mode`` low and asks a tester not to move both
       reset pins in one cycle. From release 1.3 the status synchronizer's raw reset is ``reg_rst_n``
       alone, and its bypass still passes both pins, so the request stands for test mode only.
     - Reset-structure check (``make reset-structure``), which follows the bypass as the
       synchronizer's output
   * - V1
     - With ``clk`` stopped, a ``STATUS`` read after ``reg_rst_n``, or after ``rst_n`` rises, is
       never acknowledged, since no status copy can arrive. Release 1.2 returned zeros.
     - Minor
     - The interface document and the integration notes now require ``clk`` to run whenever the host
       may read ``STATUS`` after a reset, and give the wait. A metal-only change cannot add a timeout.
     - None in the project's runs; the review's harness with a stopped ``clk``
   * - V2
     - Where the status synchronizer's first stage resolves the falling core reset one edge before
       ``core_reset_q`` does, a read captured at the second edge shows the last copy with
       ``core_reset`` 0. That is the state before the reset and legal, but the specification gave the
       wait as one or two cycles and the ``reset_reads`` run rejected the read.
     - Minor
     - The specification gives zero, one or two cycles and explains the case, and ``reset_reads``
       accepts the state before the reset up to the second edge after the fall.
     - ``reset_reads`` run; the review's copy of the RTL with ``core_reset_q`` sampling late
   * - V3
     - The hold paths from the status synchronizer's output through the reset-to-output arcs of the
       copy, the suppression and the valid flag, to ``rdata_q`` and ``reg_ack_q``, are not timed,
       since the timer leaves preset and clear arcs out. A hold miss there would mix a read again.
     - Note
     - None needed. ``make eco2-reset-arcs`` times these paths with preset and clear arcs on: 29
       endpoints, hold slack +0.551 ns at the fast corner and setup slack +15.566 ns at the slow
       corner on the layout of run r15.
     - ``make eco2-reset-arcs`` (a report, run with the change's checks)
   * - V4
     - With ``test_mode`` high, a reset pin that moves while a ``STATUS`` read is pending clears the
       copy and the valid flag between clock edges, so the acknowledge and the read data can resolve
       apart.
     - Minor
     - The interface document and the specification tell the tester not to move a reset pin while a
       ``STATUS`` read is pending in test mode.
     - None; a simulation without delays cannot show it
   * - V5
     - The integration notes still described release 1.2: zero bits and a host wait after resets,
       no wait of ``STATUS`` reads in the register port's timing, and spare flops in no scan chain.
     - Minor
     - The integration notes and the floorplan and clocking document are brought up to 1.3.
     - None; documents
   * - V6
     - A host that causes a core reset and then reads ``STATUS`` until ``core_reset`` is 0 can stop
       on a read that its request met before the register domain saw the reset, which shows the
       state before it.
     - Note
     - The interface document tells such a host to read until ``core_reset`` is 1 first.
     - None
   * - V7
     - The first status copy after a core reset is usually lost at the edge that releases the copy's
       reset, while its acknowledge is sent, so the first copy that counts comes one round trip later.
     - Note
     - The specification says so. The wait stays within the interface document's bound of 20 cycles
       (longest seen 8 in ``reset_reads``, 11 in the review's harness).
     - ``reset_reads`` run (wait bound)
   * - T1
     - At the global route of r16's third attempt the stall missed the history memories' enables by 0.67 to 1.40 ns.
       The frame-end unit's write and access enables for both history memories came from one
       ``a21oi_1`` at the centre that drove a 0.19 pF wire to both south corners (2.48 ns slew).
     - Fault
     - Each net into two or more memory wrappers gets a placed tree in the clock-tree stage, with a
       buffer beside each wrapper and a strong buffer at the driver. The next layout met setup at
       the global route (+0.018 ns) and after routing (+0.145 ns, flow's extraction).
     - Sign-off slack check; ``reports/stall_enables.rpt``
   * - T2
     - The timing plan said that with the wrapper borders kept only the stall crosses the die. The
       history memories' enables are shared by the RTL itself (the frame-end unit drives both), so
       their logic still crossed it.
     - Fault in the document
     - The plan now names the placed trees for nets into several wrappers as the fix, and keeps
       the wrapper borders for the weight memories, whose enable logic synthesis had merged.
     - Sign-off slack check
   * - T3
     - The two-port macro's clock-to-output at the slow corner is 6.45 to 6.86 ns, 6.77 to 7.21 ns
       with the 5% derate, against 6.944 ns. The kit gives no minimum cycle time, and its data sheet
       only says that the macro has a one-cycle data access, so nothing shows that the macro itself
       works with the next edge before its derated data is out. The single-port macro is marginal.
     - Risk
     - None possible from the kit's data. The nominal access fits in the period at the slow corner,
       and the read into the lead-clocked register is timed and met. The minimum cycle stays open
       until the kit states it.
     - None; open in the README
   * - T4
     - The plan said that the lead never costs hold at the macro inputs, since they are launched by
       registers clocked after the macro. They are launched by other units' registers, some clocked
       only 0.02 ns after the latest macro, and the macros' hold needs reach 0.64 ns at the fast corner.
     - Fault in the document
     - The plan now says that hold at the macro inputs is met by repair, with a margin of 0.1 ns, and
       that the lead gives it no guaranteed gain.
     - Sign-off hold check at the fast corner
   * - T5
     - At the global route the leads against the read registers reached 1.43 ns (C1) and 1.06 ns
       (W0), outside the 0.55 to 1.05 ns that the tree stage accepts, because the tree stage judges
       them on placement estimates.
     - Risk
     - After detailed routing each macro buffer is sized toward 0.85 ns on the extracted routes. The
       routed leads are 0.79 to 1.05 ns at the slow corner, and W4 (0.995 ns) and C0 (0.931 ns) stay
       above 0.9 ns with no slower cell left. A larger lead costs only setup at the macro inputs,
       which is met.
     - ``reports/11_eco.rpt``; sign-off slack check
   * - T6
     - The plan's budget for the stall to a memory enable used the aimed lead. The path loses the
       stall register's clock arrival less the macro's (0.98 to 1.1 ns), and the enable setup is
       0.34 to 0.55 ns.
     - Fault in the document
     - The plan now derives the budget from the two arrivals and the real setup.
     - ``reports/stall_enables.rpt``
   * - T7
     - The plan said that every port has its register right behind the pin. ``s_axis_tdata`` reaches
       ``u_intake.ready_q`` through eight levels of logic (+0.64 ns at the global route), and
       ``m_axis_tready`` reaches the enables of two clock gates clocked 1.0 ns before the mean (+0.85
       ns). The plan also said a late port register loses time, which holds for outputs only.
     - Fault in the document
     - The plan now states both exceptions and the direction of the clock's effect. All ports met at
       the global route and are checked by the sign-off in every corner.
     - Sign-off slack check; ``make port-clocks``
   * - T8
     - The spare-cell section and the integration notes described 1.2's spares (13 cells a cluster,
       off the chains, 18,259 scan flops on ``clk``).
     - Fault in the document
     - Both describe 2.0's clusters of 18 cells on two rows, with the 244 spare flops on the chains
       (18,503 scan flops on ``clk``). Shift hold into the spares is +0.10 ns at the fast corner.
     - ``make scan-flush``, ``make flop-coverage``
   * - T9
     - The plan's reset section still gave the 128 MHz round trip (60 + 23.4 = 83.4 ns).
     - Fault in the document
     - Corrected to 60 + 20.8 = 80.8 ns and 140.8 ns in all. The 160 ns minimum reset still holds.
     - ``reset_order`` and ``reset_reads`` runs
   * - T10
     - The specification, interface and integration notes still gave 128 MHz and 7.8125 ns.
     - Fault in the document
     - They describe the 144 MHz grade of release 2.0.
     - None
   * - T11
     - The spare-cell plan clocked the 244 spare flip-flops from the free ``clk`` tree in every
       cycle, so that the flush could shift through them. With the free tree to them they drew about
       5 mW: 8.07 mW idle against the 4 mW target, and 125.48 mW at the workload against 125 mW
       (run r18).
     - Fault
     - The spare flip-flops hang behind a clock gate of their own, whose test enable is ``scan_en``
       and whose enable is a register with its data tied low (floorplan and clocking, section
       "Spare cells").
     - ``make power-modes``; the sign-off's power check and goal; ``make scan-flush``
