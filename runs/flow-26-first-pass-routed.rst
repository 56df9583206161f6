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

The third round removed only 1,737 of them. Where the violations lie has
not been read yet: the router writes its report at the end of the stage.
