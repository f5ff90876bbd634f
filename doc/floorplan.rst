Floorplan and clocking
======================

The block is one flat macro with a core of 3,145.44 x 1,572.48 um. The six weight memories stand in
two stacks in the north-west and north-east corners, each next to the eight lanes it feeds. The two
profile memories sit against the north edge between the stacks, above the power unit that reads and
writes them every cycle. The covariance and history memories, whose paths are pipelined, fill the
two south corners. The centre stays open from the south pins to the north edge, and the snapshot
broadcast runs north from the intake without crossing a macro.

Coordinates below are in micrometres from the south-west corner of the core. The floorplan script
snaps every origin to the row grid (rows of 3.78 um, sites of 0.48 um), and the layout can differ
from these figures by less than one row.

Outline
-------

The macro sizes come from the kit's LEF views.

.. list-table::
   :header-rows: 1
   :widths: 40 22 10 14 14

   * - Macro
     - Size (um)
     - Count
     - Each (mm2)
     - All (mm2)
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 10
     - 0.150
     - 1.501
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 2
     - 0.151
     - 0.301
   * - Total
     -
     - 12
     -
     - 1.802

Note that the two-port macro is as large as the single-port one, not the 0.08 mm2 that the
requirements estimate. Utilization is counted as standard-cell area over the core area less the
macros. The first floorplan had a core of 3,120 x 1,561.14 um (413 rows), which leaves 3.068 mm2
beside the macros and holds the 1.90 mm2 of cells that the requirements give for about 105,000 cells
at 62%.

The outline was fixed at RTL freeze from the cell area of the frozen netlist as placed, with scan
flops, port buffers and placement repair in and before the clock tree: 1.949 mm2 (run r07). At 62%
that needs 3.144 mm2 beside the 1.802 mm2 of macros, so 4.946 mm2 of core. A 2:1 rectangle of that
area, rounded up to whole sites and rows, is 6,553 sites by 416 rows, or 3,145.44 x 1,572.48 um
(4.946 mm2). A die margin of about 20 um on every side holds the pins and the ends of the supply
straps. Snapped to whole sites, rows and tracks it is 20.16 um at the sides and 22.68 um at the top
and bottom, so the die measures 3,185.76 x 1,617.84 um (5.15 mm2), about the 5.0 mm2 of the
requirements. The layout's slew limit adds buffers in placement (63.7% placed in run r09), and the
clock tree, hold buffers and routing repair bring the routed block to about 67%.

Regions
-------

A weight stack is three macros with a 111.06 um channel under each, because every macro's pins face
south. The stack proper runs from y 774.90 to the north edge (797.58 um, with 1.44 um left above
the top macro). The channel under its lowest macro belongs to the band below. A corner pair is a
covariance macro on the south edge with its pins facing north and a history macro above it with its
pins facing south. Both open onto one 111.06 um channel, and the pair is 493.74 um high. The band
between stack and corner pair is then 1,572.48 - 797.58 - 493.74 = 281.16 um high.

The channels were 80.82 um high up to run r09. Every wire of a memory leaves its channel through the
centre end, and the first global route of r09 overflowed there and along the die edges beside the
stacks (run r07 and run r12). The channels took 90.72 um of the bands' height to reach 111.06 um,
which keeps every macro origin on the row grid.

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 12 30

   * - Region
     - x
     - y
     - Area (mm2)
     - Contents
   * - North-west stack
     - 0 to 784.48
     - 774.90 to 1,572.48
     - 0.63
     - W0 to W2 and the channels under W0 and W1
   * - North-east stack
     - 2,360.64 to 3,145.44
     - 774.90 to 1,572.48
     - 0.63
     - W3 to W5, mirrored
   * - North centre
     - 852.96 to 1,538.45 and 1,607.04 to 2,292.53
     - 1,349.46 to 1,572.48
     - 0.30
     - P0 and P1
   * - South-west pair
     - 0 to 784.48
     - 0 to 493.74
     - 0.39
     - C0, H0 and their shared channel
   * - South-east pair
     - 2,360.64 to 3,145.44
     - 0 to 493.74
     - 0.39
     - C1, H1, mirrored
   * - West band
     - 0 to 784.48
     - 493.74 to 774.90
     - 0.22
     - West pins, register file, BIST controller, tracker and covariance store. W2's pins face
       its top edge.
   * - East band
     - 2,360.64 to 3,145.44
     - 493.74 to 774.90
     - 0.22
     - Open placement area. W5's pins face its top edge.
   * - Centre
     - 784.48 to 2,360.64
     - 0 to 1,572.48, less P0 and P1
     - 2.18
     - Intake and output against the south pins, lanes 0 to 7 in the west half and 8 to 15 in the
       east half, beam tree, power unit and frame end

