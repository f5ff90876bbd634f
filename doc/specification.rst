Moorland-MDFE specification
===========================

Moorland-MDFE is the micro-Doppler feature extractor of a 60 GHz in-cabin radar SoC. It takes
range-Doppler cubes from the FFT engine, forms eight seat-zone beams for every cell, accumulates one
Doppler power profile per zone, and at the end of each frame reports smoothed power, Doppler
centroid and Doppler spread for each zone. For every eighth Doppler bin it also accumulates the
16 x 16 channel covariance of the cell's cabin row, which the host can read out together with the
last four frames of profiles. The block is one flat hard macro in IHP SG13G2 with twelve SRAM
macros, and release 2.0 runs its core clock at 144 MHz. Ports, registers and packet formats are in
the interface document.

Arithmetic
----------

Notation
~~~~~~~~

``rhe(v, s)`` is ``v / 2^s`` rounded to the nearest integer, ties to even, and ``rhe(v, 0) = v``.
``sat_n(v)`` clamps ``v`` to the ``n``-bit signed range and ``usat_n(v)`` to the ``n``-bit unsigned
range. Every sum below is exact before its rounding or saturation, and every accumulator saturates
at each step.

Beams
~~~~~

A cell has channels ``x[c] = (xi, xq)``, 12-bit signed, ``c`` = 0 to 15. The weights of range bin
``r`` and zone ``z`` are ``w[c] = (wi, wq)``, 12-bit signed, stored at address ``8r + z``. The host
stores conjugated steering weights, so the beam is the plain sum of products::

    BI = sum_c (wi*xi - wq*xq)          29-bit signed
    BQ = sum_c (wi*xq + wq*xi)
    bi = sat_16(rhe(BI, s))             s = BEAM_SHIFT, 0 to 15
    bq = sat_16(rhe(BQ, s))
    p  = bi*bi + bq*bq                  32-bit unsigned

Profiles
~~~~~~~~

Zone ``z`` has a window of range bins ``start_z`` to ``end_z``. For ``start_z <= r <= end_z`` the
profile bin of Doppler bin ``d`` is ``P_z[d] = p`` at ``r = start_z`` and
``P_z[d] = usat_32(P_z[d] + p)`` after that. A zone whose start lies after its end is empty, and its
profile is taken as zero at frame end. A saturating add sets the zone's saturation flag for the frame.

Frame end
~~~~~~~~~

After the last cell of a complete cube, for each zone::

    e    = max(0, bitlen(max_d P[d]) - 16)            block exponent, 0 to 16; bitlen(0) = 0
    m[d] = min(65535, rhe(P[d], e))                   16-bit mantissa
    v(d) = d for d < 64, d - 128 otherwise            signed Doppler bin
    M0 = sum_d m[d]      M1 = sum_d v(d)*m[d]      M2 = sum_d v(d)^2 * m[d]

The mantissas and exponent are written to history slot ``F mod 4``, where ``F`` is the frame number
(frames completed since the core reset, counting from 0). The raw features are::

    power    = usat_32(rhe(M0 * 2^e, 7))                       mean bin power
    centroid = 0 if M0 = 0, else sat_16(round_half_even(256 * M1 / M0))
    V        = floor(65536 * (M2*M0 - M1^2) / M0^2)           0 if M0 = 0
    spread   = floor(sqrt(V)) + (1 if V - floor(sqrt(V))^2 > floor(sqrt(V)) else 0)

``round_half_even(a / b)`` rounds the exact quotient to the nearest integer, ties to even, and is
symmetric in sign. The square root has no ties, because ``V`` is an integer.

Tracker
~~~~~~~

