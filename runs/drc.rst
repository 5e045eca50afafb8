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
