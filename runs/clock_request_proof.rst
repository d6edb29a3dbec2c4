=================================
 Tile: clock request proof
=================================

The root clock gate of the tile (specification, section 7.1) passes an edge
only while the tile is in reset or one of its units requests the clock. The
request terms had been derived by reading each unit and checked by comparing
output traces over the twelve testbench runs. Run F1 proves them on the RTL
of commit 30d8596 with ten contexts, by ``make formal-clock-request`` at
commit 15e9849.

1 Method
========

The tile is elaborated once and copied. In the open copy the enable of the
root gate ``u_core_gate`` is tied to 1 after elaboration, and the RTL is not
changed. Both copies get the same inputs in every cycle, including
``scan_en`` and the SRAM read data. This is sound because the SRAMs and the
ring, link and register partners see the same outputs from both copies for
as long as the proof holds.

Each kit clock gate is a latch that is open while the clock is low, and an
AND gate, so an edge passes exactly when ENA or SE was high before it. The
proof takes every flop behind one or more gates as a flop on ``clk`` whose
enable is the AND of those gates' enables. The miter asserts in every cycle
that each of the 581 flop cells (11,433 bits) and each of the 27 outputs is
equal in the two copies. Its first state is any state in which the copies
are alike and the registered reset is low, so the proof holds after every
reset of one cycle or more, from a random start state.

SBY with smtbmc and Z3 proves this by k-induction at depth 2. The base case
covers the first two cycles, and the induction shows that any two cycles
with equal copies are followed by a third. One step is not enough, because
states that no run reaches break it, for example the inject queue's ``full``
flag set over an empty queue. One edge of the open copy, which is clocked in
every cycle, sets such a flag from its count. Every register is compared at
every edge, so a term that spans several cycles (the link response comes
four cycles after its grant) is checked one edge at a time, and the depth
does not grow with the longest term.

2 Results
=========

The proof, its self-test and two runs by hand gave the results below. The
self-test is ``make formal-clock-request-selftest``, which holds the term
named by ``FORMAL_DROP_REQUEST`` low in the gated copy. The run with
``scheduler_request`` held low used the proof task on copies made with that
term held low.

============================== ================= ==================================== =======
Gated copy                     Task              Result                               Time
============================== ================= ==================================== =======
As designed                    induction, 2      PASS, base case and induction        49 s
``msgpath_request`` held low   BMC, 8 cycles     FAIL at step 2, ``rx_ready``         27 s
``regs_request`` held low      BMC, 8 cycles     FAIL at step 5, instruction word 10  240 s
``scheduler_request`` held low induction, 2      PASS                                 45 s
============================== ================= ==================================== =======

The times are the elapsed time of each task, in which the base case and the
induction run side by side on one core each (3 s and 38 s in the proof).
Both targets together took 87 s, so both run in CI. The proof ends with
these lines:

.. code-block:: text

   summary: engine_0 (smtbmc z3) returned pass for basecase
   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.

After reset ``rx_ready`` is low and only the message path asks for the edge
that raises it, so with that term held low the gated copy keeps it low:

.. code-block:: text

   failed assertion clock_request_miter.\assert_flop.$driver$u_msgpath.u_rx_port.rx_ready at  step 2

With ``scheduler_request`` held low the proof still passes, so the other
terms cover it. Every push into the scheduler comes from a requeue or a
context load, for which the pipeline requests the clock. A queued context
raises the pipeline's ``issue_valid``, also in the pipeline's request, unless
a register read holds the fetch, and then the register unit requests the
clock. The term stays because the RTL is frozen, and it costs one input of
the enable.

3 Registers off the root gate
=============================

The proof lists the flops that the root gate does not clock. They are the
registers of the table in section 7.1 of the specification, as follows.

==================================================================== ==== =======================
Flops                                                                Bits Entry in section 7.1
==================================================================== ==== =======================
``reset_n``                                                          1    Registered reset
``u_msgpath.u_rx_port``: ``valid_q``, ``msg``                        65   Receive input flops
``u_msgpath.u_vs_port``: ``valid_q``, ``request_*``                  75   Link input flops
``u_tile_regs``: ``request_q``, ``write_q``, ``addr_q``, ``wdata_q`` 46   Register input flops
``u_inject_queue.ready_seen``                                        1    ``tx_ready`` input flop
``u_msgpath.u_dispatch.phase``                                       2    Load-slot phase
``u_tile_regs.cycles_low``                                           4    Low nibble of CYCLES
``u_tile_regs.cycles_high``, behind ``u_cycles_gate``                28   Its gate
==================================================================== ==== =======================

The other 11,211 bits are behind the root gate.

4 Not proved
============

- The proof covers the RTL. The netlist is held to the RTL only by the
  equivalence check, and scan chains, which are added after synthesis, are
  not in it.
- The gate model takes each enable as settled before the rising edge. That
  is a matter of timing and is not part of the proof.
- Only ten contexts, the built size, were elaborated.
- Nothing is claimed before the first reset.
- Undefined values of the elaborated netlist (defaults of selects) are set
  to 0 in both copies.
- With ``pipeline_request`` or ``inject_request`` held low, no trace was
  sought. The induction with either held low fails at depth 2, but a trace
  from reset needs a handler to run first, which is longer than the
  self-test's eight cycles.
