025: Release 1.1 from a clean checkout on a new machine
=======================================================

``make signoff`` ran in a fresh clone of commit 95fa8ff on a newly installed machine, with an empty home folder
and an empty build folder. It rebuilt release 1.0's database from the RTL, signed it off and ran the project's
own checks on it, then laid release 1.1's ECO into that database, signed it off and ran the own checks on the
ECO. make exited 0 after 118 minutes, with the flow at eight threads and each sign-off run at four. Both runs
ended SIGNOFF PASS, and both record checks found the figures of ``runs/signoff.csv``:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 307 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    make exit 0

Every figure of both reports equals that of runs 020 and 023, among them setup +49.522 ps at SS, hold
+10.324 ps (release 1.0) and +10.139 ps (release 1.1) at FF, 46.976 and 46.978 mW, and a drop of 1.96%. The
ECO stage again added 18 cells, removed the two tie cells, rewired 36 nets and stitched both new registers into
chain 15. The own checks passed, 6 of 6 on release 1.0 and 8 of 8 on the ECO. On release 1.0's RTL the
tests-first run failed where it must:

::

    tests_first: test=axi FAIL as expected ERROR cycle 52: read of 0x04: rresp 00, expected 10
    tests_first: test=reset_axi FAIL as expected ERROR cycle 4360: write to 0x40: bresp 00, expected 10
    tests_first: test=reset_core FAIL as expected ERROR cycle 3180: write to 0x10: bresp 00, expected 10
    scan_shift: chain 15: 788 flops, true, 257 bits arrived as sent
    scan_shift: PASS: 16 chains, 0 differ from the record, 0 shift wrongly
    ir_estimate: VDD drop 12.5 mV, 1.79% of 0.70 V, at clkbuf_3_3__f__013994_ (124.8480, 80.7300), fed at 12 points

The earlier machine's databases are gone, so the final DEFs could not be compared with those of runs 020 and 023
byte for byte. Their SHA-256 digests start with ``ad9943f158b98f32`` (release 1.0, ``base/6_final.def``) and
``170f600b8d4f00a2`` (release 1.1, ``release_1_1/8_eco.def``), for later runs to compare.

The lock check is not applicable in a clone, which has no locked limits beside it. In the project's own
checkout, ``signoff run --release`` on run 025's databases ended SIGNOFF PASS for both, with the lock and record
checks among the passed ones:

::

    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Views
-----

``make eco-views RUN=025`` in the same clone wrote release 1.1's 18 hand-off views in 64 s
(``write_manifest: 18 views of 8_eco, run 025, commit 95fa8fff61a0 (clean)``). Each corner's Liberty view is
written in a session that loads only that corner, from the functional SDC without driving cells, so that no
view takes another corner's delays. The FF view's clock-to-output at ``dec_data[0]`` is 246 ps against 452 ps
at SS.

``make eco-views-compare COMPARE_CORNERS="SS TT FF"`` compared the views with the netlist, timed in one session
a corner on the same SPEF and numeric SDC, now at TT too. Of 276 arcs none differs by more than 3 ps:

======  ====  ======================================  ========================================
Corner  Arcs  Setup and hold, worst difference (ps)   Delays and clock tree, worst (ps)
======  ====  ======================================  ========================================
SS      92    0.02                                    0.93
TT      92    0.02                                    0.49
FF      92    0.01                                    0.50
======  ====  ======================================  ========================================

Setup and hold are compared with the derated netlist and the delays with the underated one, as run 022
describes. ``make eco-views-timing`` gave the figures of run 023's record at every corner (setup 49.27 ps and
hold 25.17 ps at SS, 141.77 and 14.65 ps at TT, 177.67 and 10.01 ps at FF).

CI
--

``.ci/run`` in another fresh clone of commit 95fa8ff, with an empty home folder, passed all 15 steps in
1,491 s while this run shared the machine. Alone it took 1,007 s at commit 8def68b.

Not checked: the shift mode's numeric SDC has no Liberty view to compare, and the memories' views are typical
only, so every figure that depends on them is an estimate.
