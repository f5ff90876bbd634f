Integration notes
=================

Moorland-MDFE is one flat hard macro in IHP SG13G2 with a single instance in the SoC. It abuts the
range-Doppler FFT engine along its south edge, takes the engine's cubes on a 192-bit stream and
returns feature records on a 64-bit stream. The host reaches it through a request/acknowledge
register port on its own 50 MHz clock. The design behind these notes is in the specification, the
interface document and the floorplan and clocking document. The figures below are those of release
2.0, whose routed layout is run r19, unless a section names another release.

Release 2.0
-----------

Release 2.0 is the 144 MHz speed grade of the block. For the chip, these things change:

* ``clk`` has a period of 6.944 ns (144 MHz) in place of 7.8125 ns (128 MHz). ``reg_clk``, scan
  shift and every budget given in nanoseconds stay as they were (section "Clocks and timing").
* The layout is new from synthesis on, so the GDS, the routed netlist, the parasitics and every
  figure of the timing views are new, the clock latency and the port margins included (sections
  "Clocks and timing" and "Hand-off views").
* The spare cells are a new mix of 18 cells a cluster, and their 244 flip-flops are on the ``clk``
  scan chains, so those chains are longer, and the scan patterns must be generated again from the
  netlist of 2.0 (sections "Scan" and "Spare cells"). Their clock passes a clock gate that opens in
  shift alone, so in functional mode they stand still.

