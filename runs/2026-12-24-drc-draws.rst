2026-12-24 DRC draws on release 1.5's layout
============================================

The sign-off DRC deck runs on 55 of the die's 273 windows a run, drawn from the seed. Run
2026-12-24-release-1.5 left 85 windows undrawn after the release run's own draw and eight seeds. This
run drew more of them on the same build (6_final.def sha256 755c415408dd): ``runs/drc_screen.sh``
screened seeds 61 to about 310 (a screened run is stopped once its windows are cut and has no
verdict), and ``runs/drc_seeds.sh`` ran 34 of them in full, chosen greedily for the windows not yet
drawn, each ``signoff run signoff/partitioner.toml --only drc --seed N -j 3`` into its own folder:
12, 37, 46, 48, 52, 61, 69, 72, 80, 81, 84, 94, 95, 101, 114, 116, 120, 121, 127, 133, 141, 154, 162,
170, 186, 199, 200, 220, 225, 228, 251, 287, 305 and 312. Every run ended ``PASS drc 3 of 3 items
passed`` (12 to 19 minutes each, two or four at a time beside other runs).

With the release run and the eight earlier seeds, 43 draws reached 253 of the 273 windows, all
clean (``runs/2026-12-24-drc-draws.txt``, written by ``runs/drc_windows.py``, lists each run's
windows and the rest). Seed 154 added no window, since later screening found seeds that covered
its one. The 20 windows never drawn lie at the die's edges: (0,5) (0,6) (0,8) (0,9) (0,11) (1,2)
(1,11) (1,12) (2,0) (2,9) (16,3) (18,11) (18,12) (19,1) (19,8) (19,10) (20,1) (20,4) (20,5) (20,10).
The screened seeds drew few edge windows (about one new window in ten seeds at the end), so these
were not checked.
