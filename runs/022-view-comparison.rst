022: Hand-off views against the block's own timing
==================================================

The Liberty views of release 1.0 at SS and FF, as ``make views`` wrote them from run 020's database, were
compared arc by arc with that database timed on the same parasitics and the same numeric SDC of each corner.
``make views-compare`` (scripts/compare_views.tcl and scripts/compare_views.py) took 18 s with four threads.
Every setup, hold and clock-to-output arc at the chosen pins agrees with the netlist within 1 ps, once the
derates are counted as the views count them. The two reset pins disagree by the clock latency at their
synchronizers.

Method
------

Each corner is loaded in a session of its own, as the views were written: the same libraries, the database,
the corner's functional SDC without driving cells, and the corner's SPEF. The port budgets, the clock
uncertainty and the outside load are then taken off, and each pin is timed with the SDC's derates and without
them.

- Setup at an input is the data arrival at its worst register, launched at the clock port's edge with a 0 ps
  slew, less the capture clock's arrival there, plus the register's setup time. Hold is the negated hold slack
  on the same paths. The view is read at 0 ps of clock and data slew.
- Clock to output is the arrival at the output port from the clock port's edge with no load outside the
  block. The view is read at 0 ps of clock slew and at the pin's own capacitance, the first point of its load
  axis.
- The clock tree arcs are the latest and earliest arrival over every register and memory clock pin.

A row passes within 3 ps: setup and hold against the derated netlist, the delay arcs against the underated one.
The script fails on a pin with no arc in the view, an arc with no path in the netlist and a missing input, and
``make views-compare-fault`` shows each of these fail, together with a view whose ``sym_data[0]`` setup table
was scaled by 1.1 (``FAIL SS sym_data[0] setup rise to clk: view -98.46 ps, netlist -89.51 ps``).

Results
-------

The table gives the rise and fall figures of each view and the larger of the two differences (view less
netlist) in ps.

