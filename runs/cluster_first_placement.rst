===============================
 First placement of the cluster
===============================

Run C1 placed the cluster's own logic around eight copies of an interim tile
abstract written from the placed tile. Setup was met by 65.7 ps at SS with
ideal clocks; the worst paths were the 32-bit stop counters in the register
block. Before repair, paths from a tile's ``rx_ready`` and ``lk_ready`` back
into the same or another tile's inputs missed by 300 to 450 ps, because the
handshakes turned round in one cycle over up to 250 um of wire. The stop and
the link now register those ready signals, which removed all 16 such paths
(commit c661b6b).

A trial global route overflowed by 8,091 tracks, worst (162%) at the pins of
tile 3's vertex-state SRAM. Moving the SRAM-side tile pins to M5 alone cut
that to 6,084. The SRAM access channels and the stop regions are the next
cause to remove. Stops placed inside the spine's central band missed by up to
1,270 ps, so each stop is fenced beside its tile's SRAM row instead.
