Floorplan legality at placement
===============================

The first two placements of the floorplan used a throwaway stand-in for svu_top with the real ports and
the 18 macros under their planned names. Both stopped in the legality check after detailed placement.

Cause and fix
-------------

In the first run the end caps of the short rows in the 10 um gap between the bank columns lay under
the hard placement blockage over that gap. Rows are now cut by the floorplan's own tap script, which
drops row pieces narrower than 8 um. The gap keeps its blockage and has no rows at all.

In the second run the end caps at the ends of the channel rows lay under the partial blockages that
keep the bank channels half empty (2,776 fixed cells). The partial blockages now stop 3 um short of
each channel edge, which leaves the end caps outside them.

The third run placed. It showed two more faults, both fixed before the RTL run:

- The four north-row macros of the north bank block ended 6 nm above the core, because the macro
  placer moves a macro onto the M4 track grid (48 nm in y). Macro rows are now put on that grid by
  the floorplan script, north rows rounded down and south rows up.
- The setup check listed the D pins of the two reset synchronizers' first stages as unconstrained.
  The reset pins now get a zero input delay on core_clk besides their bound and their hold false path.

=============  =====================  ========  ==========  ===========  ==========
run            stage reached          WNS ps    TNS ps      hold ps      overflow
=============  =====================  ========  ==========  ===========  ==========
floorplan-1    legality check fails
floorplan-2    legality check fails
floorplan-3    placement              -205.5    -78,493     8.4          2,386
=============  =====================  ========  ==========  ===========  ==========

Not checked
-----------

The stand-in's timing and congestion figures say nothing about the design and are kept only as the
record of the run. No routing, clock tree or sign-off run was made on it.
