r01: first synthesis and the choice of LANES
=============================================

The full RTL was synthesized with the flow's synthesis stage (``make synth``)
at each accepted lane count. Logic cells exclude buffers and ties. Area is
the mapped standard-cell area without buffers, ties and macros.

=======  ============  ======  =====  ==========  ==========
LANES    Logic cells   Flops   Gates  Buffers     Area (um2)
=======  ============  ======  =====  ==========  ==========
1        53,966        7,876   65     8,829       896,897
2        62,767        8,196   68     9,267       995,916
4        85,595        9,934   74     10,966      1,293,776
=======  ============  ======  =====  ==========  ==========

At ``LANES`` = 2, by unit:

==========  ======  ======  =====  ========  ==========  ============
Unit        Logic   Flops   Gates  Buffers   Area (um2)  Plan (cells)
==========  ======  ======  =====  ========  ==========  ============
u_rls       33,320  3,320   25     6,661     475,504     12,000
u_fir       21,998  1,425   16     1,644     275,318     12,000
u_handoff   3,700   2,164   9      497       146,874     4,000
u_replica   1,937   733     4      216       54,511      1,500
u_store     982     253     5      97        20,629      1,500
u_regs      497     118     4      71        10,327      } 1,500
u_cdc       240     142     4      24        9,600       }
u_ahb       85      37      1      49        2,878       }
==========  ======  ======  =====  ========  ==========  ============

Every count is far above the plan's 32,000 cells. The RLS engine is 2.8
times its estimate: its four 24 by 24-bit multipliers are a small part of it,
and most of the rest is operand selection, three narrowing stages and two
sets of update state. The FIR array is 1.8 times its estimate, at about
7,000 cells a lane for four real 16 by 16-bit products.

``LANES`` = 1 comes nearest 32,000 cells, but its sample-set interval of 32
cycles gives 4.2 Msample/s per channel, half the rate that the requirements
state for the receivers (one set every 16 cycles, 8.3 Msample/s).
``LANES`` = 2 is therefore kept: it is the smallest count that carries the
required rate. The size stays an open item; the way to close it is a smaller
RLS engine, not a lane count. The signed-off ceiling of 1.5 times the locked
``cells`` figure (96,000) is met at every lane count.
