Layout runs
===========

Each row is one run of the layout flow of ``ldpc_decoder``, in the order in which they were made. Setup and
hold figures are the worst slack of the functional mode. Up to global routing they come from the flow's own
estimates at the slow corner (ideal clocks at placement), and for the final row from the whole sign-off run on
extracted parasitics at every corner. Runs with a record of their own name it in the first column.

====  ===========================================  ========  ========  =========  ========  ========  ================  ==================
Run   Stage reached                                WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC       Area (um2, util)  RTL and flow state
====  ===========================================  ========  ========  =========  ========  ========  ================  ==================
001_  placement (phase 1)                          -19.7     n/a       n/a        n/a       n/a       16,790 (47%)      commit 0a86fac
002_  synthesis and placement after the reset fix  +29.7     0         +22.0      n/a       n/a       16,792 (47%)      RTL of bf6981c
003_  clock tree, memories on leaf nets            -93.3     n/a       -139.1     n/a       n/a       n/a               RTL of bf6981c
004_  clock tree, memory buffers, AXI delay        +31.1     0         +14.9      n/a       n/a       n/a               RTL of bf6981c
005   global route                                 +41.2     0         +30.9      0         n/a       17,616 (49%)      RTL of bf6981c
006_  detailed route, memory pins off track        stopped   n/a       n/a        0         DRT-0073  17,616 (49%)      RTL of bf6981c
007_  detailed route, five macro x rules           n/a       n/a       n/a        0         314-1089  17,574 (49%)      RTL of bf6981c
008_  final, routed, whole sign-off                +34.3     0         -11.5      0         0         17,574 (49%)      RTL of bf6981c
009_  final, scan names without brackets           +43.8     0         +9.2       0         0         17,652 (49%)      RTL of f2864e8
010   ECO on run 009, no change                    +43.5     0         +8.2       n/a       0         17,652 (49%)      RTL of f2864e8
011_  final, message memories at first place       +53.5     0         +11.1      0         0         17,640 (49%)      RTL of f2864e8
012   ECO on run 011, no change                    +53.1     0         +10.2      n/a       0         17,640 (49%)      RTL of f2864e8
013_  final, grid on the bump lattice              +37.3     0         +10.6      0         0         17,737 (50%)      RTL of f2864e8
014_  make signoff: rebuild, ECO, whole sign-off   +37.3     0         +10.6      0         0         17,737 (50%)      commit c733c6a
015_  make signoff in a clean clone                +37.3     0         +10.6      0         0         17,737 (50%)      commit c2184f1
016_  final, blank frames and synchronized resets  +61.0     0         +10.8      0         0         17,434 (49%)      RTL of 7e2fbe8
017_  make signoff: ECO and whole sign-off, PASS   +61.0     0         +10.8      0         0         17,434 (49%)      commit 195787b
018_  make signoff: rebuild with the die goal      +61.0     0         +10.8      0         0         17,434 (49%)      commit 918aa88
019_  final, chains by leaf, earlier memories      +42.0     0         +13.3      0         0         16,968 (48%)      RTL of 7e2fbe8
020_  make signoff: release layout, PASS           +49.5     0         +10.3      0         0         16,983 (48%)      commit 2b748c1
021_  make signoff in a clean clone, release 1.0   +49.5     0         +10.3      0         0         16,983 (48%)      commit 39e90ff
022_  views of run 020 against its own timing      +49.5     0         +10.3      0         0         16,983 (48%)      commit 2b748c1
023_  functional ECO of release 1.1, PASS          +49.5     0         +10.1      n/a       0         16,984 (48%)      commit 81617eb
024_  make signoff in a clean clone, release 1.1   +49.5     0         +10.1      n/a       0         16,984 (48%)      commit 33f0038
025_  make signoff on a new machine, release 1.1   +49.5     0         +10.1      n/a       0         16,984 (48%)      commit 95fa8ff
026_  make signoff of release 1.1's commit         +49.5     0         +10.1      n/a       0         16,984 (48%)      commit 952dce8
027_  final, release 1.1's RTL laid out whole      +57.2     0         +13.4      0         0         17,187 (49%)      commit 7e8100d
028_  final, clock gating judged by its power      +43.9     0         +14.1      0         0         17,062 (48%)      RTL of 247a0c5
029_  make signoff: release 1.2, PASS              +43.9     0         +14.1      0         0         17,062 (48%)      commit d07acd8
030_  make signoff of release 1.2's commit         +43.9     0         +14.1      0         0         17,062 (48%)      commit 953f48a
031_  make signoff: spare cells, hold goal missed  +30.4     0         +7.9       0         0         17,117 (48%)      commit 537b4f9
032_  make signoff: release 1.3, ECO hold, PASS    +30.7     0         +16.7      0         0         17,191 (49%)      commit 9c49651
033_  make signoff of release 1.3's commit         +30.7     0         +16.7      0         0         17,191 (49%)      commit 3bbace7
034_  metal-only ECO of release 1.3.1, PASS        +30.4     0         +16.7      0         0         17,191 (49%)      commit f7df55a
036_  make signoff of release 1.3.1's commit       +30.4     0         +16.7      0         0         17,191 (49%)      commit 1aa5fe8
037_  global route, release 1.3's flow, 1.4 RTL    +21.5     0         +27.9      0         n/a       17,425 (49%)      commit ca9cb62
038_  whole sign-off, estimates with the rules      +67.1     0         +11.6      0         0         17,124 (48%)      commit 2dcb8b7
039_  whole sign-off, greedy spares, PASS           +40.6     0         +12.2      0         0         17,202 (48%)      commit 4f11e44
040_  make signoff: release 1.4, PASS               +79.7     0         +11.7      0         0         17,202 (48%)      commit f7db524
041_  make signoff of release 1.4's commit          +79.7     0         +11.7      0         0         17,202 (48%)      commit a8a68ba
042_  make signoff with the CI test fix             +79.7     0         +11.7      0         0         17,202 (48%)      commit 2e73fe1
043_  release 1.4's database timed at 800 ps        -29.4     -1,116    +12.2      n/a       n/a       17,202 (48%)      commit a8a68ba
044_  nine attempts at 800 ps, step 9 after ECO     +16.2     0         +11.3      0         n/a       17,188 (48%)      commit 6fdee06
045_  make signoff: release 1.5, PASS at both       +21.6     0         +11.6      0         0         17,188 (48%)      commit f17aeee
046_  make signoff of fa80c2d, 1.1 GHz not run      +21.6     0         +11.6      0         0         17,188 (48%)      commit fa80c2d
047_  make signoff of release 1.5's commit          +21.6     0         +11.6      0         0         17,188 (48%)      commit 51b82f5
048_  make signoff with the corrected bench         +21.6     0         +11.6      0         0         17,188 (48%)      commit 4fab4b8
====  ===========================================  ========  ========  =========  ========  ========  ================  ==================