===============  ==========  =================  =========  =================  =========  =======
Pin              Arc         SS view (ps)       SS diff    FF view (ps)       FF diff    Verdict
===============  ==========  =================  =========  =================  =========  =======
sym_data[0]      setup       -89.51 / -76.97    +0.00      -56.99 / -59.92    +0.00      pass
sym_data[0]      hold        163.53 / 161.41    +0.00      98.14 / 104.74     +0.00      pass
sym_data[31]     setup       -99.74 / -90.44    +0.00      -64.50 / -67.93    +0.00      pass
sym_data[31]     hold        174.43 / 174.26    +0.00      105.39 / 112.77    +0.00      pass
sym_valid        setup       -102.11 / -93.03   +0.00      -64.78 / -68.28    +0.00      pass
sym_valid        hold        175.55 / 176.67    +0.00      105.54 / 113.16    +0.00      pass
sym_last         setup       -101.56 / -92.51   +0.00      -64.41 / -67.89    +0.00      pass
sym_last         hold        175.07 / 176.23    +0.00      105.22 / 112.85    +0.00      pass
dec_ready        setup       88.64 / 82.20      +0.00      23.04 / 15.73      +0.00      pass
dec_ready        hold        159.52 / 159.38    +0.00      106.59 / 107.70    +0.00      pass
s_axi_awaddr[0]  setup       113.29 / 218.97    -0.02      46.93 / 89.35      -0.01      pass
s_axi_awaddr[0]  hold        180.32 / 82.23     +0.00      99.64 / 58.23      +0.00      pass
s_axi_wdata[0]   setup       -55.23 / -50.03    +0.00      -37.80 / -39.35    +0.00      pass
s_axi_wdata[0]   hold        208.37 / 208.55    +0.00      114.70 / 119.42    +0.00      pass
s_axi_awvalid    setup       221.72 / 143.41    -0.03      92.25 / 58.78      -0.01      pass
s_axi_awvalid    hold        216.01 / 208.68    +0.00      116.90 / 114.73    +0.00      pass
s_axi_rready     setup       -158.01 / -146.70  +0.00      -89.45 / -84.18    +0.00      pass
s_axi_rready     hold        233.23 / 217.55    +0.00      125.77 / 117.74    +0.00      pass
rst_n            setup       -197.16 / -213.71  -239.65    -109.64 / -118.02  -132.15    fail
s_axi_aresetn    setup       -199.11 / -213.87  -266.68    -105.25 / -111.89  -138.27    fail
sym_ready        late        465.92 / 468.21    +0.76      255.50 / 257.16    +0.48      pass
sym_ready        early       374.58 / 370.11    +0.00      209.80 / 208.29    +0.00      pass
dec_data[0]      late        452.06 / 448.81    +0.71      246.10 / 245.79    +0.21      pass
dec_data[0]      early       426.16 / 423.48    +0.00      233.21 / 232.95    +0.00      pass
dec_data[63]     late        464.60 / 459.76    +0.70      251.93 / 251.55    +0.49      pass
dec_data[63]     early       436.26 / 432.01    +0.00      237.88 / 237.64    +0.00      pass
dec_valid        late        560.08 / 557.76    +0.78      310.75 / 308.47    +0.42      pass
dec_valid        early       485.43 / 479.60    +0.00      262.08 / 263.28    +0.00      pass
dec_last         late        492.71 / 486.44    +0.74      266.54 / 265.02    +0.50      pass
dec_last         early       467.25 / 460.92    +0.00      253.28 / 251.81    +0.00      pass
dec_fail         late        461.40 / 459.05    +0.77      250.72 / 250.21    +0.47      pass
dec_fail         early       435.54 / 433.35    +0.00      237.57 / 237.04    +0.00      pass
s_axi_awready    late        504.44 / 493.33    +0.90      258.22 / 258.78    +0.24      pass
s_axi_awready    early       440.34 / 430.48    -0.35      225.89 / 219.23    -0.11      pass
s_axi_rdata[0]   late        422.64 / 420.30    +0.35      217.59 / 217.66    +0.21      pass
s_axi_rdata[0]   early       403.28 / 401.83    -0.34      208.67 / 208.96    -0.11      pass
s_axi_bvalid     late        530.94 / 540.64    +0.93      274.12 / 280.38    +0.25      pass
s_axi_bvalid     early       434.39 / 441.84    -0.35      220.55 / 224.14    -0.11      pass
s_axi_rvalid     late        556.52 / 562.06    +0.86      286.12 / 291.65    +0.20      pass
s_axi_rvalid     early       440.36 / 442.23    -0.34      222.87 / 225.82    -0.11      pass
clk              tree late   321.81 / 335.36    +0.00      183.14 / 189.90    +0.00      pass
clk              tree early  192.52 / 198.33    +0.00      110.92 / 113.71    +0.00      pass
s_axi_aclk       tree late   288.73 / 329.13    +0.00      155.71 / 162.65    +0.00      pass
s_axi_aclk       tree early  276.43 / 312.06    +0.00      145.55 / 152.97    +0.00      pass
===============  ==========  =================  =========  =================  =========  =======

Causes
------

The constraint arcs carry the SDC's derates (1.05 late, 0.95 early), and the delay arcs do not. The late
clock-to-output arcs lie 10.7 to 27.3 ps below the derated netlist and the early ones 10.3 to 24.3 ps above
it, while the underated netlist gives the views' figures within 0.93 ps. One SS view placed in a top with the
same derates gave ``dec_fail`` a late rise of 484.47 ps (block 483.82 ps). A top must therefore derate the
views' delay arcs as its own cells, and must not derate their setup and hold arcs again. The integration notes
now say so.

The reset pins fail. The SDC bounds ``rst_n`` and ``s_axi_aresetn`` by a maximum delay that ignores clock
latency and drops their hold check, both as exceptions ending at the synchronizers' first stages. The view
writer drops exceptions with ``-to``, so the views time both pins as ordinary inputs: setup 239.7 and 266.7 ps
too low at SS, and hold arcs of about 250 ps that the block does not have. With the two exceptions removed, the
netlist gave the views' figures exactly. Both pins are asynchronous and enter their own synchronizers, so from
release 1.1 the views are written with a false path from both pins and carry no arcs for them, and the
integration notes give their rules in words.

Differences below 3 ps were not examined: late outputs 0.15 to 0.93 ps above the underated netlist, early AXI
outputs 0.10 to 0.35 ps below it, and AXI setup arcs within 0.03 ps.

Not compared: the TT views, the shift mode, and the minimum period and pulse width arcs. The views have no
combinational arcs from input to output.
