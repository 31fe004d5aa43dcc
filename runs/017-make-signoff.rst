017: Whole sign-off from make signoff
=====================================

``make signoff SIGNOFF_RECORD=--record`` at commit 195787b took the layout of run 016 (every stage up to date),
extracted its parasitics through sign-off, ran the ECO stage (nothing to mend) and signed off the ECO's
database in both modes at the SS, TT and FF corners. The project's own checks followed, the floorplan check
with the script of commit 570349d, which passes the reset synchronizers' plain flops. The run took 23 minutes
and ended with SIGNOFF PASS, and the figures were written to ``runs/signoff.csv``.

Sign-off report
---------------

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_latency_cycles=2499 bench_frame_interval_cycles=1302 synth_cells=44510 cell_area_um2=9103
      power_mw=47.329 setup_slack_ns=0.061022 hold_slack_ns=0.01077
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  =====================  ===========================================
figure                            value                  limit
================================  =====================  ===========================================
setup slack, functional, SS       +61.0 ps               0 (909 ps, 27 ps uncertainty, 5% derates)
hold slack, both modes, FF        +10.8 ps               0 (8 ps uncertainty)
between the clocks, FF hold       +15.3 ps               0 (38 ps uncertainty with the pin skew)
setup slack, shift, SS            +4,472 ps              0 (10 ns)
clock-pin slew (TT)               31.8 ps                60 ps
port registers from their mean    18.5 ps (clk, SS)      45 ps
static drop, VDD and VSS          1.77%, 2.01%           3%
power at TT on the workload       47.3 mW                (18.7 mW of it memories)
coverage, lines and branches      100%, 100%             90%
mutants caught                    29 of 30, 19 of 20     85%, 70%
router markers, DRC markers       0, 0                   0
================================  =====================  ===========================================

The project's own checks passed on the same database: the scan shift through all 16 chains (no chain differs
from the stitching record), the four-state run, the SLVT share (2.3%), the grid's track share (M5 13.35%,
M6 18.90%, M7 16.60%), the stack check, the floorplan check, the bench figures and the drop estimate with the
specification's memory power (1.79% on VDD, 2.05% on VSS).

Worst paths
-----------

=====  ======  =====  =========  ===========================================================================================
mode   corner  check  slack      path
=====  ======  =====  =========  ===========================================================================================
func   SS      setup  +61.0 ps   ``u_demapper.u_lane0.eighth[0][0][0][0]`` to ``u_demapper.u_lane0.partial_c3[0][0][4]``
func   SS      hold   +26.2 ps   ``u_frame_ctrl.writeback_context`` to the scan input of ``gen_lane[59].u_check_lane.rnew_magnitude[3]``
func   TT      setup  +143.4 ps  ``sym_data[30]`` to ``u_sym_in.beat_data[30]``
func   FF      hold   +10.8 ps   ``u_check_mem.minima_write_data[89]`` to the second minima memory
shift  SS      setup  +4,472 ps  ``s_axi_araddr[3]`` to ``u_axi_regs.s_axi_rdata[1]``
shift  FF      hold   +10.8 ps   ``u_check_mem.minima_write_data[89]`` to the second minima memory
=====  ======  =====  =========  ===========================================================================================

Surviving mutants: a clock gate's test enable stuck at 0, which shows only in scan mode and which the scan
shift simulation covers, and the flush flag of decoding context 1 kept through a reset, which the verification
document discusses. Two mutants were set aside by sign-off.