.. _001: 001-first-synthesis.rst
.. _002: 002-reset-bypass.rst
.. _003: 003-cts-memory-leaves.rst
.. _004: 004-cts-balanced.rst
.. _006: 006-route-memory-pins.rst
.. _007: 007-route-macro-pins.rst
.. _008: 008-signoff-full.rst
.. _009: 009-scan-names.rst
.. _011: 011-check-row-only.rst
.. _013: 013-grid-bump-lattice.rst
.. _014: 014-make-signoff.rst
.. _015: 015-clean-signoff.rst
.. _016: 016-blank-frames-resets.rst
.. _017: 017-make-signoff.rst
.. _018: 018-baseline-rebuild.rst
.. _019: 019-hold-at-cause.rst
.. _020: 020-release-signoff.rst
.. _021: 021-release-clean-checkout.rst
.. _022: 022-view-comparison.rst
.. _023: 023-release-1-1-eco.rst
.. _024: 024-release-1-1-clean-checkout.rst
.. _025: 025-release-1-1-signoff.rst
.. _026: 026-release-1-1-closing.rst
.. _027: 027-release-1-2-baseline.rst
.. _028: 028-power-at-cause.rst
.. _029: 029-release-1-2-signoff.rst
.. _030: 030-release-1-2-clean-checkout.rst
.. _031: 031-release-1-3-spares.rst
.. _032: 032-release-1-3-signoff.rst
.. _033: 033-release-1-3-clean-checkout.rst
.. _034: 034-release-1-3-1-metal-eco.rst
.. _036: 036-release-1-3-1-clean-checkout.rst
.. _037: 037-release-1-4-clock-measure.rst
.. _038: 038-release-1-4-estimates.rst
.. _039: 039-release-1-4-attempts.rst
.. _040: 040-release-1-4-signoff.rst
.. _041: 041-release-1-4-clean-checkout.rst
.. _042: 042-release-1-4-test-fix-clean-checkout.rst
.. _043: 043-release-1-4-at-800ps.rst
.. _044: 044-release-1-5-attempts.rst
.. _045: 045-release-1-5-signoff.rst
.. _046: 046-release-1-5-clean-checkout.rst
.. _047: 047-release-1-5-clean-checkout.rst
.. _048: 048-frame-interval-window.rst

