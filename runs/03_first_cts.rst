.. ----------------------------------------------------------------------------
.. 03_first_cts.rst  First clock tree on the placed RTL
.. ----------------------------------------------------------------------------

=====================================
Run 03: First Clock Tree on the RTL
=====================================

1 Purpose
=========

The clock tree stage was run once on the database of run 02 to see that the
constraints are read again on the built tree (POST_CTS_TCL sets
::clock_tree_built, sources the flow SDC, repairs timing and legalizes).
The stage has stock tree settings and is not tuned.

2 Command
=========

::

    make -f flow/flow.mk cts

3 Findings
==========

The flow SDC was read again without a warning, and setup repair ran on the
propagated clocks. Hold repair then stopped at the buffer limit::

    [INFO RSZ-0046] Found 11773 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 9873 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst hold endpoints were scan inputs (u_log.list_head[3]_reg/SI at
-141.6 ps before repair). The tree builder put the 259 clock gates on one
tree and the 755 ungated flops on another, and each gated net got a tree of
its own. The chains of run 02
followed location only, so they changed leaf clock at almost every flop,
and a direct QN to SI connection cannot cover the skew between two leaves.
The setup side had the same cause: after the tree the worst setup slack was
-284.5 ps (emit_count[3]_reg/D), and -50.2 ps after repair.

4 Results
=========

The table gives the figures of the flow SDC at the stage's end, before the
stop, at the corners that the flow repairs.

================================== ==============
Figure                             Value
================================== ==============
Setup WNS after repair (SS)        -50.2 ps
Setup violating endpoints          70
Hold WNS before repair (FF)        -141.6 ps
Hold TNS before repair (FF)        -77,553 ps
Hold buffers at the stop           9,873
Hold WNS at the stop               -114.5 ps
================================== ==============

5 Changes
=========

The stitching now keeps the flops of each clock gate together in a chain,
so that a chain changes leaf clock only between gates. The tree itself is
still to be tuned: the macro clock pins on their own tree, the clock wire
layer and the balance between gated and ungated branches. No database of
this stage was kept, and routing was not run.
