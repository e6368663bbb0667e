Scan chains
===========

Every chain at the top's scan ports must be within 10% of the longest. A partition's
chains pass through the top whole, so the top's own chains are sized to them.

The first top placement had four chains of its own, as first planned, next to sixteen
partition chains. The floorplan and scan check failed:

.. code-block:: text

   FAIL chains: 20 chains, lengths 313 313 ... 313 916 916 916 917,
        shortest within 65.9% of the longest

With three MAC lanes a partition has 1,555 flops in four chains of 389. The top has
3,665 flops in three clock domains (core_clk 3,039, dc_clk 537, rg_clk 89). Ten chains
of about 367 are the fewest that stay within 10% of 389, which keeps the tester's shift
time at one partition chain. The scan ports grew from 20 to 26 (commit 65f303d).

.. code-block:: text

   3665 scan flops in 3 clock domains (core_clk 3039, dc_clk 537, rg_clk 89), 10 chains
   lockup latches: 2
   PASS chains: 26 chains, lengths 389 (16 times) 366 367 366 367 366 367 366 367 366 367,
        shortest within 5.9% of the longest

Spare-cell flops are not on the chains. If the spare clusters or a later RTL change move
the top's count by more than about 150 flops, the chain count has to be checked again.
