.. ===========================================================================
.. record.rst    Run r18: rebuild of release 1.0 from an empty build folder
.. ===========================================================================

=====================================================
r18 Rebuild of release 1.0 from an empty build folder
=====================================================

r18 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 3ebf4ac (release 1.0) on a new machine of the same kind (15 cores,
47 GiB), with an empty build folder. r16 and r17 had been built in pieces
(tree and route with the flow of commit 5589752, the ECO of commit
55441ac, the cascade stage of commit 3ebf4ac), each later stage reusing
the earlier databases by their input digests; r18 was to build all of them
from one commit. **It failed in the ECO stage**: the stage's detailed
route was killed by the kernel for memory, twice. Nothing after the ECO
stage was built, and no sign-off run or project check ran on r18.

1 Stages that finished
======================

Synthesis to global routing took 53 min, and every figure of the tree and
global-route summaries equals r16's (records ``r16_tree``, tables 1 and
2): at the tree, earliest flop 278.1 ps, mean 322.3, latest 343.6, skew
65.5, port registers 18.2 ps from the mean, SRAM pins 336.5 to 354.5 ps;
after global routing, reg_to_reg +5.7 ps, reg_to_macro +10.4, in_to_reg
+37.1, hold at FF +2.3 ps, 129,221 cells, 56.15%.

The detailed route (12 threads) took 1 h 37 min against r16's 42 min,
and its counts differ slightly from r16's (``route_log.txt``):

===========  ========  ========
Iteration    r16       r18
===========  ========  ========
0            26,412    26,491
1            2,667     2,714
2            1,490     1,476
3            26        22
4            0         0
Peak memory  41.4 GB   42.4 GB
===========  ========  ========

So the detailed route does not repeat exactly at a fixed thread count on
a new machine, and this machine ran it about 2.2 times slower (pin access
4 min 26 s against 2 min 51 s).

2 The ECO stage's failure
=========================

The ECO stage repaired the new route as it did r16's (401 Vt swaps in
place, one hold buffer, 2 nets to route; r16: 408 and 1), and its
detailed route over the whole die then grew from 17 GB to 47 GB by 20% of
its first pass and was killed (``eco_oom.txt``). A second attempt with 6
threads instead of 12 (``make eco ROUTE_THREADS=6``, not a committed
setting) grew the same way, 31.8 GB at 10% and 45.7 GB at 20%, and was
killed too. The thread count is therefore not the cause. r16's ECO route
had peaked at 47.8 GB and finished on its machine, so the stage was at
the machine's limit already. The memory lies in the ECO process itself:
it holds the timing graph and the parasitics of three corners (about
15 GB before the router starts) while the router walks every tile of an
already routed die. The fix that follows is to route in a process of its
own: write the repaired database, and run the route and its checks from
a fresh OpenROAD session that loads no timing data. It is not written in
this session.

3 Consequence
=============

Release 1.0's sign-off (run r17) stands on the databases built in pieces,
each stage's inputs equal in content to those of commit 3ebf4ac. A
rebuild of release 1.0 from an empty build folder fails on a 47 GiB
machine at the ECO stage. This is open and listed in the README.
