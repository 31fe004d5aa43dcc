021: Release 1.0 from a clean checkout
======================================

``make signoff`` ran in a fresh clone of commit 39e90ff (release 1.0) with an empty build folder. It
synthesized, laid out, mended nothing in the ECO stage and signed off in 44 minutes, beside the CI run of the
same commit. Every stage gave the database of run 020 (the final DEF has the same checksum), and the record
check found run 020's figures in ``runs/signoff.csv``.

::

    PASS  slack        36 of 36 items passed, 382 s
    PASS  equiv        6 of 6 items passed, 345 s
    PASS  power        4 of 4 items passed, 1102 s
    PASS  ir           2 of 2 items passed, 1377 s
    PASS  gatesim      24 of 24 items passed, 1442 s
    PASS  drc          3 of 3 items passed, 1931 s
    PASS  mutants      2 of 2 items passed, 1996 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=2499 bench_frame_interval_cycles=1302 synth_cells=45827 die_area_um2=37373
      core_area_um2=35678 cell_area_um2=8651.4 wire_length_um=4.5796e+05 power_mw=46.976 period_ns=0.909
      setup_slack_ns=0.049522 hold_slack_ns=0.010324
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own checks that follow passed: the scan shift of the final netlist, the four-state run, the SLVT
share, the grid's share, the stack, the floorplan, the bench figures and the drop estimate. ``make views
RUN=021`` in the same clone then wrote all 18 hand-off views and their manifest (``write_manifest: 18 views of
7_eco, run 021, commit 39e90ff9c286 (clean)``).

The lock check was not applicable in the clone, which lay outside the project's usual place and so had no
locked limits beside it. In the project's own checkout the lock check passed, in run 020 and in
``signoff run --release`` on the same database, which also ended SIGNOFF PASS with 29 checks passed.

``.ci/run`` in a second fresh clone of 39e90ff with an empty home folder passed all 12 steps of ``make test`` in
687 s.
