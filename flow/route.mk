# Routing and final: the fakeregfile views have no layout
export GDS_ALLOW_EMPTY = fake.*

# Detailed routing writes its violation report after every iteration and
# runs until it converges. Run 27983b6 had stopped it after four iterations
# at 260 violations, most in one hot spot over the write combiner, where the
# fifth and sixth iterations took two hours mostly on one thread.
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1

# Antenna repair runs after global routing. After detailed routing each
# round of repair reruns the whole router (up to five rounds by default,
# each an hour or more here), so it is off; sign-off's antenna check reads
# what is left.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
