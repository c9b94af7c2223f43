Runs
====

Each row is one run of the flow at the commit given. Slack is at the slow
corner and hold at the fast one, both with ideal clocks before the clock tree.
Overflow before routing is global placement's estimate, the share of routing
tiles over capacity. Area is the standard-cell area of the database that the
run reached. A run that stopped names the stage where a check or a decision
stopped it. From the clock tree on, slack and hold are with the built tree
(hold at the fast corner after repair), and overflow is global routing's.
DRC is the router's violation count where the run stopped (the first
27983b6 row: after its seventh iteration, when the machine stopped). The
sign-off rows give ``signoff``'s own figures on the GDS: slack and hold with
extracted parasitics, and DRC as its router check's count of markers (the
router's own counts were 260 and 268). The GDS rows of e03360e and c524523
give the slack that the ECO stage read on sign-off's extraction before its
repair. The ``revb ECO`` row of b20720a gives slack on global-route
parasitics after the repair there; its detailed routing stopped at the
start on six one-pin nets (DRT-0222), three times, before the patch swept
them. The ``trial`` row of 561c9a1 took the RTL of the release run at 69fb876
(the same RTL and flow files) to the global route, to judge its timing
before that run; its scan netlist had 81,250 cells (51.7%). The ``ECO`` row
of 69fb876 gives slack after the ECO's repair; its detailed route stopped
on a pin without an access point (DRT-1231). The rows from d6500e3 to
6c3e3d4 continue that run's build folder (``runs/release-b7f77e9.rst``): at
d6500e3 the ECO routed a second time in the same process and kept 171
markers; the sign-off row of b7f77e9 gives functional setup, and its shift
mode missed by 264.8 ps and 9 loads were over the slew limit; the sign-off
row of 6c3e3d4 is ``signoff`` at 51fec36 and 3234019 (``SIGNOFF PASS``) on
that commit's ECO database. The ``revb route`` row of 4432a61 is revision
B's detailed route in the first build, whose database was lost with its
machine before the threshold swap; the ``repeat`` rows built 4432a61 again
from an empty build folder on a new machine, and its sign-off run was
stopped before its verdict (``runs/release-4432a61.rst``); the last
two rows are ``signoff`` at d75d0af on the repeat's swapped revision B
database and at 260a3c8 on its revision A ECO database (both ``SIGNOFF
PASS``).
The ``layout`` rows of 79d3198 are revision A under the flow SDC that gives
``scan_en`` the shift SDC's budget, at its global route and, in the third
run of ``runs/layout-79d3198.rst``, its GDS (slack read by the ECO stage on
sign-off's extraction before its repair); the ``ECO`` rows give slack
after the ECO's repair, the ``sign-off`` row of 79d3198 is ``signoff`` at
f2f9497 on that ECO database, stopped before its verdict with
``electrical`` failed on three pins, and the rows of c9c6f8d are the ECO
stage again on the same GDS with its slew repair 3% under the limit, and
``signoff`` on its database. The ``revb global`` rows give slack on
global-route parasitics after the repair there. The release row of 4432a61 is the run of the current RTL in
``runs/release-4432a61.rst``.

=========== ======= ================== ======== ======== ========= ======== ====== ==========
Run         Commit  Stage reached      WNS (ps) TNS (ps) Hold (ps) Overflow DRC    Area (um2)
=========== ======= ================== ======== ======== ========= ======== ====== ==========
synthesis   7fe8508 synthesis                                                      11,992
power grid  7fe8508 floorplan, stop
placement   7fe8508 detailed place     -465.8   -28,030  -11.5     1.18%           13,964
divergence  f9e1f47 global, stop
fixed cells f9e1f47 global, stop
supply pins f9e1f47 floorplan, stop
placement   f9e1f47 detailed place     37.9     0        -11.9     0.80%           13,620
placement   dc10611 detailed place     39.0     0        -11.7                     13,088
outline     31a6069 floorplan, stop
tree        31a6069 clock tree, stop
tree        31a6069 global route, stop 0.07     0        5.0
route       c46d8f5 detail route, stop 0.08     0        5.0       0               14,709
route       53af2ef detail route, stop 0.72     0        5.0       0        35,675 14,689
route       27983b6 detail route, stop 0.09     0        5.0       0        20     14,758
sign-off    cc212af GDS, full sign-off -40.2    -783.6   -1.5      0        177    14,758
west taps   983d139 global route, stop 0.24     0        5.0       0               14,357
sign-off    8173b33 GDS, full sign-off -18.4    -202.0   -6.2      0        180    14,354
tree trials 4e86606 global route, stop 0.44     0        5.0       0
route       69082dd detail route, stop 0.20     0        5.0       0        7,707
route       9bdb8a0 detail route, stop 0.03     0        5.0       0        33,818
route       4f1cc07 GDS, full sign-off -31.5    -540.1   2.6       0        1
revb ECO    a6f5efe repair, stop       2.0      0        6.5                       16,031
route       e03360e GDS                -21.4    -193.8   3.3       0        0
sign-off    e03360e ECO, full sign-off -5.6               5.4       0        0      15,031
route       c524523 GDS                -21.4    -193.8   3.3       0        0
revb trial  c524523 global route, stop 2.2      0        10.0      left
revb trial  e0c51ba global route, stop 2.4      0        10.0      0
sign-off    c524523 ECO, full sign-off -35.6    -96.4    3.5       0        0      15,031
sign-off    0ac56fc ECO, full sign-off 7.1      0        3.0       0        0      15,031
revb ECO    b20720a detail route, stop 12.0     0        10.0      0
sign-off    ec8dba7 revb, sign-off      10.3     0        4.9       0        0      16,089
revb trial  2cf95aa global route, stop 28.4     0        10.0      0
revb trial  0c5eea3 global route, stop 22.4     0        10.0      0
revb global 00e972f global route       28.3     0        10.0      0
sign-off    00e972f revb, sign-off      -31.6    -225.6   3.5       0        0      16,086
sign-off    5d0d52b revb-vt, sign-off  10.1     0        3.5       0        0      16,086
route       79b35c6 GDS                -21.4    -193.8   3.3       0        0
sign-off    79b35c6 ECO, full sign-off 10.5     0        4.8       0        0      15,031
revb global 79b35c6 global route       24.6     0        10.0      0
trial       561c9a1 global route, stop 0.5      0        10.0      0
route       69fb876 GDS                -21.0    -146.8   4.1       0        0
ECO         69fb876 ECO route, stop    12.8     0        5.1       0
ECO         d6500e3 ECO route, stop    12.8     0        5.1       0        171
sign-off    b7f77e9 ECO, sign-off      12.6     0        5.1       0        0
revb global b7f77e9 global route       -0.3     -0.3     10.0      0
sign-off    6c3e3d4 ECO, full sign-off 12.5     0        5.1       0        0      15,135
revb global 6c3e3d4 global route       -24.8    -86.2    10.0      0
release     4432a61 global route       0.2      0        10.0      0
release     4432a61 GDS                -16.6    -127.8   3.6       0        0
ECO         4432a61 ECO route          12.2     0        5.1       0        0
sign-off    4432a61 ECO, full sign-off 9.4      0        3.2       0        0      15,211
revb global 4432a61 global route       -0.2     -0.2     10.0      0
revb route  4432a61 revb GDS                                                0
repeat      4432a61 global route       0.2      0        10.0      0
repeat      4432a61 GDS                -16.6    -127.8   3.6       0        0
repeat ECO  4432a61 ECO route          12.2     0        5.1       0        0
repeat      4432a61 ECO, sign-off stop 9.4      0        3.2       0
revb global 4432a61 repeat, global     -0.2     -0.2     10.0      0
revb route  4432a61 repeat, revb GDS                                        0
revb-vt     4432a61 repeat, swap       2.9      0        3.4       0        0
sign-off    4432a61 revb-vt, sign-off  5.7      0        4.5       0        0      16,360
sign-off    4432a61 repeat, sign-off   9.4      0        3.2       0        0      15,211
layout      79d3198 global route       0.0      0        10.0      0
layout      79d3198 GDS                -15.9    -95.3    2.7       0        0
ECO         79d3198 ECO route          13.6     0        5.3       0        0
sign-off    79d3198 ECO, sign-off stop 13.6     0        5.2       0        0
ECO         c9c6f8d ECO route          13.6     0        5.3       0        0
sign-off    c9c6f8d ECO, full sign-off 13.6     0        5.5       0        0      15,177
=========== ======= ================== ======== ======== ========= ======== ====== ==========
