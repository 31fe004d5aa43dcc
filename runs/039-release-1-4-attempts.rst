039: Placement, spares and margins
==================================

Run 038 kept the baseline's placement. This run is release 1.4's flow from the placement on, in four steps,
each judged at global route and on sign-off's parasitics of the routed block before the next, and the last
signed off in full. Setup on the routed block is the ECO stage's own reading on sign-off's parasitics before
any repair. Step 1 laid the regular pattern of release 1.3 (clusters 21.6 um apart, 27 um reach) with the
twelve clusters beside the AXI block on top, step 2 spread the pattern to 23.76 um with a 29 um reach and
dropped needless clusters, step 3 added the setup margin, and step 4 the greedy cover. Every step reads the extraction rules at every stage, placement included.

Steps
-----

========================== ======= =========================== ===================== ====================
step                       spares  hold buffers, global route  register to register  setup at SS, routed
========================== ======= =========================== ===================== ====================
1: pattern, 27 um reach    825     1,258                       883                   not routed
2: pattern, 29 um reach    709     807                         289                   +18.4 ps
3: setup repair to 45 ps   709     n/a                         n/a                   +80.3 ps
4: greedy cover            645     875                         424                   +71.4 ps
========================== ======= =========================== ===================== ====================

Step 1's 50 clusters broke the 1.5% limit. Step 2 met the spares' reach but left the routed block at +18.4 ps
of setup with the 5 ps repair margin, and the ECO stage's setup repair to 41 ps was followed by 426 hold
buffers, 1,234 in all. Step 3 aimed the tree stage's and global route's setup repair at 45 ps, the goal and
the 5 ps by which sign-off's extraction read some endpoints under global route in run 038. Step 4 replaced
the pattern by ``scripts/spare_cover.py``: twelve clusters within reach of the AXI block, spread over it,
then each next centre where it brings the most logic cells within the reach, the reach clusters, and 4
clusters dropped that the others made needless.

::

    spare_cover: block: 12 centres, 43639 logic cells left uncovered
    spare_cover: cover: 31 centres, 0 logic cells left uncovered
    spares: 4 clusters dropped that the others make needless
    check_spares: 39 of 39 clusters complete, 21 with a clock gate (at least 10)
    check_spares: 645 spares among 51517 placed standard cells (fill and taps left out): 1.25 % of cells, 0.90 % of cell area
    check_spares: 12 spare flops (at least 12) and 156 spare gates (at least 72) within 40 um of block u_axi_regs., from 12 clusters
    check_spares: reach 29.00 um (limit 30 um) from hold7541 to cluster c32, 0 of 50872 logic cells beyond, measured in 1.0 s

The flow's own last line (``spares: 39 clusters, 645 cells, 20 with a clock gate``) counts the clock gates
as if every other cluster still held one after the drops; the census counts 21.

The ECO stage
-------------

On step 4's routed block the ECO stage, timing both corners in one session, read the hold of 33 port paths
under its 11 ps margin with the 3 ps port guard, and the flow's hold repair then put 882 hold buffers on
endpoints that met the margin by 11 ps or more, since it pads such ends while the rows have room. With
``-hold_missed_only`` (``ECO_HOLD_OPTIONS`` in the tools layer) it mended the 33 by sizing alone, and that
database was signed off in full with ``--record`` at commit 4f11e44:

::

    eco: setup 71.4 ps, hold 6.0 ps, 0 slew or capacitance violations
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    9 passed, 0 failed, 0 skipped

Sign-off's setup at SS came out +40.6 ps, 0.6 ps over the goal: the sizing that mended the port paths' hold
took 27 ps of their setup. Those paths met hold by 13 ps in a session of FF alone, as sign-off times them. In
the session of both corners the port budgets count from a register nearest the mean arrival over both
corners, whose FF arrival read 152.3 ps there against 156.6 ps in a session of FF alone, 4.4 ps of hold
that sign-off does not take. The ECO stage now runs in two steps, setup and limits on both corners, then
hold at FF alone (run 040).

A clean checkout of 4f11e44 with an empty home folder rebuilt the block with ``make signoff`` to the same
final DEF and the same figures; its record check failed only on the release 1.3.1 figures in that commit's
``runs/signoff.csv``.

Results of the signed-off step 4
--------------------------------

=================================== ==================== ====================
figure                              release 1.3.1 (034)  this run
=================================== ==================== ====================
setup at SS, functional mode        +30.4 ps             +40.6 ps
hold at FF, both modes              +16.7 ps             +12.2 ps
power at TT on the workload         43.326 mW            42.976 mW
clock power                         n/a                  4.200 mW
placed cells                        52,451               51,517
hold buffers, register to register  3,063                424
hold buffers in all                 4,076                875
spares                              660 (1.26%)          645 (1.25%)
static drop, worst rail             2.01%                1.95%
wire length                         468,133 um           465,588 um
=================================== ==================== ====================

Not checked in this run: the views, which are written from run 040's database.
