==============================
 CI: parts side by side
==============================

``make ci`` ran its parts one after the other, and a clean clone took 57
minutes against CI's aim of 30 minutes. That figure is from the serial
CI before this change, and its commit and the machine's load were not
recorded. ``make ci`` now starts each part once the parts that build its
inputs have passed. Runs CI1 to CI3 ran ``.ci/run`` from a clean clone of
this change, with an empty build folder and an empty ``HOME`` under
``env -i``, held to 8 of the machine's 15 cores by CPU affinity, while other
jobs shared the machine.

1 Parts
=======

Each part is one make target, run by a make of its own, with its log and
outcome in ``build/ci``. The checks and their settings are those of the
serial CI. The flow keeps its pinned 4 threads, and each sign-off group runs
at ``-j 4`` instead of ``-j 8``. A part whose inputs failed is not run and
counts as failed, and ``make ci`` passes only when all 20 parts have passed.
The parts form the groups below. Within a group the parts run in the order
given, and the groups run side by side.

================ ====================================================== =====================
Group            Parts                                                  Waits for
================ ====================================================== =====================
Layout           tile-place, tile-final, tile-views, cluster-place,     --
                 cluster-final
Tile sign-off    signoff-layout-tile                                    tile-final
Cluster sign-off signoff-layout-cluster                                 cluster-final
Tile checks      signoff-early-tile, then tile-equiv,                   tile-place, then
                 tile-equiv-selftest, tile-check                        tile-final
Cluster checks   cluster-equiv, cluster-equiv-selftest, cluster-check,  cluster-final
                 signoff-early-cluster
Bench            signoff-bench-tile, signoff-bench-cluster              --
Self-tests       checks-selftest, formal-clock-request,                 --
                 formal-clock-request-selftest
================ ====================================================== =====================

The early sign-off of the cluster judges the placed DEF, but it reads the
SRAMs' Liberty copies that cluster-final writes, so it waits for that part.

Several makes now walk the same stage sums at once. Each used to write the
new sum to one shared temporary name, so one make could compare a sum that
another was still writing and move its date, which rebuilds that stage under
a running check. Each make now writes its sums through a temporary file of
its own.

2 Runs
======

The three runs gave the results below. Load is the machine's one-minute load
average, sampled every minute, against 15 cores.

===== ================== ==================================== ========== ============ ===========
Run   Sources            Result                               Wall time  CPU time     Load
===== ================== ==================================== ========== ============ ===========
CI1   this change,       FAIL, synthesis did not start;       27.3 min   --           mean 6.4,
      before its fixes   bench and self-tests passed                                    max 8.4
CI2   with the           FAIL, cluster early and layout       34.3 min   --           mean 14.5,
      FLOW_HOME fix      sign-off; 18 of 20 parts passed                                max 19.8
CI3   053ce24            PASS, exit status 0, every part      45.3 min   4.44 h       mean 20.2,
                         passed                                                         max 28.0
CI4   4cf2746, on the    PASS                                 27.7 min   --           --
      CI service
CI5   cc9913b, on the    PASS                                 27.9 min   --           --
      CI service
CI6   1fcd786, on the    PASS                                 29.2 min   --           --
      CI service
CI7   843743e, clean     PASS, 48 parts                       36.9 min   --           mean 15 to
      clone here                                                                        20 (samples)
CI8   fae8df0, on the    PASS                                 37.5 min   --           --
      CI service
CI9   136a9a6, clean     PASS, 55 parts                       31.5 min   6.95 h       --
      clone here
===== ================== ==================================== ========== ============ ===========

CI4 is the CI service's own run of commit 4cf2746 once it had landed, which
passed in 1,661 s. CI5 is the service's run of cc9913b, the first with the
ECO's parts (the ECO tile through detailed routing, its equivalence check,
the cluster merge and the ECO bench) and the ready-queue proof, which passed
in 1,673 s, 12 s more than CI4. The service reports only the outcome and the
time, so its cores and load are not known here, and no clean clone of
cc9913b was timed on this machine.

CI6 is the service's run of 1fcd786, release 1.1's last commit before the
1200 MHz grade, and the first with the five proofs added in release 1.1
(the clock-request proof on the patched tile, the held-peak proof and its
self-test, the combining-terms proof and its self-test, and the receive
request proof). It passed in 1,751 s, 78 s more than CI5. This is the time of
CI from a clean clone before the grade joins it.