The weight stacks follow the lane split in the specification (section "Memories"). W0 to W2 feed
lanes 0 to 7 and W3 to W5 feed lanes 8 to 15, 192 bits on each side, and no weight bit crosses the
die. The lanes are placed in ring order, lanes 0 to 7 going north in the west half and 8 to 15 coming
back south in the east half. Every rotator hop is then between neighbours, and the two hops across
the middle close the ring at its north and south ends.

Macros
------

The x and y columns give the south-west corner of the placed macro. Every macro has its signal pins
on its south edge in R0, and the orientation decides which way they face.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 14 14 30

   * - Name
     - Instance
     - Orientation
     - x
     - y
     - Pins face
   * - W0
     - ``u_weight_mem_0``
     - R0
     - 0
     - 1,379.70
     - South, into the channel at y 1,268.64
   * - W1
     - ``u_weight_mem_1``
     - R0
     - 0
     - 1,077.30
     - South, into the channel at y 966.24
   * - W2
     - ``u_weight_mem_2``
     - R0
     - 0
     - 774.90
     - South, into the west band
   * - W3
     - ``u_weight_mem_3``
     - MY
     - 2,360.64
     - 1,379.70
     - South
   * - W4
     - ``u_weight_mem_4``
     - MY
     - 2,360.64
     - 1,077.30
     - South
   * - W5
     - ``u_weight_mem_5``
     - MY
     - 2,360.64
     - 774.90
     - South, into the east band
   * - P0
     - ``u_prof_mem_0``
     - R0
     - 852.96
     - 1,349.46
     - South, onto the power unit
   * - P1
     - ``u_prof_mem_1``
     - R0
     - 1,607.04
     - 1,349.46
     - South, onto the power unit
   * - C0
     - ``u_cov_mem_0``
     - MX
     - 0
     - 0
     - North, into the channel at y 191.34
   * - H0
     - ``u_hist_mem_0``
     - R0
     - 0
     - 302.40
     - South, into the same channel
   * - C1
     - ``u_cov_mem_1``
     - R180
     - 2,360.64
     - 0
     - North
   * - H1
     - ``u_hist_mem_1``
     - MY
     - 2,360.64
     - 302.40
     - South

P0 and P1 are spaced evenly across the 1,576.16 um between the stacks, with about 68.5 um on each
side and between them. These gaps let the channels of W0 and W3 open east and west into the centre.

Rows stop 2.88 um short of every macro, because the kit wants 2.2 um of p-well between a cell's
n-well, which reaches 0.24 um past the cell, and the n-well and buried layer at a macro's edge
(rules NW.b1 and NBL.d).

Each closed channel, under W0, W1, W3 and W4 and between the two macros of each corner pair, is an
exclusive region (a fence) that holds only the wrapper cells of the memories that open onto it: the
read registers, the write and BIST gating and the wrapper's clock gate. The flow makes the fences
after the scan swap, and before each legalization it adds to a fence the buffers, tree buffers and
tie cells that drive only its members or its macros' pins, since the tree builder and repair place
new cells outside every fence. The lanes, the tracker and the register file then stay out of the
channels, and their wires no longer crowd the channel mouths or run round the macros along the die
margins (run r12). The channels under W2 and W5 open onto the bands and are not fenced.