The ports, the pin places and layers, the outline, the metal layers that the block uses, its
supply pins, the function and the register map are those of release 1.3. The RTL carries the status
fixes of releases 1.2 and 1.3, so the register port behaves as in 1.3 (specification, section "RTL
freeze"), and the frame still takes at most 76,000 cycles. With cubes back to back every frame after
the first takes 75,333 cycles, and the first from idle 74,789 (rate bench, ``make lane-rates``).

Outline
-------

The outline is a rectangle of 3,185.76 x 1,617.84 um (5.15 mm2), a core of 3,145.44 x 1,572.48 um
with a margin of 20.16 um at the sides and 22.68 um at the top and bottom. It was fixed at RTL freeze
(RTL of commit b2fd0ba) from 62% utilization, counted as the standard-cell area of the placed
netlist (1.949 mm2, scan flops and port buffers included, before the clock tree) over the core area
less the macros (3.144 mm2), and release 2.0 keeps it. The derivation is in the floorplan and
clocking document (section "Outline"). The abstract and timing views of the routed block are
described in "Hand-off views" below.

Pins
----

The streams are on the south edge, on Metal4, and every other port is on the west edge, on Metal3.
The north and east edges carry no pins. Each pin is a rectangle of 0.30 x 1.00 um (1.00 x 0.30 um on
the west edge) at the die edge, the same in the LEF and in the routed DEF. Every pin stands where it
stood in release 1.3. The abstract check (``make abstract-pins``) holds the abstract of 2.0 to that
of 1.3 (``views/mdfe_v1.3.lef``) and finds the same outline and the same 388 pins in 469 shapes, the
supply pins included. The spans below give the pin centres in die coordinates, from the die's
south-west corner. The floorplan keeps the west pins within core y 497.52 to 771.12 um, which is die
y 520.20 to 793.80 um.

.. list-table::
   :header-rows: 1
   :widths: 9 9 7 20 55

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Order
   * - South
     - Metal4
     - 266
     - x 807.84 to 2,377.92
     - From west to east: ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,
       ``s_axis_tuser[0]``, ``s_axis_tuser[1]``, ``s_axis_tdata[0]`` to ``[191]``,
       ``m_axis_tdata[0]`` to ``[63]``, ``m_axis_tuser[0]``, ``m_axis_tuser[1]``,
       ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
   * - West
     - Metal3
     - 120
     - y 521.22 to 792.54
     - From north to south in the order of the port table in the interface document (section
       "Ports"), from ``clk`` down to ``bist_fail``

The south order is the FFT engine's own, so the stream wires between the two blocks never cross.
Every pin is listed with its layer and coordinates in "Pin coordinates", which matches the routed
DEF of release 2.0 as it matched those of runs r12 and r13. ``scripts/pin_table.py`` generates that
list from the placed layout. It is run with ``$PYTHON_EXE`` or ``python3`` after the flow has placed
the design, and reads the latest placed DEF in ``build/flow``.

.. toctree::
   :maxdepth: 1

   pin_table

Supply
------

The supply pins are the block's vertical TopMetal1 straps, in VDD and VSS pairs over the full height
of the core (die y 22.46 to 1,595.38 um). There are 41 VDD and 42 VSS straps, each 2.2 um wide, at a
pitch of 75.6 um for each net and 37.8 um apart between the nets. "Pin coordinates" gives the
first and last of each.

The chip feeds them with horizontal TopMetal2 straps that cross them. The block's static drop is
measured with the chip's straps at a pitch of 150 um for each net, VDD and VSS offset by half a
pitch, and with every crossing of a net's TopMetal2 and TopMetal1 straps as an ideal feed point. In
die coordinates the VDD straps are centred at y = 37.5 + 150 k um (11 straps, the last at 1,537.5 um)
and the VSS straps at y = 112.5 + 150 k um (10 straps, the last at 1,462.5 um). That gives 451 VDD
and 420 VSS feed points, which ``scripts/power_sources.py`` derives from the routed DEF for the
sign-off. The check assumes no strap width, because the feed points are ideal.

The chip must therefore provide:

* a VDD and a VSS TopMetal2 strap at each of these heights, or a denser grid that contains them,
* a TopVia2 connection at every crossing with a TopMetal1 strap of the same net,
* a drop down to its TopMetal2 straps that fits in what the block leaves of the chip's limit.

The block holds its own static drop to at most 3% per rail. The chip's drop down to its TopMetal2
straps adds to it, and the two levels must share the chip's limit between them. A chip grid of
another pitch or phase is not covered by the block's figure and must be checked again with its own
feed points.

TopMetal2 is left entirely to the chip. The block has signals only on Metal1 to Metal5 and supply on
Metal5 and TopMetal1. The chip may route its supply straps and its own signals on TopMetal2 across
the whole block.

Power
-----

The block draws its power from the one supply (1.2 V typical). Power has not yet been measured on
the layout of release 2.0, so the figures of this section are those of release 1.1 at 128 MHz. The
table gives the routed layout of run r13 with the switching activity of three bench runs on the
final netlist (``make power-modes``, method in the power record of run r11), and the sign-off's own
power check gave 108.0 mW for the workload at the typical corner on that layout. The activity per
clock cycle is the same at 144 MHz, so the switching power of release 2.0 will be higher, roughly in
proportion to the clock frequency.

.. list-table:: Power by mode, mW, release 1.1 at 128 MHz (r13)
   :header-rows: 1

   * - Mode
     - Bench run
     - Typical
     - Slow
     - Typical, every clock gate held open
   * - Sustained workload
     - ``test=workload``
     - 107.4
     - 89.4
     - 209.6
   * - Long sink stall (``m_axis_tready`` low)
     - ``test=pauses``, stall window
     - 2.7
     - 2.6
     - 136.3
   * - Idle between frames
     - ``test=pauses``, idle window
     - 2.7
     - 2.6
     - 145.1

The clock gates save 102.2 mW in the workload. Between frames and under a long stall every unit gate
is closed, and the block draws 2.5% of its workload power: the clock tree from the pin to the unit
gates, the SRAM clock pins, the few registers that see the stream pins and the register port's
clock. At a frame duty cycle d the average is about d x 107.4 + (1 - d) x 2.7 mW, so 8.0 mW at 5%.
The first beat of a frame needs no wake-up, since every unit gate opens in the cycle in which one of
its leaf gates does. Glitch power is not counted, since the runs have no cell delays.

Fill and density
----------------

Every gap in the block's rows is filled with the kit's plain filler cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``, 95,051 of them). Decap cells are not used, because they break the kit's rule
M1.b. The block has no metal fill and no fill on any other layer. The kit's density rules were not
run on the block, since the sign-off's DRC check leaves them out and says so in its note
("density was not checked"). The chip's fill step must therefore cover the block's area on every
layer that has a density rule, and the chip's density check must include that area. The abstract
blocks Metal1 to Metal5 over the whole block, so that fill has to be placed in the merged layout
against the block's own shapes, not through the LEF.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 6.944 ns
     - Core clock, 144 MHz. Every stream port is timed on it.
   * - ``reg_clk``
     - 20 ns
     - Register port, 50 MHz, asynchronous to ``clk``.

