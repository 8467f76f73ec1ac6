r05: first clock tree and global route, a stock tree
=====================================================

A trial of the next step ran on the r04 placement (commit ed48fcc) with the
new stages ``flow-cts`` and ``flow-groute`` (flow/cts.tcl and
flow/route_global.tcl, 8 threads). The tree is the tool's own, from the port
at the southwest corner, with clusters of 8 for the fanout limit of the kit
and buffers every 100 um. After the tree the SDC is read again with
``::clock_tree_built`` set, so the port budgets follow it, and setup and
hold are repaired.

===========================  =========  =========  =========  =========
Stage, corner                func WNS   func TNS   hold WNS   shift WNS
===========================  =========  =========  =========  =========
r04 detailed, slow           -0.278     -1.488     -0.332     +2.584
after tree, slow             -0.975     -20.30     +0.041     +2.600
after tree, fast             +2.562     0          +0.030     +5.390
after global route, slow     -1.621     -206.9     -0.251     +2.542
after global route, fast     +2.595     0          -0.099     +5.449
===========================  =========  =========  =========  =========

The tree misses both limits of the specification for ``core_clk`` at the
slow corner::

  clock      sinks    min   mean    max   spread
  core_clk    8239  2.840  3.178  3.620    0.780

that is 3.62 ns of insertion delay against 2.7 and 0.78 ns of spread against
0.6. Every one of the 2,417 tree cells is ``sg13g2_buf_16``. The six SRAMs and
65 clock gates sit on a shared macro tree that got 123 balancing delay
buffers, and the earliest register already sees 2.84 ns because the tree
reaches the far corners from the southwest port through a long buffered run.
Setup repair after the tree reached -0.329 ns, and hold repair with its
second legalization (displacement up to 96.7 um) took it back to -0.975 ns,
again on the RLS multiplier partial products. Global route found no
overflow on any layer (Metal2 49.8%, Metal3 55.0%).

The designed trunk of the specification (placed buffers on wide Metal5 and
TopMetal1 to the middle of the die and a tap point per quadrant) is the fix
for the insertion delay. With it come a buffer list below ``buf_16``, the
SRAM clock pins moved off the macro tree onto the register tree, a short
setup repair after hold repair, and hold repair in shift mode. Not run:
detailed routing, scan stitching, the power ratios and sign-off.

.. image:: r05_groute.png