A hard placement blockage covers a 5 um strip in front of each macro's pin row, to keep pin access
free. After global placement, each read register, with any buffer that synthesis put in front of it,
is moved right in front of its macro's data pin, since the macro's clock-to-output leaves only about
0.28 ns for that wire (run r03). The bands are placement area like the centre, because the centre
alone cannot hold the cells. With the fences, the 0.52 mm2 of closed channels are about 14% full
and hold about 4% of the cell area, and the centre and bands take the rest. In the placement of run
r12 the centre's mean density is 74.8% and its peak 82.8%, over the 70% that the first placement
was to be judged against, and the bands sit at 50% to 79%. The density map is in the record of run r12.

Pins
----

The two streams are on the south edge in the FFT engine's order, and every other port is on the
west edge inside the west band. The north and east edges have no pins.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Edge
     - Pins
     - Span
     - Order
   * - South
     - 266
     - x 784.48 to 2,360.64
     - From west to east: ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,
       ``s_axis_tuser[0]``, ``s_axis_tuser[1]``, ``s_axis_tdata[0]`` to ``[191]``,
       ``m_axis_tdata[0]`` to ``[63]``, ``m_axis_tuser[0]``, ``m_axis_tuser[1]``,
       ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
   * - West
     - 120
     - y 497.52 to 771.12
     - From north to south in the order of the port table in the interface document (section
       "Ports")
   * - North, east
     - 0
     -
     -

The south pins are spread over the open edge between the two corner pairs, 1,576 um for 266 pins, or
about 5.9 um apart. The west pins fit the band at about 2.3 um apart. The pin coordinates of the placed
block are listed in the integration notes.

Power grid
----------

The grid has three layers. Metal1 rails follow every row. Horizontal Metal5 straps cross every
macro and join its Metal4 supply stripes to the TopMetal1 straps. Vertical TopMetal1 straps of
2.2 um, at a pitch of 75.6 um for each net, run over the full height of the core, join the Metal1
rails through via stacks, and are the block's supply pins. Metal5 straps across the whole core were
tried first, but the grid generator then left the Metal1 rails unconnected to TopMetal1, so Metal5
carries straps over the macros only and leaves the centre's Metal5 to signals. TopMetal2 carries nothing of the block and is left to the chip, whose
TopMetal2 straps cross the TopMetal1 straps and feed them. The static drop must stay within 3% per
rail with those crossings as the feed points.

The macros block Metal1 to Metal4 and bring their supply up as vertical Metal4 stripes. The strap
pitch is set by the single-port macro. Its ``VDD!`` stripes, apart from four, cover only the
periphery next to the pin edge, 38.83 um deep (47.05 um on the two-port macro), while ``VDDARRAY!``
covers the array above it. A VDD strap must therefore cross that strip of every macro, in either
orientation and wherever the macro lands, which holds when the pitch plus the strap width stays
below 38.83 um. We plan VDD and VSS straps of 2 um at a pitch of 35 um each. Metal5 has a track every
0.42 um, and a pitch holds 83 tracks, of which the two straps with their spacing take about 12. This
leaves about 86% of Metal5 for signals, which matters over the macros, where Metal5 is the only
signal layer. The static drop check sets the final widths and the TopMetal1 pitch, and its figures
are recorded in runs/.

Timing margins
--------------

Release 2.0 runs the core clock at 144 MHz, a period of 6.944 ns at the slow corner (1.08 V, 125 C).
Setup uncertainty is 3% (0.208 ns), and we take the 5% derate for on-chip variation off the whole
cycle (0.347 ns), which is slightly pessimistic. That leaves 6.389 ns for a register-to-register
path, 0.80 ns less than at 128 MHz. Every other figure of the requirements is in nanoseconds and
stays as it was: the register port at 50 MHz, scan shift at 25 MHz, the I/O budgets, hold
uncertainty of 50 ps, and hold timed at the fast corner.

