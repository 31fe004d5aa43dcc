048: Frame interval over frames that more frames follow
=======================================================

The workload run took the mean spacing of frame ends 14 to 20 as its frame interval. Frames 13 to 21 are
offered back to back and finish in pairs, and frame 20 belongs to the last pair, which finishes early because
no frame follows it. At release 1.5 the frames end at cycles 22544, 23280, 25168, 25904, 27792, 28528, 30352
and 30792 (frames 14 to 21): the pairs (14,15), (16,17) and (18,19) end 2,624 cycles apart, 1,312 cycles a
frame, while the last pair ends 2,560 cycles after the one before. The old window gave 7,808 / 6 = 1,301.3
cycles, and the run rounded it twice to 1,302. Both configurations' goal held the figure to 1,302 as release
1.1's rate, so the goal had never held the block to release 1.1's sustained rate.

The bench now ends the window three frames before the last one (frame ends 14 to 18, the second to the sixth
frame back to back) and rounds up once. Its stimulus is unchanged, so the workload's activity for power is
the same.

Each release's RTL with the corrected bench
-------------------------------------------

The corrected bench was built in Verilator (4 threads) against each release's RTL, with the RTL patch of the
two releases that were ECOs (1.1 and 1.3.1), and its workload run was made at 909 ps. Every release gives
the same figures and the same frame ends::

    release  commit   frame_interval_cycles  latency_cycles  frame ends 14 to 18  frames, cycles  bench
    1.0      39e90ff  1312                   2499            5248 cycles          22, 31121       FAIL (STATUS read)
    1.1      952dce8  1312                   2499            5248 cycles          22, 31121       FAIL (STATUS read)
    1.2      953f48a  1312                   2499            5248 cycles          22, 31121       FAIL (STATUS read)
    1.3      3bbace7  1312                   2499            5248 cycles          22, 31121       FAIL (STATUS read)
    1.3.1    1aa5fe8  1312                   2499            5248 cycles          22, 31121       PASS
    1.4      a8a68ba  1312                   2499            5248 cycles          22, 31121       PASS
    1.5      51b82f5  1312                   2499            5248 cycles          22, 31121       PASS

The runs of releases 1.0 to 1.3 fail on the STATUS register at 0x04, which release 1.3.1 added (release 1.0
has no SLVERR response either, so its read gets OKAY with zero data); every frame of those runs was checked
against the model before the failure. Release 1.5's RTL also gives 1312 at 800 ps.

So release 1.1's rate, measured this way, is 1,312 cycles a frame, and the goal on
``bench_frame_interval_cycles`` in both sign-off configurations is now 1,312 (commit 4fab4b8). The
specification's limit stays 1,408 cycles.

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` at commit 4fab4b8, in the project's folder on a new machine, with an
empty build folder and an empty home folder, and ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``
alone in the environment. It rebuilt the block from the RTL, ran the ECO stage and signed the database off at
1.25 GHz and then at 1.1 GHz, each with ``--record``, and ran the own checks. It exited 0 after 78 minutes,
beside the Verilator runs above::

    eco: check step, setup 16.2 ps at SS after the hold step
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 1195 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: bench_latency_cycles=2499 bench_frame_interval_cycles=1312 ... power_mw=46.529 period_ns=0.8
             setup_slack_ns=0.021622 hold_slack_ns=0.011628 ...
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  goals        8 of 8 items passed, 0 s
    figures: bench_latency_cycles=2499 bench_frame_interval_cycles=1312 ... power_mw=43.202 period_ns=0.909
             setup_slack_ns=0.13062 hold_slack_ns=0.011628 ...
    SIGNOFF PASS ldpc_decoder_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_bench_figures:   ok   bench_frame_interval_cycles 1312, at most 1408
    clock_pin_load: PASS 2.52 fF and 1 input pin(s) on clk
    ir_estimate: VDD drop 13.9 mV, 1.98% of 0.70 V ... VSS drop 16.3 mV, 2.32% of 0.70 V

Both sign-off workload runs printed ``FIGURE frame_interval_cycles 1312``; the record (``runs/signoff.csv``)
changes in that figure alone. All eleven own checks passed. Every other figure equals run 045's, and the final
DEF is run 045's byte for byte::

    4238283226eb367591171df212f85ec5d94255afef7440bb1151f39a52274cca  7_eco.def

``signoff run --release`` on this database afterwards, each configuration with its own output folder, ended
SIGNOFF PASS in both, with 29 checks passed, the lock and the record (17 of 17, against the new
``runs/signoff.csv``) among them::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Bench runs
----------

The bench's twelve runs at commit 0f1f36b, in Verilator and in the four-state simulator (four threads) on
the same machine after the sign-off, all passed with the same frames and cycles in both (the verification
document's results table): 4.1 s in all in Verilator, 10.5 s in the four-state simulator.

CI (``.ci/run``) on a clean clone of commit 0f1f36b with an empty home folder passed its 14 steps in 849 s;
its bench runs printed ``frame_interval_cycles 1312``.
