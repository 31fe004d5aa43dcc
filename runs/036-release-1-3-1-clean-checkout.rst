036: Release 1.3.1 from a clean checkout
========================================

``make signoff`` in a fresh clone of the release commit 1aa5fe8, with an empty home folder and an empty
build folder, rebuilt release 1.3 from synthesis, held its final DEF to ``eco/release_1_3.sha256``, laid the
STATUS register into its spare cells, ran the whole sign-off of release 1.3.1 and the project's own checks,
and exited 0 after 58 minutes. The release DEF and release 1.3.1's final DEF are byte for byte those of run 034,
and the record check matched every figure that run 034 wrote.

::

    build/flow/results/asap7/ldpc_decoder/base/7_eco.def: OK
    spare_eco: 170 pins moved, 42 new nets, 93 nets changed, 42 spares used in 7 clusters
    metal_eco: new paths: setup 73.7 ps, hold 23.1 ps (margins 10 and 14 ps)
    PASS  frozen       8 of 8 items passed, 186 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    10 passed, 0 failed, 0 skipped

The lock check has nothing to compare outside the project's own folder. ``signoff run --release`` on run
034's database in the project checkout ended SIGNOFF PASS with 30 checks passed, the lock and
the record among them. The clone's bench is release 1.3.1's final
bench, with the single-flag clears that came after run 034, and it passed there in sign-off's bench, gate
simulation, coverage and mutants. The project's own checks passed: the new bench checks failing on release
1.3's RTL in all 12 runs, the equivalence proof of the final netlist, the scan shift through all 16 chains,
the four-state run, SLVT share, grid share and stack, the floorplan check and the spare census with the fix
record, the spare faults, the bench figures and the drop estimate.

CI (``.ci/run`` in a clean clone of 1aa5fe8 with an empty home folder, beside this run) passed all 13 steps
in 837 s.
