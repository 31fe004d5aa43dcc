033: Release 1.3 from a clean checkout
======================================

``make signoff`` in a fresh clone of the release commit 3bbace7, with an empty home folder and an empty
build folder, rebuilt the block from synthesis, ran the ECO stage and the whole sign-off, and exited 0 after
65 minutes. The final DEF is byte for byte run 032's, and the record check matched every figure that run 032
wrote.

::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    steps: spare-census passed in 7 s
    steps: spare-faults passed in 31 s

The lock check has nothing to compare outside the project's own folder. ``signoff run --release`` on run
032's database in the project checkout ended SIGNOFF PASS with 29 checks passed, the lock and the record
among them. The project's own checks passed in both runs: the scan shift through all 16 chains of the final
netlist, the four-state run, SLVT share, grid share and stack, floorplan and chains, the spare census and
its faults, the bench figures and the drop estimate.
