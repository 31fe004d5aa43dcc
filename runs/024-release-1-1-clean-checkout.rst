024: Release 1.1 from a clean checkout
======================================

``make signoff`` ran in a fresh clone of commit 33f0038 with an empty build folder. It rebuilt release 1.0's
database, signed it off, ran the project's own checks on it, then laid release 1.1's ECO into that database,
signed it off and ran the own checks on the ECO. Both sign-off runs ended SIGNOFF PASS, and both record checks
found the figures of ``runs/signoff.csv``:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 191 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The release's final DEF and the ECO's final DEF are byte for byte those of runs 020 and 023. The own checks
passed: 6 of 6 on release 1.0 (scan shift, four-state run, final checks, floorplan, bench figures, drop) and
8 of 8 on the ECO (tests first, equivalence, scan shift, four-state run, final checks, floorplan, bench
figures, drop at 1.79% on VDD and 2.05% on VSS).

The run is not a clean pass of ``make signoff`` itself. After 86 minutes the top-level recipe was terminated by
a kill meant for another sign-off run in the project's own checkout, whose command line it matched, so make
exited 2 while its children, the ECO's sign-off and checks, went on and passed. The run was therefore repeated
from a clean clone of the release commit (run 025).

``make eco-views RUN=024`` in the same clone then wrote release 1.1's 18 hand-off views
(``write_manifest: 18 views of 8_eco, run 024, commit 33f00384a6bc (clean)``). Its Liberty, LEF, SDC and scan
files equal those written from run 023's database. ``make eco-views-compare`` there compared 184 arcs with no
difference over 3 ps, and ``make eco-views-timing`` gave the figures of run 023's record.

The lock check was not applicable in the clone, which has no locked limits beside it. In the project's own
checkout ``signoff run signoff/ldpc_decoder_eco.toml --release`` on run 023's database ended SIGNOFF PASS with 30
checks passed, the lock and record checks among them.
