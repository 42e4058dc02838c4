Top routed on the signed-off partition's views
==============================================

Groute 26 of ``top-closure-9.rst`` (hold margin 10 ps, 2,122 hold buffers at
global route) was routed in detail again in ``build/top``, alone on 12 threads
beside runs of at most 3 threads.

Droute 7
--------

The router reached 0 violations in its tenth iteration, after 2 h 54 min and
26.8 CPU hours, at a peak of 19.3 GB (19.7 GB for the whole session). The counts
of the first two iterations equal those of droute 6, so the route repeats
exactly on 12 threads::

   [INFO DRT-0199]   Number of violations = 4449.
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 302.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 26:49:20, elapsed time = 02:53:37, memory = 15265.42 (MB), peak = 19265.02 (MB)
   route: 0 DRC violations after detailed route, 0 antenna violations
   [INFO DPL-0001] Placed 35530 filler instances.
   Error: droute.tcl, 48 invalid command name "ions"

=========  ==========  ========  =======
Iteration  Violations  Time      Peak
=========  ==========  ========  =======
0          24,813      29.3 min  18.0 GB
1          5,758       49.0 min  19.3 GB
2          4,449       38.5 min  19.3 GB
3          302         24.3 min  19.3 GB
4          32          8.0 min   19.3 GB
5          13          4.6 min   19.3 GB
6          11          4.6 min   19.3 GB
7          11          3.8 min   19.3 GB
8          12          11.1 min  19.3 GB
9          0           0.4 min   19.3 GB
=========  ==========  ========  =======

The second and third iterations worked mostly on M2 to M4 end-of-line keep-out
and spacing (639 M2 and 649 M4 keep-out markers, 693 M3 spacing markers after
the third); the last eleven were M2 to M4 spacing and M3 shorts. The wire length
is 720,058 um with 708,412 vias, and M7 carries 17,710 um.

The stage wrote no database. ``flow/top/droute.tcl`` was changed in the
repository while the route ran (commit ``4cd0fe5``, which counts violations with
``detailed_route_num_drvs`` and keeps a database with violations under a name of
its own), and OpenROAD reads its script as it goes, so after the router's 2 h
54 min the session went on in the changed file at the old position and stopped.
The chain is now run from a checkout of its own commit, so that later changes
to the repository cannot reach a running stage.

Droute 8
--------

The same global route, routed again from commit ``9ed8259`` on 12 threads.
