DRC draws on the fixed outline
==============================

Sign-off's DRC deck for this kit runs on a draw of 59 of the die's 294
windows of 10 um. ``--seed N`` draws other windows. Sign-off does not say
which windows a draw takes, and draws may repeat windows, so the draws
below cover part of the die, not all of it. Every draw is of the layout of
run 016 (``signoff run signoff/lubin_nlec.toml --only drc --seed N``, each
with its own output folder).

=========  ==========  =============
draw       violations  stock markers
=========  ==========  =============
default    0           55,040
1          0           48,051
2          0           53,074
3          0           44,890
4          0           46,535
5          0           49,556
6          0           58,461
7          0           49,045
8          0           52,158
9          0           51,383
10         0           47,541
=========  ==========  =============

Ten draws, the default one of runs 016 to 018 and seeds 1 to 9, found no
violation, and an eleventh with seed 10 found none either. Stock markers lie in the rules that stock blocks of the kit
break too, and sign-off does not judge them. Each draw took 13 to 37
minutes on three or four cores, beside other runs.

Leakage ECO layout
------------------

The ECO changes only the cells' threshold flavour, so the metal and vias
are the release's (run 022, frozen). Its layout was drawn with the default
draw (runs 022 and 023) and seeds 1 to 3 (``signoff run
signoff/lubin_nlec_leakage.toml --only drc --seed N``):

=========  ==========  =============
draw       violations  stock markers
=========  ==========  =============
default    0           55,040
1          0           48,051
2          0           53,074
3          0           44,890
=========  ==========  =============

Each draw gave the same stock markers as the same draw of the release
layout, as expected of unchanged metal. The ECO layout was drawn in these
four draws only.

CLIP ECO layout (release 1.2.2)
-------------------------------

The CLIP ECO adds 411 cells to the leakage layout, removes 180 and routes
1,186 nets again, so its metal differs from the release's. The layout of
run 040 was drawn with the default draw (run 041, ``--record``) and seeds 1
to 3 (``signoff run signoff/lubin_nlec_clip.toml --only drc --seed N``, each
with its own output folder), all on this one layout:

=========  ==========  =============  ======================  =========
draw       violations  stock markers  windows with new cells  new cells
=========  ==========  =============  ======================  =========
default    0           55,609         7 of 59                 322
1          0           48,312         5 of 59                 234
2          0           53,335         5 of 59                 140
3          0           44,885         5 of 59                 41
=========  ==========  =============  ======================  =========

Sign-off's report does not say which windows a draw takes. Each window is
written as a GDS that holds only the cells meeting it, so ``python
eco/clip/drc_windows.py`` takes the extent of those cells as the window and
counts the new cells whose origin lies inside. Together the four draws held
367 of the 411 new cells. Most fall in windows around x 97 to 130 um and y 33
to 60 um, where the CLIP register and the new read logic sit; the rest lie
near x 186 to 202 um (``u_synthesis.out_clip`` and its cone) and along the
bottom edge. The 44 new cells in no drawn window, and the rerouted nets
away from new cells, were not drawn. Seeds 1 to 3 took 17, 19 and 12
minutes on three cores beside the record run.

Release 1.3
-----------

The three layouts of release 1.3 (run 046) were checked on the default draw
only, in run 048:

=========  ==========  =============
layout     violations  stock markers
=========  ==========  =============
base       0           53,257
leakage    0           53,257
CLIP       0           53,565
=========  ==========  =============

No seeded draw was run on them, so the windows that the draws above covered
on the earlier layouts are not checked on these.
