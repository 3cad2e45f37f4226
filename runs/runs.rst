Runs
====

Each row is one run that a record in this folder describes. Slack is setup at
SS (0.63 V, 100 C) in the functional mode with 5% OCV, 27 ps uncertainty and
ideal clocks, since no run has built a clock tree yet. Hold is at FF with ideal
clocks. No run has reached global routing, so overflow and DRC count are not
available yet.

=========  ===========================  ==========  ========  ==========  =========  ========  =====  ===========  ============  ==========================================
level      run                          stage       WNS (ps)  TNS (ps)    hold (ps)  overflow  DRC    area (um2)   instances     record
=========  ===========================  ==========  ========  ==========  =========  ========  =====  ===========  ============  ==========================================
fec_part   first RTL, port buffers x2   placement   -19.6     -1,562      -1.8       none      none   6,241        43,400        ``fec_part_first_placement.rst``
fec_part   output buffers x4, free SE   placement   0 (+11.1) 0           -0.5       none      none   6,179        43,356        ``fec_part_first_placement.rst``
fec_top    port list only               synthesis   none      none        none       none      none   3,334        21,269        ``fec_top_synth.rst``
fec_top    stand-in, 444 ps controls    placement   -108.5    -347,345    none       none      none   not kept     not kept      ``fec_top_place.rst``
fec_top    stand-in, 0 ps controls      placement   -6.2      -158.3      none       none      none   not kept     22,835        ``fec_top_place.rst``
fec_top    placed-partition view        placement   -42.3     -224.5      none       none      none   not kept     not kept      ``fec_top_place.rst``
fec_top    stand-in, ports per column   placement   +0.3      0           none       none      none   not kept     not kept      ``fec_top_place.rst``
fec_top    partition abstract           placement   -45.5     -1,003.9    none       none      none   not kept     25,968        ``fec_top_place.rst``
fec_top    crossbar reset register      placement   -7.3      -7.3        none       none      none   not kept     26,008        ``fec_top_place.rst``
fec_top    chains end towards port      placement   +2.1      0           none       none      none   not kept     25,967        ``fec_top_place.rst``
=========  ===========================  ==========  ========  ==========  =========  ========  =====  ===========  ============  ==========================================

Area is the placed standard-cell area without the SRAM macros (3,089.9 um2
per partition) and without tap cells. Instances count placed standard cells
without taps (1,942 per partition).
