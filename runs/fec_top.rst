Top runs
========

Each row is one run of the top flow that a record in this folder describes.
Slack is setup at SS in the functional mode with ideal clocks, hold is not
run before the clock tree, and no run has reached global routing or DRC.

==========================  ==================  ===========  =========  ============  =====  ========  =====  ===================  =====================================
run                         partition           stage        WNS (ps)   TNS (ps)      hold   overflow  DRC    top cells (um2)      record
==========================  ==================  ===========  =========  ============  =====  ========  =====  ===================  =====================================
synthesis, port list only   black box           synthesis    none       none          none   none      none   21,269 (3,334)       ``fec_top_synth.rst``
stand-in, 444 ps controls   outline, no view    placement    -108.5     -347,345.2    none   none      none   not recorded         ``fec_top_place.rst``
stand-in, 0 ps controls     outline, no view    placement    -6.2       -158.3        none   none      none   22,835               ``fec_top_place.rst``
placed-partition view       early view, ideal   placement    -42.3      -224.5        none   none      none   not recorded         ``fec_top_place.rst``
stand-in, ports per column  outline, no view    placement    +0.3       0.0           none   none      none   not recorded         ``fec_top_place.rst``
partition abstract          ``views/*_ss``      placement    -45.5      -1,003.9      none   none      none   25,968               ``fec_top_place.rst``
==========================  ==================  ===========  =========  ============  =====  ========  =====  ===================  =====================================

The last row is the present flow: a die of 598.144 x 299.072 um, a 40 um
spine, 8 um channels between partitions and at the west and east edges, and
11.276 um at the south and north edges.
