Runs
====

Each row is one run of the flow or of the bench that decided something. Timing is at the slow
corner with 5% derates and the specification's uncertainties, against 0.980 ns, with ideal
clocks before the clock tree. Overflow is from the global-route estimate after placement. Area is
standard cells plus macros from synthesis. The records beside this table give the causes and fixes.

=================  ===========  ================  ========  ========  =========  ==========  =======  ==========  ========================
Run                Level        Stage reached     WNS (ps)  TNS (ps)  Hold (ps)  Overflow    DRC      Area (um2)  Record
=================  ===========  ================  ========  ========  =========  ==========  =======  ==========  ========================
trial synthesis 1  attn_part    synthesis         n/a       n/a       n/a        n/a         n/a      21,000      part-trial-synthesis.rst
trial place 1      attn_part    global placement  -540.6    -54,032   not run    1,025       not run  21,000      part-place.rst
trial synthesis 2  attn_part    synthesis         n/a       n/a       n/a        n/a         n/a      15,371      part-trial-synthesis.rst
12 lanes           attn_part    synthesis         n/a       n/a       n/a        n/a         n/a      15,241      part-trial-synthesis.rst
place 2            attn_part    placement         -42.9     -9,691.6  not run    not run     not run  15,371      part-place.rst
place 3            attn_part    placement         -33.8     -254.5    +38.9      6           not run  15,371      part-place.rst
place 4 (CI)       attn_part    placement         +4.2      0         not run    3           not run  15,360      part-place.rst
place 1            attn_engine  placement         -259.9    -4,319.0  not run    18,201      not run  10,400      top-place.rst
place 2            attn_engine  placement         +1.4      0         not run    216         not run  10,400      top-place.rst
bench 1            attn_engine  RTL simulation    n/a       n/a       n/a        n/a         n/a      n/a         bench-integration.rst
bench 2            attn_engine  RTL simulation    n/a       n/a       n/a        n/a         n/a      n/a         bench-integration.rst
mutants 1          attn_engine  RTL simulation    n/a       n/a       n/a        n/a         n/a      n/a         mutants-part-select.rst
mutants 2          attn_engine  RTL simulation    n/a       n/a       n/a        n/a         n/a      n/a         mutants-part-select.rst
place 5            attn_part    placement         -95.4     -2,586    not run    8           not run  15,370      part-route.rst
cts 1              attn_part    clock tree        -1.4      -1.4      +2.5       n/a         not run  17,173      part-route.rst
groute 1           attn_part    global route      -27.2     -230.2    -71.7      0           not run  17,173      part-route.rst
droute 1           attn_part    detailed route    n/a       n/a       n/a        0           41,147   17,173      part-route.rst
cts 2              attn_part    clock tree        +4.7      0         +2.5       n/a         not run  17,071      part-route.rst
groute 2           attn_part    global route      -131.9    n/a       -104.9     0           not run  17,071      part-route.rst
cts 1              attn_engine  clock tree        -9.5      n/a       -5.7       n/a         not run  n/a         top-route.rst
route 1            attn_engine  global route      n/a       n/a       n/a        overflow    not run  n/a         top-route.rst
route 2            attn_engine  global route      +0.4      n/a       -83.1      0           not run  n/a         top-route.rst
droute 2           attn_part    detailed route    -100.2    -2,703.8  -67.8      0           41,135   17,292      signoff-1.rst
groute 3           attn_engine  global route      -140.2    -660.8    -132.1     0           not run  n/a         signoff-1.rst
droute 1           attn_engine  detailed route    -175.5    -780.0    -135.4     0           25,155   139,203     signoff-1.rst
place 6            attn_part    placement         -28.8     -116.0    not run    0           not run  15,360      part-closure-1.rst
cts 3              attn_part    clock tree        +5.6      0         +4.5       n/a         not run  18,394      part-closure-1.rst
groute 4           attn_part    global route      -44.5     -181.2    +4.8       0           not run  18,394      part-closure-1.rst
droute 3           attn_part    detailed route    n/a       n/a       n/a        0           5,616    18,394      part-closure-1.rst
place 3            attn_engine  placement         +9.8      0         not run    184         not run  n/a         top-closure-1.rst
groute 4           attn_engine  global route      -139.1    -700.7    -100.2     0           not run  n/a         top-closure-1.rst
groute 5           attn_engine  global route      -17.0     -32.0     -184.6     0           not run  n/a         top-closure-1.rst
groute 6           attn_engine  global route      -77.2     -630.7    -98.6      0           not run  n/a         top-closure-1.rst
groute 7           attn_engine  global route      -58.2     -447.1    -89.8      0           not run  n/a         top-closure-1.rst
place 4            attn_engine  placement         +4.0      0         not run    163         not run  138,393     top-closure-2.rst
cts 2              attn_engine  clock tree        -161.0    -340.9    -6.6       n/a         not run  139,098     top-closure-2.rst
groute 8           attn_engine  global route      -108.0    -994.6    -66.4      0           not run  139,098     top-closure-2.rst
repair 1           attn_part    route repair      n/a       n/a       n/a        n/a         0        n/a         part-closure-2.rst
cts 3              attn_engine  clock tree        -170.8    -413.9    -2.9       n/a         not run  139,218     top-closure-3.rst
groute 9           attn_engine  global route      -100.8    -323.4    -73.1      0           not run  n/a         top-closure-3.rst
repair 2           attn_part    route repair      -28.5     -103.3    -6.8       n/a         0        n/a         part-closure-3.rst
repair 3           attn_part    route repair      -4.5      -11.5     -4.1       n/a         failed   n/a         part-closure-4.rst
groute 10          attn_engine  global route      -7.7      -21.5     -17.9      0           not run  n/a         top-closure-4.rst
groute 11          attn_engine  global route      -67.8     -283.5    -14.5      0           not run  n/a         top-closure-4.rst
repair 4           attn_part    route repair      -52.9     -902.9    +1.4       n/a         failed   n/a         part-closure-5.rst
droute 2           attn_engine  detailed route    n/a       n/a       n/a        0           4,968    n/a         top-closure-5.rst
place 5            attn_engine  placement         +21.2     0         not run    11          not run  138,468     top-closure-5.rst
groute 12          attn_engine  global route      -85.0     -1,741.6  -46.0      0           not run  n/a         top-closure-5.rst
groute 13          attn_engine  global route      -42.8     -323.8    +9.4       0           not run  n/a         top-closure-5.rst
groute 14          attn_engine  global route      +0.4      0         +8.1       0           not run  n/a         top-closure-6.rst
groute 15          attn_engine  global route      -12.4     -12.4     -66.1      0           not run  n/a         top-closure-6.rst
groute 16          attn_engine  global route      +1.5      0         +9.1       0           not run  n/a         top-closure-6.rst
groute 17          attn_engine  global route      -6.7      -7.2      +0.5       0           not run  n/a         top-closure-6.rst
reroute 1          attn_part    detailed route    +6.6      0         +5.0       0           0        n/a         part-closure-6.rst
droute 3           attn_engine  detailed route    n/a       n/a       n/a        0           3,482    n/a         top-closure-5.rst
droute 4           attn_engine  detailed route    -29.4     -178.1    -27.2      0           0        n/a         top-closure-7.rst
groute 18          attn_engine  global route      -32.3     -126.8    +8.2       0           not run  n/a         top-closure-7.rst
groute 19          attn_engine  global route      -5.4      -22.7     +1.9       0           not run  n/a         top-closure-7.rst
groute 20          attn_engine  global route      -15.9     -20.9     +0.2       0           not run  n/a         top-closure-7.rst
groute 21          attn_engine  global route      -15.9     -15.9     +8.1       0           not run  n/a         top-closure-7.rst
reroute 2          attn_part    global route      +6.2      0         +8.0       0           ended    n/a         part-closure-7.rst
groute 22          attn_engine  global route      -64.0     -88.0     +7.7       0           not run  n/a         top-closure-8.rst
groute 23          attn_engine  global route      -10.2     -23.8     +3.4       0           not run  n/a         top-closure-8.rst
groute 5           attn_part    global route      +10.4     0         +8.0       0           not run  n/a         part-closure-8.rst
droute 4           attn_part    detailed route    +7.7      0         +0.6       0           0        n/a         part-closure-8.rst
groute 6           attn_part    global route      +6.1      0         +11.7      0           not run  n/a         part-closure-8.rst
groute 24          attn_engine  global route      -100.7    -505.4    -16.7      0           not run  n/a         top-closure-8.rst
droute 5           attn_part    detailed route    +11.0     0         +3.1       0           0        n/a         part-closure-8.rst
groute 25          attn_engine  global route      -23.1     -23.4     +16.7      0           not run  n/a         top-closure-9.rst
droute 5           attn_engine  detailed route    n/a       n/a       n/a        0           5,217    n/a         top-closure-9.rst
groute 26          attn_engine  global route      -27.3     -41.8     +7.6       0           not run  n/a         top-closure-9.rst
groute 27          attn_engine  global route      -16.5     -63.2     +2.2       0           not run  n/a         top-closure-9.rst
droute 6           attn_engine  detailed route    n/a       n/a       n/a        0           5,758    n/a         top-closure-9.rst
eco 1              attn_part    ECO route         -12.2     -40.4     +4.2       n/a         8        n/a         eco.rst
eco 1s             attn_part    threshold swaps   +1.3      0         +2.6       n/a         0        n/a         eco.rst
droute 7           attn_engine  detailed route    n/a       n/a       n/a        0           0        n/a         top-closure-10.rst
droute 8           attn_engine  final stage       +21.4     0         +2.3       0           0        n/a         top-closure-10.rst
eco 1              attn_engine  threshold swaps   +7.7      0         +2.3       n/a         n/a      n/a         eco.rst
groute 7           attn_part    global route      +0.5      0         +12.0      0           not run  n/a         part-closure-9.rst
cts 4              attn_part    clock tree        -3.0      -3.0      +4.3       n/a         not run  n/a         part-closure-9.rst
groute 8           attn_part    global route      -9.1      -28.4     +8.3       0           not run  n/a         part-closure-9.rst
cts 5              attn_part    clock tree        +5.5      0         +2.8       n/a         not run  n/a         part-closure-9.rst
groute 9           attn_part    global route      +8.4      0         +6.2       0           not run  n/a         part-closure-9.rst
place 6            attn_engine  placement         +0.3      0         not run    20          not run  n/a         top-closure-11.rst
groute 28          attn_engine  global route      -8.4      -24.7     -2.4       0           not run  n/a         top-closure-11.rst
droute 6           attn_part    final stage       +7.4      0         +2.1       0           0        n/a         part-closure-9.rst
groute 29          attn_engine  global route      -28.5     -130.1    +0.6       0           not run  n/a         top-closure-11.rst
droute 9           attn_engine  detailed route    -15.4     n/a       -9.9       0           0        n/a         top-closure-11.rst
slew repair 1      attn_part    final stage       +5.3      0         +2.1       0           0        n/a         part-closure-10.rst
slew repair 2      attn_part    final stage       +5.3      0         +2.1       0           0        n/a         part-closure-10.rst
slew repair 4      attn_part    final stage       +7.7      0         +2.0       0           0        n/a         part-closure-11.rst
slew repair 1      attn_engine  final stage       -19.0     -19.0     -4.4       0           0        n/a         top-closure-12.rst
slew repair 2      attn_engine  final stage       -125.2    -283.3    -2.7       0           0        n/a         top-closure-12.rst
=================  ===========  ================  ========  ========  =========  ==========  =======  ==========  ========================

