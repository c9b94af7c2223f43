Global placement with the pass-through fences
=============================================

At commit f9e1f47 (``WINDOWS = 4``, 85,296 cells) global placement stopped
after 230 iterations::

  [WARNING GPL-0323] Divergence detected between consecutive iterations
  Divergence occured in 1 regions.
  [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
  increasing relative to minimum,and the HPWL has significantly worsened.

The two fences hold 288 and 576 cells at 8% density, and the placer runs a
Nesterov region for each. The east region's overflow swung between 0.16 and
0.55 while the main region's fell steadily, and the divergence test fired
there. The same fences had converged at commit 7fe8508.

A smaller step (``MAX_PLACE_STEP_COEF = 1.0`` in place of 1.05) did not
converge at all: the main region's overflow stood at 0.93 after 1,390
iterations, and we stopped the run.

The bits need no search, since each stage flop belongs next to its own pin.
``flow/pass_through.tcl`` now places each bit's flop and inverter on the free
row nearest its pin after the taps, from the fence's outer edge inward, and
fixes them. Global placement then has no movable cell in either fence, and the
port buffers join the fences after it, for detailed placement to legalize.

The first run of the script then stopped at the supply check::

  [ERROR FLW-0960] 1728 supply pins unconnected: _108017_/VDD _108017_/VSS ...

The script had also marked the 864 cells dont-touch, and ``global_connect``
passes over dont-touch cells. The cells are now fixed only.
