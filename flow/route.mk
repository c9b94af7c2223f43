# Routing and final: the fakeregfile views have no layout
export GDS_ALLOW_EMPTY = fake.*

# Detailed routing writes its violation report after every iteration, and
# stops after its fourth (-droute_end_iter 3 is the last iteration's number,
# counted from 0). In run 27983b6 (12 threads) the first four took 3.8 hours
# and left 260 violations, the fifth 25 minutes more for 94, 86 of them in
# one hot spot, and the sixth 98 minutes, mostly on one thread, to leave 24.
# What the router leaves is for an ECO on the routed database (not written
# yet).
export DETAILED_ROUTE_ARGS = -droute_end_iter 3 -verbose 1 -drc_report_iter_step 1

# Antenna repair runs after global routing. After detailed routing each
# round of repair reruns the whole router (up to five rounds by default,
# each an hour or more here), so it is off; sign-off's antenna check reads
# what is left.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
