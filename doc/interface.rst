Interface
=========

This document specifies everything that is seen at the ports of ``mdfe``: the signals, the stream
formats, the register map, the commands, and the outcome whenever two requests meet on one resource.
The testbench is written from it. Arithmetic behind the feature records is defined in the
specification (section "Arithmetic").

Ports
-----

All ports are on the west edge except the two streams, which are on the south edge. North and east
edges carry no pins. Every data and control input of the two streams and the register port is
registered right behind its pin, and every output comes from a register. The exceptions are the
clocks, the static test inputs, the asynchronous levels (``rst_n``, ``reg_rst_n`` and ``bist_start``),
which go to synchronizers, and ``m_axis_tready``, which the output slice also uses directly, as the
AXI4-Stream handshake needs the current cycle's ready.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 144 MHz (6.944 ns).
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asynchronous assertion.
   * - ``s_axis_tdata``
     - in
     - 192
     - ``clk``
     - Stream in: cube beats and weight-load packets.
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Beat valid.
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Beat accepted when ``tvalid`` and ``tready`` are both high.
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a cube or packet.
   * - ``s_axis_tuser``
     - in
     - 2
     - ``clk``
     - Bit 0: first beat of a cube. Bit 1: first beat of a weight-load packet.
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - Stream out: feature records and readout words.
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - Word valid.
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - Sink ready. Registered at the pin; the register stalls the block.
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Last word of a packet.
   * - ``m_axis_tuser``
     - out
     - 2
     - ``clk``
     - Packet type: 0 feature records, 1 covariance readout, 2 history readout.
   * - ``reg_clk``
     - in
     - 1
     - 
     - Register-port clock, 50 MHz (20 ns), asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register-port reset, active low, asynchronous assertion.
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Access request.
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - Byte address. Bits 1:0 are ignored.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high.
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Access complete, high for one cycle.
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable. Low in functional mode.
   * - ``test_mode``
     - in
     - 1
     - 
     - Test mode: bypasses the reset synchronizers and holds BIST off. Low in functional mode.
   * - ``scan_in``
     - in
     - 16
     - 
     - Scan chain inputs. Chains 0 to 14 are clocked by ``clk``, chain 15 by ``reg_clk``.
   * - ``scan_out``
     - out
     - 16
     - 
     - Scan chain outputs.
   * - ``bist_start``
     - in
     - 1
     - async
     - SRAM BIST request, a level. Synchronized to ``clk`` inside.
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - BIST finished. Held while ``bist_start`` is high.
   * - ``bist_fail``
     - out
     - 1
     - ``clk``
     - BIST found a fault. Valid while ``bist_done`` is high.

Input stream
------------

The input stream carries cubes and weight-load packets, back to back in any order. The first beat
of each carries its marker in ``s_axis_tuser``; ``tuser`` of later beats is ignored. A beat with
both bits set starts a weight-load packet.

Each beat holds eight channels of 24 bits. Channel ``c`` of a cell lies in beat ``c / 8`` at bits
``24*(c mod 8)`` upward, with the 12-bit signed I part in the low half and the 12-bit signed Q part
in the high half. Weight rows use the same layout, with lane ``i`` in place of channel ``c``.

.. list-table:: Cube (``tuser[0]`` on the first beat)
   :header-rows: 1

   * - Beats
     - Content
   * - ``2n``, ``2n+1``
     - Cell ``n = 128*r + d`` (range bin ``r`` 0 to 63, Doppler bin ``d`` 0 to 127), channels 0 to 7, then 8 to 15
   * - 16,384 in all
     - ``tlast`` on beat 16,383

.. list-table:: Weight-load packet (``tuser[1]`` on the first beat)
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0 (header)
     - 8:0
     - Start address ``a0 = 8*r + z`` (range bin, zone)
   * - 0 (header)
     - 18:9
     - Row count ``N``, 1 to 512. Counts above 512 must not be sent.
   * - 0 (header)
     - 191:19
     - Ignored
   * - ``2j+1``, ``2j+2``
     - all
     - Row ``j``: weights of lanes 0 to 7, then 8 to 15, for address ``(a0 + j) mod 512``
   * - ``2N`` (last)
     - 
     - ``tlast``

