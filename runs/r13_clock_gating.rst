r13: idle and clock-tree power
==============================

The block runs one frame and then waits for the next, so its average power at a small duty cycle is
mostly the idle figure. In release 1.0 (run r12) the block drew 17.73 mW idle between frames, more
than the 8.16 mW of a long sink stall, and its clock network had grown by 4.3 mW in the workload
since r09. This run finds where that power went, changes the clock gating and the clock-tree
stage, and lays the block out again at the frozen outline.

All power figures come from ``make power-modes`` (typical corner unless stated, activity of the
``workload`` and ``pauses`` bench runs on the final netlist, method in ``r11_power.rst``) and from
``make clock-tree-power``, which sums every cell's power (internal, switching of the nets it drives,
and leakage) by clock-tree level and by unit, lists the gates that open outside the workload, and
gives each unit's clock buffers, capacitance and routed clock wire (``scripts/report_clock_tree_power.tcl``,
``scripts/report_clock_wires.py``). A flop's figure includes its data pins.

Where the idle power went (r12)
-------------------------------

.. list-table:: Idle power of the r12 layout by clock-tree level, mW
   :header-rows: 1

   * - Level
     - Cells
     - Idle
     - Stall
     - Workload
   * - Root and branch buffers ahead of the gates
     - 344
     - 4.47
     - 4.47
     - 4.47
   * - Leaf gates on ``clk``
     - 171
     - 0.42
     - 0.33
     - 0.61
   * - Buffers behind the leaf gates
     - 3,523
     - 7.25
     - 0.01
     - 14.32
   * - Flops behind a gate
     - 17,827
     - 2.26
     - 0.02
     - 33.17
   * - Flops on the free clock
     - 417
     - 2.30
     - 2.30
     - 2.31
   * - SRAM clock pins
     - 12
     - 0.71
     - 0.71
     - 30.47
   * - ``reg_clk`` domain
     - 364
     - 0.26
     - 0.26
     - 0.26
   * - Logic
     - 194,379
     - 0.02
     - 0.01
     - 30.81

Eight gates were open in every idle cycle, those of the read registers of W0 to W5, C0 and C1,
whose enable was ``capture`` alone. Their trees and 512 registers took 9.6 mW. The read registers
of the fenced memories had 54 to 72 clock buffers each, against 11 in an open channel (W2, W5) and
in r09, because the tree builder keeps its buffers out of an exclusive region and served those
registers from outside the channel, one or two registers to a buffer. That was the tree growth from
r09 to r12: buffers behind the gates went from 9.39 to 14.32 mW in the workload and from 1.64 to
7.25 mW idle, while the tree ahead of the gates fell from 5.07 to 4.44 mW. The MBIST took 1.55 mW
in idle for registers that loaded every cycle and 88 buffers to reach them. The rest of the idle
figure was the free tree to 417 flops spread over every unit.

Change
------

The proposal went through a design review (``doc/design_review.rst``, rows P1 to P6). Its
faults changed it before layout: no stream pin reaches a unit enable, the stall enters each unit
enable at its last gate, the read-pending flag is set by reset, and the free-running control
registers moved behind the unit gates. The change as built:

* Each single-port memory wrapper loads its read register in the first capture cycle after a read,
  since the macro changes its outputs only on a read.
* Unit gates in eight units and one for the sixteen lanes clock each unit's leaf gates and its
  control registers. Each enable is 1 whenever a gate or register below it would load. 91 of the
  intake's 98 free-running flops sit behind its unit gate or its beat gate.
* The MBIST is clocked while a test runs and five cycles after it.
* In the flow, each unit gate is placed at the centre of its loads, the channel fences admit the
  tree's buffers while the tree is built, and a macro clock buffer whose taps are all early is sized
  in the tree stage.

Function is held by the locked bench (12 runs, frame cycles 74,789 as in 1.0) and by a lockstep
bench that runs the 1.0 RTL beside the design and compares the 240 outputs of every unit instance
in every half cycle of both clocks (``make lockstep``, 13 runs, 0 mismatches; a copy whose power
unit loses one enable term shows 1.28 million). Sequential equivalence from reset was proved for
the output, tracker, beam tree and MBIST units, and for the intake in eight steps. The proofs of the
power, frame-end and covariance units ended without an answer (budget exhausted), so for those
units the lockstep bench is the only check.

Attempts
--------