The 128 MHz layout put 101 register endpoints within 0.9 ns of failing and 819 within 1.2 ns, so
about a hundred fail at the shorter period before any change. The plan below takes the classes of
path in the order in which they bind.

SRAM read path
~~~~~~~~~~~~~~

Every macro read is registered in the next cycle by flip-flops at the macro's pins. The macro's own
clock-to-output takes almost the whole cycle, and with the late derate it takes more than the
whole cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macro
     - Clock to data out, slow (ns)
     - Same with the 5% derate (ns)
     - Period less uncertainty (ns)
   * - Single-port 512x64
     - 6.42 to 6.59
     - 6.74 to 6.92
     - 6.736
   * - Two-port 512x32
     - 6.56 to 6.86
     - 6.89 to 7.20
     - 6.736

No macro can be clocked at the same time as its read register. The read register's setup (about
0.1 ns) and its wire come on top, and at the first placement, timed with ideal clocks, the read
paths missed by 0.36 ns on the single-port macros and by 0.50 ns on the two-port ones. We therefore
clock each macro ahead of its own read registers. The tree stage aims at a lead of 0.9 ns, accepts
0.55 to 1.05 ns, and after detailed routing the macro's clock buffer is sized down toward 0.85 ns.

The lead is taken against the mean clock arrival at the macro's own read registers, not against all
registers. Each read register bank sits behind its wrapper's read gate, and those banks are clocked
0.2 to 0.8 ns later than the mean, so a lead against the mean gave some macros far more than they
needed and others too little. Each macro buffer has a tap net of its own: four macro buffers on one
tap net slowed it by up to 0.6 ns between the tree and the global route, and took the lead of W4
down to 0.27 ns. Among the taps tried, one that gives at least 0.55 ns is taken before a closer one
that gives less, since a slower cell can take lead away but nothing adds it. The repair and
legalisation that follow the tree moved some leads by up to 0.45 ns on the same tap (run r19, try
2, W2 from 0.97 to 0.52 ns), so the tree stage measures every lead again at its end and hangs each macro
whose lead fell under 0.75 ns again, on the taps as they then stand.

The lead costs setup on the macro inputs, because they are captured that much earlier than the
read registers. The addresses and write data have several nanoseconds to spare. The enables
(``A_MEN``, ``A_WEN``, ``B_MEN``) carry the stall and have the least (see below). The lead gives the
hold at the macro inputs no guaranteed gain. The inputs are launched by other units' registers, some
clocked only a few picoseconds after the latest macro, and the macros need up to 0.64 ns of hold at
the fast corner, so hold there is met by repair with a margin of 0.1 ns. On the read side the macro
launches first, and the fastest clock-to-output at the fast corner (about 2.3 ns) is far longer
than the lead there (0.27 to 0.38 ns in the routed layout), so the read registers' hold is safe.

The kit gives the macros no minimum cycle time, and their data sheets say only that the macros have
a one-cycle data access. The nominal clock-to-output at the slow corner fits in the period, but with
the 5% derate the two-port macro's does not (up to 7.21 ns). The read into the lead-clocked register
is timed and met, but whether the macro itself accepts its next edge before that is not known from
the kit, and stays open.

Port budgets
~~~~~~~~~~~~

The requirements give each interface a budget outside the block in nanoseconds, so the part inside
shrinks by the full 0.868 ns. Most ports have their register right behind the pin. Two paths go further:
``s_axis_tdata`` reaches the intake's ready register through eight levels of logic, and
``m_axis_tready`` also reaches the enables of the output unit's front and spare clock gates, which
are clocked about 1 ns before the registers' mean.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 14 32

   * - Interface
     - Clock
     - Period (ns)
     - Outside (ns)
     - Inside, less uncertainty (ns)
   * - Stream in
     - ``clk``
     - 6.944
     - 3.1
     - 6.944 - 3.1 - 0.208 = 3.64
   * - Stream out
     - ``clk``
     - 6.944
     - 3.9
     - 6.944 - 3.9 - 0.208 = 2.84
   * - Register port
     - ``reg_clk``
     - 20
     - 9
     - 20 - 9 - 0.6 = 10.4