In scan shift both clocks run at 40 ns (25 MHz). The clock latency from each clock pin to the
block's registers is part of the timing views, and the chip's clock tree should balance its sinks
against it. The port budgets count from the mean arrival over each clock's registers, which
``make views`` prints for each corner with an ideal edge at the clock pin. The registers behind the
stream and register ports lie close together, and their spread comes from the port clock report of
``make port-clocks``. That report times the slow and fast corners only, with the functional
constraints and so with the driving cells on the clock pins. Its means are 0.032 to 0.104 ns later
than the views' means, except for ``clk`` at the fast corner, where the report's mean is 0.008 ns
earlier. The block keeps the spread under 0.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 30 22

   * - Clock
     - Corner
     - Mean arrival (ns)
     - Port registers (ns)
     - Spread (ns)
   * - ``clk``
     - Slow
     - 2.679
     - 2.623 to 2.807, mean 2.732
     - 0.184
   * - ``clk``
     - Typical
     - 1.691
     - Not reported
     -
   * - ``clk``
     - Fast
     - 1.135
     - 1.077 to 1.150, mean 1.127
     - 0.072
   * - ``reg_clk``
     - Slow
     - 0.911
     - 1.006 to 1.023, mean 1.015
     - 0.017
   * - ``reg_clk``
     - Typical
     - 0.574
     - Not reported
     -
   * - ``reg_clk``
     - Fast
     - 0.382
     - 0.410 to 0.418, mean 0.414
     - 0.007

Nearly every stream and register port is registered right behind its pin. Two inputs go further.
``s_axis_tdata`` also reaches the intake's ready register through eight levels of logic, and
``m_axis_tready`` also reaches the enables of the output unit's front and spare clock gates, which
are clocked about 1 ns before the mean (floorplan and clocking, section "Port budgets"). The
timing views include both paths. The budgets below are what the chip may use outside the block, in
both directions.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - Interface
     - Clock
     - Outside
     - Note
   * - Stream in (``s_axis_*``)
     - ``clk``
     - 3.1 ns
     - The FFT engine is adjacent.
   * - Stream out (``m_axis_*``)
     - ``clk``
     - 3.9 ns
     - ``m_axis_tready`` is registered, and also advances the output slice and opens the output
       unit's clock gates.
   * - Register port (``reg_*``)
     - ``reg_clk``
     - 9 ns
     -

``s_axis_tready`` falls at most three cycles after ``m_axis_tready`` falls (two in this design), which
matches the FFT engine's skid buffer. It is also low while the core is in reset or clearing its
memories, during BIST, and whenever the block has taken as many cells as it can hold. The block takes
a cube's 16,384 beats much faster than it works them, and the engine will see ``s_axis_tready`` low
for most of each frame.

Port timing of the views
~~~~~~~~~~~~~~~~~~~~~~~~

We checked the timing views of release 2.0 against these budgets port by port. Each input's setup
and hold arcs and each output's late and early clock-to-output arcs were looked up at a transition
of 0.1 ns on the clock and data pins, and at the loads of the functional constraints (15 fF on the
stream outputs, 30 fF on the register-port outputs). With the period T, the setup uncertainty u
(0.208 ns on ``clk``, 0.6 ns on ``reg_clk``), the outside budget B and the corner's mean arrival L
from the table above, the limits are:

* input setup at most T - u - B - L,
* input hold at most L - 0.05 ns, the hold uncertainty,
* clock-to-output at most T - u - B + L and at least L + 0.05 ns.

Each corner gives the view's worst value, the limit and the margin, in ns.