Malformed input is handled as follows. Each case sets a sticky flag in ``STATUS``.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Flag
   * - Beat outside a cube or packet without a ``tuser`` bit
     - Dropped
     - ``stray_beat``
   * - ``tlast`` before the last beat of a cube
     - The cube ends there and its frame is aborted: no drain, no history, no records, and the
       frame number does not advance. A cell whose second beat carries the early ``tlast`` is
       complete, and is worked like the cells before it. The complete cells still update the
       profiles and covariance accumulators, which the next frame overwrites, and a covariance row
       that they complete is written.
     - ``cube_truncated``
   * - No ``tlast`` on the last beat of a cube
     - The cube ends there with normal results. Following beats are parsed as new starts.
     - ``framing_error``
   * - ``tlast`` before the last beat of a weight packet
     - Complete rows are written, a partial row is dropped.
     - ``weight_error``
   * - No ``tlast`` on the last beat of a weight packet
     - All rows are written. Following beats are parsed as new starts.
     - ``weight_error``
   * - Row count 0
     - Nothing is written. Beats up to ``tlast`` are dropped.
     - ``weight_error``

A weight row takes effect for every cell that follows it in the stream and for no cell before it.

Output stream
-------------

The output stream carries packets that are never interleaved. ``m_axis_tlast`` marks the last word
of each packet and ``m_axis_tuser`` gives its type for every word.

.. list-table:: Feature record packet (``tuser`` = 0), 16 words per frame, zone 0 first
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - ``2z``
     - 31:0
     - Smoothed power, unsigned
   * - ``2z``
     - 47:32
     - Smoothed Doppler centroid, signed Q8.8 bins
   * - ``2z``
     - 63:48
     - Smoothed Doppler spread, unsigned Q8.8 bins
   * - ``2z+1``
     - 31:0
     - Raw power of this frame, unsigned
   * - ``2z+1``
     - 47:32
     - Frame number
   * - ``2z+1``
     - 50:48
     - Zone ``z``
   * - ``2z+1``
     - 55:51
     - Block exponent of the zone's profile
   * - ``2z+1``
     - 56
     - The zone's profile saturated in this frame
   * - ``2z+1``
     - 57
     - The zone's window is empty (start after end)
   * - ``2z+1``
     - 63:58
     - Zero

.. list-table:: Covariance readout packet (``tuser`` = 1), 576 words
   :header-rows: 1

   * - Bits
     - Content
   * - 23:0
     - Entry real part, signed
   * - 47:24
     - Entry imaginary part, signed
   * - 55:48
     - Entry index ``e = 16k + i`` (diagonal ``k``, lane ``i``)
   * - 57:56
     - Cabin row ``q``
   * - 63:58
     - Zero

Words come in order of row ``q`` 0 to 3, then entry ``e`` 0 to 143.

.. list-table:: History readout packet (``tuser`` = 2), 1,056 words
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - header
     - 4:0
     - Block exponent
   * - header
     - 10:8
     - Zone
   * - header
     - 13:12
     - Age, 0 for the newest completed frame
   * - header
     - 31:16
     - Frame number held in that slot
   * - header
     - 63:32
     - Zero
   * - data ``b`` (0 to 31)
     - ``16j+15:16j``
     - Mantissa of Doppler bin ``4b + j``

For age 0 to 3, and for zone 0 to 7 within each age, one header word is followed by 32 data words.
A slot that no frame has written since the memory clear reads as zero words and a zero header
(apart from zone and age).

Register port
-------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds them until it
sees ``reg_ack`` high. ``reg_we``, ``reg_addr`` and ``reg_wdata`` are ignored while ``reg_req`` is
low. ``reg_ack`` is high for exactly one cycle, and ``reg_rdata`` is valid in that cycle. In the
next cycle the host may lower ``reg_req`` or present the next access. The port never acknowledges
in two consecutive cycles, and takes no request while its logic is in reset.

An access normally completes in three ``reg_clk`` cycles, counted from the first cycle with
``reg_req`` high to the cycle with ``reg_ack`` high, both included. A write to ``COMMAND`` or
``STATUS`` that crosses to the core completes when the core has taken it, in at most 8 ``reg_clk``
cycles counted the same way. A ``STATUS`` write while the core is in reset is acknowledged in the
normal time. It clears bit 8 if asked, and sets no flag. A write to a configuration register while
an apply is crossing to the core waits until the crossing ends, which adds at most 8 ``reg_clk``
cycles. Unmapped addresses read as zero and ignore writes, and are acknowledged normally.