CI7 ran ``.ci/run`` from a clean clone of 843743e, the first commit with the
1200 MHz grade's parts, with an empty build folder and an empty ``HOME``
under ``env -i``, on this machine with no other run of the project beside
it. All 48 parts passed in 2,212 s (2,217 s with the package step), 7.4
minutes over the aim of 30. The grade adds two layout sign-off groups to
the two that CI already ran, and the tile's layout groups are the longest
parts: 1,543 s for the release's tile and 1,550 s for the grade's, after
their flows (78 + 153 s and 82 + 153 s). The cluster's layout groups took
971 and 1,021 s, after flows of 142 + 625 and 148 + 731 s. The four groups
ran side by side with the bench groups, the grade's cluster flow and the
proofs, so the machine's load stood at 15 to 20 on 15 cores (sampled at
three times during the run).
The time is recorded here and not yet brought back to 30 minutes. The
released layouts' comparison took 13 s.

CI8 is the CI service's run of fae8df0, the last commit with the grade's
parts alone, which passed in 2,250 s.

CI9 ran ``.ci/run`` from a clean clone of 136a9a6 with an empty build folder
and ``HOME`` under ``env -i``, with no other run of the project beside it.
It is the first with the top with ordered link replays: its designs, flow
through detailed routing, early and layout sign-off groups, the equivalence
of its netlist and its bench group, with the ECO tile's views as a part of
their own and without release 1.1's cluster merge. All 55 parts passed in
1,885 s (1,890 s with the package step), 1.5 minutes over the aim of 30, on
a machine whose tile flow took 95 s against CI7's 231 s, so the two runs'
times do not compare. The longest parts were the replay top's bench group
(1,304 s, with mutants and coverage), the tile's layout group (1,160 s) and
the grade tile's (1,135 s).

In CI1 the runner's environment had no ``FLOW_HOME``, and synthesis reads
the kit's path from it, so the layout stopped at its first step. ``.ci/run``
now sets the kit's usual path when the runner sets none.

In CI2 both sign-off parts of the cluster stopped on the same line:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 45 s
           error run: corner SS: there is no file build/cluster/sram_views/fakeram_256x64.lib

The cluster's sign-off configuration names these Liberty copies, and
``cluster-final`` lists them as prerequisites. The list was defined after
that rule, which reads it as the file is parsed, so a clean build never wrote
the copies. The serial CI would fail the same way on a clean clone, since
none of its steps writes them. The list is now defined before the rule, and ``signoff-early-cluster`` also requires it.

3 Times of CI3
==============

The part times of CI3 are listed below, in seconds from the start of
``.ci/run``, which spent the first 8 s on packages.

============================== ======= ======= =======
Part                           Start   End     Time
============================== ======= ======= =======
tile-place                           8      83      75
tile-final                          83     235     152
tile-views                         235     294      59
cluster-place                      294     449     155
cluster-final                      449   1,185     736
signoff-layout-tile                235   2,482   2,247
signoff-layout-cluster           1,185   2,718   1,533
signoff-early-tile                  83     308     225
tile-equiv                         308     342      34
tile-equiv-selftest                342     519     177
tile-check                         519     524       5
cluster-equiv                    1,185   1,226      41
cluster-equiv-selftest           1,226   1,369     143
cluster-check                    1,369   1,380      11
signoff-early-cluster            1,380   1,705     325
signoff-bench-tile                   8     990     982
signoff-bench-cluster              990   2,593   1,603
checks-selftest                      8      35      27
formal-clock-request                35     130      95
formal-clock-request-selftest      130     199      69
============================== ======= ======= =======

The longest chain is the layout of both levels (1,177 s) and then the
cluster's layout sign-off (1,533 s), which ended last. Its summary lines give
each check's end, in seconds from its start:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 942 s
   PASS  slack        36 of 36 items passed, 1036 s
   PASS  routing      6 of 6 items passed, 1300 s
   PASS  macros       15 of 15 items passed, 1305 s
   PASS  exceptions   3 of 3 items passed, 1514 s
   PASS  constrained  19 of 19 items passed, 1515 s
   PASS  sdc          21 of 21 items passed, 1515 s

In the tile's layout sign-off the same constraint checks (sdc, constrained
and exceptions) ended 1,325 s after its routing check, at 2,240 s. The tile's
sign-off and the bench groups ended within 4 minutes of the cluster's, so the
run was bound by the cores rather than by the order of its parts.

The parts used 15,979 CPU-seconds (15,552 s user and 428 s system), or 5.9
of the 8 cores on average, which other jobs shared. At that CPU time,
8 free cores need at least 33 minutes and 12 free cores at least 22 minutes.
CI3 does not show the aim of 30 minutes met on this machine under load. CI4
does show it met on the CI service, at 27.7 minutes.

4 Not checked
=============

- No run was made with 12 cores or on a machine without other load, so
  neither the time on the 12 cores that the parts are sized for nor the
  longest chain's own time there was measured.
- No serial run was made under the same load, so 57 and 45.3 minutes do not
  compare like with like.
- Beside the clone there was no folder of locked files, so every sign-off
  part reported its lock check as not applicable. A checkout with that
  folder beside it compares the locked files.
