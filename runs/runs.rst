Runs
====

Each row is one run of the flow at the commit given. Slack is at the slow
corner and hold at the fast one, both with ideal clocks before the clock tree.
Overflow before routing is global placement's estimate, the share of
routing tiles over capacity. Area is the
standard-cell area of the database that the run reached.

=============== ======= ============== ======== ========== ========= ======== ===== ===========
Run             Commit  Stage reached  WNS (ps) TNS (ps)   Hold (ps) Overflow DRC   Area (um2)
=============== ======= ============== ======== ========== ========= ======== ===== ===========
synthesis       7fe8508 synthesis                                                   11,992
power grid      7fe8508 floorplan
placement       7fe8508 detailed place -465.8   -28,030    -11.5     1.18%              13,964
=============== ======= ============== ======== ========== ========= ======== ===== ===========
