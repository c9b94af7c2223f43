# Routing and final: the fakeregfile views have no layout
export GDS_ALLOW_EMPTY = fake.*

# Detailed routing writes its violation report after every iteration, and
# runs at most three. In run 27983b6 (12 threads) the first three took 3.2
# hours and left 2,908 violations, the fourth 39 minutes more for 260, the
# fifth 25 for 94, 86 of them in one hot spot, and the sixth 98 minutes,
# mostly on one thread, to leave 24. What the router leaves is for an ECO
# on the routed database (not written yet).
export DETAILED_ROUTE_ARGS = -droute_end_iter 3 -verbose 1 -drc_report_iter_step 1

# Antenna repair runs after global routing. After detailed routing each
# round of repair reruns the whole router (up to five rounds by default,
# each an hour or more here), so it is off; sign-off's antenna check reads
# what is left.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