The port budgets count from the mean clock arrival at the registers (integration notes, section
"Port timing of the views"). An output register clocked later than the mean loses the difference, and an input
register, or a clock gate, clocked earlier than the mean loses it.

Stall
~~~~~

The stall register is loaded from ``m_axis_tready``, and within the next cycle its inverted output
must reach every clock-gate enable, every state-machine enable and every memory enable. No
multicycle exception is allowed. These are 195 clock-gate enables and 14 memory enables, spread over
the whole core. The path to a memory enable loses the stall register's clock arrival less the macro's (about 1
ns, since the stall register is clocked after the mean and the macro ahead of its read registers),
and the macros' enable setup is 0.34 to 0.55 ns, so it has about 6.389 - 1.1 - 0.55 = 4.7 ns. The
path to a unit gate loses the difference between the stall register's clock and the gate's, which
sits near the root of the tree (about 2 ns).

Synthesis merged the equal enable logic of the six weight memories into one gate for all of them,
because logic was optimised across the wrapper borders, and that gate's wire spanned the die. At 144
MHz it missed by up to 1 ns at the global route (a write enable at 2.4 ns slew), so release 2.0
keeps the wrappers' borders in synthesis. The two history memories share their enables by design,
since the frame-end unit drives both, and repair left that net as one small gate driving a wire to
both south corners. Every net into two or more memory wrappers therefore gets a placed tree in the
clock-tree stage, with a buffer beside each wrapper and a strong buffer at the driver (design review
rows T1 and T2).

Crossings
~~~~~~~~~

``reg_clk`` stays at 20 ns, so one ``reg_clk`` period is now 2.88 ``clk`` periods instead of 2.56.
The paths between the two clocks are bounded at one ``clk`` period (6.944 ns), the faster clock.
The request through its two-stage synchronizer takes at least two ``clk`` cycles (13.9 ns), so the
address and data that it qualifies settle a full cycle before they are used. The acknowledge and the
held read data cross into ``reg_clk`` and settle long before the two ``reg_clk`` edges that the
acknowledge takes. A faster ``clk`` only shortens the core's share of a handshake, so the
20-cycle bound on a STATUS read and the 160 ns reset length still hold (the round trip is now about
60 + 20.8 = 80.8 ns).

Clocks
------

``clk`` enters on the west edge and drives one tree to every core register, every clock gate and
the clock pins of all twelve macros. Each macro's clock pins hang on a buffer of their own, fed
from a net of the tree that arrives about 0.9 ns ahead of the macro's read registers (section
"SRAM read path"). Every pipeline register bank sits behind a clock gate, the kit's ``sg13g2_slgcp_1``, with
``scan_en`` on its test input. The fanout limit of 8 from the kit's Liberty applies to the clock
trees as to every other net.

Each unit's leaf gates hang on its unit gate (specification, section "Clock gating"). Before the
tree is built, every gate that drives other gates is moved to the centre of the gates and registers
that it drives, and legalized there. The tree builder then runs one trunk from the clock pin to
each unit gate, and fans out from the unit gate to that unit's leaf gates, so that a closed unit
gate stops the whole subtree behind it. The free tree from the pin carries only the unit gates, the
leaf gates of the register file and the memory wrappers, the few registers that see the stream pins,
the synchronizers and the macro clock buffers. The lane array's gate sits in the middle of the
lanes, and drives 80 leaf gates and 32 registers.

