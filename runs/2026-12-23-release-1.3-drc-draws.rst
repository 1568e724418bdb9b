2026-12-23 DRC draws on release 1.3
===================================

The sign-off DRC of an ASAP7 block larger than 36 windows of 10 um runs the deck on a draw of them: 55 of
the partitioner's 273 (a grid of 21 columns by 13 rows), favouring the windows with more signal wire, and
``--seed`` draws others. On the build of run 2026-12-23-release-1.3 (``make signoff`` on a clean checkout
of the release commit ``db7a901``, 6_final.def sha256 79108fc77fd0), the draws were chosen in two steps:

1. Screening (``runs/drc_screen.sh``): ``signoff run signoff/partitioner.toml --only drc --seed N -j 1``
   for N = 1 to 1000, each into its own folder and stopped once the check had cut its window layouts and
   started the deck on them; ``runs/drc_windows.py --screen`` read each draw's windows from those
   layouts. A stopped run has no verdict and counts for nothing but the choice of seeds.
2. Full runs (``runs/drc_seeds.sh --seeds``): ``signoff run signoff/partitioner.toml --only drc --seed N
   -j 4``, each into its own ``--out`` folder, for the seeds that the screen picked greedily to reach the
   windows that the default draw and the earlier full runs had not. 59 seeds were run so, 6 to 12
   minutes each at 3 to 8 cores, one to three at a time.

The screen read the windows of seeds 1 to 1000. Its first pass ended for seeds 207 to 330 before their
decks started, because the machine's build disk had filled (the stopped runs' layouts, about 300 MB a
seed, were kept until then; ``runs/drc_screen.sh`` now keeps only their windows); seeds 207 to 330 were
screened again, with 331 to 700 after them (4 to 6 at a time; the runs in flight when the screen was
paused for the ECO rehearsals were screened again). Of seeds 271 to 700, seeds 293, 294, 305, 336, 354
and 461 reached seven of the eight windows that the first 52 full runs had not, and were run in full;
seeds 701 to 1000 were screened for the last one, and seed 786, which reached it, was run in full. The same full disk ended three full runs in ``ERROR`` (seeds 3, 114 and 142), crashed one (seed 186,
"No space left on device") and stopped 20 others before they began; one more, seed 151, was started twice into one
folder by two of the script's lists at once and ended in ``ERROR``. Each of these seeds was run again
alone into an empty folder, and only those runs are in the table below.

The windows that each full run drew were read from the window layouts in its ``drc`` folder by
``runs/drc_windows.py`` (a window layout holds every shape that touches the window grown by 0.6 um, so its
window is the square that all but a few of its shapes touch). The windows of every full run, and those
that none reached, are listed in ``runs/2026-12-23-release-1.3-drc-draws.txt``, which that script writes.

Verdicts and windows
--------------------

Every full run passed (``PASS drc 3 of 3 items passed``, 0 violations in the rules that the check
judges). Windows drawn, in the order below (``partitioner`` is the sign-off run of ``make signoff``, the
default draw, and ``release`` the ``--release`` run, which draws the same windows)::

    partitioner	pass	55 windows	55 new	55 of 273 drawn
    release	pass	55 windows	0 new	55 of 273 drawn
    seed1	pass	55 windows	42 new	97 of 273 drawn
    seed3	pass	55 windows	25 new	122 of 273 drawn
    seed12	pass	55 windows	21 new	143 of 273 drawn
    seed16	pass	55 windows	11 new	154 of 273 drawn
    seed20	pass	55 windows	10 new	164 of 273 drawn
    seed23	pass	55 windows	9 new	173 of 273 drawn
    seed27	pass	55 windows	11 new	184 of 273 drawn
    seed31	pass	55 windows	6 new	190 of 273 drawn
    seed37	pass	55 windows	6 new	196 of 273 drawn
    seed38	pass	55 windows	3 new	199 of 273 drawn
    seed39	pass	55 windows	1 new	200 of 273 drawn
    seed40	pass	55 windows	2 new	202 of 273 drawn
    seed46	pass	55 windows	6 new	208 of 273 drawn
    seed48	pass	55 windows	4 new	212 of 273 drawn
    seed51	pass	55 windows	2 new	214 of 273 drawn
    seed54	pass	55 windows	1 new	215 of 273 drawn
    seed57	pass	55 windows	4 new	219 of 273 drawn
    seed60	pass	55 windows	2 new	221 of 273 drawn
    seed72	pass	55 windows	2 new	223 of 273 drawn
    seed80	pass	55 windows	2 new	225 of 273 drawn
    seed82	pass	55 windows	1 new	226 of 273 drawn
    seed87	pass	55 windows	1 new	227 of 273 drawn
    seed93	pass	55 windows	1 new	228 of 273 drawn
    seed94	pass	55 windows	2 new	230 of 273 drawn
    seed101	pass	55 windows	1 new	231 of 273 drawn
    seed102	pass	55 windows	0 new	231 of 273 drawn
    seed104	pass	55 windows	2 new	233 of 273 drawn
    seed108	pass	55 windows	2 new	235 of 273 drawn
    seed110	pass	55 windows	1 new	236 of 273 drawn
    seed111	pass	55 windows	3 new	239 of 273 drawn
    seed114	pass	55 windows	2 new	241 of 273 drawn
    seed120	pass	55 windows	1 new	242 of 273 drawn
    seed121	pass	55 windows	1 new	243 of 273 drawn
    seed124	pass	55 windows	1 new	244 of 273 drawn
    seed133	pass	55 windows	2 new	246 of 273 drawn
    seed141	pass	55 windows	1 new	247 of 273 drawn
    seed142	pass	55 windows	1 new	248 of 273 drawn
    seed146	pass	55 windows	2 new	250 of 273 drawn
    seed149	pass	55 windows	1 new	251 of 273 drawn
    seed151	pass	55 windows	1 new	252 of 273 drawn
    seed154	pass	55 windows	2 new	254 of 273 drawn
    seed162	pass	55 windows	1 new	255 of 273 drawn
    seed184	pass	55 windows	1 new	256 of 273 drawn
    seed186	pass	55 windows	1 new	257 of 273 drawn
    seed190	pass	55 windows	1 new	258 of 273 drawn
    seed196	pass	55 windows	1 new	259 of 273 drawn
    seed198	pass	55 windows	1 new	260 of 273 drawn
    seed199	pass	55 windows	1 new	261 of 273 drawn
    seed225	pass	55 windows	1 new	262 of 273 drawn
    seed242	pass	55 windows	1 new	263 of 273 drawn
    seed246	pass	55 windows	1 new	264 of 273 drawn
    seed265	pass	55 windows	1 new	265 of 273 drawn
    seed293	pass	55 windows	1 new	266 of 273 drawn
    seed294	pass	55 windows	1 new	267 of 273 drawn
    seed305	pass	55 windows	1 new	268 of 273 drawn
    seed336	pass	55 windows	1 new	269 of 273 drawn
    seed354	pass	55 windows	2 new	271 of 273 drawn
    seed461	pass	55 windows	1 new	272 of 273 drawn
    seed786	pass	55 windows	1 new	273 of 273 drawn

Windows that no full run reached
--------------------------------

None: the default draw and 59 seeds drew all 273 windows. The last, (19,10) in the east columns over
the tables on that side, where the signal wire is least, was reached by 2 of 1,000 screened draws
(seeds 786 and 958) and drawn in full by seed 786.
