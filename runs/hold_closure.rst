Hold margin and late insertions
===============================

Flat fast-corner hold inside the partitions rested on +6 ps in the build of commit
69a032e, while the flow's own stage reports showed about +0.1 ns. We looked for the
cause before touching any margin.

Cause
-----

``make canceller-hold-correlation`` (checks/hold_correlation.tcl, checks/hold_gap.py)
times every endpoint at the fast corner twice: on the global-route database with the
flow's estimates, and on the final layout with the extracted parasitics, both with
propagated clocks and scan_en held at 0. On the 69a032e build the estimate gave a worst
hold of +0.030 ns, not the +0.103 ns in the flow's global-route report. The difference
was the clocks. The partition's stages behind the tree never read the tree as built, so
its global-route repair padded hold on ideal clocks, and only the clock-tree stage had
seen the real skew. The estimate itself was close to the extraction: over the 999
endpoints under 0.2 ns, the extracted slack was 3 ps lower at the median, 32 ps at the
5th percentile and 45 ps at the 1st. One SRAM address pin lost 0.15 ns, where the
detailed route took a different way from the global one.

Fix
---

The partition's stages behind the tree now time it as built, as the top's always did.
Estimates are made with the kit's extraction rules (``set_extraction_rules_file``), and
a new stage after detailed routing repairs hold on the extracted parasitics to a margin
of 0.05 ns, with setup kept. The margin covers the 1st-percentile gap above, so that the
flat figure stays over +20 ps after the top's own skew.

On the build of commit ca62e51 the global-route estimate and the extraction now agree
on the worst endpoint to 30 ps (+0.101 against +0.071 ns), and the gap is 27 ps at the
5th percentile and 40 ps at the 1st. Every endpoint already met the routed repair's
margin in the flow's extracted view, so that stage changed nothing at either level.

.. list-table:: Flat timing (make flat-timing), top and four partitions on extracted parasitics
   :header-rows: 1

   * - figure
     - 69a032e
     - ca62e51
   * - func, slow, setup (ns)
     - +0.357
     - +0.717
   * - func, fast, hold (ns)
     - +0.006
     - +0.070
   * - shift, slow, setup (ns)
     - +17.93
     - +20.90
   * - shift, fast, hold (ns)
     - +0.006
     - +0.070
   * - clock insertion, all levels (ns)
     - 4.607
     - 4.527
   * - insertion inside a partition (ns)
     - 2.306
     - 2.262
   * - skew, all levels (ns)
     - 0.362
     - 0.394

Late insertions
---------------

Spare cells go in after detailed placement, decap after the clock tree, and the routed
repair after detailed routing. The tables below come from each stage's report
(``python3 checks/stage_slacks.py build/LEVEL/reports ...``). Stages ahead of the tree
time the slow corner on ideal clocks, so their hold column is empty; behind it every
stage times both corners and both modes.

Canceller, build of commit ca62e51:

============  ==========  ================  ===============  =====  ===============
stage         clocks      setup, slow (ns)  hold, fast (ns)  cells  cell area (um2)
============  ==========  ================  ===============  =====  ===============
detail_place  ideal       1.321             -                16255  233744
spares        ideal       1.317             -                16511  239840
clock_tree    propagated  1.069             0.101            17528  255600
decap         propagated  1.064             0.101            17528  255600
global_route  propagated  1.045             0.101            17768  257017
detail_route  propagated  0.988             0.101            17769  257022
route_repair  propagated  0.988             0.101            17769  257022
============  ==========  ================  ===============  =====  ===============

Channelizer, build of commit ca62e51:

============  ==========  ================  ===============  =====  ===============
stage         clocks      setup, slow (ns)  hold, fast (ns)  cells  cell area (um2)
============  ==========  ================  ===============  =====  ===============
detail_place  ideal       1.011             -                27660  477302
spares        ideal       0.814             -                28156  489113
clock_tree    propagated  0.803             0.100            27121  457998
decap         propagated  0.807             0.096            27121  457998
global_route  propagated  0.773             0.150            28660  470035
detail_route  propagated  0.771             0.120            28660  470035
route_repair  propagated  0.771             0.120            28660  470035
============  ==========  ================  ===============  =====  ===============

Decap moved neither level's slack by more than 5 ps (decap cells count as fill in the
cell column). The spare clusters cost the partition 4 ps. At the top they cost 0.197 ns
on its worst path at that stage, the recovery path from the core reset synchronizer to
the down-converter FIFO, a chain of 25 buffers across the strip: legalizing the clusters
moved some of those buffers, and each stage of the chain came out 5 to 30 ps slower. The
repair behind the tree takes that path up again with the rest, and the top's final setup
is +0.607 ns at the slow corner in the flow's own report.
