026: Release 1.1's commit from a clean checkout
===============================================

``make signoff`` ran in a fresh clone of commit 952dce8, the release commit of release 1.1, with an empty home
folder and an empty build folder, on the machine of run 025. make exited 0 after 119 minutes, with the flow at
eight threads and each sign-off run at four:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 338 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    make exit 0

The own checks passed, 6 of 6 on release 1.0 and 8 of 8 on the ECO, with the tests-first run failing on release
1.0's RTL where it must. Both final DEFs are byte for byte those of run 025 (SHA-256 ``ad9943f158b98f32...``
and ``170f600b8d4f00a2...``), so the release commit rebuilds both releases exactly as they were signed off.
