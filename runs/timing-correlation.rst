Timing of the repair against sign-off's timing
==============================================

Signoff-5 missed hold by 0.055 ps at FF where the repair of the routed database had read +2.5 ps, and
signoff-6 met it by 1.4 ps where the repair had read +3.4 ps. The same endpoints of signoff-6's final
layout (build b7) were timed in the router's timer in one session for each way of reading the
parasitics, with the func constraints and the libraries of the corner, and compared with sign-off's
report of that layout.

Worst hold at FF (func), the endpoint being ``bank[3].u_bank/u_copy1/u_macro/wd_in[134]`` in every case:

==========================================================  =========
parasitics and session                                      hold, ps
==========================================================  =========
repair's extraction, both corners loaded (as the repair)    +3.38
repair's extraction, the fast corner alone                  +3.38
repair's extraction written to SPEF and read back           +3.38
repair's extraction with sign-off's coupling threshold,     +3.38
resistance limit, context depth and coupling reach
repair's extraction, its three older versions               +1.51
sign-off's SPEF, the fast corner alone                      +1.50
sign-off's SPEF, both corners loaded, read_spef -corner     +1.50
sign-off's SPEF and sign-off's patched sequential library   +1.50
sign-off's own report                                       +1.40
==========================================================  =========

The corners loaded, the SPEF round trip, the derates, the SRAM derate and the generated cfg_clk made no
difference here. The extraction did: sign-off extracts with OpenROAD's extractor, whose SPEF gives the
nets about 10% less capacitance (median over all 105,084 nets) and 1.7% more resistance than the
router's own extraction. The clock of the failing SRAM arrived 1.8 ps later in sign-off's reading and
its data 0.2 ps earlier.

Over the endpoints near the limit, sign-off minus the repair's reading:

=================================  =======  =======  ======  ======  =====
endpoints                          min      1%       5%      median  max
=================================  =======  =======  ======  ======  =====
hold at FF, within 20 ps (1,508)   -8.98    -4.48    -3.69   -0.57   --
setup at SS, within 60 ps (2,840)  -2.72    +3.42    +5.97   +11.07  +25.3
=================================  =======  =======  ======  ======  =====

The older extraction versions matched the worst hold endpoint but not the rest: their hold reading was
still up to 7 ps optimistic, and their setup reading 13.8 ps pessimistic at the median (worst setup
-3.6 ps against sign-off's +5.9), so none of them was taken.

OpenROAD's extractor run by the flow on the final DEF, with the technology's via resistances and the
same rules and model index as sign-off, wrote a SPEF that equals sign-off's byte for byte apart from
its date (4 minutes). The flow now does so after the final stage (``make rc-timing``), and times both
modes at SS and FF in OpenROAD with it, so that the flow's last figures are what sign-off reads. The
repair's margins are derived from the table above (Specification, section Timing margins): 5 ps of
setup and 10 ps of hold, of which 5 ps cover the repair's optimism at the first percentile and 5 ps
are the block's allowance for flat timing at the cluster.

Not done: the repair itself still works on its own extraction. A hold repair round on sign-off's
SPEF, with an incremental route of the cells it adds, would close the last few endpoints that the
margin does not cover (9 of 1,508 read more than 5 ps optimistic).
