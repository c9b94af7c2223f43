# Routing and final: the fakeregfile views have no layout
export GDS_ALLOW_EMPTY = fake.*

# Detailed routing writes its violation report after every iteration, and
# runs at most five. In run 27983b6 the first five took 4.2 hours on 12
# threads and left 94 violations, 86 of them in one hot spot, and the sixth
# then took 98 minutes, mostly on one thread, to leave 24. What the router
# leaves is for an ECO on the routed database (not written yet).
export DETAILED_ROUTE_ARGS = -droute_end_iter 5 -verbose 1 -drc_report_iter_step 1
