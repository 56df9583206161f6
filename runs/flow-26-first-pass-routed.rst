Run flow-26: the first full pass, detailed routing to the GDS and sign-off
==========================================================================

``make signoff`` at 8 threads in a clone of commit de299a0, whose build
folder was a copy of run flow-24's up to global routing. The stamps of every
stage up to global routing matched, so the run began at detailed routing,
now bounded at four rounds (0 to 3) with no antenna rounds after them. The
run was on seven cores beside run flow-24 for its first 17 minutes, and on
all fifteen after flow-24 was stopped.

Detailed routing
----------------

The first round repeats flow-24's exactly (82,964 violations). Each round
took about half an hour::

    [INFO DRT-0199]   Number of violations = 82964.
    [INFO DRT-0199]   Number of violations = 40928.
    [INFO DRT-0199]   Number of violations = 39191.
    [INFO DRT-0199]   Number of violations = 8181.

The third round removed only 1,737 of them, and the fourth 31,010. The stage took 2 h 16 min. What was left after the
fourth round::

    Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Cut Spacing          0      2      0      0      0      0      0
    Metal Spacing     1895      0    148      0    176      0     27
    Min Area             1      0      0      0      0      0      0
    Recheck              4      0      0      0      0      0      0
    Short             3068      0    918      1    527      1   1413

Wire length 11.10 m (Metal2 2.28, Metal3 3.26, Metal4 2.31, Metal5 3.24 m,
TopMetal1 and TopMetal2 none), 885,472 vias. The flow's antenna check after
routing found 109 nets over the limit. Where the violations lie was not read
in this run.
