016: Blank frames, synchronized resets and the pin skew
=======================================================

The RTL of commit 7e2fbe8 sends a blank frame in place of each dropped frame and synchronizes both reset pins
when they assert as well as when they release. The constraints of commit 596d21e add 30 ps of skew between the
clock pins to the uncertainty of every path between the two clocks, and bound each reset pin to the first flop
of its synchronizer. This run synthesized that RTL and took it to GDS with ``make final``, keeping the die
outline of the earlier runs (242.838 x 153.900 um), and then ran the ECO stage on sign-off's parasitics.

Stages
------

======================  =====================================================================================
stage                   result
======================  =====================================================================================
synthesis               44,520 cells, 12,567 of them registers; the estimate missed 909 ps by 22 ps, on the
                        path from the core reset synchronizer to ``sym_ready``
floorplan               45.9% utilization in the kept outline (``flow/die_size.py``)
placement               WNS -29.7 ps on ideal clocks, all in ``gen_lane[32].u_check_lane.rnew_magnitude``
clock tree              6,153 hold buffers
global routing          1,782 hold buffers; 47 gcell edges over their adjusted capacity, all with free tracks
detailed routing        0 violations
ECO                     setup +51.2 ps, hold +10.8 ps, no slew or capacitance violation, nothing to mend
======================  =====================================================================================

Sign-off of the layout
----------------------

``signoff run --only`` with every layout, timing and logic group (bench, coverage, mutants and gate-level
runs left out while the bench was brought to the new specification) passed 21 checks. Setup was +61.0 ps at
SS and hold +10.8 ps at FF. The worst hold path between the two clocks, with the 38 ps of hold uncertainty
that the skew brings, was +15.3 ps at FF (``u_frame_ctrl.count_frames_failed[27]`` to
``u_axi_regs.s_axi_rdata[27]``).

The static drop read 5.96% on VDD and 6.00% on VSS. The power report showed why: each memory drew its Liberty
placeholder power (6.05 mW for each ``fakeregfile_128x64``, 3.1 mW for each other memory) plus the
specification's figure, which sign-off adds to it as its help describes for ``power.macro_mw``. Sign-off now
reads the kit's memory views with their power removed (``scripts/macro_power_views.py``, listed under
``[[macro]]``), so that a memory's power is the specification's figure alone. With those views the same
database read 1.77% on VDD and 2.01% on VSS, and the total power fell from 93.1 to 47.3 mW. The two pending
rows for the drop were removed.
