r20: the intake's hand-over with fewer than 16 lanes
====================================================

With L = 4 or 8 lanes every cell without covariance took two cycles more than ``128 / L``, and
back-to-back frames missed the budget of the floorplan and clocking document. With channel groups
the lanes load their group from the snapshot buffer in S2 of every beam cycle, so such a cell freed
the buffer only when its last beam cycle reached S2. The next cell then moved into the snapshot
buffer and was issued a cycle later, two idle cycles behind. A covariance cell frees the buffer after
its first diagonal pass, which hid the gap, and at L = 16 the first beam cycle frees it.

Commit 10cb762 issues the next cell from the landing buffer once the release is in S1 or S2. Its
first load reaches S2 one advancing cycle after the release, when the snapshot buffer has taken the
cell over. Weight rows still wait for the snapshot buffer, as they are written from it in S1. The
change lies in the channel-group branch of ``mdfe_intake``, so the design at L = 16 is untouched.

Rate run
--------

``make lane-rates`` runs the rate bench (``tb/mdfe_rate_tb.sv``) with the design built at 4, 8 and
16 lanes, each beside the design at 16 lanes. Both get a full weight packet and four cubes back to
back from sources whose valid stays high, into a ready sink. Cell cycles come from the spacing of the
second-beat handshakes, range bins 1 to 62 are timed apart from those behind the three covariance
write-backs, and each frame is timed from first beat to first beat. The sink then stalls at random
through the last cube, a covariance and a history readout follow, and every output word must equal
that of the design at 16 lanes. Before (the intake of e0de2bb) and after, in cycles:

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 16 24 24

   * - L
     - Plain cell
     - Covariance cell
     - Range bin
     - Frames, before
     - Frames, after (budget)
   * - 4
     - 34, now 32
     - 68
     - 4,896, now 4,672
     - 313,315, 313,878, 313,878
     - 298,983, 299,544, 299,544 (300,258)
   * - 8
     - 18, now 16
     - 34
     - 2,560, now 2,336
     - 163,827, 164,374, 164,374
     - 149,495, 150,040, 150,040 (150,754)
   * - 16
     - 8
     - 17
     - 1,168
     - 74,789, 75,333, 75,333
     - the same (76,000)

The first frame from idle is shorter than the later ones, because a later cube's first cell waits at
the frame boundary for the drain of the cube before it. The covariance cell after a write-back takes
32 cycles at L = 16, and the write-back is hidden at 4 and 8. All 1,696 output words (64 record
words, a covariance and a history readout) equal those at 16 lanes, with the old intake and the new.

``make lane-rates-fails`` takes the landing-buffer start out of a copy of the RTL and sees the run at
L = 4 fail on the cell spacing, the range bins and the frames. Copies damaged by hand made the other
checks fail once each: the lanes' group select a stage early (output word 0 differs), the input
ready without the stall (``s_axis_tready`` still high 3 cycles after ``m_axis_tready`` fell), and
the output slice popped without ``m_axis_tready`` (word changed before it was taken). The check that
the output does not advance three cycles into a stall was not seen failing.

A first version of the rate run lived in the sign-off's bench, with the lane count from a define. It
ran every run of ``design.json`` at L = 4 and 8 with both intakes, and all passed, results bit-exact
against the model and the records timed ``128 / L - 8`` cycles later than at L = 16, except ``regs``,
which failed on the ``INFO`` register alone (it holds the lane count, and the model expects 16). The
sign-off's lock check failed on that bench, which is a locked file, so the run moved to a bench of its
own, and these wider runs are no longer repeated.

Layout
------

Synthesis of the new RTL (10cb762, and 1ddee55, which moves one declaration) gives a netlist equal
byte for byte to that of r19 (SHA-256 ff541b70), so no layout stage reruns and the routed DEF is
r19's (SHA-256 5cfc02c0). ``make equivalence`` proves the routed netlist equal to the RTL of
1ddee55 in 9 s (and to that of 10cb762 in 14 s). On this machine the flow rebuilt the layout from
the committed files in about 6 minutes at eight threads, to the same routed DEF.

Truncation run
--------------

The sign-off's mutant check below left one control mutant of the new intake alive: ``'~snapshot_row_q'
stuck at 0`` in ``snapshot_first``, the term that ends a cut cube when the next cube's first cell is
already at the head. The locked bench never sends a cut cube followed at once by another. ``make
truncation`` sends a weight packet, a cube cut by ``tlast`` after 1,000 cells and at once a full
cube, then reads ``STATUS``: 00010200, with ``cube_truncated`` set, ``frame_active`` clear and the
full cube's 16 record words out. On the mutant copy (``make truncation-fails``) it reads 00010210,
as the cut frame never ends and ``frame_active`` stays set.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on 1ddee55 with this build, eight threads, ran the project's
checks of the routed block and then the recording run, 65 minutes in all::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  slack        39 of 39 items passed, 895 s
    PASS  bench        16 of 16 items passed, 1579 s
    PASS  gatesim      24 of 24 items passed, 2293 s
    PASS  mutants      2 of 2 items passed, 2577 s
    PASS  drc          3 of 3 items passed, 3535 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS mdfe-144: 30 passed; not applicable: frozen, levels, faults, record

Its 14 figures equal those of r19 in ``runs/signoff.csv``: setup +0.131813 ns, hold +0.065703 ns,
121.40 mW, 74,801 cycles for the bench's first frame from idle. Coverage is 98.81% of lines and
97.54% of branches, as in r19. Mutants are 27 of 30 and 19 of 20, with the survivor above in the
control draw. The twelve bench runs took 44 s in all. A first recording run, with the rate run still
in the sign-off's bench, failed the lock check on that file and was stopped.

The release run ``signoff run signoff/mdfe-144.toml --release -j 6`` on a4f16d2 (the design files
of 1ddee55, with this build) ended after 38 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2294 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mdfe-144: 31 passed; not applicable: frozen, levels, faults

``.ci/run`` from a clean clone of e259194, with an empty build folder and an empty ``HOME``, passed
in 20 minutes (1,176 s). It rebuilt the netlist and the routed DEF of r19 (equal SHA-256), and ran
the rate and truncation runs with their failure runs.

Not met or not checked
----------------------

* Control mutants 19 of 20, one short of r19's 20 of 20. The survivor is caught by the truncation
  run, which is a project check, not part of the sign-off's bench.
* Below 16 lanes only the rate bench runs, with a ready sink for three cubes and random stalls in
  the last. The record timing below 16 lanes is checked by no kept run.
* The rate bench's check that the output holds three cycles into a stall was not seen failing.
* The layout's open items are those of r19.