.. list-table::
   :header-rows: 1
   :widths: 16 13 17 17 17 20

   * - Interface
     - Check
     - Slow
     - Typical
     - Fast
     - Worst port
   * - Stream in (``s_axis_*``)
     - Setup
     - 0.080 / 0.957 / +0.877
     - -0.012 / 1.945 / +1.957
     - -0.048 / 2.501 / +2.549
     - ``s_axis_tdata[14]``
   * - Stream in (``s_axis_*``)
     - Hold
     - 1.972 / 2.629 / +0.657
     - 1.256 / 1.641 / +0.385
     - 0.847 / 1.085 / +0.238
     - ``s_axis_tdata[102]`` (slow), ``s_axis_tdata[1]`` (typical, fast)
   * - ``s_axis_tready``
     - Clock to output, max
     - 3.993 / 6.315 / +2.322
     - 2.456 / 5.327 / +2.871
     - 1.595 / 4.771 / +3.176
     - ``s_axis_tready``
   * - ``s_axis_tready``
     - Clock to output, min
     - 3.990 / 2.729 / +1.261
     - 2.454 / 1.741 / +0.713
     - 1.591 / 1.185 / +0.406
     - ``s_axis_tready``
   * - Stream out (``m_axis_*``)
     - Clock to output, max
     - 4.351 / 5.515 / +1.164
     - 2.684 / 4.527 / +1.843
     - 1.747 / 3.971 / +2.224
     - ``m_axis_tdata[63]``
   * - Stream out (``m_axis_*``)
     - Clock to output, min
     - 3.584 / 2.729 / +0.855
     - 2.244 / 1.741 / +0.503
     - 1.495 / 1.185 / +0.310
     - ``m_axis_tdata[1]``
   * - ``m_axis_tready``
     - Setup
     - -0.824 / 0.157 / +0.981
     - -0.556 / 1.145 / +1.701
     - -0.408 / 1.701 / +2.109
     - ``m_axis_tready``
   * - ``m_axis_tready``
     - Hold
     - 1.977 / 2.629 / +0.652
     - 1.235 / 1.641 / +0.406
     - 0.822 / 1.085 / +0.263
     - ``m_axis_tready``
   * - Register port in
     - Setup
     - -0.051 / 9.489 / +9.540
     - -0.031 / 9.826 / +9.857
     - -0.031 / 10.018 / +10.049
     - ``reg_wdata[8]``
   * - Register port in
     - Hold
     - 0.459 / 0.861 / +0.402
     - 0.293 / 0.524 / +0.231
     - 0.195 / 0.332 / +0.137
     - ``reg_addr[3]``
   * - Register port out
     - Clock to output, max
     - 1.754 / 11.311 / +9.557
     - 1.101 / 10.974 / +9.873
     - 0.729 / 10.782 / +10.053
     - ``reg_ack``
   * - Register port out
     - Clock to output, min
     - 1.514 / 0.961 / +0.553
     - 0.965 / 0.624 / +0.341
     - 0.646 / 0.432 / +0.214
     - ``reg_rdata[12]``

Every port meets its budget at every corner. The smallest margin is the hold of ``reg_addr[3]`` at
the fast corner (+0.137 ns), followed by the early clock-to-output of ``reg_rdata[12]`` at the fast
corner (+0.214 ns). Setup and the longest clock-to-output keep at least 0.877 ns, the setup margin
of ``s_axis_tdata[14]`` at the slow corner, which the intake's ready register (``u_intake.ready_q``)
sets. The hold margins bound the skew that the chip's own registers on these paths may have against
the block's mean arrival.

Two things change these figures in the chip's timer. A timer adds each output pin's own
capacitance (about 3 fF) to the load, which lengthens clock-to-output by about 0.01 ns. A timer that
keeps the clocks ideal also takes the block's internal clock latency out of the arcs (OpenSTA does
so from the views' clock tree path tables), so the figures above hold with propagated clocks only.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Reset
     - Domain
     - Minimum
     - After release
   * - ``rst_n``
     - ``clk``
     - 160 ns
     - Two or three ``clk`` cycles in the synchronizer, then the memory clear (512 cycles,
       3.6 us) with ``s_axis_tready`` low. ``weights_invalid`` stays set until a weight packet
       completes.
   * - ``reg_rst_n``
     - ``reg_clk``
     - 160 ns
     - The shadow loads its defaults in the first ``reg_clk`` cycle, and the port takes a request
       from then on.

