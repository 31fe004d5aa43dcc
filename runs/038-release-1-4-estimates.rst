038: Estimates that foretell extraction
=======================================

The first attempt of release 1.4 kept the baseline's placement (run 037: release 1.3's flow on the release 1.4
RTL) and built the tree, global route, detailed route and the ECO stage again with every layout script reading
sign-off's extraction rules (``tools/parasitics.tcl``) and no clock wire value of its own. The flow was that of
commit 2dcb8b7, with ``make grt``, ``make final`` and ``make eco`` run against the baseline's placed database,
and the whole sign-off ran on the result without ``--record``. It ended with 28 checks passed and every goal
met; only the record check failed, since the figures moved from release 1.3.1's, as they were meant to.

::

    eco: setup 64.4 ps, hold 11.6 ps, 0 slew or capacitance violations
    eco: nothing to mend, the database is written unchanged
    PASS  goals        8 of 8 items passed, 0 s
    FAIL  record       14 of 17 items passed, 0 s
            fail setup_slack_ns: 0.06712, recorded as 0.030674 (within 0.0182)
    SIGNOFF FAIL ldpc_decoder (not signed off): 28 passed; failed: record

Clock and hold
--------------

The registers' clock arrival at FF against sign-off's extraction (``scripts/clock_arrivals.py``):

============================ ================= =================
stage                        5% to 95%         least to most
============================ ================= =================
tree stage (estimate)        +2.3 to +5.0 ps   -4.2 to +7.3 ps
global route                 -2.8 to -0.1 ps   -8.2 to +1.6 ps
============================ ================= =================

At sign-off the ``clk`` registers' arrival at FF spans 155.1 to 163.8 ps (5% to 95%), against 158.2 to 173.0 ps
in release 1.3.1. The AXI tree's mean arrives 5.0 ps after the core tree's at FF and 22.6 ps after it at SS
(14.3 ps at the tree stage), as in release 1.3.

Hold buffers by class at global route (``make hold-census HOLD_STAGE=5_1_grt``), against run 037:

=========================== ============ ============
class                       run 037      run 038
=========================== ============ ============
scan, one leaf              28           28
scan, two leaves            445          112
register from a memory      262          0
register to register        2,499        139
port input                  184          188
port output                 3            2
all                         3,422        469
=========================== ============ ============

From global route to sign-off's extraction, endpoint hold slack at FF changed by -8.0 ps at the 1st percentile,
-4.1 ps at the 5th and -0.5 ps at the median (``scripts/endpoint_slacks.tcl`` on both), and the routed
block's worst hold was 11.6 ps, so the 15 ps repair margin and the memories' allowance were kept.

Results
-------

=================================== =================== ==================
figure                              release 1.3.1 (034) run 038
=================================== =================== ==================
setup at SS, functional mode        +30.4 ps            +67.1 ps
hold at FF, both modes              +16.7 ps            +11.6 ps
power at TT on the workload         43.326 mW           42.641 mW
clock power                         n/a                 4.168 mW
cell area                           n/a                 8,664.6 um2
static drop, worst rail             2.01%               1.92%
wire length                         468,133 um          464,063 um
=================================== =================== ==================

Not checked in this run: the project's own checks and the spare targets. The placement was the baseline's,
without the clusters beside the AXI block.