A ``STATUS`` read after a reset may wait for the first status copy (section "Registers"). It
completes at most 20 ``reg_clk`` cycles after both reset pins are high and ``core_reset`` has
fallen, provided that ``clk`` runs, since the copy comes from the core. With ``clk`` stopped it
waits until ``clk`` runs again, so ``clk`` must run whenever the host may read ``STATUS`` after a
reset. A read in the cycles just after ``rst_n`` falls can also wait, for up to two cycles, while the
copy is cleared. Writes to ``STATUS`` never wait for the copy.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D444645
   * - 0x004
     - ``INFO``
     - RO
     - [4:0] lanes L, [15:8] version (1)
   * - 0x008
     - ``COMMAND``
     - WO
     - [0] apply, [1] covariance readout, [2] history readout, [3] clear flags. Reads as zero.
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - See below
   * - 0x010
     - ``BEAM_SHIFT``
     - RW
     - [3:0] shift ``s`` of the beam outputs, default 13
   * - 0x020 + 4z
     - ``ZONE_WINDOW[z]``
     - RW
     - [5:0] first range bin, [13:8] last range bin. Default ``8z`` and ``8z + 7``.
   * - 0x040
     - ``GAIN_POWER``
     - RW
     - [7:0] alpha, [15:8] beta, in units of 1/256. Default 64 and 8.
   * - 0x044
     - ``GAIN_CENTROID``
     - RW
     - As ``GAIN_POWER``
   * - 0x048
     - ``GAIN_SPREAD``
     - RW
     - As ``GAIN_POWER``

Unused bits read as zero. ``BEAM_SHIFT``, ``ZONE_WINDOW`` and ``GAIN_*`` form the configuration.
Writes go to shadow registers, and reads return the shadow. The core uses its own working set, which
the apply command loads from the shadow.

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``core_reset``
     - The core domain is in reset. Live.
   * - 1
     - ``command_busy``
     - High from a ``COMMAND`` or ``STATUS`` write that crosses to the core until its handshake has
       returned, up to 4 ``reg_clk`` cycles after the acknowledge. Live.
   * - 2
     - ``apply_pending``
     - An applied configuration waits for the next frame start. Live.
   * - 3
     - ``readout_pending``
     - A readout is queued or running. Live.
   * - 4
     - ``frame_active``
     - High from the issue of a cube's first cell (frame start) until its last record word enters
       the record FIFO, or until the cube ends truncated. Live.
   * - 5
     - ``bist_active``
     - BIST is waiting or running. Live.
   * - 6
     - ``weights_invalid``
     - The weights were cleared by a core reset or BIST and no weight packet has completed since. A
       packet completes when its ``N``-th row has arrived, with or without ``tlast``. A packet cut
       short by ``tlast`` does not complete. Live.
   * - 8
     - ``command_dropped``
     - A command was crossing to the core when the core reset hit it, or was written while the
       core was in reset. Readouts queued in the core and a staged apply that ``rst_n`` clears do
       not set it. Sticky.
   * - 9
     - ``cube_truncated``
     - Sticky.
   * - 10
     - ``framing_error``
     - Sticky.
   * - 11
     - ``weight_error``
     - Sticky.
   * - 12
     - ``stray_beat``
     - Sticky.
   * - 13
     - ``profile_saturated``
     - A profile bin saturated. Sticky.
   * - 14
     - ``covariance_saturated``
     - A covariance entry saturated. Sticky.
   * - 31:16
     - ``frame_count``
     - Frames completed since the core reset, modulo 65,536. Live.

Live bits are a copy of the core's state that is renewed every few ``reg_clk`` cycles, so a read
shows the state of at most 16 ``reg_clk`` cycles earlier than the first cycle in which ``reg_req``
is high. A read that follows the acknowledge of a ``STATUS`` write or a clear-flags command shows
the cleared bits clear, unless the flag's event recurred after the write. Sticky bits are cleared by
writing 1 to them in ``STATUS`` or by the clear-flags command, and by the reset of the domain that
holds them (bit 8 in the register domain, bits 9 to 14 in the core domain).

Either reset also clears the register domain's copy of the core's bits, but a read never shows the
cleared copy as the core's state. While ``core_reset`` is 0, a read waits until the first copy after
the reset has arrived. While ``core_reset`` is 1, a read returns the core's reset values:
``weights_invalid`` is 1, and bits 2 to 5, 9 to 14 and 31:16 are zero. Every read therefore shows
either the core's state as copied after the last reset of either domain, or the reset values with
``core_reset`` set. After ``reg_rst_n`` alone, for example, the first read already shows the sticky
flags and frame count that the core kept. A host that needs the core's state after a reset reads
``STATUS`` until ``core_reset`` is 0, and that read shows it. A host that has just caused a core
reset first reads until ``core_reset`` is 1, because a read that its request met before the register
domain saw the reset still shows the state before it.

Commands
--------

A write to ``COMMAND`` sends the bits that are set to the core in one crossing and is acknowledged
once the core has taken them, or at once with ``command_dropped`` set if the core is in reset. A
write with bits 3:0 all zero sends nothing, and is acknowledged in the normal time with no flag,
also while the core is in reset.

* Apply copies the shadow into a staging set in the core when the command arrives. The staging set
  moves into the working set at the next frame start, which is the issue of the first cell of the
  next cube. A second apply before that frame start replaces the staging set.