Behind two gates the registers are clocked about 0.2 ns later than in release 1.0, so near some
macros every tap of the free tree lies far ahead of the read registers. The macro's clock buffer is
then sized, or made a delay cell, during the tree stage, as it is again after routing.

The scan enable, the resets of 64 registers or more, and the BIST's drive registers, which reach the
BIST pins of all twelve macros, each get a buffer tree of their own before the clock tree is built,
placed from the loads up at the Liberty fanout of 8.

``reg_clk`` drives only the register file, which sits in the west band next to its pins and needs a
small tree. The two clocks are asynchronous. Commands and status cross through two-stage synchronizers
and request/acknowledge handshakes, and the staging copy in the core takes the shadow configuration
as data that the handshake holds stable. That data needs no synchronizer, but its delay must stay
below that of the request through its synchronizer, at least two ``clk`` cycles (13.9 ns). With the
register file in the west band this is easily met.

The clock latency from each clock pin to the registers, and the skew, are recorded from the routed
design in runs/.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own
domain. Each is also synchronized into the other domain, where it clears that end of every
handshake. ``test_mode`` bypasses the synchronizers for scan.

The minimum reset length follows from the crossings. A reset must be seen in the other domain, which
takes up to three cycles there (60 ns on ``reg_clk``), and then any handshake in flight must settle,
which takes its round trip of about three ``reg_clk`` and three ``clk`` cycles (60 + 20.8 = 80.8 ns).
That is 140.8 ns, which we round up to eight ``reg_clk`` cycles. Each reset must therefore be held
low for at least 160 ns. The same bound covers a register reset during an apply. The shadow has no
asynchronous reset and loads its defaults in the first ``reg_clk`` cycle after the reset ends. By
then the core has seen the reset, within three ``clk`` cycles, and dropped the request, and the
shadow never changes while the core copies it.

After the core reset ends, the intake clears every weight, covariance and history word in 512 cycles
(3.6 us) with ``s_axis_tready`` low.

Scan
----

Full scan uses ``sg13g2_sdfrbpq_1`` in 16 chains. Chains 0 to 14 are clocked by ``clk`` and chain 15
by ``reg_clk``, and no chain crosses a domain. The chains are stitched by location after global
placement. In shift mode both clocks run at 40 ns (25 MHz), with the tester's inputs and
outputs at a quarter of the period (10 ns). ``scan_en`` drives every scan flip-flop and every clock
gate, and gets a buffer tree of its own under the fanout limit. The chain lengths come from
synthesis and are recorded in runs/.

Spare cells
-----------

The layout seeds spare cells before placement, so that a functional fix can be made in the metal
layers alone. A cluster holds the cells that small fixes use: three inverters (two ``inv_1`` and an
``inv_2``), two ``buf_2``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``, two ``mux2_1``, a scan
flip-flop with reset (``sdfrbp_1``, which also gives Q_N) and one with set and reset
(``sdfbbp_1``). Their inputs are tied low by four ``tielo`` cells of at most seven loads each, and
the flip-flops' reset and set pins are tied high by a ``tiehi``, which makes 18 cells a cluster. The
cells stand side by side on two abutting rows, half of them on each, and are fixed in place.

The spare flip-flops have their data tied low, and the scan stitch puts them on the ``clk`` chains,
so the scan flush shifts through them. Their clock comes through one clock gate of their own,
``spare_clock_gate`` (``slgcp_1``), whose test enable is ``scan_en`` and whose enable is a register
of its own, ``spare_clock_gate_enable`` (a plain ``dfrbpq_1``), on the gate's clock net, with its
data tied low and off the chains: the spare flip-flops are clocked in shift and hold still in functional mode once the
register has loaded its first zero. A tie cell on the enable makes the gated clock a constant in the
functional mode's timing, where ``scan_en`` is held low, and left 377 scan inputs behind the spare
flip-flops unconstrained (run r19, try 1). The register placed before the tree moved the layout so
far that it did not close (tries 2 and 3), so the flow ties the enable low until its last stage,
which adds the register beside the gate on the routed layout. Clocked in every cycle, they and the free tree to them drew about 5 mW of the 8.07 mW idle
figure and put the workload 0.48 mW over its goal (run r18). A fix that uses one takes its data off
the tie, leaves it on its chain, and moves its clock pin to a leaf net of the logic that it joins.
The gates are ``dont_touch``, so that repair never takes them. The flip-flops are left free of it,
since the tree builder stops on a ``dont_touch`` flip-flop.

