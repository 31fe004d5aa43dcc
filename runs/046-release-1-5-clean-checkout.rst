046: Release 1.5 from a clean checkout, 1.1 GHz run missing
===========================================================

A clean clone of commit fa80c2d with an empty home folder and an empty build folder ran ``make signoff``,
with ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` alone in the environment. It rebuilt the block
from the RTL, ran the ECO stage as run 045 did, signed the database off at 1.25 GHz and ran the own checks,
and exited 2 after 50 minutes.

::

    eco: check step, setup 16.2 ps at SS after the hold step
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    sign-off at 1.1 GHz (signoff/ldpc_decoder_1g1.toml):
    tail: cannot open 'build/signoff/ldpc_decoder_1g1.log' for reading: No such file or directory
    steps: clock-pin-load-fault passed in 2 s
    real	50m17.729s

The 1.1 GHz sign-off never ran. ``make signoff`` starts it in the background beside the 1.25 GHz one, with
its log in ``build/signoff``, which does not exist yet in a clean build folder, so the shell could not open
the log and the run was not started; run 045, with ``--record``, runs the two one after the other and the
folder was there. Commit 51b82f5 makes the folder first (run 047).

Everything else matched run 045. The 1.25 GHz sign-off ended SIGNOFF PASS with 28 checks passed (the lock
is not applicable outside the project's folder), all eleven own checks passed, the clock pin load fault test
with its mended expectation among them, and the final DEF is run 045's byte for byte::

    4238283226eb367591171df212f85ec5d94255afef7440bb1151f39a52274cca  7_eco.def
    f9c0d1cf6d4749207e11a519d1de47614cf69bd70795452cafeff01924094786  6_final.def
