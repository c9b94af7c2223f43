First placement of the full RTL
===============================

The RTL at commit 7fe8508 went through floorplan, global placement and
detailed placement at ``core_clk`` 1.0 ns, with both corners loaded, scan
flops swapped in and stitched, the 284 clock gates, 5% derates and 30 ps of
setup uncertainty. Clocks are ideal, since the tree comes later, and the flow
repairs timing at placement only by sizing at floorplan and by the
timing-driven global placement.

Two runs decided something.

The first stopped at the power grid. The supply check reported::

  [WARNING PSM-0039] Unconnected instance u_read_tags.u_context_low.u_macro/VDD at location (270.029um, 131.520um).
  [WARNING PSM-0039] Unconnected instance u_read_tags.u_context_high.u_macro/VDD at location (270.029um, 137.520um).
  [ERROR PSM-0069] Check connectivity failed on VDD.

The two tag context macros are 6 um tall and stand in a stack. Their M5
straps are cut where the two macro halos overlap, and with M6 straps every
8.64 um none crossed what was left. With M6 every 4.32 um both macros reach
the grid, and the check passes.

The second reached detailed placement:

===================== ============ ============
Figure                slow         fast
===================== ============ ============
setup WNS (ps)        -465.8       59.2
setup TNS (ps)        -28,030      0
hold WNS (ps)         11.3         -11.5
hold TNS (ps)         0            -805.5
===================== ============ ============

Only 117 endpoints fail setup: 96 in ``u_link_tx``, worst -465.8 ps, and 21 in
``u_reorder``, worst -15.0 ps. The worst path, at the slow corner::

  u_link_tx.rd4_bank$_DFF_P_/QN (SDFHx1)       144.4   144.4
  _121843_/Y (INVx13), fanout 23                50.8   195.1
  place13281/Y (BUFx10), fanout 60             117.8   313.0
  _122772_/Y (OA211x2)                         200.0   513.0
  ... OR3, OA21, BUF, then six XOR and XNOR levels
  u_link_tx.fill_crc[22]$_DFFE_PP_/D                  1407.6
  slack                                               -465.8

The single bank-select flop ``rd4_bank`` drives the selection of a whole
staging bank into the CRC, and the CRC-32 update then folds the selected
flit in the same cycle. The select needs copies by slice, as the plan gives
the swap select, and the selected flit a register of its own ahead of the
CRC update. The same shape, starting at ``rd4_slot``, ends on ``fill_crc``
and ``bank_crc`` bit by bit, 14 to 18 levels deep. The target at placement is
-50 ps.

Pins, macros and chains all passed ``scripts/check_floorplan.tcl``. Hold at
the fast corner is left to the repair after the clock tree. Global
placement took 9 min 51 s of a 13 min 35 s stage on six threads.

Two port paths are not what the plan says: ``s_axi_arready``, ``awready``,
``wready``, ``bvalid`` and ``rvalid`` leave through a NOR gate with the
synchronized core reset after their register, so ``core_rst_n`` reaches them
through the test bypass with no register in between.