* A covariance or history readout is queued, one of each kind, and a request of a kind that is
  already queued is merged with it. A queued readout runs at the next frame boundary: at once if
  no cube is in progress, else when the cube in progress has been drained. A cube is in progress
  from its frame start. While a readout runs, no new cube is started. Covariance runs before history
  when both are queued.
* Clear flags clears the sticky bits of both domains.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Apply against frame start
     - The apply is taken into staging when it reaches the core. If staging is loaded in or before
       the cycle in which a cube's first cell is issued, that cube uses it. Otherwise the next cube
       does. A frame never mixes two configurations: windows and beam shift change only at frame
       start, and the tracker latches its gains when the frame's drain starts.
   * - Configuration write against apply
     - The write waits until the apply crossing ends, then lands in the shadow and belongs to the
       next apply.
   * - Readout request against a frame
     - The readout shows the memories as they are at the end of the cube in progress (or at once
       when idle). Its packet may come before or after that cube's feature records; the order is
       free, and packets are never interleaved. A readout that reaches the core before a cube's
       frame start runs before that cube. If BIST is waiting too, that cube goes first, and the
       readout runs after BIST.
   * - Weight load against a cube
     - Stream order decides: a row applies to every cell after it in the stream.
   * - BIST request against traffic
     - The intake accepts no beat after the end of the cube or packet in progress. BIST starts when
       that cube is drained and any running readout has finished, with ``s_axis_tready`` low. It
       ends with the memory clear, sets ``weights_invalid``, and the intake then accepts beats again.
       Queued readouts run after BIST and show cleared memories.
   * - Two readouts
     - Covariance first, then history.
   * - ``rst_n`` alone
     - The core domain returns to reset state: pipeline, tracker state, frame count, working and
       staging configuration (defaults), queued readouts, the output stream (``m_axis_tvalid``
       falls at once and a packet in progress is cut off without ``tlast``), and BIST. The register
       domain keeps running with its shadow. A command crossing at the reset is dropped and flags
       ``command_dropped``. After the reset ends the memories are cleared (512 cycles) with
       ``s_axis_tready`` low.
   * - ``reg_rst_n`` alone
     - The register domain returns to reset state and the shadow is loaded with its defaults in the
       first ``reg_clk`` cycle after the reset ends. The core keeps running with its working set.
       A command crossing at the reset is either carried out by the core or dropped, and the port
       does not say which. A request held during the reset is taken after it, and a ``STATUS``
       read then waits for the first status copy (section "Register port").
   * - Both resets
     - Everything returns to reset state, as for each reset alone.
   * - ``STATUS`` read against ``rst_n``
     - A read is never a mix of the state before the reset and the reset state. A read captured
       before ``core_reset`` is set shows the state before the reset, with ``core_reset`` 0. A later
       read waits until the copy is cleared and then shows the reset values, with ``core_reset`` 1.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own
domain. Each reset must be held low for at least 160 ns (8 ``reg_clk`` cycles), which covers both
synchronizers and the longest handshake round trip between the domains (about 3 ``reg_clk`` plus
3 ``clk`` cycles). Both clocks must run while either reset is held. No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready`` and ``m_axis_tvalid`` are low while the core is in reset or clearing its memories,
and ``reg_ack`` is low while the register domain is in reset.

BIST and test mode
------------------

A rising edge of ``bist_start``, after synchronization, requests one BIST run. The request stands
even if ``bist_start`` falls before BIST begins: the run still takes place and clears the memories,
and ``bist_done`` is then high for one cycle at its end. While ``bist_start`` stays high,
``bist_done`` and ``bist_fail`` stay valid after the run, and both fall when ``bist_start`` falls.
Without a core reset, a new run needs ``bist_start`` low and then high again. A core reset returns
BIST to idle, and a ``bist_start`` that is high when ``rst_n`` ends requests a new run.

With ``test_mode`` high and ``scan_en`` low the block works as in functional mode, except that the
resets act without their synchronizers and no BIST request is taken. The status copy is then reset
by either reset pin directly, and a tester must not move the two pins in one cycle, nor move either
while a ``STATUS`` read is pending, because the pin then clears the copy between clock edges.

The sink rule
-------------

``m_axis_tready`` stalls the whole block one cycle after it falls, as the requirements demand, so
a sink must raise ``m_axis_tready`` without waiting for ``m_axis_tvalid``. A sink that waits for
``tvalid`` before it raises ``tready`` is allowed by AXI4-Stream but deadlocks this block, because no
record is produced while the block is stalled. Such a sink needs a register slice between it and
the block that is ready whenever it is empty.