Both resets are asserted asynchronously, and both clocks must run while a reset is held, because
each reset is released through a synchronizer and is also passed into the other domain. At power-up
both resets are asserted together for at least 160 ns and may be released in either order. The host
then loads the weights, writes and applies the configuration, and the engine may send cubes. Either
reset can later be used alone, and the interface document (section "Where requests meet") gives the
outcome. ``test_mode`` bypasses the synchronizers and must be low in functional mode, as must
``scan_en``.

As in release 1.3, the status copy of the register port is reset by a synchronizer on ``reg_clk``
whose raw reset is ``reg_rst_n`` and whose first stage takes the register domain's view of
``rst_n`` (specification, section "Reset scheme"), so ``rst_n`` also reaches a ``reg_clk``
synchronizer. A ``STATUS`` read after either reset waits, for at most 20 ``reg_clk`` cycles once
``clk`` runs, until it can show the core's state, and needs no wait by the host (interface document,
section "Registers"). In test mode the AND of the two pins reaches the status copy's reset pins
through the bypass, so the tester must not move both reset pins in one cycle.

The sink rule
-------------

``m_axis_tready`` stalls the whole block one cycle after it falls, as the requirements demand. A sink
must therefore raise ``m_axis_tready`` without waiting for ``m_axis_tvalid``. A sink that waits for
``tvalid`` first is legal AXI4-Stream but deadlocks this block. For example, the stall register
resets to 1, so after a reset the block holds ``m_axis_tvalid`` low until it sees ``m_axis_tready``
high, and such a sink never raises it. A sink of that kind must be connected through a register
slice outside the block that is ready whenever it is empty.

Register port
-------------

The host raises ``reg_req`` with the address, direction and data, and holds them until ``reg_ack``
is high for one cycle. An access normally takes three ``reg_clk`` cycles, and a configuration write
that meets an apply crossing to the core waits up to 8 more. As in release 1.3, a ``STATUS`` read
after a reset waits for the first status copy, up to 20 ``reg_clk`` cycles once both resets are
high, and for as long as ``clk`` is stopped, so a bus timeout must allow for that and ``clk`` must run
whenever the host may read ``STATUS`` after a reset. Configuration is written to shadow
registers and reaches the core only through the apply command, at the next frame start. The protocol,
the register map and the commands are specified in the interface document (sections "Register port",
"Registers" and "Commands").

BIST
----

BIST tests all twelve SRAM macros with a March test through their BIST pins. The chip raises
``bist_start``, an asynchronous level, and holds it high. The block finishes the cube or packet in
progress, waits for the pipeline to drain and for any running readout, and then runs the test with
``s_axis_tready`` low. It ends with the memory clear and raises ``bist_done``, and ``bist_fail``
is valid while ``bist_done`` is high. Both hold until ``bist_start`` falls, and a new test needs
``bist_start`` low and then high again. The test clears the weights, and the host must reload them
(``weights_invalid`` is set until it has). BIST does not run while ``test_mode`` is high.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chains 0 to 14 are
clocked by ``clk`` and hold 18,503 flops, from 1,192 to 1,485 a chain, the 244 spare flops among
them. Chain 15 is clocked by ``reg_clk`` and holds 271 flops. ``scan_en`` selects shift, and
``test_mode`` bypasses the reset synchronizers and holds BIST off. The tester's inputs and outputs
are timed at 10 ns, a quarter of the 40 ns shift period. In capture, ``clk`` and ``reg_clk`` must be
pulsed in separate cycles, or the captures across the two clocks must be masked, because no mode
times the paths between them.

A unit gate clocks only leaf gates and control registers whose own loads it covers, so a stuck-at-1
fault on a unit gate's enable, or on one input of the OR that forms it, changes nothing that a
pattern can observe. These faults, about 150, are redundant by design and belong in the ATPG run's
list of untestable faults. So do the faults of the spare flops' clock gate enable and of its
register ``spare_clock_gate_enable``, a plain flop off the chains with its data tied low: in capture
the spare flops hold what the last shift put in them.

Spare cells
-----------

