==================================
 Clock-tree slew figures
==================================

The constraints set no slew limit on clock paths, so the twelve clock-slew
checks of ``make checks`` printed only N/A, and no record gave the worst slew
of either clock tree. ``flow/checks/clock_slew.tcl`` now measures the worst
rise or fall slew over every pin of the clock network (buffers, clock gates,
flop and macro clock pins) at each corner and mode, and prints it as a figure
with no limit. The verdict stays N/A, since there is nothing to compare. The
sign-off command's own clock check holds register clock pins to 60 ps at the
typical corner and passed at both levels in every sign-off run. The figures
below count the SRAMs' clock pins as well, which that check does not.

1 Release 1.0
=============

Run K1 is ``make check-clock-slew`` on commit dadd694 with the layouts of
release 1.0 (tile T10, cluster C24, the cluster flat with each tile's own
netlist and parasitics). Both modes give the same figures, since the tree is
the same and ``scan_en`` changes no clock pin.

======= ====== ============ =========================================== ============ ==========================================
Level   Corner Worst (ps)   Pin                                         Clock pins   Mode
======= ====== ============ =========================================== ============ ==========================================
Tile    SS     45.6         ``clkbuf_leaf_9__11666_/A``                 14,899       ``func`` and ``shift``
Tile    TT     36.3         ``u_msgpath.u_mq_ctrl.u_rdata0_gate`` CLK   14,899       ``func`` and ``shift``
Tile    FF     33.9         ``u_msgpath.u_mq_ctrl.u_rdata0_gate`` CLK   14,899       ``func`` and ``shift``
Cluster SS     81.3         ``u_mq1_t1.u_regfile/rclk`` (SRAM)          128,976      ``func`` and ``shift``
Cluster TT     70.0         ``u_mq1_t1.u_regfile/rclk`` (SRAM)          128,976      ``func`` and ``shift``
Cluster FF     70.2         ``u_stop6.u_link_gate`` CLK                 128,976      ``func`` and ``shift``
======= ====== ============ =========================================== ============ ==========================================

The check's self-test still fails on its bad input (3,002.6 ps against a
limit of 60 ps in the test case).

2 Release 1.1 ECO
=================

Run K2 (``make eco-checks``) measured the same figures on the ECO layouts
(tile of run E3, the release's cluster around it). Both modes again give the
same figures.

======= ====== ============ =========================================== ============
Level   Corner Worst (ps)   Pin                                         Clock pins
======= ====== ============ =========================================== ============
Tile    SS     77.5         ``u_tile_regs.u_peak_gate`` CLK             14,921
Tile    TT     56.5         ``u_tile_regs.u_peak_gate`` CLK             14,921
Tile    FF     47.0         ``u_tile_regs.u_peak_gate`` CLK             14,921
Cluster SS     81.3         ``u_mq1_t1.u_regfile/rclk`` (SRAM)          129,152
Cluster TT     70.0         ``u_mq1_t1.u_regfile/rclk`` (SRAM)          129,152
Cluster FF     70.2         ``u_stop6.u_link_gate`` CLK                 129,152
======= ====== ============ =========================================== ============

The tile's worst pin is now the clock input of the ECO's new live-peak gate,
which hangs on the tree leaf of the snapshot gates beside it, and its slew
at TT rose from 36.3 ps to 56.5 ps. The flops behind the new gates see 26.1 ps
at TT (sign-off run S19, clock check). The cluster's figures are unchanged.