Droute 9 gives a probe session's timing of its extraction on the views of the partition's
slew repair 2, with the SDC read after the extraction and hold at FF; its DRC count is the
router's. Slew repair 1 and 2 give the final stage's timing after the repair stage, the ECO route
and the swaps on droute 6, with hold at FF; their DRC count is the ECO route's. Slew repair 4
gives the final stage's timing after the whole-database route (the router's count), and
passes sign-off. The top's slew repairs 1 (the resizer's wire buffers) and 2 (buffers halfway
to the driver) on droute 9 give the final stage's timing with hold at FF and the router's
count; repair 1's final stage was stopped before its GDS.

Overflow of trial place 1 is the placer's routability estimate (total routing overflow 1,024.8,
8.04% of tiles); that of place 3 is the count of overflowing global-route edges. The top's area
excludes the four partitions. From place 5 on, area is the design area that the
stage reports (cells, taps and macros). Groute 1 and 2 give their figures before
repair where the stage did not finish its repair (groute 2, stopped), and after
it otherwise. Droute 1 gives the violations after the router's first pass; it was
killed in its second. The top's cts 1 and route runs used partition views
without clock insertion delay. Droute 2 of the partition and droute 1 of the top
stopped after the router's first iteration; their timing is from the extracted
database (the partition's sign-off run gives the same setup and hold at SS and FF),
their DRC count is the router's, and their area is the design area without fill.
Repair 1 routed its changed nets to 0 violations, but its last session did not
finish, so it has no timing of its own. The top's area for droute 1, and from place 4 on, counts its own cells, the four
partitions and the macros, as the stage reports it.

Place 6 to droute 3 of the partition are the run of ``part-closure-1.rst``:
the area from cts 3 on is the design area that the tree stage reports, and
droute 3 gives the violations after the router's second iteration, while the
router went on. The top's place 3 and groute 4 to 7 ran on views of the
globally routed partition (``top-closure-1.rst``); their hold is the worse of
the two corners, and their overflow at placement is the count of overflowing
edges of a ten-round estimate.

Repair 3 gives the partition's sign-off figures on the first repaired database of
``part-closure-4.rst``; its DRC column is sign-off's (routing, DRC and LVS failed on
the lost router patches). Groute 10 is the trial from the tree of ``top-closure-3.rst``,
groute 11 the flow's own run on a new placement with views of the first repaired
partition; both give hold at FF.

