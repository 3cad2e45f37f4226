Runs
====

Each row is one run that a record in this folder describes. Slack is setup at
SS (0.63 V, 100 C) in the functional mode with 5% OCV and 27 ps uncertainty,
and hold at FF, with ideal clocks up to placement and propagated clocks from
the clock tree on. Rows at sign-off are the sign-off command's figures on
extracted parasitics; the others are the flow's own estimates at that stage.
DRC is the count of router violations, or at sign-off the deck's markers
that the command judges.

========  ===========================  ==========  =========  ========  =========  ========  ====  ==========  =========  ================================
level     run                          stage       WNS (ps)   TNS (ps)  hold (ps)  overflow  DRC   area (um2)  instances  record
========  ===========================  ==========  =========  ========  =========  ========  ====  ==========  =========  ================================
fec_part  first RTL, port buffers x2   placement   -19.6      -1,562    -1.8       none      none  6,241       43,400     ``fec_part_first_placement.rst``
fec_part  output buffers x4, free SE   placement   0 (+11.1)  0         -0.5       none      none  6,179       43,356     ``fec_part_first_placement.rst``
fec_top   port list only               synthesis   none       none      none       none      none  3,334       21,269     ``fec_top_synth.rst``
fec_top   stand-in, 444 ps controls    placement   -108.5     -347,345  none       none      none  not kept    not kept   ``fec_top_place.rst``
fec_top   stand-in, 0 ps controls      placement   -6.2       -158.3    none       none      none  not kept    22,835     ``fec_top_place.rst``
fec_top   placed-partition view        placement   -42.3      -224.5    none       none      none  not kept    not kept   ``fec_top_place.rst``
fec_top   stand-in, ports per column   placement   +0.3       0         none       none      none  not kept    not kept   ``fec_top_place.rst``
fec_top   partition abstract           placement   -45.5      -1,003.9  none       none      none  not kept    25,968     ``fec_top_place.rst``
fec_top   crossbar reset register      placement   -7.3       -7.3      none       none      none  not kept    26,008     ``fec_top_place.rst``
fec_top   chains end towards port      placement   +2.1       0         none       none      none  not kept    25,967     ``fec_top_place.rst``
fec_part  run 1, clock tree            clock tree  +1.7       0         +5.9       none      none  not kept    not kept   ``fec_part_first_route.rst``
fec_part  run 1, routed                sign-off    +10.2      0         +1.4       0         22    6,428       46,235     ``fec_part_first_route.rst``
fec_part  run 2, pins and hold margin  global rt.  -7.6       -27.2     +16.8      0         none  not kept    not kept   ``fec_part_first_route.rst``
fec_part  run 2, routed                sign-off    -13.5      -92.1     +18.4      0         0     6,912       52,928     ``fec_part_first_route.rst``
fec_top   stock clock tree             clock tree  -253       -7,586    none       none      none  5,325       27,172     ``fec_top_first_route.rst``
fec_top   trunk and column trees       clock tree  -8.0       -23.5     none       none      none  5,271       26,918     ``fec_top_first_route.rst``
fec_top   trunk and column trees       global rt.  -192       not kept  0          0         none  5,815       31,845     ``fec_top_first_route.rst``
fec_top   first route                  sign-off    -1,621     not kept  -192       0         27    5,815       31,845     ``fec_top_first_route.rst``
fec_part  run 4, regfile straps        sign-off    +9.6       0         +6.4       0         0     6,455       46,694     ``fec_part_first_route.rst``
fec_part  run 5/6, slew margin         sign-off    +9.6       0         +7.5       0         0     6,456       46,700     ``fec_part_first_route.rst``
fec_top   second run                   global rt.  -105.5     -1,168    none       0         none  5,472       27,837     ``fec_top_second_route.rst``
fec_top   second run                   sign-off    -127       -2,442    -108       0         open  not kept    32,380     ``fec_top_second_route.rst``
fec_part  run 7, frozen outline        sign-off    +14.3      0         +6.8       0         0     6,422       46,225     ``fec_part_frozen_outline.rst``
fec_top   third run                    clock tree  -1.2       -1.2      none       none      none  not kept    27,096     ``fec_top_third_route.rst``
fec_top   third run                    global rt.  -94.9      -2,368    none       0         none  5,540       28,001     ``fec_top_third_route.rst``
fec_top   third run, AXI balance       global rt.  -40.0      -633      none       0         none  5,539       27,995     ``fec_top_third_route.rst``
fec_top   third run, hold repair       global rt.  not kept   not kept  +6.0       0         none  not kept    31,419     ``fec_top_third_route.rst``
fec_top   third run                    sign-off    -14.9      not kept  -76.0      0         0     not kept    not kept   ``fec_top_third_route.rst``
fec_top   fourth run                   global rt.  -109.3     -2,385    none       0         none  5,563       28,138     ``fec_top_fourth_route.rst``
fec_top   fourth run, clock balance    global rt.  -57.9      -8,329    none       0         none  5,563       28,137     ``fec_top_fourth_route.rst``
fec_top   fourth run, setup repair     global rt.  -29.9      -1,525    none       0         none  5,564       28,144     ``fec_top_fourth_route.rst``
fec_top   fourth run, hold repair      global rt.  not kept   not kept  met        0         none  5,953       33,483     ``fec_top_fourth_route.rst``
fec_top   fourth run                   sign-off    -29.9      -256      -69.6      0         0     5,953       33,483     ``fec_top_fourth_route.rst``
fec_part  run 8, macro clock stages    sign-off    +14.2      0         +3.8       0         0     6,426       46,284     ``fec_part_frozen_outline.rst``
fec_top   fifth run, trunk guides      sign-off    -228.2     -122,000  -155.7     0         4     5,998       34,069     ``fec_top_fifth_route.rst``
fec_top   sixth run, root per side     sign-off    -13.6      -44.2     -38.5      0         0     6,009       34,177     ``fec_top_sixth_route.rst``
fec_top   seventh run, early clocks    sign-off    -28.5      -701      -40.3      0         0     5,992       33,927     ``fec_top_seventh_route.rst``
fec_part  run 8 by make signoff        sign-off    +14.2      0         +3.8       0         0     6,426       46,284     ``fec_top_eighth_route.rst``
fec_top   eighth run, clk pin guides   sign-off    -51.9      -3,121    -59.6      0         0     6,016       34,254     ``fec_top_eighth_route.rst``
fec_top   eighth run, skew from none   skew        -46.3      -8,145    none       0         none  5,573       28,184     ``fec_top_eighth_route.rst``
fec_top   eighth run, timing ECO       sign-off    -4.6       -5.7      -31.0      0         0     6,038       34,529     ``fec_top_eighth_route.rst``
fec_top   eighth run, second ECO       sign-off    +3.4       0         +10.2      0         0     6,043       34,560     ``fec_top_eighth_route.rst``
fec_top   ninth run, slewed views      global rt.  -89.8      -2,101    none       0         none  5,572       28,179     ``fec_top_ninth_route.rst``
fec_top   ninth run, skew from none    skew        -82.8      -16,060   none       0         none  5,573       28,189     ``fec_top_ninth_route.rst``
fec_top   ninth run, ECO in top-gds    sign-off    -10.3      -10.3     +8.2       0         0     6,042       34,506     ``fec_top_ninth_route.rst``
fec_top   tenth run, ECO core balance  sign-off    -15.2      -59.4     +9.1       0         0     6,026       34,346     ``fec_top_tenth_route.rst``
fec_top   tenth run, SLVT stage        sign-off    +10.1      0         +9.1       0         0     6,026       34,346     ``fec_top_tenth_route.rst``
fec_top   tenth run, input margin      sign-off    +10.1      0         +9.1       0         0     6,026       34,346     ``fec_top_tenth_route.rst``
fec_part  run 9, clock entry buffer    sign-off    +12.8      0         +2.5       0         0     6,424       46,259     ``fec_part_clock_entry.rst``
fec_part  run 10, 35% slew margin      sign-off    +10.1      0         +2.6       0         0     6,438       46,323     ``fec_part_clock_entry.rst``
fec_top   eleventh run, entry buffer   sign-off    +12.1      0         +9.5       0         open  6,022       34,330     ``fec_top_eleventh_route.rst``
fec_part  run 11, eight-entry queue    sign-off    +11.4      0         +6.4       0         0     6,566       47,438     ``fec_part_row_queue.rst``
fec_top   twelfth run                  clock tree  0          0         none       none      none  not kept    27,170     ``fec_top_twelfth_route.rst``
fec_top   thirteenth run, count apart  clock tree  -28.0      -32.9     none       none      none  not kept    27,184     ``fec_top_twelfth_route.rst``
fec_top   thirteenth run, count held   clock tree  -60.0      -460.9    none       none      none  not kept    27,220     ``fec_top_twelfth_route.rst``
fec_top   thirteenth run               global rt.  -242.2     -14,103   none       0         none  5,652       28,548     ``fec_top_twelfth_route.rst``
fec_top   thirteenth run               skew        -104.9     -41,608   none       0         none  5,653       28,558     ``fec_top_twelfth_route.rst``
fec_top   thirteenth run               setup       +20.1      0         none       0         none  5,658       28,615     ``fec_top_twelfth_route.rst``
fec_top   thirteenth run               hold        not kept   not kept  +15.0      0         none  6,125       35,009     ``fec_top_twelfth_route.rst``
fec_top   thirteenth run               route       not kept   not kept  not kept   0         0     not kept    35,009     ``fec_top_twelfth_route.rst``
fec_top   thirteenth run               ECO         -647.3     -109,380  +10.0      none      0     6,185       35,598     ``fec_top_twelfth_route.rst``
fec_top   thirteenth run               Vt swaps    -760.0     not kept  not kept   none      none  not kept    not kept   ``fec_top_twelfth_route.rst``
fec_top   fourteenth run               hold        not kept   not kept  -307.9     0         none  6,124       34,995     ``fec_top_twelfth_route.rst``
fec_top   fourteenth run               route       not kept   not kept  not kept   0         0     not kept    34,995     ``fec_top_twelfth_route.rst``
fec_top   fourteenth run               ECO         +35.2      not kept  +10.0      none      0     6,151       35,227     ``fec_top_twelfth_route.rst``
fec_top   fourteenth run               Vt swaps    +7.5       0         +9.2       none      none  not kept    35,227     ``fec_top_twelfth_route.rst``
fec_top   fourteenth run               sign-off    +7.5       0         -54.7      0         0     6,151       35,227     ``fec_top_twelfth_route.rst``
fec_part  run 12, run 11 rebuilt       sign-off    +11.4      0         +6.4       0         0     6,566       47,438     ``fec_top_fifteenth_route.rst``
fec_top   fifteenth run                clock tree  -31.6      -42.7     none       none      none  not kept    not kept   ``fec_top_fifteenth_route.rst``
fec_top   fifteenth run                global rt.  -145.7     -10,107   none       0         none  5,577       28,257     ``fec_top_fifteenth_route.rst``
fec_top   fifteenth run                skew        -97.2      -22,072   none       0         none  5,578       28,269     ``fec_top_fifteenth_route.rst``
fec_top   fifteenth run                setup       +20.0      0         none       0         none  5,580       28,298     ``fec_top_fifteenth_route.rst``
fec_top   fifteenth run                hold        not kept   not kept  -344.0     0         none  6,039       34,590     ``fec_top_fifteenth_route.rst``
fec_top   fifteenth run                route       not kept   not kept  not kept   0         0     not kept    34,590     ``fec_top_fifteenth_route.rst``
fec_top   fifteenth run                ECO steps   +7.1       not kept  not kept   none      none  not kept    not kept   ``fec_top_fifteenth_route.rst``
fec_top   fifteenth run, make signoff  sign-off    -135.3     -363      not read   not read  not read6,119     not read   ``fec_top_guard_and_leaves.rst``
fec_top   run 16, old stray leaf       clock tree  -178.2     -11,900   none       none      none  5,304       27,195     ``fec_top_guard_and_leaves.rst``
fec_top   run 16, leaf at depth        clock tree  -178.2     -11,873   none       none      none  5,304       27,195     ``fec_top_guard_and_leaves.rst``
fec_top   run 16, buffers only         hold        not kept   not kept  failed     not kept  none  not kept    not kept   ``fec_top_guard_and_leaves.rst``
fec_top   run 16, HB delay cells       hold        not kept   not kept  -359.5     not kept  none  6,014       32,572     ``fec_top_guard_and_leaves.rst``
========  ===========================  ==========  =========  ========  =========  ========  ====  ==========  =========  ================================

Area is the placed standard-cell area without the SRAM macros (3,089.9 um2
per partition) and without tap cells. Instances count placed standard cells
without taps (1,942 per partition).
