Top: fourth run
===============

The fourth top run takes the causes that the third run's sign-off and
flat timing showed (``fec_top_third_route.rst``): partition views that
leave out via resistance, register subtrees that routed up to 100 ps
early, a clock stop line stage at the end of a long clock wire, and slews
that sign-off reads 10 to 15% above the flow. It was built with ``make
top-gds TOP_THREADS=12`` on partition run 7, from the synthesis of the
third run, with the stage scripts of commit 952ee8d. Figures are the
stages' own at SS in the functional mode unless named otherwise.

Partition views from sign-off's extraction
------------------------------------------

``make part-abstract PART_ABSTRACT_SOURCE=final
PART_ABSTRACT_SPEF=build/signoff/fec_part/parasitics`` now writes the
partition's timing views from the extraction of the sign-off run that read
the same database (``flow/handoff/manifest.py extraction`` refuses any
other, and was seen to refuse the top's report). The views' clock tree
paths moved as follows, and the clock-to-output arcs grew by 36 to 68 ps
at SS:

=======  ====================  ====================
corner   flow extraction (ps)  sign-off's (ps)
=======  ====================  ====================
SS       80.7 / 185.2          119.0 / 221.0
TT       62.0 / 140.6          94.7 / 176.8
FF       52.0 / 117.2          81.9 / 154.5
=======  ====================  ====================

The LEF is unchanged. ``make signoff`` now runs the partition's sign-off
before its abstract.

Clock
-----

The clock stop line's last stage leaves the tree for the build and is
hung afterwards on a leaf of its own beside it, fed like the nearest
column-0 leaf (141.6 um away) through a repeater halfway up the west
channel. The clock tree stage balanced the two core sides at 571.5 and
582.9 ps (three stages at the top's root) on the M5 estimate, and the AXI
registers at 567.2 ps after thirteen delay stages.

The balance is then set again on the global routes. The register
subtrees came out as the third run's did, columns 2 and 3 early, and took
delay stages at their roots in three rounds:

==============================  ================  ===============
subtree                         before (ps)       after (ps)
==============================  ================  ===============
column 0, ungated registers     512.2             540.6
column 1, ungated registers     503.4             532.1
column 2, ungated registers     496.6             549.7
column 3, ungated registers     458.7             535.2
all the top's registers         533.0             543.0
==============================  ================  ===============

On the routes the top's registers were 62 ps later than the partitions'
registers (543.0 against 481.5 ps), and two of the three stages at the
root came out (490.8 ps). Six of the thirteen AXI delay stages came out,
which brought the AXI registers to 498.7 ps. A first version of this step
counted the subtree stages among the root's and took all of them out
again; the run was stopped in hold repair and the step restarted from
the global routes (commit 006168e).

Setup after the balance
-----------------------

The balance moved whole subtrees, and setup fell to -57.9 ps (TNS -8,329
ps), on the crossbar's far reach from P3 and P7 into destination 2. In the
balance's session ``repair_timing`` stopped with EST-0104 once cells had
been removed, also after a fresh global route, so setup is now repaired in
a stage of its own (``flow/fec_top/setup.tcl``). It resized 224 cells and
added 20 buffers; the repair ended at +5.5 ps on its own estimate, and
after legalisation and the incremental global route the stage reads -29.9
ps (TNS -1,525 ps), from ``u_part4/xo_dest[2]`` to the head registers of
destination 1:

.. code-block:: text

   348.4  677.9 v u_part4/xo_dest[2] (fec_part)
    75.7  753.6 v wire3652/Y (BUFx16f_ASAP7_75t_SL)
   115.6  913.7 v _19442_/Y (OR3x1_ASAP7_75t_SL)
   ...
    39.2 1342.3 v _21920_/Y (OA21x2_ASAP7_75t_SL)
                1313.1 data required time, -29.9 slack

The partition's clock-to-output of 348 ps (its insertion included) and
about 660 ps of crossbar logic and wire leave no room within one cycle.
The specification's rule for such a path is another register stage in
the top, which is an RTL change.

Hold and electrical
-------------------

Hold repair at FF with a margin of 15 ps (was 6) took 1,484 buffers in
shift, 3,855 in func and none in capture, 5,339 in all (third run: 3,424),
since the partition views now carry their real clock-to-output and clock
tree. ``repair_design`` at the global routing stage runs with 20% margin
on slew and capacitance.

Detailed routing
----------------

Detailed routing at twelve threads went from 16,165 violations after the
first pass to 3,694, 2,956, 187 and 42 in the next iterations, and ended
without a violation after 59 minutes (route stage 61 minutes). The first
passes held more spacing and end-of-line markers on M2 to M4 than the
third run's (11,676, then 254), from the 1,900 more hold buffers in the
spine; none stayed. The final stage and the GDS followed.

The GDS stage depends on the partition's GDS through make, and the
partition's clock tree script had changed (commit d99d4f2), so make began
to rebuild the partition from its clock tree. It was stopped in the
partition's global routing. Of partition run 7 only the clock tree
stage's database was overwritten; its routed and final databases, GDS,
netlist and views are those that sign-off and the top read, and the top's
GDS was made with the partition's GDS taken as up to date.

