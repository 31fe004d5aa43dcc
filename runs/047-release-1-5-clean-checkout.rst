047: Release 1.5 from a clean checkout
======================================

A clean clone of commit 51b82f5, release 1.5, with an empty home folder and an empty build folder ran
``make signoff``, with ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` alone in the environment. It
rebuilt the block from the RTL, ran the ECO stage, signed the database off at 1.25 GHz and at 1.1 GHz side
by side and ran the own checks, and exited 0 after 43 minutes, beside CI's own test run and a release sign-off
on the same machine.

::

    eco: check step, setup 16.2 ps at SS after the hold step
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_1g1: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    steps: clock-pin-load-fault passed in 1 s
    real	42m44.476s

The lock is not applicable outside the project's folder. All eleven own checks passed. Every figure of both
sign-off reports equals run 045's, and the final DEF is run 045's byte for byte::

    4238283226eb367591171df212f85ec5d94255afef7440bb1151f39a52274cca  7_eco.def

CI (``.ci/run``) on a clean clone of the same commit with an empty home folder passed its 14 steps in 1,025 s.
