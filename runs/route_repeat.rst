..
   ----------------------------------------------------------------------------
   route_repeat.rst  Repeatability of detailed route on one machine
   ----------------------------------------------------------------------------

=========================================
Repeatability of detailed route
=========================================

1 Run
=====

Route-a7 (commit a30445f) and rel1-check (commit 4d48a23, which adds only
records) are two ``make signoff`` runs of the release 1.0 flow from an
empty build folder. They agreed through global route to the picosecond
(setup -0.304 ns at slow, hold +0.046 ns at fast) and then differed after
detailed route: ECO input setup +0.137 against -0.045 ns, four ECO passes
against three, final setup +0.191 against +0.227 ns and ``clk`` skew
0.700 against 0.726 ns. Both ran the router pinned at 8 threads
(``flow/route.tcl``).

Run rerun takes base-a7's global-route database ``9_grt.odb`` (base-a7 is
the release 1.0 flow of commit 4d48a23 rebuilt on this machine) and runs
``flow/route.tcl`` of commit 4d48a23 on it again, on the same machine and
at the same 8 threads.

2 Result
========

The router's violation counts matched base-a7's log iteration by
iteration (37,800, 13,616, 13,415 and so on), and the DEF written from
``10_route_unrepaired.odb``, the routed database before antenna repair,
is identical byte for byte to base-a7's (142,796,940 bytes, ``cmp``
equal). So is the DEF of the stage's result ``10_route.odb``, after the
antenna repair and the second detailed route (140,437,606 bytes). The
route stage (3,827 s) therefore repeats exactly on one machine at a fixed
thread count, and the router's thread count is not the cause of the
spread between route-a7 and rel1-check. The machine on which each of
those two runs ran is not recorded, and a different processor is the
remaining candidate. Thread counts were pinned already, so nothing further
was pinned.

3 Not done
==========

The extraction that the ECO reads first was not repeated, and no run on a
second machine was made.

4 Second repeat, under load (run rel11d)
========================================

Run rel11d, a single ``make signoff`` start of commit 7cf05c3 from an
empty build folder (``runs/release_1_1.rst`` section 5), wrote its
global-route database ``9_grt.odb`` at 19:26 UTC. A copy of it (same
SHA-1, ``733487e3...``) was routed again at once by ``flow/route.tcl`` of
the same commit, in a folder of its own, while rel11d's own route stage
ran: two routers of 8 threads each on the 15 cores of the machine, so
both ran oversubscribed. The machine reported itself as an AMD EPYC,
family 25, model 1, 15 cores under KVM, with AVX2 and without AVX-512
(``lscpu``).

Result: both logs show the same violation counts in every iteration
(37,807, 14,821, 14,017, 534, 2, 1, 1, 0, then 3,832, 370, 268, 1, 0
after the antenna repair), both wrote ``Total wire length = 5275418 um``,
and the two ``10_route.odb`` files are identical byte for byte (SHA-1
``586292f2...``), as are the DEFs written from ``10_route_unrepaired.odb``
(146,178,077 bytes) and from ``10_route.odb`` (143,739,887 bytes),
compared with ``cmp``. The stage took 2,304 s in rel11d and 2,298 s in
the copy.

So the router repeats exactly at a fixed thread count on one machine with
the machine loaded, and load is not the cause of the spread between runs
of one commit. Rel11d's routed wire length equals rel11's
(5,275,418 um) and not rel11c's (5,275,770 um). Rel11's first start and
rel11c ran in different sessions, and a session may be given another
machine of the same kind; which processor each ran on was not recorded.
A different machine is therefore the remaining candidate for the spread,
not shown, and nothing in the flow's reach pins it. From run rel11d on,
the run records name the processor that ``lscpu`` reports.
