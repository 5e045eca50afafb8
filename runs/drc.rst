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
