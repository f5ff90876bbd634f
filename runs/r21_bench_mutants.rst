r21: the sign-off's bench with a cut cube and the next cube behind it
=====================================================================

The sign-off's bench (``tb/mdfe_tb.sv``) sends, in its malformed run, a cube whose 1,001st beat
carries ``tlast`` with the cube without ``tlast`` right behind it (commit 246548e). The intake must
end the cut cube's frame on the next cube's first cell while that cell is already in the snapshot
buffer. The term that does so, ``snapshot_first`` in ``mdfe_intake``, came with the intake change of
run r20, and its mutant ``'~snapshot_row_q' stuck at 0`` survived the bench of r20. The RTL,
constraints, flow and layout are those of r20, whose routed DEF is r19's.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on 246548e with the build of r20, eight threads, ran the
project's checks of the routed block and then the recording run, 61 minutes in all::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 4 s
    PASS  bench        16 of 16 items passed, 143 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  slack        39 of 39 items passed, 322 s
    PASS  coverage     7 of 7 items passed, 488 s
    PASS  gatesim      24 of 24 items passed, 2186 s
    PASS  mutants      2 of 2 items passed, 2537 s
            note: survivor 16 (all): rtl/mdfe_sync.sv:12: u_regs.u_sync_status_req.stage_q is never reset
            note: survivor 26 (all): rtl/mdfe_intake.sv:198: u_intake.row_addr_q[6] inverted (Yosys's $aldff, pin Q, bit 6 of 9)
            note: survivor 30 (all): rtl/mdfe_intake.sv:454: u_intake.beat_high_q stuck at 0 in '~beat_high_q', in the logic of u_intake.intake_empty
    PASS  drc          3 of 3 items passed, 3520 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mdfe-144: 30 passed; not applicable: frozen, levels, faults, record

The 14 figures it wrote equal those of r19 in ``runs/signoff.csv`` (the file is unchanged): setup
+0.131813 ns, hold +0.065703 ns, 121.40 mW, 74,801 cycles for the bench's first frame from idle.
Coverage is 98.81% of lines (1,497 of 1,515) and 97.54% of branches (556 of 570), as in r20.

Mutants are 27 of 30 (90%, two more proved equivalent) and 20 of 20 (100%, one more proved
equivalent). The mutants check's table lists::

    92,control,caught,"test=malformed,seed=10,period_ns=6.944","rtl/mdfe_intake.sv:441: '~snapshot_row_q' stuck at 0 in '~snapshot_row_q & (snapshot_meta_q == 13'd0)', in the logic of u_intake.snapshot_first"

The three survivors of the all draw are those of release 1.3. The twelve bench runs took 50 s in
all (44 s in r20), over the sign-off's guide of 40 s.

The release run ``signoff run signoff/mdfe-144.toml --release -j 6`` on e91e25a (the design files
and bench of 246548e, with the build of r20), beside ``.ci/run`` on the same machine, ended after 44
minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  slack        39 of 39 items passed, 321 s
    PASS  equiv        6 of 6 items passed, 411 s
    PASS  bench        16 of 16 items passed, 1182 s
    PASS  drc          3 of 3 items passed, 1913 s
    PASS  gatesim      24 of 24 items passed, 2538 s
    PASS  mutants      2 of 2 items passed, 2648 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mdfe-144: 31 passed; not applicable: frozen, levels, faults

Its mutants are 27 of 30 and 20 of 20, with the same three survivors. As for every run of over
10,000 cells with ``--release``, the deck's extra DRC rules are left out; the recording run ran and
passed them. Neither run checked the density rules.

``.ci/run`` from a clean clone of e91e25a, with an empty build folder and an empty ``HOME``, passed
in 22 minutes (1,323 s), beside the release run.

Not met or not checked
----------------------

* Mutants of the all draw 27 of 30, against the target of 28 of 30 (the survivors of 1.3).
* The bench runs take 50 s, over the guide of 40 s.
* The layout's open items are those of r19, and the lane counts below 16 those of r20.
