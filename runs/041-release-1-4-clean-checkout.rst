041: Release 1.4 from a clean checkout
======================================

``make signoff`` in a fresh clone of the release commit a8a68ba, with an empty home folder and an empty
build folder, on a machine that held none of the earlier runs' builds, built release 1.4 from the RTL,
ran the parasitics run and the ECO stage, the whole sign-off and the project's own checks, and exited 0
after 46 minutes. The record check matched every figure that run 040 wrote.

::

    eco: setup step, setup 71.4 ps, hold 9.0 ps, 0 slew or capacitance violations
    eco: setup step, nothing to mend, the database is written unchanged
    eco: hold step, setup 178.7 ps, hold 12.2 ps, 0 slew or capacitance violations
    eco: hold step, nothing to mend, the database is written unchanged
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    hold_census: PASS 2 targets met in 7_eco
    check_spares: reach 29.05 um (limit 30 um) from hold7541 to cluster c32, 0 of 50872 logic cells beyond
    check_spares: PASS
    9 passed, 0 failed, 0 skipped

The lock check has nothing to compare outside the project's own folder. Run 040's final DEF went with the
machine that built it, and no checksum of it was kept, so the DEFs were not compared byte for byte. What was
compared: the 15 figures of ``runs/signoff.csv`` (the record check, and equal to the file's six significant
digits), the ECO stage's lines above, the hold census by class (register to register 424, scan links 269,
ports 182, 875 in all; 701 at the tree stage, 174 from global route), the spare census (645 spares in 39
clusters at the places of the integration notes' table, 51,517 placed cells, 12 flops and 156 gates beside
the AXI block) and the sign-off figures of run 040's record (setup +79.7, +147.4 and +178.8 ps at SS, TT and
FF, hold +11.7 ps, 42.981 mW with 4.200 mW of clock, drop 1.95% on the worst rail, wire 465,587 um), all
equal, and ``make images`` in the clone drew the layout pictures by unit, of the spares and of the
routed block byte for byte as committed from run 040's DEFs. A clean checkout of 4f11e44 had rebuilt run 039's final DEF byte for byte (run 039's record). This
run's final DEF, for the next rebuild to compare::

    203073fec27087f3850276f0c1a0086253ea4c1749417b66e77d95463769ae13  build/flow/results/asap7/ldpc_decoder/base/7_eco.def

The spare reach reads 29.05 um in this run's census. Release 1.4's documents gave it as 29.0 um; they now
give 29.05 um.

Release run
-----------

``signoff run signoff/ldpc_decoder.toml -j 4 --release`` in the project checkout, with its build folder on
this run's, ended SIGNOFF PASS with 29 checks passed in 36 minutes, the lock (3 of 3) and the record (17 of
17) among them:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Views
-----

In the clone, after the run, ``make views RUN=041``, ``make views-compare``, ``make views-timing``, ``make
abstract-compare`` and ``make views-release-compare`` all exited 0, with the figures that run 040's record
gives for its views:

::

    compare_views: 276 arcs compared, 0 failures, tolerance 3.0 ps
    time_views: SS ldpc_decoder_func_SS.sdc setup 79.491 ps hold 31.920 ps
    time_views: TT ldpc_decoder_func_TT.sdc setup 147.607 ps hold 21.881 ps
    time_views: FF ldpc_decoder_func_FF.sdc setup 179.785 ps hold 12.208 ps
    time_views: FF hold from s_axi_aclk to clk 23.925 ps
    compare_abstract: PASS no differences between ldpc_decoder.lef and abstract_release_1_3_1.tsv
    compare_releases: SS input capacitance: 88 of 114 changed, largest increase +41.989 fF (+1641.4%) on clk, ...
    compare_releases: SS clk max insertion latency (rise, fall): 349.17, 358.32 ps to 242.64, 254.80 ps
    compare_releases: SS clk min insertion latency (rise, fall): 179.81, 175.79 ps to 119.26, 119.80 ps
    compare_releases: scan: 16 chains in the reference, 16 in the new views, 14 changed in length or polarity
    compare_releases: PASS same structure

The views' timing lies within 1.1 ps of sign-off's at each corner (setup) and within 0.5 ps (hold at FF).

CI
--

``.ci/run`` in a clean clone of a8a68ba with an empty home folder, beside this run, failed one of its 14
steps: the placed-design fault test (``check-faults``) ran the layout command without a shell, and the
command has begun with the parasitics file's setting since commit 41ba3ef, so the test stopped at its start
with "No such file or directory". Commit 2e73fe1 moves such settings into the test's environment, and changes
nothing that the build or sign-off reads. In a clean clone of 2e73fe1 with an empty home folder, beside this
run, CI passed all 14 steps in 841 s.
