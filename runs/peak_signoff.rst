=====================================
 Peak load, power window and sign-off
=====================================

Runs S8 (tile) and S10 (cluster) signed off the layouts of runs T10 and C24
with the peak workload and power and drop judged over its window. Before
them, three faults of the sign-off set-up were found by reading its
configuration and records (design review, P1 to P3).

1 Faults
========

Sign-off's power and drop had no window, so S6 and S7 averaged the whole
workload run: start-up, idle, one tile busy and peak together. The
specification's drop shares hold at peak, and the map labelled 1.25 times
peak was 1.25 times that average. Both configurations now set ``from_ns``
and ``to_ns`` to the workload's ``peak_start_ns`` and ``peak_end_ns``.

The peak window's handlers looped in registers, so the 32 SRAMs were enabled
13,744 times in the whole run, where one access a cycle would give about
66,000 in the peak window alone. The specification now gives each memory
port's highest rate and its bound (section 3.6): a busy tile dispatches one
message in three cycles at best, so each of its memories is accessed in one
cycle out of three. The peak window now runs route handlers in every
context of every tile, each sending one message to the next tile and
writing its vertex, with link traffic beside them. The workload prints each
memory's duty over the window.

S7 counted each SRAM twice: the kit's Liberty power (146.07 mW) and the 3 mW
that the configuration adds to each macro (96 mW). Sign-off now reads a copy
of each SRAM's Liberty without its power, as the specification's power
section had stated.

The SRAM enable check read the tiles' access counters, so an enable gone
wrong in the top's memory wrappers was not seen. It now also counts the
enabled edges at every macro's pins in a workload run on the final netlists
and compares them, for each of the 32 macros and each window, with the
model's accesses. A copy of the netlists with one register file's read enable
tied on failed it (``sram_pin_mismatch 368`` on the committed case, and
24,248 with ``u_vs1_t3`` enabled on the C15 netlists).

2 Results
=========

The workload's windows and the memory counts are those of the RTL run on
the final netlists (``make checks``, layouts T10 and C24).

========================================== ===================== =====================
Figure                                     Before (S6, S7, C15)  Now (S8, S10, C24)
========================================== ===================== =====================
Peak window                                2,077 cycles          5,495 cycles
SRAM enables in the whole run              13,744                81,648
SRAM enables in the peak window            --                    73,160 (duty 0.33 to 0.34)
Enables at the macros' pins against model  not counted           equal, 32 macros, 4 windows
Standard cells at peak, TT (project)       74.9 mW               79.0 mW
Idle and one-tile share of peak            13.3%, 23.5%          11.5%, 21.3%
Cluster power, sign-off                    265.82 mW (whole run) 171.16 mW (peak window)
Tile power, sign-off                       2.52 mW (whole run)   7.995 mW (peak window)
Tile drop, VDD and VSS                     0.069%, 0.073%        0.207%, 0.236% at peak
Cluster drop, VDD and VSS                  1.96%, 1.89%          0.93%, 1.14% at peak
Sum at 1.25 x peak, worst rail             2.54% (whole run)     1.72% (VSS)
========================================== ===================== =====================

The margins of the two levels and across the hierarchy are given below
against the last sign-off, in ps.

============================== ========= =========
Margin                         S6 / S7   S8 / S10
============================== ========= =========
Tile setup at SS               +4.5      +3.3
Tile hold at FF                +2.6      +5.0
Cluster setup at SS            +28.5     +29.7
Cluster hold at FF             +4.4      +6.0
Flat setup at SS (check)       +4.1      +13.8
Flat hold at FF (check)        +1.5      +4.5
============================== ========= =========

The tile's setup margin did not improve with the smaller hold-buffer share:
its worst path is the register port's ``cfg_wdata[9]`` input into
``u_tile_regs.wdata_q[9]``, whose port budget leaves a narrow window that two
hold buffers fill. The tile of run T9 had +13.8 ps in the flow; the buffer
added at each chain's end in T10 moved the repair, and that margin went.

3 Failed and stopped runs
=========================

A run of the tile's layout checks on T8 failed the port check (``scan_out[2]``
and ``[3]`` met logic with no buffer), and was stopped; the restitch now
buffers each chain's end. The first start of S9 failed ``rebuilt`` at once:
the committed bump sites were those of C15's die. It was stopped, the copy
was refreshed from C23's grid and S9 was started again.

S9 then passed every check but DRC, which failed one rule:

::

    FAIL  drc          3 of 4 items passed, 3719 s
            fail rule/M6.W.5: 12 of 'Min. horizontal width of M6 : 44nm' at
            (337.17, 144.31) in gpc_cluster, (337.21, 144.31) in gpc_cluster,
            (337.17, 138.91) in gpc_cluster and 9 more; stock blocks have none

Each marker lay on a VSS piece of M6 32 nm long with a via array to the M7
strap above it, between ``u_vs0_t4``'s east edge (337.102 um) and the SRAM
grid's clearance west of ``u_vs1_t4`` (337.278 um). The SRAMs now stand at
their M5 phase, up to 0.432 um further east than the 6 um access channel
needs, and the SRAMs' grid clears only that channel, so a core M6 strap end
was left in the gap under an M7 strap. The final stage now removes supply
pieces of M5 to M7 shorter than twice their layer's width, with their vias:
29 in C24, each joined only to the M7 strap above it. A grid halo that
covers the phase step would avoid them at the source, but it reruns the
flow from the grid, which this closure did not do.

4 Unchecked
===========

No workload accesses every SRAM in each cycle, which the requirements name as
peak load; the specification derives why none can. The SRAMs' 3 mW is the
specification's figure, not a model of the macro, so every figure that
includes it is an estimate. The bench's twelve runs took 41.6 s together in
S8, under a load of about 22 on 15 cores, and 36.1 s in S10.