The block carries 122 clusters of spare cells for a later fix in the metal layers alone (floorplan
and clocking, section "Spare cells"). The cells of cluster N are named ``spare_N_*``. Each cluster
holds ``inv1``, ``inv2`` and ``inv3`` (``sg13g2_inv_1``, ``inv_2`` and ``inv_1``), ``buf1`` and
``buf2`` (``sg13g2_buf_2``), ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``mux1`` and ``mux2``, and
two scan flops, ``flop`` (``sg13g2_sdfrbp_1``) and ``flopset`` (``sg13g2_sdfbbp_1``). The inputs
are tied low by ``tielow0`` to ``tielow3`` (nets ``spare_N_low0`` to ``low3``, the flops' data on
``low3``), and the flops' reset and set by ``tiehigh0`` (net ``spare_N_high0``). The 18 cells stand
on two abutting rows and are fixed in place.

The spare flops sit in the ``clk`` scan chains, so they already have their scan enable and their
place in a chain. Their clock comes from ``clk`` through the clock gate ``spare_clock_gate``
(``sg13g2_slgcp_1``), whose test enable is ``scan_en`` and whose enable is the register
``spare_clock_gate_enable`` (a plain ``sg13g2_dfrbpq_1`` on the gate's own ``clk`` leaf, data tied
low, off the chains), over the tree of the net ``spare_clock``: they are clocked in shift and stand still
in functional mode from the first ``clk`` edge on. A fix takes a spare's input off its tie net, connects the spare's pins, and routes
only the nets it touched. A flop put to use moves its clock pin from the spare tree to a leaf net of
the logic that it joins, and keeps its scan connections, so every chain keeps its length and order.
The gates are ``dont_touch``, so a fix clears that flag first.