Runs 008 and 009 differ in their RTL. Runs 009 to 012 were placed from a netlist of 44,864 cells that was
synthesized from the RTL of commit f2864e8 (the uncoded bits of the recovery in four gated registers), on a
die of 242.838 x 153.900 um. Their figures in the table are those of
``signoff run --only slack,electrical,parasitics`` on the routed design, and the ECO rows time that design on
the parasitics of the same run.

Run 013 was the layout of the RTL of f2864e8. It is run 011 with the power grid rebuilt on the package's bump lattice, from
the same netlist and die, and its figures in the table are those of
``signoff run --only logic,timing,layout,decks`` on the routed design.
Run 011's placement missed setup by 32.0 ps (TNS -114.9 ps) on ideal clocks, which the repair behind
the tree recovered. It has 61,848 instances after global routing, of which 6,445 hold buffers came in at the
clock tree and 1,806 at global routing, and 7.1% of its logic cells are SLVT. Global routing left 43 gcell
edges over their adjusted capacity, all with free tracks.

Run 016 was synthesized from the RTL of commit 7e2fbe8 (blank frames for dropped frames, reset pins
synchronized in both directions) with the 30 ps clock pin skew in the constraints, in the die outline of the
runs before it, and its figures in the table are those of the whole sign-off of run 017. Run 018 rebuilt it
from an empty build folder with the same figures.

Run 020 is the current layout, the one that release 1.0 hands off. It was synthesized from the RTL of commit
fc14470 (each demapper lane's table sized to its index) and laid out with the clock tree stage of run 019,
which reorders the scan chains by leaf and clocks the memories earlier. Run 019's figures in the table are
those of ``signoff run --only slack,electrical,parasitics,clocks``, and run 020's those of its whole
sign-off.

Run 023 is release 1.1: run 020's database with the SLVERR responses laid in by the functional ECO stage, from
the RTL of release 1.0 with ``eco/rtl.patch``. Its figures are those of its whole sign-off. Run 022 compared
release 1.0's hand-off views with run 020's database and changed no layout.

Run 027 rebuilt the whole layout from release 1.1's change applied to the RTL proper, with release 1.0's flow,
as the baseline of release 1.2. Run 028's row is variant 2 of its record, judged by sign-off's power, slack
and hold before the flow's ECO stage, and run 029 is release 1.2, whose database before the ECO stage is the
same. Their figures are those of sign-off. Run 030 rebuilt release 1.2's commit from a clean checkout with the
same database.

Run 031 is release 1.2's netlist laid out with the spare cells and the memories' new hold target, and run
032 the same with the ECO stage mending hold to the goal. Their figures are those of sign-off. Run 033
rebuilt release 1.3's commit from a clean checkout with the same database.

Run 034 is release 1.3.1: release 1.3's database, rebuilt to the same DEF, with the STATUS register laid into
its spare cells by the metal-only ECO stage. Its figures are those of its whole sign-off. Run 036 rebuilt
release 1.3.1's commit from a clean checkout with the same database. Number 035 was a clean-checkout run of
an earlier commit, stopped when the bench gained a check.

Run 037 measured release 1.3.1's database, rebuilt from its commit, stage by stage, and laid the release 1.4
RTL out with release 1.3's flow to global route as a baseline; its row is that global route's own timing.
Runs 038 to 041 are release 1.4: run 038 kept run 037's placement and read the extraction rules from the
clock tree stage on, run 039 placed the block again with the rules, the spares beside the AXI block and the
45 ps setup margin, and run 040 is release 1.4, whose database before the ECO stage is run 039's. Their
figures are those of sign-off. Run 041 rebuilt release 1.4's commit from a clean checkout, and run 042 the
commit of the CI test fix after it, to the same final DEF byte for byte.

Runs 043 to 047 are release 1.5, with the core clock at 800 ps. Run 043 timed release 1.4's database at
800 ps on sign-off's parasitics. Run 044's row is the ECO stage's own SS session after its hold step and
the worst hold on sign-off's parasitics of its last step. Run 045's figures are those of the 1.25 GHz
sign-off; at 1.1 GHz the same database has +130.6 ps of setup. Runs 046 and 047 rebuilt release 1.5 from
clean checkouts to run 045's final DEF byte for byte; run 046 never started its 1.1 GHz sign-off, which
commit 51b82f5 mends.

Run 048 rebuilt release 1.5's database on a new machine with the bench's corrected frame interval window and
the goals that follow from it, and recorded the sign-off figures; the layout is run 045's byte for byte.
