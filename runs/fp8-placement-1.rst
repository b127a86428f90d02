First placement of the final drop
=================================

The final drop's RTL (the patched copy of ``make fp8-src``) was synthesized (79,812 cells, 16,586
registers, 36,783.5 um2) and placed with the flow of commit c81eed3 on four threads, in the outline of
signoff-7's base layout: ``make place BUILD=build/svu_fp8 RTL_FILE_LIST=build/fp8/src/rtl/files.f
FLOORPLAN_ARGS="--base-def build/svu/svu_final.def --revision svu_fp8"``, the floorplan script taking
the die, the 18 macro places and orientations and the 3,216 pin places from the base's final DEF. The
frozen floorplan check (``scripts/check_floorplan.py --only frozen``) found every macro and pin where
the base has it. The conversion stage's registers joined the east port region (2,119 cells in a strip
of 7.5 um).

=====================================  ==================  ==================
placed, SS, estimated wires            base (signoff-7)    drop (fp8-place-1)
=====================================  ==================  ==================
setup WNS                              -32.3 ps            -158.6 ps
setup TNS                              -1,123 ps           -55,487 ps
placed cells                           see signoff-7       100,167
utilization                            see signoff-7       45.78%
=====================================  ==================  ==================

The worst paths are the base's kinds, made longer: the write-back valid to the bank write data
(``u_collector/wb_vector`` to ``bank[2].u_bank/u_copy1/u_macro/wd_in[227]``, -165 ps after the repair
of placement), the slots' operands and the permute index. The conversion's own paths, read before
routing:

=======================================  =========  ============================================
path                                     slack      made of
=======================================  =========  ============================================
EX1 to the CV registers                  +209 ps    the wire from the collector to the east edge
CV to the mac_op\_ and chain\_ port      -0.4 ps    cv_half through 170 ps of buffering to the
registers                                           256 half selects, a ripple of five full
                                                    adders for the exponent (170 ps), the
                                                    saturation select, 70 ps of wire to the
                                                    port register
=======================================  =========  ============================================

As the specification foresaw (section Final drop), the half select belongs at the end of EX1, where
the path into CV keeps 209 ps, and the exponent add wants a faster adder than synthesis mapped. Both
are changes to the drop's RTL patch, not yet made. The drop was not taken past placement.
