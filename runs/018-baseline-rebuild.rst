018: Rebuild of run 017 with the die outline as a goal
======================================================

``make signoff`` at commit 918aa88 rebuilt the layout of run 017 from synthesis in an empty build folder, on
a new machine, ran the ECO stage and the whole sign-off. The limits now hold the die outline as a goal
(``die_area_um2`` at most 37,373 um2). The run is the baseline of the hold buffer census in run 019.

The first attempt at commit f506b14 stopped after the layout, because the sign-off's parasitics step named the
memories' timing views without their placeholder power, which ``make signoff`` had never built. They were
left over in the earlier build folder. ``make signoff`` now builds the platform target first (commit 918aa88).

Every stage gave the same database as run 017: 44,510 synthesized cells, 56,408 placed cells, 6,153 hold
buffers at the clock tree and 1,782 at global routing, and the ECO found nothing to mend. The sign-off took
40 minutes on a machine shared with three other jobs.

::

    PASS  slack        36 of 36 items passed, 864 s
    PASS  power        4 of 4 items passed, 901 s
    PASS  ir           2 of 2 items passed, 1202 s
    PASS  drc          3 of 3 items passed, 2337 s
    PASS  mutants      2 of 2 items passed, 2393 s
            note: survivor 6 (all): rtl/clock_gate.sv:11: u_frame_ctrl.gen_context[0].u_context.u_config_gate.test_enable
              stuck at 0 at pin SE of u_recovery.gen_uncoded[0].gen_slice[2].u_uncoded_gate.u_cell
            note: survivor 95 (control): rtl/decode_context.sv:76: u_frame_ctrl.gen_context[0].u_context.rst_n stuck
              at 1 in 'if (!rst_n) begin', in the logic of u_frame_ctrl.gen_context[1].u_context.flush
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=2499 bench_frame_interval_cycles=1302 synth_cells=44510 die_area_um2=37373
      core_area_um2=35678 cell_area_um2=9103 wire_length_um=4.5662e+05 power_mw=47.329 period_ns=0.909
      setup_slack_ns=0.061022 hold_slack_ns=0.01077
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal run 017's in every digit: setup +61.0 ps at SS, hold +10.8 ps at FF, 47.3 mW, static drop
1.77% on VDD and 2.01% on VSS, 29 of 30 and 19 of 20 mutants caught. The project's own checks that follow
``make signoff`` passed (scan shift of all 16 chains, four-state run, SLVT share 2.3%, grid share, stack,
floorplan, bench figures, and the drop estimate of 1.79% and 2.05%).
