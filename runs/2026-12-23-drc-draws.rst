2026-12-23 DRC draws on the first candidate of release 1.3
==========================================================

These draws ran on the first candidate of release 1.3 (commit ``dc50769``), which release 1.3 at commit
``db7a901`` supersedes; the draws on the release are run 2026-12-23-release-1.3-drc-draws.

The sign-off DRC of an ASAP7 block larger than 36 windows of 10 um runs the deck on a draw of them: 55 of
the partitioner's 273 (a grid of 21 columns by 13 rows), favouring the windows with more signal wire, and
``--seed`` draws others. To reach every window, ``signoff run signoff/partitioner.toml --only drc --seed
N -j 4`` ran for N = 1 to 40, each into its own ``--out`` folder (``runs/drc_seeds.sh``), on the build
of ``make signoff`` at commit ``dff5917`` on this machine, whose 6_final.def and GDS are the release's
(DEF sha256 0671f15a085b; that run's own draw is the default one). Each run took 486 to 710 s.

The windows that each run drew were read from the window layouts that it leaves in its ``drc`` folder
(``runs/drc_windows.py``: a window layout holds every shape that touches the window grown by 0.6 um, so
its window is the square that all but a few of its shapes touch). The windows of every run, and those
that no run reached, are listed in ``runs/2026-12-23-drc-draws.txt``, which that script writes.

Verdicts and windows
--------------------

Every run passed (``PASS drc 3 of 3 items passed``, 0 violations in the rules that the check judges).
Windows drawn, in the order of the runs (``partitioner`` is the sign-off run of ``make signoff``, the default draw)::

    partitioner	pass	55 windows	55 new	55 of 273 drawn
    seed1	pass	55 windows	42 new	97 of 273 drawn
    seed2	pass	55 windows	26 new	123 of 273 drawn
    seed3	pass	55 windows	20 new	143 of 273 drawn
    seed4	pass	55 windows	12 new	155 of 273 drawn
    seed5	pass	55 windows	5 new	160 of 273 drawn
    seed6	pass	55 windows	7 new	167 of 273 drawn
    seed7	pass	55 windows	7 new	174 of 273 drawn
    seed8	pass	55 windows	5 new	179 of 273 drawn
    seed9	pass	55 windows	0 new	179 of 273 drawn
    seed10	pass	55 windows	5 new	184 of 273 drawn
    seed11	pass	55 windows	2 new	186 of 273 drawn
    seed12	pass	55 windows	4 new	190 of 273 drawn
    seed13	pass	55 windows	4 new	194 of 273 drawn
    seed14	pass	55 windows	0 new	194 of 273 drawn
    seed15	pass	55 windows	1 new	195 of 273 drawn
    seed16	pass	55 windows	1 new	196 of 273 drawn
    seed17	pass	55 windows	2 new	198 of 273 drawn
    seed18	pass	55 windows	0 new	198 of 273 drawn
    seed19	pass	55 windows	1 new	199 of 273 drawn
    seed20	pass	55 windows	2 new	201 of 273 drawn
    seed21	pass	55 windows	0 new	201 of 273 drawn
    seed22	pass	55 windows	1 new	202 of 273 drawn
    seed23	pass	55 windows	1 new	203 of 273 drawn
    seed24	pass	55 windows	0 new	203 of 273 drawn
    seed25	pass	55 windows	0 new	203 of 273 drawn
    seed26	pass	55 windows	1 new	204 of 273 drawn
    seed27	pass	55 windows	2 new	206 of 273 drawn
    seed28	pass	55 windows	1 new	207 of 273 drawn
    seed29	pass	55 windows	0 new	207 of 273 drawn
    seed30	pass	55 windows	0 new	207 of 273 drawn
    seed31	pass	55 windows	2 new	209 of 273 drawn
    seed32	pass	55 windows	0 new	209 of 273 drawn
    seed33	pass	55 windows	1 new	210 of 273 drawn
    seed34	pass	55 windows	0 new	210 of 273 drawn
    seed35	pass	55 windows	1 new	211 of 273 drawn
    seed36	pass	55 windows	1 new	212 of 273 drawn
    seed37	pass	55 windows	2 new	214 of 273 drawn
    seed38	pass	55 windows	1 new	215 of 273 drawn
    seed39	pass	55 windows	1 new	216 of 273 drawn
    seed40	pass	55 windows	1 new	217 of 273 drawn

Windows that no draw reached
----------------------------

56 windows (column, row from the south-west corner)::

    (0,0) (0,1) (0,2) (0,3) (0,4) (0,6) (0,8) (0,9) (0,10) (0,11) (0,12) (1,0) (1,2) (1,8) (1,9) (1,10)
    (2,0) (2,1) (2,8) (2,9) (2,10) (2,11) (3,11) (4,1) (4,3) (6,1) (6,2) (14,12) (15,11) (16,2) (16,3)
    (16,12) (17,12) (18,0) (18,1) (18,8) (18,9) (18,10) (18,11) (18,12) (19,0) (19,2) (19,8) (19,10)
    (19,11) (19,12) (20,0) (20,1) (20,2) (20,4) (20,6) (20,7) (20,8) (20,9) (20,10) (20,12)

They are windows with little signal wire, which the draw seldom takes: most lie in the west columns 0
to 2 and the east columns 18 to 20, over the hash and region tables at those edges, and the rest in the
north and south rows. The last 10 runs added
10 new windows between them. These windows stay unchecked by the sign-off deck; the router's own
check (0 markers) and the sign-off ``routing`` check cover the whole die.
