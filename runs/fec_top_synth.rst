Top synthesis with the partition as a black box
===============================================

The top is synthesized by ORFS with ``fec_part`` kept as a black box
(``SYNTH_BLACKBOXES``) and the partition abstract as its only view. Four
faults stopped the first runs.

The front end elaborates the body of a black-boxed module. With all partition
sources read, the syndrome weight tables in ``fec_syn_mem`` ran out of
constant-evaluation steps, and later a partition edit in progress broke the
top as well::

   rtl/common/fec_pkg.sv:15:7: error: constant evaluation hit maximum step limit; possible infinite loop?
   rtl/part/fec_part.sv:202:6: error: port 'flip_space_lo' does not exist in 'fec_xi_in'

``make`` now cuts the port list out of ``rtl/part/fec_part.sv`` into
``build/fec_top/fec_part_ports.sv``, and synthesis reads that file in place
of the partition sources. The option ``--ignore-unknown-modules`` would have
served too, but this front end no longer supports it.

Yosys then wrote the partition's parameters on every black-box instance,
which the OpenROAD netlist reader rejects::

   fec_part #(
     .SEARCH_CYCLES(32'b00000000000000000000000000001000),
     .TAG_W(32'b00000000000000000000000000000011)
   ) u_part0 (
   [ERROR STA-0171] .../1_2_yosys.v line 143989, syntax error

``flow/fec_top/canonicalize.tcl`` drops every parameter from the
``fec_part`` instances before synthesis. Note that ``TAG_W`` and
``SEARCH_CYCLES`` are local parameters of the partition and still appear.

With the partition's timing view among ``ADDITIONAL_LIBS``, the front end
takes the Liberty cell in place of the black box and the hierarchy check fails
before that hook runs::

   ERROR: Module `fec_part' referenced in module `fec_top' in cell `u_part7' does not have a parameter named 'SEARCH_CYCLES'.

The timing view therefore stays out of synthesis and is read by the flow's
own stages from ``load.tcl``.

===================================  ===========================  ==================
run                                  result                       cells (area)
===================================  ===========================  ==================
all partition sources                elaboration error            none
all sources, raised step limit       netlist rejected (STA-0171)  20,500
with the parameter hook              ``synth.odb`` written        20,500 (3,240 um2)
timing view in synthesis             hierarchy error              none
port list only                       ``synth.odb`` written        as the RTL stands
===================================  ===========================  ==================

Synthesis takes 45 to 55 s on 4 threads. The cell count excludes the eight
partitions and is under the 32,000 planned in the limits.
