Partition port budgets
======================

Every port of ``fec_part`` is registered inside the partition, so a path
across its boundary runs from a register in one level to a register in the
other. At 889 ps with 27 ps of setup uncertainty, 862 ps remain for such a
path. The partition keeps what its boundary register needs (an input buffer,
up to 40 um of wire and the setup time, or clock to output, an output buffer
and the wire to the pin). The top takes the rest for its spine wiring, which
is the longer part. The crossbar output crosses the die to the destination's
arbiter, so there the partition keeps only its clock to output.

Delays count from the mean clock arrival at the partition's registers
(``at_mean_arrival``). Minimum delays are 0 ps, so hold is met inside the
partition for data that changes at its own clock edge.

========================  =========  ===============  ===================  =================
Ports                     Direction  Top share (ps)   Partition share (ps)  SDC delay (ps)
========================  =========  ===============  ===================  =================
``xo_*`` except ready     output     712              150                  710 max, 0 min
every other input         input      562              300                  560 max, 0 min
every other output        output     562              300                  560 max, 0 min
========================  =========  ===============  ===================  =================

The same delays stand in the shift mode, whose 8.0 ns period leaves both
sides far more than they need. The top drives each input through a
``BUFx4_ASAP7_75t_R`` and loads each output with 10 fF.