.. list-table:: Attempts against r12, routed layout
   :header-rows: 1

   * - Figure
     - r12 (1.0)
     - Attempt 2
     - Attempt 3
     - r13
   * - Idle, typical / slow (mW)
     - 17.73 / 14.55
     - 4.92 / 4.39
     - 3.01 / 2.86
     - 2.72 / 2.61
   * - Long sink stall, typical (mW)
     - 8.16
     - 4.93
     - 3.01
     - 2.72
   * - Workload, typical / slow (mW)
     - 116.46 / 96.60
     - 110.87 / 92.17
     - 110.46 / 91.84
     - 107.38 / 89.43
   * - Clock network in the workload (mW)
     - 19.54
     - 15.39
     - 15.16
     - 11.81
   * - Setup / hold, flow's extracted timing (ns)
     - +0.651 / +0.075
     - +0.401 / +0.086
     - +0.541 / +0.087
     - +0.570 / +0.090
   * - Overflow after global route (tracks)
     - 336
     - 518
     - 104
     - 43
   * - Cells, routed
     - 115,518
     - 116,935
     - 117,513
     - 117,683
   * - Cell area (um2)
     - 2,144,855
     - 2,150,986
     - 2,162,284
     - 2,147,302

Attempt 1, the proposal as first written, stopped in the tree stage (H0's macro clock lead of
0.69 ns at every tap, outside the 0.65 ns allowed there) and was dropped for the review's faults
before it was fixed. Attempt 2 had unit gates over the leaf gates only, with the free-running
flops left on the clock: 4.92 mW idle, 1.62 mW of it in 293 free-running flops and 2.17 mW in the
free tree to them. Attempt 3 moved those flops behind the unit gates. r13 is attempt 3 with the
fences open while the tree is built, on the same netlist: W1's read registers have 8 leaf nets in
place of 39, and buffers behind the gates draw 9.82 mW in the workload, about r09's 9.39. Its first
sign-off failed one item, the port buffer of ``rst_n``: setup repair in the placement stage had
rebuffered the reset from its pin. The ECO stage now puts a buffer beside the pin (commit 47f8381),
and that stage alone was run again; the figures in the last column are of that final layout.

.. list-table:: r13 by clock-tree level, mW
   :header-rows: 1

   * - Level
     - Cells
     - Idle
     - Workload
   * - Root and branch buffers ahead of the gates
     - 128
     - 1.37
     - 1.37
   * - Gates on ``clk`` (leaf and unit)
     - 180
     - 0.05
     - 0.49
   * - Buffers behind the gates
     - 3,389
     - 0.01
     - 9.82
   * - Flops behind a gate
     - 18,212
     - 0.02
     - 32.84
   * - Flops on the free clock
     - 47
     - 0.26
     - 0.27
   * - SRAM clock pins
     - 12
     - 0.71
     - 30.47
   * - ``reg_clk`` domain
     - 368
     - 0.24
     - 0.24

Idle is now 2.72 mW: the free tree to the unit gates and memory read gates (1.37 mW), the SRAM
clock pins (0.71 mW, ungated, since the macro clock taps set the read path's lead), 47 flops that
see the stream pins or synchronize (0.26 mW) and the register port's clock. Routed clock wire ahead
of the gates fell from 64.8 mm (r12) to 25.6 mm.

Sign-off
--------

``signoff run signoff/mdfe.toml --record`` on the final layout (commit 2e8f67f's flow and views,
60 minutes with twelve jobs) ended ``SIGNOFF PASS mdfe: 30 passed``, with the locked limits and the
locked testbench, and wrote ``runs/signoff.csv``. Lines from its report::

    PASS  slack        39 of 39 items passed
      hold/func/fast_1p32V_m40C   0.078123 ns, u_frame_end.mantissa_a_q[5] to u_hist_mem_0.u_macro/A_DIN[53]
      hold/shift/fast_1p32V_m40C  0.06918 ns, scan_in[2] to u_cov_mem_0.rdata[0]/SCD
    PASS  electrical   19 of 19 items passed
    PASS  power        108 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
    PASS  ir           drop/VDD 0.0915 %, drop/VSS 0.10833 % (at most 3)
    PASS  coverage     lines 98.824 %, branches 95.369 % (at least 90)
    PASS  mutants      27 of 30 caught (at least 85 %), control 18 of 20 (at least 70 %)
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    figures: setup_slack_ns=0.57589 hold_slack_ns=0.06918 power_mw=107.99 cell_area_um2=2.1473e+06

Setup holds by +0.576 ns and hold by +0.069 ns, now on a scan input in shift mode; the ``bist_start``
path of 1.0 (+0.020 ns) is no longer among the worst. The sign-off's power figure fell from 117.02 to
107.99 mW. Branch coverage fell from 97.4% to 95.4%: the stall arms of the valid registers that
moved behind unit gates are never taken, since a stall closes those gates first. Mutants fell from
28 of 30 and 19 of 20 to 27 of 30 and 18 of 20 (survivors in the README).

Not checked
-----------

Glitch power is not counted. The SRAM clock pins were not gated. The proofs named above as
without an answer were not settled. The MBIST mutant proof (``make mutant-proofs``) gave no answer
on the new RTL, where it proved in 7 s on 1.0.
