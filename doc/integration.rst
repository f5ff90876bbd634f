Integration notes
=================

Moorland-MDFE is one flat hard macro in IHP SG13G2 with a single instance in the SoC. It abuts the
range-Doppler FFT engine along its south edge, takes the engine's cubes on a 192-bit stream and
returns feature records on a 64-bit stream. The host reaches it through a request/acknowledge
register port on its own 50 MHz clock. The design behind these notes is in the specification, the
interface document and the section "Floorplan and clocking" of the specification.

Outline
-------

The outline is a rectangle of 3,185.76 x 1,617.84 um (5.15 mm2), a core of 3,145.44 x 1,572.48 um
with a margin of 20.16 um at the sides and 22.68 um at the top and bottom. It was fixed at RTL freeze
(RTL of commit b2fd0ba) from 62% utilization, counted as the standard-cell area of the placed
netlist (1.949 mm2, scan flops and port buffers included, before the clock tree) over the core area
less the macros (3.144 mm2). The derivation is in the section "Floorplan and clocking" of the
specification. No abstract view (LEF) or timing model of the block has been written yet.

Pins
----

The streams are on the south edge and every other port on the west edge, in the west band from about
y 488 to 856 um above the die's south-west corner. The north and east edges carry no pins.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Order
   * - South
     - 266
     - From west to east: ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,
       ``s_axis_tuser[0]``, ``s_axis_tuser[1]``, ``s_axis_tdata[0]`` to ``[191]``,
       ``m_axis_tdata[0]`` to ``[63]``, ``m_axis_tuser[0]``, ``m_axis_tuser[1]``,
       ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
   * - West
     - 120
     - From north to south in the order of the port table in the interface document (section
       "Ports")

The south order is the FFT engine's own, so the stream wires between the two blocks never cross.
The pin coordinates are listed in "Pin coordinates", which ``scripts/pin_table.py`` generates from
the placed layout. It is run with ``$PYTHON_EXE`` or ``python3`` after the flow has placed the
design, and reads the latest placed DEF in ``build/flow``.

.. toctree::
   :maxdepth: 1

   pin_table

Supply
------

The supply pins are the block's vertical TopMetal1 straps, in VDD and VSS pairs over the full height
of the core. The chip feeds them with horizontal TopMetal2 straps that cross them, and connects at
every crossing. The block's static drop of at most 3% per rail is measured with those crossings as
ideal feed points. The chip's own drop down to its TopMetal2 straps adds to it, and the two levels
must share the chip's limit between them. Strap width and pitch come from the block's static drop
check and are recorded in runs/.

TopMetal2 is left entirely to the chip. The block has signals only on Metal1 to Metal5 and supply on
Metal5 and TopMetal1. The chip may route its supply straps and its own signals on TopMetal2 across
the whole block.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 7.8125 ns
     - Core clock, 128 MHz. Every stream port is timed on it.
   * - ``reg_clk``
     - 20 ns
     - Register port, 50 MHz, asynchronous to ``clk``.

In scan shift both clocks run at 40 ns (25 MHz). The clock latency from each clock pin to the block's
registers comes from the routed design and is part of the timing models, and the chip's clock tree
should balance its sinks against it. In the routed layout of run r09, ``clk`` reaches the
registers after 2.07 ns on average at the slow corner (1.97 to 2.35 ns) and 0.86 ns at the fast
corner, and ``reg_clk`` after 1.11 ns and 0.44 ns. The registers behind the stream and register
ports, which the port budgets below count from, lie closer together: within 0.17 ns of one another
on ``clk`` (mean 2.06 ns at the slow corner, 0.85 ns at the fast one) and within 0.03 ns on
``reg_clk``. The block keeps that spread under 0.5 ns, and ``make port-clocks`` reports it. These
figures move with every layout change until the hand-off views are written.

Every stream and register port is registered right behind its pin. The budgets below are what the
chip may use outside the block, in both directions.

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
     - ``m_axis_tready`` is registered and also advances the output slice.
   * - Register port (``reg_*``)
     - ``reg_clk``
     - 9 ns
     -

``s_axis_tready`` falls at most three cycles after ``m_axis_tready`` falls (two in this design), which
matches the FFT engine's skid buffer. It is also low while the core is in reset or clearing its
memories, during BIST, and whenever the block has taken as many cells as it can hold. The block takes
a cube's 16,384 beats much faster than it works them, and the engine will see ``s_axis_tready`` low
for most of each frame.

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
       4.0 us) with ``s_axis_tready`` low. ``weights_invalid`` stays set until a weight packet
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
that meets an apply crossing to the core waits up to 8 more. Configuration is written to shadow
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
clocked by ``clk`` and chain 15 by ``reg_clk``. ``scan_en`` selects shift, and ``test_mode`` bypasses
the reset synchronizers and holds BIST off. The tester's inputs and outputs are timed at 10 ns, a
quarter of the 40 ns shift period.