Repair 4 gives the partition's sign-off figures on the database of the third repair
chain (``part-closure-5.rst``); routing and DRC failed on corner spacing. Droute 2 of
the top routed groute 11 for two iterations and droute 3 routes groute 13; both give the
router's count after the second iteration. Place 5 and groute 12 are the top with its buffers facing outward; the
overflow of place 5 counts the overflowing tiles of the ten-round estimate, and
groute 12 and 13 give hold at FF.

Droute 4 of the top is groute 17 routed to no violation and extracted by the final
stage; its hold is at FF. Groute 18 to 21 give the worse hold of the two corners.
Reroute 2 gives its global phase's estimate: its detailed route was ended by a machine
restart after about four hours, at 2 violations, with no database written. Groute 22
and 23 of the top ran on views of the rebuilt partition's clock-tree database and groute 24
on views of its droute 4; their hold is the worse of the two corners. Groute 5 and 6 of the partition start from the same
clock tree of a clean rebuild; droute 4 and 5 are groute 5 and 6 routed once, with sign-off's slack
after the swap stage.

Eco 1 and eco 1s are rounds of the 0.943 ns revision on droute 5, timed at 0.943 ns by
sign-off; eco 1's DRC count is sign-off's corner-spacing markers (25 more in its routing check).
Groute 25 of the top ran on views of droute 5; its droute 5 was killed for memory in its fourth
iteration, and its DRC count is the router's after the third; droute 6 (groute 26) had not
ended, and its count is the router's after the second. Droute 7 routed groute 26 to 0
violations, and its stage then stopped before writing the database.

``signoff.csv`` is written by ``signoff run --record``. It holds the main figures
of the last recorded run of each level, which the ``record`` check compares
against in later runs (``signoff-1.rst``).
