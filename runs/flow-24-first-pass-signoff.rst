Run flow-24: the first full pass, from a clean clone to detailed routing
=======================================================================

``make signoff`` at 8 threads in a fresh clone of commit 244c888 with an
empty build folder, pinned to eight cores. It was stopped in global routing
when run flow-23 showed the antenna reroute waiting on the leftover overflow,
the clone was moved to commit c5fbb62, which changes only
``flow/grt_pre.tcl`` and ``flow/fill_cells.tcl``, and ``make signoff`` went on
from global routing. Every stage before it matched its stamp and was kept.
An aborted start on a later commit had cleared the netlist stage's stamp, so
that stage ran again and gave a byte-identical netlist. The RTL is that of
the freeze, commit 4fab979.

Up to the tree
--------------

The stages up to the clock tree repeat run flow-19 exactly: 63,582 cells at
synthesis, die 2428.8 x 1518.0 um, core 2393.3 x 1478.0 um, 53.2% at the
floorplan, placed setup -0.20 ns (TNS -1.51 ns, 34 endpoints) with ideal
clocks, and after the tree, its repair and the hold repair -2.44 ns (TNS
-388.7 ns), with hold +0.04 ns at the fast corner and +0.05 ns at the slow
one on placement parasitics.

Global routing
--------------

Sizing ahead of global routing took setup to -2.12 ns (TNS -116.5 ns).
Fifty rip-up rounds took 42 minutes and left 26 tracks of overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          475316        317663           66.83%             0 /  0 /  0
    Metal3          678706        453449           66.81%             0 /  0 /  0
    Metal4          674069        298926           44.35%             0 /  1 / 20
    Metal5          973810        437395           44.92%             1 /  1 /  6

    [INFO GRT-0018] Total wirelength: 13423636 um

Two rounds of antenna repair found 826 and then 82 violations and added 234
jumpers and 870 diodes. The stage took 79 minutes.

On the global routes setup fell to -10.07 ns, TNS -7,694 ns, 5,029
endpoints::

    tns max -7694.09
    wns max -10.07
    worst slack min -2.59
    Failing setup endpoints: 5029

The worst paths run through single nets with 0.35 to 0.55 pF, which a weak
gate drives in up to 7 ns. One of them, from ``_49194_`` to ``_49195_``,
joins two pins 345 um apart with 202 guide boxes. The rip-up rounds cleared
the last overflow by detours, and after ten rounds the overflow stood in
one place: a band about 100 um high along the pin face of the link table,
from bank 1 to the link table's east end, almost all of it on the vertical
layers. The banks and the link table block Metal1 to Metal4, so every
vertical net between the south band and the rest of the die must pass
through the 200 um gaps beside the link table, through the channels or
through the edge columns, and the link table's own pins face the same band.
The map after ten rounds (48 by 30 bins, north up)::

                ::
               :..

                         .
                     .   .



              .                            .
              :...      .                  .
              :...     ::                  :.
              ::..                         ..
              ....                         .
              :...                         ::..
              :...                         ::..
              ....                         ....
              :...                   .     :..
              :...                         ::..
              ::.::::--:...  .             .:.
              ...-%*%*@==:                 ....
              .                            .
              .                            :...
              ....    ..                   :
              .:::   .:.                  ...

The hold figure comes from the flow's session with both corners loaded,
which misreads the divided clock (run flow-16), and is not a sign-off
figure.

Detailed routing
----------------

Bounded at thirty rounds, with two antenna rounds after them. The first
round took 30 minutes and left 82,964 violations::

    Completing 100% with 59646 violations.
    [INFO DRT-0199]   Number of violations = 82964.
    [INFO DRT-0267] cpu time = 03:53:50, elapsed time = 00:30:15, memory = 6199.12 (MB), peak = 6636.18 (MB)

The second round stood at 72,615 violations after 40% of its work. At that
rate thirty rounds would have taken most of a day, so the run was stopped
there, and run flow-26 took its global-route database through four bounded
rounds toward the GDS and the whole sign-off.
