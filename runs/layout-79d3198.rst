Layout run at 79d3198: revision A under the flow SDC with ``scan_en``'s shift budget
=====================================================================================

``make eco`` at the Makefile's defaults (``THREADS=8``, ``ROUTE_THREADS=12``)
on a fresh clone of 79d3198, with ``build/`` linked to a new, empty folder,
on a new machine (15 cores, 47 GB), started at 20:56:46. 79d3198 is the
first commit whose flow SDC gives ``scan_en`` the 100 ps budget of the
shift SDC, so that the flow times its paths into the clock gates as shift
mode does; before it the flow gave ``scan_en`` 0 ps and saw those paths
100 ps easier than shift mode. Every layout stage reads the flow SDC, so
this is a new layout of the RTL, which is that of 5abae2c. CI on a clean
clone of f793392 ran beside its placement, clock tree and global route
(21:31 to 21:45), and two bench runs on three cores beside the first
40 minutes of its detailed route, so those stage times are longer than
they would be alone.

================================== =========== ======================================
Stage                              Ended       Result
================================== =========== ======================================
start                              20:56:46
``netlist``, ``synth``             21:01:39    81,782 scan cells, 12,988 um2, 51.8%
                                               (``FLW-0911``)
``floorplan``                      21:03:58
``globalplace``                    21:12:34
``place``                          21:15:38
``cts``                            21:26:21    setup +0.117 ps, hold +10.001 ps after
                                               repair
``globalroute``                    21:43:19    no overflow (M2 42.58%, M3 40.19%, M4
                                               33.29%); repair: 99 buffers removed,
                                               21 inserted, 209 cells resized,
                                               setup +0.005 ps, hold +10.005 ps
``route``                          stopped     36,989 violations after iteration 0
                                               (1 h 32 min), 4,995 after iteration 1
                                               (2 h 20 min, peak 38.2 GB), 3,480 after
                                               iteration 2 (about 1 h 50 min); stopped
                                               with the machine in iteration 3, at
                                               03:52, with no database written
================================== =========== ======================================

After the clock tree's repair the worst setup endpoint is the ``SE`` pin of
a ring node scan flop (``u_ring_node.resp_data[14]``): the flow SDC now
times ``scan_en`` into every ``ring_clk`` flop at its 100 ps budget within
the crossing's 1 ns bound, which is stricter than shift mode, where the
scan flops' ``SE`` pins are held at 1 and those paths are not timed.

The flow prints the first 20 hexadecimal digits of each stage database's
SHA-1: ``2abbbf1df18a142d41be`` after detailed placement,
``e6b3754cc3be8cbce907`` after the clock tree and ``2f513eb946413ab501ec``
after global routing, for a repeat to compare.

The detailed route did not end, so the ECO stage, ``signoff`` and the
project's own checks have not run on this layout, and it gives no figure
of shift-mode setup after routing. Its
first two iterations took 3 h 52 min, where the repeat at 4432a61 took
2 h 15 min for all five iterations, with about the same counts after the
first two (35,599 and 4,987); the machine is not the same, and the cause
of the difference was not looked into.

The constraint check of ``make check-constraints``
(``flow/checks/flow_covers_modes.py``) ran on this run's placed database
(``3_3_place_gp.odb``) with the flow SDC of 79d3198 and passed, and with the
flow SDC of 5abae2c it failed:

.. code-block:: text

   flow_covers_modes: slack_func.txt: the flow times all 41202 setup and 41144 hold endpoints of the mode at no more slack
   flow_covers_modes: slack_shift.txt: 3 endpoints have less slack in the mode than in the flow
     max u_ring_node.u_wdata_gate.u_icg/SE: 600.22 ps in the mode, 700.22 ps in the flow (100.00 ps looser)
     max u_ring_node.u_resp_gate.u_icg/SE: 600.22 ps in the mode, 700.22 ps in the flow (100.00 ps looser)
     max u_ring_node.u_header_gate.u_icg/SE: 600.22 ps in the mode, 700.22 ps in the flow (100.00 ps looser)

Second run, from an empty build folder
--------------------------------------

``make eco`` at the Makefile's defaults on a checkout of 696b1de, whose
stage inputs are those of 79d3198 (the commits between change the bench,
the checks, documents and run records only), with ``build/`` linked to a
new, empty folder, on another machine of the same kind (15 cores, 47 GB),
started at 04:32:59 with nothing else running beside it.

================================== =========== ======================================
Stage                              Ended       Result
================================== =========== ======================================
start                              04:32:59
``netlist``, ``synth``             04:38:31
``floorplan``                      04:40:59
``globalplace``                    04:47:58
``place``                          04:51:20
``cts``                            05:00:40
``globalroute``                    05:19:19    no overflow (M2 42.58%); repair: 99
                                               buffers removed, 21 inserted, 209 cells
                                               resized, 195 hold buffers
``route``                          running     36,989 violations after iteration 0
                                               (1 h 29 min), 4,995 after iteration 1
                                               (2 h 16 min, peak 38.1 GB)
================================== =========== ======================================

The databases after detailed placement, the clock tree and global routing
have the first run's SHA-1 prefixes (``2abbbf1df18a142d41be``,
``e6b3754cc3be8cbce907``, ``2f513eb946413ab501ec``), and the router's
counts after its first two iterations are the first run's, so the two
runs are the same layout so far. With nothing beside it the stages took
about as long as in the first run: the clock tree stage 9 min 16 s and
global routing 18 min 39 s, against 4 min 59 s and 9 min 21 s in the
repeat at 4432a61, and the router's first two iterations 3 h 45 min,
where the repeat's whole route took 2 h 15 min. The route was in its
third iteration when this record was written, so this run's ECO stage,
``signoff`` and the own checks have not run either.