The table gives each cluster's centre in die coordinates, the mean of its 18 cells' centres in the
routed layout (``doc/spare_clusters.csv``, written by ``scripts/spare_clusters.py`` from
``build/flow/final.def`` and the kit's cell LEF, given with ``--lef``). Every cell of a cluster lies
within 24.7 um of its centre. Clusters 0 to 121 run row by row from the south-west corner, on a grid
of 200 um. A cluster whose node fell on a macro, a pin strip or the edge of a channel fence stands
on the nearest pair of rows that holds it wholly inside or outside the fence, so some clusters sit
in the memory channels. The median
register lies 77 um from the nearest cluster (``make spare-report``). 35 registers lie farther
than 150 um from every cluster, the farthest of them in lane 14, in the gap between P1 and W3 at
the north edge, up to 199 um.

The spares take 2,196 cells, 1.8% of the routed cells and 1.5% of their area. Release 2.0 uses none
of them.

.. csv-table:: Spare clusters of release 2.0
   :file: spare_clusters.csv
   :header-rows: 1
   :widths: 20 40 40

Hand-off views
--------------

``make views`` writes the hand-off views of the routed block into ``build/flow/views``, and
``make views-update`` copies the abstract and the timing views of the functional, shift and scan
switch modes into ``views/``, where they are committed. The files of release 2.0 are these. The
views of releases 1.1 to 1.3 stay at their release commits, and ``views/mdfe_v1.3.lef`` keeps the
abstract of 1.3, against which the abstract check holds the pins and outline of 2.0.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``views/mdfe.lef``
     - Abstract view
   * - ``views/mdfe_slow.lib``
     - Timing view at the slow corner, 1.08 V and 125 C, from the slow views of the cells and the
       SRAMs
   * - ``views/mdfe_typ.lib``
     - Timing view at the typical corner, 1.20 V and 25 C
   * - ``views/mdfe_fast.lib``
     - Timing view at the fast corner, 1.32 V, with the cells at -40 C and the SRAMs at -55 C
   * - ``views/mdfe_shift_slow.lib``, ``mdfe_shift_typ.lib``, ``mdfe_shift_fast.lib``
     - Timing views of scan shift at the same three corners
   * - ``views/mdfe_scan_slow.lib``, ``mdfe_scan_typ.lib``, ``mdfe_scan_fast.lib``
     - Timing views of the switch between shift and capture at the same three corners
   * - ``build/flow/views/final.v``
     - Routed netlist, without the filler cells
   * - ``build/flow/views/final_slow.spef``, ``final_typ.spef``, ``final_fast.spef``
     - Parasitics of the routed layout at each corner. They are the nominal extraction with its
       capacitance scaled by 1.12 (slow) and 0.88 (fast) in the ``*C_UNIT`` line, and resistance
       unscaled.
   * - ``build/flow/views/mdfe_func.sdc``, ``mdfe_shift.sdc``
     - Constraints of the functional and scan shift modes, copied from ``constraints/``
   * - ``build/flow/views/final.gds``
     - Layout

Each timing view is written in a session of its own, with that corner's libraries and parasitics
and with propagated clocks, because with several corners loaded the fast view took the slow
corner's clock-to-output. The functional views are written with the functional constraints and the
shift views with the shift constraints, each without its ``set_driving_cell`` lines. A view could
otherwise count an input's driver into its arcs, the clock pins' included, and the chip would then
count its own driver twice.

Every timing view gives the die area as the area of the cell, 5,154,049.958 um2 (3,185.76 x
1,617.84 um), because that is what the block takes from the chip. The view writer gives the sum of
the cell areas instead (4,839,367.19 um2 in run r13 of release 1.1, not logged for release 2.0), and
``make views`` replaces it with the area of the routed layout's die box.

The functional view of the slow corner gives ``clk`` a minimum period of 6.802 ns, 0.142 ns under
its period, which is the worst setup slack of the routed layout at that corner.

The shift views name their libraries ``mdfe_shift_slow``, ``mdfe_shift_typ`` and
``mdfe_shift_fast``, and the cell in them is ``mdfe``, as in the functional views. A chip therefore
reads the views of one mode at a time, the shift views for its scan shift timing and the functional
views for everything else. The clock periods and the tester's budgets are not part of a view. They
stay in the shift constraints (both clocks at 40 ns, 10 ns outside for every scan port).

The views leave out the following, and the chip must carry it where it applies:

* The view writer drops path exceptions with ``-through`` or ``-to``. The bounds of one ``clk``
  period (6.944 ns, clock latency ignored) on ``bist_done``, ``bist_fail`` and ``scan_out[15:0]``
  are therefore missing from the functional views, and the chip must apply them itself. In the
  shift views the dropped exceptions are the bounds between ``clk`` and ``reg_clk``, which no scan
  chain crosses.
* The functional and shift views hold ``scan_en`` and ``test_mode`` by case analysis, low in the
  functional views and high in the shift views. The functional views also hold ``scan_in`` low.
  Only the scan switch views give ``scan_en`` arcs (see "Scan enable of the scan switch views"),
  and ``test_mode`` has an arc in no view, so its own changes must be timed on the netlist and
  parasitics.
* In the functional views ``rst_n``, ``reg_rst_n`` and ``bist_start`` have setup arcs only. Their
  removal and hold checks are false paths in the constraints, because the inputs are asynchronous.
  The shift views time ``bist_start`` as a ``clk`` input and give it hold arcs as well.
* ``reg_addr[1:0]`` and ``reg_wdata[31:16]``, which no register reads, have no arcs.
* The views hold no power data.
* Both mode constraints source the sign-off's SDC procedures (``/opt/signoff/sdc.tcl``) to count
  the port delays from the mean clock arrival. Where the chip lacks that file, the means in "Clocks
  and timing" stand in for it.

Scan ports of the shift views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``scan_in`` pin has setup and hold arcs to its chain's clock, ``clk`` for chains 0 to 14 and
``reg_clk`` for chain 15, and every ``scan_out`` pin has clock-to-output arcs from it. We checked the
shift views of release 2.0 against the tester's budgets in the same way as the functional ports in
"Port timing of the views", with T = 40 ns, u = 1.2 ns, B = 10 ns, the same mean arrivals and a load
of 30 fF on every output. Each corner gives the view's worst value, the limit and the margin, in ns.

.. list-table::
   :header-rows: 1
   :widths: 16 13 17 17 17 20

   * - Ports
     - Check
     - Slow
     - Typical
     - Fast
     - Worst port
   * - ``scan_in[14:0]``
     - Setup
     - -0.944 / 26.121 / +27.065
     - -0.695 / 27.109 / +27.804
     - -0.527 / 27.665 / +28.192
     - ``scan_in[1]``
   * - ``scan_in[14:0]``
     - Hold
     - 1.949 / 2.629 / +0.680
     - 1.266 / 1.641 / +0.375
     - 0.875 / 1.085 / +0.210
     - ``scan_in[4]``
   * - ``scan_out[14:0]``
     - Clock to output, max
     - 4.488 / 31.479 / +26.991
     - 2.790 / 30.491 / +27.701
     - 1.821 / 29.935 / +28.114
     - ``scan_out[13]``
   * - ``scan_out[14:0]``
     - Clock to output, min
     - 3.299 / 2.729 / +0.570
     - 2.098 / 1.741 / +0.357
     - 1.423 / 1.185 / +0.238
     - ``scan_out[6]``
   * - ``scan_in[15]``
     - Setup
     - -0.202 / 27.889 / +28.091
     - -0.127 / 28.226 / +28.353
     - -0.089 / 28.418 / +28.507
     -
   * - ``scan_in[15]``
     - Hold
     - 0.464 / 0.861 / +0.397
     - 0.303 / 0.524 / +0.221
     - 0.199 / 0.332 / +0.133
     -
   * - ``scan_out[15]``
     - Clock to output, max
     - 1.924 / 29.711 / +27.787
     - 1.205 / 29.374 / +28.169
     - 0.790 / 29.182 / +28.392
     -
   * - ``scan_out[15]``
     - Clock to output, min
     - 1.870 / 0.961 / +0.909
     - 1.166 / 0.624 / +0.542
     - 0.770 / 0.432 / +0.338
     -

Every scan port meets the tester's budget at every corner. Setup and the longest clock-to-output
keep more than 26.9 ns, and the hold of ``scan_in[15]`` at the fast corner has the smallest margin
(+0.133 ns).

Scan enable of the scan switch views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan switch views (``mdfe_scan_slow``, ``mdfe_scan_typ`` and ``mdfe_scan_fast``, cell ``mdfe``)
are written from the shift constraints with ``scan_en`` left free and ``test_mode`` still held
high, so ``scan_en`` has setup and hold arcs to ``clk`` and to ``reg_clk`` for the tester's switch
between shift and capture. It reaches the scan enables of 18,503 ``clk`` flops, the spare flops
among them, and 271 ``reg_clk`` flops, and the test enables of 196 clock gates. The gates set the
setup arcs, because their clock pins sit early in the tree, and flops set the hold arcs (on ``clk``
the read data flops of ``u_cov_mem_0``). Every other arc equals the shift view's within 0.4 ps (the
flops' clock-to-output now also takes its arc for a low scan enable). A chip can therefore read
these views in place of the shift views. The table gives the view's value, the limit and the margin
in ns, found as in "Scan ports of the shift views" with the tester's 10 ns outside on each clock.

.. list-table::
   :header-rows: 1
   :widths: 16 13 17 17 17 20

   * - Clock
     - Check
     - Slow
     - Typical
     - Fast
     - Set by
   * - ``clk``
     - Setup
     - 2.579 / 26.121 / +23.542
     - 1.489 / 27.109 / +25.620
     - 0.870 / 27.665 / +26.795
     - Clock gate ``u_lane_gate``
   * - ``clk``
     - Hold
     - 1.982 / 2.629 / +0.647
     - 1.234 / 1.641 / +0.407
     - 0.808 / 1.085 / +0.277
     - Flops ``u_cov_mem_0.rdata``
   * - ``reg_clk``
     - Setup
     - 2.217 / 27.889 / +25.672
     - 1.333 / 28.226 / +26.893
     - 0.831 / 28.418 / +27.587
     - Clock gate ``u_regs.u_status_copy_gate``
   * - ``reg_clk``
     - Hold
     - -0.668 / 0.861 / +1.529
     - -0.379 / 0.524 / +0.903
     - -0.223 / 0.332 / +0.555
     - Flop ``u_regs.gen_gain[2].beta_q[2]``

The abstract is a block of 3,185.76 x 1,617.84 um with its origin at the die's south-west corner,
on the site CoreSite. It contains:

* the 386 signal pins, on Metal4 (south) and Metal3 (west), with their antenna data,
* the ``VDD`` and ``VSS`` pins as their TopMetal1 straps (41 and 42 straps),
* obstructions on Metal1 to Metal5 over the whole block, notched round each signal pin by the
  layer's spacing so that the chip's router can reach the pin.

TopMetal1 holds nothing but the supply straps, and TopMetal2 is free.
