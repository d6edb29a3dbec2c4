==============
 DRC coverage
==============

On ASAP7 the sign-off's DRC checks a draw of the die's 10 um windows, 36 or a
fifth of them, whichever is more, and each run with another ``--seed`` draws
others. Each draw below ran the command's DRC alone (``--only drc --seed N``,
each with its own output folder) on the final GDS of the tile of run T10 and
of the cluster of run C24, besides the default draw of the full sign-off
runs. The windows covered in all were counted by
``flow/report/drc_windows.py``, which finds each window from the median of the
small shapes in its cut-out; where two windows' cut-outs give one place, the
count is the lower one, so the totals are at least as stated.

Every draw below passed: no marker outside the rules that stock blocks also
break.

======= ============== ============ ============ ===========================
Level   Run            Windows      New windows  Covered in all
======= ============== ============ ============ ===========================
Tile    S8 (default)   36 of 117    36           36
Tile    seed 1         36           25           61
Tile    seed 2         36           12           73
Tile    seed 3         36           14           87
Tile    seed 4         36           10           97
Tile    seed 5         36           3            100
Tile    seed 6         36           4            104
Tile    seed 7         36           2            106 of 117 (90.6%)
Cluster S10 (default)  287 of 1,431 280          280
Cluster seed 1         287          135          415
Cluster seed 2         287          95           510
Cluster seed 3         287          85           595
Cluster seed 4         287          70           665 of 1,431 (46.5%)
======= ============== ============ ============ ===========================

The draw favours windows that hold more signal wires, so later seeds mostly
repeat the busiest windows. The cluster's draws with seeds 1 to 4 ran on the
cluster of run C24 at low priority beside other runs, and each took 60 to
90 minutes at ``-j 6`` or ``-j 8``. S14 and the release
runs S11 and S16 drew the same 287 windows as S10 (the default seed), and
S14's draw stands for S10's in the tally, since S10's folder was emptied by
a later run. The windows that no draw reached at either level were not
checked.

Run S9's default draw on the cluster of run C23 found 12 markers of M6.W.5
on supply slivers, which the final stage now removes (runs/peak_signoff.rst).

Release 1.1 ECO tile
====================

Run D3 is the DRC of the ECO tile (run E3): the default draw of S19 and
nine further draws, ``signoff run signoff/gpc_tile_held_peak.toml --only
drc --seed N`` with N from 1 to 9, each at ``-j 3`` or ``-j 4`` beside other
runs and 13 to 18 minutes long. Every draw passed. The windows were tallied
with ``flow/report/drc_windows.py --die 123.552 81.54``.

======= ============== ============ ===========================
Level   Run            New windows  Covered in all
======= ============== ============ ===========================
Tile    S19 (default)  36           36 of 117
Tile    seeds 1 to 4   61           97
Tile    seeds 5 to 9   11           108 of 117 (92.3%)
======= ============== ============ ===========================

The ECO's 227 new cells lie in 18 of the tile's windows. These were found
once, by hand, from the places of the components that the ECO's DEF has and
release 1.0's lacks, and no target repeats that step. The draws covered 16
of the 18. The two left hold one cell (window column 3, row 1) and three
cells (column 9, row 0), and were not checked, nor were nine other windows of
the tile. The router reported no violation after the edit and after the
repair.

Release 1.1 ECO tile after sizing
=================================

Run E4 sized four of the ECO's cells, so its layout is not E3's. The final
DEFs of E3 and E4 differ in 5 components and 82 nets, which touch 22 of the
tile's windows (``flow/report/layout_changes.py``, counting each change in
every window within a micron of it, since a window's cut-out holds the
shapes beside it). The windows that D3 drew and E4 left unchanged keep D3's
result. The other windows were drawn again on E4 in run D4: S22's default
draw and the seeds below, each ``signoff run
signoff/gpc_tile_held_peak.toml --only drc --seed N -j 3`` beside other
runs, 16 to 42 minutes long. Seeds 7 and 8 were chosen because their draws
on E3 held most of the changed windows, and each drew the same windows on
E4. Seeds 10 to 14 are new draws, made to reach the two windows that hold
ECO cells and that no earlier draw reached. Every draw passed.

======= ================ ============ ===========================
Level   Run              New windows  Covered on E4
======= ================ ============ ===========================
Tile    S22 (default)    36           36 of 117
Tile    seeds 7 and 8    39           75
Tile    seeds 10 to 12   20           95
Tile    seeds 13 and 14  7            102 of 117
======= ================ ============ ===========================

Seed 13 drew both windows left open in D3 (column 3, row 1 and column 9,
row 0). With the windows carried over from D3, 110 of the 117 windows have
been checked on the ECO's layouts. The ECO tile differs from release 1.0's
in 41 windows (the same script on the final DEFs of T10 and E4), 23 of them
with a changed cell, and every one of the 41 was checked, 38 on E4 itself.
The seven windows never drawn, (0, 8), (3, 5), (11, 8) and (12, 5) to
(12, 8), lie on the tile's edges, hold no change of the ECO, and were not
drawn on release 1.0's tile either.

