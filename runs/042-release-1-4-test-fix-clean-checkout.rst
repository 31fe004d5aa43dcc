042: Release 1.4 with the CI test fix, from a clean checkout
============================================================

``make signoff`` in a fresh clone of commit 2e73fe1 (release 1.4 with the placed-design fault test's fix,
which no stage of ``make signoff`` runs), with an empty home folder and an empty build folder, beside run
041's release run, exited 0 after 50 minutes:

::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    hold_census: PASS 2 targets met in 7_eco
    check_spares: reach 29.05 um (limit 30 um) from hold7541 to cluster c32, 0 of 50872 logic cells beyond
    9 passed, 0 failed, 0 skipped

Its DEFs before and after the ECO stage are byte for byte run 041's:

::

    5f67c8f4d406d812acd212ea2e64aad9c18d3aa63ee39e4b897dee595d225047  6_final.def
    203073fec27087f3850276f0c1a0086253ea4c1749417b66e77d95463769ae13  7_eco.def

The GDS files differ from run 041's in their header's date alone (byte 18 on), which was not traced further.
Later commits change documents, the views comparison's reference folder and a comment of the views' timing
script; none is read by ``make signoff``'s stages before sign-off.
