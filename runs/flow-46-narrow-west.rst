Runs flow-45 and flow-46: a narrower west column and channel A
==============================================================

The third attempt at setup after routing, after the repair on the global
routes (run flow-32) and the ECO on the routed block (run flow-43), with the
ties at their loads and the macro output buffers (run flow-41) in between.

Cause read from run flow-42
---------------------------

Of the 3,000 worst setup paths of run flow-42, 2,572 have a net whose pins
lie on both sides of bank 1 (bank 0: 558, bank 2: 445, bank 3: 264; the
bucket table 647, the descriptor table 523). The lookup, about 36,000 cells,
fills the west column and channel A and so wraps around banks 0 and 1. Its
nets cross the banks on Metal5, the only signal layer over a bank, or go
round them: the global routes are 1.37 times the half-perimeter length
(11.31 m against 8.28 m), and a repair buffer's net of 1,181 um
half-perimeter was routed over 5,162 um. On placement parasitics the worst
slack was -0.08 ns; on the global routes -2.28 ns.

Change
------

The floorplan shares the width that the four banks leave among the west
column, channel A, the centre region, channel B and the east region in
planned proportions. The trial set them to 30, 90, 750, 150 and 190 (main:
70, 150, 650, 150, 190), so that the lookup would sit in the centre between
banks 1 and 2, with the west column and channel A left to the track bus's
pin buffers and the logic of banks 0 and 1. The change was one line of the
floorplan's macro script on a branch; it was not merged.

Run flow-45: placement
----------------------

Banks 0 and 1 moved to x 58 and 371 um. The layout picture showed the lookup
out of the west column and channel A.

.. list-table::
   :header-rows: 1

   * - placed block
     - flow-42
     - flow-45
   * - nets across bank 0 / 1 / 2 / 3
     - 519 / 1,059 / 935 / 720
     - 300 / 787 / 910 / 698
   * - WNS / TNS after placement repair (ns)
     - -0.20 / -0.27
     - -0.21 / -1.14

Run flow-46: the whole flow and sign-off
----------------------------------------

``make signoff`` on a clean clone of the branch, stopped during the
sign-off run once the figures below were in (the rule decks were left out).

.. list-table::
   :header-rows: 1

   * - figure
     - flow-42 / flow-44
     - flow-46
   * - global route: wire, overflow
     - 11.31 m, 0
     - 11.18 m, 0
   * - global route: WNS / TNS before and after the stage's repair (ns)
     - -2.28 / -2.26, TNS -1,030 at the end
     - -4.72 / -717 before, -2.61 / -2,315 after (1,854 failing endpoints)
   * - router's checker after twelve rounds
     - 231
     - 267
   * - sign-off setup, slow corner
     - -3.25 ns, 5,629 endpoints, TNS -4,378 ns
     - -5.61 ns, 6,641 endpoints, TNS -11,790 ns
   * - sign-off hold, func mode (slow / typical / fast)
     - -0.28 / -0.33 / -0.33 ns
     - -0.14 / -0.11 / -0.09 ns; shift -0.22 ns
   * - routing: Metal5 shorts and spacing; sign-off's shorts
     - 225 and 4; 149
     - 266 and 1; 166
   * - LVS shorts; antenna nets
     - 29; 108
     - 49; 109
   * - slew and capacitance pins; clock slew over 150 ps
     - 296 and 51; 7 pins, 220 ps
     - 223 and 64; 29 pins, 258 ps

The worst path ran from a ``scan_desc[2]`` flop whose Q drove 816 fF,
unbuffered, into a status gate of descriptor 37; the failing paths grouped
as ``scan_desc`` to the descriptors (877), descriptor state to the
descriptors (2,119) and descriptors to ``desc_pages`` (640). With the west
column and channel A narrower, the lookup and the descriptor array were
packed closer against banks 1 and 2 and the long nets of the descriptors'
status logic lost their buffers. The crossings fell, but setup after
routing grew worse by 2.36 ns and the router's count rose, so main keeps the
planned widths.

Setup after routing stays on the pending list with its best figure, -3.25 ns
at the slow corner (runs flow-42, flow-44), after three attempts of
different kinds: repair on the global routes, an ECO on the routed block,
and this floorplan change.