Each zone and each feature (power, centroid, spread) has an alpha-beta filter with state ``X`` and
``V`` in units of 1/256, held as ``W``-bit signed values (``W`` = 42 for power, 26 for centroid and
spread). The gains ``alpha`` and ``beta`` are 8-bit, in units of 1/256. With the raw feature ``f``
and ``Z = 256 f``::

    first frame after core reset:  X = Z,  V = 0
    later frames:                  XP = X + V
                                   R  = Z - XP
                                   X  = sat_W(XP + rhe(alpha * R, 8))
                                   V  = sat_W(V + rhe(beta * R, 8))
    smoothed feature = clamp(rhe(X, 8))

The clamp is to 0 to 2^32 - 1 for power, the 16-bit signed range for centroid and 0 to 65,535 for
spread. The first frame after core reset sets all zones at once. An aborted frame changes no state.

Covariance
~~~~~~~~~~

Cells with ``d mod 8 = 0`` feed the covariance of cabin row ``q = r / 16``. For lane ``i`` and
diagonal ``k`` = 0 to 8, with ``j = (i + k) mod 16`` and ``y = x[j]``::

    PI = xi*yi + xq*yq                  x[i] * conj(x[j]), 25-bit signed
    PQ = xq*yi - xi*yq
    E[q][k][i] = sat_24(E + rhe(PI, 8)),  sat_24(E + rhe(PQ, 8))