A fix must reach its cluster with short wires, so every register should lie within about 150 um of
one. The clusters stand on a square grid, and the farthest point from a grid of pitch p is p / sqrt(2)
from its nearest node, so a pitch of 200 um gives 141 um. The core (3,145 by 1,572 um) holds 16 by 8
such nodes. A node moves to the nearest pair of rows that holds a cluster clear of the pin strips and
wholly inside or outside a channel fence, and a node within 60 um of another is dropped. That leaves
122 clusters and 2,196 cells, 2.0% of the placed cells and 1.6% of their area. The median register
lies 77 um from its nearest cluster. 35 registers lie over 150 um from one (run r19), the farthest
of them in lane 14, in the gap between P1 and W3 at the north edge, up to 199 um, and that stays
open.

Cell budget
-----------

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Unit
     - Cells at L = 16
   * - ``mdfe_lane`` x 16
     - 62,000
   * - ``mdfe_beam_sum``
     - 6,000
   * - ``mdfe_tracker``
     - 6,000
   * - ``mdfe_power``
     - 4,000
   * - ``mdfe_cov_store`` and ``mdfe_output``
     - 3,000
   * - ``mdfe_regs``
     - 3,000
   * - ``mdfe_intake``
     - 2,000
   * - ``mdfe_frame_end``
     - 2,000
   * - ``mdfe_mbist``
     - 1,000
   * - Units
     - 89,000
   * - Clock tree, scan and repair, 15%
     - 13,350
   * - Total
     - about 102,000

The total is near the 105,000 cells of the requirements. The lane count L is fixed after the first
synthesis, as the value of 4, 8 or 16 (it must divide the 16 channels) whose cell count comes nearest
105,000. A first synthesis above 150,000 cells, the most that sign-off can run at 130 nm, also sets L
lower. The sign-off ceiling of 210,000 cells is twice the figure of the requirements and bounds only
the synthesis settings. The first synthesis cell count is recorded in runs/.

Frame budget
------------

A frame is 8,192 cells, and 1,024 of them feed the covariance. With L lanes a cell takes 128 / L
cycles and a covariance cell 144 / L more. The MAC work of a frame is then
(8,192 x 128 + 1,024 x 144) / L = 1,196,032 / L cycles. About 1,250 cycles are added for the profile
drain (512 cycles), the covariance write-back at the first three row ends (72 cycles each, as 144
entries are written two at a time), and about 520 cycles of pipeline fill and hand-over at the frame
boundary. The write-back of the
fourth row runs during the drain and adds nothing.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - L
     - MAC work (cycles)
     - Budget (cycles)
   * - 16
     - 74,752
     - 76,000
   * - 8
     - 149,504
     - 150,754
   * - 4
     - 299,008
     - 300,258

At L = 16 the sum is 76,002 cycles, which the specification rounds to 76,000. The budget is
measured by the rate bench (``make lane-rates``) at 4, 8 and 16 lanes, from the first
beat of one frame to the first beat of the next with cubes back to back, and its figures are
recorded in runs/. The first frame from idle is shorter than the later ones, because a later cube's
first beat is taken while the cube before it is worked, and its first cell then waits at the frame
boundary for the drain. The workload run of the sign-off's bench gives the first frame from idle. The source delivers a cube's 16,384 beats far faster
than the block works them, and ``s_axis_tready`` is low for most of a frame.