The first covariance cell of the row (``r = 16q``, ``d = 0``) loads the rounded product instead of
adding it. The 144 entries of a row are written to the covariance memories when the row's last
covariance cell (``r = 16q + 15``, ``d = 120``) has been accumulated: entry ``e = 16k + i`` goes to
memory ``e mod 2`` at address ``72q + e / 2``, as ``{16'b0, EQ, EI}``. A row that a truncated cube
does not complete is not written. A saturating add sets the covariance flag.

Throughput
----------

With L lanes a cell takes ``128 / L`` cycles, and a covariance cell ``144 / L`` more. A frame of
8,192 cells, 1,024 of them covariance cells, needs ``1,196,032 / L`` cycles of MAC work, 74,752 at
L = 16. The rest of the frame budget goes to the profile drain (512 cycles), the covariance
write-back at the first three row ends where it delays the next row's first covariance cell, and
pipeline fill. The frame budget follows L as ``1,196,032 / L + 1,250`` cycles, 76,000 at L = 16,
counted from the first beat of one frame to the first beat of the next under a sustained workload.

Units and pipeline
------------------

Every pipeline register bank sits behind a clock gate (``mdfe_clock_gate``, the kit's
``sg13g2_slgcp_1`` with ``scan_en`` on its test input), and each unit's gates sit behind one unit gate
(section "Clock gating"). The stall register sits at the
``m_axis_tready`` pin in ``mdfe_output``. Its inverted output is part of every clock-gate enable,
every state-machine enable and every memory enable in the core, so every stage holds in the next
cycle, and no read in flight is overwritten. A transfer between two units happens in a cycle in
which the sender's valid is high and the stall is low. Two places see the pins directly: the output
slice, which advances on ``m_axis_tvalid`` and ``m_axis_tready``, and the intake's capture side.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - ``mdfe_intake``
     - Port register and beat counter, two 384-bit snapshot buffers, framing, weight rows, the issue
       sequencer, the ``s_axis_tready`` register, the memory clear, and the arbiter that grants
       frame boundaries to readouts and BIST.
   * - ``mdfe_lane`` x L
     - Complex multiplier built from four Booth multipliers with the snapshot channel on the
       recoded input, one rotator stage, and 144 / L covariance accumulators.
   * - ``mdfe_beam_sum``
     - Pipelined adder tree over the lanes, one complex beam per cycle.
   * - ``mdfe_cov_store``
     - Covariance write-back at each row end and the covariance read port for readout.
   * - ``mdfe_power``
     - Beam rounding, power, profile read-modify-write with window control and saturation, and the
       per-zone maximum for the block exponent.
   * - ``mdfe_frame_end``
     - Profile drain, mantissas, moments, history writes and block exponents.
   * - ``mdfe_tracker``
     - Sequential divider and square root, alpha-beta filters, record formatting.
   * - ``mdfe_output``
     - Stall register, record FIFO, readout sequencer and the two-entry output slice.
   * - ``mdfe_regs``
     - Register port on ``reg_clk``, shadow configuration, command and status crossings, staging and
       working configuration on ``clk``.
   * - ``mdfe_mbist``
     - March test of all twelve macros through their BIST pins.

Clock gating
~~~~~~~~~~~~

The clock is gated at two levels. Each register bank has its leaf gate, whose enable is the bank's
load condition and includes the inverted stall. Above the leaf gates, each unit has one unit gate at
the root of its part of the tree: ``u_unit_gate`` in ``mdfe_intake``, ``mdfe_beam_sum``,
``mdfe_cov_store``, ``mdfe_power``, ``mdfe_frame_end``, ``mdfe_tracker``, ``mdfe_output`` and
``mdfe_mbist``, and ``u_lane_gate`` in the top for all sixteen lanes, which share their controls. A
unit gate clocks the unit's leaf gates and its control registers. Its enable is 1 in every cycle in
which a leaf gate below it opens or one of those registers would load a new value, so every
register sees exactly the clock edges that it would see on the free clock with its own enable.
There is no wake-up cycle. The first beat of a frame is taken in the cycle that it arrives, as
before, and the frame budget is unchanged. All gates are the same wrapper, with ``scan_en`` on the
test input, so scan shift opens every gate and scan capture sees the functional enables.

The unit enables are built from registers of the unit, the registered stall and registered signals
from neighbouring units. No stream pin reaches a unit enable, because the unit gate's clock arrives
earlier than a leaf gate's. Registers whose next value depends on the stream pins stay on the free
clock: the stall register, ``s_axis_tready``, the output slice's valid flags, the intake's beat
strobes and framing events. The intake's framing counters load only with an accepted beat and sit
behind the beat gate. The stall reaches every enable, the unit enables included, in the next cycle.

.. list-table:: Unit gate enables
   :header-rows: 1
   :widths: 22 78

   * - Gate
     - Open while
   * - Lanes
     - a lane control (recode, rotator load, multiply, product, accumulate, write-back shift,
       covariance load) is high and the stall is low, or a lane's saturation flag is set
   * - Intake
     - an issue, row start or pipeline stage is valid, the weight port or the clear is active, a
       grant or boundary request is up or a cube ends, each with the stall low; or a landing beat,
       a move to the snapshot, a clear start or a finished record packet
   * - Beam tree
     - a sum, row or beam is valid and the stall is low
   * - Covariance store
     - a write-back, the clear or the write register is active with the stall low, or a lane's
       saturation flag or the unit's own flag is set
   * - Power
     - a beam or pipeline stage is valid, a frame starts, the drain reads or a profile read is
       pending, with the stall low
   * - Frame end
     - the drain, its read pipeline, a full pair, the moment sequence, the clear or a history read is
       active, with the stall low
   * - Tracker
     - a drain starts, a moment arrives, the state machine or a filter step is busy or a zone is
       pending, with the stall low
   * - Output
     - the record FIFO pushes, the slice takes a word, a readout is requested, starts or runs, or
       words are in the pipeline
   * - MBIST
     - a test runs or ``bist_start`` is seen, and for five cycles after the controller returns to
       idle; reset holds it open

Each memory wrapper's read register loads in the first capture cycle after a read, because the
macro changes its data outputs only on a read. A flag set by every read and cleared by the capture
tracks this, and reset sets it. The read register therefore holds the same word in every cycle as if
it loaded in every capture cycle. BIST keeps the read gate open while ``bist_en`` is high.

Between frames, with no beat, readout, command or BIST, every unit gate is closed, and only the
tree from the clock pin to the unit gates, the leaf gates of ``mdfe_regs`` and of the memory
wrappers, the free-running
registers and the SRAM clock pins switch.

Issue sequence
~~~~~~~~~~~~~~

At L = 16 lane ``i`` handles channel ``i``. In beam cycle ``z`` (0 to 7) of a cell the weight
memories are read at ``8r + z`` and every lane multiplies its channel by its zone weight. In
covariance cycle ``k`` (0 to 8) the rotator, loaded with the snapshot at the start of the cell, has
shifted by ``k`` lanes, so lane ``i`` multiplies ``x[i]`` by ``conj(x[(i + k) mod 16])``. With fewer
lanes, lane ``i`` handles channels ``i``, ``i + L``, and so on, one group per cycle, and the tree adds
the groups of one zone before it passes the beam on. Each beam cycle then loads its group from the
snapshot buffer, so a cell without covariance frees the buffer only with its last beam cycle. The
next cell is issued from the landing buffer in the cycle after that one, because its own first load
comes a cycle after the buffer has taken it over. The intake issues cells and weight-row writes
in stream order. It issues the first cell of a cube only when the pipeline, the profile drain and
the covariance write-back are idle and no readout or BIST holds the boundary. That cycle is the
frame start. While a readout or BIST holds the frame boundary, the intake issues nothing, weight rows
included.

Record timing
~~~~~~~~~~~~~

A frame's sixteen record words leave the block as one packet, because the record FIFO holds them
until zone 7's second word is in. The time of that packet follows from the cube's last beat, the
cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are high with the cube's final beat, and from
the block exponent and moments of each zone. From the issue of the last cell on, only advancing
cycles are counted. A cycle advances unless ``m_axis_tready`` was low at the clock edge before it, since the
stall register then holds every stage.

The last cell reaches the issue side three clock cycles after its last beat, whether the block
stalls or not, because the capture side does not wait for the stall. It is issued in the first
advancing cycle from then on, provided the cell before it is done, which takes ``128 / L`` advancing
cycles from that cell's own issue (section "Issue sequence"). With fewer than 16 lanes, when the cell
before it issues its last beam cycle in the cycle of the last beat or in the next one, the last cell
is issued from the landing buffer in the first advancing cycle from two cycles after its last beat
on. When the stream runs ahead of the issue, the intake holds up to two cells, and the last cell
then waits for the cells in front of it. At L = 16 with a stream that keeps pace with the issue, for
example, the last beat comes 11 cycles before the issue.

The table gives the steps at L = 16, counted from the issue of the last cell. With fewer than 16
lanes, every step of the table comes ``128 / L - 8`` cycles later.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Advancing cycles after the issue of the last cell
   * - Profile complete
     - 19
   * - Moments of zone ``z`` reach the tracker
     - ``155 + 128 (z mod 4) + 4 (z div 4)``
   * - Zone ``z`` starts in the tracker
     - One cycle after its moments, or one cycle after zone ``z - 1``'s second record word,
       whichever is later
   * - Zone ``z``'s first record word enters the FIFO
     - Its start plus ``2 + |e_z - 7|``, plus 143 if its ``M0`` is not zero, plus 135 (18 in the
       first frame after a core reset)
   * - Zone ``z``'s second record word enters the FIFO
     - One cycle after its first
   * - The packet's first word enters the output slice
     - Two cycles after zone 7's second word, and one word in each advancing cycle after it

Here ``e_z`` is the zone's block exponent. The first term is the power scaling, one cycle for each
step of the exponent from 7. The 143 cycles are the centroid division and the spread, which an empty
zone skips. The 135 cycles are the three filters, 45 cycles each, which in the first frame only load
their state in 6 cycles each. A word in the output slice leaves at the first later clock edge at which
``m_axis_tready`` is high, after the words in front of it.

In a typical frame every zone has moments and its work outlasts the 128 cycles between zone pairs,
so the zones follow one another without a gap. With ``e_z = 9`` in all zones and the sink ready, the
first word of zone ``z``'s record leaves ``2,433 + 2z`` cycles after the cube's last beat, and
``1,497 + 2z`` cycles after it in the first frame after a core reset. A zone waits for its moments
only behind quick zones, such as empty ones in the first frame.

A readout in progress is never cut short, and a readout whose boundary is granted starts before a
complete record packet that is ready in the same cycle. A record packet that waits for readouts
writes its first word into the output slice two advancing cycles after the last readout word before
it. The tracker itself waits only when the FIFO still holds the previous frame's packet, which needs
a sink or a series of readouts that hold the output for about a whole frame.

Unit interfaces
~~~~~~~~~~~~~~~

These are the signals that pass between units, all on ``clk`` unless stated.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Signal
     - From, to
     - Meaning
   * - ``stall``
     - output, all
     - Registered ``!m_axis_tready``, reset value 1.
   * - ``mem_hold``
     - mbist, wrappers
     - Forces every functional memory enable low, from one cycle before BIST_EN rises to two cycles
       after it falls, because the macro samples BIST_EN at the edge after it changes.
   * - ``beam_valid``, ``beam_i[28:0]``, ``beam_q[28:0]``, ``beam_zone[2:0]``, ``beam_range[5:0]``,
       ``beam_doppler[6:0]``, ``beam_last``
     - beam_sum, power
     - One beam. ``beam_last`` marks the final beam of a complete cube.
   * - ``frame_start``
     - intake, regs, power, frame_end
     - One-cycle pulse at the issue of a cube's first cell.
   * - ``back_busy``
     - power and frame_end, intake
     - A beam is in the power pipeline or the drain runs.
   * - ``drain_start``
     - frame_end, tracker
     - The drain of a complete frame begins; the tracker latches its gains.
   * - ``boundary_req[1:0]``, ``boundary_grant[1:0]``
     - output and mbist, intake
     - Bit 0 readout, bit 1 BIST. The intake grants one at a frame boundary and issues nothing
       while it is granted. The requester holds its request until it is done.
   * - ``bist_pending``
     - mbist, intake
     - The intake accepts no beat after the cube or packet in progress.
   * - ``clear_start``
     - mbist, intake
     - Starts the memory clear after BIST.
   * - ``clear_active``, ``clear_addr[8:0]``
     - intake, cov_store and frame_end
     - Write zeros at this address in every weight, covariance and history memory.
   * - ``cov_rd_en``, ``cov_rd_addr[8:0]``, ``cov_rd_data[1:0][63:0]``
     - output, cov_store
     - Covariance readout reads, both memories at one address, data registered.
   * - ``hist_rd_en``, ``hist_rd_addr[8:0]``, ``hist_rd_data[1:0][63:0]``
     - output, frame_end
     - History readout reads.
   * - ``hist_exponent[3:0][7:0][4:0]``, ``hist_frame[3:0][15:0]``
     - frame_end, output
     - Block exponents and frame numbers of the four history slots.
   * - ``record_valid``, ``record_data[63:0]``, ``record_last``
     - tracker, output
     - Feature record words.
   * - ``cfg_beam_shift[3:0]``, ``cfg_window_start[47:0]``, ``cfg_window_end[47:0]``,
       ``cfg_alpha[23:0]``, ``cfg_beta[23:0]``
     - regs, power and tracker
     - Working configuration. Windows are 6 bits a zone, zone ``z`` at bit ``6z``. Gains are 8 bits a
       feature, power at bit 0, centroid at bit 8, spread at bit 16.
   * - ``cmd_apply``, ``cmd_cov_readout``, ``cmd_hist_readout``, ``cmd_clear_flags``
     - regs, core units
     - Command pulses.
   * - status events
     - core units, regs
     - One-cycle pulses for each sticky flag, and live levels, gathered in ``mdfe_regs``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Content and address
   * - ``u_weight_mem_0`` to ``_5``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Zone weights at ``8r + z``. Memory ``m`` holds bits ``64m`` to ``64m + 63`` of the 384-bit
       row, so memories 0 to 2 feed lanes 0 to 7 and memories 3 to 5 lanes 8 to 15.
   * - ``u_cov_mem_0``, ``_1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Covariance, even entries in memory 0 and odd in memory 1, 288 words each.
   * - ``u_prof_mem_0``, ``_1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - Profiles at ``128 (z mod 4) + d``, zones 0 to 3 in memory 0. Port B reads and port A writes.
   * - ``u_hist_mem_0``, ``_1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Mantissas at ``128 slot + 32 (z mod 4) + b``, four bins a word, zones 0 to 3 in memory 0.

Every macro read is registered in the cycle after the access by flip-flops in the memory wrapper,
placed at the macro's pins. ``A_DLY`` and ``B_DLY`` are tied to 1 and the bit masks are tied high.
The profile unit never reads and writes one address of a profile memory in one cycle: the cube's
order puts 128 cells between two updates of one bin. The memories are undefined at power-up. After
every core reset and after BIST the intake writes zeros to every weight, covariance and history
word. Profiles need no clear, since the first range bin of each window writes its bins.

Register port
-------------

The register port in ``mdfe_regs`` runs on ``reg_clk``. It keeps the shadow configuration, sends
commands and flag clears to the core through a request/acknowledge handshake, and shows the core's
state through a copy held in the register domain. The register map and the access protocol are in
the interface document.

Status copy
~~~~~~~~~~~

The core's live levels, sticky flags and frame count reach the register domain through a second
handshake, which runs without pause while both domains are out of reset. While the synchronized
acknowledge is low, the core loads a sample of its state (``status_data_q``) and raises
``status_req_q`` in the same cycle. When the synchronized request arrives, the register domain loads
the sample into ``status_copy_q`` through the copy's clock gate and raises ``status_ack_q``, unless
it sees the core in reset (``core_reset_q``). The core then drops the request, the register domain
drops the acknowledge, and the loop starts again with a new sample. The sample stays put while the
request is up, so the copy is always loaded whole, and it is renewed every few ``reg_clk`` cycles.

A sticky flag that the host clears may still be set in a sample that was taken before the clear
reached the core. The flag suppression (``suppress_q``) therefore masks the cleared flags in the read
value until the second copy after the clear.

Valid flag and read hold
~~~~~~~~~~~~~~~~~~~~~~~~

The copy, its valid flag ``status_valid_q`` and the flag suppression share one reset,
``status_copy_rst_n`` (section "Reset scheme"). The valid flag is clocked with the copy and is set by
the first copy after that reset. A ``STATUS`` read that finds no copy it may show is held in
``access_hold``, as a configuration write is held during an apply, and is acknowledged once it can
complete. Writes to ``STATUS`` are never held for the copy.

.. list-table:: ``STATUS`` read by the state of the register domain
   :header-rows: 1
   :widths: 22 28 50

   * - ``core_reset_q``
     - Status copy
     - Read
   * - 0
     - Valid (``status_valid_q`` = 1)
     - Completes and shows the copy.
   * - 0
     - In reset, or released with no copy since
     - Waits for the first copy.
   * - 1
     - Not yet cleared (``status_copy_rst_n`` = 1)
     - Waits until the copy is cleared.
   * - 1
     - Cleared
     - Completes and shows the core's reset values: ``core_reset`` and ``weights_invalid`` 1, the
       other bits of the copy zero.

The copy's ``weights_invalid`` bit resets to 1, as the core's own flag does, so a read of the cleared
copy shows the core's reset state in every bit (bit 6 of ``STATUS``). Bits 0, 1 and 8 belong to the
register domain and are live in every state. Every read therefore shows either a copy taken after
the last reset of either domain, or, with ``core_reset`` set, the core's reset values.

For example, when ``rst_n`` falls, ``u_regs.u_reset_sync_core_seen`` drops ``core_seen_rst_n`` at
once. At the next ``reg_clk`` edge ``core_reset_q`` is set, and at the edge after it the status
synchronizer clears the copy. A read captured at the first edge still shows the last copy, with
``core_reset`` 0. A read in the cycle between the two edges waits, and from the second edge on reads
show the reset values. That wait is zero, one or two cycles, since ``core_reset_q`` and the
synchronizer's first stage each resolve the falling ``core_seen_rst_n`` at the first or the second
edge. Where the first stage resolves it first, a read captured at the second edge still shows the
last copy with ``core_reset`` 0, which is the state before the reset. When ``rst_n`` rises,
``core_seen_rst_n`` rises two edges later, ``core_reset_q`` falls at the next edge and the copy is
released at the edge after that. Reads wait from the fall of ``core_reset_q`` until the first copy
arrives, within the bound that the interface document gives (section "Register port"). The core
usually raises its first request before that release, so the copy taken at the releasing edge is
lost while its acknowledge is sent, and the first copy that counts comes one round trip later.

Reset scheme
------------

The block has two reset pins, ``rst_n`` for the core on ``clk`` and ``reg_rst_n`` for the register
port on ``reg_clk``. Each is asserted asynchronously and released through a two-stage reset
synchronizer (``mdfe_reset_sync``) in every domain that it serves. The first stage's data input is
tied high, and both stages are reset by the raw reset. The synchronizer's output is its second stage,
or the raw reset itself while ``test_mode`` is high, so that scan controls every reset from a pin.
The status copy's synchronizer (``mdfe_reset_sync_clear``) also has a synchronous clear. Its first
stage takes ``core_seen_rst_n`` in place of the constant, so its output falls two ``reg_clk`` edges
after ``core_seen_rst_n`` falls, and rises two edges after both its raw reset and
``core_seen_rst_n`` are high.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Raw reset
     - Resets
   * - ``u_reset_sync_core``
     - ``clk``
     - ``rst_n``
     - The whole core (``core_rst_n``)
   * - ``u_regs.u_reset_sync_reg``
     - ``reg_clk``
     - ``reg_rst_n``
     - The register port
   * - ``u_regs.u_reset_sync_reg_seen``
     - ``clk``
     - ``reg_rst_n``
     - Nothing directly. It feeds the register ``reg_alive_q``, which drops the core end of the
       register handshakes while the register port is in reset
   * - ``u_regs.u_reset_sync_core_seen``
     - ``reg_clk``
     - ``rst_n``
     - Nothing directly. It feeds the register ``core_reset_q``, which holds off requests to a core in
       reset, and the first stage of ``u_regs.u_reset_sync_status``
   * - ``u_regs.u_reset_sync_status``
     - ``reg_clk``
     - ``reg_rst_n``
     - The status copy, the flag suppression and the valid flag. Its first stage's data input is
       ``core_seen_rst_n``

With ``test_mode`` low, every asynchronous reset pin of a register is driven, through buffers and
inverters only, by a synchronizer's output. The only exception is a synchronizer's own two stages,
which take the raw reset, a reset pin through buffers. A synchronizer's first stage has its data
input tied high, or, in a synchronizer with a synchronous clear, driven by another synchronizer's
output on the same clock. No other logic drives a reset pin, so every reset is released by a
register on the clock of the registers that it resets, and the core reset clears the status copy by
such a register as well. The project's reset-structure check holds a netlist to this rule. It
accepts both kinds of first stage, and a bypass that joins the raw reset with the other reset pin.

With ``test_mode`` high the bypass passes the raw reset, which is a single reset pin for every
synchronizer but the status copy's. Its clear acts through the first stage, which the bypass skips,
so its bypass passes the AND of both reset pins instead, as in release 1.2, and either pin clears the
copy, the flag suppression and the valid flag at once. Reads then wait and complete as in the table
above, except that a pin moving while a read is pending clears the copy between clock edges. A
tester must therefore not move a reset pin while a ``STATUS`` read is pending, nor move the two pins
in one cycle, while ``test_mode`` is high.

The status copy must be cleared by either reset, since it holds core state that the register port
shows. Release 1.1 took its reset from the AND of two synchronizer outputs, one of each pin. Release
1.2 joins the two pins ahead of one synchronizer on ``reg_clk`` instead. The status copy is then
reset as soon as either pin falls, as before, and released two or three ``reg_clk`` edges after the
later pin rises. That can differ by one edge from the release of the register domain, which no
register can observe, since a status copy and a flag clear both wait for a handshake that the
register domain's own reset holds off. The change was made on the
routed layout of release 1.1 as an engineering change order.

Release 1.3 makes ``u_regs.u_reset_sync_status`` a synchronizer with a synchronous clear, whose raw
reset is ``reg_rst_n`` alone and whose first stage takes ``core_seen_rst_n``. The copy, the flag
suppression and the valid flag are reset at once by ``reg_rst_n``, which also resets ``rdata_q``, so
no read can capture a mix of two states. The core reset clears them by a register on ``reg_clk``,
two edges after ``core_seen_rst_n`` falls, and never in the middle of a cycle (design review row E3).
After a core reset they are released one edge after ``core_reset_q`` falls, and the read hold of
section "Register port" covers that edge. With ``test_mode`` high the bypass passes both reset pins as
in 1.2, through the AND gate that fed the synchronizer's raw reset in 1.2 and now feeds the bypass
alone. Release 1.3 made this change in the metal layers alone, on the spare cells of 1.2, and release
2.0 has it in the RTL.

RTL freeze
----------

The RTL was frozen at commit b2fd0ba, once the routed layout and the sign-off reports called for no
further change. The outline was fixed at the same point (floorplan and clocking, section "Outline").
From then on an RTL change needs a reason from a report, a review or a failing test, given in its
commit message.

Release 1.1 changed the RTL once, at commit 6e0aa61, for the clock gating of section "Clock
gating". The reason was the clock-tree power report of the 1.0 layout (run r13), and the change
went through the design review (rows P1 to P6). The function is that of release 1.0: the bench is
unchanged and passes with the same frame cycles, and a lockstep bench compares every unit's outputs
with the 1.0 RTL in every run.

Release 1.2 left ``rtl/`` as it was in 1.1, so that make still rebuilt the 1.1 layout. Its one
change, the status copy's reset of section "Reset scheme", was a patch in ``eco/`` that make applied
to a copy of the RTL and carried into the routed layout of 1.1 as an engineering change order. The
reason was the synthesis warning on that reset and the reset-structure check that confirms it.

Release 1.3 left ``rtl/`` as it was in 1.1 as well. Its change, the status reads after a reset of
section "Register port", was a second patch in ``eco/`` that make applied on top of the first, to a
copy of the RTL and the bench. The reasons were rows E1 and E2 of the design review of release 1.2,
and row E3. The change was carried into the routed layout of 1.2 in the metal layers alone, on the
spare cells that 1.2 placed, so no cell was added, moved or removed.

Release 2.0 changes the RTL at commit 3413069, where both patches of ``eco/`` are folded into
``rtl/mdfe_regs.sv`` and ``rtl/mdfe_reset_sync.sv``. The RTL then describes the register port of
release 1.3, and every other unit is as in 1.1. The reason is the 144 MHz speed grade, which needs a
new layout from synthesis on, so the two fixes go into the RTL instead of being carried from layout
to layout as engineering change orders. The function is that of release 1.3. The bench passes
at 6.944 ns with 74,801 cycles for its first frame from idle, and the lockstep bench, whose
reference now carries the same two fixes, finds no mismatch in its 13 runs.

The intake changed at commit 10cb762 for lane counts below 16, where a cell without covariance took
two cycles more than ``128 / L`` and back-to-back frames missed the budget (run r20), and commit
1ddee55 moved one of its declarations. Its logic at L = 16 is unchanged. Synthesis gives the same netlist as for release 2.0, and the routed netlist of
release 2.0 is proved equal to the RTL, so the layout of release 2.0 stands.
